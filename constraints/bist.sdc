# Memory BIST mode

# Start from the functional constraints
source [file join [file dirname [info script]] func.sdc]

# Move port A of both packet buffers to clk_core
# The macros time A_DOUT from A_CLK alone, so the BIST reads of port A are
# timed at 120 MHz only once A_CLK follows clk_core.
set_case_analysis 1 [get_pins {*u_port_a_bist_mux.u_cell/S}]

# Bound the UTMI reset into port A by the slower clock in BIST
# In BIST mode port A of both packet buffers runs on clk_core but keeps
# utmi_rst, a clk_utmi register, as its reset. utmi_rst changes only on rst_n,
# a loss of PLL lock or a write of CONTROL.utmi_reset. The first two also reset
# the core and so end BIST, and the memory test procedure makes no such write
# (interface document, memory test registers), so utmi_rst holds still while
# port A is on clk_core, and the sign-off configuration lists the crossing as
# static in mode bist. Its bound is one period of clk_utmi, the slower clock,
# in place of one period of clk_core: on the layout of commit c774b8d the path
# through port A's read-data select took 8.26 ns against 8.01 ns.
set_max_delay 16.667 -ignore_clock_latency -from [get_cells {*u_clock_reset.utmi_rst*}] -to [get_clocks clk_core]
