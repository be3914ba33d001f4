# Equivalence of the placed netlist with the RTL
# The check runs in the real build folder with its inputs one folder below,
# because eqcheck refuses paths through links and inputs beside the job.
EQUIV_DIR = $(shell realpath -m $(BUILD))/equivalence
EQUIV_NETLIST ?= $(FLOW_DIR)/6_place.v
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
    $(EQUIV_KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
EQUIV_SOURCES = $(filter-out %/usb_phy.sv %/sata_phy.sv,$(if $(SYNTH_SOURCES),$(SYNTH_SOURCES),$(wildcard $(CURDIR)/rtl/*.sv)))
EQUIV_BOXES = $(addprefix $(EQUIV_DIR)/in/,usb_phy.sv sata_phy.sv analog_pad.v)
EQUIV_CLOCKS = utmi_pll_clk utmi_clk spi_sck test_clk

# Arrays whose reads past the last row are folded onto rows that exist
# The pass-through window has 24 rows behind a 5-bit index, which wraps
# after row 23 and is cleared by reset and by each accepted start. The RTL
# leaves a read of rows 24 to 31 open, and the job reads rows 16 to 23 there.
EQUIV_FOLD_PAST_END = u_passthrough.window

# Run a job and keep its verdict lines; only exit 0 passes
EQUIV_RUN = cd $(EQUIV_DIR) && start=$$(date +%s); $(EQUIV_TOOL) --config $(1).yaml > $(1).run 2>&1; status=$$?; \
  grep -E "Verdict|diagnosis: (points|suspect|registers|not decided)" $(1).run | cut -c1-400 | head -8; \
  echo "equivalence: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: equivalence equivalence-top

# Prove the pad and PHY wiring of the top, with the core as a box
equivalence-top: $(FLOW_DIR)/6_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	python3 tools/equivalence_inputs.py --pad-lib $(SYNTH_DIR)/sg13g2_io_slow.lib --rtl rtl --out $(EQUIV_DIR) \
	  --libs $(EQUIV_LIBS) --clocks $(EQUIV_CLOCKS) --threads $(THREADS)
	$(SYNTH_TOOL) ref --top uddevalla $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_DIR)/in/pads.lib) \
	  --blackbox uddevalla_core --blackbox usb_phy --blackbox sata_phy --blackbox sg13g2_IOPadAnalog \
	  --findings $(EQUIV_DIR)/in/top_ref.findings -o $(EQUIV_DIR)/in/top_ref.v $(EQUIV_SOURCES) $(EQUIV_BOXES) \
	  > $(EQUIV_DIR)/top_ref.log 2>&1 || (grep -E "ERROR" $(EQUIV_DIR)/top_ref.log; false)
	python3 tools/equivalence_cut.py --netlist $(EQUIV_NETLIST) --reference $(EQUIV_DIR)/in/top_ref.v \
	  --boxes $(EQUIV_DIR)/in/top_ref.v.boxes --remove-port scan_out \
	  --core-out $(EQUIV_DIR)/in/core_net.v --top-out $(EQUIV_DIR)/in/top_net.v
	$(call EQUIV_RUN,top)

# Then the core, register by register
# Registers pair by name because synthesis keeps the names of the RTL.
equivalence: equivalence-top
	$(SYNTH_TOOL) ref --top uddevalla_core $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/core_ref.findings -o $(EQUIV_DIR)/in/core_ref.v $(EQUIV_SOURCES) \
	  > $(EQUIV_DIR)/core_ref.log 2>&1 || (grep -E "ERROR" $(EQUIV_DIR)/core_ref.log; false)
	python3 tools/equivalence_pair.py --reference $(EQUIV_DIR)/in/core_ref.v --netlist $(EQUIV_DIR)/in/core_net.v \
	  --libs $(EQUIV_LIBS) --fold-past-end $(EQUIV_FOLD_PAST_END)
	$(call EQUIV_RUN,core)
