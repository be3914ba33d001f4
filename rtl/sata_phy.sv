// Dual-lane SATA PHY black box
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
module sata_phy (
  inout  wire         sata0_txp,
  inout  wire         sata0_txn,
  inout  wire         sata0_rxp,
  inout  wire         sata0_rxn,
  inout  wire         sata1_txp,
  inout  wire         sata1_txn,
  inout  wire         sata1_rxp,
  inout  wire         sata1_rxn,
  inout  wire         sata_rref,
  inout  wire         sata_avdd,
  inout  wire         sata_avss,
  input  logic        ref_clk,
  input  logic        clk,
  input  logic [31:0] lane0_tx_data,
  input  logic        lane0_tx_is_k,
  output logic        lane0_tx_ready,
  output logic [31:0] lane0_rx_data,
  output logic        lane0_rx_is_k,
  output logic        lane0_rx_valid,
  input  logic        lane0_comreset,
  output logic        lane0_link_up,
  input  logic [31:0] lane1_tx_data,
  input  logic        lane1_tx_is_k,
  output logic        lane1_tx_ready,
  output logic [31:0] lane1_rx_data,
  output logic        lane1_rx_is_k,
  output logic        lane1_rx_valid,
  input  logic        lane1_comreset,
  output logic        lane1_link_up
);

endmodule
