// Buffer bank SRAM wrapper
module sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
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
  logic        observe;
  logic [63:0] macro_read_data;
  logic [63:0] bypass_data;
  logic [63:0] capture;

  assign bist_active = bist_mode & bist_select;

  // Clock the macro only when it is selected
  clock_gate u_clock_gate (
    .clk_in(clk),
    .enable(enable | bist_active),
    .scan_en(scan_en),
    .clk_out(macro_clk)
  );

  // Macro
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk_bist),
    .A_BIST_EN   (bist_active),
    .A_BIST_MEN  (bist_write | bist_read),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({64{bist_write_value}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Observe macro inputs for scan
  always_ff @(posedge clk) begin
    if (rst) begin
      observe <= 1'b0;
    end else begin
      observe <= ^{address, enable, write};
    end
  end

  assign bypass_data = write_data ^ {63'd0, observe};

  // Capture read data straight from the macro.
  // The read data arrives about 6.8 ns into the 8.333 ns cycle at the slow
  // corner, so this flop has no reset and no logic in front of it, and the
  // test-mode bypass is selected after it. The macro holds its output until
  // the next read (A_REN is low on writes), so capturing every cycle keeps the
  // last read's word.
  always_ff @(posedge clk) begin
    capture <= macro_read_data;
  end

  assign read_data = test_mode ? bypass_data : capture;

  // Compare for the memory test
  // The compare reads the captured word, not the bypass mux after it, so that
  // it stays beside the capture flops in the bank channel. The memory test
  // runs with test_mode low, where the two are equal.
  always_ff @(posedge clk_bist) begin
    if (rst | bist_clear) begin
      bist_error <= 1'b0;
    end else if (bist_active & bist_compare & (capture != {64{bist_expect_value}})) begin
      bist_error <= 1'b1;
    end
  end

endmodule
