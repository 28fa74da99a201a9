Router markers at the ISP pins
==============================

Detailed routing of every layout up to final-11 ended with 136 markers of the router's own check,
two at each of the 68 ISP pins on the notch's horizontal edge. final-12 (commit f591476) routes
the L on its bounding box with the notch as obstructions that stand clear of the pins, and ends
with none (Fix, below). Sign-off's routing check, which runs the
open router's checker on the same DEF, reports none, and the checks of the records below were read
on layouts of commit 7cc4e44 (final-10, the frozen outline with the port hold margin) and on a
scratch variant of it.

Markers
-------

Each pin is an M5 rectangle 0.024 um wide and 0.240 um deep whose upper end lies on the notch's
edge at y = 149.040 um. The router reports one end-of-line spacing marker and one short for each:

=================== ===== ============================================= ====================
Rule                Layer Box (um)                                      Between
=================== ===== ============================================= ====================
end-of-line spacing M5    (252.536, 149.040) to (252.640, 149.040)      ``isp_tvalid`` and
                                                                        the notch
short               M5    (252.576, 149.039) to (252.600, 149.041)      ``isp_tvalid`` and
                                                                        the notch
end-of-line spacing M5    (257.336, 149.040) to (257.440, 149.040)      ``isp_tdata[0]`` and
                                                                        the notch
short               M5    (257.376, 149.039) to (257.400, 149.041)      ``isp_tdata[0]`` and
                                                                        the notch
=================== ===== ============================================= ====================

The other 64 pins repeat the pattern at their own x, 1.2 um apart. Every box has zero height or
straddles the edge by 1 nm, and each names the notch as the other party. No marker lies between
two shapes of the block.

Cause
-----

The router models the notch, the part of the bounding box outside the L, as an obstruction of
wide metal on every layer. A pin whose end lies on the notch's edge therefore touches that
obstruction (the short) and has its end closer than the end-of-line spacing of M5 (0.024 um within
0.040 um, from the technology LEF) to it. A scratch layout with every ISP pin pulled 0.048 um into
the die replaced the 136 markers by 68 metal-spacing markers of 0.048 um against the same
obstruction, which the router holds to the 0.072 um spacing of wide M5 metal. So the router wants
each pin at least 0.072 um away from the notch, while abutment wants it on the edge.

In the GDS there is nothing in the notch, because the block draws no shape beyond its outline, so
no M5 shape stands above a pin's end. The deck's M5 rules apply between drawn shapes, and no pair
of drawn shapes is involved in any of the markers. In the
parent, the ISP statistics block in the notch meets each pin with its own wire, which continues
the pin and has no line end there. The pins are where the requirements put them, on the notch's
inner edge, and they stay there.

No pin shape, pin depth, track offset or layer choice clears the markers while the pin ends on
the edge, because every such pin touches the modelled obstruction: the AXI pins on the bottom edge
and the APB and scan pins on the left edge draw the same shapes against the die's outer edge and
get no marker there. A rectangular die with the notch as routing blockages would move the pins off
the die's outline, which the L outline and the abstract for abutment do not allow. The router's own
notes on this behaviour are quoted in ``tools/README.rst``.

Result
------

=============================== =================== ====================================
Check                           Markers             Layout
=============================== =================== ====================================
router's check after routing    136 (68 + 68, M5)   final-10, pins on the edge
router's check after routing    68 spacing, M5      scratch, pins 0.048 um inside
sign-off routing check          0                   final-10 (run so-final-10)
=============================== =================== ====================================

Up to final-11 the markers stood open as ``router_notch_markers`` in ``signoff/pending``. The
sign-off's routing, DRC and placement checks passed on the layouts that carried them.

Fix
---

The floorplan plan (Floorplan, in the architecture) lets a stage that cannot take the L as a
polygon die use the bounding box, with the notch carrying routing blockages on every layer. The
router's model of the notch is the part that cannot serve: it stands flush with the pins. From
commit f591476 the routed stages (detailed route, the functional and the shift ECO with their
reroutes, and the final check) load ``flow/notch.tcl`` and:

- set the die to its bounding box and put the notch on every routing layer as obstructions,
  which on M5 leave a hole 0.096 um wide around each ISP pin's sides and end, so that the pin
  touches no modelled metal. 0.096 um is two M5 tracks, above the technology LEF's spacing beside
  wide M5 (0.072 um) and its end-of-line keep-out (0.048 um). A run logs ``1 cut-out rectangles
  as 79 obstructions, 68 pin boxes kept 0.096 um clear``;
- before the database is saved, remove those obstructions, set the polygon die again, compare its
  points with the saved ones, and stop if any routed shape of any net, signal or supply, reaches
  into the cut-out;
- make half a spacing off the die's edges a routing rule. By default the router only warned of
  wires nearer the edge, five of them on final-11 (the first on M3 at y = 229.229 um, 1 nm from
  the top edge), which a neighbour's abutting metal could then break.

The final database, the DEF, the GDS and the abstract keep the L as before. The integration notes
state the clearance that the routing assumed of the ISP statistics block.

The check on routed shapes was seen to fail once on a bad input: a scratch session on the routed
database of the fix drew a supply stub on M5 from 0.5 um inside the L to 0.5 um into the notch,
and the check stopped with ``a shape of VDD at (300000 148540) (300024 149540) reaches into the
cut-out`` and exit 1. A scratch count over the same database walked 2,281,749 signal wire shapes of
113,019 nets, of which the highest right of the inside corner ends at y = 149.040 um, on the edge.

=============================== ========================= ==========================================
Check                           final-11                  final-12 (f591476)
=============================== ========================= ==========================================
router's check after routing    136 (68 + 68, M5)         0
router's check at the final     136                       0
stage
wires nearer the edge than half 5 (a warning)             0
a spacing
worst setup and hold, router's  +54.59 ps, +9.49 ps       +54.59 ps, +9.49 ps
extraction
=============================== ========================= ==========================================

The global route is unchanged (the same ``grt`` database), and so are the router's worst
extracted slacks. ``signoff/pending`` is empty from this commit on.
