# Lampwork-BGS build

include tools/tools.mk

SIGNOFF ?= signoff
CONFIG = signoff/bgs_top.toml

.PHONY: all setup test-model bench unit-cache model eqcheck early ci signoff clean

all: place

setup: $(TECH_DIR)/setup.tcl

# reference model unit tests
test-model:
	$(PYTHON) -m pytest -q model

# testbench runs on the RTL
bench:
	tests/run_bench.sh

# cache unit tests, with the protocol model counterexamples
unit-cache:
	tests/unit/cache/run.sh 2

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

clean:
	rm -rf build/*
