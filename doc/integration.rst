========================
Lampwork-BGS integration
========================

Lampwork-BGS is one flat hard block, ``bgs_top``, placed in the L-shaped area next to the ISP statistics block.
It needs a 1.0 GHz core clock, a 100 MHz APB clock, one AXI4 port on the NoC router, the ISP luma stream, and a level-0 writer that follows the handover below.
The ports and registers are specified in the interface specification.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - port
     - SDC name
     - requirement
   * - ``clk``
     - ``core_clk``
     - 1.0 GHz in ``func``, 100 MHz in ``shift``. The ISP stream and the AXI port are on this clock.
   * - ``pclk``
     - ``apb_clk``
     - 100 MHz, asynchronous to ``clk``. The APB port and ``irq`` are on this clock.

Port delays are counted from the mean clock arrival at the block's port registers: 400 ps on ``isp_``, 550 ps on ``m_axi_``, and 4 ns on ``apb_`` and ``irq``.
In ``shift`` every port has 4 ns in and out.
Treat the two clocks as asynchronous at the SoC level as well.

Resets
======

``rst_n`` and ``presetn`` are active low and can be asserted and released asynchronously.

- ``rst_n`` must stay low for at least 40 ``clk`` cycles and at least 4 ``pclk`` periods, with both clocks running.
- ``presetn`` must stay low for at least 4 ``pclk`` periods, with both clocks running.
- ``rst_n`` is also the reset of the AXI port. You must reset the NoC router's port to the block whenever ``rst_n`` is asserted, as AXI requires, because the block drops its valids and readies during the reset and drains no traffic.
  To stop the engine without resetting the NoC, software uses the abort command.
- ``irq`` comes from a synchronizer without reset, so it is unknown at power-up until ``rst_n`` has been low for 3 ``pclk`` cycles.
- The block can be reset in either domain alone. The interface specification gives what each reset does.

Level-0 writer
==============

The engine does not write level 0.
Another master (the ISP's DMA) writes level 0 of frame f, raster, 16 bits a pixel with the luma in the low 10 bits, row pitch 2 W0 bytes, into ``l0_base[f mod 2]``.
Its contract with the engine is:

- Start writing buffer f mod 2 only after frame f-2 is released, by its ``frame_done``, its drop, an ``abort_done``, or because it was discarded while ``CTRL.enable`` was 0.
  Both buffers are released after a core reset.
- Skip frame f only when the engine has dropped it (``DROP_NUM[15:0]`` = f) or discarded it. Otherwise wait for the release of frame f-2 and write the buffer, because a frame that the engine took always finds frame f-2 released at its first beat.
- If a frame that the engine took gets no handover, its fine pass waits until software aborts.
- Complete every write of the buffer, with its B response, before software writes f to ``L0_DONE``.
- Do not touch the buffer again until the frame is released.

The engine holds the fine pass of frame f until the handover, so a late handover costs throughput but not data.
Both level-0 buffers, and every other luma buffer, must be 256-byte aligned.

NoC
===

The block is an AXI4 master with 128-bit data, a 40-bit address and a 4-bit ID (IDs 0 to 2 are used).
It drives no AxLOCK, AxQOS, AxREGION or user signals, so tie them to 0 on the NoC side.
It needs from the NoC:

- AXI4 behaviour, including per-ID order of R and B. R beats of different IDs may be interleaved.
- A reset together with ``rst_n``.
- A response to every request, with no timeout on the block's side.
- For 8K60 with a quarter of the tiles active: 13.7 M read cycles and 11.8 M write beats in each 16.67 M-cycle frame, which is 82% of one R beat a cycle and 71% of one W beat a cycle.
- At least 16 outstanding reads of ID 0, and a 16-beat read returned within about 176 cycles, so that the cache's miss table covers the latency.

Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - pins
     - side
   * - ``isp_``
     - the inner edges of the notch, in practice the horizontal edge, at least 15 um from the inside corner
   * - ``m_axi_``
     - bottom edge
   * - ``apb_``, ``irq``, ``scan_``, ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - left edge

Signals are on M1 to M7.
M8 and M9 carry power only, so you cannot route SoC signals over the block on them.
Where a stage takes the block as its bounding box, the notch carries placement and routing blockages on M1 to M9 and the LEF describes the L with an OVERLAP obstruction, so the notch is free for the ISP statistics block.

Power
=====

The supply pins are the block's M9 straps, VDD and VSS.
Connect the SoC's M9 grid to them along their length.
The block holds its static IR drop within 3% of the supply on each rail, measured from its M9 pins.
The SoC grid's own drop to those pins adds to it, so the SoC budget must leave room for both.
The 19 SRAM macros draw 66.6 mW for IR analysis, 32 mW of it in the bank row in the upper part of the left column.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - port
     - use
   * - ``scan_en``
     - shift enable, also SE of every clock gate. Tie to 0 in functional mode.
   * - ``scan_mode``
     - 1 during test, so that the resets act directly from their pins. Tie to 0 in functional mode.
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - chains 0 to 14, shifted by ``clk``
   * - ``scan_in[15]``, ``scan_out[15]``
     - chain 15, shifted by ``pclk``

Shift runs at 100 MHz on both clocks, with ``scan_en`` and ``scan_mode`` at 1.
The chains are full scan of SDFH flops, stitched during placement.

Hand-off views
--------------

``make handoff`` builds the views of the routed block from the final database into
``build/handoff``: the merged GDS (``bgs_top.gds``), the abstract (``bgs_top.lef``), the netlist
with and without supply pins, the SDC of both modes as applied, with the port budgets as numbers
and nothing sourced, the SPEF of the slow and the fast corner and a Liberty timing model for each
corner. Every text view begins with a line that names the script that wrote it, and
``manifest.txt`` lists each file with its size, checksum and writer. ``runs/views.rst`` says how
each view is checked. The flow's own hand-off (technology set-up, cell lists, correlation report
and margin table) is in ``build/handoff/flow``. Note these points when you use the views:

- The timing models keep the block's 5% derates and the 10% on the memories, so do not derate the
  block's arcs again.
- The timing models leave out the ``set_max_delay`` bounds of the clock crossings, which name
  ``-to``; time the crossings in the block.
- The written SDC names the memories' timing libraries under a name of each corner
  (``fakeram_256x128_slow``, ``fakeram_256x128_fast`` and so on), which the technology set-up
  generates.
- The abstract's size is the bounding box of the L. Its obstructions follow the L, and the notch is
  free for the ISP statistics block.
- The fakeram macros have no layout in the kit, so the GDS holds each as an empty structure under
  its name.
