Shared stages: the same layout
==============================

The layout stages were split into the shared scripts of ``flow/`` and the block's own folder
``blocks/bgs_top/`` (commits 0ab5ed3 to 3ab4b4d). The split must not change the layout, so the
flow of commit 3ab4b4d was run from a fresh clone into an empty build folder with ``make
handoff``, and its results were compared byte for byte (``cmp``) with a reference build of commit
3b59d29, the commit before the split. Both ran on the same machine with the stages' fixed thread
counts, 4 for the layout stages and 8 for detailed routing.

================================= ============================ ===========
File                              Reference                    Result
================================= ============================ ===========
``synth/bgs_top.v``               3b59d29, full build          identical
``synth/bgs_top_words.v``         3b59d29, full build          identical
``floorplan.def``                 3b59d29, ``make gpl``        identical
``scan_swap.def``, ``pdn.def``    3b59d29, ``make gpl``        identical
``gpl.def``                       3b59d29, ``make gpl``        identical
``scan_stitch.def``               3b59d29, ``make gpl``        identical
``scan_chains.txt``               3b59d29, ``make gpl``        identical
``place.def``, ``cts.def``        3b59d29, full build          identical
``grt.def``, ``route.def``        3b59d29, full build          identical
``eco.def``, ``final.def``        3b59d29, full build          identical
================================= ============================ ===========

The DEF files carry no date or path, so nothing was removed before the comparison. The generated
technology set-up differs only in the paths of the memory libraries' copies under the build
folder. A first run of the split flow in the work tree, before the hand-off commits, gave the same
files. The measured figures of the final run are therefore those of final-8, and the margin table
and correlation report that ``make handoff`` wrote repeat them:

.. code-block:: text

   setup_margin_place   place  setup      40 final-8          435     71.5    272.5
   hold_margin_grt      grt    hold       10 final-8       29,606     20.6     18.4
   M4        217940   35996       38.374     0.1761     0.1894    +7.6%
   setup: 481 of the 500 worst within 25 ps (96.2%), ...

Checks run on the clean build
-----------------------------

``make handoff`` passed with 23 files in ``build/handoff``. ``make check_gpl``, ``make
check-final``, the equivalence target of CI (equivalent, with the top, clocks and held ports
taken from ``block.mk``), ``make scan-shift`` (16 of 16 chains), ``make reset-x`` and ``make
build/flow/floorplan.png`` passed as well. The first ``check_gpl`` stopped because the check read
``notch_pin_distance`` as the text ``$isp_corner_distance``, and commit 9e8f0e5 resolves such a
setting.

The new checks were each seen to fail on a bad input:

- the plain SDC check of ``flow/views.tcl`` on an SDC with a ``source`` line and on one that
  calls ``at_mean_arrival`` (the check run alone in ``tclsh``),
- ``scripts/handoff.py`` on a copy of the folder with a missing timing model, an SDC that sources a
  file, a report without its header line and a stray file (four errors, no manifest written),
- ``scripts/stage_drops.py`` on settings whose ``margin_runs`` lacks ``hold_margin_shift``,
- ``scripts/check_placed.py`` on settings that swap the left and bottom pin sides and give 14
  core chains (544 pins off their side, wrong chain count).

Not run
-------

``make ci`` and ``make early`` were not run as a whole, because they start the sign-off command,
which was left to the whole sign-off runs. The sign-off command was not run on this layout, which
is byte for byte the layout of final-8 that signoff-6 passed. No second block was built, so the
stages were run only with ``BLOCK=bgs_top``, and the rectangle case of ``check_placed.py`` is
untested.
