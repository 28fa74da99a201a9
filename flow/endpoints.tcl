# Endpoint slacks of a stage

# Class of an endpoint from its cell's Liberty view: a clock gate (clock_gating_integrated_cell), a
# memory or macro, a sequential cell, or an output port. A path-delay bound can also end at a pin of
# a combinational cell where case analysis stops the path, as rst_n does at the scan reset bypass
# in the functional mode, and such an endpoint is internal.
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_property $pin instance]
  if {[get_property $cell is_clock_gate]} {
    return gating
  }
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return memory
  }
  if {[get_property $cell is_sequential]} {
    return register
  }
  return internal
}

proc write_endpoint_slacks {stage} {
  global report_dir

  # collect the worst path to every endpoint, and its class
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set setup [dict create]
  set hold [dict create]
  set classes [dict create]
  foreach {side corner delay} {setup slow max hold fast min} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      set slack [expr {[get_property $path slack] * $scale}]
      if {![dict exists [set $side] $name] || $slack < [dict get [set $side] $name]} {
        dict set $side $name $slack
      }
      if {![dict exists $classes $name]} {
        dict set classes $name [endpoint_class $pin]
      }
    }
  }
  if {[dict size $setup] == 0} {
    error "write_endpoint_slacks: no setup path at corner slow in stage $stage"
  }

  # write one line an endpoint, with an empty field where a check has no path
  set path $report_dir/${stage}_endpoints.csv
  set out [open $path w]
  puts $out "endpoint,class,setup_ps_slow,hold_ps_fast"
  foreach name [lsort [dict keys $classes]] {
    set fields [list "\"[string map {\" \"\"} $name]\"" [dict get $classes $name]]
    foreach side {setup hold} {
      if {[dict exists [set $side] $name]} {
        lappend fields [format %.2f [dict get [set $side] $name]]
      } else {
        lappend fields ""
      }
    }
    puts $out [join $fields ,]
  }
  close $out

  set counts [dict create]
  foreach class [dict values $classes] {
    dict incr counts $class
  }
  set worst_setup [tcl::mathfunc::min {*}[dict values $setup]]
  set worst_hold [expr {[dict size $hold] ? [format %.2f [tcl::mathfunc::min {*}[dict values $hold]]] : "none"}]
  puts [format "endpoints %s: %d setup and %d hold endpoints, worst setup %.2f ps, worst hold %s ps, in %s" \
    $stage [dict size $setup] [dict size $hold] $worst_setup $worst_hold $path]
  puts "endpoints $stage: by class [lsort -stride 2 [dict get $counts]]"
}

# Worst setup and hold paths to the clock-gating checks
# The enable and test pins are the data inputs of the clock-gate cells. A design without a gate
# gets a report that says so.
proc write_gating_paths {stage} {
  global report_dir
  set path $report_dir/${stage}_gating_paths.rpt
  set gates [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"]
  set pins {}
  foreach pin [get_pins -quiet -of_objects $gates -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }

  set out [open $path w]
  if {[llength $pins] == 0} {
    puts $out "Clock-gating checks at $stage: no clock-gate cell in the design."
    close $out
    puts "gating $stage: no clock-gate cell, wrote $path"
    return
  }
  puts $out "Clock-gating checks at $stage: [llength $gates] clock-gate cells, [llength $pins] enable and test pins."
  puts $out "Five worst setup paths at the slow corner, then five worst hold paths at the fast corner."
  close $out
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -to $pins -format full_clock_expanded -fields {slew cap fanout} >> $path
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -to $pins -format full_clock_expanded >> $path

  # print the worst of each
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set worst {}
  foreach {corner delay} {slow max fast min} {
    set slacks {}
    foreach found [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 -to $pins] {
      lappend slacks [expr {[get_property $found slack] * $scale}]
    }
    lappend worst [expr {[llength $slacks] ? [format "%.2f ps" [tcl::mathfunc::min {*}$slacks]] : "no path"}]
  }
  puts "gating $stage: [llength $gates] clock gates, worst setup [lindex $worst 0], worst hold [lindex $worst 1], in $path"
}
