# Tools of the Primula-MSU flow and their options

THREADS ?= 8

# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH = SYNTH_THREADS=$(THREADS) gatesyn tools/synth.tcl

# place and route
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR = CLOCK_REPAIR_HOOK=tools/clock_repair.tcl laypnr -exit -no_splash -threads $(THREADS)

# simulation
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM = poppy

# equivalence
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV = eqcheck

TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION) $(SIM_VERSION) $(EQUIV_VERSION)
EQUIV_RUN = NUM_BANKS=$(NUM_BANKS) THREADS=$(THREADS) sh tools/equiv.sh
