# Placement and repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] endpoints.tcl]
source [file join [file dirname [info script]] gated.tcl]
read_stage_corners scan_stitch

# timing at both corners with on-chip variation, ideal clocks
read_sdc $func_sdc
set_gate_latency
source $tech_dir/layer_rc.tcl
set_dont_use $dont_use

# Place again from the stitched chains, which pull flops towards their neighbours in shift order
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement

# Repair slews and loads, and buffer the ports. The resizer buffers no port that a kept cell
# loads, so the reset bypass cells are released while the ports get their buffers.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_touch [get_cells $reset_bypass_cells]
buffer_ports
set_dont_touch [get_cells $reset_bypass_cells]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# setup repair
repair_timing -setup -setup_margin $setup_margin_place -repair_tns 100

# join new cells to the supplies
global_connect

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/place_setup_paths.rpt
report_tns > $report_dir/place_summary.rpt
report_wns >> $report_dir/place_summary.rpt
report_worst_slack -max >> $report_dir/place_summary.rpt
report_worst_slack -min >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_summary.rpt
puts [exec cat $report_dir/place_summary.rpt]
write_endpoint_slacks place
write_gating_paths place

# count cells and area by unit
set block [ord::get_db_block]
set counts [dict create]
set areas [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $unit_pattern $name -> unit]} {
  } elseif {[string match TAP* $name] || [string match *TAPCELL* [$master getName]]} {
    set unit taps
  } else {
    set unit top
  }
  dict incr counts $unit
  if {![dict exists $areas $unit]} {
    dict set areas $unit 0.0
  }
  dict set areas $unit [expr {[dict get $areas $unit] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set out [open $report_dir/place_units.rpt w]
puts $out [format "%-12s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
  puts $out [format "%-12s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
close $out
puts [exec cat $report_dir/place_units.rpt]

write_stage place
