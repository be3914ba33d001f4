# Functional mode

# Hold the test controls off
# test_mode selects the functional clock at every test-clock mux, and scan_en
# keeps the scan multiplexers and clock gate test enables inactive.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Keep port A of both packet buffers on the UTMI clock
# The BIST clock mux moves it to clk_core only in memory BIST.
set_case_analysis 0 [get_pins {*u_port_a_bist_mux.u_cell/S}]

# Core clock from the USB PHY PLL
create_clock -name clk_core -period 8.333 [get_pins u_usb_phy/clk_pll]

# UTMI byte clock from the USB PHY
create_clock -name clk_utmi -period 16.667 [get_pins u_usb_phy/clk_utmi]

# SPI clock from its pad
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

# Reference clock, which reaches only the PHYs
create_clock -name ref_clk -period 40.0 [get_ports ref_clk]

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# Derate the USB PHY and the analog pads by 10%
# Their Liberty gives the same delays at every corner, so it counts as a
# typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/usb_phy */sg13g2_IOPadAnalog}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/usb_phy */sg13g2_IOPadAnalog}]

# Board drivers and loads
# Every digital input is driven by a 30 mA output pad of the board's part,
# through 2 pF of trace, and every output drives 5 pF of trace and receiver.
# A 4 mA pad's own limit is 0.66 pF, under the 2.2 pF of trace and pad.
set digital_inputs [get_ports {spi_sck spi_cs_n spi_mosi drv_present_n* ref_clk rst_n test_clk test_mode scan_en scan_in*}]
set digital_outputs [get_ports {spi_miso spi_irq_n drv_pwr_en* drv_led_act* drv_led_fault* scan_out*}]
set_driving_cell -lib_cell sg13g2_IOPadOut30mA -pin pad $digital_inputs
set_load 2.0 $digital_inputs
set_load 5.0 $digital_outputs

# SPI port against the spi_sck pin
# The host drives MOSI and CS within 20 ns of the rising edge, and samples
# MISO 22 ns before the next one.
set_input_delay -clock spi_sck -max 20.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Crossings between clk_core and clk_utmi
# Every crossing goes through a two-flop synchronizer or holds its data while
# a synchronized flag qualifies it, so the path is bounded to one clk_core
# period and has no hold relation.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_utmi] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_utmi]
set_false_path -hold -from [get_clocks clk_utmi] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_utmi]

# Crossings between clk_core and spi_sck
# The register request and acknowledge toggles are synchronized, and the
# frame data is held while they settle, so the bound is one clk_core period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]

# Reset pad
# rst_n is asynchronous and enters each domain through its reset
# synchronizer, so it is bounded to one clk_core period without hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Static drive pins
# Presence inputs are synchronized and debounced, and power and LED outputs
# are levels that the board reads at leisure. The inputs are bounded to one
# clk_core period without hold. The outputs get two periods, because their
# 4 mA pad alone takes 7.4 to 7.7 ns into the board's 5 pF, and no receiver
# on the board has a clock.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports drv_present_n*]
set_false_path -hold -from [get_ports drv_present_n*]
set_max_delay 16.667 -ignore_clock_latency -to [get_ports {drv_pwr_en* drv_led_act* drv_led_fault*}]
set_false_path -hold -to [get_ports {drv_pwr_en* drv_led_act* drv_led_fault*}]

# Interrupt output
# spi_irq_n is a registered clk_core level that the microcontroller samples
# asynchronously, so it gets the same bound as the drive outputs.
set_max_delay 16.667 -ignore_clock_latency -to [get_ports spi_irq_n]
set_false_path -hold -to [get_ports spi_irq_n]

# Scan outputs outside shift
# The last flop of each chain also drives scan_out, which the tester reads
# only in shift. Nothing samples it in this mode, so the path is bounded to
# the 50 ns test_clk period at which shift reads it.
set_max_delay 50.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Scan inputs outside shift
# scan_in reaches only the scan data pin of each chain's first flop, which
# scan_en deselects in this mode. The tester leaves the pad static, so it is
# bounded to one clk_core period without hold.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
