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

# Sort the scan flops by the clock port that drives them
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
  dict lappend domain_flops $port [list $inst $x $y]
}
foreach {port count} $scan_chains {
  puts "scan_stitch: [llength [dict get $domain_flops $port]] flops on $port, $count chains"
}

# Order a chain bottom to top, after the first global placement
proc order_chain {flops} {
  return [lsort -integer -index 2 $flops]
}

# Cut each domain's flops into vertical strips of equal count, one chain a strip
set chains {}
foreach {port count} $scan_chains {
  set flops [dict get $domain_flops $port]
  if {$count == 1} {
    lappend chains [order_chain $flops]
    continue
  }
  set sorted [lsort -integer -index 1 $flops]
  set total [llength $sorted]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [order_chain [lrange $sorted $first $last]]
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
