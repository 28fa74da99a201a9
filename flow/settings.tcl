# Layout settings by stage

# inputs and outputs
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set tech_dir [env_or FLOW_TECH_DIR $root_dir/build/tech]
set build_dir [env_or FLOW_BUILD_DIR $root_dir/build/flow]
set netlist [env_or FLOW_NETLIST $root_dir/build/flow/synth/bgs_top.v]
set func_sdc [env_or FLOW_SDC $root_dir/constraints/bgs_top_func.sdc]
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir
source $tech_dir/setup.tcl

# Runs must repeat, so the thread count is fixed.
set_thread_count 4

# floorplan
set utilization 0.53
set aspect_ratio 1.6
set notch_width_share 0.40
set notch_height_share 0.35
set core_margin 1.08
set pin_side_layer M4
set pin_edge_layer M5
set isp_corner_distance 15.0
set macro_channel 12.0
set row_end_halo 2.0
set corner_keepout 12.0
set axi_strip 22.0
set tag_gap 6.0
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 12.96
set m6_width 0.288
set m6_pitch 10.24
set m7_width 0.544
set m7_pitch 12.8
set m8_width 1.6
set m8_pitch 10.0
set m9_width 1.6
set m9_pitch 10.0
set sram_m5_width 0.12
set sram_m5_pitch 2.4

# placement
set place_density 0.55
set derate_late 1.05
set derate_early 0.95
set slew_margin 10
set cap_margin 10
set setup_margin 0

# load a stage's database
proc read_stage {name} {
  global tech_lef cell_lefs macro_lefs slow_libs build_dir tech_dir
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $build_dir/$name.odb
}

# save a stage's database
proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "stage $name: wrote $build_dir/$name.odb and .def"
}
