# Memory BIST mode

# Start from the functional constraints
source [file join [file dirname [info script]] func.sdc]

# Move port A of both packet buffers to clk_core
# The macros time A_DOUT from A_CLK alone, so the BIST reads of port A are
# timed at 120 MHz only once A_CLK follows clk_core.
set_case_analysis 1 [get_pins {*u_port_a_bist_mux.u_cell/S}]

# Leave the UTMI reset out of port A's timing in BIST
# In BIST mode port A of both packet buffers runs on clk_core but keeps
# utmi_rst, a clk_utmi register, as its reset. utmi_rst changes only on rst_n,
# a loss of PLL lock or a write of CONTROL.utmi_reset. The first two also reset
# the core and so end BIST, and the memory test procedure makes no such write
# (interface document, memory test registers), so utmi_rst holds still while
# port A is on clk_core. The sign-off configuration lists the same crossing
# as static in mode bist.
set_false_path -setup -from [get_cells {*u_clock_reset.utmi_rst*}] -to [get_clocks clk_core]
