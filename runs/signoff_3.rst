Third full sign-off (signoff-3)
===============================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the layout from commit c9bbadf (final-8: the reset
ports' buffers of final-5, core M6 straps every 5.12 um, routed hold margins of 10 ps in the
functional ECO and 5 ps in the shift ECO) and ran the whole sign-off on it in both modes, then the
project's own checks. The sign-off command took 70 minutes on 4 jobs. Every check passed or had
nothing to judge:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3180 s
   PASS  slack        36 of 36 items passed, 2194 s
   PASS  electrical   13 of 13 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 3998 s
           note: the deck ran on 171 of the die's 851 windows; --seed draws others
           note: 108676 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4215 s
   SIGNOFF PASS bgs_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The not-applicable checks, with the command's reasons: ``frozen`` (the configuration freezes
nothing), ``rebuilt`` (no rebuilt view is listed), ``antenna`` (the kit has no antenna rules),
``levels`` (no macro is a hardened block with a GDS and no netlist), ``faults`` (no fault is
listed for this run) and ``record`` (15 figures were written to ``runs/signoff.csv``, not
compared). The DRC deck ran on a sample of 171 of 851 windows, as in the earlier runs; other windows
were not checked. ``--record`` wrote the run's figures into ``runs/signoff.csv``.

The project's own checks in ``make signoff`` passed on the same layout: scan shift (16 of 16
chains), four-state reset (RTL and netlist), SLVT share and utilization (0% SLVT of 109,784
cells; 52.95% at the start, 55.64% routed), correlation (wire capacitance worst 7.6% off, setup
slack within 25 ps on 96.2% of the 500 worst endpoints) and stage margins (no endpoint lost).

============================ ==================== ==================== ==================== =======
Figure                       signoff-1 (final-2)  signoff-2 (final-4)  signoff-3 (final-8)  Limit
============================ ==================== ==================== ==================== =======
setup, func, SS              +55.7 ps             +59.6 ps             +63.0 ps             0
hold, worst of all modes     -5.5 ps (shift)      +11.2 ps (func, FF)  +6.3 ps (shift, FF)  0
static IR drop, worst rail   4.72% (VSS)          3.15% (VSS)          1.67% (VDD)          3%
power on the workload        164.8 mW             163.9 mW             164.8 mW
clock skew, port skew        42 ps, 21 ps         41 ps, 21 ps         42 ps, 21 ps
clock slew at the registers  26.5 ps              26.5 ps              25.1 ps              60 ps
DRC                          0 beyond stock       0 beyond stock       0 beyond stock       0
placed cells                 109,625              106,382              109,784
lines, branches covered      99.8%, 99.8%         99.8%, 99.8%         99.8%, 99.8%         90%
mutants, all and control     86.7%, 75.0%         86.7%, 75.0%         86.7%, 75.0%         85%, 70%
============================ ==================== ==================== ==================== =======

The worst drop moved from the tag arrays to a clock buffer (VDD, 11.7 mV at
``clkbuf_leaf_610_clk``); VSS was 1.62% worst, at a crossbar register. The larger hold margins
added about 3,300 hold buffers against final-5 (106,510 cells in the own check), so the cell
count moved further from the plan; it stays open in ``signoff/pending`` as before. Hold in the
shift mode at FF (+6.3 ps) is now the worst hold figure; the functional mode's is +13.7 ps.

Timing figures on paths that touch a memory, and the power and drop figures, rest on the
memories' typical-only views and the specification's memory power, so they are estimates.
