# Tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
THREADS ?= 4

# Synthesis: the script reads SYNTH_OUT and SYNTH_THREADS
SYNTH = SYNTH_OUT=$(1) SYNTH_THREADS=$(THREADS) $(SYNTH_TOOL) tools/synth.tcl

# Layout: one script a stage, in a fresh session
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Pictures need the open layout viewer, which reads DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

SIM = $(SIM_TOOL) sim
EQUIV = $(EQUIV_TOOL)

# Synthesis with the core's units kept, counted by unit beside the flat synthesis
# Guard the rule, since several make files include this one.
ifndef UNITS_DIR
UNITS_DIR := $(BUILD)/synth_units
.PHONY: synth-units
synth-units: $(BUILD)/synth/uddevalla.v
	@mkdir -p $(UNITS_DIR)
	SYNTH_OUT=$(UNITS_DIR) SYNTH_THREADS=$(THREADS) SYNTH_FLAT_LOG=$(BUILD)/synth/synth.log $(SYNTH_TOOL) tools/synth_units.tcl > $(UNITS_DIR)/synth.log 2>&1 || (tail -20 $(UNITS_DIR)/synth.log; false)
	@cat $(UNITS_DIR)/units.rpt
endif
