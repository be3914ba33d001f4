# Uddevalla-RAID build

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build

# Layouts repeat exactly only at the thread count that made them
THREADS ?= 4
export PDK_ROOT ?= /opt/pdk

.PHONY: all help ci signoff clean

all: place

help:
	@echo "make unit             run the unit testbenches"
	@echo "make bench            run every bench run on the RTL"
	@echo "make model            run the Murphi models of the mirror protocol"
	@echo "make synth            synthesize the chip with scan flops and clock gates"
	@echo "make place            floorplan, power grid, scan and placement"
	@echo "make cts route eco gds  clock tree, routing, repair on the routed layout, GDS"
	@echo "make check-views      hold the PHY views to the interface budgets"
	@echo "make check-floorplan  hold the placed chip to the floorplan and scan targets"
	@echo "make equivalence      prove the placed netlist equal to the RTL"
	@echo "make -k checks        scan shift, reset, memory BIST, clock, power, utilization, floorplan and signal layer checks of the final layout"
	@echo "make handoff          write the hand-off views of the final layout and read each one back"
	@echo "make pad-list         write the pad list of the integration notes from the final DEF"
	@echo "make ci               the checks that run on every landing"
	@echo "make signoff          rebuild every level to GDS and run the sign-off command"

-include tools/tools.mk
-include flow/flow.mk
-include flow/backend.mk
-include handoff/handoff.mk
-include tb/bench.mk
-include model/murphi/model.mk
-include tests/unit/unit.mk
-include tests/signoff.mk

ci:
	bash .ci/run

# Rebuild to GDS, judge the result, then run the project's own checks
# The checks read the sign-off command's extracted parasitics, so they come
# second, and every one of them runs even when the sign-off fails.
signoff: gds
	status=0; signoff run signoff/uddevalla.toml || status=$$?; \
	$(MAKE) -k checks || status=1; exit $$status

clean:
	rm -rf $(BUILD)/*
