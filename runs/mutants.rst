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
