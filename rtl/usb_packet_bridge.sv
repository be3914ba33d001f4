// USB packet buffers between clk_utmi and clk_core
module usb_packet_bridge (
  input  logic        clk_utmi,
  input  logic        utmi_rst,
  input  logic        clk_core,
  input  logic        core_rst,
  input  logic        clk_port_a,
  input  logic        test_mode,
  input  logic        scan_en,

  output logic        device_link_ready,
  output logic        device_config_connect,
  output logic        device_config_configured,
  output logic [6:0]  device_config_address,
  output logic        device_config_fast_timers,
  output logic [4:1]  device_config_stall,
  output logic        device_config_ep0_stall,
  output logic        device_config_ep0_status_ready,
  output logic        device_config_toggle_reset,
  output logic        device_out_space,
  output logic        device_out_space_next,
  input  logic        device_out_write_enable,
  input  logic [6:0]  device_out_write_address,
  input  logic [31:0] device_out_write_data,
  input  logic        device_out_commit,
  input  logic [3:0]  device_out_commit_endpoint,
  input  logic [9:0]  device_out_commit_length,
  input  logic [3:0]  device_in_lookup_endpoint,
  output logic        device_in_found,
  output logic        device_in_found_slot,
  output logic [9:0]  device_in_found_length,
  input  logic        device_in_slot,
  input  logic        device_in_read_enable,
  input  logic [6:0]  device_in_read_address,
  output logic [31:0] device_in_read_data,
  input  logic        device_in_release,
  input  logic        device_setup_received,
  input  logic [63:0] device_setup_data,
  input  logic        device_ep0_in_done,
  input  logic        device_ep0_status_done,
  input  logic        device_sof,
  input  logic [10:0] device_frame_number,
  input  logic        device_high_speed,
  input  logic        device_bus_reset,

  output logic        out_valid,
  output logic [3:0]  out_endpoint,
  output logic [9:0]  out_length,
  output logic        out_slot,
  input  logic        out_release,
  input  logic        out_read_enable,
  input  logic [7:0]  out_read_address,
  output logic [31:0] out_read_data,
  output logic        in_ready,
  output logic        in_slot,
  input  logic        in_write_enable,
  input  logic [7:0]  in_write_address,
  input  logic [31:0] in_write_data,
  input  logic        in_commit,
  input  logic [3:0]  in_endpoint,
  input  logic [9:0]  in_length,
  output logic        setup_valid,
  output logic [63:0] setup_data,
  input  logic        ep0_stall,
  input  logic        ep0_status_ready,
  output logic        ep0_in_done,
  output logic        ep0_status_done,
  input  logic        cfg_connect,
  input  logic        cfg_configured,
  input  logic [6:0]  cfg_address,
  input  logic        cfg_fast_timers,
  input  logic [4:1]  cfg_stall,
  input  logic        toggle_reset,
  output logic        usb_bus_reset,
  output logic [10:0] frame_number,
  output logic        high_speed,
  output logic        utmi_in_reset,

  input  logic        clk_bist,
  input  logic        bist_mode,
  input  logic        bist_mode_crossing,
  input  logic [1:0]  bist_select,
  input  logic        bist_port_b,
  input  logic [1:0]  bist_write,
  input  logic [1:0]  bist_read,
  input  logic [1:0][8:0] bist_address,
  input  logic [1:0]  bist_write_value,
  input  logic [1:0]  bist_expect_value,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [1:0]  bist_error
);

  localparam logic [2:0] COMMIT_SPACING = 3'd7;

  // UTMI side state
  logic        utmi_done;
  logic        utmi_clearing;
  logic        core_done_utmi;
  logic        core_clearing_utmi;
  logic [1:0]  core_clearing_delay;
  logic        utmi_link_clear;
  logic        utmi_half_clear;
  logic [1:0]  out_fill;
  logic        out_pointer;
  logic [1:0]  out_free_utmi;
  logic [1:0]  out_free_delayed;
  logic [1:0]  out_empty_utmi;
  logic [3:0]  out_descriptor_endpoint [2];
  logic [9:0]  out_descriptor_length [2];
  logic [1:0]  in_fill_utmi;
  logic [1:0]  in_fill_delayed;
  logic [1:0]  in_free;
  logic [1:0]  in_full;
  logic [1:0]  in_full_previous;
  logic [1:0]  in_match;
  logic        in_older;
  logic        setup_toggle;
  logic        in_done_toggle;
  logic        status_done_toggle;
  logic        frame_toggle;
  logic        config_request_utmi;
  logic        config_request_delayed;
  logic        config_acknowledge;
  logic        config_toggle_flag;
  logic [31:0] in_buffer_read_data;

  // Core side state
  logic        core_done;
  logic        core_clearing;
  logic        utmi_done_core;
  logic        utmi_clearing_core;
  logic [1:0]  utmi_clearing_delay;
  logic        core_link_clear;
  logic        core_half_clear;
  logic        bus_reset_core;
  logic        bus_reset_previous;
  logic [1:0]  out_fill_core;
  logic [1:0]  out_fill_delayed;
  logic [1:0]  out_free;
  logic        out_head;
  logic [1:0]  in_fill;
  logic [1:0]  in_free_core;
  logic [1:0]  in_free_delayed;
  logic [1:0]  in_empty_core;
  logic        in_writing;
  logic [2:0]  in_spacing;
  logic [3:0]  in_descriptor_endpoint [2];
  logic [9:0]  in_descriptor_length [2];
  logic [3:0]  event_core;
  logic [3:0]  event_delayed;
  logic [3:0]  event_seen;
  logic [2:0]  setup_wait;
  logic        config_request;
  logic        config_acknowledge_core;
  logic        config_acknowledge_delayed;
  logic        configured_allowed;
  logic        toggle_flag;
  logic [16:0] config_hold;
  logic [31:0] out_buffer_read_data;

  // Reset handshake

  // Cross each side's reset state to the other side
  sync_2ff u_core_done_sync (
    .clk(clk_utmi),
    .rst(utmi_rst),
    .d(core_done),
    .q(core_done_utmi)
  );

  sync_2ff u_core_clearing_sync (
    .clk(clk_utmi),
    .rst(utmi_rst),
    .d(core_clearing),
    .q(core_clearing_utmi)
  );

  sync_2ff u_utmi_done_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d(utmi_done),
    .q(utmi_done_core)
  );

  sync_2ff u_utmi_clearing_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d(utmi_clearing),
    .q(utmi_clearing_core)
  );

  // Delay the clearing report by two cycles more than the slot toggles, so
  // the partner's cleared toggles always arrive before its report does.
  always_ff @(posedge clk_utmi) begin
    if (utmi_rst) begin
      core_clearing_delay <= 2'b00;
    end else begin
      core_clearing_delay <= {core_clearing_delay[0], core_clearing_utmi};
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      utmi_clearing_delay <= 2'b00;
    end else begin
      utmi_clearing_delay <= {utmi_clearing_delay[0], utmi_clearing_core};
    end
  end

  // Report done once the partner has been seen clearing its half
  always_ff @(posedge clk_utmi) begin
    if (utmi_rst) begin
      utmi_done <= 1'b0;
      utmi_clearing <= 1'b1;
    end else begin
      if (core_clearing_delay[1]) begin
        utmi_done <= 1'b1;
      end
      utmi_clearing <= !core_done_utmi;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      core_done <= 1'b0;
      core_clearing <= 1'b1;
    end else begin
      if (utmi_clearing_delay[1]) begin
        core_done <= 1'b1;
      end
      core_clearing <= !utmi_done_core;
    end
  end

  // Hold each half cleared while either side is down or a bus reset runs
  assign utmi_link_clear = utmi_rst || !utmi_done || utmi_clearing || !core_done_utmi;
  assign utmi_half_clear = utmi_link_clear || device_bus_reset;
  assign device_link_ready = !utmi_half_clear;

  assign core_link_clear = core_rst || !core_done || core_clearing || !utmi_done_core;
  assign core_half_clear = core_link_clear || bus_reset_core;
  assign utmi_in_reset = core_clearing;

  // OUT packets, UTMI side

  sync_2ff #(.WIDTH(2)) u_out_free_sync (
    .clk(clk_utmi),
    .rst(utmi_rst),
    .d(out_free),
    .q(out_free_utmi)
  );

  // Delay the slot toggles one cycle behind the done reports
  always_ff @(posedge clk_utmi) begin
    if (utmi_rst) begin
      out_free_delayed <= 2'b00;
      in_fill_delayed <= 2'b00;
      config_request_delayed <= 1'b0;
    end else begin
      out_free_delayed <= out_free_utmi;
      in_fill_delayed <= in_fill_utmi;
      config_request_delayed <= config_request_utmi;
    end
  end

  assign out_empty_utmi = ~(out_fill ^ out_free_delayed);
  assign device_out_space = !utmi_half_clear && out_empty_utmi[out_pointer];
  assign device_out_space_next = out_empty_utmi[!out_pointer];

  // Fill the OUT slots alternately
  always_ff @(posedge clk_utmi) begin
    if (utmi_half_clear) begin
      out_fill <= 2'b00;
      out_pointer <= 1'b0;
    end else if (device_out_commit) begin
      out_fill[out_pointer] <= !out_fill[out_pointer];
      out_pointer <= !out_pointer;
    end
  end

  // Clear the descriptors only once the core side has stopped reading them,
  // because a clear on utmi_rst could change a descriptor under a core read.
  always_ff @(posedge clk_utmi) begin
    if (core_clearing_delay[1] && !utmi_done) begin
      out_descriptor_endpoint[0] <= 4'd0;
      out_descriptor_endpoint[1] <= 4'd0;
      out_descriptor_length[0] <= 10'd0;
      out_descriptor_length[1] <= 10'd0;
    end else if (device_out_commit) begin
      out_descriptor_endpoint[out_pointer] <= device_out_commit_endpoint;
      out_descriptor_length[out_pointer] <= device_out_commit_length;
    end
  end

  // OUT packets, core side

  sync_2ff #(.WIDTH(2)) u_out_fill_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d(out_fill),
    .q(out_fill_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      out_fill_delayed <= 2'b00;
      in_free_delayed <= 2'b00;
      event_delayed <= 4'd0;
      config_acknowledge_delayed <= 1'b0;
    end else begin
      out_fill_delayed <= out_fill_core;
      in_free_delayed <= in_free_core;
      event_delayed <= event_core;
      config_acknowledge_delayed <= config_acknowledge_core;
    end
  end

  // Present the head slot, whose descriptor stays stable while it is full
  assign out_slot = out_head;
  assign out_valid = !core_half_clear && (out_fill_delayed[out_head] != out_free[out_head]);
  assign out_endpoint = out_descriptor_endpoint[out_head];
  assign out_length = out_descriptor_length[out_head];

  always_ff @(posedge clk_core) begin
    if (core_half_clear) begin
      out_free <= 2'b00;
      out_head <= 1'b0;
    end else if (out_release && out_valid) begin
      out_free[out_head] <= !out_free[out_head];
      out_head <= !out_head;
    end
  end

  // IN packets, core side

  sync_2ff #(.WIDTH(2)) u_in_free_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d(in_free),
    .q(in_free_core)
  );

  assign in_empty_core = ~(in_fill ^ in_free_delayed);
  assign in_ready = !core_half_clear && in_empty_core[in_slot] && (in_spacing == 3'd0);

  // Space commits apart so the UTMI side always sees their order
  always_ff @(posedge clk_core) begin
    if (core_half_clear) begin
      in_fill <= 2'b00;
      in_slot <= 1'b0;
      in_writing <= 1'b0;
      in_spacing <= 3'd0;
    end else if (in_commit) begin
      in_fill[in_slot] <= !in_fill[in_slot];
      in_slot <= !in_slot;
      in_writing <= 1'b0;
      in_spacing <= COMMIT_SPACING;
    end else begin
      if (in_write_enable) begin
        in_writing <= 1'b1;
      end
      if (in_spacing != 3'd0) begin
        in_spacing <= in_spacing - 3'd1;
      end
      if (!in_writing && !in_write_enable && !in_empty_core[in_slot] && in_empty_core[!in_slot]) begin
        in_slot <= !in_slot;
      end
    end
  end

  // Clear the descriptors only once the UTMI side has stopped reading them
  always_ff @(posedge clk_core) begin
    if (utmi_clearing_delay[1] && !core_done) begin
      in_descriptor_endpoint[0] <= 4'd0;
      in_descriptor_endpoint[1] <= 4'd0;
      in_descriptor_length[0] <= 10'd0;
      in_descriptor_length[1] <= 10'd0;
    end else if (in_commit && !core_half_clear) begin
      in_descriptor_endpoint[in_slot] <= in_endpoint;
      in_descriptor_length[in_slot] <= in_length;
    end
  end

  // IN packets, UTMI side

  sync_2ff #(.WIDTH(2)) u_in_fill_sync (
    .clk(clk_utmi),
    .rst(utmi_rst),
    .d(in_fill),
    .q(in_fill_utmi)
  );

  assign in_full = {2{!utmi_half_clear}} & (in_fill_delayed ^ in_free);

  // Serve the older packet of an endpoint first
  always_ff @(posedge clk_utmi) begin
    if (utmi_half_clear) begin
      in_free <= 2'b00;
      in_full_previous <= 2'b00;
      in_older <= 1'b0;
    end else begin
      in_full_previous <= in_full;
      if (device_in_release) begin
        in_free[device_in_slot] <= !in_free[device_in_slot];
        in_older <= !device_in_slot;
      end else if (in_full[0] && !in_full_previous[0] && !in_full[1]) begin
        in_older <= 1'b0;
      end else if (in_full[1] && !in_full_previous[1] && !in_full[0]) begin
        in_older <= 1'b1;
      end
    end
  end

  assign in_match[0] = in_full[0] && (in_descriptor_endpoint[0] == device_in_lookup_endpoint);
  assign in_match[1] = in_full[1] && (in_descriptor_endpoint[1] == device_in_lookup_endpoint);
  assign device_in_found = |in_match;
  assign device_in_found_slot = in_match[in_older] ? in_older : !in_older;
  assign device_in_found_length = in_descriptor_length[device_in_found_slot];

  // Events towards the core

  always_ff @(posedge clk_utmi) begin
    if (utmi_half_clear) begin
      setup_toggle <= 1'b0;
      in_done_toggle <= 1'b0;
      status_done_toggle <= 1'b0;
      frame_toggle <= 1'b0;
    end else begin
      if (device_setup_received) begin
        setup_toggle <= !setup_toggle;
      end
      if (device_ep0_in_done) begin
        in_done_toggle <= !in_done_toggle;
      end
      if (device_ep0_status_done) begin
        status_done_toggle <= !status_done_toggle;
      end
      if (device_sof) begin
        frame_toggle <= !frame_toggle;
      end
    end
  end

  sync_2ff #(.WIDTH(4)) u_event_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d({frame_toggle, status_done_toggle, in_done_toggle, setup_toggle}),
    .q(event_core)
  );

  // Announce a setup packet three cycles after its capture, and drop it if the
  // UTMI side went down meanwhile, because a UTMI reset clears the setup bytes.
  always_ff @(posedge clk_core) begin
    if (core_half_clear) begin
      event_seen <= 4'd0;
      setup_wait <= 3'd0;
      setup_valid <= 1'b0;
      ep0_in_done <= 1'b0;
      ep0_status_done <= 1'b0;
    end else begin
      event_seen <= event_delayed;
      setup_wait <= {setup_wait[1:0], event_delayed[0] != event_seen[0]};
      setup_valid <= setup_wait[2];
      ep0_in_done <= event_delayed[1] != event_seen[1];
      ep0_status_done <= event_delayed[2] != event_seen[2];
    end
  end

  // Capture the setup packet and frame number, stable since their toggle
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      setup_data <= 64'd0;
      frame_number <= 11'd0;
    end else begin
      if (!core_half_clear && (event_delayed[0] != event_seen[0])) begin
        setup_data <= device_setup_data;
      end
      if (!core_half_clear && (event_delayed[3] != event_seen[3])) begin
        frame_number <= device_frame_number;
      end
    end
  end

  sync_2ff u_high_speed_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d(device_high_speed),
    .q(high_speed)
  );

  sync_2ff u_bus_reset_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d(device_bus_reset),
    .q(bus_reset_core)
  );

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      bus_reset_previous <= 1'b0;
      usb_bus_reset <= 1'b0;
    end else begin
      bus_reset_previous <= bus_reset_core;
      usb_bus_reset <= bus_reset_core && !bus_reset_previous;
    end
  end

  // Configuration towards the UTMI side

  // Keep the bulk endpoints closed after a core reset until configured again
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      configured_allowed <= 1'b0;
    end else if (!cfg_configured) begin
      configured_allowed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_link_clear) begin
      toggle_flag <= 1'b0;
    end else if (toggle_reset) begin
      toggle_flag <= !toggle_flag;
    end
  end

  // Resend the whole configuration word on every acknowledge
  always_ff @(posedge clk_core) begin
    if (core_link_clear) begin
      config_request <= 1'b0;
    end else if (config_acknowledge_delayed == config_request) begin
      config_request <= !config_request;
    end
  end

  // Clear the held word only once the UTMI side has stopped loading it, so a
  // core reset never shows the UTMI side a disconnect.
  always_ff @(posedge clk_core) begin
    if (utmi_clearing_delay[1] && !core_done) begin
      config_hold <= 17'd0;
    end else if (!core_link_clear && (config_acknowledge_delayed == config_request)) begin
      config_hold <= {toggle_flag, ep0_status_ready, ep0_stall, cfg_stall, cfg_fast_timers, cfg_address, cfg_configured && configured_allowed, cfg_connect};
    end
  end

  sync_2ff u_config_request_sync (
    .clk(clk_utmi),
    .rst(utmi_rst),
    .d(config_request),
    .q(config_request_utmi)
  );

  sync_2ff u_config_acknowledge_sync (
    .clk(clk_core),
    .rst(core_rst),
    .d(config_acknowledge),
    .q(config_acknowledge_core)
  );

  always_ff @(posedge clk_utmi) begin
    if (utmi_link_clear) begin
      config_acknowledge <= 1'b0;
      config_toggle_flag <= 1'b0;
    end else if (config_request_delayed != config_acknowledge) begin
      config_acknowledge <= config_request_delayed;
      config_toggle_flag <= config_hold[16];
    end
  end

  // Drop what a core reset clears while the link is clear, so that no value
  // from before the reset is used once it opens. Connect and address stay.
  always_ff @(posedge clk_utmi) begin
    if (utmi_rst) begin
      device_config_connect <= 1'b0;
      device_config_configured <= 1'b0;
      device_config_address <= 7'd0;
      device_config_fast_timers <= 1'b0;
      device_config_stall <= 4'd0;
      device_config_ep0_stall <= 1'b0;
      device_config_ep0_status_ready <= 1'b0;
      device_config_toggle_reset <= 1'b0;
    end else if (utmi_link_clear) begin
      device_config_configured <= 1'b0;
      device_config_stall <= 4'd0;
      device_config_ep0_stall <= 1'b0;
      device_config_ep0_status_ready <= 1'b0;
      device_config_toggle_reset <= 1'b0;
    end else begin
      device_config_toggle_reset <= 1'b0;
      if (config_request_delayed != config_acknowledge) begin
        device_config_connect <= config_hold[0];
        device_config_configured <= config_hold[1];
        device_config_address <= config_hold[8:2];
        device_config_fast_timers <= config_hold[9];
        device_config_stall <= config_hold[13:10];
        device_config_ep0_stall <= config_hold[14];
        device_config_ep0_status_ready <= config_hold[15];
        device_config_toggle_reset <= config_hold[16] != config_toggle_flag;
      end
    end
  end

  // Packet buffers

  // Each buffer uses one port for writes and the other for reads only
  /* verilator lint_off PINCONNECTEMPTY */
  sram_2p_256x32 u_usb_out_buffer (
    .clk_a(clk_port_a),
    .rst_a(utmi_rst),
    .a_enable(device_out_write_enable),
    .a_write(1'b1),
    .a_address({out_pointer, device_out_write_address}),
    .a_write_data(device_out_write_data),
    .a_read_data(),
    .clk_b(clk_core),
    .rst_b(core_rst),
    .b_enable(out_read_enable),
    .b_write(1'b0),
    .b_address(out_read_address),
    .b_write_data(32'd0),
    .b_read_data(out_buffer_read_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_bist(clk_bist),
    .bist_mode(bist_mode),
    .bist_mode_crossing(bist_mode_crossing),
    .bist_select(bist_select[0]),
    .bist_port_b(bist_port_b),
    .bist_write(bist_write[0]),
    .bist_read(bist_read[0]),
    .bist_address(bist_address[0]),
    .bist_write_value(bist_write_value[0]),
    .bist_expect_value(bist_expect_value[0]),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_error(bist_error[0])
  );

  sram_2p_256x32 u_usb_in_buffer (
    .clk_a(clk_port_a),
    .rst_a(utmi_rst),
    .a_enable(device_in_read_enable),
    .a_write(1'b0),
    .a_address({device_in_slot, device_in_read_address}),
    .a_write_data(32'd0),
    .a_read_data(in_buffer_read_data),
    .clk_b(clk_core),
    .rst_b(core_rst),
    .b_enable(in_write_enable),
    .b_write(1'b1),
    .b_address(in_write_address),
    .b_write_data(in_write_data),
    .b_read_data(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_bist(clk_bist),
    .bist_mode(bist_mode),
    .bist_mode_crossing(bist_mode_crossing),
    .bist_select(bist_select[1]),
    .bist_port_b(bist_port_b),
    .bist_write(bist_write[1]),
    .bist_read(bist_read[1]),
    .bist_address(bist_address[1]),
    .bist_write_value(bist_write_value[1]),
    .bist_expect_value(bist_expect_value[1]),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_error(bist_error[1])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign out_read_data = out_buffer_read_data;
  assign device_in_read_data = in_buffer_read_data;

endmodule
