# Primula-MSU build

include tools/tools.mk

BUILD ?= build/primula
DESIGN ?= design.json
NUM_BANKS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

.PHONY: synth floorplan scan taps grid place cts groute droute eco finish gds views bus-plan ci-flow ci-route \
    integration-figures check-floorplan check-floorplan-selftest check-route check-route-selftest equiv picture FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
scan: $(BUILD)/scan.odb
taps: $(BUILD)/taps.odb
grid: $(BUILD)/grid.odb
place: $(BUILD)/place.def
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
droute: $(BUILD)/droute.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.def
gds: $(BUILD)/final.gds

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

$(BUILD)/cts.inputs: $(BUILD)/place.odb flow/cts.tcl flow/settings.tcl scripts/clock_report.tcl scripts/clock_balance.tcl constraints/func.sdc constraints/scan_shift.sdc FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/groute.inputs: $(BUILD)/cts.odb flow/groute.tcl flow/settings.tcl FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/droute.inputs: $(BUILD)/groute.odb flow/droute.tcl flow/settings.tcl scripts/extract_rc.tcl FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/eco.inputs: $(BUILD)/droute.odb flow/eco.tcl flow/settings.tcl scripts/extract_rc.tcl FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/finish.inputs: $(BUILD)/eco.odb flow/finish.tcl flow/settings.tcl scripts/clock_report.tcl scripts/extract_rc.tcl FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/%.odb: $(BUILD)/%.inputs
	BUILD_DIR=$(BUILD) $(PNR) -log $(BUILD)/$*.log flow/$*.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$*.log; exit 1; }

$(BUILD)/place.def: $(BUILD)/place.odb
	@test -s $@ || { echo "$@ is missing: remove $(BUILD)/place.odb and make place again"; exit 1; }

$(BUILD)/final.def: $(BUILD)/finish.odb
	@test -s $@ || { echo "$@ is missing: remove $(BUILD)/finish.odb and make finish again"; exit 1; }

# GDS merge with KLayout
$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py flow/settings.tcl
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(BUILD)/final.def --out $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

# hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF per corner, SDC
VIEWS ?= $(BUILD)/views
CORNERS = ss ff

views: $(VIEWS)/primula.gds $(VIEWS)/primula.lef $(VIEWS)/primula.v $(VIEWS)/primula.sdc \
    $(foreach corner,$(CORNERS),$(VIEWS)/primula_$(corner).lib $(VIEWS)/primula_$(corner).spef)

$(VIEWS)/primula.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/primula.lef $(VIEWS)/primula.v $(VIEWS)/primula.sdc &: $(BUILD)/finish.odb flow/views.tcl flow/settings.tcl \
    constraints/func.sdc constraints/scan_shift.sdc
	@mkdir -p $(VIEWS)
	BUILD_DIR=$(BUILD) VIEW_DIR=$(VIEWS) VIEW=abstract $(PNR) -log $(VIEWS)/abstract.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }

$(VIEWS)/primula_%.lib $(VIEWS)/primula_%.spef &: $(BUILD)/finish.odb flow/views.tcl flow/settings.tcl constraints/func.sdc
	@mkdir -p $(VIEWS)
	BUILD_DIR=$(BUILD) VIEW_DIR=$(VIEWS) VIEW=$* $(PNR) -log $(VIEWS)/$*.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEWS)/$*.log; exit 1; }

# Layout figures that the integration notes include: outline, keep-out, pins, clock, scan and
# supply, from the abstract and the reports of the layout built, and from the sign-off report on
# the same final DEF. RUN names the run that built the layout.
SIGNOFF_REPORT ?= build/signoff/primula/report.json

integration-figures: $(VIEWS)/primula.lef
	@test -n "$(RUN)" || { echo "integration figures: FAIL, no run named (make integration-figures RUN=NN)"; exit 1; }
	$(PYTHON) scripts/integration_figures.py --run $(RUN) --lef $(VIEWS)/primula.lef --def $(BUILD)/final.def \
	    --settings flow/settings.tcl --clock $(BUILD)/reports/final_clock.txt --chains $(BUILD)/scan_chains.txt \
	    --signoff $(SIGNOFF_REPORT) --out doc/integration_figures.rst

# layout picture for the README
picture: $(BUILD)/final.def
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }

# routed bus plan: width, layers, repeaters, wire length and worst setup slack of every hop, and
# doc/bus_plan.rst written from it. RUN names the run that built the layout, as in runs/.
bus-plan: $(BUILD)/final.def
	@test -n "$(RUN)" || { echo "bus plan: FAIL, no run named (make bus-plan RUN=NN)"; exit 1; }
	BUILD_DIR=$(BUILD) $(PNR) -log $(BUILD)/bus_plan.log scripts/bus_plan.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/bus_plan.log; exit 1; }
	@cat $(BUILD)/reports/bus_plan.txt
	$(PYTHON) scripts/bus_plan_doc.py --report $(BUILD)/reports/bus_plan.tsv --run $(RUN) --out doc/bus_plan.rst

# checks
check-floorplan: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place.def --netlist $(BUILD)/scan.v --settings flow/settings.tcl

check-floorplan-selftest: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/floorplan_bad_inputs.txt \
	    --def $(BUILD)/place.def --netlist $(BUILD)/scan.v --settings flow/settings.tcl

check-route: $(BUILD)/final.def
	$(PYTHON) scripts/check_route.py --build $(BUILD)

check-route-selftest:
	$(PYTHON) scripts/check_route.py --selftest tests/cases/route_bad

equiv: $(BUILD)/final.def
	$(EQUIV_RUN) $(BUILD) $(RTL_FILES)

# The whole flow through detailed routing, its checks and the equivalence of the routed netlist.
ci-route:
	@start=$$(date +%s); \
	$(MAKE) $(BUILD)/final.def && $(MAKE) check-route-selftest check-route && $(MAKE) equiv equiv-selftest; \
	status=$$?; echo "ci-route: $$(( ($$(date +%s) - start) / 60 )) minutes, exit $$status"; exit $$status

ci-flow: $(BUILD)/place.def
	$(SIGNOFF) run signoff/primula.toml --early $(BUILD)/place.def --out build/signoff-early
	$(MAKE) check-floorplan

# project checks outside the sign-off command
-include scripts/checks.mk

# continuous integration
-include scripts/ci.mk
