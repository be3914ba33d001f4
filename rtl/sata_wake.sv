// SATA lane wake detector
module sata_wake
  import sata_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] phy_rx_code,
  input  logic        phy_rx_is_k,
  input  logic        phy_rx_valid,
  input  logic        phy_link_up,
  input  logic        drive_present,
  input  logic        settled,
  input  logic        quiet,
  output logic        idle
);

  localparam logic [31:0] ALIGN_WORD = 32'h7B4A_4ABC;

  logic [15:0] in_code;
  logic        in_is_k;
  logic        in_valid;
  logic        link_now;
  logic        link_last;
  logic        present_last;
  logic        cont_active;
  logic        in_quiet;
  logic        in_cont;
  logic        rx_event;

  // Capture bytes 1 and 2 of the receive dword with no logic ahead, as the link layer does
  always_ff @(posedge clk) begin
    if (rst) begin
      in_code <= '0;
      in_is_k <= 1'b0;
      in_valid <= 1'b0;
      link_now <= 1'b0;
      link_last <= 1'b0;
      present_last <= 1'b0;
    end else begin
      in_code <= phy_rx_code;
      in_is_k <= phy_rx_is_k;
      in_valid <= phy_rx_valid;
      link_now <= phy_link_up;
      link_last <= link_now;
      present_last <= drive_present;
    end
  end

  // Tell SYNC, ALIGN and CONT from every other dword
  assign in_quiet = in_is_k && ((in_code == PRIM_SYNC_WORD[23:8]) || (in_code == ALIGN_WORD[23:8]));
  assign in_cont = in_is_k && (in_code == PRIM_CONT_WORD[23:8]);

  // Ignore the scrambled filler that follows a CONT
  always_ff @(posedge clk) begin
    if (rst) begin
      cont_active <= 1'b0;
    end else if (in_valid && in_is_k) begin
      cont_active <= in_cont;
    end
  end

  assign rx_event = in_valid && !in_quiet && !in_cont && (in_is_k || !cont_active);

  // Let the clock stop only on a settled, quiet lane
  assign idle = settled && quiet && !rx_event && (link_now == link_last) && (drive_present == present_last);

endmodule
