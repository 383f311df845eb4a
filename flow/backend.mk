BACKEND_COMMON := flow/corners.tcl $(FLOW_COMMON)
SIGNOFF_OUT ?= build/signoff/rdc
# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=
CLOCK_CHECK = openroad -no_init -exit -threads $(FLOW_THREADS) scripts/clock_check.tcl

IR_RUN ?= B-4

.PHONY: cts groute route eco finish gds signoff-frozen clock-check clock-check-selftest slvt-check slvt-check-selftest \
        ir-map ir-map-selftest ir-notes

$(eval $(call stage_hash,cts,$(FLOW_RUN)/4_place.odb flow/cts.tcl $(BACKEND_COMMON)))
$(eval $(call stage_hash,groute,$(FLOW_RUN)/5_cts.odb flow/global_route.tcl $(BACKEND_COMMON)))
$(eval $(call stage_hash,route,$(FLOW_RUN)/6_1_groute.odb flow/route.tcl $(BACKEND_COMMON)))
# The ECO stage repairs on the extracted routing and routes the changed nets and those under the
# router's last markers (ECO=repair, the default). ECO=reroute only routes those under the
# markers, and ECO=off copies the routed database unchanged.
ECO ?= repair
$(eval $(call stage_hash,eco,$(FLOW_RUN)/6_route.odb flow/eco.tcl flow/clock_eco.tcl $(BACKEND_COMMON),$(ECO)))
$(eval $(call stage_hash,finish,$(FLOW_RUN)/7_eco.odb flow/finish.tcl $(BACKEND_COMMON)))
$(eval $(call stage_hash,gds,$(FLOW_RUN)/final.def scripts/stream_gds.py flow/backend.mk))

# Each stage after the tree also runs the clock check on its database. A miss is kept in the
# stage's report and does not stop the flow, since the routed database is needed either way.
define stage_clock_check
	-CHECK_DB=$(1) $(CLOCK_CHECK) > $(FLOW_RUN)/reports/$(2)_clock.txt 2>&1
	@grep -E '^(PASS|FAIL)  (insertion|skew)|^clock check' $(FLOW_RUN)/reports/$(2)_clock.txt
endef

# clock tree
cts: $(FLOW_RUN)/5_cts.odb

$(FLOW_RUN)/5_cts.odb: $(FLOW_HASH)/cts
	/usr/bin/time -f '%e s' -o $(FLOW_LOG)/cts.time $(call OPENROAD_RUN,cts)
	$(call stage_clock_check,$@,5_cts)

# routing
groute: $(FLOW_RUN)/6_1_groute.odb

$(FLOW_RUN)/6_1_groute.odb: $(FLOW_HASH)/groute
	/usr/bin/time -f '%e s' -o $(FLOW_LOG)/global_route.time $(call OPENROAD_RUN,global_route)
	$(call stage_clock_check,$@,6_1_groute)

route: $(FLOW_RUN)/6_route.odb

$(FLOW_RUN)/6_route.odb: $(FLOW_HASH)/route
	/usr/bin/time -f '%e s' -o $(FLOW_LOG)/route.time $(call OPENROAD_RUN,route)

# timing and DRC repair on the routed database; a copy when nothing fails
eco: $(FLOW_RUN)/7_eco.odb

$(FLOW_RUN)/7_eco.odb: $(FLOW_HASH)/eco
	RDC_ECO=$(ECO) /usr/bin/time -f '%e s' -o $(FLOW_LOG)/eco.time $(call OPENROAD_RUN,eco)

# fill, final database, netlist and parasitics
finish: $(FLOW_RUN)/final.odb

$(FLOW_RUN)/final.odb $(FLOW_RUN)/final.def $(FLOW_RUN)/final.v &: $(FLOW_HASH)/finish
	/usr/bin/time -f '%e s' -o $(FLOW_LOG)/finish.time $(call OPENROAD_RUN,finish)
	$(call stage_clock_check,$(FLOW_RUN)/final.odb,final)

# GDS
# The KLayout technology names its LEF files relative to the DEF's folder, so it is written there.
# The macros have no layout in the kit, and their cells stay empty. KLayout's DEF reader joins a
# wire whose end segment is shorter than half its width, and drops the database's extension at the
# inner point (six M2 wire ends in run B-3). stream_gds.py therefore writes each routed segment as
# a statement of its own before the merge, and a joining warning in the log fails the rule.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(MACROS:%=$(FLOW_PLATFORM)/lef/%.lef)
GDS_CELLS := $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(FLOW_RUN)/final.gds

$(FLOW_RUN)/final.gds: $(FLOW_HASH)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_RUN)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_RUN)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rdc -rd in_def=$(FLOW_RUN)/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd out_file=$@ -rd tech_file=$(FLOW_RUN)/klayout.lyt \
	  -rd def2stream=$(FLOW_HOME)/util/def2stream.py -r scripts/stream_gds.py > $(FLOW_LOG)/gds.log 2>&1 \
	  || (tail $(FLOW_LOG)/gds.log; rm -f $@; false)
	@if grep 'Joining path' $(FLOW_LOG)/gds.log; then rm -f $@; false; fi

# clock tree limits, on the tree's database unless CHECK_DB names another
clock-check: $(FLOW_RUN)/5_cts.odb
	$(CLOCK_CHECK)

# With a skew limit of 5 ps the check must fail on the same tree.
clock-check-selftest: $(FLOW_RUN)/5_cts.odb
	@mkdir -p build/flow/selftest
	@if CLOCK_LIMITS="skew=5" $(CLOCK_CHECK) > build/flow/selftest/clock_check.txt 2>&1; then \
	  echo "clock_check passed a 5 ps skew limit"; exit 1; \
	fi
	grep -q '^FAIL  skew/slow' build/flow/selftest/clock_check.txt
	@echo "clock_check failed the 5 ps skew limit, as it should"

# SLVT share of the final database, unless CHECK_DB names another
SLVT_LIMIT ?= 35
SLVT_CHECK = openroad -no_init -exit scripts/slvt_check.tcl

slvt-check:
	SLVT_LIMIT=$(SLVT_LIMIT) $(SLVT_CHECK)

# With a limit of 0% the check must fail on the same database.
slvt-check-selftest:
	@mkdir -p build/flow/selftest
	@if SLVT_LIMIT=0 $(SLVT_CHECK) > build/flow/selftest/slvt_check.txt 2>&1; then \
	  echo "slvt_check passed a 0% limit"; exit 1; \
	fi
	grep '^FAIL SLVT share' build/flow/selftest/slvt_check.txt
	@echo "slvt_check failed the 0% limit, as it should"

# whole sign-off of the frozen design, then the project's own checks on its final layout and netlist
signoff-frozen: $(FLOW_RUN)/final.gds $(MACRO_LIBS)
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) || status=1; \
	CHECK_DB=$(FLOW_RUN)/final.odb $(CLOCK_CHECK) > $(FLOW_RUN)/reports/final_clock.txt 2>&1 || status=1; \
	grep -E '^(FAIL|clock check)' $(FLOW_RUN)/reports/final_clock.txt; \
	$(MAKE) --no-print-directory slvt-check CHECK_DB=$(FLOW_RUN)/final.odb || status=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(FLOW_RUN)/final.v SCAN_OUT=build/scan/final || status=1; \
	$(MAKE) --no-print-directory xprop XPROP_NETLIST=$(FLOW_RUN)/final.v XPROP_OUT=build/xprop/final || status=1; \
	$(MAKE) --no-print-directory gatesim-final GATESIM_NETLIST=$(FLOW_RUN)/final.v || status=1; \
	$(MAKE) --no-print-directory activity ACTIVITY_NETLIST=$(FLOW_RUN)/final.v ACTIVITY_OUT=build/activity/final || status=1; \
	$(MAKE) --no-print-directory ir-notes || status=1; \
	exit $$status

# drop maps of both rails from the sign-off run's power-virus analysis, at the slow corner's 0.63 V,
# with the bumps of both rails and the macro outlines of the final database
ir-map:
	CHECK_DB=$(FLOW_RUN)/final.odb UNIT_CSV=$(FLOW_RUN)/reports/unit_map.csv \
	  openroad -no_init -exit scripts/unit_map.tcl > $(FLOW_LOG)/unit_map.log 2>&1 || (tail $(FLOW_LOG)/unit_map.log; false)
	for net in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py $(SIGNOFF_OUT)/ir/$$net.voltage.csv 0.63 $(FLOW_RUN)/reports/ir_$$net.png \
	    --bumps flow/bump_map.csv --macros $(FLOW_RUN)/reports/unit_map.csv || exit 1; \
	done

# hot-spot notes of the same run: drop, power split, bump currents, channel tracks and clock cells
ir-notes: ir-map
	CHECK_DB=$(FLOW_RUN)/final.odb CHANNEL_CSV=$(FLOW_RUN)/reports/ir_channel.csv \
	  CLOCK_CSV=$(FLOW_RUN)/reports/ir_clock_cells.csv openroad -no_init -exit scripts/ir_channel.tcl \
	  > $(FLOW_LOG)/ir_channel.log 2>&1 || (tail $(FLOW_LOG)/ir_channel.log; false)
	$(PYTHON) scripts/ir_notes.py $(SIGNOFF_OUT) $(FLOW_RUN)/reports/ir_notes.rst --run $(IR_RUN) \
	  --units $(FLOW_RUN)/reports/unit_map.csv --channel $(FLOW_RUN)/reports/ir_channel.csv \
	  --clock-cells $(FLOW_RUN)/reports/ir_clock_cells.csv --clock-report $(FLOW_RUN)/reports/final_clock.txt

# The map must fail on a voltage file that has a line it can't read.
ir-map-selftest:
	@mkdir -p build/flow/selftest
	printf 'x,y,voltage\n1.0,1.0,0.620\n2.0,1.0,0.615\n' > build/flow/selftest/ir_good.csv
	printf 'x,y,voltage\n1.0,1.0,0.620\n2.0,1.0,n/a\n' > build/flow/selftest/ir_bad.csv
	$(PYTHON) scripts/ir_map.py build/flow/selftest/ir_good.csv 0.63 build/flow/selftest/ir_good.png
	@if $(PYTHON) scripts/ir_map.py build/flow/selftest/ir_bad.csv 0.63 build/flow/selftest/ir_bad.png \
	  > build/flow/selftest/ir_bad.txt 2>&1; then \
	  echo "ir_map read a voltage file with an unreadable line"; exit 1; \
	fi
	@echo "ir_map failed on an unreadable line, as it should"
