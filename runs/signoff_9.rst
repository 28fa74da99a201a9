Whole sign-off of the release layout (signoff-9)
================================================

signoff-9 is the whole sign-off of layout final-12, which routes the L on its bounding box with
the notch as obstructions clear of the ISP pins and keeps wires half a spacing off the die's edges
(``route_markers.rst``); everything before detailed routing is final-11's. A fresh clone of commit
f591476 with an empty build folder first ran ``make signoff SIGNOFF_ARGS="--release --record"``,
which rebuilt the layout (the same ``final.def`` as the working build, ``cmp``) and then stopped at
once with ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of
your own``. ``make signoff SIGNOFF_ARGS=--record`` in the same clone, with the layout already
built, then took 92 minutes on 4 jobs (the command 5,546 s), with DRC review draws running beside
it, and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2726 s
   PASS  ir           2 of 2 items passed, 4319 s
   PASS  routing      6 of 6 items passed, 5166 s
   PASS  drc          3 of 3 items passed, 5352 s
   PASS  mutants      2 of 2 items passed, 5532 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bgs_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same run passed 6 of 6 (scan shift through 16 chains, reset
unknowns, SLVT and utilization, correlation, stage margins). ``--record`` rewrote
``runs/signoff.csv``. ``signoff/pending`` was empty.

================================== ========================= =========================
Figure                             signoff-8 (final-11)      signoff-9 (final-12)
================================== ========================= =========================
Setup, func at SS                  +56.9 ps                  +54.4 ps
Hold at FF, func and shift         +10.6 ps, +10.6 ps        +10.4 ps, +10.4 ps
Hold at FF, worst port path        +21.3 ps                  +22.6 ps
                                   (``m_axi_rdata[72]``)     (``m_axi_rdata[72]``)
Hold at FF, ``presetn`` in shift   +23.4 ps                  +23.4 ps
Static drop, VDD and VSS           1.67%, 1.50%              1.67%, 1.50%
Power on the workload              163.9 mW (121.1 mW        163.9 mW (121.1 mW
                                   memories)                 memories)
Clock skew, port skew, clock slew  48.3 ps, 21 ps, 29.2 ps   47.9 ps, 21 ps, 29.2 ps
Workload                           2,064 px per 1,000 cyc    2,064 px per 1,000 cyc
Coverage, lines and branches       99.5%, 99.3%              99.5%, 99.3%
Mutants, all modules and control   27 of 30, 17 of 20        27 of 30, 17 of 20
Cells from synthesis, placed       89,210, 109,345           89,210, 109,345
DRC markers beyond a stock block's 0 (109,379 in its rules)  0 (109,345 in its rules)
Router's own markers               136                       0
================================== ========================= =========================

The worst setup path is still ``m_axi_rvalid`` into the R channel's register slice
(``u_axi.u_r_slice.main_data[28]``), 2.5 ps worse than on final-11 because the reroute moved
wires near it; the worst register-to-register path is unchanged at +79.3 ps in lane 1's match
stage. The worst hold paths are still the write data of state bank 7 at the ECO's 10 ps margin.
The worst register-to-port hold is +53.7 ps (``m_axi_wdata[38]``). The port skew is 19.9 ps at
SS and the clock slew 29.2 ps at TT.

DRC ran on 171 of the die's 851 windows, the command's default draw; review draws with other
seeds on the same GDS are recorded with the release run.
