Run gated-6: port hold margins from the tree on (no gain, not kept)
===================================================================

On gated-5 (``runs/gated_5.rst``) the functional ECO inserted 1,282 hold cells on the routed
database, against 12 on release 1.0's final-12. The port paths leave the global-route stage with
12 to 20 ps of hold, under the 20 ps that the ECO gives them, so the ECO was taken to be padding
port paths. gated-6 therefore gave the port paths their whole margin of 20 ps already at the
tree and global-route stages, as the ECOs do (``add_port_hold_margin`` in those two stages, in
the gated build only), so that hold repair could act while the rows still had room.

============================ ================ ================
Figure                       gated-5          gated-6
============================ ================ ================
Hold cells                   6,905            6,967
of which shift / memory /    2,017 / 2,575 /  1,981 / 2,650 /
functional / port            1,777 / 536      1,786 / 550
Inserted by the ECO          1,282            1,285
Worst setup, extracted (ps)  +51.8            +51.3
Worst hold, extracted (ps)   +14.9            +14.7
Slack within 25 ps           96.0%            91.6%
Worst wire capacitance       M4 +10.3%        M4 +7.9%
============================ ================ ================

The ECO inserted as many cells as before. Counted by cause between ``route.def`` and ``eco.def``,
its cells went to functional (+736) and shift-path (+481) endpoints, and only 43 to memory pins
and 25 to port paths, so the premise was wrong: the ECO pads register endpoints whose hold fell
below its 10 ps margin between the global-route estimate and the extracted routed layout, not the
port paths. The change was taken out again. The flow stays at gated-5's.
