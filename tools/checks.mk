# Simulator command lines of the project's own checks

CHECK_THREADS ?= 4

# Four-state runs start every register at X. The latency run starts from zeros, as the
# testbench does in sign-off, so that it measures cycles and not the reset window.
CHECK_SIM = poppy sim --threads $(CHECK_THREADS)
GATE_SIM = $(CHECK_SIM) -nospecify
ZERO_START_SIM = $(CHECK_SIM) --x-initial 0

# The gate-rule runs start from zeros, as the latency run does, and cap the build's threads too.
# Their mutant runs leave out the RTL's own assertions, as the sign-off command's mutant runs do,
# so that only the gate rules can catch a mutant.
GATE_RULES_SIM = $(ZERO_START_SIM) --build-threads $(CHECK_THREADS)
GATE_RULES_MUTANT_SIM = $(GATE_RULES_SIM) --no-assert

# equivalence of the synthesized netlist alone, which needs no layout
.PHONY: equiv-synth equiv-synth-selftest equiv-selftest
equiv-synth: $(BUILD)/synth.v
	$(EQUIV_RUN) --job synth $(BUILD) $(RTL_FILES)

equiv-synth-selftest: $(BUILD)/synth.v
	$(EQUIV_RUN) --selftest --job synth $(BUILD) $(RTL_FILES)

# both jobs, each on a copy of its netlist with one gate changed, which must be found
equiv-selftest: $(BUILD)/final.def
	$(EQUIV_RUN) --selftest $(BUILD) $(RTL_FILES)
