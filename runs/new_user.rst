Build from a fresh clone by the documents alone
===============================================

A fresh clone of commit 5cee424 was built the way the README's Building section says, with
``build/`` made as a plain folder inside the checkout and nothing set beyond what the machine
provides. ``make handoff`` ran synthesis, the layout stages, extraction, the GDS merge and the
views in one call, on the stages' fixed thread counts (4, and 8 for detailed routing), beside a
whole sign-off that was running on the same machine. It passed in 9 min 26 s of wall time and
3.0 GB of peak memory:

.. code-block:: text

   handoff: copied 10 files of the technology set-up from build/tech
   handoff: PASS, 23 files checked, listed in build/handoff/manifest.txt
   PASS, wire capacitance worst 6.3% off (limit 10%), setup slack within 25 ps on 99.0% of 500 (limit 95%), hold 100.0% (reported, not judged)

The layout is that of final-11. ``cmp`` found ``build/flow/final.def`` (213,631,629 bytes)
identical to the final DEF of an earlier build of final-11 on this machine, and so were the
synthesized netlist and the DEF of every stage from the floorplan to the ECO. Every pin and
outline figure of the integration notes (612 signal pins and two supply pins, their layers,
shapes, grids and positions, bit by bit, the L polygon and the 36 M9 straps of each net) was
read again from this DEF and agreed. Every target of the README's command table exists in the
Makefile or in the tools' make include.

What disagreed
--------------

Each item below is a place where a document and the build disagreed, or a step that needed
knowledge that no document gave. All but the last are mended in the documents.

=============================== ============================================ ===========================================
Place                           Before                                       After, as the build showed
=============================== ============================================ ===========================================
README, Building                Python 3 with numpy and pytest, and          also the ``klayout`` module (GDS merge)
                                ``signoff``                                  and sign-off's SDC library, which both SDC
                                                                             files source in synthesis and every stage
README, command table           ``make`` runs everything above it            synthesis, layout, extraction, GDS and
                                                                             views, none of the checks
Implementation flow, Building   settings table without ``hold_margin_port``, all of them listed, with
another block                   ``utilization_tolerance``, ``die_size``,     ``CONGESTION_WINDOW`` in ``block.mk``
                                ``inside_corner`` and the margin check
Floorplan and power grid, Size  cell area 15,018 um2 (place-3), bank row to  15,060.7 um2, 183.09 um, 183.65 to
                                183.17 um, lower row 183.60 to 365.69 um     365.66 um (floorplan log of final-11)
Floorplan and power grid,       a 72 um arm (the plan's figure)              80.19 um, as built
Macros
Tools, version table            the router's words swapped, no build or      each line as ``--version`` prints it
                                checker field, klayout 0.30
Tools, notes on the router      detailed route 10 s, ECO 2 min, synthesis    30 to 37 s, about 40 s, 5 to 6 min
                                to final database 4.5 min
Integration, Power and Scan     signoff-7 still running, workload power      163.9 mW (121.1 mW memories), shift
                                164.8 mW of signoff-6, shift run of final-8  through 16 chains of final-11 (signoff-7)
Runs, list of records           no signoff-7 or worst-path record, picture   both listed, final-11, signoff-7
                                of final-8, ``signoff.csv`` of signoff-6
Hand-off views (run record)     views in ``build/views``                     ``build/handoff``
Integration, Hand-off views     not stated                                   the set-up in ``flow/tech`` names the
                                                                             memory library copies in the build folder
                                                                             that wrote it, and they are not copied
=============================== ============================================ ===========================================

The last item was at first only written down in the integration notes. From commit 0c8fb70
``make handoff`` carries the memories' corner libraries in ``flow/tech``, names them in
``setup.tcl`` and ``setup.mk`` relative to that folder, and fails if a copied file names a path in
the build folder. A copy of the hand-off moved to ``/tmp`` was sourced by the router and included
by make, and every library it names was found and read.

The margin table that ``make handoff`` wrote from this build gives drops that differ from the
final-8 figures of the Implementation flow (for placement setup 463 near-critical ends, a
largest drop of 91.6 ps and 181.2 ps at 99.9%, against 435, 71.5 and 272.5 ps). The document
names final-8 as the run of its table, so it was left as it is. The stage-margin check that
``make handoff`` runs before it writes the table found no endpoint that met a margin and failed
after extraction.

Checks run on the build
-----------------------

After the hand-off, the README's checks of the layout were run one at a time on the same build,
and each passed:

=========================== ========= ======================================================
Target                      Time      Result
=========================== ========= ======================================================
``make check_gpl``          192 s     utilization 53.02% at the start and 53.97% placed
``make check-final``        365 s     53.02% and 55.62% routed, no SLVT cell of 109,345
``make equivalence``        30 s      EQUIVALENT (exit 0), 19 macros compared at their pins
``make scan-shift``         4 s       16 of 16 chains
``make reset-x``            2 s       RTL and netlist
=========================== ========= ======================================================

The routed figures are those of the README's target table for final-11. The equivalence
verdict line carries the same assumptions as the one quoted in the Tools notes, with a short
reason added after ``control_rule`` and ``coarse_cells``.

Not run
-------

``make signoff``, ``make early``, ``make signoff-function`` and ``make ci`` were not run, because
they start the sign-off command and a whole sign-off was running on the machine. The testbench
targets (``make bench``, ``bench-4state``, ``unit-*``, ``throughput-8k``) and ``make model`` were
not run, so the figures of the testbench README were not checked. No second block was built, so
the next-block section was checked against the scripts and not by a run.
