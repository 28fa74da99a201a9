# Scan chain stitch

source [file join [file dirname [info script]] common.tcl]
read_stage gpl

set block [ord::get_db_block]
set db [ord::get_db]
set chain_file $build_dir/scan_chains.txt

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Cut a gate's clock pins into regions no wider or taller than the limit, at the median of the
# longer side. Each entry is a clock pin and its x and y.
proc split_region {sinks limit} {
  set xs [lsort -integer [lmap entry $sinks {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $sinks {lindex $entry 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 || ($width <= $limit && $height <= $limit)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_region [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_region [lrange $sorted $half end] $limit]]
}

# centre of a list of pins with their x and y
proc region_centre {sinks} {
  set x 0
  set y 0
  foreach entry $sinks {
    set x [expr {$x + [lindex $entry 1]}]
    set y [expr {$y + [lindex $entry 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Release 1.0's layout stays as it was unless synthesis inserted clock gates, so the gates shape
# the chains only then.
set gated_build [expr {[env_or FLOW_CLOCK_GATE_BITS 0] > 0}]

# Clone each clock gate whose flops spread over more than one region, so that no gated net runs
# far. Only gates that drive flops alone are cloned. The clones share the gate's clock, enable and
# test enable, and each stands at the centre of its flops.
set dbu [$block getDbUnitsPerMicron]
set region_limit [expr {round($gate_region_span * $dbu)}]
set cloned_gates 0
set clones 0
foreach inst [expr {$gated_build ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {!$leaf || [llength $sinks] < 2} {
    continue
  }
  set regions [split_region $sinks $region_limit]
  if {[llength $regions] < 2} {
    continue
  }
  set name [$inst getName]
  $inst setLocation {*}[region_centre [lindex $regions 0]]
  set number 1
  foreach region [lrange $regions 1 end] {
    set clone [odb::dbInst_create $block $master "${name}_region$number"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "${name}_region${number}_gclk"]
    [$clone findITerm GCLK] connect $clone_net
    foreach entry $region {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[region_centre $region]
    $clone setPlacementStatus PLACED
    incr number
    incr clones
  }
  incr cloned_gates
}
puts "scan_stitch: $cloned_gates clock gates spread wider than $gate_region_span um, $clones clones added"

# the clock gate that drives a clock pin, or "" for a flop on the clock tree itself
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  if {!$::gated_build || $net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
      return [[$candidate getInst] getName]
    }
  }
  return ""
}

# Sort the scan flops by the clock port that drives them, and note the gate of each
set domain_flops [dict create]
foreach {port count} $scan_chains {
  dict set domain_flops $port {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domain_flops $port]} {
    puts "scan_stitch: error: [$inst getName] has no clock from [join [dict keys $domain_flops] { or }]"
    exit 1
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $port [list $inst $x $y [clock_gate_of [$inst findITerm CLK]]]
}
foreach {port count} $scan_chains {
  puts "scan_stitch: [llength [dict get $domain_flops $port]] flops on $port, $count chains"
}

# Group flops into units: the flops behind one clock gate form one unit, and every flop on the
# clock tree itself is a unit of its own. Each unit is a list of the centre x, the centre y and
# its flops, each flop ordered bottom to top.
proc make_units {flops} {
  set groups [dict create]
  set units {}
  foreach entry $flops {
    set gate [lindex $entry 3]
    if {$gate eq ""} {
      lappend units [list [lindex $entry 1] [lindex $entry 2] [list $entry]]
    } else {
      dict lappend groups $gate $entry
    }
  }
  dict for {gate members} $groups {
    set x 0
    set y 0
    foreach entry $members {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set count [llength $members]
    lappend units [list [expr {$x / $count}] [expr {$y / $count}] [lsort -integer -index 2 $members]]
  }
  return $units
}

# Flatten units in the order of one of their centre coordinates
proc units_in_order {units index} {
  set flops {}
  foreach unit [lsort -integer -index $index $units] {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# Cut each domain into vertical strips of equal count, one chain a strip, moving whole units
# so that a gate's flops stay together. Only a unit at a strip's edge is split. Each chain then
# runs bottom to top, unit by unit.
set chains {}
foreach {port count} $scan_chains {
  set sorted [units_in_order [make_units [dict get $domain_flops $port]] 0]
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [units_in_order [make_units [lrange $sorted $first $last]] 1]
  }
}

# A chain must not end on a synchronizer's first stage, so such a flop trades places with
# the nearest flop before it.
proc is_first_stage {inst} {
  set name [$inst getName]
  foreach pattern $::sync_first_stages {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set fixed_chains {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  set other [expr {$end - 1}]
  while {$other >= 0 && [is_first_stage [lindex $chain $end 0]]} {
    if {![is_first_stage [lindex $chain $other 0]]} {
      set last_entry [lindex $chain $end]
      set chain [lreplace $chain $end $end [lindex $chain $other]]
      set chain [lreplace $chain $other $other $last_entry]
    }
    incr other -1
  }
  if {[is_first_stage [lindex $chain end 0]]} {
    puts "scan_stitch: error: a chain can only end on a synchronizer's first stage"
    exit 1
  }
  lappend fixed_chains $chain
}
set chains $fixed_chains

# Count the shift paths from one gated branch to another: between flops behind different gates,
# or between a gated flop and one on the tree itself. Without inserted gates none is counted.
set report [open $report_dir/scan_crossings.rpt w]
if {!$gated_build} {
  puts $report "not counted: synthesis inserted no clock gates"
}
puts $report [format "%-6s %7s %9s %7s" chain flops crossings gates]
set number 0
set all_crossings 0
foreach chain $chains {
  set crossings 0
  set gates [dict create]
  set previous [lindex $chain 0 3]
  foreach entry $chain {
    set gate [lindex $entry 3]
    if {$gate ne $previous} {
      incr crossings
    }
    if {$gate ne ""} {
      dict set gates $gate 1
    }
    set previous $gate
  }
  puts $report [format "%-6d %7d %9d %7d" $number [llength $chain] $crossings [dict size $gates]]
  incr all_crossings $crossings
  incr number
}
puts $report "total crossings $all_crossings"
close $report
if {$gated_build} {
  puts "scan_stitch: $all_crossings shift paths cross from one gated branch to another"
}

# get a port's net, made if the port has none
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Free each scan output from its tie cell
proc free_output {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $bterm
}

# stitch scan_in, SI of each flop from the QN before it, and scan_out
set out [open $chain_file w]
set number 0
foreach chain $chains {
  set previous [port_net "$scan_in_port\[$number\]"]
  set names {}
  foreach entry $chain {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $::block "scan_q_[llength $names]_$number"]
      [$inst findITerm QN] connect $previous
    }
    lappend names [$inst getName]
  }
  [free_output "$scan_out_port\[$number\]"] connect $previous
  puts $out "$number [join $names { }]"
  puts "scan_stitch: chain $number has [llength $names] flops"
  incr number
}
close $out
puts "scan_stitch: wrote $chain_file"

# Build the scan enable tree. Each run of flops along a chain gets its own buffer at their
# centre, and each chain's buffers share one trunk buffer, so no net drives more than a few
# dozen pins.
set leaf_size 32
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set scan_enable [$block findNet $scan_enable_port]
set number 0
foreach chain $chains {
  set trunk [odb::dbInst_create $block $trunk_master "scan_en_trunk_$number"]
  set trunk_net [odb::dbNet_create $block "scan_en_trunk_${number}_out"]
  [$trunk findITerm A] connect $scan_enable
  [$trunk findITerm Y] connect $trunk_net
  set trunk_x 0
  set trunk_y 0
  set leaves 0
  for {set first 0} {$first < [llength $chain]} {incr first $leaf_size} {
    set group [lrange $chain $first [expr {$first + $leaf_size - 1}]]
    set leaf [odb::dbInst_create $block $leaf_master "scan_en_leaf_${number}_$leaves"]
    set leaf_net [odb::dbNet_create $block "scan_en_leaf_${number}_${leaves}_out"]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach entry $group {
      set iterm [[lindex $entry 0] findITerm SE]
      $iterm disconnect
      $iterm connect $leaf_net
      # the gate of these flops shares their buffer
      set gate [lindex $entry 3]
      if {$gate ne ""} {
        set gate_pin [[$block findInst $gate] findITerm SE]
        if {[$gate_pin getNet] eq $scan_enable} {
          $gate_pin disconnect
          $gate_pin connect $leaf_net
        }
      }
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set trunk_x [expr {$trunk_x + $x}]
    set trunk_y [expr {$trunk_y + $y}]
    incr leaves
  }
  $trunk setLocation [expr {$trunk_x / $leaves}] [expr {$trunk_y / $leaves}]
  $trunk setPlacementStatus PLACED
  incr number
}
set gate_pins 0
foreach iterm [$scan_enable getITerms] {
  incr gate_pins
}
puts "scan_stitch: $scan_enable_port drives $gate_pins pins through [expr {$number}] trunk buffers"

# join new cells to the supplies
global_connect

# Put the buffers in legal sites
detailed_placement

write_stage scan_stitch
