CEIL_DIR := eco/pixel_ceiling
CEIL_BUILD := build/eco/pixel_ceiling
CEIL_SRC := $(CEIL_BUILD)/src
CEIL_PATCHES := $(sort $(wildcard $(CEIL_DIR)/*.patch))
CEIL_CONFIG := signoff/rdc_ceiling.toml

.PHONY: ceiling-sources ceiling-synth ceiling-model-test ceiling-bench ceiling-layout ceiling-gds ceiling-except check-ceiling-except signoff-ceiling

$(eval $(call stage_hash,ceil_sources,$(ECO_PATCHES) $(CEIL_PATCHES) $(ECO_FROZEN) $(ECO_DIR)/design_json.py))

# ECO 1's patches, then ECO 2's, on a copy of the frozen sources
ceiling-sources: $(CEIL_SRC)/design.json

$(CEIL_SRC)/design.json: $(FLOW_HASH)/ceil_sources
	rm -rf $(CEIL_SRC)
	mkdir -p $(CEIL_SRC)
	cp -r --parents $(ECO_FROZEN) $(CEIL_SRC)
	for patch in $(ECO_PATCHES) $(CEIL_PATCHES); do \
	  patch -p1 -s -N -r - --no-backup-if-mismatch -d $(CEIL_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	$(PYTHON) $(ECO_DIR)/design_json.py $(CEIL_SRC) > $@.new
	mv $@.new $@

# synthesis of the patched RTL, with the frozen design's settings
CEIL_ORFS := $(CEIL_BUILD)/orfs
CEIL_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CEIL_SRC)/design.json"))["files"]))')

$(eval $(call stage_hash,ceil_synth,$(FLOW_HASH)/ceil_sources flow/config.mk $(FLOW_SDC),$(SYNTH_DONT_USE)))

ceiling-synth: $(CEIL_BUILD)/synth.v

$(CEIL_BUILD)/synth.v: $(FLOW_HASH)/ceil_synth $(CEIL_SRC)/design.json
	rm -rf $(CEIL_ORFS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(CEIL_ORFS) \
	  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  VERILOG_FILES='$(addprefix $(CURDIR)/,$(CEIL_RTL))' \
	  $(CURDIR)/$(CEIL_ORFS)/results/asap7/rdc/base/1_2_yosys.v
	cp $(CEIL_ORFS)/reports/asap7/rdc/base/synth_stat.txt $(CEIL_BUILD)/synth_stat.txt
	cp $(CEIL_ORFS)/results/asap7/rdc/base/1_2_yosys.v $@

# the patched model's tests, and its cases against those the patches carry
ceiling-model-test: $(CEIL_SRC)/design.json
	cd $(CEIL_SRC) && $(PYTHON) -m pytest -q tests/test_model.py
	rm -rf $(CEIL_BUILD)/cases
	cd $(CEIL_SRC) && $(PYTHON) -m model.cases --out $(CURDIR)/$(CEIL_BUILD)/cases
	diff -r --exclude=README $(CEIL_SRC)/tests/cases $(CEIL_BUILD)/cases

# the patched bench on the patched RTL, as CI runs it
ceiling-bench: $(CEIL_SRC)/design.json
	$(SIGNOFF) run $(CEIL_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/rdc_ceiling_bench

# the metal-only edit on the spare database
$(eval $(call stage_hash,ceil_edit,$(SPARE_BUILD)/final.v $(SPARE_BUILD)/final.def $(SPARE_BUILD)/scan_chains.csv $(CEIL_DIR)/ceiling_edit.py $(SPARE_DIR)/layout.py))
$(eval $(call stage_hash,ceil_wire,$(SPARE_BUILD)/final.odb $(CEIL_BUILD)/edit.tcl $(CEIL_DIR)/ceiling_wire.tcl $(BACKEND_COMMON)))
$(eval $(call stage_hash,ceil_route,$(CEIL_BUILD)/2_groute.odb $(SPARE_DIR)/route.tcl $(BACKEND_COMMON)))
$(eval $(call stage_hash,ceil_repair,$(CEIL_BUILD)/3_route.odb $(SPARE_DIR)/repair.tcl $(BACKEND_COMMON)))
$(eval $(call stage_hash,ceil_finish,$(CEIL_BUILD)/4_repair.odb $(SPARE_DIR)/finish.tcl $(BACKEND_COMMON)))

$(CEIL_BUILD)/edit.tcl $(CEIL_BUILD)/scan_chains.csv $(CEIL_BUILD)/edit.json &: $(FLOW_HASH)/ceil_edit
	@mkdir -p $(CEIL_BUILD)/logs
	$(PYTHON) $(CEIL_DIR)/ceiling_edit.py --netlist $(SPARE_BUILD)/final.v --def $(SPARE_BUILD)/final.def \
	  --chains $(SPARE_BUILD)/scan_chains.csv --tcl $(CEIL_BUILD)/edit.tcl \
	  --chains-out $(CEIL_BUILD)/scan_chains.csv --summary $(CEIL_BUILD)/edit.json

$(CEIL_BUILD)/2_groute.odb: $(FLOW_HASH)/ceil_wire
	$(call STAGE_OPENROAD,$(CEIL_DIR)/ceiling_wire,$(CEIL_BUILD))

$(CEIL_BUILD)/3_route.odb: $(FLOW_HASH)/ceil_route
	$(call STAGE_OPENROAD,$(SPARE_DIR)/route,$(CEIL_BUILD))

# the route's leftover markers routed again
$(CEIL_BUILD)/4_repair.odb: $(FLOW_HASH)/ceil_repair
	$(call STAGE_OPENROAD,$(SPARE_DIR)/repair,$(CEIL_BUILD))

ceiling-layout: $(CEIL_BUILD)/final.odb

$(CEIL_BUILD)/final.odb $(CEIL_BUILD)/final.def $(CEIL_BUILD)/final.v $(CEIL_BUILD)/final.spef &: $(FLOW_HASH)/ceil_finish
	$(call STAGE_OPENROAD,$(SPARE_DIR)/finish,$(CEIL_BUILD),$(CEIL_BUILD)/4_repair.odb)

$(eval $(call stage_gds,ceil,$(CEIL_BUILD)))

ceiling-gds: $(CEIL_BUILD)/final.gds

# [frozen] exceptions: the ceiling registers join the clock tree
ceiling-except: $(CEIL_BUILD)/edit.json
	$(PYTHON) $(CEIL_DIR)/frozen_except.py $(CEIL_BUILD)/edit.json > signoff/rdc_ceiling_frozen.toml

check-ceiling-except: $(CEIL_BUILD)/edit.json
	$(PYTHON) $(CEIL_DIR)/frozen_except.py $(CEIL_BUILD)/edit.json | diff signoff/rdc_ceiling_frozen.toml -

# sign-off of ECO 2's database, then the project's own checks on its layout and netlist
CEIL_SIGNOFF_OUT ?= build/signoff/rdc_ceiling
CEIL_IR_RUN ?= $(IR_RUN)

signoff-ceiling: $(CEIL_BUILD)/final.gds $(MACRO_LIBS)
	status=0; \
	$(MAKE) --no-print-directory check-ceiling-except || status=1; \
	$(SIGNOFF) run $(CEIL_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(CEIL_SIGNOFF_OUT) || status=1; \
	CHECK_DB=$(CEIL_BUILD)/final.odb $(CLOCK_CHECK) > $(CEIL_BUILD)/reports/final_clock.txt 2>&1 || status=1; \
	grep -E '^(FAIL|clock check)' $(CEIL_BUILD)/reports/final_clock.txt; \
	$(MAKE) --no-print-directory slvt-check CHECK_DB=$(CEIL_BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(CEIL_BUILD)/final.v SCAN_OUT=build/scan/ceiling || status=1; \
	$(MAKE) --no-print-directory xprop XPROP_NETLIST=$(CEIL_BUILD)/final.v XPROP_OUT=build/xprop/ceiling || status=1; \
	$(MAKE) --no-print-directory gatesim-final GATESIM_NETLIST=$(CEIL_BUILD)/final.v GATESIM_OUT=build/gatesim/ceiling \
	  BENCH_TB=$(CEIL_SRC)/tb/rdc_tb.sv || status=1; \
	$(MAKE) --no-print-directory activity ACTIVITY_NETLIST=$(CEIL_BUILD)/final.v ACTIVITY_OUT=build/activity/ceiling \
	  BENCH_TB=$(CEIL_SRC)/tb/rdc_tb.sv || status=1; \
	$(MAKE) --no-print-directory ir-notes FLOW_RUN=$(CEIL_BUILD) SIGNOFF_OUT=$(CEIL_SIGNOFF_OUT) IR_RUN=$(CEIL_IR_RUN) || status=1; \
	exit $$status

# every database of the release
# With make -j the sign-off runs go beside the next stage's layout. The cell models that the
# runs' own checks simulate with are built first, once.
signoff: signoff-spares signoff-ceiling

signoff-spares signoff-ceiling: $(SCAN_MODELS)
