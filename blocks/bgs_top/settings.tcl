# Layout settings of bgs_top by stage

# floorplan
# The outline was sized at RTL freeze for 53% starting utilization of the frozen netlist, an L in
# a 1.6:1 box with a notch of 40% of the width and 35% of the height. It stays as frozen.
set die_size {366.768 229.230}
set inside_corner {220.050 149.040}
set utilization 0.53
set utilization_tolerance 0.005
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
set reset_bypass_cells {u_rst_mux_core.u_select u_rst_mux_core.u_mux u_rst_mux_apb.u_select u_rst_mux_apb.u_mux}
set macro_halo_x 0.054
set macro_halo_y 0.135
# Pin sides for the layout check, first match first. The notch side is its horizontal inner edge.
set pin_sides {isp_* notch m_axi_* bottom * left}
set notch_pin_distance $isp_corner_distance

# scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# Chains by the clock port of their flops, numbered in this order
set scan_chains {clk 15 pclk 1}
# No chain may end on one of these synchronizer first stages.
set sync_first_stages {*u_sync*.meta* *u_rst_sync*.meta*}

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 12.96
set m6_width 0.288
# At 10.24 um, two straps of each net crossed a tag array and VSS dropped 3.15% there (run
# final-4); at 5.12 um four cross it and the worst drop is 1.67% (run final-8).
set m6_pitch 5.12
set m7_width 0.544
set m7_pitch 12.8
set m8_width 1.6
set m8_pitch 10.0
set m9_width 1.6
set m9_pitch 10.0
set sram_m5_width 0.12
set sram_m5_pitch 2.4
set tag_m5_width 0.408
set tag_m5_spacing 0.192
set tag_m5_pitch 1.2

# Memory grids, each with M5 straps over the M4 supply pins of its macros. The tag arrays are only
# 5.5 um wide, so few core M6 straps cross them. Their M5 straps are wide and dense, because the
# current of each array runs along them to those few crossings.
set macro_grids [list \
  [dict create name memories cells {fakeram_256x128 fakeram_256x64} \
    width $sram_m5_width pitch $sram_m5_pitch offset [expr {$sram_m5_pitch / 2}]] \
  [dict create name tag_memories cells {fakeram7_64x21} \
    width $tag_m5_width spacing $tag_m5_spacing pitch $tag_m5_pitch offset [expr {$tag_m5_pitch / 4}]]]

# Stage margins in ps. An endpoint with at least this slack at a stage must still meet timing at
# routed sign-off. Hold is judged from the clock tree on. These are the register margins. The
# classes gating, memory, port and internal take them too unless a margin of their own is set, such
# as setup_margin_place_gating, which then needs its run in margin_runs. The stages repair every
# endpoint to the register margin.
set setup_margin_place 40
set setup_margin_cts 30
set setup_margin_grt 20
set hold_margin_cts 15
set hold_margin_grt 10

# Runs that justify each stage margin, recorded in runs/
set margin_runs {
  setup_margin_place final-8 setup_margin_cts final-8 setup_margin_grt final-8 setup_margin_eco final-8
  hold_margin_cts final-8 hold_margin_grt final-8 hold_margin_eco final-8 hold_margin_shift final-8
  hold_margin_port final-10
}

# clock gates
# A gate whose flops spread wider or taller than this after the first placement is cloned by
# region (um).
set gate_region_span 40.0
# On the tree of run gated-1 a gate's clock pin led its flops by 15 to 74 ps, 56.4 ps on average.
# Placement and its repair time every gate's clock that much earlier (set_gate_latency in
# flow/gated.tcl).
set gate_clock_latency 56.0
# The shift-mode hold ECO leaves alone the nets of functional paths with less setup slack than
# this (ps), 285 endpoints on run gated-4 (flow/gated.tcl).
set shift_eco_protect_slack 100.0

# placement
set place_density 0.55
set slew_margin 10
set cap_margin 10
# Cells count by the unit named in the first level of their instance name.
set unit_pattern {^(u_[a-z]+(_[0-9]+)?)\.}

# clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 30
set cts_max_sink_slew 60
set cts_cluster_size 24
# The gated build gives the trunk nets no double spacing, which the estimate cannot see. Without
# it the estimate's clock error is more even over the registers (gated and free ones 1.1 ps apart
# against 2.1), and the slack correlation rose from 92.2% to 95.6% (runs gated-14 and gated-15).
set cts_options {}
if {[env_or FLOW_CLOCK_GATE_BITS 0] > 0} {
  set cts_options {-apply_ndr none}
}

# routing
set grt_layer_adjustment 0.25
set route_threads 8
set clock_trunk_layers $min_routing_layer-$max_routing_layer
# Guide the clock tree's trunk nets, those above the leaf buffers and gates, to M6 and M7. The
# detailed router laid most trunk wire there against guides on M3 and M4, so the global route's
# estimate priced the trunk about 40 ps late and launch and capture unevenly (run gated-9).
if {[env_or FLOW_CLOCK_GATE_BITS 0] > 0} {
  set clock_trunk_layers M6-M7
}
# The gated build guides the long nets of late paths to M6 and M7 (flow/gated.tcl), 1,068 nets on
# gated-16. The slack correlation rose from 82.4% to 93.4% with it (runs gated-10 and gated-11).
set late_net_slack 250.0
set late_net_length 50.0
set late_net_layers M6-M7
# The gated build sizes up the drivers of signal nets of driver_min_span um or more, flops
# included, to one drive step for each driver_span_per_drive um of span (flow/gated.tcl). An x1 cell
# at the slow corner drives with about 8 kohm, so on 10 um of sparse wire the layer table's excess
# of 40%, some 0.7 fF, costs about 6 ps a stage. In trials on the wires of gated-16 and gated-19 this
# rule took every endpoint class within the slack correlation target (runs/gated_21.rst).
set driver_span_per_drive 10.0
set driver_min_span 10.0
set driver_sizing_flops 1
# In the gated build the detailed router keeps to the layers of the guides. Timing-driven, it
# moved 568 nets of 20 um or more up to M6 and M7 and 1,040 down, away from their guides (run
# gated-10). Routed by the guides, gated-16 kept the correlation of gated-15 with 10 ps more setup
# slack and the gating and memory classes closer.
set route_options {}
if {[env_or FLOW_CLOCK_GATE_BITS 0] > 0} {
  set route_options {-no_timing}
}

# routed ECO
set setup_margin_eco 5
# With 5 and 0, two scan-input hold endpoints that the ECO left at +5.9 ps came out at -2.25 and
# -0.80 ps after the shift ECO, fill and extraction (run final-7); 10 and 5 left none (run final-8).
set hold_margin_eco 10
set hold_margin_shift 5
# Port paths get 20 ps in both modes, so that at least 10 ps remain after fill and extraction and
# a parent's flat timing has room for the 4 to 6 ps it loses against the block alone.
set hold_margin_port 20
# A gated build repairs hold only at endpoints that miss their margin (flow/gated.tcl), so nothing
# lies above the routed margins by chance. With 12 ps in both ECOs, sign-off read seven endpoints
# under release 1.1's hold target of 10 ps, down to 8.3 ps, where the router read 12.2 to 15.1 ps
# (run gated-8). Raising the margins to 16 ps would have left none of them under 10 ps. The port
# margin is the port target of 20 ps with 2 ps to spare, and sign-off read 23.3 ps at worst.
if {[env_or FLOW_CLOCK_GATE_BITS 0] > 0} {
  set hold_margin_eco 16
  set hold_margin_shift 16
  set hold_margin_port 22
  dict set margin_runs hold_margin_eco gated-9
  dict set margin_runs hold_margin_shift gated-9
  dict set margin_runs hold_margin_port gated-8
}
# Hold repair of a gated build keeps this much setup slack above each stage's setup margin, the
# release's setup goal of 40 ps. With the kit's cell lists alone it needs about 1.5 times the cells
# of the delay cells that it had used before, and on run gated-23 it put two buffers on the stem of
# m_axi_arready that four clock-gate enables share, for three slice flops with branches of their
# own. Sign-off read the enables at +32.0 ps there, where the router's extraction reads +83.4 ps
# on final-13.
set hold_setup_reserve 40
