Placement runs
==============

place-1 (commit b18639a) was the first layout of the real netlist, two lanes, 86,882 cells from
synthesis. The outline came out at 364.2 x 227.6 um with the inside corner at (218.5, 148.0), 53.0%
of the L core, because the cell area after the scan swap (about 14,500 um2) is above the plan's
9,500 um2. Placement met the 1.0 ns clock with 54 ps to spare. The worst paths were the APB request
crossing into the core register file (bounded by its set_max_delay) and adder stages in the cache
and the lanes. It showed that the plan's macro rows and pin sides hold at the real size.

place-2 (commit 189a283) added the 5% derates, 10% on the typical-only memories, and delays on the
scan ports in functional mode, because the early sign-off asked for all three. The scan ports were
given the shift-mode budget of 4 ns, which against the 1 ns core clock left every chain's last flop
3.1 ns short::

    -3125.08 u_cache.u_fill.buffer_data[761]$_DFFE_PP_ -> scan_out[10]
    -3123.62 u_pyramid.in_pixel[8]$_DFFE_PP_ -> scan_out[13]
    -3109.21 u_cache.u_xbar.bank_wdata[113]$_DFF_P_ -> scan_out[2]

place-3 (commit a5b095a) gives the scan ports half a core period in functional mode (half the APB
period for chain 15). Placement meets again, on the final RTL of this stage (the read overlap of
commit d7a6f18 included):

================================ =================================
Figure                           place-3
================================ =================================
Synthesis                        89,790 cells, 23,400 registers
Placed cells                     98,073 (86,093 RVT, 11,980 LVT, 0 SLVT), 5,315 taps
Die                              366.8 x 229.2 um, inside corner (220.1, 149.0)
Utilization on the L core        53.0% at the floorplan, 47% of the bounding box after repair
Worst setup slack                +43.9 ps
Worst hold slack (ideal clocks)  +34.9 ps
================================ =================================

The worst setup paths of place-3::

    43.89 u_mask.s_offset[4]$_DFFE_PP_ -> u_mask.s_offset[22]$_DFFE_PP_
    56.40 u_cache.u_fill.request_head[3]$_DFFE_PP_ -> u_cache.u_fill.request_count[4]$_DFF_P_
    59.29 u_lane_1.u_gmm.select_s5[2]$_DFF_P_ -> u_lane_1.u_gmm.gauss_s6[95]$_DFF_P_

The 44 ps are 4.4% of the period, and they rest on the router's wire estimate. No path between
the banks and the lanes is among the 20 worst. Congestion, the clock tree and routing are not run
yet, and the memories' figures rest on their typical-only views, so every slack here is an
estimate. ``placed.png`` is the picture of place-3 and ``floorplan.png`` its floorplan.
