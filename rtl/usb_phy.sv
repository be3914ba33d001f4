// USB 2.0 PHY black box
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module usb_phy (
  inout  wire         usb_dp,
  inout  wire         usb_dm,
  inout  wire         usb_vbus,
  inout  wire         usb_rref,
  inout  wire         usb_avdd33,
  inout  wire         usb_avdd,
  inout  wire         usb_avss,
  input  logic        ref_clk,
  output logic        clk_utmi,
  output logic        clk_pll,
  output logic        pll_lock,
  output logic [7:0]  data_out,
  output logic        rx_valid,
  output logic        rx_active,
  output logic        rx_error,
  output logic [1:0]  line_state,
  output logic        tx_ready,
  input  logic [7:0]  data_in,
  input  logic        tx_valid,
  input  logic [1:0]  op_mode,
  input  logic [1:0]  xcvr_select,
  input  logic        term_select,
  input  logic        suspend_m
);

endmodule
