First routes
============

The first detailed route (route-1, flow of 2533d91 before its floorplan fix, RTL of 5e98dad) ran
in 10 s on 8 threads and closed its own routing, but its final check left 5,313 markers:

.. code-block:: text

   Violations left: 2571 Short on M1, 2571 Short on M2, 68 Lef58SpacingEndOfLine on M5, 68 Short on M5,
   6 Metal Spacing on M4, 5 Corner Spacing on M1, 5 Corner Spacing on M2, 5 Lef58SpacingEndOfLine on M2.

Three causes were read off the marker list:

- The M1 and M2 rails ran 1 nm into the obstructions of every macro (for example net VSS against
  ``u_cache.u_bank_1`` at x = 29.861 to 29.863 um), because the memories' grid had no halo. The
  grid now stops the rails one site short of each macro, and the rows are cut by the same site.
- The backs of neighbouring macro pairs stood 20 nm apart after their widths were rounded to whole
  sites, which broke the M4 spacing rule between the two obstructions. The backs now abut exactly.
- 136 markers lie at the 68 ISP pins on the notch's edge, which the router counts as an
  obstruction (DRT-9950). No wire mends them.

=============== ============================ ============================
Run             route-1                      route-2
=============== ============================ ============================
Router markers  5,313                        136 (ISP pins only)
Global route    446 gcell edges over the     687 gcell edges over the
                adjusted capacity, none      adjusted capacity, none
                over the real one            over the real one
=============== ============================ ============================

On route-2, sign-off's placement, grid, macros and routing checks all passed (``signoff run
--only routing,placement,macros,grid``). The routing check, which reads the same DEF, found
nothing at the ISP pins, so the pins stay on the notch's edge.
