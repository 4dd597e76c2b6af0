# Shrew-GCD build, checks and hand-off views
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/shrew_gcd.toml
SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-flow model-test cases bench early picture check-resets timing-report corner-report formal

# continuous integration
# The function checks and the flow run side by side.
ci: model-test
	$(MAKE) -j2 ci-function ci-flow

ci-function: bench fifo-test formal

ci-flow: check-resets check-floorplan timing-report corner-report early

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

# proof of the parser's start handshake, and its run on a broken parser
formal:
	mkdir -p build/formal
	sed 's/if (sec_start_ready) begin/if (sec_start_ready | fifo_abort) begin/' rtl/packet_parser.sv >build/formal/packet_parser.sv
	! cmp -s rtl/packet_parser.sv build/formal/packet_parser.sv
	sby -f formal/parser_handshake.sby -d build/formal/proof proof >build/formal/proof.log 2>&1 || \
	  { tail -n 20 build/formal/proof.log; exit 1; }
	sby -f formal/parser_handshake.sby -d build/formal/broken broken >build/formal/broken.log 2>&1 || \
	  { tail -n 20 build/formal/broken.log; exit 1; }
	grep "DONE" build/formal/proof.log build/formal/broken.log

# worst setup and hold slack by mode and corner after placement
corner-report: build/flow/4_place.odb
	rm -f build/flow/logs/corner-*.log
	for mode in func shift; do for corner in ss tt ff; do \
	  MODE=$$mode CORNER=$$corner openroad -no_init -threads 1 -exit scripts/report_mode_corners.tcl \
	    >build/flow/logs/corner-$$mode-$$corner.log 2>&1 & \
	done; done; wait
	grep -h "^mode " build/flow/logs/corner-*.log
	test $$(grep -h "^mode " build/flow/logs/corner-*.log | wc -l) -eq 6

# layout picture of the placed design
picture: build/flow/4_place.odb
	echo "read_db build/flow/4_place.odb; write_def build/flow/4_place.def" >build/flow/write_def.tcl
	openroad -no_init -exit build/flow/write_def.tcl >build/flow/logs/write_def.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd design=build/flow/4_place.def -rd out=doc/layout.png

# sign-off of the final layout, with the clock tree by branch
.PHONY: signoff
signoff: final clock-report
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES)

include flow/flow.mk
include tests/fifo.mk
