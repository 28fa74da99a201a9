# Hand-off views

source [file join [file dirname [info script]] common.tcl]

set stage [env_or FLOW_VIEWS_STAGE final]
set corner [env_or FLOW_VIEWS_CORNER ""]
set views_dir [env_or FLOW_VIEWS_DIR $root_dir/build/handoff]
file mkdir $views_dir
if {$corner ni {"" slow fast}} {
  error "views: unknown corner '$corner', expected slow or fast"
}

# stop the session on a failed check
proc fail {message} {
  puts "views: ERROR $message"
  exit 1
}

# read a written view, which must not be empty
proc read_text {path} {
  if {![file exists $path] || [file size $path] == 0} {
    fail "$path is missing or empty"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Put a first line into a written view that names this script, in the comment style of its format
proc add_header {path style} {
  global stage
  set line "Written by flow/views.tcl from the $stage database"
  switch $style {
    hash {set line "# $line"}
    slash {set line "// $line"}
    block {set line "/* $line */"}
  }
  set text [read_text $path]
  set handle [open $path w]
  puts $handle $line
  puts -nonewline $handle $text
  close $handle
}

# report a checked view
proc written {path summary} {
  puts [format "views: wrote %-40s %10d bytes  %s" [file tail $path] [file size $path] $summary]
}

# count the ports that are not supplies
proc signal_port_count {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Fail on a loaded net without parasitics. A SPEF of another database is read with warnings only.
# Drivers without a load, such as unused memory outputs, have no wires and are passed by.
proc check_annotation {} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    fail "[llength $bare] loaded drivers have no parasitics, such as [lrange $bare 0 4]"
  }
}

# read the parasitics of the given corners
proc read_parasitics {corners} {
  global build_dir tech_dir
  set source [env_or FLOW_VIEWS_PARASITICS spef]
  set design [[ord::get_db_block] getName]
  if {$source eq "spef"} {
    foreach corner $corners {
      set spef [env_or FLOW_SPEF_DIR $build_dir/spef]/${design}_$corner.spef
      if {![file exists $spef]} {
        fail "no parasitics: $spef is missing"
      }
      read_spef -corner $corner $spef
    }
    check_annotation
  } elseif {$source eq "placement"} {
    source $tech_dir/layer_rc.tcl
    estimate_parasitics -placement
    puts "views: parasitics estimated from the placement, so timing views are estimates"
  } else {
    fail "unknown parasitics source '$source'"
  }
}

# Read the SDC with the parasitics in place, so that port budgets count from the tree's mean clock
# arrival, and read the parasitics again, since a load set after them is timed wrongly until then.
proc read_constraints {sdc corners} {
  read_parasitics $corners
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_parasitics $corners
}

# count the port bits of a Verilog module
proc verilog_port_bits {text} {
  set bits 0
  foreach {-> msb lsb} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\S+\s*;} $text] {
    if {$msb eq ""} {
      incr bits
    } else {
      incr bits [expr {abs($msb - $lsb) + 1}]
    }
  }
  return $bits
}

# count the instances of each cell in a Verilog netlist
proc verilog_cells {text masters} {
  set counts [dict create]
  foreach line [split $text \n] {
    set word [lindex [split [string trimleft $line]] 0]
    if {[dict exists $masters $word]} {
      dict incr counts $word
    }
  }
  return $counts
}

# list the ports that need an input or output delay
proc delayed_ports {sdc_text} {
  set skip {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend skip [get_name $source]
    }
  }
  foreach {-> name} [regexp -all -inline -line {^set_case_analysis\s+\S+\s+\[get_ports \{?([^\}\]]+)\}?\]} $sdc_text] {
    lappend skip $name
  }
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] ni $skip} {
      lappend ports [get_name $port]
    }
  }
  return $ports
}

# check the clocks and port delays of a written SDC
proc check_sdc {path} {
  set text [read_text $path]

  # The written file must stand alone, so it may source no file and call only object queries.
  if {[regexp -line {^\s*source\M} $text]} {
    fail "$path sources a file"
  }
  set queries {list get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
    all_clocks all_registers}
  foreach {-> command} [regexp -all -inline {\[\s*([A-Za-z_]\w*)} $text] {
    if {$command ni $queries} {
      fail "$path calls $command, which a plain constraint file cannot"
    }
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [format %.4f [get_property $clock period]]
    if {![regexp -line "^create_clock -name $name -period $period " $text]} {
      fail "$path does not create $name at $period"
    }
  }
  set found {}
  foreach {-> name} [regexp -all -inline -line {^set_(?:input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $text] {
    dict set found $name 1
  }
  set ports [delayed_ports $text]
  set missing {}
  foreach name $ports {
    if {![dict exists $found $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing] > 0} {
    fail "$path has no port delay on [llength $missing] ports: [lrange $missing 0 9]"
  }
  written $path "[llength [all_clocks]] clocks, delays on [llength $ports] ports"
}

if {$corner eq ""} {
  # load the database with both corners and the functional constraints
  read_stage_corners $stage
  read_constraints $func_sdc {slow fast}
  set block [ord::get_db_block]
  set design [$block getName]
  set dbu [$block getDbUnitsPerMicron]

  # count ports and cells of the database
  set signal_ports [signal_port_count]
  set all_ports [llength [$block getBTerms]]
  set cell_counts [dict create]
  foreach inst [$block getInsts] {
    dict incr cell_counts [[$inst getMaster] getName]
  }
  set physical_cells {}
  foreach master [dict keys $cell_counts] {
    if {[llength [get_lib_cells -quiet */$master]] == 0} {
      lappend physical_cells $master
    }
  }
  puts "views: $design from $stage, [llength [$block getInsts]] cells, $signal_ports signal ports of $all_ports"
  puts "views: cells with no timing view, left out of the plain netlist: $physical_cells"

  # write the abstract
  set lef_path $views_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_path
  add_header $lef_path hash

  # Cut the notch out of every obstruction. The writer blocks the whole bounding box, but the
  # upper-right notch of the L belongs to the neighbouring block.
  set corners {}
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend corners [list [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
  }
  # split the die's outline into one rectangle per band of y
  set ys [lsort -real -unique [lmap point $corners {lindex $point 1}]]
  set outline {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set low [lindex $ys $i]
    set high [lindex $ys [expr {$i + 1}]]
    set middle [expr {($low + $high) / 2.0}]
    set crossings {}
    for {set j 0} {$j < [llength $corners]} {incr j} {
      lassign [lindex $corners $j] x1 y1
      lassign [lindex $corners [expr {($j + 1) % [llength $corners]}]] x2 y2
      if {$x1 == $x2 && ($y1 - $middle) * ($y2 - $middle) < 0} {
        lappend crossings $x1
      }
    }
    foreach {left right} [lsort -real $crossings] {
      lappend outline [list $left $low $right $high]
    }
  }
  # replace each obstruction of the bounding box by the outline
  set die [$block getDieArea]
  set bounding [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set text [read_text $lef_path]
  set split [string first "\n  OBS\n" $text]
  if {$split < 0} {
    fail "$lef_path has no obstructions"
  }
  set lines {}
  set cut 0
  foreach line [split [string range $text $split end] \n] {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set whole 1
      foreach value [list $x1 $y1 $x2 $y2] bound $bounding {
        if {abs($value - $bound) > 0.0005} {
          set whole 0
        }
      }
      if {$whole} {
        foreach rect $outline {
          lappend lines "${indent}RECT  [join [lmap value $rect {format %.3f $value}]] ;"
        }
        incr cut
        continue
      }
    }
    lappend lines $line
  }
  set handle [open $lef_path w]
  puts -nonewline $handle "[string range $text 0 [expr {$split - 1}]][join $lines \n]"
  close $handle

  # check the abstract
  set text [read_text $lef_path]
  if {![regexp -line "^MACRO $design\$" $text]} {
    fail "$lef_path has no macro $design"
  }
  set size [format "SIZE %.3f BY %.3f ;" [expr {[lindex $bounding 2] - [lindex $bounding 0]}] \
    [expr {[lindex $bounding 3] - [lindex $bounding 1]}]]
  if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]
      || [format "SIZE %.3f BY %.3f ;" $width $height] ne $size} {
    fail "$lef_path does not give the die's $size"
  }
  set pins [regexp -all -line {^  PIN \S+$} $text]
  set ports [regexp -all -line {^    PORT$} $text]
  if {$pins != $all_ports || $ports < $pins} {
    fail "$lef_path has $pins pins with $ports ports, expected $all_ports pins"
  }
  set obstructions [string range $text [string first "\n  OBS\n" $text] end]
  foreach {-> x1 y1 x2 y2} [regexp -all -inline -line {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $obstructions] {
    set inside 0
    foreach rect $outline {
      lassign $rect left low right high
      if {$x1 >= $left - 0.0005 && $y1 >= $low - 0.0005 && $x2 <= $right + 0.0005 && $y2 <= $high + 0.0005} {
        set inside 1
      }
    }
    if {!$inside} {
      fail "$lef_path obstructs $x1 $y1 $x2 $y2 outside the outline"
    }
  }
  written $lef_path "$pins pins, [llength $outline] outline rectangles, $cut obstructions cut to the outline"

  # write both netlists
  set netlist_path $views_dir/$design.v
  set power_netlist_path $views_dir/${design}_power.v
  write_verilog -remove_cells $physical_cells $netlist_path
  write_verilog -include_pwr_gnd $power_netlist_path
  add_header $netlist_path slash
  add_header $power_netlist_path slash

  # check the netlists
  foreach path [list $netlist_path $power_netlist_path] ports [list $signal_ports $all_ports] {
    set text [read_text $path]
    if {![regexp -line "^module $design \\(" $text]} {
      fail "$path has no module $design"
    }
    set bits [verilog_port_bits $text]
    if {$bits != $ports} {
      fail "$path declares $bits port bits, expected $ports"
    }
    set found [verilog_cells $text $cell_counts]
    set total 0
    dict for {master count} $cell_counts {
      set expected [expr {$path eq $netlist_path && $master in $physical_cells ? 0 : $count}]
      set seen [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
      if {$seen != $expected} {
        fail "$path has $seen instances of $master, expected $expected"
      }
      incr total $seen
    }
    written $path "$total cells, $bits port bits"
  }

  # write the constraints of both modes as the timer holds them
  set func_path $views_dir/${design}_func.sdc
  write_sdc $func_path
  add_header $func_path hash
  check_sdc $func_path
  set shift_path $views_dir/${design}_shift.sdc
  set_mode shift
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  write_sdc $shift_path
  add_header $shift_path hash
  check_sdc $shift_path
} else {
  # Load one corner only. With both in the session, the fast model kept values of the slow
  # corner, such as its minimum period.
  define_corners $corner
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
  read_db $build_dir/$stage.odb
  set block [ord::get_db_block]
  set design [$block getName]

  # Drop set_driving_cell from the model's constraints. The writer adds the input driver into
  # every arc, so the parent would count the driver twice.
  set kept {}
  set dropped 0
  foreach line [split [read_text $func_sdc] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  set model_sdc $build_dir/views_${corner}_model.sdc
  set handle [open $model_sdc w]
  puts $handle [join $kept \n]
  close $handle
  puts "views: $model_sdc is $func_sdc without its $dropped set_driving_cell lines"
  read_constraints $model_sdc $corner

  # write the timing model
  set liberty_path $views_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $liberty_path
  add_header $liberty_path block

  # check the model
  set signal_ports [signal_port_count]
  set text [read_text $liberty_path]
  if {![regexp -line "^library \\(${design}_$corner\\)" $text] || ![regexp -line "^\\s*cell \\(\"$design\"\\)" $text]} {
    fail "$liberty_path has no library ${design}_$corner with cell $design"
  }
  set pins [regexp -all -line {^\s*pin\("[^"]+"\)} $text]
  if {$pins != $signal_ports} {
    fail "$liberty_path has $pins pins, expected $signal_ports"
  }
  foreach type {setup_rising hold_rising rising_edge} {
    set arcs($type) [regexp -all -line "^\\s*timing_type : $type;?\$" $text]
    if {$arcs($type) == 0} {
      fail "$liberty_path has no $type arc"
    }
  }
  written $liberty_path "$pins pins, $arcs(setup_rising) setup, $arcs(hold_rising) hold and $arcs(rising_edge) clock-to-output arcs"
}
