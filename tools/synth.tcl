# Lampwork-BGS synthesis script
#
# Words: TECH_DIR RTL_LIST SDC OUT_DIR THREADS TOP [GATE_BITS]

lassign $argv tech_dir rtl_list sdc out_dir threads top gate_bits
if {$gate_bits eq ""} {
  set gate_bits 0
}
source $tech_dir/setup.tcl
file mkdir $out_dir

# libraries of the slow corner, macros last
set_thread_count $threads
read_liberty -dont_use $synth_dont_use {*}$slow_libs
set_tie_cells -per_port -high $tie_high -low $tie_low
set clock_gate_cell ICGx1_ASAP7_75t_R
set_port_buffer -none

# design
set in [open $rtl_list]
set files [lsearch -all -inline -not [split [read $in] "\n"] {}]
close $in
# Fix the values that the language leaves open as the design is read, so that the equivalence
# reference and the netlist agree on them.
read_rtl -top $top -ignore_assertions -undefined fixed {*}$files
set_flatten_separator .

# Keep every register of the source, so that sign-off's register-by-register check can follow the netlist.
set_register_policy keep
set_keep_registers

# Gate the clock of every enable group of at least GATE_BITS registers, 0 for none. The generated
# cell lists bar the gate from logic, so it is freed here for gating alone. Registers behind the
# four instantiated gates get gates of their own below them.
if {$gate_bits > 0} {
  unset_dont_use $clock_gate_cell
  set_clock_gating -cells $clock_gate_cell -min_bits $gate_bits
}

# wires and constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
flow_source $tech_dir/layer_rc.tcl
read_sdc -read_dir /opt/signoff $sdc

# Build, and write the design as read with the flip-flops under their netlist names. That file is
# the reference of the equivalence check, whose registers pair by name. With gates the tool writes
# no such file, so a second run without gates writes it, and this run writes the gates' hints.
if {$gate_bits > 0} {
  synthesize -stages $out_dir/stages
  write_hints $out_dir/hints
  write_register_record $out_dir/registers.tsv
} else {
  synthesize -stages $out_dir/stages -words $out_dir/${top}_words.v
}
write_netlist $out_dir/$top.v
report_cell_usage
report_checks -path_count 5
