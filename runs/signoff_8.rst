Whole sign-off from a fresh clone (signoff-8)
=============================================

signoff-8 repeats the whole sign-off the way a release run will make it: a fresh clone of commit
0b01eb0 with an empty build folder, and ``make signoff`` without ``--record``, so that the
command's record check compares every figure with ``runs/signoff.csv`` as signoff-7 wrote it.
Commit 0b01eb0 has the RTL, flow and layout scripts of 43ec18e and the final bench of bdc6da2.

``make signoff`` rebuilt synthesis, every layout stage, extraction, the GDS and the views in about
15 minutes, and the synthesized netlist and ``final.def`` came out byte-identical to those of
final-11 (``cmp``). The sign-off command then took 80 minutes on 4 jobs, 95 minutes in all, and
ended in SIGNOFF PASS with the record check passing too:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4786 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks in the same run passed 6 of 6. Every figure equals signoff-7's (setup
+56.9 ps, hold +10.6 ps, drop 1.67%, 163.9 mW, skew 48 ps, port skew 21 ps, workload 2,064 pixels
per 1,000 cycles, coverage 99.5% and 99.3%) except the mutant scores, which come from the final
bench: 27 of 30 (90.0%) over all modules and 17 of 20 (85.0%) in control logic, the six survivors
of ``mutants.rst``.

This was not a release run: the command's ``--release`` bars were not applied, and the open item
``router_notch_markers`` in ``signoff/pending`` would fail them (``route_markers.rst``). The bench
gained one more abort timing after 0b01eb0 (commit 643e185), which CI ran.
