# Floorplan of bgs_top

source [file join [file dirname [info script]] .. .. flow common.tcl]

# read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design bgs_top
read_sdc $func_sdc
source $tech_dir/layer_rc.tcl
set_dont_use $dont_use

# Keep the scan reset bypasses as they are. Repair would otherwise merge the port resets into the
# logic behind them, where a constant scan_mode no longer cuts their paths.
set reset_muxes [get_cells $reset_bypass_cells]
if {[llength $reset_muxes] != [llength $reset_bypass_cells]} {
  puts "floorplan: error: [llength $reset_muxes] of the [llength $reset_bypass_cells] reset bypass cells found"
  exit 1
}
set_dont_touch $reset_muxes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Size the cells as they will be after the scan swap, so that the swap moves no utilization.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d flops, cell area %.1f um2 after the scan swap, macro area %.1f um2" \
  $flop_count $cell_area $macro_area]

# Take the outline frozen at RTL freeze, snapped to whole rows and sites
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
lassign $die_size die_width die_height
lassign $inside_corner corner_x corner_y
foreach {name value step} [list "die width" $die_width $site_width "die height" $die_height $row_height \
    "corner x" $corner_x $site_width "corner y" $corner_y $row_height] {
  set steps [expr {($value - 2 * $core_margin) / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    puts "floorplan: error: $name $value um is not a whole number of sites or rows inside the core margin"
    exit 1
  }
}

set die_polygon [list 0 0 $die_width 0 $die_width $corner_y $corner_x $corner_y $corner_x $die_height 0 $die_height]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]
set core_corner_x [expr {$corner_x - $core_margin}]
set core_corner_y [expr {$corner_y - $core_margin}]
set core_polygon [list $core_lx $core_ly $core_ux $core_ly $core_ux $core_corner_y \
  $core_corner_x $core_corner_y $core_corner_x $core_uy $core_lx $core_uy]
set core_area [expr {($core_ux - $core_lx) * ($core_corner_y - $core_ly) + \
  ($core_corner_x - $core_lx) * ($core_uy - $core_corner_y)}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: die %.3f x %.3f um, inside corner (%.3f, %.3f), L core %.1f um2, utilization %.2f%%" \
  $die_width $die_height $corner_x $corner_y $core_area [expr {100.0 * $placed_utilization}]]

# Stop if the netlist no longer fits the frozen outline at the starting utilization. A netlist
# with inserted clock gates is smaller than the one that froze the outline, so it must only stay
# under the band, and the placement check holds the frozen netlist to the band itself.
set gate_bits [env_or FLOW_CLOCK_GATE_BITS 0]
if {$gate_bits > 0} {
  if {$placed_utilization / $utilization - 1.0 > $utilization_tolerance} {
    puts [format "floorplan: error: utilization %.2f%% of the gated netlist is over the %.0f%% band" \
      [expr {100.0 * $placed_utilization}] [expr {100.0 * $utilization}]]
    exit 1
  }
  puts [format "floorplan: gated netlist (groups of %d bits and more) at %.2f%% in the outline frozen at %.0f%%" \
    $gate_bits [expr {100.0 * $placed_utilization}] [expr {100.0 * $utilization}]]
} elseif {abs($placed_utilization / $utilization - 1.0) > $utilization_tolerance} {
  puts [format "floorplan: error: utilization %.2f%% is more than %.1f%% off the %.0f%% that froze the outline" \
    [expr {100.0 * $placed_utilization}] [expr {100.0 * $utilization_tolerance}] [expr {100.0 * $utilization}]]
  exit 1
}

# make the L die and its rows
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $tech_dir/tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# find a macro by its instance name
proc macro_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "floorplan: error: [llength $found] macros match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

proc snap_up {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}
proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# place one macro with its lower-left corner at (x, y)
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Widths are taken in whole sites, so that a row has the same width wherever it starts.
proc in_sites {value} {
  global site_width
  return [expr {ceil($value / $site_width - 1e-6) * $site_width}]
}

# Place a row of facing pairs from x_start. Each column is a list of macros stacked upward.
# The left macro of a pair is mirrored so that its pins face the channel, and backs of
# neighbouring pairs abut exactly, since a sliver between them breaks the M4 spacing rule.
proc place_pair_row {columns x_start y} {
  global macro_channel row_height core_ly
  set x $x_start
  set index 0
  foreach column $columns {
    set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
    set stack_y $y
    foreach inst $column {
      put_macro $inst $x $stack_y $orientation
      set stack_y [snap_up [expr {$stack_y + [um [[$inst getMaster] getHeight]]}] $row_height $core_ly]
    }
    set width [um [[[lindex $column 0] getMaster] getWidth]]
    if {$index % 2 == 0} {
      set x [expr {$x + [in_sites $width] + [in_sites $macro_channel]}]
    } else {
      set x [expr {$x + $width}]
    }
    incr index
  }
  return $x
}

proc pair_row_width {columns} {
  global macro_channel
  set width 0.0
  set index 0
  foreach column $columns {
    set macro_width [um [[[lindex $column 0] getMaster] getWidth]]
    if {$index % 2 == 0} {
      set width [expr {$width + [in_sites $macro_width] + [in_sites $macro_channel]}]
    } else {
      set width [expr {$width + $macro_width}]
    }
    incr index
  }
  return $width
}

# state banks, upper row of the left column
set bank_columns {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend bank_columns [list [macro_named "u_cache.u_bank_$bank.*"]]
}
set bank_height [um [[[lindex $bank_columns 0 0] getMaster] getHeight]]
set bank_y [snap_down [expr {$core_uy - $bank_height}] $row_height $core_ly]
set bank_row_end [place_pair_row $bank_columns $core_lx $bank_y]
puts [format "floorplan: state banks x %.2f to %.2f, y %.2f to %.2f" $core_lx $bank_row_end $bank_y [expr {$bank_y + $bank_height}]]

# tile buffers, tile bitmaps and line buffers, lower row at the right of the band
set lower_columns [list \
  [list [macro_named "u_sched.u_tile_buf_0.*"] [macro_named "u_sched.u_tile_buf_1.*"]] \
  [list [macro_named "u_prop.u_bitmap_coarse.*"]] \
  [list [macro_named "u_prop.u_bitmap_refine.*"]]]
for {set buffer 0} {$buffer < 5} {incr buffer} {
  lappend lower_columns [list [macro_named "u_pyramid.u_lb_$buffer.*"]]
}
set lower_width [pair_row_width $lower_columns]
set lower_x [snap_down [expr {$core_ux - $lower_width}] $site_width $core_lx]
set lower_y [snap_up [expr {$core_ly + $axi_strip}] $row_height $core_ly]
set lower_row_end [place_pair_row $lower_columns $lower_x $lower_y]
set lower_top [expr {$lower_y + $bank_height}]
puts [format "floorplan: lower row x %.2f to %.2f, y %.2f to %.2f" $lower_x $lower_row_end $lower_y $lower_top]

# tag arrays, stacked under the middle of the bank row
set tag_0 [macro_named "u_cache.u_tag_0.*"]
set tag_1 [macro_named "u_cache.u_tag_1.*"]
set tag_width [um [[$tag_0 getMaster] getWidth]]
set tag_height [um [[$tag_0 getMaster] getHeight]]
set tag_x [snap_down [expr {($core_lx + $bank_row_end) / 2 - $tag_width / 2}] $site_width $core_lx]
set tag_y [snap_down [expr {$bank_y - $tag_gap - 2 * $tag_height}] $row_height $core_ly]
put_macro $tag_0 $tag_x $tag_y R0
put_macro $tag_1 $tag_x [snap_up [expr {$tag_y + $tag_height}] $row_height $core_ly] R0

# Keep row ends free of cells. The bank row ends towards the inside corner and the lower row
# towards the lanes, and only these ends get halos. A halo is cut out of the rows, because the
# taps would otherwise land under a blockage there.
proc halo {x1 y1 x2 y2} {
  set x1 [dbu $x1]
  set y1 [dbu $y1]
  set x2 [dbu $x2]
  set y2 [dbu $y2]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set count [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    set left_count [expr {($x1 - $origin_x) / $spacing}]
    if {$left_count > 0} {
      odb::dbRow_create $::block ${name}_left $site $origin_x $origin_y $orient HORIZONTAL \
        [expr {min($left_count, $count)}] $spacing
    }
    set right_skip [expr {($x2 - $origin_x + $spacing - 1) / $spacing}]
    if {$right_skip < $count} {
      odb::dbRow_create $::block ${name}_right $site [expr {$origin_x + $right_skip * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$count - max($right_skip, 0)}] $spacing
    }
  }
}
halo $bank_row_end $bank_y [expr {$bank_row_end + $row_end_halo}] $core_uy
halo [expr {$lower_x - $row_end_halo}] $lower_y $lower_x $lower_top

# Cut one row under and over each macro, so that no rail runs along a macro edge beyond the
# reach of the straps, and one site at its sides, where the grid cuts the rails short of the macro.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo_x -halo_width_y $row_height

# ISP stream on the notch's horizontal edge, over the pyramid's input stage
set isp_ports [concat isp_tvalid isp_tready isp_tlast isp_tuser [lmap bit [lsort -integer [lmap p [get_ports isp_tdata*] {regsub {.*\[(\d+)\]} [get_full_name $p] {\1}}]] {set p "isp_tdata\[$bit\]"}]]
set isp_pitch 1.2
set isp_span [expr {[llength $isp_ports] * $isp_pitch}]
set isp_start [expr {max($corner_x + $isp_corner_distance, ($corner_x + $die_width) / 2 - $isp_span / 2)}]
set pin_width 0.024
set pin_depth 0.24
set index 0
foreach port $isp_ports {
  set x [snap_down [expr {$isp_start + $index * $isp_pitch}] 0.048 0.012]
  place_pin -pin_name $port -layer $pin_edge_layer -location [list $x [expr {$corner_y - $pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth]
  incr index
}

# AXI on the bottom, APB, interrupt, scan, clocks and resets on the left
set axi_ports [get_ports m_axi_*]
set left_ports [get_ports {apb_* irq scan_* clk rst_n pclk presetn}]
set_io_pin_constraint -pin_names $axi_ports -region bottom:*
set_io_pin_constraint -pin_names $left_ports -region left:*
place_pins -hor_layers $pin_side_layer -ver_layers $pin_edge_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Check the macros against the L, the arm and the inside corner
set failures {}
set arm_height [expr {$core_uy - $core_corner_y}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  if {[lsearch {R0 MY MX R180} [$inst getOrient]] < 0} {
    lappend failures "$name is turned [$inst getOrient]"
  }
  if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} {
    lappend failures "$name leaves the core"
  }
  if {$ux + $row_end_halo > $core_corner_x && $uy + $row_end_halo > $core_corner_y} {
    lappend failures "$name and its halo reach into the notch"
  }
  if {$uy - $ly > $arm_height && $ly >= $core_corner_y} {
    lappend failures "$name is taller than the arm and stands in it"
  }
  set dx [expr {max($lx - $core_corner_x, 0.0, $core_corner_x - $ux)}]
  set dy [expr {max($ly - $core_corner_y, 0.0, $core_corner_y - $uy)}]
  if {hypot($dx, $dy) < $corner_keepout} {
    lappend failures "$name is within $corner_keepout um of the inside corner"
  }
}

# Check that every pin is on its side
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set lx [um [$box xMin]]
  set ly [um [$box yMin]]
  set ux [um [$box xMax]]
  set uy [um [$box yMax]]
  if {[string match isp_* $name]} {
    set on_side [expr {abs($uy - $corner_y) < 0.001 && $lx >= $corner_x + $isp_corner_distance && $ux <= $die_width}]
  } elseif {[string match m_axi_* $name]} {
    set on_side [expr {$ly < 0.001}]
  } else {
    set on_side [expr {$lx < 0.001}]
  }
  if {!$on_side} {
    lappend failures "pin $name is off its side, at ($lx, $ly)"
  }
}
foreach failure $failures {
  puts "floorplan: error: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "floorplan: macros, keep-outs and pin sides checked"

write_stage floorplan
