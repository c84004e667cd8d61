# ==========================================================================
# Makefile_checks.mk  Own checks of tnr beside sign-off
# ==========================================================================

TNR_BUILD     ?= build/tnr
TNR_PYTHON    ?= $(or $(PYTHON_EXE),python3)
CHECKS_BUILD  ?= build/checks
SCAN_DESIGN   ?= $(TNR_BUILD)/final/tnr.odb
VT_DESIGN     ?= $(TNR_BUILD)/final/tnr.odb

.PHONY: checks checks-negative check-layout \
        check-xreset check-xreset-negative \
        check-vt vt-report check-vt-negative vt-selftest \
        check-scan check-scan-negative check-layout-negative

checks: check-xreset check-vt check-scan check-layout
checks-negative: check-xreset-negative check-vt-negative check-scan-negative check-layout-negative

# --------------------------------------------------------------------------
# Four-state reset simulation
# --------------------------------------------------------------------------
check-xreset:
	$(TNR_PYTHON) scripts/xreset_sim.py --out $(CHECKS_BUILD)/xreset

check-xreset-negative:
	$(TNR_PYTHON) scripts/xreset_sim.py --negative --out $(CHECKS_BUILD)/xreset_negative

# --------------------------------------------------------------------------
# Vt mix and TT leakage
# --------------------------------------------------------------------------
check-vt: $(VT_DESIGN)
	$(TNR_PYTHON) scripts/vt_report.py $<

# Before the Vt trim the table is wanted without the targets
vt-report: $(VT_DESIGN)
	$(TNR_PYTHON) scripts/vt_report.py --report-only $<

check-vt-negative:
	$(TNR_PYTHON) scripts/vt_report.py --negative $(CHECKS_BUILD)/vt_negative

vt-selftest:
	$(TNR_PYTHON) scripts/vt_report.py --selftest $(CHECKS_BUILD)/vt_selftest

# --------------------------------------------------------------------------
# Scan shift through every chain
# --------------------------------------------------------------------------
check-scan: $(SCAN_DESIGN)
	$(TNR_PYTHON) scripts/scan_shift_sim.py $< --out $(CHECKS_BUILD)/scan

check-scan-negative: $(SCAN_DESIGN)
	$(TNR_PYTHON) scripts/scan_shift_sim.py $< --negative --out $(CHECKS_BUILD)/scan_negative

# --------------------------------------------------------------------------
# Floorplan rules on the final database
# --------------------------------------------------------------------------
check-layout: $(VT_DESIGN)
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py --final $< $(FLOW_DIR)/settings.tcl

check-layout-negative: $(VT_DESIGN)
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan_negative.py --final $< $(FLOW_DIR)/settings.tcl \
	    $(CHECKS_BUILD)/layout_negative

# --------------------------------------------------------------------------
# Clock gate enables against own flops and the synchronized resets
# --------------------------------------------------------------------------
.PHONY: check-gate-enables check-gate-enables-negative
check-gate-enables: $(TNR_BUILD)/synth/tnr.v
	$(TNR_PYTHON) scripts/check_gate_enables.py $<

# The last negative case edits a copy of the synthesized netlist
check-gate-enables-negative: $(TNR_BUILD)/synth/tnr.v
	$(TNR_PYTHON) scripts/check_gate_enables.py --negative $<

# --------------------------------------------------------------------------
# Clock gate enable duties against the committed reference
# --------------------------------------------------------------------------
.PHONY: check-gate-duty check-gate-duty-negative gate-duty-reference
check-gate-duty:
	$(TNR_PYTHON) scripts/check_gate_duty.py --out $(CHECKS_BUILD)/gate_duty

check-gate-duty-negative:
	$(TNR_PYTHON) scripts/check_gate_duty.py --negative --out $(CHECKS_BUILD)/gate_duty_negative

gate-duty-reference:
	$(TNR_PYTHON) scripts/check_gate_duty.py --update --out $(CHECKS_BUILD)/gate_duty_reference

# --------------------------------------------------------------------------
# Row set-up idle step proof
# --------------------------------------------------------------------------
SBY                 ?= sby
FORMAL_BUILD        ?= build/formal
SETUP_IDLE_FILES    := rtl/tnr_clock_gate.sv rtl/tnr_coord_mac.sv rtl/tnr_coord_setup.sv \
                       formal/kit_cells.sv formal/tnr_coord_setup_idle.sv formal/tnr_coord_setup_idle.sby
SETUP_IDLE_NEGATIVE := $(FORMAL_BUILD)/setup_idle_negative

.PHONY: prove-setup-idle prove-setup-idle-negative
prove-setup-idle:
	@mkdir -p $(FORMAL_BUILD)
	$(SBY) -f -d $(FORMAL_BUILD)/setup_idle formal/tnr_coord_setup_idle.sby
	test -f $(FORMAL_BUILD)/setup_idle/PASS

# The copy ends its set-up at step 17 and so parks at step 18 with busy low.
# Only an assertion failure counts, because an error also keeps sby from PASS.
prove-setup-idle-negative:
	rm -rf $(SETUP_IDLE_NEGATIVE) && mkdir -p $(SETUP_IDLE_NEGATIVE)
	cp --parents $(SETUP_IDLE_FILES) $(SETUP_IDLE_NEGATIVE)
	sed -i "s/STEP_LAST = 6'd45;/STEP_LAST = 6'd17;/" $(SETUP_IDLE_NEGATIVE)/rtl/tnr_coord_setup.sv
	grep -q "STEP_LAST = 6'd17;" $(SETUP_IDLE_NEGATIVE)/rtl/tnr_coord_setup.sv
	status=0; \
	cd $(SETUP_IDLE_NEGATIVE) && $(SBY) -f -d run formal/tnr_coord_setup_idle.sby > sby.log 2>&1 || status=$$?; \
	grep "Assert failed\|summary:\|DONE" sby.log; \
	if [ $$status -ne 2 ] || [ ! -f run/FAIL ]; then \
	  echo "prove-setup-idle-negative: the broken copy was not refuted (sby exit $$status)"; \
	  exit 1; \
	fi
