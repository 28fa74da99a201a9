# Tool commands of the Lampwork-BGS flow

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
PICTURE ?= openroad
PYTHON ?= python3

THREADS ?= 4
# A gated build has a technology set-up of its own, whose RC table is calibrated for it.
TECH_DIR ?= $(if $(filter 0,$(CLOCK_GATE_BITS)),build/tech,build/tech_gated)
FLOW_DIR ?= build/flow
NETLIST ?= $(FLOW_DIR)/synth/$(TOP).v

export FLOW_BLOCK_DIR = $(abspath $(BLOCK_DIR))
export FLOW_DESIGN = $(TOP)
export EQUIV_CLOCKS EQUIV_HELD EQUIV_REMOVED
export FLOW_TECH_DIR = $(abspath $(TECH_DIR))
export FLOW_BUILD_DIR = $(abspath $(FLOW_DIR))
export FLOW_NETLIST = $(abspath $(NETLIST))
export FLOW_SDC = $(abspath $(FUNC_SDC))
export FLOW_SHIFT_SDC = $(abspath $(SHIFT_SDC))
export FLOW_CLOCK_GATE_BITS = $(CLOCK_GATE_BITS)

RTL_FILES = $(shell cat $(RTL_LIST) 2>/dev/null)

# Source files count by content, not by date, so that a fresh checkout does not redo every stage.
HASH_DIR ?= build/hash
content = $(addprefix $(HASH_DIR)/,$(addsuffix .sha,$(1)))

$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# The build folder holds one block at a time. The stamp changes with the block, so that switching
# blocks redoes every stage even where the other block's inputs are older than its results.
BLOCK_STAMP = build/block.txt
$(BLOCK_STAMP): FORCE
	@mkdir -p $(dir $@)
	@echo "$(BLOCK) $(TOP) $(MACROS)" > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# technology set-up
$(TECH_DIR)/setup.tcl: $(call content,scripts/tech_setup.py $(BLOCK_STAMP))
	$(PYTHON) scripts/tech_setup.py --out $(TECH_DIR) --macros $(MACROS) --clock-gate-bits $(CLOCK_GATE_BITS)

# The clock-gating setting of the block, kept in a stamp that changes only with its value
GATING_STAMP = $(FLOW_DIR)/synth/gating.txt
$(GATING_STAMP): FORCE
	@mkdir -p $(dir $@)
	@echo "CLOCK_GATE_BITS=$(CLOCK_GATE_BITS)" > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis. gatesyn writes no word-level reference for a netlist with inserted clock gates, so a
# second run without gates, on the same sources and with the same registers, writes it.
SYNTH_INPUTS = $(call content,tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(TECH_DIR)/setup.tcl $(BLOCK_STAMP))
$(FLOW_DIR)/synth/$(TOP).v: $(SYNTH_INPUTS) $(GATING_STAMP)
	mkdir -p $(FLOW_DIR)/synth
	rm -rf $(FLOW_DIR)/synth/hints $(FLOW_DIR)/synth/reference
	if [ "$(CLOCK_GATE_BITS)" -gt 0 ]; then \
	  mkdir -p $(FLOW_DIR)/synth/reference && \
	  { $(SYNTH) tools/synth.tcl $(TECH_DIR) $(RTL_LIST) $(FUNC_SDC) $(FLOW_DIR)/synth/reference $(THREADS) $(TOP) 0 \
	      > $(FLOW_DIR)/synth_reference.log 2>&1 & } ; \
	  $(SYNTH) tools/synth.tcl $(TECH_DIR) $(RTL_LIST) $(FUNC_SDC) $(FLOW_DIR)/synth $(THREADS) $(TOP) $(CLOCK_GATE_BITS) \
	    > $(FLOW_DIR)/synth.log 2>&1 ; status=$$? ; wait $$! || status=1 ; \
	  [ $$status -eq 0 ] && mv $(FLOW_DIR)/synth/reference/$(TOP)_words.v $(FLOW_DIR)/synth/$(TOP)_words.v ; \
	else \
	  $(SYNTH) tools/synth.tcl $(TECH_DIR) $(RTL_LIST) $(FUNC_SDC) $(FLOW_DIR)/synth $(THREADS) $(TOP) 0 > $(FLOW_DIR)/synth.log 2>&1 ; \
	fi

# layout stages, each from the database before it
PNR_COMMON = $(call content,flow/common.tcl $(BLOCK_DIR)/settings.tcl $(TECH_DIR)/setup.tcl)

$(FLOW_DIR)/floorplan.odb: $(call content,$(BLOCK_DIR)/floorplan.tcl $(NETLIST) $(FUNC_SDC) $(BLOCK_STAMP)) $(PNR_COMMON)
	$(PNR) -exit $(BLOCK_DIR)/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1

$(FLOW_DIR)/scan_swap.odb: $(call content,flow/scan_swap.tcl) $(PNR_COMMON) $(FLOW_DIR)/floorplan.odb
	$(PNR) -exit flow/scan_swap.tcl > $(FLOW_DIR)/scan_swap.log 2>&1

$(FLOW_DIR)/pdn.odb: $(call content,flow/pdn.tcl) $(PNR_COMMON) $(FLOW_DIR)/scan_swap.odb
	$(PNR) -exit flow/pdn.tcl > $(FLOW_DIR)/pdn.log 2>&1

$(FLOW_DIR)/gpl.odb: $(call content,flow/global_place.tcl flow/gated.tcl) $(PNR_COMMON) $(FLOW_DIR)/pdn.odb $(call content,$(FUNC_SDC))
	$(PNR) -exit flow/global_place.tcl > $(FLOW_DIR)/gpl.log 2>&1

$(FLOW_DIR)/scan_stitch.odb: $(call content,flow/scan_stitch.tcl) $(PNR_COMMON) $(FLOW_DIR)/gpl.odb
	$(PNR) -exit flow/scan_stitch.tcl > $(FLOW_DIR)/scan_stitch.log 2>&1

STAGE_TIMING = $(PNR_COMMON) $(call content,flow/endpoints.tcl $(FUNC_SDC))

$(FLOW_DIR)/place.odb: $(call content,flow/place.tcl flow/gated.tcl) $(STAGE_TIMING) $(FLOW_DIR)/scan_stitch.odb
	$(PNR) -exit flow/place.tcl > $(FLOW_DIR)/place.log 2>&1

# clock tree, global route, detailed route and the routed ECO
$(FLOW_DIR)/cts.odb: $(call content,flow/cts.tcl flow/gated.tcl) $(STAGE_TIMING) $(FLOW_DIR)/place.odb
	$(PNR) -exit flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1

$(FLOW_DIR)/grt.odb: $(call content,flow/grt.tcl flow/gated.tcl) $(STAGE_TIMING) $(FLOW_DIR)/cts.odb
	$(PNR) -exit flow/grt.tcl > $(FLOW_DIR)/grt.log 2>&1

$(FLOW_DIR)/route.odb: $(call content,flow/route.tcl) $(STAGE_TIMING) $(FLOW_DIR)/grt.odb
	$(PNR) -exit flow/route.tcl > $(FLOW_DIR)/route.log 2>&1

$(FLOW_DIR)/eco.odb: $(call content,flow/eco.tcl flow/port_hold.tcl flow/gated.tcl) $(STAGE_TIMING) $(FLOW_DIR)/route.odb
	$(PNR) -exit flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1

$(FLOW_DIR)/final.odb: $(call content,flow/final.tcl flow/port_hold.tcl flow/gated.tcl $(SHIFT_SDC)) $(STAGE_TIMING) $(FLOW_DIR)/eco.odb
	$(PNR) -exit flow/final.tcl > $(FLOW_DIR)/final.log 2>&1

# extraction at both corners, with the correlation timing and the hand-off SPEF
$(FLOW_DIR)/spef/$(TOP)_slow.spef: $(call content,flow/extract.tcl) $(STAGE_TIMING) $(FLOW_DIR)/final.odb
	$(PNR) -exit flow/extract.tcl > $(FLOW_DIR)/extract.log 2>&1

$(FLOW_DIR)/spef/$(TOP)_fast.spef: $(FLOW_DIR)/spef/$(TOP)_slow.spef
	test -f $@

# hold of the port paths on extracted wires, a session for each mode
$(FLOW_DIR)/reports/final_port_hold_%.csv: $(call content,flow/port_timing.tcl $(SHIFT_SDC)) $(STAGE_TIMING) $(FLOW_DIR)/spef/$(TOP)_slow.spef
	FLOW_PORT_MODE=$* $(PNR) -exit flow/port_timing.tcl > $(FLOW_DIR)/port_timing_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(FLOW_DIR)/port_timing_$*.log; exit 1; }

# hand-off views, all in one folder
VIEWS_DIR ?= build/handoff
export FLOW_VIEWS_DIR = $(abspath $(VIEWS_DIR))
VIEWS_COMMON = $(call content,flow/views.tcl $(FUNC_SDC)) $(PNR_COMMON) $(FLOW_DIR)/final.odb
VIEWS_SPEF = $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef

# The parasitics of each corner with a first line that names their writer. The view sessions read
# these copies, so that a copy that the timer cannot read stops the hand-off.
$(VIEWS_DIR)/$(TOP)_%.spef: $(FLOW_DIR)/spef/$(TOP)_%.spef
	mkdir -p $(VIEWS_DIR)
	{ echo "// Written by flow/extract.tcl from the final database"; cat $<; } > $@.new && mv $@.new $@

# abstract, netlists and constraints in one session with both corners
$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_COMMON) $(call content,$(SHIFT_SDC)) $(VIEWS_SPEF)
	FLOW_SPEF_DIR=$(abspath $(VIEWS_DIR)) $(PNR) -exit flow/views.tcl > $(FLOW_DIR)/views.log 2>&1 \
	  || { rm -f $@; tail -5 $(FLOW_DIR)/views.log; exit 1; }

# a timing model per corner, each in a session of its own
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_COMMON) $(VIEWS_DIR)/$(TOP)_%.spef
	FLOW_SPEF_DIR=$(abspath $(VIEWS_DIR)) FLOW_VIEWS_CORNER=$* $(PNR) -exit flow/views.tcl > $(FLOW_DIR)/views_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(FLOW_DIR)/views_$*.log; exit 1; }

# equivalence of the stitched placement with the RTL
EQ_DIR ?= build/eq
equivalence: $(FLOW_DIR)/scan_stitch.odb
	PNR=$(PNR) EQUIV=$(EQUIV) THREADS=$(THREADS) tools/eqcheck.sh $(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/synth/stages $(EQ_DIR)

# pictures, drawn by the open tool from each stage's DEF
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_STAGE=$* $(PICTURE) -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture_$*.log 2>&1

# scan shift through every chain of the stitched netlist
scan-shift: $(FLOW_DIR)/scan_stitch.odb
	PNR=$(PNR) SIM=$(SIM) tools/scan_shift.sh $(FLOW_DIR)/scan_stitch.odb $(FLOW_DIR)/scan_chains.txt

# outputs known after reset, in the RTL and the synthesized netlist
reset-x: $(FLOW_DIR)/synth/$(TOP).v
	SIM=$(SIM) RTL_LIST=$(RTL_LIST) NETLIST=$(FLOW_DIR)/synth/$(TOP).v tools/reset_x.sh rtl netlist

# the same two checks on the routed block: shift through the final database, with the buffers that
# layout put on the shift paths, and reset on the netlist of the hand-off
scan-shift-final: $(FLOW_DIR)/final.odb
	SCAN_WORK=$(FLOW_DIR)/scan_final PNR=$(PNR) SIM=$(SIM) tools/scan_shift.sh $(FLOW_DIR)/final.odb $(FLOW_DIR)/scan_chains.txt

reset-x-final: $(VIEWS_DIR)/$(TOP).lef
	RESET_X_WORK=$(FLOW_DIR)/reset_x_final SIM=$(SIM) RTL_LIST=$(RTL_LIST) NETLIST=$(VIEWS_DIR)/$(TOP).v tools/reset_x.sh rtl netlist

.PHONY: scan-shift reset-x scan-shift-final reset-x-final

# floorplan and scan check of a stitched placement
# With inserted clock gates the utilization band holds the netlist of the reference run, which has none.
FROZEN_NETLIST_ARG = $(if $(filter-out 0,$(CLOCK_GATE_BITS)),--frozen-netlist $(FLOW_DIR)/synth/reference/$(TOP).v)
$(FLOW_DIR)/check_%.ok: $(FLOW_DIR)/%.odb scripts/check_placed.py $(FLOW_DIR)/scan_swap.odb
	$(PYTHON) scripts/check_placed.py --placed $(FLOW_DIR)/$*.def --sized $(FLOW_DIR)/scan_swap.def \
	  --settings $(BLOCK_DIR)/settings.tcl --sdc $(FUNC_SDC) $(SHIFT_SDC) \
	  --chains $(FLOW_DIR)/scan_chains.txt --tech $(TECH_DIR) $(FROZEN_NETLIST_ARG) > $(FLOW_DIR)/check_$*.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/check_$*.log; exit 1; }
	touch $@

.PHONY: FORCE synth floorplan gpl place cts grt route extract equivalence check_gpl check_place pictures bench-4state

# testbench runs in the four-state simulator
bench-4state:
	THREADS=$(THREADS) tools/bench_4state.sh

synth: $(FLOW_DIR)/synth/$(TOP).v
floorplan: $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/pdn.odb
gpl: $(FLOW_DIR)/scan_stitch.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/final.odb
extract: $(FLOW_DIR)/spef/$(TOP)_slow.spef
check_gpl: $(FLOW_DIR)/check_scan_stitch.ok
check_place: $(FLOW_DIR)/check_place.ok
pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/place.png

# global-route congestion by layer, and a picture of the inside corner
$(FLOW_DIR)/reports/grt_gcells.csv: $(call content,flow/congestion.tcl) $(PNR_COMMON) $(FLOW_DIR)/grt.odb
	$(PNR) -exit flow/congestion.tcl > $(FLOW_DIR)/congestion.log 2>&1

congestion: $(FLOW_DIR)/reports/grt_gcells.csv
	$(PYTHON) scripts/congestion_picture.py --gcells $< --window $(CONGESTION_WINDOW) --png $(FLOW_DIR)/grt_corner.png

.PHONY: congestion
