# Timing ECO on the routed database, functional mode

source [file join [file dirname [info script]] common.tcl]
read_stage_corners route
set_thread_count $route_threads

# timing on extracted wires
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
source $tech_dir/layer_rc.tcl
set_dont_use $dont_use
set rules [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
source $flow_dir/port_hold.tcl
source $flow_dir/gated.tcl
source $flow_dir/notch.tcl
add_port_hold_margin [expr {$hold_margin_port - $hold_margin_eco}] fast

# Repair the last setup and hold misses on extracted wires. Each round reroutes the changed nets and
# extracts again, and a round that makes timing worse is undone.
notch_open $notch_pin_clearance
# Keep wires half a spacing or more off the die's edges, as abutment needs, and count any nearer
# as a violation that the router mends; by default it only warns of them (five wires on final-11).
set_edge_spacing -count
set hold_args {}
if {[llength [gated_hold_options]]} {
  set hold_args [list -hold_args [gated_hold_options $setup_margin_eco]]
}
repair_routed_timing -setup_margin $setup_margin_eco -hold_margin $hold_margin_eco \
  -extract_args [list -ext_model_file $rules] {*}$hold_args

notch_close
protect_late_paths $rules
write_stage eco
