# Physical flow through global placement, included by the top Makefile

FLOW_THREADS := 4
FLOW_OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_OPENROAD_ONE := openroad -no_init -threads 1 -exit
FLOW_ORFS_WORK := $(abspath $(FLOW_NETLIST_BUILD)/orfs)
FLOW_ORFS_RESULT := $(FLOW_ORFS_WORK)/results/sky130hd/shrew_gcd/base/1_2_yosys.v
FLOW_VIEWS := $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8, \
  build/views/$(macro).lef build/views/$(macro).lib)
FLOW_COMMON := flow/settings.tcl $(FLOW_VIEWS)

.PHONY: synth scan floorplan pdn place check-floorplan check-floorplan-broken pin-table FORCE

synth: $(FLOW_NETLIST_BUILD)/1_synth.v
scan: $(FLOW_NETLIST_BUILD)/1_scan.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

# content hashes
# Each stage has a file of its inputs' hashes, which is rewritten only when
# one of them changes, so stages follow content and not dates. The new list
# gets the shell's number, because both revisions' builds check the shared
# netlist stages at once.
define flow_hash
	@mkdir -p $(@D)/logs
	@new=$@.$$$$.new; sha256sum $(filter-out FORCE,$^) >$$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

define flow_stage
	FLOW_BUILD_DIR=$(@D) $(or $(2),$(FLOW_OPENROAD)) flow/$(1).tcl >$(@D)/logs/$(1).log 2>&1 || \
	  { tail -n 30 $(@D)/logs/$(1).log; exit 1; }
endef

# A routing stage runs beside flow/route_watch.sh, which stops a detailed
# route whose violation counts no longer fall. Its third argument names
# the logs that hold the router's passes, and a fourth the stage's log if
# it is not the script's name.
define flow_route_stage
	FLOW_BUILD_DIR=$(@D) $(2) flow/$(1).tcl >$(@D)/logs/$(or $(4),$(1)).log 2>&1 & stage=$$!; \
	  flow/route_watch.sh $$stage $(3) >$(@D)/logs/$(or $(4),$(1)).watch.log 2>&1 & \
	  wait $$stage || { tail -n 30 $(@D)/logs/$(or $(4),$(1)).log; cat $(@D)/logs/$(or $(4),$(1)).watch.log; exit 1; }
endef

$(FLOW_VIEWS) &: scripts/sram_views.sh scripts/sram_obs.py
	scripts/sram_views.sh build/views

# synthesis
$(FLOW_NETLIST_BUILD)/synth.hash: $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth_keep.tcl $(FLOW_VIEWS) FORCE
	$(flow_hash)

$(FLOW_NETLIST_BUILD)/1_synth.v: $(FLOW_NETLIST_BUILD)/synth.hash
	rm -rf $(FLOW_ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS_WORK) \
	  NUM_CORES=$(FLOW_THREADS) $(FLOW_ORFS_RESULT) >$(@D)/logs/synth.log 2>&1 || \
	  { tail -n 30 $(@D)/logs/synth.log; exit 1; }
	cp $(FLOW_ORFS_RESULT) $@
	grep -A3 "Chip area for top" $(FLOW_ORFS_WORK)/reports/sky130hd/shrew_gcd/base/synth_stat.txt

# scan flops
$(FLOW_NETLIST_BUILD)/scan.hash: $(FLOW_NETLIST_BUILD)/1_synth.v flow/scan.tcl $(FLOW_COMMON) FORCE
	$(flow_hash)

$(FLOW_NETLIST_BUILD)/1_scan.odb: $(FLOW_NETLIST_BUILD)/scan.hash
	$(call flow_stage,scan)

ifneq ($(FLOW_BUILD),$(FLOW_NETLIST_BUILD))
$(FLOW_BUILD)/1_scan.odb: $(FLOW_NETLIST_BUILD)/1_scan.odb
	mkdir -p $(@D)/logs
	cp $< $@
endif

# floorplan
# Revision b takes its pins from revision a's table.
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/1_scan.odb flow/floorplan.tcl $(FLOW_COMMON) \
  $(FLOW_PIN_RECORD_$(REVISION)) FORCE
	$(flow_hash)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	$(call flow_stage,floorplan)

# power grid
$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(flow_hash)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/pdn.hash
	$(call flow_stage,pdn)

# global placement and scan chains
$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/3_pdn.odb flow/place.tcl flow/stitch.tcl flow/sram_edges.tcl flow/layer_rc.tcl \
  $(FLOW_COMMON) \
  constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl FORCE
	$(flow_hash)

$(FLOW_BUILD)/4_1_global.odb: $(FLOW_BUILD)/place.hash
	$(call flow_stage,place)

# repair and legalization, on one thread
$(FLOW_BUILD)/repair.hash: $(FLOW_BUILD)/4_1_global.odb flow/repair.tcl flow/sram_pins.tcl flow/checks.tcl flow/layer_rc.tcl \
  $(FLOW_COMMON) \
  constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl FORCE
	$(flow_hash)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/repair.hash
	$(call flow_stage,repair,$(FLOW_OPENROAD_ONE))

# floorplan and scan targets on the placed design, or on PLACED_DB
check-floorplan: $(PLACED_DB)
	FLOW_BUILD_DIR=$(FLOW_BUILD) PLACED_DB=$(PLACED_DB) $(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy of PLACED_DB with one west pin moved by a track,
# which must fail.
check-floorplan-broken: $(PLACED_DB)
	FLOW_BUILD_DIR=$(FLOW_BUILD) PLACED_DB=$(PLACED_DB) BROKEN_DB=$(FLOW_BUILD)/broken_pin.odb \
	  $(FLOW_OPENROAD_ONE) scripts/move_west_pin.tcl >$(FLOW_BUILD)/logs/move-west-pin.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/logs/move-west-pin.log; exit 1; }
	grep "^moved" $(FLOW_BUILD)/logs/move-west-pin.log
	! FLOW_BUILD_DIR=$(FLOW_BUILD) PLACED_DB=$(FLOW_BUILD)/broken_pin.odb $(FLOW_OPENROAD) \
	  scripts/check_floorplan.tcl >$(FLOW_BUILD)/logs/check-floorplan-broken.log 2>&1
	grep "^FAIL\|^check_floorplan" $(FLOW_BUILD)/logs/check-floorplan-broken.log
	grep -q "^FAIL pin-coordinates" $(FLOW_BUILD)/logs/check-floorplan-broken.log
	rm $(FLOW_BUILD)/broken_pin.odb

# pin table of the revision's floorplan, or of PIN_DB
PIN_DB ?= $(FLOW_BUILD)/2_floorplan.odb

pin-table: $(PIN_DB)
	FLOW_BUILD_DIR=$(FLOW_BUILD) PIN_DB=$(PIN_DB) $(FLOW_OPENROAD_ONE) scripts/write_pin_table.tcl \
	  >$(FLOW_BUILD)/logs/pin-table.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/logs/pin-table.log; exit 1; }
	grep "^pin table" $(FLOW_BUILD)/logs/pin-table.log

# Physical flow from the clock trees to GDS

FLOW_ROUTE_THREADS := 12
FLOW_OPENROAD_ROUTE := openroad -no_init -threads $(FLOW_ROUTE_THREADS) -exit
FLOW_ROUTE_COMMON := $(FLOW_COMMON) flow/settings_route.tcl
FLOW_TIMED := $(FLOW_ROUTE_COMMON) flow/layer_rc.tcl constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl
FLOW_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
FLOW_GDS_INPUTS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
  $(foreach macro,$(FLOW_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
FLOW_STREAM_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach macro,$(FLOW_MACROS),$(abspath build/views/$(macro).lef))

.PHONY: cts route eco antenna diodes eco-final limits final clock-report clock-slew

cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_2_eco.odb
antenna: $(FLOW_BUILD)/5_3_antenna.odb
diodes: $(FLOW_BUILD)/5_4_diodes.odb
eco-final: $(FLOW_BUILD)/5_5_eco.odb
limits: $(FLOW_BUILD)/5_6_limits.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds

# clock trees and timing repair
$(FLOW_BUILD)/cts.hash: $(FLOW_BUILD)/4_place.odb flow/cts.tcl $(FLOW_TIMED) FORCE
	$(flow_hash)

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/cts.hash
	$(call flow_stage,cts)

# global routing and antennas, on one thread
$(FLOW_BUILD)/global_route.hash: $(FLOW_BUILD)/5_cts.odb flow/global_route.tcl $(FLOW_TIMED) FORCE
	$(flow_hash)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/global_route.hash
	$(call flow_stage,global_route,$(FLOW_OPENROAD_ONE))

# detailed routing
$(FLOW_BUILD)/detailed_route.hash: $(FLOW_BUILD)/5_1_grt.odb flow/detailed_route.tcl flow/route_watch.sh \
  $(FLOW_ROUTE_COMMON) FORCE
	$(flow_hash)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/detailed_route.hash
	$(call flow_route_stage,detailed_route,$(FLOW_OPENROAD_ROUTE),$(FLOW_BUILD)/logs/detailed_route.log)

# parasitics of the bounded route, in a session of their own
FLOW_SPEF_CORNERS := slow fast
FLOW_ROUTE_SPEF := $(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/5_route_$(corner).spef)
FLOW_FINAL_SPEF := $(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/final_$(corner).spef)

$(FLOW_BUILD)/extract.hash: $(FLOW_BUILD)/5_route.odb flow/extract.tcl flow/rcx.tcl $(FLOW_COMMON) FORCE
	$(flow_hash)

$(FLOW_ROUTE_SPEF) &: $(FLOW_BUILD)/extract.hash
	$(call flow_stage,extract,$(FLOW_OPENROAD_ONE))

# timing ECO and second routing pass: repairs on one thread, routing on
# FLOW_ROUTE_THREADS
$(FLOW_BUILD)/eco.hash: $(FLOW_BUILD)/5_route.odb $(FLOW_ROUTE_SPEF) flow/eco.tcl \
  flow/route_procs.tcl flow/route_watch.sh flow/rcx.tcl $(FLOW_TIMED) FORCE
	$(flow_hash)

$(FLOW_BUILD)/5_2_eco.odb: $(FLOW_BUILD)/eco.hash
	ROUTE_THREADS=$(FLOW_ROUTE_THREADS) $(call flow_route_stage,eco,$(FLOW_OPENROAD_ONE),$(FLOW_BUILD)/logs/route_*.log)

# diodes
$(FLOW_BUILD)/antenna.hash: $(FLOW_BUILD)/5_2_eco.odb flow/antenna.tcl flow/route_procs.tcl flow/route_watch.sh \
  $(FLOW_ROUTE_COMMON) FORCE
	$(flow_hash)

$(FLOW_BUILD)/5_3_antenna.odb: $(FLOW_BUILD)/antenna.hash
	ROUTE_THREADS=$(FLOW_ROUTE_THREADS) $(call flow_route_stage,antenna,$(FLOW_OPENROAD_ONE),$(FLOW_BUILD)/logs/route_*.log)

# extra diodes on the nets that the antenna repair skips
$(FLOW_BUILD)/diodes.hash: $(FLOW_BUILD)/5_3_antenna.odb flow/diodes.tcl flow/route_procs.tcl flow/route_watch.sh \
  $(FLOW_ROUTE_COMMON) FORCE
	$(flow_hash)

$(FLOW_BUILD)/5_4_diodes.odb: $(FLOW_BUILD)/diodes.hash
	ROUTE_THREADS=$(FLOW_ROUTE_THREADS) $(call flow_route_stage,diodes,$(FLOW_OPENROAD_ONE),$(FLOW_BUILD)/logs/route_*.log)

# final timing ECO, on the extraction of the route with every diode
FLOW_DIODES_SPEF := $(foreach corner,$(FLOW_SPEF_CORNERS),$(FLOW_BUILD)/5_4_diodes_$(corner).spef)

$(FLOW_BUILD)/extract_diodes.hash: $(FLOW_BUILD)/5_4_diodes.odb flow/extract.tcl flow/rcx.tcl $(FLOW_COMMON) FORCE
	$(flow_hash)

$(FLOW_DIODES_SPEF) &: $(FLOW_BUILD)/extract_diodes.hash
	EXTRACT_INPUT=5_4_diodes FLOW_BUILD_DIR=$(@D) $(FLOW_OPENROAD_ONE) flow/extract.tcl >$(@D)/logs/extract_diodes.log 2>&1 || \
	  { tail -n 30 $(@D)/logs/extract_diodes.log; exit 1; }

$(FLOW_BUILD)/eco_final.hash: $(FLOW_BUILD)/5_4_diodes.odb $(FLOW_DIODES_SPEF) flow/eco.tcl \
  flow/route_procs.tcl flow/route_watch.sh flow/rcx.tcl $(FLOW_TIMED) FORCE
	$(flow_hash)

$(FLOW_BUILD)/5_5_eco.odb: $(FLOW_BUILD)/eco_final.hash
	ECO_STAGE=eco_final ROUTE_THREADS=$(FLOW_ROUTE_THREADS) \
	  $(call flow_route_stage,eco,$(FLOW_OPENROAD_ONE),$(FLOW_BUILD)/logs/route_*.log,eco_final)

# slew and capacitance on the final ECO's route
$(FLOW_BUILD)/limits.hash: $(FLOW_BUILD)/5_5_eco.odb flow/limits.tcl \
  flow/route_procs.tcl flow/route_watch.sh flow/rcx.tcl $(FLOW_TIMED) FORCE
	$(flow_hash)

$(FLOW_BUILD)/5_6_limits.odb: $(FLOW_BUILD)/limits.hash
	ROUTE_THREADS=$(FLOW_ROUTE_THREADS) $(call flow_route_stage,limits,$(FLOW_OPENROAD_ONE),$(FLOW_BUILD)/logs/route_*.log)

# filler and final database
$(FLOW_BUILD)/finish.hash: $(FLOW_BUILD)/5_6_limits.odb flow/finish.tcl flow/rcx.tcl $(FLOW_ROUTE_COMMON) FORCE
	$(flow_hash)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_FINAL_SPEF) &: $(FLOW_BUILD)/finish.hash
	$(call flow_stage,finish)

# GDS
# KLayout reads the LEF files of a .lyt from the DEF's folder, and a DEF
# read without them loses its signal vias with only a warning. The
# run-time copy of the platform's .lyt names them by absolute path, and
# the stream must contain the LEF vias of every signal layer.
$(FLOW_BUILD)/gds.hash: $(FLOW_BUILD)/final.def $(FLOW_GDS_INPUTS) $(FLOW_STREAM_LEFS) \
  $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(FLOW_HOME)/util/def2stream.py FORCE
	$(flow_hash)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.hash
	sed 's#<lef-files>.*</lef-files>#$(foreach lef,$(FLOW_STREAM_LEFS),<lef-files>$(lef)</lef-files>)#' \
	  $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt >$(FLOW_BUILD)/klayout.lyt
	klayout -zz -rd design_name=shrew_gcd -rd in_def=$(FLOW_BUILD)/final.def \
	  -rd in_files="$(FLOW_GDS_INPUTS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  >$(FLOW_BUILD)/logs/gds.log 2>&1 || { rm -f $@; tail -n 30 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; \
	  layout = db.Layout(); layout.read(sys.argv[1]); \
	  counts = {cut: sum(len(list(cell.each_parent_inst())) for cell in layout.each_cell() \
	    if cell.name.startswith("VIA_" + cut)) for cut in ("L1M1", "M1M2", "M2M3", "M3M4")}; \
	  print("GDS signal vias: " + ", ".join(f"{cut} {count}" for cut, count in counts.items())); \
	  sys.exit(0 if all(counts.values()) else "GDS: a signal via layer is empty")' $@ || { rm -f $@; exit 1; }
	ls -l $@

# clock tree report
clock-report: $(FLOW_BUILD)/5_cts.odb
	CLOCK_DB=$(FLOW_BUILD)/5_cts.odb $(FLOW_OPENROAD) scripts/report_clock_tree.tcl >$(FLOW_BUILD)/logs/clock-report.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/clock-report.log; exit 1; }
	sed -n '/^clock tree by branch/,$$p' $(FLOW_BUILD)/logs/clock-report.log

# clock-pin slew at tt, in a session of its own
clock-slew: $(FLOW_BUILD)/5_cts.odb
	$(FLOW_OPENROAD_ONE) scripts/report_clock_slew.tcl >$(FLOW_BUILD)/logs/clock-slew.log 2>&1 || \
	  { tail -n 8 $(FLOW_BUILD)/logs/clock-slew.log; exit 1; }
	grep -A5 "^clock slew" $(FLOW_BUILD)/logs/clock-slew.log

# hand-off views
# Each corner's timing model is written in a session of its own, because
# with both corners loaded the fast model would get slow delays.
.PHONY: views
FLOW_HANDOFF := build/handoff/$(REVISION)
views: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.v $(FLOW_FINAL_SPEF) $(FLOW_BUILD)/final.gds
	rm -rf $(FLOW_HANDOFF)
	for corner in slow fast; do \
	  HANDOFF_DIR=$(FLOW_HANDOFF) VIEW_CORNER=$$corner $(FLOW_OPENROAD_ONE) flow/views.tcl >$(FLOW_BUILD)/logs/views-$$corner.log 2>&1 || \
	    { tail -n 30 $(FLOW_BUILD)/logs/views-$$corner.log; exit 1; }; \
	done
	for view in v gds; do cp $(FLOW_BUILD)/final.$$view $(FLOW_HANDOFF)/shrew_gcd.$$view; done
	for corner in $(FLOW_SPEF_CORNERS); do cp $(FLOW_BUILD)/final_$$corner.spef $(FLOW_HANDOFF)/shrew_gcd_$$corner.spef; done
	ls -l $(FLOW_HANDOFF)

# the route watch on two made-up logs: a stalled route must be stopped and
# a converging one left running
.PHONY: route-watch-test
route-watch-test:
	mkdir -p build/route-watch
	{ echo "Start detail routing"; for count in 90000 40000 20000 9000 5000 4000 3900 3850 3800 3850 \
	  3820 3810 3805 3800 3790 3795 3790; do echo "Number of violations = $$count."; done; } >build/route-watch/stalled.log
	{ echo "Start detail routing"; for count in 90000 40000 20000 9000 5000 4000 3000 2500 2000 1500 \
	  1200 900 700 500 300 200 100; do echo "Number of violations = $$count."; done; } >build/route-watch/converging.log
	for log in stalled converging; do \
	  sleep 30 & sleeper=$$!; \
	  touch -d '+2 seconds' build/route-watch/$$log.log; \
	  ROUTE_WATCH_PERIOD=3 timeout 12 flow/route_watch.sh $$sleeper build/route-watch/$$log.log; \
	  if kill $$sleeper 2>/dev/null; then echo "$$log: left running"; else echo "$$log: stopped"; fi; \
	done >build/route-watch/result.txt
	cat build/route-watch/result.txt
	grep -qx "stalled: stopped" build/route-watch/result.txt
	grep -qx "converging: left running" build/route-watch/result.txt
