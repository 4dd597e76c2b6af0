# Physical flow through global placement, included by the top Makefile

FLOW_BUILD := build/flow
FLOW_THREADS := 4
FLOW_OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_OPENROAD_ONE := openroad -no_init -threads 1 -exit
FLOW_ORFS_WORK := $(abspath $(FLOW_BUILD)/orfs)
FLOW_ORFS_RESULT := $(FLOW_ORFS_WORK)/results/sky130hd/shrew_gcd/base/1_2_yosys.v
FLOW_VIEWS := $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8, \
  build/views/$(macro).lef build/views/$(macro).lib)
FLOW_COMMON := flow/settings.tcl $(FLOW_VIEWS)

.PHONY: synth scan floorplan pdn place check-floorplan FORCE

synth: $(FLOW_BUILD)/1_synth.v
scan: $(FLOW_BUILD)/1_scan.odb
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb

# content hashes
# Each stage has a file of its inputs' hashes, which is rewritten only when
# one of them changes, so stages follow content and not dates.
define flow_hash
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define flow_stage
	$(or $(2),$(FLOW_OPENROAD)) flow/$(1).tcl >$(FLOW_BUILD)/logs/$(1).log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
endef

$(FLOW_VIEWS) &: scripts/sram_views.sh
	scripts/sram_views.sh build/views

# synthesis
$(FLOW_BUILD)/synth.hash: $(sort $(wildcard rtl/*.sv)) flow/config.mk flow/synth_keep.tcl $(FLOW_VIEWS) FORCE
	$(flow_hash)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.hash
	rm -rf $(FLOW_ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_ORFS_WORK) \
	  NUM_CORES=$(FLOW_THREADS) $(FLOW_ORFS_RESULT) >$(FLOW_BUILD)/logs/synth.log 2>&1 || \
	  { tail -n 30 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	cp $(FLOW_ORFS_RESULT) $@
	grep -A3 "Chip area for top" $(FLOW_ORFS_WORK)/reports/sky130hd/shrew_gcd/base/synth_stat.txt

# scan flops
$(FLOW_BUILD)/scan.hash: $(FLOW_BUILD)/1_synth.v flow/scan.tcl $(FLOW_COMMON) FORCE
	$(flow_hash)

$(FLOW_BUILD)/1_scan.odb: $(FLOW_BUILD)/scan.hash
	$(call flow_stage,scan)

# floorplan
$(FLOW_BUILD)/floorplan.hash: $(FLOW_BUILD)/1_scan.odb flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(flow_hash)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.hash
	$(call flow_stage,floorplan)

# power grid
$(FLOW_BUILD)/pdn.hash: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(flow_hash)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/pdn.hash
	$(call flow_stage,pdn)

# global placement and scan chains
$(FLOW_BUILD)/place.hash: $(FLOW_BUILD)/3_pdn.odb flow/place.tcl flow/stitch.tcl $(FLOW_COMMON) \
  constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl FORCE
	$(flow_hash)

$(FLOW_BUILD)/4_1_global.odb: $(FLOW_BUILD)/place.hash
	$(call flow_stage,place)

# repair and legalization, on one thread
$(FLOW_BUILD)/repair.hash: $(FLOW_BUILD)/4_1_global.odb flow/repair.tcl flow/checks.tcl $(FLOW_COMMON) \
  constraints/func.sdc constraints/common.sdc /opt/signoff/sdc.tcl FORCE
	$(flow_hash)

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/repair.hash
	$(call flow_stage,repair,$(FLOW_OPENROAD_ONE))

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/4_place.odb
	$(FLOW_OPENROAD) scripts/check_floorplan.tcl
