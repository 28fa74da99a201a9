# Hold margin of the port paths

# Make every timed port path look its margin worse at hold, so that repair gives port-to-register
# and register-to-port paths more hold slack than the rest. A parent that times the block flat sees
# hold 4 to 6 ps worse than the block alone. The extra min delay is added beside the budget's own,
# with the same clock and reference pin, and only in the ECO sessions.
proc add_port_hold_margin {extra corner} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # find each timed port's clock first, since every new delay sends the timer back to the start
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    set path [find_timing_paths -from $port -path_delay min -corner $corner]
    if {$path ne ""} {
      lappend inputs $port [get_name [get_property $path startpoint_clock]]
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set path [find_timing_paths -to $port -path_delay min -corner $corner]
    if {$path ne ""} {
      lappend outputs $port [get_name [get_property $path endpoint_clock]]
    }
  }

  # add the second min delay, one call a clock
  set count 0
  foreach {kind pairs} [list input $inputs output $outputs] {
    set by_clock [dict create]
    foreach {port clock} $pairs {
      dict lappend by_clock $clock $port
      incr count
    }
    dict for {clock ports} $by_clock {
      set_${kind}_delay {*}[at_mean_arrival $clock] -min [expr {-$extra}] -add_delay $ports
    }
  }
  puts [format "port hold: %d timed ports need %.1f ps of hold beyond the stage margin" $count $extra]
}
