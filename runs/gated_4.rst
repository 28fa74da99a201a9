Run gated-4: delay cells with more delay than a buffer, and setup lost in the shift ECO
========================================================================================

gated-4 is gated-3 (``runs/gated_3.rst``) with HB1xp67 taken off the delay-cell list, because it
gives no more delay than a BUFx2 and repair took it for area alone. The list is now HB2xp67,
HB3xp67 and HB4xp67 (20, 27 and 35 ps at the fast corner). The layout was built from synthesis
to extraction in a build folder of its own.

================================== ================ ================
Figure                             gated-3          gated-4
================================== ================ ================
Placed cells                       87,458           86,102
Hold cells                         8,173            6,906
of which shift / memory /          2,370 / 2,901 /  2,017 / 2,575 /
functional / port                  2,285 / 617      1,780 / 534
Hold cells by type                 5,888 HB1xp67    2,783 BUFx2, 3,047 HB2xp67,
                                                    807 HB3xp67, 159 HB4xp67, 110 BUFx4
Hold cells inserted at cts / grt / 4,107 / 2,284 /  4,094 / 1,458 /
eco / shift ECO                    1,656 / 107      1,282 / 53
Worst setup, extracted (ps)        +22.5            -6.1
Worst hold, extracted (ps)         +14.1            +14.9
Overflow after global route        902              793
Area after global route (um2)      37,944           37,924
================================== ================ ================

The hold cells fell by 1,267. The tree's repair inserted about as many cells as before (4,094
against 4,107), since it gives one cell to most endpoints that miss, whatever their need; the
later stages inserted fewer, because the larger cells left more slack behind.

Setup failed on three endpoints, ``u_axi.u_b_slice.main_data[0]``, ``[2]`` and ``[3]``, by up
to 6.1 ps. The functional ECO had left ``main_data[2]`` at +50.8 ps (timed on ``eco.odb`` with
the same extraction). The shift-mode ECO in ``flow/final.tcl``, which times the shift constraints
alone and sees no functional setup, then put a hold buffer (``hold22888``) on the stem of
``m_axi_bvalid`` behind its input buffer, on the way to the B slice's data registers. In the
shift mode every hold path through that buffer has 51 ps or more after the ECO, so it was not
needed there at the end either. The fix, in gated-5, keeps the shift-mode ECO off the nets of
the functional mode's late paths.

Not done on gated-4: the sign-off command. Its database was overwritten by gated-5.
