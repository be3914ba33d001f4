# Core synthesized alone

# Hold test off
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Clocks at the core ports
# This synthesis only guides the equivalence check of the core, so it takes the
# chip's clocks at the ports where the PHY's pins and the SPI pad meet the core.
create_clock -name clk_core -period 8.333 [get_ports utmi_pll_clk]
create_clock -name clk_utmi -period 16.667 [get_ports utmi_clk]
create_clock -name spi_sck -period 50.0 [get_ports spi_sck]
