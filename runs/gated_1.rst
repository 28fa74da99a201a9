Run gated-1: the first layout with clock gates at the register enables
========================================================================

gated-1 is the first routed layout of release 1.1's clock structure. It was built with
``make CLOCK_GATE_BITS=8 FLOW_DIR=build/cg/flow extract`` on commit 864fba8, the frozen RTL with
the gated synthesis and the gate-aware scan stitch, in a build folder of its own. The default
build (``CLOCK_GATE_BITS=0``) stays release 1.0: with the setting at 0 the stitched layout equals
final-12's byte for byte (``scan_stitch.def`` and ``scan_chains.txt`` compared with ``cmp``).
Layout figures are the router's, with the timing of ``flow/extract.tcl`` on extracted wires. The
sign-off command was not run on gated-1.

What the gated build does
-------------------------

Synthesis gates every enable group of 8 bits or more with ICGx1 and packs at most 8 to 16
bits behind one gate, so wide words get several gates on one enable. A second run without
gates writes the word-level reference for equivalence. The scan swap drives the test enable of
the 1,740 inserted gates from ``scan_en`` (synthesis ties it low). After the first placement
the stitch clones each gate whose flops spread more than 40 um (8 gates, 14 clones), keeps the
flops of one gate together in a chain and orders the gates by placement. The shift paths that
cross from one gated branch to another number 2,036 in chains of 1,558 flops (15 core chains,
one APB chain of 88).

Checks on the stitched gated netlist, all passing:

- equivalence with the RTL (``make equivalence``): ``Verdict: EQUIVALENT (exit 0)``, with
  ``clock_gates: as_enables`` taken from the gates' hints, the 14 clones included;
- the scan shift through all 16 chains (``make scan-shift``): ``16 passed, 0 failed``;
- the floorplan and scan check (``make check_gpl``): the netlist without inserted gates at
  53.02% of the L core, inside the 53% band, and the gated netlist at 50.73%.

Results against final-12
------------------------

==================================== ================ ================
Figure                               final-12 (1.0)   gated-1
==================================== ================ ================
Cells from synthesis                 89,229           68,778
Clock gates                          4                1,758
AO32 and inverter cells, final       16,070 / 23,595  6,235 / 15,074
Placed cells (taps, fill, macros     109,345          91,138
out, as sign-off counts them)
Clock buffers (core, APB)            1,851, 13        2,860, 39
Hold buffers                         10,378           12,179
of which shift / memory /            5,915 / 2,953 /  3,008 / 5,158 /
functional / port                    1,214 / 296      2,921 / 1,092
Setup repair cells (rebuffer, remap) 7,118, 679       5,946, 1,118
Worst setup after extraction (ps)    +54.4 (sign-off) +18.0
Worst hold after extraction (ps)     +10.4 (sign-off) +10.2
==================================== ================ ================

Hold buffers are counted by ``make hold-buffers`` (``scripts/count_buffers.py``) on each
``final.def``; the final-12 figures are those of ``runs/gating_baseline.rst``.

Diagnosis
---------

The stitch that follows the gates halved the shift-path hold buffers (5,915 to 3,008), but the
total rose, for three causes that the next run must remove.

- One clock buffer under almost every gate. Of 1,758 gated nets, 1,732 have exactly one clock
  buffer below the gate, which is where the 1,035 extra clock buffers come from. Each gate
  drives 8 to 16 flops, which it can drive alone, so the buffer adds delay to balance the gated
  branches against the rest of the tree.
- Late gated registers at the ports and the memories. Gate and buffer put 15 to 74 ps (mean
  56.4 ps) between a gate's clock pin and its flops' (measured on the tree of gated-1 in
  ``build/cg/flow/cts.odb``). Port budgets count from the mean arrival, so input-port paths into
  gated registers need more hold, and the port hold buffers rose from 296 to 1,092. The worst
  setup path, ``m_axi_b*`` into ``u_axi.u_b_slice.main_data[5]`` (+18.0 ps), is such a port
  path, slowed by its hold buffers. Memory-pin hold buffers rose from 2,953 to 5,158 because the
  macros' clocks moved with the deeper tree.
- No gate latency before the tree (review finding G1). Placement timed the gating checks with
  ideal clocks. After extraction the worst gating checks (``clockgate$_1003/ENA`` and its
  neighbours on one enable) have +65.7 ps, so no gating check limits gated-1, but the
  measured 56 ps is what the plan's negative latency must give them before the tree.

Next steps, in the order of their effect: build the tree so that a gate drives its flops
without a buffer of its own, keep the port-facing and memory-facing registers on the
balanced tree or give them an arrival equal to the mean, and give each inserted gate's clock
pin the measured latency of about -56 ps before the tree.

Checks by endpoint class
------------------------

gated-1 was built again from placement on with the endpoint classes in the stage reports
(commit a43250f, same layout, same figures). The stage-margin check passes in every class:
no endpoint that met its stage margin at placement, after the tree or at global route fails
after extraction, with the register margins applied to every class. The slack correlation fails,
as the trial with gates of 16 bits and more did (``runs/clock_gating.rst``)::

    setup: 420 of the 500 worst within 25 ps (84.0%), extracted from 18.0 to 128.2 ps,
      estimate minus extracted mean -13.2, median -10.1, range -59.4 to +27.1 ps
    setup by class: register  own 500  80.8%  mean -13.1  worst -59.4  pessimistic missed
    setup by class: gating    own 500  68.8%  mean -18.6  worst -44.1  pessimistic missed
    setup by class: memory    own 500  94.0%  mean  -9.1  worst -72.0  pessimistic missed
    setup by class: port      own 278  80.9%  mean -11.7  worst -54.2  pessimistic missed

Every class is estimated pessimistically, and the gating checks most. The worst gating checks
after extraction start at ``m_axi_arready`` and ``m_axi_awready`` and end at the gates of the
AXI address slices (+65.7 ps); the cache lookup's hit result into the miss table is not among
the five worst at any stage (``reports/*_gating_paths.rpt``).

The wire capacitance holds its target on every layer (``make check-correlation``, worst M4 at
+9.4% and M7 at -8.0% against 10%, final-12's worst was M4 at +6.3%), and the same check fails
on the overall slack share of 84.0%.

The cause of the slack miss is not yet found. One suspect, the estimate of the many short gated
clock nets, was measured and ruled out: a session on each final database timed the clock pins
of every seventh flop (3,351) and of every gate once on extracted wires and once on the
router's global-route estimate, as ``flow/extract.tcl`` times them. The estimate puts the clock
pins later than extraction by about the same on both layouts, so the clock estimate does not
explain why gated-1 correlates worse than final-12 (99.0% of the 500 worst):

============ ========== ====================================== ====================================
Layout       Pins       Estimate minus extracted arrival (ps)  Extracted arrival (ps)
============ ========== ====================================== ====================================
final-12     3,351 flops mean +29.1, sd 5.9, +11.8 to +41.6    132.9 to 396.2
gated-1      3,351 flops mean +24.5, sd 4.9, +10.5 to +38.4    157.7 to 387.8
gated-1      1,758 gates mean +23.1, sd 5.4, +10.4 to +37.0    112.5 to 350.1
============ ========== ====================================== ====================================

The data paths of the 500 worst endpoints are what remains to be compared. Note also that the 500
worst endpoints of gated-1 lie between 18 and 128 ps of slack, far nearer the clock than
final-12's.

Gate latency before the tree
----------------------------

The plan gives each inserted gate's clock pin a negative latency before the tree, so that the
gating checks see the early clock. In a placement session of gated-1,
``set_clock_latency -clock core_clk -0.300`` on the clock pin of ``clockgate$_1003`` moved that
gate's enable check by 0.3 ps and not by 300 ps: the router's timer does not apply a latency on
a gate's clock pin while the clocks are ideal. The latency is therefore not in the flow, and
finding G1 stays open. A margin of the gating class on the pre-tree stages, which repair can
act on, is the next thing to try.

Correction: the constraints' time unit is the picosecond, so -0.300 was -0.3 ps, and the timer
did apply it. Given as -56 the latency moves the gating checks by 56 ps, and the gated build
sets it before the tree from gated-3 on (``runs/gated_3.rst``).

Workload power
--------------

The power check of the sign-off command was run alone on gated-1's final database, in a later
session on commit db7575b, whose flow builds the same layout::

    signoff run signoff/bgs_top.toml -D flow=cg/flow --only power -j 8 --out OUT

    PASS  power        4 of 4 items passed, 747 s
            pass annotated: 100 % (at least 95), of 368366 pins
            pass total: 150 mW on the run test=workload, mode func, corner TT
    figures: power_mw=149.95 ... clock_power_mw=11.722 sequential_power_mw=13.285
             combinational_power_mw=3.8304 macro_power_mw=121.12

The classes are sign-off's. Clock cells are the clock buffers and every clock gate, and the cell
counts come from the power instance table, filler and tap cells left out.

================ ================= =================== ==========
Class            final-12 (mW)     gated-1 (mW)        Change
================ ================= =================== ==========
Memories         121.14 (19)       121.12 (19)         -0.02
Sequential       25.89 (23,459)    13.28 (23,459)      -12.60
Clock            12.66 (1,868)     11.72 (4,657)       -0.94
Combinational    4.20 (84,018)     3.83 (63,022)       -0.37
Total            163.89            149.95              -13.94
================ ================= =================== ==========

Of the clock class, the 2,899 clock buffers draw 10.84 mW and the 1,758 gates 0.88 mW. The flops
lose almost half their power because most of their clock pins no longer toggle in every cycle,
and the extra clock buffers under the gates cost less than the fewer leaf loads save. The total
meets release 1.1's target of 152 mW. Like release 1.0's figure it is an estimate, because the
memories' power is the specification's figure and their Liberty's.

Not done on gated-1
-------------------

- The sign-off command was not run beyond the power check, nor the four-state reset check.
- The clock tree's insertion and skew per corner were not reported for the gated tree.
