# ==========================================================================
# Makefile.mk  Make rules of the tnr flow, included by the top Makefile
# ==========================================================================

FLOW_DIR      := flow
TNR_BUILD     ?= build/tnr
DESIGN_JSON   ?= design.json
OPENROAD      ?= openroad
YOSYS         ?= yosys
TNR_PYTHON    ?= $(or $(PYTHON_EXE),python3)

TNR_RTL       := $(shell $(TNR_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
TNR_INCLUDE   := $(shell $(TNR_PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)
FLOW_COMMON   := $(FLOW_DIR)/settings.tcl $(FLOW_DIR)/common.tcl
OPENROAD_RUN  := $(OPENROAD) -no_init -no_splash -exit

export TNR_BUILD

.PHONY: synth floorplan pdn place place-global check-floorplan check-floorplan-negative

synth: $(TNR_BUILD)/synth/tnr.v
floorplan: $(TNR_BUILD)/floorplan.odb
pdn: $(TNR_BUILD)/pdn.odb
place-global: $(TNR_BUILD)/place_global.odb
place: $(TNR_BUILD)/place.odb

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------
# The entries of design.json that synthesis reads. The file is rewritten
# only when they change, so that a new bench run does not start the layout
# again.
$(TNR_BUILD)/synth/design_inputs.json: $(DESIGN_JSON)
	@mkdir -p $(@D)
	$(TNR_PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print(json.dumps({k: d.get(k) for k in ("top","files","inc")}, indent=1))' $< > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(TNR_BUILD)/synth/tnr.v: $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/settings.tcl scripts/cell_report.py $(TNR_RTL) \
                          $(TNR_BUILD)/synth/design_inputs.json
	@mkdir -p $(TNR_BUILD)/logs
	RTL_FILES="$(TNR_RTL)" RTL_INCLUDE="$(TNR_INCLUDE)" $(YOSYS) -c $< > $(TNR_BUILD)/logs/synth.log 2>&1 \
	    || (tail -20 $(TNR_BUILD)/logs/synth.log; exit 1)
	@cat $(TNR_BUILD)/reports/synth_cells.txt

$(TNR_BUILD)/floorplan.odb: $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON) $(TNR_BUILD)/synth/tnr.v
	$(OPENROAD_RUN) $< > $(TNR_BUILD)/logs/floorplan.log 2>&1 \
	    || (tail -20 $(TNR_BUILD)/logs/floorplan.log; exit 1)

$(TNR_BUILD)/pdn.odb: $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON) $(TNR_BUILD)/floorplan.odb
	$(OPENROAD_RUN) $< > $(TNR_BUILD)/logs/pdn.log 2>&1 \
	    || (tail -20 $(TNR_BUILD)/logs/pdn.log; exit 1)

$(TNR_BUILD)/place_global.odb: $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/scan.tcl $(FLOW_COMMON) \
                               constraints/tnr_func.sdc $(TNR_BUILD)/pdn.odb
	$(OPENROAD_RUN) $< > $(TNR_BUILD)/logs/place_global.log 2>&1 \
	    || (tail -20 $(TNR_BUILD)/logs/place_global.log; exit 1)

$(TNR_BUILD)/place.odb: $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/unit_paths.tcl $(FLOW_COMMON) \
                        constraints/tnr_func.sdc $(TNR_BUILD)/place_global.odb
	$(OPENROAD_RUN) $< > $(TNR_BUILD)/logs/place_detail.log 2>&1 \
	    || (tail -20 $(TNR_BUILD)/logs/place_detail.log; exit 1)
	@cat $(TNR_BUILD)/reports/place_timing.txt

# --------------------------------------------------------------------------
# Floorplan check, and its negative test on a port moved to the wrong edge
# --------------------------------------------------------------------------
check-floorplan: $(TNR_BUILD)/place.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $< $(FLOW_DIR)/settings.tcl

check-floorplan-negative: $(TNR_BUILD)/place.odb
	$(OPENROAD) -python -no_splash -exit scripts/check_floorplan_negative.py $< $(FLOW_DIR)/settings.tcl \
	    $(TNR_BUILD)/negative

# --------------------------------------------------------------------------
# Layout picture of the placed block
# --------------------------------------------------------------------------
.PHONY: layout-picture
layout-picture: $(TNR_BUILD)/place.odb
	$(OPENROAD) -python -no_splash -exit scripts/layout_picture.py $< runs/tnr_place.png

# --------------------------------------------------------------------------
# Clock gates of the synthesized netlist, with enable duties of the workload
# --------------------------------------------------------------------------
.PHONY: clock-gates
clock-gates: $(TNR_BUILD)/synth/tnr.v
	tests/gate_duty.sh $(TNR_BUILD)/reports/gate_duty.txt
	$(TNR_PYTHON) scripts/clock_gate_report.py $< --duty $(TNR_BUILD)/reports/gate_duty.txt \
	    --out $(TNR_BUILD)/reports/clock_gates.txt
