# Hold of the port paths on extracted wires

source [file join [file dirname [info script]] common.tcl]
set stage [env_or FLOW_EXTRACT_STAGE final]
set mode [env_or FLOW_PORT_MODE func]
if {$mode ni {func shift}} {
  error "port timing: unknown mode '$mode', expected func or shift"
}
read_stage_corners $stage

# Read the mode's constraints with the extracted wires in place, as extraction timing does
set spef_dir $build_dir/spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/${design}_$corner.spef
}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef_dir/${design}_$corner.spef
}

# list the ports that are not clock sources
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

# write the worst hold path from each input and into each output at the fast corner
set scale [expr {[sta::unit_scale time] / 1e-12}]
set path $report_dir/${stage}_port_hold_$mode.csv
set out [open $path w]
puts $out "mode,side,port,hold_ps_fast"
set timed 0
foreach side {input output} ports [list $inputs [all_outputs]] {
  foreach port $ports {
    if {$side eq "input"} {
      set found [find_timing_paths -from $port -path_delay min -corner fast]
    } else {
      set found [find_timing_paths -to $port -path_delay min -corner fast]
    }
    if {$found eq ""} {
      continue
    }
    set slack [expr {[get_property [lindex $found 0] slack] * $scale}]
    puts $out [format "%s,%s,%s,%.2f" $mode $side [get_full_name $port] $slack]
    incr timed
  }
}
close $out
puts "port timing: $timed timed port paths in mode $mode, in $path"
