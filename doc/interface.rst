==========================
Lampwork-BGS interface
==========================

Lampwork-BGS takes ISP luma on an AXI4-Stream slave port, reads and writes DRAM through a 128-bit AXI4 master port, and is programmed through an APB slave port with one level interrupt.
The core side (stream, AXI and the engine) runs on ``clk`` and the APB side on ``pclk``, which is asynchronous to it.
This document gives everything that you can see at these ports and registers.
The function behind them (pyramid, mixture arithmetic, bitmaps, masks and DRAM layout) is defined in the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - name
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, also the AXI port's reset
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``isp_tvalid``
     - in
     - 1
     - ``clk``
     - stream beat valid
   * - ``isp_tready``
     - out
     - 1
     - ``clk``
     - stream beat taken when high with ``isp_tvalid``
   * - ``isp_tdata``
     - in
     - 64
     - ``clk``
     - four pixels, pixel x + j in bits [16 j + 9 : 16 j], bits [16 j + 15 : 16 j + 10] ignored
   * - ``isp_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a line
   * - ``isp_tuser``
     - in
     - 1
     - ``clk``
     - first beat of a frame
   * - ``m_axi_awid``
     - out
     - 4
     - ``clk``
     - write ID, 0 to 2 (see `AXI master`_)
   * - ``m_axi_awaddr``
     - out
     - 40
     - ``clk``
     - write address, 16-byte aligned
   * - ``m_axi_awlen``
     - out
     - 8
     - ``clk``
     - beats minus one, 0 to 15
   * - ``m_axi_awsize``
     - out
     - 3
     - ``clk``
     - always 3'b100 (16 bytes)
   * - ``m_axi_awburst``
     - out
     - 2
     - ``clk``
     - always 2'b01 (INCR)
   * - ``m_axi_awcache``
     - out
     - 4
     - ``clk``
     - always 4'b0011 (normal, non-cacheable, bufferable)
   * - ``m_axi_awprot``
     - out
     - 3
     - ``clk``
     - always 3'b000
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``clk``
     - write address valid
   * - ``m_axi_awready``
     - in
     - 1
     - ``clk``
     - write address ready
   * - ``m_axi_wdata``
     - out
     - 128
     - ``clk``
     - write data
   * - ``m_axi_wstrb``
     - out
     - 16
     - ``clk``
     - always all ones
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk``
     - last beat of a burst
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``clk``
     - write data valid
   * - ``m_axi_wready``
     - in
     - 1
     - ``clk``
     - write data ready
   * - ``m_axi_bid``
     - in
     - 4
     - ``clk``
     - write response ID
   * - ``m_axi_bresp``
     - in
     - 2
     - ``clk``
     - write response, anything but OKAY sets ``axi_error``
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``clk``
     - write response valid
   * - ``m_axi_bready``
     - out
     - 1
     - ``clk``
     - write response ready
   * - ``m_axi_arid``
     - out
     - 4
     - ``clk``
     - read ID, 0 to 2
   * - ``m_axi_araddr``
     - out
     - 40
     - ``clk``
     - read address, 16-byte aligned
   * - ``m_axi_arlen``
     - out
     - 8
     - ``clk``
     - beats minus one, 1, 3 or 15
   * - ``m_axi_arsize``
     - out
     - 3
     - ``clk``
     - always 3'b100
   * - ``m_axi_arburst``
     - out
     - 2
     - ``clk``
     - always 2'b01 (INCR)
   * - ``m_axi_arcache``
     - out
     - 4
     - ``clk``
     - always 4'b0011
   * - ``m_axi_arprot``
     - out
     - 3
     - ``clk``
     - always 3'b000
   * - ``m_axi_arvalid``
     - out
     - 1
     - ``clk``
     - read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - ``clk``
     - read address ready
   * - ``m_axi_rid``
     - in
     - 4
     - ``clk``
     - read data ID
   * - ``m_axi_rdata``
     - in
     - 128
     - ``clk``
     - read data
   * - ``m_axi_rresp``
     - in
     - 2
     - ``clk``
     - read response, anything but OKAY sets ``axi_error``
   * - ``m_axi_rlast``
     - in
     - 1
     - ``clk``
     - last beat of a burst
   * - ``m_axi_rvalid``
     - in
     - 1
     - ``clk``
     - read data valid
   * - ``m_axi_rready``
     - out
     - 1
     - ``clk``
     - read data ready
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB enable, high from the second cycle of an access
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, valid in the cycle with ``apb_pready`` high of a read
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - error, high only while the core is in reset (with ``apb_pready``)
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, also SE of every clock gate, 0 in ``func``
   * - ``scan_mode``
     - in
     - 1
     - both
     - scan mode, bypasses the reset synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - both
     - chain inputs, [14:0] on ``clk`` and [15] on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - both
     - chain outputs, [14:0] on ``clk`` and [15] on ``pclk``, 0 in the RTL before stitching

The block has no AxLOCK, AxQOS, AxREGION or user signals.
The NoC side takes them as 0.


ISP stream
==========

The stream is an AXI4-Stream slave of 64 bits with no TKEEP or TSTRB, on ``clk``.
A frame is H0 lines of W0 / 4 beats, with W0 and H0 taken from ``FRAME_SIZE`` (see `Registers`_).
``isp_tuser`` is high on the first beat of a frame and ``isp_tlast`` on the last beat of each line.
Beat j of a line carries the pixels 4 j to 4 j + 3, pixel 4 j + i in the low 10 bits of lane i.

``isp_tready`` is low while the core is in reset.
Otherwise it is low only while a pyramid write-out FIFO is full, which does not happen while the NoC meets the write budget of the specification.
The stream of a dropped or discarded frame is taken at the same rate as any other.
After a core reset the block takes and discards beats until a beat with ``isp_tuser``.

You must send frames of exactly the size in ``FRAME_SIZE``.
The block's behaviour on a frame of another size is not specified.


AXI master
==========

The AXI4 master has 128-bit data, a 40-bit address and a 4-bit ID.
Every transfer is a full-width INCR burst of 1 to 16 beats, 16-byte aligned, with every WSTRB bit set.
The block issues no narrow, unaligned, FIXED, WRAP or exclusive transfer.
Every port signal is driven from or captured in a register.

Clients and IDs
---------------

Each client has one ID, so the responses of each client return in its request order.

.. list-table::
   :header-rows: 1
   :widths: 18 10 6 12 14 40

   * - client
     - channel
     - ID
     - beats
     - address
     - traffic
   * - cache fill
     - AR
     - 0
     - 16
     - 256-aligned
     - one model line (``model_base`` + 256 n), on a miss or a prefetch
   * - sequencer luma
     - AR
     - 1
     - 2
     - 32-aligned
     - the 16 level-2 or level-1 pixels of one model line
   * - tile scheduler
     - AR
     - 2
     - 4
     - 64-aligned
     - one 32-pixel row of an active level-0 tile
   * - cache write-back
     - AW, W
     - 0
     - 16
     - 256-aligned
     - one dirty model line
   * - pyramid builder
     - AW, W
     - 1
     - 16
     - 256-aligned
     - 256 consecutive bytes of level 1 or level 2
   * - mask writer
     - AW, W
     - 2
     - 1 to 4
     - 16-aligned
     - masks and refine bitmap, split as `Mask bursts`_ gives

The alignments hold when every luma base is 256-byte aligned, which software must ensure (the LO registers only force 16-byte alignment).
No burst then crosses a 4 KB boundary.
The cache can have up to one fill outstanding for each miss-table entry (16).

Mask bursts
-----------

The mask writer writes three kinds of run, each a range of consecutive 16-byte beats written in address order.
The offsets are counted from ``mask_base[s]`` as the specification gives them (Masks):

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - run
     - offsets
     - beats a burst
   * - level-2 and level-1 masks, one run
     - 0 to 40 T
     - 4
   * - level 0 of active tile t, one run a tile
     - 40 T + 128 t to 40 T + 128 t + 128
     - 2
   * - refine bitmap, one run
     - 168 T to 168 T + 16 ceil(T / 128)
     - 4

Every run starts with a new burst, and each next burst starts where the one before it ended.
A burst has the beats of the table, and fewer only where a 256-byte boundary of the address or the end of the run comes first.
For example, with ``mask_base[s]`` = 0xC0_0000_0FE0 and T = 32, the first run is written as bursts of 2, 4, 4, 4, 4, 4, 4 and so on, because the first burst ends at the boundary at 0xC0_0000_1000.
The order of bursts of different runs is free.

Tile-row reads
--------------

The tile scheduler reads an active tile as 32 row reads of 4 beats (ID 2), each one row pitch (2 W0 bytes) after the one before.
It requests the rows of one tile at least 8 cycles apart, the time in which the tile buffers take a row's four beats (see `Ordering`_).
At the port, the next row read of a tile comes at least 8 cycles after the one before whenever ``m_axi_arvalid`` has not been held without ``m_axi_arready`` from 4 cycles before the earlier read on.
A read address held by the slave can let the request behind it close up in the AR register slice.
The first row of a tile can follow the last row of the tile before it in any cycle.

Ordering
--------

- The block sends the W beats of its bursts in the order of their AW requests, one burst after the other.
- R beats of one ID are expected in request order, and B responses of one ID likewise, as AXI4 requires.
- R beats of different IDs may be interleaved, beat by beat.
  The block routes each beat by RID.
- The block does not rely on any order between different IDs, or between reads and writes.
  It waits for B responses where it needs an order.
  Luma is read only after the frame's pyramid writes have their B responses, a fill of a line waits for the B response of that line's write-back, and ``frame_done`` waits for the B responses of every mask and refine-bitmap write.
- ``m_axi_rready`` and ``m_axi_bready`` can be low in any cycle.
  A tile beat holds R for two cycles, because the tile buffers take a 128-bit beat in two 64-bit writes, so R beats queued behind it wait.

What the block requires of the slave
------------------------------------

- It follows AXI4, including per-ID order of R and B and the handshake rules, and it accepts W data before, with or after its address.
- It is reset together with ``rst_n`` (see `Resets`_).
- It answers every request. The block neither times out nor retries.
- For full throughput it accepts at least 16 outstanding reads of ID 0 and returns a 16-beat read within about 176 cycles at one beat a cycle.

An error response (RRESP or BRESP other than OKAY) sets ``IRQ_STATUS.axi_error``.
The bit is set when the erroneous beat or response is taken in by its client, which for a read beat queued behind another burst can be long after its handshake, and before the ``frame_done`` of a frame whose data it carried.
The transfer counts as complete and its read data is used as returned.
The block does not stop, so you decide from the interrupt whether to abort.


APB
===

The APB slave follows AMBA APB with PREADY and PSLVERR, without PPROT or PSTRB, and is clocked by ``pclk``.
Each access crosses to the core.
The bridge holds the address and write data, raises a request, and completes the access when the core's acknowledge returns.

Timing
------

- Every access has wait states. While the core runs, ``apb_pready`` rises after 2 or 3 wait states, after up to 4 when one idle cycle separates the access from the previous one, and after up to 5 when it directly follows the previous one, because the bridge waits for the previous acknowledge to fall.
- ``apb_pready`` is high for exactly one cycle, the last cycle of the access, and low in every other cycle.
- ``apb_prdata`` is valid only in that cycle of a read. In every other cycle its value is free.
- ``apb_pslverr`` is 0 in every access completed while the core runs, including accesses to unmapped addresses.
- While the bridge sees the core in reset, every access completes in its first access cycle (no wait state) with ``apb_pslverr`` = 1 and has no effect.
  The bridge sees the core reset 2 to 3 ``pclk`` cycles after the core enters reset and sees its release 2 to 3 ``pclk`` cycles after the core leaves it.
- While the APB side is in reset, ``apb_pready`` and ``apb_pslverr`` are 0 and no access completes.
  An access that is still open when the APB side leaves reset completes normally, at most 6 ``pclk`` cycles after the block sees the release, because APB holds its address and data for the whole access.

An access that meets a core reset ends either with ``apb_pslverr`` = 1 and no effect, or with ``apb_pslverr`` = 0 and correct read data when the core executed it before the reset.
Which of the two happens is free.
The core's read-data register has no reset and is loaded only when the core accepts a request, so a core reset never turns a read into zero data without an error.


Registers
=========

The registers have 12-bit byte addresses, 32-bit data and word alignment.
They are core registers, so ``rst_n`` resets them and ``presetn`` does not.
Unmapped addresses read 0 and ignore writes.
Bits not listed read 0 and ignore writes, and writes to read-only registers are ignored.

The access types are RO (read only), RW (read and write), W1C (write 1 to clear) and W1P (write 1 to pulse, the bit reads 0).

.. list-table::
   :header-rows: 1
   :widths: 9 16 12 63

   * - address
     - name
     - reset
     - contents
   * - 0x000
     - ``ID``
     - 0x42475301
     - RO identification
   * - 0x004
     - ``CTRL``
     - 0x00000000
     - see `CTRL`_
   * - 0x008
     - ``STATUS``
     - 0x00000000
     - RO, see `STATUS`_
   * - 0x00C
     - ``IRQ_STATUS``
     - 0x00000000
     - W1C, see `Interrupt`_
   * - 0x010
     - ``IRQ_ENABLE``
     - 0x00000000
     - RW, bits [5:0] as ``IRQ_STATUS``
   * - 0x014
     - ``FRAME_SIZE``
     - 0x000087F0
     - RW, [7:0] ``tiles_x`` (even, 2 to 240, reset 240), [15:8] ``tiles_y`` (1 to 135, reset 135)
   * - 0x018
     - ``GMM_CTRL``
     - 0x00B33645
     - RW, [3:0] ``alpha_shift`` (1 to 15, reset 5), [11:4] ``match_thresh`` (reset 100), [23:12] ``bg_thresh`` (reset 2867)
   * - 0x01C
     - ``GMM_INIT``
     - 0x00CD0E10
     - RW, [15:0] ``var_init`` (reset 0x0E10), [27:16] ``weight_init`` (reset 205)
   * - 0x020
     - ``GMM_VMIN``
     - 0x00000040
     - RW, [15:0] ``var_min``
   * - 0x024
     - ``FRAME_NUM``
     - 0x00000000
     - RO, [15:0] number of the last frame started, [31:16] number of the last frame done
   * - 0x028
     - ``DROP_NUM``
     - 0x00000000
     - RO, [15:0] number of the last frame dropped by overrun, [31:16] count of dropped frames, wrapping at 2^16
   * - 0x02C
     - ``L0_DONE``
     - 0x00000000
     - RW, [15:0] frame number whose level-0 buffer is complete. A write is a handover event (see `Level-0 handover`_), and a read returns the last value written.
   * - 0x040, 0x044
     - ``MODEL_BASE_LO``, ``_HI``
     - 0
     - RW, model base address bits [31:0] in LO with [7:0] reading 0, bits [39:32] in HI[7:0]
   * - 0x048, 0x04C
     - ``L1_BASE0_LO``, ``_HI``
     - 0
     - RW, level-1 luma of slot 0, LO[3:0] read 0, HI[7:0] bits [39:32]
   * - 0x050, 0x054
     - ``L1_BASE1_LO``, ``_HI``
     - 0
     - RW, level-1 luma of slot 1, as above
   * - 0x058, 0x05C
     - ``L2_BASE0_LO``, ``_HI``
     - 0
     - RW, level-2 luma of slot 0, as above
   * - 0x060, 0x064
     - ``L2_BASE1_LO``, ``_HI``
     - 0
     - RW, level-2 luma of slot 1, as above
   * - 0x068, 0x06C
     - ``L0_BASE0_LO``, ``_HI``
     - 0
     - RW, level-0 luma of slot 0, as above
   * - 0x070, 0x074
     - ``L0_BASE1_LO``, ``_HI``
     - 0
     - RW, level-0 luma of slot 1, as above
   * - 0x078, 0x07C
     - ``MASK_BASE0_LO``, ``_HI``
     - 0
     - RW, masks of slot 0, as above
   * - 0x080, 0x084
     - ``MASK_BASE1_LO``, ``_HI``
     - 0
     - RW, masks of slot 1, as above

The luma bases must be 256-byte aligned although their LO registers only force bits [3:0] to 0.
Values outside the stated ranges are not supported.

You change ``FRAME_SIZE``, ``MODEL_BASE`` and the base registers only while the engine is idle (``CTRL.enable`` = 0 and ``STATUS`` bits [6:0] all 0), and ``FRAME_SIZE`` and ``MODEL_BASE`` only after a flush.
The GMM parameters are read by the lanes continuously, so a change during a pass reaches some pixels of the pass and not others, in an order that is free.
Change them only while ``STATUS.busy`` is 0.

CTRL
----

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - bit
     - field
     - access
     - function
   * - 0
     - ``enable``
     - RW
     - 1 lets a frame that starts take its slot. It is sampled at the first beat of each frame. Cleared by an abort and held at 0 until ``abort_done``.
   * - 1
     - ``abort``
     - W1P
     - starts an abort (see `Abort`_)
   * - 2
     - ``flush``
     - W1P
     - starts a flush (see `Flush`_)

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - bits
     - field
     - meaning
   * - 0
     - ``busy``
     - a frame is in a pass
   * - 2:1
     - ``pass``
     - 0 idle, 1 coarse pass, 2 dilation and the wait for the level-0 handover, 3 fine pass and mask completion
   * - 3
     - ``flush_active``
     - a flush runs
   * - 4
     - ``abort_active``
     - an abort runs
   * - 6:5
     - ``slot_busy``
     - bit s is 1 when slot s is not FREE
   * - 8:7
     - ``l0_ready``
     - bit s is 1 when the frame in slot s has had its level-0 handover
   * - 9
     - ``pinned``
     - at least one cache line is pinned


Interrupt
=========

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - bit
     - event
     - set when
   * - 0
     - ``frame_done``
     - a frame completes, after the B response of its last mask or refine-bitmap write. ``FRAME_NUM[31:16]`` holds its number from the same cycle.
   * - 1
     - ``overrun``
     - a frame is dropped because its slot is busy. ``DROP_NUM`` is updated in the same cycle.
   * - 2
     - ``flush_done``
     - a flush has written back every dirty line, had the last B response and cleared every valid bit
   * - 3
     - ``flush_refused``
     - a flush was requested while a frame was in a pass or committed, a line was pinned, or an abort ran or was requested in the same write
   * - 4
     - ``abort_done``
     - an abort is complete and the engine is idle
   * - 5
     - ``axi_error``
     - an R or B response other than OKAY

``IRQ_STATUS`` and ``IRQ_ENABLE`` live in the core.
The core registers the OR of ``IRQ_STATUS & IRQ_ENABLE`` and that level crosses to ``pclk`` through a two-flop synchronizer, which drives ``irq``.
``irq`` therefore follows a change in the core within 3 ``pclk`` cycles, and it is low once the write that clears the last enabled bit has completed and one more ``pclk`` cycle has passed.
The synchronizer has no reset.
A core reset clears ``irq`` within 3 ``pclk`` cycles of ``rst_n`` falling, and an APB reset alone leaves it following the core.


Resets
======

``rst_n`` and ``presetn`` are active low and asynchronous at the pins, and each is synchronized in its own domain.
The block sees assertion and release two clock edges after the pin.
In scan mode (``scan_mode`` = 1) each reset acts directly from its pin.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 40 ``clk`` cycles and 4 ``pclk`` periods
     - Every core register returns to reset, including the registers, ``IRQ_STATUS``, the frame counters, the slots and the cache state, whose dirty lines are lost. ``isp_tready``, every AXI valid and every AXI ready are low from the third ``clk`` edge after ``rst_n`` falls until the block sees the release, and from the first edge in scan mode. APB accesses complete with PSLVERR. ``irq`` falls. Afterwards the frame counter starts at 0 and the stream is discarded until a beat with ``isp_tuser``.
   * - ``presetn``
     - 4 ``pclk`` periods
     - The APB bridge returns to reset and ``apb_pready`` is low. A request in flight is withdrawn and the core drops its acknowledge. The core's state, registers and ``IRQ_STATUS`` are kept, and an access that the core had already executed keeps its effect.

No port accepts a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - port
     - in reset
     - first cycle after reset
   * - ISP stream
     - ``isp_tready`` low during a core reset
     - ``isp_tready`` can be high, and a beat is taken (discarded if it precedes the first ``isp_tuser``)
   * - AXI
     - every valid and ready low during a core reset
     - the block may issue requests from the first cycle. The slave has been reset with it.
   * - APB
     - PSLVERR with no effect during a core reset, ``apb_pready`` low during an APB reset
     - after a core reset, accesses complete with PSLVERR for 2 to 3 more ``pclk`` cycles and normally after that. After an APB reset, an open access completes normally.

The AXI4 protocol requires the NoC router's port to be reset whenever ``rst_n`` is asserted.
The block drains no traffic inside the reset, because a reset must not depend on the interconnect answering.
To stop the engine while the SoC runs, use an abort instead.


Commands and frame control
==========================

Frames and slots
----------------

Every frame that starts (a beat with ``isp_tuser``) gets the next 16-bit number f, from 0 after a core reset, and slot f mod 2.
``FRAME_NUM[15:0]`` shows it, including frames that are then dropped or discarded.

- If ``CTRL.enable`` is 0 at the frame's first beat, the frame is discarded with no status.
- Otherwise, if slot f mod 2 is busy, the frame is dropped, ``DROP_NUM`` is updated and ``overrun`` is set.
- Otherwise the frame takes its slot and is processed.

The masks of frame f are complete in ``mask_base[f mod 2]`` when ``frame_done`` is set with ``FRAME_NUM[31:16]`` = f.
You must read them before frame f + 2 can overwrite them.

Level-0 handover
----------------

Level 0 of frame f is written into ``l0_base[f mod 2]`` by another master:

1. The writer may start to write the buffer only when frame f-2 is released by its ``frame_done``, by its drop, by the ``abort_done`` of an abort, or because it was discarded, and every earlier frame whose level 0 is in the buffer is released. Both buffers are released after a core reset.
2. When every write has its B response, software writes f to ``L0_DONE``.
3. The write is taken if frame f holds its slot at that moment, and ``STATUS.l0_ready[f mod 2]`` is set. Otherwise it is ignored with no status.
4. The fine pass of frame f starts only after its handover. Until then ``STATUS.pass`` reads 2, and only an abort ends the wait.
   The writer skips a frame only when the engine has dropped or discarded it.
5. ``l0_ready`` clears when the frame is done or abandoned, which releases the buffer.

Flush
-----

Writing 1 to ``CTRL.flush`` writes every dirty cache line back to DRAM and then empties the cache.

- It is accepted only while ``STATUS.busy`` is 0, no frame is committed for an early start (see the specification, Frame flow), no line is pinned and no abort runs. Otherwise ``flush_refused`` is set and nothing else changes, except that a flush while ``flush_active`` is 1 is ignored.
- While it runs, ``STATUS.flush_active`` is 1 and no pass starts. A frame that becomes READY waits.
- ``flush_done`` is set after the last B response, when every valid bit is clear.

You must flush before you change the models in DRAM, ``MODEL_BASE`` or ``FRAME_SIZE``, and before you read models from DRAM.

Abort
-----

Writing 1 to ``CTRL.abort`` stops the engine without a reset:

- ``CTRL.enable`` is cleared and held at 0, and ``STATUS.abort_active`` is 1.
- No new line, prefetch or frame is started. Lanes finish the lines they own and release their pins, every allocated miss completes its write-back and fill, the pyramid drops the rest of the frame it builds after its open bursts, every open W burst is completed and every outstanding R and B is taken.
- Every frame in a slot is abandoned without ``frame_done``, its slot is freed and its level-0 buffer released.
- ``abort_done`` is set and the engine is idle. Every updated model line is in the cache or in DRAM, and no AXI transfer is open.

Overrun
-------

A frame is dropped when its slot is still busy at its first beat.
Its stream is taken, nothing is written, ``DROP_NUM[15:0]`` takes its number, ``DROP_NUM[31:16]`` counts it, and ``overrun`` is set.
The models are untouched by a dropped frame.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - two APB writes of 1 to ``CTRL.abort``
     - APB accesses are executed one at a time. A second abort while ``abort_active`` is 1 is ignored, so one ``abort_done`` follows. An abort while idle sets ``abort_done`` within a few cycles.
   * - two APB writes of 1 to ``CTRL.flush``
     - a second flush while ``flush_active`` is 1 is ignored, so one ``flush_done`` follows
   * - ``abort`` and ``flush`` in one write
     - the abort starts and the flush is refused, or ignored while ``flush_active`` is 1
   * - flush while a frame is in a pass, a line is pinned or an abort runs
     - refused with ``flush_refused``
   * - flush in the cycle in which a pass ends
     - The order is free. The flush is accepted or refused, and ``flush_done`` or ``flush_refused`` says which
   * - abort during a flush
     - the flush completes, then the abort. ``flush_done`` comes before ``abort_done``.
   * - abort in the cycle in which a frame completes
     - The order is free. The frame reports ``frame_done`` with ``FRAME_NUM[31:16]``, or it is abandoned without them. ``abort_done`` follows in both cases.
   * - ``L0_DONE`` for a frame not in a slot
     - ignored, no status
   * - ``L0_DONE`` twice for one frame
     - the second write has no further effect
   * - ``L0_DONE`` while the frame is still being built
     - taken, the fine pass starts when the frame reaches it
   * - frame start while both slots are busy
     - dropped with ``overrun``, because its own slot f mod 2 is busy. Only the frame's own slot matters.
   * - frame start in the cycle in which its slot becomes FREE
     - The order is free. The frame is taken or dropped, and ``DROP_NUM`` and ``overrun`` report a drop
   * - frame start while ``CTRL.enable`` is 0 and its slot is busy
     - discarded with no status (``enable`` is checked first)
   * - ``frame_done`` and ``overrun`` in one cycle
     - both bits are set
   * - W1C write to ``IRQ_STATUS`` in the cycle in which an event sets the same bit
     - the bit stays set
   * - write to ``CTRL.enable`` during a pass
     - the pass continues. The new value applies to frames that start afterwards, and a frame being built keeps building. A frame that took its slot is processed and reports ``frame_done`` whatever ``enable`` is afterwards.
   * - write of 1 to ``CTRL.enable`` while an abort runs
     - ignored, ``enable`` stays 0
   * - ``enable`` and ``abort`` set in one write
     - the abort starts and ``enable`` is 0
   * - APB access when the core reset asserts
     - The order is free. The access ends with PSLVERR and no effect, or normally if the core had executed it.
   * - APB access when ``presetn`` asserts
     - the access is lost. Whether a write took effect in the core is free.
   * - R beats of different IDs interleaved
     - accepted
   * - two lanes mark tiles of one bitmap word in consecutive cycles
     - both marks are kept
   * - a lane's lookup and a fill of the same line
     - the lane waits for the fill's last beat. The line is allocated once.
   * - a fill of a line whose write-back has no B response yet
     - the fill waits for the B response
