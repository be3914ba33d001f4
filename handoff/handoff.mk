# Hand-off views of the final layout

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/uddevalla
HANDOFF_LAYOUT := $(FLOW_DIR)/final.def
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_LAYOUT_NAME = $(notdir $(realpath $(BUILD)))
HANDOFF_STAMP = layout $(HANDOFF_LAYOUT_NAME), written at commit $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD || echo ' with changes')
HANDOFF_ENV = HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HANDOFF_STAMP="$(HANDOFF_STAMP)"

.PHONY: handoff handoff-views handoff-readback pad-list

# Write every view, then read each one back
handoff: handoff-views
	@$(MAKE) --no-print-directory handoff-readback

# Take the sign-off command's extraction and power-connected netlist where
# its run judged this layout, else write them here
handoff-views: $(FLOW_DIR)/uddevalla.gds
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/check
	@echo "handoff: views of $(HANDOFF_STAMP) into $(HANDOFF_DIR)"
	@cp $(FLOW_DIR)/uddevalla.gds $(HANDOFF_DIR)/uddevalla.gds
	@if $(PYTHON) handoff/signoff_run.py $(HANDOFF_SIGNOFF) $(HANDOFF_LAYOUT); then \
	  for pair in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SIGNOFF)/parasitics/$${pair#*:}.spef $(HANDOFF_DIR)/uddevalla_$${pair#*:}.spef || exit 1; \
	  done; \
	  cp $(HANDOFF_SIGNOFF)/layout/final.pg.v $(HANDOFF_DIR)/uddevalla_pg.v || exit 1; \
	  echo "parasitics: sign-off extraction of $(HANDOFF_SIGNOFF)" > $(HANDOFF_DIR)/check/sources.txt; \
	  echo "power-connected netlist: sign-off export of $(HANDOFF_SIGNOFF)" >> $(HANDOFF_DIR)/check/sources.txt; \
	  from=$(HANDOFF_SIGNOFF); \
	else \
	  echo "parasitics: the router's extraction with the kit's rules, nominal at every corner" > $(HANDOFF_DIR)/check/sources.txt; \
	  echo "power-connected netlist: written from the layout as the sign-off export writes it" >> $(HANDOFF_DIR)/check/sources.txt; \
	  from=; \
	fi; \
	$(HANDOFF_ENV) HANDOFF_SPEF_FROM=$$from HANDOFF_PG_NETLIST=$$from $(PNR) handoff/views.tcl \
	  > $(HANDOFF_DIR)/check/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/check/views.log; exit 1; }; \
	grep -E "^(views|sdc):" $(HANDOFF_DIR)/check/views.log
	@for pair in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$${pair%:*} $(PNR) handoff/model.tcl > $(HANDOFF_DIR)/check/model_$${pair#*:}.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/check/model_$${pair#*:}.log; exit 1; }; \
	  grep -E "^model: wrote" $(HANDOFF_DIR)/check/model_$${pair#*:}.log; \
	done
	@cat $(HANDOFF_DIR)/check/sources.txt

# Read each view back with the tool that takes it
# Every read-back runs, and the target fails when one of them fails or
# ends without its verdict.
handoff-readback:
	@status=0; \
	$(PYTHON) handoff/check_gds.py $(HANDOFF_DIR)/uddevalla.gds $(FLOW_DIR)/uddevalla.gds $(HANDOFF_LAYOUT) \
	  > $(HANDOFF_DIR)/check/gds.log 2>&1 && grep -q "^gds: PASS" $(HANDOFF_DIR)/check/gds.log || status=1; \
	grep "^gds:" $(HANDOFF_DIR)/check/gds.log; \
	$(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_DIR)/uddevalla.lef $(PNR) handoff/readback_lef.tcl \
	  > $(HANDOFF_DIR)/check/lef.log 2>&1 && grep -q "^lef: PASS" $(HANDOFF_DIR)/check/lef.log || status=1; \
	grep "^lef:" $(HANDOFF_DIR)/check/lef.log; \
	for kind in physical:uddevalla_physical logical:uddevalla pg:uddevalla_pg; do \
	  $(HANDOFF_ENV) HANDOFF_KIND=$${kind%:*} HANDOFF_NETLIST=$(HANDOFF_DIR)/$${kind#*:}.v $(PNR) handoff/readback_netlist.tcl \
	    > $(HANDOFF_DIR)/check/netlist_$${kind%:*}.log 2>&1 && grep -q "^netlist: PASS" $(HANDOFF_DIR)/check/netlist_$${kind%:*}.log || status=1; \
	  grep "^netlist:" $(HANDOFF_DIR)/check/netlist_$${kind%:*}.log; \
	done; \
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; name=$${pair#*:}; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_DIR)/uddevalla_$$name.spef $(PNR) handoff/readback_sdc.tcl \
	    > $(HANDOFF_DIR)/check/sdc_$$name.log 2>&1 && grep -q "^spef: PASS" $(HANDOFF_DIR)/check/sdc_$$name.log \
	    && grep -q "^sdc: PASS" $(HANDOFF_DIR)/check/sdc_$$name.log || status=1; \
	  grep -E "^(spef|sdc):" $(HANDOFF_DIR)/check/sdc_$$name.log; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MODEL=$(HANDOFF_DIR)/uddevalla_$$name.lib $(PNR) handoff/readback_model.tcl \
	    > $(HANDOFF_DIR)/check/readback_$$name.log 2>&1 && grep -q "^model: PASS" $(HANDOFF_DIR)/check/readback_$$name.log || status=1; \
	  grep -E "^model:" $(HANDOFF_DIR)/check/readback_$$name.log; \
	done; \
	if [ $$status -eq 0 ]; then echo "handoff: every view read back"; else echo "handoff: FAIL a read-back failed"; fi; \
	exit $$status

# Write the pad list of the integration notes from the final DEF
pad-list: $(HANDOFF_LAYOUT)
	$(PYTHON) handoff/pad_list.py $(HANDOFF_LAYOUT) doc/pads.rst "the final DEF of layout $(HANDOFF_LAYOUT_NAME)"
