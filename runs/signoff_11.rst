Recording run of release 1.1 (signoff-11)
==========================================

signoff-11 is the run that recorded release 1.1's figures. With clock gating at the register
enables made the default (``CLOCK_GATE_BITS = 8`` in ``blocks/bgs_top/block.mk``) and release 1.1's
goals in ``signoff/bgs_top.toml``, ``make signoff SIGNOFF_ARGS=--record`` rebuilt the block in the
working build folder and ran the sign-off command and the project's own checks. It took 101
minutes on 4 jobs:

- synthesis, every layout stage, extraction, the GDS and the views: about 11 minutes. Every
  stage's database and ``final.def`` came out byte-identical to those of gated-21 (``cmp``), so
  final-13 is gated-21;
- the sign-off command: 4,825 s, SIGNOFF PASS with 28 checks, and ``runs/signoff.csv`` rewritten
  with the 15 figures that the record check compares;
- the project's own checks: 7 of 7 passed (scan shift through all 16 chains, reset unknowns, SLVT
  and utilization, correlation, correlation by class, release 1.1's hold cells and port-path hold,
  stage margins), in about 6 minutes.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3416 s
   PASS  clocks       16 of 16 items passed, 3795 s
   PASS  routing      6 of 6 items passed, 4274 s
   PASS  drc          3 of 3 items passed, 4554 s
   PASS  mutants      2 of 2 items passed, 4825 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bgs_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   check_correlation: setup by class: register   ... |   500    99.6%  -4.7  +45.0  pessimistic met
   check_correlation: setup by class: gating     ... |   500    99.4% -11.8  -27.9  pessimistic met
   check_correlation: setup by class: memory     ... |   500    96.8%  -7.2  +67.1  pessimistic met
   check_correlation: setup by class: port       ... |   278    99.6%  -7.3  -31.7  pessimistic met
   check_goals: 5135 hold buffers from hold repair (at most 6000)
   check_goals: worst hold at FF from input ports in func: +20.0 ps (apb_pwdata[27]), at least +20.0 ps
   check_stage_margins: PASS, 254463 endpoint checks that met their stage margin all meet routed
     timing, in every class

The goals check holds the six goals: the locked workload rate and die area, and release 1.1's
workload power, placed cells, setup at SS in the functional mode and hold in both modes.

================================== =================================== ==============================
Figure                             signoff-10 (release 1.0, final-12)  signoff-11 (final-13)
================================== =================================== ==============================
Setup, func at SS                  +54.4 ps                            +57.9 ps (``m_axi_arready``
                                                                       into a clock gate's enable)
Hold at FF, func and shift         +10.4 ps (bank 7 write data)        +13.5 ps (line buffer 3
                                                                       write data, an estimate)
Hold at FF, worst port path        +22.6 ps (``m_axi_rdata[72]``)      +22.3 ps (``apb_pwdata[27]``)
Hold at FF, ``presetn``, ``rst_n`` +23.4 ps, +29.9 ps                  +23.7 ps, +38.9 ps
in shift
Static drop, VDD and VSS           1.67%, 1.50% (estimates)            1.50%, 1.76% (estimates)
Power on the workload              163.9 mW                            151.0 mW (estimate)
Flops, clock network, other logic  25.9, 12.7, 4.2 mW                  13.5, 12.4, 4.0 mW
Memories                           121.1 mW                            121.1 mW
Clock skew, port skew, clock slew  47.9 ps, 19.9 ps, 29.2 ps           44.0 ps, 22.5 ps, 33.9 ps
Workload                           2,064 px per 1,000 cycles           2,064
Cells from synthesis, placed       89,210, 109,345                     68,759, 83,970
Cell area                          16,910 um2                          15,590 um2
Wire length                        1,010,960 um                        899,095 um
Timed endpoints                    98,682                              101,790
Coverage, lines and branches       99.5%, 99.3%                        99.5%, 99.3%
Mutants, all modules and control   27 of 30, 17 of 20                  27 of 30, 17 of 20
DRC                                0 beyond a stock block's            0 beyond a stock block's
                                   (109,345 markers in 14 rules)       (113,647 markers in 15 rules)
================================== =================================== ==============================

The deck ran on 171 of the die's 851 windows, as in every run, and its markers lie in rules that
stock blocks break too, which sign-off does not judge. There is one such rule more than on
final-12, and the windows that the draw did not take were not checked. The figures that rest on
the memories' typical-only views, the power and the drop, are estimates, as before.
