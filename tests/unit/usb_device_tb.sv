// USB device and packet bridge unit test
module usb_device_tb;

  localparam int HANDSHAKE_TURNAROUND = 4;
  localparam int DATA_TURNAROUND = 7;
  localparam int CHIRP_CYCLES = 1500;

  localparam logic [3:0] PID_OUT = 4'b0001;
  localparam logic [3:0] PID_IN = 4'b1001;
  localparam logic [3:0] PID_SOF = 4'b0101;
  localparam logic [3:0] PID_SETUP = 4'b1101;
  localparam logic [3:0] PID_PING = 4'b0100;
  localparam logic [3:0] PID_DATA0 = 4'b0011;
  localparam logic [3:0] PID_DATA1 = 4'b1011;
  localparam logic [3:0] PID_ACK = 4'b0010;
  localparam logic [3:0] PID_NAK = 4'b1010;
  localparam logic [3:0] PID_STALL = 4'b1110;
  localparam logic [3:0] PID_NYET = 4'b0110;
  localparam logic [3:0] PID_NONE = 4'b0000;

  // Clocks and resets
  logic clk_utmi = 1'b0;
  logic clk_core = 1'b0;
  logic utmi_rst = 1'b0;
  logic core_rst = 1'b1;
  logic pll_lock = 1'b0;

  always #8.333 clk_utmi = ~clk_utmi;
  always #4.1 clk_core = ~clk_core;

  // UTMI pins
  logic [7:0]  rx_data = 8'd0;
  logic        rx_valid = 1'b0;
  logic        rx_active = 1'b0;
  logic        rx_error = 1'b0;
  logic [1:0]  line_state = 2'b01;
  logic        tx_ready = 1'b0;
  logic [7:0]  tx_data;
  logic        tx_valid;
  logic [1:0]  op_mode;
  logic [1:0]  xcvr_select;
  logic        term_select;
  logic        suspend_m;

  // Device to bridge
  logic        link_ready;
  logic        config_connect;
  logic        config_configured;
  logic [6:0]  config_address;
  logic        config_fast_timers;
  logic [4:1]  config_stall;
  logic        config_ep0_stall;
  logic        config_ep0_status_ready;
  logic        config_toggle_reset;
  logic        out_space;
  logic        out_space_next;
  logic        out_write_enable;
  logic [6:0]  out_write_address;
  logic [31:0] out_write_data;
  logic        out_commit;
  logic [3:0]  out_commit_endpoint;
  logic [9:0]  out_commit_length;
  logic [3:0]  in_lookup_endpoint;
  logic        in_found;
  logic        in_found_slot;
  logic [9:0]  in_found_length;
  logic        in_slot_device;
  logic        in_read_enable;
  logic [6:0]  in_read_address;
  logic [31:0] in_read_data;
  logic        in_release;
  logic        setup_received;
  logic [63:0] setup_data_device;
  logic        ep0_in_done_device;
  logic        ep0_status_done_device;
  logic        sof;
  logic [10:0] frame_number_device;
  logic        high_speed_device;
  logic        bus_reset_device;

  // Core side
  logic        out_valid;
  logic [3:0]  out_endpoint;
  logic [9:0]  out_length;
  logic        out_slot;
  logic        out_release = 1'b0;
  logic        out_read_enable = 1'b0;
  logic [7:0]  out_read_address = 8'd0;
  logic [31:0] out_read_data;
  logic        in_ready;
  logic        in_slot;
  logic        in_write_enable = 1'b0;
  logic [7:0]  in_write_address = 8'd0;
  logic [31:0] in_write_data = 32'd0;
  logic        in_commit = 1'b0;
  logic [3:0]  in_endpoint = 4'd0;
  logic [9:0]  in_length = 10'd0;
  logic        setup_valid;
  logic [63:0] setup_data;
  logic        ep0_stall = 1'b0;
  logic        ep0_status_ready = 1'b0;
  logic        ep0_in_done;
  logic        ep0_status_done;
  logic        cfg_connect = 1'b0;
  logic        cfg_configured = 1'b0;
  logic [6:0]  cfg_address = 7'd0;
  logic        cfg_fast_timers = 1'b1;
  logic [4:1]  cfg_stall = 4'd0;
  logic        toggle_reset = 1'b0;
  logic        usb_bus_reset;
  logic [10:0] frame_number;
  logic        high_speed;
  logic        utmi_in_reset;
  logic [1:0]  bist_error;

  usb_device u_usb_device (
    .clk(clk_utmi),
    .rst(utmi_rst),
    .pll_lock(pll_lock),
    .utmi_rx_data(rx_data),
    .utmi_rx_valid(rx_valid),
    .utmi_rx_active(rx_active),
    .utmi_rx_error(rx_error),
    .utmi_line_state(line_state),
    .utmi_tx_ready(tx_ready),
    .utmi_tx_data(tx_data),
    .utmi_tx_valid(tx_valid),
    .utmi_op_mode(op_mode),
    .utmi_xcvr_select(xcvr_select),
    .utmi_term_select(term_select),
    .utmi_suspend_m(suspend_m),
    .link_ready(link_ready),
    .config_connect(config_connect),
    .config_configured(config_configured),
    .config_address(config_address),
    .config_fast_timers(config_fast_timers),
    .config_stall(config_stall),
    .config_ep0_stall(config_ep0_stall),
    .config_ep0_status_ready(config_ep0_status_ready),
    .config_toggle_reset(config_toggle_reset),
    .out_space(out_space),
    .out_space_next(out_space_next),
    .out_write_enable(out_write_enable),
    .out_write_address(out_write_address),
    .out_write_data(out_write_data),
    .out_commit(out_commit),
    .out_commit_endpoint(out_commit_endpoint),
    .out_commit_length(out_commit_length),
    .in_lookup_endpoint(in_lookup_endpoint),
    .in_found(in_found),
    .in_found_slot(in_found_slot),
    .in_found_length(in_found_length),
    .in_slot(in_slot_device),
    .in_read_enable(in_read_enable),
    .in_read_address(in_read_address),
    .in_read_data(in_read_data),
    .in_release(in_release),
    .setup_received(setup_received),
    .setup_data(setup_data_device),
    .ep0_in_done(ep0_in_done_device),
    .ep0_status_done(ep0_status_done_device),
    .sof(sof),
    .frame_number(frame_number_device),
    .high_speed(high_speed_device),
    .bus_reset(bus_reset_device)
  );

  usb_packet_bridge u_usb_packet_bridge (
    .clk_utmi(clk_utmi),
    .utmi_rst(utmi_rst),
    .clk_core(clk_core),
    .core_rst(core_rst),
    .clk_port_a(clk_utmi),
    .test_mode(1'b0),
    .scan_en  (1'b0),
    .device_link_ready(link_ready),
    .device_config_connect(config_connect),
    .device_config_configured(config_configured),
    .device_config_address(config_address),
    .device_config_fast_timers(config_fast_timers),
    .device_config_stall(config_stall),
    .device_config_ep0_stall(config_ep0_stall),
    .device_config_ep0_status_ready(config_ep0_status_ready),
    .device_config_toggle_reset(config_toggle_reset),
    .device_out_space(out_space),
    .device_out_space_next(out_space_next),
    .device_out_write_enable(out_write_enable),
    .device_out_write_address(out_write_address),
    .device_out_write_data(out_write_data),
    .device_out_commit(out_commit),
    .device_out_commit_endpoint(out_commit_endpoint),
    .device_out_commit_length(out_commit_length),
    .device_in_lookup_endpoint(in_lookup_endpoint),
    .device_in_found(in_found),
    .device_in_found_slot(in_found_slot),
    .device_in_found_length(in_found_length),
    .device_in_slot(in_slot_device),
    .device_in_read_enable(in_read_enable),
    .device_in_read_address(in_read_address),
    .device_in_read_data(in_read_data),
    .device_in_release(in_release),
    .device_setup_received(setup_received),
    .device_setup_data(setup_data_device),
    .device_ep0_in_done(ep0_in_done_device),
    .device_ep0_status_done(ep0_status_done_device),
    .device_sof(sof),
    .device_frame_number(frame_number_device),
    .device_high_speed(high_speed_device),
    .device_bus_reset(bus_reset_device),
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
    .clk_bist(clk_core),
    .bist_mode(1'b0),
    .bist_mode_crossing(1'b0),
    .bist_select(2'b00),
    .bist_port_b(1'b0),
    .bist_write(2'd0),
    .bist_read(2'd0),
    .bist_address('0),
    .bist_write_value(2'd0),
    .bist_expect_value(2'd0),
    .bist_compare(1'b0),
    .bist_clear(1'b0),
    .bist_error(bist_error)
  );

  // Bookkeeping
  int errors = 0;
  int utmi_cycle = 0;
  int rx_end_cycle = 0;
  int tx_start_cycle = 0;
  int setup_events = 0;
  int status_events = 0;
  int in_done_events = 0;
  int bus_reset_events = 0;
  logic [7:0] device_packet [$];
  logic [7:0] received [$];
  bit packet_ready = 1'b0;

  always @(posedge clk_utmi) begin
    utmi_cycle <= utmi_cycle + 1;
  end

  // Count core-side event pulses
  always @(posedge clk_core) begin
    if (!core_rst) begin
      setup_events <= setup_events + int'(setup_valid);
      status_events <= status_events + int'(ep0_status_done);
      in_done_events <= in_done_events + int'(ep0_in_done);
      bus_reset_events <= bus_reset_events + int'(usb_bus_reset);
    end
  end

  function automatic void fail(string message);
    $display("FAIL: %s (cycle %0d)", message, utmi_cycle);
    errors++;
  endfunction

  // CRCs as the host computes them
  function automatic logic [4:0] token_crc(logic [10:0] bits);
    logic [4:0] crc = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      if (crc[0] ^ bits[i]) begin
        crc = (crc >> 1) ^ 5'h14;
      end else begin
        crc = crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] data_crc(logic [7:0] bytes [$]);
    logic [15:0] crc = 16'hFFFF;
    foreach (bytes[n]) begin
      for (int i = 0; i < 8; i++) begin
        if (crc[0] ^ bytes[n][i]) begin
          crc = (crc >> 1) ^ 16'hA001;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  function automatic logic [7:0] pid_byte(logic [3:0] pid);
    return {~pid, pid};
  endfunction

  // Collect packets sent by the device, with a PHY that takes a byte most cycles
  always @(posedge clk_utmi) begin
    if (tx_valid && (op_mode == 2'b00)) begin
      if (tx_ready) begin
        device_packet.push_back(tx_data);
      end
      #1;
      tx_ready = ($urandom_range(0, 9) != 0) && (utmi_cycle > tx_start_cycle + 2);
    end else begin
      if (device_packet.size() != 0) begin
        received = device_packet;
        device_packet.delete();
        packet_ready = 1'b1;
      end
      #1;
      tx_ready = 1'b0;
    end
  end

  always @(posedge tx_valid) begin
    tx_start_cycle = utmi_cycle;
  end

  // Check that TxValid stays low in reset and before lock
  bit hold_off_failed = 1'b0;

  always @(posedge clk_utmi) begin
    if (tx_valid && (utmi_rst || !pll_lock) && !hold_off_failed) begin
      fail($sformatf("TxValid high with utmi_rst %b and pll_lock %b", utmi_rst, pll_lock));
      hold_off_failed = 1'b1;
    end
  end

  // Drive one packet into the receive pins
  task automatic host_send(logic [7:0] bytes [$], bit stuff_gaps = 1'b0);
    @(posedge clk_utmi);
    #1 rx_active = 1'b1;
    @(posedge clk_utmi);
    foreach (bytes[n]) begin
      #1 rx_valid = 1'b1;
      rx_data = bytes[n];
      @(posedge clk_utmi);
      if (stuff_gaps && ($urandom_range(0, 7) == 0)) begin
        #1 rx_valid = 1'b0;
        @(posedge clk_utmi);
      end
    end
    #1 rx_valid = 1'b0;
    @(posedge clk_utmi);
    #1 rx_active = 1'b0;
    rx_end_cycle = utmi_cycle;
    packet_ready = 1'b0;
  endtask

  task automatic send_token(logic [3:0] pid, logic [6:0] address, logic [3:0] endpoint);
    logic [10:0] bits = {endpoint, address};
    logic [15:0] field = {token_crc(bits), bits};
    logic [7:0] bytes [$];
    bytes.push_back(pid_byte(pid));
    bytes.push_back(field[7:0]);
    bytes.push_back(field[15:8]);
    host_send(bytes);
  endtask

  task automatic send_sof(logic [10:0] frame);
    send_token(PID_SOF, frame[6:0], frame[10:7]);
  endtask

  task automatic send_data(logic [3:0] pid, logic [7:0] payload [$], bit corrupt = 1'b0);
    logic [15:0] crc = data_crc(payload);
    logic [7:0] bytes [$];
    bytes.push_back(pid_byte(pid));
    foreach (payload[n]) begin
      bytes.push_back(payload[n]);
    end
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8] ^ {7'd0, corrupt});
    host_send(bytes, 1'b1);
  endtask

  // Wait for the device's answer and check the turnaround
  task automatic device_answer(output logic [7:0] bytes [$], input int limit);
    int waited = 0;
    while (!packet_ready && ((waited < 60) || tx_valid || (device_packet.size() != 0))) begin
      @(posedge clk_utmi);
      waited++;
    end
    bytes = received;
    if (!packet_ready) begin
      bytes.delete();
    end else if (tx_start_cycle - rx_end_cycle > limit) begin
      fail($sformatf("answer started %0d cycles after RxActive fell, limit %0d", tx_start_cycle - rx_end_cycle, limit));
    end
    packet_ready = 1'b0;
  endtask

  task automatic expect_handshake(logic [3:0] pid, string step);
    logic [7:0] bytes [$];
    device_answer(bytes, HANDSHAKE_TURNAROUND);
    if (pid == PID_NONE) begin
      if (bytes.size() != 0) begin
        fail($sformatf("%s: expected no answer, got PID %h", step, bytes[0]));
      end
    end else if (bytes.size() != 1) begin
      fail($sformatf("%s: expected handshake %h, got %0d bytes", step, pid_byte(pid), bytes.size()));
    end else if (bytes[0] != pid_byte(pid)) begin
      fail($sformatf("%s: expected handshake %h, got %h", step, pid_byte(pid), bytes[0]));
    end else begin
      $display("  %s: handshake %h after %0d cycles", step, bytes[0], tx_start_cycle - rx_end_cycle);
    end
  endtask

  task automatic expect_data(logic [3:0] pid, logic [7:0] payload [$], string step);
    logic [7:0] bytes [$];
    logic [7:0] body [$];
    logic [15:0] crc;
    device_answer(bytes, DATA_TURNAROUND);
    if (bytes.size() != payload.size() + 3) begin
      fail($sformatf("%s: expected %0d bytes, got %0d", step, payload.size() + 3, bytes.size()));
      return;
    end
    if (bytes[0] != pid_byte(pid)) begin
      fail($sformatf("%s: expected PID %h, got %h", step, pid_byte(pid), bytes[0]));
    end
    body = bytes[1:bytes.size() - 3];
    if (payload.size() == 0) begin
      body.delete();
    end
    foreach (payload[n]) begin
      if (body[n] != payload[n]) begin
        fail($sformatf("%s: byte %0d is %h, expected %h", step, n, body[n], payload[n]));
        break;
      end
    end
    crc = data_crc(payload);
    if ((bytes[bytes.size() - 2] != crc[7:0]) || (bytes[bytes.size() - 1] != crc[15:8])) begin
      fail($sformatf("%s: CRC16 %h%h, expected %h", step, bytes[bytes.size() - 1], bytes[bytes.size() - 2], crc));
    end
    $display("  %s: %0d data bytes after %0d cycles", step, payload.size(), tx_start_cycle - rx_end_cycle);
  endtask

  task automatic host_ack();
    logic [7:0] bytes [$];
    bytes.push_back(pid_byte(PID_ACK));
    repeat (2) @(posedge clk_utmi);
    host_send(bytes);
  endtask

  // Core-side helpers
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic core_read_out(output logic [7:0] bytes [$], output logic [3:0] endpoint, input int timeout);
    int waited = 0;
    int words;
    logic [31:0] word;
    bytes.delete();
    endpoint = 4'hF;
    while (!out_valid && (waited < timeout)) begin
      @(posedge clk_core);
      waited++;
    end
    if (!out_valid) begin
      return;
    end
    endpoint = out_endpoint;
    words = (int'(out_length) + 3) / 4;
    for (int w = 0; w < words; w++) begin
      #1 out_read_enable = 1'b1;
      out_read_address = {out_slot, 7'(w)};
      @(posedge clk_core);
      #1 out_read_enable = 1'b0;
      @(posedge clk_core);
      @(posedge clk_core);
      word = out_read_data;
      for (int b = 0; b < 4; b++) begin
        if (bytes.size() < int'(out_length)) begin
          bytes.push_back(word[8 * b +: 8]);
        end
      end
    end
    #1 out_release = 1'b1;
    @(posedge clk_core);
    #1 out_release = 1'b0;
  endtask

  task automatic core_commit_in(logic [3:0] endpoint, logic [7:0] payload [$]);
    int waited = 0;
    logic [31:0] word;
    while (!in_ready && (waited < 200)) begin
      @(posedge clk_core);
      waited++;
    end
    if (!in_ready) begin
      fail("in_ready never rose");
      return;
    end
    for (int w = 0; w < (payload.size() + 3) / 4; w++) begin
      word = 32'd0;
      for (int b = 0; b < 4; b++) begin
        if (4 * w + b < payload.size()) begin
          word[8 * b +: 8] = payload[4 * w + b];
        end
      end
      #1 in_write_enable = 1'b1;
      in_write_address = {in_slot, 7'(w)};
      in_write_data = word;
      @(posedge clk_core);
    end
    #1 in_write_enable = 1'b0;
    in_commit = 1'b1;
    in_endpoint = endpoint;
    in_length = 10'(payload.size());
    @(posedge clk_core);
    #1 in_commit = 1'b0;
  endtask

  function automatic void compare_bytes(logic [7:0] got [$], logic [7:0] want [$], string step);
    if (got.size() != want.size()) begin
      fail($sformatf("%s: %0d bytes, expected %0d", step, got.size(), want.size()));
      return;
    end
    foreach (want[n]) begin
      if (got[n] != want[n]) begin
        fail($sformatf("%s: byte %0d is %h, expected %h", step, n, got[n], want[n]));
        return;
      end
    end
  endfunction

  function automatic void make_payload(ref logic [7:0] payload [$], input int length, input int seed);
    payload.delete();
    for (int n = 0; n < length; n++) begin
      payload.push_back(8'((n * 7 + seed * 13 + (n >> 3)) & 8'hFF));
    end
  endfunction

  // Test sequence
  logic [7:0] payload [$];
  logic [7:0] second [$];
  logic [7:0] got [$];
  logic [7:0] setup_bytes [$];
  logic [7:0] empty [$];
  logic [3:0] endpoint;
  int chirp_start;
  int chirp_end;
  int reset_start;
  logic [10:0] frame = 11'd100;

  task automatic keep_alive();
    frame = frame + 11'd1;
    send_sof(frame);
  endtask

  initial begin
    $display("usb_device_tb: start");

    // Run the clocks before lock from power-up values. The UTMI reset reaches
    // the device two edges late, as through the reset synchronizer, so only the
    // lock holds TxValid low in those edges.
    $display("step: power-up before lock");
    repeat (2) @(posedge clk_utmi);
    #1 utmi_rst = 1'b1;
    repeat (20) @(posedge clk_core);

    // Lock, then release each reset three edges later
    $display("step: lock and release resets");
    #1 pll_lock = 1'b1;
    fork
      begin
        repeat (3) @(posedge clk_core);
        #1 core_rst = 1'b0;
      end
      begin
        repeat (3) @(posedge clk_utmi);
        #1 utmi_rst = 1'b0;
      end
    join
    repeat (20) @(posedge clk_utmi);
    if (op_mode != 2'b01 || term_select != 1'b0) begin
      fail("device presents itself before connect");
    end

    // Connect at full speed
    $display("step: connect");
    #1 cfg_connect = 1'b1;
    repeat (20) @(posedge clk_utmi);
    if (op_mode != 2'b00 || xcvr_select != 2'b01 || term_select != 1'b1) begin
      fail($sformatf("connect: op_mode %b xcvr %b term %b", op_mode, xcvr_select, term_select));
    end
    if (utmi_in_reset) begin
      fail("utmi_in_reset still high after both resets");
    end

    // Bus reset and chirp handshake with fast timers
    $display("step: bus reset and chirp");
    @(posedge clk_utmi);
    #1 line_state = 2'b00;
    reset_start = utmi_cycle;
    while (!(tx_valid && op_mode == 2'b10) && (utmi_cycle - reset_start < 100)) begin
      @(posedge clk_utmi);
    end
    chirp_start = utmi_cycle;
    if (!(tx_valid && op_mode == 2'b10 && xcvr_select == 2'b00 && term_select == 1'b1 && tx_data == 8'h00)) begin
      fail("device chirp K did not start");
    end
    $display("  chirp K starts %0d cycles after SE0", chirp_start - reset_start);
    #1 line_state = 2'b10;
    while (tx_valid && (utmi_cycle - chirp_start < 3000)) begin
      @(posedge clk_utmi);
    end
    chirp_end = utmi_cycle;
    $display("  chirp K lasts %0d cycles", chirp_end - chirp_start);
    if ((chirp_end - chirp_start < CHIRP_CYCLES) || (chirp_end - chirp_start > CHIRP_CYCLES + 4)) begin
      fail("chirp K length");
    end
    #1 line_state = 2'b00;
    repeat (10) @(posedge clk_utmi);
    for (int pair = 0; pair < 4 && term_select; pair++) begin
      #1 line_state = 2'b10;
      repeat (40) @(posedge clk_utmi);
      #1 line_state = 2'b01;
      repeat (40) @(posedge clk_utmi);
    end
    #1 line_state = 2'b00;
    repeat (5) @(posedge clk_utmi);
    if (op_mode != 2'b00 || xcvr_select != 2'b00 || term_select != 1'b0) begin
      fail("device did not switch to high speed");
    end
    core_wait(10);
    if (!high_speed) begin
      fail("high_speed not reported to the core");
    end
    if (bus_reset_events != 1) begin
      fail($sformatf("%0d bus reset events, expected 1", bus_reset_events));
    end

    // SETUP at address 0
    $display("step: setup");
    keep_alive();
    setup_bytes = '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h40, 8'h00};
    send_token(PID_SETUP, 7'd0, 4'd0);
    send_data(PID_DATA0, setup_bytes);
    expect_handshake(PID_ACK, "SETUP");
    core_wait(10);
    if (setup_events != 1 || setup_data != 64'h0040_0000_0100_0680) begin
      fail($sformatf("setup_valid %0d times, data %h", setup_events, setup_data));
    end
    core_wait(10);
    if (frame_number != frame) begin
      fail($sformatf("frame number %0d, expected %0d", frame_number, frame));
    end

    // Control read data stage through an IN slot, then the status stage
    $display("step: control read");
    make_payload(payload, 18, 1);
    core_commit_in(4'd0, payload);
    repeat (10) @(posedge clk_utmi);
    send_token(PID_IN, 7'd0, 4'd0);
    expect_data(PID_DATA1, payload, "EP0 IN data");
    host_ack();
    send_token(PID_OUT, 7'd0, 4'd0);
    send_data(PID_DATA1, empty);
    expect_handshake(PID_NAK, "EP0 status before ready");
    #1 ep0_status_ready = 1'b1;
    core_wait(20);
    send_token(PID_OUT, 7'd0, 4'd0);
    send_data(PID_DATA1, empty);
    expect_handshake(PID_ACK, "EP0 status");
    core_wait(10);
    if (in_done_events != 1 || status_events != 1) begin
      fail($sformatf("ep0_in_done %0d, ep0_status_done %0d", in_done_events, status_events));
    end
    #1 ep0_status_ready = 1'b0;

    // Configure address 5
    $display("step: configure");
    #1 cfg_address = 7'd5;
    cfg_configured = 1'b1;
    core_wait(30);
    keep_alive();

    // Bulk OUT of 512 bytes on EP1
    $display("step: bulk OUT 512 bytes");
    make_payload(payload, 512, 2);
    send_token(PID_OUT, 7'd5, 4'd1);
    send_data(PID_DATA0, payload);
    expect_handshake(PID_ACK, "bulk OUT");
    core_read_out(got, endpoint, 100);
    if (endpoint != 4'd1) begin
      fail($sformatf("OUT packet on endpoint %h", endpoint));
    end
    compare_bytes(got, payload, "bulk OUT data");

    // OUT to a different address is ignored
    send_token(PID_OUT, 7'd6, 4'd1);
    send_data(PID_DATA1, payload);
    expect_handshake(PID_NONE, "other address");

    // CRC error: no handshake, no packet
    $display("step: bulk OUT with CRC error");
    make_payload(second, 300, 3);
    send_token(PID_OUT, 7'd5, 4'd4);
    send_data(PID_DATA0, second, 1'b1);
    expect_handshake(PID_NONE, "CRC error");
    core_wait(20);
    if (out_valid) begin
      fail("packet with a CRC error reached the core");
    end

    // Fill both slots: ACK, then NYET, then NAK and PING
    $display("step: slot flow control");
    send_token(PID_OUT, 7'd5, 4'd4);
    send_data(PID_DATA0, second);
    expect_handshake(PID_ACK, "first slot");
    make_payload(payload, 512, 4);
    send_token(PID_OUT, 7'd5, 4'd1);
    send_data(PID_DATA1, payload);
    expect_handshake(PID_NYET, "second slot");
    send_token(PID_PING, 7'd5, 4'd1);
    expect_handshake(PID_NAK, "PING while full");
    send_token(PID_OUT, 7'd5, 4'd1);
    send_data(PID_DATA0, payload);
    expect_handshake(PID_NAK, "OUT while full");
    core_read_out(got, endpoint, 100);
    if (endpoint != 4'd4) begin
      fail($sformatf("first queued packet on endpoint %h", endpoint));
    end
    compare_bytes(got, second, "EP4 data");
    core_wait(10);
    send_token(PID_PING, 7'd5, 4'd1);
    expect_handshake(PID_ACK, "PING with space");
    core_read_out(got, endpoint, 100);
    compare_bytes(got, payload, "EP1 second data");

    // Repeated data toggle is acknowledged and dropped
    send_token(PID_OUT, 7'd5, 4'd1);
    send_data(PID_DATA1, payload);
    expect_handshake(PID_ACK, "repeated toggle");
    core_wait(20);
    if (out_valid) begin
      fail("repeated packet reached the core");
    end
    keep_alive();

    // IN with and without a committed slot
    $display("step: bulk IN");
    send_token(PID_IN, 7'd5, 4'd2);
    expect_handshake(PID_NAK, "IN without packet");
    make_payload(payload, 512, 5);
    core_commit_in(4'd3, payload);
    make_payload(second, 13, 6);
    core_commit_in(4'd2, second);
    repeat (10) @(posedge clk_utmi);
    send_token(PID_IN, 7'd5, 4'd2);
    expect_data(PID_DATA0, second, "EP2 IN passes EP3");
    host_ack();
    send_token(PID_IN, 7'd5, 4'd3);
    expect_data(PID_DATA0, payload, "EP3 IN 512 bytes");
    send_token(PID_IN, 7'd5, 4'd3);
    expect_data(PID_DATA0, payload, "EP3 IN retry without ACK");
    host_ack();
    send_token(PID_IN, 7'd5, 4'd3);
    expect_handshake(PID_NAK, "EP3 IN after ACK");
    second.delete();
    core_commit_in(4'd3, second);
    repeat (10) @(posedge clk_utmi);
    send_token(PID_IN, 7'd5, 4'd3);
    expect_data(PID_DATA1, second, "EP3 zero-length");
    host_ack();

    // Stall
    $display("step: stall");
    #1 cfg_stall = 4'b0010;
    core_wait(30);
    send_token(PID_IN, 7'd5, 4'd2);
    expect_handshake(PID_STALL, "stalled EP2");
    #1 cfg_stall = 4'b0000;
    core_wait(30);
    keep_alive();

    // Core reset alone: bulk NAK until configured again
    $display("step: core reset alone");
    make_payload(payload, 64, 7);
    #1 core_rst = 1'b1;
    core_wait(16);
    send_token(PID_OUT, 7'd5, 4'd1);
    send_data(PID_DATA0, payload);
    expect_handshake(PID_NAK, "OUT during core reset");
    send_token(PID_SETUP, 7'd5, 4'd0);
    send_data(PID_DATA0, setup_bytes);
    expect_handshake(PID_NONE, "SETUP during core reset");
    #1 core_rst = 1'b0;
    core_wait(40);
    send_token(PID_OUT, 7'd5, 4'd1);
    send_data(PID_DATA0, payload);
    expect_handshake(PID_NAK, "OUT before configured again");
    #1 cfg_configured = 1'b0;
    core_wait(20);
    #1 cfg_configured = 1'b1;
    core_wait(30);
    send_token(PID_OUT, 7'd5, 4'd1);
    send_data(PID_DATA0, payload);
    expect_handshake(PID_ACK, "OUT after configured again");
    core_read_out(got, endpoint, 100);
    compare_bytes(got, payload, "OUT after core reset");

    // UTMI reset alone in mid-packet: TxValid falls with the reset, and the
    // core side reports it and clears
    $display("step: utmi reset alone");
    make_payload(payload, 512, 8);
    core_commit_in(4'd3, payload);
    repeat (10) @(posedge clk_utmi);
    send_token(PID_IN, 7'd5, 4'd3);
    repeat (DATA_TURNAROUND + 1) @(posedge clk_utmi);
    if (!tx_valid) begin
      fail("IN packet not being sent before utmi reset");
    end
    repeat (20) @(posedge clk_utmi);
    #1 line_state = 2'b01;
    utmi_rst = 1'b1;
    @(posedge clk_utmi);
    #1 packet_ready = 1'b0;
    core_wait(8);
    if (!utmi_in_reset || in_ready || out_valid) begin
      fail("core side open during utmi reset");
    end
    repeat (16) @(posedge clk_utmi);
    #1 utmi_rst = 1'b0;
    core_wait(40);
    if (utmi_in_reset || !in_ready) begin
      fail("core side not back after utmi reset");
    end
    if (op_mode != 2'b00 || xcvr_select != 2'b01 || term_select != 1'b1) begin
      fail("device not back at full speed after utmi reset");
    end

    if (errors == 0) begin
      $display("UNIT PASS usb_device_tb");
    end else begin
      $display("UNIT FAIL usb_device_tb: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #3ms;
    $display("UNIT FAIL usb_device_tb: timeout");
    $finish;
  end

endmodule
