Runs
====

Every layout run below used 4 threads and the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, the functional constraints and ideal clocks. Placement timing is the router's estimate
from placed wires, without extraction. No run has reached clock tree synthesis or routing yet, so
hold at the fast corner, overflow and DRC were not measured. Area is cells and macros as the router
reports it after placement repair.

============== ========== =============== ========= ========= ================ ========== ===== ============
Run            Commit     Stage reached   WNS (ps)  TNS (ps)  Hold, ideal (ps) Overflow   DRC   Area (um2)
============== ========== =============== ========= ========= ================ ========== ===== ============
place-1        b18639a    placement       0 (+54)   0         +36.9            not run    n/a   37,895
place-2        189a283    placement       -3,125    -92,831   +7.7             not run    n/a   38,447
place-3        a5b095a    placement       0 (+44)   0         +34.9            not run    n/a   38,579
============== ========== =============== ========= ========= ================ ========== ===== ============

The figure in brackets is the worst setup slack where WNS is 0. The records of the runs that
decided something are in this folder: ``synth_lanes.rst`` (the first synthesis and the lane
count), ``place.rst`` (the three placements), ``throughput.rst`` (the workload figure),
``mutants.rst`` (the mutant runs) and ``equivalence.rst`` (the proof of the placed netlist).
