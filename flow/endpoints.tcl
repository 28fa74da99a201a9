# Endpoint slacks of a stage

proc write_endpoint_slacks {stage} {
  global report_dir

  # collect the worst path to every endpoint
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set setup [dict create]
  set hold [dict create]
  foreach {side corner delay} {setup slow max hold fast min} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [expr {[get_property $path slack] * $scale}]
      if {![dict exists [set $side] $name] || $slack < [dict get [set $side] $name]} {
        dict set $side $name $slack
      }
    }
  }
  if {[dict size $setup] == 0} {
    error "write_endpoint_slacks: no setup path at corner slow in stage $stage"
  }

  # write one line an endpoint, with an empty field where a check has no path
  set path $report_dir/${stage}_endpoints.csv
  set out [open $path w]
  puts $out "endpoint,setup_ps_slow,hold_ps_fast"
  foreach name [lsort [dict keys [dict merge $setup $hold]]] {
    set fields [list "\"[string map {\" \"\"} $name]\""]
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

  set worst_setup [tcl::mathfunc::min {*}[dict values $setup]]
  set worst_hold [expr {[dict size $hold] ? [format %.2f [tcl::mathfunc::min {*}[dict values $hold]]] : "none"}]
  puts [format "endpoints %s: %d setup and %d hold endpoints, worst setup %.2f ps, worst hold %s ps, in %s" \
    $stage [dict size $setup] [dict size $hold] $worst_setup $worst_hold $path]
}
