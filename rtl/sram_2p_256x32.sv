// USB packet buffer SRAM wrapper
module sram_2p_256x32 (
  input  logic        clk_a,
  input  logic        rst_a,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        clk_b,
  input  logic        rst_b,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        clk_bist,
  input  logic        bist_mode,
  input  logic        bist_mode_crossing,
  input  logic        bist_select,
  input  logic        bist_port_b,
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
  logic        macro_clk_a;
  logic        macro_clk_b;
  logic        bist_access;
  logic        bist_mode_a;
  logic        read_request_a;
  logic        read_request_b;
  logic        capture_pending_a;
  logic        capture_pending_b;
  logic        capture_select_a;
  logic        capture_select_b;
  logic        observe_a;
  logic        observe_b;
  logic [31:0] macro_read_data_a;
  logic [31:0] macro_read_data_b;
  logic [31:0] bypass_data_a;
  logic [31:0] bypass_data_b;
  logic [31:0] bist_read_data;
  logic        unused_bist_address;

  assign bist_active = bist_mode & bist_select;
  assign bist_access = bist_write | bist_read;
  assign unused_bist_address = bist_address[8];

  // Clock each port of the macro only when it is selected
  clock_gate u_clock_gate_a (
    .clk_in(clk_a),
    .enable(a_enable | bist_active),
    .scan_en(scan_en),
    .clk_out(macro_clk_a)
  );

  clock_gate u_clock_gate_b (
    .clk_in(clk_b),
    .enable(b_enable | bist_active),
    .scan_en(scan_en),
    .clk_out(macro_clk_b)
  );

  // Macro
  // Both ports switch to the BIST pins together, so functional traffic on the idle port cannot disturb the test.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk_a),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data_a),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk_bist),
    .A_BIST_EN   (bist_active),
    .A_BIST_MEN  (bist_access & ~bist_port_b),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address[7:0]),
    .A_BIST_DIN  ({32{bist_write_value}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (macro_clk_b),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_read_data_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk_bist),
    .B_BIST_EN   (bist_active),
    .B_BIST_MEN  (bist_access & bist_port_b),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_address[7:0]),
    .B_BIST_DIN  ({32{bist_write_value}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Bring the test mode into the port A clock
  // The synchronizer takes a copy of the mode bit that drives nothing else, so
  // the crossing stays separate from the port A clock mux select.
  sync_2ff u_bist_mode_sync (
    .clk (clk_a),
    .rst (rst_a),
    .d   (bist_mode_crossing),
    .q   (bist_mode_a)
  );

  // Track reads on port A
  // Port A captures every cycle during the memory test because the macro holds its output between reads.
  assign read_request_a = (a_enable & ~a_write) | bist_mode_a;

  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      capture_pending_a <= 1'b0;
    end else begin
      capture_pending_a <= read_request_a;
    end
  end

  assign capture_select_a = capture_pending_a & ~test_mode;

  // Observe port A inputs for scan
  always_ff @(posedge clk_a) begin
    if (rst_a) begin
      observe_a <= 1'b0;
    end else begin
      observe_a <= ^{a_address, a_enable, a_write};
    end
  end

  assign bypass_data_a = a_write_data ^ {31'd0, observe_a};

  // Capture port A read data
  // The macro output is late in the cycle, so it takes the last mux level.
  always_ff @(posedge clk_a) begin
    if (capture_select_a) begin
      a_read_data <= macro_read_data_a;
    end else if (rst_a) begin
      a_read_data <= '0;
    end else if (test_mode) begin
      a_read_data <= bypass_data_a;
    end
  end

  // Track reads on port B
  assign read_request_b = bist_active ? (bist_read & bist_port_b) : (b_enable & ~b_write);

  always_ff @(posedge clk_b) begin
    if (rst_b) begin
      capture_pending_b <= 1'b0;
    end else begin
      capture_pending_b <= read_request_b;
    end
  end

  assign capture_select_b = capture_pending_b & ~test_mode;

  // Observe port B inputs for scan
  always_ff @(posedge clk_b) begin
    if (rst_b) begin
      observe_b <= 1'b0;
    end else begin
      observe_b <= ^{b_address, b_enable, b_write};
    end
  end

  assign bypass_data_b = b_write_data ^ {31'd0, observe_b};

  // Capture port B read data
  always_ff @(posedge clk_b) begin
    if (capture_select_b) begin
      b_read_data <= macro_read_data_b;
    end else if (rst_b) begin
      b_read_data <= '0;
    end else if (test_mode) begin
      b_read_data <= bypass_data_b;
    end
  end

  // Compare for the memory test
  // Port B runs on the core clock in both packet buffers, so its reset also clears the flag.
  assign bist_read_data = bist_port_b ? b_read_data : a_read_data;

  always_ff @(posedge clk_bist) begin
    if (rst_b | bist_clear) begin
      bist_error <= 1'b0;
    end else if (bist_active & bist_compare & (bist_read_data != {32{bist_expect_value}})) begin
      bist_error <= 1'b1;
    end
  end

endmodule
