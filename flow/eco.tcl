# Timing ECO on the routed database, fill and final checks

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] endpoints.tcl]
read_stage_corners route
set_thread_count $route_threads

# timing on extracted wires
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $tech_dir/layer_rc.tcl
set_dont_use $dont_use
set rules [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min

# Repair the last setup and hold misses on extracted wires. Each round reroutes the changed nets and
# extracts again, and a round that makes timing worse is undone.
repair_routed_timing -setup_margin $setup_margin_eco -hold_margin $hold_margin_eco \
  -extract_args [list -ext_model_file $rules]

# Fill the rows with filler cells alone. Decaps added after routing can break spacing to the wires.
filler_placement [lsearch -all -inline -glob $fill_cells FILLER*]
global_connect
check_placement -verbose

# Check the wiring. The kit's technology LEF has no antenna rules, so the antenna check has
# nothing to find.
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_wiring
check_antennas

# Save the database before the last extraction, which drops the router's patches.
write_stage final

# reports on extracted wires
extract_parasitics -ext_model_file $rules
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  > $report_dir/final_hold_paths.rpt
report_tns > $report_dir/final_summary.rpt
report_wns >> $report_dir/final_summary.rpt
report_worst_slack -max >> $report_dir/final_summary.rpt
report_worst_slack -min >> $report_dir/final_summary.rpt
report_design_area >> $report_dir/final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/final_summary.rpt
puts [exec cat $report_dir/final_summary.rpt]
