=============
Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it.
They worked concrete cases through it and reported only faults that they could show.
A second review of the refined plan added six cases (S1 to S6).
Cases C1 to C5 were found during closure, by new tests and by reading the routed layout's reports.
Every finding of the two reviews was fixed in the specification, and no requirement was eased.
The testbench runs named in the last column are in the testbench's run list. A cover marked four-state or unit is a check outside the top-level testbench, named in the README's list of checks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane looks up line L while its prefetch fill is in flight, or in the cycle after L is allocated, and either reads the victim's mixtures or allocates L a second time.
     - serious
     - Every lookup is compared with the miss table and the previous cycle's allocation, and a match pins the line and waits for the fill's last beat.
     - ``lookup_during_fill``, the protocol model counterexamples, hit-latency assertion
   * - R2
     - Three lanes that restart together all want bank 0 and the lookup port, and arbitration delivers the third lane's data at edge 7.
     - serious
     - Banks are scheduled in eight phases with one read and one write phase a lane, lookups have a slot rotation, and the worst case is derived.
     - hit-latency assertion on every hit, the start of every pass in every run (all lanes restart in one cycle)
   * - R3
     - Lane writes bypass the tags, so a rewritten line is evicted as clean and its updates are lost.
     - serious
     - The lookup that gives a lane its line sets its dirty bit, and valid and dirty are flops.
     - ``workload``, ``flush`` and ``abort`` compare the models in DRAM with the reference model
   * - R4
     - Two lanes mark tiles 5 and 7 of one bitmap word one cycle apart, and the second read-modify-write clears bit 5.
     - serious
     - Marks collect in two 240-bit tile-row registers and each word is written once.
     - ``bitmap_marks``
   * - R5
     - A lane that looks up its next line only after its last write reaches about 0.57 updates a cycle.
     - serious
     - A lane owns its current and its next line and looks the next one up early.
     - ``workload`` figure ``px_per_kcycle``; a separate lane-rate run is not built
   * - R6
     - The 84 um macros do not fit the arm of about 73 um, and the bank row with halos overruns the inside corner.
     - serious
     - Two macro rows of facing pairs with 12 um channels and abutted backs, banks in the left column, the other tall macros in the right part of the band.
     - CI floorplan check, first placement run record
   * - R7
     - A core reset alone with fills and a half-sent write-back outstanding leaves the NoC completing old beats into new transfers.
     - serious
     - ``rst_n`` is the AXI port's reset and the NoC port is reset with it, as the integration notes require, and an abort drains traffic while the SoC runs.
     - ``reset_core`` with the memory model reset, ``abort``
   * - R8
     - An APB access during a core reset holds PREADY low for the whole reset and is executed afterwards.
     - serious
     - The core reset crosses to pclk, the bridge answers PSLVERR and withdraws its request, the core waits for the request to fall, and ``rst_n`` lasts at least 4 pclk periods.
     - ``reset_transfer``, ``reset_core`` and ``reset_apb`` (an access in the first cycle after each reset)
   * - R9
     - Valid bits held in SRAM come up as ones, and registers behind a gate whose enable resets low never see the reset.
     - serious
     - Valid and dirty are flops, and ``bgs_clock_gate`` forces its enable on during reset.
     - ``reset_both`` from a random start, and the four-state reset check (no control output unknown after reset) on the RTL, the synthesized netlist and the routed netlist
   * - R10
     - A flush cleans line X while a lane is half way through it, and the rest of its updates are dropped as clean.
     - serious
     - Flush is accepted only while no pass runs and no line is pinned, and is refused with status otherwise.
     - ``flush`` (refused while busy, accepted while idle)
   * - R11
     - The stock dont-use list bars SDF and ICG cells and the Liberty has no test_cell data, so a scan swap replaces nothing.
     - serious
     - The generated cell lists allow SDFH and ICGx1 with a written reason, and the project's own database scripts swap and stitch.
     - scan shift simulation through all 16 chains
   * - R12
     - The scan swap and a later change of ``N_LANES`` move utilization by up to 2 points.
     - minor
     - The outline is sized from a scan netlist at the final ``N_LANES``.
     - CI floorplan check
   * - R13
     - With every tile active, frame f+2 overwrites the slot that frame f still reads.
     - minor
     - The frame is dropped with overrun status and interrupt.
     - ``overrun``
   * - R14
     - Tile bursts taken at half rate raise the read load from 76% to 82%.
     - minor
     - Accepted and budgeted.
     - ``workload`` figure ``px_per_kcycle``
   * - R15
     - The sequencer's luma window and the mask writer's beat assembly hold about 3 Kbit of flops that the estimates left out.
     - minor
     - Estimates raised.
     - first synthesis cell count by unit
   * - R16
     - A 19-bit absolute tag reaches only 8 GiB of models.
     - minor
     - A 21-bit tag counted from the model base.
     - ``model_base_high``
   * - R17
     - The first floorplan had a bank-to-lane wire of about 183 um.
     - minor
     - The new floorplan, with MX and R180 allowed.
     - worst bank-to-lane path of the placement run
   * - S1
     - Nothing says who writes level 0 to DRAM or when, so a tile fetch can read a buffer that the next frame is overwriting.
     - serious
     - A level-0 handover, in which the writer waits for the release of frame f-2 and software writes ``L0_DONE`` after its B responses.
     - ``bitmap_marks`` (a write of ``L0_DONE`` naming another frame is ignored), every run's frames wait for ``L0_DONE``
   * - S2
     - A lookup rotation of four slots makes a lane wait 3 cycles for its slot, and its hit arrives 7 cycles after the request.
     - serious
     - A rotation of ``N_LANES`` slots, with prefetches and tag writes in idle slots, and ``N_LANES`` at most 3. The worst case is (``N_LANES`` - 1) + 4, which is 5 with the two lanes built.
     - hit-latency assertion on every hit, the start of every pass in every run (all lanes restart in one cycle)
   * - S3
     - An abort stops the cache while lines are dirty and pinned, so updates are lost and later flushes are refused.
     - serious
     - Lanes finish and unpin their lines, every miss completes its write-back and fill, and all R and B are taken before ``abort_done``.
     - ``abort``
   * - S4
     - A flush leaves the lines valid, so after a change of ``model_base`` the old models still hit.
     - serious
     - Flush writes back and then invalidates, and software flushes before it changes the models or ``model_base``.
     - ``flush`` (new models in DRAM are used after a flush)
   * - S5
     - A core reset during an APB read clears the read data before the bridge completes, so the read returns zero without an error.
     - serious
     - The core's read-data register has no reset and is loaded only when a request is accepted, and the bridge answers PSLVERR while the core is in reset.
     - ``reset_transfer``
   * - S6
     - ``frame_done`` is raised before the mask writes have their B responses, so software can read a stale mask.
     - serious
     - ``frame_done`` follows the B response of every mask and refine-bitmap write.
     - every run's scoreboard, with a memory model that applies writes only when it sends B
   * - C1
     - Detailed routing ends with two markers at each of the 68 ISP pins, because the router models the notch as wide metal on every layer and each pin ends on the notch's edge.
     - minor
     - The pins stay on the notch's inner edge, where abutment needs them. From final-12 the routed stages route on the L's bounding box with the notch as obstructions that stand 0.096 um clear of each ISP pin, restore the L before saving and stop if a routed shape reaches into the notch (``flow/notch.tcl``); the router ends with no marker, and ``router_notch_markers`` left ``signoff/pending``.
     - the router's own check after routing and at the final stage, the notch check in each routed stage, sign-off's routing and DRC checks (signoff-9, and the release run signoff-10), ``runs/route_markers.rst``
   * - C2
     - A lookup of a present line is refused while its set has a way in fill or the miss table has fewer than two free entries, and lane 1 waits 618 cycles for its data in the workload.
     - serious
     - Every lane lookup is taken in its own slot, and only a miss that finds no free entry or usable way is replayed. No allocation is made in a set that a waiting lane request names.
     - hit-latency check from the first request in every testbench run and the cache unit tests, the pipeline model
   * - C3
     - A lane waits for luma or a tile behind a long memory stall while the cache is idle, and software aborts then.
     - minor
     - None needed: the lanes finish their lines and hold no pin while they wait, so the sequencer's idle rule sees empty lanes.
     - ``abort`` (last phase, with read data held 1,000 cycles or more)
   * - C4
     - Eight mutants of the default draw changed only timing, burst shape, victim way or a gated clock and no test saw them.
     - minor
     - Tests of the rules that the specification states for each.
     - ``runs/mutants.rst``
   * - C5
     - The workload measures 8 x 4-tile frames, where frame start and end weigh far more than at 8K, so the 8K rate is not measured.
     - minor
     - A run of three full 8K frames with a quarter of the tiles active, outside CI, and a drop check in the workload.
     - ``make throughput-8k`` (``runs/throughput.rst``), ``workload``
   * - G1
     - With ideal clocks an inserted gate's clock pin and its registers' arrive together, so repair stops an enable path at the register margin, and after the tree the gate's clock leads its registers (15 to 74 ps, mean 56 ps, on gated-1).
     - medium
     - Fixed in the gated build. Before the tree, each gate that drives no other gate gets a clock latency of -56 ps and its flops 0 (``flow/gated.tcl``), which moves the gating checks by 56 ps. gated-1's record had judged the latency unapplied, from a trial that gave -0.300 in a constraint unit of ps. The gating class keeps the register margins on gated-5 to gated-8, so no margin of its own is set. The lookup's hit result into the miss table is not among the five worst gating paths at any stage of gated-8.
     - gating-path reports at placement, after the tree, at global route and after extraction in both modes, and the stage-margin check by class, on gated-5 and gated-8 (``runs/gated_5.rst``, ``runs/gated_8.rst``) and on final-13, the layout of release 1.1 (``runs/signoff_11.rst``)
   * - G2
     - The trial with gates on groups of 16 bits or more missed the slack correlation target, and nothing showed why a build with gates on groups of 8 bits would meet it.
     - medium
     - Fixed. The correlation report is split by endpoint class, and a check of its own holds each class to the target. The cause was that the two routers disagreed on layers: the router laid the clock trunk and the nets of late paths on M6 and M7 against global-route guides on M3 to M5, where the layer table prices the wire up to 1.6 times the extracted resistance, so the estimate put the gated tree's registers 38 to 46 ps late and missed late paths by up to 73 ps. The gated build guides the trunk and the long nets of late paths to M6 and M7, routes by the guides, leaves the trunk without a spacing rule and raises its M7 capacitance by 1.08. On gated-16, 95.6% of the 500 worst endpoints are within 25 ps and the worst layer is M4 at +7.1%, against 84.2% and +10.6% on gated-9. By class the memory pins (93.4%) and the ports (84.2%) still miss, estimated pessimistically, because their wires along the die's edge and in the macro channels have 30 to 45% less capacitance than the layer table, which may only be raised. Stronger drivers on those paths met both classes on gated-19 but lost the gating class, whose misses sat on long buffered enable nets off those paths. The gated build therefore sizes every driver of a signal net of 10 um or more to a drive step for each 10 um of span, flops included. gated-21 met every class (register 99.6%, gating 99.4%, memory 96.8%, port 99.6%) with 99.6% overall, and the setting was turned on in release 1.1.
     - ``make check-correlation`` and ``make check-correlation-classes`` on gated-1, gated-5, gated-8, gated-10 to gated-22 and final-13, the layout of release 1.1 (``runs/gated_1.rst``, ``runs/gated_8.rst``, ``runs/gated_10.rst``, ``runs/gated_11.rst``, ``runs/gated_14.rst``, ``runs/gated_19.rst``, ``runs/gated_21.rst``, ``runs/signoff_11.rst``)
