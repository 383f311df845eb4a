ECO_DIR := eco/bayer_phase
ECO_BUILD := build/eco/bayer_phase
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_FROZEN := design.json $(shell git ls-files rtl tb model tests sim 2>/dev/null || find rtl tb model tests sim -type f)
ECO_CONFIG := signoff/rdc_bayer.toml

.PHONY: signoff eco-sources eco-synth eco-patch eco-layout eco-gds signoff-eco eco-model-test eco-bench eco-except check-eco-except

$(eval $(call stage_hash,eco_sources,$(ECO_PATCHES) $(ECO_FROZEN) $(ECO_DIR)/design_json.py))

# patched copy of the frozen sources
# Patches apply in the order of their names. Each generated case file must match what the
# patched model writes.
eco-sources: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: $(FLOW_HASH)/eco_sources
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_FROZEN) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) $(ECO_DIR)/design_json.py $(ECO_SRC) > $@.new
	mv $@.new $@

# synthesis of the patched RTL, with the frozen design's settings
ECO_ORFS := $(ECO_BUILD)/orfs
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

$(eval $(call stage_hash,eco_synth,$(FLOW_HASH)/eco_sources flow/config.mk $(FLOW_SDC),$(SYNTH_DONT_USE)))

eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(FLOW_HASH)/eco_synth $(ECO_SRC)/design.json
	rm -rf $(ECO_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_ORFS) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  VERILOG_FILES='$(addprefix $(CURDIR)/,$(ECO_RTL))' \
	  $(CURDIR)/$(ECO_ORFS)/results/asap7/rdc/base/1_2_yosys.v
	cp $(ECO_ORFS)/reports/asap7/rdc/base/synth_stat.txt $(ECO_BUILD)/synth_stat.txt
	cp $(ECO_ORFS)/results/asap7/rdc/base/1_2_yosys.v $@

# netlist patch: changed registers and the gates to copy
$(eval $(call stage_hash,eco_patch,$(FLOW_RUN)/final.v $(ECO_BUILD)/synth.v $(ECO_DIR)/netlist_patch.py))

eco-patch: $(ECO_BUILD)/patch.tcl

# The patch tool's own check, that the edited netlist takes every register's new next state, is
# first seen to fail with one edit left out.
$(ECO_BUILD)/patch.tcl: $(FLOW_HASH)/eco_patch
	@mkdir -p $(ECO_BUILD)/logs
	if $(PYTHON) $(ECO_DIR)/netlist_patch.py $(FLOW_RUN)/final.v $(ECO_BUILD)/synth.v --selftest \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --tcl $@.selftest --summary $(ECO_BUILD)/patch_selftest.json \
	  > $(ECO_BUILD)/logs/patch_selftest.log 2>&1; then \
	  echo "netlist_patch.py passed with an edit left out"; exit 1; fi
	grep 'registers disagree once patched' $(ECO_BUILD)/logs/patch_selftest.log
	$(PYTHON) $(ECO_DIR)/netlist_patch.py $(FLOW_RUN)/final.v $(ECO_BUILD)/synth.v \
	  --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --tcl $@.new --summary $(ECO_BUILD)/patch.json
	mv $@.new $@

# the edit on the frozen flow's final database: new cells placed and sized, changed nets routed
# globally, then the detailed route, fill and final views
ECO_OPENROAD = /usr/bin/time -f '%e s' -o $(ECO_BUILD)/logs/$(1).time openroad -no_init -exit \
  -threads $(FLOW_THREADS) -log $(ECO_BUILD)/logs/$(1).log $(ECO_DIR)/$(1).tcl

$(eval $(call stage_hash,eco_place,$(FLOW_RUN)/final.odb $(FLOW_RUN)/final.spef $(FLOW_RUN)/scan_chains.csv $(ECO_BUILD)/patch.tcl $(ECO_DIR)/eco_place.tcl $(ECO_DIR)/spef_filter.py $(BACKEND_COMMON)))
$(eval $(call stage_hash,eco_route,$(ECO_BUILD)/2_groute.odb $(ECO_DIR)/eco_route.tcl $(BACKEND_COMMON)))
$(eval $(call stage_hash,eco_repair,$(ECO_BUILD)/3_route.odb $(ECO_DIR)/eco_repair.tcl $(BACKEND_COMMON)))
$(eval $(call stage_hash,eco_finish,$(ECO_BUILD)/4_repair.odb $(ECO_BUILD)/placed.txt $(ECO_BUILD)/repair_placed.txt $(ECO_BUILD)/fill.txt $(ECO_DIR)/eco_finish.tcl $(BACKEND_COMMON)))

$(ECO_BUILD)/2_groute.odb $(ECO_BUILD)/placed.txt $(ECO_BUILD)/fill.txt $(ECO_BUILD)/scan_chains.csv &: $(FLOW_HASH)/eco_place
	@mkdir -p $(ECO_BUILD)/logs
	$(call ECO_OPENROAD,eco_place)

$(ECO_BUILD)/3_route.odb: $(FLOW_HASH)/eco_route
	$(call ECO_OPENROAD,eco_route)

# timing repair of the new logic on the extracted route, a copy when nothing misses
$(ECO_BUILD)/4_repair.odb $(ECO_BUILD)/repair_placed.txt &: $(FLOW_HASH)/eco_repair
	$(call ECO_OPENROAD,eco_repair)

eco-layout: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v &: $(FLOW_HASH)/eco_finish
	$(call ECO_OPENROAD,eco_finish)

$(eval $(call stage_hash,eco_gds,$(ECO_BUILD)/final.def scripts/stream_gds.py $(ECO_DIR)/eco.mk))

eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(FLOW_HASH)/eco_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(ECO_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rdc -rd in_def=$(ECO_BUILD)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd out_file=$@ -rd tech_file=$(ECO_BUILD)/klayout.lyt \
	  -rd def2stream=$(FLOW_HOME)/util/def2stream.py -r scripts/stream_gds.py > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || (tail $(ECO_BUILD)/logs/gds.log; rm -f $@; false)
	@if grep 'Joining path' $(ECO_BUILD)/logs/gds.log; then rm -f $@; false; fi

# sign-off of the ECO database, then the project's own checks on its layout and netlist
ECO_SIGNOFF_OUT ?= build/signoff/rdc_bayer
ECO_IR_RUN ?= $(IR_RUN)

signoff-eco: $(ECO_BUILD)/final.gds $(MACRO_LIBS)
	status=0; \
	$(MAKE) --no-print-directory check-eco-except || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_OUT) || status=1; \
	CHECK_DB=$(ECO_BUILD)/final.odb $(CLOCK_CHECK) > $(ECO_BUILD)/reports/final_clock.txt 2>&1 || status=1; \
	grep -E '^(FAIL|clock check)' $(ECO_BUILD)/reports/final_clock.txt; \
	$(MAKE) --no-print-directory slvt-check CHECK_DB=$(ECO_BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_BUILD)/final.v SCAN_OUT=build/scan/eco || status=1; \
	$(MAKE) --no-print-directory xprop XPROP_NETLIST=$(ECO_BUILD)/final.v XPROP_OUT=build/xprop/eco || status=1; \
	$(MAKE) --no-print-directory gatesim-final GATESIM_NETLIST=$(ECO_BUILD)/final.v GATESIM_OUT=build/gatesim/eco \
	  BENCH_TB=$(ECO_SRC)/tb/rdc_tb.sv || status=1; \
	$(MAKE) --no-print-directory activity ACTIVITY_NETLIST=$(ECO_BUILD)/final.v ACTIVITY_OUT=build/activity/eco \
	  BENCH_TB=$(ECO_SRC)/tb/rdc_tb.sv || status=1; \
	$(MAKE) --no-print-directory ir-notes FLOW_RUN=$(ECO_BUILD) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) IR_RUN=$(ECO_IR_RUN) || status=1; \
	exit $$status

# the patched model's tests, and its cases against those the patches carry
eco-model-test: $(ECO_SRC)/design.json
	cd $(ECO_SRC) && $(PYTHON) -m pytest -q tests/test_model.py
	rm -rf $(ECO_BUILD)/cases
	cd $(ECO_SRC) && $(PYTHON) -m model.cases --out $(CURDIR)/$(ECO_BUILD)/cases
	diff -r --exclude=README $(ECO_SRC)/tests/cases $(ECO_BUILD)/cases

# the patched bench on the patched RTL, as CI runs it
eco-bench: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/rdc_bayer_bench

# [frozen] exceptions: the committed list must equal the one this build gives
eco-except: $(ECO_BUILD)/final.odb
	$(PYTHON) $(ECO_DIR)/frozen_except.py $(ECO_BUILD)/reports/eco_cells.txt > signoff/rdc_bayer_frozen.toml

check-eco-except: $(ECO_BUILD)/final.odb
	$(PYTHON) $(ECO_DIR)/frozen_except.py $(ECO_BUILD)/reports/eco_cells.txt | diff signoff/rdc_bayer_frozen.toml -

# both databases
# With make -j 2 the two sign-off runs go side by side. The cell models that both runs' own checks
# simulate with are built first, once.
signoff: signoff-frozen signoff-eco

signoff-frozen signoff-eco: $(SCAN_MODELS)
