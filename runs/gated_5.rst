Run gated-5: late functional paths kept out of the shift ECO
=============================================================

gated-5 is gated-4 (``runs/gated_4.rst``) with one change in the gated build: after its repair,
the functional ECO marks dont-touch the nets of every functional path with less than 100 ps of
setup slack (288 paths, 1,491 nets), the shift-mode ECO leaves those nets alone, and it clears
the marks when it ends (``protect_late_paths`` and ``release_late_paths`` in
``flow/gated.tcl``). The layout was built from synthesis to extraction on commit 5beaedd, whose
flow rebuilt it byte for byte (``final.def`` compared with ``cmp``).

================================== ================ ================
Figure                             gated-4          gated-5
================================== ================ ================
Placed cells                       86,102           86,101
Hold cells                         6,906            6,905
of which shift / memory /          2,017 / 2,575 /  2,017 / 2,575 /
functional / port                  1,780 / 534      1,777 / 536
Worst setup, extracted (ps)        -6.1             +51.8
Worst hold, extracted (ps)         +14.9            +14.9
Slack within 25 ps, 500 worst      not run          96.0%
Worst wire capacitance             not run          M4 +10.3%
Stage margins, every class         not run          met
================================== ================ ================

Everything up to the functional ECO is gated-4's. The shift ECO inserted 52 cells against 53,
and the B slice's data registers keep the +50.8 ps that the functional ECO left them.

Sign-off, partial
-----------------

The sign-off command was run on gated-5's database with ``--only power,slack,clocks,electrical``
(``-D flow=`` a copy of the build folder)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
            pass setup/func/SS: 0.06003 ns (at least 0), m_axi_awready to u_axi.u_aw_slice.skid_valid$_SDFF_PP0_/D
            pass hold/func/FF: 0.014467 ns (at least 0), u_cache.u_fill.request_queue[62]$_DFFE_PP_/QN to u_cache.u_wb.victim_head[1]$_SDFFE_PP0P_/SI
            pass output_hold/func/FF: 0.056211 ns (at least 0), u_axi.u_b_slice.ready_q$_DFF_P_/QN to m_axi_bready
            pass hold/shift/FF: 0.014467 ns (at least 0), ...
    PASS  power        4 of 4 items passed
            pass total: 150.3 mW on the run test=workload, mode func, corner TT

Sign-off reads +60.0 ps of setup at SS where the router read +51.8 ps, and +14.5 ps of hold at
FF in both modes. The workload power is 150.3 mW, under release 1.1's 152 mW.

Correlation
-----------

The slack correlation meets the specification's rule (96.0% of the 500 worst within 25 ps) but
not release 1.1's rule by class: register 96.6%, gating 85.2%, memory 87.8%, port 82.7%. The
estimate is pessimistic in every class. Of the 20 endpoints off by more than 25 ps, four scan
inputs are estimated 66 to 100 ps worse than extracted, and ten gates on one wide enable about 30
ps worse. The wire capacitance misses its 10% on M4 by 0.3 points (table 0.1894 fF/um against
0.1718 extracted), where the set-up may only raise the kit's value.
