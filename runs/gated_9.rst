Run gated-9: routed hold margins from sign-off's reading
========================================================

Sign-off read gated-8's hold at FF as +8.3 ps (``runs/gated_8.rst``, Sign-off), on bank 0's write
data, where the router's extraction read 13.2 ps. Across the endpoints, sign-off's hold minus the
router's is -0.2 ps on average for registers and -2.0 ps for memory pins, but reaches -13 ps, and
seven endpoints fell under release 1.1's 10 ps. Raising every endpoint that the router put under
a margin to that margin would, on gated-8's figures, have left none of them under 10 ps from a
margin of 16 ps, and 451 endpoints to pad. gated-9 sets the gated build's margins in both ECOs to
16 ps (commit fa9fda1), and keeps 22 ps at the ports, where sign-off's worst was +23.3 ps.

====================================== ================ ================
Figure                                 gated-8          gated-9
====================================== ================ ================
Placed cells                           83,347           83,706
Hold cells                             4,143            4,502
of which shift / memory /              1,175 / 2,064 /  1,390 / 2,089 /
functional / port                      488 / 416        607 / 416
Inserted by the ECO                    82               441
Worst setup, extracted (ps)            +54.7            +54.7
Worst hold, extracted (ps)             +12.0            +16.1
Slack within 25 ps, 500 worst          83.2%            84.2%
Worst wire capacitance                 M4 +10.6%        M4 +10.6%
Stage margins, every class             met              met
====================================== ================ ================

Up to the global route gated-9 equals gated-8. Overflow (589 edges), area (37,822 um2) and the
router's own markers (none) are gated-8's.

Sign-off, partial
-----------------

The sign-off command's timing and clock checks were run on gated-9's database
(``--only slack,clocks``, a copy of the build folder, 35 minutes)::

    PASS  slack        36 of 36 items passed
            pass setup/func/SS: 0.058194 ns (at least 0), m_axi_awready to u_axi.u_aw_slice.skid_valid$_SDFF_PP0_/D
            pass hold/func/FF: 0.011451 ns (at least 0), u_lane_1.u_gmm.gauss_s5[50]$_DFF_P_/QN to u_cache.u_fill.buffer_data[508]$_DFFE_PP_/SI
            pass output_hold/func/FF: 0.056686 ns (at least 0), u_axi.u_b_slice.ready_q$_DFF_P_/QN to m_axi_bready
            pass hold/shift/FF: 0.011451 ns (at least 0), ...
    PASS  clocks       16 of 16 items passed
            pass port_skew/func/SS/core_clk: 0.019453 ns (at most 0.05), ... mean 0.3685; 0 of 577 port registers over

Sign-off reads +58.2 ps of setup and +11.5 ps of hold at FF in both modes, so gated-9 meets
release 1.1's hold target, and +23.2 ps on the worst input port path (``apb_pwdata[8]``), which
meets the port target of 20 ps. Clock skew is 43.8 ps and port skew 19.5 ps. The worst hold
endpoint, a scan input, was read at 16.1 ps or more by the router, so sign-off still reads some
endpoints 4.6 ps lower.

The other checks were not run on gated-9. gated-8, which differs only in the routed ECOs, passed
all of them except the record (``runs/gated_8.rst``), and its workload power (150.3 mW) stands
for gated-9's, whose 359 further hold cells were not simulated.
