# Shrew-GCD build, checks and hand-off views
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/shrew_gcd.toml
SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-flow model-test cases bench early picture

# continuous integration
# The function checks and the flow run side by side.
ci: model-test
	$(MAKE) -j2 ci-function ci-flow

ci-function: bench

ci-flow: check-floorplan early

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

# layout picture of the placed design
picture: build/flow/4_place.odb
	echo "read_db build/flow/4_place.odb; write_def build/flow/4_place.def" >build/flow/write_def.tcl
	openroad -no_init -exit build/flow/write_def.tcl >build/flow/logs/write_def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd design=build/flow/4_place.def -rd out=doc/layout.png

include flow/flow.mk
