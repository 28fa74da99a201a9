# Extraction and correlation timing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/endpoints.tcl
set stage [env_or FLOW_EXTRACT_STAGE final]
read_stage_corners $stage

# extract the routed wires
# The kit's rules hold a single model, so the slow and the fast corner get the same parasitics.
set rules [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7/rcx_patterns.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef_dir $build_dir/spef
file mkdir $spef_dir
foreach corner {slow fast} {
  write_spef $spef_dir/${design}_$corner.spef
}

# extract each layer alone for the per-layer correlation
# A copy of the rules keeps the capacitance of one layer's wires and gives every other layer a
# negligible one (the extractor refuses a table of zeros). A net's total is then what its wires on
# that layer see, and the parts of all layers add up to the full extraction.
set layer_dir $build_dir/extract_layers
file mkdir $layer_dir
set handle [open $rules]
set rule_lines [split [read $handle] "\n"]
close $handle
set layer_caps [open $report_dir/${stage}_layer_caps.csv w]
puts $layer_caps "layer,extracted_ff"
for {set number 1} {$number <= [string range $max_routing_layer 1 end]} {incr number} {
  set metal ""
  set copy {}
  foreach line $rule_lines {
    regexp {^Metal (\d+) (\w+)} $line -> metal kind
    if {$metal ne "" && $metal != $number && $kind ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      set line "[lindex $line 0] 1e-15 1e-15 [lindex $line 3]"
    }
    lappend copy $line
  }
  set layer_rules $layer_dir/M$number.rules
  set handle [open $layer_rules w]
  puts -nonewline $handle [join $copy "\n"]
  close $handle

  extract_parasitics -ext_model_file $layer_rules
  set total 0.0
  foreach net [[ord::get_db_block] getNets] {
    set total [expr {$total + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
  }
  puts $layer_caps "M$number,$total"
  puts [format "layer M%d: %.1f fF extracted" $number $total]
}
close $layer_caps

# time the extracted layout at both corners
# Read the SDC with the extracted wires in place, so that the port budgets count from the extracted
# clock arrival, and then read the SPEF once more, because a load set after the parasitics is timed
# wrongly until they are read again.
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/${design}_$corner.spef
}
write_endpoint_slacks ${stage}_extracted
write_gating_paths ${stage}_extracted

# report the worst endpoints
report_checks -path_delay max -corner slow -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -format end \
  > $report_dir/${stage}_extracted_setup_worst.rpt
report_checks -path_delay min -corner fast -group_path_count 500 -endpoint_path_count 1 -sort_by_slack -format end \
  > $report_dir/${stage}_extracted_hold_worst.rpt
report_worst_slack -max > $report_dir/${stage}_extracted_summary.rpt
report_worst_slack -min >> $report_dir/${stage}_extracted_summary.rpt
report_tns -max >> $report_dir/${stage}_extracted_summary.rpt
report_tns -min >> $report_dir/${stage}_extracted_summary.rpt
puts [exec cat $report_dir/${stage}_extracted_summary.rpt]

# estimate the same layout from the router's own global routes
# The constraints stay as read with the extracted wires, so that only the parasitics differ.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_trunk_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $grt_layer_adjustment
global_route
source $tech_dir/layer_rc.tcl
estimate_parasitics -global_routing
write_endpoint_slacks ${stage}_estimated
