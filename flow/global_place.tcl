# First global placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] gated.tcl]
read_stage pdn

# timing set-up
read_sdc $func_sdc
set_gate_latency
source $tech_dir/layer_rc.tcl
set_dont_use $dont_use

# Place for timing. The scan chains are stitched from these places before the final placement.
global_placement -timing_driven -density $place_density
report_design_area

write_stage gpl
