// Tag context SRAM wrapper
module sram_1p_64x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  logic        clk_bist,
  input  logic        bist_mode,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_expect_value,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_error
);

  logic        bist_active;
  logic        macro_clk;
  logic        read_request;
  logic        capture_pending;
  logic        capture_select;
  logic        observe;
  logic [63:0] macro_read_data;
  logic [63:0] bypass_data;
  logic [2:0]  unused_bist_address;

  assign bist_active = bist_mode & bist_select;
  assign read_request = bist_active ? bist_read : (enable & ~write);
  assign unused_bist_address = bist_address[8:6];

  // Clock the macro only when it is selected
  clock_gate u_clock_gate (
    .clk_in(clk),
    .enable(enable | bist_active),
    .scan_en(scan_en),
    .clk_out(macro_clk)
  );

  // Macro
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk_bist),
    .A_BIST_EN   (bist_active),
    .A_BIST_MEN  (bist_write | bist_read),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address[5:0]),
    .A_BIST_DIN  ({64{bist_write_value}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Track reads for the capture flop
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= read_request;
    end
  end

  assign capture_select = capture_pending & ~test_mode;

  // Observe macro inputs for scan
  always_ff @(posedge clk) begin
    if (rst) begin
      observe <= 1'b0;
    end else begin
      observe <= ^{address, enable, write, write_mask};
    end
  end

  assign bypass_data = write_data ^ {63'd0, observe};

  // Capture read data at the macro
  // The macro output arrives about 5.2 ns into the cycle at the slow corner,
  // so it takes the last mux level and reset acts one cycle after capture_pending clears.
  always_ff @(posedge clk) begin
    if (capture_select) begin
      read_data <= macro_read_data;
    end else if (rst) begin
      read_data <= '0;
    end else if (test_mode) begin
      read_data <= bypass_data;
    end
  end

  // Compare for the memory test
  always_ff @(posedge clk_bist) begin
    if (rst | bist_clear) begin
      bist_error <= 1'b0;
    end else if (bist_active & bist_compare & (read_data != {64{bist_expect_value}})) begin
      bist_error <= 1'b1;
    end
  end

endmodule
