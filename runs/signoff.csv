name,figure,value
bgs_top,bench_cycles,81335
bgs_top,bench_px_per_kcycle,2014
bgs_top,cell_area_um2,16922.2
bgs_top,core_area_um2,82791.5
bgs_top,die_area_um2,84074.2
bgs_top,excepted_endpoints,6994
bgs_top,exceptions,16
bgs_top,hold_slack_ns,-0.005484
bgs_top,max_delays_ns,11
bgs_top,period_ns,1
bgs_top,power_mw,164.85
bgs_top,setup_slack_ns,0.055709
bgs_top,synth_cells,89058
bgs_top,timed_endpoints,98448
bgs_top,wire_length_um,1.00365e+06
