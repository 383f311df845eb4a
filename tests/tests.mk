IVERILOG ?= iverilog
VVP ?= vvp

.PHONY: xprop xprop-selftest cell-models scan-shift scan-shift-selftest

# cell models from the Liberty views that the flow reads
SCAN_LIBERTY := $(foreach flavour,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
SCAN_MODELS := build/scan/cells.v

cell-models: $(SCAN_MODELS)

$(SCAN_MODELS): tests/scan/liberty_models.py
	test -n "$(SCAN_LIBERTY)" || (echo "no ASAP7 Liberty found under FLOW_HOME"; false)
	mkdir -p $(dir $@)
	$(PYTHON) tests/scan/liberty_models.py --out $@ $(SCAN_LIBERTY)

# four-state power-up and decode, on the RTL or on XPROP_NETLIST
XPROP_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_RTL_DESIGN := $(XPROP_RTL) $(wildcard sim/macros/*.sv) $(wildcard sim/cells/*.sv)
ifdef XPROP_NETLIST
XPROP_DESIGN ?= $(XPROP_NETLIST) $(SCAN_MODELS) $(wildcard sim/macros/*.sv)
else
XPROP_DESIGN ?= $(XPROP_RTL_DESIGN)
endif
XPROP_OUT ?= build/xprop/run

xprop: $(if $(XPROP_NETLIST),$(SCAN_MODELS))
	rm -rf $(XPROP_OUT)
	mkdir -p $(XPROP_OUT)
	$(IVERILOG) -g2012 -o $(XPROP_OUT)/xprop.vvp -s xprop_tb tests/xprop/xprop_tb.sv $(XPROP_DESIGN) \
	  > $(XPROP_OUT)/compile.log 2>&1 || (cat $(XPROP_OUT)/compile.log; false)
	$(VVP) -n $(XPROP_OUT)/xprop.vvp +case=tests/cases/reset_b > $(XPROP_OUT)/xprop.log 2>&1; \
	  status=$$?; cat $(XPROP_OUT)/xprop.log; exit $$status
	grep -q '^xprop PASS' $(XPROP_OUT)/xprop.log

# The request flop of the FIFO flush handshake loses its reset in a copy of the RTL.
# It drives s_axis_tready through the flush state, so the check must fail on the copy.
XPROP_MUTANT := build/xprop/selftest/rdc_ingress_handshake.sv

xprop-selftest:
	rm -rf build/xprop/selftest
	mkdir -p build/xprop/selftest
	sed "s/request <= 1'b1;/request <= request;/" rtl/rdc_ingress_handshake.sv > $(XPROP_MUTANT)
	! cmp -s rtl/rdc_ingress_handshake.sv $(XPROP_MUTANT)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xprop XPROP_OUT=build/xprop/selftest/run \
	  XPROP_NETLIST= XPROP_DESIGN="$(subst rtl/rdc_ingress_handshake.sv,$(XPROP_MUTANT),$(XPROP_RTL_DESIGN))"
	grep -q '^xprop FAIL' build/xprop/selftest/run/xprop.log
	@echo "xprop-selftest PASS: the check fails without the handshake request reset"

# shift through every chain of a scanned netlist
SCAN_CHAINS ?= 8
SCAN_MAX_LENGTH ?= 20000
SCAN_OUT ?= build/scan/run

scan-shift: $(SCAN_MODELS)
	test -n "$(NETLIST)" || (echo "scan-shift needs NETLIST=<scanned netlist>"; false)
	rm -rf $(SCAN_OUT)
	mkdir -p $(SCAN_OUT)
	$(IVERILOG) -g2012 -o $(SCAN_OUT)/scan.vvp -s scan_tb -P scan_tb.CHAINS=$(SCAN_CHAINS) \
	  -P scan_tb.MAX_LENGTH=$(SCAN_MAX_LENGTH) tests/scan/scan_tb.sv $(NETLIST) $(SCAN_MODELS) \
	  $(wildcard sim/macros/*.sv) > $(SCAN_OUT)/compile.log 2>&1 || (cat $(SCAN_OUT)/compile.log; false)
	$(VVP) -n $(SCAN_OUT)/scan.vvp > $(SCAN_OUT)/scan.log 2>&1; \
	  status=$$?; cat $(SCAN_OUT)/scan.log; exit $$status
	grep -q '^scan PASS' $(SCAN_OUT)/scan.log

# The second chain link of the netlist is tied low in a copy, so the run must pass on the
# netlist and fail on the copy.
SCAN_BROKEN := build/scan/selftest/broken.v

scan-shift-selftest: $(SCAN_MODELS)
	test -n "$(NETLIST)" || (echo "scan-shift-selftest needs NETLIST=<scanned netlist>"; false)
	rm -rf build/scan/selftest
	mkdir -p build/scan/selftest
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift NETLIST=$(NETLIST) \
	  SCAN_OUT=build/scan/selftest/intact
	awk '!done && /\.SI\(/ && !/test_si/ && ++links == 2 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } 1' \
	  $(NETLIST) > $(SCAN_BROKEN)
	! cmp -s $(NETLIST) $(SCAN_BROKEN)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-shift NETLIST=$(SCAN_BROKEN) \
	  SCAN_OUT=build/scan/selftest/broken
	grep -q '^scan FAIL' build/scan/selftest/broken/scan.log
	@echo "scan-shift-selftest PASS: the shift fails with one chain link tied low"

# bench runs on a scanned netlist, built with Verilator as the sign-off gate simulation does
# and repeated from three random starts and from all ones
VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
MACRO_MODELS := $(wildcard sim/macros/*.sv)

GATESIM_NETLIST ?= build/rdc/final.v
GATESIM_OUT ?= build/gatesim/final
GATESIM_RUNS ?= tap mbist mbist_fault
GATESIM_STARTS ?= seed1 seed2 seed3 ones
GATESIM_ARGS_tap := +test=tap
GATESIM_ARGS_mbist := +test=mbist
GATESIM_ARGS_mbist_fault := +test=mbist +mem_fault=page1_bank2
START_seed1 := +verilator+rand+reset+2 +verilator+seed+1
START_seed2 := +verilator+rand+reset+2 +verilator+seed+2
START_seed3 := +verilator+rand+reset+2 +verilator+seed+3
START_ones := +verilator+rand+reset+1
GATESIM_LOGS := $(foreach run,$(GATESIM_RUNS),$(foreach start,$(GATESIM_STARTS),$(GATESIM_OUT)/$(run).$(start).log))

.PHONY: gatesim-final

gatesim-final: $(GATESIM_LOGS)
	@echo "gatesim-final PASS: $(words $(GATESIM_LOGS)) runs on $(GATESIM_NETLIST)"

# BENCH_TB names another testbench of the same top, such as the ECO's patched one
BENCH_TB ?= tb/rdc_tb.sv

$(GATESIM_OUT)/bench: $(BENCH_TB) $(GATESIM_NETLIST) $(SCAN_MODELS) $(MACRO_MODELS)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module rdc_tb --Mdir $(@D)/obj -o $(abspath $@) \
	  $(GATESIM_NETLIST) $(SCAN_MODELS) $(MACRO_MODELS) $(BENCH_TB) > $(@D)/build.log 2>&1 \
	  || (tail -n 20 $(@D)/build.log; false)

# a run passes when its last verdict is BENCH PASS and nothing printed BENCH FAIL
$(GATESIM_OUT)/%.log: $(GATESIM_OUT)/bench
	$< $(GATESIM_ARGS_$(basename $*)) +period_ns=1 $(START_$(subst .,,$(suffix $*))) > $@.run 2>&1 || true
	! grep -q "BENCH FAIL" $@.run && test "$$(grep BENCH $@.run | tail -n 1)" = "BENCH PASS" \
	  || { tail -n 5 $@.run; false; }
	mv $@.run $@

# power-virus activity of the bench's workload run, on the RTL or on ACTIVITY_NETLIST
ACTIVITY_OUT ?= build/activity
ACTIVITY_BENCH = tests/activity/activity_tb.sv $(BENCH_TB)
ifdef ACTIVITY_NETLIST
ACTIVITY_DESIGN := $(ACTIVITY_NETLIST) $(SCAN_MODELS) $(MACRO_MODELS)
ACTIVITY_DEFINES := -DACTIVITY_NETLIST
else
ACTIVITY_DESIGN := $(XPROP_RTL_DESIGN)
ACTIVITY_DEFINES :=
endif
ACTIVITY_RUN := $(ACTIVITY_OUT)/activity +test=workload +period_ns=1

.PHONY: activity activity-idle activity-selftest activity-idle-selftest

$(ACTIVITY_OUT)/activity: $(ACTIVITY_BENCH) $(ACTIVITY_DESIGN)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) $(ACTIVITY_DEFINES) --top-module activity_tb --Mdir $(@D)/obj \
	  -o $(abspath $@) $(ACTIVITY_DESIGN) $(ACTIVITY_BENCH) > $(@D)/build.log 2>&1 \
	  || (tail -n 20 $(@D)/build.log; false)

activity: $(ACTIVITY_OUT)/activity
	$(ACTIVITY_RUN) > $(ACTIVITY_OUT)/virus.log 2>&1 || true
	grep '^ACTIVITY' $(ACTIVITY_OUT)/virus.log
	! grep -q "BENCH FAIL" $(ACTIVITY_OUT)/virus.log && test "$$(grep BENCH $(ACTIVITY_OUT)/virus.log | tail -n 1)" = "BENCH PASS"

# with the power-virus setting off, every clock gate must close once the output has left
activity-idle: $(ACTIVITY_OUT)/activity
	$(ACTIVITY_RUN) +virus=0 +activity=idle > $(ACTIVITY_OUT)/idle.log 2>&1 || true
	grep '^ACTIVITY quiet' $(ACTIVITY_OUT)/idle.log
	! grep -q "BENCH FAIL" $(ACTIVITY_OUT)/idle.log && test "$$(grep BENCH $(ACTIVITY_OUT)/idle.log | tail -n 1)" = "BENCH PASS"

# The same stream with the power-virus setting cleared must fail the count check.
activity-selftest: $(ACTIVITY_OUT)/activity
	$(ACTIVITY_RUN) +virus=0 > $(ACTIVITY_OUT)/selftest.log 2>&1 || true
	grep -q "^BENCH FAIL workload: activity: " $(ACTIVITY_OUT)/selftest.log
	! grep -q "^BENCH PASS" $(ACTIVITY_OUT)/selftest.log
	@echo "activity-selftest PASS: $$(grep '^BENCH FAIL' $(ACTIVITY_OUT)/selftest.log)"

# Every lane's clock gate is held open in a copy of the RTL, so the idle run must fail on it.
ACTIVITY_MUTANT := $(ACTIVITY_OUT)/selftest/rdc_lane.sv

activity-idle-selftest:
	rm -rf $(ACTIVITY_OUT)/selftest
	mkdir -p $(ACTIVITY_OUT)/selftest
	sed "s/assign clock_enable = busy | dispatch_valid | virus;/assign clock_enable = 1'b1;/" rtl/rdc_lane.sv \
	  > $(ACTIVITY_MUTANT)
	! cmp -s rtl/rdc_lane.sv $(ACTIVITY_MUTANT)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory activity-idle ACTIVITY_NETLIST= \
	  ACTIVITY_OUT=$(ACTIVITY_OUT)/selftest/run \
	  ACTIVITY_DESIGN="$(subst rtl/rdc_lane.sv,$(ACTIVITY_MUTANT),$(XPROP_RTL_DESIGN))"
	grep -q "^BENCH FAIL workload: activity: .* gates open after the last beat" $(ACTIVITY_OUT)/selftest/run/idle.log
	@echo "activity-idle-selftest PASS: $$(grep '^BENCH FAIL' $(ACTIVITY_OUT)/selftest/run/idle.log)"
