# Layout picture of a stage

source [file join [file dirname [info script]] common.tcl]

# Read a stage's DEF, since the picture is drawn outside the router.
set stage [env_or FLOW_PICTURE_STAGE floorplan]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/$stage.def

# Drop the supply wires from this copy, since the grid hides the cells at this scale
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# draw it without the supply pins on M9
save_image -resolution [env_or FLOW_PICTURE_RESOLUTION 0.25] -display_option {Layers/M9 false} \
  [env_or FLOW_PICTURE_FILE $build_dir/$stage.png]
puts "picture: wrote [env_or FLOW_PICTURE_FILE $build_dir/$stage.png]"
