Runs gated-14 to gated-18: the specification's correlation met, the classes not
================================================================================

gated-14 takes the late-net guidance of gated-11 into the flow and raises the gated build's M7
capacitance by 1.08 in its own set-up folder, because gated-11 and gated-13 had put M7 at the
10% limit from below (extracted 0.163 to 0.165 fF/um against 0.1470). The factor puts the table
at 0.1588, between gated-11's extraction and final-12's 0.1543. gated-15 adds a clock tree
without the double-spacing rule on its trunk nets, which the estimate cannot see, and gated-16
also has the router keep to the guides. gated-14 and gated-15 ran on the working state that
commit 6ce449b took in, without the settings that they lack; gated-16 is commit 4466039.

====================================== ========== ========== ==========
Figure (router's extraction)           gated-14   gated-15   gated-16
====================================== ========== ========== ==========
Nets guided to M6 and M7               1,068      1,068      1,068
Slack within 25 ps, 500 worst          92.2%      95.6%      95.6%
Estimate minus extraction, mean        -10.8 ps   -9.2 ps    -1.3 ps
Register class                         96.0%      97.2%      95.6%
Gating class                           83.6%      78.6%      96.8%
Memory class                           92.2%      88.2%      93.4%
Port class (278)                       82.4%      87.1%      84.2%
Wire capacitance, M4                   +11.3%     +8.9%      +7.1%
Wire capacitance, M7                   -3.6%      -2.7%      -3.7%
Worst setup, extracted                 +41.0 ps   +29.3 ps   +39.7 ps
Worst hold, extracted                  +8.7 ps    +8.1 ps    +9.9 ps
====================================== ========== ========== ==========

Without the spacing rule the estimate's clock error at the registers is later on average (+25 to
+26 ps on gated-16 against +19 to +21 ps on gated-14) but more even: gated and free registers lie
1.1 ps apart against 2.1 ps, and the spread over the gated ones stays about 3 ps. gated-16 meets
the specification's two correlation targets (``make check-correlation``)::

    check_correlation: M4        185001   33707       32.721     0.1769     0.1894    +7.1%
    check_correlation: setup: 478 of the 500 worst within 25 ps (95.6%), extracted from 39.7 to
      126.9 ps, estimate minus extracted mean -1.3, median -1.7, range -47.6 to +105.6 ps
    check_correlation: PASS, wire capacitance worst 7.1% off (limit 10%), setup slack within 25 ps
      on 95.6% of 500 (limit 95%, classes reported), hold 100.0% (reported, not judged)

Release 1.1's check by class still fails on gated-16 (``make check-correlation-classes``)::

    check_correlation: miss: memory setup slack within 25 ps on 93.4% of its 500 worst endpoints
    check_correlation: miss: port setup slack within 25 ps on 84.2% of its 278 worst endpoints

Both are estimated pessimistically. The port misses are mostly ``m_axi_wdata`` (30 of 128 outside
25 ps, mean -18.6 ps) and ``apb_prdata`` (8 of 32): their registers lie late in the tree, whose
clock the estimate puts some 5 ps later than at the reference pin of the port budgets, and they
drive long wires to the die's edge. Release 1.0's final-12 misses the same two classes (memory
92.0%, port 87.8%).

The stage-margin check passes in every class, and the router's hold reading of +9.9 ps is one
endpoint, ``u_lane_1.u_gmm.g_match[1].u_match.distance_s3[1]``, a flop-to-flop path whose capture
clock comes 27 ps after its launch clock at the fast corner. The routed ECO had read it above its
16 ps margin on its own, selective extraction.

Two more builds tried to reach the port class by guiding more nets, each from 4466039 in a working
copy of its own. Both lost setup to the crowding of M6 and M7 and missed more classes:

====================================== ========== ==========
Figure (router's extraction)           gated-17   gated-18
====================================== ========== ==========
Change                                 slack      length
                                       400 ps     30 um
Nets guided to M6 and M7               1,553      2,062
Slack within 25 ps, 500 worst          92.0%      93.6%
Register / memory / port class         91.4 /     93.2 /
                                       92.0 /     93.0 /
                                       86.3%      92.4%
Wire capacitance, M4                   +9.9%      +10.2%
Worst setup, extracted                 +23.9 ps   +15.0 ps
Worst hold, extracted                  +8.3 ps    +8.1 ps
====================================== ========== ==========

Sign-off, partial
-----------------

The sign-off command's timing, clock and power checks ran on gated-16's database (a copy of its
build folder with the GDS of ``make``, ``--only slack,clocks,power``, ``-j 4``, 38 minutes)::

    PASS  slack        36 of 36 items passed, 1298 s
    PASS  power        4 of 4 items passed, 1420 s
    PASS  clocks       16 of 16 items passed, 2266 s
    figures: power_mw=150.44 period_ns=1 setup_slack_ns=0.053509 hold_slack_ns=0.012597

====================================== ================ ================ ================
Figure (sign-off)                      signoff-10       gated-9          gated-16
                                       (final-12)
====================================== ================ ================ ================
Setup, func at SS                      +54.4 ps         +58.2 ps         +53.5 ps
Hold at FF, func and shift             +10.4 ps         +11.5 ps         +12.6 ps
Hold at FF, worst input port path      +22.6 ps         +23.2 ps         +22.1 ps
Hold at FF, worst output port path     not recorded     +56.7 ps         +56.1 ps
Power on the workload                  163.9 mW         not run          150.4 mW
of which clock / sequential /          12.7 / 25.9 /    not run          12.4 / 13.3 /
combinational (mW)                     4.2                               3.6
Mean core clock arrival at SS, FF      about 370 ps     368 ps, 219 ps   339 ps, 208 ps
Clock skew, port skew                  47.9, 19.9 ps    43.8, 19.5 ps    45.8, 22.0 ps
Clock slew                             29.2 ps          33.7 ps          34.2 ps
====================================== ================ ================ ================

The worst hold at FF is bank 0's write data (``wd_in[69]``), and the worst input port path is
``apb_pwdata[22]``. Sign-off read the lane's flop-to-flop endpoint above +12.6 ps, so the router's
+9.9 ps did not recur. The placed design has 83,551 cells (``make check-final``) and 4,716 hold
cells (``make hold-buffers``: shift 1,508, memory 1,713, functional 1,075, port 420).

The whole sign-off command later ran on gated-16 as well (``signoff run signoff/bgs_top.toml -D
flow=g16/flow -j 4``, 91 minutes, after its GDS had been merged again from ``final.def``; a first
attempt had read a GDS left in the folder by an earlier build and failed LVS on it). Every check
passed except the record check, whose recorded figures are release 1.0's::

    PASS  equiv        6 of 6 items passed, 712 s
    PASS  lvs          7 of 7 items passed, 889 s
    PASS  gatesim      24 of 24 items passed, 3169 s
    PASS  ir           2 of 2 items passed, 3398 s
    PASS  drc          3 of 3 items passed, 5250 s
    PASS  mutants      2 of 2 items passed, 5474 s
    FAIL  record       12 of 17 items passed, 0 s
            fail cell_area_um2: 15099, recorded as 16910 (within 338)
            fail power_mw: 150.44, recorded as 163.89 (within 3.28)
            fail synth_cells: 68759, recorded as 89210 (within 1.78e+03)
            fail timed_endpoints: 1.0179e+05, recorded as 98682 (within 1.97e+03)
            fail wire_length_um: 8.9515e+05, recorded as 1.011e+06 (within 2.02e+04)
    SIGNOFF FAIL bgs_top (not signed off): 28 passed; failed: record; ...

The static drop is 1.49% on VDD and 1.74% on VSS, the mutants 90% and 85%, and the locked bench
passes in gate simulation of the gated netlists from three random starts and from all ones. The
scan shift through all 16 chains (1,558 or 1,559 flops, 88 in the APB chain) and the four-state
reset check pass on gated-16's netlists too (``tools/scan_shift.sh``, ``tools/reset_x.sh``).

``gated_16.png`` is the routed layout of gated-16, drawn by ``flow/picture.tcl``.
