# Shrew-GCD build, checks and hand-off views
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/shrew_gcd.toml

.PHONY: ci model-test cases bench early signoff

# continuous integration
ci: model-test bench place check-floorplan early

# reference model
model-test:
	$(PYTHON) -m unittest model.test_model

cases:
	$(PYTHON) model/make_cases.py

# testbench, lock and design record
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-function

include flow/flow.mk
