Router markers at the ISP pins
==============================

Detailed routing of every layout so far ends with 136 markers of the router's own check, two at
each of the 68 ISP pins on the notch's horizontal edge. Sign-off's routing check, which runs the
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

The markers stay open as ``router_notch_markers`` in ``signoff/pending``, with their count. The
sign-off's routing, DRC and placement checks pass on the layouts that carry them.
