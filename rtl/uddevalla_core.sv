// Uddevalla-RAID core logic
module uddevalla_core (
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        test_clk,
  input  logic        utmi_clk,
  input  logic        utmi_pll_clk,
  input  logic        utmi_pll_lock,
  input  logic [7:0]  utmi_rx_data,
  input  logic        utmi_rx_valid,
  input  logic        utmi_rx_active,
  input  logic        utmi_rx_error,
  input  logic [1:0]  utmi_line_state,
  input  logic        utmi_tx_ready,
  output logic [7:0]  utmi_tx_data,
  output logic        utmi_tx_valid,
  output logic [1:0]  utmi_op_mode,
  output logic [1:0]  utmi_xcvr_select,
  output logic        utmi_term_select,
  output logic        utmi_suspend_m,
  output logic        lane_clk,
  output logic [31:0] lane0_tx_data,
  output logic        lane0_tx_is_k,
  input  logic        lane0_tx_ready,
  input  logic [31:0] lane0_rx_data,
  input  logic        lane0_rx_is_k,
  input  logic        lane0_rx_valid,
  output logic        lane0_comreset,
  input  logic        lane0_link_up,
  output logic [31:0] lane1_tx_data,
  output logic        lane1_tx_is_k,
  input  logic        lane1_tx_ready,
  input  logic [31:0] lane1_rx_data,
  input  logic        lane1_rx_is_k,
  input  logic        lane1_rx_valid,
  output logic        lane1_comreset,
  input  logic        lane1_link_up,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_irq_n,
  output logic [1:0]  drv_pwr_en,
  input  logic [1:0]  drv_present_n,
  output logic [1:0]  drv_led_act,
  output logic [1:0]  drv_led_fault
);

  // Clocks and resets
  logic clk_core;
  logic clk_utmi;
  logic spi_sck_root;
  logic clk_uas;
  logic clk_mirror;
  logic clk_feeder;
  logic clk_allocator;
  logic clk_lane0;
  logic clk_lane1;
  logic clk_buffer;
  logic clk_bist;
  logic clk_passthrough;
  logic clk_tracker;
  logic clk_port_a;
  logic bist_mode_crossing;
  logic core_sys_rst;
  logic core_rst;
  logic utmi_rst;
  logic core_soft_reset;
  logic utmi_soft_reset;
  logic core_soft_active;
  logic utmi_soft_pending;

  // Root gate requests and enables
  logic [uddevalla_pkg::GATES-1:0] gate_request;
  logic [uddevalla_pkg::GATES-1:0] gate_enable;
  logic        register_wake;
  logic        uas_busy;
  logic        relay_busy;
  logic        mirror_busy;
  logic        tracker_busy;
  logic        tracker_request;
  logic        tracker_enable;
  logic        feeder_busy;
  logic [1:0]  lane_idle;
  logic [1:0]  issue_lanes;
  logic [1:0]  feeder_lanes;
  logic        uas_buffer_wake;
  logic        feeder_buffer_wake;
  logic [1:0]  lane_buffer_wake;
  logic [3:0]  mirror_levels;
  logic [3:0]  mirror_levels_last;
  logic        jbod_last;
  logic        setup_valid_held;
  logic        ep0_in_done_held;
  logic        ep0_status_done_held;
  logic        usb_bus_reset_held;
  logic [1:0]  lane_restart_held;

  // Ready outputs before they are qualified by their unit's enable
  logic        mirror_cmd_ready;
  logic        uas_fill_ready;
  logic        uas_send_ready;
  logic        uas_status_ready;
  logic [1:0]  lane_cmd_ready_raw;
  logic [1:0]  mirror_done_ready;
  logic        feeder_feed_ready;
  logic        allocator_reserve_ready;
  logic [3:0]  crossbar_req_ready;
  logic [1:0]  lane_data_ready_raw;

  // SPI target to register file
  logic        host_valid;
  logic        host_write;
  logic [6:0]  host_address;
  logic [31:0] host_write_data;
  logic        host_done;
  logic [31:0] host_read_data;

  // Register bus
  logic        reg_valid;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [6:0][31:0] unit_read_data;
  logic [7:0]  irq_source;
  logic        cfg_jbod;
  logic        cfg_connect;
  logic        cfg_configured;
  logic        cfg_fast_timers;
  logic [6:0]  cfg_address;

  // USB device to packet bridge
  logic        device_link_ready;
  logic        device_config_connect;
  logic        device_config_configured;
  logic [6:0]  device_config_address;
  logic        device_config_fast_timers;
  logic [4:1]  device_config_stall;
  logic        device_config_ep0_stall;
  logic        device_config_ep0_status_ready;
  logic        device_config_toggle_reset;
  logic        device_out_space;
  logic        device_out_space_next;
  logic        device_out_write_enable;
  logic [6:0]  device_out_write_address;
  logic [31:0] device_out_write_data;
  logic        device_out_commit;
  logic [3:0]  device_out_commit_endpoint;
  logic [9:0]  device_out_commit_length;
  logic [3:0]  device_in_lookup_endpoint;
  logic        device_in_found;
  logic        device_in_found_slot;
  logic [9:0]  device_in_found_length;
  logic        device_in_slot;
  logic        device_in_read_enable;
  logic [6:0]  device_in_read_address;
  logic [31:0] device_in_read_data;
  logic        device_in_release;
  logic        device_setup_received;
  logic [63:0] device_setup_data;
  logic        device_ep0_in_done;
  logic        device_ep0_status_done;
  logic        device_sof;
  logic [10:0] device_frame_number;
  logic        device_high_speed;
  logic        device_bus_reset;

  // Packet bridge, core side
  logic        out_valid;
  logic [3:0]  out_endpoint;
  logic [9:0]  out_length;
  logic        out_slot;
  logic        out_release;
  logic        out_read_enable;
  logic [7:0]  out_read_address;
  logic [31:0] out_read_data;
  logic        in_ready;
  logic        in_slot;
  logic        in_write_enable;
  logic [7:0]  in_write_address;
  logic [31:0] in_write_data;
  logic        in_commit;
  logic [3:0]  in_endpoint;
  logic [9:0]  in_length;
  logic        setup_valid;
  logic [63:0] setup_data;
  logic        ep0_stall;
  logic        ep0_status_ready;
  logic        ep0_in_done;
  logic        ep0_status_done;
  logic [4:1]  cfg_stall;
  logic        toggle_reset;
  logic        usb_bus_reset;
  logic [10:0] frame_number;
  logic        high_speed;
  logic        utmi_in_reset;

  // UAS command unit to control relay
  logic        relay_out_valid;
  logic        relay_out_iu;
  logic [9:0]  relay_out_length;
  logic        relay_read_enable;
  logic [6:0]  relay_read_address;
  logic [31:0] relay_read_data;
  logic        relay_out_release;
  logic        relay_in_request;
  logic        relay_in_grant;
  logic        relay_in_write_enable;
  logic [6:0]  relay_in_write_address;
  logic [31:0] relay_in_write_data;
  logic        relay_in_commit;
  logic        relay_in_cancel;
  logic [3:0]  relay_in_endpoint;
  logic [9:0]  relay_in_length;
  logic        relay_answer_valid;
  logic        relay_answer_ready;
  logic [1:0]  relay_answer_kind;
  logic [7:0]  relay_answer_status;
  logic [3:0]  relay_answer_sense_key;
  logic [7:0]  relay_answer_sense_code;
  logic [7:0]  relay_answer_sense_qualifier;
  logic        relay_iu_open;
  logic        relay_discard;
  logic        discard_event;
  logic        setup_event;
  logic        ep0_event;
  logic        iu_event;

  // UAS command unit to mirror engine
  logic        cmd_valid;
  logic        cmd_ready;
  logic [4:0]  cmd_slot;
  logic        cmd_write;
  logic        cmd_lun;
  logic [47:0] cmd_lba;
  logic [15:0] cmd_blocks;
  logic        fill_valid;
  logic        fill_ready;
  logic [4:0]  fill_slot;
  logic [5:0]  fill_sector;
  logic [4:0]  fill_count;
  logic        fill_first;
  logic        fill_done_valid;
  logic [4:0]  fill_done_slot;
  logic        send_valid;
  logic        send_ready;
  logic [4:0]  send_slot;
  logic [5:0]  send_sector;
  logic [4:0]  send_count;
  logic        send_first;
  logic        send_error;
  logic        status_valid;
  logic        status_ready;
  logic [4:0]  status_slot;
  logic [1:0]  status_code;

  // Mirror engine to lanes, feeder and allocator
  logic [1:0]  lane_cmd_valid;
  logic [1:0]  lane_cmd_ready;
  logic        lane_cmd_write;
  logic [4:0]  lane_cmd_tag;
  logic [47:0] lane_cmd_lba;
  logic [4:0]  lane_cmd_count;
  logic [5:0]  lane_cmd_sector;
  logic [1:0]  lane_done_valid;
  logic [1:0]  lane_done_ready;
  logic [1:0][4:0] lane_done_tag;
  logic [1:0]  lane_done_error;
  logic [1:0]  lane_failed;
  logic [1:0]  lane_link_up;
  logic [1:0]  lane_restart;
  logic [1:0]  lane_busy;
  logic        feed_valid;
  logic        feed_ready;
  logic [5:0]  feed_sector;
  logic [4:0]  feed_count;
  logic [1:0]  feed_lanes;
  logic [4:0]  feed_tag;
  logic        feed_done_valid;
  logic [4:0]  feed_done_tag;
  logic        reserve_valid;
  logic [1:0]  reserve_class;
  logic [4:0]  reserve_count;
  logic        reserve_ready;
  logic [5:0]  reserve_sector;
  logic [1:0]  release_valid;
  logic [1:0][5:0] release_sector;
  logic [5:0]  free_read;

  // Leave these for observation: the engine asks reserve_ready for the other shares,
  // and IRQ_STATUS bit 4 takes its rebuild_done pulse rather than its level request.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  free_write;
  logic [5:0]  free_rebuild;
  logic        mirror_irq;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        rebuild_done;
  logic        mirror_error_raised;

  // Lanes held by a pass-through command, for the mirror engine's read selection
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  lane_passthrough_busy;
  logic [1:0]  lane_done_aborted;

  // Pass-through shared by the lanes
  logic [1:0]  pt_start;
  logic        pt_data_in;
  logic [7:0]  pt_command;
  logic [7:0]  pt_device;
  logic [15:0] pt_features;
  logic [47:0] pt_lba;
  logic [15:0] pt_count;
  logic [1:0]  pt_end;
  logic [1:0]  pt_end_failed;
  logic [1:0]  pt_end_refused;
  logic [1:0]  pt_data_error;
  logic [1:0][7:0] pt_status;
  logic [1:0][7:0] pt_error;
  logic [1:0]  window_push;
  logic [1:0][31:0] window_push_data;
  logic        window_empty;
  logic        window_hold;
  logic [1:0]  window_overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  // Lane feeder to lanes
  logic [63:0] lane_data;
  logic [1:0]  lane_data_valid;
  logic [1:0]  lane_data_ready;
  logic [4:0]  lane_data_tag;

  // Crossbar requesters
  logic [3:0]  req_valid;
  logic [3:0]  req_write;
  logic [3:0][11:0] req_address;
  logic [3:0][63:0] req_write_data;
  logic [3:0]  req_ready;
  // The lanes only write, so their responses are left unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  rsp_valid;
  logic [3:0][63:0] rsp_read_data;
  logic [1:0][31:0] lane_outstanding;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  drive_present;
  logic        presence_changed;
  logic        failure_raised;

  // Memory test group
  logic        bist_mode;
  logic [10:0] bist_select;
  logic        bist_port_b;
  logic [10:0] bist_write;
  logic [10:0] bist_read;
  logic [10:0][8:0] bist_address;
  logic [10:0] bist_write_value;
  logic [10:0] bist_expect_value;
  logic        bist_compare;
  logic        bist_clear;
  logic [10:0] bist_error;
  logic        bist_done;

  // Leave the scan chains to the flow, which stitches them after placement
  assign scan_out = '0;

  clock_reset u_clock_reset (
    .utmi_pll_clk(utmi_pll_clk),
    .utmi_clk(utmi_clk),
    .spi_sck_pin(spi_sck),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .utmi_pll_lock(utmi_pll_lock),
    .core_soft_reset(core_soft_reset),
    .utmi_soft_reset(utmi_soft_reset),
    .bist_mode(bist_mode),
    .gate_request(gate_request),
    .tracker_request(tracker_request),
    .clk_core(clk_core),
    .lane_clk(lane_clk),
    .clk_utmi(clk_utmi),
    .spi_sck(spi_sck_root),
    .clk_uas(clk_uas),
    .clk_mirror(clk_mirror),
    .clk_feeder(clk_feeder),
    .clk_allocator(clk_allocator),
    .clk_lane0(clk_lane0),
    .clk_lane1(clk_lane1),
    .clk_buffer(clk_buffer),
    .clk_bist(clk_bist),
    .clk_passthrough(clk_passthrough),
    .clk_tracker(clk_tracker),
    .gate_enable(gate_enable),
    .tracker_enable(tracker_enable),
    .bist_mode_crossing(bist_mode_crossing),
    .clk_port_a(clk_port_a),
    .core_sys_rst(core_sys_rst),
    .core_rst(core_rst),
    .utmi_rst(utmi_rst),
    .core_soft_active(core_soft_active),
    .utmi_soft_pending(utmi_soft_pending)
  );

  // Wake every unit with registers one cycle ahead of the register bus
  assign register_wake = host_valid || reg_valid;

  // Watch the levels that the mirror engine follows
  assign mirror_levels = {lane_failed, lane_link_up};

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      mirror_levels_last <= '0;
      jbod_last <= 1'b0;
    end else begin
      mirror_levels_last <= mirror_levels;
      jbod_last <= cfg_jbod;
    end
  end

  // Request each root gate
  always_comb begin
    gate_request[uddevalla_pkg::GATE_UAS] = uas_busy || relay_busy || register_wake || out_valid || fill_valid
                                            || send_valid || status_valid || setup_valid_held || ep0_in_done_held
                                            || ep0_status_done_held || usb_bus_reset_held;
    gate_request[uddevalla_pkg::GATE_MIRROR] = mirror_busy || register_wake || cmd_valid || lane_done_valid != 2'b00
                                               || feed_done_valid || fill_done_valid
                                               || mirror_levels != mirror_levels_last || cfg_jbod != jbod_last;
    gate_request[uddevalla_pkg::GATE_FEEDER] = feeder_busy || feed_valid;
    gate_request[uddevalla_pkg::GATE_ALLOCATOR] = gate_request[uddevalla_pkg::GATE_UAS]
                                                  || gate_request[uddevalla_pkg::GATE_MIRROR]
                                                  || gate_request[uddevalla_pkg::GATE_FEEDER]
                                                  || reserve_valid || release_valid != 2'b00;
    gate_request[uddevalla_pkg::GATE_LANE0] = !lane_idle[0] || issue_lanes[0] || feeder_lanes[0]
                                              || lane_restart_held[0] || register_wake;
    gate_request[uddevalla_pkg::GATE_LANE1] = !lane_idle[1] || issue_lanes[1] || feeder_lanes[1]
                                              || lane_restart_held[1] || register_wake;
    gate_request[uddevalla_pkg::GATE_BUFFER] = req_valid != 4'b0000 || uas_buffer_wake || feeder_buffer_wake
                                               || lane_buffer_wake != 2'b00;
    gate_request[uddevalla_pkg::GATE_BIST] = register_wake;
    gate_request[uddevalla_pkg::GATE_PASSTHROUGH] = register_wake || lane_passthrough_busy != 2'b00;
  end

  // Request the tracker and window gate
  assign tracker_request = tracker_busy || register_wake;

  // Take a ready only from a unit whose clock runs in that cycle
  assign cmd_ready = mirror_cmd_ready && gate_enable[uddevalla_pkg::GATE_MIRROR];
  assign fill_ready = uas_fill_ready && gate_enable[uddevalla_pkg::GATE_UAS];
  assign send_ready = uas_send_ready && gate_enable[uddevalla_pkg::GATE_UAS];
  assign status_ready = uas_status_ready && gate_enable[uddevalla_pkg::GATE_UAS];
  assign lane_cmd_ready = lane_cmd_ready_raw
                          & {gate_enable[uddevalla_pkg::GATE_LANE1], gate_enable[uddevalla_pkg::GATE_LANE0]};
  assign lane_done_ready = mirror_done_ready & {2{gate_enable[uddevalla_pkg::GATE_MIRROR]}};
  assign feed_ready = feeder_feed_ready && gate_enable[uddevalla_pkg::GATE_FEEDER];
  assign reserve_ready = allocator_reserve_ready && gate_enable[uddevalla_pkg::GATE_ALLOCATOR];
  assign req_ready = crossbar_req_ready & {4{gate_enable[uddevalla_pkg::GATE_BUFFER]}};
  assign lane_data_ready = lane_data_ready_raw
                           & {gate_enable[uddevalla_pkg::GATE_LANE1], gate_enable[uddevalla_pkg::GATE_LANE0]};

  // Hold pulses from running units until the receiving clock runs
  pulse_hold #(
    .WIDTH(4)
  ) u_uas_pulse_hold (
    .clk(clk_core),
    .rst(core_rst),
    .enable(gate_enable[uddevalla_pkg::GATE_UAS]),
    .pulse({usb_bus_reset, ep0_status_done, ep0_in_done, setup_valid}),
    .held({usb_bus_reset_held, ep0_status_done_held, ep0_in_done_held, setup_valid_held})
  );

  pulse_hold u_lane0_pulse_hold (
    .clk(clk_core),
    .rst(core_rst),
    .enable(gate_enable[uddevalla_pkg::GATE_LANE0]),
    .pulse(lane_restart[0]),
    .held(lane_restart_held[0])
  );

  pulse_hold u_lane1_pulse_hold (
    .clk(clk_core),
    .rst(core_rst),
    .enable(gate_enable[uddevalla_pkg::GATE_LANE1]),
    .pulse(lane_restart[1]),
    .held(lane_restart_held[1])
  );

  // SPI register port
  spi_target u_spi_target (
    .clk(clk_core),
    .rst(core_sys_rst),
    .pll_lock(utmi_pll_lock),
    .spi_sck(spi_sck_root),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .test_mode(test_mode),
    .spi_miso(spi_miso),
    .host_valid(host_valid),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_done(host_done),
    .host_read_data(host_read_data)
  );

  // Interrupt causes in IRQ_STATUS bit order
  assign irq_source[0] = setup_event;
  assign irq_source[1] = ep0_event;
  assign irq_source[2] = iu_event;
  assign irq_source[3] = failure_raised || mirror_error_raised;
  assign irq_source[4] = rebuild_done;
  assign irq_source[5] = bist_done;
  assign irq_source[6] = usb_bus_reset;
  assign irq_source[7] = presence_changed;

  register_file #(
    .UNITS(7)
  ) u_register_file (
    .clk(clk_core),
    .rst(core_sys_rst),
    .core_rst(core_rst),
    .host_valid(host_valid),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_done(host_done),
    .host_read_data(host_read_data),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .unit_read_data(unit_read_data),
    .core_soft_active(core_soft_active),
    .utmi_soft_pending(utmi_soft_pending),
    .utmi_in_reset(utmi_in_reset),
    .high_speed(high_speed),
    .link_up(lane_link_up),
    .drive_present(drive_present),
    .frame_number(frame_number),
    .irq_source(irq_source),
    .cfg_jbod(cfg_jbod),
    .cfg_connect(cfg_connect),
    .cfg_configured(cfg_configured),
    .cfg_fast_timers(cfg_fast_timers),
    .cfg_address(cfg_address),
    .core_soft_reset(core_soft_reset),
    .utmi_soft_reset(utmi_soft_reset),
    .spi_irq_n(spi_irq_n)
  );

  // Drive power, presence and LEDs
  drive_control u_drive_control (
    .clk(clk_core),
    .rst(core_sys_rst),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data[1:0]),
    .reg_read_data(unit_read_data[4]),
    .drv_present_n(drv_present_n),
    .lane_busy(lane_busy),
    .lane_failed(lane_failed),
    .drv_pwr_en(drv_pwr_en),
    .drv_led_act(drv_led_act),
    .drv_led_fault(drv_led_fault),
    .drive_present(drive_present),
    .presence_changed(presence_changed),
    .failure_raised(failure_raised)
  );

  // USB device engine
  usb_device u_usb_device (
    .clk(clk_utmi),
    .rst(utmi_rst),
    .pll_lock(utmi_pll_lock),
    .utmi_rx_data(utmi_rx_data),
    .utmi_rx_valid(utmi_rx_valid),
    .utmi_rx_active(utmi_rx_active),
    .utmi_rx_error(utmi_rx_error),
    .utmi_line_state(utmi_line_state),
    .utmi_tx_ready(utmi_tx_ready),
    .utmi_tx_data(utmi_tx_data),
    .utmi_tx_valid(utmi_tx_valid),
    .utmi_op_mode(utmi_op_mode),
    .utmi_xcvr_select(utmi_xcvr_select),
    .utmi_term_select(utmi_term_select),
    .utmi_suspend_m(utmi_suspend_m),
    .link_ready(device_link_ready),
    .config_connect(device_config_connect),
    .config_configured(device_config_configured),
    .config_address(device_config_address),
    .config_fast_timers(device_config_fast_timers),
    .config_stall(device_config_stall),
    .config_ep0_stall(device_config_ep0_stall),
    .config_ep0_status_ready(device_config_ep0_status_ready),
    .config_toggle_reset(device_config_toggle_reset),
    .out_space(device_out_space),
    .out_space_next(device_out_space_next),
    .out_write_enable(device_out_write_enable),
    .out_write_address(device_out_write_address),
    .out_write_data(device_out_write_data),
    .out_commit(device_out_commit),
    .out_commit_endpoint(device_out_commit_endpoint),
    .out_commit_length(device_out_commit_length),
    .in_lookup_endpoint(device_in_lookup_endpoint),
    .in_found(device_in_found),
    .in_found_slot(device_in_found_slot),
    .in_found_length(device_in_found_length),
    .in_slot(device_in_slot),
    .in_read_enable(device_in_read_enable),
    .in_read_address(device_in_read_address),
    .in_read_data(device_in_read_data),
    .in_release(device_in_release),
    .setup_received(device_setup_received),
    .setup_data(device_setup_data),
    .ep0_in_done(device_ep0_in_done),
    .ep0_status_done(device_ep0_status_done),
    .sof(device_sof),
    .frame_number(device_frame_number),
    .high_speed(device_high_speed),
    .bus_reset(device_bus_reset)
  );

  // Packet buffers between the UTMI and core clocks
  usb_packet_bridge u_usb_packet_bridge (
    .clk_utmi(clk_utmi),
    .utmi_rst(utmi_rst),
    .clk_core(clk_core),
    .core_rst(core_rst),
    .clk_port_a(clk_port_a),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .device_link_ready(device_link_ready),
    .device_config_connect(device_config_connect),
    .device_config_configured(device_config_configured),
    .device_config_address(device_config_address),
    .device_config_fast_timers(device_config_fast_timers),
    .device_config_stall(device_config_stall),
    .device_config_ep0_stall(device_config_ep0_stall),
    .device_config_ep0_status_ready(device_config_ep0_status_ready),
    .device_config_toggle_reset(device_config_toggle_reset),
    .device_out_space(device_out_space),
    .device_out_space_next(device_out_space_next),
    .device_out_write_enable(device_out_write_enable),
    .device_out_write_address(device_out_write_address),
    .device_out_write_data(device_out_write_data),
    .device_out_commit(device_out_commit),
    .device_out_commit_endpoint(device_out_commit_endpoint),
    .device_out_commit_length(device_out_commit_length),
    .device_in_lookup_endpoint(device_in_lookup_endpoint),
    .device_in_found(device_in_found),
    .device_in_found_slot(device_in_found_slot),
    .device_in_found_length(device_in_found_length),
    .device_in_slot(device_in_slot),
    .device_in_read_enable(device_in_read_enable),
    .device_in_read_address(device_in_read_address),
    .device_in_read_data(device_in_read_data),
    .device_in_release(device_in_release),
    .device_setup_received(device_setup_received),
    .device_setup_data(device_setup_data),
    .device_ep0_in_done(device_ep0_in_done),
    .device_ep0_status_done(device_ep0_status_done),
    .device_sof(device_sof),
    .device_frame_number(device_frame_number),
    .device_high_speed(device_high_speed),
    .device_bus_reset(device_bus_reset),
    .out_valid(out_valid),
    .out_endpoint(out_endpoint),
    .out_length(out_length),
    .out_slot(out_slot),
    .out_release(out_release),
    .out_read_enable(out_read_enable),
    .out_read_address(out_read_address),
    .out_read_data(out_read_data),
    .in_ready(in_ready),
    .in_slot(in_slot),
    .in_write_enable(in_write_enable),
    .in_write_address(in_write_address),
    .in_write_data(in_write_data),
    .in_commit(in_commit),
    .in_endpoint(in_endpoint),
    .in_length(in_length),
    .setup_valid(setup_valid),
    .setup_data(setup_data),
    .ep0_stall(ep0_stall),
    .ep0_status_ready(ep0_status_ready),
    .ep0_in_done(ep0_in_done),
    .ep0_status_done(ep0_status_done),
    .cfg_connect(cfg_connect),
    .cfg_configured(cfg_configured),
    .cfg_address(cfg_address),
    .cfg_fast_timers(cfg_fast_timers),
    .cfg_stall(cfg_stall),
    .toggle_reset(toggle_reset),
    .usb_bus_reset(usb_bus_reset),
    .frame_number(frame_number),
    .high_speed(high_speed),
    .utmi_in_reset(utmi_in_reset),
    .clk_bist(clk_bist),
    .bist_mode(bist_mode),
    .bist_mode_crossing(bist_mode_crossing),
    .bist_select(bist_select[10:9]),
    .bist_port_b(bist_port_b),
    .bist_write(bist_write[10:9]),
    .bist_read(bist_read[10:9]),
    .bist_address(bist_address[10:9]),
    .bist_write_value(bist_write_value[10:9]),
    .bist_expect_value(bist_expect_value[10:9]),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_error(bist_error[10:9])
  );

  // Control endpoint and relayed IUs
  control_relay u_control_relay (
    .clk(clk_uas),
    .rst(core_rst),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(unit_read_data[0]),
    .setup_valid(setup_valid_held),
    .setup_data(setup_data),
    .ep0_stall(ep0_stall),
    .ep0_status_ready(ep0_status_ready),
    .ep0_in_done(ep0_in_done_held),
    .ep0_status_done(ep0_status_done_held),
    .cfg_stall(cfg_stall),
    .toggle_reset(toggle_reset),
    .relay_out_valid(relay_out_valid),
    .relay_out_iu(relay_out_iu),
    .relay_out_length(relay_out_length),
    .relay_read_enable(relay_read_enable),
    .relay_read_address(relay_read_address),
    .relay_read_data(relay_read_data),
    .relay_out_release(relay_out_release),
    .relay_in_request(relay_in_request),
    .relay_in_grant(relay_in_grant),
    .relay_in_write_enable(relay_in_write_enable),
    .relay_in_write_address(relay_in_write_address),
    .relay_in_write_data(relay_in_write_data),
    .relay_in_commit(relay_in_commit),
    .relay_in_cancel(relay_in_cancel),
    .relay_in_endpoint(relay_in_endpoint),
    .relay_in_length(relay_in_length),
    .relay_answer_valid(relay_answer_valid),
    .relay_answer_ready(relay_answer_ready),
    .relay_answer_kind(relay_answer_kind),
    .relay_answer_status(relay_answer_status),
    .relay_answer_sense_key(relay_answer_sense_key),
    .relay_answer_sense_code(relay_answer_sense_code),
    .relay_answer_sense_qualifier(relay_answer_sense_qualifier),
    .relay_iu_open(relay_iu_open),
    .relay_discard(relay_discard),
    .discard_event(discard_event),
    .setup_event(setup_event),
    .ep0_event(ep0_event),
    .iu_event(iu_event),
    .busy(relay_busy)
  );

  // UAS command unit, requester 0 and release port 1
  uas_command u_uas_command (
    .clk(clk_uas),
    .rst(core_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .out_valid(out_valid),
    .out_endpoint(out_endpoint),
    .out_length(out_length),
    .out_slot(out_slot),
    .out_release(out_release),
    .out_read_enable(out_read_enable),
    .out_read_address(out_read_address),
    .out_read_data(out_read_data),
    .in_ready(in_ready),
    .in_slot(in_slot),
    .in_write_enable(in_write_enable),
    .in_write_address(in_write_address),
    .in_write_data(in_write_data),
    .in_commit(in_commit),
    .in_endpoint(in_endpoint),
    .in_length(in_length),
    .usb_bus_reset(usb_bus_reset_held),
    .utmi_in_reset(utmi_in_reset),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_slot(cmd_slot),
    .cmd_write(cmd_write),
    .cmd_lun(cmd_lun),
    .cmd_lba(cmd_lba),
    .cmd_blocks(cmd_blocks),
    .fill_valid(fill_valid),
    .fill_ready(uas_fill_ready),
    .fill_slot(fill_slot),
    .fill_sector(fill_sector),
    .fill_count(fill_count),
    .fill_first(fill_first),
    .fill_done_valid(fill_done_valid),
    .fill_done_slot(fill_done_slot),
    .send_valid(send_valid),
    .send_ready(uas_send_ready),
    .send_slot(send_slot),
    .send_sector(send_sector),
    .send_count(send_count),
    .send_first(send_first),
    .send_error(send_error),
    .status_valid(status_valid),
    .status_ready(uas_status_ready),
    .status_slot(status_slot),
    .status_code(status_code),
    .req_valid(req_valid[0]),
    .req_write(req_write[0]),
    .req_address(req_address[0]),
    .req_write_data(req_write_data[0]),
    .req_ready(req_ready[0]),
    .rsp_valid(rsp_valid[0]),
    .rsp_read_data(rsp_read_data[0]),
    .release_valid(release_valid[1]),
    .release_sector(release_sector[1]),
    .relay_out_valid(relay_out_valid),
    .relay_out_iu(relay_out_iu),
    .relay_out_length(relay_out_length),
    .relay_read_enable(relay_read_enable),
    .relay_read_address(relay_read_address),
    .relay_read_data(relay_read_data),
    .relay_out_release(relay_out_release),
    .relay_in_request(relay_in_request),
    .relay_in_grant(relay_in_grant),
    .relay_in_write_enable(relay_in_write_enable),
    .relay_in_write_address(relay_in_write_address),
    .relay_in_write_data(relay_in_write_data),
    .relay_in_commit(relay_in_commit),
    .relay_in_cancel(relay_in_cancel),
    .relay_in_endpoint(relay_in_endpoint),
    .relay_in_length(relay_in_length),
    .relay_answer_valid(relay_answer_valid),
    .relay_answer_ready(relay_answer_ready),
    .relay_answer_kind(relay_answer_kind),
    .relay_answer_status(relay_answer_status),
    .relay_answer_sense_key(relay_answer_sense_key),
    .relay_answer_sense_code(relay_answer_sense_code),
    .relay_answer_sense_qualifier(relay_answer_sense_qualifier),
    .relay_iu_open(relay_iu_open),
    .relay_discard(relay_discard),
    .discard_event(discard_event),
    .bist_mode(bist_mode),
    .bist_select(bist_select[8]),
    .bist_write(bist_write[8]),
    .bist_read(bist_read[8]),
    .bist_address(bist_address[8]),
    .bist_write_value(bist_write_value[8]),
    .bist_expect_value(bist_expect_value[8]),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_error(bist_error[8]),
    .busy(uas_busy),
    .buffer_wake(uas_buffer_wake)
  );

  // Mirror engine
  mirror_engine #(
    .TRACKED_WRITES(uddevalla_pkg::TRACKED_WRITES)
  ) u_mirror_engine (
    .clk(clk_mirror),
    .clk_tracker(clk_tracker),
    .tracker_clock_on(tracker_enable),
    .rst(core_rst),
    .jbod(cfg_jbod),
    .cmd_valid(cmd_valid),
    .cmd_ready(mirror_cmd_ready),
    .cmd_slot(cmd_slot),
    .cmd_write(cmd_write),
    .cmd_lun(cmd_lun),
    .cmd_lba(cmd_lba),
    .cmd_blocks(cmd_blocks),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_slot(fill_slot),
    .fill_sector(fill_sector),
    .fill_count(fill_count),
    .fill_first(fill_first),
    .fill_done_valid(fill_done_valid),
    .fill_done_slot(fill_done_slot),
    .send_valid(send_valid),
    .send_ready(send_ready),
    .send_slot(send_slot),
    .send_sector(send_sector),
    .send_count(send_count),
    .send_first(send_first),
    .send_error(send_error),
    .status_valid(status_valid),
    .status_ready(status_ready),
    .status_slot(status_slot),
    .status_code(status_code),
    .lane_cmd_valid(lane_cmd_valid),
    .lane_cmd_ready(lane_cmd_ready),
    .lane_cmd_write(lane_cmd_write),
    .lane_cmd_tag(lane_cmd_tag),
    .lane_cmd_lba(lane_cmd_lba),
    .lane_cmd_count(lane_cmd_count),
    .lane_cmd_sector(lane_cmd_sector),
    .lane_done_valid(lane_done_valid),
    .lane_done_ready(mirror_done_ready),
    .lane_done_tag(lane_done_tag),
    .lane_done_error(lane_done_error),
    .lane_failed(lane_failed),
    .lane_link_up(lane_link_up),
    .lane_passthrough_busy(lane_passthrough_busy),
    .lane_restart(lane_restart),
    .feed_valid(feed_valid),
    .feed_ready(feed_ready),
    .feed_sector(feed_sector),
    .feed_count(feed_count),
    .feed_lanes(feed_lanes),
    .feed_tag(feed_tag),
    .feed_done_valid(feed_done_valid),
    .feed_done_tag(feed_done_tag),
    .reserve_valid(reserve_valid),
    .reserve_class(reserve_class),
    .reserve_count(reserve_count),
    .reserve_ready(reserve_ready),
    .reserve_sector(reserve_sector),
    .free_read(free_read),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(unit_read_data[1]),
    .irq(mirror_irq),
    .error_raised(mirror_error_raised),
    .rebuild_done(rebuild_done),
    .busy(mirror_busy),
    .tracker_busy(tracker_busy),
    .issue_lanes(issue_lanes)
  );

  // Sector rings
  sector_allocator u_sector_allocator (
    .clk(clk_allocator),
    .rst(core_rst),
    .reserve_valid(reserve_valid),
    .reserve_class(reserve_class),
    .reserve_count(reserve_count),
    .reserve_ready(allocator_reserve_ready),
    .reserve_sector(reserve_sector),
    .release_valid(release_valid),
    .release_sector(release_sector),
    .free_write(free_write),
    .free_read(free_read),
    .free_rebuild(free_rebuild)
  );

  // Banked sector buffer on its own gated clock
  buffer_crossbar u_buffer_crossbar (
    .clk(clk_buffer),
    .rst(core_rst),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_address(req_address),
    .req_write_data(req_write_data),
    .req_ready(crossbar_req_ready),
    .rsp_valid(rsp_valid),
    .rsp_read_data(rsp_read_data),
    .bist_mode(bist_mode),
    .bist_select(bist_select[7:0]),
    .bist_write(bist_write[7:0]),
    .bist_read(bist_read[7:0]),
    .bist_address(bist_address[7:0]),
    .bist_write_value(bist_write_value[7:0]),
    .bist_expect_value(bist_expect_value[7:0]),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_error(bist_error[7:0])
  );

  // Write and rebuild sectors to the lanes, requester 3 and release port 0
  lane_feeder u_lane_feeder (
    .clk(clk_feeder),
    .rst(core_rst),
    .feed_valid(feed_valid),
    .feed_ready(feeder_feed_ready),
    .feed_sector(feed_sector),
    .feed_count(feed_count),
    .feed_lanes(feed_lanes),
    .feed_tag(feed_tag),
    .req_valid(req_valid[3]),
    .req_address(req_address[3]),
    .req_ready(req_ready[3]),
    .rsp_valid(rsp_valid[3]),
    .rsp_read_data(rsp_read_data[3]),
    .lane_data(lane_data),
    .lane_data_valid(lane_data_valid),
    .lane_data_ready(lane_data_ready),
    .lane_data_tag(lane_data_tag),
    .release_valid(release_valid[0]),
    .release_sector(release_sector[0]),
    .feed_done_valid(feed_done_valid),
    .feed_done_tag(feed_done_tag),
    .busy(feeder_busy),
    .lane_request(feeder_lanes),
    .buffer_wake(feeder_buffer_wake)
  );

  // The feeder only reads
  assign req_write[3] = 1'b0;
  assign req_write_data[3] = '0;

  // SATA lane 0, requester 1
  sata_lane #(
    .LANE(0)
  ) u_lane0 (
    .clk(clk_lane0),
    .clk_free(clk_core),
    .rst(core_rst),
    .phy_tx_data(lane0_tx_data),
    .phy_tx_is_k(lane0_tx_is_k),
    .phy_tx_ready(lane0_tx_ready),
    .phy_rx_data(lane0_rx_data),
    .phy_rx_is_k(lane0_rx_is_k),
    .phy_rx_valid(lane0_rx_valid),
    .phy_comreset(lane0_comreset),
    .phy_link_up(lane0_link_up),
    .cmd_valid(lane_cmd_valid[0]),
    .cmd_ready(lane_cmd_ready_raw[0]),
    .cmd_write(lane_cmd_write),
    .cmd_tag(lane_cmd_tag),
    .cmd_lba(lane_cmd_lba),
    .cmd_count(lane_cmd_count),
    .cmd_sector(lane_cmd_sector),
    .write_data(lane_data),
    .write_data_valid(lane_data_valid[0]),
    .write_data_ready(lane_data_ready_raw[0]),
    .write_data_tag(lane_data_tag),
    .buf_valid(req_valid[1]),
    .buf_write(req_write[1]),
    .buf_address(req_address[1]),
    .buf_write_data(req_write_data[1]),
    .buf_ready(req_ready[1]),
    .done_valid(lane_done_valid[0]),
    .done_ready(lane_done_ready[0]),
    .done_tag(lane_done_tag[0]),
    .done_error(lane_done_error[0]),
    .done_aborted(lane_done_aborted[0]),
    .drive_present(drive_present[0]),
    .restart(lane_restart_held[0]),
    .failed(lane_failed[0]),
    .link_up(lane_link_up[0]),
    .busy(lane_busy[0]),
    .idle(lane_idle[0]),
    .buffer_wake(lane_buffer_wake[0]),
    .outstanding(lane_outstanding[0]),
    .passthrough_busy(lane_passthrough_busy[0]),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(unit_read_data[2]),
    .pt_start(pt_start[0]),
    .pt_data_in(pt_data_in),
    .pt_command(pt_command),
    .pt_device(pt_device),
    .pt_features(pt_features),
    .pt_lba(pt_lba),
    .pt_count(pt_count),
    .pt_end(pt_end[0]),
    .pt_end_failed(pt_end_failed[0]),
    .pt_end_refused(pt_end_refused[0]),
    .pt_data_error(pt_data_error[0]),
    .pt_status(pt_status[0]),
    .pt_error(pt_error[0]),
    .window_push(window_push[0]),
    .window_push_data(window_push_data[0]),
    .window_empty(window_empty),
    .window_hold(window_hold),
    .window_overflow(window_overflow[0])
  );

  // SATA lane 1, requester 2
  sata_lane #(
    .LANE(1)
  ) u_lane1 (
    .clk(clk_lane1),
    .clk_free(clk_core),
    .rst(core_rst),
    .phy_tx_data(lane1_tx_data),
    .phy_tx_is_k(lane1_tx_is_k),
    .phy_tx_ready(lane1_tx_ready),
    .phy_rx_data(lane1_rx_data),
    .phy_rx_is_k(lane1_rx_is_k),
    .phy_rx_valid(lane1_rx_valid),
    .phy_comreset(lane1_comreset),
    .phy_link_up(lane1_link_up),
    .cmd_valid(lane_cmd_valid[1]),
    .cmd_ready(lane_cmd_ready_raw[1]),
    .cmd_write(lane_cmd_write),
    .cmd_tag(lane_cmd_tag),
    .cmd_lba(lane_cmd_lba),
    .cmd_count(lane_cmd_count),
    .cmd_sector(lane_cmd_sector),
    .write_data(lane_data),
    .write_data_valid(lane_data_valid[1]),
    .write_data_ready(lane_data_ready_raw[1]),
    .write_data_tag(lane_data_tag),
    .buf_valid(req_valid[2]),
    .buf_write(req_write[2]),
    .buf_address(req_address[2]),
    .buf_write_data(req_write_data[2]),
    .buf_ready(req_ready[2]),
    .done_valid(lane_done_valid[1]),
    .done_ready(lane_done_ready[1]),
    .done_tag(lane_done_tag[1]),
    .done_error(lane_done_error[1]),
    .done_aborted(lane_done_aborted[1]),
    .drive_present(drive_present[1]),
    .restart(lane_restart_held[1]),
    .failed(lane_failed[1]),
    .link_up(lane_link_up[1]),
    .busy(lane_busy[1]),
    .idle(lane_idle[1]),
    .buffer_wake(lane_buffer_wake[1]),
    .outstanding(lane_outstanding[1]),
    .passthrough_busy(lane_passthrough_busy[1]),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(unit_read_data[3]),
    .pt_start(pt_start[1]),
    .pt_data_in(pt_data_in),
    .pt_command(pt_command),
    .pt_device(pt_device),
    .pt_features(pt_features),
    .pt_lba(pt_lba),
    .pt_count(pt_count),
    .pt_end(pt_end[1]),
    .pt_end_failed(pt_end_failed[1]),
    .pt_end_refused(pt_end_refused[1]),
    .pt_data_error(pt_data_error[1]),
    .pt_status(pt_status[1]),
    .pt_error(pt_error[1]),
    .window_push(window_push[1]),
    .window_push_data(window_push_data[1]),
    .window_empty(window_empty),
    .window_hold(window_hold),
    .window_overflow(window_overflow[1])
  );

  // Pass-through registers and data window, one command on the chip at a time
  sata_passthrough u_passthrough (
    .clk(clk_passthrough),
    .rst(core_rst),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(unit_read_data[6]),
    .link_up(lane_link_up),
    .lane_end(pt_end),
    .lane_end_failed(pt_end_failed),
    .lane_end_refused(pt_end_refused),
    .lane_data_error(pt_data_error),
    .lane_status(pt_status),
    .lane_error(pt_error),
    .window_push(window_push),
    .window_push_data(window_push_data),
    .pt_start(pt_start),
    .pt_data_in(pt_data_in),
    .pt_command(pt_command),
    .pt_device(pt_device),
    .pt_features(pt_features),
    .pt_lba(pt_lba),
    .pt_count(pt_count),
    .window_empty(window_empty),
    .window_hold(window_hold),
    .window_overflow(window_overflow)
  );

  // Memory BIST on its own gated clock
  memory_bist u_memory_bist (
    .clk(clk_bist),
    .rst(core_rst),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(unit_read_data[5]),
    .bist_mode(bist_mode),
    .bist_select(bist_select),
    .bist_port_b(bist_port_b),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_write_value(bist_write_value),
    .bist_expect_value(bist_expect_value),
    .bist_compare(bist_compare),
    .bist_clear(bist_clear),
    .bist_error(bist_error),
    .irq_done(bist_done)
  );

endmodule
