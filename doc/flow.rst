Implementation flow
===================

``bgs_top`` is built by a chain of layout stages, each a script in ``flow/`` that reads the
database of the stage before it and writes its own (``build/flow/STAGE.odb`` and ``STAGE.def``).
``make route`` runs the chain from synthesis to the final database, and ``make`` adds the GDS and
the hand-off views. The tools that run each stage are listed in ``tools/README.rst``. A stage is
redone only when the content of one of its inputs changes.

Stages
------

=============== ========================== =============================================================
Stage           Script                     What it does
=============== ========================== =============================================================
floorplan       ``flow/floorplan.tcl``     L die sized from the scan netlist, macro rows, taps, pins
scan_swap       ``flow/scan_swap.tcl``     every flop to its SDFH twin
pdn             ``flow/pdn.tcl``           power grid, M1 rails to M9 straps, memory grids
gpl             ``flow/global_place.tcl``  timing-driven global placement
scan_stitch     ``flow/scan_stitch.tcl``   16 chains stitched by location, ``scan_en`` buffer tree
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
``core_clk``    23,331             342 to 363     21.1              final-4, slow corner
``apb_clk``     88                 149 to 152     3.2               final-4, slow corner
=============== ================== ============== ================= ===========================

Stage margins
-------------

Each stage repairs setup and hold to the margin below, the slack that an endpoint should keep at
that stage so that it still meets timing once the layout is routed and extracted. The margins are
in ``flow/settings.tcl``. ``scripts/check_stage_margins.py`` holds the routed run to them: an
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
eco     setup  5 ps     (the functional ECO on extracted wires)
eco     hold   10 ps    (the functional ECO on extracted wires)
final   hold   5 ps     (the shift-mode ECO on extracted wires)
======= ====== ======== ===================== ======================= ================================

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

Routing and fill
----------------

Signals route on M2 to M7, and M8 and M9 carry only the grid. The global router keeps 25% of each
layer's tracks for the detailed router. The detailed router closes with no marker of its own
apart from 136 at the ISP pins on the notch's edge, which it counts as an obstruction and which
sign-off's routing check passes. The routed ECO (``repair_routed_timing``) extracts, repairs setup
and hold, reroutes the changed nets and undoes a round that makes timing worse. It runs once in
the functional mode and once more, for hold alone, in the shift mode, whose constraints time the
reset pins against the tree where the functional ones leave them to their synchronizers. The rows
are then filled with filler cells alone, because decaps added after routing can break spacing to the wires.
The kit's technology LEF has no antenna rules, so the antenna check has nothing to judge.
