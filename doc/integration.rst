========================
Lampwork-BGS integration
========================

Lampwork-BGS is one flat hard block, ``bgs_top``, placed in an L-shaped area beside the ISP
statistics block, which takes the notch of the L.
It needs a 1.0 GHz core clock, a 100 MHz APB clock, one AXI4 port on the NoC router, the ISP luma
stream and a level-0 writer that follows the handover below.
The ports and registers are specified in the interface specification.

This is release 1.2, with clock gates at the register enables. Every layout figure here was read
from its routed layout, run final-14, and sign-off figures come from signoff-13, the run that
recorded them, unless a row names another run. The release commit e9afc4f is the one that records
signoff-13, which gave SIGNOFF PASS. Of the project's own checks in that run seven passed, and the
eighth failed because final-14 has 7,271 hold buffers against release 1.1's goal of at most 6,000.
Release 1.1's layout final-13 and release 1.0's final-12 have the same outline, memory placement
and power grid, and where their figures differ they are given beside. The pins keep their edges and
layers, but the pin placer spreads the AXI and left-edge pins anew for each netlist, so the offsets
below are those of final-14.

Outline
=======

The die is the L polygon itself, and the abstract's size is its bounding box.
Coordinates are in um from the die's lower-left corner.

=================== ===============================================================
Item                Value (final-12 to final-14)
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
``m_axi_araddr[39:0]``   out   40     131.148 to 141.036
``m_axi_arlen[7:0]``     out   8      137.388 to 198.444
``m_axi_arid[3:0]``      out   4      138.060 to 198.828
``m_axi_arsize[2:0]``    out   3      181.740 to 200.556
``m_axi_arburst[1:0]``   out   2      199.020 to 200.844
``m_axi_arcache[3:0]``   out   4      172.716 to 198.732
``m_axi_arprot[2:0]``    out   3      179.820 to 202.476
``m_axi_arvalid``        out   1      136.044
``m_axi_arready``        in    1      135.756
``m_axi_rdata[127:0]``   in    128    101.292 to 123.756
``m_axi_rid[3:0]``       in    4      120.012 to 120.684
``m_axi_rresp[1:0]``     in    2      122.028 to 122.412
``m_axi_rlast``          in    1      121.932
``m_axi_rvalid``         in    1      121.068
``m_axi_rready``         out   1      121.164
``m_axi_awaddr[39:0]``   out   40     134.316 to 164.556
``m_axi_awlen[7:0]``     out   8      165.708 to 184.332
``m_axi_awid[3:0]``      out   4      161.196 to 201.228
``m_axi_awsize[2:0]``    out   3      182.124 to 201.420
``m_axi_awburst[1:0]``   out   2      177.420 to 199.980
``m_axi_awcache[3:0]``   out   4      178.860 to 198.156
``m_axi_awprot[2:0]``    out   3      199.116 to 201.996
``m_axi_awvalid``        out   1      162.444
``m_axi_awready``        in    1      162.156
``m_axi_wdata[127:0]``   out   128    203.628 to 262.956
``m_axi_wstrb[15:0]``    out   16     173.388 to 201.612
``m_axi_wlast``          out   1      203.436
``m_axi_wvalid``         out   1      200.940
``m_axi_wready``         in    1      201.324
``m_axi_bid[3:0]``       in    4      153.228 to 153.516
``m_axi_bresp[1:0]``     in    2      152.460 to 152.556
``m_axi_bvalid``         in    1      152.364
``m_axi_bready``         out   1      152.076
======================== ===== ====== =========================

The 424 AXI pins lie between x = 101.292 and 262.956 um.

APB, interrupt, scan, clocks and resets, left edge
--------------------------------------------------

======================== ===== ====== =========================
Pins                     Dir   Count  y (um)
======================== ===== ====== =========================
``scan_in[15:0]``        in    16     2.028 to 3.468
``apb_penable``          in    1      3.564
``scan_en``              in    1      56.364
``apb_pwdata[31:14]``    in    18     98.892 to 112.332
``apb_pwdata[7:0]``      in    8      101.004 to 102.540
``apb_paddr[11:2]``      in    10     101.580 to 103.404
``apb_pwrite``           in    1      104.268
``apb_prdata[31:0]``     out   32     104.364 to 109.740
``scan_out[15:0]``       out   16     105.804 to 118.188
``rst_n``                in    1      106.476
``pclk``                 in    1      106.860
``scan_mode``            in    1      107.052
``presetn``              in    1      107.628
``apb_pslverr``          out   1      108.396
``apb_psel``             in    1      108.492
``apb_pready``           out   1      108.684
``irq``                  out   1      109.068
``clk``                  in    1      118.956
``apb_pwdata[13:8]``     in    6      210.156 to 227.148
``apb_paddr[1:0]``       in    2      226.860 (bit 1), 226.956 (bit 0)
======================== ===== ====== =========================

Offsets by bit
--------------

Each row gives eight bits of a bus, lowest bit first, in um from the die's corner.

.. code-block:: text

   bottom edge, x (um)
   m_axi_araddr 0..7        138.444  138.348  138.636  138.540  140.844  140.652  141.036  140.460
   m_axi_araddr 8..15       140.556  140.748  140.940  140.364  136.332  136.236  135.852  136.140
   m_axi_araddr 16..23      135.372  135.180  134.988  135.084  132.684  132.588  132.492  131.532
   m_axi_araddr 24..31      131.148  131.244  131.340  131.436  131.820  131.628  131.724  131.916
   m_axi_araddr 32..39      132.780  132.972  133.068  138.252  139.020  139.212  139.404  139.308
   m_axi_arburst 0..1       199.020  200.844
   m_axi_arcache 0..3       179.916  176.268  198.732  172.716
   m_axi_arid 0..3          138.156  138.060  198.828  178.188
   m_axi_arlen 0..7         137.868  137.676  137.388  137.580  176.364  183.468  174.060  198.444
   m_axi_arprot 0..2        179.820  197.676  202.476
   m_axi_arsize 0..2        181.740  182.892  200.556
   m_axi_rdata 0..7         123.180  123.372  123.468  123.756  122.508  110.796  110.988  110.892
   m_axi_rdata 8..15        109.452  109.356  109.644  109.740  110.700  112.332  112.236  113.388
   m_axi_rdata 16..23       112.812  113.484  112.428  113.580  113.676  120.108  119.340  119.244
   m_axi_rdata 24..31       119.148  119.052  120.396  120.204  120.588  116.172  116.076  115.980
   m_axi_rdata 32..39       114.828  115.404  115.116  115.212  115.884  115.020  114.060  113.868
   m_axi_rdata 40..47       113.964  115.308  114.924  114.156  115.500  117.228  117.612  117.420
   m_axi_rdata 48..55       118.188  118.476  117.324  117.804  117.516  123.276  123.660  122.988
   m_axi_rdata 56..63       123.564  123.084  122.220  122.316  122.124  117.996  117.708  117.132
   m_axi_rdata 64..71       118.092  116.748  116.844  117.900  116.652  105.708  104.556  104.460
   m_axi_rdata 72..79       104.364  105.900  104.652  105.804  105.612  104.940  105.132  105.228
   m_axi_rdata 80..87       103.980  103.788  103.884  104.268  105.036  102.540  101.868  102.060
   m_axi_rdata 88..95       101.580  102.156  101.676  101.964  102.348  101.388  102.828  102.924
   m_axi_rdata 96..103      103.020  101.292  101.772  102.732  101.484  108.204  108.876  109.548
   m_axi_rdata 104..111     108.300  108.108  109.260  109.164  109.932  112.620  112.524  112.716
   m_axi_rdata 112..119     111.276  111.468  111.084  111.372  111.180  106.476  107.436  107.148
   m_axi_rdata 120..127     107.724  106.572  107.532  107.628  106.380  119.436  119.628  119.532
   m_axi_rid 0..3           120.684  120.492  120.012  120.300
   m_axi_rresp 0..1         122.412  122.028
   m_axi_awaddr 0..7        164.364  164.556  164.460  164.268  160.908  160.812  161.100  161.004
   m_axi_awaddr 8..15       159.372  159.756  159.084  158.796  147.180  147.084  146.988  146.892
   m_axi_awaddr 16..23      144.684  144.588  144.204  144.300  136.428  136.524  135.660  135.948
   m_axi_awaddr 24..31      135.276  134.508  134.412  134.796  134.700  134.604  134.316  134.892
   m_axi_awaddr 32..39      137.292  137.484  137.772  148.236  148.524  148.428  148.908  149.388
   m_axi_awburst 0..1       177.420  199.980
   m_axi_awcache 0..3       178.860  198.156  182.316  179.148
   m_axi_awid 0..3          161.196  161.292  181.356  201.228
   m_axi_awlen 0..7         165.708  165.900  165.804  165.996  180.300  184.332  177.804  172.524
   m_axi_awprot 0..2        200.076  201.996  199.116
   m_axi_awsize 0..2        182.124  191.052  201.420
   m_axi_wdata 0..7         261.996  262.476  261.324  261.900  262.284  261.516  261.420  262.380
   m_axi_wdata 8..15        207.852  208.908  207.948  208.812  208.620  207.660  208.716  207.756
   m_axi_wdata 16..23       258.348  258.444  259.116  259.020  258.156  259.308  259.212  258.252
   m_axi_wdata 24..31       233.484  234.540  234.252  234.444  233.580  233.388  234.348  233.676
   m_axi_wdata 32..39       255.948  255.564  255.852  255.660  255.756  256.044  255.468  255.372
   m_axi_wdata 40..47       218.892  217.836  217.644  219.084  218.508  218.988  217.932  217.740
   m_axi_wdata 48..55       243.084  243.948  242.988  243.852  244.140  243.180  244.044  243.276
   m_axi_wdata 56..63       209.676  210.636  209.772  209.580  210.540  210.348  210.444  210.732
   m_axi_wdata 64..71       248.748  247.980  248.940  248.652  247.788  248.844  247.884  249.036
   m_axi_wdata 72..79       205.740  205.260  205.452  205.644  205.164  205.836  205.548  205.356
   m_axi_wdata 80..87       262.956  261.708  262.188  262.764  262.668  262.860  262.092  226.380
   m_axi_wdata 88..95       225.996  225.516  225.324  226.092  225.612  225.420  230.988  231.084
   m_axi_wdata 96..103      235.788  236.172  236.076  235.980  235.884  222.924  223.116  223.020
   m_axi_wdata 104..111     218.412  218.220  218.316  218.604  216.300  216.492  216.204  216.396
   m_axi_wdata 112..119     221.676  221.868  221.772  220.236  220.620  220.428  220.332  220.524
   m_axi_wdata 120..127     209.868  209.964  204.012  203.916  203.628  203.820  203.724  204.108
   m_axi_wstrb 0..7         183.276  183.660  173.388  199.884  182.412  188.460  197.100  201.612
   m_axi_wstrb 8..15        181.164  184.044  200.172  188.364  180.684  200.460  179.436  199.404
   m_axi_bid 0..3           153.420  153.516  153.324  153.228
   m_axi_bresp 0..1         152.460  152.556
   left edge, y (um)
   apb_paddr 0..7           226.956  226.860  101.580  101.676  101.964  101.868  102.924  103.116
   apb_paddr 8..11          103.308  103.404  102.828  102.732
   apb_prdata 0..7          105.324  105.132  105.036  104.364  104.652  105.516  104.556  104.460
   apb_prdata 8..15         106.380  106.668  109.260  107.820  105.996  108.876  108.108  109.452
   apb_prdata 16..23        106.956  106.284  106.188  109.356  107.340  108.300  106.764  108.204
   apb_prdata 24..31        108.780  109.164  109.740  109.644  108.012  108.588  107.916  108.972
   apb_pwdata 0..7          101.004  101.772  102.156  101.196  102.444  102.060  102.540  101.100
   apb_pwdata 8..15         227.052  222.156  210.156  210.252  221.772  227.148  112.332  103.020
   apb_pwdata 16..23        103.692  103.884  103.212  103.980  103.788  103.500  102.636  102.252
   apb_pwdata 24..31        101.292  101.388  101.484  102.348  100.716   98.988   98.892   99.084
   scan_in 0..7               3.468    2.796    2.700    2.604    2.508    2.412    2.316    2.220
   scan_in 8..15              2.124    2.028    3.372    3.276    3.180    3.084    2.988    2.892
   scan_out 0..7            113.676  117.036  107.724  112.236  112.428  118.188  114.732  114.156
   scan_out 8..15           113.580  115.404  109.548  115.212  117.324  114.348  106.092  105.804

The abstract of final-14 (``bgs_top.lef`` in the hand-off) carries the same layer and rectangle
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
At 40 ps of input slew they grow by about 10 ps at SS and 6 ps at FF.

============ ======= ================================= ========================================
Clock        Corner  Insertion delay, earliest to      Run
                     latest register
============ ======= ================================= ========================================
``core_clk`` SS      307.7 to 361.8 ps                 final-14, timing model after extraction
``core_clk`` FF      189.0 to 222.1 ps                 final-14, timing model after extraction
``apb_clk``  SS      181.0 to 195.3 ps                 final-14, timing model after extraction
``apb_clk``  FF      108.1 to 114.0 ps                 final-14, timing model after extraction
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
     - 331.6 to 369.1 ps
     - 37.5 ps
     - 349.8 ps
     - signoff-13
   * - ``core_clk``
     - FF
     - 202.1 to 228.3 ps
     - 26.2 ps
     - 213.0 ps
     - signoff-13
   * - ``apb_clk``
     - SS
     - 206.9 to 213.8 ps
     - 6.9 ps
     - 209.2 ps
     - signoff-13
   * - ``apb_clk``
     - FF
     - 119.5 to 122.1 ps
     - 2.6 ps
     - 120.6 ps
     - signoff-13

The reference register is the one at the mean clock arrival, from which the port budgets count
(see `Port timing`_).
``core_clk`` reaches 23,371 registers and the clock pins of the 19 memories, and ``apb_clk`` 88
registers.
Most of the earliest ``core_clk`` registers are in the pyramid builder (``u_pyramid``), its stream
input among them, and the latest are in the cache crossbar (``u_cache.u_xbar``).
Below the four unit gates, 1,740 inserted ICGx1 gates and 45 clones of them stop the registers of
each enable group while their enable is low, so most registers reach the tree through one or two
gates.
The tree has 3,109 clock buffers, against 3,053 in release 1.1 and 1,864 in release 1.0, and its
trunk is routed on M6 and M7 without a spacing rule. After extraction signoff-13 measured a clock
skew of 37.5 ps and a port skew of 19.1 ps (``core_clk`` at SS, against the 50 ps limit).
Release 1.1 (signoff-11) had 321.5 to 365.4 ps at SS, a skew of 44.0 ps and a port skew of
22.5 ps. Release 1.0 (signoff-10) had 321.3 to 369.1 ps at SS, a skew of 47.9 ps and a port skew
of 19.9 ps, and its ``apb_clk`` reached its registers at 127.3 to 130.3 ps, without gates.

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
   * - Worst port-to-register path, ``func`` and ``shift`` (``apb_pwdata[7]`` into ``u_regs.u_bridge.req_wdata[7]``)
     - +22.9 ps
     - signoff-13
   * - Worst register-to-port path, ``func`` and ``shift`` (``u_axi.u_w_slice.main_data[117]`` to ``m_axi_wdata[117]``)
     - +41.9 ps
     - signoff-13
   * - ``presetn`` into the APB reset synchronizer (``u_rst_sync_apb``), ``shift``
     - +28.0 ps
     - signoff-13
   * - ``rst_n`` into the core reset synchronizer (``u_rst_sync_core``), ``shift``
     - +32.4 ps
     - signoff-13
   * - Worst endpoint of the block, ``func`` and ``shift`` (a write-data input of the state bank ``u_cache.u_bank_6``, an estimate)
     - +12.3 ps
     - signoff-13
   * - Worst port path on final-13, release 1.1, ``func`` and ``shift`` (``apb_pwdata[27]`` into ``u_regs.u_bridge.req_wdata[27]``)
     - +22.3 ps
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
At the worst port of final-14 that leaves at least +16.9 ps, and at ``presetn`` in ``shift``
+22.0 ps, so your paths to and from the block's ports may be that much faster than the 0 ps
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
Sign-off's crossing check passed all 8 of its items on final-14 (signoff-13). It checks the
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
     - 1.60% (11.2 mV at the 0.70 V of the analysis), estimate (1.50% in release 1.1, signoff-11)
     - signoff-13
   * - Worst static drop on VSS
     - 1.77% (12.4 mV), estimate (1.76% in release 1.1, signoff-11)
     - signoff-13
   * - Total power in the drop analysis
     - 151 mW, estimate
     - signoff-13
   * - Power on the workload run
     - 151.4 mW, 121.1 mW of it in the memories, estimate (151.0 mW in release 1.1, signoff-11, and 163.9 mW in release 1.0, signoff-10)
     - signoff-13
   * - Memory power for the drop analysis in the specification
     - 66.6 mW for the 19 macros, 32 mW of it in the bank row at the top of the left column
     - the specification's figures

Layout final-14 keeps the grid of final-8, and sign-off's grid check found every shape of VDD and
of VSS connected on it (signoff-13).
The drop check of signoff-13 passed on both rails, with each net fed at its 36 M9 pin shapes as ideal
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
     - Flops in each chain (final-14)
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
order, so a shift path crosses from one gated branch to another only between groups, 2,065 times
in all. The project's shift simulation passed through all 16 chains of final-14 in the run of
signoff-13.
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
- the memories' share of the workload power (121.1 mW of 151.4 mW in signoff-13)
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
