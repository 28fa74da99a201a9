# Layout steps of the gated build

# Give the clock pin of every clock gate that drives no other gate the latency of minus its
# expected gate-to-register delay. With ideal clocks a gate and its flops see the clock at the same
# time, while the built tree clocks the gate that much earlier, so without it the enable paths are
# repaired against a clock edge that comes too late. A latency on a pin also holds for the pins
# behind it, so the gate's flops are given a latency of 0 to keep their ideal clock. The four gates
# of the units drive gates themselves and keep an ideal clock. The tree builder must not see the
# latency, so only the stages before the tree set it, after each read_sdc.
proc set_gate_latency {} {
  global gate_clock_latency
  if {[env_or FLOW_CLOCK_GATE_BITS 0] == 0} {
    return
  }
  set clock_pins {}
  set flop_pins {}
  foreach gate [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"] {
    set gated_net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    set drives_gate 0
    set loads [get_pins -quiet -of_objects $gated_net -filter "direction == input"]
    foreach load $loads {
      if {[get_property [get_property $load instance] is_clock_gate]} {
        set drives_gate 1
      }
    }
    if {$drives_gate} {
      continue
    }
    lappend flop_pins {*}$loads
    foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend clock_pins $pin
      }
    }
  }
  if {[llength $clock_pins] == 0} {
    error "set_gate_latency: a gated build has no clock gate that drives registers only"
  }
  set_clock_latency [expr {-$gate_clock_latency}] $clock_pins
  set_clock_latency 0 $flop_pins
  puts [format "gate latency: -%.1f ps on the clock pins of %d clock gates, 0 on the %d pins behind them" \
    $gate_clock_latency [llength $clock_pins] [llength $flop_pins]]
}

# Mark the nets of the functional mode's late paths dont-touch before the shift-mode hold ECO, and
# release them after it. That ECO times the shift constraints alone and cannot see functional
# setup, so it may buffer a net that a late functional path shares: in run gated-4 it put a buffer
# on the stem of m_axi_bvalid and took u_axi.u_b_slice.main_data[2] from +50.8 to -7.2 ps. The
# marks are kept in the database between the two stages.
proc protect_late_paths {rules} {
  global shift_eco_protect_slack
  if {[env_or FLOW_CLOCK_GATE_BITS 0] == 0} {
    return
  }
  # The release clears every mark, so no net may carry one before.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      error "protect_late_paths: net [$net getName] is dont-touch already"
    }
  }
  extract_parasitics -for_timing -ext_model_file $rules
  set names [dict create]
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $shift_eco_protect_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [lrange [get_property $path points] 1 end] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict set names [get_full_name $net] 1
      }
    }
  }
  set count 0
  foreach name [dict keys $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 1
      incr count
    }
  }
  puts [format "late paths: %d paths under %.1f ps of setup slack, %d nets marked dont-touch" \
    [llength $paths] $shift_eco_protect_slack $count]
}

proc release_late_paths {} {
  if {[env_or FLOW_CLOCK_GATE_BITS 0] == 0} {
    return
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr count
    }
  }
  puts "late paths: $count nets released"
}

# Options of hold repair in a gated build. By default the repair also pads endpoints that meet
# the hold margin narrowly: on gated-5 the routed ECO found 21 endpoints under its 10 ps margin
# and inserted 1,282 cells. The stage margins are the reserve that the runs justify, so a gated
# build repairs only the endpoints that miss them. Given a stage's setup margin, hold repair also
# keeps hold_setup_reserve ps of setup slack above it.
proc gated_hold_options {{setup_margin ""}} {
  global hold_setup_reserve
  if {[env_or FLOW_CLOCK_GATE_BITS 0] == 0} {
    return {}
  }
  set options {-hold_missed_only}
  if {$setup_margin ne ""} {
    lappend options -setup_margin [expr {$setup_margin + $hold_setup_reserve}]
  }
  return $options
}

# Guide the long nets of late paths to the upper layers before the global route. The router moves
# such nets to M6 and M7 by their slack, while the global route had left them on M3 to M5, where
# the estimate priced them at up to 1.6 times the extracted resistance and 1.3 times the
# capacitance (run gated-10). Nets are judged on the tree's timing from placement.
proc guide_late_nets {} {
  global late_net_slack late_net_length late_net_layers
  if {[env_or FLOW_CLOCK_GATE_BITS 0] == 0} {
    return
  }
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set names [dict create]
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $late_net_slack \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    foreach point [lrange [get_property $path points] 1 end] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne ""} {
        dict set names [get_full_name $net] 1
      }
    }
  }
  set guided {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $scale}]
    if {$length >= $late_net_length} {
      lappend guided $name
    }
  }
  if {[llength $guided] > 0} {
    set_net_routing -layers $late_net_layers [get_nets $guided]
  }
  puts [format "late nets: %d paths under %.1f ps of setup slack, %d of their nets of %.0f um or more guided to %s" \
    [llength $paths] $late_net_slack [llength $guided] $late_net_length $late_net_layers]
}

# Half the perimeter of the box round a net's pins, in um
proc net_span {net} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $scale}
}

# Drive strength in a cell's name, such as 0.33 for xp33 and 1.5 for x1p5
proc name_drive {text} {
  if {[string index $text 0] eq "p"} {
    return [expr {double("0.[string range $text 1 end]")}]
  }
  return [expr {double([string map {p .} $text])}]
}

# Size up every driver of a long signal net until each step of drive strength serves at most
# driver_span_per_drive um of the net's span. Along the die's edges and in the macro channels the
# wires have few neighbours, and extraction gives them up to 45% less capacitance than the layer
# table, which is priced for average neighbours and may only be raised. A weak driver turns that
# excess into delay, and the estimate then read the ports, memory pins and clock-gate enables 15 to
# 35 ps late (runs gated-16 and gated-19). Sizing the drivers on the worst paths alone (gated-19)
# mended two classes and lost the third, whose enables are driven through long buffered nets off
# the worst paths. Clock nets, clock gates and dont-touch cells keep their size, and a driver keeps
# its function and Vt. Returns the number of cells sized.
proc size_long_net_drivers {} {
  global driver_span_per_drive driver_min_span driver_sizing_flops dont_use
  if {[env_or FLOW_CLOCK_GATE_BITS 0] == 0} {
    return 0
  }

  # list the drives that layout may use, by function and Vt
  set drives [dict create]
  foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {$name in $dont_use} {
      continue
    }
    if {[regexp {^(.+)x([0-9]+p[0-9]+|[0-9]+|p[0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $name -> base drive vt]} {
      dict lappend drives "$base $vt" [list [name_drive $drive] $name]
    }
  }

  set sized 0
  set kinds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)x([0-9]+p[0-9]+|[0-9]+|p[0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> base drive vt]} {
      continue
    }
    if {[$inst isDoNotTouch] || ![dict exists $drives "$base $vt"]} {
      continue
    }
    set cell [get_cells -quiet [$inst getName]]
    if {[llength $cell] != 1 || [get_property $cell is_clock_gate]} {
      continue
    }
    if {[get_property $cell is_sequential] && !$driver_sizing_flops} {
      continue
    }

    # find the longest signal net that the cell drives
    set span 0.0
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
      set span [expr {max($span, [net_span $net])}]
    }
    if {$clock || $span < $driver_min_span} {
      continue
    }

    # take the weakest drive that serves the span, or the strongest there is
    set needed [expr {$span / $driver_span_per_drive}]
    set present [name_drive $drive]
    if {$present >= $needed} {
      continue
    }
    set chosen ""
    foreach candidate [lsort -real -index 0 [dict get $drives "$base $vt"]] {
      lassign $candidate strength name
      if {$strength <= $present} {
        continue
      }
      set chosen $name
      if {$strength >= $needed} {
        break
      }
    }
    if {$chosen eq ""} {
      continue
    }
    replace_cell $cell [get_full_name [lindex [get_lib_cells */$chosen] 0]]
    dict incr kinds $base
    incr sized
  }
  set counts {}
  foreach {base count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    lappend counts "$base $count"
  }
  puts [format "long nets: %d drivers sized up to one drive step for each %.0f um of span, by function: %s" \
    $sized $driver_span_per_drive [join [lrange $counts 0 9] {, }]]
  return $sized
}
