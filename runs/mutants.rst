Mutant runs
===========

The first mutant run (commit 24013cf) stopped before any mutant: with no
mutant on, the workload run failed on the RTL as the open synthesis front end reads it. Level-1
pixels 2 to 5 of every word were zero::

    BENCH ERROR 25858.8 ns scoreboard: frame 0 level-1 luma offset 0x0 at 0x0020000000
      expected 00dd00db00d900d400d200d000cb00c9 seen 00dd00db000000000000000000cb00c9

The pyramid wrote its row registers by part-selects at a run-time offset (``level1_row[32 *
level1_beat +: 32] <= ...``). The front end turns these into shifted masks whose written Verilog
shifts by the full width for offsets 1 and 2, so those writes were lost. Commit c0469bb writes
each part at a constant offset in a loop, and the workload run then passed on that reading too.

The second run drew 30 mutants over all modules and 20 in control logic. It caught 22 of 30 (26
needed) and 18 of 20. Four survivors got better tests in commit 15a824c: a spread case whose
blocks jump 150 to 400 codes so that both lanes' squarers see large distances (two arithmetic
survivors), a check of STATUS.busy against STATUS.pass on every read (an abort survivor), and
foreground in tiles 64 to 127 of a bitmap word in the full-line case (a mark survivor).

============ ========== ================== =================
Run          Commit     All modules         Control logic
============ ========== ================== =================
mutants-1    24013cf    not run (bench)     not run
mutants-2    c0469bb    22 of 30            18 of 20
mutants-3    15a824c    26 of 30            18 of 20
CI           a5b095a    26 of 30            15 of 20
mutants-4    13ee5ea    26 of 30            16 of 20
============ ========== ================== =================

The draw moves when RTL changes, so the CI row drew other control mutants after the read-overlap
change of d7a6f18. The survivors there, each without a port-level test yet:

- ``bgs_mask.sv:189`` ends a mask burst early at the last coarse result. Addresses and data are the
  same, and the specification leaves the burst split free.
- ``bgs_pyramid_writer.sv:334`` repeats a frame report while the sequencer ignores it.
- ``bgs_clock_gate.sv:16`` holds a lane's clock gate on, which changes power and no output that a
  test reads. The proof of that did not finish.
- ``u_cache.u_lookup.owner_ok`` changes which way a victim is taken from, which the specification
  does not fix at the ports.
- Control survivors: ``bgs_lane.sv:237`` frees a slot one cycle late, ``bgs_sched.sv:292`` spaces
  row requests 4 cycles apart instead of 8 (2,007 against 2,014 px per 1,000 cycles),
  ``bgs_seq.sv:349`` gives ``fine_last`` its value one cycle later, and ``bgs_mask.sv:186`` differs
  only if the scheduler and the mask writer read the refine bitmap in one cycle, which the pass
  order excludes. Each changes timing only, and no port-level test for them was found.

mutants-4 adds a check that frame f+1's first level-2 read comes before frame f's last mask
write in the back-to-back runs, as the read overlap specifies, which catches ``bgs_seq.sv:168``.
Each survivor above was also run on 12 further seeds, stalls and latencies without a failure.
The all-modules bar is met with no margin and the control bar with two mutants to spare.

Seed-2 review draw
------------------

A review draw with ``--seed 2`` on 2108339 left seven survivors. The seed-2 draw depends on the
RTL only, so every run below drew the same 50 mutants. Four now fail a run, and three change
nothing that the ports show.

============= ========== ================== =================
Run           Commit     All modules         Control logic
============= ========== ================== =================
mutants-s2-0  2108339    26 of 30            17 of 20
mutants-s2-1  231cde5    28 of 30            18 of 20
mutants-s2-2  10de252    28 of 30            19 of 20
============= ========== ================== =================

Caught since mutants-s2-2, with the run that fails:

- ``bgs_gmm_sort.sv:27``, lane 0's select of Gaussian 2 for place 0 held at 0. At
  ``alpha_shift`` 3 no spread update lifted the last Gaussian above both others. The spread case
  now has a seventh frame at ``alpha_shift`` 1, in which about 580 updates a lane do so, and
  ``model_base_high`` fails on the models after it::

    BENCH ERROR 223717.0 ns scoreboard: models_after6 model line 0 mixture 2 at 0x0245678920
      expected c407f3d61091f0dc0a13e8f68be88866 seen c407f3d61091f0dc0a13e80000000000 (bytes ffff)

- ``bgs_sched.sv:227``, bit 27 of the scheduler's row base held at 0 when the walk stays in a
  tile row. The level-0 bases of ``model_base_high`` now have bit 27 set, and the tile reads land
  outside every region::

    BENCH ERROR 35120.5 ns axi: read of 0xabc5ef8900, 4 beats, outside every region

- ``bgs_cache_lookup.sv:327``, every victim taken from way 0. A new check holds each line of a
  set with at most two model lines (sets 32 to 63 of the ``small`` case) to one fill until a
  reset or a flush, because LRU replacement in two ways never evicts either line. It fails in
  ``lookup_during_fill`` and ``overrun``::

    BENCH ERROR 9472.5 ns model line 32 filled again, although its set holds only 2 lines of the frame

- ``bgs_cache_lookup.sv:261``, the miss-table compare of entry 7 held at 0, so a lookup during
  that entry's fill allocates the line a second time. A new check in the memory model fails when
  a fill (ID 0) starts while an earlier fill of the same line is open. With 10% stalls the lanes
  met fills only in entries 2, 4, 8, 10, 12 and 14, so ``lookup_during_fill`` now stalls the
  memory 30% of cycles, where entries 5, 7, 9 and 11 are met too::

    BENCH ERROR 20981.5 ns axi: fill of 0x0010005700 while an earlier fill of the line is still open

Survivors without a port-level test:

- ``bgs_seq_lines.sv:236`` keeps the luma request iterator's row counter at a pass restart. The
  counter is used only in the fine pass and is cleared again where the iterator steps from the
  coarse pass to the fine pass, so no output changes. The proof did not finish in its time.
- ``bgs_pyramid_writer.sv:137`` lets the level writer start a burst of a frame that an abort has
  cancelled, in the 5 to 9 cycles before the frame's end reaches the writer, if a full burst
  waits in the FIFO. The extra 256 bytes go to the abandoned frame's own level buffer. A design
  that saw the abort those few cycles later writes the same, and the abort's arrival in the core
  is known at the ports only to within the 2 to 3 ``pclk`` cycles of the APB crossing, so no
  port-level test separates them. The other causes of a cancel are frames of a wrong size, which
  the interface leaves unspecified.
- ``bgs_lane.sv:210`` drops the reset of the lane's pixel-buffer pointer. The two buffers are
  used in turn and both are free after a reset, so starting with either one is the same at the
  ports.

The entries that the lanes meet were counted in a copy of the RTL with a counter added, which is
not part of the project. The seed-2 runs ran the mutant check only, without the rest of the
sign-off.

Default draw
------------

The whole sign-off on 2108339 (the sign-off row) drew the default mutants, and mutants-s1-1
drew the same ones on 5076ef3, with the seed-2 checks in. Both left the same nine survivors, so the seed-2 checks
catch none of them and lose nothing.

============= ========== ================== =================
Run           Commit     All modules         Control logic
============= ========== ================== =================
sign-off      2108339    26 of 30            15 of 20
mutants-s1-1  5076ef3    26 of 30            15 of 20
mutants-s1-2  ab9253f    26 of 30            16 of 20
signoff-6     b846a19    26 of 30            16 of 20
============= ========== ================== =================

``bgs_cache_lookup.sv:231`` picks the oldest active entry for the next tag write, even when its
tag is written, so a waiting entry gets its tag only when every older entry has closed. Data stay
right, but in a hand run the workload fell to 581 pixels per 1,000 cycles and still passed,
because the run printed its rate without judging it. The workload run now fails below the 1,991
pixels per 1,000 cycles of 8K60 (the specification's throughput budget)::

    BENCH ERROR 461817.3 ns 163840 pixels in 281975 cycles, below the 1,991 pixels per 1,000 cycles of 8K60

The other eight are the survivors of the CI row above, with the same lines and changes, and
they keep no port-level test for the reasons given there: ``bgs_mask.sv:189`` (burst split),
``bgs_pyramid_writer.sv:334`` (a repeated frame report that the sequencer ignores),
``bgs_clock_gate.sv:16`` (a lane's clock gate held on), ``u_cache.u_lookup.owner_ok`` (the way
a victim is taken from), and the control survivors ``bgs_lane.sv:237``, ``bgs_sched.sv:292``,
``bgs_seq.sv:349`` and ``bgs_mask.sv:186``. Of these only ``bgs_sched.sv:292`` was measured
against the new rate check, at 2,007 pixels per 1,000 cycles, which is above it. The others were
not run again by hand here.

In mutants-s1-2 the workload run catches ``bgs_cache_lookup.sv:231``, and the other eight
survive. The whole sign-off signoff-6 drew the same mutants on b846a19 and left the same
eight survivors (``runs/signoff_6.rst``). The seed-2 draw was not run again on ab9253f, whose only change after mutants-s2-2 is
the workload's rate check.

The sign-off's gate-level simulation and every physical check were not run for these records.
The design, bench and coverage checks ran on ab9253f (run func-1) and passed: twelve runs, the
workload at 2,014 pixels per 1,000 cycles, and coverage at 99.8% of lines and branches. The
limits lock was not compared, because the clone has no lock to compare with.

Tests for the default-draw survivors
------------------------------------

Each of the eight survivors above now has a test that fails on it. mutants-s1-3 repeated the
default draw on 3b59d29 first and left the same eight. Two of them change what the ports show,
once the interface specification fixes it, and the sign-off bench now catches both. The other six
change timing inside the block, or states that no top-level run reaches. Sign-off refuses a
``bind`` in its bench::

    fail bench/inside: 4 places where the bench reaches inside the design: tb/bgs_tb_bind.sv:109 bind bgs_lane, ...

so their checks are bound into the design units in a bench run of their own (``make unit-bound``,
all twelve runs with ``tests/unit/bound/bgs_bound_checks.sv``), or are unit tests. The sign-off's
mutant check simulates a flattened netlist, where no unit is left to bind to, so these six still
count as survivors in its score.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - survivor
     - test
     - where
   * - ``bgs_mask.sv:189``
     - Every mask burst has the length that the interface specification (AXI master, Mask bursts)
       now gives. The level-2 and level-1 masks are one run, so a burst crosses from one to the
       other.
     - sign-off bench, ``bgs_tb_port_rules.sv``
   * - ``bgs_sched.sv:292``
     - Two row reads of one tile are at least 8 cycles apart (Tile-row reads) where the slave held
       no read address.
     - sign-off bench, ``bgs_tb_port_rules.sv``
   * - ``bgs_clock_gate.sv:16``
     - A gated clock rises only after a cycle with its enable, reset or ``scan_en`` high
       (specification, Clock gating).
     - bound into ``bgs_lane``, ``bgs_mask``, ``bgs_pyramid``
   * - ``bgs_lane.sv:237``
     - A line slot is free in the cycle after the line's last write and result (specification,
       Units).
     - bound into ``bgs_lane``
   * - ``bgs_pyramid_writer.sv:334``
     - Each frame taken is reported once (specification, Frame flow).
     - bound into ``bgs_pyramid_writer``
   * - ``bgs_seq.sv:349``
     - The line stream starts with its last lines set to 4 T - 1 and 20 T - 1 (specification,
       Units).
     - bound into ``bgs_seq``
   * - ``u_cache.u_lookup.owner_ok``
     - A lane lookup is refused exactly when the specification of the lookup before 2592912 said,
       and the cache unit test ``busy_way`` looks up a set whose other way fills in entry 11 while
       entries are free. Both were rewritten for the present lookup (see `Merged lookup`_).
     - bound into ``bgs_cache_lookup``, cache unit bench
   * - ``bgs_mask.sv:186``
     - The mask writer repeats a refine-bitmap read that lost the shared port, and the bitmap in
       DRAM equals the one read (specification, Masks).
     - mask writer unit bench, ``bitmap_conflict``

The owner_ok survivor was described above by its effect on the victim, which is wrong. It inverts bit
1 of the one-hot way of miss-table entry 11 where the lane's set is checked for busy ways, so a
fill of way 0 in entry 11 makes both ways look busy and a fill of way 1 neither. It changes which
lookups are refused, not the victim. Entry 11 is used only when entries 0 to 10 are busy, and no
top-level run met it with an entry free: with entry 11 changed by hand, all twelve runs passed
with the bound checks in. The victim way itself keeps the check of the seed-2 draw (a set with two
lines is filled once), and no check at the ports models the LRU order of sets with more lines.

Demonstrations
~~~~~~~~~~~~~~

The two port-level tests failed in the sign-off's own mutant runs of mutants-s1-4, and each
failed again when its ``.log.cmd`` was run by hand from an export of aeb41f6::

    $ sh build/so_mut1/mutants/runs/3.log.cmd          # bgs_mask.sv:189, model_base_high
    BENCH ERROR 13491.5 ns rules: mask burst at 0xc0000010c0 in the level-2 and level-1 mask run has 2 beats, expected 4

    $ sh build/so_mut1/mutants/runs/100.log.cmd        # bgs_sched.sv:292, lookup_during_fill
    BENCH ERROR 10504.5 ns rules: tile-row read at 0x0025000200 6 cycles after the one before, less than 8

The other six were applied by hand to a copy of ``rtl/``, as the sign-off describes them, and the
bench with the bound checks (as ``tests/unit/bound/run.sh`` builds it) ran ``workload``, or the
unit bench ran its test. The copy is not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - survivor and change
     - failing line
   * - ``bgs_clock_gate.sv:16``, lane 1's gate held on: ``.test_enable (scan_en || LANE == 1)`` in
       ``bgs_lane.sv``
     - ``[43.0 ns] %Error: bgs_bound_checks.sv:25: Assertion failed in
       bgs_tb.dut.u_lane_1.u_gate_check: gated clock ran while its enable was low``
   * - ``bgs_lane.sv:237``, lane 1's ``write_valid`` inverted: ``(LANE == 1 ? !write_valid :
       write_valid) && write_last``
     - ``[11294.0 ns] %Error: bgs_bound_checks.sv:63: Assertion failed in
       bgs_tb.dut.u_lane_1.u_lane_check...: slot 0 still busy in the cycle after its last write
       and result``
   * - ``bgs_pyramid_writer.sv:334``, ``active[0]`` at 1: ``(slot == 0 ? 1'b1 : active[slot]) &&
       mark_valid[slot]``
     - ``[10445.0 ns] %Error: bgs_bound_checks.sv:110: Assertion failed in
       bgs_tb.dut.u_pyramid.u_writer.u_report_check...: slot 0 reported ready with no frame of
       the slot waiting``
   * - ``bgs_seq.sv:349``, ``fine_last`` loaded in every state but ``SETUP_START``
     - ``[10456.0 ns] %Error: bgs_bound_checks.sv:145: Assertion failed in
       bgs_tb.dut.u_seq.u_stream_check...: line stream starts with last lines 127 and 0, expected
       127 and 639``
   * - ``owner_ok``, entry 11's way bit inverted: ``owner_busy = owner_busy | ((e == 11) ?
       {!entry_way[e], !entry_way[e]} : (2'b01 << entry_way[e]))``, cache unit test ``busy_way``
     - ``[72000] %Error: bgs_bound_checks.sv:215: Assertion failed in
       tb_cache.dut.u_lookup.u_refuse_check...: lane 0 lookup of line 178 refused, with usable
       ways 10, 4 free entries and the tag cycle elsewhere``
   * - ``bgs_mask.sv:186``, ``1'b1 && (bitmap_wait == 2'd3)``, mask unit test
       ``bitmap_conflict``
     - ``ERROR   113.5 ns refine bitmap at 0x12340002a0 is dbbeec0c48ddf8d202726288db7ffba6,
       expected 244113f3b722072dfd8d9d7724800459``

The ``seq`` line shows the stale ``fine_last`` of the first frame after reset (0). The mutant
differs from the RTL only where the frame size changed since the last frame, or after a reset.
The ``plain`` mask unit test passes on the ``bgs_mask.sv:186`` mutant, because only a lost read
shows it.

Default draw with the new tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============= ========== ================== =================
Run           Commit     All modules         Control logic
============= ========== ================== =================
mutants-s1-3  3b59d29    26 of 30            16 of 20
mutants-s1-4  aeb41f6    27 of 30            17 of 20
============= ========== ================== =================

mutants-s1-4 catches ``bgs_mask.sv:189`` in ``model_base_high`` and ``bgs_sched.sv:292`` in
``lookup_during_fill``, and the other six survive for the reason given above. The commits after
aeb41f6 change no file of the sign-off bench, so the draw there would give the same result.

Seed-3 draw
-----------

mutants-s3-1 ran ``--seed 3`` on bca9dc4 and caught 26 of 30 and 16 of 20. Three further mutants
were proved to change no output and were redrawn. None of the eight survivors is one of the
default draw's.

- ``bgs_lane.sv:363``, bit 2 of ``cooldown`` inverted where it is decremented. The cooldown is
  only ever loaded with 4, and it then counts 4, 7, 2, 5, 0 instead of 4, 3, 2, 1, 0. Only its
  zero is read, so the lane behaves the same. The proof did not finish.
- ``bgs_cache_wb.sv:126``, ``AW_ADDR`` instead of ``AW_DONE`` as the reset value of
  ``aw_state``. The state then steps to ``AW_SEND`` and loads an unused address, but it reaches
  the AXI port only while a write-back job is valid, and every job sets it first, so no output
  changes.
- ``bgs_gmm.sv:128``, bit 12 of lane 1's sum of the two largest weights held at 0. The sum reaches
  4,096 with a third Gaussian of nonzero weight only when ``weight_init`` is well above its reset
  value of 205 (with ``alpha_shift`` 3 and ``weight_init`` 1,000, two misses give 3,136 + 1,000 =
  4,136), and no case has such a value. A case with it and a pixel that then matches the third
  Gaussian would catch the mutant. It is not written yet.
- ``bgs_clock_gate.sv:14``, lane 1's gate enable held at 1. The bound clock-gate check catches it:
  with ``.enable (busy || LANE == 1)`` in a copy of ``bgs_lane.sv`` the bound bench's ``workload``
  stops with ``[43.0 ns] %Error: bgs_bound_checks.sv:25: Assertion failed in
  bgs_tb.dut.u_lane_1.u_gate_check: gated clock ran while its enable was low``. It still counts as
  a survivor in the sign-off's score.
- ``bgs_lane.sv:336``, lane 0 taking the refine flag of its slot 0 for every read's cooldown. With
  two lanes every tile gives each lane 8 lines, first in slot 0, so the flags differ only where
  slot 0 has already taken the next tile's first line while slot 1 still reads, at a boundary
  between a refine tile and a plain one. The runs show no change at the ports, and no lane unit
  bench checks the read spacing.
- ``bgs_seq.sv:174``, the abort ending without waiting for slot 0 to leave BUILDING. The
  ``abort`` run aborts while frame 2 builds in slot 0, but the other conditions of the abort's end
  hold it longer. Hand runs of ``abort`` on a copy with the condition removed passed with B
  responses delayed up to 40, 200, 400 and 1,000 cycles (``+bdelay``).
- ``bgs_regs_bridge.sv:66``, the bridge's acknowledge branch taken for ``pready_q`` also while the
  core is in reset. The access is then answered at once with PSLVERR by the branch that follows,
  as in the RTL, unless PSEL has fallen in the middle of the access, which APB does not allow. No
  test can separate them.
- ``bgs_pyramid.sv:129``, the builder taking a beat in the cycle in which an abort cancels its
  frame. The beat belongs to the cancelled frame, whose level buffer is abandoned, and the abort's
  arrival in the core is known at the ports only to within the 2 to 3 ``pclk`` cycles of the APB
  crossing, as for ``bgs_pyramid_writer.sv:137`` of the seed-2 draw.

============= ========== ================== =================
Run           Commit     All modules         Control logic
============= ========== ================== =================
mutants-s3-1  bca9dc4    26 of 30            16 of 20
============= ========== ================== =================

Seed-4 draw
-----------

mutants-s4-1 ran ``--seed 4`` on 3c5f822 and caught only 22 of 30, below the bar of 26, and 17
of 20. The sign-off gave ``fail all: 73.333 % (at least 85), 22 of 30 caught``. The eleven
survivors, with what each changes:

- ``bgs_lane.sv:443``, lane 1 comparing the child of the other level-0 row
  (``select_child[1]`` inverted). Every foreground block of the cases started and ended on an
  even level-0 row, so the two rows of children always gave the same mask bits. Commit 47fa734
  moves the blocks of the ``adjacent`` case down one row, and ``bitmap_marks`` then fails on a
  copy of ``bgs_lane.sv`` with ``select_child ^ ((LANE == 1) ? 2'b10 : 2'b00)``::

      BENCH ERROR 67251.9 ns scoreboard: frame 1 mask offset 0x990 at 0x0027000990 expected 03ffffc0000000000000000000000000 seen 0000000003ffffc00000000000000000 (bytes ffff)

- ``bgs_clock_gate.sv:16``, lane 1's gate enable held at 1 at the cell's ENA pin. The bound
  clock-gate check catches it as in the seed-3 draw, outside the sign-off's score.
- ``bgs_cache_fill.sv:104``, the fill's check for a write-back still waiting for its B response
  made on another entry's line. The case needs a line allocated again before the B response of
  its own eviction, which no top-level run reaches (see the testbench notes). The cache unit
  bench catches it, outside the sign-off's score: on a copy with ``request_entry ^ 2`` there,
  ``refetch`` gives ``ERROR cycle 431: read of line 71 before the B of its write-back``.
- ``bgs_cache_fill.sv:189``, the first fill phase never writing a buffered beat. The fill then
  writes in the other phase only, which changes timing alone, and the workload stays above the
  8K60 rate.
- ``bgs_cache_fill.sv:155``, R taken while the beat's buffer entry is full whenever any bank is
  filled. A buffered beat waits at most 4 cycles for a fill phase of its bank, and the next beat
  of that bank comes 8 beats later, so the entry is always empty by then and nothing changes.
- ``bgs_cache_wb.sv:186``, the write-back read pipeline without its reset. It shifts in the read
  enable, which is 0 during a reset, so it is empty after two cycles of any reset.
- ``bgs_gmm_match.sv:109``, bit 0 of the signed difference e2 - v inverted in lane 0's
  Gaussian 1. The difference is shifted right by ``alpha_shift``, which is at least 1, so the bit
  never reaches the variance.
- ``bgs_prop.sv:158``, ``dilate_pending`` read inverted, so that the propagation unit starts a
  dilation whenever it is idle. Every repetition reads the same coarse bitmap and writes the same
  refine bitmap, and no run showed a change at the ports. Whether a repeated dilation can ever
  meet a read of the refine bitmap with other data was not analyzed.
- ``bgs_axi.sv:204``, the write order queue reported full at 6 entries instead of 4. The queue
  overflows only if a client requests an address while four bursts wait for their W beats. A
  watch of the queue in a copy of the bench (not part of the project) saw it hold 4 bursts in
  ``lookup_during_fill``, with W stalled in 80% and in 95% of the cycles of its second phase, but
  never with a request waiting. No run reaches the overflow, and whether any can was not
  analyzed.
- ``bgs_seq.sv:397``, ``frame_done`` raised on the mask writer's completion alone. The mask writer
  completes only after the last fine result, so nothing changes.
- ``bgs_sched.sv:309``, an abort that meets a tile fetch between two row requests leaving the
  fetch active for the request logic, so that a row request would follow the abort. The
  ``abort`` run's abort never lands inside a tile fetch. A run that aborts between two row reads
  of a tile would catch it, and no such run has been written yet.

mutants-s4-2 ran the same draw on 47fa734, with the ``adjacent`` case's blocks moved, and caught
``bgs_lane.sv:443`` in ``bitmap_marks`` with the line shown above. The other ten survive.

============= ========== ================== =================
Run           Commit     All modules         Control logic
============= ========== ================== =================
mutants-s4-1  3c5f822    22 of 30            17 of 20
mutants-s4-2  47fa734    23 of 30            17 of 20
============= ========== ================== =================

The seed-4 draw stays below the all-modules bar of 26. Of its seven survivors there, three
change no output in any reachable state (``bgs_cache_wb.sv:186``, ``bgs_gmm_match.sv:109``, and
``bgs_axi.sv:204`` as far as the runs show), two are caught only outside the sign-off bench (the
clock gate by the bound check, ``bgs_cache_fill.sv:104`` by the cache unit bench), and two change
timing or repeat work without a change at the ports (``bgs_cache_fill.sv:189``,
``bgs_prop.sv:158``). The proofs that would replace the first three did not finish. A port-level
test of the last two would need a figure for fill timing or refine-bitmap writes, which the
interface specification does not give.

The seed runs ran the mutant check alone. ``signoff run --only design,bench`` on 47fa734 passed
14 of 14 design items and 16 of 16 bench items, with all twelve runs in 28 s and the workload at
2,014 pixels per 1,000 cycles. The same check refused the bench while it listed the bound checks
(``bench/inside``, shown above). Coverage, gate-level simulation and every physical check were
not run for this record.

Merged lookup
-------------

The tests above were written on the lookup before 2592912, which refused a lane's lookup in its
slot whenever its set had no usable way or the table no free entry. The present lookup takes every
new lane lookup in its slot and holds one that misses without room as a replay, which is retried
only when its set and the table have room (specification, State cache, Lookup and pinning). The
refusal paragraph of the specification was replaced by these rules in d88504d. The bound check
and ``busy_way`` were rewritten to judge them:

- The lookup checker (``bgs_tb_lookup_check``, 8021c6b) requires that a new lane lookup is taken
  in its slot unless a flush runs, that a held lookup is retried exactly when its set keeps a
  usable way and the table a free entry with the lookup in the tag cycle counted, that a prefetch
  is taken exactly when its slot is free, no lookup is held, no lane asks for its set and it has
  the same room, and that a miss allocates exactly when it has room and no lane asks for its set.
- ``busy_way`` (b4bef77) holds lane 1's lookup as a replay in a set whose one way lane 0 pins and
  whose other way fills in entry 11, once with each way filling. The replay must not be retried
  before the pin's release and must be taken within two slots of it.

The default draw gives the same mutant at ``owner_ok`` as before: bit 1 of the one-hot way of
entry 11 inverted where the owner's set is checked for busy ways (in the netlist that the draw
mutates, the inverted term is the decode of ``entry_way[11]`` == 1). In the present lookup
``owner_ok`` gates only the retry of a held lookup. With entry 11 filling way 0, both ways look
busy, and a replay waits for that fill although the other way was released. With entry 11
filling way 1, neither looks busy, and a replay is retried while the set has no usable way and is
held again in its tag cycle. The data and the hit latency stay right either way, and no top-level
run holds a replay (0 replay slots in every run of ``make unit-bound`` on 8021c6b), so the
sign-off bench cannot see it. ``busy_way`` and the lookup checker catch it in the cache unit
bench, outside the sign-off's score.

Each check was seen to fail on a changed copy of ``bgs_cache_lookup.sv``, built with the cache
unit bench (``tests/unit/cache/run.sh 2``) and not committed:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - failing line
   * - ``owner_ok`` mutant, ``owner_busy | ((e == 11) ? {!entry_way[e], !entry_way[e]} : (2'b01
       << entry_way[e]))``, bench without the bound checks
     - ``busy_way``: ``ERROR cycle 1212: round 0: replay not retried within two slots of the
       release`` and ``ERROR cycle 1872: round 1: replay retried while its set had no usable
       way`` (26 pass, 1 fail)
   * - the same, with the bound checks
     - ``busy_way``: ``lane 1 replay of line 306 kept back, with usable ways 10, 4 free entries and
       a lookup of set -1 in the tag cycle`` (26 pass, 1 fail)
   * - the lookup before 2592912, ``take_lane = owner_valid && owner_ok && !flush_active``
     - ``table_full``: ``lane 0 lookup of line 105 refused while a flush does not run`` (9 pass,
       18 fail)
   * - no hold of allocations, ``room`` without ``!set_wanted``
     - ``during_fill``: ``miss of line 131 allocated, with usable ways 11, 16 free entries and a
       lane asking for its set``
   * - prefetches taken while a replay is held, ``take_pf`` without ``replay_valid == '0``
     - ``random`` seed 1: ``prefetch of line 70 taken, with 1 replays held, usable ways 10 and 11
       free entries``

Default draw on the merged lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

mutants-s1-5 ran the default draw on 79fa717 (``signoff run signoff/bgs_top.toml --only mutants
-j 3``, 768 s). The commits after it change documents only.

============= ========== ================== =================
Run           Commit     All modules         Control logic
============= ========== ================== =================
mutants-s1-4  aeb41f6    27 of 30            17 of 20
mutants-s1-5  79fa717    27 of 30            17 of 20
============= ========== ================== =================

The sign-off reported::

    PASS  mutants      2 of 2 items passed, 768 s
      all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
      control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The survivors are the six of mutants-s1-4, with the same places and changes, and each is caught
only outside the sign-off's score, as described above: ``bgs_pyramid_writer.sv:334``,
``bgs_clock_gate.sv:16`` and ``owner_ok`` in the draw over all modules, and ``bgs_lane.sv:237``,
``bgs_mask.sv:186`` and ``bgs_seq.sv:349`` in control logic. The mutant set aside by rule is
``bgs_sram.sv:27``, an inverted address bit of tile buffer 0. The port-level tests
still catch ``bgs_mask.sv:189`` (in ``model_base_high``) and ``bgs_sched.sv:292`` (in
``lookup_during_fill``).
Only the ``owner_ok`` failures were repeated on the merged RTL here. The other five rest on the
hand runs of aeb41f6 above, and their checks pass unchanged on the merged bench.

Checks on the merge
~~~~~~~~~~~~~~~~~~~

==================================================== =================================================
check                                                result
==================================================== =================================================
``tests/run_bench.sh``                               12 pass in 21.4 s, worst hit latency 5
``make unit-bound``                                  12 pass in 18.7 s, worst hit latency 5
``make unit-mask``                                   2 pass
``make unit-cache``                                  27 pass, worst hit latency 5
``tests/unit/cache/run.sh 3``                        27 pass, worst hit latency 6
``make bench-4state THREADS=3``                      12 pass
``signoff run ... --only design,bench``              14 of 14 and 16 of 16 items, 34 s, workload
                                                     2,064 pixels per 1,000 cycles
==================================================== =================================================

``tests/run_bench.sh`` and ``make unit-bound`` ran on 2ccbf11, and the other checks on 19817b7
(the cache unit bench) or c26b5b6. The commits between them change only the mask bench's file
list and documents. Coverage, gate-level simulation, the 8K throughput run, the protocol models
and every physical check were not run for this record.

Seed-4 draw on the merged lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

mutants-s4-3 ran ``--seed 4`` on 79fa717 (992 s) and drew the mutants of mutants-s4-2 again. It
caught the same 23 of 30 and 17 of 20, with the same ten survivors, so the all-modules bar of 26 is
still missed::

    FAIL  mutants      1 of 2 items passed, 992 s
      fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)

============= ========== ================== =================
Run           Commit     All modules         Control logic
============= ========== ================== =================
mutants-s4-2  47fa734    23 of 30            17 of 20
mutants-s4-3  79fa717    23 of 30            17 of 20
============= ========== ================== =================

The survivors and their reasons are those of the seed-4 draw above: ``bgs_cache_fill.sv:189``,
``bgs_axi.sv:204``, ``bgs_cache_wb.sv:186``, ``bgs_gmm_match.sv:109``, ``bgs_clock_gate.sv:16``
(lane 1's enable at the ENA pin, caught by the bound clock-gate check), ``bgs_cache_fill.sv:104``
(caught by the cache unit test ``refetch``) and ``bgs_prop.sv:158`` over all modules, and
``bgs_cache_fill.sv:155``, ``bgs_seq.sv:397`` and ``bgs_sched.sv:309`` in control logic. None of
them is in the lookup, so the merge neither adds nor removes one. No new test was written for
them here, and the miss of the bar stays open.

Sign-off and CI on the closure commits
--------------------------------------

The whole sign-off signoff-7 ran on commit 43ec18e, whose bench had the hit-latency checks but not
yet the port rules of the survivor tests, and drew the default mutants on the merged lookup. CI
then ran the same draw on commit bdc6da2, which holds every test above.

============= ========== ================== =================
Run           Commit     All modules         Control logic
============= ========== ================== =================
signoff-7     43ec18e    26 of 30            16 of 20
CI            bdc6da2    27 of 30            17 of 20
============= ========== ================== =================

signoff-7 left eight survivors at the same places as signoff-6 (Default draw above), so the
port-level tests of ``bgs_mask.sv:189`` and ``bgs_sched.sv:292`` are what raise the CI row. The CI
row left the six survivors of mutants-s1-5, each caught only by the bound checks or a unit bench.
The seed-4 draw stays below the all-modules bar (23 of 30 on 79fa717), and its ten survivors have
no new test yet.

Tests for the seed-4 survivors
------------------------------

mutants-s4-4 ran ``--seed 4`` on 5cee424 (1,048 s) and left the ten survivors of mutants-s4-3, with
23 of 30 and 17 of 20. The sign-off now names each change exactly, and those names replace the
descriptions above where they differ. None of the ten gained a port-level test. Each changes
nothing that the ports show, or nothing in any state that a port sequence reaches, for the
reasons below.

``bgs_sched.sv:309`` (control) holds the condition ``abort && !rd_req_valid`` at 0 in the logic of
``rd_req_valid`` only, not in that of ``fetch_active``. In the cycle in which the abort reaches
the scheduler, a fetch that is due for its next row then raises one more row request, and the
fetch still ends. The request is taken during the drain and its beats arrive before
``abort_done``, as in the unchanged design when the abort arrives one cycle later. The
abort's arrival in the core is known at the ports only to within the APB crossing, so no
port-level test separates the two.

The record above read this mutant as a fetch left active past the abort. Commit 643e185 makes the
first abort of the ``abort`` run land inside a tile fetch, written as soon as a tile's second row
is read (ID 2, one row pitch after the first), and keeps it because it meets that case. On a copy
of ``bgs_sched.sv`` with ``fetch_active <= 1'b1`` in that branch (not committed), the run fails::

    BENCH ERROR 38508.9 ns 15 AXI transactions open after abort_done
    BENCH ERROR 46859.5 ns AXI request after abort_done

The draw's own mutant passes it, by hand from mutants-s4-5::

    $ build/so_s4_final/mutants/bench0/test=abort,stall=10,seed=7.sh +verilator+seed+1 \
        +verilator+rand+reset+1 +test=abort +stall=10 +seed=7 +period_ns=1 +signoff_mutant=109
    tile rows at 0x00250000c0 and 0x00250002c0 read, cycle 38034
    abort at cycle 38034 with 56 transactions open
    abort done within 475 cycles
    BENCH PASS

The guard of the new wait was seen to fail once, on a copy of the bench that allowed it 10
cycles: ``BENCH ERROR 37317.5 ns no two row reads of one tile within 10 cycles``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - survivor
     - change
     - why no port-level test
   * - ``bgs_axi.sv:204``
     - bit 1 of the constant in ``order_count == 3'(ORDER_DEPTH)`` inverted, so the write order
       queue is full at 6 bursts instead of 4
     - The three write clients never hold more than 4 bursts between address grant and last W
       beat. The level writer and the mask writer each send all W beats of a burst before they ask
       for the next address. The write-back unit asks for the next address only once its line is
       read out into the 4-beat W buffer, so at most two of its bursts wait. A copy of the bench
       that logged every write address of ``lookup_during_fill`` (754 bursts) saw at most 4 bursts
       waiting for W beats at the slave.
   * - ``bgs_gmm_match.sv:109``
     - bit 0 of ``{1'b0, error} - {1'b0, gauss_s3.variance}`` inverted in lane 0, Gaussian 1
     - The step is shifted right arithmetically by ``alpha_shift`` before it reaches the variance,
       and the interface specification (Registers, ``GMM_CTRL``) allows 1 to 15, so bit 0 is always
       shifted out.
   * - ``bgs_cache_fill.sv:189``
     - ``buffer_valid[phase - 3'(q)]`` stuck at 0 in the fill-bank select, so that a fill beat is
       never written in the first fill phase (phase 2 with two lanes)
     - Each buffered beat is written in phase 6 within 8 cycles, no later than the next beat of
       its bank arrives, so R is taken at the same rate and a line completes at most 4 cycles
       later. The interface specification gives no fill timing at the ports, and the workload
       stays above the 8K60 rate.
   * - ``bgs_cache_fill.sv:155`` (control)
     - ``fill_bank == beat[2:0]`` stuck at 1 in ``rd_ready``, so a beat is taken while its buffer
       entry is full whenever any bank is written
     - For the same reason, the entry of an arriving beat is always empty or written in that
       cycle, so the term never decides.
   * - ``bgs_cache_wb.sv:186``
     - the reset of the write-back read pipeline lost
     - The pipeline shifts in the read enable, which is low from the first reset edge because the
       job is reset, so it is empty two cycles into every reset, and a reset lasts at least 40.
   * - ``bgs_seq.sv:397`` (control)
     - ``fine_results_seen`` stuck at 1 where ``frame_done`` is raised
     - The mask writer signals its last fine result in its fine phase and its completion only
       after the bitmap copy and the last B response. Both flags are cleared at a frame's start, so
       the completion always comes second.
   * - ``bgs_clock_gate.sv:16``
     - lane 1's ``enable_or_reset`` stuck at 1 at the ENA pin
     - The lane's registers on the gated clock are loaded on an accepted line, a cache read
       response or a GMM result, which come only while the lane is busy. ``luma`` is loaded at
       every edge, and the GMM pipeline takes it only with an operation issued in the cycle
       before. A clock that keeps running therefore changes no value that is used. The bound
       clock-gate check catches it, outside the score.
   * - ``bgs_cache_fill.sv:104``
     - bit 1 of ``request_entry`` inverted where the fill looks for a pending write-back of its
       line
     - Only a line allocated again before the B response of its own eviction shows it, which no
       port sequence reaches (Testbench, Not checked). The cache unit test ``refetch`` catches
       it, outside the score.
   * - ``bgs_prop.sv:158``
     - the output of ``dilate_pending`` inverted where it is read
     - Not worked out. In the mutated netlist the inverted output also feeds the flag's own next
       value, so the flag toggles while the unit is busy, and the unit starts a dilation within
       two cycles of every return to idle. A copy of ``bgs_prop.sv`` with only the idle state's
       condition written as ``dilate_start || !dilate_pending`` stops every run but
       ``reset_transfer`` with a frame that is never done, while the draw's mutant passes all
       twelve (``workload`` was run again by hand with ``+signoff_mutant=29``). The two differ in
       how a dilation request that meets a running dilation is held, and which outputs the draw's
       change can reach was not traced.

Each reason above was reached by reading the RTL, and none was proved. The sign-off's proofs of
these mutants did not finish, as before.

The draws were run again on 643e185, the last commit that changes the bench. The commits after it
change documents only.

============= ========== ================== =================
Run           Commit     All modules         Control logic
============= ========== ================== =================
mutants-s4-4  5cee424    23 of 30            17 of 20
mutants-s4-5  643e185    23 of 30            17 of 20
mutants-s1-6  643e185    27 of 30            17 of 20
============= ========== ================== =================

mutants-s4-5 (965 s) left the same ten survivors and still misses the all-modules bar::

    FAIL  mutants      1 of 2 items passed, 965 s
      fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent, 1 set aside)

mutants-s1-6 (793 s) passed with the six survivors of mutants-s1-5, so the new abort timing
loses nothing in the default draw.

Checks on 643e185
~~~~~~~~~~~~~~~~~

==================================================== =================================================
check                                                result
==================================================== =================================================
``tests/run_bench.sh``                               12 pass in 19.2 s, worst hit latency 5
``make bench-4state THREADS=3``                      12 pass
``make unit-bound``                                  12 pass in 24.5 s
``signoff run ... --only design,bench,coverage``     14 of 14, 16 of 16 and 9 of 9 items, workload
                                                     2,064 pixels per 1,000 cycles
==================================================== =================================================

Gate-level simulation, the cache and mask unit benches, the 8K throughput run and every physical
check were not run for this record. The seven all-modules survivors of the seed-4 draw keep the
draw 3 mutants short of its bar, and none of them has a port-level test.
