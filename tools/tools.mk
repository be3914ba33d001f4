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
