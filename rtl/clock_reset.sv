// Clocks and resets
module clock_reset #(
  parameter int BUFFER_DRAIN_CYCLES = 8
) (
  input  logic utmi_pll_clk,
  input  logic utmi_clk,
  input  logic spi_sck_pin,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic utmi_pll_lock,
  input  logic core_soft_reset,
  input  logic utmi_soft_reset,
  input  logic bist_mode,
  input  logic register_access,
  input  logic buffer_request,
  output logic clk_core,
  output logic lane_clk,
  output logic clk_utmi,
  output logic spi_sck,
  output logic clk_buffer,
  output logic clk_bist,
  output logic clk_port_a,
  output logic core_sys_rst,
  output logic core_rst,
  output logic utmi_rst,
  output logic core_soft_active,
  output logic utmi_soft_pending
);

  localparam int DRAIN_WIDTH = $clog2(BUFFER_DRAIN_CYCLES + 1);

  logic reset_request;
  logic core_ready;
  logic utmi_ready;
  logic [4:0] core_soft_count;
  logic utmi_soft_toggle;
  logic utmi_soft_ack_core;
  logic utmi_soft_toggle_utmi;
  logic utmi_soft_seen;
  logic utmi_soft_ack;
  logic [4:0] utmi_soft_count;
  logic utmi_hard_rst;
  logic [DRAIN_WIDTH-1:0] buffer_drain_count;
  logic register_access_last;
  logic buffer_enable;
  logic bist_enable;

  // Select the test clock at every root
  clock_mux u_core_test_mux (
    .clk0(utmi_pll_clk),
    .clk1(test_clk),
    .select(test_mode),
    .clk_out(clk_core)
  );

  clock_mux u_utmi_test_mux (
    .clk0(utmi_clk),
    .clk1(test_clk),
    .select(test_mode),
    .clk_out(clk_utmi)
  );

  clock_mux u_spi_test_mux (
    .clk0(spi_sck_pin),
    .clk1(test_clk),
    .select(test_mode),
    .clk_out(spi_sck)
  );

  // The SATA PHY takes the core clock ahead of every gate
  assign lane_clk = clk_core;

  // Move the 2-port buffers' port A to the core clock for BIST
  clock_mux u_port_a_bist_mux (
    .clk0(clk_utmi),
    .clk1(clk_core),
    .select(bist_mode),
    .clk_out(clk_port_a)
  );

  // Combine pad reset and PLL lock
  assign reset_request = ~(rst_n & utmi_pll_lock);

  // Synchronize reset release into each domain
  sync_2ff u_core_reset_sync (
    .clk(clk_core),
    .rst(reset_request),
    .d(1'b1),
    .q(core_ready)
  );

  sync_2ff u_utmi_reset_sync (
    .clk(clk_utmi),
    .rst(reset_request),
    .d(1'b1),
    .q(utmi_ready)
  );

  assign core_sys_rst = ~core_ready;
  assign utmi_hard_rst = ~utmi_ready;

  // Count the core soft reset
  always_ff @(posedge clk_core) begin
    if (core_sys_rst) begin
      core_soft_count <= '0;
    end else if (core_soft_reset && !core_soft_active) begin
      core_soft_count <= 5'd16;
    end else if (core_soft_count != '0) begin
      core_soft_count <= core_soft_count - 5'd1;
    end
  end

  assign core_soft_active = core_soft_count != '0;

  // Register the datapath reset
  always_ff @(posedge clk_core) begin
    if (core_sys_rst) begin
      core_rst <= 1'b1;
    end else begin
      core_rst <= core_soft_active;
    end
  end

  // Toggle a UTMI soft reset request
  always_ff @(posedge clk_core) begin
    if (core_sys_rst) begin
      utmi_soft_toggle <= 1'b0;
    end else if (utmi_soft_reset && !utmi_soft_pending) begin
      utmi_soft_toggle <= ~utmi_soft_toggle;
    end
  end

  // Toggle synchronizers track from any start state, so they have no reset
  sync_2ff u_utmi_soft_request_sync (
    .clk(clk_utmi),
    .rst(1'b0),
    .d(utmi_soft_toggle),
    .q(utmi_soft_toggle_utmi)
  );

  sync_2ff u_utmi_soft_ack_sync (
    .clk(clk_core),
    .rst(1'b0),
    .d(utmi_soft_ack),
    .q(utmi_soft_ack_core)
  );

  assign utmi_soft_pending = utmi_soft_toggle != utmi_soft_ack_core;

  // Count the UTMI soft reset
  always_ff @(posedge clk_utmi) begin
    if (utmi_hard_rst) begin
      utmi_soft_seen <= utmi_soft_toggle_utmi;
      utmi_soft_count <= '0;
    end else if (utmi_soft_toggle_utmi != utmi_soft_seen) begin
      utmi_soft_seen <= utmi_soft_toggle_utmi;
      utmi_soft_count <= 5'd16;
    end else if (utmi_soft_count != '0) begin
      utmi_soft_count <= utmi_soft_count - 5'd1;
    end
  end

  // Acknowledge once the UTMI soft reset has ended
  always_ff @(posedge clk_utmi) begin
    if (utmi_hard_rst) begin
      utmi_soft_ack <= utmi_soft_toggle_utmi;
    end else if (utmi_soft_count == '0 && !utmi_rst) begin
      utmi_soft_ack <= utmi_soft_seen;
    end
  end

  // Register the UTMI reset
  always_ff @(posedge clk_utmi) begin
    if (utmi_hard_rst) begin
      utmi_rst <= 1'b1;
    end else begin
      utmi_rst <= utmi_soft_count != '0;
    end
  end

  // Keep the buffer clock running until reads in flight have returned
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      buffer_drain_count <= '0;
    end else if (buffer_request) begin
      buffer_drain_count <= DRAIN_WIDTH'(BUFFER_DRAIN_CYCLES);
    end else if (buffer_drain_count != '0) begin
      buffer_drain_count <= buffer_drain_count - 1'b1;
    end
  end

  assign buffer_enable = buffer_request | (buffer_drain_count != '0) | bist_mode | core_rst;

  // Gate the buffer banks and crossbar
  clock_gate u_buffer_gate (
    .clk_in(clk_core),
    .enable(buffer_enable),
    .scan_en(scan_en),
    .clk_out(clk_buffer)
  );

  // Keep the BIST clock for two cycles of each register access
  always_ff @(posedge clk_core) begin
    if (core_sys_rst) begin
      register_access_last <= 1'b0;
    end else begin
      register_access_last <= register_access;
    end
  end

  assign bist_enable = bist_mode | register_access | register_access_last | core_rst;

  // Gate the BIST controller
  clock_gate u_bist_gate (
    .clk_in(clk_core),
    .enable(bist_enable),
    .scan_en(scan_en),
    .clk_out(clk_bist)
  );

endmodule
