Run gated-7: hold repair only where an endpoint misses its margin
=================================================================

gated-6 (``runs/gated_6.rst``) showed that the functional ECO of gated-5 pads register endpoints,
not port paths. Timed on gated-5's ``route.odb`` with the ECO's constraints (scan enable free,
port margin added), only 21 endpoints lie under the ECO's 10 ps margin, with the ECO's selective
extraction and with exact extraction alike, and yet the ECO inserted 1,282 cells. The router's
hold repair also pads endpoints that meet the margin narrowly, and keeps that slack in hand. The
stage margins are already the reserve that the runs justify, so gated-7 gives every hold repair
of the gated build ``-hold_missed_only`` (``gated_hold_options`` in ``flow/gated.tcl``): the
tree and global-route stages, and both routed ECOs through ``-hold_args``. The layout was built
from synthesis to extraction on gated-5's commit with this change.

====================================== ================ ================
Figure                                 gated-5          gated-7
====================================== ================ ================
Placed cells                           86,101           83,285
Hold cells                             6,905            4,081
of which shift / memory /              2,017 / 2,575 /  1,157 / 2,056 /
functional / port                      1,777 / 536      452 / 416
Hold cells inserted at cts / grt /     4,094 / 1,458 /  3,883 / 157 /
eco / shift ECO                        1,282 / 52       20 / 2
Worst setup, extracted (ps)            +51.8            +54.7
Worst hold, extracted (ps)             +14.9            +10.0
Shift ECO's own worst hold (ps)        +8.4             +5.2
Overflow after global route            793              589
Area after global route (um2)          37,924           37,822
Slack within 25 ps, 500 worst          96.0%            83.0%
Worst wire capacitance                 M4 +10.3%        M4 +10.6%
Stage margins, every class             met              met
====================================== ================ ================

The hold cells fell by 2,824, most of them at global route and in the ECO. The tree's repair
still inserts about one cell for each endpoint that misses 15 ps.

With nothing padded beyond the margins, the layout ends at the margins: +10.0 ps in the
functional mode and +5.2 ps in the shift ECO, whose margin is 5 ps. Release 1.0 met 10 ps in the
shift mode only because the functional ECO had padded the scan paths. Release 1.1's targets are
10 ps in both modes and 20 ps at the ports, so gated-8 raises the gated build's routed margins.
