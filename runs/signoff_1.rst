First full sign-off (signoff-1)
===============================

The whole of ``signoff run signoff/bgs_top.toml -j 4 --record`` ran once on layout final-2 (RTL of
924fd5e, flow of 2533d91) in both modes. It took 81 minutes, most of it in DRC, which reads 171
windows of a GDS with 1.07 million fillers. 24 checks passed and four failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 77 s
   FAIL  crossings    1 of 4 items passed, 2335 s
   FAIL  slack        33 of 36 items passed, 2520 s
   FAIL  ir           0 of 2 items passed, 3988 s
   SIGNOFF FAIL bgs_top (not signed off): 24 passed; failed: structure, crossings, ir, slack

=========================== =================================== ==================================
Figure                      signoff-1                           Limit
=========================== =================================== ==================================
setup, func, SS             +55.7 ps                            0
hold, func, FF              +13.0 ps                            0
hold, shift, SS             -5.5 ps (one endpoint)              0
static IR drop, VDD / VSS   3.24% / 4.72%                       3%
power on the workload       164.8 mW (121.0 mW of it memories)
clock skew, port skew       42 ps, 21 ps
DRC                         0 beyond the stock classes          0
placed cells                109,625 (synthesis 89,058)
=========================== =================================== ==================================

structure
---------

.. code-block:: text

   fail constant_output: 52 constant outputs not listed under [[allow]] what = "constant_output": m_axi_arburst[0], ...
   fail unread_input: 27 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable, isp_tdata[10], ...

The constant outputs are the AXI burst type, size, cache and protection attributes, the byte
strobes, the upper ID bits and the upper length bits. The unread inputs are the APB byte offset,
PENABLE and the upper six bits of each luma lane. All follow from the interface specification, so
each group is now listed under ``[[allow]]`` with its reason. A run with ``--only
crossings,structure`` on final-3 passed it.

crossings
---------

.. code-block:: text

   fail unlisted/func: 5588 crossings with no [[crossing]] entry: u_regs.u_bridge.req (apb_clk) to u_regs.u_sync_req.meta (core_clk), ...
   fail synchroniser/rst_n: logic ahead of u_regs.u_file.alpha_shift[0] joins u_regs.u_bridge.req_index[0], ... and can glitch
   fail other/rst_n: presetn: matches no crossing that an earlier entry has not taken

The APB handshake, the core reset into the pclk domain, and the held request and read data were
not listed, so they now have entries (synchroniser, reset and qualified). The second item showed
2,485 asynchronous paths from ``rst_n`` straight into core registers. Synthesis had merged the
scan-mode reset mux into the logic behind it, where ``scan_mode`` = 0 no longer cut the port's
paths. The RTL now puts the mux into one kept AOI22 cell (``bgs_reset_mux``, commit 401ccb8). The
shift-mode entry named ``presetn``, which the shift constraints time as a synchronous input, so it
now names ``rst_n`` alone. With these changes the crossing check passed on final-3 with the reset
bypass (``--only crossings,structure``).

slack
-----

.. code-block:: text

   fail hold/shift/SS: -0.005484 ns (at least 0), rst_n to u_rst_sync_core.meta$_DFF_P_/D; 1 of 48940 endpoints miss

The functional constraints leave the reset pins to their synchronizers (``set_false_path -hold``),
so no layout stage saw this shift-mode hold path. The routed ECO is now two stages:
``flow/eco.tcl`` repairs the functional mode, and ``flow/final.tcl`` repairs hold in the shift
mode before the fill.

ir
--

.. code-block:: text

   fail drop/VDD: 3.2393 % (at most 3), 22.7 mV at u_cache.u_tag_1.g_64x21.u_macro (92.071, 132.096)
   fail drop/VSS: 4.7199 % (at most 3), 33 mV at u_cache.u_tag_0.g_64x21.u_macro (92.071, 120.72)

Apart from the two tag arrays, the worst drop was 13 mV (1.9%). The tag arrays are 5.5 um wide,
so their 0.12 um M5 straps carried each array's current several microns to the two core M6
straps that cross it, through six M5-M6 vias on VSS. The tag arrays now have a grid of their own
with 0.408 um M5 straps at a 1.2 um pitch.
