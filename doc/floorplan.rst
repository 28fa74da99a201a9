Floorplan and power grid
========================

``bgs_top`` is an L-shaped block. Its bounding box is 1.6 times as wide as it is tall, and the
upper-right corner (40% of the width by 35% of the height) is left to the ISP statistics block.
The die is the L polygon itself, and the core is the same L set in by 1.08 um (four rows).

Size
----

The outline is computed by ``blocks/bgs_top/floorplan.tcl`` from the netlist, never typed in. Every
DFFHQNx1, x2 and x3 is counted at the area of its SDFH twin, because the scan swap follows the
floorplan. The die height is then solved so that cells and macros fill 53% of the L core, and
the height and width are snapped to whole rows (0.27 um) and sites (0.054 um).

================================ ==================== ==================== ==================== ====================
Figure                           Plan                 Run final-12         Run final-13         Run final-14
================================ ==================== ==================== ==================== ====================
Cell area after the scan swap    about 9,500 um2      15,061 um2           13,439 um2           13,423 um2
Macro area (19 macros)           22,600 um2           22,595 um2           22,595 um2           22,595 um2
Die                              333 x 208 um         366.768 x 229.230 um 366.768 x 229.230 um 366.768 x 229.230 um
Inside corner                    (200, 135)           (220.050, 149.040)   (220.050, 149.040)   (220.050, 149.040)
L core area                      about 60,600 um2     71,026 um2           71,026 um2           71,026 um2
Utilization on the L             53%                  53.02%               50.73%               50.71%
================================ ==================== ==================== ==================== ====================

The run columns are what ``build/flow/floorplan.log`` prints for final-12, the layout of release
1.0 (final-11 printed the same), for final-13, that of release 1.1, and for final-14, that of
release 1.2, which this checkout builds. The outline was frozen at 53% for the netlist without
inserted clock gates, and release 1.2's gated netlist fills 50.71% of it (release 1.1's 50.73%).
The earlier run place-3 (commit a5b095a) had 15,018 um2 of cells after the scan swap on the same
outline.

The real netlist has about 58% more cell area than the plan's estimate, so the outline grew by
about 10% in each direction. The macro rows still fit: the bank row runs from x = 1.08 to 183.09 um
at the top of the left column, and the lower row from x = 183.65 to 365.66 um, 22 um over the
bottom edge.

Macros
------

All memories keep their pins (M4, on one vertical side) facing a channel, so they are placed
R0, MY, MX or R180 and never turned by 90 degrees. They stand in facing pairs with a 12 um
channel between the pin sides, and the backs of neighbouring pairs abut exactly, because the 20 nm
sliver that rounding to whole sites left between them broke the M4 spacing rule (run route-1 in
``runs/route.rst``). A row of four pairs is about 182 um wide.

.. list-table::
   :header-rows: 1

   * - Row
     - Contents, from the left
     - Position
   * - Bank row (left column)
     - ``u_cache.u_bank_0`` to ``u_bank_7``
     - from the left core edge, top flush with the core
   * - Lower row (right of the band)
     - ``u_sched.u_tile_buf_0`` and ``_1`` stacked, ``u_prop.u_bitmap_coarse``, ``u_prop.u_bitmap_refine``, ``u_pyramid.u_lb_0`` to ``u_lb_4``
     - 22 um over the bottom edge, right end flush with the core
   * - Tag arrays
     - ``u_cache.u_tag_0`` and ``u_tag_1`` stacked
     - 6 um under the middle of the bank row

The bank row reaches 84 um down from the core's top edge, deeper than the 80 um arm, so it stands
in the left column where arm and band meet. Its channels open downward into the band, where the
lanes and the crossbar are placed. The lower row lies under the notch, with the line buffers
nearest the ISP pins. The 22 um under it is for the AXI master. Only the row ends facing the
inside corner and the lanes carry a 2 um halo, cut out of the rows. One row is also cut above
and under each macro, so that no rail runs along a macro edge where no strap reaches it, and
one site at each side, where the grid stops the M1 and M2 rails short of the macro's
obstructions.

``blocks/bgs_top/floorplan.tcl`` stops with an error if a macro leaves the L with its halo, if a macro
taller than the arm stands in it, if a macro lies within 12 um of the inside corner, or if a
pin is off its side.

Pins
----

======================= ============================================ =======
Ports                   Side                                         Layer
======================= ============================================ =======
``isp_*``               notch's horizontal edge, centred on it and   M5
                        at least 15 um from the inside corner (the
                        first at 32.5 um in final-12 and final-14),
                        1.2 um apart
``m_axi_*``             bottom                                       M5
``apb_*``, ``irq``,     left                                         M4
``scan_*``, clocks and
resets
======================= ============================================ =======

Signals route on M2 to M7. M8 and M9 carry only the supply.

Power grid
----------

The grid of ``flow/pdn.tcl``, with the figures and memory grids of ``blocks/bgs_top/settings.tcl``, has M1 and M2 rails on every row, sparse M5, M6 and M7 straps,
and dense M8 and M9 straps. The M9 straps are the block's supply pins. Each memory has its own
M5 straps (0.12 um every 2.4 um) over its M4 supply pins, joined to the M6 straps. The tag
arrays, 5.5 um wide, have M5 straps of 0.408 um every 1.2 um. With thin M5 straps there and M6
straps every 10.24 um, the first full sign-off measured 4.7% of drop at a tag array against 1.9%
anywhere else (``runs/signoff_1.rst``); the wide M5 straps brought it to 3.15% (signoff-2), since
the current of each array still reached M7 through the two M6 straps of each net that crossed it.
At an M6 pitch of 5.12 um four straps of each net cross every tag array, and the worst drop was
1.67% (run final-8, ``signoff run --only ir``; ``runs/signoff_2.rst``), as it is on final-12
(signoff-9 and the release run signoff-10: 1.67% on VDD, 1.50% on VSS). On final-13, release
1.1, it is 1.50% on VDD and 1.76% on VSS (signoff-11), and on final-14, release 1.2, 1.60% on VDD
and 1.77% on VSS (signoff-13).

================ ============ ============ =======================
Layer            Width (um)   Pitch (um)   Cut pitch to next (um)
================ ============ ============ =======================
M1, M2 rails     0.018        0.54         default
M5               0.12         12.96        default
M6               0.288        5.12         0.078 (to M7)
M7               0.544        12.8         default
M8               1.6          10.0         0.114 (to M9)
M9               1.6          10.0
================ ============ ============ =======================

The cut pitches keep the via arrays above M6 within the deck's spacing rules.

The straps are sized for 3% of the 0.63 V SS supply (18.9 mV) on each rail. The memories take
66.6 mW, and the logic is taken as 100 mW until the sign-off power run gives its figure. The
block then draws 265 mA over about 56,000 um2 of core, a current density J of 4.7 uA/um2.
Each layer is treated as straps of width w and pitch p that collect the current of their own
strip and are fed by the layer above at its pitch P, so the drop along one layer is
J p (R_s / w) P^2 / 8. The layer resistances are those of the technology set-up.

================================ ====================================== =========
Part of the path                 Figures                                Drop (mV)
================================ ====================================== =========
M1 and M2 rails in parallel      27.9 ohm/um, 0.54 um strip, P = 12.96   1.5
Via stacks M2 to M5              33 uA through about 46 ohm              1.5
M5 straps                        3.9 ohm/um, p = 12.96, P = 5.12         0.8
Vias M5 to M6                    0.31 mA through about 3 ohm             0.9
M6 straps                        1.3 ohm/um, p = 5.12, P = 12.8          0.6
Vias M6 to M7                    0.31 mA through about 1.4 ohm           0.4
M7 straps and above              0.74 ohm/um, p = 12.8, P = 10           1.0
Total                                                                   6.7
================================ ====================================== =========

The sum is 1.1% of the supply (at the first grid's M6 pitch of 10.24 um it was 11.2 mV, 1.8%).
This leaves over half of the limit for uneven current, such as the memories and the densest
logic. The first full sign-off measured 164.8 mW on the workload,
121.0 mW of it in the memories by that run's split, and a static drop of 1.9% away from the tag arrays
(``runs/signoff_1.rst``). Note that the router's tables give M8 and M9 no resistance,
so the drop analysis needs their values set before it can run.

Pictures
--------

``make pictures`` draws ``build/flow/floorplan.png`` and ``build/flow/place.png`` from the
stage DEFs, without the supply wires.
