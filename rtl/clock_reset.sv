// Clocks and resets
module clock_reset
  import uddevalla_pkg::*;
#(
  parameter int BUFFER_DRAIN_CYCLES = 8,
  parameter int HOLD_CYCLES = 8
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
  input  logic [GATES-1:0] gate_request,
  input  logic tracker_request,
  output logic clk_core,
  output logic lane_clk,
  output logic clk_utmi,
  output logic spi_sck,
  output logic clk_uas,
  output logic clk_mirror,
  output logic clk_feeder,
  output logic clk_allocator,
  output logic clk_lane0,
  output logic clk_lane1,
  output logic clk_buffer,
  output logic clk_bist,
  output logic clk_passthrough,
  output logic clk_tracker,
  output logic [GATES-1:0] gate_enable,
  output logic tracker_enable,
  output logic bist_mode_crossing,
  output logic clk_port_a,
  output logic core_sys_rst,
  output logic core_rst,
  output logic utmi_rst,
  output logic core_soft_active,
  output logic utmi_soft_pending
);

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
  logic gate_force;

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

  // Copy the BIST mode for the packet buffers' synchronizers alone
  always_ff @(posedge clk_core) begin
    if (core_sys_rst) begin
      bist_mode_crossing <= 1'b0;
    end else begin
      bist_mode_crossing <= bist_mode;
    end
  end

  // Open every gate through each reset and in BIST
  // core_soft_active leads core_rst by one cycle, so the registered enables
  // cover every cycle of a soft reset and the cycle after it.
  assign gate_force = core_soft_active || core_rst || bist_mode;

  // Register the enables at the root
  for (genvar gate = 0; gate < GATES; gate++) begin : gen_enable
    clock_enable #(
      .HOLD_CYCLES(gate == GATE_BUFFER ? BUFFER_DRAIN_CYCLES : HOLD_CYCLES)
    ) u_enable (
      .clk(clk_core),
      .rst(core_sys_rst),
      .request(gate_force || gate_request[gate]),
      .enable(gate_enable[gate])
    );
  end

  // The tracker and window gate has the mirror engine's hold time, and its
  // request is part of the engine's own, so it never opens alone.
  clock_enable #(
    .HOLD_CYCLES(HOLD_CYCLES)
  ) u_tracker_enable (
    .clk(clk_core),
    .rst(core_sys_rst),
    .request(gate_force || tracker_request),
    .enable(tracker_enable)
  );

  // Gate each unit at the root
  clock_gate u_uas_gate (
    .clk_in(clk_core),
    .enable(gate_enable[GATE_UAS]),
    .scan_en(scan_en),
    .clk_out(clk_uas)
  );

  clock_gate u_mirror_gate (
    .clk_in(clk_core),
    .enable(gate_enable[GATE_MIRROR]),
    .scan_en(scan_en),
    .clk_out(clk_mirror)
  );

  clock_gate u_feeder_gate (
    .clk_in(clk_core),
    .enable(gate_enable[GATE_FEEDER]),
    .scan_en(scan_en),
    .clk_out(clk_feeder)
  );

  clock_gate u_allocator_gate (
    .clk_in(clk_core),
    .enable(gate_enable[GATE_ALLOCATOR]),
    .scan_en(scan_en),
    .clk_out(clk_allocator)
  );

  clock_gate u_lane0_gate (
    .clk_in(clk_core),
    .enable(gate_enable[GATE_LANE0]),
    .scan_en(scan_en),
    .clk_out(clk_lane0)
  );

  clock_gate u_lane1_gate (
    .clk_in(clk_core),
    .enable(gate_enable[GATE_LANE1]),
    .scan_en(scan_en),
    .clk_out(clk_lane1)
  );

  clock_gate u_buffer_gate (
    .clk_in(clk_core),
    .enable(gate_enable[GATE_BUFFER]),
    .scan_en(scan_en),
    .clk_out(clk_buffer)
  );

  clock_gate u_tracker_gate (
    .clk_in(clk_core),
    .enable(tracker_enable),
    .scan_en(scan_en),
    .clk_out(clk_tracker)
  );

  clock_gate u_bist_gate (
    .clk_in(clk_core),
    .enable(gate_enable[GATE_BIST]),
    .scan_en(scan_en),
    .clk_out(clk_bist)
  );

  clock_gate u_passthrough_gate (
    .clk_in(clk_core),
    .enable(gate_enable[GATE_PASSTHROUGH]),
    .scan_en(scan_en),
    .clk_out(clk_passthrough)
  );

endmodule
