name,figure,value
buddleia_wld,bench_lane_pixel_cycles,2
buddleia_wld,bench_palette_pixel_cycles,0.87
buddleia_wld,bench_symbol_cycles,2
buddleia_wld,cell_area_um2,31568
buddleia_wld,core_area_um2,97996.3
buddleia_wld,die_area_um2,100777
buddleia_wld,power_mw,133.995
buddleia_wld,synth_cells,195640
buddleia_wld,wire_length_um,1.76339e+06
