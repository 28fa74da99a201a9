Runs gated-11 to gated-13: late nets on the upper layers, and the router's own layer moves
==========================================================================================

gated-10 left the slack estimate 15 ps slow on the data paths of the 500 worst endpoints, most of
it on nets that the router had moved to M6 and M7 away from guides on M3 to M5. The layer table
prices those lower layers at up to 1.6 times the resistance of the extraction rules (M2 0.0462
against 0.0297, M3 0.0363 against 0.0313, M4 0.0203 against 0.0180 kohm/um; M6 and M7 agree). The
set-up may not lower these values, so the two routers had to agree on the layers. Three builds
tried that from commit bbb877d, each in a working copy of its own:

- gated-11 guides the long nets of late paths to M6 and M7 before the global route: every net of
  50 um or more on a path under 250 ps of setup slack, timed with the tree at placement (925
  nets). The guide holds for the global route, the router and the nets of new buffers.
- gated-12 has the router keep to the guides' layers (``detailed_route -no_timing``), with no
  guidance of late nets.
- gated-13 does both.

====================================== ========== ========== ========== ==========
Figure (router's extraction)           gated-10   gated-11   gated-12   gated-13
====================================== ========== ========== ========== ==========
Slack within 25 ps, 500 worst          82.4%      93.4%      95.4%      94.8%
Estimate minus extraction, mean        -14.9 ps   -10.1 ps   -1.4 ps    +1.5 ps
Range                                  -73 to +30 -57 to +49 -65 to +93 -18 to +85
Register class                         83.2%      93.2%      94.0%      93.0%
Memory class                           92.0%      93.8%      92.6%      93.4%
Port class (278)                       76.3%      85.6%      79.5%      86.3%
Worst setup, extracted                 +47.7 ps   +37.3 ps   +21.9 ps   +36.5 ps
Worst hold, extracted                  +16.1 ps   +16.1 ps   +16.1 ps   +16.0 ps
Wire capacitance, M4                   +10.1%     +8.4%      +9.7%      +7.3%
Wire capacitance, M7                   -7.6%      -10.0%     -9.9%      -10.8%
====================================== ========== ========== ========== ==========

Guiding the late nets (gated-11) gave the largest single gain and left the estimate pessimistic,
as it should be. A router that keeps to the guides (gated-12) centred the error but lost 26 ps of
setup, because the late nets then stayed on the slow layers. With both (gated-13) the error was
centred and setup came back, but a few nets were now routed slower than their guides, and the
estimate read them up to 85 ps optimistic.

The port class stayed the worst in every build. Its outputs launch from registers late in the
tree, such as ``u_axi.u_w_slice.main_data``, whose clock the estimate put 29.5 ps late against
about 24 ps at the reference pin of the port budgets, and they drive long wires to the die's
edge.

On the layouts with more wire on M6 and M7, extraction gave M7 0.163 to 0.165 fF/um against the
table's 0.1470, so M7 reached the 10% limit from below. The next runs (``runs/gated_14.rst``) raise
the gated build's M7 capacitance, which the set-up may do, and take both changes further.

The build folders of gated-11 to gated-13 were reused for the next runs, so their overflow and
area were not recorded.
