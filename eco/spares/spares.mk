SPARE_DIR := eco/spares
SPARE_BUILD := build/spares
SPARE_CONFIG := signoff/rdc_spares.toml
SPARE_PLAN_SCRIPTS := $(SPARE_DIR)/spare_plan.py $(SPARE_DIR)/layout.py $(SPARE_DIR)/spare_kinds.py

.PHONY: spares spares-gds spare-coverage spare-coverage-selftest signoff-spares gds-xor

# stages on the flow's final database, each run by its own OpenROAD session
STAGE_OPENROAD = ECO_STAGE_DIR=$(2) ECO_STAGE_INPUT=$(3) /usr/bin/time -f '%e s' -o $(2)/logs/$(notdir $(1)).time openroad -no_init -exit \
  -threads $(FLOW_THREADS) -log $(2)/logs/$(notdir $(1)).log $(1).tcl

$(eval $(call stage_hash,spare_plan,$(FLOW_RUN)/final.def $(SPARE_PLAN_SCRIPTS)))
$(eval $(call stage_hash,spare_place,$(FLOW_RUN)/final.odb $(SPARE_BUILD)/plan.tcl $(SPARE_DIR)/spares_place.tcl $(BACKEND_COMMON)))
$(eval $(call stage_hash,spare_route,$(SPARE_BUILD)/2_groute.odb $(SPARE_DIR)/route.tcl $(BACKEND_COMMON)))
$(eval $(call stage_hash,spare_finish,$(SPARE_BUILD)/3_route.odb $(SPARE_DIR)/finish.tcl $(BACKEND_COMMON)))

$(SPARE_BUILD)/plan.tcl $(SPARE_BUILD)/clusters.csv &: $(FLOW_HASH)/spare_plan
	@mkdir -p $(SPARE_BUILD)/logs
	cd $(SPARE_DIR) && $(PYTHON) spare_plan.py $(CURDIR)/$(FLOW_RUN)/final.def \
	  --tcl $(CURDIR)/$(SPARE_BUILD)/plan.tcl --clusters $(CURDIR)/$(SPARE_BUILD)/clusters.csv

$(SPARE_BUILD)/2_groute.odb: $(FLOW_HASH)/spare_place
	$(call STAGE_OPENROAD,$(SPARE_DIR)/spares_place,$(SPARE_BUILD))

$(SPARE_BUILD)/3_route.odb: $(FLOW_HASH)/spare_route
	$(call STAGE_OPENROAD,$(SPARE_DIR)/route,$(SPARE_BUILD))

spares: $(SPARE_BUILD)/final.odb

$(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.v $(SPARE_BUILD)/final.spef &: $(FLOW_HASH)/spare_finish
	$(call STAGE_OPENROAD,$(SPARE_DIR)/finish,$(SPARE_BUILD),$(SPARE_BUILD)/3_route.odb)

# GDS of a stage folder, as the flow's
define stage_gds
$(eval $(call stage_hash,$(1)_gds,$(2)/final.def scripts/stream_gds.py $(SPARE_DIR)/spares.mk))

$(2)/final.gds: $(FLOW_HASH)/$(1)_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(2)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rdc -rd in_def=$(2)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd out_file=$$@ -rd tech_file=$(2)/klayout.lyt \
	  -rd def2stream=$(FLOW_HOME)/util/def2stream.py -r scripts/stream_gds.py > $(2)/logs/gds.log 2>&1 \
	  || (tail $(2)/logs/gds.log; rm -f $$@; false)
	@if grep 'Joining path' $(2)/logs/gds.log; then rm -f $$@; false; fi
endef
$(eval $(call stage_gds,spare,$(SPARE_BUILD)))

spares-gds: $(SPARE_BUILD)/final.gds

# coverage and area of the spare field
spare-coverage: $(SPARE_BUILD)/final.def
	cd $(SPARE_DIR) && $(PYTHON) spare_coverage.py $(CURDIR)/$(SPARE_BUILD)/final.def > $(CURDIR)/$(SPARE_BUILD)/reports/coverage.txt; \
	  status=$$?; cat $(CURDIR)/$(SPARE_BUILD)/reports/coverage.txt; exit $$status

spare-coverage-selftest:
	@mkdir -p build/spare_selftest
	cd $(SPARE_DIR) && $(PYTHON) spare_coverage_selftest.py $(CURDIR)/build/spare_selftest

# sign-off of the spare database, then the project's own checks on its layout and netlist
SPARE_SIGNOFF_OUT ?= build/signoff/rdc_spares
SPARE_IR_RUN ?= $(IR_RUN)

signoff-spares: $(SPARE_BUILD)/final.gds $(MACRO_LIBS)
	status=0; \
	$(MAKE) --no-print-directory spare-coverage || status=1; \
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(SPARE_SIGNOFF_OUT) || status=1; \
	CHECK_DB=$(SPARE_BUILD)/final.odb $(CLOCK_CHECK) > $(SPARE_BUILD)/reports/final_clock.txt 2>&1 || status=1; \
	grep -E '^(FAIL|clock check)' $(SPARE_BUILD)/reports/final_clock.txt; \
	$(MAKE) --no-print-directory slvt-check CHECK_DB=$(SPARE_BUILD)/final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(SPARE_BUILD)/final.v SCAN_OUT=build/scan/spares || status=1; \
	$(MAKE) --no-print-directory xprop XPROP_NETLIST=$(SPARE_BUILD)/final.v XPROP_OUT=build/xprop/spares || status=1; \
	$(MAKE) --no-print-directory gatesim-final GATESIM_NETLIST=$(SPARE_BUILD)/final.v GATESIM_OUT=build/gatesim/spares || status=1; \
	$(MAKE) --no-print-directory activity ACTIVITY_NETLIST=$(SPARE_BUILD)/final.v ACTIVITY_OUT=build/activity/spares || status=1; \
	$(MAKE) --no-print-directory ir-notes FLOW_RUN=$(SPARE_BUILD) SIGNOFF_OUT=$(SPARE_SIGNOFF_OUT) IR_RUN=$(SPARE_IR_RUN) || status=1; \
	exit $$status

# the spares join no chain
$(SPARE_BUILD)/scan_chains.csv: $(FLOW_RUN)/scan_chains.csv
	@mkdir -p $(@D)
	cp $< $@

# geometry of two GDS files, layer by layer (GDS_FIRST=... GDS_SECOND=...)
gds-xor:
	$(PYTHON) scripts/gds_xor.py $(GDS_FIRST) $(GDS_SECOND) --threads $(FLOW_THREADS)

# The release is the flow's final database: make signoff signs it off. The spare field is signed off
# on its own with make signoff-spares, and with make -j 2 signoff signoff-spares the two runs go side
# by side. The cell models that both runs' own checks simulate with are built first, once.
signoff: signoff-frozen

signoff-frozen signoff-spares: $(SCAN_MODELS)
