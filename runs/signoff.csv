name,figure,value
buddleia_wld,bench_lane_pixel_cycles,2
buddleia_wld,bench_palette_pixel_cycles,0.87
buddleia_wld,bench_symbol_cycles,2
buddleia_wld,cell_area_um2,32083.2
buddleia_wld,core_area_um2,97996.3
buddleia_wld,die_area_um2,100777
buddleia_wld,die_aspect,1.5
buddleia_wld,excepted_endpoints,295
buddleia_wld,exceptions,10
buddleia_wld,hold_slack_ns,0.000646
buddleia_wld,max_delays_ns,3.124
buddleia_wld,period_ns,0.937
buddleia_wld,power_mw,141.574
buddleia_wld,setup_slack_ns,0.010221
buddleia_wld,synth_cells,196208
buddleia_wld,timed_endpoints,161894
buddleia_wld,wire_length_um,1.75544e+06
