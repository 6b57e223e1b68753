# Primula-MSU build

include tools/tools.mk

BUILD ?= build/primula
DESIGN ?= design.json
NUM_BANKS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

.PHONY: synth floorplan scan taps grid place ci-flow check-floorplan check-floorplan-selftest FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
taps: $(BUILD)/taps.odb
grid: $(BUILD)/grid.odb
place: $(BUILD)/place.def

# Each stage runs again only when the sha256 of its inputs changes. The .inputs file is
# rewritten only then, so make's dates follow content.
define stage_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth.inputs: $(DESIGN) $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call stage_inputs,NUM_BANKS=$(NUM_BANKS) $(SYNTH) $(SYNTH_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	@mkdir -p $(BUILD)/reports
	$(SYNTH) $@ $(BUILD)/reports $(NUM_BANKS) constraints/func.sdc $(RTL_FILES) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth.log

# layout stages
$(BUILD)/floorplan.inputs: $(BUILD)/synth.v flow/floorplan.tcl flow/settings.tcl constraints/func.sdc FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/scan.inputs: $(BUILD)/floorplan.odb flow/scan.tcl flow/settings.tcl FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/taps.inputs: $(BUILD)/scan.odb flow/taps.tcl flow/settings.tcl FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/grid.inputs: $(BUILD)/taps.odb flow/grid.tcl flow/settings.tcl FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/place.inputs: $(BUILD)/grid.odb flow/place.tcl flow/settings.tcl constraints/func.sdc FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/%.odb: $(BUILD)/%.inputs
	BUILD_DIR=$(BUILD) $(PNR) -log $(BUILD)/$*.log flow/$*.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$*.log; exit 1; }

$(BUILD)/place.def: $(BUILD)/place.odb
	@test -s $@ || { echo "$@ is missing: remove $(BUILD)/place.odb and make place again"; exit 1; }

# checks
check-floorplan: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place.def --netlist $(BUILD)/scan.v --settings flow/settings.tcl

check-floorplan-selftest: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/floorplan_bad_inputs.txt \
	    --def $(BUILD)/place.def --netlist $(BUILD)/scan.v --settings flow/settings.tcl

ci-flow: $(BUILD)/place.def
	$(SIGNOFF) run signoff/primula.toml --early $(BUILD)/place.def --out build/signoff-early
	$(MAKE) check-floorplan

# project checks outside the sign-off command
-include scripts/checks.mk
