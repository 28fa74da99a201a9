Run gated-3: the gate latency before the tree, and delay cells for hold
=======================================================================

gated-3 is the gated build (``CLOCK_GATE_BITS=8``) with two changes against gated-1
(``runs/gated_1.rst``), both in the gated build alone, built from synthesis to extraction in a
build folder of its own. The default build is unchanged by them.

- The gate latency of review finding G1 (``flow/gated.tcl``). Before the tree, the global
  placement and the placement stage give the clock pin of each of the 1,740 inserted gates (and
  their clones) a latency of -56 ps, the mean gate-to-register delay measured on gated-1's tree.
  A latency on a pin also holds for the pins behind it, so the gate's 13,669 flops get a latency
  of 0 and keep their ideal clock. A first trial without the zero latency on the flops moved every
  gated flop 56 ps earlier too, and placement showed a hold slack of -63 ps; it was stopped at the
  clock tree and is not in the table. gated-1's record says that the latency was not applied: that
  trial gave -0.300, which the constraints' unit (ps) read as 0.3 ps. Given as -56 it moves the
  gating checks by 56 ps, as planned.
- Delay cells for hold repair. The kit's HB1xp67 to HB4xp67 are on the stock dont-use list with
  every ``*xp*`` cell. The technology set-up lists them as ``hold_delay_cells`` with a written
  reason, and in a gated build the hold repair of the tree, global-route and both routed ECO
  stages may use them. On gated-1's tree, hold repair with them took 5,360 cells where it took
  8,560 buffers without them, and left 22.6 ps of setup against 1.0 ps (a trial session on
  gated-1's placement, not in the table).

Results
-------

gated-3 was built on the working tree of commit 7e6506b with these changes. Figures are the
router's, with ``flow/extract.tcl``'s timing on extracted wires.

==================================== ================ ================ ================
Figure                               final-12 (1.0)   gated-1          gated-3
==================================== ================ ================ ================
Placed cells                         109,345          91,138           87,458
Hold cells                           10,378           12,179           8,173
of which shift / memory /            5,915 / 2,953 /  3,008 / 5,158 /  2,370 / 2,901 /
functional / port                    1,214 / 296      2,921 / 1,092    2,285 / 617
Hold cells inserted at cts / grt /   8,139 / 2,401 /  8,543 / 1,983 /  4,107 / 2,284 /
eco / shift ECO (router's messages)  12 / 4           1,473 / 163      1,656 / 107
Worst setup, extracted (ps)          +54.4 (sign-off) +18.0            +22.5
Worst hold, extracted (ps)           +10.4 (sign-off) +10.2            +14.1
Overflow after global route          869              631              902
Area after global route (um2)        39,659           38,354           37,944
Slack within 25 ps, 500 worst        99.0%            84.0%            91.0%
Stage margins, every class           met              met              met
==================================== ================ ================ ================

Hold repair picked HB1xp67 for 5,888 of the 8,173 cells. It gives about a BUFx2's delay (13 ps
against 14 ps at the fast corner) in less area, so it saves area but not cells. The slack
correlation by class was 91.8% (register), 83.2% (gating), 86.8% (memory) and 85.6% (port).
The worst setup path is the one of gated-1, ``m_axi_bvalid`` into
``u_axi.u_b_slice.main_data[2]``. Hold repair at the tree had resized the port's input buffer to
an HB3xp67 (73 ps at the slow corner), and the capture flop's early clock arrives 56 ps before the
reference flop's late one, almost all of it the 5% derate on about 370 ps of tree.

Not done on gated-3: the sign-off command. The database was overwritten by gated-4, which differs
only in the delay-cell list.
