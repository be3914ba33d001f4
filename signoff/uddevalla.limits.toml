# Uddevalla-RAID chip: limits from the requirements
kind = "block"
kit = "ihp-sg13g2"

# About 32,000 cells as placed; the ceiling is twice the estimate
cells = 64000

# Corners of the kit, slow corner 1.08 V and 125 C
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Static drop of 2% at 1.25 times full-load power is 1.6% at full load
[limits]
ir_drop_pct = 1.6

# Grid on TopMetal1 and TopMetal2
# Every port of the chip is a bond pad on TopMetal2, so the signal layers
# (Metal1 to Metal5) are held by the project's own check of the routed layout.
[routing]
top_supply_layer = "TopMetal2"

# Seal ring and fill are included
[decks]
density = true

# Core clock 120 MHz in function and memory BIST
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 8.333

# UTMI clock 60 MHz
[[timing.clock]]
name = "clk_utmi"
modes = ["func", "bist"]
period_ns = 16.667

# SPI clock 20 MHz
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0

# Scan shift 20 MHz
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 50.0

# Uncertainty on every clock: hold, setup
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

# SPI inputs 20 ns
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

# SPI output 22 ns
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 22.0]
against = "pin"

# Mirrored 4 KB writes at the USB line rate
[[goal]]
figure = "bench_mirror_write_mbps"
min = 45.0

# Square die at 52% utilization, fixed at RTL freeze: 3,150.24 um a side
[[goal]]
figure = "die_area_um2"
max = 9924012.06
