Hit latency from the first request
==================================

The testbench's hit-latency checker follows every lane lookup at the cache's lane port. It is bound
into the cache by ``tests/run_bench.sh`` and by the cache unit bench (``make unit-cache``). It counts
from the cycle in which a lane first raises ``lookup_valid`` to the cycle in which the line's first
mixture arrives, for every lookup whose line is valid at that first cycle, refused or not. On the
RTL of 9034d01 it failed 11 of the 12 bench runs and ``make unit-cache``. The figures below come
from those two scripts, run on that RTL and on the RTL of 2592912 with the same testbench.

Cause
-----

The slot cycle decided whether to take a lane lookup before its tags were read. It refused the
lookup whenever the set had no usable way, or the miss table fewer than one free entry (two while a
lookup was in its tag cycle). A lookup that would hit therefore waited for resources that it did
not need. Fills complete in the fill phases, which fall in even cycles, so a freed entry first
showed in the slot of lane 0. A waiting prefetch took it there, and lane 1 was refused again in its
own slot. The cache's own assertion exempted refused lookups and never saw this.

The unit bench showed a second fault. While a lane's lookup waited for its slot, a prefetch or the
other lane could allocate in the same set and evict the line, so the lookup then missed
(``last_way`` and random seeds 2, 4, 5, 9, 10, 11 and 12).

Lines from the bench on the old RTL::

  test=workload   FAIL (BENCH ERROR 10652.5 ns hit latency 19 cycles above 6: lane 0 line 0 set 0, ...)
  hit latency: 5120 lookups of present lines, 1688 refused at least once, 1680 failed, worst 618 cycles against a limit of 6
  hit latency: 777 lookups of present lines, 139 refused at least once, 139 failed, worst 1388 cycles against a limit of 6

Fix
---

Commit 2592912 changes the lookup (``bgs_cache_lookup``):

- A new lane lookup is always taken in its own slot, and its tags are read.
- A lookup that misses and finds no free entry, no usable way, or a waiting lane request in its
  set is held in the cache as a replay. The lane sees an ordinary miss and waits for
  ``lookup_done``. The replay is retried in the lane's later slots, only when the set and the
  table have room, and a tag write may take the slot of a replay that is not retried.
- No prefetch is taken while a replay is held or while a lane's request names its set. A prefetch
  that reaches its tag cycle as a lane raises a request in its set is dropped.
- No allocation is made in a set that a waiting lane request names, so a line that is valid at the
  request still hits.

The cache's latency assertion now counts from the first request and exempts nothing. Two new
assertions check that no allocation evicts the line of a waiting request and that a lane holds one
lookup at a time. The pipeline model was changed to the new lookup, and ``make model`` passes (the
cache protocol document, Model check).

Results
-------

==================================== ================================ ==============================
figure                               9034d01                          2592912
==================================== ================================ ==============================
``tests/run_bench.sh``               1 of 12 pass                     12 of 12 pass
worst hit latency, bench             1,388 (``lookup_during_fill``)   5 in every run
present-line lookups over 6, bench   1,680 of 5,120 in ``workload``   none
workload (px per 1,000 cycles)       2,014                            2,064
``make unit-cache``, 2 lanes         15 pass, 11 fail                 23 pass, 3 fail
``tests/unit/cache/run.sh 3``        not run                          23 pass, 3 fail, worst 6
``make bench-4state``                ``abort`` run only, passes       11 pass, 1 fail (``abort``)
synthesis, cells                     89,338                           89,229
synthesis, registers                 23,400                           23,459
synthesis timing estimate            1,000 ps missed by 6 ps          1,000 ps missed by 5 ps
utilization of the frozen outline    52.95%                           53.02%
``cache_pipeline.m``                 253,832 states, 150 s            165,368 states, 90 s
``cache_messages.m``                 1,669,507 states, 30 s           1,669,507 states, 28 s
==================================== ================================ ==============================

Both synthesis runs used the same synthesis version on the same day, and the utilization is that
of the floorplan script on each netlist with the flops sized as scan flops. Both timing estimates
name the same latest path, from the AXI W register slice to ``m_axi_wdata``, outside the cache.
The 59 new registers are the replay of each lane (line and line slot) and one stage flag. The
model figures before the change are those of the protocol document at 9034d01.

Each new assertion was seen to fail once on a changed copy of the lookup, built with the cache unit
bench and not committed. Without the hold of allocations, ``asked_line_kept`` fails in ``last_way``
and random seed 2. With the old check before the tag read, ``slot_in_time`` fails in
``table_full``. With a prefetch check that leaves out the lookup in its tag cycle,
``prefetch_room`` fails in ``tag_write_starved``, ``last_way`` and random seeds 1 and 3.
``replay_alone`` watches the lane's side of the protocol and was not seen to fail, because no
bench lane raises a second lookup while one waits.

Unit goals and the abort run
----------------------------

The new lookup left two failures in the tests, not in the design. ``last_way``, ``other_way`` and
``table_full`` of the cache unit bench failed on their coverage goals alone. The goals counted slots
in which the owner lane requests and is refused (``same_set_refused`` and ``refused``), and a new
lookup is no longer refused, so the tests could not reach them. Commit 441aca0 replaces them with
goals that follow the lookup section of the specification: an allocation held whose victim a
waiting request names, a replay held, retried, or kept back by a lookup of its set, a tag write in
the slot of a replay, and new lookups that are taken and hit where a replay would wait (the
testbench guide, Cache unit bench, lists them by test). A prefetch that starts with a lane's request
now waits for it, so ``other_way`` gained four rounds in which the prefetches start one cycle ahead
of the lane. No data or latency check was changed.

The last scenario of the ``abort`` run wrote the abort once the cache port had been quiet for 40
cycles inside a 1,000-cycle read hold, and the port now goes quiet 910 cycles into the hold in the
four-state simulator. Commit a091d47 holds the reads for up to five read holds while the cache
finishes its fills and restarts the hold at the abort, so that the hold ends ``+rhold`` cycles
after the abort. The cache still stays idle far longer than the sequencer's 15-cycle rule before
the abort. Lines from the ``abort`` run in the four-state simulator after the change::

  cache port quiet from cycle 910 of the hold, 16 luma and 64 tile reads held, STATUS 0x000000a7
  read hold restarted for 1000 cycles at the abort
  abort done within 1472 cycles, 472 cycles after the read hold ended
  BENCH PASS

==================================== ================================ ==============================
figure                               fc157d4                          a091d47
==================================== ================================ ==============================
``make unit-cache``, 2 lanes         23 pass, 3 fail                  26 pass, worst 5
``tests/unit/cache/run.sh 3``        23 pass, 3 fail, worst 6         26 pass, worst 6
``make bench-4state``                11 pass, 1 fail (``abort``)      12 pass
``tests/run_bench.sh``               12 pass                          12 pass in 21.7 s, worst 5
==================================== ================================ ==============================

Each new goal was seen to fail on a changed copy of the unit bench, built and not committed.
Without the prefetch of line C, ``last_way`` reaches none of ``victim_kept``, ``replay_held`` and
``replay_taken``. Without its lane lookups, ``tag_write_starved`` reaches none of its three goals.
Without the prefetches, ``other_way`` reaches neither of its goals, and with the prefetches started
together with the lane it misses ``same_set_hit`` alone. With two entries fewer kept busy,
``table_full`` misses ``table_short_hit``. The new bound of the quiet search was seen to fail with
``+rhold=150`` in Verilator (no 40 quiet cycles within 750 cycles), and the check that the abort is
written inside the hold failed on a copy of the bench that restarts the hold for 10 cycles only.

Open
----

- The sign-off bench leaves the hit-latency checker out, so sign-off does not run it.
- No layout was run on the new RTL. The timing of the tag cycle rests on the synthesis estimate.
- The 8K throughput run (``tests/run_throughput_8k.sh``) was not run.
