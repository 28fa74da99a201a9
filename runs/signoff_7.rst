Whole sign-off of the closure layout (signoff-7)
================================================

signoff-7 is the whole sign-off of layout final-11, which carries four changes against final-8:
the outline kept as frozen at RTL freeze, a hold margin of its own for the port paths, the cache
lookup that never holds back a hit (``hit_latency.rst``), and the flow split into shared stages and
block settings (``flow_split.rst``). ``make signoff SIGNOFF_ARGS=--record`` ran in a clone of
commit 43ec18e whose build folder held final-11, built from that commit's files a few minutes
before, so no stage ran again. The command took 81 minutes on 4 jobs and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  coverage     9 of 9 items passed, 223 s
   PASS  bench        16 of 16 items passed, 247 s
   PASS  gatesim      24 of 24 items passed, 2139 s
   PASS  slack        36 of 36 items passed, 2638 s
   PASS  ir           2 of 2 items passed, 3724 s
   PASS  routing      6 of 6 items passed, 4612 s
   PASS  drc          3 of 3 items passed, 4634 s
   PASS  mutants      2 of 2 items passed, 4834 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS bgs_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The not-applicable checks and their reasons are those of signoff-3. The locked goals passed: the
workload at 2,064 pixels per 1,000 cycles (at least 1,991) and the die at 84,074 um2 (at most
84,100). The project's own checks in the same run passed (scan shift through all 16 chains, reset
unknowns, SLVT and utilization, correlation, stage margins: 6 passed, 0 failed). ``--record``
rewrote ``runs/signoff.csv``.

================================== ======================= =======================
Figure                             signoff-6 (final-8)     signoff-7 (final-11)
================================== ======================= =======================
Setup, func at SS                  +63.0 ps                +56.9 ps
Hold at FF, func and shift         +13.7 ps, +6.3 ps       +10.6 ps, +10.6 ps
Hold at FF, worst port path        +6.3 ps (``presetn``)   +21.3 ps (``m_axi_rdata[72]``)
Static drop, VDD and VSS           1.67%, 1.62%            1.67%, 1.50%
Power on the workload              164.8 mW                163.9 mW (121.1 mW memories)
Clock skew, port skew, clock slew  42 ps, 21 ps, 25.1 ps   48 ps, 21 ps, 29.2 ps
Workload                           2,014 px per 1,000 cyc  2,064 px per 1,000 cyc
Coverage, lines and branches       99.8%, 99.8%            99.5%, 99.3%
Mutants, all modules               26 of 30 (86.7%)        26 of 30 (86.7%)
Mutants, control logic             16 of 20 (80.0%)        16 of 20 (80.0%)
Cells from synthesis, placed       89,319, 109,784         89,210, 109,345
DRC, router markers (sign-off)     0, 0                    0, 0
================================== ======================= =======================

The worst setup path now starts at ``m_axi_rvalid`` and carries two hold buffers of the port
margin, and the worst hold paths are the write data of state bank 7 at the ECO's 10 ps margin
(``worst_paths.rst``). The correlation check read a worst wire-capacitance error of +6.3% on M4
(limit 10%) and 495 of the 500 worst setup endpoints within 25 ps of extraction (99.0%, limit
95%). Utilization is 53.02% at the floorplan and 55.62% routed, with no SLVT cell.

DRC ran on 171 of the die's 851 windows, the command's default draw, with no marker outside the 14
rules that stock blocks break too (109,379 markers there). The review draws of signoff-6 (seeds 2
to 6) were not repeated on final-11. The router's own 136 markers at the ISP pins remain
(``route_markers.rst``); sign-off's routing check reports none.

Function checks on the final bench
----------------------------------

The bench gained tests after 43ec18e (``mutants.rst``, the cache unit goals and the abort phase of
``hit_latency.rst``), and the RTL and layout did not change. CI on commit bdc6da2, which holds all
of them, ran ``signoff run --only lock,design,bench,mutants,coverage``: every check passed, with
the workload at 2,064 pixels per 1,000 cycles, coverage at 99.5% of lines and 99.3% of branches,
and the default draw at 27 of 30 (90.0%) over all modules and 17 of 20 (85.0%) in control logic.
The six survivors there are caught only by the bound checks and unit benches, which the sign-off's
mutant check does not run (``mutants.rst``). The gate-level simulation and the physical checks were
not repeated on bdc6da2, since its netlists and layout are those of 43ec18e.
