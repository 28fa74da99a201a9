# Detailed route

source [file join [file dirname [info script]] common.tcl]
read_stage_corners grt
set_thread_count $route_threads

# timing with the built tree, so that the router weighs late nets
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
source $tech_dir/layer_rc.tcl
set_dont_use $dont_use

# route on the global route's guides, and report what is left
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
source $flow_dir/notch.tcl
notch_open $notch_pin_clearance
# Keep wires half a spacing or more off the die's edges, as abutment needs, and count any nearer
# as a violation that the router mends; by default it only warns of them (five wires on final-11).
set_edge_spacing -count
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1 {*}$route_options
check_wiring

notch_close
write_stage route
