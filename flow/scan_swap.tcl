# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
read_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# Replace each DFFHQN with the SDFH of the same drive and Vt. The kit's scan flop has only QN,
# so D, CLK and QN keep their nets, SE joins the scan enable and SI waits for the stitch.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"

# Drive the test enable of each clock gate that synthesis inserted from the scan enable, so that
# every gated clock runs in shift. Synthesis ties those pins low. The instantiated gates take the
# scan enable from the RTL already.
set tied_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL"} {
    puts "scan_swap: error: [$inst getName] has no net on SE"
    exit 1
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr tied_gates
  }
}
puts "scan_swap: $tied_gates clock gates take SE from $scan_enable_port"

# Report any flop that has no scan twin
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    puts "scan_swap: error: [$inst getName] stays $master_name"
    incr plain
  }
}
if {$plain > 0} {
  exit 1
}

write_stage scan_swap
