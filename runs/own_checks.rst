Own layout checks
=================

Five targets of ``bgs_top`` are not measured by the sign-off command, so the project checks them
with scripts of its own: the SLVT share, utilization on the L core, the correlation of the router's
wire capacitance and slack with extraction, and the stage margins. Each script prints its progress and ends with a
one-line verdict that carries the figure. It exits with 1 on a miss, and also on a missing file, an
unparsed line or an empty set.

============================== ============================ ==================================== =====================
Target                         Limit                        Script                               final-1
============================== ============================ ==================================== =====================
SLVT share                     28% of cells                 ``scripts/check_placed.py --final``  0.00%, met
Utilization on the L core      53% at the floorplan         ``scripts/check_placed.py --final``  52.96%, met
Wire capacitance per layer     10% of extraction            ``scripts/check_correlation.py``     M2 11.6% off, missed
Slack on the 500 worst ends    25 ps on 95% of them         ``scripts/check_correlation.py``     99.4%, met
Stage margins                  no margin kept, then lost    ``scripts/check_stage_margins.py``   none lost, met
============================== ============================ ==================================== =====================

On final-4, after the M2 capacitance of the RC table was raised by 1.13 (``scripts/tech_setup.py``),
the capacitance check passed with its worst layer at M4, +8.9% (M2 +0.7%), the slack check with
496 of the 500 worst setup endpoints (99.2%) within 25 ps, and the stage margins with no endpoint
lost. On final-5 (0850c44), the layout that ``make`` builds from that commit, every own check
passed: SLVT 0.00% of 106,510 cells, utilization 52.95% at the floorplan and 55.27% routed, wire
capacitance worst at M4 (+8.7%), all 500 of the worst setup endpoints within 25 ps, no endpoint
lost against its stage margin, all 16 scan chains shifted and no control output unknown after
reset.

final-1 is the first run of the layout flow through the ECO stage (``flow/eco.tcl``), with 98,073
placed cells like place-3. The routed database of the run before it, checked the same way, gave
the same figures.

Running the checks
------------------

The layout stages place, cts and grt each call ``write_endpoint_slacks STAGE`` from
``flow/endpoints.tcl`` once their timing and parasitics are set. It writes
``build/flow/reports/STAGE_endpoints.csv`` with every endpoint's class, worst setup slack at the
slow corner and worst hold slack at the fast corner, in ps. An endpoint without a hold path has an
empty field. Files written before the class column fail both checks with a message to run the stage
again.

``flow/extract.tcl`` then runs on ``build/flow/final.odb`` (``FLOW_EXTRACT_STAGE`` names another
stage). It extracts with the kit's ``rcx_patterns.rules`` and writes
``build/flow/spef/bgs_top_slow.spef`` and ``bgs_top_fast.spef``, which are also the hand-off SPEF.
The kit's rules hold one model, so both corners get the same parasitics. It then reads both SPEF
files, sets ``clock_tree_built``, reads the functional SDC with propagated clocks and reads the
SPEF again, because a load set after the parasitics is timed wrongly until they are read again. The
endpoint slacks go to ``final_extracted_endpoints.csv`` and the 500 worst to
``final_extracted_setup_worst.rpt`` and ``final_extracted_hold_worst.rpt``. Last, the same
database is routed globally with the settings of the grt stage, estimated from those routes with
``build/tech/layer_rc.tcl``, and timed again into ``final_estimated_endpoints.csv``. The constraints
stay as read with the extracted wires, so only the parasitics differ between the two files.

Then run::

    python3 scripts/check_placed.py --final --placed build/flow/final.def \
      --sized build/flow/scan_swap.def --chains build/flow/scan_chains.txt --tech build/tech
    python3 scripts/check_correlation.py
    python3 scripts/check_stage_margins.py

``check_correlation.py`` takes ``--only capacitance`` or ``--only slack`` to run one half. Its
defaults and those of ``check_stage_margins.py`` are the files named above.

================================== ======================= ==========================
Step                               Run time, 4 threads     Input
================================== ======================= ==========================
``write_endpoint_slacks``          about 2 s a stage       in the stage's session
``flow/extract.tcl``               83 s                    final.odb, 113,985 nets
``check_correlation.py``           9 s                     final.def and SPEF
``check_stage_margins.py``         1 s                     four endpoint files
``check_placed.py --final``        6 min                   final.def, 1,073,440 fillers
================================== ======================= ==========================

Wire capacitance by layer
-------------------------

The estimate is the RC table of ``build/tech/layer_rc.tcl`` applied to the routed wires. The
routed length of every net on every layer is read from the routed DEF. The SPEF gives each net's
total only, so ``extract.tcl`` also extracts each layer alone. For layer N it writes a copy of the
rules in which every other layer's capacitance tables hold 1e-15 (the extractor refuses a table of
zeros) and sums the capacitance of all nets, ground and coupling, into
``final_layer_caps.csv``. Each sum is then what the wires on layer N see, and the check divides it
by the routed length on N. The split must add up to the full extraction within 2%, or the check
fails. A routing layer with less than 1% of the signal wire or fewer than 100 nets fails as too
thin to judge. Signal wire outside M2 to M7 fails too.

A least-squares fit of fF/um per layer over the nets was tried first and dropped. Random halves of
the nets agreed within 2 points, but the fitted values moved by up to 21 points with the weighting
and the choice of nets, because a net's layers come together (M2 with M3, vias with upper layers):

===================================== ========== ========== ========== ==========
Fit on final-1, table against fit     M2         M3         M4         M5
===================================== ========== ========== ========== ==========
lengths only, all nets                -10.5%     -5.2%      +10.5%     +8.2%
lengths and vias                      -2.8%      +6.1%      +14.2%     +10.1%
lengths only, relative weights        -3.2%      +2.3%      +14.6%     +14.1%
lengths only, nets over 50 um         -16.7%     -15.2%     +15.9%     +11.1%
layer split (the check)               -11.6%     +0.4%      +7.4%      +5.3%
===================================== ========== ========== ========== ==========

The layer split needs no model of the nets, and its parts came to 176.77 pF of the full 177.46 pF
(-0.39%). On final-1::

    check_correlation: layer parts add up to 176.767 pF of the full 177.461 pF (-0.39%)
    check_correlation: routed signal wire 1028050 um, estimated 177.380 pF against 177.461 pF extracted (-0.0%)
    check_correlation: layer  length_um    nets extracted_pF extr_fF/um      table  verdict
    check_correlation: M2        136820  111655       28.578     0.2089     0.1845   -11.6%
    check_correlation: M3        214901  106297       32.946     0.1533     0.1540    +0.4%
    check_correlation: M4        205779   37072       36.287     0.1763     0.1894    +7.4%
    check_correlation: M5        173888   16343       28.336     0.1630     0.1716    +5.3%
    check_correlation: M6        226960    9392       39.865     0.1756     0.1761    +0.3%
    check_correlation: M7         69704    4369       10.756     0.1543     0.1470    -4.7%

The total agrees, but M2 misses the 10% limit. The table's M2 value is 11.6% under what extraction
finds per um of M2 path. M2 carries the landing metal of about 870,000 vias from M1 and to M3,
which extraction counts and the path length does not, and this is the likely cause. It was not
tested further. M4 and M5 are 7.4% and 5.3% over extraction. M1 holds no signal path and is not
judged.

Slack correlation
-----------------

The 500 endpoints with the worst extracted setup slack at the slow corner are compared with the
estimate of the same database. At least 95% of them must lie within 25 ps. Hold at the fast corner
is reported the same way and not judged. On final-1::

    check_correlation: setup: 497 of the 500 worst within 25 ps (99.4%), extracted from 50.5 to 99.8 ps, estimate minus extracted mean -9.8, median -9.4, range -40.5 to +4.9 ps, 0 not estimated
    check_correlation: hold: 500 of the 500 worst within 25 ps (100.0%), extracted from 9.5 to 17.4 ps, estimate minus extracted mean +2.7, median +0.7, range -4.9 to +17.9 ps, 0 not estimated
    check_correlation: FAIL, wire capacitance worst 11.6% off (limit 10%), setup slack within 25 ps on 99.4% of 500 (limit 95%), hold 100.0% (reported, not judged)

The worst extracted slacks of final-1 are +50.55 ps setup at the slow corner and +9.48 ps hold at
the fast corner. The estimate from global routes gave +40.95 ps and +10.27 ps.

Stage margins
-------------

Every endpoint whose slack at place, cts or grt is at least that stage's margin in
``flow/settings.tcl`` must have non-negative extracted slack on the routed layout. Setup is judged
at all three stages, hold from the clock tree on, since placement has ideal clocks and no hold
margin. An endpoint that met its margin and is no longer timed on the routed layout fails too. On
final-1:

====== ====== ========= ========================== ===============
Stage  Check  Margin    Endpoints meeting margin   Failing routed
====== ====== ========= ========================== ===============
place  setup  40 ps     49,226 of 49,226           0
cts    setup  30 ps     49,138 of 49,226           0
cts    hold   15 ps     49,216 of 49,216           0
grt    setup  20 ps     49,226 of 49,226           0
grt    hold   10 ps     49,216 of 49,216           0
====== ====== ========= ========================== ===============

Every endpoint of final-1 meets setup and hold, so this run cannot show whether the margins are
large enough. It only shows that none was broken.

SLVT share and utilization
--------------------------

``check_placed.py`` counts every standard cell except taps, fillers and decaps, and takes a cell
whose name ends in ``_SL`` as SLVT. With ``--final`` the DEF must hold routed wires. The starting
utilization is still judged on the scan netlist (``--sized``), and the layout's own utilization is
printed. On final-1::

    check_placed: 110260 cells, 0 of them SLVT (0.00%, limit 28%)
    check_placed: utilization of this routed layout 55.63% of the L core

The set-up keeps SLVT cells out of synthesis and repair, so the share is 0 by construction.

Failing runs
------------

Every script was run once on an edited copy of its input in ``build/own_checks/``. Each failed
as it should:

================================= ==================================================== =========================================
Script                            Edited input                                         Verdict
================================= ==================================================== =========================================
``check_placed.py``               every third logic cell of the placed DEF made SLVT   ``FAIL ... SLVT 33.33% of 98073 cells``
``check_correlation.py``          M5 capacitance of the RC table raised by 20%         ``FAIL, wire capacitance worst 26.4% off``
``check_correlation.py``          estimate of the 100 worst endpoints raised 40 ps     ``FAIL, setup slack within 25 ps on 80.6%``
``check_stage_margins.py``        routed setup of three registers set to -5 ps and     ``FAIL ... setup at place: 3 endpoints``
                                  hold of one to -2 ps
================================= ==================================================== =========================================

The SLVT copy was checked with a copy of the set-up that adds the kit's SLVT LEF::

    python3 scripts/check_placed.py --placed build/own_checks/bad_slvt.def \
      --sized build/flow/scan_swap.def --tech build/own_checks/tech_sl
    check_placed: 98073 cells, 32691 of them SLVT (33.33%, limit 28%)
    check_placed: FAIL SLVT share 33.33% is over 28%
    check_placed: FAIL, 26959 failures, utilization 52.96% at the start and 54.10% placed, SLVT 33.33% of 98073 cells

The other 26,957 failures are endpoints of the SLVT cells, which have no Liberty view in the
set-up and are timed in no mode. The capacitance and slack copies::

    python3 scripts/check_correlation.py --only capacitance --rc build/own_checks/bad/layer_rc_m5.tcl ...
    check_correlation: M5        173888   16343       28.336     0.1630     0.2059   +26.4%
    check_correlation: FAIL, wire capacitance worst 26.4% off (limit 10%)
    python3 scripts/check_correlation.py --only slack --estimated build/own_checks/bad/estimated_shifted.csv ...
    check_correlation: setup: 403 of the 500 worst within 25 ps (80.6%), ...
    check_correlation: FAIL, setup slack within 25 ps on 80.6% of 500 (limit 95%), hold 100.0% (reported, not judged)

The stage margin copy::

    python3 scripts/check_stage_margins.py --routed build/own_checks/bad/routed_broken.csv ...
    check_stage_margins: place setup: 49226 of 49226 endpoints meet 40 ps, 3 of them fail routed, 0 not timed routed
    check_stage_margins:   u_axi.ev_axi_error$_DFF_P_/D 295.60 ps at place, -5.00 ps routed
    check_stage_margins: FAIL, endpoints that met their stage margin fail routed: setup at place: 3 endpoints, worst -5.00 ps; ...

Checks by endpoint class
------------------------

The class column, the class margins and the class rule of the slack correlation
(``doc/flow.rst``, Endpoint classes) were first run on the release 1.0 layout final-12, in a build
folder of their own. ``make extract`` ran again on a copy of ``final.odb``, with a new technology
set-up and without redoing the stages before it. It gave the same SPEF, byte for byte, and the same
slack on every one of the 49,342 endpoints as the files of final-12, now with the class column. The stages
were not run again. Sessions that loaded copies of ``place.odb`` and ``cts.odb``, timed them as
the stages do and called ``write_endpoint_slacks`` gave the stages' own slacks (cts within the
0.01 ps of rounding on 9 endpoints) with classes. The timing of the grt stage rests on its own
incremental global route, which a new session does not repeat, so the grt file of the check is the
stage's own file with the class of each endpoint taken from such a session on ``grt.odb``.

Slack correlation by class on final-12, setup at the slow corner, differences as estimate minus
extracted slack in ps::

    check_correlation: setup: 495 of the 500 worst within 25 ps (99.0%), extracted from 54.6 to 102.3 ps, ...
    check_correlation: setup by class: class    worst   within     mean    worst |   own   within     mean    worst  estimate    verdict
    check_correlation: setup by class: register   493    99.2%     -9.4    -30.7 |   500    99.2%     -9.4    -30.7  pessimistic met
    check_correlation: setup by class: gating       0        -        -        - |     4   100.0%    -12.7    -20.5  pessimistic too few
    check_correlation: setup by class: memory       4   100.0%    -20.7    -21.6 |   500    92.0%     -7.8   -142.1  pessimistic missed
    check_correlation: setup by class: port         3    66.7%    -20.4    -25.3 |   278    87.8%    -11.2    -64.8  pessimistic missed
    check_correlation: setup by class: internal     0        -        -        - |     2   100.0%     -9.7    -18.9  pessimistic too few
    check_correlation: miss: memory setup slack within 25 ps on 92.0% of its 500 worst endpoints
    check_correlation: miss: port setup slack within 25 ps on 87.8% of its 278 worst endpoints

Hold by class is 100% within 25 ps for register, gating and memory and 98.2% for port, with an
optimistic mean of +1.3 to +5.5 ps. The overall target holds, but the class rule fails on memory and
port. All 40 memory and 34 port endpoints outside 25 ps are estimated pessimistically, with 101 to
5,464 ps of extracted slack. The memory misses are write data and address pins of the banks and
tag arrays (the worst, ``u_cache.u_bank_3.g_256x128.u_macro/wd_in[123]``, 589.3 ps extracted and
142.1 ps less estimated), and the port misses are ``m_axi_wdata``, ``apb_prdata`` and
``scan_out`` bits. Their cause was not looked into. The miss stands in ``signoff/pending``.

Stage margins by class on final-12, where every class takes the register margin::

    class     stage  check     margin       met    fail_routed     lost     worst_drop
    register  place  setup      40 ps     46825              0        0       215.0 ps
    register  cts    setup      30 ps     46813              0        0       119.6 ps
    register  cts    hold       15 ps     46819              0        0        45.9 ps
    register  grt    setup      20 ps     46825              0        0        56.1 ps
    register  grt    hold       10 ps     46819              0        0        50.8 ps
    gating    place  setup      40 ps         4              0        0       209.4 ps
    gating    cts    setup      30 ps         4              0        0         2.9 ps
    gating    cts    hold       15 ps         4              0        0        10.6 ps
    gating    grt    setup      20 ps         4              0        0         2.0 ps
    gating    grt    hold       10 ps         4              0        0         5.8 ps
    memory    place  setup      40 ps      2233              0        0       220.1 ps
    memory    cts    setup      30 ps      2233              0        0       110.1 ps
    memory    cts    hold       15 ps      2233              0        0        40.2 ps
    memory    grt    setup      20 ps      2233              0        0        36.4 ps
    memory    grt    hold       10 ps      2233              0        0        63.8 ps
    port      place  setup      40 ps       278              0        0        70.5 ps
    port      cts    setup      30 ps       278              0        0        27.0 ps
    port      cts    hold       15 ps       278              0        0        51.9 ps
    port      grt    setup      20 ps       278              0        0        33.6 ps
    port      grt    hold       10 ps       278              0        0        38.2 ps
    internal  place  setup      40 ps         2              0        0        -1.2 ps
    internal  cts    setup      30 ps         2              0        0        -1.2 ps
    internal  grt    setup      20 ps         2              0        0        -0.6 ps
    check_stage_margins: PASS, 246682 endpoint checks that met their stage margin all meet routed timing, in every class

The worst drop is over every endpoint that met the margin, so the large ones are on endpoints
with hundreds of ps to spare. The four gates of final-12 are the instantiated ones. Their worst
functional setup slack was 350.3 ps placed and 197.9 ps extracted, and their worst hold 137.6 ps
extracted (``place_gating_paths.rpt``, ``final_extracted_gating_paths.rpt``). In the shift mode
the worst setup path to a gate starts at ``rst_n`` with 5,215.4 ps, and the worst hold is 137.6 ps
(``final_shift_gating_paths.rpt``).

Each check was run on edited copies in its own folder, and each failed as it should:

=============================== ===================================================== ==========================================
Script                          Edited input                                          Verdict
=============================== ===================================================== ==========================================
``check_stage_margins.py``      routed setup of the gating class 250 ps lower          ``FAIL ... gating setup at place: 2
                                                                                       endpoints, worst -52.13 ps`` (also cts, grt)
``check_stage_margins.py``      the same, with gating margins of 400 ps at place,      ``FAIL ... gating setup at place: 1
                                cts and grt                                            endpoint``; cts and grt meet 400 ps at 1
                                                                                       of 4 and lose none
``check_stage_margins.py``      ``setup_margin_place_gating`` set without a run        ``FAIL, cannot check: margins without a
                                                                                       run in margin_runs``
``stage_drops.py``              the same settings, with ``--out``                      exit 1, ``margins without a run``
both checks                     endpoint files of final-12 written before the class    ``FAIL, cannot check: ... has no class
                                column                                                 column``
``check_correlation.py``        estimate of memory and port set to extraction          ``PASS``, 99.2% overall, memory and port
                                                                                       100%
``check_correlation.py``        that copy with memory estimated 40 ps high             ``FAIL``, 98.4% overall, memory 0.0% of
                                                                                       its 500 worst, optimistic +40.0 ps
=============================== ===================================================== ==========================================

The last two rows show the class rule failing where the overall share passes. A session that
removed the four gates from a copy of ``place.odb`` wrote a gating report that says there is no
clock gate, and went on.

Not checked
-----------

- The routed timing of the margin and slack checks is the functional mode only. The scan shift
  mode is timed by sign-off and not by these scripts.
- Both SPEF files come from one extraction model. The kit gives no separate minimum and maximum
  RC, so the fast corner is not timed with lighter wires.
- The placement stage does not call ``write_endpoint_slacks`` yet. The place figures above come
  from the same placed database timed as the place stage times it, and ``check_stage_margins.py``
  fails on ``build/flow/reports`` until the stage writes its file.
- The cause of the M2 miss (via landing metal) is an inference from the via counts, not a measured
  split.
- The class checks have since run on gated-1, the first layout with inserted gates, whose stages
  wrote the class reports themselves (``runs/gated_1.rst``): the stage margins pass in every class
  and the slack correlation fails in every class. On final-12 the stage reports came from sessions
  on copies of its databases that time them as the stages do.

Utilization band of a gated netlist
-----------------------------------

With clock gating on, ``scripts/check_placed.py --frozen-netlist`` holds the netlist without
inserted gates (the reference run of synthesis) to the 53% band and the gated netlist under it.
On gated-1 it passed at 53.02% and 50.73%. Given the gated netlist itself as the frozen one, it
failed as it should::

    check_placed: FAIL utilization 50.73% of the netlist without inserted gates is more than 0.5% off 53%

Release 1.1's hold cells and port-path hold
-------------------------------------------

Two goals of release 1.1 have no figure in the sign-off command: at most 6,000 hold cells from hold
repair, counted by instance as ``scripts/count_buffers.py`` counts them, and at least +20 ps of hold
at FF on every port path in both modes. ``flow/port_timing.tcl`` times the routed layout on the
router's extraction, one session for each mode, and writes the worst hold path from each input and
into each output. ``scripts/check_goals.py`` (``make check-goals``) reads both. On gated-21 it
passed with 5,135 hold cells, +20.0 ps from ``apb_pwdata[27]`` and +27.4 ps into
``m_axi_awaddr[8]`` in both modes. Given copies with a port path at +18.5 ps, a count of 6,412, a
line cut short and one mode left out, it failed each time::

    check_goals: miss: input port apb_pwdata[27] has +18.5 ps of hold in func
    check_goals: miss: 6412 hold buffers, more than 6000
    check_goals: ERROR unparsed line 529 of /tmp/bad_func.csv: ['func', 'input', 'x']
    check_goals: ERROR no input port path timed in mode shift

Cells of the dont-use list in the layout
----------------------------------------

``scripts/check_placed.py`` also fails on any cell of the set-up's dont-use list
(``build/tech*/dont_use.txt``). On final-13, which release 1.1's hold repair padded with the kit's
delay cells, it failed as it should::

    check_placed: FAIL 1545 cells of HB2xp67_ASAP7_75t_R, which the set-up's dont-use list bars
    check_placed: FAIL 703 cells of HB3xp67_ASAP7_75t_R, which the set-up's dont-use list bars
    check_placed: FAIL 309 cells of HB4xp67_ASAP7_75t_R, which the set-up's dont-use list bars

On gated-23, built with the set-up's lists alone, it passed.

Scan chains through the routed netlist
--------------------------------------

The chain trace of the scan shift (``tests/scan/chain_order.py``) follows each chain from
``scan_in`` through SI and QN to ``scan_out``. On the final netlist the shift paths pass through
the buffers that hold repair, driver sizing and the shift ECO put there, which the earlier trace
took for broken chains (on final-13 it reported all 16 broken at their first flop). It now
follows buffers and inverters and fails a chain with an odd number of inverters on a shift path.
On final-13 it traced 23,459 flops with 2,057 shift paths through buffers, and the shift through
all 16 chains of the final database and the reset check of the hand-off netlist passed. With the
buffer ``hold15697`` on chain 10 replaced by an inverter in a copy of that netlist, it failed::

    chain_order: chain 10: flop 377 (u_cache.u_wb.data_queue[379]$_DFFE_PP_) takes SI through an odd number of inverters from _019729_
