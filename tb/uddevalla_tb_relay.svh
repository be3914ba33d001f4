// Relayed IUs, their answers and the discard of hardware tags

  // One IN transaction on a bulk pipe, outside the host's UAS pipes
  task uas_in(int endpoint, output result_t result, output byte unsigned payload[$]);
    bus_request request;
    request = new;
    request.kind = REQUEST_IN;
    request.endpoint = endpoint;
    host.perform(request);
    result = request.result;
    payload = request.in_data;
  endtask

  // Poll a pipe until it gives a packet
  task uas_poll_in(int endpoint, int timeout_us, output byte unsigned payload[$], input string what);
    result_t result;
    realtime limit;
    limit = $realtime + timeout_us * 1us;
    forever begin
      uas_in(endpoint, result, payload);
      if (result == RESULT_ACK || $realtime > limit) begin
        break;
      end
      wait_us(2);
    end
    check(result == RESULT_ACK, $sformatf("%s: endpoint %0d gives a packet (last answer %s)", what, endpoint, result.name()));
  endtask

  task uas_out(int endpoint, byte unsigned payload[$], string what);
    result_t result;
    host.direct_out(endpoint, payload, result);
    check(result == RESULT_ACK || result == RESULT_NYET, $sformatf("%s: OUT answered %s", what, result.name()));
  endtask

  function void uas_iu_header(byte unsigned id, int tag, int length, ref byte unsigned iu[$]);
    iu.delete();
    for (int i = 0; i < length; i++) begin
      iu.push_back(8'h00);
    end
    iu[0] = id;
    iu[2] = 8'(tag >> 8);
    iu[3] = 8'(tag);
  endfunction

  function bit same_bytes(byte unsigned first[$], byte unsigned second[$]);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    foreach (first[i]) begin
      if (first[i] != second[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function bit iu_is(byte unsigned iu[$], byte unsigned id, int tag, int length);
    return iu.size() == length && iu[0] == id && iu[2] == 8'(tag >> 8) && iu[3] == 8'(tag);
  endfunction

  // Pop a held relayed IU through OUT_DATA and compare it with what the host sent
  task relay_take_iu(byte unsigned iu[$], string what);
    logic [31:0] value;
    logic [31:0] word;
    relay_wait_irq(IRQ_RELAYED_IU, {what, ": relayed IU interrupt"});
    u_mcu.read_register(REG_RELAY_STATUS, value);
    check(value[RELAY_HELD] && value[RELAY_HELD_IU] && value[RELAY_IU_OPEN] && value[25:16] == 10'(iu.size()),
          $sformatf("%s: RELAY_STATUS %08h holds an open relayed IU of %0d bytes", what, value, iu.size()));
    for (int i = 0; i < iu.size(); i += 4) begin
      u_mcu.read_register(REG_OUT_DATA, value);
      word = {iu[i + 3], iu[i + 2], iu[i + 1], iu[i]};
      check(value == word, $sformatf("%s: OUT_DATA word %0d reads %08h, expected %08h", what, i / 4, value, word));
    end
    u_mcu.write_register(REG_OUT_CONTROL, 32'h1);
  endtask

  // Relayed command with data-in, an overlapped tag on it, and a second relayed IU behind it
  task check_relayed_ius();
    byte unsigned inquiry[$];
    byte unsigned iu[$];
    byte unsigned data[$];
    byte unsigned payload[$];
    logic [31:0] value;
    logic [31:0] word;
    result_t result;
    usb_packet answer;
    $display("%0t relayed IUs answered packet by packet", $realtime);
    host.uas_stop = 1'b1;
    u_mcu.service_enabled = 1'b0;
    while (u_mcu.busy) begin
      #100ns;
    end
    u_mcu.write_register(REG_IRQ_STATUS, 32'(1) << IRQ_RELAYED_IU);

    // INQUIRY goes to the microcontroller
    uas_iu_header(IU_COMMAND, 200, 32, inquiry);
    inquiry[16] = 8'h12;
    inquiry[20] = 8'd36;
    uas_out(EP_COMMAND_NUMBER, inquiry, "INQUIRY");

    // A READ on the relayed IU's tag takes the other OUT slot with NYET, and then no slot is free
    uas_iu_header(IU_COMMAND, 200, 32, iu);
    iu[16] = OP_READ_10;
    iu[24] = 8'd1;
    host.direct_out(EP_COMMAND_NUMBER, iu, result);
    check(result == RESULT_NYET, $sformatf("command IU into the last free OUT slot answered %s, not NYET", result.name()));
    usb_hold_host();
    usb_token(PID_PING, host.address, EP_COMMAND_NUMBER, answer);
    expect_answer(answer, "NAK", "PING with both OUT slots full");
    usb_token_data(PID_OUT, host.address, EP_COMMAND_NUMBER, host.toggle_out[EP_COMMAND_NUMBER] ? PID_DATA1 : PID_DATA0,
                   inquiry, answer);
    expect_answer(answer, "NAK", "OUT with both OUT slots full");
    usb_release_host();
    host.uas_stop = 1'b1;

    // The READ is refused once the relayed IU has left the head, and the relayed IU goes on
    relay_take_iu(inquiry, "INQUIRY");
    uas_poll_in(EP_STATUS_NUMBER, 100, payload, "READ on the relayed tag");
    check(iu_is(payload, IU_RESPONSE, 200, 8) && payload[7] == RESPONSE_OVERLAPPED_TAG,
          $sformatf("READ on the relayed tag gets OVERLAPPED TAG ATTEMPTED (%0d bytes, IU %02h, code %02h)", payload.size(),
                    payload.size() > 0 ? payload[0] : 8'h00, payload.size() > 7 ? payload[7] : 8'h00));

    // A second relayed IU waits until the first is answered
    uas_iu_header(IU_COMMAND, 201, 32, iu);
    iu[16] = OP_TEST_UNIT_READY;
    uas_out(EP_COMMAND_NUMBER, iu, "second relayed IU");
    wait_us(10);
    u_mcu.read_register(REG_RELAY_STATUS, value);
    check(!value[RELAY_HELD] && value[RELAY_IU_OPEN], $sformatf("second relayed IU waits: RELAY_STATUS %08h", value));
    u_mcu.read_register(REG_IRQ_STATUS, value);
    check(!value[IRQ_RELAYED_IU], $sformatf("second relayed IU raises no interrupt yet (IRQ_STATUS %08h)", value));

    // READ READY, 36 bytes of data-in, then GOOD
    u_mcu.write_register(REG_ANSWER_CONTROL, ANSWER_READ_READY);
    u_mcu.poll_register(REG_ANSWER_CONTROL, 32'h0, 32'h1, 50, "READ READY taken");
    uas_poll_in(EP_STATUS_NUMBER, 100, payload, "relayed READ READY");
    check(iu_is(payload, IU_READ_READY, 200, 4), $sformatf("relayed READ READY of %0d bytes for tag 200", payload.size()));
    for (int i = 0; i < 36; i++) begin
      data.push_back(8'(8'h5B + 8'd13 * i));
    end
    u_mcu.write_register(REG_IN_CONTROL, IN_OPEN);
    u_mcu.poll_register(REG_RELAY_STATUS, 32'(1) << RELAY_IN_OPEN, 32'(1) << RELAY_IN_OPEN, 50, "INQUIRY data packet opens");
    for (int i = 0; i < 36; i += 4) begin
      word = {data[i + 3], data[i + 2], data[i + 1], data[i]};
      u_mcu.write_register(REG_IN_DATA, word);
    end
    u_mcu.write_register(REG_IN_CONTROL, IN_COMMIT | (32'(EP_DATA_IN_NUMBER) << 4) | (32'd36 << 16));
    uas_poll_in(EP_DATA_IN_NUMBER, 100, payload, "INQUIRY data");
    check(same_bytes(payload, data), $sformatf("INQUIRY data-in packet of %0d bytes carries the committed bytes", payload.size()));
    u_mcu.write_register(REG_ANSWER_STATUS, 32'h0);
    u_mcu.write_register(REG_ANSWER_CONTROL, ANSWER_SENSE);
    uas_poll_in(EP_STATUS_NUMBER, 100, payload, "INQUIRY status");
    check(iu_is(payload, IU_SENSE, 200, 16) && payload[6] == SCSI_GOOD && payload[14] == 8'h00 && payload[15] == 8'h00,
          $sformatf("INQUIRY ends with a GOOD Sense IU of 16 bytes (%0d bytes)", payload.size()));

    // The waiting IU comes up and gets CHECK CONDITION with the sense bytes from ANSWER_STATUS
    relay_take_iu(iu, "second relayed IU");
    u_mcu.write_register(REG_ANSWER_STATUS, {8'h01, 8'h24, 4'h0, 4'h5, 8'h02});
    u_mcu.write_register(REG_ANSWER_CONTROL, ANSWER_SENSE);
    uas_poll_in(EP_STATUS_NUMBER, 100, payload, "second relayed IU status");
    check(iu_is(payload, IU_SENSE, 201, 34) && payload[6] == SCSI_CHECK_CONDITION && payload[15] == 8'd18 &&
          payload[16] == 8'h70 && payload[18][3:0] == 4'h5 && payload[23] == 8'h0A && payload[28] == 8'h24 && payload[29] == 8'h01,
          $sformatf("CHECK CONDITION Sense IU of %0d bytes carries key 5, ASC 24h, ASCQ 01h", payload.size()));
    u_mcu.read_register(REG_RELAY_STATUS, value);
    check(!value[RELAY_IU_OPEN] && !value[RELAY_HELD], $sformatf("no relayed IU open after both answers (RELAY_STATUS %08h)", value));
    u_mcu.service_enabled = 1'b1;
    host.uas_stop = 1'b0;
  endtask

  // Writes held at their data phase, discarded by the microcontroller for a LOGICAL UNIT RESET
  task check_tag_discard();
    command_record first;
    command_record second;
    command_record again;
    byte unsigned iu[$];
    byte unsigned payload[$];
    result_t result;
    realtime limit;
    int unsigned zero_blocks;
    int unsigned blank_blocks;
    logic [31:0] value;
    $display("%0t hardware tags discarded by the microcontroller", $realtime);
    for (int n = 0; n < 2; n++) begin
      drive[n].latency_min = 30;
      drive[n].latency_max = 300;
    end
    host.data_out_paused = 1'b1;
    issue(1'b1, 0, 60000, 8, first);
    issue(1'b1, 0, 60016, 8, second);
    limit = $realtime + 300us;
    while (!(first.ready_seen && host.command_queue.size() == 0) && $realtime < limit) begin
      #1us;
    end
    check(first.ready_seen, "first held write gets WRITE READY");
    wait_us(5);
    host.uas_stop = 1'b1;
    u_mcu.service_enabled = 1'b0;
    wait_us(15);
    while (u_mcu.busy) begin
      #100ns;
    end
    u_mcu.write_register(REG_IRQ_STATUS, 32'(1) << IRQ_RELAYED_IU);

    // LOGICAL UNIT RESET: discard, then the Response IU
    uas_iu_header(IU_TASK, 202, 16, iu);
    iu[4] = 8'h08;
    uas_out(EP_COMMAND_NUMBER, iu, "LOGICAL UNIT RESET");
    relay_take_iu(iu, "LOGICAL UNIT RESET");
    u_mcu.write_register(REG_ANSWER_CONTROL, 32'h8);
    host.discard_open();
    u_mcu.write_register(REG_ANSWER_STATUS, 32'h0);
    u_mcu.write_register(REG_ANSWER_CONTROL, ANSWER_RESPONSE);
    uas_poll_in(EP_STATUS_NUMBER, 100, payload, "LOGICAL UNIT RESET answer");
    check(iu_is(payload, IU_RESPONSE, 202, 8) && payload[7] == 8'h00,
          $sformatf("LOGICAL UNIT RESET gets a Response IU of %0d bytes with code 00h", payload.size()));

    // The engine finishes the discarded writes with zeros, and no status comes for them
    u_mcu.poll_register(REG_MIRROR_STATUS, 32'(1) << MIRROR_IDLE, 32'(1) << MIRROR_IDLE, 400, "engine idle after the discard");
    for (int i = 0; i < 4; i++) begin
      uas_in(EP_STATUS_NUMBER, result, payload);
      check(result == RESULT_NAK, $sformatf("status pipe after the discard answers %s, not NAK", result.name()));
    end
    for (int n = 0; n < 2; n++) begin
      zero_blocks = 0;
      blank_blocks = 0;
      for (int block = 0; block < 8; block++) begin
        bit zero;
        bit blank;
        zero = 1'b1;
        blank = 1'b1;
        for (int word = 0; word < 128; word++) begin
          zero &= drive[n].read_word(first.lba + block, word) == 32'h0;
          blank &= drive[n].read_word(second.lba + block, word) == blank_word(drive[n].blank_seed, second.lba + block, word);
        end
        zero_blocks += zero;
        blank_blocks += blank;
      end
      check(zero_blocks == 8, $sformatf("drive %0d holds zeros for the discarded write with WRITE READY (%0d of 8 blocks)", n, zero_blocks));
      check(blank_blocks == 8 || drive[n].read_word(second.lba, 0) == 32'h0,
            $sformatf("drive %0d holds zeros or its old data for the second discarded write", n));
    end

    // The forgotten tags are free at once
    u_mcu.service_enabled = 1'b1;
    u_mcu.write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    host.data_out_paused = 1'b0;
    host.uas_stop = 1'b0;
    issue(1'b1, 0, 60000, 8, again);
    check(again.tag == first.tag, $sformatf("new write takes the discarded tag %0d", first.tag));
    host.wait_idle(300, "write after the discard");
    issue(1'b0, 0, 60000, 8, again);
    host.wait_idle(300, "read after the discard");
    u_mcu.read_register(REG_RELAY_STATUS, value);
    check(!value[RELAY_IU_OPEN], $sformatf("no relayed IU open at the end (RELAY_STATUS %08h)", value));
  endtask

  // Reads whose completions the drives hold past a discard, so their status reaches a stopped UAS unit
  task check_status_after_discard();
    command_record command;
    command_record reads[$];
    result_t result;
    byte unsigned payload[$];
    realtime limit;
    int unsigned reads_before;
    $display("%0t status of discarded reads after the UAS unit has stopped", $realtime);
    reads_before = drive[0].reads_done + drive[1].reads_done;
    for (int n = 0; n < 2; n++) begin
      drive[n].hold_completions = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      issue(1'b0, 0, 60000 + i * 8, 1, command);
      reads.push_back(command);
    end

    // Wait until the drives have sent read data, so that their statuses are held back
    limit = $realtime + 200us;
    while (drive[0].reads_done + drive[1].reads_done < reads_before + 2 && $realtime < limit) begin
      #1us;
    end
    wait_us(10);
    $display("%0t %0d reads sent by the drives with their completions held", $realtime,
             drive[0].reads_done + drive[1].reads_done - reads_before);
    check(drive[0].reads_done + drive[1].reads_done >= reads_before + 2, "drives send read data before the discard");
    host.uas_stop = 1'b1;
    u_mcu.write_register(REG_ANSWER_CONTROL, 32'h8);
    host.discard_open();

    // Let the UAS unit's gate close, then release the completions
    wait_us(10);
    for (int n = 0; n < 2; n++) begin
      drive[n].hold_completions = 1'b0;
    end
    u_mcu.poll_register(REG_MIRROR_STATUS, 32'(1) << MIRROR_IDLE, 32'(1) << MIRROR_IDLE, 200, "engine idle after the held statuses");
    host.uas_stop = 1'b0;
    for (int i = 0; i < 2; i++) begin
      uas_in(EP_STATUS_NUMBER, result, payload);
      check(result == RESULT_NAK, $sformatf("status pipe after the discarded reads answers %s, not NAK", result.name()));
    end

    // Every slot is free again, so 32 reads held open at once are all taken
    for (int n = 0; n < 2; n++) begin
      drive[n].hold_completions = 1'b1;
    end
    for (int i = 0; i < 32; i++) begin
      issue(1'b0, 0, 61000 + i * 8, 1, command);
    end
    limit = $realtime + 100us;
    while (host.command_queue.size() > 0 && $realtime < limit) begin
      #1us;
    end
    wait_us(5);
    check(host.command_queue.size() == 0 && host.open_commands.size() == 32,
          $sformatf("32 reads open at once after the discarded statuses (%0d open)", host.open_commands.size()));
    for (int n = 0; n < 2; n++) begin
      drive[n].hold_completions = 1'b0;
    end
    host.wait_idle(600, "32 reads after the discarded statuses");
  endtask

  // Run these checks in a process of their own. The simulator's C++ compiler slows down sharply on one
  // very long initial block, and every task that the run calls is expanded into it.
  string relay_check_name;
  bit relay_check_busy;
  event relay_check_start;

  initial begin
    forever begin
      @(relay_check_start);
      case (relay_check_name)
        "relayed IUs": check_relayed_ius();
        "tag discard": check_tag_discard();
        "status after discard": check_status_after_discard();
        default: check(1'b0, {"unknown check ", relay_check_name});
      endcase
      relay_check_busy = 1'b0;
    end
  end

  task relay_check(string name);
    relay_check_name = name;
    relay_check_busy = 1'b1;
    -> relay_check_start;
    wait (!relay_check_busy);
  endtask
