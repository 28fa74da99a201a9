Frame throughput
================

The workload run of the top-level testbench measures 8 x 4 tile frames with a quarter of the
tiles active, against a memory with a read latency of 150 cycles and one beat a cycle on R and on
W. The requirement is 1,991 level-0 pixels per 1,000 cycles, which is at most 16,458 cycles a
frame. All figures below come from the Verilator testbench (``tests/run_bench.sh workload``) with
two lanes, on the RTL of each row applied to the committed RTL. The committed RTL changed outside
these units between commits 24013cf and e5b584a, and gives 1,746 at both.

Cause
-----

The engine is bound by AXI reads, and as committed the read channel was idle for long stretches.
A probe bound into the testbench counted, for each pass, the R beats of each client, the cycles
with R valid and not ready, and the cycles in which the line dispatch waited for luma, for a lane
or for a tile. Three causes stood out:

- The luma read-back held 8 lines. A luma read could only be issued 8 lines ahead of the
  dispatch, so the 150-cycle latency capped the pass near 19 cycles a line, while a line needs 18
  cycles of R. The luma credits were exhausted in 13,900 of the 14,700 cycles of the fine pass.
- The channel ran dry at every boundary. The coarse pass drained, the dilation ran (165 cycles),
  and only then did the fine pass issue its first prefetch and luma read. The end of each frame
  did the same before the next coarse pass. In frames whose last tile row is active, the lanes
  take 640 cycles a refine tile while the prefetch window is already at the end of the frame, and
  R stood idle for more than 1,000 cycles.
- At the start of the fine pass the tile scheduler issued all 64 row reads of its two buffers at
  once. Their beats, taken at half rate, held R for about 500 cycles ahead of the luma reads of the
  first lines.

Excerpt of the probe for one steady-state frame as committed::

  PROBE pass 1: cycles 3724 R model 2048 luma 256 tile 0 stall 527 ... luma_wait 2630 ... credit_full 3372
  PROBE pass 2: cycles 165 R model 0 luma 0 tile 0 stall 0 ...
  PROBE pass 3: cycles 15046 R model 8192 luma 1024 tile 1152 stall 1926 ... luma_wait 7571 ... credit_full 14272

Fix
---

- The luma read-back holds 16 lines (2,560 bits) and the miss table 16 entries.
- The sequencer runs the coarse and fine lines of a frame as one stream. Prefetches and luma reads
  of the fine lines go on while the coarse pass drains and the dilation runs, and only the
  dispatch of the fine lines waits for the dilation and the level-0 handover. The prefetch window
  still counts from the oldest line not yet dispatched.
- Once every read of a frame is issued and the other slot is READY, the sequencer commits to that
  frame. Its first prefetches and luma reads then fill the end of the current frame, and its lines
  are dispatched when its passes start. A flush is refused while a frame is committed, and an
  abort abandons the committed frame with the other READY frames.
- The tile scheduler issues one row read every eight cycles, the rate at which its buffer takes
  the beats.

Results
-------

============================================================== ============ ===================
RTL                                                             px/kcycle    cycles, 5 frames
============================================================== ============ ===================
as committed (8 luma lines, 12 miss entries)                    1,746        93,805
16 luma lines, 16 miss entries                                  1,902        86,099
and fine-pass reads during the coarse drain and the dilation    1,953        83,857
and tile row reads paced to one every 8 cycles                  1,963        83,437
and the next frame's reads during the end of the current one    2,014        81,335
============================================================== ============ ===================

The final figure is a mean of 16,267 cycles a frame. The frames alternate between 15,903 and
16,743 cycles, because the active tiles of the odd frames lie in the last tile row. With the final
RTL, R carries a beat or a held beat in about 92% of the cycles of a frame.

Each sizing was measured again with the other changes in place. With 8 luma lines the figure is
1,875, and with 12 miss entries 1,970, so both increases are needed. Without the paced row reads it
is 2,004. With 24 miss entries it would be 2,035, and with 32 luma lines 2,046.

Checks
------

Every run of ``tests/run_bench.sh`` passes with the final RTL (12 passed, 0 failed). The cache
unit testbench (``tests/unit/cache/run.sh``) passes all 24 of its runs with 16 miss entries, for
two and for three lanes.

The bench runs never abort or flush while a frame is committed, so further runs outside the bench
were made on the final RTL: an abort at the coarse boundary, an abort while a frame is committed
(before and after the last dispatch of the current frame), and a flush while a frame is committed.
The abort runs check that AXI is quiet after ``abort_done``, STATUS and FRAME_NUM, the models
after a flush and a clean frame afterwards. The flush runs check that the flush is refused and that
both frames and the models come out right. All of them pass, but they are not part of the bench. A run in which the commit meets the last dispatch of the
frame found a hang of the line dispatch, which was fixed before these figures were taken.
Assertions in the sequencer check that fine lines are dispatched only in the fine pass after the
level-0 handover, that coarse lines are dispatched only in the coarse pass, and that the prefetch
window never exceeds 48 lines. Each was seen to fail on an RTL copy with the matching fault.

Not checked: synthesis and timing of the changed sequencer, scheduler and cache. The larger luma
store and miss table add about 1,500 registers. The Frame flow section of the specification does
not yet describe the early reads of a committed frame.

Full 8K frames
--------------

At 8 x 4 tiles the start and end of a frame and the dilation weigh far more than at 8K, and the
workload's frames alternate between 15,903 and 16,743 cycles against a budget of 16,458. The run
``throughput_8k`` measures full frames of 240 x 135 tiles against the same memory (read latency
150 cycles, one beat a cycle on R and on W, no stalls). It is outside the bench and CI. From frame
1 on, 8,100 of the 32,400 tiles are refine tiles, 60 of them in the last tile row, and the last
tile of the frame is one of them (the testbench guide, Throughput at 8K, gives the pattern). It
was run on the frozen RTL at commits e8eec1c and a1b6217, between which only the run script's
progress line changed, and both runs gave the same cycles. The command is::

  make throughput-8k

Frames are offered as soon as their slot is free, and each frame started 263 cycles after the
``frame_done`` of the frame two before it. The interval from the start of frame f+1 to that of
frame f+2 is therefore the time between the ``frame_done`` of frame f-1 and that of frame f. The
figure is taken from the start of frame 2 to the start of frame 5, as the workload counts it:

=========================== ============ =====================================
interval, start to start    cycles       frame, ``frame_done`` to ``frame_done``
=========================== ============ =====================================
frame 2 to 3                16,101,310   frame 1: 16,101,311
frame 3 to 4                15,920,967   frame 2: 15,920,967
frame 4 to 5                15,888,411   frame 3: 15,888,410
mean                        15,970,229
=========================== ============ =====================================

::

  frames 2 to 5: 99532800 pixels in 47910688 cycles, mean 15970229 cycles a frame against 16666667 at 60 Hz
  FIGURE px_per_kcycle_8k 2077
  BENCH PASS
  ran in 762 s, peak memory 963 MB
  throughput_8k PASS

The longest frame takes 96.6% of the 60 Hz period. Frame 4 took 16,101,311 cycles as well.
Frame 0, which has no active tile, took 14,547,608, and frame 5, which has no frame after it,
14,954,714. The frames differ by up to 1.3% although every frame from 1 on has the same content.
That difference was not analysed.

============== ============ =========== ================================ ==============
run            frame        px/kcycle   steady-state frames (cycles)     mean budget
============== ============ =========== ================================ ==============
workload       8 x 4        2,014       15,903 to 16,743                 16,458
throughput_8k  240 x 135    2,077       15,888,410 to 16,101,311         16,663,787
============== ============ =========== ================================ ==============

The six frames took 75,168,000 R beats, exactly the model, luma and tile reads of the frames
with no line fetched twice in a frame. A steady-state frame holds R for 13,737,600 cycles, since
each of its 1,036,800 tile beats holds R for two, which is 86% of its cycles.

The run at a1b6217 took 762 s of wall time, beside the bench runs, and the one at e8eec1c 721 s.
Verilator reported 760 s and 715 s of CPU on one thread, 134 and 142 us of simulated time a second.
Both used at most 963 MB of memory, after a build of 31 s with 4 jobs.

The run checked every frame for these, and all passed:

- no drop (``DROP_NUM`` and ``IRQ_STATUS.overrun`` at every ``frame_done`` and at the end) and
  no ``axi_error``
- every frame done, in order, and the engine idle with no AXI transfer open at the end
- no AXI protocol or address-map error in the memory model, and no failed assertion of the design
- level-1 and level-2 luma, the level-2, level-1 and level-0 masks and the refine bitmap equal to
  what the pattern gives (8,100 refine tiles from frame 1 on, none in frame 0)
- level-0 reads only in the refine tiles of their frame, 259,200 tile rows a frame

Not checked: the models in DRAM (the run ends without a flush) and the reference model at 8K.
The run has no stalls, stream gaps, R interleaving, resets, aborts or flushes, and it does not
replay the fixed 60 Hz period of a camera, so the slack of the frame slots (the specification,
Frames over budget) is derived and not simulated.

The checks were seen to fail on bad inputs, on frames of 24 x 15 tiles with a copy of the bench
changed outside the repository (its frame limit lowered to 3 M cycles):

- an extra frame streamed into a busy slot failed on ``DROP_NUM``
- a read latency of 400 cycles gave 1,671 pixels per 1,000 cycles and failed the rate
- a foreground tile added in frame 3 failed the level-0 read check, the count of tile rows and 43
  mask and bitmap words
- one stream pixel of frame 2 set to 0 failed the level-1 and level-2 luma and the level-1 mask
- no handover for frame 2 failed on the frame limit
- an extra frame taken without a handover at the end failed the idle check

::

  BENCH ERROR 961596.8 ns frame dropped at frame 4 done: IRQ_STATUS 0x00000003 DROP_NUM 0x00010006
  BENCH ERROR 1404520.9 ns 1105920 pixels in 661829 cycles, below the 1,991 pixels per 1,000 cycles of 8K60
  BENCH ERROR 641108.5 ns level-0 read of 0x0038000000, 4 beats, at pixel (0, 0) of frame 3, not a row of an active tile
  BENCH ERROR 785055.7 ns frame 3 level-2 mask at 0x0040800000 expected 00000000000000000000000000000000 seen 000000000000000000000000000000ff
  BENCH ERROR 785055.7 ns frame 3 read 3008 level-0 tile rows, expected 2880
  BENCH ERROR 607433.7 ns frame 2 level-1 luma at 0x0020000960 expected 010301020101010000ff00fe00fd00fc seen 010301020101010000ff00bf00fd00fc
  BENCH ERROR 3431042.5 ns frame 2 not done within 3000000 cycles
  BENCH ERROR 1320363.6 ns engine not idle after the last frame (STATUS 0x00000025)

A frame of 30 x 15 tiles, whose pattern is not a quarter, failed the pattern check. The check of
the frame number at each start and at each ``frame_done``, the ``axi_error`` bit and the count of
open AXI transfers at the end were not seen to fail, because no bad input at the ports reaches
them without a fault in the engine.

8K frames with the final lookup
-------------------------------

The run was repeated at commit 43ec18e, whose cache takes every lane lookup in its own slot
(``hit_latency.rst``). The workload rose from 2,014 to 2,064 pixels per 1,000 cycles with that
change, and the 8K frames from 2,077 to 2,084:

=========================== ============ =====================================
interval, start to start    cycles       frame, ``frame_done`` to ``frame_done``
=========================== ============ =====================================
frame 2 to 3                15,993,864   frame 1: 15,993,865
frame 3 to 4                15,993,865   frame 2: 15,993,865
frame 4 to 5                15,758,437   frame 3: 15,758,437
mean                        15,915,388
=========================== ============ =====================================

::

  frames 2 to 5: 99532800 pixels in 47746166 cycles, mean 15915388 cycles a frame against 16666667 at 60 Hz
  FIGURE px_per_kcycle_8k 2084
  ran in 708 s, peak memory 963 MB
  throughput_8k PASS

The longest frame takes 96.0% of the 60 Hz period, and every check listed above passed.

Dropped frames in the workload
------------------------------

The workload offers every frame as soon as its slot is free, so a drop there means that a slot
was not freed by ``frame_done``. It now reads ``DROP_NUM`` and the overrun bit of ``IRQ_STATUS``
after its last frame and fails unless both are zero. To see the check fail, one extra frame was
offered into a busy slot after frame 7 with this temporary change, which was not committed::

  @@ test_workload
         start_frame($sformatf("frame%0d", f), 1'b1);
       end
  +    start_frame("frame0", 1'b0);
       for (int f = frames - 2; f < frames; f++) begin

Frame 8 was dropped, every other check of the run passed, and the run failed on the new checks
alone::

  frame 8 (frame0) started in slot 0 at cycle 114268, not to be processed
  FIGURE px_per_kcycle 2014
  BENCH ERROR 137508.1 ns apb: DROP_NUM after the workload 0x028 read 0x00010008, expected 0x00000000 under 0xffffffff
  BENCH ERROR 137578.1 ns apb: overrun after the workload 0x00c read 0x00000002, expected 0x00000000 under 0x00000002
  BENCH FAIL

With the change reverted all 12 bench runs pass (22.2 s in all), and the workload run passes in
the four-state simulator as well.
