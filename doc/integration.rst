========================
Lampwork-BGS integration
========================

Lampwork-BGS is one flat hard block, ``bgs_top``, placed in an L-shaped area beside the ISP
statistics block, which takes the notch of the L.
It needs a 1.0 GHz core clock, a 100 MHz APB clock, one AXI4 port on the NoC router, the ISP luma
stream and a level-0 writer that follows the handover below.
The ports and registers are specified in the interface specification.

This is release 1.1, with clock gates at the register enables. Every layout figure here was read
from its routed layout, run final-13, and sign-off figures come from signoff-11, the run that
recorded them, unless a row names another run. The release run signoff-12 rebuilt the same layout
byte for byte from a fresh clone of the release commit 2ff2366 and gave the same figures. Release
1.0's layout final-12 has the same outline, pins and memory placement, and where its figures differ
they are given beside.

Outline
=======

The die is the L polygon itself, and the abstract's size is its bounding box.
Coordinates are in um from the die's lower-left corner.

=================== ===============================================================
Item                Value (final-12 and final-13)
=================== ===============================================================
Bounding box        366.768 x 229.230 um (1.600:1), 84,074 um2
L polygon           (0, 0), (0, 229.230), (220.050, 229.230), (220.050, 149.040),
                    (366.768, 149.040), (366.768, 0)
Notch               x from 220.050 to 366.768, y from 149.040 to 229.230, which is
                    146.718 x 80.190 um, 40.0% of the width by 35.0% of the height
Inside corner       (220.050, 149.040)
L area              72,309 um2
=================== ===============================================================

The abstract obstructs every layer from M1 to M9 over the L and nothing in the notch, so you
cannot route over the block on any layer.
The notch is free for the ISP statistics block.
Signals inside the block use M1 to M7, and M8 and M9 carry only the supply.

Pins
====

The block has 612 signal pins and two supply pins.
The AXI and left-edge pins lie on a 0.096 um grid and the ISP pins on a 0.048 um grid, both
offset by 0.012 um from the die's corner.

=============================== ======== ============================ ======================
Edge                            Layer    Pin shape                    Offset measured from
=============================== ======== ============================ ======================
Notch's horizontal edge (ISP)   M5       0.024 um wide, 0.240 um deep the inside corner, in x
Bottom edge (AXI)               M5       0.024 um wide, 0.084 um deep the die's corner, in x
Left edge (APB, scan, clocks)   M4       0.024 um tall, 0.084 um deep the die's corner, in y
=============================== ======== ============================ ======================

Offsets are those of the pin centres.
An ISP pin's upper end lies on the notch edge at y = 149.040 um.

The block was routed with the notch held as routing blockages on every layer, which on M5 stand
0.096 um clear of each ISP pin's sides and end (``flow/notch.tcl``). That is what the block assumes
of the ISP statistics block: a wire that continues each pin straight into the notch, and no other
M5 metal within 0.096 um of a pin. Elsewhere the block keeps its own metal at least half a spacing
off its outline.

ISP stream, notch edge
----------------------

The ISP pins are at a 1.2 um pitch, centred on the notch's horizontal edge and in bit order.

=================== ===== ====== ================================ ==========================
Pins                Dir   Count  Offset from the inside corner    Absolute x
=================== ===== ====== ================================ ==========================
``isp_tvalid``      in    1      32.538                           252.588
``isp_tready``      out   1      33.738                           253.788
``isp_tlast``       in    1      34.938                           254.988
``isp_tuser``       in    1      36.138                           256.188
``isp_tdata[63:0]`` in    64     37.338 + 1.2 i for bit i,        257.388 to 332.988
                                 to 112.938
=================== ===== ====== ================================ ==========================

AXI, bottom edge
----------------

The pin placer spread each bus over a span and interleaved the channels, so a bus is not in bit
order.
The table gives each group's span, and `Offsets by bit`_ gives every bit.

======================== ===== ====== =========================
Pins                     Dir   Count  x (um)
======================== ===== ====== =========================
``m_axi_araddr[39:0]``   out   40     144.204 to 153.804
``m_axi_arlen[7:0]``     out   8      147.756 to 197.964
``m_axi_arid[3:0]``      out   4      150.060 to 197.388
``m_axi_arsize[2:0]``    out   3      179.436 to 198.252
``m_axi_arburst[1:0]``   out   2      178.380 to 180.300
``m_axi_arcache[3:0]``   out   4      179.724 to 198.732
``m_axi_arprot[2:0]``    out   3      181.260 to 199.020
``m_axi_arvalid``        out   1      150.732
``m_axi_arready``        in    1      150.156
``m_axi_rdata[127:0]``   in    128    63.852 to 157.452
``m_axi_rid[3:0]``       in    4      152.940 to 154.764
``m_axi_rresp[1:0]``     in    2      156.492 to 156.876
``m_axi_rlast``          in    1      154.476
``m_axi_rvalid``         in    1      155.340
``m_axi_rready``         out   1      155.532
``m_axi_awaddr[39:0]``   out   40     146.700 to 171.468
``m_axi_awlen[7:0]``     out   8      172.332 to 199.788
``m_axi_awid[3:0]``      out   4      171.660 to 180.972
``m_axi_awsize[2:0]``    out   3      192.396 to 199.308
``m_axi_awburst[1:0]``   out   2      197.772 to 198.828
``m_axi_awcache[3:0]``   out   4      177.420 to 198.348
``m_axi_awprot[2:0]``    out   3      178.092 to 197.868
``m_axi_awvalid``        out   1      171.564
``m_axi_awready``        in    1      171.372
``m_axi_wdata[127:0]``   out   128    190.380 to 237.228
``m_axi_wstrb[15:0]``    out   16     177.996 to 199.692
``m_axi_wlast``          out   1      196.140
``m_axi_wvalid``         out   1      184.140
``m_axi_wready``         in    1      183.948
``m_axi_bid[3:0]``       in    4      158.028 to 158.508
``m_axi_bresp[1:0]``     in    2      157.932 to 158.220
``m_axi_bvalid``         in    1      157.836
``m_axi_bready``         out   1      157.740
======================== ===== ====== =========================

The 424 AXI pins lie between x = 63.852 and 237.228 um.

APB, interrupt, scan, clocks and resets, left edge
--------------------------------------------------

======================== ===== ====== =========================
Pins                     Dir   Count  y (um)
======================== ===== ====== =========================
``scan_in[15:1]``        in    15     2.028 to 3.372
``scan_en``              in    1      89.196
``apb_pwdata[31:0]``     in    32     90.636 to 102.348
``apb_prdata[31:0]``     out   32     93.132 to 100.140
``clk``                  in    1      93.804
``pclk``                 in    1      96.588
``rst_n``                in    1      96.780
``apb_pwrite``           in    1      96.972
``apb_pslverr``          out   1      97.068
``scan_mode``            in    1      97.164
``apb_pready``           out   1      97.356
``apb_psel``             in    1      97.452
``apb_paddr[11:2]``      in    10     97.548 to 98.988
``presetn``              in    1      97.932
``irq``                  out   1      101.100
``scan_out[15:0]``       out   16     109.356 to 119.628
``scan_in[0]``           in    1      226.860
``apb_penable``          in    1      226.956
``apb_paddr[1:0]``       in    2      227.052 (bit 1), 227.148 (bit 0)
======================== ===== ====== =========================

Offsets by bit
--------------

Each row gives eight bits of a bus, lowest bit first, in um from the die's corner.

.. code-block:: text

   bottom edge, x (um)
   m_axi_araddr 0..7        153.708  152.268  152.652  151.404  153.036  153.420  153.324  153.228
   m_axi_araddr 8..15       152.076  151.692  152.556  153.612  153.804  153.516  151.884  150.636
   m_axi_araddr 16..23      149.196  149.292  147.852  147.564  146.220  146.604  146.124  145.836
   m_axi_araddr 24..31      144.492  144.684  144.588  144.300  144.780  144.204  144.876  145.644
   m_axi_araddr 32..39      145.068  145.164  146.508  147.948  148.332  149.676  149.484  151.308
   m_axi_arburst 0..1       178.380  180.300
   m_axi_arcache 0..3       198.732  179.724  180.588  180.012
   m_axi_arid 0..3          150.060  150.252  197.388  179.532
   m_axi_arlen 0..7         151.500  147.756  148.908  148.812  197.964  180.108  197.580  177.900
   m_axi_arprot 0..2        198.540  181.260  199.020
   m_axi_arsize 0..2        180.780  198.252  179.436
   m_axi_rdata 0..7         148.140  145.260  155.724  144.108  152.460  154.572  145.740  148.236
   m_axi_rdata 8..15        154.860  155.436  156.396  156.204  155.916  151.788  145.548  149.100
   m_axi_rdata 16..23        63.948  122.028  155.628  120.972   98.124   65.196  155.148   66.252
   m_axi_rdata 24..31        65.484  128.940  156.300  137.388  151.980  139.692  152.364  148.044
   m_axi_rdata 32..39        89.580  124.428   86.124  153.132   72.108  124.524   64.140  127.980
   m_axi_rdata 40..47       122.892  109.452  157.164  157.068  154.668  156.588  156.780  154.284
   m_axi_rdata 48..55        97.932  154.092  146.316  101.580   68.076  149.004  156.012   66.924
   m_axi_rdata 56..63       149.868   99.180  133.740  149.964  153.900  156.108  141.996  155.820
   m_axi_rdata 64..71       150.540  125.868   97.260  150.924   64.428  122.796  146.028  145.356
   m_axi_rdata 72..79       121.068  151.596  152.844  143.916  151.212  149.388  155.244  151.116
   m_axi_rdata 80..87       137.484  125.196  144.012   65.868   63.852   98.892  154.956   97.548
   m_axi_rdata 88..95        66.060   93.900  150.828  105.900  148.716  143.820  146.412  152.748
   m_axi_rdata 96..103       64.332  125.292   98.412  147.276   71.436  123.372   64.236  144.972
   m_axi_rdata 104..111     116.652   67.884  157.356  156.972  144.396  157.452  156.684  147.468
   m_axi_rdata 112..119      64.044  120.396  145.452   65.100   68.460  114.252   87.756   93.036
   m_axi_rdata 120..127     118.476   96.780  136.236  145.932  154.380  155.052  138.444  150.348
   m_axi_rid 0..3           154.188  154.764  152.940  153.996
   m_axi_rresp 0..1         156.492  156.876
   m_axi_awaddr 0..7        169.932  168.876  167.340  168.012  171.468  170.604  171.180  170.508
   m_axi_awaddr 8..15       169.452  168.108  168.780  167.436  170.412  169.644  166.572  168.492
   m_axi_awaddr 16..23      163.116  162.156  161.868  160.716  158.124  157.644  157.548  157.260
   m_axi_awaddr 24..31      147.660  146.796  147.372  146.892  146.988  147.084  146.700  147.180
   m_axi_awaddr 32..39      148.524  148.620  148.428  149.580  149.772  150.444  151.020  152.172
   m_axi_awburst 0..1       198.828  197.772
   m_axi_awcache 0..3       198.348  180.492  177.420  177.804
   m_axi_awid 0..3          171.852  171.660  180.972  179.820
   m_axi_awlen 0..7         172.620  172.428  172.332  172.524  196.908  199.788  181.164  178.188
   m_axi_awprot 0..2        181.932  197.868  178.092
   m_axi_awsize 0..2        192.396  199.308  197.100
   m_axi_wdata 0..7         213.516  225.804  200.748  235.692  213.036  236.364  237.036  209.964
   m_axi_wdata 8..15        212.364  208.236  191.916  203.724  225.132  233.196  210.636  192.780
   m_axi_wdata 16..23       202.668  237.228  196.428  192.108  211.692  237.132  233.964  228.108
   m_axi_wdata 24..31       210.732  218.508  211.404  194.124  234.828  206.316  224.460  226.476
   m_axi_wdata 32..39       196.716  236.556  194.220  202.476  222.252  210.444  230.508  205.932
   m_axi_wdata 40..47       204.780  232.524  206.892  217.548  234.444  215.340  236.652  201.804
   m_axi_wdata 48..55       219.372  196.044  229.260  198.156  232.332  197.484  219.468  208.620
   m_axi_wdata 56..63       203.244  209.580  234.252  192.300  199.212  221.580  219.276  205.836
   m_axi_wdata 64..71       214.764  215.532  197.292  235.308  213.708  232.620  229.452  207.564
   m_axi_wdata 72..79       216.492  207.180  195.756  205.164  218.124  220.908  191.820  193.452
   m_axi_wdata 80..87       190.668  231.084  199.884  190.764  209.676  231.180  228.684  218.412
   m_axi_wdata 88..95       208.044  225.420  209.004  192.492  233.388  205.068  222.540  219.180
   m_axi_wdata 96..103      196.812  226.380  190.572  199.596  191.724  206.220  219.564  202.092
   m_axi_wdata 104..111     190.476  227.436  203.532  217.164  204.684  215.148  231.564  198.636
   m_axi_wdata 112..119     212.076  197.196  235.020  207.468  214.380  195.372  217.452  204.300
   m_axi_wdata 120..127     190.380  209.196  230.028  194.700  212.844  215.244  216.876  203.436
   m_axi_wstrb 0..7         179.148  182.316  198.924  177.996  178.956  197.676  199.692  198.060
   m_axi_wstrb 8..15        198.444  180.396  179.916  178.572  199.116  199.404  199.500  197.004
   m_axi_bid 0..3           158.028  158.316  158.412  158.508
   m_axi_bresp 0..1         157.932  158.220
   left edge, y (um)
   apb_paddr 0..7           227.148  227.052   98.892   98.988   98.412   98.700   98.124   98.220
   apb_paddr 8..11           98.604   98.508   97.740   97.548
   apb_prdata 0..7           98.316  100.044   99.180   99.948   99.852   98.796   99.084   99.756
   apb_prdata 8..15          93.612   98.028  100.140   99.276   97.836   99.660   97.644   99.468
   apb_prdata 16..23         97.260   96.204   95.532   95.148   94.860   94.956   94.188   93.900
   apb_prdata 24..31         96.876   96.012   96.108   96.684   93.132   93.516   93.420   93.324
   apb_pwdata 0..7          100.908  101.388  100.236  100.332  102.156  101.964  101.868  101.292
   apb_pwdata 8..15         102.060  102.348  101.772  102.252   95.724   94.764   95.628  100.620
   apb_pwdata 16..23        100.812   91.788  101.196  101.580   93.228   91.020  101.004  101.676
   apb_pwdata 24..31         91.596   91.884   91.692   92.652   90.924   90.828   90.636   90.732
   scan_in 0..7             226.860    2.796    2.700    2.604    2.508    2.412    2.316    2.220
   scan_in 8..15              2.124    2.028    3.372    3.276    3.180    3.084    2.988    2.892
   scan_out 0..7            111.180  111.084  112.716  118.668  119.532  119.628  109.356  119.244
   scan_out 8..15           118.476  118.188  118.380  118.860  119.436  111.468  109.932  118.956

The abstract of final-13 (``bgs_top.lef`` in the hand-off) carries the same layer and rectangle
for every one of the 612 pins.

Clocks
======

============ ======== ============ ============== ============== ============= =============
Clock        Port     SDC name     ``func``       ``shift``      Setup         Hold
                                   period         period         uncertainty   uncertainty
============ ======== ============ ============== ============== ============= =============
core         ``clk``  ``core_clk`` 1,000 ps       10,000 ps      30 ps         8 ps
APB          ``pclk`` ``apb_clk``  10,000 ps      10,000 ps      300 ps        8 ps
============ ======== ============ ============== ============== ============= =============

The ISP stream and the AXI port are on ``clk``, and the APB port and ``irq`` are on ``pclk``.
The two clocks are asynchronous, and you must treat them as asynchronous at the SoC level too.
Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with 5% of on-chip variation
on the cells and 10% on the memories.

Your clock tree must balance the block's insertion delay, which the timing models of the hand-off
carry as clock-tree-path arcs on ``clk`` and ``pclk``.
The table gives them for a rising edge at the pin with no input slew.
They grow by about 10 ps at 40 ps of input slew.

============ ======= ================================= ========================================
Clock        Corner  Insertion delay, earliest to      Run
                     latest register
============ ======= ================================= ========================================
``core_clk`` SS      295.9 to 356.5 ps                 final-13, timing model after extraction
``core_clk`` FF      187.4 to 219.4 ps                 final-13, timing model after extraction
``apb_clk``  SS      128.2 to 145.9 ps                 final-13, timing model after extraction
``apb_clk``  FF      82.9 to 93.3 ps                   final-13, timing model after extraction
============ ======= ================================= ========================================

The earliest and latest figures include the block's early and late derates of 5%, so they lie
further apart than the registers' own skew, which sign-off gives below.
Sign-off counts the clock arrival from the clock source through the constraints' input driver, and
it was the same in both modes.

.. list-table::
   :header-rows: 1
   :widths: 14 10 24 12 24 16

   * - Clock
     - Corner
     - Earliest to latest register
     - Skew
     - Reference register of the port budgets
     - Run
   * - ``core_clk``
     - SS
     - 321.5 to 365.4 ps
     - 44.0 ps
     - 340.5 ps
     - signoff-11
   * - ``core_clk``
     - FF
     - 200.7 to 224.4 ps
     - 23.7 ps
     - 209.2 ps
     - signoff-11
   * - ``apb_clk``
     - SS
     - 150.0 to 158.2 ps
     - 8.2 ps
     - 156.5 ps
     - signoff-11
   * - ``apb_clk``
     - FF
     - 94.0 to 101.1 ps
     - 7.0 ps
     - 97.2 ps
     - signoff-11

The reference register is the one at the mean clock arrival, from which the port budgets count
(see `Port timing`_).
``core_clk`` reaches 23,371 registers and the clock pins of the 19 memories, and ``apb_clk`` 88
registers.
The earliest ``core_clk`` registers are the pyramid builder's stream input (``u_pyramid``) and
the latest in the cache crossbar (``u_cache.u_xbar``).
Below the four unit gates, 1,755 inserted ICGx1 gates and their clones stop the registers of each
enable group while their enable is low, so most registers reach the tree through one or two gates.
The tree has 3,053 clock buffers, against 1,864 in release 1.0, and its trunk is routed on M6 and
M7 without a spacing rule. After extraction signoff-11 measured a clock skew of 44.0 ps and a port
skew of 22.5 ps (``core_clk`` at SS, against the 50 ps limit). Release 1.0 (signoff-10) had 321.3
to 369.1 ps at SS, a skew of 47.9 ps and a port skew of 19.9 ps, and its ``apb_clk`` reached its
registers at 127.3 to 130.3 ps, without gates.

The 8K throughput run at commit 43ec18e (``throughput_8k``) took at most 15,993,865 cycles for a
steady-state frame, 96.0% of the 60 Hz period. A longer frame is absorbed only because the ISP
sends each frame at four pixels a cycle, in 8.29 M cycles (the specification, Frames over budget).
If the ISP spreads a frame over the whole period, every frame must end within one period, and a
frame that does not causes the frame after the next one to be dropped with ``overrun``.

Resets
======

``rst_n`` (core) and ``presetn`` (APB) are active low and can be asserted and released
asynchronously.
Each is synchronized by two flops in its own domain, so the block sees assertion and release two
clock edges after the pin.
Both clocks must run during either reset.

.. list-table::
   :header-rows: 1
   :widths: 10 16 42 32

   * - Reset
     - Minimum length
     - What it does alone
     - First cycle after it ends
   * - ``rst_n``
     - 40 ``clk`` cycles and 4 ``pclk`` periods
     - Every core register returns to reset, including the registers, ``IRQ_STATUS``, the frame counters (from 0 afterwards), the slots and the cache state, whose dirty lines are lost. ``isp_tready`` and every AXI valid and ready are low. APB accesses complete at once with PSLVERR and no effect. ``irq`` falls within 3 ``pclk`` cycles.
     - ``isp_tready`` can be high and a beat is taken, and discarded until a beat with ``isp_tuser``. The block may issue AXI requests. APB accesses complete with PSLVERR for 2 to 3 more ``pclk`` cycles and normally after that.
   * - ``presetn``
     - 4 ``pclk`` periods
     - The APB bridge returns to reset, ``apb_pready`` is low and a request in flight is withdrawn. The core keeps its state, its registers and ``IRQ_STATUS``, and ``irq`` keeps following the core.
     - An access that is still open completes normally.

No port accepts a transfer while the logic behind it is in reset.
The interface specification (Resets) gives the port behaviour in each case and the specification
(Clocks, resets and modes) the reason for each minimum length.

- ``rst_n`` is also the reset of the AXI port. You must reset the NoC router's port to the block
  whenever ``rst_n`` is asserted, as AXI requires, because the block drops its valids and readies
  during the reset and drains no traffic. To stop the engine without resetting the NoC, software
  uses the abort command.
- ``irq`` comes from a synchronizer without reset, so it is unknown at power-up until ``rst_n``
  has been low for 3 ``pclk`` cycles.
- With ``scan_mode`` at 1 each reset acts directly from its pin, bypassing its synchronizer.

Port timing
===========

Port delays count from the mean clock arrival at the block's port registers, because the block's
constraints are applied with the clock tree built.
In both modes the constraints drive every input through a BUFx2_ASAP7_75t_R cell and load every
output with 5 fF.
Every AXI port signal is driven from or captured in a register.

.. list-table::
   :header-rows: 1
   :widths: 24 12 18 14 16 16

   * - Ports
     - Clock
     - ``func`` max and min delay
     - ``func`` left in the block
     - ``shift`` max and min delay
     - ``shift`` left in the block
   * - ``isp_*``
     - ``core_clk``
     - 400 ps, 0 ps
     - 570 ps
     - 4,000 ps, 0 ps
     - 5,970 ps
   * - ``m_axi_*``
     - ``core_clk``
     - 550 ps, 0 ps
     - 420 ps
     - 4,000 ps, 0 ps
     - 5,970 ps
   * - ``apb_*``, ``irq``
     - ``apb_clk``
     - 4,000 ps, 0 ps
     - 5,700 ps
     - 4,000 ps, 0 ps
     - 5,700 ps
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 500 ps, 0 ps
     - 470 ps
     - 4,000 ps, 0 ps
     - 5,970 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 5,000 ps, 0 ps
     - 4,700 ps
     - 4,000 ps, 0 ps
     - 5,700 ps
   * - ``rst_n``
     - ``core_clk``
     - bound of 1,000 ps from the pin
     - see `Clock crossings`_
     - 4,000 ps, 0 ps
     - 5,970 ps
   * - ``presetn``
     - ``apb_clk``
     - bound of 10,000 ps from the pin
     - see `Clock crossings`_
     - 4,000 ps, 0 ps
     - 5,700 ps
   * - ``scan_en``, ``scan_mode``
     -
     - held at 0
     -
     - held at 1
     -

The time left in the block is the period less the external delay and the setup uncertainty.
The scan ports in ``func`` have half a period because ``scan_en`` at 0 deselects the scan inputs
and the scan outputs are the last flops of their chains.

Hold at the ports
-----------------

Every port is timed for hold against a minimum external delay of 0 ps.
The routed ECO repairs port-to-register and register-to-port paths to a hold margin of 22 ps in
both modes, against 16 ps for the rest of the block in both modes, so that flat timing in a parent
keeps room.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Hold at FF
     - Slack
     - Run
   * - Worst port-to-register path, ``func`` and ``shift`` (``apb_pwdata[27]`` into ``u_regs.u_bridge.req_wdata[27]``)
     - +22.3 ps
     - signoff-11
   * - Worst register-to-port path, ``func`` and ``shift`` (``u_axi.u_w_slice.main_data[111]`` to ``m_axi_wdata[111]``)
     - +52.2 ps
     - signoff-11
   * - ``presetn`` into the APB reset synchronizer (``u_rst_sync_apb``), ``shift``
     - +23.7 ps
     - signoff-11
   * - ``rst_n`` into the core reset synchronizer (``u_rst_sync_core``), ``shift``
     - +38.9 ps
     - signoff-11
   * - Worst endpoint of the block, ``func`` and ``shift`` (a write-data input of the line buffer ``u_pyramid.u_lb_3``, an estimate)
     - +13.5 ps
     - signoff-11
   * - Worst port path on final-12, release 1.0, ``func`` and ``shift`` (``m_axi_rdata[72]`` into ``u_axi.u_r_slice.main_data[75]``)
     - +22.6 ps
     - signoff-10
   * - Worst port path on final-10, ``func`` and ``shift`` (``m_axi_rdata[26]`` into ``u_axi.u_r_slice.skid_data[29]``)
     - +25.0 ps
     - so-final-10, the sign-off of final-10
   * - ``presetn`` into the APB reset synchronizer on final-10, ``shift``
     - +28.2 ps
     - so-final-10, the sign-off of final-10

A parent that times the block flat sees hold 4 to 6 ps worse than the block alone.
At the worst port of final-13 that leaves at least +16.3 ps, and at ``presetn`` in ``shift``
+17.7 ps, so your paths to and from the block's ports may be that much faster than the 0 ps
minimum of the budget.

Clock crossings
===============

These are the only paths between the two clocks and from the asynchronous reset pins.
Every synchronizer is a two-flop ``bgs_sync``.
Hold is not checked between the clocks in either mode, nor from the reset pins in ``func``.
In ``shift`` the reset pins are timed as ports, hold included.

.. list-table::
   :header-rows: 1
   :widths: 40 32 14 14

   * - Crossing
     - Scheme
     - ``func`` bound
     - ``shift`` bound
   * - ``rst_n`` into ``u_rst_sync_core``
     - synchronizer
     - 1,000 ps from the pin
     - timed as a ``core_clk`` port, 4 ns
   * - ``presetn`` into ``u_rst_sync_apb``
     - synchronizer
     - 10,000 ps from the pin
     - timed as an ``apb_clk`` port, 4 ns
   * - ``apb_clk`` to ``core_clk``: the request (``u_regs.u_bridge.req``) with its held index, write data and direction
     - synchronizer on the request, with the held index, data and direction qualified by it
     - 1,000 ps
     - 10,000 ps
   * - ``core_clk`` to ``apb_clk``: the acknowledge (``u_regs.u_file.ack``), the interrupt level, the core's synchronized reset, and the read data (``u_regs.u_file.rdata`` into ``u_regs.u_bridge.prdata_q``)
     - synchronizers on the acknowledge, the interrupt and the reset, with the read data qualified by the acknowledge
     - 1,000 ps
     - 10,000 ps

Each bound is a ``set_max_delay`` that ignores clock latency.
Sign-off's crossing check passed all 8 of its items on final-13 (signoff-11). It checks the
structure of each crossing only and leaves pulse widths and the stability of the held data to
the testbench.
The timing models leave out exceptions that name ``-to``, so they do not hold the two bounds
between the clocks. Both ends of those paths lie inside the block and the block's own sign-off
times them, but if you time the block flat you must apply them from the block's constraints.
The reset bounds name only the pin, and the models carry them as setup arcs of ``rst_n`` on
``clk`` and of ``presetn`` on ``pclk``.

NoC
===

The block is an AXI4 master with 128-bit data, a 40-bit address and a 4-bit ID, of which it uses
IDs 0 to 2.
It drives no AxLOCK, AxQOS, AxREGION or user signals, so tie them to 0 on the NoC side.
The NoC router's port must provide the following.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requirement
     - Value
   * - Protocol
     - AXI4, including per-ID order of R and B. R beats of different IDs may be interleaved.
   * - Reset
     - together with ``rst_n`` (see `Resets`_)
   * - Responses
     - one for every request. The block neither times out nor retries.
   * - Read bandwidth for 8K60 with a quarter of the tiles active
     - 13.7 M cycles of R in each 16.67 M-cycle frame, 82% of one beat a cycle
   * - Write bandwidth, same case
     - 11.8 M W beats in each frame, 71% of one beat a cycle
   * - Outstanding reads
     - at least 16 of ID 0
   * - Read latency
     - a 16-beat read returned within about 176 cycles, so that the cache's miss table covers it

Level-0 writer
==============

The engine does not write level 0.
Another master (the ISP's DMA) writes level 0 of frame f into ``l0_base[f mod 2]``, in raster
order, 16 bits a pixel with the luma in the low 10 bits and the upper 6 bits ignored, and a row
pitch of 2 W0 bytes.
Its contract with the engine is:

#. Start writing buffer f mod 2 only after frame f-2 is released, by its ``frame_done``, by its
   drop, by an ``abort_done``, or because it was discarded while ``CTRL.enable`` was 0, and every
   earlier frame whose level 0 is in the buffer is released.
   Both buffers are released after a core reset.
#. Skip frame f only when the engine has dropped it (``DROP_NUM[15:0]`` = f) or discarded it.
   Otherwise wait for the release of frame f-2 and write the buffer, because a frame that the
   engine took always finds frame f-2 released at its first beat.
   Read ``FRAME_NUM`` and ``DROP_NUM`` at least once between the first beats of two frames, so that
   a change of ``DROP_NUM[31:16]`` tells whether the frame that started was dropped.
#. Complete every write of the buffer, with its B response, before software writes f to
   ``L0_DONE``, and only after ``FRAME_NUM[15:0]`` has reached f.
#. Do not touch the buffer again until the frame is released.

The engine holds the fine pass of frame f until the handover, so a late handover costs throughput
but not data.
If a frame that the engine took gets no handover, its fine pass waits until software aborts.
Both level-0 buffers, and every other luma buffer, must be 256-byte aligned.

Power
=====

The supply pins are the block's vertical M9 straps, each 1.6 um wide.
Connect the SoC grid to them along their length.

.. list-table::
   :header-rows: 1
   :widths: 10 10 35 45

   * - Net
     - Straps
     - x of the strap centres
     - y extent
   * - VDD
     - 36
     - 11.08 to 361.08 um at a 10.0 um pitch
     - 1.071 to 228.159 um for the 21 straps left of the notch, 1.071 to 148.040 um for the 15 under it
   * - VSS
     - 36
     - 6.08 to 356.08 um at a 10.0 um pitch
     - 1.071 to 228.159 um for the 22 straps left of the notch, 1.071 to 148.040 um for the 14 under it

The block holds its static IR drop within 3% of the supply on each rail, measured from its M9
pins.
Your grid's drop to those pins adds to it, so the SoC's drop budget must give the block its 3%
and hold your own grid to what remains.
Take the limit, not the measured figure, as the block's share.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Figure
     - Value
     - Run
   * - Worst static drop on VDD
     - 1.50% (10.5 mV at the 0.70 V of the analysis), estimate
     - signoff-11
   * - Worst static drop on VSS
     - 1.76% (12.3 mV), estimate
     - signoff-11
   * - Total power in the drop analysis
     - 151 mW, estimate
     - signoff-11
   * - Power on the workload run
     - 151.0 mW, 121.1 mW of it in the memories, estimate (163.9 mW in release 1.0, signoff-10)
     - signoff-11
   * - Memory power for the drop analysis in the specification
     - 66.6 mW for the 19 macros, 32 mW of it in the bank row at the top of the left column
     - the specification's figures

Layout final-13 keeps the grid of final-8, and sign-off's grid check found every shape of VDD and
of VSS connected on it (signoff-11).
The drop check of signoff-11 passed on both rails, with each net fed at its 36 M9 pin shapes as ideal
supplies.

Scan
====

The block has full scan of SDFH flops in 16 chains, stitched during placement.
Clock gates are ICGx1 cells whose SE input is ``scan_en``, so every gated clock runs during shift.
No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 30 38

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
     - Resets
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.0 GHz, ``pclk`` at 100 MHz
     - synchronized in their own domains
   * - ``shift``
     - 1
     - 1
     - ``clk`` and ``pclk`` at 100 MHz
     - act directly from their pins. The tester holds both inactive while it shifts, because a reset clears the chains.

.. list-table::
   :header-rows: 1
   :widths: 12 33 13 12 30

   * - Chains
     - Ports
     - Shift clock
     - Domain
     - Flops in each chain (final-13)
   * - 0 to 13
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``clk``
     - core
     - 1,558
   * - 14
     - ``scan_in[14]`` to ``scan_out[14]``
     - ``clk``
     - core
     - 1,559
   * - 15
     - ``scan_in[15]`` to ``scan_out[15]``
     - ``pclk``
     - APB
     - 88

The chains hold 23,459 flops in all.
A full load takes 1,559 shift cycles, 15.6 us at 100 MHz.
The chains keep the registers of one clock gate together and take the gates' groups in placement
order, so a shift path crosses from one gated branch to another only between groups, 2,048 times
in all. The project's shift simulation passed through all 16 chains of final-13 in the run of
signoff-11.
Sign-off times ``func`` and ``shift`` only, so capture with ``scan_mode`` at 1 is not timed as a
mode of its own.

Estimates from typical memory views
===================================

The kit's memory macros have typical views only.
The flow copies each view under a name of the slow and of the fast corner and puts 10% of
derate on the memories against 5% on the cells.
These figures are therefore estimates:

- setup at SS and hold at FF on every path that starts or ends at a memory, including the
  memories' clock-to-output time (0.22 ns in the typical view) and the hold that they ask of
  their inputs
- the memories' share of the workload power (121.1 mW of 151.0 mW in signoff-11)
- the static drop, which takes the memories' power from the specification's figures

The kit has no layout for the memories either, so the GDS holds each as an empty structure and
the layout checks take it as a black box by its abstract.

Hand-off views
==============

``make handoff`` writes the views of the routed block from the final database into
``build/handoff`` and checks each one as it is written.
``make views`` writes the views alone.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``bgs_top.gds``
     - the merged layout, with each memory as an empty structure under its macro's name
   * - ``bgs_top.lef``
     - the abstract: the bounding box as its size, every pin, and obstructions on every layer over the L only
   * - ``bgs_top.v``
     - the netlist without supply pins, fillers and taps
   * - ``bgs_top_power.v``
     - the netlist with VDD and VSS and every instance
   * - ``bgs_top_func.sdc``, ``bgs_top_shift.sdc``
     - the constraints of both modes as applied, with the port budgets as numbers and nothing sourced
   * - ``bgs_top_slow.spef``, ``bgs_top_fast.spef``
     - the parasitics of the final extraction, slow and fast corner
   * - ``bgs_top_slow.lib``, ``bgs_top_fast.lib``
     - a timing model for each corner, written with that corner alone
   * - ``flow/``
     - the flow's own hand-off: the technology set-up with the memories' corner libraries and the cell lists, the correlation report with its endpoints, and the stage margin table
   * - ``manifest.txt``
     - every file with its size, checksum and writer

Every text view begins with a line that names the script that wrote it.
The run record on the hand-off views says how each view is checked.
Note these points when you use the views:

- The timing models keep the block's 5% derates and the 10% on the memories, so do not derate the
  block's arcs again.
- The timing models were written without the constraints' input driver, so that your own driver
  is not counted twice.
- The timing models leave out the ``set_max_delay`` bounds between the two clocks (see
  `Clock crossings`_).
- The written SDC names the memories' timing libraries under a name of each corner
  (``fakeram_256x128_slow``, ``fakeram_256x128_fast`` and so on), which the technology set-up
  generates, so a flow that reads it must load the memories under those names.
- The set-up in ``flow/tech`` names the kit's files by absolute path in ``$FLOW_HOME``, and the
  memories' corner libraries, which it carries in ``flow/tech/macros_slow`` and ``macros_fast``,
  by paths relative to its own folder (``tech_setup_dir`` in ``setup.tcl``, ``TECH_SETUP_DIR`` in
  ``setup.mk``), so the folder can be moved. ``make handoff`` fails if a copied file names a path
  in the build folder that wrote it.
- The abstract's size is the bounding box of the L, because the kit's technology LEF has no
  overlap layer. Its obstructions follow the L, and the notch is free for the ISP statistics block.
