# Tool commands of the project's own checks

include tools/tools.mk

CHECK_THREADS ?= 2

# Gate-level run of a netlist from X, with the kit's cell models untimed
# $(1) top modules, $(2) file lists, $(3) sources and plusargs
GATE_SIM = $(SIM_TOOL) sim $(foreach top,$(1),--top $(top)) --timescale 1ns/1ps -nospecify \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) $(foreach list,$(2),-f $(list)) $(3)

# Layout session that runs one check script
CHECK_PNR = $(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -exit
