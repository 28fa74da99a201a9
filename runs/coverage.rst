Testbench coverage
==================

Sign-off's coverage check builds the RTL with Verilator line and branch coverage, runs the twelve
bench runs of ``design.json`` and counts the lines and branches that all runs together reach, each
module once however many instances it has. The bar is 90% of lines and 90% of branches. Every
coverage figure below comes from ``signoff run signoff/bgs_top.toml --only coverage --out
build/signoff_cov`` on 4 cores.

Before
------

On commit 5e98dad the check already passed, with 14 points unreached::

  PASS  coverage     3 of 3 items passed, 33 s
  lines     99.418 % (at least 90), 2393 of 2407 covered
  branches  98.717 % (at least 90), 1077 of 1091 covered

  rtl/bgs_cache_fill.sv:104      if         if (entry_wb_pending[e] && entry_victim[e] == entry_line[request_entry]) begin
  rtl/bgs_cache_lookup.sv:477    if         if (join_completes) begin
  rtl/bgs_lane.sv:285            case       default: begin
  rtl/bgs_mask.sv:331            else       if (bitmap_push) begin
  rtl/bgs_prop.sv:327            case       default: begin
  rtl/bgs_pyramid_writer.sv:310  else       if (offset_sum[4]) begin
  rtl/bgs_pyramid_writer.sv:312  if         if (page_low_carry[level]) begin
  rtl/bgs_regs_bridge.sv:97      cond_else  req_index <= (apb_paddr[1:0] == 2'b00) ? apb_paddr[11:2] : '1;
  rtl/bgs_seq.sv:165             cond_then  ... (slot_ready == 2'b11) ? oldest_ready : slot_ready[1];
  rtl/bgs_seq.sv:215             else       if (!slot_ready[!frame_ready_slot]) begin
  rtl/bgs_seq.sv:419             case       default: begin
  rtl/bgs_seq_lines.sv:355       if         end else if (chain) begin
  rtl/bgs_top.sv:108             cond_then  assign core_reset = scan_mode ? !rst_n : !core_rst_n_sync;
  rtl/bgs_top.sv:109             cond_then  assign apb_reset = scan_mode ? !presetn : !apb_rst_n_sync;

Each point was then either reached by a bench run, excluded with the reason why no input reaches
it, or left open with its cause. The RTL was not changed.

Runs extended
-------------

Three runs were extended, so the bench keeps its twelve runs:

- ``model_base_high`` now places the level-2 buffer of slot 1 at 0x82_FFFF_FE00, so the pyramid
  builder's burst address carries across 0x83_0000_0000 (``bgs_pyramid_writer.sv:312``).
- ``overrun`` ends with two frames of the ``small`` case from zeroed models, built back to back
  with B responses held 4,000 cycles. ``CTRL.enable`` is cleared after the second stream, so both
  frames are READY at once, and when it is set again the older frame must be done first
  (``bgs_seq.sv:165`` and ``:215``). The generator now also writes the models of that case after
  frames 1 and 2.
- ``reset_both`` ends with both resets in scan mode. ``isp_tready`` must fall at the first core
  edge after ``rst_n`` falls, because the reset then bypasses its synchronizer
  (``bgs_top.sv:108`` and ``:109``). Scan mode ends while both resets are still held.

Exclusions
----------

The exclusions stand at the end of ``signoff/bgs_top.toml``, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - point
     - why no input reaches it
   * - ``bgs_lane`` default arm
     - The line-slot state has seven named codes in three bits, each with its own arm.
   * - ``bgs_prop`` default arm
     - The propagation state has seven named codes in three bits, each with its own arm.
   * - ``bgs_seq`` default arm
     - The pass state has eleven named codes in four bits, each with its own arm.
   * - ``bgs_mask.sv:331`` else
     - The arm repeats a refine-bitmap read that lost the shared port to the tile scheduler. The
       mask writer reads the bitmap only after the last fine result, when the scheduler's walk of
       the frame has ended, and the next walk starts only after the frame is done.
   * - ``bgs_pyramid_writer.sv:310`` else
     - A burst that ends inside a 256-byte page needs a level that is not a whole number of pages
       or a luma base that is not 256-byte aligned. Levels hold 512 T and 128 T bytes with T even,
       and the interface specification requires aligned luma bases.
   * - ``bgs_cache_fill.sv:104``
     - A fill waits here only for a line allocated again while the write-back of its eviction has
       no B response. Write-backs go out in allocation order and their B responses return in
       order, and an entry with a dirty victim is freed only by its B, so at most 15 allocations
       can follow an eviction before its B. The smallest frame that evicts (T = 8) makes 31, each
       with a dirty victim, before the evicted line is used again. The cache's unit bench replays
       the case.

For the last point, a probe in a scratch copy of the bench timed every model-line read that
followed a write-back of the same line in ``lookup_during_fill``. With B responses held 400 cycles
each read came at least 441 cycles after its B, and with 1,000 or 1,500 cycles at least 425 and
397 cycles after it, because the miss table filled up and held the allocations back. The bench description had claimed this case for
that run, and it now lists it as unreached.

After
-----

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - commit 5e98dad
     - with the changes above
   * - lines
     - 99.42% (2,393 of 2,407)
     - 99.83% (2,390 of 2,394)
   * - branches
     - 98.72% (1,077 of 1,091)
     - 99.72% (1,079 of 1,082)
   * - points excluded
     - 0
     - 9
   * - coverage check time
     - 33 s
     - 37 s (50 s on a busier machine)
   * - simulated time of the twelve runs
     - 1,403 us
     - 1,429 us

Three points stay unreached::

  rtl/bgs_cache_lookup.sv:477    if         if (join_completes) begin
  rtl/bgs_regs_bridge.sv:97      cond_else  req_index <= (apb_paddr[1:0] == 2'b00) ? apb_paddr[11:2] : '1;
  rtl/bgs_seq_lines.sv:355       if         end else if (chain) begin

A lane lookup that joins a fill in the cycle of its last beat, and a commit to the next frame in
the cycle after the last dispatch of a frame, can both occur, but only with cycle-exact timing
that the ports do not show. None of 120 seeds of ``lookup_during_fill``, ``flush``, ``abort``,
``bitmap_marks`` and ``reset_both`` met either, so they are not excluded and have no run.

Checks that found design faults
-------------------------------

Two new checks failed on the RTL of 5e98dad. Both showed the RTL departing from the interface
specification, so the RTL was changed and both checks now run in the twelve listed runs:

- ``reset_transfer`` reads ``ID`` at 0x001 and 0x003 and writes ``IRQ_ENABLE`` at 0x012. The
  interface specification (Ports) says that bits [1:0] of ``apb_paddr`` are ignored, but the bridge
  sent such an address to the unmapped word 0x3FF::

    BENCH ERROR 1569.4 ns apb: ID at 0x001 0x001 read 0x00000000, expected 0x42475301 under 0xffffffff
    BENCH ERROR 1639.5 ns apb: ID at 0x003 0x003 read 0x00000000, expected 0x42475301 under 0xffffffff
    BENCH ERROR 1779.6 ns apb: IRQ_ENABLE after a write at 0x012 0x010 read 0x00000000, expected 0x00000015 under 0xffffffff

- ``overrun`` clears ``CTRL.enable`` 1,000 cycles into the stream of frame 7 (taken at cycle
  110,418). The interface specification (Requests that meet) says that a frame being built keeps
  building. The pyramid builder instead stopped it (``stop = building & (abort | !enable)``). At
  cycle 111,440 the enable fell and ``stop`` and ``cancel`` rose in the same cycle, at 111,454
  ``frame_cancel_valid`` freed slot 1, and frame 7 was never done::

    BENCH ERROR 174627.7 ns frame 7 not done after 60000 cycles (STATUS 0x00000000 FRAME_NUM 0x00060007)

The bridge now keeps ``apb_paddr[11:2]`` for every access, and the pyramid builder stops a frame
only on abort. With these changes all twelve runs pass in ``tests/run_bench.sh``. The
specification does not say that a READY frame waits while ``CTRL.enable`` is 0. The RTL holds it,
as the ``overrun`` run shows (``STATUS`` 0x1E0 with both frames built), and the run does not
depend on either reading.

Other checks
------------

Every listed run passed in ``tests/run_bench.sh``, in the four-state simulator (``make
bench-4state``, 15 s for all runs) and in sign-off's bench check (30 s with the build, 12.7 s of
runs). The extensions add 25 us of simulated time to ``overrun`` and 1 us to ``reset_both``. Wall
times on the shared machine varied by more than that between repeats (14 to 20 s for all runs of
``tests/run_bench.sh``, before and after alike), so the simulated time is the figure to compare.

The mutant check on the final bench (``signoff run signoff/bgs_top.toml --only mutants --out
build/signoff_mut_cov``, 4 cores) took 650 s:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - draw
     - caught
     - bar
   * - all modules
     - 26 of 30
     - 26 of 30
   * - control logic
     - 15 of 20
     - 14 of 20

The survivors are those listed in the mutant run record, and one more in control logic:
``bgs_cache_lookup.sv:231`` with ``!entry_tag_written[e]`` stuck at 1, which lets the lowest open
miss-table entry take every tag-write slot again, so the other fills wait longer. The bench of
commit 5e98dad also passes every run with this mutant on, so the lower count does not come from
the changes here. It changes timing only, and no port-level test for it was found.

Coverage is now part of ``make signoff-function``, which CI runs. With the coverage check, that
target (lock, design, bench, mutants and coverage) takes about 12 minutes on 4 cores.
