# Project checks outside the sign-off command

include tools/checks.mk

CHECK_BUILD = build/checks$(subst primula,,$(CONFIG))
CHECK_TIMEOUT = timeout 1200

KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
KIT_SEQ_MODEL = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_*.v)
MACRO_MODELS = macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv

BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
BENCH_CASES = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["data"][0])')
PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

FINAL_DEF ?= $(BUILD)/final.def
FINAL_NETLIST ?= $(BUILD)/final.v

.PHONY: checks checks-selftest signoff model \
        scan-test scan-test-final scan-test-selftest reset-check reset-check-selftest \
        design-figures design-figures-final design-figures-selftest latency-run latency-check latency-check-selftest \
        mutant-proofs mutant-proofs-selftest gate-rules gate-rules-selftest reports-selftest \
        check-views check-views-selftest check-views-pins check-views-pins-selftest check-views-liberty \
        check-views-liberty-selftest check-views-clock-selftest check-views-netlist check-views-netlist-selftest

# scan shift through every chain
SCAN_NETLIST ?= $(BUILD)/scan.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_WORK ?= scan
SCAN_CUT ?=

scan-test:
	@test -n "$(KIT_MODELS)" || { echo "scan test: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/$(SCAN_WORK)
	$(PYTHON) scripts/scan_shift_test.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(CHECK_BUILD)/$(SCAN_WORK) --bench scripts/scan_shift_tb.sv \
	    --models $(KIT_MODELS) $(MACRO_MODELS) $(if $(SCAN_CUT),--cut $(SCAN_CUT))
	@$(CHECK_TIMEOUT) $(GATE_SIM) --top scan_shift_tb -f $(CHECK_BUILD)/$(SCAN_WORK)/run.f \
	    > $(CHECK_BUILD)/$(SCAN_WORK)/sim.log 2>&1; status=$$?; \
	    grep -E '^(chain|SCAN)' $(CHECK_BUILD)/$(SCAN_WORK)/sim.log; \
	    if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(CHECK_BUILD)/$(SCAN_WORK)/sim.log; then echo "scan test: PASS ($(SCAN_NETLIST))"; \
	    else echo "scan test: FAIL ($(SCAN_NETLIST), exit $$status), see $(CHECK_BUILD)/$(SCAN_WORK)/sim.log"; exit 1; fi

scan-test-final:
	$(MAKE) --no-print-directory scan-test SCAN_NETLIST=$(FINAL_NETLIST) SCAN_WORK=scan-final

# The self-test ties the scan input of one flop in the middle of chain 5 low, in a copy of
# the netlist, and passes only when the scan test then fails on that chain.
scan-test-selftest:
	@if $(MAKE) --no-print-directory scan-test SCAN_WORK=scan-cut SCAN_CUT=5:900; then \
	    echo "scan test self-test: FAIL, a cut chain passed"; exit 1; fi
	@grep -q '^SCAN FAIL chain 5$$' $(CHECK_BUILD)/scan-cut/sim.log || \
	    { echo "scan test self-test: FAIL, the run failed without naming chain 5"; exit 1; }
	@echo "scan test self-test: PASS (the cut in chain 5 was found)"

# four-state reset from X
RESET_RTL_DIR ?= .
RESET_WORK ?= reset

reset-check:
	@test -n "$(KIT_SEQ_MODEL)" || { echo "reset check: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/$(RESET_WORK)
	@$(CHECK_TIMEOUT) $(CHECK_SIM) --top reset_check_tb $(RTL_DEFINES) $(addprefix $(RESET_RTL_DIR)/,$(RTL_FILES)) \
	    $(MACRO_MODELS) $(KIT_SEQ_MODEL) scripts/reset_check_tb.sv \
	    > $(CHECK_BUILD)/$(RESET_WORK)/sim.log 2>&1; status=$$?; \
	    grep -E '^(unknown|RESET|FATAL)' $(CHECK_BUILD)/$(RESET_WORK)/sim.log; \
	    errors=$$(grep -c '^ERROR' $(CHECK_BUILD)/$(RESET_WORK)/sim.log); \
	    [ $$errors -eq 0 ] || { echo "$$errors errors from the RTL's own assertions:"; grep '^ERROR' $(CHECK_BUILD)/$(RESET_WORK)/sim.log | sort | uniq -c; }; \
	    if [ $$status -eq 0 ] && grep -q '^RESET PASS' $(CHECK_BUILD)/$(RESET_WORK)/sim.log; then echo "reset check: PASS"; \
	    else echo "reset check: FAIL (exit $$status), see $(CHECK_BUILD)/$(RESET_WORK)/sim.log"; exit 1; fi

# The self-test removes the reset of a bank's init-sweep flag in a copy of the RTL, which
# leaves desc_ready unknown after reset.
reset-check-selftest:
	@rm -rf $(CHECK_BUILD)/reset-bad && mkdir -p $(CHECK_BUILD)/reset-bad
	@cp -r rtl $(CHECK_BUILD)/reset-bad/
	patch -s -p1 -d $(CHECK_BUILD)/reset-bad < tests/cases/reset_check_init_done.patch
	@if $(MAKE) --no-print-directory reset-check RESET_RTL_DIR=$(CHECK_BUILD)/reset-bad RESET_WORK=reset-bad; then \
	    echo "reset check self-test: FAIL, the patched RTL passed"; exit 1; fi
	@grep -q '^unknown desc_ready ' $(CHECK_BUILD)/reset-bad/sim.log || \
	    { echo "reset check self-test: FAIL, desc_ready was not found unknown"; exit 1; }
	@echo "reset check self-test: PASS (desc_ready found unknown)"

# utilization, threshold flavours, keep-out and pins
FIGURES_DEF ?= $(BUILD)/place.def

design-figures:
	$(PYTHON) scripts/design_figures.py --def $(FIGURES_DEF) --netlist $(BUILD)/scan.v --settings flow/settings.tcl

design-figures-final:
	$(MAKE) --no-print-directory design-figures FIGURES_DEF=$(FINAL_DEF)

design-figures-selftest:
	$(PYTHON) scripts/design_figures.py --selftest --def $(FIGURES_DEF) --netlist $(BUILD)/scan.v --settings flow/settings.tcl

# verdict latency of every bank
latency-run:
	@test -n "$(KIT_SEQ_MODEL)" || { echo "latency check: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@mkdir -p $(CHECK_BUILD)/latency
	@$(CHECK_TIMEOUT) $(ZERO_START_SIM) --top $(BENCH_TOP) $(RTL_DEFINES) $(RTL_FILES) $(MACRO_MODELS) $(KIT_SEQ_MODEL) $(BENCH_FILES) \
	    +test=latency +cases=$(BENCH_CASES) +period_ns=$(PERIOD_NS) > $(CHECK_BUILD)/latency/sim.log 2>&1; \
	    echo "simulator exit $$?" >> $(CHECK_BUILD)/latency/sim.log

latency-check: latency-run
	$(PYTHON) scripts/latency_check.py $(CHECK_BUILD)/latency/sim.log

latency-check-selftest: latency-run
	$(PYTHON) scripts/latency_check.py --selftest $(CHECK_BUILD)/latency/sim.log

# miter proofs of the surviving mutants, decided by z3
MUTANT_PROOFS = $(PYTHON) scripts/mutant_proofs.py --design $(DESIGN) --banks $(NUM_BANKS) \
    --work $(CHECK_BUILD)/mutant-proofs

mutant-proofs:
	$(MUTANT_PROOFS)

mutant-proofs-selftest:
	$(MUTANT_PROOFS) --observable

# clock-gate rules in every testbench run, on the RTL and on the two gate mutants
GATE_RULES = $(CHECK_TIMEOUT) $(PYTHON) scripts/gate_rules.py --sim "$(GATE_RULES_SIM)" \
    --mutant-sim "$(GATE_RULES_MUTANT_SIM)" --models $(MACRO_MODELS) $(KIT_SEQ_MODEL) --design $(DESIGN) \
    --banks $(NUM_BANKS)

gate-rules:
	@test -n "$(KIT_SEQ_MODEL)" || { echo "gate rules: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@$(GATE_RULES) --work $(CHECK_BUILD)/gate-rules

# The self-test tells the gate rules of one bank more than the testbench has, and passes only
# when every run then fails on the probe count.
gate-rules-selftest:
	@test -n "$(KIT_SEQ_MODEL)" || { echo "gate rules self-test: FAIL, no cell models in $(KIT_MODEL_DIR)"; exit 1; }
	@$(GATE_RULES) --selftest --work $(CHECK_BUILD)/gate-rules-bad

# hand-off views read back: LEF pins against the DEF, each Liberty view against the block's own
# timing at its corner, the view netlist by the equivalence proof
VIEW_CHECK = $(CHECK_BUILD)/views
VIEW_TOLERANCE_PS = 1.0

check-views-pins:
	$(PYTHON) scripts/check_views.py pins --lef $(VIEWS)/$(CONFIG).lef --def $(FINAL_DEF)

check-views-pins-selftest:
	$(PYTHON) scripts/check_views.py pins --selftest --lef $(VIEWS)/$(CONFIG).lef --def $(FINAL_DEF)

# Words: Liberty view, figures file, log. The session's own errors go to the log.
define view_readback
	VIEW_LIB=$(1) VIEW_WRAPPER=$(VIEW_CHECK)/wrapper.v VIEW_ARCS=$(2) \
	    $(PNR) -log $(3) scripts/view_readback.tcl > /dev/null 2>&1
endef

check-views-liberty:
	@mkdir -p $(VIEW_CHECK)
	$(PYTHON) scripts/check_views.py wrapper --netlist $(VIEWS)/$(CONFIG).v --out $(VIEW_CHECK)/wrapper.v
	@failed=""; for corner in $(VIEW_CORNERS); do \
	    rm -f $(VIEW_CHECK)/view_$$corner.txt; \
	    if ! $(call view_readback,$(VIEWS)/$(CONFIG)_$$corner.lib,$(VIEW_CHECK)/view_$$corner.txt,$(VIEW_CHECK)/readback_$$corner.log); then \
	        tail -5 $(VIEW_CHECK)/readback_$$corner.log; echo "liberty $$corner: FAIL, the read-back session stopped"; \
	        failed="$$failed $$corner"; continue; fi; \
	    $(PYTHON) scripts/check_views.py arcs --block $(VIEW_WORK)/block_$$corner.txt \
	        --model $(VIEW_CHECK)/view_$$corner.txt --corner $$corner --tolerance $(VIEW_TOLERANCE_PS) || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "liberty views: FAIL at$$failed"; exit 1; fi; echo "liberty views: PASS ($(VIEW_CORNERS))"

# The self-test reads back a copy of the SS view with the tables of desc_valid lowered and those
# of verdict_valid raised by 2 ps, and passes only when both ports fail.
check-views-liberty-selftest:
	@mkdir -p $(VIEW_CHECK)
	$(PYTHON) scripts/check_views.py wrapper --netlist $(VIEWS)/$(CONFIG).v --out $(VIEW_CHECK)/wrapper.v
	$(PYTHON) scripts/check_views.py shift --lib $(VIEWS)/$(CONFIG)_ss.lib --out $(VIEW_CHECK)/shifted_ss.lib \
	    --shift desc_valid:-2 verdict_valid:2
	@$(call view_readback,$(VIEW_CHECK)/shifted_ss.lib,$(VIEW_CHECK)/shifted_ss.txt,$(VIEW_CHECK)/readback_shifted.log) || \
	    { tail -5 $(VIEW_CHECK)/readback_shifted.log; echo "liberty self-test: FAIL, the read-back session stopped"; exit 1; }
	@if $(PYTHON) scripts/check_views.py arcs --block $(VIEW_WORK)/block_ss.txt --model $(VIEW_CHECK)/shifted_ss.txt \
	    --corner ss --tolerance $(VIEW_TOLERANCE_PS) > $(VIEW_CHECK)/shifted_ss.out; then \
	    cat $(VIEW_CHECK)/shifted_ss.out; echo "liberty self-test: FAIL, the shifted view passed"; exit 1; fi
	@grep -E ' FAIL$$' $(VIEW_CHECK)/shifted_ss.out
	@grep -q '^desc_valid .* FAIL$$' $(VIEW_CHECK)/shifted_ss.out && grep -q '^verdict_valid .* FAIL$$' $(VIEW_CHECK)/shifted_ss.out || \
	    { echo "liberty self-test: FAIL, desc_valid or verdict_valid was not found"; exit 1; }
	@echo "liberty self-test: PASS (both shifted ports failed)"

# The Liberty session must stop when the clock port keeps a driver after the set_driving_cell
# lines are stripped, here a set_drive added to a copy of the functional constraints.
check-views-clock-selftest:
	@rm -rf $(VIEW_CHECK)/clock && mkdir -p $(VIEW_CHECK)/clock/views $(VIEW_CHECK)/clock/work
	@ln -s $(abspath $(VIEWS)/$(CONFIG)_ss.spef) $(VIEW_CHECK)/clock/views/$(CONFIG)_ss.spef
	@{ cat constraints/func.sdc; echo 'set_drive 0.1 [get_ports clk]'; } > $(VIEW_CHECK)/clock/func_driven.sdc
	@if BUILD_DIR=$(BUILD) VIEW_DIR=$(VIEW_CHECK)/clock/views VIEW_WORK=$(VIEW_CHECK)/clock/work VIEW_NAME=$(CONFIG) VIEW=ss \
	    VIEW_SDC=$(VIEW_CHECK)/clock/func_driven.sdc $(PNR) -log $(VIEW_CHECK)/clock/ss.log flow/views.tcl > /dev/null 2>&1; then \
	    echo "clock driver self-test: FAIL, the session wrote a view with a driven clock port"; exit 1; fi
	@grep -h 'the clock port still has a driver' $(VIEW_CHECK)/clock/ss.log || \
	    { tail -5 $(VIEW_CHECK)/clock/ss.log; echo "clock driver self-test: FAIL, the session stopped for another reason"; exit 1; }
	@echo "clock driver self-test: PASS (the driven clock port was found)"

check-views-netlist:
	$(EQUIV_RUN) --netlist $(VIEWS)/$(CONFIG).v --work equiv-views $(BUILD) $(RTL_FILES)

check-views-netlist-selftest:
	$(EQUIV_RUN) --selftest --job route --netlist $(VIEWS)/$(CONFIG).v --work equiv-views $(BUILD) $(RTL_FILES)

VIEW_CHECKS = check-views-pins check-views-liberty check-views-netlist
VIEW_SELFTESTS = check-views-pins-selftest check-views-liberty-selftest check-views-clock-selftest \
                 check-views-netlist-selftest

check-views:
	$(call run_all,$(VIEW_CHECKS))

check-views-selftest:
	$(call run_all,$(VIEW_SELFTESTS))

# readers of the report excerpts (make reports), on bad inputs
reports-selftest:
	$(PYTHON) scripts/signoff_reports.py selftest --cases tests/cases/reports_bad

# all checks and self-tests, each run even when another fails
CHECKS = scan-test reset-check design-figures latency-check mutant-proofs gate-rules
SELFTESTS = scan-test-selftest reset-check-selftest design-figures-selftest latency-check-selftest \
            mutant-proofs-selftest gate-rules-selftest reports-selftest

define run_all
	@failed=""; for target in $(1); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; echo "all passed: $(strip $(1))"
endef

checks:
	$(call run_all,$(CHECKS))

checks-selftest:
	$(call run_all,$(SELFTESTS))

# Sign-off starts from an empty build folder, as a clean checkout would, and runs the sign-off
# command and every project check on the final layout, the scan-inserted netlist included. The
# views are built first, because the sign-off command compares the committed ones with them.
SIGNOFF_CHECKS = scan-test scan-test-final reset-check design-figures-final latency-check mutant-proofs \
                 gate-rules check-views $(SELFTESTS) check-views-selftest

# The release run passes SIGNOFF_FLAGS=--release. The sign-off command records figures only in a
# run of its own (signoff run signoff/primula.toml --record), never with --release.
SIGNOFF_FLAGS ?=

signoff:
	rm -rf $(BUILD)
	$(MAKE) gds views
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed=" signoff"; \
	for target in $(SIGNOFF_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAILED:$$failed"; exit 1; fi; echo "make signoff: PASS"

# Murphi models, outside continuous integration
model:
	bash scripts/run_models.sh
