State cache protocol
====================

The state cache (``u_cache``) holds model lines for the lanes in two ways of 64 sets. It is
write-back and allocates on a miss, with LRU replacement, as in Cache Unit Design (section 4) and
the L1 cache hierarchy lab (Policies). One lookup port serves the lanes and the sequencer's
prefetch. Misses wait in a miss table of 16 entries. Each entry owns its fill from AXI read client 0
and the write-back of its victim on AXI write client 0. This section describes the protocol that
the lookup pipeline, the miss table, the fill and the write-back follow, and the two Murphi models
that check it.

Lookup pipeline
---------------

A lookup takes two cycles.

In the *slot cycle* the rotation counter names the owner lane. If that lane has ``lookup_valid``
set, its lookup is taken and ``lookup_taken`` is raised in the same cycle. A new lane lookup is
never refused, because it may hit, and a hit must not wait for a way or an entry that it does not
need. Both tag arrays capture the set, and the line is compared with every open miss-table entry.
The result of the comparison is registered.

If the owner lane has no new request but the cache holds a replay of its lookup (see below), the
replay is taken only if the set keeps a usable way and the table a free entry. A way is usable when
it is neither pinned nor being filled. The check counts the lookup in its tag cycle, because that
lookup may still pin or allocate a way. A replay of the same set is therefore taken only if both of
its ways are usable, and any replay only if two miss-table entries are free.

A slot in which no lane lookup is taken is offered first to a pending tag write and then, if the
owner lane has neither a request nor a replay, to the prefetch. The prefetch passes the same check
as a replay. It is also held while any replay is held and while a lane's ``lookup_valid`` names its
set. Fills complete in even cycles, so a freed entry first shows in the slot of lane 0, and a
prefetch taken there would otherwise take the entry that a replay of lane 1 waits for.

In the *tag cycle* both tags are read and compared, and the outcome is one of the following.

.. list-table::
   :header-rows: 1

   * - outcome
     - condition
     - lane lookup
     - prefetch
   * - hit
     - a valid way holds the line
     - pin the way, set dirty, ``lookup_hit``, speculative read performed (a replay gets
       ``lookup_done`` in the next cycle instead)
     - LRU update only
   * - join
     - the slot-cycle match, or the allocation of the previous cycle, names the line
     - pin the filling way, set dirty, ``lookup_done`` after the last fill beat
     - LRU update only
   * - allocate
     - neither, with room
     - as join, on a new entry
     - new entry, no pin
   * - no room
     - neither, and no free entry, no usable way, or a lane's ``lookup_valid`` names the set
     - held as a replay, nothing else changes
     - dropped, nothing changes

An allocation chooses an empty usable way, else the LRU way if it is usable, else the other way.
It clears the way's valid bit at once and records the victim's line and dirty state in the entry.
The new tag is written later, in a free slot. The way becomes valid again when the sixteenth fill
beat is written to the banks, and only then does any lookup hit it.

An allocation is held in a set that a lane's ``lookup_valid`` names, because the victim may be the
line that the lane asks for. That line was valid when the lane raised its request, and it must
still hit in the lane's tag cycle. The request is taken within ``N_LANES`` - 1 cycles, so the hold
is short. A dropped prefetch has no effect beyond its slot, and the lane's own lookup later
allocates the line.

The cache holds at most one replay for each lane (the line and the lane's line slot), because a lane
keeps one lookup without a result at a time. The lane has seen ``lookup_taken`` without
``lookup_hit`` and waits for ``lookup_done``, as for any miss, so the replay is invisible at the lane
port. A replay that hits, joins or allocates pins its way as a new lookup does. While a replay is
held, the cache is not idle.

Every new lane lookup is therefore taken in its own slot, and a line that is valid when the lane
requests it still hits. Every hit meets the hit-latency limit of the specification, counted from
the first request. The cache asserts for every lane that a request is never refused and waits at
most ``N_LANES`` - 1 cycles, that a hit read in its tag cycle reaches the lane in time, and that no
allocation evicts the line of a waiting request.

Bank schedule
-------------

The eight state banks are scheduled, not arbitrated. The cache counts the bank phase
p = cycle mod 8 (``phase``), which every lane sees in the same cycle. In phase p the owner of
phase q accesses bank (p - q) mod 8, so each owner reaches every bank once in eight cycles and
never waits for one.

Lane k owns read phase k and write phase (k + D) mod 8, where D = (4 + ``GMM_LAT``) mod 8. A
mixture read in cycle c passes the three bank-path edges, the lane input register and the
``GMM_LAT`` stages of the datapath, and is written in cycle c + 4 + ``GMM_LAT``. That cycle's write
phase addresses the bank the mixture was read from, so the lane needs no delay registers before its
write. With ``GMM_LAT`` = 8, D is 4, and the last write of a line comes 12 cycles after its last
read.

The phases that no lane owns are dealt to fill and write-back in turn, fill first.

.. list-table::
   :header-rows: 1

   * - phase
     - 2 lanes
     - 3 lanes
   * - 0
     - lane 0 read
     - lane 0 read
   * - 1
     - lane 1 read
     - lane 1 read
   * - 2
     - fill
     - lane 2 read
   * - 3
     - write-back
     - fill
   * - 4
     - lane 0 write
     - lane 0 write
   * - 5
     - lane 1 write
     - lane 1 write
   * - 6
     - fill
     - lane 2 write
   * - 7
     - write-back
     - write-back

Fill writes at most one beat a cycle from its 8-beat realignment buffer, taking the first of its
phases whose bank has a beat waiting. Write-back reads the victim in mixture order, each mixture in
a write-back phase of its bank. The read phases and the write phases must not overlap, and fill and
write-back need at least one phase each. The cache asserts this (``schedule_valid``) from the first
clock edge, and each lane checks its own offset (``check_phases``). A ``GMM_LAT`` that puts D below
``N_LANES`` or above 8 - ``N_LANES`` is therefore rejected, and so are four lanes.

Miss table, fill and write-back
-------------------------------

An entry is open from allocation until its fill is complete and, if its victim was dirty, until the
victim's B response has arrived. The following rules hold for every entry.

#. The victim is read out of the banks, in mixture order and each mixture in a write-back phase
   of its bank, before any fill beat of the entry is accepted.
#. The fill's read request waits while any entry has an unanswered write-back of the same line,
   because AXI does not order a read after a write.
#. Fill beats are accepted only after the entry's tag has been written.
#. Read requests go out in allocation order, and R beats return in that order, since all fills use
   one ID. B responses return in AW order for the same reason.

Flush and drain
---------------

A flush (``flush_start``) is accepted only while the cache is idle and no line is pinned. It walks
the 64 sets, writes back every valid dirty line, waits for every B response, then clears every
valid and dirty bit and pulses ``flush_done``.

While ``drain`` is set the cache takes no prefetch, but lane lookups are still served. ``idle`` is
set when no entry is open, no write-back is queued or in flight, no B response is outstanding, no
replay is held and no flush runs.

Model check
-----------

Two Murphi models check the protocol. You run them with ``make model`` (or
``model/murphi/run.sh``), which needs the rumur package and a C compiler and installs nothing.
The script prints progress every 15 seconds, then each model's verdict and state count. It
fails if rumur is missing, if a check fails, or if a model runs longer than 5 minutes.

``cache_messages.m`` models the messages: lookups by two lanes and a prefetch, pins, miss-table
matches, the victim read-out, fill beats, write-backs, B responses, flush and abort (drain). A
prefetch that would allocate may be dropped while a lane asks, so nothing may rely on a prefetch
being done. A lane lookup is done atomically once it can be served, which stands for any number of
replays. Memory
answers reads and writes in any order relative to each other. A message that arrives in a state
that does not expect it is an error. Data is tracked as freshness, so that every copy of a mixture
(bank, read-out buffer, W and R bursts, DRAM) is marked stale when a lane writes the mixture.

``cache_pipeline.m`` models the lookup pipeline cycle by cycle: the slot rotation, the tag cycle,
the miss-table compare in the slot cycle, the compare with the previous cycle's allocation, pins,
replays, dropped prefetches, the tag write in a free slot, fill completion and release. It contains
the stalls and bypasses described above and no others. Each lane request records whether its line
is valid when it is raised, as the testbench's hit-latency checker does.

The models check the following properties.

.. list-table::
   :header-rows: 1

   * - kind
     - property
   * - ownership
     - a pinned or filling way is never a victim, two lanes never own one way, a lane never
       writes a way that a fill writes
   * - data
     - a lane reads only the last write of each mixture, so it never reads a victim's data and no
       update is lost, and a fill never overwrites a newer copy
   * - order
     - victim read-out before the first fill beat, fill read after the B of the line's write-back,
       flush ends after the last B with memory holding every last write, and then invalidates
   * - latency
     - a lane request is taken within ``N_LANES`` - 1 cycles, and a line valid at the request hits
       in its tag cycle
   * - deadlock
     - no reachable state without a successor, and from every state a waiting or replayed lane can
       get its line, a drain and a flush can end, and a prefetch can be taken

Sizes and results (``make model`` with 3 threads):

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - ``cache_messages.m``
     - 2 lanes with one line slot each, prefetch, 1 set, 2 ways, 3 lines, 2 entries, 1 beat a line
     - 1,669,507
     - 28 s
   * - ``cache_pipeline.m``
     - 2 lanes with one line slot each, prefetch, 2 slots, 1 set, 2 ways, 3 lines, 2 entries
     - 165,368
     - 90 s, mostly the liveness checks

The models leave out the following.

* A lane holds one line, not two. Two lines of one lane in one set are covered by two lanes.
* A line has one beat in the message model. A two-beat version ran once in 171 s
  (7,954,259 states, no error), which is too close to the time limit for routine runs.
* Bank phases, the realignment buffer and the timing of single bank accesses are not modelled.
  The bank schedule is checked in simulation by assertions (one writer per bank, fill and
  write-back in their own phases, the hit latency).
* Fills complete one at a time and in order. The pipeline model lets any open entry complete.
* AXI errors, resets and the third lane.
* A second set. With one set, a lane request drops the prefetch that would fill the second way,
  so the tag write of the first allocation always finds a free slot. The room check of a replay
  and the tag write in the slot of a refused replay are therefore needed by no check of the model
  (with either turned off it still passes, with 163,880 and 167,096 states). With several sets, a
  lane's lookup in another set can keep a slot from that tag write, and two lanes whose replays
  were taken in every slot could then keep the tag writes of both fills of their set out of the
  rotation for good. Both rules stay. The unit test ``tag_write_starved`` covers tag writes in the
  slots of refused replays.

Decisions forced by the models
------------------------------

#. An entry stays open until its victim's B response has arrived, even after its fill is complete.
   The write-back does not wait for the fill, and the fill does not wait for the B.
#. The miss table is compared in the slot cycle, and the tag cycle also compares the allocation
   of the previous cycle, which is not yet in the table the slot cycle saw.
#. A new lane lookup is taken in its slot without a check of ways or entries. With the earlier
   check, which refused a lookup without room before its tags were read, the pipeline model finds
   a request that waits past its slot for a line it would hit (5,025 states, 1 s).
#. An allocation is held while a lane's new request names its set. Without the hold, the pipeline
   model finds a prefetch in its tag cycle that evicts line A in the cycle in which a lane raises
   its request for A, and the lane's lookup then misses (43,208 states, 4 s).
#. A replay and a prefetch are taken only when the set keeps a usable way and the table a free
   entry, counting the lookup in its tag cycle (two usable ways in the same set, two free
   entries). Without the count, a prefetch reaches its tag cycle without room (5,832 states).
#. A lookup that joins an entry in the cycle of the entry's last fill beat gets ``lookup_done`` in
   the next cycle directly.
#. A fill is not completed before its tag is written. The slot-cycle match relies on this, because
   an entry that closes before the tag cycle must show up there as a hit.
#. A tag write may use the slot of a refused replay. Otherwise lanes whose replays are refused in
   every slot starve the tag writes, and the fills they wait for never complete. The earlier model,
   in which a new lookup could be refused, forced this rule. The present one cannot show it with one
   set (see the list above).
#. A lane that joins a fill sets the dirty bit, as a lane that hits or allocates does.

Counterexamples and tests
-------------------------

The first complete run of the message model found a deadlock, in which the write-back of a victim
could only be sent while its entry was still filling. Every other scenario below was found by
turning one rule off in a model, which shows that the rule is needed. The model files keep these
rules as constants at the top, so you can repeat each run. Each scenario is a directed test of the
cache, listed with the check that it must pass.

.. list-table::
   :header-rows: 1
   :widths: 18 55 27

   * - test
     - events
     - check
   * - fill before B
     - 1. Lanes rewrite lines A and B of set 7, filling both ways.
       2. Line C of set 7 evicts dirty A. Memory holds A's B for 400 cycles.
       3. C's fill completes before A's B.
     - the entry stays open until A's B, idle rises afterwards, memory holds A
   * - lookup after allocation
     - 1. The prefetch of line A is taken in cycle t and allocates in cycle t+1.
       2. A lane's lookup of A is taken in cycle t+1 (sweep the lane start from two cycles before
          to three cycles after the prefetch, at three rotation phases).
     - exactly one read request for A, the lane gets ``lookup_done`` and A's data
   * - lookup during fill
     - 1. The prefetch of line A allocates.
       2. A lane looks A up 40 to 200 cycles later, while the fill is open.
     - one read request for A, ``lookup_done`` after the last beat, no hit on the victim's data
   * - last usable way
     - 1. Lane 0 holds line A of set s, and line B is valid in the other way.
       2. The prefetch of line C of set s is taken.
       3. The last lane's lookup of B comes 0 to 5 cycles later, from both slot parities.
     - B hits if its request is up by C's tag cycle, since C's allocation is then held or dropped.
       Otherwise B is held as a replay until lane 0 releases A, then served. No assertion fires.
   * - present line kept
     - 1. Line A of set s is valid.
       2. A prefetch or the other lane's lookup of line C of set s is in its tag cycle, with A's
          way as the victim, in the cycle in which a lane raises its request for A
          (``last_way``, random seeds).
     - C's allocation is held, the lane hits A within the limit
   * - join on last beat
     - 1. The prefetch of line A allocates.
       2. A lane's lookup of A is taken so that its tag cycle falls on A's last fill beat (sweep the
          lane start over 120 to 199 cycles after the prefetch, taking the lanes in turn).
     - the lane gets ``lookup_done`` one cycle later and A's data
   * - tag write starved
     - 1. Prefetches of lines A and B of set s allocate both ways.
       2. The lanes at once look up lines C, D and E of set s, find no usable way and are held as
          replays, which are refused in every slot (with two lanes, lane 1 takes D and E).
     - the tag writes of A and B are done in refused replay slots, both fills complete, all lanes
       finish
   * - pinned victim
     - 1. Lanes 0 and 1 miss lines C and D of set s and pin both ways while their fills wait 600
          cycles.
       2. The sequencer prefetches line E of set s.
     - the prefetch is not taken until a way is released
   * - fill before read-out
     - 1. Dirty line A is in the LRU way of set s.
       2. Line C evicts A. Memory answers C's read after 2 cycles and holds W ready low.
     - no fill beat is accepted before A's sixteenth read-out, A reaches memory intact
   * - refetch before B
     - 1. Dirty lines A and B of set s are evicted by C. Memory holds B responses for 400 cycles.
       2. Lanes look A and B up again at once.
     - no read of A or B leaves before its B response, the lanes read the rewritten data
   * - join sets dirty
     - 1. The prefetch of line A allocates.
       2. A lane joins A's fill, rewrites A and releases it.
       3. Lines B, C and D of the same set evict A.
     - memory holds the lane's writes to A
   * - second allocation
     - 1. A lane misses line A and its fill is open.
       2. The prefetch of A arrives.
     - A is allocated once, the prefetch joins it
   * - flush after B
     - 1. Lanes rewrite 60 lines. Memory holds every B for 300 cycles.
       2. The sequencer flushes.
     - ``flush_done`` comes after the last B, memory equals the reference, the next lookup misses

Each test also compares memory with the reference model after a final flush, and runs with the
cache's assertions enabled: every lane request taken in its slot, hit latency on every hit
counted from the first request, no eviction of a requested line, one writer per bank, no pinned or
filling victim, and no fill beat before its victim's read-out.

The unit bench also counts, inside the cache, whether each test reached its scenario, and a test
that did not fails. The goals of the tests of the room rules (``last_way``, ``other_way``,
``table_full`` and ``tag_write_starved``) count held allocations, replays held, retried and kept
back, and new lookups taken where a replay would wait. The testbench guide (Cache unit bench) lists
them.
