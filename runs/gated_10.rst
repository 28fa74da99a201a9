Run gated-10: clock trunks on the layers where the router lays them
===================================================================

gated-9 missed the specification's slack correlation (84.2% of the 500 worst endpoints within
25 ps), and a path split of gated-8 had put the gated tree's clock pins 40 to 45 ps late in the
estimate (``runs/gated_8.rst``). To find where in the tree, the clock arrival at every register,
memory and tree cell of gated-9 was timed once with the extracted parasitics and once with the
estimate from the global routes, as ``flow/extract.tcl`` times them. The gates themselves and the
nets below them were estimated within 0.5 ps. The error lay above the gates, and half of it on
the first two levels of the trunk:

=========================== ================ ================
Sink group (gated-9)        Registers        Estimate minus
                                             extraction (ps)
=========================== ================ ================
behind an inserted gate     13,669           +38.4 (sd 5.5)
behind no gate              9,467            +46.0 (sd 4.1)
behind a unit's gate only   342              +37.6 (sd 3.5)
=========================== ================ ================

The first trunk net, from ``clkbuf_0_clk`` to ``clkbuf_1_0_0_clk``, was estimated at 2,430 ohm and
15.1 fF against 1,367 ohm and 11.9 fF extracted. The router had laid it on M6 and M7, while its
global-route guide, from which the estimate is made, ran on M3 and M4. The global route on the
final database keeps the guides of the global-route stage, so the estimate prices every trunk net
on the guide's layers.

Fix
---

The gated build guides the trunk nets (the clock nets that reach no register or memory) to M6 and
M7 in the global route and in the router (``clock_trunk_layers`` in the block settings, commit
bbb877d). The router then laid 84% of the trunk wire there, against 47% before.

====================================== ================ ================
Figure                                 gated-9          gated-10
====================================== ================ ================
Clock error at registers, no gate      +46.0 ps         +18.6 ps
Clock error at registers, gated        +38.4 ps         +16.9 ps
Gap between the two groups             7.6 ps           1.7 ps
Worst setup, extracted                 +54.7 ps         +47.7 ps
Worst hold, extracted                  +16.1 ps         +16.1 ps
Overflow after global route            589 edges        761 edges
Worst wire capacitance                 M4 +10.6%        M4 +10.1%
Slack within 25 ps, 500 worst          84.2%            82.4%
====================================== ================ ================

The clock estimate came within 17 to 19 ps of extraction, and evenly over gated and free
registers, but the correlation did not improve. A path split of the 500 worst endpoints of
gated-10 showed why: launch and capture clocks were now estimated within 2 ps of each other on
average, and the data paths carried the error (+15.4 ps on average, 6.7% of their delay). The
worst endpoint, ``u_cache.u_xbar.bank_wdata[933]``, was estimated 73 ps low, and its error grew on
two nets of 130 and 86 um that the guides put on M4 and M5 and the router on M6 and M7 (estimated
2,599 ohm and 24.7 fF, extracted 1,971 ohm and 18.8 fF). Over the whole layout the router had
moved 568 nets of 20 um or more up to M6 and M7, and 1,040 down, away from their guides. That is
the subject of ``runs/gated_11.rst``.

The build folder of gated-10 was later rebuilt with the next commit's settings, so its overflow and
area are the figures read before that.
