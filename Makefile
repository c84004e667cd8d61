# ===========================================================================
# Makefile  Build, check and sign-off targets of Copper-TNR
# ===========================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/tnr.toml
JOBS    ?= 4
# Extra flags of the sign-off run of `make signoff`, such as --record
SIGNOFF_FLAGS ?=

.PHONY: all test model-test cases cases-check bench lockstep lockstep-negative views function early signoff

all: place

include flow/Makefile.mk
include flow/Makefile_route.mk
include flow/Makefile_handoff.mk
include scripts/Makefile_checks.mk

# ---------------------------------------------------------------------------
# Model and cases
# ---------------------------------------------------------------------------
model-test:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) tests/gen_cases.py

# The committed cases must be what the generator writes today.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r tests/cases build/cases

# ---------------------------------------------------------------------------
# Testbench
# ---------------------------------------------------------------------------
bench:
	tests/run_bench.sh

# Release 1.0 RTL beside the current RTL over every bench run
lockstep:
	tests/lockstep.sh

lockstep-negative:
	tests/lockstep.sh --negative

# ---------------------------------------------------------------------------
# Macro views without power groups
# ---------------------------------------------------------------------------
MACROS     := fakeram7_128x64 fakeram_256x64
VIEW_FILES := $(MACROS:%=build/views/%.lib)

views: $(VIEW_FILES)

build/views/%.lib: scripts/liberty_without_power.py
	@mkdir -p build/views
	$(PYTHON) $< $(FLOW_HOME)/platforms/asap7/lib/NLDM/$*.lib $@

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
function: views
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

early: views place
	$(SIGNOFF) run $(CONFIG) --early $(TNR_BUILD)/place.odb -j $(JOBS)

test: model-test cases-check vt-selftest function lockstep lockstep-negative early check-floorplan check-floorplan-negative \
      check-gate-enables check-gate-enables-negative check-gate-duty check-gate-duty-negative \
      prove-setup-idle prove-setup-idle-negative

# Feed points of the drop analysis, from the final database's M9 straps
$(TNR_BUILD)/power_sources.toml: scripts/power_sources.py $(TNR_BUILD)/final/tnr.odb
	$(OPENROAD) -python -no_splash -exit $< $(TNR_BUILD)/final/tnr.odb $@

# Every stage from a clean checkout to GDS, then the sign-off command and the
# own checks. Hours long, so it runs outside CI. The own checks run whatever
# the verdict, and the target fails if either fails.
signoff: views finish handoff $(TNR_BUILD)/power_sources.toml
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) checks || status=1; \
	exit $$status
