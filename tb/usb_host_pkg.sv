// USB 2.0 high-speed host and UAS initiator
package usb_host_pkg;
  import bench_pkg::*;
  import phy_link_pkg::*;
  import uddevalla_ref_pkg::*;

  typedef enum int {
    RESULT_ACK,
    RESULT_NYET,
    RESULT_NAK,
    RESULT_STALL,
    RESULT_TIMEOUT,
    RESULT_ERROR
  } result_t;

  // Bus arbitration slots
  localparam int PIPE_CONTROL = 0;
  localparam int PIPE_COMMAND = 1;
  localparam int PIPE_STATUS = 2;
  localparam int PIPE_DATA_IN = 3;
  localparam int PIPE_DATA_OUT = 4;
  localparam int PIPES = 5;

  localparam int MICROFRAME_CYCLES = 7500;
  localparam int RESPONSE_TIMEOUT = 92;
  localparam int HANDSHAKE_LIMIT = 5;
  localparam int DATA_LIMIT = 8;
  localparam int HOST_GAP = 12;
  localparam int EP_COMMAND_NUMBER = 1;
  localparam int EP_STATUS_NUMBER = 2;
  localparam int EP_DATA_IN_NUMBER = 3;
  localparam int EP_DATA_OUT_NUMBER = 4;

  // Control transfer or direct transaction handed to the scheduler
  class bus_request;
    int kind;
    int endpoint;
    byte unsigned setup[$];
    byte unsigned out_data[$];
    int in_length;
    byte unsigned in_data[$];
    int stage;
    int sent;
    longint unsigned token_cycle;
    longint unsigned deadline;
    result_t result;
    bit high_speed;
    bit done;
  endclass

  localparam int REQUEST_CONTROL = 0;
  localparam int REQUEST_IN = 1;
  localparam int REQUEST_RESET = 2;
  localparam int REQUEST_OUT = 3;

  class usb_host;
    uddevalla_ref reference;
    int address;
    bit toggle_out[16];
    bit toggle_in[16];
    bit ping_needed[16];
    longint unsigned backoff_until[PIPES];
    int last_pipe;
    bit sof_enabled;
    longint unsigned next_sof;
    int unsigned frame_number;
    int unsigned microframe;
    bit timeouts_allowed;
    bit quiet;
    int nak_backoff = 60;
    bus_request requests[$];
    event work_event;
    event done_event;
    event tick_event;
    event command_sent;
    int unsigned command_tokens;
    longint unsigned last_token_cycle;
    bit data_out_paused;
    bit full_speed_only;

    // Counters for the report and the checks
    int unsigned sof_count;
    int unsigned ack_count;
    int unsigned nak_count;
    int unsigned nyet_count;
    int unsigned ping_count;
    int unsigned timeout_count;
    int unsigned stall_count;
    int unsigned errors;
    int unsigned late_responses;

    // UAS state
    byte unsigned command_queue[$][$];
    command_record open_commands[int];
    command_record data_in_queue[$];
    command_record data_out_queue[$];
    command_record finished[$];
    command_record duplicates[int];
    int status_wanted;
    byte unsigned relayed_ius[$][$];
    bit uas_stop;
    int unsigned completed_count;

    function new(uddevalla_ref reference_model);
      reference = reference_model;
    endfunction

    function void fault(string text);
      errors++;
      $display("ERROR %0t usb host: %s", $realtime, text);
    endfunction

    function void note(string text);
      if (!quiet) begin
        $display("%0t usb host: %s", $realtime, text);
      end
    endfunction

    task delay_cycles(longint unsigned count);
      #(count * utmi_period);
    endtask

    task wait_cycle(longint unsigned cycle);
      if (cycle > utmi_cycle) begin
        delay_cycles(cycle - utmi_cycle);
      end
    endtask

    // Packets on the bus, no earlier than a given clk_utmi cycle
    task send(byte unsigned bytes[$], output usb_packet packet, input bit wants_answer = 1'b0,
              input longint unsigned earliest = 0);
      packet = new;
      packet.data = bytes;
      packet.wants_answer = wants_answer;
      packet.not_before = bus_free_cycle + HOST_GAP;
      if (earliest > packet.not_before) begin
        packet.not_before = earliest;
      end
      usb_to_device.push_back(packet);
      while (!packet.done) begin
        @(usb_event);
      end
    endtask

    task receive(output usb_packet answer, input usb_packet sent);
      answer = null;
      while (usb_from_device.size() == 0 && !sent.timed_out) begin
        @(usb_event);
      end
      if (usb_from_device.size() > 0) begin
        answer = usb_from_device.pop_front();
        // TxValid by cycle 4 for a handshake and cycle 7 for data, counted from RxActive low
        if (answer.start_cycle > sent.end_cycle + (answer.data.size() == 1 ? HANDSHAKE_LIMIT : DATA_LIMIT)) begin
          late_responses++;
          fault($sformatf("device answered %0d cycles after the host's packet (%0d bytes)", answer.start_cycle - sent.end_cycle, answer.data.size()));
        end
      end
    endtask

    function void token(byte unsigned pid, int token_address, int endpoint, ref byte unsigned bytes[$]);
      logic [10:0] value;
      logic [4:0] crc;
      value = {4'(endpoint), 7'(token_address)};
      crc = usb_crc5(value);
      bytes = '{pid, value[7:0], {crc, value[10:8]}};
    endfunction

    function void data_packet(byte unsigned pid, const ref byte unsigned payload[$], input int first, input int count, ref byte unsigned bytes[$]);
      logic [15:0] crc;
      bytes.delete();
      bytes.push_back(pid);
      for (int i = first; i < first + count; i++) begin
        bytes.push_back(payload[i]);
      end
      crc = usb_crc16(payload, first, count);
      bytes.push_back(crc[7:0]);
      bytes.push_back(crc[15:8]);
    endfunction

    function string pid_name(byte unsigned pid);
      case (pid)
        PID_ACK: return "ACK";
        PID_NAK: return "NAK";
        PID_NYET: return "NYET";
        PID_STALL: return "STALL";
        PID_DATA0: return "DATA0";
        PID_DATA1: return "DATA1";
        default: return $sformatf("PID %02h", pid);
      endcase
    endfunction

    function void count_result(result_t result);
      case (result)
        RESULT_ACK: ack_count++;
        RESULT_NYET: nyet_count++;
        RESULT_NAK: nak_count++;
        RESULT_STALL: stall_count++;
        RESULT_TIMEOUT: timeout_count++;
        default: begin
        end
      endcase
    endfunction

    function result_t handshake(usb_packet packet, string what);
      if (packet == null) begin
        if (!timeouts_allowed) begin
          fault($sformatf("no handshake for %s", what));
        end
        return RESULT_TIMEOUT;
      end
      if (packet.data.size() != 1) begin
        fault($sformatf("handshake for %s has %0d bytes", what, packet.data.size()));
        return RESULT_ERROR;
      end
      case (packet.data[0])
        PID_ACK: return RESULT_ACK;
        PID_NYET: return RESULT_NYET;
        PID_NAK: return RESULT_NAK;
        PID_STALL: return RESULT_STALL;
        default: begin
          fault($sformatf("%s answered with %s", what, pid_name(packet.data[0])));
          return RESULT_ERROR;
        end
      endcase
    endfunction

    task send_sof();
      byte unsigned bytes[$];
      usb_packet packet;
      token(PID_SOF, frame_number[6:0], frame_number[10:7], bytes);
      send(bytes, packet);
      sof_count++;
      next_sof += MICROFRAME_CYCLES;
      microframe++;
      if (microframe == 8) begin
        microframe = 0;
        frame_number = (frame_number + 1) % 2048;
      end
    endtask

    // OUT transaction with the high-speed PING protocol
    task out_transaction(int endpoint, const ref byte unsigned payload[$], input int first, input int count, output result_t result,
                         input longint unsigned token_cycle = 0);
      byte unsigned bytes[$];
      usb_packet packet;
      usb_packet answer;
      if (ping_needed[endpoint]) begin
        token(PID_PING, address, endpoint, bytes);
        send(bytes, packet, 1'b1);
        ping_count++;
        receive(answer, packet);
        result = handshake(answer, $sformatf("PING on endpoint %0d", endpoint));
        if (result == RESULT_NYET) begin
          fault("NYET in answer to PING");
        end
        if (result != RESULT_ACK) begin
          count_result(result);
          return;
        end
        ping_needed[endpoint] = 1'b0;
      end
      token(PID_OUT, address, endpoint, bytes);
      send(bytes, packet, 1'b0, token_cycle);
      last_token_cycle = packet.start_cycle;
      data_packet(toggle_out[endpoint] ? PID_DATA1 : PID_DATA0, payload, first, count, bytes);
      send(bytes, packet, 1'b1);
      receive(answer, packet);
      result = handshake(answer, $sformatf("OUT on endpoint %0d", endpoint));
      count_result(result);
      case (result)
        RESULT_ACK: toggle_out[endpoint] = ~toggle_out[endpoint];
        RESULT_NYET: begin
          toggle_out[endpoint] = ~toggle_out[endpoint];
          ping_needed[endpoint] = endpoint != 0;
        end
        RESULT_NAK: ping_needed[endpoint] = endpoint != 0;
        default: begin
        end
      endcase
    endtask

    // IN transaction; a repeated toggle is acknowledged and dropped
    task in_transaction(int endpoint, int max_packet, ref byte unsigned payload[$], output result_t result);
      byte unsigned bytes[$];
      usb_packet packet;
      usb_packet answer;
      logic [15:0] crc;
      byte unsigned expected_pid;
      int length;
      payload.delete();
      token(PID_IN, address, endpoint, bytes);
      send(bytes, packet, 1'b1);
      receive(answer, packet);
      if (answer == null) begin
        result = RESULT_TIMEOUT;
        if (!timeouts_allowed) begin
          fault($sformatf("no answer to IN on endpoint %0d", endpoint));
        end
        count_result(result);
        return;
      end
      if (answer.data.size() == 1) begin
        result = handshake(answer, $sformatf("IN on endpoint %0d", endpoint));
        if (result == RESULT_ACK || result == RESULT_NYET) begin
          fault($sformatf("IN on endpoint %0d answered with a handshake %s", endpoint, pid_name(answer.data[0])));
          result = RESULT_ERROR;
        end
        count_result(result);
        return;
      end
      length = answer.data.size() - 3;
      expected_pid = toggle_in[endpoint] ? PID_DATA1 : PID_DATA0;
      if (length < 0 || (answer.data[0] != PID_DATA0 && answer.data[0] != PID_DATA1)) begin
        fault($sformatf("IN on endpoint %0d answered with %s of %0d bytes", endpoint, pid_name(answer.data[0]), answer.data.size()));
        result = RESULT_ERROR;
        return;
      end
      if (length > max_packet) begin
        fault($sformatf("endpoint %0d sent %0d bytes, above its %0d", endpoint, length, max_packet));
      end
      // A packet cut by a reset fails its CRC, which a host retries like a lost answer
      crc = usb_crc16(answer.data, 1, length);
      if (crc != {answer.data[length + 2], answer.data[length + 1]}) begin
        if (!timeouts_allowed) begin
          fault($sformatf("CRC16 error on endpoint %0d", endpoint));
        end
        result = RESULT_ERROR;
        return;
      end
      bytes = '{PID_ACK};
      send(bytes, packet);
      if (answer.data[0] != expected_pid) begin
        note($sformatf("repeated %s on endpoint %0d dropped", pid_name(answer.data[0]), endpoint));
        result = RESULT_NAK;
        return;
      end
      toggle_in[endpoint] = ~toggle_in[endpoint];
      for (int i = 0; i < length; i++) begin
        payload.push_back(answer.data[1 + i]);
      end
      result = RESULT_ACK;
      ack_count++;
    endtask

    // SETUP transaction; a device never NAKs a SETUP
    task setup_transaction(byte unsigned request[$], output result_t result);
      byte unsigned bytes[$];
      usb_packet packet;
      usb_packet answer;
      token(PID_SETUP, address, 0, bytes);
      send(bytes, packet);
      data_packet(PID_DATA0, request, 0, 8, bytes);
      send(bytes, packet, 1'b1);
      receive(answer, packet);
      result = handshake(answer, "SETUP");
      if (result == RESULT_NAK || result == RESULT_NYET || result == RESULT_STALL) begin
        fault($sformatf("SETUP answered with %s", pid_name(answer.data[0])));
      end
      toggle_in[0] = 1'b1;
      toggle_out[0] = 1'b1;
    endtask

    // One step of a control transfer: setup, data, status
    task control_step(bus_request request);
      byte unsigned chunk[$];
      byte unsigned empty[$];
      result_t result;
      int count;
      if (utmi_cycle > request.deadline) begin
        fault($sformatf("control transfer %02h %02h timed out in stage %0d", request.setup[0], request.setup[1], request.stage));
        request.result = RESULT_TIMEOUT;
        request.done = 1'b1;
        return;
      end
      case (request.stage)
        0: begin
          setup_transaction(request.setup, result);
          if (result == RESULT_ACK) begin
            request.stage = request.out_data.size() > 0 ? 1 : (request.in_length > 0 ? 2 : 3);
          end else begin
            request.result = result;
            request.done = 1'b1;
          end
        end
        1: begin
          count = request.out_data.size() - request.sent;
          if (count > 64) begin
            count = 64;
          end
          out_transaction(0, request.out_data, request.sent, count, result);
          if (result == RESULT_ACK || result == RESULT_NYET) begin
            request.sent += count;
            if (request.sent == request.out_data.size()) begin
              request.stage = 3;
            end
          end
        end
        2: begin
          in_transaction(0, 64, chunk, result);
          if (result == RESULT_ACK) begin
            foreach (chunk[i]) begin
              request.in_data.push_back(chunk[i]);
            end
            if (chunk.size() < 64 || request.in_data.size() >= request.in_length) begin
              request.stage = 3;
            end
          end
        end
        default: begin
          toggle_in[0] = 1'b1;
          toggle_out[0] = 1'b1;
          if (request.in_length > 0) begin
            out_transaction(0, empty, 0, 0, result);
          end else begin
            in_transaction(0, 64, chunk, result);
            if (result == RESULT_ACK && chunk.size() != 0) begin
              fault("status stage IN carried data");
            end
          end
          if (result == RESULT_ACK || result == RESULT_STALL) begin
            request.result = result;
            request.done = 1'b1;
          end
        end
      endcase
      if (result == RESULT_STALL) begin
        request.result = result;
        request.done = 1'b1;
      end
      if (result == RESULT_NAK) begin
        backoff_until[PIPE_CONTROL] = utmi_cycle + nak_backoff;
      end
    endtask

    // Hand a request to the scheduler and wait for it
    task perform(bus_request request);
      requests.push_back(request);
      -> work_event;
      while (!request.done) begin
        @(done_event);
      end
    endtask

    task control_transfer(byte unsigned setup[$], byte unsigned out_data[$], int in_length, ref byte unsigned in_data[$], output result_t result, input int timeout_us = 400);
      bus_request request;
      request = new;
      request.kind = REQUEST_CONTROL;
      request.setup = setup;
      request.out_data = out_data;
      request.in_length = in_length;
      request.deadline = utmi_cycle + timeout_us * 60;
      perform(request);
      in_data = request.in_data;
      result = request.result;
    endtask

    // One OUT transaction outside the UAS pipes, without a PING first, its token at a given cycle or later
    task direct_out(int endpoint, byte unsigned payload[$], output result_t result, input longint unsigned token_cycle = 0);
      bus_request request;
      request = new;
      request.kind = REQUEST_OUT;
      request.endpoint = endpoint;
      request.out_data = payload;
      request.token_cycle = token_cycle;
      perform(request);
      result = request.result;
    endtask

    // One IN transaction outside the UAS pipes
    task direct_in(int endpoint, output result_t result);
      bus_request request;
      request = new;
      request.kind = REQUEST_IN;
      request.endpoint = endpoint;
      perform(request);
      result = request.result;
    endtask

    task bus_reset(output bit high_speed);
      bus_request request;
      request = new;
      request.kind = REQUEST_RESET;
      perform(request);
      high_speed = request.high_speed;
    endtask

    // Bus scheduler: SOF first, then the pipes in turn
    function bit pipe_has_work(int pipe);
      if (utmi_cycle < backoff_until[pipe]) begin
        return 1'b0;
      end
      case (pipe)
        PIPE_COMMAND: return !uas_stop && command_queue.size() > 0;
        PIPE_STATUS: return !uas_stop && (open_commands.size() > 0 || status_wanted > 0);
        PIPE_DATA_IN: return !uas_stop && data_in_queue.size() > 0;
        PIPE_DATA_OUT: return !uas_stop && !data_out_paused && data_out_queue.size() > 0;
        default: return 1'b0;
      endcase
    endfunction

    task scheduler();
      int pipe;
      longint unsigned wake;
      fork
        forever begin
          #1us;
          -> tick_event;
        end
      join_none
      forever begin
        if (sof_enabled && utmi_cycle + 640 >= next_sof) begin
          wait_cycle(next_sof);
          send_sof();
          continue;
        end
        if (requests.size() > 0) begin
          serve_request(requests[0]);
          if (requests[0].done) begin
            void'(requests.pop_front());
            -> done_event;
          end
          continue;
        end
        pipe = -1;
        for (int i = 1; i <= PIPES; i++) begin
          if (pipe_has_work((last_pipe + i) % PIPES)) begin
            pipe = (last_pipe + i) % PIPES;
            break;
          end
        end
        if (pipe < 0) begin
          wake = sof_enabled ? next_sof - 640 : utmi_cycle + 1000;
          for (int i = 0; i < PIPES; i++) begin
            if (backoff_until[i] > utmi_cycle && backoff_until[i] < wake) begin
              wake = backoff_until[i];
            end
          end
          if (wake <= utmi_cycle + 60) begin
            wait_cycle(wake);
          end else begin
            @(work_event or tick_event);
          end
          continue;
        end
        last_pipe = pipe;
        run_pipe(pipe);
      end
    endtask

    task serve_request(bus_request request);
      byte unsigned payload[$];
      if (request.kind == REQUEST_CONTROL) begin
        if (utmi_cycle < backoff_until[PIPE_CONTROL]) begin
          wait_cycle(backoff_until[PIPE_CONTROL]);
          return;
        end
        control_step(request);
      end else if (request.kind == REQUEST_IN) begin
        in_transaction(request.endpoint, 512, payload, request.result);
        request.in_data = payload;
        request.done = 1'b1;
      end else if (request.kind == REQUEST_OUT) begin
        ping_needed[request.endpoint] = 1'b0;
        out_transaction(request.endpoint, request.out_data, 0, request.out_data.size(), request.result, request.token_cycle);
        request.done = 1'b1;
      end else begin
        reset_sequence(request.high_speed);
        request.done = 1'b1;
      end
    endtask

    // Bus reset and the high-speed detection handshake, timers scaled by 64
    task reset_sequence(output bit high_speed);
      longint unsigned start;
      longint unsigned limit;
      high_speed = 1'b0;
      sof_enabled = 1'b0;
      host_drive = HOST_SE0;
      start = utmi_cycle;
      note("bus reset");

      // Wait for the device's chirp K, at most 7 ms scaled
      limit = start + 7000 * 60 / 64;
      while (!device_chirp_k && utmi_cycle < limit) begin
        delay_cycles(4);
      end
      if (!device_chirp_k) begin
        fault("no chirp K from the device after bus reset");
        host_drive = HOST_IDLE;
        return;
      end
      while (device_chirp_k && utmi_cycle < limit) begin
        delay_cycles(4);
      end
      if (device_chirp_end - device_chirp_start < 1000 * 60 / 64) begin
        fault($sformatf("device chirp K lasted %0d cycles, below 1 ms scaled", device_chirp_end - device_chirp_start));
      end

      // As a full-speed host, send no chirps: the device must fall back to full speed while SE0 lasts
      if (full_speed_only) begin
        delay_cycles(1500 + 200);
        if (device_xcvr_select !== 2'b01 || device_term_select !== 1'b1 || device_op_mode !== 2'b00) begin
          fault($sformatf("no host chirp: device shows xcvr %b term %b op %b during SE0, not full speed 01 1 00",
                          device_xcvr_select, device_term_select, device_op_mode));
        end
        host_drive = HOST_IDLE;
        delay_cycles(100);
        if (device_xcvr_select !== 2'b01 || device_term_select !== 1'b1 || device_op_mode !== 2'b00) begin
          fault($sformatf("no host chirp: device shows xcvr %b term %b op %b after the reset, not full speed 01 1 00",
                          device_xcvr_select, device_term_select, device_op_mode));
        end
        note("bus reset done, full speed");
        return;
      end

      // Alternate K and J until the device switches to high speed
      delay_cycles(20);
      for (int pair = 0; pair < 40; pair++) begin
        host_drive = HOST_CHIRP_K;
        delay_cycles(45);
        host_drive = HOST_CHIRP_J;
        delay_cycles(45);
        if (device_term_select === 1'b0 && device_xcvr_select == 2'b00 && pair >= 2) begin
          high_speed = 1'b1;
          break;
        end
      end

      // End the reset soon after the handshake rather than at 10 ms, to keep runs short
      host_drive = HOST_SE0;
      delay_cycles(300);
      host_drive = HOST_IDLE;
      if (!high_speed) begin
        fault("device did not switch to high speed after the chirp handshake");
      end else if (device_op_mode != 2'b00) begin
        fault($sformatf("device op_mode %b after reset", device_op_mode));
      end
      address = 0;
      for (int i = 0; i < 16; i++) begin
        toggle_in[i] = 1'b0;
        toggle_out[i] = 1'b0;
        ping_needed[i] = 1'b0;
      end
      next_sof = utmi_cycle + 60;
      sof_enabled = 1'b1;
      note($sformatf("bus reset done, %s speed", high_speed ? "high" : "full"));
    endtask

    task wait_connect(int timeout_us);
      realtime limit;
      limit = $realtime + timeout_us * 1us;
      while (!(device_term_select === 1'b1 && device_xcvr_select != 2'b00) && $realtime < limit) begin
        #100ns;
      end
      if (!(device_term_select === 1'b1)) begin
        fault("device did not connect");
      end
    endtask

    // Standard requests
    task set_address(int new_address, output result_t result);
      byte unsigned data[$];
      control_transfer('{8'h00, 8'h05, 8'(new_address), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, '{}, 0, data, result);
      if (result == RESULT_ACK) begin
        // Give the device its 2 ms recovery, scaled
        delay_cycles(2000 * 60 / 64);
        address = new_address;
      end
    endtask

    task set_configuration(int value, output result_t result);
      byte unsigned data[$];
      control_transfer('{8'h00, 8'h09, 8'(value), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, '{}, 0, data, result);
      for (int i = 1; i < 16; i++) begin
        toggle_in[i] = 1'b0;
        toggle_out[i] = 1'b0;
        ping_needed[i] = 1'b0;
      end
    endtask

    task get_descriptor(int kind, int length, ref byte unsigned data[$], output result_t result);
      control_transfer('{8'h80, 8'h06, 8'h00, 8'(kind), 8'h00, 8'h00, 8'(length), 8'(length >> 8)}, '{}, length, data, result);
    endtask

    // UAS command IU for READ or WRITE (10) or (16)
    function void command_iu(command_record command, ref byte unsigned iu[$]);
      iu = '{32{8'h00}};
      iu[0] = IU_COMMAND;
      iu[2] = 8'(command.tag >> 8);
      iu[3] = 8'(command.tag);
      iu[9] = 8'(command.lun);
      if (command.long_form) begin
        iu[16] = command.write ? OP_WRITE_16 : OP_READ_16;
        for (int i = 0; i < 8; i++) begin
          iu[18 + i] = 8'(command.lba >> (56 - 8 * i));
        end
        for (int i = 0; i < 4; i++) begin
          iu[26 + i] = 8'(command.blocks >> (24 - 8 * i));
        end
      end else begin
        iu[16] = command.write ? OP_WRITE_10 : OP_READ_10;
        for (int i = 0; i < 4; i++) begin
          iu[18 + i] = 8'(command.lba >> (24 - 8 * i));
        end
        iu[23] = 8'(command.blocks >> 8);
        iu[24] = 8'(command.blocks);
      end
    endfunction

    function command_record submit(bit write, int lun, longint unsigned lba, int blocks, int tag, bit long_form = 1'b0);
      command_record command;
      byte unsigned iu[$];
      command = new;
      command.tag = tag;
      command.write = write;
      command.lun = lun;
      command.lba = lba;
      command.blocks = blocks;
      command.long_form = long_form || lba > 64'hFFFF_FFFF || blocks > 16'hFFFF;
      command.issued_at = $realtime;
      if (write) begin
        reference.write_issued(command);
      end
      command_iu(command, iu);
      if (open_commands.exists(tag)) begin
        command.expect_overlapped_tag = 1'b1;
        duplicates[tag] = command;
      end else begin
        open_commands[tag] = command;
      end
      command_queue.push_back(iu);
      -> work_event;
      return command;
    endfunction

    function void submit_raw(byte unsigned iu[$]);
      command_queue.push_back(iu);
      status_wanted++;
      -> work_event;
    endfunction

    // Write data of a block range, little-endian words
    function void write_payload(command_record command, int first_block, int count, ref byte unsigned payload[$]);
      logic [31:0] value;
      payload.delete();
      for (int block = first_block; block < first_block + count; block++) begin
        for (int word = 0; word < 128; word++) begin
          value = block_word(command.lun, command.lba + block, word, command.version);
          payload.push_back(value[7:0]);
          payload.push_back(value[15:8]);
          payload.push_back(value[23:16]);
          payload.push_back(value[31:24]);
        end
      end
    endfunction

    // One transaction on a UAS pipe
    task run_pipe(int pipe);
      byte unsigned payload[$];
      command_record command;
      result_t result;
      case (pipe)
        PIPE_COMMAND: begin
          payload = command_queue[0];
          command_tokens++;
          out_transaction(EP_COMMAND_NUMBER, payload, 0, payload.size(), result);
          if (result == RESULT_ACK || result == RESULT_NYET) begin
            void'(command_queue.pop_front());
            -> command_sent;
          end
        end
        PIPE_STATUS: begin
          in_transaction(EP_STATUS_NUMBER, 512, payload, result);
          if (result == RESULT_ACK) begin
            status_iu(payload);
          end
        end
        PIPE_DATA_IN: begin
          command = data_in_queue[0];
          in_transaction(EP_DATA_IN_NUMBER, 512, payload, result);
          if (result == RESULT_ACK) begin
            foreach (payload[i]) begin
              command.read_data.push_back(payload[i]);
            end
            if (payload.size() != 512 && command.read_data.size() < command.blocks * 512) begin
              fault($sformatf("tag %0d short data-in packet of %0d bytes", command.tag, payload.size()));
            end
            if (command.read_data.size() >= command.blocks * 512) begin
              void'(data_in_queue.pop_front());
              if (command.sense_waiting) begin
                finish(command);
              end
            end
          end else if (result == RESULT_NAK && command.sense_waiting) begin
            // Every data-in packet was committed ahead of the Sense IU, so a NAK means no more data
            void'(data_in_queue.pop_front());
            finish(command);
          end
        end
        default: begin
          command = data_out_queue[0];
          write_payload(command, command.bytes_moved / 512, 1, payload);
          out_transaction(EP_DATA_OUT_NUMBER, payload, 0, 512, result);
          if (result == RESULT_ACK || result == RESULT_NYET) begin
            command.bytes_moved += 512;
            if (command.bytes_moved >= command.blocks * 512) begin
              void'(data_out_queue.pop_front());
            end
          end
        end
      endcase
      if (result == RESULT_NAK) begin
        backoff_until[pipe] = utmi_cycle + nak_backoff;
      end
    endtask

    // Status pipe information units
    function void status_iu(const ref byte unsigned iu[$]);
      int tag;
      command_record command;
      if (iu.size() < 4) begin
        fault($sformatf("status pipe IU of %0d bytes", iu.size()));
        return;
      end
      tag = {iu[2], iu[3]};

      // A second command on an open tag is refused, and the first goes on
      if (iu[0] == IU_RESPONSE && duplicates.exists(tag)) begin
        command = duplicates[tag];
        duplicates.delete(tag);
        command.done = 1'b1;
        command.iu_type = IU_RESPONSE;
        command.response_code = (iu.size() > 7) ? iu[7] : 8'hFF;
        command.completed_at = $realtime;
        if (iu.size() != 8 || command.response_code != RESPONSE_OVERLAPPED_TAG) begin
          fault($sformatf("tag %0d used twice: Response IU of %0d bytes with code %02h, not OVERLAPPED TAG ATTEMPTED",
                          tag, iu.size(), command.response_code));
        end
        return;
      end
      if (!open_commands.exists(tag)) begin
        if (status_wanted > 0 && (iu[0] == IU_SENSE || iu[0] == IU_RESPONSE)) begin
          status_wanted--;
          relayed_ius.push_back(iu);
          return;
        end
        fault($sformatf("IU %02h for tag %0d, which is not open", iu[0], tag));
        return;
      end
      command = open_commands[tag];
      case (iu[0])
        IU_READ_READY, IU_WRITE_READY: begin
          if (iu.size() != 4) begin
            fault($sformatf("READY IU of %0d bytes", iu.size()));
          end
          if (command.ready_seen) begin
            fault($sformatf("second READY IU for tag %0d", tag));
          end
          if ((iu[0] == IU_WRITE_READY) != command.write) begin
            fault($sformatf("tag %0d got %s READY", tag, command.write ? "READ" : "WRITE"));
            return;
          end
          command.ready_seen = 1'b1;
          if (command.write) begin
            data_out_queue.push_back(command);
          end else begin
            data_in_queue.push_back(command);
          end
        end
        IU_SENSE: begin
          if (iu.size() < 16) begin
            fault($sformatf("Sense IU of %0d bytes", iu.size()));
            return;
          end
          command.iu_type = IU_SENSE;
          command.status = iu[6];
          command.sense_key = (iu.size() > 18) ? (iu[18] & 8'h0F) : 8'h00;
          command.asc = (iu.size() > 29) ? iu[28] : 8'h00;
          command.ascq = (iu.size() > 29) ? iu[29] : 8'h00;
          check_sense(iu, command.write);

          // Finish a read at its Sense IU only once its data-in packets are in, because the two pipes can pass each other
          if (!command.write && data_in_queue.size() > 0 && data_in_queue[0] == command) begin
            command.sense_waiting = 1'b1;
            return;
          end
          finish(command);
        end
        IU_RESPONSE: begin
          command.iu_type = IU_RESPONSE;
          command.response_code = (iu.size() > 7) ? iu[7] : 8'hFF;
          finish(command);
        end
        default: fault($sformatf("unknown IU %02h on the status pipe", iu[0]));
      endcase
    endfunction

    // Sense data only with CHECK CONDITION, fixed format, with the codes of the failure kinds
    // A medium error names the direction: write error (0Ch) for a write, unrecovered read error (11h) for a read.
    function void check_sense(const ref byte unsigned iu[$], input bit write);
      int tag;
      int sense_length;
      byte unsigned medium_asc;
      tag = {iu[2], iu[3]};
      sense_length = {iu[14], iu[15]};
      if (iu[6] != SCSI_CHECK_CONDITION) begin
        if (iu.size() != 16 || sense_length != 0) begin
          fault($sformatf("tag %0d Sense IU with status %02h has %0d bytes and sense length %0d", tag, iu[6], iu.size(), sense_length));
        end
        return;
      end
      if (iu.size() != 34 || sense_length != 18 || iu[16] != 8'h70 || iu[23] != 8'h0A) begin
        fault($sformatf("tag %0d CHECK CONDITION Sense IU of %0d bytes, sense length %0d, response code %02h, additional length %02h",
                        tag, iu.size(), sense_length, iu.size() > 16 ? iu[16] : 8'h00, iu.size() > 23 ? iu[23] : 8'h00));
        return;
      end
      medium_asc = write ? 8'h0C : 8'h11;
      if (!((iu[18][3:0] == SENSE_MEDIUM_ERROR && iu[28] == medium_asc && iu[29] == 8'h00) ||
            (iu[18][3:0] == SENSE_ABORTED_COMMAND && iu[28] == 8'h00 && iu[29] == 8'h00))) begin
        fault($sformatf("tag %0d %s: sense key %0h with ASC %02h ASCQ %02h, expected ASC %02h for a medium error",
                        tag, write ? "write" : "read", iu[18][3:0], iu[28], iu[29], medium_asc));
      end
    endfunction

    function void finish(command_record command);
      bit good;
      command.done = 1'b1;
      command.completed_at = $realtime;
      open_commands.delete(command.tag);
      finished.push_back(command);
      completed_count++;
      good = command.iu_type == IU_SENSE && command.status == SCSI_GOOD;
      if (command.expect_task_set_full) begin
        if (command.status != SCSI_TASK_SET_FULL) begin
          fault($sformatf("tag %0d: 33rd command got status %02h, not TASK SET FULL", command.tag, command.status));
        end
        return;
      end
      if (reference.medium_error_expected(command)) begin
        return;
      end
      if (!good && !command.allow_failure) begin
        fault($sformatf("tag %0d %s LBA %0d: IU %02h status %02h sense key %0h", command.tag, command.write ? "write" : "read", command.lba, command.iu_type, command.status, command.sense_key));
      end
      if (good && command.write && command.bytes_moved != command.blocks * 512) begin
        fault($sformatf("tag %0d write status before its %0d bytes were sent", command.tag, command.blocks * 512));
      end
      if (command.write) begin
        reference.write_completed(command, good || command.allow_failure);
      end else if (good) begin
        reference.read_completed(command);
      end
    endfunction

    // Drop every open command, as a host does after a reset
    function void discard_open();
      foreach (open_commands[tag]) begin
        open_commands[tag].discarded = 1'b1;
        if (open_commands[tag].write) begin
          reference.write_discarded(open_commands[tag]);
        end
      end
      open_commands.delete();
      duplicates.delete();
      data_in_queue.delete();
      data_out_queue.delete();
      command_queue.delete();
      status_wanted = 0;
    endfunction

    function int free_tag();
      for (int tag = 0; tag < 32; tag++) begin
        if (!open_commands.exists(tag)) begin
          return tag;
        end
      end
      return -1;
    endfunction

    task wait_idle(int timeout_us, string what);
      realtime limit;
      limit = $realtime + timeout_us * 1us;
      while ((open_commands.size() > 0 || command_queue.size() > 0 || duplicates.size() > 0) && $realtime < limit) begin
        #1us;
      end
      if (open_commands.size() > 0 || command_queue.size() > 0 || duplicates.size() > 0) begin
        fault($sformatf("%s: %0d commands still open after %0d us", what, open_commands.size(), timeout_us));
        foreach (open_commands[tag]) begin
          $display("  open tag %0d %s LBA %0d blocks %0d ready %0d moved %0d", tag, open_commands[tag].write ? "write" : "read",
                   open_commands[tag].lba, open_commands[tag].blocks, open_commands[tag].ready_seen, open_commands[tag].bytes_moved);
        end
      end
    endtask

  endclass

endpackage
