Run gated-2: the gates drive their flops without a clock buffer
=================================================================

gated-1 (``runs/gated_1.rst``) had one clock buffer under 1,732 of its 1,758 gates. gated-2 is
gated-1 from the clock tree on, with one change in a trial copy of ``flow/cts.tcl``: after the
tree was built, wherever a gate's only load was a clock buffer that drove flops alone, the flops
were moved onto the gate's output and the buffer was removed (1,727 buffers). Timing repair, global
route, detailed route and the ECOs then ran as usual, in a build folder of its own, on commit
a43250f plus that change. The change was not committed.

============================== ============== ==============
Figure                         gated-1        gated-2
============================== ============== ==============
Clock buffers                  2,899          1,172
Placed cells                   91,138         89,442
Hold buffers                   12,179         12,310
of which shift / memory /      3,008 / 5,158  2,943 / 5,083
functional / port              2,921 / 1,092  3,228 / 1,056
Area after global route (um2)  38,354         37,932
Overflow after global route    631            777
Worst setup, extracted (ps)    +18.0          -9.8
Worst hold, extracted (ps)     +10.2          +10.2
Worst gating check (ps)        +65.7          +25.1
============================== ============== ==============

Without the buffer the gated flops are clocked earlier, so their setup shrinks. The path that
limited gated-1 now fails: ``u_axi.u_b_slice.main_data[4]`` after extraction::

    u_axi.u_b_slice.main_data[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1257.09 1266.86   -9.77 (VIOLATED)

The hold buffers did not fall, so the buffer under each gate is not what costs them. Nor is
clock skew: on the sampled flops of the core clock (every seventh, about 3,340) the extracted
arrivals of gated-1 span 349 to 388 ps (median 369) against 353 to 396 ps (median 371) on
final-12. What remains, and was not measured, is the data side: every gated register lost the
AO32 gate on its D input and the feedback load on its output, which gave the short paths into
flops, ports and memory pins part of the delay that hold repair now adds as buffers (functional
+1,707, memory +2,205, port +796 against final-12, shift -2,907). Hold repair with delay cells,
which give more delay per instance, is the next thing to try. The tree
without the buffer saves 1,727 cells and, by the baseline's measure, part of the clock power,
and is worth taking again once the port paths into gated registers have their own fix. The
sign-off command was not run on gated-2.
