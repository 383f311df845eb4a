PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/rdc.toml
JOBS ?= 8


.PHONY: all test function-checks ci macro-libs ingress-check cases check-cases model-test bench signoff-function signoff-early signoff clean-signoff

all: test

# reference model and generated bench cases
cases:
	$(PYTHON) -m model.cases --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) -m model.cases --out build/cases
	diff -r --exclude=README tests/cases build/cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# macro views for power and IR: the placeholder energy is removed, since macro_mw counts each macro
MACROS := fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS := $(MACROS:%=build/macros/%.lib)

build/macros/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/macro_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_liberty.py $< $@

macro-libs: $(MACRO_LIBS)

# sign-off groups that need only the sources
signoff-function: $(MACRO_LIBS)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: build/rdc/4_place.odb $(MACRO_LIBS)
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early build/rdc/4_place.odb --out build/signoff/early

# FIFO flush handshake with skewed synchronizers, and its deliberately broken copy
ingress-check:
	$(MAKE) -C tests/ingress check broken

include flow/flow.mk
include flow/backend.mk
include flow/views.mk
include tests/tests.mk
include eco/spares/spares.mk

# what CI runs on every landing
# The checks that need no layout run one after another in a make of their own. Under make -j the
# flow through placement then starts at once beside them and keeps its job slot between stages.
# That make warns that -j1 resets its jobserver, which is intended.
FUNCTION_CHECKS := signoff-function model-test check-cases ingress-check xprop xprop-selftest activity \
  activity-selftest activity-idle activity-idle-selftest spare-coverage-selftest
LAYOUT_CHECKS := place check-bumps signoff-early check-floorplan check-floorplan-selftest

function-checks: $(MACRO_LIBS)
	$(MAKE) -j1 --no-print-directory $(FUNCTION_CHECKS)

test: $(LAYOUT_CHECKS) function-checks
	@echo "test: $(words $(FUNCTION_CHECKS) $(LAYOUT_CHECKS)) passed, 0 failed"
