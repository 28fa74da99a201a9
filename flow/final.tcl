# Hold ECO of the shift mode, fill and final checks

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/endpoints.tcl
read_stage_corners eco
set_thread_count $route_threads

# Time the shift mode alone. Its hold differs from the functional mode's at the reset pins, which
# the functional constraints leave to their synchronizers, and the shift constraints time against
# the tree.
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
source $tech_dir/layer_rc.tcl
set_dont_use $dont_use
set rules [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
source $flow_dir/port_hold.tcl
source $flow_dir/gated.tcl
source $flow_dir/notch.tcl
add_port_hold_margin [expr {$hold_margin_port - $hold_margin_shift}] fast

# Repair hold only. Setup has 10 ns in this mode, and no cell may be resized for it.
notch_open $notch_pin_clearance
# Keep wires half a spacing or more off the die's edges, as abutment needs, and count any nearer
# as a violation that the router mends; by default it only warns of them (five wires on final-11).
set_edge_spacing -count
set hold_args {}
if {[llength [gated_hold_options]]} {
  set hold_args [list -hold_args [gated_hold_options]]
}
repair_routed_timing -skip_design -setup_margin -1000 -hold_margin $hold_margin_shift \
  -extract_args [list -ext_model_file $rules] {*}$hold_args
release_late_paths

# Fill the rows with filler cells alone. Decaps added after routing can break spacing to the wires.
filler_placement [lsearch -all -inline -glob $fill_cells FILLER*]
global_connect
check_placement -verbose

# Check the wiring. The kit's technology LEF has no antenna rules, so the antenna check has
# nothing to find.
detailed_route -check_only -output_drc $report_dir/final_drc.rpt
check_wiring
check_antennas

notch_close

# Save the database. Extracted timing of the final layout is reported by flow/extract.tcl.
write_stage final

# Report the clock-gating checks of the shift mode on the saved layout. The repair leaves its own
# working parasitics in the session, so the layout is extracted again and read back from SPEF,
# which the timer then uses.
extract_parasitics -ext_model_file $rules
set shift_spef $build_dir/final_shift.spef
write_spef $shift_spef
foreach corner {slow fast} {
  read_spef -corner $corner $shift_spef
}
file delete $shift_spef
write_gating_paths final_shift
