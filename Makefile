# Shrew-GCD build, checks and hand-off views
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/shrew_gcd.toml
SIGNOFF_CORES ?= 6

.PHONY: ci ci-function ci-flow model-test cases bench early picture check-resets timing-report corner-report formal \
  reset-sim scan-sim scan-sim-broken

# continuous integration
# The function checks and the flow run side by side.
ci: model-test
	$(MAKE) -j2 ci-function ci-flow

ci-function: bench fifo-test formal reset-sim

ci-flow: check-resets check-floorplan timing-report corner-report early

# reference model
model-test:
	$(PYTHON) -m unittest model.test_model

cases:
	$(PYTHON) model/make_cases.py

# lock, design record, testbench, mutants and, since RTL freeze, coverage
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff-function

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

# four-state reset simulation of the RTL, and of a copy whose out_valid has no reset, which must fail
RESET_BUILD := build/reset
RESET_RTL := rtl/shrew_gf_pkg.sv $(filter-out rtl/shrew_gf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_BENCH := tb/reset_tb.sv tb/clock_gate_models.v tb/sram_models.v

reset-sim:
	mkdir -p $(RESET_BUILD)
	rm -f $(RESET_BUILD)/*.vvp $(RESET_BUILD)/*.log
	sed "/^      out_valid  <= 1'b0;$$/d" rtl/out_port.sv >$(RESET_BUILD)/out_port.sv
	! cmp -s rtl/out_port.sv $(RESET_BUILD)/out_port.sv
	iverilog -g2012 -s reset_tb -o $(RESET_BUILD)/rtl.vvp $(RESET_RTL) $(RESET_BENCH) \
	  >$(RESET_BUILD)/rtl-compile.log 2>&1 & \
	iverilog -g2012 -s reset_tb -o $(RESET_BUILD)/broken.vvp $(RESET_RTL:rtl/out_port.sv=$(RESET_BUILD)/out_port.sv) \
	  $(RESET_BENCH) >$(RESET_BUILD)/broken-compile.log 2>&1 & \
	wait
	for design in rtl broken; do for ready in 0 1; do \
	  vvp -n $(RESET_BUILD)/$$design.vvp +ready=$$ready >$(RESET_BUILD)/$$design-ready$$ready.log 2>&1; \
	done; done
	sed -n '/^reset sim:/,/^RESET SIM/p' $(RESET_BUILD)/rtl-ready0.log
	grep -H "RESET SIM\|unknown in" $(RESET_BUILD)/*-ready*.log
	grep -q "^RESET SIM PASS" $(RESET_BUILD)/rtl-ready0.log
	grep -q "^RESET SIM PASS" $(RESET_BUILD)/rtl-ready1.log
	grep -q "^RESET SIM FAIL" $(RESET_BUILD)/broken-ready0.log
	grep -q "^RESET SIM FAIL" $(RESET_BUILD)/broken-ready1.log

# scan shift through every chain of the final netlist, or of the database in SCAN_DB
SCAN_DB ?= build/flow/final.odb
SCAN_BUILD := build/scan

define scan_netlist
	mkdir -p $(SCAN_BUILD)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_BUILD)/shrew_gcd.v openroad -no_init -threads 1 -exit \
	  scripts/scan_netlist.tcl >$(SCAN_BUILD)/netlist.log 2>&1 || { tail -n 20 $(SCAN_BUILD)/netlist.log; exit 1; }
endef

scan-sim: $(SCAN_DB)
	$(scan_netlist)
	$(PYTHON) scripts/scan_shift.py $(SCAN_BUILD)/shrew_gcd.v --build $(SCAN_BUILD)/netlist

# The same on a copy in which the first scan flop of the file has its scan
# enable tied low, which must fail. Its model takes as long to build.
scan-sim-broken: $(SCAN_DB)
	$(scan_netlist)
	sed "0,/\.SCE(scan_enable_[0-9]*)/s//.SCE(1'b0)/" $(SCAN_BUILD)/shrew_gcd.v >$(SCAN_BUILD)/broken.v
	! cmp -s $(SCAN_BUILD)/shrew_gcd.v $(SCAN_BUILD)/broken.v
	! $(PYTHON) scripts/scan_shift.py $(SCAN_BUILD)/broken.v --build $(SCAN_BUILD)/broken \
	  >$(SCAN_BUILD)/broken.log 2>&1
	cat $(SCAN_BUILD)/broken.log
	grep -q "^chain [0-7]: .*, [1-9][0-9]* mismatches" $(SCAN_BUILD)/broken.log

# worst setup and hold slack by mode and corner after placement
corner-report: build/flow/4_place.odb
	rm -f build/flow/logs/corner-*.log
	for mode in func shift; do for corner in ss tt ff; do \
	  MODE=$$mode CORNER=$$corner openroad -no_init -threads 1 -exit scripts/report_mode_corners.tcl \
	    >build/flow/logs/corner-$$mode-$$corner.log 2>&1 & \
	done; done; wait
	grep -h "^mode " build/flow/logs/corner-*.log
	test $$(grep -h "^mode " build/flow/logs/corner-*.log | wc -l) -eq 6

# placement map of the placed design
picture: build/flow/4_place.odb
	MAP_DB=build/flow/4_place.odb MAP_CELLS=build/flow/placement_map.txt openroad -no_init -exit \
	  scripts/placement_map.tcl >build/flow/logs/placement_map.log 2>&1 || { tail -n 20 build/flow/logs/placement_map.log; exit 1; }
	$(PYTHON) scripts/placement_map.py build/flow/placement_map.txt doc/layout.png

# picture of the routed layout, from the GDS (needs the klayout module)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
.PHONY: layout-picture
layout-picture: build/flow/final.gds
	$(KLAYOUT_PYTHON) scripts/layout_picture.py build/flow/final.gds doc/layout-routed.png

# worst setup paths of the bounded route (or of ROUTED_DB) on its extraction
.PHONY: routed-paths
routed-paths:
	$(FLOW_OPENROAD) scripts/report_routed_paths.tcl >build/flow/logs/routed-paths.log 2>&1 || \
	  { tail -n 30 build/flow/logs/routed-paths.log; exit 1; }
	sed -n '/^Startpoint/,$$p' build/flow/logs/routed-paths.log

# where one unit's cells stand against the cells it connects to
# (UNIT_PREFIX, a literal instance-name prefix; UNIT_DB, default the placed database)
.PHONY: unit-placement
unit-placement:
	$(FLOW_OPENROAD_ONE) scripts/report_unit_placement.tcl >build/flow/logs/unit-placement.log 2>&1 || \
	  { tail -n 20 build/flow/logs/unit-placement.log; exit 1; }
	grep -E "^unit|connects" build/flow/logs/unit-placement.log

# best slew at an SRAM address pin by driver and corner, from Liberty
.PHONY: sram-pin-slew
sram-pin-slew:
	mkdir -p build/sram_pin_slew
	sta -no_init -no_splash -exit scripts/sram_pin_slew.tcl >build/sram_pin_slew/sram_pin_slew.log 2>&1 || \
	  { tail -n 20 build/sram_pin_slew/sram_pin_slew.log; exit 1; }
	cat build/sram_pin_slew/sram_pin_slew.txt

# registers, output loads and input slews at the SRAM pins of the placed database (or of SRAM_PINS_DB)
.PHONY: sram-pins-report
sram-pins-report:
	mkdir -p build/flow/logs
	$(FLOW_OPENROAD) scripts/report_sram_pins.tcl >build/flow/logs/sram-pins.log 2>&1 || \
	  { tail -n 20 build/flow/logs/sram-pins.log; exit 1; }
	grep "^u_\|^SRAM" build/flow/logs/sram-pins.log

# global-route overflow of the placed database (or of PROBE_DB), without clock trees
PROBE_DB ?= build/flow/4_place.odb
.PHONY: route-probe
route-probe:
	mkdir -p build/flow/reports build/flow/logs
	PROBE_DB=$(PROBE_DB) PROBE_REPORT=build/flow/reports/congestion_probe.rpt $(FLOW_OPENROAD) scripts/route_probe.tcl \
	  >build/flow/logs/route-probe.log 2>&1 || { tail -n 20 build/flow/logs/route-probe.log; exit 1; }
	grep "^route probe" build/flow/logs/route-probe.log

# probe of the ECO stage's parasitics on the flow's small gcd design
.PHONY: eco-probe
eco-probe:
	scripts/eco_parasitics_probe.sh

# sign-off of the final layout, after the project's own checks
.PHONY: signoff
signoff: final views
	$(MAKE) check-floorplan clock-report reset-sim scan-sim
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES)

include flow/flow.mk
include tests/fifo.mk
