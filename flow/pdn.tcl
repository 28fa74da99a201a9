# Power grid

source [file join [file dirname [info script]] common.tcl]
read_stage scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid. M1 and M2 rails follow the rows, M5 to M7 are sized for the drop limit, and M8
# and M9 are dense. The M9 straps are the block's supply pins.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Memories, from their M4 supply pins to M5 and the core grid. The halo stops the M1 and M2 rails
# short of each macro, whose obstructions cover those layers to its edge.
foreach grid $macro_grids {
  set name [dict get $grid name]
  define_pdn_grid -name $name -macro -cells [dict get $grid cells] \
    -orient {R0 MY MX R180} -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] -grid_over_boundary
  set spacing {}
  if {[dict exists $grid spacing]} {
    set spacing [list -spacing [dict get $grid spacing]]
  }
  add_pdn_stripe -grid $name -layer M5 -width [dict get $grid width] {*}$spacing -pitch [dict get $grid pitch] \
    -offset [dict get $grid offset]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}

pdngen

# check each supply
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_stage pdn
