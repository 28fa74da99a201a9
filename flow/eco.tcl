# Timing ECO on the routed database, fill and final checks

source [file join [file dirname [info script]] settings.tcl]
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

# Save the database. Extracted timing of the final layout is reported by flow/extract.tcl.
write_stage final
