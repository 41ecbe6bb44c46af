name,figure,value
buddleia_wld,bench_lane_pixel_cycles,2
buddleia_wld,bench_palette_pixel_cycles,0.87
buddleia_wld,bench_symbol_cycles,2
buddleia_wld,synth_cells,195640
