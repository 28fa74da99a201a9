==========================
Lampwork-BGS specification
==========================

Lampwork-BGS finds moving objects in an 8K (7680 x 4320) luma stream at 60 frames a second.
It builds a three-level pyramid from the stream, keeps a mixture of three Gaussians for every pixel of the two coarse levels, and classifies full-resolution pixels only in tiles where the coarse levels saw foreground.
The block is one flat level, ``bgs_top``, on ASAP7 at a 1.0 GHz core clock, with about 90,000 cell instances and 19 single-port SRAM macros.
The requirements estimated 48,000 cell instances, and `Planned size`_ gives the corrected figure.

The ports, registers and interface rules that you verify against are given in the interface specification, and the SoC-facing rules in the integration notes.

Function
========

Level 0 is the input frame.
Level 1 and level 2 are the frame reduced by 2 and by 4 in each direction.
A tile is 32 x 32 level-0 pixels, which is 16 x 16 level-1 and 8 x 8 level-2 pixels.

You program the frame size in tiles, ``tiles_x`` (even, 2 to 240) and ``tiles_y`` (1 to 135).
The other sizes follow from them:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - quantity
     - formula
     - 8K (240 x 135 tiles)
   * - level-0 width and height
     - W0 = 32 tiles_x, H0 = 32 tiles_y
     - 7680 x 4320
   * - level-1 width and height
     - W1 = W0 / 2, H1 = H0 / 2
     - 3840 x 2160
   * - level-2 width and height
     - W2 = W0 / 4, H2 = H0 / 4
     - 1920 x 1080
   * - tiles
     - T = tiles_x tiles_y
     - 32,400
   * - level-2 model lines
     - N2 = 4 T
     - 129,600
   * - level-1 model lines
     - 16 T
     - 518,400

``tiles_x`` must be even so that W2 is a multiple of 16 and a level-2 model line never wraps a row.
It also makes T even, which keeps every mask region 16-byte aligned (see `Masks`_).

A pixel is classified against its mixture as read, and the mixture is then updated with the same pixel.
The foreground results form a one-bit mask for level 2, for level 1, and for the level-0 pixels of active tiles.


Frame flow
==========

Normal operation runs two frames at once, because the pyramid of frame f+1 is built while frame f goes through its passes.
Each frame uses one of two DRAM frame slots, slot s = f mod 2, where f is the 16-bit frame number that the pyramid builder counts from 0 after reset.

1. The pyramid builder takes the stream, averages it 2 x 2 twice and writes level 1 and level 2 of frame f into slot s.
   The frame is ready when every one of these writes has its B response.
   The builder reports each frame that it takes to the sequencer once, as ready or, if the frame is cancelled, as cancelled.
2. The coarse pass classifies and updates every level-2 pixel in raster order.
   A foreground pixel marks its tile in the coarse tile bitmap.
3. The propagation unit dilates the coarse bitmap by one tile in every direction into the refine tile bitmap.
4. The sequencer waits for the level-0 handover of frame f (see `Level-0 handover`_).
5. The fine pass classifies and updates every level-1 pixel in tile order.
   In a tile whose refine bit is set, the lane also classifies the pixel's four level-0 children against the same mixture, as read before its update.
   The tile scheduler walks the refine bitmap ahead of the pass and loads each active tile's 32 x 32 level-0 pixels from DRAM into one of two refine tile buffers.
6. The mask writer stores the masks and the refine bitmap.
   When every mask and refine-bitmap write of the frame has its B response, the engine sets ``frame_done`` and records f as the last frame done.

Each slot steps through four states:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - meaning
   * - FREE
     - No frame holds the slot.
   * - BUILDING
     - The pyramid builder writes the frame's levels 1 and 2.
   * - READY
     - Every pyramid write of the frame has its B response.
   * - ACTIVE
     - The frame is in its passes. It returns to FREE at ``frame_done``, or when it is abandoned by an abort.

A frame that starts while ``CTRL.enable`` is 0 is discarded without any status and holds no slot.
A frame whose slot is not FREE when it starts is dropped. Its stream is taken, nothing is written, and the overrun status is raised (see `Overrun`_).
The sequencer starts the oldest READY frame when no frame is in a pass and no flush runs, whatever ``CTRL.enable`` is by then.
Luma of frame f is read only after its slot is READY, because AXI does not order reads after writes.

Level-0 handover
----------------

Level 0 is written to DRAM by another master (the ISP's own DMA), into the level-0 buffer ``l0_base[f mod 2]`` of frame f.
The engine reads it only during the fine pass, and it learns that the buffer is complete from software:

- The writer may start to write buffer f mod 2 only after frame f-2 is released and every earlier frame whose level 0 is in the buffer is released.
  Frame f-2 is released by its ``frame_done``, by its drop, by ``abort_done`` of an abort that abandoned it, or because it was discarded with ``CTRL.enable`` at 0.
  Frames 0 and 1 after a core reset find both buffers released.
- When every write of the buffer has its B response, software writes f to ``L0_DONE``.
- The sequencer starts the fine pass of frame f only after ``L0_DONE`` was written with f while frame f held its slot.
  A write that names a frame not in a slot is ignored.
- ``STATUS.l0_ready[s]`` shows the handover. It clears when the frame is done or abandoned, which releases the buffer.

The engine decides at the frame's first beat whether it takes frame f, and the writer learns that decision only later (from ``DROP_NUM`` and ``FRAME_NUM``).
If the engine takes frame f, frame f-2 was released before that first beat.
The writer therefore skips frame f only when the engine has dropped or discarded it, and otherwise waits for the release of frame f-2 and of every earlier frame whose level 0 is in the buffer, and then writes the buffer.
A write after a late release is harmless when the engine has dropped frame f, because its ``L0_DONE`` is then ignored.
If the engine took frame f and no handover comes, the fine pass of frame f waits, and only an abort ends the wait.

Read overlap
------------

The engine is bound by AXI reads, so the sequencer keeps the read channel busy across the boundaries of passes and frames.
The prefetches and luma reads of the fine pass do not depend on the refine bitmap, so they are issued while the coarse pass drains and the dilation runs.
Only the dispatch of fine lines, which carries the refine flag and the level-0 children, waits for the dilation and the level-0 handover.
Once every read of the current frame has been issued and the other slot is READY, the sequencer commits to that frame and issues its first coarse-pass reads while the current frame finishes.
The frame's dispatch still waits until its coarse pass starts, and lines are dispatched in order throughout.
A flush is refused while a frame is committed.
An abort clears the commitment.
The 48-line prefetch window is counted across the two frames.

Overrun
-------

The throughput budget holds up to a quarter of the tiles active (see `Throughput budget`_).
Above that a frame can take longer than a frame period, and above about 60% it always does.
The next frame that finds its slot still busy is dropped as described above.
``DROP_NUM`` records its number and the count of dropped frames, and ``IRQ_STATUS.overrun`` is set.
The models are never touched by a dropped frame, so the engine continues with the next frame whose slot is free.


Geometry and DRAM layout
========================

All addresses are 40-bit byte addresses.
The coarse levels, level 0 and the masks have one buffer for each frame slot s, and the models have one region.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - region
     - base
     - layout
   * - level-1 luma, slot s
     - ``l1_base[s]``
     - raster, 16 bits a pixel with the upper 6 bits zero, row pitch 2 W1 bytes, size 512 T bytes
   * - level-2 luma, slot s
     - ``l2_base[s]``
     - raster, 16 bits a pixel, row pitch 2 W2 bytes, size 128 T bytes
   * - level-0 luma, slot s
     - ``l0_base[s]``
     - raster, 16 bits a pixel with the luma in the low 10 bits and the upper 6 bits ignored, row pitch 2 W0 bytes, written by another master
   * - models
     - ``model_base``
     - model line n at ``model_base`` + 256 n, size 5,120 T bytes (158.2 MiB at 8K)
   * - masks, slot s
     - ``mask_base[s]``
     - see `Masks`_, size 168 T + 16 ceil(T / 128) bytes (5,447,264 bytes at 8K)

Every luma base must be 256-byte aligned.
The model base is 256-byte aligned by its register, and the mask bases 16-byte aligned.
The block splits no burst at a 4 KB boundary, and these alignments keep every burst inside one 256-byte block (see the interface specification, AXI master).

Model lines
-----------

A model line holds 16 mixtures of 128 bits, mixture i at byte 16 i, which is beat i of its 16-beat burst.

- Level-2 lines n = 0 to N2 - 1 hold the level-2 pixels 16 n to 16 n + 15 in raster order.
  A row of level 2 is W2 / 16 = tiles_x / 2 lines.
- Level-1 lines n = N2 + 16 t + r hold row r (0 to 15) of tile t = ty tiles_x + tx, that is the level-1 pixels (16 tx + i, 16 ty + r) for i = 0 to 15.
  One tile is 16 consecutive lines.

The cache set of line n is n[5:0] and its tag is n[26:6] (21 bits), so n must be below 2^27 (32 GiB of models above ``model_base``).
With this layout the lines that a pass touches together are consecutive and fall in different sets.
Because the line numbering depends on T, you must flush the cache before you change ``FRAME_SIZE`` (see `Flush`_).


Pyramid averaging
=================

The stream carries four pixels a beat.
A pixel is the low 10 bits of its 16-bit lane, and the upper 6 bits are ignored.
A level pixel is the rounded mean of its four children:

.. math::

   p_1(x, y) = \left( p_0(2x, 2y) + p_0(2x+1, 2y) + p_0(2x, 2y+1) + p_0(2x+1, 2y+1) + 2 \right) \gg 2

Level 2 is computed the same way from the rounded level-1 pixels.
The builder keeps the horizontal pair sums of the pending even row in the line buffers and adds the odd row's pair sums to them.
Level 1 and level 2 go to DRAM through two write-out FIFOs of 256 beats, each level as consecutive 16-beat bursts from its base.


Mixture format and GMM arithmetic
=================================

Mixture format
--------------

A mixture is 128 bits, m[127:0].
Gaussian k (k = 0, 1, 2) starts at bit b = 42 k:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - field
     - bits
     - format
     - meaning
   * - w_k
     - m[b+11:b]
     - Q0.12, unsigned
     - weight
   * - mu_k
     - m[b+25:b+12]
     - 10.4, unsigned
     - mean
   * - v_k
     - m[b+41:b+26]
     - 12.4, unsigned
     - variance
   * - valid
     - m[126]
     -
     - the mixture has been initialized
   * - fg
     - m[127]
     -
     - foreground result of the last update

The Gaussians are kept sorted by weight, largest first.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 15 30

   * - symbol
     - register field
     - format
     - reset value
     - note
   * - A
     - ``alpha_shift``
     - 4 bits, 1 to 15
     - 5
     - learning rate 2^-A
   * - T
     - ``match_thresh``
     - 8 bits, Q4.4
     - 100
     - 6.25, a match within 2.5 standard deviations
   * - B
     - ``bg_thresh``
     - 12 bits, Q0.12
     - 2867
     - 0.70 of the weight
   * - VI
     - ``var_init``
     - 16 bits, 12.4
     - 0x0E10
     - 225.0
   * - VM
     - ``var_min``
     - 16 bits, 12.4
     - 0x0040
     - 4.0
   * - WI
     - ``weight_init``
     - 12 bits, Q0.12
     - 205
     - 0.05

Classification
--------------

For a 10-bit pixel p and a mixture m, classify(p, m) gives the foreground bit fg:

1. If valid is 0, fg = 0.
2. Let pe = p << 4 (14 bits, 10.4).
   For each k, form d_k = pe - mu_k as a signed 15-bit value, d2_k = d_k * d_k (28 bits, 20.8) and thr_k = v_k * T (24 bits, 16.8).
   Gaussian k matches when w_k != 0 and d2_k < thr_k.
3. Let mi be the lowest k that matches, if any.
4. Let cum be the sum of w_j for j < mi (14 bits).
5. fg = 0 if mi exists and cum < B. Otherwise fg = 1.

Update
------

update(p, m) gives the new mixture m':

- If valid is 0, the mixture is initialized to G0 = {w 4095, mu pe, v VI} and G1 = G2 = {w 0, mu 0, v VI}, with valid' = 1 and fg' = 0.
- Otherwise take mi and fg from classify(p, m).

  - If mi exists, every weight moves, with w'_k = w_k + ((4095 - w_k) >> A) for k = mi and w'_k = w_k - (w_k >> A) for every other k.
    The matched Gaussian also moves its mean and variance, and the others keep theirs:

    .. math::

       \mu' = \mu + (d \ggg A)

       e2 = \min(d2 \gg 4,\ 65535)

       v' = \max\left(v + ((e2 - v) \ggg A),\ VM\right)

    Here >>> is an arithmetic shift of a signed value, which rounds toward minus infinity, and e2 - v is a signed 17-bit difference.
  - If no Gaussian matches, w'_k = w_k - (w_k >> A) for k = 0 and 1, and G2 is replaced by {w WI, mu pe, v VI}.
  - The Gaussians are then sorted by weight with a stable network of three steps, which swaps G0 and G1 if w1 > w0, then G1 and G2 if w2 > w1, then G0 and G1 if w1 > w0.
  - valid' = 1 and fg' = fg.

Every shift of an unsigned value is logical.
No width overflows, because mu' stays between mu and pe, the variance before its floor at VM stays between v and e2, and cum is at most 8190.
Note that the weights need not sum to 4095 (with A = 5, a miss after a full weight gives 3968 + 205), which is why cum has 14 bits.

Passes
------

- In the coarse pass every level-2 pixel gets the mask bit classify(p, m), and its mixture is replaced by update(p, m).
- In the fine pass every level-1 pixel is treated the same way.
  In a refine tile each of the pixel's four level-0 children c also gets the mask bit classify(c, m), against the mixture m as read before its update.

A mixture with valid = 0 is initialized by its first update.
You start a model region by writing zeros to it (after a flush if the cache may hold its lines).


Bitmaps and dilation
====================

A bitmap holds one bit a tile, bit t at word t / 128, bit t mod 128, with t = ty tiles_x + tx.
Two bitmaps are kept on chip, each in one 256 x 128 macro (32,768 bits for at most 32,400 tiles).

Coarse line n covers level-2 row y2 = n / (tiles_x / 2) and columns 16 m to 16 m + 15, with m = n mod (tiles_x / 2).
Its pixels 0 to 7 lie in tile tx = 2 m and its pixels 8 to 15 in tile tx = 2 m + 1, both in tile row ty = y2 / 8.
A tile's coarse bit is set when any of its level-2 pixels is foreground.

The macros have no bit mask, so a read-modify-write of a word could lose a mark written one cycle earlier.
Marks are therefore collected in two tile-row registers of 240 bits, one for the current tile row and one for the row before it, because a 128-bit word can hold the end of one tile row and the start of the next.
Every coarse-bitmap word is written exactly once, after all of its tiles are complete.

After the coarse pass the dilation reads the coarse bitmap and writes every refine-bitmap word once:

.. math::

   \mathrm{refine}(t_x, t_y) = \bigvee_{d_x, d_y \in \{-1, 0, 1\}} \mathrm{coarse}(t_x + d_x,\ t_y + d_y)

taken over the neighbours inside the frame.
Bits of the last word above T are 0.


Masks
=====

The mask region of slot s starts at ``mask_base[s]``.
Every mask byte holds eight pixels, bit j of the region at byte j / 8, bit j mod 8.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - mask
     - offset
     - layout
   * - level 2
     - 0
     - bit j for the level-2 pixel of raster index j, so line n gives bytes 2 n and 2 n + 1
   * - level 1
     - M1 = 8 T
     - model line N2 + k (k = 16 t + r) gives 16 bits at M1 + 2 k, bit i for pixel i of the line
   * - level 0
     - M0 = 40 T
     - 128 bytes a tile at M0 + 128 t, bit 32 y + x for the child (x, y) of the tile. Level-1 row r of an active tile gives the 64 bits of level-0 rows 2 r and 2 r + 1 at M0 + 128 t + 8 r. Only active tiles are written, and the other tiles keep what DRAM held.
   * - refine bitmap
     - MB = 168 T
     - ceil(T / 128) words of 16 bytes, in the bitmap packing above

The mask writer packs the results of consecutive lines into full 128-bit beats (eight lines of level-2 or level-1 bits, or two lines of level-0 bits) and writes full beats only (every WSTRB bit is 1).
Because T is even, each region starts on a 16-byte boundary.
The writer ends a burst at every 256-byte boundary of the address, so that no burst crosses 4 KB from a 16-byte-aligned base (the interface specification, Mask bursts, gives the whole split).
You find the valid level-0 tiles of a frame from its refine bitmap.
The mask writer copies the refine bitmap through the read port that it shares with the tile scheduler.
The scheduler wins a cycle in which both read, and the mask writer then repeats its read, so the copy in DRAM always equals the bitmap.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - instance
     - function
   * - APB bridge and registers
     - ``u_regs``
     - pclk-side APB slave, request and acknowledge crossing, core-side register file, interrupt
   * - pyramid builder
     - ``u_pyramid``
     - stream input, 2 x 2 averaging, level write-out, frame counting, drop on overrun (``u_lb_0`` to ``u_lb_4``)
   * - AXI master
     - ``u_axi``
     - read and write arbitration over the six clients, IDs, bursts, a register slice on every channel
   * - frame sequencer
     - ``u_seq``
     - pass control, luma read-back, line dispatch to the lanes, prefetch, frame slots, flush and abort
   * - state cache
     - ``u_cache``
     - tag lookup, LRU, pinning, miss table, fill and write-back, eight-bank crossbar (``u_bank_0`` to ``u_bank_7``, ``u_tag_0``, ``u_tag_1``)
   * - GMM lanes
     - ``u_lane_0`` and ``u_lane_1``
     - classify, update and sort, refine compares
   * - propagation
     - ``u_prop``
     - coarse marks, dilation (``u_bitmap_coarse``, ``u_bitmap_refine``)
   * - tile scheduler
     - ``u_sched``
     - refine-list walk, tile fetch, tile buffer ping-pong (``u_tile_buf_0``, ``u_tile_buf_1``)
   * - mask writer
     - ``u_mask``
     - mask packing and write-out, coarse results to ``u_prop``

The number of lanes ``N_LANES`` is 2.
The first synthesis counted about 104,600 cell instances with three lanes and about 86,900 with two, so two lanes, the fewest the architecture accepts, come nearest the requirements' estimate of 48,000.
The hit-latency bound in `Bank schedule and hit latency`_ excludes four lanes.

Planned size
------------

The planned size of ``bgs_top`` is about 90,000 cell instances from synthesis at two lanes, not the 48,000 that the requirements estimated.
The estimate counted logic and left out most of the state, but the design holds about 23,400 registers, and each one costs more than a single cell in this kit.
The kit's flip-flops give QN only, so a register needs an inverter beside its flop, and a register with an enable also needs a gate that holds its value (mostly an AO32), because synthesis maps no enable flop.
Registers are kept by name so that the RTL check can pair them, and none is merged with a register of equal value.

The synthesized netlist of the frozen RTL (two lanes, the same in runs final-8 and signoff-6) counts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - part
     - cells
     - note
   * - flip-flops
     - 23,400
     - one a register bit
   * - inverters
     - 21,982
     - mostly at the QN outputs
   * - AO32 gates
     - 16,585
     - mostly enable holds
   * - other logic
     - 27,352
     - arithmetic, compares, muxes and control
   * - total
     - 89,319
     - standard cells, without the 19 macros

Registers, inverters and hold gates make about 62,000 cells, 2.65 a register.
The registers by unit are:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - unit
     - registers
     - main contents
   * - ``u_cache``
     - 4,915
     - valid, dirty, LRU and pin state, miss table, fill and write-back buffers, crossbar pipeline
   * - ``u_lane_0``, ``u_lane_1``
     - 4,266 each
     - line descriptors with their 64 children, the update pipeline
   * - ``u_seq``
     - 3,973
     - luma read-back window, line descriptors in dispatch
   * - ``u_pyramid``
     - 1,923
     - stream input, pair sums, level write-out
   * - ``u_mask``
     - 1,283
     - mask beat assembly
   * - ``u_prop``
     - 914
     - two 240-bit tile-row registers
   * - ``u_axi``
     - 781
     - channel slices, IDs and burst counters
   * - ``u_regs``
     - 559
     - registers and the APB crossing
   * - ``u_sched``
     - 516
     - refine-list walk, tile fetch
   * - reset synchronizers
     - 4
     -

The design is therefore about 1.9 times the requirements' estimate.
Nothing is padded or cut to meet either figure, and the ceiling of the locked limits (96,000) stands.
Layout adds clock-tree, hold and repair buffers and taps, about 20,000 cells.

Lines of a pass are numbered q = 0, 1, 2 and so on, and line q goes to lane q mod ``N_LANES``.
The sequencer runs both passes of a frame as one stream of 20 T lines, the 4 T coarse lines first, and it sets the stream's last coarse line (4 T - 1) and last fine line (20 T - 1) before the stream starts.
A lane takes a line descriptor (model line, pass, refine flag, the 16 pixels and, for a refine line, their 64 children) and returns the line's mask bits.
The mask writer takes the results in line order.
A lane retires one operation a cycle on a hit.
A plain line reads one mixture a cycle, and a refine line one mixture every five cycles (one update and four compares).
A lane frees a line's slot at the edge that ends the cycle in which both the line's last mixture write and its result have been issued, so that the slot can take the next descriptor in the cycle after.


State cache
===========

The cache is two-way set-associative and write-back, allocates on a miss and replaces the least recently used way.
It follows the frame, set and write-back organization of *Cache Unit Design* (sections 4 and 5) and the policies of the *L1 Cache Hierarchy Lab* (Design, Policies).

Organization
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - line
     - 16 mixtures, 256 bytes, one 16-beat AXI burst
   * - sets and ways
     - 64 sets, 2 ways, 128 lines, 32 KiB of mixtures
   * - set and tag
     - set = n[5:0], tag = n[26:6], 21 bits, counted from ``model_base``
   * - tags
     - ``u_tag_0`` and ``u_tag_1``, one a way, 64 x 21
   * - state flops
     - valid (64 x 2), dirty (64 x 2), pin (64 x 2), LRU (64), so that a reset clears them at once
   * - data
     - mixture i of the line in set s, way w is in bank i mod 8 at entry {s[5:0], w, i[3]}
   * - miss table
     - 16 entries (see `Main sizes and margins`_)

Lookup and pinning
------------------

The lookup port does one lookup a cycle, in which both tag arrays are read, both ways compared and the way selected.
The port's slots rotate over ``N_LANES`` cycles, slot k (the cycles c with c mod ``N_LANES`` = k) belonging to lane k.
The sequencer's prefetches and the tag writes of allocations use any slot whose lane does not request.
A lane looks a line up once, in its own slot, and the lookup is always taken there, because it may hit, and a hit must not wait for a way or a miss-table entry that it does not need.

A lane owns up to two lines, the one it works on and the next, and looks the next one up while it still works on the current one.
The lookup that gives a lane a line pins it and sets its dirty bit, because every model line that a pass takes is rewritten.
A pinned line is never chosen as a victim, and the lane's reads and writes of it go straight to the banks without the tags.
The pin is released after the lane's last write to the line.
A mixture belongs to exactly one lane during its update, so two lanes never touch one mixture.

A lookup has one of four outcomes, decided in its tag cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - lookup finds
     - outcome
   * - a valid line
     - a hit. The line is pinned and marked dirty, the LRU bit points at the other way, and the lane reads at once.
   * - a line in the miss table, or the line allocated in the previous cycle
     - the line is pinned and marked dirty, and the lane waits for the fill's last beat. The lookup neither hits on the victim's data nor allocates the line a second time.
   * - no match, with a free miss-table entry and a usable way
     - the LRU way of the set is the victim (the other way if the LRU way is pinned or being filled), the line enters the miss table and its fill is issued. A dirty victim is written back first.
   * - no match, and no free entry, no usable way, or a waiting lane lookup of the same set
     - nothing changes. A lane's lookup is held in the cache and retried in the lane's later slots, and the lane waits for ``lookup_done`` as for any miss. A prefetch is dropped.

A way is usable when no pin holds it and no miss-table entry fills it, and an entry is free when it is neither filling nor waiting for its victim's B response.
No allocation is made in a set while a lane's lookup of that set waits for its slot, because the victim could be the line that the lane asks for, which must still hit.
A held lookup is retried in its lane's slot only when its set has a usable way and the table a free entry.
The lookup in the tag cycle may still take a way and an entry, so while it is there a held lookup of the same set needs both ways usable, and any held lookup needs two free entries.
A tag write may take the slot of a held lookup that is not retried.
No prefetch is taken while a lookup is held, so that a prefetch cannot take the entry or the way that the lookup waits for, and a prefetch needs the same room as a held lookup.
While a flush runs no lookup is taken, which no lane meets, because a flush runs only while no frame is in a pass.

A prefetch allocates on a miss like a lane's lookup, but it never pins and never sets dirty.
A prefetch that hits or matches the miss table only updates the LRU bit.
A dropped prefetch has no effect, and the lane's own lookup of the line allocates it later.
The sequencer keeps its prefetches at most 48 lines ahead of the oldest unfinished line of the pass.
That window spans fewer lines than there are sets, so no two lines of the window share a set, and every allocation finds a way that is neither pinned nor being filled.

Ordering rules
--------------

- The victim's mixtures are read out of the banks before any fill beat of the new line is written to its way.
- A fill of a line whose write-back has not yet had its B response waits for that response, because AXI does not order reads after writes.
- Luma of frame f is read only after every pyramid write of frame f has its B response.
- Level 0 of frame f is read only after its handover.
- ``frame_done`` follows the B response of every mask and refine-bitmap write of the frame.

Flush
-----

A flush writes back every dirty line, waits for the last B response and then clears every valid bit.
It is accepted only while no frame is in a pass (``STATUS.busy`` = 0), no frame is committed for an early start, no line is pinned and no abort runs, and it is refused otherwise (``IRQ_STATUS.flush_refused``).
While a flush runs the sequencer starts no pass, and a frame that becomes READY waits for ``flush_done``.

You must flush before you change the models in DRAM, ``model_base`` or ``FRAME_SIZE``, and before you read models from DRAM, because the cache holds the latest mixtures of the lines that it has.
After a flush the cache is empty, so no old model line can hit.

Abort
-----

An abort stops the engine while the SoC runs, without a reset:

1. ``CTRL.enable`` is cleared and held at 0 until ``abort_done``.
   The sequencer assigns no new line and issues no new prefetch, and no new frame starts.
2. Every lane finishes the lines it owns (its current and its next line) and releases their pins.
3. Every allocated miss completes its write-back and its fill.
4. The pyramid builder drops the rest of the frame it is building, after its open bursts complete.
5. Every outstanding R and B is taken, and every open W burst is completed.
6. Every frame in a slot is abandoned without ``frame_done``, its slot returns to FREE and its level-0 buffer is released.
7. ``IRQ_STATUS.abort_done`` is set and the engine is idle.

The sequencer decides that the lanes are empty from signals it already has, without a count of the lines in the lanes.
It finishes the abort when all of these hold in one cycle: none of its own luma and tile reads is open or waiting to be issued, the cache has been idle (no lookup, replay, fill or write-back) with no line pinned for 15 cycles in a row, the mask writer has ended its frame, and no slot is still being built.
A lane that owns a line holds its pin until its last write, so it keeps the cache from counting as idle.
A lane that waits for luma or a tile may hold no pin, but its read stays open in the sequencer until the data arrive, so the abort cannot end during the wait.
The 15 cycles cover the gap between a lane taking a line and its lookup taking the pin.
The ``abort`` run covers a lane that waits behind reads held for 1,000 cycles or more with the cache idle.

The models stay consistent after an abort, because every line of the abandoned frame is either fully updated or untouched, and the updated lines stay dirty in the cache.
An abort during a flush lets the flush complete, so ``flush_done`` comes before ``abort_done``.


Bank schedule and hit latency
=============================

Lanes at full rate need two of the eight bank accesses in every cycle each, so the banks are scheduled rather than arbitrated.
The phase is p = cycle mod 8, and in phase p the owner of phase q accesses bank (p - q) mod 8.
A lane writes a mixture 4 + ``GMM_LAT`` cycles after its read (three bank-path edges, the lane input register and the datapath).
Lane k owns read phase k and write phase (k + D) mod 8, where D = (4 + ``GMM_LAT``) mod 8, which is 4 with ``GMM_LAT`` = 8:

- In phase p, lane k reads bank (p - k) mod 8.
- In phase p, lane k writes bank (p - k - D) mod 8.
- The phases that no lane owns go to fill and write-back in turn, fill first. With two lanes fill owns phases 2 and 6 and write-back phases 3 and 7. With three lanes fill owns phase 3 and write-back phase 7.

The read phases 0 to ``N_LANES`` - 1 and the write phases D to D + ``N_LANES`` - 1 must not overlap, and fill and write-back need one phase each, so D must lie between ``N_LANES`` and 8 - ``N_LANES``.
An assertion checks this from the first clock edge.
In every cycle the owners address eight different banks, so no access ever waits once a lane is in step.
A lane owns one bank for reading in every cycle and takes its line's mixtures in rotation order, starting with whichever bank it owns, because every line has two mixtures in each bank.
The write phase in the cycle of a mixture's write addresses the bank of its read, so a lane writes without delay registers, and a line stays pinned until 12 cycles after its last read.
Fill and write-back beats arrive in mixture order, so they pass through an 8-beat realignment buffer. Fill writes at most one beat a cycle, in the first of its phases whose bank has a beat waiting.

Read path
---------

The read of an owned line takes these edges:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - step
   * - 0
     - request registered at the bank in the lane's read phase
   * - 1
     - SRAM read (0.22 ns clock to output in the typical view, an estimate)
   * - 2
     - 8:1 return mux, registered at the crossbar's lane side
   * - 3
     - lane input register

No other register may stand between a bank and a lane.

Hit latency
-----------

The latency of a hit is counted from the edge at which the lane's lookup request is first registered to the edge at which the line's first mixture enters the lane's input register.
A lane's lookup is never refused, so it waits at most for its own slot.
A line that is valid when the lane raises the request still hits in the tag cycle, because no allocation is made in its set while the request waits.
The table gives the worst case, a request that has just missed its slot:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - step
   * - 0
     - lookup request registered
   * - 0 to ``N_LANES`` - 1
     - wait for the lane's lookup slot, at most ``N_LANES`` - 1 cycles
   * - w (at most ``N_LANES`` - 1)
     - both tag arrays sample the set in the lane's slot
   * - w + 1
     - after the compare and way select, the bank request is registered in the lane's read phase (bank edge 0, without a wait)
   * - w + 2
     - SRAM read
   * - w + 3
     - return mux registered
   * - w + 4
     - lane input register

The worst case is (``N_LANES`` - 1) + 4 cycles, which is 5 with two lanes and 6 with three, so it meets the limit of 6 with no margin at three lanes.
Four lanes would need 7 cycles, so ``N_LANES`` is at most 3.

A lane that looks up its next line while it still reads its current one has its read phase busy, so that line's first read is issued in the cycle after the current line's last read.
For such a lookup the lookup result must come within ``N_LANES`` cycles of the request and the first mixture within 3 cycles of its first bank request.
The cache asserts on every lookup that the request is taken within ``N_LANES`` - 1 cycles and that a hit read in its tag cycle reaches the lane in time, and the testbench checks the bound on every hit of a line that was valid at the request.


Throughput budget
=================

At 1.0 GHz a 60 Hz frame lasts 16.67 M cycles.
The table gives the work of an 8K frame with a quarter of the tiles (8,100) active.

.. list-table::
   :header-rows: 1
   :widths: 18 52 18 12

   * - resource
     - work per frame
     - cycles
     - load
   * - ISP stream
     - 33.18 M pixels at 4 a cycle
     - 8.29 M
     - 50%
   * - AXI read
     - 10.37 M model beats (648,000 lines), 1.30 M luma beats, 1.04 M tile beats taken at half rate (2.07 M cycles)
     - 13.74 M
     - 82%
   * - AXI write
     - 10.37 M model beats, 1.30 M luma beats, 0.15 M mask beats
     - 11.81 M
     - 71%
   * - lanes (3)
     - 2.07 M level-2 updates, 8.29 M level-1 updates, 8.29 M refine compares
     - 6.22 M each
     - 37%
   * - state banks (8)
     - a read, a write, a fill and a write-back of each of 10.37 M mixtures, 41.5 M accesses
     - 5.18 M each
     - 31%

The luma beats are 2,073,600 and 8,294,400 pixels at 8 a beat.
The mask beats are 16,200 for level 2, 64,800 for level 1, 64,800 for the active level-0 tiles and 254 for the refine bitmap.
The engine is bound by AXI reads.
Each further per cent of active tiles adds 0.083 M read cycles, so the read load reaches 100% near 60% of the tiles active, and frames overrun above that at the latest.
With two lanes the lane load at a quarter of the tiles active is 9.33 M cycles, 56%.

The requirement is 8K60, which is 33,177,600 x 60 level-0 pixels a second, or 1,991 pixels per 1,000 cycles.
The testbench's workload measures it on frames of 8 x 4 tiles with a quarter of the tiles active, against a memory model with a read latency of 150 cycles, one beat a cycle on each of R and W, and each B response in the cycle after its burst's last W beat.
The testbench offers each frame as soon as the slot that it will use is free, so that no frame is dropped, and counts the cycles from frame start to frame start.
A frame of 8 x 4 tiles holds 32,768 pixels, so the steady-state frames must take at most 16,458 cycles on average.
At that size the start and end of a frame and the dilation weigh far more than at 8K, so the run ``throughput_8k`` measures full 8K frames in the same way, outside the bench.
An 8K frame must then take at most 16,663,787 cycles on average.

Frames over budget
------------------

The rate is required of the mean, and a single frame can take longer than a frame period without a drop.
Frame f uses the slot and the level-0 buffer of frame f-2, while frame f-1 is built or processed in the other slot.
Its passes therefore need not end within the period in which it was streamed, only before the first beat of frame f+2.

Let P be the frame period (16,666,667 cycles at 60 Hz) and count from the first beat of frame f at f P:

- Frame f is READY at f P + S, where S is the time that the ISP takes to send it. At four pixels a cycle S is 8,294,400 cycles plus the wait for the last pyramid B responses.
- Its passes start when it is READY or when frame f-1 is done, whichever is later, and take C_f cycles.
- Frame f+2 is dropped if frame f is not done by (f+2) P.

A frame that starts on time can therefore take up to 2 P - S cycles, about 25.0 M at 8K or 1.5 frame periods, before a frame is dropped.
A longer frame delays the frames after it, and every frame that takes less than P works off P - C_f cycles of that delay.
In general frame n+2 is dropped only when, for some run of consecutive frames k to n, the cycles over the period add up to more than P - S:

.. math::

   \sum_{j=k}^{n} (C_j - P) > P - S

With the stream at four pixels a cycle, P - S is 8.37 M cycles at 8K.
While the mean of C_f stays below P, the excess of a long frame is repaid by the shorter frames after it, so a frame is dropped only after a run of long frames whose excess adds up to 8.37 M cycles.
For the workload's frames the same bound is 16,458 - 8,192 = 8,266 cycles, and a single frame may take up to 24,724 cycles.

The level-0 handover gives no slack of its own and takes none while the level-0 writer keeps pace with the stream.
The writer may fill buffer f mod 2 from the first beat of frame f, because the engine takes frame f only if frame f-2 was released before that beat.
The fine pass waits for the handover, which costs nothing when ``L0_DONE`` arrives before the coarse pass and the dilation end. At 8K the coarse pass alone takes at least 2.33 M cycles of R after READY.
A later handover adds its delay to C_f.

The slack rests on an ISP that sends a frame faster than the frame period.
If the ISP spreads a frame over the whole period, S approaches P and every frame must end within one period.
Because the testbench offers each frame as soon as its slot is free, it measures C_f directly and does not replay the fixed period of a camera.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 36 26

   * - clock
     - port
     - SDC name
     - functional
     - scan shift
   * - core
     - ``clk``
     - ``core_clk``
     - 1.0 ns, setup uncertainty 30 ps
     - 10 ns
   * - APB
     - ``pclk``
     - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``, setup uncertainty 300 ps
     - 10 ns

Hold uncertainty is 8 ps on both clocks.
Setup is timed at SS, 0.63 V, 100 C, and hold also at FF.
The two clocks are asynchronous, and these are the only crossings:

- the APB request and acknowledge handshake, with the address, write data and read data held stable while they cross
- the interrupt level from the core into the pclk domain
- the core's synchronized reset into the pclk domain
- the two resets from their pins

Every synchronizer is a two-flop ``bgs_sync``.
The held address, write data and read data cross as qualified data, stable while the synchronized request or acknowledge passes.

Clock gating
------------

Four clock gates stop wide data registers while their unit has no work.
Each is an ICG cell behind ``bgs_clock_gate``, and its enable is forced on while the domain's reset is asserted and, through SE, while ``scan_en`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - gate
     - registers
     - enable
   * - ``u_lane_0.u_clock_gate``, ``u_lane_1.u_clock_gate``
     - the lane's pixel buffers and line fields
     - a line descriptor is offered to the lane, or one of its line slots is busy
   * - ``u_mask.u_clock_gate``
     - the mask packing registers
     - a lane result is taken
   * - ``u_pyramid.u_clock_gate``
     - the stream input register and the averaging pipeline
     - a stream beat is in the input register or in the pipeline

A gated clock rises only at a ``clk`` edge that ends a cycle in which its enable, the reset or ``scan_en`` was high.
A lane's clock therefore stops while the lane holds no line and is offered none.

The build setting ``CLOCK_GATE_BITS`` adds gates at the register enables. It is 8 from release 1.1 on, and release 1.0 was built at 0, without them.
At 8, synthesis gives every group of 8 or more register bits that share an enable an ICGx1 gate in place of the hold gate at each flop, in both clock domains, and puts 8 to 16 bits behind one gate.
On the frozen RTL that is 1,740 gates over 13,669 bits, and placement clones a gate whose flops spread wider than 40 um.
Groups of fewer bits keep their hold gates.
An inserted gate sits below the unit's gate where there is one, so a register is behind at most two gates.

A register behind an inserted gate is clocked exactly in the cycles in which it would take a new value without the gate:

- in the functional mode, at the edge that ends a cycle in which its enable was high;
- while its domain's reset is asserted, if the register takes the reset, because synthesis includes the reset in the enable;
- in every shift cycle, because each inserted gate's SE is ``scan_en``, and in capture as in the functional mode.

The stitched netlist is proven equal to the RTL with the gates taken as enables. The scan shift through all 16 chains runs on the stitched placement in CI and on the final database at sign-off, and the four-state reset check on the synthesized netlist in CI and on the hand-off netlist at sign-off.

Resets
------

``rst_n`` (core) and ``presetn`` (APB) are active low and asynchronous at the pins.
Each is synchronized by a ``bgs_sync`` in its own domain, and every register takes the synchronized reset synchronously, because ASAP7 has no scan flop with an asynchronous reset.
Assertion and release are therefore both seen two edges of the domain's clock after the pin.
``bgs_clock_gate`` forces its enable on while its domain's reset is asserted, so that registers behind a gate see the reset.
The SRAM contents are not cleared, since every state bit that qualifies them (cache valid, slot state, tile buffer state) is a flop.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - reset
     - minimum length
     - reason
   * - ``rst_n``
     - 40 ``clk`` cycles and 4 ``pclk`` periods
     - The core needs 2 cycles for its synchronizer and 1 cycle of synchronous reset.
       The pclk side must see the core reset for certain, which takes one period to be sampled, two for the synchronizer and one for the bridge to answer its access and withdraw its request while the core is still in reset.
       The 40 cycles give those 4 periods at the nominal ratio to a reset generator that counts ``clk`` alone.
   * - ``presetn``
     - 4 ``pclk`` periods
     - 2 periods for the synchronizer and 1 of synchronous reset, and within the reset the withdrawn request must reach the core (a few ``clk`` cycles) and the core's dropped acknowledge must return through the 2-flop synchronizer.

A reset of the core alone returns every core register to its reset value, including the configuration, ``IRQ_STATUS``, the frame counters, the slot states, the cache's valid, dirty, pin and LRU bits and the miss table.
Dirty lines in the cache are lost, so software flushes before a planned reset if it needs the models.
While the core is in reset, ``isp_tready``, every AXI valid and every AXI ready are low.
AXI requires that the NoC port be reset together with ``rst_n``, so that no old beat completes a new transfer.
The APB bridge answers every access with PSLVERR and withdraws its request, and ``irq`` falls.
After the reset the frame counter starts from 0 and the pyramid builder discards beats until a beat with ``isp_tuser``.

A reset of the APB side alone returns the bridge to reset.
The core keeps its state, its configuration and ``IRQ_STATUS``.
A request in flight is withdrawn.
The core sees ``req`` low and drops ``ack``, and the bridge launches no new request until it sees ``ack`` low.
An access that the core had already executed keeps its effect.
``irq`` is driven by a synchronizer without reset from the core's interrupt register, so it is not cleared by ``presetn``.

No port accepts a transfer while the logic behind it is in reset.
The interface specification gives the port behaviour in each case.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - use
   * - ``func``
     - 0
     - 0
     - normal operation, scan ports held by case analysis
   * - ``shift``
     - 1
     - 1
     - scan shift at 100 MHz on both clocks

In scan mode each reset synchronizer is bypassed, so the tester controls the reset directly from its port.
The bypass of each domain is one AOI22 cell behind an inverter on ``scan_mode`` (``bgs_reset_mux``), kept through synthesis and layout, so that the port reset reaches nothing but that cell and its synchronizer, and a constant ``scan_mode`` of 0 cuts its path in the functional mode.
The tester holds both reset pins inactive while it shifts, since a reset would clear the chains.

Scan
----

The block has full scan with 16 chains, chains 0 to 14 in the core domain and chain 15 in the APB domain.
No chain ends on the first stage of a synchronizer.
The flops are ASAP7 scan flops (SDFH), swapped in after the floorplan and stitched during placement by the project's own database scripts, because the kit's Liberty has no test_cell data for OpenROAD's scan commands.
For that reason the generated cell lists allow SDFH and ICGx1, which the platform's stock dont-use list bars.
Clock gates are ICGx1 cells behind ``bgs_clock_gate``, with SE driven by ``scan_en``, so every gated clock runs during shift.
Before stitching, ``scan_out`` is tied to 0 in the RTL.


Floorplan
=========

Outline
-------

The die is an L in a 1.6:1 bounding box, with the upper-right notch of 40% of the width and 35% of the height left to the ISP statistics block.
The L is therefore 1 - 0.40 x 0.35 = 0.86 of its bounding box.
Utilization is standard-cell plus macro area over the L-shaped core, 53% at the start.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - 256 x 128 macro
     - 16.72 x 84.0 um, 1,404.5 um2, 15 of them
   * - 256 x 64 macro
     - 16.72 x 42.0 um, 702.2 um2, 2 of them
   * - 64 x 21 macro
     - 5.51 x 11.2 um, 61.7 um2, 2 of them
   * - macro area
     - 22,595 um2
   * - standard-cell area (estimate)
     - 9,500 um2
   * - L area at 53%
     - 32,095 / 0.53 = 60,557 um2
   * - bounding box
     - 60,557 / 0.86 = 70,415 um2, which at 1.6:1 is 335.7 x 209.8 um
   * - inside corner
     - (0.6 W, 0.65 H) = (201.4, 136.4) um
   * - arm height
     - 0.35 H = 73.4 um

The outline is sized at 53% from a netlist with scan flops at the final ``N_LANES``, since the scan swap and a change of ``N_LANES`` move utilization by up to 2 points.
With the estimates above it is near 336 x 210 um with the inside corner near (201, 136).
An outline of 333 x 208 um with its corner at (200, 135) would be at 53.9%, so the final outline lies close to both and is fixed by the scan netlist.
The arm is less tall than a 256 x 128 macro, so every tall macro stands either in the bottom band or in the left column, where the band and the arm meet.

Macro placement
---------------

Macros are placed R0, MY, MX or R180 and never turned by 90 degrees, because their pins are on M4 on one vertical side.
They stand in facing pairs with a channel of at least 12 um between the pin sides, the backs of neighbouring pairs abutted and halos only at the row ends.
A row of four pairs is 8 x 16.72 + 4 x 12 = 181.8 um, about 186 um with its end halos.

- The eight state banks form the upper row in the left column, y from about 122 to 206 um, from the left edge to about 12 um short of the notch's vertical edge.
  Their channels open downward into the band.
- The lanes, the crossbar, the cache controller and the tag arrays lie under the banks in the left part of the band, so that no bank-to-lane wire is longer than about 150 um.
- The lower row in the right part of the band, y from about 22 to 106 um, holds from the left the refine tile buffers (stacked in one 84 um column) and the tile bitmaps, nearest the lanes, then the five line buffers under the notch.
- The pyramid builder lies in the lower row's channels and above them, under the notch.
  The corner itself is kept free of macros, because the crossbar and the ISP pins meet there.
- The AXI master lies in a strip along the bottom edge, under both the fill path and the pyramid's write path.
  The APB bridge and registers lie at the left edge.

Where a stage cannot take the L as a polygon die, the die is the bounding box and the notch carries hard placement and routing blockages on M1 to M9.
The block's LEF then describes the L with an OVERLAP obstruction.
The floorplan check in CI confirms that each macro lies inside the L with its halo, that no tall macro stands in the arm alone, and that every pin lies on its side.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - pins
     - side
   * - ``isp_``
     - the notch's inner edges, in practice the horizontal one over the pyramid's input stage, at least 15 um from the inside corner
   * - ``m_axi_``
     - bottom
   * - ``apb_``, ``irq``, ``scan_``, ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - left

Power grid and layers
---------------------

Signals route on M1 to M7, and M8 and M9 carry power only.
The block's supply pins are its M9 straps.
The grid has M1 and M2 rails, sparse M5, M6 and M7 straps sized from the IR budget, dense M8 and M9 straps, and a macro grid from the M4 pins of each memory to M5.
The static IR drop must stay within 3% of the supply on each rail, 18.9 mV at 0.63 V, measured from the block's M9 pins.

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - macro
     - count
     - power each
     - total
   * - 256 x 128 (line buffers, banks, bitmaps)
     - 15
     - 4.0 mW
     - 60.0 mW, of which 32 mW in the bank row
   * - 256 x 64 (tile buffers)
     - 2
     - 2.5 mW
     - 5.0 mW
   * - 64 x 21 (tags)
     - 2
     - 0.8 mW
     - 1.6 mW
   * - all
     - 19
     -
     - 66.6 mW

The bank row carries the densest macro current, so the M5 to M7 straps are sized there first.
The standard-cell current comes from the workload's activity.


Main sizes and margins
======================

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - item
     - size
     - derivation and margin
   * - level-0 pair-sum buffers ``u_lb_0``, ``u_lb_1``
     - 2 x 256 x 128
     - 3,840 sums of 16 bits are 480 entries, 32 spare
   * - level-1 pair-sum buffer ``u_lb_2``
     - 256 x 128
     - 1,920 sums are 240 entries, 16 spare
   * - write-out FIFOs ``u_lb_3``, ``u_lb_4``
     - 256 beats each
     - level 1 fills at most 0.25 beat a cycle, so the FIFO rides through at least 1,024 cycles of AXI write back-pressure
   * - tile bitmaps
     - 32,768 bits
     - 32,400 tiles at 8K, 368 spare
   * - tile buffers
     - 256 x 64 each
     - 32 x 32 pixels of 16 bits, exactly one tile, two for ping-pong
   * - tag
     - 21 bits
     - 2^27 lines of 256 bytes, 32 GiB of models from ``model_base``, against 158.2 MiB at 8K
   * - miss table
     - 16 entries
     - R carries one line every 16 cycles, so covering 150 + 16 cycles of latency and burst takes ceil(166 / 16) = 11 lines in flight. An entry also stays until its victim's B response arrives, so the table holds 16 entries; with 12 the workload run measured 1,970 px per 1,000 cycles against 2,014 (see the run record on throughput).
   * - prefetch window
     - 48 lines
     - at 2 lanes and 16 cycles a line, 48 lines are 384 cycles ahead of the lanes, more than the 166 cycles of a fill. 48 plus the lanes' own 4 lines stay below the 64 sets.
   * - hit latency
     - 5 cycles at 2 lanes
     - (``N_LANES`` - 1) + 4, 1 cycle of margin at 2 lanes
   * - AXI read load
     - 82%
     - 18% margin at a quarter of the tiles active
   * - AXI write load
     - 71%
     - 29% margin
   * - frame number
     - 16 bits
     - wraps after 18 minutes at 60 Hz, compared modulo 2^16
   * - utilization
     - 53%
     - sized from the scan netlist at the final ``N_LANES``

Port timing budgets
-------------------

Port delays are counted from the mean clock arrival at the port registers.
Every AXI port signal is driven from or captured in a register.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ports
     - external delay
     - clock
     - left inside the block after uncertainty
   * - ``isp_``
     - 400 ps
     - ``core_clk``
     - 570 ps
   * - ``m_axi_``
     - 550 ps
     - ``core_clk``
     - 420 ps
   * - ``apb_``, ``irq``
     - 4 ns
     - ``apb_clk``
     - 5.7 ns
   * - every port in ``shift``
     - 4 ns
     - both, 10 ns
     - 5.97 ns on ``core_clk``, 5.7 ns on ``apb_clk``

The stage margins that each layout stage repairs to are given, with the run that measured them, in
the implementation flow document (Stage margins).

RTL freeze
----------

The RTL is frozen at commit 401ccb8. Its last changes were the APB byte offset and the frame that
keeps building when ``CTRL.enable`` is cleared (924fd5e, from two failing testbench checks) and
the kept scan reset bypass (401ccb8, from sign-off's crossing check). From the freeze on, an RTL
change needs a reason from a sign-off report, a review finding or a failing test, named in its
commit and in a run record. The lookup rule of the state cache was changed after the freeze
(2592912), from the failing hit-latency check of the testbench. Release 1.2 changed the frame
start, the flush refusal, the hold of ``CTRL.enable`` during an abort and the flush assertion of the
cache (665669c, 8caa65f, 398a718, be6d275, 76d6f01), each from a testbench check that failed before
the change (the run record of release 1.2).


Cache protocol model
====================

The cache protocol (lookup, pin, miss-table match, victim, fill, write-back and replay) is model-checked in Murphi before its RTL is written, at the smallest size at which requests collide.
``make model`` runs the two models outside CI.
One model covers the messages, and a message that a state does not expect is an error in it.
The other follows the lookup pipeline cycle by cycle with its tables and only the stalls and bypasses stated in this document.
Both check ownership, data, order and deadlock, and each counterexample becomes a testbench run.

Protocol model findings
-----------------------

The cache protocol was model-checked in Murphi before its RTL was written, with two lanes and a prefetch on one set of two ways, three line addresses and a miss table of two entries (the cache protocol document, Model check, gives the sizes, state counts and what the models leave out).
The models forced these rules, which the RTL follows. The first two were added to the pipeline model when the testbench's hit-latency check failed on the first RTL, and the model fails with either of them turned off.

#. A miss-table entry stays open until its victim's B response has arrived, even after its fill is complete, so that a refetch of the victim's line can wait for that B.
#. The tag cycle compares the lookup with the allocation of the previous cycle as well as with the miss table.
#. A lane's lookup is taken in its slot without a check of ways or entries, and only a miss that finds no room is held and retried. A check before the tag read lets a lookup wait past its slot for a line that it would hit.
#. An allocation is held while a lane's lookup of the same set waits for its slot. Without the hold, a prefetch in its tag cycle can evict the line that a lane requests in that cycle, and the lane's lookup then misses.
#. A held lookup and a prefetch are taken only if the set keeps a usable way and the table a free entry when the lookup in the tag cycle is counted.
#. A lookup that joins an entry in the cycle of its last fill beat gets ``lookup_done`` in the next cycle.
#. A fill completes only after its tag is written.
#. A tag write may take the slot of a held lookup that is not retried, so that held lookups cannot starve the fills they wait for. The one-set pipeline model shows this rule only for the earlier lookup, in which a new lookup could be refused.
#. A lane that joins a fill sets the dirty bit.

Each counterexample of the models is replayed by the cache unit testbench (``tests/unit/cache``), and those that can be reached from the ports are also exercised by the top-level run ``lookup_during_fill``.


Verification plan
=================

A reference model of the function above is written before the RTL.
The self-checking top-level testbench is written from this specification by someone other than the RTL's author.
It checks the masks, the refine bitmaps and, after a flush, the models in DRAM against the reference model, and it checks every AXI, AXI4-Stream and APB rule of the interface specification on every run.
The hit-latency assertion runs on every hit of every run.
The timing rules that the ports do not show (clock gating, slot release, frame reports, line-stream counts, and the lookup, replay and allocation rules of the cache) are checked by checker modules bound into the design units, in a build of the same bench of its own and in the unit benches, because the sign-off bench may not reach inside the design.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - what it does
   * - ``workload``
     - Sustained frames of 8 x 4 tiles with a quarter of the tiles active, a memory model with 150 cycles of read latency, one beat a cycle on R and W and each B response in the cycle after its burst's last W beat, and a level-0 writer model that follows the handover. It prints ``FIGURE px_per_kcycle N`` for the steady-state frames, fails below 1,991 and on a dropped frame, and gives the activity for power. It also checks that ``frame_done`` follows the last mask B response.
   * - ``throughput_8k``
     - Outside the bench and CI (``make throughput-8k``). Frames of 240 x 135 tiles with the workload's memory and a quarter of the tiles active, the last tile row among them. It prints ``FIGURE px_per_kcycle_8k N`` for three steady-state frames, fails below 1,991 and on a dropped frame, and checks the pyramid, the masks and the refine bitmap of every frame.
   * - ``lane_rate``
     - All lines hit, every lane retires one operation a cycle.
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic, with the memory model reset with it, then normal frames.
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic, with APB accesses in flight, then the core state and ``IRQ_STATUS`` are checked unchanged.
   * - ``reset_both``
     - Both resets together at their minimum length from a random start state.
   * - ``reset_transfer``
     - Each reset alone and both together, at minimum length, starting in each cycle of an APB transfer between the clocks (every pclk cycle of the access and every clk cycle of the request and acknowledge).
   * - ``first_access``
     - An APB access, a stream beat and an AXI response in the first cycle after each reset ends.
   * - ``flush_idle``
     - A flush while idle, after evictions, and a change of ``model_base`` after it. DRAM must equal the model and no old line may hit.
   * - ``flush_busy``
     - A flush during a pass and while a line is pinned, which must be refused with status and lose nothing.
   * - ``abort``
     - An abort in mid-traffic and during a flush. No stray beat may remain, no pin, and the models must stay consistent.
   * - ``overrun``
     - All tiles active, so that frames are dropped. The overrun status, ``DROP_NUM`` and intact models are checked.
   * - ``restart_lanes``
     - All lanes restart in one cycle.
   * - ``bitmap_marks``
     - Two lanes mark tiles of one bitmap word in consecutive cycles.
   * - ``model_base_high``
     - ``model_base`` above 8 GiB.
   * - ``full_line``
     - A frame of 240 tiles across, a full 7680-pixel line.
   * - ``lookup_during_fill``
     - A lane lookup during a fill of the same line and in the cycle after its allocation.
   * - ``l0_handover``
     - ``L0_DONE`` before, during and after the coarse pass, and for a frame not in a slot.
   * - ``registers``
     - Reset values, access types and unmapped addresses of the register map.
   * - model counterexamples
     - One directed run for each counterexample of the two cache-protocol models, named after its finding.

The flow adds the scan shift simulation through all 16 chains, a four-state simulation in which no control output is unknown after reset, and the floorplan check in CI. At sign-off the scan shift runs on the final database and the reset check on the hand-off netlist.
