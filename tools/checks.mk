# Simulator command lines of the project's own checks

CHECK_THREADS ?= 4

# Four-state runs start every register at X. The latency run starts from zeros, as the
# testbench does in sign-off, so that it measures cycles and not the reset window.
CHECK_SIM = poppy sim --threads $(CHECK_THREADS)
GATE_SIM = $(CHECK_SIM) -nospecify
ZERO_START_SIM = $(CHECK_SIM) --x-initial 0

# equivalence of the synthesized netlist alone, which needs no layout
.PHONY: equiv-synth equiv-synth-selftest equiv-selftest
equiv-synth: $(BUILD)/synth.v
	$(EQUIV_RUN) --job synth $(BUILD) $(RTL_FILES)

equiv-synth-selftest: $(BUILD)/synth.v
	$(EQUIV_RUN) --selftest --job synth $(BUILD) $(RTL_FILES)

# both jobs, each on a copy of its netlist with one gate changed, which must be found
equiv-selftest: $(BUILD)/final.def
	$(EQUIV_RUN) --selftest $(BUILD) $(RTL_FILES)
