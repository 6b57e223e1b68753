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
    check-floorplan check-floorplan-selftest check-route check-route-selftest equiv picture reports FORCE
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

# Pictures are made from a finished build folder, reports also from the sign-off run on it, and
# both name the run (make reports RUN=15 SIGNOFF_OUT=...). They never start the layout flow.
SIGNOFF_OUT ?= build/signoff/primula
REPORTS ?= reports
REPORT_WORK ?= build/reports-work
REPORT_JOBS ?= 4

define need_run
	@test -n "$(RUN)" || { echo "$@: name the run, for example make $@ RUN=15"; exit 1; }
endef

# floorplan picture for the README
picture:
	$(need_run)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(BUILD)/final.def --run $(RUN) --out doc/layout.png \
	    > build/picture.log 2>&1 || { tail -20 build/picture.log; exit 1; }

# worst paths, clock arrivals, power by group and IR drop of a sign-off run
reports:
	$(need_run)
	rm -rf $(REPORT_WORK) && mkdir -p $(REPORT_WORK)/clock && date +%s > $(REPORT_WORK)/started
	$(PYTHON) scripts/signoff_reports.py endpoints --signoff $(SIGNOFF_OUT) --build $(BUILD) --work $(REPORT_WORK)
	xargs -P $(REPORT_JOBS) -L 1 env SIGNOFF_OUT=$(SIGNOFF_OUT) REPORT_ROOT=$(REPORT_WORK) sh -c \
	    'REPORT_MODE=$$0 REPORT_CORNER=$$1 REPORT_WORK=$$REPORT_ROOT/$${0}_$$1 \
	    openroad -exit -no_splash -threads 1 scripts/report_timing.tcl > $$REPORT_ROOT/$${0}_$$1/log.txt 2>&1 \
	    || { echo "timing of $$0 at $$1 failed, see $$REPORT_ROOT/$${0}_$$1/log.txt"; exit 1; }' \
	    < $(REPORT_WORK)/scenes.txt
	BUILD_DIR=$(BUILD) REPORT_WORK=$(REPORT_WORK)/clock $(PNR) -log $(REPORT_WORK)/clock/log.txt scripts/report_clock.tcl \
	    > /dev/null 2>&1 || { tail -20 $(REPORT_WORK)/clock/log.txt; exit 1; }
	$(PYTHON) scripts/signoff_reports.py write --signoff $(SIGNOFF_OUT) --build $(BUILD) --work $(REPORT_WORK) \
	    --run $(RUN) --out $(REPORTS)
	$(KLAYOUT_PYTHON) scripts/ir_picture.py --ir $(SIGNOFF_OUT)/ir --def $(BUILD)/final.def --run $(RUN) \
	    --out $(REPORTS)/ir_drop.png
	@echo "reports: run $(RUN) from $(SIGNOFF_OUT) in $$(( $$(date +%s) - $$(cat $(REPORT_WORK)/started) )) s"

# routed bus plan: width, layers, repeaters, wire length and worst setup slack of every hop
bus-plan: $(BUILD)/final.def
	BUILD_DIR=$(BUILD) $(PNR) -log $(BUILD)/bus_plan.log scripts/bus_plan.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/bus_plan.log; exit 1; }
	@cat $(BUILD)/reports/bus_plan.txt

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
