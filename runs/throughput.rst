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
