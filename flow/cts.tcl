# Clock tree and timing repair at both corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] endpoints.tcl]
source [file join [file dirname [info script]] gated.tcl]
read_stage_corners place

# timing set-up with ideal clocks
read_sdc $func_sdc
source $tech_dir/layer_rc.tcl
set_dont_use $dont_use

# Build a tree for every clock. The memories stay on the register tree, where the builder
# gives each its own leaf buffer, because hanging them on register leaves after the tree cost more
# hold buffers on their inputs.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew -sink_clustering_size $cts_cluster_size \
  {*}$cts_options

# Time with the built tree. The SDC is read again so that port delays count from the mean arrival at
# the registers. Scan enable is left free so that hold is repaired on the shift paths too.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_worst_slack -max
report_worst_slack -min

# repair setup, then hold, with the stage margins
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin_cts -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_cts {*}[gated_hold_options $setup_margin_cts]
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  > $report_dir/cts_hold_paths.rpt
report_clock_skew >> $report_dir/cts_skew.rpt
report_tns > $report_dir/cts_summary.rpt
report_wns >> $report_dir/cts_summary.rpt
report_worst_slack -max >> $report_dir/cts_summary.rpt
report_worst_slack -min >> $report_dir/cts_summary.rpt
report_design_area >> $report_dir/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/cts_summary.rpt
puts [exec cat $report_dir/cts_summary.rpt]
write_endpoint_slacks cts
write_gating_paths cts

write_stage cts
