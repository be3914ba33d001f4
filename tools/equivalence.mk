# Equivalence of the placed netlist with the RTL
# The check runs in the real build folder with its inputs one folder below,
# because eqcheck refuses paths through links and inputs beside the job.
EQUIV_DIR = $(shell realpath -m $(BUILD))/equivalence
EQUIV_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS = $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach memory,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
    $(EQUIV_KIT)/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
EQUIV_SOURCES = $(filter-out %/usb_phy.sv %/sata_phy.sv,$(if $(SYNTH_SOURCES),$(SYNTH_SOURCES),$(wildcard $(CURDIR)/rtl/*.sv)))

.PHONY: equivalence
equivalence: $(FLOW_DIR)/6_place.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	python3 tools/equivalence_inputs.py --netlist $(FLOW_DIR)/6_place.v --pad-lib $(SYNTH_DIR)/sg13g2_io_slow.lib \
	  --rtl rtl --out $(EQUIV_DIR)/in --job $(EQUIV_DIR)/job.yaml --libs $(EQUIV_LIBS) \
	  --clocks ref_clk spi_sck test_clk --threads $(THREADS)
	SYNTH_BOXES=$(EQUIV_DIR)/in $(call SYNTH,$(EQUIV_DIR)/synth) > $(EQUIV_DIR)/synth.log 2>&1 \
	  || (grep -E "ERROR" $(EQUIV_DIR)/synth.log; false)
	cp -r $(EQUIV_DIR)/synth/hints $(EQUIV_DIR)/in/hints
	echo "hints: ['in/hints']" >> $(EQUIV_DIR)/job.yaml
	sed -n 's/^# the job needs //p' $(EQUIV_DIR)/in/hints/hints.lec >> $(EQUIV_DIR)/job.yaml
	@echo "equivalence: hints from synthesis with the one-way boxes, $$(grep -c . $(EQUIV_DIR)/in/hints/hints.lec) lines"
	$(SYNTH_TOOL) ref --top uddevalla $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_DIR)/in/pads.lib) \
	  --blackbox usb_phy --blackbox sata_phy --blackbox sg13g2_IOPadAnalog --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	  $(EQUIV_SOURCES) $(addprefix $(EQUIV_DIR)/in/,usb_phy.sv sata_phy.sv analog_pad.v) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || (grep -E "ERROR" $(EQUIV_DIR)/ref.log; false)
	@echo "equivalence: reference written, $$(grep -c . $(EQUIV_DIR)/in/ref.findings) findings"
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "Verdict|diagnosis: (points|suspect)" run.log | head -8; exit $$status
