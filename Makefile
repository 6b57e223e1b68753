# Primula-MSU build

include tools/tools.mk

# CONFIG=primula16 selects the 16-bank derivative: its design file, build folder and sign-off
# configuration. The default is the eight-bank block.
CONFIG ?= primula
ifeq ($(CONFIG),primula16)
DESIGN ?= design16.json
NUM_BANKS ?= 16
else ifneq ($(CONFIG),primula)
$(error CONFIG must be primula or primula16)
endif
BUILD ?= build/$(CONFIG)
DESIGN ?= design.json
NUM_BANKS ?= 8
SIGNOFF_CONFIG = signoff/$(CONFIG).toml
PYTHON ?= python3
SIGNOFF ?= signoff
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_DEFINES = $(shell $(PYTHON) -c 'import json; print(" ".join("+define+" + d for d in json.load(open("$(DESIGN)")).get("defines") or []))')

.PHONY: synth floorplan scan taps grid place cts groute droute clock_eco eco finish gds views handoff views-commit bus-plan \
    integration-figures ci-flow ci-route check-floorplan check-floorplan-selftest check-route check-route-selftest equiv \
    picture reports FORCE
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
clock_eco: $(BUILD)/clock_eco.odb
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

$(BUILD)/clock_eco.inputs: $(BUILD)/droute.odb flow/clock_eco.tcl flow/settings.tcl scripts/clock_report.tcl scripts/extract_rc.tcl tools/clock_repair.tcl FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/eco.inputs: $(BUILD)/clock_eco.odb flow/eco.tcl flow/settings.tcl scripts/extract_rc.tcl scripts/late_path_swap.tcl FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/finish.inputs: $(BUILD)/eco.odb flow/finish.tcl flow/settings.tcl scripts/clock_report.tcl scripts/extract_rc.tcl FORCE
	$(call stage_inputs,$(PNR_VERSION))

$(BUILD)/%.odb: $(BUILD)/%.inputs
	BUILD_DIR=$(BUILD) NUM_BANKS=$(NUM_BANKS) $(PNR) -log $(BUILD)/$*.log flow/$*.tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$*.log; exit 1; }

$(BUILD)/place.def: $(BUILD)/place.odb
	@test -s $@ || { echo "$@ is missing: remove $(BUILD)/place.odb and make place again"; exit 1; }

$(BUILD)/final.def: $(BUILD)/finish.odb
	@test -s $@ || { echo "$@ is missing: remove $(BUILD)/finish.odb and make finish again"; exit 1; }

# GDS merge with KLayout
$(BUILD)/final.gds: $(BUILD)/final.def scripts/merge_gds.py flow/settings.tcl
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(BUILD)/final.def --out $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

# hand-off views: GDS, LEF abstract, netlist, SDC per mode, Liberty and SPEF per corner
VIEWS ?= $(BUILD)/views
VIEW_WORK = $(BUILD)/views_work
VIEW_CORNERS = ss tt ff
VIEW_MODES = func scan_shift
VIEW_FILES = $(CONFIG).gds $(CONFIG).lef $(CONFIG).v $(foreach mode,$(VIEW_MODES),$(CONFIG)_$(mode).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(CONFIG)_$(corner).lib $(CONFIG)_$(corner).spef)
HANDOFF ?= build/handoff

# The views name the script that wrote them in place of the writer's own stamp.
VIEW_STAMP = sed -i -e '1s|generated-by: [^*]*[^ *]|generated by make views (flow/views.tcl)|'

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(BUILD)/final.spef: $(BUILD)/finish.odb
	@test -s $@ || { echo "$@ is missing: remove $(BUILD)/finish.odb and make finish again"; exit 1; }

$(VIEWS)/$(CONFIG).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner gets the finish stage's extraction.
$(VIEWS)/$(CONFIG)_%.spef: $(BUILD)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(CONFIG).lef $(VIEWS)/$(CONFIG).v $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(CONFIG)_$(mode).sdc) &: \
    $(BUILD)/finish.odb $(BUILD)/final.spef flow/views.tcl flow/settings.tcl constraints/func.sdc constraints/scan_shift.sdc scripts/lef_keepout.py
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	BUILD_DIR=$(BUILD) VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) VIEW_NAME=$(CONFIG) VIEW=abstract $(PNR) -log $(VIEW_WORK)/abstract.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	$(VIEW_STAMP) $(VIEWS)/$(CONFIG).lef $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(CONFIG)_$(mode).sdc)
	$(PYTHON) scripts/lef_keepout.py --lef $(VIEWS)/$(CONFIG).lef --settings flow/settings.tcl

$(VIEWS)/$(CONFIG)_%.lib $(VIEW_WORK)/block_%.txt &: $(VIEWS)/$(CONFIG)_%.spef $(BUILD)/finish.odb flow/views.tcl flow/settings.tcl \
    scripts/port_arcs.tcl constraints/func.sdc
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	BUILD_DIR=$(BUILD) VIEW_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK) VIEW_NAME=$(CONFIG) VIEW=$* $(PNR) -log $(VIEW_WORK)/$*.log flow/views.tcl > /dev/null 2>&1 || { tail -20 $(VIEW_WORK)/$*.log; exit 1; }
	$(VIEW_STAMP) $(VIEWS)/$(CONFIG)_$*.lib

# views for chip integration, with the size and sha256 of each file
handoff: views
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	cp $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(HANDOFF)/
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --files $(VIEW_FILES)

# committed copies of the LEF abstract and the Liberty views, which sign-off compares with a rebuild
COMMITTED_VIEWS = $(CONFIG).lef $(foreach corner,$(VIEW_CORNERS),$(CONFIG)_$(corner).lib)

views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# Layout figures that the integration notes include: outline, keep-out, pins, clock, scan and
# supply, from the abstract and the reports of the layout built, and from the sign-off report on
# the same final DEF. RUN names the run that built the layout.
SIGNOFF_REPORT ?= build/signoff/$(CONFIG)/report.json

integration-figures: $(VIEWS)/$(CONFIG).lef
	@test -n "$(RUN)" || { echo "integration figures: FAIL, no run named (make integration-figures RUN=NN)"; exit 1; }
	$(PYTHON) scripts/integration_figures.py --run $(RUN) --lef $(VIEWS)/$(CONFIG).lef --def $(BUILD)/final.def \
	    --settings flow/settings.tcl --clock $(BUILD)/reports/final_clock.txt --chains $(BUILD)/scan_chains.txt \
	    --signoff $(SIGNOFF_REPORT) --out doc/integration_figures.rst

# Pictures are made from a finished build folder, reports also from the sign-off run on it, and
# both name the run (make reports RUN=15 SIGNOFF_OUT=...). They never start the layout flow.
SIGNOFF_OUT ?= build/signoff/$(CONFIG)
REPORTS ?= reports
REPORT_WORK ?= build/reports-work
REPORT_JOBS ?= 4

define need_run
	@test -n "$(RUN)" || { echo "$@: name the run, for example make $@ RUN=15"; exit 1; }
endef

# floorplan picture for the README
picture:
	$(need_run)
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(BUILD)/final.def --run $(RUN) --out doc/layout$(subst primula,,$(CONFIG)).png \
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

# The 16-bank layout has bad inputs of its own, since its bus stations are fenced.
check-floorplan-selftest: $(BUILD)/place.def
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/floorplan_bad_inputs$(subst primula,,$(CONFIG)).txt \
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
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out build/signoff-early$(subst primula,,$(CONFIG))
	$(MAKE) check-floorplan

# project checks outside the sign-off command
-include scripts/checks.mk

# continuous integration
-include scripts/ci.mk
