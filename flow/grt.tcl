# Global route and repair on routed estimates

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] endpoints.tcl]
source [file join [file dirname [info script]] gated.tcl]
read_stage_corners cts

# timing with the built tree
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
source $tech_dir/layer_rc.tcl
set_dont_use $dont_use

# route signals on M2 to M7 and clock trunks on their own layers, with part of each layer kept for
# the detailed router
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_layer_adjustment
guide_late_nets
global_route -congestion_report_file $report_dir/grt_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on routed estimates, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin_grt -repair_tns 100
if {[size_long_net_drivers] > 0} {
  # legalize and route the sized cells, and repair setup on their new routes
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin_grt -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin_grt {*}[gated_hold_options $setup_margin_grt]
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_final.rpt
estimate_parasitics -global_routing

# reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/grt_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  > $report_dir/grt_hold_paths.rpt
report_tns > $report_dir/grt_summary.rpt
report_wns >> $report_dir/grt_summary.rpt
report_worst_slack -max >> $report_dir/grt_summary.rpt
report_worst_slack -min >> $report_dir/grt_summary.rpt
report_design_area >> $report_dir/grt_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/grt_summary.rpt
puts [exec cat $report_dir/grt_summary.rpt]
write_endpoint_slacks grt
write_gating_paths grt

write_stage grt
