Hand-off views
==============

bgs_top goes to chip integration as a merged GDS and the views below, all written from the final
database. ``scripts/merge_gds.py`` writes the GDS, and ``flow/views.tcl`` writes the rest in three
router sessions. Every view is checked right after it is written, and a failed check stops the
make target.

======================== ================================ ==============================================
View                     File                             Check after writing
======================== ================================ ==============================================
Layout                   ``build/flow/final.gds``         every placed cell and via of the DEF is in the
                                                          layout as often as the DEF places it
Abstract                 ``bgs_top.lef``                  the die's size, one pin with a port for every
                                                          port, obstructions only inside the L
Netlist                  ``bgs_top.v``                    port bits, instances of each cell, without
                                                          the cells that have no timing view
Netlist with supplies    ``bgs_top_power.v``              port bits with VDD and VSS, every instance
Constraints              ``bgs_top_func.sdc``,            both clocks at their periods, a delay on every
                         ``bgs_top_shift.sdc``            port but the clocks and the case-analysis pins
Timing models            ``bgs_top_slow.lib``,            library and cell name, one pin for each signal
                         ``bgs_top_fast.lib``             port, setup, hold and clock-to-output arcs
Parasitics               ``bgs_top_slow.spef``,           written by extraction into ``build/flow/spef``
                         ``bgs_top_fast.spef``            and read by the timing model sessions
======================== ================================ ==============================================

The views are written into ``build/handoff``, and the GDS is copied there from
``build/flow/final.gds``. At the time of the runs below that folder was ``build/views``.

Layout
------

The merge reads the final DEF with KLayout and takes each standard cell from the kit's GDS files
that the technology set-up lists. The platform ships no layout for the fakeram macros, and its own
flow lets them stay empty. The merge does the same: each memory is an empty structure under the
macro's name, so the GDS holds only the name, origin and orientation of each copy, and the layout
checks take the macro as a black box by its LEF. A cell that has neither a layout nor a macro LEF
stops the merge.

Two traps of the reader are avoided on purpose. The platform's layer file names its technology LEF
relative to the DEF's folder. Read with that file from another folder, the routed DEF of the runs
below kept only its 73,404 grid vias and lost all 1,156,043 vias of its signal nets, with warnings
only. The merge therefore gives the reader every LEF by its absolute path, and it counts each via
of the DEF against the layout. The reader also takes in every LEF that lies beside the DEF, and in
a test it took a stray technology LEF from there without notice, so that option is turned off.

Views
-----

The first session loads the database with both corners, reads the parasitics and the functional
constraints, and writes the abstract, both netlists and the constraints of both modes. The
constraints are read after the parasitics, with the clock tree marked as built, so that the port
budgets count from the mean clock arrival as in sign-off. The abstract writer obstructs every layer
over the whole bounding box, so the session cuts the notch of the L out of each obstruction, since
the ISP's statistics block sits there.

Every session that reads a SPEF fails when a driver with a load has no parasitics, because a SPEF
of another database is read with warnings only. Drivers without a load, such as the 360 unused
memory and adder outputs of the final database, have no wires and are passed by.

Each timing model is written in a session of its own with one corner loaded, because a fast model
written from a session with both corners kept the slow minimum period on the clock pin (see the
runs below). The models are written from a copy of the functional SDC without its
``set_driving_cell`` line, because the writer would add the input driver into every arc and the
parent would count it a second time.

Runs
----

The views were written from the final database of the first routed run, and tried before on the
routed and the placed databases of the same run. The SPEF files of ``flow/extract.tcl`` did not
exist yet, so the timing models of the routed and the final database rest on a scratch extraction
with the kit's single RC model, copied to both corners. The placed database used the placement's
wire estimate. All runs used at most 4 threads on a shared machine, so the times vary between
repeats. Through the make targets, all views of the final database took about two minutes.

======================================= ================ ================ ================
Figure                                  Placed           Routed           Final
======================================= ================ ================ ================
Cells in the database                   103,407          115,674          1,189,034
Via placements (on signal nets)         73,404 (0)       1,229,447        1,231,646
                                                         (1,156,043)      (1,158,242)
GDS merge, time and memory              1.9 s, 0.2 GB    12.5 s, 0.4 GB   24 to 30 s, 1.1 GB
GDS                                     16.4 MB          142.5 MB         218.7 MB
Abstract, netlists, SDC session         34 s, 1.4 GB     45 s, 1.8 GB     45 to 56 s, 2.2 GB
Slow model, fast model sessions         25 s, 24 s       19 s, 20 s       22 to 26 s each
Netlist (cells)                         98,092           110,359          110,279
Netlist with supplies (cells)           103,407          115,674          1,189,034
Abstract                                0.1 MB           0.1 MB           0.1 MB
Netlist, netlist with supplies          13.2 MB, 16.6 MB 14.6 MB, 18.3 MB 14.5 MB, 86.6 MB
SDC, each mode                          0.3 MB           0.3 MB           0.3 MB
Timing models, slow and fast            1.4 MB, 1.3 MB   1.5 MB, 1.5 MB   1.5 MB, 1.6 MB
======================================= ================ ================ ================

The final database holds about 1.07 million filler cells, which are most of its instances and of
the netlist with supplies. The plain netlist leaves out the fillers and the taps, which have no
timing view.

The final models give 202 to 564 ps from the clock pin to an output at the slow corner and 100 to
322 ps at the fast corner (first table entry of each arc, clock tree included). Their minimum
period on ``clk`` is 935 ps at the slow corner and 600 ps at the fast one. A fast model written
from one session with both corners loaded gave 935 ps there as well.

Each check was seen to fail on a bad input: a DEF cell with no layout (a made-up master, and a
LEF-only flop), a via name that no LEF defines, a technology LEF without VIA12, a port without a
pin shape (abstract), a shift SDC without the APB output delays, a missing SPEF, and the final
database's SPEF read onto the placed database (38,781 loaded drivers without parasitics). The
netlist counts were not seen to fail, because no bad input for them was found that the writer
accepts.

Open points
-----------

- Sign-off's drc and lvs checks passed on the merged GDS of final-2 (``runs/signoff_1.rst``). The
  timing models were not compared with flat timing of a parent.
- ``make views`` now writes the timing models from the SPEF files of ``flow/extract.tcl``; the
  figures above came from a scratch extraction of the same layout.
- The timing models keep the SDC's 5% derates and the 10% on the memories. A parent that derates
  the block's arcs again counts the 5% twice.
- The writer of the timing models leaves out exceptions that name ``-to`` or ``-through``, so
  the clock crossings' ``set_max_delay`` bounds are not in the models.
- The written SDC names the set-up's copies of the memory libraries (``fakeram_256x128_slow`` and
  the like), so a flow that reads it must load the memories under those names.
- The abstract keeps the bounding box as its size, because the kit's technology LEF has no overlap
  layer. Only the obstructions follow the L.
