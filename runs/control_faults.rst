Release 1.2: five faults of the sequencer, the register file and a cache assertion
===================================================================================

Each fault has a part of a testbench run that drives it at the ports and fails on release 1.1's
RTL (fc832d1) and passes on release 1.2's. The bench still has its twelve runs, so the parts were
added to the runs where they belong, each printing ``check NAME`` as it runs. The failing lines
below are from ``tests/run_bench.sh`` on fc832d1 with the new bench, the passes from the same
script on the merge of both (and ``make bench-4state``, ``make unit-bound``, ``make unit-cache``,
all passing).

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - Fault, RTL commit
     - Run, part
     - Failure on fc832d1
     - On release 1.2
   * - Taken frame waits while ``CTRL.enable`` is 0, case a (665669c)
     - ``overrun``, ``enable_in_stream``
     - ``check enable_in_stream: frame 8 not done within 60000 cycles with CTRL.enable at 0 (STATUS 0x000000a0)``
     - done at cycle 134,416
   * - the same, case b
     - ``overrun``, ``enable_after_stream``
     - ``check enable_after_stream: frame 5 not done within 60000 cycles ... (STATUS 0x00000140)``
     - done at cycle 101,539
   * - the same, case c
     - ``overrun``, ``ready_behind_handover``
     - ``check ready_behind_handover: frame 1 not done within 100000 cycles ... (STATUS 0x00000140)``
     - done at cycle 60,767
   * - ``CTRL.enable`` written 1 during an abort (8caa65f)
     - ``abort``, ``enable_during_abort``
     - ``CTRL.enable written 1 while the abort runs``, then the frame started during the abort made 20 pyramid write requests
     - ``CTRL`` reads 0, no pyramid write
   * - Abort and flush in one write while idle (398a718)
     - ``flush``, ``abort_with_flush``
     - ``IRQ_STATUS 0x00000014 after CTRL 0x6, expected flush_refused only`` (0x7 the same)
     - ``IRQ_STATUS`` 0x18 after both writes
   * - Second flush while a flush runs (be6d275)
     - ``flush``, ``flush_in_flush``
     - ``IRQ_STATUS 0x00000008, flush_refused set by the second flush``
     - ``IRQ_STATUS`` 0
   * - Flush assertion of the cache (76d6f01)
     - ``lookup_during_fill``, ``flush_with_write_backs_open``
     - ``Assertion failed in bgs_tb.dut.u_cache.u_lookup.flush_when_idle`` with 16 write-backs waiting
     - flush accepted with 16 write-backs open, DRAM models equal the model

Causes and fixes
----------------

- The sequencer started a READY frame and committed to the next one only while ``CTRL.enable``
  was 1, although the frame had already been taken at its first beat. Both terms no longer read
  ``enable``, and the sequencer has no ``enable`` input.
- ``CTRL.enable`` took every write. It is now held at 0 in every cycle of an abort, from the
  command on, so the pyramid builder, which takes a frame only with ``enable`` at 1, takes none.
- The flush was accepted from ``abort_active``, which rises a cycle after the abort command. It now
  also tests the command.
- A flush that was not accepted always set ``flush_refused``. A flush while ``flush_active`` is 1
  is now ignored.
- The assertion ``flush_when_idle`` required the whole cache idle at a flush's start, while
  miss-table entries may still wait for their victims' B responses, which the flush waits for
  anyway. The assertion ``flush_when_settled`` now requires no pinned line, no active miss-table
  entry, no lookup in its tag cycle and none taken in the flush's first cycle, the states that
  could pin, allocate or fill a line past the flush. In a scratch unit bench (not committed) it
  passed a flush with 16 entries waiting only for B responses, with memory equal to the model over
  192 lines, and failed a flush with a prefetch fill open and one with a pinned line.

The ``overrun`` run held two frames READY by clearing ``CTRL.enable``, which no longer holds them.
It now holds them with a flush whose write-backs come after both frames' pyramid writes, with B
responses 4,000 cycles late, and checks ``STATUS`` 0x1e8 while both are built and the older frame
done first.

Run times
---------

All twelve runs took 24.2 s of simulation in sign-off before and 27.4 s after (28.8 s in
``tests/run_bench.sh``). The ``flush``, ``abort``, ``overrun`` and ``lookup_during_fill`` runs
simulate 87, 100, 145 and 82 us, against 79, 93, 122 and 40 us before.

Not covered
-----------

- Fault 5 is seen only through the design's assertion. At the ports the flush looks the same
  either way, and the four-state simulator logs the failed assertion and exits 1 with a last line
  of BENCH PASS, so only the exit code fails that run there.
- While the bench's B-response stage holds a write-back, the memory applies that write when the
  stage takes its B, so a read that is not ordered behind the held B sees the new data in that part
  of ``lookup_during_fill``.
- The abort-and-flush part runs on an empty cache, and the abort part has no model check after
  its abort.
- The cases of fault 1 use the ``moving`` and ``small`` frames, not frames of 2 x 1 tiles.
- A write of 0x6 while a flush runs ignores the flush, as any second flush, and starts the abort.
  The bench does not drive that case.
- The hit-latency counts per run in ``tb/README.rst`` are those of commit a091d47, before these
  parts were added.
