# Memory BIST mode

# Start from the functional constraints
source [file join [file dirname [info script]] func.sdc]

# Move port A of both packet buffers to clk_core
# The macros time A_DOUT from A_CLK alone, so the BIST reads of port A are
# timed at 120 MHz only once A_CLK follows clk_core.
set_case_analysis 1 [get_pins {*u_port_a_bist_mux.u_cell/S}]
