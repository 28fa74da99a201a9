Release run (signoff-10)
========================

signoff-10 is the release run of Lampwork-BGS 1.0. A fresh clone of the release commit ea41112
with an empty build folder ran ``make signoff SIGNOFF_ARGS=--release``, so the sign-off command
applied its release bars (nothing open, figures compared with ``runs/signoff.csv`` as signoff-9
recorded them). ``signoff/pending`` was empty. The run took 102 minutes (6,133 s) on 4 jobs:

- synthesis, every layout stage, extraction, the GDS and the views: about 10 minutes (the final
  database at 6 minutes). The synthesized netlist and ``final.def`` came out byte-identical to
  those of the working build of final-12 on commit f591476 (``cmp``);
- the sign-off command: 5,160 s;
- the project's own checks: 6 of 6 passed (scan shift through all 16 chains, reset unknowns, SLVT
  and utilization, correlation, stage margins).

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2842 s
   PASS  ir           2 of 2 items passed, 4172 s
   PASS  routing      6 of 6 items passed, 4931 s
   PASS  drc          3 of 3 items passed, 5015 s
   PASS  mutants      2 of 2 items passed, 5147 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the run has ``"release": true`` and nothing not run. Its figures equal
signoff-9's in every entry but the simulator's run time (19.5 s against 22.7 s), and so do the
slack, arrival and reference rows of its timing tables in both modes at SS and FF, and its drop
items. The record check passed all 17 items: 0 figures missing from ``runs/signoff.csv`` and
each recorded one within its bound.

================================== =========================================================
Figure                             signoff-10 (final-12, ea41112)
================================== =========================================================
Setup, func at SS                  +54.4 ps (``m_axi_rvalid`` into the R channel's slice)
Hold at FF, func and shift         +10.4 ps (bank 7 write data, an estimate)
Hold at FF, worst port path        +22.6 ps (``m_axi_rdata[72]``)
Hold at FF, ``presetn``, ``rst_n`` +23.4 ps, +29.9 ps
in shift
Static drop, VDD and VSS           1.67%, 1.50% (estimates)
Power on the workload              163.9 mW, 121.1 mW of it in the memories (estimate)
Clock skew, port skew, clock slew  47.9 ps, 19.9 ps, 29.2 ps
Workload                           2,064 px per 1,000 cycles (at least 1,991)
Die                                84,074 um2 (at most 84,100)
Coverage, lines and branches       99.5%, 99.3%
Mutants, all modules and control   27 of 30 (90.0%), 17 of 20 (85.0%)
Cells from synthesis, placed       89,210, 109,345
DRC markers beyond a stock block's 0 (109,345 in the 14 rules that stock blocks break)
Router's own markers               0
================================== =========================================================

DRC review draws
----------------

Beside signoff-9 and signoff-10, ``signoff run --only drc --seed N`` ran on the GDS of final-12
(the working build, the same ``final.def``), each in its own output folder. Each drew 171 of the
851 windows and passed, with no marker outside the 14 rules that stock blocks break too:

========== ==================================
Seed       Markers in the stock blocks' rules
========== ==================================
default    109,345 (signoff-9 and signoff-10)
2          107,967
3          109,179
4          110,245
5          109,712
6          110,626
========== ==================================

The draws may overlap, and the windows that none of them took were not checked.

As before, timing on paths that touch a memory, and the power and drop figures, rest on the
memories' typical-only views and the specification's memory power, so they are estimates.
