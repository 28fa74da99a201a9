# Shared set-up of the layout stages

# inputs and outputs
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop at once when make did not name the block, since every later default depends on it.
proc env_needed {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flow: error: $name is not set, so run the stages through make"
    exit 1
  }
  return $::env($name)
}
set block_dir [env_needed FLOW_BLOCK_DIR]
set design [env_needed FLOW_DESIGN]
set tech_dir [env_or FLOW_TECH_DIR $root_dir/build/tech]
set build_dir [env_or FLOW_BUILD_DIR $root_dir/build/flow]
set netlist [env_or FLOW_NETLIST $build_dir/synth/$design.v]
set func_sdc [env_needed FLOW_SDC]
set shift_sdc [env_needed FLOW_SHIFT_SDC]
set report_dir $build_dir/reports
file mkdir $build_dir $report_dir
source $tech_dir/setup.tcl

# Clearance around a pin on a polygon die's inner edge while routing (flow/notch.tcl): the
# technology LEF's spacing of wide metal on M5 (0.072 um beside metal over 0.025 um wide) and its
# end-of-line keep-out (0.048 um), rounded up to two M5 tracks of 0.048 um.
set notch_pin_clearance 0.096

# Runs must repeat, so the thread count is fixed.
set_thread_count 4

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

# load a stage's database with the slow and the fast corner
proc read_stage_corners {name} {
  global tech_lef cell_lefs macro_lefs slow_libs fast_libs build_dir
  define_corners slow fast
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $build_dir/$name.odb
}

# the block's own figures
source $block_dir/settings.tcl
