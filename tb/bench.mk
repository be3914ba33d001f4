# Chip testbench in Verilator

BENCH_DIR ?= build/bench
BENCH_RUNS ?= workload idle jbod_read reset_core reset_utmi reset_spi bist hazard queues drive_fail jbod spi
BENCH_PERIOD_NS ?= 40
BENCH_JOBS ?= 4

# Kit models, read in place
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_KIT_FILES = \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# Design sources: packages first, PHY stubs left to the bench's models
BENCH_RTL_FILES ?= $(wildcard rtl/*_pkg.sv) \
	$(filter-out $(wildcard rtl/*_pkg.sv) rtl/usb_phy.sv rtl/sata_phy.sv, $(wildcard rtl/*.sv))

# Clock-enable probe, which reaches into the chip: only for RTL with root gate enables, never for netlists
BENCH_PROBE_FILES ?= $(if $(shell grep -l gate_enable rtl/clock_reset.sv 2>/dev/null),tb/uddevalla_tb_gating.sv tb/uddevalla_tb_lane_clock.sv)

BENCH_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	--top-module uddevalla_tb -j $(BENCH_JOBS) -Mdir $(BENCH_DIR)/obj

BENCH_BINARY = $(BENCH_DIR)/obj/Vuddevalla_tb

.PHONY: bench bench-build bench-one

$(BENCH_BINARY): $(BENCH_RTL_FILES) $(shell sed -n 's/^tb/tb/p' tb/bench_files.f) $(wildcard tb/*.svh) $(BENCH_PROBE_FILES)
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) $(BENCH_KIT_FILES) $(BENCH_RTL_FILES) -f tb/bench_files.f $(BENCH_PROBE_FILES) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_BINARY)

# Run every run and stop on the first that fails
bench: $(BENCH_BINARY)
	@for run in $(BENCH_RUNS); do \
		echo "bench: $$run"; \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
		last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
		grep -E '^(FIGURE|ERROR)' $(BENCH_DIR)/$$run.log | head -20; \
		echo "bench: $$run $$last in $$(echo "$$(date +%s.%N) - $$start" | bc) s"; \
		[ "$$last" = "BENCH PASS" ] || exit 1; \
	done

bench-one: $(BENCH_BINARY)
	$(BENCH_BINARY) +test=$(TEST) +period_ns=$(BENCH_PERIOD_NS) | tee $(BENCH_DIR)/$(TEST).log
