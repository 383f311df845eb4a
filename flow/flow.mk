FLOW_THREADS ?= 8
FLOW_RUN := build/rdc
FLOW_HASH := $(FLOW_RUN)/hash
FLOW_LOG := $(FLOW_RUN)/logs
ORFS_WORK := build/flow/orfs
OPENROAD_RUN = openroad -no_init -exit -threads $(FLOW_THREADS) -log $(FLOW_LOG)/$(1).log flow/$(1).tcl

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := constraints/flow.sdc constraints/func.sdc
FLOW_COMMON := flow/libraries.tcl $(FLOW_SDC)

# The platform assigns DONT_USE_CELLS with '=', so the list must come from make's command line
# to reach synthesis. DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: synth floorplan pdn place global-place ir-estimate bumps check-bumps \
        check-floorplan check-floorplan-selftest clean-flow flow-inputs

# Stages rerun when the content of their inputs changes, not their dates. Each hash file is
# rewritten only when the digest of its input files and settings differs, and the stage
# depends on that file.
define stage_hash
$(FLOW_HASH)/$(1): $(2) flow-inputs
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { echo '$(3)'; sha256sum $(2); } | sha256sum > $$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

flow-inputs:

$(eval $(call stage_hash,synth,design.json $(RTL_FILES) flow/config.mk $(FLOW_SDC),$(SYNTH_DONT_USE)))
$(eval $(call stage_hash,floorplan,$(FLOW_RUN)/synth.v flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call stage_hash,pdn,$(FLOW_RUN)/2_floorplan.odb flow/pdn.tcl flow/bumps.tcl $(FLOW_COMMON)))
$(eval $(call stage_hash,scan,$(FLOW_RUN)/3_pdn.odb flow/scan_replace.tcl $(FLOW_COMMON)))
$(eval $(call stage_hash,global,$(FLOW_RUN)/4_1_scan.odb flow/global_place.tcl flow/regions.tcl $(FLOW_COMMON)))
$(eval $(call stage_hash,stitch,$(FLOW_RUN)/4_2_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)))
$(eval $(call stage_hash,place,$(FLOW_RUN)/4_3_stitch.odb flow/place.tcl $(FLOW_COMMON)))
$(eval $(call stage_hash,ir,$(FLOW_RUN)/4_place.odb $(FLOW_RUN)/bumps/VDD.vsrc flow/ir_estimate.tcl $(FLOW_COMMON) $(MACRO_LIBS)))

# synthesis
synth: $(FLOW_RUN)/synth.v

$(FLOW_RUN)/synth.v: $(FLOW_HASH)/synth
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  $(CURDIR)/$(ORFS_WORK)/results/asap7/rdc/base/1_2_yosys.v
	cp $(ORFS_WORK)/reports/asap7/rdc/base/synth_stat.txt $(FLOW_RUN)/synth_stat.txt
	cp $(ORFS_WORK)/results/asap7/rdc/base/1_2_yosys.v $@

# floorplan and power grid
floorplan: $(FLOW_RUN)/2_floorplan.odb

$(FLOW_RUN)/2_floorplan.odb: $(FLOW_HASH)/floorplan
	@mkdir -p $(FLOW_LOG)
	$(call OPENROAD_RUN,floorplan)

pdn: $(FLOW_RUN)/3_pdn.odb

$(FLOW_RUN)/3_pdn.odb $(FLOW_RUN)/bumps/VDD.vsrc &: $(FLOW_HASH)/pdn
	@mkdir -p $(FLOW_LOG)
	$(call OPENROAD_RUN,pdn)
	$(call OPENROAD_RUN,bumps)

# The bump map and signoff's feed points are committed. 'make bumps' renews them from the grid,
# and check-bumps fails when the committed copies differ from a fresh build.
bumps: $(FLOW_RUN)/bumps/VDD.vsrc
	cp $(FLOW_RUN)/bumps/bump_map.csv flow/bump_map.csv
	cp $(FLOW_RUN)/bumps/power_sources.toml signoff/power_sources.toml

check-bumps: $(FLOW_RUN)/bumps/VDD.vsrc
	diff flow/bump_map.csv $(FLOW_RUN)/bumps/bump_map.csv
	diff signoff/power_sources.toml $(FLOW_RUN)/bumps/power_sources.toml

# placement
$(FLOW_RUN)/4_1_scan.odb: $(FLOW_HASH)/scan
	@mkdir -p $(FLOW_LOG)
	$(call OPENROAD_RUN,scan_replace)

global-place: $(FLOW_RUN)/4_2_global.odb

$(FLOW_RUN)/4_2_global.odb: $(FLOW_HASH)/global
	$(call OPENROAD_RUN,global_place)

$(FLOW_RUN)/4_3_stitch.odb $(FLOW_RUN)/scan_chains.csv &: $(FLOW_HASH)/stitch
	$(call OPENROAD_RUN,scan_stitch)

place: $(FLOW_RUN)/4_place.odb

$(FLOW_RUN)/4_place.odb: $(FLOW_HASH)/place
	$(call OPENROAD_RUN,place)

# IR estimate at placement
ir-estimate: $(FLOW_RUN)/reports/4_place_ir.txt

$(FLOW_RUN)/reports/4_place_ir.txt: $(FLOW_HASH)/ir
	$(call OPENROAD_RUN,ir_estimate)

# floorplan and scan targets
check-floorplan: $(FLOW_RUN)/4_place.odb
	openroad -no_init -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

check-floorplan-selftest: $(FLOW_RUN)/4_place.odb
	@mkdir -p build/flow/selftest
	openroad -no_init -exit -threads $(FLOW_THREADS) flow/damage_floorplan.tcl
	@if CHECK_DB=build/flow/selftest/damaged.odb openroad -no_init -exit -threads $(FLOW_THREADS) \
	  scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else \
	  echo "check_floorplan failed the damaged floorplan, as it should"; \
	fi

clean-flow:
	rm -rf $(FLOW_RUN) build/flow
