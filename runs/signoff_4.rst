Fourth full sign-off (signoff-4)
================================

``make signoff SIGNOFF_ARGS=--record`` ran from an empty build folder on a newly installed machine
of the same kind, with version 1.6d of the sign-off command, at commit 2108339, before the bench changes that follow it. The layout
steps rebuilt final-8 from the committed files in about 15 minutes, and the router's extracted summary
gave the same worst slacks as the earlier final-8 build (+55.42 ps setup, +13.83 ps hold), so the
build repeats across machines. The sign-off command took 147 minutes on 4 jobs, about twice as long
as signoff-3, because a mutant run on 4 further cores shared the machine with it. Every check
passed or had nothing to judge:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4519 s
   PASS  routing      6 of 6 items passed, 7879 s
   PASS  mutants      2 of 2 items passed, 8643 s
   PASS  drc          3 of 3 items passed, 8685 s
           note: the deck ran on 171 of the die's 851 windows; --seed draws others
           note: 108676 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PASS bgs_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The not-applicable checks and their reasons are those of signoff-3. Every figure that the command
reports equals signoff-3's: +63.0 ps setup (func, SS), +6.3 ps hold (shift, FF; func +13.7 ps),
1.67% static drop, 164.8 mW, 42 ps clock skew, 21 ps port skew, 25.1 ps clock slew, 109,784 placed
cells, 99.8% of lines and branches, and 86.7% and 75.0% of mutants. ``--record`` wrote
``runs/signoff.csv`` again, and it came out unchanged. The project's own checks in the same run
passed with the figures of signoff-3 (16 of 16 scan chains, SLVT 0%, utilization 52.95% and
55.64%, wire capacitance worst 7.6% off, slack within 25 ps on 96.2% of the 500 worst endpoints,
no endpoint lost against its stage margin).

The default draw left these nine survivors on 2108339. Since ab9253f the workload run fails below
the specification's throughput, which catches the last one (``runs/mutants.rst``, Default draw).

========================================= ========= ===============================================
Line                                      Draw      Change
========================================= ========= ===============================================
``bgs_mask.sv:189``                       all       ``phase == FINE`` stuck at 1 in the burst close
``bgs_pyramid_writer.sv:334``             all       ``active[0]`` stuck at 1 in ``report_due``
``bgs_clock_gate.sv:16``                  all       lane 1 clock gate's test enable stuck at 1
``u_cache.u_lookup.owner_ok``             all       bit 1 of ``owner_busy`` inverted
``bgs_lane.sv:237``                       control   ``write_valid`` inverted in ``slot_finish``
``bgs_mask.sv:186``                       control   ``bitmap_push`` condition stuck at 1
``bgs_sched.sv:292``                      control   bit 0 of ``request_gap`` stuck at 0
``bgs_seq.sv:349``                        control   case match for ``SETUP_START`` inverted
``bgs_cache_lookup.sv:231``               control   ``!entry_tag_written[e]`` stuck at 1
========================================= ========= ===============================================

A review draw of the DRC sample on the same layout, ``signoff run --only drc --seed 2``, ran the
deck on a second draw of 171 of the 851 windows (it may overlap the first) and passed, with 106,210 markers in the rules that stock
blocks break too and none beyond them. The windows that neither draw took were not checked, and
a third draw was not run. The seed-2 draw of mutants is recorded in ``runs/mutants.rst``.

``runs/mutants.rst`` keeps what was found for each survivor. As before, timing figures on paths
that touch a memory, and the power and drop figures, rest on the memories' typical-only views and
the specification's memory power, so they are estimates.

Whole sign-off on the new bench, not completed (signoff-5)
-----------------------------------------------------------

The bench changes after 2108339 (``runs/mutants.rst``) change what the bench, coverage, gate
simulation, power and mutant checks run, and nothing that the layout reads. ``make signoff`` was
therefore started again on commit 4332ab9 with final-8 unchanged. It was stopped at the end of
its session after 100 minutes, and no SIGNOFF line was given. By then these checks had passed:
lock, size, design, structure, coverage, equiv, bench (16 of 16), rtl, placement, grid, gatesim
(24 of 24), crossings, lvs, power, macros, electrical, parasitics, slack, corners, exceptions,
constrained, clocks and sdc. The ir, routing, mutants and drc checks and the project's own checks
did not run in it, and ``runs/signoff.csv`` was not rewritten. On the same commit, CI's sign-off
run of lock, design, bench, mutants and coverage passed, with 26 of 30 and 16 of 20 mutants caught.
