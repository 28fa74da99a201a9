name,figure,value
bgs_top,bench_cycles,79374
bgs_top,bench_px_per_kcycle,2064
bgs_top,cell_area_um2,15776.6
bgs_top,core_area_um2,82791.5
bgs_top,die_area_um2,84074.2
bgs_top,excepted_endpoints,2024
bgs_top,exceptions,16
bgs_top,hold_slack_ns,0.012322
bgs_top,max_delays_ns,11
bgs_top,period_ns,1
bgs_top,power_mw,151.374
bgs_top,setup_slack_ns,0.060461
bgs_top,synth_cells,68601
bgs_top,timed_endpoints,101850
bgs_top,wire_length_um,885409
