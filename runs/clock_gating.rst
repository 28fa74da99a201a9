Cell count: synthesis-inferred clock gates (trial cg-1)
=======================================================

The plan asks for about 48,000 cell instances, and synthesis gives 89,077 at two lanes. Every
register with an enable costs a scan flop, an inverter (the scan flop has QN only) and mostly an
AO32 gate that feeds the old value back. Synthesis can replace these feedback gates by clock gates
(ICGx1) on the enables, so the first attempt at the cell count was a trial of that, run on the RTL
of 018edf9 with the flow of 8cb8b0a in build folders of its own. It was not adopted.

What the trial needed:

- The synthesis run with gating writes gate hints for the equivalence check but no word-level
  reference, so a second, plain run of the same script writes the reference. Both runs kept the
  same 23,400 registers under the same names, and the proof of the stitched netlist passed with
  each gate taken as the enable of its registers. A gate whose enable was tied to 1 made it fail.
- Synthesis ties SE of every inferred gate low. The scan swap stage must connect each gate's SE to
  ``scan_en``. Without that, all 16 chains shifted X in the scan shift simulation; with it, all 16
  passed.

============================================ ================ ================ ====================
Figure                                       Without gates    With gates       Gates of 16 bits up
============================================ ================ ================ ====================
Cells from synthesis                         89,077           69,120           68,761
Clock gates                                  4                2,437            886
AO32x1 and INVx1 cells                       16,709 / 20,639  6,214 / 12,993   7,053 / 13,557
Final cells without fill and taps            106,810          94,356           93,883
Clock buffers (core and APB trees)           1,163 + 13       3,678 + 25       2,493 + 30
Hold buffers on the final database           8,690            14,499           15,507
of which on scan-input paths                 4,891            9,375            8,991
Worst extracted setup and hold (ps)          +64.7 / +6.4     +43.0 / +8.7     +45.3 / +11.5
core_clk latency, skew (ps)                  371-390, 18.3    408-433, 25.1    403-425, 22.1
Correlation check                            pass             pass             fail (67% of slacks)
============================================ ================ ================ ====================

Synthesis lost 22% of its cells, but the final database only 11.7%: the gated branches took
about 2,500 more clock buffers, and hold repair about 5,800 more buffers, most of them on the shift
paths between flops that now sit behind different gates. Setup lost 22 ps to the later, wider
tree. At 94,356 cells the block is still far from 48,000, and the change would have meant a new
tree with 2,437 gates, which sign-off had not judged, just before the full sign-off run. The
flow therefore keeps synthesis without inferred gates, and the cell count stays open.

Not run on the gated design: the sign-off command's checks other than ``size`` (which passed at
69,101 cells). A stitch order that keeps the flops behind one gate together may remove much of
the extra shift-path hold, and was not tried.
