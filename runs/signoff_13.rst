Recording run of release 1.2 (signoff-13)
==========================================

signoff-13 is the run that recorded release 1.2's figures, on layout final-14. On commit 2f558e1,
``make signoff SIGNOFF_ARGS=--record`` found every stage up to date in the working build folder and
ran the sign-off command and the project's own checks (the two commits after it, 2c486d4 and
c859e23, change only ``tools/README.rst`` and a comment of ``scripts/run_ci.sh``). final-14 had
been built from 66f914f and again from the clock tree on at 68ace4a, and both builds gave the same
``final.def``. The run took 93 minutes on 4 jobs:

- the sign-off command: 5,194 s, SIGNOFF PASS with 28 checks, and ``runs/signoff.csv`` rewritten
  with the 15 figures that the record check compares;
- the project's own checks: 7 of 8 passed. The scan shift ran through all 16 chains of the final
  database and the reset check on the RTL and the hand-off netlist, both for the first time at
  sign-off. The check of release 1.1's goals failed on the hold-cell count.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3482 s
   PASS  clocks       16 of 16 items passed, 3764 s
   PASS  ir           2 of 2 items passed, 4104 s
   PASS  routing      6 of 6 items passed, 4600 s
   PASS  drc          3 of 3 items passed, 4927 s
   PASS  mutants      2 of 2 items passed, 5194 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bgs_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff: scan_shift passed in 6 s
   signoff: reset_unknowns passed in 3 s
   check_goals: 7271 hold buffers from hold repair (at most 6000)
   check_goals: worst hold at FF from input ports in func: +22.1 ps (apb_pwdata[7]), at least +20.0 ps
   check_goals: worst hold at FF from output ports in func: +20.2 ps (m_axi_wdata[116]), at least +20.0 ps
   check_goals: miss: 7271 hold buffers, more than 6000
   check_correlation: PASS, setup slack within 25 ps on 99.6% of 500 (limit 95%, also in each class of 50 or more)
   check_stage_margins: PASS, 254614 endpoint checks that met their stage margin all meet routed timing, in every class
   7 passed, 1 failed

================================== ================================== ==================================
Figure                             signoff-11 (release 1.1, final-13) signoff-13 (release 1.2, final-14)
================================== ================================== ==================================
Setup, func at SS                  +57.9 ps (``m_axi_arready`` into   +60.5 ps (``u_cache.u_fill``
                                   a clock gate's enable)             return head to return count)
Hold at FF, func and shift         +13.5 ps (line buffer 3 write      +12.3 ps (bank 6 write data, an
                                   data, an estimate)                 estimate)
Hold at FF, register to port       +52.2 ps                           +41.9 ps (``m_axi_wdata[117]``)
Static drop, VDD and VSS           1.50%, 1.76% (estimates)           1.60%, 1.77% (estimates)
Power on the workload              151.0 mW                           151.4 mW (estimate)
Flops, clock network, other logic  13.5, 12.4, 4.0 mW                 13.6, 12.7, 4.0 mW
Memories                           121.1 mW                           121.1 mW
Clock skew, port skew, clock slew  44.0 ps, 22.5 ps, 33.9 ps          37.5 ps, 19.1 ps, 28.0 ps
Workload                           2,064 px per 1,000 cycles          2,064
Cells from synthesis, placed       68,759, 83,970                     68,601, 86,262
Hold cells from hold repair        5,135 (2,557 of them delay cells)  7,271 buffers
Cell area                          15,590 um2                         15,777 um2
Wire length                        899,095 um                         885,409 um
Timed endpoints                    101,790                            101,850
Coverage, lines and branches       99.5%, 99.3%                       99.5%, 99.3%
Mutants, all modules and control   27 of 30, 17 of 20                 27 of 30, 17 of 20
DRC                                0 beyond a stock block's           0 beyond a stock block's
                                   (113,647 markers in 15 rules)      (111,755 markers in 14 rules)
================================== ================================== ==================================

The goals check holds the six goals: the locked workload rate and die area, and release 1.1's
workload power (151.4 mW against 152), placed cells (86,262 against 95,000), setup at SS in the
functional mode (+60.5 ps against +40) and hold in both modes (+12.3 ps against +10). The
hold-cell count of 7,271 misses release 1.1's own goal of 6,000, which ``signoff/pending`` lists
(``runs/gated_23.rst`` gives the cause). The deck ran on 171 of the die's 851 windows, and the
windows that the draw did not take were not checked. The figures that rest on the memories'
typical-only views, the power and the drop, are estimates, as before. No release run from a fresh
clone was made for release 1.2; CI passed 17 of 17 steps on a clean clone of c859e23.
