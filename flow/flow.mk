# Synthesis, floorplan and placement

include tools/tools.mk

BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
NETLIST := $(SYNTH_DIR)/uddevalla.v
RTL := $(wildcard rtl/*.sv)
VIEWS := $(wildcard views/*.lef views/*.lib)
CONSTRAINTS := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place flow-checks picture check-floorplan check-views FORCE

# Redo a stage when the content of its inputs changes, not their dates
STAMPS := $(BUILD)/stamps
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(sort $(1)) | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL) $(VIEWS) $(CONSTRAINTS) tools/synth.tcl)

$(STAMPS)/floorplan.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(VIEWS) flow/libraries.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl)

$(STAMPS)/place.sha: $(FLOW_DIR)/3_grid.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_grid.odb $(VIEWS) flow/libraries.tcl flow/place.tcl flow/scan.tcl flow/channels.tcl $(CONSTRAINTS))

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/3_grid.odb
place: $(FLOW_DIR)/6_place.odb flow-checks
picture: runs/layout.png

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call SYNTH,$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	@tail -12 $(SYNTH_DIR)/synth.log

$(FLOW_DIR)/3_grid.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(FLOW_DIR)
	FLOW_NETLIST=$(NETLIST) FLOW_OUT=$(FLOW_DIR) $(PNR) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; false)
	@grep -E "^(floorplan|scan|pdn):" $(FLOW_DIR)/floorplan.log

$(FLOW_DIR)/6_place.odb: $(STAMPS)/place.sha
	FLOW_OUT=$(FLOW_DIR) FLOW_THREADS=$(THREADS) $(PNR) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || (tail -20 $(FLOW_DIR)/place.log; false)
	@grep -E "^(scan|place):" $(FLOW_DIR)/place.log
	@cat $(FLOW_DIR)/6_place_summary.rpt

# Stop on an unconstrained endpoint, an unmatched pattern, an illegal macro or a floating supply
flow-checks: $(FLOW_DIR)/6_place.odb flow/checks.tcl $(CONSTRAINTS)
	FLOW_OUT=$(FLOW_DIR) $(PNR) flow/checks.tcl > $(FLOW_DIR)/checks.log 2>&1; status=$$?; \
	  grep "^checks:" $(FLOW_DIR)/checks.log; exit $$status

# Draw the final layout where there is one, else the placed one
PICTURE_SOURCE = $(if $(wildcard $(FLOW_DIR)/final.def),$(FLOW_DIR)/final.def,$(FLOW_DIR)/6_place.def)
runs/layout.png: $(FLOW_DIR)/6_place.odb flow/picture.tcl
	PICTURE_DEF=$(PICTURE_SOURCE) PICTURE_FILE=$@ $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; false)

check-floorplan: $(FLOW_DIR)/6_place.odb
	FLOW_OUT=$(FLOW_DIR) $(PNR) tests/floorplan/check_floorplan.tcl

check-views:
	python3 tests/views/check_views.py views

include tools/equivalence.mk
