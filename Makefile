# Shrew-GCD build, checks and hand-off views
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/shrew_gcd.toml
SIGNOFF_CORES ?= 6

# revision
# Revision b is the outline without the east 3% strip. It has its own build
# folder and starts from revision a's scan-inserted netlist.
REVISION ?= a
FLOW_NETLIST_BUILD := build/flow
FLOW_BUILD_a := build/flow
FLOW_BUILD_b := build/revb
FLOW_BUILD := $(FLOW_BUILD_$(REVISION))
ifeq ($(FLOW_BUILD),)
$(error REVISION is a or b, not $(REVISION))
endif
export FLOW_REVISION := $(REVISION)
export FLOW_BUILD_DIR := $(FLOW_BUILD)
FLOW_PIN_RECORD_b := doc/pins-a.csv

# placed database of the reports and the early sign-off; CI stops at global placement
PLACED_DB ?= $(FLOW_BUILD)/4_place.odb
CI_PLACED_DB := $(FLOW_BUILD)/4_1_global.odb

.PHONY: ci ci-function ci-flow model-test cases bench early picture check-resets timing-report corner-report formal \
  reset-sim scan-sim scan-sim-broken

# continuous integration
# The function checks and the flow run side by side.
ci: model-test
	$(MAKE) -j2 ci-function ci-flow

ci-function: bench bench-engines fifo-test formal reset-sim

ci-flow: check-resets check-sram-obs
	$(MAKE) PLACED_DB=$(CI_PLACED_DB) check-floorplan corner-report early

# reference model
model-test:
	$(PYTHON) -m unittest model.test_model

cases:
	$(PYTHON) model/make_cases.py

# lock, design record, testbench, mutants and, since RTL freeze, coverage
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff-function

# testbench runs with two row engines, which the sign-off bench cannot set
ENGINES_BUILD ?= build/engines
ENGINES_RTL := rtl/shrew_gf_pkg.sv $(filter-out rtl/shrew_gf_pkg.sv rtl/shrew_gcd.sv,$(sort $(wildcard rtl/*.sv))) \
  $(ENGINES_BUILD)/shrew_gcd.sv
ENGINES_RUNS := stage_priority

.PHONY: bench-engines
bench-engines:
	mkdir -p $(ENGINES_BUILD)
	sed 's/^  parameter int ENGINES = 1$$/  parameter int ENGINES = 2/' rtl/shrew_gcd.sv >$(ENGINES_BUILD)/shrew_gcd.sv
	! cmp -s rtl/shrew_gcd.sv $(ENGINES_BUILD)/shrew_gcd.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module shrew_gcd_tb \
	  --Mdir $(ENGINES_BUILD)/obj -o bench $(ENGINES_RTL) tb/sram_models.v tb/clock_gate_models.v tb/shrew_gcd_tb.sv \
	  >$(ENGINES_BUILD)/build.log 2>&1 || { tail -n 20 $(ENGINES_BUILD)/build.log; exit 1; }
	status=0; for run in $(ENGINES_RUNS); do \
	  $(ENGINES_BUILD)/obj/bench +test=$$run +engines=2 >$(ENGINES_BUILD)/$$run.log 2>&1; \
	  grep -H "BENCH\|later.stage\|left .* cycles" $(ENGINES_BUILD)/$$run.log; \
	  test "$$(grep "^BENCH" $(ENGINES_BUILD)/$$run.log | tail -n 1)" = "BENCH PASS" || status=1; \
	done; exit $$status

# constraints and taps on the placed database
early: $(PLACED_DB)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DB) -j 4 --out build/signoff-early

# register resets by clock domain on the synthesized netlist
check-resets: build/flow/1_synth.v
	openroad -no_init -exit scripts/check_reset_domains.tcl

# setup slack by unit, SRAM read paths and SRAM output loads after placement
timing-report: $(PLACED_DB)
	PLACED_DB=$(PLACED_DB) openroad -no_init -threads 4 -exit scripts/report_placed_timing.tcl >$(FLOW_BUILD)/logs/timing-report.log 2>&1 || \
	  { tail -n 40 $(FLOW_BUILD)/logs/timing-report.log; exit 1; }
	grep -A40 "^unit setup slack" $(FLOW_BUILD)/logs/timing-report.log | grep -v "^ *$$" | head -30
	grep "^SRAM output load" $(FLOW_BUILD)/logs/timing-report.log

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
corner-report: $(PLACED_DB)
	rm -f $(FLOW_BUILD)/logs/corner-*.log
	for mode in func shift; do for corner in ss tt ff; do \
	  PLACED_DB=$(PLACED_DB) MODE=$$mode CORNER=$$corner openroad -no_init -threads 1 -exit scripts/report_mode_corners.tcl \
	    >$(FLOW_BUILD)/logs/corner-$$mode-$$corner.log 2>&1 & \
	done; done; wait
	grep -h "^mode " $(FLOW_BUILD)/logs/corner-*.log
	test $$(grep -h "^mode " $(FLOW_BUILD)/logs/corner-*.log | wc -l) -eq 6

# placement map of the placed design
PICTURE_a := doc/layout.png
PICTURE_b := doc/layout-revb.png
picture: $(FLOW_BUILD)/4_place.odb
	MAP_DB=$(FLOW_BUILD)/4_place.odb MAP_CELLS=$(FLOW_BUILD)/placement_map.txt openroad -no_init -exit \
	  scripts/placement_map.tcl >$(FLOW_BUILD)/logs/placement_map.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/placement_map.log; exit 1; }
	$(PYTHON) scripts/placement_map.py $(FLOW_BUILD)/placement_map.txt $(PICTURE_$(REVISION))

# floorplan record of the revision's power grid database, or of RECORD_DB,
# into doc/floorplan-REVISION.csv (RECORD_RUN names the run in its first line)
RECORD_DB ?= $(FLOW_BUILD)/3_pdn.odb
RECORD_RUN ?=
.PHONY: floorplan-record
floorplan-record: $(RECORD_DB)
	mkdir -p $(FLOW_BUILD)/logs
	FLOW_BUILD_DIR=$(FLOW_BUILD) RECORD_DB=$(RECORD_DB) RECORD_RUN=$(RECORD_RUN) $(FLOW_OPENROAD_ONE) \
	  scripts/write_floorplan_record.tcl >$(FLOW_BUILD)/logs/floorplan-record.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/logs/floorplan-record.log; exit 1; }
	grep "^floorplan record" $(FLOW_BUILD)/logs/floorplan-record.log

# SRAM obstructions against the macros' GDS
# The flow's LEF copies must cover all met1 to met4 metal, and the kit's own
# LEFs, which leave the pin stubs open, must fail with the script's code 3.
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
.PHONY: check-sram-obs
check-sram-obs: $(foreach macro,$(SRAM_MACROS),build/views/$(macro).lef)
	$(KLAYOUT_PYTHON) scripts/sram_obs.py check $(foreach macro,$(SRAM_MACROS),build/views/$(macro).lef $(SRAM_KIT)/gds/$(macro).gds)
	status=0; $(KLAYOUT_PYTHON) scripts/sram_obs.py check \
	  $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lef/$(macro).lef $(SRAM_KIT)/gds/$(macro).gds) || status=$$?; \
	  test $$status -eq 3

# picture of the routed layout, from the GDS (needs the klayout module)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: layout-picture
LAYOUT_PICTURE_a := doc/layout-routed.png
LAYOUT_PICTURE_b := doc/layout-routed-revb.png
layout-picture: $(FLOW_BUILD)/final.gds
	$(KLAYOUT_PYTHON) scripts/layout_picture.py $(FLOW_BUILD)/final.gds $(LAYOUT_PICTURE_$(REVISION))

# global-route use at the SRAMs' pin faces, and overflow by layer and place, of a routed database
SRAM_EDGES_DB ?= build/flow/5_1_grt.odb
.PHONY: sram-edges
sram-edges:
	EDGES_DB=$(SRAM_EDGES_DB) openroad -no_init -exit scripts/report_sram_edges.tcl >build/flow/logs/sram-edges.log 2>&1 || \
	  { tail -n 30 build/flow/logs/sram-edges.log; exit 1; }
	sed -n '/^cells in gcells/,/^$$/p;/^overflow by layer/,$$p' build/flow/logs/sram-edges.log

# first global route of a clock-tree database, with the SRAM edge blockages added and legalized unless SRAM_PROBE_BLOCKAGES=0
SRAM_PROBE_DB ?= build/flow/5_cts.odb
SRAM_PROBE_BLOCKAGES ?= 1
.PHONY: sram-edges-probe
sram-edges-probe:
	mkdir -p build/sram-edges
	PROBE_DB=$(SRAM_PROBE_DB) PROBE_BLOCKAGES=$(SRAM_PROBE_BLOCKAGES) PROBE_OUT=build/sram-edges/route \
	  openroad -no_init -threads 3 -exit scripts/sram_edges_probe.tcl >build/sram-edges/probe.log 2>&1 || \
	  { tail -n 30 build/sram-edges/probe.log; exit 1; }
	grep -E "blockages, |displacement|^Total  |Total wirelength" build/sram-edges/probe.log
	$(MAKE) sram-edges SRAM_EDGES_DB=build/sram-edges/route.odb

# worst setup paths of the bounded route (or of ROUTED_DB) on its extraction
.PHONY: routed-paths
routed-paths:
	$(FLOW_OPENROAD) scripts/report_routed_paths.tcl >$(FLOW_BUILD)/logs/routed-paths.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/routed-paths.log; exit 1; }
	sed -n '/^Startpoint/,$$p' $(FLOW_BUILD)/logs/routed-paths.log

# SRAM read and write path slack with the SRAM budget, on the final layout's
# extraction (or SRAM_PATHS_DB and SRAM_PATHS_SPEF_PREFIX, "global_route" for
# the global route's estimate)
.PHONY: sram-paths
sram-paths:
	$(FLOW_OPENROAD) scripts/report_sram_paths.tcl >$(FLOW_BUILD)/logs/sram-paths.log 2>&1; \
	  status=$$?; sed -n '/^SRAM path slack/,$$p' $(FLOW_BUILD)/logs/sram-paths.log; \
	  [ $$status -eq 0 ] || tail -n 5 $(FLOW_BUILD)/logs/sram-paths.log; exit $$status

# global-route parasitic estimate against the bounded route's extraction
# (RC_GRT_DB, RC_ROUTED_DB, RC_SPEF_PREFIX, RC_SCRIPT, RC_TOLERANCE, RC_WNS_TOLERANCE)
.PHONY: rc-correlation
rc-correlation:
	RC_STEP=extraction $(FLOW_OPENROAD) scripts/calibrate_rc.tcl >build/flow/logs/rc-extraction.log 2>&1 || \
	  { tail -n 20 build/flow/logs/rc-extraction.log; exit 1; }
	RC_STEP=estimate $(FLOW_OPENROAD) scripts/calibrate_rc.tcl >build/flow/logs/rc-correlation.log 2>&1; \
	  status=$$?; grep "^rc: " build/flow/logs/rc-correlation.log || tail -n 20 build/flow/logs/rc-correlation.log; \
	  exit $$status

# where one unit's cells stand against the cells it connects to
# (UNIT_PREFIX, a literal instance-name prefix; UNIT_DB, default the placed database)
.PHONY: unit-placement
unit-placement:
	$(FLOW_OPENROAD_ONE) scripts/report_unit_placement.tcl >$(FLOW_BUILD)/logs/unit-placement.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/logs/unit-placement.log; exit 1; }
	grep -E "^unit|connects" $(FLOW_BUILD)/logs/unit-placement.log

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

# sign-off of each revision's final layout, after the project's own checks
# Revision b's frozen check reads revision a's final database, so a goes first.
SIGNOFF_REVISIONS := a b
SIGNOFF_CONFIG_a := $(CONFIG)
SIGNOFF_CONFIG_b := signoff/shrew_gcd_revb.toml

# The two layouts are built side by side once the scan netlist stands. The
# detailed routes take turns, each with most of the cores: revision a routes
# while b is placed and routed globally, and b routes in detail while a runs
# its ECO and antenna stages.
SIGNOFF_ROUTE_THREADS_a := 14
SIGNOFF_ROUTE_THREADS_b := 12

# Each revision whose layout stands is signed off, even where the other
# revision's layout or sign-off fails, and the target fails if any layout
# or sign-off does. A layout phase marks each revision that came through it
# (build/signoff-*.done), and a revision that failed a phase is not laid out
# again in the next one. SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_MARK = build/signoff-$(1)-$(2).done

.PHONY: signoff signoff-revision signoff-first signoff-second signoff-route-a signoff-grt-b signoff-layout-a signoff-layout-b
signoff:
	rm -f build/signoff-*.done
	$(MAKE) scan
	status=0; \
	$(MAKE) -k -j 2 signoff-first || status=1; \
	$(MAKE) -k -j 2 signoff-second || status=1; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  if [ -f build/signoff-layout-$$revision.done ]; then \
	    $(MAKE) REVISION=$$revision signoff-revision || status=1; \
	  else \
	    echo "signoff: revision $$revision has no final layout and is not signed off" >&2; status=1; \
	  fi; \
	done; exit $$status

signoff-first: signoff-route-a signoff-grt-b
signoff-second: signoff-layout-a signoff-layout-b

signoff-route-a:
	$(MAKE) REVISION=a FLOW_ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS_a) route
	touch $(call SIGNOFF_MARK,first,a)
signoff-grt-b:
	$(MAKE) REVISION=b $(FLOW_BUILD_b)/5_1_grt.odb
	touch $(call SIGNOFF_MARK,first,b)
signoff-layout-a signoff-layout-b: signoff-layout-%:
	@test -f $(call SIGNOFF_MARK,first,$*) || \
	  { echo "signoff: revision $* failed its first layout phase" >&2; exit 1; }
	$(MAKE) REVISION=$* FLOW_ROUTE_THREADS=$(SIGNOFF_ROUTE_THREADS_$*) final views
	touch $(call SIGNOFF_MARK,layout,$*)

signoff-revision: final views
	$(MAKE) check-floorplan timing-report clock-report reset-sim scan-sim SCAN_DB=$(FLOW_BUILD)/final.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG_$(REVISION)) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

include flow/flow.mk
include tests/fifo.mk
