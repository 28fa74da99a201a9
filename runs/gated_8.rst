Run gated-8: the gated build's routed hold margins
==================================================

gated-7 (``runs/gated_7.rst``) ended at its margins, +10.0 ps in the functional mode and +5.2 ps
in the shift ECO, on release 1.1's hold target of 10 ps. gated-8 sets the gated build's routed
margins to the targets plus 2 ps for fill and extraction: 12 ps in the functional ECO, 12 ps in
the shift ECO and 22 ps at the ports (``blocks/bgs_top/settings.tcl``, where
``FLOW_CLOCK_GATE_BITS`` is above 0). The default build keeps 10, 5 and 20 ps. gated-8 was built
from synthesis to extraction on commit d3f3a95.

====================================== ================ ================ ================
Figure                                 final-12 (1.0)   gated-7          gated-8
====================================== ================ ================ ================
Placed cells                           109,345          83,285           83,347
Hold cells                             10,378           4,081            4,143
of which shift / memory /              5,915 / 2,953 /  1,157 / 2,056 /  1,175 / 2,064 /
functional / port                      1,214 / 296      452 / 416        488 / 416
Clock buffers                          1,864            3,079            3,079
Worst setup, extracted (ps)            +54.4 (sign-off) +54.7            +54.7
Worst hold, extracted (ps)             +10.4 (sign-off) +10.0            +12.0
Shift ECO's own worst hold (ps)        n/a              +5.2             +12.0
Overflow after global route            869              589              589
Area after global route (um2)          39,659           37,822           37,822
Slack within 25 ps, 500 worst          99.0%            83.0%            83.2%
Worst wire capacitance                 M4 +6.3%         M4 +10.6%        M4 +10.6%
Stage margins, every class             met              met              met
====================================== ================ ================ ================

The higher margins cost 62 cells. Up to the global route gated-8 equals gated-7, since the
margins change only the routed ECOs.

Slack correlation
-----------------

The specification's rule fails on gated-8 (83.2% of the 500 worst within 25 ps, against 95%), and
so does release 1.1's rule by class (register 86.2%, gating 79.0%, memory 88.8%, port 78.4%).
The estimate is pessimistic on every class. To find where, the 500 worst endpoints were timed on
the final database once with the extracted parasitics and once with the router's global-route
estimate, as ``flow/extract.tcl`` times them, and each worst path was split into its launch clock,
its data path and its required time. The table compares the endpoints whose worst path starts at
the same point in both timings (334 on gated-8, 460 on final-12), as the estimate minus the
extraction:

====================== ============= =============
Part of the path       final-12      gated-8
====================== ============= =============
Launch clock           +26.1 ps      +45.1 ps
Capture clock          +27.0 ps      +40.8 ps
Data path              +10.5 ps      +12.7 ps
Slack                  -9.6 ps       -17.0 ps
Within 25 ps           99.1%         84.1%
====================== ============= =============

The data paths are estimated about as pessimistically on both layouts (2 to 3%, mostly the
heavier wire loads of the kit's table, 10.6% above extraction on M4). What changed is the clock:
the estimate puts the gated tree's clock pins about 40 to 45 ps late against 26 to 27 ps on
release 1.0's tree, and no longer evenly, so that launch clocks come 4.3 ps later than capture
clocks on average and the spread of the estimate grows. The set-up may raise the kit's RC values
but not lower them, so the clock estimate of the gated branches is what has to be mended; that
was not done.

Sign-off
--------

The whole sign-off command was run on gated-8's database (a copy of its build folder, with the
GDS of ``make gds``, ``-D flow=`` pointing at it, ``-j 4``, 84 minutes). Every check that judges
the design passed, among them the gate simulation of the locked bench on the gated netlists,
equivalence, crossings, LVS, DRC, routing, IR drop and the mutants::

    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  record       12 of 17 items passed
    SIGNOFF FAIL bgs_top (not signed off): 28 passed; failed: record; ...

The record check compares the figures with those recorded for release 1.0 in
``runs/signoff.csv``, and five moved beyond its bounds, as gating means them to: synthesized cells
68,759 against 89,210, cell area 15,078 against 16,910 um2, power 150.32 against 163.89 mW,
wire length 893,093 against 1,011,000 um and timed endpoints 101,790 against 98,682. It can only
pass once a gated run is recorded with ``--record``, which is left for the run that makes gating
the default.

====================================== ====================== ======================
Figure (sign-off)                      signoff-10 (final-12)  gated-8
====================================== ====================== ======================
Setup, func at SS                      +54.4 ps               +61.5 ps
Hold at FF, func and shift             +10.4 ps               +8.3 ps
Hold at FF, worst input port path      +22.6 ps               +23.3 ps
Power on the workload                  163.9 mW               150.3 mW
of which clock / sequential /          12.7 / 25.9 / 4.2      12.4 / 13.3 / 3.5
combinational (mW)
Static drop                            1.67%                  1.64%
Clock latency at SS (mean), skew       about 370 ps, 47.9 ps  368 ps, 43.7 ps
Port skew, clock slew                  19.9 ps, 29.2 ps       19.4 ps, 33.7 ps
Placed cells                           109,345                83,347
====================================== ====================== ======================

Hold misses release 1.1's 10 ps on seven endpoints, four of them memory write data (bank 0
``wd_in[110]`` at +8.3 ps), where the router's extraction had read 12.2 to 15.1 ps. gated-9
raises the margins for that (``runs/gated_9.rst``).
