Whole sign-off on the final bench (signoff-6)
=============================================

signoff-5 (``runs/signoff_4.rst``) was stopped before its last checks. ``make signoff
SIGNOFF_ARGS=--record`` therefore ran again, at commit b846a19, whose RTL, flow and layout equal
those of signoff-4 and whose bench has every check added after 2108339 (``runs/mutants.rst``). The
build folder of signoff-4 was kept, so no layout stage ran again and the command judged final-8.
It took 123 minutes on 4 jobs, with DRC review draws on 4 further cores beside it. The command
ended in SIGNOFF PASS:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 247 s
   PASS  coverage     9 of 9 items passed, 304 s
   PASS  gatesim      24 of 24 items passed, 3576 s
   PASS  slack        36 of 36 items passed, 4312 s
   PASS  ir           2 of 2 items passed, 5975 s
   PASS  routing      6 of 6 items passed, 7144 s
   PASS  drc          3 of 3 items passed, 7211 s
   PASS  mutants      2 of 2 items passed, 7379 s
   SIGNOFF PASS bgs_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The not-applicable checks and their reasons are those of signoff-3. The project's own checks in the
same run passed (scan shift, reset unknowns, SLVT and utilization, correlation, stage margins: 6
passed, 0 failed).

================================== ======================= =======================
Figure                             signoff-4 (2108339)     signoff-6 (b846a19)
================================== ======================= =======================
Setup, func at SS                  +63.0 ps                +63.0 ps
Hold, shift at FF (func at FF)     +6.3 ps (+13.7 ps)      +6.3 ps (+13.7 ps)
Static drop, VDD and VSS           1.67%, 1.62%            1.67%, 1.62%
Power on the workload              164.8 mW                164.8 mW
Clock skew, port skew, clock slew  42 ps, 21 ps, 25.1 ps   42 ps, 21 ps, 25.1 ps
Workload                           2,014 px per 1,000 cyc  2,014 px per 1,000 cyc
Coverage, lines and branches       99.8%, 99.8%            99.8%, 99.8%
Mutants, all modules               26 of 30 (86.7%)        26 of 30 (86.7%)
Mutants, control logic             15 of 20 (75.0%)        16 of 20 (80.0%)
================================== ======================= =======================

The default draw left eight survivors, the ones that ``runs/mutants.rst`` (Default draw) lists
without a port-level test. ``bgs_cache_lookup.sv:231`` is caught now by the workload's rate check.
``--record`` wrote ``runs/signoff.csv`` again and it came out unchanged, since the mutant scores
are not among its figures.

DRC review draws
----------------

Beside the run and after it, ``signoff run --only drc`` ran on the same GDS with ``--seed 3``,
``--seed 4``, ``--seed 5`` and ``--seed 6``, each in its own output folder. Each drew 171 of the
851 windows and passed, with no marker outside the 14 rules that stock blocks break too:

========== ==================================
Seed       Markers in the stock blocks' rules
========== ==================================
3          109,137
4          107,013
5          107,009
6          107,957
========== ==================================

With the default draw and ``--seed 2``, six draws have now passed. The draws may overlap, and the
windows that none of them took were not checked.

As before, timing on paths that touch a memory, and the power and drop figures, rest on the
memories' typical-only views and the specification's memory power, so they are estimates.
