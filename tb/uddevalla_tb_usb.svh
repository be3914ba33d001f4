// USB device answers, control endpoint and bus states

  // Keep the host's scheduler off the bus, so that the bench can send packets of its own
  task usb_hold_host();
    host.uas_stop = 1'b1;
    host.sof_enabled = 1'b0;
    while (host.requests.size() > 0) begin
      #1us;
    end

    // Let a transaction or SOF already started end
    wait_us(15);
    while (usb_to_device.size() > 0 || device_transmitting) begin
      #100ns;
    end
  endtask

  task usb_release_host();
    host.next_sof = utmi_cycle + 60;
    host.sof_enabled = 1'b1;
    host.uas_stop = 1'b0;
    -> host.work_event;
  endtask

  // One packet on the bus, and the device's answer if one is wanted
  task usb_raw(byte unsigned bytes[$], bit wants_answer, output usb_packet answer, input bit rx_error = 1'b0);
    usb_packet packet;
    packet = new;
    packet.data = bytes;
    packet.wants_answer = wants_answer;
    packet.rx_error = rx_error;
    packet.not_before = bus_free_cycle + HOST_GAP;
    usb_to_device.push_back(packet);
    while (!packet.done) begin
      @(usb_event);
    end
    answer = null;
    if (wants_answer) begin
      host.receive(answer, packet);
    end
  endtask

  function string usb_answer_name(usb_packet answer);
    if (answer == null) begin
      return "none";
    end
    if (answer.data.size() == 1) begin
      return host.pid_name(answer.data[0]);
    end
    return $sformatf("%s of %0d bytes", host.pid_name(answer.data[0]), answer.data.size() - 3);
  endfunction

  // Token alone, answered by a handshake or a data packet
  task usb_token(byte unsigned pid, int address, int endpoint, output usb_packet answer, input bit crc_bad = 1'b0,
                 input bit rx_error = 1'b0);
    byte unsigned bytes[$];
    host.token(pid, address, endpoint, bytes);
    if (crc_bad) begin
      bytes[2] = bytes[2] ^ 8'h80;
    end
    usb_raw(bytes, 1'b1, answer, rx_error);
  endtask

  // Token and data packet, answered by a handshake
  task usb_token_data(byte unsigned pid, int address, int endpoint, byte unsigned data_pid, byte unsigned payload[$],
                      output usb_packet answer, input bit crc_bad = 1'b0, input bit rx_error = 1'b0);
    byte unsigned bytes[$];
    usb_packet none;
    host.token(pid, address, endpoint, bytes);
    usb_raw(bytes, 1'b0, none);
    host.data_packet(data_pid, payload, 0, payload.size(), bytes);
    if (crc_bad) begin
      bytes[bytes.size() - 1] = bytes[bytes.size() - 1] ^ 8'h01;
    end
    usb_raw(bytes, 1'b1, answer, rx_error);
  endtask

  task usb_ack();
    usb_packet none;
    usb_raw('{PID_ACK}, 1'b0, none);
  endtask

  task expect_answer(usb_packet answer, string expected, string what);
    check(usb_answer_name(answer) == expected, $sformatf("%s answered %s, expected %s", what, usb_answer_name(answer), expected));
  endtask

  // Zero-length READ or WRITE, answered at once with GOOD and never passed to a drive
  task zero_length_command(bit write, string what);
    command_record command;
    int unsigned taken[2];
    realtime limit;
    int tag;
    taken[0] = drive[0].commands_taken;
    taken[1] = drive[1].commands_taken;
    tag = host.free_tag();
    command = host.submit(write, 0, 4096, 0, tag);
    limit = $realtime + 200us;
    while (!command.done && $realtime < limit) begin
      #1us;
    end
    check(command.done && command.iu_type == IU_SENSE && command.status == SCSI_GOOD && command.read_data.size() == 0,
          $sformatf("%s: zero-length %s of tag %0d ends with a GOOD Sense IU", what, write ? "WRITE" : "READ", tag));
    check(drive[0].commands_taken == taken[0] && drive[1].commands_taken == taken[1],
          $sformatf("%s: zero-length command reaches no drive", what));
  endtask

  // Tokens and packets that the device must ignore
  task check_usb_ignored_packets();
    usb_packet answer;
    byte unsigned payload[$];
    byte unsigned bytes[$];
    logic [31:0] status_before;
    logic [31:0] status_after;
    int unsigned relayed;
    bit [1:0] toggles;
    $display("%0t packets that the device ignores", $realtime);
    usb_hold_host();
    u_mcu.read_register(REG_RELAY_STATUS, status_before);
    relayed = u_mcu.relayed_seen;
    toggles = {host.toggle_out[EP_COMMAND_NUMBER], host.toggle_in[EP_STATUS_NUMBER]};

    // Endpoints and directions that the device does not have
    usb_token(PID_IN, host.address, EP_COMMAND_NUMBER, answer);
    expect_answer(answer, "none", "IN on the command pipe");
    usb_token(PID_IN, host.address, EP_DATA_OUT_NUMBER, answer);
    expect_answer(answer, "none", "IN on the data-out pipe");
    usb_token(PID_IN, host.address, 5, answer);
    expect_answer(answer, "none", "IN on endpoint 5");
    usb_token(PID_PING, host.address, EP_DATA_IN_NUMBER, answer);
    expect_answer(answer, "none", "PING on the data-in pipe");
    payload = '{8{8'h5A}};
    usb_token_data(PID_OUT, host.address, EP_STATUS_NUMBER, PID_DATA0, payload, answer);
    expect_answer(answer, "none", "OUT on the status pipe");

    // Another address, a bad CRC5, a bad PID check and a receive error
    usb_token(PID_IN, host.address + 1, EP_STATUS_NUMBER, answer);
    expect_answer(answer, "none", "IN to another address");
    usb_token(PID_IN, host.address, EP_STATUS_NUMBER, answer, 1'b1);
    expect_answer(answer, "none", "IN with a bad CRC5");
    host.token(PID_IN, host.address, EP_STATUS_NUMBER, bytes);
    bytes[0] = PID_IN ^ 8'h10;
    usb_raw(bytes, 1'b1, answer);
    expect_answer(answer, "none", "IN whose PID check fails");
    usb_token(PID_IN, host.address, EP_STATUS_NUMBER, answer, 1'b0, 1'b1);
    expect_answer(answer, "none", "IN ending with RxError");

    // Command pipe data that must never reach the core
    payload = '{32{8'h00}};
    payload[0] = IU_COMMAND;
    payload[3] = 8'd90;
    payload[16] = OP_TEST_UNIT_READY;
    usb_token_data(PID_OUT, host.address, EP_COMMAND_NUMBER, toggles[1] ? PID_DATA1 : PID_DATA0, payload, answer, 1'b1);
    expect_answer(answer, "none", "command IU with a bad CRC16");
    usb_token_data(PID_OUT, host.address, EP_COMMAND_NUMBER, toggles[1] ? PID_DATA1 : PID_DATA0, payload, answer, 1'b0, 1'b1);
    expect_answer(answer, "none", "command IU ending with RxError");
    payload = '{513{8'h00}};
    payload[0] = IU_COMMAND;
    payload[16] = OP_TEST_UNIT_READY;
    usb_token_data(PID_OUT, host.address, EP_COMMAND_NUMBER, toggles[1] ? PID_DATA1 : PID_DATA0, payload, answer);
    expect_answer(answer, "none", "command packet of 513 bytes");

    // Data packet after a token to another address
    usb_token(PID_OUT, host.address + 1, EP_COMMAND_NUMBER, answer);
    payload = '{8{8'h00}};
    host.data_packet(PID_DATA0, payload, 0, 8, bytes);
    usb_raw(bytes, 1'b1, answer);
    expect_answer(answer, "none", "data packet without a token");

    // SETUP with a data stage of 7 bytes, or with DATA1
    payload = '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h12, 8'h00};
    usb_token_data(PID_SETUP, host.address, 0, PID_DATA1, payload, answer);
    expect_answer(answer, "none", "SETUP with DATA1");
    void'(payload.pop_back());
    usb_token_data(PID_SETUP, host.address, 0, PID_DATA0, payload, answer);
    expect_answer(answer, "none", "SETUP with 7 bytes");

    // Nothing reached the relay, and the pipes' toggles still work
    wait_us(2);
    u_mcu.read_register(REG_RELAY_STATUS, status_after);
    check(status_after[11:8] == status_before[11:8] && !status_after[0] && u_mcu.relayed_seen == relayed,
          $sformatf("ignored packets reach no relay register (RELAY_STATUS %08h, before %08h)", status_after, status_before));
    usb_release_host();
    zero_length_command(1'b0, "after ignored packets");
  endtask

  // Write the halt bits and check the answers of the four bulk pipes
  task expect_bulk_answers(string answer_in, string answer_ping, string answer_out, string what);
    usb_packet answer;
    byte unsigned payload[$];
    usb_token(PID_IN, host.address, EP_STATUS_NUMBER, answer);
    expect_answer(answer, answer_in, {what, ": IN on the status pipe"});
    usb_token(PID_IN, host.address, EP_DATA_IN_NUMBER, answer);
    expect_answer(answer, answer_in, {what, ": IN on the data-in pipe"});
    usb_token(PID_PING, host.address, EP_COMMAND_NUMBER, answer);
    expect_answer(answer, answer_ping, {what, ": PING on the command pipe"});
    usb_token(PID_PING, host.address, EP_DATA_OUT_NUMBER, answer);
    expect_answer(answer, answer_ping, {what, ": PING on the data-out pipe"});
    if (answer_out != "") begin
      payload = '{512{8'h00}};
      usb_token_data(PID_OUT, host.address, EP_DATA_OUT_NUMBER, host.toggle_out[EP_DATA_OUT_NUMBER] ? PID_DATA1 : PID_DATA0,
                     payload, answer);
      expect_answer(answer, answer_out, {what, ": OUT on the data-out pipe"});
      payload = '{32{8'h00}};
      usb_token_data(PID_OUT, host.address, EP_COMMAND_NUMBER, host.toggle_out[EP_COMMAND_NUMBER] ? PID_DATA1 : PID_DATA0,
                     payload, answer);
      expect_answer(answer, answer_out, {what, ": OUT on the command pipe"});
    end
  endtask

  // Give the command and status pipes toggle 1, so that a toggle reset shows
  task usb_odd_toggles();
    for (int i = 0; i < 3 && !(host.toggle_out[EP_COMMAND_NUMBER] && host.toggle_in[EP_STATUS_NUMBER]); i++) begin
      zero_length_command(1'b1, "toggle set-up");
    end
    check(host.toggle_out[EP_COMMAND_NUMBER] || host.toggle_in[EP_STATUS_NUMBER], "a bulk toggle at DATA1 before its reset");
  endtask

  task usb_host_toggles_reset();
    for (int endpoint = 1; endpoint <= 4; endpoint++) begin
      host.toggle_out[endpoint] = 1'b0;
      host.toggle_in[endpoint] = 1'b0;
      host.ping_needed[endpoint] = 1'b0;
    end
  endtask

  // Halted bulk endpoints answer STALL, and clearing a halt or toggle_reset restarts the toggles at DATA0
  task check_usb_endpoint_halt();
    usb_packet answer;
    logic [31:0] value;
    $display("%0t bulk endpoint halts and toggle reset", $realtime);
    usb_odd_toggles();
    usb_hold_host();
    u_mcu.expect_register(REG_ENDPOINT_CONTROL, 32'h0);
    u_mcu.write_register(REG_ENDPOINT_CONTROL, 32'h0000_001E);
    u_mcu.read_register(REG_ENDPOINT_CONTROL, value);
    check(value == 32'h0000_001E, $sformatf("ENDPOINT_CONTROL reads %08h after halting endpoints 1 to 4", value));
    wait_us(1);
    expect_bulk_answers("STALL", "STALL", "STALL", "halted pipes");

    // One pipe halted alone
    u_mcu.write_register(REG_ENDPOINT_CONTROL, 32'h0000_0004);
    wait_us(1);
    usb_token(PID_IN, host.address, EP_STATUS_NUMBER, answer);
    expect_answer(answer, "STALL", "status pipe halted alone");
    usb_token(PID_IN, host.address, EP_DATA_IN_NUMBER, answer);
    expect_answer(answer, "NAK", "data-in pipe beside a halted status pipe");
    u_mcu.write_register(REG_ENDPOINT_CONTROL, 32'h0);
    wait_us(1);
    expect_bulk_answers("NAK", "ACK", "", "halts cleared");
    usb_host_toggles_reset();
    usb_release_host();
    zero_length_command(1'b1, "toggles after a cleared halt");

    // Toggle reset of all four bulk pipes
    usb_odd_toggles();
    usb_hold_host();
    u_mcu.write_register(REG_ENDPOINT_CONTROL, 32'h0000_0100);
    u_mcu.read_register(REG_ENDPOINT_CONTROL, value);
    check(value == 32'h0, $sformatf("ENDPOINT_CONTROL reads %08h after a toggle reset, bit 8 reads 0", value));
    usb_host_toggles_reset();
    usb_release_host();
    zero_length_command(1'b0, "toggles after toggle_reset");
  endtask

  // Wait for relay interrupt causes with the microcontroller's service off, and clear them
  task relay_wait_irq(int irq_bit, string what);
    u_mcu.poll_register(REG_IRQ_STATUS, 32'(1) << irq_bit, 32'(1) << irq_bit, 100, what);
    u_mcu.write_register(REG_IRQ_STATUS, 32'(1) << irq_bit);
  endtask

  function logic [31:0] setup_word(byte unsigned setup[$], int first);
    return {setup[first + 3], setup[first + 2], setup[first + 1], setup[first]};
  endfunction

  // SETUP taken by the relay, with its bytes and count
  task relay_setup(byte unsigned setup[$], int unsigned count, string what);
    usb_packet answer;
    logic [31:0] value;
    usb_token_data(PID_SETUP, host.address, 0, PID_DATA0, setup, answer);
    expect_answer(answer, "ACK", {what, ": SETUP"});
    relay_wait_irq(IRQ_SETUP, {what, ": SETUP interrupt"});
    u_mcu.read_register(REG_RELAY_STATUS, value);
    check(value[11:8] == 4'(count), $sformatf("%s: RELAY_STATUS %08h counts SETUP %0d", what, value, count % 16));
    u_mcu.expect_register(REG_SETUP_LOW, setup_word(setup, 0));
    u_mcu.expect_register(REG_SETUP_HIGH, setup_word(setup, 4));
  endtask

  // Control read, control write and a stalled request, driven packet by packet
  task check_usb_control_endpoint();
    usb_packet answer;
    byte unsigned setup[$];
    byte unsigned data[$];
    byte unsigned empty[$];
    logic [31:0] value;
    logic [31:0] word;
    logic [31:0] mask;
    int unsigned count;
    $display("%0t control endpoint packet by packet", $realtime);
    usb_hold_host();
    u_mcu.service_enabled = 1'b0;
    while (u_mcu.busy) begin
      #100ns;
    end
    u_mcu.write_register(REG_IRQ_STATUS, 32'h0000_0007);
    u_mcu.read_register(REG_RELAY_STATUS, value);
    count = value[11:8];

    // Control read of 18 bytes; the status stage waits for status ready, also for PING
    setup = '{8'h80, 8'h06, 8'h00, 8'h01, 8'h00, 8'h00, 8'h12, 8'h00};
    count++;
    relay_setup(setup, count, "control read");
    usb_token(PID_IN, host.address, 0, answer);
    expect_answer(answer, "NAK", "control read: IN before the data is committed");
    for (int i = 0; i < 18; i++) begin
      data.push_back(8'(8'h31 * i + 8'h07));
    end
    u_mcu.write_register(REG_IN_CONTROL, IN_OPEN);
    u_mcu.poll_register(REG_RELAY_STATUS, 32'(1) << RELAY_IN_OPEN, 32'(1) << RELAY_IN_OPEN, 50, "control read: IN packet opens");
    for (int i = 0; i < 18; i += 4) begin
      word = 32'h0;
      for (int j = 0; j < 4 && i + j < 18; j++) begin
        word[8 * j +: 8] = data[i + j];
      end
      u_mcu.write_register(REG_IN_DATA, word);
    end
    u_mcu.read_register(REG_IN_DATA, value);
    check(value[6:0] == 7'd5, $sformatf("control read: IN_DATA counts %0d words written, expected 5", value[6:0]));
    u_mcu.write_register(REG_IN_CONTROL, IN_COMMIT | (32'd18 << 16));
    wait_us(1);
    usb_token(PID_IN, host.address, 0, answer);
    expect_answer(answer, "DATA1 of 18 bytes", "control read: data stage");
    if (answer != null && answer.data.size() == 21) begin
      for (int i = 0; i < 18; i++) begin
        check(answer.data[1 + i] == data[i], $sformatf("control read: data stage byte %0d is %02h, expected %02h", i, answer.data[1 + i], data[i]));
      end
      usb_ack();
    end
    relay_wait_irq(IRQ_EP0_DONE, "control read: IN packet acknowledged");
    usb_token(PID_PING, host.address, 0, answer);
    expect_answer(answer, "NAK", "control read: PING before status ready");
    usb_token_data(PID_OUT, host.address, 0, PID_DATA1, empty, answer);
    expect_answer(answer, "NAK", "control read: status OUT before status ready");
    u_mcu.write_register(REG_EP0_CONTROL, EP0_STATUS_READY);
    wait_us(1);
    usb_token(PID_PING, host.address, 0, answer);
    expect_answer(answer, "ACK", "control read: PING with status ready");
    usb_token_data(PID_OUT, host.address, 0, PID_DATA1, empty, answer);
    expect_answer(answer, "ACK", "control read: status OUT with status ready");
    relay_wait_irq(IRQ_EP0_DONE, "control read: status stage ends");
    u_mcu.expect_register(REG_EP0_CONTROL, 32'h0, 32'h3);

    // Control write of 10 bytes; the data reaches the relay's OUT registers
    setup = '{8'h40, 8'h01, 8'h34, 8'h12, 8'h00, 8'h00, 8'h0A, 8'h00};
    count++;
    relay_setup(setup, count, "control write");
    data.delete();
    for (int i = 0; i < 10; i++) begin
      data.push_back(8'(8'hA3 + 8'h1D * i));
    end
    usb_token_data(PID_OUT, host.address, 0, PID_DATA1, data, answer);
    check(usb_answer_name(answer) == "ACK" || usb_answer_name(answer) == "NYET",
          $sformatf("control write: data stage answered %s", usb_answer_name(answer)));
    relay_wait_irq(IRQ_EP0_DONE, "control write: EP0 OUT data held");
    u_mcu.read_register(REG_RELAY_STATUS, value);
    check(value[RELAY_HELD] && !value[RELAY_HELD_IU] && value[25:16] == 10'd10,
          $sformatf("control write: RELAY_STATUS %08h holds EP0 OUT data of 10 bytes", value));
    for (int i = 0; i < 3; i++) begin
      u_mcu.read_register(REG_OUT_DATA, value);
      word = 32'h0;
      mask = 32'h0;
      for (int j = 0; j < 4 && 4 * i + j < 10; j++) begin
        word[8 * j +: 8] = data[4 * i + j];
        mask[8 * j +: 8] = 8'hFF;
      end

      // Bytes past the length in the last word are not specified
      check((value & mask) == word, $sformatf("control write: OUT_DATA word %0d reads %08h, expected %08h", i, value, word));
    end
    u_mcu.read_register(REG_OUT_CONTROL, value);
    check(value[6:0] == 7'd3, $sformatf("control write: OUT_CONTROL counts %0d words popped, expected 3", value[6:0]));
    u_mcu.expect_register(REG_OUT_DATA, 32'h0);
    u_mcu.write_register(REG_OUT_CONTROL, 32'h1);
    u_mcu.read_register(REG_RELAY_STATUS, value);
    check(!value[RELAY_HELD], $sformatf("control write: RELAY_STATUS %08h holds nothing after the release", value));
    u_mcu.expect_register(REG_OUT_DATA, 32'h0);
    usb_token(PID_IN, host.address, 0, answer);
    expect_answer(answer, "NAK", "control write: status IN before status ready");
    u_mcu.write_register(REG_EP0_CONTROL, EP0_STATUS_READY);
    wait_us(1);
    usb_token(PID_IN, host.address, 0, answer);
    expect_answer(answer, "DATA1 of 0 bytes", "control write: status IN with status ready");
    if (answer != null && answer.data.size() == 3) begin
      usb_ack();
    end
    relay_wait_irq(IRQ_EP0_DONE, "control write: status stage ends");
    u_mcu.expect_register(REG_EP0_CONTROL, 32'h0, 32'h3);

    // Stalled request; the next SETUP clears the stall
    setup = '{8'hC0, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h00};
    count++;
    relay_setup(setup, count, "stalled request");
    u_mcu.write_register(REG_EP0_CONTROL, EP0_STALL);
    u_mcu.read_register(REG_RELAY_STATUS, value);
    check(value[6], $sformatf("stalled request: RELAY_STATUS %08h shows the EP0 stall", value));
    wait_us(1);
    usb_token(PID_IN, host.address, 0, answer);
    expect_answer(answer, "STALL", "stalled request: data stage IN");
    usb_token_data(PID_OUT, host.address, 0, PID_DATA1, empty, answer);
    expect_answer(answer, "STALL", "stalled request: status OUT");
    setup = '{8'h40, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    count++;
    relay_setup(setup, count, "request after a stall");
    u_mcu.expect_register(REG_EP0_CONTROL, 32'h0, 32'h3);
    u_mcu.write_register(REG_EP0_CONTROL, EP0_STATUS_READY);
    wait_us(1);
    usb_token(PID_IN, host.address, 0, answer);
    expect_answer(answer, "DATA1 of 0 bytes", "request after a stall: status IN");
    if (answer != null && answer.data.size() == 3) begin
      usb_ack();
    end
    relay_wait_irq(IRQ_EP0_DONE, "request after a stall: status stage ends");
    u_mcu.service_enabled = 1'b1;
    usb_release_host();
  endtask

  task wait_device_mode(logic [1:0] xcvr, logic term, int limit_us, string what);
    realtime limit;
    limit = $realtime + limit_us * 1us;
    while (!(device_xcvr_select === xcvr && device_term_select === term) && $realtime < limit) begin
      #100ns;
    end
    check(device_xcvr_select === xcvr && device_term_select === term && device_op_mode === 2'b00,
          $sformatf("%s: xcvr %b term %b op %b, expected xcvr %b term %b op 00", what, device_xcvr_select,
                    device_term_select, device_op_mode, xcvr, term));
  endtask

  task set_fast_timers(bit fast);
    u_mcu.control_shadow[CONTROL_FAST_TIMERS] = fast;
    u_mcu.write_register(REG_CONTROL, u_mcu.control_shadow);
  endtask

  // Suspend and resume, then a bus reset from high speed whose chirp the host does not answer
  task check_usb_bus_states();
    int unsigned resets;
    bit high_speed;
    $display("%0t suspend, resume and bus resets", $realtime);

    // Idle bus with the scaled timers: the device reverts to full speed, sees J and stays attached in suspend
    resets = u_mcu.bus_resets;
    usb_hold_host();
    set_fast_timers(1'b1);
    wait_device_mode(2'b01, 1'b1, 100, "idle high-speed bus reverts to full-speed terminations");
    wait_us(10);
    check(device_xcvr_select === 2'b01 && device_term_select === 1'b1 && device_op_mode === 2'b00 &&
          device_suspend_m === 1'b1, "suspended device stays attached with SuspendM high");

    // Resume K for 4 us, ended by SE0
    host_drive = HOST_CHIRP_K;
    wait_us(4);
    check(device_xcvr_select === 2'b01, "device stays at full speed during the resume K");
    host_drive = HOST_SE0;
    host.delay_cycles(80);
    host_drive = HOST_IDLE;
    wait_device_mode(2'b00, 1'b0, 1, "resume ends in high speed");
    set_fast_timers(1'b0);
    usb_release_host();
    zero_length_command(1'b0, "after resume");
    check(u_mcu.bus_resets == resets, "suspend and resume raise no bus reset");

    // SE0 at high speed: the device reverts, sees SE0 and chirps, and stays at full speed without host chirps
    usb_hold_host();
    set_fast_timers(1'b1);
    host_drive = HOST_SE0;
    wait (device_chirp_k);
    wait (!device_chirp_k);
    host.delay_cycles(1700);
    check(device_xcvr_select === 2'b01 && device_term_select === 1'b1,
          "device stays at full speed when the host sends no chirps");
    host_drive = HOST_IDLE;
    host.delay_cycles(20);
    wait_device_mode(2'b01, 1'b1, 1, "host ends the reset without chirps");

    // Full bus reset with the chirp handshake
    host.bus_reset(high_speed);
    check(high_speed, "high speed after the next bus reset");
    set_fast_timers(1'b0);
    usb_release_host();
    wait_us(10);
    check(u_mcu.bus_resets == resets + 2, $sformatf("each bus reset raises IRQ_STATUS bit 6 (%0d of 2 seen)", u_mcu.bus_resets - resets));
  endtask

  // Host chirps of a given length in ticks, three K-J pairs, optionally each of the first three K followed by a one-cycle J
  function void chirp_plan(ref host_chirp_t plan[$], input int unsigned tick, input int unsigned ticks, input bit glitches);
    plan.delete();
    plan.push_back(host_chirp_t'{HOST_SE0, tick});
    for (int i = 0; i < 3 && glitches; i++) begin
      plan.push_back(host_chirp_t'{HOST_CHIRP_K, ticks * tick});
      plan.push_back(host_chirp_t'{HOST_CHIRP_J, 1});
    end
    for (int i = 0; i < 3; i++) begin
      plan.push_back(host_chirp_t'{HOST_CHIRP_K, ticks * tick});
      plan.push_back(host_chirp_t'{HOST_CHIRP_J, ticks * tick});
    end
    plan.push_back(host_chirp_t'{HOST_SE0, 16 * tick});
  endfunction

  task wait_device_chirp(bit chirping, longint unsigned limit);
    while (device_chirp_k != chirping && utmi_cycle < limit) begin
      host.delay_cycles(4);
    end
  endtask

  // Bus reset from full speed, with the host's chirps played by the PHY on exact clk_utmi edges
  task play_chirps_from_full_speed(bit fast, host_chirp_t plan[$], string what);
    longint unsigned limit;
    int unsigned tick;

    // Return to full speed: SE0 from high speed with the scaled timers, and no host chirps
    set_fast_timers(1'b1);
    host.delay_cycles(16);
    host_drive = HOST_SE0;
    limit = utmi_cycle + 12000;
    wait_device_chirp(1'b1, limit);
    wait_device_chirp(1'b0, limit);
    host.delay_cycles(1700);
    host_drive = HOST_IDLE;
    wait_device_mode(2'b01, 1'b1, 2, {what, ": full speed before the reset"});

    // Reset with the timers under test, and play the plan once the device's chirp K ends
    set_fast_timers(fast);
    host.delay_cycles(16);
    tick = fast ? 1 : 64;
    high_speed_cycle = 0;
    host_chirp_cycles.delete();
    host_drive = HOST_SE0;
    limit = utmi_cycle + 1600 * tick + 400;
    wait_device_chirp(1'b1, limit);
    wait_device_chirp(1'b0, limit);
    check(utmi_cycle < limit, $sformatf("%s: device chirp K within %0d ticks of SE0", what, 1600));
    foreach (plan[i]) begin
      host_chirp_plan.push_back(plan[i]);
    end
    while (host_chirp_cycles.size() < plan.size()) begin
      host.delay_cycles(1);
    end
    host.delay_cycles(plan[plan.size() - 1].cycles);
    host_drive = HOST_IDLE;
    wait_device_mode(2'b00, 1'b0, 1, {what, ": high speed after the reset"});
  endtask

  // Find the chirp during which the PHY first saw XcvrSelect 00 and TermSelect 0
  function void high_speed_chirp(output int entry, output longint unsigned offset);
    entry = -1;
    foreach (host_chirp_cycles[i]) begin
      if (high_speed_cycle != 0 && host_chirp_cycles[i] <= high_speed_cycle) begin
        entry = i;
      end
    end
    offset = entry >= 0 ? high_speed_cycle - host_chirp_cycles[entry] : 0;
  endfunction

  // The device must switch in the third J of the plan once it has been stable for 4 ticks, which is 3 to 4 tick
  // periods. The upper bound allows 8 cycles for the LineState input register, the switch and the PHY's sampling.
  task chirp_from_full_speed(bit fast, host_chirp_t plan[$], string what);
    longint unsigned offset;
    int unsigned tick;
    int last_j;
    int entry;

    play_chirps_from_full_speed(fast, plan, what);
    tick = fast ? 1 : 64;
    last_j = plan.size() - 2;
    high_speed_chirp(entry, offset);
    $display("%0t %s: high speed %0d cycles into host chirp %0d of %0d", $realtime, what, offset, entry, plan.size());
    check(entry == last_j && offset >= 3 * tick + 1 && offset <= 4 * tick + 8,
          $sformatf("%s: high speed %0d cycles into host chirp %0d (%s), expected %0d to %0d cycles into chirp %0d, the third J",
                    what, offset, entry, entry >= 0 ? plan[entry].drive.name() : "none", 3 * tick + 1, 4 * tick + 8, last_j));
  endtask

  // Host chirps one cycle longer than the 4-tick filter, with fast timers. The third J counts once stable for
  // 4 ticks, so the PHY can see the switch 5 cycles into it at the earliest. The device must count the J while its
  // input register still holds it and switch in the next cycle, so the PHY sees the switch at most 3 cycles after
  // the J ends, in the SE0 that follows (the input register, the switch and the PHY's sampling).
  task short_chirps_from_full_speed(host_chirp_t plan[$], string what);
    longint unsigned offset;
    longint unsigned into_j;
    int unsigned earliest;
    int unsigned latest;
    int last_j;
    int entry;

    play_chirps_from_full_speed(1'b1, plan, what);
    last_j = plan.size() - 2;
    earliest = 4 + 1;
    latest = plan[last_j].cycles + 3;
    high_speed_chirp(entry, offset);
    into_j = entry >= last_j ? high_speed_cycle - host_chirp_cycles[last_j] : 0;
    $display("%0t %s: high speed %0d cycles into host chirp %0d of %0d, %0d cycles from the start of the third J",
             $realtime, what, offset, entry, plan.size(), into_j);
    check(entry >= last_j && into_j >= earliest && into_j <= latest,
          $sformatf("%s: high speed %0d cycles into host chirp %0d (%s), expected %0d to %0d cycles from the start of chirp %0d, the third J of %0d cycles",
                    what, offset, entry, entry >= 0 ? plan[entry].drive.name() : "none", earliest, latest, last_j,
                    plan[last_j].cycles));
  endtask

  // A host K or J counts only once stable for 4 ticks, so a one-cycle J after a stable K never counts
  task check_usb_chirp_filter();
    host_chirp_t plan[$];
    $display("%0t host chirps through the chirp filter", $realtime);
    usb_hold_host();
    chirp_plan(plan, 64, 6, 1'b0);
    chirp_from_full_speed(1'b0, plan, "K and J of 6 ticks, normal timers");
    chirp_plan(plan, 64, 6, 1'b1);
    chirp_from_full_speed(1'b0, plan, "one-cycle J after each of three K, normal timers");

    // With fast timers the chirps last 16 ticks, because the few cycles that the device takes past its filter
    // are no longer small against a one-cycle tick
    chirp_plan(plan, 1, 16, 1'b1);
    chirp_from_full_speed(1'b1, plan, "one-cycle J after each of three K, fast timers");

    // Play K and J of 5 cycles, just over the 4-tick filter
    chirp_plan(plan, 1, 5, 1'b0);
    short_chirps_from_full_speed(plan, "K and J of 5 cycles, fast timers");
    set_fast_timers(1'b0);
    host.address = 0;
    usb_host_toggles_reset();
    usb_release_host();
  endtask

  // Core reset written with a command IU whose OUT token starts a given number of clk_utmi cycles from edge 40
  // of the CONTROL write. The token is placed from the frame's start, and the placement reached is returned.
  task core_reset_with_command(int offset, byte unsigned iu[$], output int placed, output result_t result);
    logic [31:0] control;
    byte unsigned in_bytes[$];
    realtime edge_40;
    longint predicted;
    longint unsigned measured;

    // Take the SPI port with no SOF due before the transaction ends
    forever begin
      while (host.next_sof < utmi_cycle + 1000) begin
        #1us;
      end
      u_mcu.acquire();
      if (host.next_sof >= utmi_cycle + 1000) begin
        break;
      end
      u_mcu.busy = 1'b0;
      #1us;
    end

    // Place the token from the time of edge 40, with spi_cs_n falling now
    control = u_mcu.control_shadow;
    control[CONTROL_CORE_RESET] = 1'b1;
    edge_40 = $realtime + u_mcu.edge_time(40);
    predicted = longint'(utmi_cycle) + longint'($floor((edge_40 - utmi_edge_time) / utmi_period));
    fork
      u_mcu.frame('{{1'b0, REG_CONTROL}, control[31:24], control[23:16], control[15:8], control[7:0]}, in_bytes);
      host.direct_out(EP_COMMAND_NUMBER, iu, result, predicted + offset);
      begin
        repeat (40) @(posedge spi_sck);
        measured = utmi_cycle;
        check($realtime == edge_40, $sformatf("edge 40 of the CONTROL write at %0t, expected at %0t", $realtime, edge_40));
      end
    join
    u_mcu.busy = 1'b0;
    placed = int'(host.last_token_cycle - measured);
  endtask

  // Command IUs on the bulk OUT pipe get NAK at every token placement around the end of a core reset alone,
  // and nothing reaches a drive until usb_configured has been cleared and set again
  task check_usb_command_at_core_reset();
    byte unsigned iu[$];
    bit covered[int];
    int unsigned taken[2];
    logic [31:0] control;
    result_t result;
    int placed;
    int offset;
    $display("%0t command IUs placed cycle by cycle over the end of a core reset", $realtime);
    iu = '{32{8'h00}};
    iu[0] = IU_COMMAND;
    iu[3] = 8'd9;
    iu[16] = OP_READ_10;
    iu[20] = 8'h30;
    iu[24] = 8'd8;
    host.uas_stop = 1'b1;
    offset = -8;
    for (int round = 0; round < 40 && offset <= 27; round++) begin
      taken[0] = drive[0].commands_taken;
      taken[1] = drive[1].commands_taken;
      core_reset_with_command(offset, iu, placed, result);
      covered[placed] = 1'b1;
      $display("%0t command IU token at cycle %0d of edge 40: %s", $realtime, placed, result.name());
      check(result == RESULT_NAK,
            $sformatf("command IU whose token starts at cycle %0d of the core reset write answered %s, not NAK", placed,
                      result.name()));
      while (covered.exists(offset)) begin
        offset++;
      end

      // Closed until configured again, with the lanes back up
      u_mcu.poll_register(REG_STATUS, 32'h0, 32'h1, 20, "core datapath leaves reset");
      u_mcu.expect_register(REG_CONTROL, 32'h0, 32'(1) << CONTROL_USB_CONFIGURED);
      wait_links(2'b11);
      wait_us(3);
      check(drive[0].commands_taken == taken[0] && drive[1].commands_taken == taken[1],
            $sformatf("no drive command before usb_configured is set again (token at cycle %0d)", placed));
      control = u_mcu.control_shadow;
      control[CONTROL_CORE_RESET] = 1'b0;
      control[CONTROL_USB_CONFIGURED] = 1'b0;
      u_mcu.configured = 1'b0;
      u_mcu.set_control(control);
      host.set_configuration(1, result);
      check(result == RESULT_ACK, "configured again after the core reset");
      host.direct_in(EP_STATUS_NUMBER, result);
      check(result == RESULT_NAK,
            $sformatf("status pipe answers %s after configuration, not NAK (token at cycle %0d)", result.name(), placed));
      check(drive[0].commands_taken == taken[0] && drive[1].commands_taken == taken[1],
            $sformatf("no drive command after configuration (token at cycle %0d)", placed));
    end
    for (int cycle = -8; cycle <= 27; cycle++) begin
      check(covered.exists(cycle), $sformatf("a command IU token placed at cycle %0d of the core reset write", cycle));
    end
    host.uas_stop = 1'b0;
  endtask

  // Run these checks in a process of their own. The simulator's C++ compiler slows down sharply on one
  // very long initial block, and every task that the run calls is expanded into it.
  string usb_check_name;
  bit usb_check_busy;
  event usb_check_start;

  initial begin
    forever begin
      @(usb_check_start);
      case (usb_check_name)
        "ignored packets": check_usb_ignored_packets();
        "endpoint halt": check_usb_endpoint_halt();
        "control endpoint": check_usb_control_endpoint();
        "bus states": check_usb_bus_states();
        "chirp filter": check_usb_chirp_filter();
        "command at core reset": check_usb_command_at_core_reset();
        default: check(1'b0, {"unknown check ", usb_check_name});
      endcase
      usb_check_busy = 1'b0;
    end
  end

  task usb_check(string name);
    usb_check_name = name;
    usb_check_busy = 1'b1;
    -> usb_check_start;
    wait (!usb_check_busy);
  endtask
