# Lampwork-BGS build

# the block to build, with its own settings in blocks/NAME
BLOCK ?= bgs_top
BLOCK_DIR = blocks/$(BLOCK)
include $(BLOCK_DIR)/block.mk
include tools/tools.mk

SIGNOFF ?= signoff

.DEFAULT_GOAL := all
.PHONY: all setup gds views test-model bench throughput-8k unit-cache unit-mask unit-bound model equivalence early ci signoff check-final check-correlation check-correlation-classes check-goals check-margins hold-buffers clean

all: route gds views

setup: $(TECH_DIR)/setup.tcl

# reference model unit tests
test-model:
	$(PYTHON) -m pytest -q model

# testbench runs on the RTL
bench:
	tests/run_bench.sh

# three measured frames at 8K with the workload's memory, outside CI
throughput-8k:
	tests/run_throughput_8k.sh

# cache unit tests, with the protocol model counterexamples
unit-cache:
	tests/unit/cache/run.sh 2

# mask writer unit tests
unit-mask:
	tests/unit/mask/run.sh

# top-level runs with checkers bound into the design units
unit-bound:
	tests/unit/bound/run.sh

# cache protocol model check, outside CI
model:
	model/murphi/run.sh

# sign-off groups that need only the sources
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage

# constraints and taps on the placed design
early: $(FLOW_DIR)/scan_stitch.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/scan_stitch.def

# what CI runs on every landing
ci:
	scripts/run_ci.sh

# GDS of the final layout, merged with the kit's cell layouts
$(FLOW_DIR)/final.gds: $(call content,scripts/merge_gds.py $(TECH_DIR)/setup.tcl) $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/merge_gds.py --def $(FLOW_DIR)/final.def --tech $(TECH_DIR)/setup.tcl --out $@ \
	  > $(FLOW_DIR)/merge_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/merge_gds.log; exit 1; }

gds: $(FLOW_DIR)/final.gds

# hand-off views, with the GDS and the SPEF of extraction
$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_fast.lib $(VIEWS_DIR)/$(TOP).gds
	ls -l $(VIEWS_DIR)

# the project's own checks of the routed block
check-final: $(FLOW_DIR)/final.odb
	$(PYTHON) scripts/check_placed.py --final --placed $(FLOW_DIR)/final.def --sized $(FLOW_DIR)/scan_swap.def \
	  --settings $(BLOCK_DIR)/settings.tcl --sdc $(FUNC_SDC) $(SHIFT_SDC) \
	  --chains $(FLOW_DIR)/scan_chains.txt --tech $(TECH_DIR) $(FROZEN_NETLIST_ARG)

# hold buffers of the final layout by cause, with the other inserted cells
hold-buffers: $(FLOW_DIR)/final.odb
	mkdir -p $(FLOW_DIR)/reports
	$(PYTHON) scripts/count_buffers.py $(FLOW_DIR)/final.def --csv $(FLOW_DIR)/reports/hold_buffers.csv

check-correlation: $(FLOW_DIR)/spef/$(TOP)_slow.spef
	$(PYTHON) scripts/check_correlation.py --routed-def $(FLOW_DIR)/final.def --spef $(FLOW_DIR)/spef/$(TOP)_slow.spef \
	  --layer-caps $(FLOW_DIR)/reports/final_layer_caps.csv --estimated $(FLOW_DIR)/reports/final_estimated_endpoints.csv \
	  --extracted $(FLOW_DIR)/reports/final_extracted_endpoints.csv --tech $(TECH_DIR)

# the slack correlation held in each endpoint class, release 1.1's goal
check-correlation-classes: $(FLOW_DIR)/spef/$(TOP)_slow.spef
	$(PYTHON) scripts/check_correlation.py --by-class --only slack --routed-def $(FLOW_DIR)/final.def \
	  --spef $(FLOW_DIR)/spef/$(TOP)_slow.spef --estimated $(FLOW_DIR)/reports/final_estimated_endpoints.csv \
	  --extracted $(FLOW_DIR)/reports/final_extracted_endpoints.csv --tech $(TECH_DIR)

# release 1.1's hold buffer count and port-path hold in both modes
check-goals: hold-buffers $(FLOW_DIR)/reports/final_port_hold_func.csv $(FLOW_DIR)/reports/final_port_hold_shift.csv
	$(PYTHON) scripts/check_goals.py --hold-buffers $(FLOW_DIR)/reports/hold_buffers.csv \
	  --port-hold $(FLOW_DIR)/reports/final_port_hold_func.csv $(FLOW_DIR)/reports/final_port_hold_shift.csv

check-margins: $(FLOW_DIR)/spef/$(TOP)_slow.spef
	$(PYTHON) scripts/check_stage_margins.py --reports $(FLOW_DIR)/reports \
	  --routed $(FLOW_DIR)/reports/final_extracted_endpoints.csv --settings $(BLOCK_DIR)/settings.tcl

# The flow's own hand-off beside the views: the correlation report of this run and the margin
# table. A report is kept only when its check passes.
HANDOFF_FLOW_DIR = $(VIEWS_DIR)/flow

$(HANDOFF_FLOW_DIR)/correlation.txt: $(FLOW_DIR)/spef/$(TOP)_slow.spef scripts/check_correlation.py
	mkdir -p $(HANDOFF_FLOW_DIR)
	$(PYTHON) scripts/check_correlation.py --routed-def $(FLOW_DIR)/final.def --spef $(FLOW_DIR)/spef/$(TOP)_slow.spef \
	  --layer-caps $(FLOW_DIR)/reports/final_layer_caps.csv --estimated $(FLOW_DIR)/reports/final_estimated_endpoints.csv \
	  --extracted $(FLOW_DIR)/reports/final_extracted_endpoints.csv --tech $(TECH_DIR) \
	  --report $@.new --endpoints $(HANDOFF_FLOW_DIR)/correlation_endpoints.csv
	mv $@.new $@

$(HANDOFF_FLOW_DIR)/stage_margins.txt: $(FLOW_DIR)/spef/$(TOP)_slow.spef scripts/stage_drops.py \
  scripts/check_stage_margins.py $(BLOCK_DIR)/settings.tcl
	mkdir -p $(HANDOFF_FLOW_DIR)
	$(PYTHON) scripts/check_stage_margins.py --reports $(FLOW_DIR)/reports \
	  --routed $(FLOW_DIR)/reports/final_extracted_endpoints.csv --settings $(BLOCK_DIR)/settings.tcl
	$(PYTHON) scripts/stage_drops.py --reports $(FLOW_DIR)/reports --settings $(BLOCK_DIR)/settings.tcl --out $@.new
	mv $@.new $@

# every view and the flow's hand-off in build/handoff, checked and listed
.PHONY: handoff
handoff: views $(HANDOFF_FLOW_DIR)/correlation.txt $(HANDOFF_FLOW_DIR)/stage_margins.txt $(TECH_DIR)/setup.tcl
	$(PYTHON) scripts/handoff.py --dir $(VIEWS_DIR) --top $(TOP) --tech $(TECH_DIR)

# The whole sign-off of the routed block and the project's own checks, outside CI. Its failures are
# the next work. Pass SIGNOFF_ARGS=--record to renew runs/signoff.csv.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=
signoff: route gds views extract
	SIGNOFF="$(SIGNOFF)" CONFIG=$(CONFIG) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/run_signoff.sh

clean:
	rm -rf build/*
