Runs
====

Layout runs up to place-3 used 4 threads, the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, the functional constraints and ideal clocks, and their timing is the router's estimate
from placed wires. From route-1 on, every stage loads the slow and the fast corner, the detailed
route and the ECO stages use 8 threads, and the timing of final runs is after extraction with the
kit's rules (``flow/extract.tcl``), setup at SS and hold at FF. Area is cells and macros as the
router reports it after global-route repair. Overflow counts gcell edges over the capacity that
the global router keeps after its 25% reserve; no run had an edge over the real capacity.

============== ========== =============== ========= ========= ================ ========== ===== ============
Run            Commit     Stage reached   WNS (ps)  TNS (ps)  Hold (ps)        Overflow   DRC   Area (um2)
============== ========== =============== ========= ========= ================ ========== ===== ============
place-1        b18639a    placement       0 (+54)   0         +36.9, ideal     not run    n/a   37,895
place-2        189a283    placement       -3,125    -92,831   +7.7, ideal      not run    n/a   38,447
place-3        a5b095a    placement       0 (+44)   0         +34.9, ideal     not run    n/a   38,579
route-1        2533d91    detailed route  0 (+36)   0         +13.1, grt       446        5,313 39,696
route-2        2533d91    detailed route  0 (+42)   0         +11.5, grt       687        136   39,640
final-1        2533d91    ECO, extracted  0 (+51)   0         +9.5             687        136   39,640
final-2        2533d91    ECO, extracted  0 (+56)   0         +13.0            401        136   39,625
final-3        018edf9    ECO, extracted  0 (+65)   0         +6.4             388        136   39,412
final-4        19a1a7d    shift ECO       0 (+55)   0         +6.9             322        136   39,348
final-5        0850c44    shift ECO       0 (+65)   0         +7.5             330        136   39,413
final-6        trial      shift ECO       0 (+60)   0         +8.0             267        136   39,504
final-7        trial      shift ECO       0 (+55)   0         -2.3             447        136   39,533
final-8        c9bbadf    shift ECO       0 (+55)   0         +13.8            447        136   39,533
final-9        trial      shift ECO       0 (+24)   0         +12.0            451        136   39,424
final-10       7cc4e44    shift ECO       0 (+55)   0         +13.7            447        136   39,533
final-11       43ec18e    shift ECO       0 (+55)   0         +9.5             869        136   39,659
final-12       f591476    shift ECO       0 (+55)   0         +9.5             869        0     39,659
gated-1        864fba8    shift ECO       0 (+18)   0         +10.2            631        0     38,354
gated-2        trial      shift ECO       -9.8      -18.4     +10.2            777        0     37,932
gated-3        trial      shift ECO       0 (+22)   0         +14.1            902        0     37,944
gated-4        trial      shift ECO       -6.1      -12.6     +14.9            793        0     37,924
gated-5        5beaedd    shift ECO       0 (+52)   0         +14.9            793        0     37,924
gated-6        trial      shift ECO       0 (+51)   0         +14.7            n/a        n/a   n/a
gated-7        trial      shift ECO       0 (+55)   0         +10.0            589        0     37,822
gated-8        d3f3a95    shift ECO       0 (+55)   0         +12.0            589        0     37,822
gated-9        fa9fda1    shift ECO       0 (+55)   0         +16.1            589        0     37,822
gated-10       bbb877d    shift ECO       0 (+48)   0         +16.1            761        0     37,812
gated-11       bbb877d+   shift ECO       0 (+37)   0         +16.1            not kept   -     not kept
gated-12       bbb877d+   shift ECO       0 (+22)   0         +16.1            not kept   -     not kept
gated-13       bbb877d+   shift ECO       0 (+37)   0         +16.0            not kept   -     not kept
gated-14       6ce449b-   shift ECO       0 (+41)   0         +8.7             691        0     37,811
gated-15       6ce449b-   shift ECO       0 (+29)   0         +8.1             745        -     not kept
gated-16       4466039    shift ECO       0 (+40)   0         +9.9             745        0     37,820
gated-17       4466039+   shift ECO       0 (+24)   0         +8.3             not kept   -     not kept
gated-18       4466039+   shift ECO       0 (+15)   0         +8.1             not kept   -     not kept
gated-19       4df7f11    shift ECO       0 (+30)   0         +7.9             uncounted  0     37,840
gated-20       15695dd    shift ECO       0 (+20)   0         +16.0            uncounted  0     37,845
gated-21       d3eac75    shift ECO       0 (+46)   0         +6.4             569        0     38,307
gated-22       d3eac75-   shift ECO       0 (+26)   0         +7.4             not read   0     38,222
final-13       d3eac75+   shift ECO       0 (+46)   0         +6.4             569        0     38,307
gated-23       fc832d1+   shift ECO       0 (+29)   0         +8.6             540        0     38,500
final-14       68ace4a    shift ECO       0 (+46)   0         +6.4             536        0     38,482
============== ========== =============== ========= ========= ================ ========== ===== ============

The figure in brackets is the worst setup slack where WNS is 0. DRC counts the detailed router's
own markers; the 136 of route-2 to final-11 are at the ISP pins on the notch's edge, which
sign-off's routing check passes (``runs/route.rst``), and final-12 has none. final-2 is the layout of the first full sign-off
(signoff-1), whose setup and hold figures are sign-off's own. route-1 and final-1 ran on the RTL
of 5e98dad, final-2 and final-3 on that of 924fd5e, and final-4 to final-9 on that of 401ccb8 (the
kept reset bypass). final-4 is the layout of signoff-2, and its sign-off figures are in the table;
the others are the router's extraction. final-5 adds the port buffers of the reset pins. final-6
was a trial of M6 straps of the tag arrays' own, which raised the static drop at a tag array to
6.18% (``signoff run --only ir``), so it was not committed. final-7 was a trial of a 5.12 um
pitch for the core M6 straps, which passed the static drop at 1.62% but failed the slack
correlation and two hold endpoints after extraction, so it was not committed either
(``runs/signoff_2.rst``). final-8 is the same grid with the routed ECO's hold margin raised
from 5 to 10 ps and the shift ECO's from 0 to 5 ps: it passed the static drop at 1.67% worst,
sign-off's slack check (+63.0 ps setup, +6.3 ps hold, ``signoff run --only ir,slack``), the slack
correlation (96.2%) and the stage margins, and was committed. final-9, run beside it, kept the
10.24 um pitch with M6 straps twice as wide (0.576 um) and the same margins: it passed the drop
at 2.08% and the slack check, but with +21.6 ps of setup, so it was not committed. final-8 is
the layout of signoff-3, the first whole sign-off to end in SIGNOFF PASS (``runs/signoff_3.rst``),
of signoff-4, which rebuilt it from an empty build folder on another machine and gave the same
figures (``runs/signoff_4.rst``), and of signoff-6, which passed with the final testbench
(``runs/signoff_6.rst``).

final-10 keeps the outline frozen at RTL freeze and gives the port paths their own hold margin of
20 ps at the routed ECO (``flow/port_hold.tcl``). Its figures are sign-off's own from a partial run
(``signoff run --only slack,routing,placement,goals``, run so-final-10): the worst port hold at FF
rose from +6.3 ps (signoff-6, at ``presetn`` in shift) to +25.0 ps in both modes, at a cost of 290
hold buffers. final-11 is the same flow on the RTL with the lookup that never holds back a hit
(``hit_latency.rst``), split into shared stages and block settings (``flow_split.rst``), and is
the layout of signoff-7. Its overflow over the adjusted capacity doubled (869 edges, against 447),
with no edge over the real capacity (``worst_paths.rst`` has the congestion by layer). final-12
is final-11 up to global route, with the routed stages on the L's bounding box and the notch as
obstructions clear of the ISP pins, and wires kept half a spacing off the die's edges: the router
ends with no marker of its own (``route_markers.rst``). It is the layout of signoff-9 and of
the release run signoff-10, which rebuilt it byte for byte from a fresh clone of ea41112.
final-13 is the layout of release 1.1, ``make`` with clock gating at the register enables by
default, on the flow of d3eac75 with the default switched (``d3eac75+``). It equals gated-21 byte
for byte (``final.def`` and every stage's database compared with
``cmp``), and it is the layout of signoff-11, which recorded its figures, and of the release run
signoff-12. Its hold is the router's extraction, where sign-off reads +13.5 ps.
gated-23 is final-13's flow on release 1.1's RTL with hold repair kept to the set-up's cell
lists, without the kit's delay cells (``gated_23.rst``). final-14 is the layout of release 1.2: its
RTL with the five control faults mended, hold repair within the set-up's cell lists and a setup
reserve, and the layout of signoff-13. A second build of final-14 from the clock tree on gave the
same ``final.def``. The hold of both is the router's extraction.

The records of the runs that decided something are in this folder: ``synth_lanes.rst`` (the first
synthesis and the lane count), ``place.rst`` (the three placements), ``throughput.rst`` (the
workload figure and the 8K run), ``mutants.rst`` (the mutant runs), ``equivalence.rst`` (the proof of the placed
netlist), ``coverage.rst`` (coverage and the two RTL faults it found), ``cts.rst`` (where the
memories hang in the clock tree), ``route.rst`` (the first routes), ``own_checks.rst`` (the
project's own layout checks), ``views.rst`` (the GDS merge and hand-off views),
``signoff_1.rst`` to ``signoff_4.rst``, ``signoff_6.rst`` to ``signoff_13.rst`` (the full sign-off
runs, signoff-8 from a fresh clone, signoff-10 the release run of release 1.0, signoff-11 the
recording run and signoff-12 the release run of release 1.1, signoff-13 the recording run of release 1.2, with the stopped signoff-5 at the end
of ``signoff_4.rst``), ``worst_paths.rst`` (the worst
paths of signoff-7 and the congestion of final-11), ``clock_gating.rst`` (the
cell-count trial), ``gating_baseline.rst`` (the release 1.0 figures that clock gating moves:
power by class and unit, registers by enable group, hold buffers by cause), ``gated_1.rst`` (the
first layout with clock gates at the register enables, built with ``CLOCK_GATE_BITS=8``),
``gated_2.rst`` (the same without the clock buffer under each gate), ``gated_3.rst`` to ``gated_9.rst`` (the gate latency, delay cells for hold, the shift ECO kept off late functional paths, port margins from the tree on, which gained nothing and whose overflow and area were not recorded before its build folder was reused, hold repair at missed endpoints only, and the gated build's routed margins, with the whole sign-off of gated-8 and the timing sign-off of gated-9), ``gated_10.rst`` (clock trunks on M6 and M7), ``gated_11.rst`` (gated-11 to gated-13: late nets guided to the upper layers and a router that keeps to the guides, each built from bbb877d with its change in a working copy of its own, marked ``bbb877d+``), ``gated_14.rst`` (gated-14 to gated-18: the M7 calibration, the trunk without a spacing rule and the router by the guides together, built on the working state that 6ce449b and 4466039 committed, marked ``6ce449b-`` where a setting differed, with the timing, clock and power sign-off of gated-16, and two builds from 4466039 that guided more nets, marked ``4466039+``), ``gated_19.rst`` (gated-19 and gated-20: the cause of the port and memory misses, the estimate's pessimism on sparse wires, and stronger drivers on the paths to ports and memories, taken out again), ``gated_21.rst`` (gated-21 and gated-22: every driver of a long net sized to a drive step for each 10 um of span, which met every endpoint class, with and without the flops; gated-22 ran on the working state of d3eac75 with the flops left out, marked ``d3eac75-``), ``gated_23.rst`` (hold repair without the kit's delay cells, and the setup reserve that followed), ``control_faults.rst`` (the five control faults of release 1.2, each with the bench part that failed before its mend), ``flow_split.rst`` (the split into shared stages, which kept the layout),
``hit_latency.rst`` (the lookup change after the hit-latency check failed),
``route_markers.rst`` (the router's markers at the ISP pins), and ``new_user.rst`` (a build of the
hand-off from a fresh clone by the documents alone). ``routed.png`` is the routed block of
final-11, and ``gated_16.png`` that of gated-16, both drawn by ``flow/picture.tcl``.
``signoff.csv`` holds the figures of the last recorded sign-off run, signoff-9.
