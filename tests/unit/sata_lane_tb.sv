// SATA lane unit test
module sata_lane_tb;
  import uddevalla_pkg::*;

  localparam logic [31:0] SYNC = 32'hB5B5_957C;
  localparam logic [31:0] X_RDY = 32'h5757_B57C;
  localparam logic [31:0] R_RDY = 32'h4A4A_957C;
  localparam logic [31:0] SOF = 32'h3737_B57C;
  localparam logic [31:0] EOF = 32'hD5D5_B57C;
  localparam logic [31:0] WTRM = 32'h5858_B57C;
  localparam logic [31:0] R_IP = 32'h5555_B57C;
  localparam logic [31:0] R_OK = 32'h3535_B57C;
  localparam logic [31:0] R_ERR = 32'h5656_B57C;
  localparam logic [31:0] HOLD = 32'hD5D5_AA7C;
  localparam logic [31:0] HOLDA = 32'h9595_AA7C;
  localparam logic [31:0] CONT = 32'h9999_AA7C;

  // One frame of the drive model
  class frame;
    logic [31:0] dw[$];
  endclass

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [31:0] phy_tx_data;
  logic phy_tx_is_k;
  logic phy_tx_ready;
  logic [31:0] phy_rx_data;
  logic phy_rx_is_k;
  logic phy_rx_valid;
  logic phy_comreset;
  logic phy_link_up;
  logic cmd_valid;
  logic cmd_ready;
  logic cmd_write;
  logic [4:0] cmd_tag;
  logic [47:0] cmd_lba;
  logic [4:0] cmd_count;
  logic [5:0] cmd_sector;
  logic [63:0] write_data;
  logic write_data_valid;
  logic write_data_ready;
  logic [4:0] write_data_tag;
  logic buf_valid;
  logic buf_write;
  logic [11:0] buf_address;
  logic [63:0] buf_write_data;
  logic buf_ready;
  logic done_valid;
  logic done_ready;
  logic [4:0] done_tag;
  logic done_error;
  logic done_aborted;
  logic drive_present;
  logic restart;
  logic failed;
  logic link_up;
  logic busy;
  logic [31:0] outstanding;
  logic passthrough_busy;
  logic reg_valid;
  logic reg_write;
  logic [6:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic idle;
  int idle_cycles = 0;
  int idle_errors = 0;
  logic [31:0] lane_read_data;
  logic [31:0] passthrough_read_data;

  // Pass-through block, with lane 0 idle and its link up
  logic [1:0] pt_start_lanes;
  logic pt_data_in;
  logic [7:0] pt_command;
  logic [7:0] pt_device;
  logic [15:0] pt_features;
  logic [47:0] pt_lba;
  logic [15:0] pt_count;
  logic pt_end;
  logic pt_end_failed;
  logic pt_end_refused;
  logic pt_data_error;
  logic [7:0] pt_status;
  logic [7:0] pt_error;
  logic window_push;
  logic [31:0] window_push_data;
  logic window_empty;
  logic window_hold;
  logic [1:0] window_overflow;
  logic window_overflow_lane;

  int errors = 0;

  always #4.1665 clk = !clk;

  // Shorten the command timeout to 2^13 cycles
  sata_lane #(
    .LANE(1),
    .TIMEOUT_BITS(13)
  ) dut (
    .clk_free(clk),
    .idle(idle),
    .buffer_wake(),
    .*,
    .reg_read_data(lane_read_data),
    .pt_start(pt_start_lanes[1]),
    .window_overflow(window_overflow_lane)
  );

  // Let the lane's clock stop only when it runs or has failed, with nothing outstanding
  always @(posedge clk) begin
    if (!rst && idle) begin
      idle_cycles++;
      if (busy || phy_comreset || !(link_up || failed) || buf_valid || cmd_valid || write_data_valid) begin
        idle_errors++;
        if (idle_errors <= 5) begin
          $display("FAIL: lane idle at %0t with busy %b comreset %b link_up %b failed %b buf_valid %b", $time, busy,
                   phy_comreset, link_up, failed, buf_valid);
        end
      end
    end
  end

  sata_passthrough u_passthrough (
    .clk(clk),
    .rst(rst),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(passthrough_read_data),
    .link_up({link_up, 1'b1}),
    .lane_end({pt_end, 1'b0}),
    .lane_end_failed({pt_end_failed, 1'b0}),
    .lane_end_refused({pt_end_refused, 1'b0}),
    .lane_data_error({pt_data_error, 1'b0}),
    .lane_status({pt_status, 8'h00}),
    .lane_error({pt_error, 8'h00}),
    .window_push({window_push, 1'b0}),
    .window_push_data({window_push_data, 32'h0}),
    .pt_start(pt_start_lanes),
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

  assign window_overflow_lane = window_overflow[1];
  assign reg_read_data = lane_read_data | passthrough_read_data;

  // Report a failed check
  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("FAIL: %s", message);
    end
  endtask

  // Reference frame checks, written bit-serially
  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [31:0] value);
    logic feedback;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[31] ^ value[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C1_1DB7 : 32'h0);
    end
    return crc;
  endfunction

  function automatic logic [31:0] scramble_step(ref logic [15:0] state);
    logic [31:0] value;
    logic bit_out;
    for (int i = 0; i < 32; i++) begin
      bit_out = state[15];
      state = {state[14:0], 1'b0} ^ (bit_out ? 16'hA011 : 16'h0);
      value[i] = bit_out;
    end
    return value;
  endfunction

  // Sector data pattern of the drive
  function automatic logic [31:0] media_dword(longint unsigned lba, int index);
    return {lba[15:0], 16'(index)} ^ 32'h5A00_0000;
  endfunction

  // PHY slots: one dword each way on a 3,3,3,3,4 pattern
  int slot_count = 0;
  int slot_phase = 0;
  int link_delay = 0;

  always_ff @(posedge clk) begin
    if (slot_count == ((slot_phase == 4) ? 3 : 2)) begin
      slot_count <= 0;
      slot_phase <= (slot_phase + 1) % 5;
    end else begin
      slot_count <= slot_count + 1;
    end
  end

  assign phy_tx_ready = (slot_count == 0) && phy_link_up;
  assign phy_rx_valid = (slot_count == 0) && phy_link_up;

  // Bring the link up some time after COMRESET ends
  logic link_allowed = 1'b1;

  always_ff @(posedge clk) begin
    if (phy_comreset || !link_allowed) begin
      link_delay <= 0;
      phy_link_up <= 1'b0;
    end else if (link_delay == 200) begin
      phy_link_up <= 1'b1;
    end else begin
      link_delay <= link_delay + 1;
    end
  end

  // Drive model: link layer
  typedef enum int {
    D_IDLE,
    D_TX_READY,
    D_TX_DATA,
    D_TX_CRC,
    D_TX_EOF,
    D_TX_WAIT,
    D_RX_READY,
    D_RX_DATA,
    D_RX_RESULT
  } drive_state_t;

  drive_state_t drive_state = D_IDLE;
  frame drive_tx_queue[$];
  frame drive_rx_queue[$];
  frame drive_tx_frame;
  frame drive_rx_frame;
  int drive_tx_index;
  logic [31:0] drive_tx_crc;
  logic [15:0] drive_tx_scrambler;
  logic [15:0] drive_rx_scrambler;
  logic [31:0] drive_last_primitive = 32'h0;
  int drive_repeats = 0;
  bit drive_result_good;
  int drive_hold_left = 0;
  logic [31:0] drive_junk = 32'h1234_5678;

  int reject_next_command = 0;
  int corrupt_next_frame = 0;
  int hold_during_data = 0;
  int hold_late_dwords = 0;
  int drive_late_left = 0;
  int drive_late_sent = 0;
  int host_holds = 0;
  int host_holds_receiving = 0;
  int host_holdas = 0;
  int host_rerrs = 0;
  int drive_retries = 0;
  int tx_frames_sent = 0;

  // Send a primitive, folding repeats into CONT and junk outside frames
  task automatic drive_primitive(input logic [31:0] value, input bit allow_cont);
    if (allow_cont && (value == drive_last_primitive)) begin
      drive_repeats++;
    end else begin
      drive_repeats = 0;
    end
    drive_last_primitive = value;
    if (allow_cont && (drive_repeats == 2)) begin
      phy_rx_data <= CONT;
      phy_rx_is_k <= 1'b1;
    end else if (allow_cont && (drive_repeats > 2)) begin
      drive_junk = {drive_junk[30:0], drive_junk[31] ^ drive_junk[21] ^ drive_junk[1] ^ drive_junk[0]};
      phy_rx_data <= drive_junk;
      phy_rx_is_k <= 1'b0;
    end else begin
      phy_rx_data <= value;
      phy_rx_is_k <= 1'b1;
    end
  endtask

  task automatic drive_data(input logic [31:0] value);
    drive_last_primitive = 32'h0;
    drive_repeats = 0;
    phy_rx_data <= value;
    phy_rx_is_k <= 1'b0;
  endtask

  always @(posedge clk) begin
    logic [31:0] host;
    logic host_k;
    logic host_hold;
    if (!phy_link_up) begin
      drive_state = D_IDLE;
      drive_last_primitive = 32'h0;
      drive_primitive(SYNC, 1'b0);
    end else if (phy_rx_valid) begin
      host = phy_tx_data;
      host_k = phy_tx_is_k;
      if (host_k && (host == HOLD)) begin
        host_holds++;
        if ((drive_state == D_TX_DATA) || (drive_state == D_TX_CRC)) begin
          host_holds_receiving++;
        end
      end
      if (host_k && (host == HOLDA)) begin
        host_holdas++;
      end
      case (drive_state)
        D_IDLE: begin
          if (host_k && (host == X_RDY)) begin
            drive_state = D_RX_READY;
            drive_primitive(R_RDY, 1'b1);
          end else if (drive_tx_queue.size() != 0) begin
            drive_state = D_TX_READY;
            drive_primitive(X_RDY, 1'b1);
          end else begin
            drive_primitive(SYNC, 1'b1);
          end
        end
        D_TX_READY: begin
          if (host_k && (host == R_RDY)) begin
            drive_tx_frame = drive_tx_queue[0];
            drive_tx_index = 0;
            drive_tx_crc = 32'h5232_5032;
            drive_tx_scrambler = 16'hFFFF;
            drive_late_left = hold_late_dwords;
            drive_state = D_TX_DATA;
            drive_primitive(SOF, 1'b0);
          end else begin
            drive_primitive(X_RDY, 1'b1);
          end
        end
        D_TX_DATA, D_TX_CRC: begin
          // Send hold_late_dwords more dwords after HOLD before HOLDA, as SATA allows up to 20
          host_hold = host_k && (host == HOLD);
          if (!host_hold) begin
            drive_late_left = hold_late_dwords;
          end else if (drive_late_left != 0) begin
            drive_late_left--;
            drive_late_sent++;
            host_hold = 1'b0;
          end
          if (host_hold) begin
            drive_primitive(HOLDA, 1'b0);
          end else if (drive_state == D_TX_DATA) begin
            drive_tx_crc = crc_step(drive_tx_crc, drive_tx_frame.dw[drive_tx_index]);
            drive_data(drive_tx_frame.dw[drive_tx_index] ^ scramble_step(drive_tx_scrambler));
            drive_tx_index++;
            if (drive_tx_index == drive_tx_frame.dw.size()) begin
              drive_state = D_TX_CRC;
            end
          end else begin
            if (corrupt_next_frame != 0) begin
              corrupt_next_frame--;
              drive_tx_crc = ~drive_tx_crc;
            end
            drive_data(drive_tx_crc ^ scramble_step(drive_tx_scrambler));
            drive_state = D_TX_EOF;
          end
        end
        D_TX_EOF: begin
          drive_primitive(EOF, 1'b0);
          drive_state = D_TX_WAIT;
        end
        D_TX_WAIT: begin
          if (host_k && (host == R_OK)) begin
            void'(drive_tx_queue.pop_front());
            tx_frames_sent++;
            drive_state = D_IDLE;
            drive_primitive(SYNC, 1'b1);
          end else if (host_k && (host == R_ERR)) begin
            drive_retries++;
            drive_state = D_IDLE;
            drive_primitive(SYNC, 1'b1);
          end else begin
            drive_primitive(WTRM, 1'b1);
          end
        end
        D_RX_READY: begin
          if (host_k && (host == SOF)) begin
            drive_rx_frame = new();
            drive_rx_scrambler = 16'hFFFF;
            drive_hold_left = hold_during_data;
            drive_state = D_RX_DATA;
            drive_primitive(R_IP, 1'b1);
          end else begin
            drive_primitive(R_RDY, 1'b1);
          end
        end
        D_RX_DATA: begin
          if (!host_k) begin
            drive_rx_frame.dw.push_back(host ^ scramble_step(drive_rx_scrambler));
          end else if (host == EOF) begin
            drive_result_good = (drive_rx_frame.dw.size() > 1);
            begin
              logic [31:0] crc;
              crc = 32'h5232_5032;
              for (int i = 0; i + 1 < drive_rx_frame.dw.size(); i++) begin
                crc = crc_step(crc, drive_rx_frame.dw[i]);
              end
              if (crc != drive_rx_frame.dw[drive_rx_frame.dw.size() - 1]) begin
                drive_result_good = 1'b0;
              end
            end
            if (drive_result_good && (drive_rx_frame.dw[0][7:0] == 8'h27) && (reject_next_command != 0)) begin
              reject_next_command--;
              drive_result_good = 1'b0;
            end
            if (!drive_result_good) begin
              host_rerrs++;
            end
            drive_state = D_RX_RESULT;
          end
          if (drive_state == D_RX_DATA) begin
            if (host_k && (host == HOLD)) begin
              drive_primitive(HOLDA, 1'b0);
            end else if ((drive_hold_left != 0) && (drive_rx_frame.dw.size() > 40)) begin
              drive_hold_left--;
              drive_primitive(HOLD, 1'b0);
            end else begin
              drive_primitive(R_IP, 1'b1);
            end
          end else begin
            drive_primitive(drive_result_good ? R_OK : R_ERR, 1'b1);
          end
        end
        default: begin
          if (host_k && (host == SYNC)) begin
            if (drive_result_good) begin
              void'(drive_rx_frame.dw.pop_back());
              drive_rx_queue.push_back(drive_rx_frame);
            end
            drive_state = D_IDLE;
            drive_primitive(SYNC, 1'b1);
          end else begin
            drive_primitive(drive_result_good ? R_OK : R_ERR, 1'b1);
          end
        end
      endcase
    end
  end

  // Drive model: transport helpers
  task automatic drive_send(input frame f);
    drive_tx_queue.push_back(f);
  endtask

  task automatic drive_wait_sent();
    while (drive_tx_queue.size() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic drive_receive(output frame f);
    int timeout = 0;
    while ((drive_rx_queue.size() == 0) && (timeout < 200000)) begin
      @(posedge clk);
      timeout++;
    end
    if (drive_rx_queue.size() == 0) begin
      $display("FAIL: no frame from the lane");
      $display("UNIT FAIL");
      $finish;
    end
    f = drive_rx_queue.pop_front();
  endtask

  task automatic send_register(input logic [7:0] status, input logic [7:0] error);
    frame f = new();
    f.dw.push_back({error, status, 8'h40, 8'h34});
    f.dw.push_back(32'h0);
    f.dw.push_back(32'h0);
    f.dw.push_back(32'h0);
    f.dw.push_back(32'h0);
    drive_send(f);
  endtask

  task automatic send_dma_setup(input int tag, input bit to_host, input bit auto_activate, input int bytes);
    frame f = new();
    f.dw.push_back({16'h0, auto_activate, 1'b0, to_host, 5'b0, 8'h41});
    f.dw.push_back(32'(tag));
    f.dw.push_back(32'h0);
    f.dw.push_back(32'h0);
    f.dw.push_back(32'h0);
    f.dw.push_back(32'(bytes));
    f.dw.push_back(32'h0);
    drive_send(f);
  endtask

  task automatic send_activate();
    frame f = new();
    f.dw.push_back(32'h0000_0039);
    drive_send(f);
  endtask

  task automatic send_read_data(input longint unsigned lba, input int sectors);
    frame f = new();
    f.dw.push_back(32'h0000_0046);
    for (int s = 0; s < sectors; s++) begin
      for (int i = 0; i < 128; i++) begin
        f.dw.push_back(media_dword(lba + longint'(s), i));
      end
    end
    drive_send(f);
  endtask

  task automatic send_device_bits(input logic [7:0] status, input logic [31:0] active);
    frame f = new();
    f.dw.push_back({8'h00, status, 8'h40, 8'hA1});
    f.dw.push_back(active);
    drive_send(f);
  endtask

  // Check one queued command FIS and acknowledge it
  task automatic take_command(input bit write, input int tag, input longint unsigned lba, input int count);
    frame f;
    drive_receive(f);
    check(f.dw.size() == 5, "command FIS length");
    check(f.dw[0] == {8'(count), write ? 8'h61 : 8'h60, 8'h80, 8'h27}, $sformatf("command dword 0 %h", f.dw[0]));
    check(f.dw[1] == {8'h40, lba[23:0]}, "command LBA low");
    check(f.dw[2] == {8'h00, lba[47:24]}, "command LBA high");
    check(f.dw[3] == {24'h0, 5'(tag), 3'b000}, "command tag");
    send_register(8'h40, 8'h00);
  endtask

  // Host side: command port
  task automatic issue(input bit write, input int tag, input longint unsigned lba, input int count, input int sector);
    @(negedge clk);
    cmd_write = write;
    cmd_tag = 5'(tag);
    cmd_lba = 48'(lba);
    cmd_count = 5'(count);
    cmd_sector = 6'(sector);
    cmd_valid = 1'b1;
    #1;
    while (!cmd_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  // Host side: lane feeder model with random stalls
  logic [63:0] feed_words[$];
  logic [63:0] feed_word = 64'h0;
  bit feed_present = 1'b0;
  logic [4:0] feed_tag_value = 5'd0;
  int feed_stall_percent = 30;
  bit feed_stall;

  always_ff @(posedge clk) begin
    feed_stall <= ($urandom_range(0, 99) < feed_stall_percent);
    if (!feed_present || (write_data_valid && write_data_ready)) begin
      if (feed_words.size() != 0) begin
        feed_word <= feed_words.pop_front();
        feed_present <= 1'b1;
      end else begin
        feed_present <= 1'b0;
      end
    end
  end

  assign write_data_valid = feed_present && !feed_stall;
  assign write_data = feed_word;
  assign write_data_tag = feed_tag_value;

  // Host side: buffer port and completions
  logic [63:0] buffer[4096];
  int buffer_stall_percent = 20;
  int buffer_stall_cycles = 0;
  bit buffer_random_stall;
  int done_tags[$];
  int done_errors[$];
  int done_aborts[$];

  always_ff @(posedge clk) begin
    buffer_random_stall <= ($urandom_range(0, 99) < buffer_stall_percent);
    if (buffer_stall_cycles != 0) begin
      buffer_stall_cycles <= buffer_stall_cycles - 1;
    end
    if (buf_valid && buf_ready) begin
      buffer[buf_address] <= buf_write_data;
      if (!buf_write) begin
        errors++;
        $display("FAIL: read request on the buffer port");
      end
    end
    if (!rst && done_valid && done_ready) begin
      done_tags.push_back(int'(done_tag));
      done_errors.push_back(int'(done_error));
      done_aborts.push_back(int'(done_aborted));
      $display("%0t: done tag %0d error %0d aborted %0d", $time, done_tag, done_error, done_aborted);
    end
  end

  bit done_stall;

  always_ff @(posedge clk) begin
    done_stall <= ($urandom_range(0, 3) == 0);
  end

  assign buf_ready = !buffer_random_stall && (buffer_stall_cycles == 0);
  assign done_ready = !done_stall;

  // Host side: register reads
  task automatic read_register(input int address, output logic [31:0] value);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = 7'(address);
    @(negedge clk);
    reg_valid = 1'b0;
    value = reg_read_data;
  endtask

  task automatic write_register(input int address, input logic [31:0] value);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = 7'(address);
    reg_write_data = value;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_done(input int count);
    int timeout = 0;
    while ((done_tags.size() < count) && (timeout < 100000)) begin
      @(posedge clk);
      timeout++;
    end
    check(done_tags.size() >= count, $sformatf("%0d completions expected, %0d seen", count, done_tags.size()));
  endtask

  // Check read data at its buffer sectors
  task automatic check_read(input longint unsigned lba, input int sectors, input int first_sector);
    logic [5:0] sector = 6'(first_sector);
    int bad = 0;
    for (int s = 0; s < sectors; s++) begin
      for (int w = 0; w < 64; w++) begin
        logic [63:0] expect_word = {media_dword(lba + longint'(s), 2 * w + 1), media_dword(lba + longint'(s), 2 * w)};
        if (buffer[{sector, 6'(w)}] !== expect_word) begin
          bad++;
        end
      end
      sector = sector_next(sector);
    end
    check(bad == 0, $sformatf("read data at LBA %0h: %0d words wrong", lba, bad));
  endtask

  // Bring the drive up after COMRESET
  task automatic bring_up();
    int timeout = 0;
    while (!phy_link_up && (timeout < 10000)) begin
      @(posedge clk);
      timeout++;
    end
    check(phy_link_up, "link up after COMRESET");
    send_register(8'h50, 8'h01);
    drive_wait_sent();
    wait_cycles(20);
    check(link_up && !failed, "lane running after the link is up");
  endtask

  // Check the READ LOG EXT of log page 10h
  task automatic take_log_read();
    frame f;
    drive_receive(f);
    check(f.dw.size() == 5, "log read FIS length");
    check(f.dw[0] == 32'h002F_8027, $sformatf("log read dword 0 %h", f.dw[0]));
    check(f.dw[1] == 32'h4000_0010, $sformatf("log read dword 1 %h", f.dw[1]));
    check(f.dw[2] == 32'h0, "log read dword 2");
    check(f.dw[3] == 32'h0000_0001, $sformatf("log read count %h", f.dw[3]));
  endtask

  task automatic send_pio_setup(input logic [7:0] end_status, input int bytes);
    frame f = new();
    f.dw.push_back({8'h00, 8'h58, 8'h60, 8'h5F});
    f.dw.push_back(32'h0);
    f.dw.push_back(32'h0);
    f.dw.push_back({end_status, 8'h00, 16'h0001});
    f.dw.push_back(32'(bytes));
    drive_send(f);
  endtask

  // PIO data pattern: the first dword, then the seed XOR the dword index
  function automatic logic [31:0] pio_dword(logic [31:0] first, logic [31:0] seed, int index);
    return (index == 0) ? first : (seed ^ 32'(index));
  endfunction

  task automatic send_pio_data(input logic [31:0] first, input logic [31:0] seed);
    frame f = new();
    f.dw.push_back(32'h0000_0046);
    for (int i = 0; i < 128; i++) begin
      f.dw.push_back(pio_dword(first, seed, i));
    end
    drive_send(f);
  endtask

  // Answer the log read with a page naming one tag
  task automatic send_log_page(input int tag, input bit queued_none);
    send_pio_setup(8'h50, 512);
    send_pio_data({8'h04, 8'h41, 8'h00, queued_none, 2'b00, 5'(tag)}, 32'h0);
  endtask

  // Drive the data phase and completion of one read
  task automatic complete_read(input int tag, input longint unsigned lba, input int sectors);
    send_dma_setup(tag, 1'b1, 1'b0, sectors * 512);
    send_read_data(lba, sectors);
    send_device_bits(8'h40, 32'(1) << tag);
    drive_wait_sent();
  endtask

  // Feed one write sector and check its Data FIS
  task automatic write_phase(input int tag, input logic [31:0] pattern);
    frame f;
    feed_tag_value = 5'(tag);
    for (int w = 0; w < 64; w++) begin
      feed_words.push_back({pattern | 32'(2 * w + 1), pattern | 32'(2 * w)});
    end
    send_dma_setup(tag, 1'b0, 1'b1, 512);
    drive_receive(f);
    check(f.dw.size() == 129, $sformatf("Data FIS length %0d for tag %0d", f.dw.size(), tag));
    check((f.dw[1] == pattern) && (f.dw[128] == (pattern | 32'd127)), $sformatf("write data of tag %0d", tag));
  endtask

  task automatic restart_lane();
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    bring_up();
  endtask

  // Wait for a register bit with a bound
  task automatic wait_register_bit(input int address, input int position, input logic level);
    logic [31:0] value;
    int tries = 0;
    read_register(address, value);
    while ((value[position] !== level) && (tries < 2000)) begin
      wait_cycles(10);
      read_register(address, value);
      tries++;
    end
    check(value[position] === level, $sformatf("register %h bit %0d never became %b", address, position, level));
  endtask

  initial begin
    frame f;
    logic [31:0] value;
    logic [15:0] probe;
    int comreset_cycles = 0;

    cmd_valid = 1'b0;
    cmd_write = 1'b0;
    cmd_tag = '0;
    cmd_lba = '0;
    cmd_count = '0;
    cmd_sector = '0;
    drive_present = 1'b1;
    restart = 1'b0;
    reg_valid = 1'b0;
    reg_write = 1'b0;
    reg_address = '0;
    reg_write_data = '0;
    phy_rx_data = SYNC;
    phy_rx_is_k = 1'b1;

    // Check the reference scrambler against its known first dword
    probe = 16'hFFFF;
    check(scramble_step(probe) == 32'hC2D2_768D, "reference scrambler");

    $display("step: reset and COMRESET");
    wait_cycles(5);
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
    while (phy_comreset) begin
      comreset_cycles++;
      @(posedge clk);
    end
    check((comreset_cycles >= 62) && (comreset_cycles <= 66), $sformatf("COMRESET held %0d cycles", comreset_cycles));
    check(!cmd_ready, "no command before the link is up");
    bring_up();

    $display("step: queued write, one R_ERR on its command FIS");
    reject_next_command = 1;
    for (int w = 0; w < 128; w++) begin
      feed_words.push_back({32'hC0DE_0000 | 32'(2 * w + 1), 32'hC0DE_0000 | 32'(2 * w)});
    end
    feed_tag_value = 5'd5;
    issue(1'b1, 5, 48'h0000_1234_5678, 2, 0);
    take_command(1'b1, 5, 48'h0000_1234_5678, 2);
    check(drive_retries == 0, "drive never retried");
    check(host_rerrs == 1, "one command FIS answered with R_ERR");

    $display("step: two queued reads, the second wraps the read ring");
    issue(1'b0, 9, 48'h0000_0000_2000, 3, 54);
    take_command(1'b0, 9, 48'h0000_0000_2000, 3);
    issue(1'b0, 3, 48'h0000_0000_3000, 1, 40);
    take_command(1'b0, 3, 48'h0000_0000_3000, 1);
    wait_cycles(50);
    check(outstanding == 32'h0000_0228, $sformatf("outstanding %h", outstanding));
    check(!cmd_ready || (cmd_tag != 5'd9), "busy tag refused");

    $display("step: read tag 9 first, with a crossbar stall");
    send_dma_setup(9, 1'b1, 1'b0, 3 * 512);
    send_read_data(48'h2000, 3);
    fork
      begin
        wait_cycles(600);
        buffer_stall_cycles = 60;
      end
    join_none
    drive_wait_sent();
    check(host_holds_receiving > 0, "lane sent HOLD while the buffer port stalled");

    $display("step: write tag 5 data phase, drive holds once");
    hold_during_data = 4;
    send_dma_setup(5, 1'b0, 1'b0, 2 * 512);
    send_activate();
    drive_receive(f);
    hold_during_data = 0;
    check(f.dw.size() == 257, $sformatf("Data FIS length %0d", f.dw.size()));
    check(f.dw[0] == 32'h0000_0046, "Data FIS type");
    for (int i = 1; (i < f.dw.size()) && (i < 257); i++) begin
      check(f.dw[i] == (32'hC0DE_0000 | 32'(i - 1)), $sformatf("write dword %0d is %h", i - 1, f.dw[i]));
    end
    check(host_holdas > 0, "lane answered HOLD with HOLDA");

    $display("step: one Set Device Bits for tags 5 and 9, sent with a CRC error first");
    corrupt_next_frame = 1;
    send_device_bits(8'h40, 32'h0000_0220);
    drive_wait_sent();
    wait_done(2);
    check(drive_retries == 1, "drive resent after R_ERR");

    $display("step: read tag 3 last");
    send_dma_setup(3, 1'b1, 1'b1, 512);
    send_read_data(48'h3000, 1);
    send_device_bits(8'h40, 32'h0000_0008);
    drive_wait_sent();
    wait_done(3);
    wait_cycles(20);
    check((done_tags.size() == 3) && (done_tags[0] == 5) && (done_tags[1] == 9) && (done_tags[2] == 3),
          "completion order 5, 9, 3");
    check((done_errors[0] == 0) && (done_errors[1] == 0) && (done_errors[2] == 0), "completions without error");
    check_read(48'h2000, 3, 54);
    check_read(48'h3000, 1, 40);
    check(!busy && (outstanding == 32'h0), "queue empty");

    $display("step: registers");
    read_register(7'h24, value);
    check(value[0] && !value[1] && !value[2] && (value[13:8] == 6'd0), $sformatf("status %h", value));
    read_register(7'h26, value);
    check(value[7:0] == 8'd1, $sformatf("received CRC errors %0d", value[7:0]));
    check(value[15:8] == 8'd1, $sformatf("R_ERR answers %0d", value[15:8]));
    write_register(7'h26, 32'h0001_0101);
    read_register(7'h26, value);
    check(value == 32'h0, $sformatf("error counts cleared %h", value));
    read_register(7'h20, value);
    check(value == 32'h0, "lane 0 words not answered by lane 1");

    $display("step: eight tags fill the parameter slots and a ninth waits");
    done_tags.delete();
    done_errors.delete();
    for (int t = 16; t < 24; t++) begin
      issue(1'b0, t, 48'h1_0000 + 48'(t), 1, 16 + t);
      take_command(1'b0, t, 48'h1_0000 + 48'(t), 1);
    end
    begin
      bit ninth_taken = 1'b0;
      fork
        begin
          issue(1'b0, 24, 48'h1_0018, 1, 40);
          ninth_taken = 1'b1;
        end
      join_none
      wait_cycles(500);
      check(!ninth_taken && !cmd_ready, "ninth tag waits for a slot");
      complete_read(19, 48'h1_0013, 1);
      take_command(1'b0, 24, 48'h1_0018, 1);
      check(ninth_taken, "ninth tag taken once a tag has completed");
    end
    for (int t = 16; t < 25; t++) begin
      if (t != 19) begin
        complete_read(t, 48'h1_0000 + 48'(t), 1);
      end
    end
    wait_done(9);
    check(!busy && (outstanding == 32'h0), "queue empty after nine reads");
    check_read(48'h1_0013, 1, 35);
    check_read(48'h1_0018, 1, 40);

    $display("step: NCQ error; the log names tag 7, written tag 12 ends, tags 9 and 14 go again");
    done_tags.delete();
    done_errors.delete();
    done_aborts.delete();
    issue(1'b0, 7, 48'h4000, 2, 33);
    take_command(1'b0, 7, 48'h4000, 2);
    issue(1'b1, 12, 48'h5000, 1, 0);
    take_command(1'b1, 12, 48'h5000, 1);
    write_phase(12, 32'hAB12_0000);
    issue(1'b0, 2, 48'h9000, 1, 40);
    take_command(1'b0, 2, 48'h9000, 1);
    issue(1'b0, 9, 48'h9100, 1, 41);
    take_command(1'b0, 9, 48'h9100, 1);
    issue(1'b1, 14, 48'hA000, 1, 2);
    take_command(1'b1, 14, 48'hA000, 1);
    send_dma_setup(2, 1'b1, 1'b0, 512);
    send_read_data(48'h9000, 1);
    send_device_bits(8'h41, 32'h0000_0004);
    drive_wait_sent();
    wait_cycles(20);
    check(!cmd_ready && link_up, "no new command while the log is read");
    take_log_read();
    send_log_page(7, 1'b0);
    take_command(1'b0, 9, 48'h9100, 1);
    take_command(1'b1, 14, 48'hA000, 1);
    wait_done(3);
    check((done_tags[0] == 2) && (done_errors[0] == 0), "tag 2 completed by the error FIS");
    check((done_tags[1] == 7) && (done_errors[1] == 1), "tag 7 named by the log ends with error");
    check((done_tags[2] == 12) && (done_errors[2] == 1), "written tag 12 ends with error");
    check((done_aborts[0] == 0) && (done_aborts[1] == 0) && (done_aborts[2] == 1),
          $sformatf("done_aborted only for written tag 12: %0d %0d %0d", done_aborts[0], done_aborts[1], done_aborts[2]));
    complete_read(9, 48'h9100, 1);
    write_phase(14, 32'hAB14_0000);
    send_device_bits(8'h40, 32'h0000_4000);
    drive_wait_sent();
    wait_done(5);
    check((done_tags[3] == 9) && (done_errors[3] == 0), "tag 9 completed after its reissue");
    check((done_tags[4] == 14) && (done_errors[4] == 0), "tag 14 completed after its reissue");
    check((done_aborts[3] == 0) && (done_aborts[4] == 0), "no done_aborted for reissued tags");
    check_read(48'h9000, 1, 40);
    check_read(48'h9100, 1, 41);
    check(!failed && link_up && !busy, "lane kept its drive");
    read_register(7'h26, value);
    check(value[31:24] == 8'd1, $sformatf("recovered NCQ errors %0d", value[31:24]));
    read_register(7'h27, value);
    check(value[23:16] == 8'h07, $sformatf("log byte 0 %h", value[23:16]));

    $display("step: a command refused with ERR; the log names it and the other tag goes again");
    done_tags.delete();
    done_errors.delete();
    issue(1'b0, 5, 48'hC000, 1, 43);
    take_command(1'b0, 5, 48'hC000, 1);
    issue(1'b0, 6, 48'hC100, 1, 44);
    drive_receive(f);
    check(f.dw[3] == 32'h0000_0030, "command FIS of tag 6");
    send_register(8'h41, 8'h04);
    take_log_read();
    send_log_page(6, 1'b0);
    take_command(1'b0, 5, 48'hC000, 1);
    wait_done(1);
    check((done_tags[0] == 6) && (done_errors[0] == 1), "refused tag 6 ends with error");
    complete_read(5, 48'hC000, 1);
    wait_done(2);
    check((done_tags[1] == 5) && (done_errors[1] == 0), "tag 5 completed after its reissue");
    check_read(48'hC000, 1, 43);
    check(!failed, "lane kept its drive after a refused command");

    $display("step: a second NCQ error while aborted tags are sent again");
    done_tags.delete();
    done_errors.delete();
    issue(1'b0, 11, 48'hF200, 1, 49);
    take_command(1'b0, 11, 48'hF200, 1);
    issue(1'b0, 13, 48'hF300, 1, 51);
    take_command(1'b0, 13, 48'hF300, 1);
    issue(1'b0, 15, 48'hF400, 1, 52);
    take_command(1'b0, 15, 48'hF400, 1);
    send_device_bits(8'h41, 32'h0);
    take_log_read();
    send_log_page(11, 1'b0);
    drive_receive(f);
    check(f.dw[3] == 32'h0000_0068, $sformatf("tag 13 sent again %h", f.dw[3]));
    send_device_bits(8'h41, 32'h0);
    send_register(8'h41, 8'h04);
    take_log_read();
    send_log_page(13, 1'b0);
    take_command(1'b0, 15, 48'hF400, 1);
    complete_read(15, 48'hF400, 1);
    wait_done(3);
    check((done_tags[0] == 11) && (done_errors[0] == 1), "tag 11 named by the first log");
    check((done_tags[1] == 13) && (done_errors[1] == 1), "tag 13 named by the second log");
    check((done_tags[2] == 15) && (done_errors[2] == 0), "tag 15 completed after two recoveries");
    check_read(48'hF400, 1, 52);
    check(!failed, "two recoveries keep the drive");
    read_register(7'h26, value);
    check(value[31:24] == 8'd4, $sformatf("recovered NCQ errors %0d", value[31:24]));

    $display("step: the log names a write before its data phase; the lane drops its words");
    done_tags.delete();
    done_errors.delete();
    issue(1'b1, 10, 48'hF000, 1, 4);
    take_command(1'b1, 10, 48'hF000, 1);
    feed_tag_value = 5'd10;
    for (int w = 0; w < 64; w++) begin
      feed_words.push_back({32'hDEAD_0000 | 32'(w), 32'hDEAD_0000 | 32'(w)});
    end
    wait_cycles(200);
    check(feed_words.size() > 60, "words of tag 10 wait for its data phase");
    send_device_bits(8'h41, 32'h0);
    take_log_read();
    send_log_page(10, 1'b0);
    wait_done(1);
    check((done_tags[0] == 10) && (done_errors[0] == 1), "write tag 10 ends with error");
    begin
      int waited = 0;
      while ((feed_present || (feed_words.size() != 0)) && (waited < 5000)) begin
        @(posedge clk);
        waited++;
      end
      check(!feed_present && (feed_words.size() == 0), "words of tag 10 taken and dropped");
    end
    check(!failed, "dropping the words keeps the drive");
    issue(1'b1, 10, 48'hF100, 1, 5);
    take_command(1'b1, 10, 48'hF100, 1);
    write_phase(10, 32'hF100_0000);
    send_device_bits(8'h40, 32'h0000_0400);
    drive_wait_sent();
    wait_done(2);
    check((done_tags[1] == 10) && (done_errors[1] == 0), "tag 10 used again after the drop");

    $display("step: a write Data FIS waits on the feeder for three command timeouts and keeps the drive");
    done_tags.delete();
    done_errors.delete();
    issue(1'b1, 6, 48'h7700, 1, 6);
    take_command(1'b1, 6, 48'h7700, 1);
    feed_stall_percent = 100;
    wait_cycles(2);
    feed_tag_value = 5'd6;
    for (int w = 0; w < 64; w++) begin
      feed_words.push_back({32'h7700_0000 | 32'(2 * w + 1), 32'h7700_0000 | 32'(2 * w)});
    end
    send_dma_setup(6, 1'b0, 1'b1, 512);
    drive_wait_sent();
    wait_cycles(3 << 13);
    check(!failed && link_up, "lane kept its drive while the feeder held the data");
    feed_stall_percent = 30;
    drive_receive(f);
    check(f.dw.size() == 129, $sformatf("Data FIS length %0d after the feeder wait", f.dw.size()));
    check((f.dw[1] == 32'h7700_0000) && (f.dw[128] == 32'h7700_007F), "write data after the feeder wait");
    send_device_bits(8'h40, 32'h0000_0040);
    drive_wait_sent();
    wait_done(1);
    check((done_tags[0] == 6) && (done_errors[0] == 0), "tag 6 completed after the feeder wait");

    $display("step: pass-through without data while a read is queued");
    done_tags.delete();
    done_errors.delete();
    issue(1'b0, 3, 48'hB000, 1, 42);
    take_command(1'b0, 3, 48'hB000, 1);
    write_register(7'h48, 32'h0000_40EA);
    write_register(7'h49, 32'h0000_0000);
    write_register(7'h4A, 32'h0000_0000);
    write_register(7'h4B, 32'h0000_0001);
    wait_cycles(2);
    check(passthrough_busy && !cmd_ready, "pass-through holds the queue");
    write_register(7'h48, 32'hFFFF_FFFF);
    read_register(7'h48, value);
    check(value == 32'h0000_40EA, $sformatf("command word kept while pending %h", value));
    read_register(7'h4B, value);
    check(value[0] && !value[1] && !value[4], $sformatf("pass-through control while pending %h", value));
    write_register(7'h43, 32'h0000_0001);
    read_register(7'h43, value);
    check(value[0] && value[3] && value[10] && !value[4], $sformatf("start for lane 0 ignored while lane 1 runs %h", value));
    fork
      issue(1'b0, 8, 48'hB100, 1, 45);
    join_none
    wait_cycles(2000);
    check(drive_rx_queue.size() == 0, "no FIS while the queue drains");
    complete_read(3, 48'hB000, 1);
    drive_receive(f);
    check(f.dw.size() == 5, "pass-through FIS length");
    check(f.dw[0] == 32'h00EA_8027, $sformatf("pass-through dword 0 %h", f.dw[0]));
    check(f.dw[1] == 32'h4000_0000, $sformatf("pass-through dword 1 %h", f.dw[1]));
    check((f.dw[2] == 32'h0) && (f.dw[3] == 32'h0), "pass-through dwords 2 and 3");
    wait_cycles(300);
    check(passthrough_busy && cmd_valid, "new command still waits");
    send_register(8'h50, 8'h00);
    drive_wait_sent();
    wait_cycles(10);
    check(!passthrough_busy, "pass-through done");
    read_register(7'h4B, value);
    check(!value[0] && value[4] && !value[5], $sformatf("pass-through control after %h", value));
    read_register(7'h4C, value);
    check(value == 32'h0000_0050, $sformatf("pass-through status %h", value));
    take_command(1'b0, 8, 48'hB100, 1);
    complete_read(8, 48'hB100, 1);
    wait_done(2);
    check((done_tags[0] == 3) && (done_tags[1] == 8) && (done_errors[1] == 0), "reads around the pass-through");
    check_read(48'hB000, 1, 42);
    check_read(48'hB100, 1, 45);

    $display("step: pass-through with data read through the window");
    begin
      int holds_before = host_holds_receiving;
      int bad = 0;
      write_register(7'h48, 32'h0000_00EC);
      write_register(7'h4A, 32'h0001_0000);
      write_register(7'h4B, 32'h0000_0003);
      drive_receive(f);
      check(f.dw[0] == 32'h00EC_8027, $sformatf("IDENTIFY dword 0 %h", f.dw[0]));
      check(f.dw[3] == 32'h0000_0001, $sformatf("IDENTIFY count %h", f.dw[3]));
      send_pio_setup(8'h50, 512);
      send_pio_data(32'h1234_0000, 32'hC0FF_EE00);
      wait_register_bit(7'h4B, 8, 1'b1);
      for (int i = 0; i < 128; i++) begin
        read_register(7'h4D, value);
        if (value !== pio_dword(32'h1234_0000, 32'hC0FF_EE00, i)) begin
          bad++;
        end
        wait_cycles(30);
      end
      check(bad == 0, $sformatf("%0d window dwords wrong", bad));
      drive_wait_sent();
      wait_cycles(20);
      check(!passthrough_busy, "data pass-through done");
      read_register(7'h4B, value);
      check(value[4] && !value[5] && !value[6] && !value[7] && (value[23:16] == 8'd128),
            $sformatf("window control after data %h", value));
      read_register(7'h4C, value);
      check(value == 32'h0000_0050, $sformatf("ending status %h", value));
      check(host_holds_receiving > holds_before, "lane held the drive while the window was read");
    end

    $display("step: pass-through data dropped part way, and one refused");
    write_register(7'h4B, 32'h0000_0003);
    read_register(7'h4D, value);
    check(value == 32'h0, "empty window reads 0");
    drive_receive(f);
    send_pio_setup(8'h50, 512);
    send_pio_data(32'h5555_0000, 32'h0F0F_0000);
    for (int i = 0; i < 4; i++) begin
      wait_register_bit(7'h4B, 8, 1'b1);
      read_register(7'h4D, value);
      check(value == pio_dword(32'h5555_0000, 32'h0F0F_0000, i), $sformatf("window dword %0d", i));
    end
    write_register(7'h4B, 32'h0000_0004);
    drive_wait_sent();
    wait_cycles(20);
    read_register(7'h4B, value);
    check(!value[0] && value[4] && value[7] && (value[23:16] == 8'd4), $sformatf("control after a drop %h", value));
    write_register(7'h48, 32'h0000_40EA);
    write_register(7'h4B, 32'h0000_0001);
    drive_receive(f);
    send_register(8'h51, 8'h04);
    drive_wait_sent();
    wait_cycles(20);
    read_register(7'h4C, value);
    check(value == 32'h0000_0451, $sformatf("refused pass-through status %h", value));
    check(!failed && !passthrough_busy && cmd_ready, "refused pass-through leaves the lane running");

    $display("step: starts refused for unsupported commands, each with a fresh outcome");
    begin
      logic [31:0] refused_commands[4] = '{32'h0000_0025, 32'h0000_002F, 32'h0000_003F, 32'h0000_00EC};
      logic [31:0] refused_counts[4] = '{32'h0001_0000, 32'h0002_0000, 32'h0001_0000, 32'h0001_0000};
      logic [31:0] refused_controls[4] = '{32'h0000_0003, 32'h0000_0003, 32'h0000_0001, 32'h0000_0001};
      for (int i = 0; i < 4; i++) begin
        write_register(7'h48, refused_commands[i]);
        write_register(7'h4A, refused_counts[i]);
        write_register(7'h4B, refused_controls[i]);
        wait_cycles(2);
        check(!passthrough_busy, $sformatf("command %h not started", refused_commands[i][7:0]));
        read_register(7'h4B, value);
        check(!value[0] && value[4] && value[5] && value[9] && !value[10],
              $sformatf("control after a refused %h: %h", refused_commands[i][7:0], value));
        read_register(7'h4C, value);
        check(value == 32'h0, $sformatf("status cleared by a refused start %h", value));
      end
      wait_cycles(500);
      check(drive_rx_queue.size() == 0, "no FIS for a refused start");
      check(!failed && cmd_ready, "refused starts leave the lane running");
    end

    $display("step: 20 dwords after each HOLD while the window is read with a pause");
    begin
      int bad = 0;
      int late_before = drive_late_sent;
      hold_late_dwords = 20;
      write_register(7'h48, 32'h0000_00EC);
      write_register(7'h4A, 32'h0001_0000);
      write_register(7'h4B, 32'h0000_0003);
      drive_receive(f);
      send_pio_setup(8'h50, 512);
      send_pio_data(32'h2020_0000, 32'h3C3C_0000);
      wait_cycles(5000);
      for (int i = 0; i < 128; i++) begin
        if (i == 64) begin
          wait_cycles(5000);
        end
        wait_register_bit(7'h4B, 8, 1'b1);
        read_register(7'h4D, value);
        if (value !== pio_dword(32'h2020_0000, 32'h3C3C_0000, i)) begin
          bad++;
        end
      end
      drive_wait_sent();
      wait_cycles(20);
      hold_late_dwords = 0;
      check(bad == 0, $sformatf("%0d window dwords wrong with late dwords", bad));
      check(drive_late_sent - late_before >= 40, $sformatf("drive sent %0d dwords after HOLD", drive_late_sent - late_before));
      $display("window peak %0d of 24 dwords", window_peak);
      check(!failed && !passthrough_busy, "late dwords keep the drive");
      read_register(7'h4B, value);
      check(value[4] && !value[5] && !value[6] && !value[7] && (value[23:16] == 8'd128),
            $sformatf("control after late dwords %h", value));
    end

    $display("step: a DMA Setup or PIO Setup the pass-through did not ask for resets the link");
    for (int i = 0; i < 2; i++) begin
      int waited = 0;
      write_register(7'h48, 32'h0000_00E7);
      write_register(7'h4A, 32'h0000_0000);
      write_register(7'h4B, 32'h0000_0001);
      drive_receive(f);
      check(f.dw[0] == 32'h00E7_8027, $sformatf("FLUSH CACHE dword 0 %h", f.dw[0]));
      if (i == 0) begin
        send_dma_setup(0, 1'b1, 1'b0, 512);
      end else begin
        send_pio_setup(8'h50, 512);
      end
      while (!phy_comreset && (waited < 2000)) begin
        @(posedge clk);
        waited++;
      end
      check(phy_comreset && !failed, "COMRESET without a failure");
      drive_tx_queue.delete();
      bring_up();
      read_register(7'h4B, value);
      check(!value[0] && value[4] && value[5] && value[9], $sformatf("control after an unexpected setup %h", value));
      check(!passthrough_busy && !failed, "lane runs after the link reset");
    end
    issue(1'b0, 3, 48'hB200, 1, 42);
    take_command(1'b0, 3, 48'hB200, 1);
    complete_read(3, 48'hB200, 1);
    check_read(48'hB200, 1, 42);

    $display("step: a flush ends with its status before the link is lost");
    write_register(7'h48, 32'h0000_00E7);
    write_register(7'h4B, 32'h0000_0001);
    drive_receive(f);
    send_register(8'h50, 8'h00);
    drive_wait_sent();
    wait_cycles(20);
    read_register(7'h4B, value);
    check(value[4] && !value[5], $sformatf("flush done %h", value));

    $display("step: a log with NQ set fails the drive");
    done_tags.delete();
    done_errors.delete();
    issue(1'b0, 4, 48'hD000, 1, 46);
    take_command(1'b0, 4, 48'hD000, 1);
    send_device_bits(8'h41, 32'h0);
    take_log_read();
    send_log_page(4, 1'b1);
    wait_done(1);
    wait_cycles(10);
    check((done_tags[0] == 4) && (done_errors[0] == 1) && failed, "NQ fails the drive");
    read_register(7'h24, value);
    check(value[1] && value[19], $sformatf("status after NQ %h", value));
    read_register(7'h27, value);
    check(value[7:0] == 8'h41, $sformatf("error status %h", value));

    $display("step: restart after replacement");
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    wait_cycles(3);
    check(phy_comreset && !failed, "restart sends COMRESET");
    bring_up();
    issue(1'b0, 7, 48'h6000, 1, 63);
    take_command(1'b0, 7, 48'h6000, 1);
    complete_read(7, 48'h6000, 1);
    wait_done(2);
    check((done_tags[1] == 7) && (done_errors[1] == 0), "read after restart");
    check_read(48'h6000, 1, 63);

    $display("step: a second error while the log is read fails the drive");
    done_tags.delete();
    done_errors.delete();
    issue(1'b0, 6, 48'hE000, 1, 47);
    take_command(1'b0, 6, 48'hE000, 1);
    send_device_bits(8'h41, 32'h0);
    take_log_read();
    send_device_bits(8'h41, 32'h0);
    wait_done(1);
    wait_cycles(10);
    check((done_tags[0] == 6) && (done_errors[0] == 1) && failed, "second error fails the drive");
    read_register(7'h24, value);
    check(value[19], $sformatf("status after a second error %h", value));
    drive_tx_queue.delete();
    restart_lane();

    $display("step: a log naming a tag that is not aborted fails the drive");
    done_tags.delete();
    done_errors.delete();
    issue(1'b0, 1, 48'hE100, 1, 48);
    take_command(1'b0, 1, 48'hE100, 1);
    send_device_bits(8'h41, 32'h0);
    take_log_read();
    send_log_page(20, 1'b0);
    wait_done(1);
    wait_cycles(10);
    check((done_tags[0] == 1) && (done_errors[0] == 1) && failed, "unknown tag fails the drive");
    restart_lane();

    $display("step: command timeout fails the drive");
    done_tags.delete();
    done_errors.delete();
    issue(1'b0, 4, 48'h8000, 1, 36);
    take_command(1'b0, 4, 48'h8000, 1);
    wait_done(1);
    wait_cycles(10);
    check((done_tags[0] == 4) && (done_errors[0] == 1) && failed, "timeout ends tag 4 with error");
    read_register(7'h24, value);
    check(value[18] && (value[21:16] == 6'b000100), $sformatf("status after timeout %h", value));
    restart_lane();

    $display("step: link loss fails the drive");
    done_tags.delete();
    done_errors.delete();
    issue(1'b0, 2, 48'h7000, 1, 50);
    take_command(1'b0, 2, 48'h7000, 1);
    link_allowed = 1'b0;
    wait_done(1);
    wait_cycles(10);
    check((done_tags[0] == 2) && (done_errors[0] == 1) && failed, "link loss ends tag 2 with error");
    read_register(7'h24, value);
    check(value[16], $sformatf("status after link loss %h", value));
    write_register(7'h4B, 32'h0000_0001);
    wait_cycles(2);
    read_register(7'h4B, value);
    check(!value[0] && value[4] && value[5] && value[9], $sformatf("start without a link refused %h", value));
    read_register(7'h4C, value);
    check(value == 32'h0, $sformatf("no stale status after a start without a link %h", value));
    link_allowed = 1'b1;
    restart_lane();

    $display("step: a pass-through without an answer times out after twice the queued timeout");
    begin
      int cycles = 0;
      write_register(7'h48, 32'h0000_40EA);
      write_register(7'h4B, 32'h0000_0001);
      drive_receive(f);
      while (!failed && (cycles < 40000)) begin
        @(posedge clk);
        cycles++;
      end
      check(failed && (cycles > 15000), $sformatf("pass-through timeout after %0d cycles", cycles));
      check(!passthrough_busy, "pass-through ends with the failure");
      read_register(7'h4B, value);
      check(value[4] && value[5], $sformatf("pass-through control after failure %h", value));
      read_register(7'h24, value);
      check(value[18], $sformatf("status after pass-through timeout %h", value));
      read_register(7'h26, value);
      check(value[23:16] == 8'd6, $sformatf("failures counted %0d", value[23:16]));
    end

    $display("lane idle in %0d cycles, %0d of them with work in the lane", idle_cycles, idle_errors);
    check(idle_cycles > 0 && idle_errors == 0, "lane idle only when settled and quiet");
    $display("step: a reset during a data-in pass-through clears every pass-through word");
    restart_lane();
    write_register(7'h48, 32'h0000_00EC);
    write_register(7'h4A, 32'h0001_0000);
    write_register(7'h4B, 32'h0000_0003);
    drive_receive(f);
    send_pio_setup(8'h50, 512);
    send_pio_data(32'h7E7E_0000, 32'h0101_0000);
    wait_register_bit(7'h4B, 8, 1'b1);
    @(negedge clk);
    rst = 1'b1;
    wait_cycles(5);
    @(negedge clk);
    rst = 1'b0;
    read_register(7'h4B, value);
    check(value == 32'h0, $sformatf("PT_CONTROL in the first access after reset %h", value));
    read_register(7'h48, value);
    check(value == 32'h0, $sformatf("PT_COMMAND after reset %h", value));
    check(!passthrough_busy, "no pass-through after reset");
    drive_tx_queue.delete();
    bring_up();
    write_register(7'h48, 32'h0000_00E7);
    write_register(7'h4B, 32'h0000_0001);
    drive_receive(f);
    send_register(8'h50, 8'h00);
    drive_wait_sent();
    wait_register_bit(7'h4B, 0, 1'b0);
    read_register(7'h4B, value);
    check(value[4] && !value[5], $sformatf("flush after reset %h", value));

    $display("HOLD %0d (%0d while receiving), HOLDA %0d, drive retries %0d", host_holds, host_holds_receiving,
             host_holdas, drive_retries);
    check(link_stop_checks >= 3, $sformatf("link stop checked after %0d failures", link_stop_checks));
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Check that the link stops in the cycle after a failure unless it is receiving a frame
  logic failure_seen = 1'b0;
  logic failure_receiving = 1'b0;
  int link_stop_checks = 0;

  always @(posedge clk) begin
    if (failure_seen && !failure_receiving) begin
      link_stop_checks++;
      if (dut.link_enable) begin
        errors++;
        $display("FAIL: link still enabled in the cycle after a failure");
      end
    end
    failure_seen <= dut.failure;
    failure_receiving <= dut.link_receiving;
  end

  // Record the deepest fill of the pass-through window
  int window_peak = 0;

  always @(posedge clk) begin
    if (!rst && (int'(u_passthrough.fill) > window_peak)) begin
      window_peak = int'(u_passthrough.fill);
    end
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL: timeout");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
