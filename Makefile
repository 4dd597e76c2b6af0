# Shrew-GCD build, checks and hand-off views
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/shrew_gcd.toml
SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-flow model-test cases bench early picture check-resets timing-report

# continuous integration
# The function checks and the flow run side by side.
ci: model-test
	$(MAKE) -j2 ci-function ci-flow

ci-function: bench fifo-test

ci-flow: check-resets check-floorplan timing-report early

# reference model
model-test:
	$(PYTHON) -m unittest model.test_model

cases:
	$(PYTHON) model/make_cases.py

# lock, design record, testbench and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff-function

# constraints and taps on the placed database
early: build/flow/4_place.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/4_place.odb -j 4 --out build/signoff-early

# register resets by clock domain on the synthesized netlist
check-resets: build/flow/1_synth.v
	openroad -no_init -exit scripts/check_reset_domains.tcl

# setup slack by unit, SRAM read paths and SRAM output loads after placement
timing-report: build/flow/4_place.odb
	openroad -no_init -threads 4 -exit scripts/report_placed_timing.tcl >build/flow/logs/timing-report.log 2>&1 || \
	  { tail -n 40 build/flow/logs/timing-report.log; exit 1; }
	grep -A40 "^unit setup slack" build/flow/logs/timing-report.log | grep -v "^ *$$" | head -30
	grep "^SRAM output load" build/flow/logs/timing-report.log

# layout picture of the placed design
picture: build/flow/4_place.odb
	echo "read_db build/flow/4_place.odb; write_def build/flow/4_place.def" >build/flow/write_def.tcl
	openroad -no_init -exit build/flow/write_def.tcl >build/flow/logs/write_def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd design=build/flow/4_place.def -rd out=doc/layout.png

include flow/flow.mk
include tests/fifo.mk
