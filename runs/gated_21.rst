Runs gated-21 and gated-22: a drive step for each 10 um of net
================================================================

gated-19 closed the port and memory classes by sizing the weak drivers on the worst path into each
port and macro pin, and lost the gating class. Its gating endpoints outside 25 ps were taken apart
on its routed wires, the worst path to each timed once on the extracted wires and once on the
estimate (1,303 endpoints of the four classes, the same path in both for all but 91):

=============== ======== =============== ============= ========== =============== ==========
Class           Paths    Slack error     Launch        Data path  Capture clock   Clock part
=============== ======== =============== ============= ========== =============== ==========
gating, all     426      -12.4 ps        +26.0 ps      +7.1 ps    +20.8 ps        5.2 ps
gating, outside 48       -31.5 ps        +31.1 ps      +18.9 ps   +18.5 ps        12.6 ps
memory, outside 23       -22.6 ps        +25.8 ps      +18.7 ps   +21.8 ps        4.0 ps
port, outside   9        -32.1 ps        +33.8 ps      +19.6 ps   +21.2 ps        12.6 ps
=============== ======== =============== ============= ========== =============== ==========

Each column is estimate minus extraction. Launch runs to the launching flop's output, and the clock
part is its error less the capture clock's. A clock gate's clock pin sits higher in the tree than
the flops that launch its enable (on ``clockgate$_1231`` 262 ps against 374 ps from the clock
port), so the estimate's excess on the trunk wires, 1 to 11 ps a level, reaches the launch more
than the capture. That part stays, because the layer table may only be raised. The data part is the
larger one, and it sits in long nets off the worst paths that gated-19 sized: the 48 gating misses
share one enable, ``u_lane_0.slot_state``, which reaches about 90 gates through chains of BUFx3 on
nets of 50 to 80 um, each 4 to 5 ps late in the estimate.

So the rule was made general: every driver of a signal net whose pins span 10 um or more is sized
up, in function and Vt, until each step of drive serves at most 10 um of span, flops included. An
x1 cell at SS drives with about 8 kohm, and the table's excess of some 40% on 10 um of sparse wire
(0.7 fF) costs about 6 ps a stage. Clock nets, clock gates, hold delay cells and dont-touch cells
keep their size.

Trials on routed wires
----------------------

Each trial sized the cells of a routed layout in the router's session, kept its extracted wires and
its estimate's global route, and timed both again. The baseline reads the constraints on the same
session, so its port class differs a little from the flow's report.

================================== ======= ======== ======= ======= ======= ========== =========
Rule, layout                       cells   register gating  memory  port    setup, ext power, mW
================================== ======= ======== ======= ======= ======= ========== =========
none, gated-16                     0       95.4%    96.8%   93.4%   88.1%   +39.7 ps   131
none, gated-19                     0       94.8%    90.4%   95.4%   97.8%   +29.6 ps   131
x1 drivers of 20 um, gated-16      2,061   95.8%    100.0%  96.2%   95.3%   +39.7 ps
x1 drivers of 20 um, gated-19      1,587   95.6%    90.4%   96.2%   97.8%   +38.2 ps
10 um a step, gated-16             11,796  98.4%    98.2%   98.0%   99.3%   +54.2 ps   134
10 um a step, gated-19             11,719  98.8%    95.8%   98.6%   99.6%   +54.5 ps
15 um a step, logic, gated-16      5,958   98.4%    100.0%  97.8%   96.0%   +52.5 ps   133
15 um a step, logic, gated-19      5,911   98.4%    94.2%   97.8%   98.9%   +52.7 ps   133
20 um a step, gated-16             5,448   97.2%    100.0%  97.2%   98.6%   +52.5 ps   132
20 um a step, gated-19             5,215   98.2%    93.6%   97.6%   98.9%   +52.7 ps   132
================================== ======= ======== ======= ======= ======= ========== =========

Power here is the router's report at SS with its default activity, not the workload's. Only the
rule of 10 um a step kept the gating class of gated-19 within the target.

Builds
------

The flow sizes the drivers at global route, after setup repair, then legalizes, routes the changed
nets, repairs setup again on the new routes and repairs hold (``size_long_net_drivers`` in
``flow/gated.tcl``). gated-21 is that flow, built with ``make CLOCK_GATE_BITS=8
FLOW_DIR=build/g21/flow extract``. gated-22 is the same without the flops, from the same working
state.

====================================== ========== ========== ==========
Figure                                 gated-16   gated-21   gated-22
====================================== ========== ========== ==========
Drivers sized                          0          11,814     8,281
Slack within 25 ps, 500 worst          95.6%      99.6%      99.2%
Register class                         95.6%      99.6%      99.0%
Gating class                           96.8%      99.4%      100.0%
Memory class                           93.4%      96.8%      96.4%
Port class (278)                       84.2%      99.6%      96.0%
Wire capacitance, worst layer          M4 +7.1%   M4 +7.6%   M4 +7.4%
Worst setup, router's extraction       +39.7 ps   +45.6 ps   +26.4 ps
Worst hold, router's extraction        +9.9 ps    +6.4 ps    +7.4 ps
Placed cells                           83,551     83,970     not read
Hold cells                             4,716      5,135      not read
Overflow after global route            745        569        not read
Area after global-route repair (um2)   37,820     38,307     38,222
Stage margins by class                 met        met        not read
====================================== ========== ========== ==========

gated-21 meets every class with 1.8 points or more to spare. gated-22 met the classes too but lost
19 ps of setup, so the flops stay in the rule. Sign-off's timing, clock and power checks on
gated-21 (``signoff run --only slack,clocks,power,electrical``) read +57.9 ps of setup at SS in the
functional mode and +13.5 ps of hold at FF in both modes, where the router's extraction read +6.4
ps, and a workload power of 151.05 mW. The cells outside the memories draw 29.91 mW of it, against
29.30 mW on gated-16. The router's own hold figure was not taken apart. Sign-off's is the one that
release 1.1's target judges.

The sizing is now part of the gated build, and final-13, the default build of release 1.1, is
gated-21 byte for byte (``runs/signoff_11.rst``).
