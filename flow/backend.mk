# Clock tree, routing, ECO and GDS

PYTHON ?= $(or $(PYTHON_EXE),python3)
BACKEND_TCL := flow/backend.tcl flow/channels.tcl $(CONSTRAINTS)

.PHONY: cts global-route route eco gds

cts: $(FLOW_DIR)/7_cts.odb
global-route: $(FLOW_DIR)/8_global.odb
route: $(FLOW_DIR)/8_route.odb
eco: $(FLOW_DIR)/9_eco_nets.odb
gds: $(FLOW_DIR)/uddevalla.gds

$(FLOW_DIR)/7_cts.odb: $(FLOW_DIR)/6_place.odb flow/cts.tcl $(BACKEND_TCL)
	FLOW_OUT=$(FLOW_DIR) $(PNR) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/cts.log; false)
	@grep -E "^(cts|7_cts):" $(FLOW_DIR)/cts.log

$(FLOW_DIR)/8_global.odb: $(FLOW_DIR)/7_cts.odb flow/global_route.tcl $(BACKEND_TCL)
	FLOW_OUT=$(FLOW_DIR) $(PNR) flow/global_route.tcl > $(FLOW_DIR)/global_route.log 2>&1 || (tail -20 $(FLOW_DIR)/global_route.log; false)
	@grep -E "^8_global:" $(FLOW_DIR)/global_route.log

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/8_global.odb flow/route.tcl $(BACKEND_TCL)
	FLOW_OUT=$(FLOW_DIR) $(PNR) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (tail -20 $(FLOW_DIR)/route.log; false)
	@grep -E "^8_route:" $(FLOW_DIR)/route.log

$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/8_route.odb flow/eco.tcl $(BACKEND_TCL)
	FLOW_OUT=$(FLOW_DIR) $(PNR) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || (tail -20 $(FLOW_DIR)/eco.log; false)
	@grep -E "^(eco|9_eco[a-z_0-9]*):" $(FLOW_DIR)/eco.log

# Route again the single nets that the ECO left on a detour
$(FLOW_DIR)/9_eco_nets.odb: $(FLOW_DIR)/9_eco.odb flow/eco_nets.tcl $(BACKEND_TCL)
	FLOW_OUT=$(FLOW_DIR) $(PNR) flow/eco_nets.tcl > $(FLOW_DIR)/eco_nets.log 2>&1 || (tail -20 $(FLOW_DIR)/eco_nets.log; false)
	@grep -E "^(eco_nets|9_eco_nets):" $(FLOW_DIR)/eco_nets.log

# The ECO's output is the final layout that sign-off reads
$(FLOW_DIR)/final.def: $(FLOW_DIR)/9_eco_nets.odb
	cp $(FLOW_DIR)/9_eco_nets.def $@
	cp $(FLOW_DIR)/9_eco_nets.v $(FLOW_DIR)/final.v

$(FLOW_DIR)/uddevalla.gds: $(FLOW_DIR)/final.def flow/finish.py flow/fill.py
	$(PYTHON) flow/finish.py $(FLOW_DIR)/final.def $@ > $(FLOW_DIR)/finish.log 2>&1 || (tail -20 $(FLOW_DIR)/finish.log; false)
	@grep "^finish:" $(FLOW_DIR)/finish.log
