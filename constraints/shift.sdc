# Scan shift mode

# Hold the test controls on
# test_mode selects test_clk at every clock root and blocks the SPI frame
# clear, and scan_en selects the scan path and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Test clock from its pad
create_clock -name test_clk -period 50.0 [get_ports test_clk]

# Hold the USB PHY clocks still
# The tester stops ref_clk during shift, so the PLL and the UTMI clock stand
# still. The PHY then captures nothing on its UTMI port, and its input checks
# drop out.
set_case_analysis 0 [get_pins {u_usb_phy/clk_pll u_usb_phy/clk_utmi}]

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
# The tester drives like a 30 mA pad through 2 pF, and every output sees 5 pF.
set digital_inputs [get_ports {spi_sck spi_cs_n spi_mosi drv_present_n* ref_clk rst_n test_clk test_mode scan_en scan_in*}]
set digital_outputs [get_ports {spi_miso spi_irq_n drv_pwr_en* drv_led_act* drv_led_fault* scan_out*}]
set_driving_cell -lib_cell sg13g2_IOPadOut30mA -pin pad $digital_inputs
set_load 2.0 $digital_inputs
set_load 5.0 $digital_outputs

# Scan ports against the test_clk pin
# The tester changes scan_in 5 to 10 ns after the rising edge and strobes
# scan_out 10 ns before the next one.
set_input_delay -clock test_clk -max 10.0 [get_ports scan_in*]
set_input_delay -clock test_clk -min 5.0 [get_ports scan_in*]
set_output_delay -clock test_clk -max 10.0 [get_ports scan_out*]
set_output_delay -clock test_clk -min 0.0 [get_ports scan_out*]

# Functional inputs during shift
# The tester holds rst_n, spi_mosi and the presence pins steady while the
# chains shift. They reach only functional data pins, which scan_en
# deselects, and are bounded to one test_clk period without hold.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {rst_n spi_mosi drv_present_n*}]
set_false_path -hold -from [get_ports {rst_n spi_mosi drv_present_n*}]

# Functional outputs during shift
# Registers behind these outputs toggle while the chains shift and the board
# ignores them, so they are bounded to one test_clk period without hold.
set_max_delay 50.0 -ignore_clock_latency -to [get_ports {spi_miso spi_irq_n drv_pwr_en* drv_led_act* drv_led_fault*}]
set_false_path -hold -to [get_ports {spi_miso spi_irq_n drv_pwr_en* drv_led_act* drv_led_fault*}]
