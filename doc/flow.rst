Implementation flow
===================

``bgs_top`` is built by a chain of layout stages, each a script in ``flow/`` that reads the
database of the stage before it and writes its own (``build/flow/STAGE.odb`` and ``STAGE.def``).
The stages are shared by every block of the SoC line. What belongs to ``bgs_top`` alone, its
floorplan script, its settings and its list of files, is in ``blocks/bgs_top/``, and the make
variable ``BLOCK`` (``bgs_top`` by default) chooses the block. ``make route`` runs the chain from
synthesis to the final database, ``make`` adds the GDS and the hand-off views, and ``make handoff``
adds the flow's own hand-off beside them. The tools that run each stage are listed in
``tools/README.rst``. A stage is redone only when the content of one of its inputs changes.

Stages
------

=============== ========================== =============================================================
Stage           Script                     What it does
=============== ========================== =============================================================
floorplan       block's ``floorplan.tcl``  L die sized from the scan netlist, macro rows, taps, pins
scan_swap       ``flow/scan_swap.tcl``     every flop to its SDFH twin
pdn             ``flow/pdn.tcl``           power grid, M1 rails to M9 straps, memory grids
gpl             ``flow/global_place.tcl``  timing-driven global placement
scan_stitch     ``flow/scan_stitch.tcl``   chains stitched by location, scan enable buffer tree
place           ``flow/place.tcl``         placement again from the chains, repair, legalization
cts             ``flow/cts.tcl``           clock trees, constraints read again, setup and hold repair
grt             ``flow/grt.tcl``           global route, repair on routed estimates, routes updated
route           ``flow/route.tcl``         detailed route on 8 threads
eco             ``flow/eco.tcl``           repair on extracted wires with rerouting, functional mode
final           ``flow/final.tcl``         hold repair in shift mode, fill, wiring checks
=============== ========================== =============================================================

``flow/extract.tcl`` then extracts the final layout with the kit's rules, writes the SPEF of both
corners and times the layout as extracted and as estimated. ``scripts/merge_gds.py`` merges the
GDS, and ``flow/views.tcl`` writes the abstract, netlists, constraints and a timing model for
each corner.

Corners and constraints
-----------------------

From placement on, every stage loads the slow corner (SS, 0.63 V, 100 C) and the fast corner (FF)
together, so that setup is repaired at the slow corner and hold at the fast one in the same
session. The memories have typical views only. The set-up copies each under a library name of
its corner, because the timer skips a second library of the same name, and the functional
constraints put 10% of derate on them against 5% on the cells.

Every stage times the functional constraints. From the clock tree on, ``scan_en`` is left free
instead of held at 0, so that hold is also repaired on the shift paths from each flop to the next
one's scan input. The constraints are read again after the tree with ``clock_tree_built`` set,
so that the port budgets count from the mean clock arrival at the registers.

Clock tree
----------

The tree builder gets the LVT buffers BUFx4, BUFx8 and BUFx12f, BUFx12f at the root, a skew limit
of 30 ps, a clock slew aim of 60 ps at the register pins and clusters of 24 sinks. The memories
stay on the clock net while the tree is built. The builder then puts them in the register tree
with a leaf buffer each, which took fewer hold buffers than hanging them on register leaves
afterwards (``runs/cts.rst``). The four clock gates (two lanes, the pyramid builder and the mask
writer) are balanced with the free branches.

=============== ================== ============== ================= ===========================
Clock           Sinks              Latency (ps)   Skew (ps)         Run
=============== ================== ============== ================= ===========================
``core_clk``    23,390             375 to 396     20.8              final-11 and final-12, slow
``apb_clk``     88                 147 to 149     1.7               final-11 and final-12, slow
``core_clk``    23,390             375 to 399     23.5              final-13, slow
``apb_clk``     88                 178 to 182     3.8               final-13, slow
``core_clk``    23,390             391 to 413     22.3              final-14, slow
``apb_clk``     88                 231 to 236     4.9               final-14, slow
=============== ================== ============== ================= ===========================

The figures are the tree builder's own, on estimated wires. final-14, release 1.2, has 1,740
inserted clock gates and 45 clones of them below the four unit gates, so the tree is built through
them to 3,109 clock buffers, against 3,053 on final-13 and 1,864 on final-12. The builder reached
the gates of ``core_clk`` up to 216.5 ps before the last register (235 ps on final-13) and counts
that as skew of its own. Sign-off measures the skew over the registers alone (Lampwork-BGS
integration, Clocks).

Clock gating at the register enables
------------------------------------

``CLOCK_GATE_BITS`` in the block's ``block.mk`` turns clock gating on: synthesis gives every
group of at least that many register bits that share an enable an ICGx1 gate in place of the
hold gate at each register. It is 8 from release 1.1 on, and at 0 synthesis inserts none, as in
release 1.0. Set it on make's command line to build release 1.0's layout in a folder of its
own::

    make CLOCK_GATE_BITS=0 FLOW_DIR=build/ungated/flow EQ_DIR=build/ungated/eq route

The inserted gates sit below the four instantiated ones. Each gate's enable includes its
domain's reset, because synthesis takes the reset as a term of the register's hold condition,
and equivalence proves it. The scan swap drives each inserted gate's test enable from
``scan_en``, and the stitch clones a gate whose flops spread wider than ``gate_region_span``
(40 um) after the first placement, keeps a gate's flops together in a chain and counts the
shift paths that cross between gated branches (``reports/scan_crossings.rpt``). Synthesis writes
no word-level reference beside gates, so a second run without gates writes it, and the
floorplan and placement checks hold that netlist to the 53% band of the frozen outline while
the gated one must stay under it.

Four steps of ``flow/gated.tcl`` act in the gated build alone, so that a build with the setting at
0 keeps release 1.0's flow.

- Gate latency before the tree. The built tree clocks a gate ahead of its flops, by 15 to 74 ps
  and 56 ps on average on the first gated layout (``runs/gated_1.rst``). With ideal clocks the
  gate and its flops see the same edge, so the global placement and the placement stage give the
  clock pin of every gate that drives no other gate a latency of minus ``gate_clock_latency``
  (56 ps) and the pins behind it a latency of 0. Without the zero, the latency on the gate's pin
  holds for its flops too and moves all of them. The clock tree stage reads the constraints
  without either latency, because the tree builder must balance the real tree.
- Hold repair within the set-up's cell lists, with a setup reserve. Hold repair uses only the
  cells that the set-up allows, so the kit's delay cells (HB1xp67 to HB4xp67), which its dont-use
  list bars with every ``*xp*`` cell, are never placed, and the layout check fails on any cell of
  the dont-use list. Hold repair then pads with buffers of 14 ps at the fast corner and needs
  more cells (``runs/gated_23.rst``). final-14 has 7,271 hold buffers, 4,309 of them at the memory
  pins, against 5,135 hold cells on final-13, and misses release 1.1's goal of at most 6,000, which
  ``signoff/pending`` lists. Hold repair also keeps ``hold_setup_reserve`` (40 ps, the setup goal)
  above the stage's setup margin, because without it a hold buffer for a few flops landed on a
  stem that late clock-gate enables share and took 51 ps of setup from them. With the reserve,
  signoff-13 reads +60.5 ps of setup on final-14.
- Hold repair at missed endpoints only. The router's hold repair also pads endpoints that meet
  the margin narrowly, so every hold repair of the gated build gets ``-hold_missed_only``, which
  took the hold cells from 6,905 to 4,081 (``runs/gated_7.rst``). Nothing then lies above a margin
  by chance, and sign-off reads some endpoints up to 6 ps lower than the router's extraction, so
  the gated build's routed margins are 16 ps for the functional and the shift ECO and 22 ps at
  the ports (``runs/gated_8.rst``, ``runs/gated_9.rst``), set in the block's settings where
  ``FLOW_CLOCK_GATE_BITS`` is above 0.
- Late functional paths kept out of the shift ECO. The shift-mode hold ECO times the shift
  constraints alone, so it can buffer a net that a late functional path shares, and on gated-4
  it took a port path from +50.8 to -7.2 ps. The functional ECO therefore marks the nets of every
  path with less than ``shift_eco_protect_slack`` (100 ps) of setup dont-touch, the shift ECO
  leaves them alone, and it clears the marks when it ends.

The gating checks have no margins of their own. With the gate latency in place, the register
margins hold in the gating class on gated-5 to gated-8, on final-13 and on final-14: no gating
endpoint that met them at placement, after the tree or at global route fails after extraction. On
final-14 the worst gating paths after extraction have +63.8 ps of setup, from the cache fill
unit's ``u_cache.u_fill.return_head[2]`` into five gates' enables, and the cache lookup's hit
result into the miss table is not among the five worst
(``build/flow/reports/final_extracted_gating_paths.rpt``). On final-13 the worst had +77 ps, from
the input ``m_axi_arready``.

Six more settings of the gated build bring the global route's estimate into line with the routed
layout, because the first gated layouts missed the specification's slack correlation (84.2% on
gated-9). Each is set in the block's settings, or in the set-up, only where the setting is above 0.

- Clock trunks on M6 and M7 (``clock_trunk_layers``). The router laid the trunk there against
  guides on M3 and M4, so the estimate priced the tree 38 to 46 ps late at the registers, and
  free registers 7.6 ps later than gated ones (``runs/gated_10.rst``).
- Late nets guided to M6 and M7 (``guide_late_nets`` in ``flow/gated.tcl``, with
  ``late_net_slack``, ``late_net_length`` and ``late_net_layers``). Before the global route, every
  net of 50 um or more on a path with less than 250 ps of setup slack, timed with the tree at
  placement, is guided to M6 and M7, about 1,000 nets. The router had moved such nets there by
  their slack, and the table prices M2 to M4 at up to 1.6 times the extraction rules' resistance,
  so the estimate missed those paths by up to 73 ps (``runs/gated_11.rst``).
- A router that keeps to the guides (``route_options``, ``-no_timing``). A timing-driven router
  moved 568 longer nets up and 1,040 down, away from their guides.
- No spacing rule on the trunk (``cts_options``, ``-apply_ndr none``). The estimate cannot see
  the double spacing, and without it the clock error is more even over the registers.
- M7 capacitance raised by 1.08 (``GATED_CAP_CALIBRATION`` in ``scripts/tech_setup.py``), where
  the gated layouts put more wire on M7 and extraction lay up to 10.8% above the table. A gated
  build therefore has its own set-up folder, ``build/tech_gated``.
- A drive step for each 10 um of net (``size_long_net_drivers`` in ``flow/gated.tcl``, with
  ``driver_span_per_drive``, ``driver_min_span`` and ``driver_sizing_flops``). After setup repair
  at global route, every driver of a signal net whose pins span 10 um or more, flops included, is
  sized up in its function and Vt until each step of drive serves at most 10 um of the span. The
  stage then legalizes, routes the changed nets, repairs setup again and repairs hold. Along the
  die's edges and in the macro channels the wires have few neighbours, and extraction gives them
  up to 45% less capacitance than the layer table, which may only be raised, so a weak driver there
  turned the table's excess into 15 to 35 ps of slack error at the ports, the memory pins and the
  clock-gate enables. About 11,800 cells are sized, 3,500 of them flops.

Together the first five took the slack correlation from 84.2% to 95.6% and the worst layer from M4
+10.6% to M4 +7.1% (gated-16, ``runs/gated_14.rst``), but the memory pins (93.4%) and the ports
(84.2%) missed by class. Sizing only the drivers on the worst paths into ports and macros
(gated-19) met those two classes and lost the gating class, whose misses sat on long buffered
enable nets off those paths (``runs/gated_19.rst``). With the sixth, gated-21 reached 99.6%
overall and at least 96.8% in every class, with M4 at +7.6% (``runs/gated_21.rst``). What remains
of the estimate's error is mostly in the clock tree: a gate's clock pin sits higher in the tree
than the flops that launch its enable, so the estimate's excess on the trunk reaches the launch
more than the capture, by about 5 ps on average over the gating class.

Endpoint classes
----------------

Every endpoint of the timing reports has a class, which the timer finds from the Liberty view of
the endpoint's cell, never from instance names:

============ ==================================================================================
Class        Endpoints
============ ==================================================================================
register     pins of flip-flops and other sequential cells
gating       enable (ENA) and test (SE) pins of clock gates, the cells whose Liberty view has
             ``clock_gating_integrated_cell``
memory       pins of the memory macros (``is_memory`` or ``is_macro`` in the timer)
port         output ports
internal     a pin of a combinational cell at which a path-delay bound ends because case
             analysis stops the path there (``rst_n`` and ``presetn`` at the scan reset bypass)
============ ==================================================================================

On final-12 (release 1.0) there are 46,825 register, 4 gating, 2,233 memory, 278 port and 2
internal endpoints, and on release 1.2's final-14 46,624 register, 1,789 gating, 2,233 memory,
278 port and 2 internal endpoints (1,759 gating on release 1.1's final-13).
``write_endpoint_slacks`` in ``flow/endpoints.tcl`` writes the class beside the slacks in
``build/flow/reports/STAGE_endpoints.csv``. The placement, clock tree and global route stages and
extraction also write ``STAGE_gating_paths.rpt`` with the five worst setup paths at the slow corner
and the five worst hold paths at the fast corner that end at a clock gate's ENA or SE pin, in the
functional mode. The final stage writes ``final_shift_gating_paths.rpt`` for the shift mode on the
saved layout. A design without a clock gate gets a report that says so.

Stage margins
-------------

Each stage repairs setup and hold to the margin below, the slack that an endpoint should keep at
that stage so that it still meets timing once the layout is routed and extracted. The margins are
in ``blocks/bgs_top/settings.tcl``. ``scripts/check_stage_margins.py`` holds the routed run to them: an
endpoint that meets a stage's margin must not fail after extraction.

The table gives the margins and what run final-8 measured against them: the largest drop of slack
from the stage to the extracted layout, over the endpoints that were near critical at the stage
(setup slack under 150 ps, hold slack under 40 ps), and the 99.9th percentile over all endpoints.
``scripts/stage_drops.py --reports build/flow/reports`` prints these columns.

======= ====== ======== ===================== ======================= ================================
Stage   Check  Margin   Near-critical ends    Largest drop to final   Drop at 99.9%, all endpoints
======= ====== ======== ===================== ======================= ================================
place   setup  40 ps    435                   71.5 ps                 272.5 ps
cts     setup  30 ps    1,299                 74.8 ps                 84.5 ps
cts     hold   15 ps    30,171                22.4 ps                 27.3 ps
grt     setup  20 ps    2,276                 37.3 ps                 44.0 ps
grt     hold   10 ps    29,606                20.6 ps                 18.4 ps
eco     setup  5 ps     n/a                   n/a                     n/a
eco     hold   10 ps    n/a                   n/a                     n/a
final   hold   5 ps     n/a                   n/a                     n/a
ports   hold   20 ps    n/a                   n/a                     n/a
======= ====== ======== ===================== ======================= ================================

The eco rows are the functional ECO on extracted wires and the final row the shift-mode ECO, whose
slack is the routed sign-off's own, so they have no drop to a later stage. The ports row is the
hold margin that both ECOs give port-to-register and register-to-port paths (``flow/port_hold.tcl``),
so that a parent that times the block flat, and sees hold 4 to 6 ps worse than the block alone,
keeps at least 10 ps. On final-10 it raised the worst port hold at sign-off from +6.3 ps to
+25.0 ps, on final-11 sign-off read +21.3 ps (signoff-7), on final-12 +22.6 ps (signoff-9 and the
release run signoff-10), on final-13 +22.3 ps (signoff-11) and on final-14 +22.9 ps (signoff-13).

The margins in the table are those of the register class, and every other class takes them
unless it has a margin of its own, named after the stage's margin with the class appended
(``setup_margin_place_gating``, for example). A class margin must be set only on the evidence of a
run, and ``margin_runs`` must name that run, or ``check_stage_margins.py`` and ``make handoff``
stop. Note that the stages repair every endpoint to the register margin, because the repair takes
one margin for the whole design, so a larger class margin is held by the check but not aimed at by
the repair. ``bgs_top`` sets no class margin yet. ``check_stage_margins.py`` judges each class
against its margin and prints, for every class, stage and check, the endpoints that met the margin,
how many of them fail after extraction and the worst drop among them. On final-12 no endpoint of
any class that met its margin fails (``runs/own_checks.rst``), nor on final-13, the layout of
release 1.1, over 254,463 endpoint checks in five classes (``runs/signoff_11.rst``), nor on
final-14, the layout of release 1.2, over 254,614 (signoff-13).

A drop larger than the margin does not fail by itself, because each later stage repairs again to
its own margin. The drops include that repair's work as well as wire and tree changes, and the
large setup drops from placement are on endpoints whose slack the later stages spent on area. The
first full pass measured the same columns on final-4, with drops of 86.0, 48.8, 17.9, 23.0 and
17.0 ps. No endpoint of final-4 failed after extraction, so the check passed there without showing
that a margin is large enough. The first run that lost endpoints was the trial final-7 (an M6
pitch of 5.12 um, with the routed margins then at 5 ps for the functional ECO's hold and 0 ps for
the shift ECO): two scan-input hold endpoints that had 26.25 and 27.56 ps at global route, and
+5.9 ps or more in the functional ECO's own extraction, came out at -2.25 and -0.80 ps. Their
slack was lost after the functional ECO, in the shift ECO, fill and final extraction, so the
routed margins were raised to 10 and 5 ps rather than the global-route margin. Run final-8, the
same grid with these margins, lost no endpoint (``runs/runs.rst``). A later run in which an
endpoint fails after meeting its margin raises the margin of the stage after which the slack was
lost.

Correlation with extraction
---------------------------

``flow/extract.tcl`` times the final layout twice with the same constraints, once on the extracted
SPEF and once on the router's own global routes with the RC table of the set-up.
``scripts/check_correlation.py`` (``make check-correlation``) compares the two. The wire
capacitance of each routing layer must be within 10% of extraction. Slack is judged on setup at
the slow corner, and hold at the fast corner is reported only. The slack check passes when at
least 95% of the 500 endpoints with the worst extracted setup slack have an estimate within 25 ps
of it, which is the specification's target.

From release 1.1 on, each endpoint class is also held to that target
(``make check-correlation-classes``, the check's ``--by-class``): in every class with at least 50
endpoints, at least 95% of the class's own 500 worst endpoints (all of them, where the class has
fewer) must be within 25 ps. A class with fewer than 50 endpoints is reported and not judged. ``make check-correlation`` reports
the same split without judging it, so the hand-off of release 1.0 keeps its correlation report. For each class the report gives
its part of the 500 worst overall and its own worst, each with the share within 25 ps, the mean
and the worst difference, taken as estimate minus extracted slack. A positive mean is an optimistic
estimate, which promises more slack than extraction finds.

On release 1.0's final-12 the overall share is 99.0%, but the memory class has 92.0% of its 500
worst and the port class 87.8% of its 278 within 25 ps, so the check by class fails there. Every
endpoint outside the 25 ps is estimated pessimistically and has 101 ps or more of extracted slack
(``runs/own_checks.rst``). Release 1.1's final-13 meets the check in every class, with at least
96.8% in each (``runs/gated_21.rst``), and release 1.2's final-14 with 99.6% overall and at least
97.5% in each, the lowest in the port class (signoff-13). Both layouts size the drivers of long
nets to their span (Clock gating at the register enables, above).

Routing and fill
----------------

Signals route on M2 to M7, and M8 and M9 carry only the grid. The global router keeps 25% of each
layer's tracks for the detailed router. The router models the part of
the bounding box outside a polygon die as wide metal flush with the inner edges, so a pin that ends
on such an edge touches it and gets a short and an end-of-line marker that no wire mends (136 at
the ISP pins up to final-11, ``runs/route_markers.rst``). The routed stages (route, both ECOs and
the final check) therefore route on the bounding box: ``flow/notch.tcl`` turns each cut-out of the
polygon into an obstruction on every routing layer, which on a pin's own layer stands
``notch_pin_clearance`` (0.096 um) clear of each pin on a cut-out's edge, and before the database is
saved it restores the polygon, removes the obstructions and stops if any routed shape reaches into
a cut-out. The same stages keep wires half a spacing or more off the die's edges as routing rules,
where the router otherwise only warned of five wires on final-11. The detailed router then closes
with no marker of its own. The routed ECO (``repair_routed_timing``) extracts, repairs setup
and hold, reroutes the changed nets and undoes a round that makes timing worse. It runs once in
the functional mode and once more, for hold alone, in the shift mode, whose constraints time the
reset pins against the tree where the functional ones leave them to their synchronizers. The rows
are then filled with filler cells alone, because decaps added after routing can break spacing to the wires.
The kit's technology LEF has no antenna rules, so the antenna check has nothing to judge.

Building another block
----------------------

The stages in ``flow/`` name no instance, port or macro of ``bgs_top``. Everything that belongs to
one block is in its folder ``blocks/NAME/``, and ``make BLOCK=NAME route`` (or any other target)
runs the same stages on it. You provide the files below, the block's RTL file list and its
sign-off configuration in ``signoff/``.

=============================== =================================================================
File                            Contents
=============================== =================================================================
``blocks/NAME/block.mk``        ``TOP``, ``RTL_LIST``, the constraints of both modes (``FUNC_SDC``,
                                ``SHIFT_SDC``), the sign-off configuration (``CONFIG``), the memory
                                macros as the kit names them (``MACROS``), and the clocks, held
                                test controls and removed scan outputs of equivalence
                                (``EQUIV_CLOCKS``, ``EQUIV_HELD``, ``EQUIV_REMOVED``), and the
                                window of ``make congestion`` in um (``CONGESTION_WINDOW``)
``blocks/NAME/settings.tcl``    the block's figures by stage, in the variables of the table below
``blocks/NAME/floorplan.tcl``   the floorplan stage: read the netlist, make the die and rows, place
                                macros, taps and pins, check them and ``write_stage floorplan``
functional and shift SDC        one file a mode, as named in ``block.mk``
=============================== =================================================================

Every stage sources ``flow/common.tcl``, which reads the technology set-up, fixes the thread
count, defines ``read_stage``, ``read_stage_corners`` and ``write_stage``, and then sources the
block's settings. The floorplan script must source ``flow/common.tcl`` too, by its path from the
block's folder, as ``blocks/bgs_top/floorplan.tcl`` does. The technology set-up is generated for
the macros of ``MACROS``, and its lists of cells are the same for every block.

A build folder holds one block at a time. A change of ``BLOCK`` redoes every stage from the
technology set-up on, so use a build folder of its own for each block that you switch to often
(``build`` may be a link).

=========================== ========================================================================
Stage or check              Settings it reads
=========================== ========================================================================
scan_swap                   ``scan_enable_port``
pdn                         ``rail_width``, ``m5_width`` to ``m9_width``, ``m5_pitch`` to
                            ``m9_pitch``, ``macro_grids``, ``macro_halo_x``, ``macro_halo_y``
gpl                         ``place_density``
scan_stitch                 ``scan_chains``, ``scan_in_port``, ``scan_out_port``,
                            ``scan_enable_port``, ``sync_first_stages``, ``gate_region_span``
place                       ``place_density``, ``slew_margin``, ``cap_margin``,
                            ``setup_margin_place``, ``reset_bypass_cells``, ``unit_pattern``
cts                         ``cts_root_buffer``, ``cts_max_skew``, ``cts_max_sink_slew``,
                            ``cts_cluster_size``, ``slew_margin``, ``cap_margin``,
                            ``setup_margin_cts``, ``hold_margin_cts``, ``scan_enable_port``
grt                         ``grt_layer_adjustment``, ``slew_margin``, ``cap_margin``,
                            ``setup_margin_grt``, ``hold_margin_grt``, ``scan_enable_port``
route                       ``route_threads``, ``scan_enable_port``, ``notch_pin_clearance``
eco                         ``route_threads``, ``setup_margin_eco``, ``hold_margin_eco``,
                            ``hold_margin_port``, ``scan_enable_port``, ``notch_pin_clearance``
final                       ``route_threads``, ``hold_margin_shift``, ``hold_margin_port``,
                            ``notch_pin_clearance``
extract                     ``grt_layer_adjustment``, for the estimate that is correlated
``check_placed.py``         ``utilization``, ``utilization_tolerance``, ``aspect_ratio``,
                            ``core_margin``, ``macro_channel``, ``pin_sides``, ``scan_chains``,
                            ``sync_first_stages``, for an L ``notch_width_share``,
                            ``notch_height_share``, ``row_end_halo``, ``corner_keepout`` and
                            ``notch_pin_distance``, and for a frozen outline ``die_size`` and
                            ``inside_corner``
``check_stage_margins.py``  every ``setup_margin_*`` and ``hold_margin_*``, ``margin_runs``
``stage_drops.py``          every ``setup_margin_*`` and ``hold_margin_*``, ``margin_runs``
=========================== ========================================================================

``notch_pin_clearance`` (0.096 um) is set in ``flow/common.tcl`` from the kit's M5 rules, before
the block's settings are read, so a block may set its own; it matters only for a polygon die with
pins on its inner edges. ``scan_chains`` lists each scan clock port with its number of chains, in the order in which the
chains are numbered. ``macro_grids`` gives each group of macros its own M5 straps (width, optional
spacing, pitch and offset). ``pin_sides`` pairs port patterns with a side (``left``, ``bottom``,
``right``, ``top`` or ``notch``), and the first pattern that matches decides. The floorplan script
reads whatever settings it defines itself.

Deriving the margins
~~~~~~~~~~~~~~~~~~~~

The stage margins of ``bgs_top`` come from its own runs, and they do not carry over to another
block. Start a new block with these margins, run the whole chain and ``make extract``, and read
the drops of its run with ``scripts/stage_drops.py --reports build/flow/reports``. ``make
check-margins`` then fails if an endpoint that met its margin at placement, after the tree or at
global route fails after extraction. If it fails, find the stage after which the slack was lost,
raise the margin of that stage and run again. The ``bgs_top`` margins were set this way. Runs
final-4 and final-8 measured the drops of the table above, and final-7 lost two scan-input hold
endpoints after the functional ECO, which raised the routed hold margins to 10 and 5 ps
(``runs/runs.rst``, ``runs/signoff_2.rst``). A margin much larger than its drops costs area and
run time in repair, so lower it only on the evidence of a run.

A class margin is derived in the same way from the drops of that class, which ``stage_drops.py``
prints beside the drops over all endpoints.

Record each run that sets a margin in ``runs/`` and name it in ``margin_runs`` of the block's
settings. ``make handoff`` writes the margin table from the settings and the drops of the run in
the build folder, and it stops if a margin has no run.

The per-layer RC table of the set-up raises the M2 capacitance by 1.13, the ratio that the
per-layer extraction of run final-1 gave against the platform's value. ``make handoff`` writes
the correlation report of the block's final run to ``build/handoff/flow/correlation.txt``. If a
layer of another block is more than 10% off there, change its factor in ``CAP_CALIBRATION`` of
``scripts/tech_setup.py`` from that report. The set-up may only raise a capacitance, so that it
never eases the estimate, and the factor serves every block.

Traps the flow avoids
~~~~~~~~~~~~~~~~~~~~~

Each of these was met on ``bgs_top`` or with the kit, and the shared stages already work around
it. Keep the workaround when you change a stage.

============================================ =================================================================
Trap                                         What the flow does
============================================ =================================================================
The kit's Liberty has no test data for       The scan flops are swapped in by database after the
OpenROAD's scan commands                     floorplan and stitched by location after the first global
                                             placement (``flow/scan_swap.tcl``, ``flow/scan_stitch.tcl``),
                                             with a buffer tree on the scan enable. The set-up allows SDFH
                                             and ICGx1 against the stock dont-use list.
A chain that ends on a synchronizer's first  The stitch moves such a flop away from the chain's end.
stage fails the crossing check
Held at 0, the scan enable hides the shift   From the clock tree on, the scan enable is left free, so hold
paths from hold repair                       is also repaired from each flop to the next scan input.
Port budgets must count from the tree's      The SDC is read again after the tree with ``clock_tree_built``
mean clock arrival                           set, and before the SPEF is read a second time in extraction
                                             and the views, because a load set after the parasitics is
                                             timed wrongly until they are read again.
A second library of the same name is         The set-up copies each typical-only memory view under a name of
skipped when two corners are loaded          its corner.
The resizer buffers no port that a kept      Placement releases the kept reset bypass cells while the ports
cell loads                                   get their buffers (``reset_bypass_cells``).
The scan swap would change the utilization   ``bgs_top``'s floorplan counts each flop at the area of its scan
                                             twin before it sizes the die.
The via arrays above M6 break the deck's     The grid gives those connections a cut pitch.
cut spacing
M8 and M9 have no resistance in the          The set-up adds their resistance from the extraction rules.
platform's RC table
Memory clock pins hung on register leaves    The tree builder gets the memories on the clock net and gives
cost more hold buffers                       each a leaf buffer (``runs/cts.rst``).
Extraction inside the router does not reach  ``flow/extract.tcl`` writes the SPEF and reads it back before
the timer                                    it reports.
Decaps placed after routing break spacing    The final stage fills with filler cells alone.
to the wires
A timing model written with both corners     Each model is written in a session with one corner, from the
loaded keeps slow values, and the input      functional SDC without its ``set_driving_cell`` lines.
driver counts twice in a parent
The abstract writer obstructs the whole      ``flow/views.tcl`` cuts the notch out of every obstruction.
bounding box of an L
The router models a polygon die's cut-out    The routed stages route on the bounding box with the cut-out as
as wide metal against pins on its edges      obstructions clear of the pins (``flow/notch.tcl``).
The router only warns of wires within half   The routed stages make that distance a routing rule.
a spacing of the die's edge
The GDS reader finds LEFs from the DEF's     ``scripts/merge_gds.py`` gives every LEF by its absolute path,
folder and drops unknown vias with only a    reads none from beside the DEF and counts each via.
warning
Results can change with the thread count     The layout stages run on 4 threads and detailed routing on 8.
============================================ =================================================================
