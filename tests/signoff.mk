# Project checks of the final layout

include tools/checks.mk

FLOW_DIR ?= build/flow
CHECK_DIR ?= build/checks
CHECK_NETLIST ?= $(FLOW_DIR)/final.v
CHECK_LAYOUT ?= $(FLOW_DIR)/final.def

# Sign-off's extractions, read only when they are newer than the layout
CHECK_PARASITICS ?= build/signoff/uddevalla/parasitics
CHECK_SLOW_SPEF ?= $(CHECK_PARASITICS)/slow_1p08V_125C.spef
CHECK_TYPICAL_SPEF ?= $(CHECK_PARASITICS)/typ_1p20V_25C.spef
newer_spef = $$([ -f $(1) ] && [ $(1) -nt $(CHECK_LAYOUT) ] && echo $(1))

# Kit models as the bench has them, and the PHY models
CHECK_MODELS := $(CHECK_DIR)/models.f
CHECK_PHY_MODELS := tb/phy/phy_link_pkg.sv tb/bench_pkg.sv tb/phy/usb_phy.sv tb/phy/sata_phy.sv
write_models = mkdir -p $(CHECK_DIR) && printf '%s\n' $(BENCH_KIT_FILES) > $(CHECK_MODELS)

# Bench runs of the power check, and the length of each activity slice
POWER_RUNS := workload idle jbod_read
POWER_SLICE_US ?= 250

# Memory BIST runs: clean, then one stuck bit in a macro of each type
BIST_RUNS := clean bank5 tag_context usb_out_buffer
BIST_FAULT_clean :=
BIST_FAULT_bank5 := +stuck=bank5 +stuck_word=300 +stuck_bit=41 +stuck_value=0
BIST_FAULT_tag_context := +stuck=tag_context +stuck_word=37 +stuck_bit=63 +stuck_value=1
BIST_FAULT_usb_out_buffer := +stuck=usb_out_buffer +stuck_word=200 +stuck_bit=7 +stuck_value=0
BIST_TIMEOUT_US ?= 1000
BIST_FILES := tb/phy/phy_link_pkg.sv tb/bench_pkg.sv tb/phy/usb_phy.sv tb/phy/sata_phy.sv tb/mcu_model.sv

.PHONY: checks check-scan check-reset check-clock check-power check-utilization check-bist check-routed-floorplan

# Run every check
# With make -k every check runs, and the target still fails when one of them does.
checks: check-scan check-reset check-clock check-power check-utilization check-bist check-routed-floorplan
	@echo "checks: all passed"

# Scan shift through every chain
check-scan:
	@mkdir -p $(CHECK_DIR)/scan && $(write_models)
	@test -f $(CHECK_NETLIST) || { echo "scan: FAIL $(CHECK_NETLIST) is missing"; exit 1; }
	@echo "scan: shifting the chains of $(CHECK_NETLIST)"
	@flops=$$(grep -c '^ *sg13g2_sdf' $(CHECK_NETLIST)); \
	$(call GATE_SIM,scan_shift_tb,$(CHECK_MODELS),$(CHECK_PHY_MODELS) $(CHECK_NETLIST) tests/scan/scan_shift_tb.sv \
	  +scan_flops=$$flops) > $(CHECK_DIR)/scan/scan.log 2>&1; \
	status=$$?; grep -E '^(SCAN|ERROR)' $(CHECK_DIR)/scan/scan.log | head -40; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(CHECK_DIR)/scan/scan.log

# Control outputs after reset, from X
check-reset:
	@mkdir -p $(CHECK_DIR)/reset && $(write_models)
	@test -f $(CHECK_NETLIST) || { echo "reset: FAIL $(CHECK_NETLIST) is missing"; exit 1; }
	@echo "reset: resetting $(CHECK_NETLIST) from X"
	@$(call GATE_SIM,reset_tb,$(CHECK_MODELS),$(CHECK_PHY_MODELS) $(CHECK_NETLIST) tests/reset/reset_tb.sv) \
	  > $(CHECK_DIR)/reset/reset.log 2>&1; \
	status=$$?; grep -E '^(RESET|ERROR)|start:|locked:' $(CHECK_DIR)/reset/reset.log | head -40; \
	[ $$status -eq 0 ] && grep -q '^RESET PASS' $(CHECK_DIR)/reset/reset.log

# Memory BIST through the register port, one run per line of BIST_RUNS
# Every run goes on after a failing one, and the target fails if any did.
bist_run = echo "bist: run $(1) on $(CHECK_NETLIST)"; start=$$(date +%s); \
	$(call GATE_SIM,bist_netlist_tb,$(CHECK_MODELS),$(BIST_FILES) $(CHECK_NETLIST) tests/bist/bist_netlist_tb.sv \
	  +timeout_us=$(BIST_TIMEOUT_US) $(BIST_FAULT_$(1))) > $(CHECK_DIR)/bist/$(1).log 2>&1; \
	code=$$?; grep -E '^(BIST|ERROR)' $(CHECK_DIR)/bist/$(1).log | head -40; \
	grep -q '^BIST' $(CHECK_DIR)/bist/$(1).log || tail -n 5 $(CHECK_DIR)/bist/$(1).log; \
	if [ $$code -eq 0 ] && grep -q '^BIST PASS' $(CHECK_DIR)/bist/$(1).log; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	echo "bist: run $(1) $$verdict in $$(( $$(date +%s) - start )) s";

check-bist:
	@mkdir -p $(CHECK_DIR)/bist && $(write_models)
	@test -f $(CHECK_NETLIST) || { echo "bist: FAIL $(CHECK_NETLIST) is missing"; exit 1; }
	@test -n "$(strip $(BIST_RUNS))" || { echo "bist: FAIL no runs listed"; exit 1; }
	@$(foreach run,$(filter-out clean,$(BIST_RUNS)),test -n "$(BIST_FAULT_$(run))" \
	  || { echo "bist: FAIL run $(run) has no stuck bit"; exit 1; };) true
	@failed=0; $(foreach run,$(BIST_RUNS),$(call bist_run,$(run))) \
	if [ $$failed -eq 0 ]; then echo "BIST PASS $(words $(BIST_RUNS)) runs"; else echo "BIST FAIL"; exit 1; fi

# Core clock insertion delay at the slow corner
check-clock:
	@mkdir -p $(CHECK_DIR)/clock
	@CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPEF=$(call newer_spef,$(CHECK_SLOW_SPEF)) \
	  $(CHECK_PNR) tests/clock/insertion_delay.tcl > $(CHECK_DIR)/clock/clock.log 2>&1; \
	status=$$?; grep -E '^(CLOCK|clock:)' $(CHECK_DIR)/clock/clock.log; \
	[ $$status -eq 0 ] && grep -q '^CLOCK PASS' $(CHECK_DIR)/clock/clock.log

# Standard cells, SRAMs and PHYs over the core
check-utilization:
	@mkdir -p $(CHECK_DIR)/utilization
	@CHECK_LAYOUT=$(CHECK_LAYOUT) $(CHECK_PNR) tests/utilization/utilization.tcl > $(CHECK_DIR)/utilization/utilization.log 2>&1; \
	status=$$?; grep -E '^(UTILIZATION|utilization:)' $(CHECK_DIR)/utilization/utilization.log; \
	[ $$status -eq 0 ] && grep -q '^UTILIZATION PASS' $(CHECK_DIR)/utilization/utilization.log

# Power of the three workloads at the typical corner
check-power: $(foreach run,$(POWER_RUNS),$(CHECK_DIR)/power/$(run).vcd)
	@CHECK_LAYOUT=$(CHECK_LAYOUT) CHECK_SPEF=$(call newer_spef,$(CHECK_TYPICAL_SPEF)) CHECK_DIR=$(CHECK_DIR)/power \
	  $(CHECK_PNR) tests/power/power.tcl > $(CHECK_DIR)/power/power.log 2>&1; \
	status=$$?; grep -E '^(POWER|power:)' $(CHECK_DIR)/power/power.log; \
	[ $$status -eq 0 ] && grep -q '^POWER PASS' $(CHECK_DIR)/power/power.log

# Floorplan, scan and signal layers of the routed layout
check-routed-floorplan:
	@mkdir -p $(CHECK_DIR)/floorplan
	@CHECK_DB=$(CHECK_LAYOUT) CHECK_ROUTED=1 $(CHECK_PNR) tests/floorplan/check_floorplan.tcl > $(CHECK_DIR)/floorplan/floorplan.log 2>&1; \
	status=$$?; grep -E '^(FLOORPLAN|FAIL|checking|signal wiring|ports|chains)' $(CHECK_DIR)/floorplan/floorplan.log; \
	[ $$status -eq 0 ] && grep -q '^FLOORPLAN PASS' $(CHECK_DIR)/floorplan/floorplan.log

# Run the bench on the netlist, then again to dump a slice from the middle of its workload
# The first run gives the workload's window and the verdict. The second one
# follows it exactly up to the slice, since the bench and the simulation are
# deterministic, and ends there. Where the run also gives a rebuild, the slice
# is centred in the part of the window that the rebuild covers.
$(CHECK_DIR)/power/%.vcd: $(CHECK_NETLIST) tests/power/activity_window.sv
	@mkdir -p $(CHECK_DIR)/power && $(write_models)
	@echo "power: bench run $* on $(CHECK_NETLIST)"
	@$(call GATE_SIM,uddevalla_tb,$(CHECK_MODELS) tb/bench_files.f,$(CHECK_NETLIST) +test=$*) \
	  > $(CHECK_DIR)/power/$*.log 2>&1; \
	grep -E '^(FIGURE|BENCH)' $(CHECK_DIR)/power/$*.log
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "$*_start_ns" {print $$3}' $(CHECK_DIR)/power/$*.log); \
	end=$$(awk '$$1 == "FIGURE" && $$2 == "$*_end_ns" {print $$3}' $(CHECK_DIR)/power/$*.log); \
	if [ -z "$$start" ] || [ -z "$$end" ]; then echo "power: FAIL run $* gave no workload window"; exit 1; fi; \
	low=$$start; high=$$end; \
	rebuild=$$(awk '$$1 == "FIGURE" && $$2 == "rebuild_start_ns" {first = $$3} $$1 == "FIGURE" && $$2 == "rebuild_end_ns" {last = $$3} \
	  END {if (first != "" && last != "") printf "%d %d", first, last}' $(CHECK_DIR)/power/$*.log); \
	if [ -n "$$rebuild" ]; then \
	  set -- $$rebuild; \
	  if [ $$1 -lt $$high ] && [ $$2 -gt $$low ]; then \
	    if [ $$1 -gt $$low ]; then low=$$1; fi; \
	    if [ $$2 -lt $$high ]; then high=$$2; fi; \
	  fi; \
	fi; \
	slice=$$(( $(POWER_SLICE_US) * 1000 )); \
	if [ $$(( high - low )) -lt $$slice ]; then slice=$$(( high - low )); fi; \
	from=$$(( (low + high - slice) / 2 )); \
	echo "$$from $$(( from + slice ))" > $(CHECK_DIR)/power/$*.window; \
	echo "power: dumping run $* from $$from ns to $$(( from + slice )) ns"; \
	$(call GATE_SIM,uddevalla_tb activity_window,$(CHECK_MODELS) tb/bench_files.f,$(CHECK_NETLIST) \
	  tests/power/activity_window.sv +test=$* +activity_from_ns=$$from +activity_to_ns=$$(( from + slice )) \
	  +activity_file=$@) > $(CHECK_DIR)/power/$*.dump.log 2>&1; \
	grep -q "FIGURE $*_start_ns $$start" $(CHECK_DIR)/power/$*.dump.log \
	  || { echo "power: FAIL the dumping run of $* left the first run's path"; rm -f $@; exit 1; }; \
	grep -q "activity: dump ends" $(CHECK_DIR)/power/$*.dump.log \
	  || { echo "power: FAIL the dumping run of $* ended early"; rm -f $@; exit 1; }
