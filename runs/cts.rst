Clock tree: where the memories hang
===================================

The fakeram views ask for 50 ps of hold on every input, at every corner, and the 19 memories have
about 2,700 input pins. Where their clock pins sit in the tree therefore decides most of the hold
buffers of the block. Four ways were tried on the same placement (run place-3 netlist, the
functional constraints with ``scan_en`` left free, both corners loaded). Each ran the tree, setup
repair with a 30 ps margin and hold repair with a 15 ps margin in ``flow/cts.tcl``.

============================================= ============ ========== ================================
Memory clock pins                             Tree latency Skew       Hold buffers after setup repair
============================================= ============ ========== ================================
taken off, then on the nearest register leaf  327-352 ps   24.2 ps    10,919
taken off, then one level above that leaf     327-352 ps   24.2 ps    14,107
taken off, then two levels above that leaf    327-352 ps   24.2 ps    stopped, see below
left on the clock net for the tree builder    388-405 ps   17.5 ps    8,006
============================================= ============ ========== ================================

Two levels above the leaf, one upper net of the tree took five banks, 100 to 200 um away, and the
wire alone put 511 ps on their clock pins::

   172.91 ^ clkbuf_5_6_0_clk/Y (BUFx12f_ASAP7_75t_L)
   684.28 ^ u_pyramid.u_lb_4.g_256x128.u_macro/clk (fakeram_256x128)
   -478.85   slack (VIOLATED)

One level above was better placed but still later than the leaf, so it cost more buffers. The
builder itself keeps the memories in the register tree (one tree of 23,331 sinks for
``core_clk``) and gives each memory a leaf buffer of its own (21 nets of fanout 1 in its report).
That took the fewest hold buffers, so ``flow/cts.tcl`` leaves the memories' clock pins alone.
The buffers that remain are mostly on the memories' write data (``wd_in``), whose drivers are
flops a few microns away.

The hold paths before repair counted 651 ``SI`` endpoints (scan shift, repaired because the flow
leaves ``scan_en`` free), 116 ``D`` endpoints and about 1,300 memory inputs.

Reset bound
-----------

The first tree showed a setup miss of 230 ps from ``rst_n`` to registers behind the scan-mode reset
bypass. The reset's input delay counted from the mean clock arrival (364 ps), while its
``set_max_delay -ignore_clock_latency`` bound counts from the pin, so the bound lost a third of the
period. The functional constraints now give ``rst_n`` and ``presetn`` an input delay of 0 on their
clock without the tree's reference pin.
