name,figure,value
zfp_lane,bench_sounding_cycles,7433
zfp_lane,cell_area_um2,9771.98
zfp_lane,core_area_um2,23133.9
zfp_lane,die_area_um2,23296
zfp_lane,synth_cells,69581
zfp_lane,wire_length_um,0
zfp_top,bench_sounding_cycles,7433
zfp_top,cell_area_um2,3021.89
zfp_top,core_area_um2,142781
zfp_top,die_area_um2,146570
zfp_top,synth_cells,11731
zfp_top,wire_length_um,0
