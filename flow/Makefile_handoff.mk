# ==========================================================================
# Makefile_handoff.mk  Hand-off views of tnr
# ==========================================================================

HANDOFF_FINAL   := $(TNR_BUILD)/final
HANDOFF_DIR     := $(TNR_BUILD)/handoff
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_CASES   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_SDC     := $(HANDOFF_CASES:%=$(HANDOFF_FINAL)/tnr_%.sdc)
HANDOFF_MODEL   := $(HANDOFF_CASES:%=$(HANDOFF_DIR)/tnr_%_model.sdc)
HANDOFF_LIB     := $(HANDOFF_CASES:%=$(HANDOFF_FINAL)/tnr_%.lib)
HANDOFF_VIEWS   := $(HANDOFF_FINAL)/tnr.lef $(HANDOFF_LIB) $(HANDOFF_SDC) $(HANDOFF_FINAL)/tnr_vt.txt
HANDOFF_BUILT   := $(HANDOFF_FINAL)/tnr.gds $(HANDOFF_FINAL)/tnr.v $(HANDOFF_FINAL)/tnr.spef
HANDOFF_SCRIPT  := $(FLOW_DIR)/handoff.tcl $(FLOW_COMMON) $(FLOW_DIR)/settings_route.tcl
VIEWS_DIR       := views

# The mode and corner of a case such as func_ss
handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff handoff-views
.SECONDARY: $(HANDOFF_MODEL)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_BUILT)

# --------------------------------------------------------------------------
# Views that stay in the build
# --------------------------------------------------------------------------
# The finishing run writes the netlist and the SPEF beside the database.
$(HANDOFF_FINAL)/tnr.v $(HANDOFF_FINAL)/tnr.spef: $(HANDOFF_FINAL)/tnr.odb
	test -s $@

# --------------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------------
$(HANDOFF_FINAL)/tnr.lef: $(HANDOFF_SCRIPT) $(HANDOFF_FINAL)/tnr.odb
	@mkdir -p $(TNR_BUILD)/logs
	TNR_VIEW=abstract $(OPENROAD_RUN) $< > $(TNR_BUILD)/logs/handoff_abstract.log 2>&1 \
	    || (tail -20 $(TNR_BUILD)/logs/handoff_abstract.log; exit 1)

# --------------------------------------------------------------------------
# Constraints, one session a mode and corner
# --------------------------------------------------------------------------
$(HANDOFF_FINAL)/tnr_%.sdc: $(HANDOFF_SCRIPT) constraints/tnr_func.sdc constraints/tnr_shift.sdc \
                            $(HANDOFF_FINAL)/tnr.odb $(HANDOFF_FINAL)/tnr.spef
	@mkdir -p $(TNR_BUILD)/logs
	TNR_VIEW=sdc TNR_MODE=$(call handoff_mode,$*) TNR_CORNER=$(call handoff_corner,$*) \
	    $(OPENROAD_RUN) $< > $(TNR_BUILD)/logs/handoff_sdc_$*.log 2>&1 \
	    || (tail -20 $(TNR_BUILD)/logs/handoff_sdc_$*.log; exit 1)
	! grep -n 'reference_pin\|sdc\.tcl\|mean_arrival' $@

# A driver on the clock port would add its delay to every arc of a model,
# and one on a data port is counted again by the chip's own timing.
$(HANDOFF_DIR)/tnr_%_model.sdc: $(HANDOFF_FINAL)/tnr_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@
	! grep -n driving_cell $@

# --------------------------------------------------------------------------
# Timing models, one session a mode and corner
# --------------------------------------------------------------------------
# With several corners loaded, the fast model takes the slow corner's
# clock-to-output.
$(HANDOFF_FINAL)/tnr_%.lib: $(HANDOFF_SCRIPT) $(HANDOFF_DIR)/tnr_%_model.sdc \
                            $(HANDOFF_FINAL)/tnr.odb $(HANDOFF_FINAL)/tnr.spef
	TNR_VIEW=model TNR_MODE=$(call handoff_mode,$*) TNR_CORNER=$(call handoff_corner,$*) \
	    $(OPENROAD_RUN) $< > $(TNR_BUILD)/logs/handoff_model_$*.log 2>&1 \
	    || (tail -20 $(TNR_BUILD)/logs/handoff_model_$*.log; exit 1)

# --------------------------------------------------------------------------
# Vt report
# --------------------------------------------------------------------------
$(HANDOFF_FINAL)/tnr_vt.txt: scripts/vt_view.py scripts/vt_report.py $(HANDOFF_FINAL)/tnr.odb
	$(OPENROAD) -python -no_splash -exit scripts/vt_view.py $(HANDOFF_FINAL)/tnr.odb $@
	@cat $@

# --------------------------------------------------------------------------
# Committed copies
# --------------------------------------------------------------------------
# The views that the repository keeps, compared with fresh builds by the
# sign-off's rebuilt check
handoff-views: $(HANDOFF_VIEWS)
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_VIEWS) $(VIEWS_DIR)/

# --------------------------------------------------------------------------
# Pin table of the abutting stages
# --------------------------------------------------------------------------
# Pins of the committed abstract beside those of release 1.0's, for the
# integration notes.
RELEASE_10_COMMIT := 7d4e1d8

.PHONY: pin-table
pin-table: scripts/pin_table.py $(VIEWS_DIR)/tnr.lef
	@mkdir -p build
	git show $(RELEASE_10_COMMIT):$(VIEWS_DIR)/tnr.lef > build/release10_tnr.lef
	$(PYTHON) scripts/pin_table.py $(VIEWS_DIR)/tnr.lef build/release10_tnr.lef > doc/pins.rst
