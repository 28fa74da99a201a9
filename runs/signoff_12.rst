Release run of release 1.1 (signoff-12)
=======================================

signoff-12 is the release run of Lampwork-BGS 1.1. A fresh clone of the release commit 2ff2366
with an empty build folder ran ``make signoff SIGNOFF_ARGS=--release``, so the sign-off command
applied its release bars (nothing open, figures compared with ``runs/signoff.csv`` as signoff-11
recorded them). ``signoff/pending`` was empty. The run took 89 minutes on 4 jobs:

- synthesis, every layout stage, extraction, the GDS and the views: about 7 minutes. The
  synthesized netlist, ``final.odb`` and ``final.def`` came out byte-identical to those of the
  working build of final-13 (``cmp``);
- the sign-off command: 4,492 s;
- the project's own checks: 7 of 7 passed (scan shift through all 16 chains, reset unknowns, SLVT
  and utilization, correlation, correlation by class, release 1.1's hold cells and port-path hold,
  stage margins).

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  drc          3 of 3 items passed, 4339 s
   PASS  mutants      2 of 2 items passed, 4481 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bgs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``report.json`` of the run has ``"release": true`` and nothing not run. Its figures equal
signoff-11's in every entry but the simulator's run time. The record check passed all 17 items.

The lock check was not applicable, because the clone stood in a folder with no lock copy beside
it, so that check did not run in this run. It passed in signoff-11 (3 of 3 items) on the working
checkout, and ``signoff lock`` there passed after the run (0 of 83 locked files missing or
changed). The locked files (``tb/``, ``tests/``, the limits) are the same in 2ff2366 and in the
working checkout.

DRC review draw
---------------

Beside signoff-11 and signoff-12, ``signoff run --only drc --seed 2`` ran on the GDS of final-13
in its own output folder. It drew 171 of the 851 windows and passed, with 113,538 markers in the
15 rules that stock blocks break too and none outside them. A second draw with ``--seed 3`` was
started and was not waited for, and the windows that neither draw took were not checked.
