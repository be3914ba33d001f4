// UAS command unit testbench
`timescale 1ns / 1ps

module uas_command_tb;

  import uddevalla_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.1665 clk = ~clk;

  // Bridge stand-in, OUT side
  logic        out_valid;
  logic [3:0]  out_endpoint;
  logic [9:0]  out_length;
  logic        out_slot;
  logic        out_release;
  logic        out_read_enable;
  logic [7:0]  out_read_address;
  logic [31:0] out_read_data;

  // Bridge stand-in, IN side
  logic        in_ready;
  logic        in_slot;
  logic        in_write_enable;
  logic [7:0]  in_write_address;
  logic [31:0] in_write_data;
  logic        in_commit;
  logic [3:0]  in_endpoint;
  logic [9:0]  in_length;
  logic        usb_bus_reset;
  logic        utmi_in_reset;

  // Engine stand-in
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

  // Crossbar and allocator stand-ins
  logic        req_valid;
  logic        req_write;
  logic [11:0] req_address;
  logic [63:0] req_write_data;
  logic        req_ready;
  logic        rsp_valid;
  logic [63:0] rsp_read_data;
  logic        release_valid;
  logic [5:0]  release_sector;

  // Relay wiring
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

  // Register bus and control endpoint
  logic        reg_valid;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        setup_valid;
  logic [63:0] setup_data;
  logic        ep0_stall;
  logic        ep0_status_ready;
  logic [4:1]  cfg_stall;
  logic        toggle_reset;
  logic        setup_event;
  logic        ep0_event;
  logic        iu_event;
  logic        bist_error;

  // Clock requests of the two units
  logic uas_busy;
  logic relay_busy;

  uas_command dut (
    .clk                          (clk),
    .rst                          (rst),
    .test_mode                    (1'b0),
    .scan_en                      (1'b0),
    .out_valid                    (out_valid),
    .out_endpoint                 (out_endpoint),
    .out_length                   (out_length),
    .out_slot                     (out_slot),
    .out_release                  (out_release),
    .out_read_enable              (out_read_enable),
    .out_read_address             (out_read_address),
    .out_read_data                (out_read_data),
    .in_ready                     (in_ready),
    .in_slot                      (in_slot),
    .in_write_enable              (in_write_enable),
    .in_write_address             (in_write_address),
    .in_write_data                (in_write_data),
    .in_commit                    (in_commit),
    .in_endpoint                  (in_endpoint),
    .in_length                    (in_length),
    .usb_bus_reset                (usb_bus_reset),
    .utmi_in_reset                (utmi_in_reset),
    .cmd_valid                    (cmd_valid),
    .cmd_ready                    (cmd_ready),
    .cmd_slot                     (cmd_slot),
    .cmd_write                    (cmd_write),
    .cmd_lun                      (cmd_lun),
    .cmd_lba                      (cmd_lba),
    .cmd_blocks                   (cmd_blocks),
    .fill_valid                   (fill_valid),
    .fill_ready                   (fill_ready),
    .fill_slot                    (fill_slot),
    .fill_sector                  (fill_sector),
    .fill_count                   (fill_count),
    .fill_first                   (fill_first),
    .fill_done_valid              (fill_done_valid),
    .fill_done_slot               (fill_done_slot),
    .send_valid                   (send_valid),
    .send_ready                   (send_ready),
    .send_slot                    (send_slot),
    .send_sector                  (send_sector),
    .send_count                   (send_count),
    .send_first                   (send_first),
    .send_error                   (send_error),
    .status_valid                 (status_valid),
    .status_ready                 (status_ready),
    .status_slot                  (status_slot),
    .status_code                  (status_code),
    .req_valid                    (req_valid),
    .req_write                    (req_write),
    .req_address                  (req_address),
    .req_write_data               (req_write_data),
    .req_ready                    (req_ready),
    .rsp_valid                    (rsp_valid),
    .rsp_read_data                (rsp_read_data),
    .release_valid                (release_valid),
    .release_sector               (release_sector),
    .relay_out_valid              (relay_out_valid),
    .relay_out_iu                 (relay_out_iu),
    .relay_out_length             (relay_out_length),
    .relay_read_enable            (relay_read_enable),
    .relay_read_address           (relay_read_address),
    .relay_read_data              (relay_read_data),
    .relay_out_release            (relay_out_release),
    .relay_in_request             (relay_in_request),
    .relay_in_grant               (relay_in_grant),
    .relay_in_write_enable        (relay_in_write_enable),
    .relay_in_write_address       (relay_in_write_address),
    .relay_in_write_data          (relay_in_write_data),
    .relay_in_commit              (relay_in_commit),
    .relay_in_cancel              (relay_in_cancel),
    .relay_in_endpoint            (relay_in_endpoint),
    .relay_in_length              (relay_in_length),
    .relay_answer_valid           (relay_answer_valid),
    .relay_answer_ready           (relay_answer_ready),
    .relay_answer_kind            (relay_answer_kind),
    .relay_answer_status          (relay_answer_status),
    .relay_answer_sense_key       (relay_answer_sense_key),
    .relay_answer_sense_code      (relay_answer_sense_code),
    .relay_answer_sense_qualifier (relay_answer_sense_qualifier),
    .relay_iu_open                (relay_iu_open),
    .relay_discard                (relay_discard),
    .discard_event                (discard_event),
    .bist_mode                    (1'b0),
    .bist_select                  (1'b0),
    .bist_write                   (1'b0),
    .bist_read                    (1'b0),
    .bist_address                 (9'd0),
    .bist_write_value             (1'b0),
    .bist_expect_value            (1'b0),
    .bist_compare                 (1'b0),
    .bist_clear                   (1'b0),
    .bist_error                   (bist_error),
    .busy                         (uas_busy)
  );

  control_relay relay (
    .clk                          (clk),
    .rst                          (rst),
    .reg_valid                    (reg_valid),
    .reg_write                    (reg_write),
    .reg_address                  (reg_address),
    .reg_write_data               (reg_write_data),
    .reg_read_data                (reg_read_data),
    .setup_valid                  (setup_valid),
    .setup_data                   (setup_data),
    .ep0_stall                    (ep0_stall),
    .ep0_status_ready             (ep0_status_ready),
    .ep0_in_done                  (1'b0),
    .ep0_status_done              (1'b0),
    .cfg_stall                    (cfg_stall),
    .toggle_reset                 (toggle_reset),
    .relay_out_valid              (relay_out_valid),
    .relay_out_iu                 (relay_out_iu),
    .relay_out_length             (relay_out_length),
    .relay_read_enable            (relay_read_enable),
    .relay_read_address           (relay_read_address),
    .relay_read_data              (relay_read_data),
    .relay_out_release            (relay_out_release),
    .relay_in_request             (relay_in_request),
    .relay_in_grant               (relay_in_grant),
    .relay_in_write_enable        (relay_in_write_enable),
    .relay_in_write_address       (relay_in_write_address),
    .relay_in_write_data          (relay_in_write_data),
    .relay_in_commit              (relay_in_commit),
    .relay_in_cancel              (relay_in_cancel),
    .relay_in_endpoint            (relay_in_endpoint),
    .relay_in_length              (relay_in_length),
    .relay_answer_valid           (relay_answer_valid),
    .relay_answer_ready           (relay_answer_ready),
    .relay_answer_kind            (relay_answer_kind),
    .relay_answer_status          (relay_answer_status),
    .relay_answer_sense_key       (relay_answer_sense_key),
    .relay_answer_sense_code      (relay_answer_sense_code),
    .relay_answer_sense_qualifier (relay_answer_sense_qualifier),
    .relay_iu_open                (relay_iu_open),
    .relay_discard                (relay_discard),
    .discard_event                (discard_event),
    .setup_event                  (setup_event),
    .ep0_event                    (ep0_event),
    .iu_event                     (iu_event),
    .busy                         (relay_busy)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL %0t: %s", $time, message);
    errors++;
  endtask

  // OUT packets waiting in the host model
  logic [7:0]  host_bytes [0:16383];
  int          host_endpoint [0:63];
  int          host_length [0:63];
  int          host_base [0:63];
  int          host_count = 0;
  int          host_next = 0;
  int          host_fill = 0;

  task automatic host_send(input int endpoint, input int length, input logic [7:0] bytes [0:511]);
    host_endpoint[host_count] = endpoint;
    host_length[host_count] = length;
    host_base[host_count] = host_fill;
    for (int i = 0; i < length; i++) begin
      host_bytes[host_fill + i] = bytes[i];
    end
    host_fill += length;
    host_count++;
  endtask

  // Present packets one at a time in alternating slots
  logic [31:0] out_memory [0:255];
  logic [31:0] out_stage;
  logic        out_stage_valid;
  int          out_gap = 0;

  always @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_slot <= 1'b0;
      out_endpoint <= '0;
      out_length <= '0;
      out_gap <= 0;
    end else if (out_valid && out_release) begin
      out_valid <= 1'b0;
      out_slot <= ~out_slot;
      out_gap <= 3;
      host_next++;
    end else if (!out_valid && out_gap != 0) begin
      out_gap <= out_gap - 1;
    end else if (!out_valid && host_next < host_count) begin
      for (int word = 0; word < 128; word++) begin
        logic [31:0] value;
        value = '0;
        for (int b = 0; b < 4; b++) begin
          if (word * 4 + b < host_length[host_next]) begin
            value[8 * b +: 8] = host_bytes[host_base[host_next] + word * 4 + b];
          end
        end
        out_memory[{out_slot, 7'(word)}] = value;
      end
      out_endpoint <= 4'(host_endpoint[host_next]);
      out_length <= 10'(host_length[host_next]);
      out_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    out_stage_valid <= out_read_enable;
    if (out_read_enable) begin
      out_stage <= out_memory[out_read_address];
    end
    if (out_stage_valid) begin
      out_read_data <= out_stage;
    end
  end

  // Collect committed IN packets and free their slots after a host delay
  logic [31:0] in_memory [0:255];
  logic [7:0]  seen_bytes [0:32767];
  int          seen_endpoint [0:63];
  int          seen_length [0:63];
  int          seen_count = 0;
  int          seen_checked = 0;
  logic [1:0]  in_busy;
  int          in_timer [0:1];

  assign in_ready = !in_busy[in_slot];

  always @(posedge clk) begin
    if (rst) begin
      in_busy <= '0;
      in_slot <= 1'b0;
      in_timer[0] <= 0;
      in_timer[1] <= 0;
    end else begin
      if (in_write_enable) begin
        in_memory[in_write_address] = in_write_data;
      end
      if (in_commit) begin
        if (in_busy[in_slot]) begin
          fail("commit into a busy IN slot");
        end
        for (int i = 0; i < 512; i++) begin
          seen_bytes[seen_count * 512 + i] = in_memory[{in_slot, 7'(i / 4)}][8 * (i % 4) +: 8];
        end
        seen_endpoint[seen_count] = int'(in_endpoint);
        seen_length[seen_count] = int'(in_length);
        seen_count++;
        in_busy[in_slot] <= 1'b1;
        in_timer[in_slot] <= 40;
        in_slot <= ~in_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (in_busy[s] && !(in_commit && in_slot == s)) begin
          if (in_timer[s] == 0) begin
            in_busy[s] <= 1'b0;
          end else begin
            in_timer[s] <= in_timer[s] - 1;
          end
        end
      end
    end
  end

  // Sector buffer with four-cycle reads and occasional contention
  logic [63:0] sector_memory [0:4095];
  logic [3:0]  read_pipe_valid;
  logic [63:0] read_pipe_data [0:3];
  int unsigned contention = 32'h1234_5678;

  always @(negedge clk) begin
    contention = contention * 1103515245 + 12345;
    req_ready = contention[20:19] != 2'b00;
  end

  always @(posedge clk) begin
    if (rst) begin
      read_pipe_valid <= '0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[2:0], req_valid && req_ready && !req_write};
      read_pipe_data[0] <= sector_memory[req_address];
      read_pipe_data[1] <= read_pipe_data[0];
      read_pipe_data[2] <= read_pipe_data[1];
      read_pipe_data[3] <= read_pipe_data[2];
      if (req_valid && req_ready && req_write) begin
        sector_memory[req_address] <= req_write_data;
      end
    end
  end

  assign rsp_valid = read_pipe_valid[3];
  assign rsp_read_data = read_pipe_data[3];

  // Allocator releases
  int released [0:63];
  int release_count = 0;

  always @(posedge clk) begin
    if (!rst && release_valid) begin
      released[release_count] = int'(release_sector);
      release_count++;
    end
  end

  // Engine stand-in records commands and fill completions
  logic [4:0]  command_slot [0:31];
  logic        command_write [0:31];
  logic        command_lun [0:31];
  logic [47:0] command_lba [0:31];
  logic [15:0] command_blocks [0:31];
  int          command_count = 0;
  int          fill_done_count = 0;

  assign cmd_ready = 1'b1;

  always @(posedge clk) begin
    if (!rst && cmd_valid && cmd_ready) begin
      command_slot[command_count] = cmd_slot;
      command_write[command_count] = cmd_write;
      command_lun[command_count] = cmd_lun;
      command_lba[command_count] = cmd_lba;
      command_blocks[command_count] = cmd_blocks;
      command_count++;
    end
    if (!rst && fill_done_valid) begin
      fill_done_count++;
    end
  end

  task automatic engine_fill(input logic [4:0] slot, input logic [5:0] sector, input logic [4:0] count, input logic first);
    @(negedge clk);
    fill_valid = 1'b1;
    fill_slot = slot;
    fill_sector = sector;
    fill_count = count;
    fill_first = first;
    do @(posedge clk); while (!fill_ready);
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  task automatic engine_send(input logic [4:0] slot, input logic [5:0] sector, input logic [4:0] count, input logic first, input logic error);
    @(negedge clk);
    send_valid = 1'b1;
    send_slot = slot;
    send_sector = sector;
    send_count = count;
    send_first = first;
    send_error = error;
    do @(posedge clk); while (!send_ready);
    @(negedge clk);
    send_valid = 1'b0;
  endtask

  task automatic engine_status(input logic [4:0] slot, input logic [1:0] code);
    @(negedge clk);
    status_valid = 1'b1;
    status_slot = slot;
    status_code = code;
    do @(posedge clk); while (!status_ready);
    @(negedge clk);
    status_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_commands(input int count);
    int timeout;
    timeout = 0;
    while (command_count < count && timeout < 2000) begin
      @(posedge clk);
      timeout++;
    end
    if (command_count < count) begin
      fail($sformatf("engine saw %0d commands, expected %0d", command_count, count));
    end
  endtask

  task automatic wait_fill_done(input int count);
    int timeout;
    timeout = 0;
    while (fill_done_count < count && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    if (fill_done_count < count) begin
      fail("fill never completed");
    end
  endtask

  // Check the next packet on the IN side
  task automatic expect_packet(input int endpoint, input int length, input logic [7:0] bytes [0:511], input string name);
    int timeout;
    timeout = 0;
    while (seen_count <= seen_checked && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    if (seen_count <= seen_checked) begin
      fail($sformatf("%s never sent", name));
      return;
    end
    if (seen_endpoint[seen_checked] != endpoint || seen_length[seen_checked] != length) begin
      fail($sformatf("%s: endpoint %0d length %0d, expected %0d and %0d", name, seen_endpoint[seen_checked], seen_length[seen_checked], endpoint, length));
    end else begin
      for (int i = 0; i < length; i++) begin
        if (seen_bytes[seen_checked * 512 + i] != bytes[i]) begin
          fail($sformatf("%s: byte %0d is %02h, expected %02h", name, i, seen_bytes[seen_checked * 512 + i], bytes[i]));
          break;
        end
      end
    end
    seen_checked++;
  endtask

  task automatic expect_quiet(input int cycles, input string name);
    wait_cycles(cycles);
    if (seen_count != seen_checked) begin
      fail($sformatf("%s: unexpected IN packet on endpoint %0d", name, seen_endpoint[seen_checked]));
      seen_checked = seen_count;
    end
  endtask

  // Build IUs and payloads
  logic [7:0] buffer [0:511];

  task automatic clear_buffer();
    for (int i = 0; i < 512; i++) begin
      buffer[i] = 8'h00;
    end
  endtask

  task automatic command_iu(input logic [15:0] tag, input logic lun, input logic [7:0] cdb [0:15]);
    clear_buffer();
    buffer[0] = 8'h01;
    buffer[2] = tag[15:8];
    buffer[3] = tag[7:0];
    buffer[9] = {7'd0, lun};
    for (int i = 0; i < 16; i++) begin
      buffer[16 + i] = cdb[i];
    end
  endtask

  task automatic cdb_10(input logic [7:0] opcode, input logic [31:0] lba, input logic [15:0] blocks, output logic [7:0] cdb [0:15]);
    for (int i = 0; i < 16; i++) begin
      cdb[i] = 8'h00;
    end
    cdb[0] = opcode;
    cdb[2] = lba[31:24];
    cdb[3] = lba[23:16];
    cdb[4] = lba[15:8];
    cdb[5] = lba[7:0];
    cdb[7] = blocks[15:8];
    cdb[8] = blocks[7:0];
  endtask

  task automatic cdb_16(input logic [7:0] opcode, input logic [63:0] lba, input logic [31:0] blocks, output logic [7:0] cdb [0:15]);
    for (int i = 0; i < 16; i++) begin
      cdb[i] = 8'h00;
    end
    cdb[0] = opcode;
    for (int i = 0; i < 8; i++) begin
      cdb[2 + i] = lba[63 - 8 * i -: 8];
    end
    for (int i = 0; i < 4; i++) begin
      cdb[10 + i] = blocks[31 - 8 * i -: 8];
    end
  endtask

  task automatic ready_iu(input logic [7:0] id, input logic [15:0] tag);
    clear_buffer();
    buffer[0] = id;
    buffer[2] = tag[15:8];
    buffer[3] = tag[7:0];
  endtask

  task automatic sense_iu(input logic [15:0] tag, input logic [7:0] status, input logic [3:0] key, input logic [7:0] code);
    clear_buffer();
    buffer[0] = 8'h03;
    buffer[2] = tag[15:8];
    buffer[3] = tag[7:0];
    buffer[6] = status;
    if (status == 8'h02) begin
      buffer[15] = 8'd18;
      buffer[16] = 8'h70;
      buffer[18] = {4'h0, key};
      buffer[23] = 8'h0A;
      buffer[28] = code;
    end
  endtask

  task automatic response_iu(input logic [15:0] tag, input logic [7:0] code);
    clear_buffer();
    buffer[0] = 8'h04;
    buffer[2] = tag[15:8];
    buffer[3] = tag[7:0];
    buffer[7] = code;
  endtask

  function automatic logic [7:0] pattern(input int sector, input int index);
    return 8'((sector * 37) ^ (index * 11) ^ (index >> 5));
  endfunction

  // Register port of the relay
  task automatic register_write(input logic [6:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = address;
    reg_write_data = data;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
    wait_cycles(4);
  endtask

  task automatic register_read(input logic [6:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = address;
    @(negedge clk);
    reg_valid = 1'b0;
    data = reg_read_data;
    wait_cycles(4);
  endtask

  int iu_events = 0;
  int setup_events = 0;

  always @(posedge clk) begin
    if (!rst && iu_event) begin
      iu_events++;
    end
    if (!rst && setup_event) begin
      setup_events++;
    end
  end

  logic [7:0]  cdb [0:15];
  logic [31:0] value;
  logic [4:0]  slot;
  int          first_command;
  int          timeout;

  initial begin
    out_read_data = '0;
    fill_valid = 1'b0;
    fill_slot = '0;
    fill_sector = '0;
    fill_count = '0;
    fill_first = 1'b0;
    send_valid = 1'b0;
    send_slot = '0;
    send_sector = '0;
    send_count = '0;
    send_first = 1'b0;
    send_error = 1'b0;
    status_valid = 1'b0;
    status_slot = '0;
    status_code = '0;
    usb_bus_reset = 1'b0;
    utmi_in_reset = 1'b0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_address = '0;
    reg_write_data = '0;
    setup_valid = 1'b0;
    setup_data = '0;
    for (int i = 0; i < 4096; i++) begin
      sector_memory[i] = '0;
    end

    wait_cycles(8);
    @(negedge clk);
    rst = 1'b0;
    wait_cycles(4);

    // WRITE(10) of eight blocks in chunks of five and three
    $display("uas_command_tb: WRITE(10) of 8 blocks");
    cdb_10(8'h2A, 32'h0000_1234, 16'd8, cdb);
    command_iu(16'h0011, 1'b0, cdb);
    host_send(1, 32, buffer);
    wait_commands(1);
    slot = command_slot[0];
    if (!command_write[0] || command_lun[0] || command_lba[0] != 48'h1234 || command_blocks[0] != 16'd8) begin
      fail("WRITE(10) command fields");
    end
    engine_fill(slot, 6'd0, 5'd5, 1'b1);
    ready_iu(8'h07, 16'h0011);
    expect_packet(EP_STATUS, 4, buffer, "WRITE READY");
    for (int sector = 0; sector < 8; sector++) begin
      for (int i = 0; i < 512; i++) begin
        buffer[i] = pattern(sector, i);
      end
      host_send(4, 512, buffer);
    end
    wait_fill_done(1);
    engine_fill(slot, 6'd5, 5'd3, 1'b0);
    wait_fill_done(2);
    for (int sector = 0; sector < 8; sector++) begin
      for (int i = 0; i < 512; i++) begin
        if (sector_memory[sector * 64 + i / 8][8 * (i % 8) +: 8] != pattern(sector, i)) begin
          fail($sformatf("sector %0d byte %0d written wrong", sector, i));
          break;
        end
      end
    end
    engine_status(slot, STATUS_GOOD);
    sense_iu(16'h0011, 8'h00, 4'h0, 8'h00);
    expect_packet(EP_STATUS, 16, buffer, "Sense IU of the write");

    // READ(16) of two blocks on LUN 1
    $display("uas_command_tb: READ(16) of 2 blocks");
    cdb_16(8'h88, 64'h0000_0012_3456_789A, 32'd2, cdb);
    command_iu(16'h0102, 1'b1, cdb);
    host_send(1, 32, buffer);
    wait_commands(2);
    slot = command_slot[1];
    if (command_write[1] || !command_lun[1] || command_lba[1] != 48'h0012_3456_789A || command_blocks[1] != 16'd2) begin
      fail("READ(16) command fields");
    end
    for (int sector = 32; sector < 34; sector++) begin
      for (int i = 0; i < 512; i++) begin
        sector_memory[sector * 64 + i / 8][8 * (i % 8) +: 8] = pattern(sector, i);
      end
    end
    engine_send(slot, 6'd32, 5'd2, 1'b1, 1'b0);
    ready_iu(8'h06, 16'h0102);
    expect_packet(EP_STATUS, 4, buffer, "READ READY");
    for (int sector = 32; sector < 34; sector++) begin
      for (int i = 0; i < 512; i++) begin
        buffer[i] = pattern(sector, i);
      end
      expect_packet(EP_DATA_IN, 512, buffer, $sformatf("data-in of sector %0d", sector));
    end
    engine_status(slot, STATUS_GOOD);
    sense_iu(16'h0102, 8'h00, 4'h0, 8'h00);
    expect_packet(EP_STATUS, 16, buffer, "Sense IU of the read");
    if (release_count != 2 || released[0] != 32 || released[1] != 33) begin
      fail("read sectors not released in order");
    end

    // Relayed INQUIRY answered by the microcontroller
    $display("uas_command_tb: relayed INQUIRY");
    for (int i = 0; i < 16; i++) begin
      cdb[i] = 8'h00;
    end
    cdb[0] = 8'h12;
    cdb[4] = 8'd36;
    command_iu(16'h0200, 1'b0, cdb);
    host_send(1, 32, buffer);
    timeout = 0;
    while (iu_events == 0 && timeout < 2000) begin
      @(posedge clk);
      timeout++;
    end
    if (iu_events != 1) begin
      fail("no relayed IU interrupt");
    end
    register_read(7'h08, value);
    if (value[2:0] != 3'b111 || value[25:16] != 10'd32) begin
      fail($sformatf("relay status %08h", value));
    end
    register_read(7'h0B, value);
    if (value != 32'h0002_0001) begin
      fail($sformatf("relayed IU word 0 is %08h", value));
    end
    for (int word = 1; word < 8; word++) begin
      register_read(7'h0B, value);
      if (word == 4 && value != 32'h0000_0012) begin
        fail($sformatf("relayed CDB word is %08h", value));
      end
      if (word == 5 && value != 32'h0000_0024) begin
        fail($sformatf("relayed CDB word 5 is %08h", value));
      end
    end
    register_read(7'h0B, value);
    if (value != 32'd0) begin
      fail("pop past the IU end is not zero");
    end
    register_write(7'h0C, 32'd1);
    register_write(7'h12, 32'd1);
    ready_iu(8'h06, 16'h0200);
    expect_packet(EP_STATUS, 4, buffer, "READ READY of the relayed IU");
    register_write(7'h0E, 32'd1);
    register_read(7'h08, value);
    if (!value[3]) begin
      fail("relay IN packet not granted");
    end
    for (int i = 0; i < 36; i++) begin
      buffer[i] = 8'(i + 8'h40);
    end
    for (int word = 0; word < 9; word++) begin
      register_write(7'h0D, {buffer[4 * word + 3], buffer[4 * word + 2], buffer[4 * word + 1], buffer[4 * word]});
    end
    register_write(7'h0E, {6'd0, 10'd36, 8'd0, 4'd3, 4'd2});
    expect_packet(EP_DATA_IN, 36, buffer, "INQUIRY data");
    register_write(7'h11, 32'h0000_0000);
    register_write(7'h12, 32'd2);
    sense_iu(16'h0200, 8'h00, 4'h0, 8'h00);
    expect_packet(EP_STATUS, 16, buffer, "Sense IU of the INQUIRY");
    register_read(7'h08, value);
    if (value[2:0] != 3'b000) begin
      fail($sformatf("relay not idle after the answer: %08h", value));
    end

    // Overlapped tag while a write is open, then a medium error
    $display("uas_command_tb: overlapped tag");
    cdb_10(8'h2A, 32'h0000_0100, 16'd1, cdb);
    command_iu(16'h0300, 1'b0, cdb);
    host_send(1, 32, buffer);
    wait_commands(3);
    slot = command_slot[2];
    cdb_10(8'h28, 32'h0000_0200, 16'd4, cdb);
    command_iu(16'h0300, 1'b0, cdb);
    host_send(1, 32, buffer);
    response_iu(16'h0300, 8'h0A);
    expect_packet(EP_STATUS, 8, buffer, "Response IU for the overlapped tag");
    if (command_count != 3) begin
      fail("overlapped command reached the engine");
    end
    engine_status(slot, STATUS_MEDIUM_ERROR);
    sense_iu(16'h0300, 8'h02, 4'h3, 8'h11);
    expect_packet(EP_STATUS, 34, buffer, "Sense IU with MEDIUM ERROR");

    // Zero-length command completes in the unit
    $display("uas_command_tb: zero-length READ(10)");
    cdb_10(8'h28, 32'h0000_0300, 16'd0, cdb);
    command_iu(16'h0400, 1'b0, cdb);
    host_send(1, 32, buffer);
    sense_iu(16'h0400, 8'h00, 4'h0, 8'h00);
    expect_packet(EP_STATUS, 16, buffer, "Sense IU of the zero-length command");
    if (command_count != 3) begin
      fail("zero-length command reached the engine");
    end

    // Bus reset discards an open write
    $display("uas_command_tb: bus reset with an open write");
    cdb_10(8'h2A, 32'h0000_0400, 16'd1, cdb);
    command_iu(16'h0500, 1'b0, cdb);
    host_send(1, 32, buffer);
    wait_commands(4);
    slot = command_slot[3];
    for (int i = 0; i < 64; i++) begin
      sector_memory[8 * 64 + i] = 64'hFFFF_FFFF_FFFF_FFFF;
    end
    @(negedge clk);
    usb_bus_reset = 1'b1;
    @(negedge clk);
    usb_bus_reset = 1'b0;
    wait_cycles(100);
    engine_fill(slot, 6'd8, 5'd1, 1'b1);
    wait_fill_done(3);
    for (int i = 0; i < 64; i++) begin
      if (sector_memory[8 * 64 + i] != 64'd0) begin
        fail("discarded fill not cleared");
        break;
      end
    end
    engine_status(slot, STATUS_GOOD);
    expect_quiet(200, "discarded command");
    first_command = command_count;
    command_iu(16'h0500, 1'b0, cdb);
    host_send(1, 32, buffer);
    wait_commands(first_command + 1);

    // A write that the last copy refused ends with a write error
    $display("uas_command_tb: write error");
    engine_status(command_slot[first_command], STATUS_WRITE_ERROR);
    sense_iu(16'h0500, 8'h02, 4'h3, 8'h0C);
    expect_packet(EP_STATUS, 34, buffer, "Sense IU with MEDIUM ERROR and ASC 0Ch");

    // Read the SETUP bytes through the relay
    $display("uas_command_tb: SETUP relay");
    @(negedge clk);
    setup_data = 64'h0012_0000_0100_0680;
    setup_valid = 1'b1;
    @(negedge clk);
    setup_valid = 1'b0;
    register_read(7'h09, value);
    if (value != 32'h0100_0680 || setup_events != 1) begin
      fail("SETUP bytes or interrupt");
    end
    register_write(7'h0F, 32'd1);
    if (!ep0_stall) begin
      fail("EP0 stall not set");
    end

    expect_quiet(200, "end of test");
    // A tag that the test leaves open keeps the UAS unit's clock, and nothing else may
    $display("end of test: uas busy %b with open tags %h, relay busy %b", uas_busy, dut.open, relay_busy);
    if (relay_busy || (uas_busy && dut.open == '0)) begin
      fail("a unit still asks for its clock after the traffic");
    end
    if (errors == 0) begin
      $display("uas_command_tb: PASS");
    end else begin
      $display("uas_command_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("uas_command_tb: FAIL (timeout)");
    $finish;
  end

endmodule
