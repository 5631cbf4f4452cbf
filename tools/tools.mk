SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)

# place and route
PNR = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# stage checks end at anything dropped or guessed, such as a constraint that matches nothing
PNR_CHECK = $(PNR_TOOL) -exit -no_init -no_splash --no-guess -threads $(THREADS)
PNR_VERSION = $(shell $(PNR_TOOL) --version)

# simulation in verilator
SIM_BUILD = $(SIM_TOOL) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
SIM_VERSION = $(shell $(SIM_TOOL) --version)

# equivalence check of a layout netlist against the rtl
EQUIV = tools/eqcheck.sh
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version)

TOOL_COMMANDS := $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL)

# the equivalence target under the checker's name
.PHONY: eqcheck
eqcheck: equivalence

# own checks: four-state simulation, the layout reader and cell models from liberty
SIM_RUN = $(SIM_TOOL) sim
LAYOUT_READER = openroad -exit -no_init -no_splash -threads $(OWN_THREADS)
LIBERTY_READER = yosys

# equivalence of the rtl with the frozen rtl, register by register
RTL_EQUIV = tools/eqcheck_rtl.sh
