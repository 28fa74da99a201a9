Runs gated-19 and gated-20: stronger drivers on the paths to ports and memories
==================================================================================

On gated-16 the memory class (93.4%) and the port class (84.2%) missed release 1.1's slack
correlation by class, both estimated pessimistically. The worst path to each of the 115 endpoints
outside 25 ps in any class was timed twice on the routed layout, once on the extracted wires and
once on the estimate from the router's global routes, and compared pin by pin (98 of them took the
same path in both). For the AXI ports and the memory pins the estimate is 24 to 44 ps late at
the launching register's output, against 21 ps at the port budgets' reference pin and 22 to 27 ps
at the macros' clock pins (18 to 26 ps against 7 ps on the APB outputs), and the rest of the error
builds up at x1 drivers of long nets.

The parasitics of those nets show the cause. Along the die's bottom edge and in the macro
channels the wires have few neighbours, and extraction gives them far less capacitance than the
layer table, which is priced for average neighbours:

====================================================== =============== ========== ==========
Net (driver, routed wire)                              endpoint        estimated  extracted
====================================================== =============== ========== ==========
net12700 (INVx1, 26.8 um M2 and 18.8 um M4)            m_axi_wdata[84] 11.3 fF    6.7 fF
net11281 (INVx1, 49.8 um M6)                           u_lb_3 addr_in  9.2 fF     5.9 fF
_030247_ (OA21x2, 58.1 um M6)                          u_lb_3 addr_in  11.1 fF    7.4 fF
====================================================== =============== ========== ==========

Per layer the table stays within 7.1% (M4), because the dense wires elsewhere make up for the
sparse ones. The set-up may only raise the table, so the estimate stays pessimistic on such nets.
A stronger driver turns the same capacitance error into less delay error.

Trial on gated-16's wires
-------------------------

A trial in the router's session sized the weak drivers (x1 and the xp drives) on the worst path
into every output port and macro input pin to the next drive of the same Vt, where the net spans
at least the given length, and timed the layout again on its unchanged extracted and estimated
wires. It read the constraints on placement estimates, so its reference pins differ from the
flow's and its port class starts at 88.1% rather than 84.2%.

================================================= ====== ======== ======= ======= =======
Drivers sized                                     cells  register gating  memory  port
================================================= ====== ======== ======= ======= =======
none                                              0      95.4%    96.8%   93.4%   88.1%
logic, nets of 20 um or more                      496    95.4%    97.0%   96.0%   95.3%
logic, 10 um                                      631    95.4%    97.0%   96.2%   95.7%
logic, 5 um                                       809    95.6%    97.0%   96.4%   96.4%
logic, 5 um, and the flops that launch port paths 989    95.6%    97.0%   96.4%   99.3%
logic and flops on all paths, 20 um               720    94.8%    97.0%   96.0%   98.2%
================================================= ====== ======== ======= ======= =======

The flops on the paths into macro pins were left out because sizing them cost the register class.
Sizing the drivers on the paths into the clock-gate enables moved the gating class by -0.6 points
in the same kind of trial on gated-19, so its misses do not come from weak drivers.

Runs
----

gated-19 (commit 4df7f11) sizes at global route, after the first global route and ahead of its
repair, every weak driver of a net of 5 um or more on the paths into ports and macro pins, and the
flops that launch port paths. gated-20 (commit 15695dd) does the same at placement, ahead of its
setup repair. Both are built with ``make CLOCK_GATE_BITS=8 FLOW_DIR=build/gNN/flow extract``.

====================================== ========== ========== ==========
Figure (router's extraction)           gated-16   gated-19   gated-20
====================================== ========== ========== ==========
Drivers sized                          0          997        905
Slack within 25 ps, 500 worst          95.6%      95.6%      93.8%
Register class                         95.6%      95.0%      91.8%
Gating class                           96.8%      90.4%      99.2%
Memory class                           93.4%      95.4%      94.6%
Port class (278)                       84.2%      96.8%      94.2%
Wire capacitance, M4                   +7.1%      +7.3%      +9.1%
Worst setup, extracted                 +39.7 ps   +29.6 ps   +20.1 ps
Worst hold, extracted                  +9.9 ps    +7.9 ps    +16.0 ps
Placed cells                           83,551     83,787     83,938
Hold cells                             4,716      4,784      4,741
Stage margins by class                 met        met        met
====================================== ========== ========== ==========

gated-19 closed the port and memory classes as the trial foretold, but lost the gating class and
10 ps of setup. Its worst setup path at global route fell from +52.6 ps after repair to +24.1 ps
after legalization and the incremental route (``u_cache.u_xbar.bank_wdata[905]``): the 997 wider
cells moved their neighbours in the crossbar. gated-20 sized them before the placement repair, so
that every later step saw them, but came out as a different layout again and missed the
specification's own target (93.8%) with 20 ps of setup. Between builds that differ this little
the classes move by 3 to 8 points and the setup by 10 to 20 ps, so a single build that met every
class would say little about the next. The sizing was taken out of the flow again, and the flow
of the gated build is that of gated-16 (commit 4466039).

This was the third different attempt at the classes, after the guides of gated-11 to gated-16 and
the wider guides of gated-17 and gated-18. The by-class target therefore stays listed with its best
figures and their cause, the estimate's pessimism on sparse wires, and the default build stays at
release 1.0. The router can also estimate from the kit's extraction rules, which would follow the
wires' neighbours. That prices M2 to M4 below the layer table, which the set-up may not do, so it
was not tried.

Not checked: the router's overflow of gated-19 and gated-20 was not counted, and no sign-off ran
on either layout.
