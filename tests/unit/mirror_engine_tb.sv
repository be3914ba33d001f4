// Mirror engine unit testbench
`timescale 1ns / 1ps

module mirror_engine_tb;
  import uddevalla_pkg::*;

  localparam int MEDIA = 256;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic jbod = 1'b0;

  always #4.1665 clk = !clk;

  logic             cmd_valid = 1'b0;
  logic             cmd_ready;
  logic [4:0]       cmd_slot = '0;
  logic             cmd_write = 1'b0;
  logic             cmd_lun = 1'b0;
  logic [47:0]      cmd_lba = '0;
  logic [15:0]      cmd_blocks = '0;
  logic             fill_valid;
  logic             fill_ready;
  logic [4:0]       fill_slot;
  logic [5:0]       fill_sector;
  logic [4:0]       fill_count;
  logic             fill_first;
  logic             fill_done_valid;
  logic [4:0]       fill_done_slot;
  logic             send_valid;
  logic             send_ready;
  logic [4:0]       send_slot;
  logic [5:0]       send_sector;
  logic [4:0]       send_count;
  logic             send_first;
  logic             send_error;
  logic             status_valid;
  logic             status_ready;
  logic [4:0]       status_slot;
  logic [1:0]       status_code;
  logic [1:0]       lane_cmd_valid;
  logic [1:0]       lane_cmd_ready;
  logic             lane_cmd_write;
  logic [4:0]       lane_cmd_tag;
  logic [47:0]      lane_cmd_lba;
  logic [4:0]       lane_cmd_count;
  logic [5:0]       lane_cmd_sector;
  logic [1:0]       lane_done_valid;
  logic [1:0]       lane_done_ready;
  logic [1:0][4:0]  lane_done_tag;
  logic [1:0]       lane_done_error;
  logic [1:0]       lane_failed;
  logic [1:0]       lane_restart;
  logic [1:0]       lane_passthrough_busy = '0;
  logic             feed_valid;
  logic             feed_ready;
  logic [5:0]       feed_sector;
  logic [4:0]       feed_count;
  logic [1:0]       feed_lanes;
  logic [4:0]       feed_tag;
  logic             feed_done_valid;
  logic [4:0]       feed_done_tag;
  logic             reserve_valid;
  logic [1:0]       reserve_class;
  logic [4:0]       reserve_count;
  logic             reserve_ready;
  logic [5:0]       reserve_sector;
  logic             reg_valid = 1'b0;
  logic             reg_write = 1'b0;
  logic [6:0]       reg_address = '0;
  logic [31:0]      reg_write_data = '0;
  logic [31:0]      reg_read_data;
  logic             irq;
  logic             error_raised;
  int               errors_raised = 0;
  logic             rebuild_done;
  logic [5:0]       free_read;

  mirror_engine #(.TRACKED_WRITES(8)) dut (.*, .clk_tracker(clk), .tracker_clock_on(1'b1), .lane_link_up(2'b11), .busy(),
                                          .tracker_busy(), .issue_lanes());

  int errors = 0;
  int rebuilds_done = 0;

  // Count rebuild-done and error pulses
  always @(posedge clk) begin
    if (!rst && rebuild_done) begin
      rebuilds_done++;
    end
    if (!rst && error_raised) begin
      errors_raised++;
    end
  end

  // Count cycles in which both lanes end a tag with an error
  always @(posedge clk) begin
    if (!rst && lane_done_valid == 2'b11 && lane_done_error == 2'b11) begin
      joint_errors++;
    end
  end

  // Hold lane 1 in the cycle after a chosen host command enters the issue slot
  logic slot_seen = 1'b0;

  always @(negedge clk) begin
    if (trap_armed && dut.slot_valid && !slot_seen && dut.slot_kind == trap_kind && dut.slot_lanes == trap_lanes) begin
      if (trap_skip > 0) begin
        trap_skip--;
      end else begin
        held[1] = 1'b1;
        lane_passthrough_busy[1] = 1'b1;
        trap_armed = 1'b0;
        trapped = 1'b1;
      end
    end
    slot_seen = dut.slot_valid && dut.slot_tag == dut.lane_cmd_tag && dut.lane_cmd_valid == 2'b00;
  end

  // The window never holds a position that a tracked write or stage A overlaps
  always @(posedge clk) begin
    if (!rst && dut.rebuild_holding) begin
      for (int e = 0; e < 8; e++) begin
        if (dut.u_write_tracker.valid[e] && dut.u_write_tracker.first[e][47:3] <= dut.window_position
            && dut.trailing_position <= dut.u_write_tracker.last[e][47:3]) begin
          $display("ERROR: window at %0d..%0d over tracked write %0d..%0d", dut.trailing_position * 8,
                   dut.window_position * 8 + 7, dut.u_write_tracker.first[e], dut.u_write_tracker.last[e]);
          errors++;
        end
      end
      if (dut.a_valid && dut.a_write && dut.a_first[47:3] <= dut.window_position
          && dut.trailing_position <= dut.a_last[47:3]) begin
        $display("ERROR: window at %0d..%0d over the write in stage A", dut.trailing_position * 8,
                 dut.window_position * 8 + 7);
        errors++;
      end
    end
  end

  // Sector buffer and drive media
  int buffer [64];
  int media [2][MEDIA];
  int expected [MEDIA];

  // Sector allocator stand-in
  logic [5:0] ring_next [3];
  logic [5:0] ring_oldest [3];
  int         ring_used [3];
  int         ring_size [3] = '{32, 16, 16};
  logic [5:0] ring_first [3] = '{6'd0, 6'd32, 6'd48};

  assign reserve_ready = reserve_valid && ring_used[reserve_class] + int'(reserve_count) <= ring_size[reserve_class];
  assign reserve_sector = ring_next[reserve_class];
  assign free_read = 6'(ring_size[1] - ring_used[1]);

  function automatic logic [5:0] advance(logic [5:0] sector, int count);
    for (int i = 0; i < count; i++) begin
      sector = sector_next(sector);
    end
    return sector;
  endfunction

  task automatic release_sector(logic [5:0] sector);
    int class_index;
    class_index = int'(sector_class(sector));
    if (ring_oldest[class_index] != sector || ring_used[class_index] == 0) begin
      $display("ERROR: sector %0d released out of order", sector);
      errors++;
    end
    ring_oldest[class_index] = sector_next(sector);
    ring_used[class_index]--;
  endtask

  // Lane stand-ins with NCQ in any order
  int          tag_state [2][32];
  logic [47:0] tag_lba [2][32];
  int          tag_count [2][32];
  logic [5:0]  tag_sector [2][32];
  int          tag_timer [2][32];
  int          data_tag [2];
  logic [1:0]  failing = '0;
  logic [1:0]  failed_level = '0;
  int          lane_delay [2] = '{20, 20};
  logic [31:0] reissue_wanted = '0;
  logic [47:0] reissue_lba [32];
  int          reissue_count [32];
  logic [5:0]  reissue_sector [32];
  int          reissued = 0;
  int          lane_commands [2] = '{0, 0};

  // Medium errors, copies in flight and lanes held by a pass-through
  int          bad_lba [2] = '{-1, -1};
  logic        copy_in_flight [MEDIA];
  int          copies_in_flight = 0;
  int          most_copies_in_flight = 0;
  int          medium_errors = 0;
  logic [1:0]  held = '0;

  // Completions of one write on both lanes in one cycle, a lane that must not
  // serve reads of some LBAs, the last copy read, and a hold after a read load
  logic        joint_done = 1'b0;
  int          joint_errors = 0;
  int          watch_lane = -1;
  int          watch_first = 0;
  int          watch_last = -1;
  int          last_copy_read = -1;
  logic        trap_armed = 1'b0;
  logic        trapped = 1'b0;
  logic [1:0]  trap_kind = 2'd1;
  logic [1:0]  trap_lanes = 2'b10;
  int          trap_skip = 0;

  assign lane_failed = failed_level;
  assign lane_cmd_ready = ~failing & ~failed_level & ~held;

  function automatic logic covers_bad(input int lane, input logic [47:0] lba, input int count);
    return bad_lba[lane] >= 0 && int'(lba) <= bad_lba[lane] && bad_lba[lane] < int'(lba) + count;
  endfunction

  // Lane feeder stand-in
  logic [5:0] queue_sector [$];
  int         queue_count [$];
  logic [1:0] queue_lanes [$];
  logic [4:0] queue_tag [$];
  int         feed_timer = 0;

  assign feed_ready = 1'b1;

  // Command unit stand-in
  int         fill_wait = 0;
  logic [5:0] fill_pending_sector [$];
  int         fill_pending_count [$];
  logic [4:0] fill_pending_slot [$];
  logic       fill_pending_first [$];
  logic [47:0] slot_lba [32];
  logic [47:0] slot_next [32];
  int         slot_serial [32];
  int         slot_status [32];
  logic [47:0] read_next [32];

  assign fill_ready = 1'b1;
  assign send_ready = 1'b1;
  assign status_ready = 1'b1;

  int joint;

  always @(posedge clk) begin
    lane_done_valid <= '0;
    fill_done_valid <= 1'b0;
    feed_done_valid <= 1'b0;
    if (!rst) begin
      // Reserve sectors
      if (reserve_valid && reserve_ready) begin
        ring_next[reserve_class] = advance(ring_next[reserve_class], int'(reserve_count));
        ring_used[reserve_class] += int'(reserve_count);
      end

      // Fill write sectors from the host
      if (fill_valid) begin
        fill_pending_sector.push_back(fill_sector);
        fill_pending_count.push_back(int'(fill_count));
        fill_pending_slot.push_back(fill_slot);
        fill_pending_first.push_back(fill_first);
      end
      if (fill_pending_slot.size() != 0) begin
        fill_wait++;
        if (fill_wait == 6) begin
          logic [5:0] sector;
          logic [4:0] slot;
          fill_wait = 0;
          sector = fill_pending_sector.pop_front();
          slot = fill_pending_slot.pop_front();
          if (fill_pending_first.pop_front()) begin
            slot_next[slot] = slot_lba[slot];
          end
          for (int i = fill_pending_count.pop_front(); i > 0; i--) begin
            buffer[sector] = slot_serial[slot] * 65536 + int'(slot_next[slot]);
            expected[slot_next[slot]] = buffer[sector];
            slot_next[slot]++;
            sector = sector_next(sector);
          end
          fill_done_valid <= 1'b1;
          fill_done_slot <= slot;
        end
      end

      // Send read data to the host and check it
      if (send_valid) begin
        logic [5:0] sector;
        sector = send_sector;
        if (send_first) begin
          read_next[send_slot] = slot_lba[send_slot];
        end
        for (int i = 0; i < int'(send_count); i++) begin
          if (!send_error && buffer[sector] != expected[read_next[send_slot]]) begin
            $display("ERROR: read LBA %0d returned %0h, expected %0h", read_next[send_slot], buffer[sector], expected[read_next[send_slot]]);
            errors++;
          end
          release_sector(sector);
          read_next[send_slot]++;
          sector = sector_next(sector);
        end
      end

      if (status_valid) begin
        slot_status[status_slot] = int'(status_code);
      end

      // Take lane commands
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_cmd_valid[lane]) begin
          lane_commands[lane]++;

          // Check a read chunk reissued after an error on the other drive
          if (!lane_cmd_write && reissue_wanted[lane_cmd_tag]) begin
            if (lane_cmd_lba != reissue_lba[lane_cmd_tag] || int'(lane_cmd_count) != reissue_count[lane_cmd_tag]
                || lane_cmd_sector != reissue_sector[lane_cmd_tag]) begin
              $display("ERROR: tag %0d reissued with LBA %0d count %0d sector %0d", lane_cmd_tag, lane_cmd_lba,
                       lane_cmd_count, lane_cmd_sector);
              errors++;
            end
            reissue_wanted[lane_cmd_tag] = 1'b0;
            reissued++;
          end
          if (tag_state[lane][lane_cmd_tag] != 0) begin
            $display("ERROR: lane %0d tag %0d reused", lane, lane_cmd_tag);
            errors++;
          end
          if (held[lane]) begin
            $display("ERROR: lane %0d took tag %0d while held", lane, lane_cmd_tag);
            errors++;
          end
          if (!lane_cmd_write && lane_cmd_tag != 5'd31 && lane == watch_lane
              && int'(lane_cmd_lba) <= watch_last && watch_first < int'(lane_cmd_lba) + int'(lane_cmd_count)) begin
            $display("ERROR: read of LBA %0d issued to drive %0d, whose copy write failed", lane_cmd_lba, lane);
            errors++;
          end
          if (!lane_cmd_write && lane_cmd_tag == 5'd31) begin
            last_copy_read = int'(lane_cmd_lba);
          end

          // A host write must never meet a chunk that the rebuild copies
          if (lane_cmd_write && lane_cmd_tag != 5'd31) begin
            for (int lba = int'(lane_cmd_lba); lba < int'(lane_cmd_lba) + int'(lane_cmd_count) && lba < MEDIA; lba++) begin
              if (copy_in_flight[lba]) begin
                $display("ERROR: host write at LBA %0d issued while the rebuild copies LBA %0d", lane_cmd_lba, lba);
                errors++;
                break;
              end
            end
          end
          if (!lane_cmd_write && lane_cmd_tag == 5'd31) begin
            for (int lba = int'(lane_cmd_lba); lba < int'(lane_cmd_lba) + int'(lane_cmd_count); lba++) begin
              copy_in_flight[lba] = 1'b1;
            end
            copies_in_flight++;
            if (copies_in_flight > most_copies_in_flight) begin
              most_copies_in_flight = copies_in_flight;
            end
          end
          tag_state[lane][lane_cmd_tag] = lane_cmd_write ? 1 : 3;
          tag_lba[lane][lane_cmd_tag] = lane_cmd_lba;
          tag_count[lane][lane_cmd_tag] = int'(lane_cmd_count);
          tag_sector[lane][lane_cmd_tag] = lane_cmd_sector;
          tag_timer[lane][lane_cmd_tag] = 1 + int'($urandom_range(lane_delay[lane]));
        end
      end

      // Serve the drives
      joint = -1;
      if (joint_done && failing == 2'b00) begin
        for (int t = 30; t >= 0; t--) begin
          if (tag_state[0][t] == 2 && tag_state[1][t] == 2 && tag_timer[0][t] <= 1 && tag_timer[1][t] <= 1) begin
            joint = t;
          end
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        int finished;
        finished = -1;
        for (int t = 0; t < 32; t++) begin
          if (tag_timer[lane][t] > 0) begin
            tag_timer[lane][t]--;
          end
        end
        if (failing[lane]) begin
          for (int t = 0; t < 32; t++) begin
            if (finished < 0 && tag_state[lane][t] != 0) begin
              finished = t;
            end
          end
          if (finished >= 0) begin
            if (tag_state[lane][finished] >= 3) begin
              reissue_wanted[finished] = 1'b1;
              reissue_lba[finished] = tag_lba[lane][finished];
              reissue_count[finished] = tag_count[lane][finished];
              reissue_sector[finished] = tag_sector[lane][finished];
            end
            tag_state[lane][finished] = 0;
            lane_done_valid[lane] <= 1'b1;
            lane_done_tag[lane] <= 5'(finished);
            lane_done_error[lane] <= 1'b1;
          end else begin
            failed_level[lane] <= 1'b1;
          end
        end else begin
          for (int t = 0; t < 32; t++) begin
            if (data_tag[lane] < 0 && tag_state[lane][t] == 1 && $urandom_range(3) == 0) begin
              data_tag[lane] = t;
            end
            if (tag_state[lane][t] == 3 && tag_timer[lane][t] == 0) begin
              logic [5:0] sector;
              sector = tag_sector[lane][t];
              for (int i = 0; i < tag_count[lane][t]; i++) begin
                buffer[sector] = media[lane][tag_lba[lane][t] + 48'(i)];
                sector = sector_next(sector);
              end
              tag_state[lane][t] = 4;
              tag_timer[lane][t] = int'($urandom_range(lane_delay[lane]));
            end
          end
          for (int t = 31; t >= 0; t--) begin
            if (((tag_state[lane][t] == 2 && !(joint_done && t != 31)) || tag_state[lane][t] == 4)
                && tag_timer[lane][t] == 0 && $urandom_range(1) == 0) begin
              finished = t;
            end
          end
          if (joint >= 0) begin
            finished = joint;
          end
          if (finished >= 0) begin
            logic bad;
            bad = covers_bad(lane, tag_lba[lane][finished], tag_count[lane][finished]);
            medium_errors += int'(bad);

            // The copy ends at the target's completion, or at a failed read
            if (finished == 31 && (tag_state[lane][finished] == 2 || bad)) begin
              for (int i = 0; i < tag_count[lane][finished]; i++) begin
                copy_in_flight[int'(tag_lba[lane][finished]) + i] = 1'b0;
              end
              copies_in_flight--;
            end
            tag_state[lane][finished] = 0;
            lane_done_valid[lane] <= 1'b1;
            lane_done_tag[lane] <= 5'(finished);
            lane_done_error[lane] <= bad;
          end
        end
        if (lane_restart[lane]) begin
          failing[lane] <= 1'b0;
          failed_level[lane] <= 1'b0;
        end
      end

      // Feed write data to every lane that asks for it
      if (feed_valid) begin
        queue_sector.push_back(feed_sector);
        queue_count.push_back(int'(feed_count));
        queue_lanes.push_back(feed_lanes);
        queue_tag.push_back(feed_tag);
      end
      if (queue_tag.size() != 0) begin
        logic ready;
        ready = 1'b1;
        for (int lane = 0; lane < 2; lane++) begin
          if (queue_lanes[0][lane] && !failing[lane] && !failed_level[lane] && data_tag[lane] != int'(queue_tag[0])) begin
            ready = 1'b0;
          end
        end
        feed_timer = ready ? feed_timer + 1 : 0;
        if (feed_timer == 4) begin
          logic [5:0] sector;
          logic [4:0] tag;
          feed_timer = 0;
          tag = queue_tag.pop_front();
          for (int lane = 0; lane < 2; lane++) begin
            if (queue_lanes[0][lane] && !failing[lane] && !failed_level[lane]) begin
              sector = queue_sector[0];
              for (int i = 0; i < queue_count[0]; i++) begin
                media[lane][tag_lba[lane][tag] + 48'(i)] = buffer[sector];
                sector = sector_next(sector);
              end
              tag_state[lane][tag] = 2;
              data_tag[lane] = -1;
            end
          end
          sector = queue_sector.pop_front();
          for (int i = queue_count.pop_front(); i > 0; i--) begin
            release_sector(sector);
            sector = sector_next(sector);
          end
          void'(queue_lanes.pop_front());
          feed_done_valid <= 1'b1;
          feed_done_tag <= tag;
        end
      end
    end
  end

  // Host command helpers
  int serial = 0;
  logic next_lun = 1'b0;

  task automatic command(input logic [4:0] slot, input logic write, input int lba, input int blocks);
    serial++;
    slot_lba[slot] = 48'(lba);
    slot_serial[slot] = serial;
    slot_status[slot] = -1;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_slot = slot;
    cmd_write = write;
    cmd_lun = next_lun;
    cmd_lba = 48'(lba);
    cmd_blocks = 16'(blocks);
    while (!cmd_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic wait_status(input logic [4:0] slot, input int code, input string name);
    int cycles;
    cycles = 0;
    while (slot_status[slot] < 0 && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    if (slot_status[slot] != code) begin
      $display("ERROR: %s slot %0d status %0d, expected %0d", name, slot, slot_status[slot], code);
      errors++;
    end else begin
      $display("%s: status %0d after %0d cycles", name, code, cycles);
    end
  endtask

  // Drive the register bus on the falling edge
  task automatic register_write(input logic [6:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = address;
    reg_write_data = data;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic register_read(input logic [6:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_address = address;
    @(negedge clk);
    reg_valid = 1'b0;
    data = reg_read_data;
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask, input logic [31:0] want,
                                 input string name);
    logic [31:0] value;
    register_read(address, value);
    if ((value & mask) != want) begin
      $display("ERROR: %s: register %02h reads %08h, expected %08h under mask %08h", name, address, value, want, mask);
      errors++;
    end else begin
      $display("%s: register %02h reads %08h", name, address, value);
    end
  endtask

  task automatic wait_rebuild_end(input string name);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      register_read(7'h1A, value);
      polls++;
    end while (value[8] && polls < 20000);
    if (value[8]) begin
      $display("ERROR: %s: rebuild still active", name);
      errors++;
    end
    for (int lba = 0; lba < MEDIA; lba++) begin
      copy_in_flight[lba] = 1'b0;
    end
    copies_in_flight = 0;
  endtask

  task automatic start_rebuild(input int end_lba);
    for (int lba = 0; lba < MEDIA; lba++) begin
      media[1][lba] = -1;
    end
    register_write(7'h18, 32'h0000_0000);
    register_write(7'h1F, 32'h0000_001F);
    register_write(7'h18, 32'h0000_0004);
    register_write(7'h1B, 32'(end_lba));
    register_write(7'h1C, 32'd0);
    register_write(7'h1A, 32'h0000_0001);
  endtask

  task automatic compare_drives(input int first, input int last, input string name);
    int mismatches;
    mismatches = 0;
    for (int lba = first; lba <= last; lba++) begin
      if (media[0][lba] != media[1][lba] || media[0][lba] != expected[lba]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $display("ERROR: %s: %0d LBAs differ between the drives", name, mismatches);
      errors++;
    end else begin
      $display("%s: drives equal over LBA %0d..%0d", name, first, last);
    end
  endtask

  initial begin
    logic [31:0] value;
    for (int c = 0; c < 3; c++) begin
      ring_next[c] = ring_first[c];
      ring_oldest[c] = ring_first[c];
      ring_used[c] = 0;
    end
    for (int lane = 0; lane < 2; lane++) begin
      data_tag[lane] = -1;
      for (int t = 0; t < 32; t++) begin
        tag_state[lane][t] = 0;
        tag_timer[lane][t] = 0;
      end
      for (int lba = 0; lba < MEDIA; lba++) begin
        media[lane][lba] = lba;
      end
    end
    for (int lba = 0; lba < MEDIA; lba++) begin
      expected[lba] = lba;
      copy_in_flight[lba] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // Mirrored write of two chunks, then a read of it
    $display("test: mirrored write");
    command(5'd1, 1'b1, 100, 20);
    wait_status(5'd1, 0, "mirrored write");
    compare_drives(0, MEDIA - 1, "mirrored write");
    $display("test: read");
    command(5'd2, 1'b0, 96, 30);
    wait_status(5'd2, 0, "read");

    // Overlapping writes wait for each other
    $display("test: overlapping writes");
    command(5'd3, 1'b1, 10, 8);
    command(5'd4, 1'b1, 14, 8);
    wait_status(5'd3, 0, "first overlapping write");
    wait_status(5'd4, 0, "second overlapping write");
    compare_drives(0, MEDIA - 1, "overlapping writes");

    // Rebuild drive 1 while a write straddles two window positions
    $display("test: straddling write during rebuild");
    for (int lba = 0; lba < MEDIA; lba++) begin
      media[1][lba] = -1;
    end
    lane_delay[1] = 60;
    register_write(7'h18, 32'h0000_0004);
    register_write(7'h1B, 32'd64);
    register_write(7'h1C, 32'd0);
    register_write(7'h1A, 32'h0000_0001);
    do begin
      register_read(7'h1D, value);
    end while (value < 32'd8);
    command(5'd5, 1'b1, int'(value) + 4, 8);
    command(5'd6, 1'b0, 0, 4);
    wait_status(5'd5, 0, "straddling write");
    wait_status(5'd6, 0, "read during rebuild");
    do begin
      register_read(7'h1A, value);
    end while (value[8]);
    register_read(7'h18, value);
    if (value[3:0] != 4'b0000) begin
      $display("ERROR: drive states %0h after rebuild", value[3:0]);
      errors++;
    end
    compare_drives(0, 63, "rebuild");
    if (rebuilds_done != 1) begin
      $display("ERROR: %0d rebuild-done pulses after one rebuild", rebuilds_done);
      errors++;
    end
    register_write(7'h1F, 32'h0000_000F);

    // Drive 1 fails with a write and read chunks outstanding on it
    $display("test: drive failure");
    lane_delay[1] = 3000;
    command(5'd7, 1'b1, 150, 16);
    command(5'd8, 1'b0, 0, 4);
    command(5'd10, 1'b0, 8, 4);
    command(5'd11, 1'b0, 16, 4);
    command(5'd12, 1'b0, 24, 4);
    repeat (100) @(posedge clk);
    failing[1] = 1'b1;
    wait_status(5'd7, 0, "write with failing drive");
    wait_status(5'd8, 0, "read 1 with failing drive");
    wait_status(5'd10, 0, "read 2 with failing drive");
    wait_status(5'd11, 0, "read 3 with failing drive");
    wait_status(5'd12, 0, "read 4 with failing drive");
    if (reissued == 0 || reissue_wanted != '0) begin
      $display("ERROR: %0d read chunks reissued, %0h still wanted", reissued, reissue_wanted);
      errors++;
    end else begin
      $display("reissue: %0d read chunks moved to the survivor", reissued);
    end
    repeat (4) @(posedge clk);
    if (!irq) begin
      $display("ERROR: no interrupt for the failed drive");
      errors++;
    end
    if (rebuilds_done != 1) begin
      $display("ERROR: a drive failure gave a rebuild-done pulse");
      errors++;
    end
    register_read(7'h18, value);
    if (value[3:2] != 2'd1) begin
      $display("ERROR: drive 1 state %0d, expected failed", value[3:2]);
      errors++;
    end
    command(5'd9, 1'b1, 200, 4);
    wait_status(5'd9, 0, "write on the survivor");
    if (media[0][200] != expected[200]) begin
      $display("ERROR: survivor misses the write");
      errors++;
    end

    // Restart drive 1 and run both drives as JBOD
    $display("test: jbod");
    lane_delay[1] = 20;
    register_write(7'h1F, 32'h0000_000F);
    register_write(7'h19, 32'h0000_0002);
    repeat (20) @(posedge clk);
    register_write(7'h18, 32'h0000_0000);
    register_read(7'h1F, value);
    if (!value[16]) begin
      $display("ERROR: engine not idle before the JBOD switch");
      errors++;
    end
    jbod = 1'b1;
    next_lun = 1'b0;
    command(5'd13, 1'b1, 40, 8);
    wait_status(5'd13, 0, "jbod write to LUN 0");
    next_lun = 1'b1;
    command(5'd14, 1'b1, 40, 8);
    wait_status(5'd14, 0, "jbod write to LUN 1");
    for (int lba = 40; lba < 48; lba++) begin
      if (media[0][lba] != slot_serial[13] * 65536 + lba || media[1][lba] != slot_serial[14] * 65536 + lba) begin
        $display("ERROR: jbod LBA %0d holds %0h and %0h", lba, media[0][lba], media[1][lba]);
        errors++;
      end
    end
    value = 32'(lane_commands[1]);
    command(5'd15, 1'b0, 40, 8);
    wait_status(5'd15, 0, "jbod read from LUN 1");
    if (lane_commands[1] != int'(value) + 1) begin
      $display("ERROR: jbod read of LUN 1 did not go to drive 1");
      errors++;
    end
    for (int lba = 40; lba < 48; lba++) begin
      expected[lba] = slot_serial[13] * 65536 + lba;
    end
    next_lun = 1'b0;
    value = 32'(lane_commands[0]);
    command(5'd16, 1'b0, 40, 8);
    wait_status(5'd16, 0, "jbod read from LUN 0");
    if (lane_commands[0] != int'(value) + 1) begin
      $display("ERROR: jbod read of LUN 0 did not go to drive 0");
      errors++;
    end

    // Two chunks in flight, with host writes into the window's path
    $display("test: pipelined rebuild");
    jbod = 1'b0;
    register_write(7'h18, 32'h0000_0000);
    lane_delay[0] = 20;
    lane_delay[1] = 60;
    most_copies_in_flight = 0;
    start_rebuild(160);
    for (int i = 0; i < 6; i++) begin
      repeat (150) @(posedge clk);
      command(5'(20 + i), 1'b1, 16 + i * 20, 6);
    end
    for (int i = 0; i < 6; i++) begin
      wait_status(5'(20 + i), 0, "write during the pipelined rebuild");
    end
    wait_rebuild_end("pipelined rebuild");
    expect_register(7'h18, 32'h0000_000F, 32'h0, "both members after the pipelined rebuild");
    compare_drives(0, 159, "pipelined rebuild");
    if (most_copies_in_flight != 2) begin
      $display("ERROR: at most %0d rebuild chunks were in flight, expected 2", most_copies_in_flight);
      errors++;
    end else begin
      $display("pipelined rebuild: two chunks in flight");
    end

    // A write on position 1 enters the tracker while the window takes position 0,
    // and the window must not take position 1 while that write is open
    $display("test: write on the next position at the start");
    lane_delay[1] = 400;
    start_rebuild(32);
    command(5'd19, 1'b1, 8, 8);
    wait_status(5'd19, 0, "write on position 1 at the start");
    wait_rebuild_end("rebuild with a write on position 1");
    compare_drives(0, 31, "rebuild with a write on position 1");
    lane_delay[1] = 60;

    // The target fails with both chunks in flight, and the rebuild leaves
    $display("test: target lost during the rebuild");
    lane_delay[1] = 300;
    start_rebuild(160);
    do begin
      register_read(7'h1D, value);
    end while (value < 32'd24);
    failing[1] = 1'b1;
    wait_rebuild_end("rebuild with a lost target");
    expect_register(7'h18, 32'h0000_000F, 32'h0000_0004, "target failed, source member");
    expect_register(7'h1F, 32'h0000_000A, 32'h0000_000A, "causes drive 1 failed and rebuild stopped");
    register_write(7'h1F, 32'h0000_001F);
    register_write(7'h19, 32'h0000_0002);
    repeat (20) @(posedge clk);
    lane_delay[1] = 60;

    // The target fails while both chunks wait to be written, behind a held lane
    $display("test: target lost with both chunks read");
    start_rebuild(160);
    do begin
      register_read(7'h1D, value);
    end while (value < 32'd16);
    held[1] = 1'b1;
    lane_passthrough_busy[1] = 1'b1;
    repeat (2000) @(posedge clk);
    failing[1] = 1'b1;
    repeat (200) @(posedge clk);
    held[1] = 1'b0;
    lane_passthrough_busy[1] = 1'b0;
    wait_rebuild_end("rebuild with both chunks read and a lost target");
    expect_register(7'h18, 32'h0000_000F, 32'h0000_0004, "target failed after both chunks were read");
    register_write(7'h1F, 32'h0000_001F);
    register_write(7'h19, 32'h0000_0002);
    repeat (20) @(posedge clk);

    // A source read error stops the rebuild and leaves the window on the chunk
    $display("test: rebuild read error");
    value = 32'(errors_raised);
    bad_lba[0] = 75;
    start_rebuild(160);
    wait_rebuild_end("rebuild read error");
    expect_register(7'h1A, 32'h0000_0700, 32'h0000_0400, "read error flag, rebuild inactive");
    expect_register(7'h1F, 32'h0000_001F, 32'h0000_001A, "causes read error, stop and target failed");
    expect_register(7'h1D, 32'hFFFF_FFFF, 32'd72, "window on the failed chunk");
    expect_register(7'h18, 32'h0000_000F, 32'h0000_0004, "source member, target failed");
    if (!irq || errors_raised != int'(value) + 1) begin
      $display("ERROR: no interrupt for the rebuild read error (%0d error pulses)", errors_raised - int'(value));
      errors++;
    end
    register_write(7'h1F, 32'h0000_0010);
    expect_register(7'h1F, 32'h0000_0010, 32'h0, "read error cause cleared");
    bad_lba[0] = -1;
    start_rebuild(16);
    expect_register(7'h1A, 32'h0000_0400, 32'h0, "read error flag cleared by a start");
    wait_rebuild_end("rebuild after the read error");
    expect_register(7'h18, 32'h0000_000F, 32'h0, "both members again");
    for (int lba = 16; lba < MEDIA; lba++) begin
      media[1][lba] = media[0][lba];
    end

    // A read error goes to the other member; a lane held by a pass-through is passed over
    $display("test: read medium error with a held lane");
    bad_lba[0] = 20;
    held[1] = 1'b1;
    lane_passthrough_busy[1] = 1'b1;
    value = 32'(medium_errors);
    command(5'd26, 1'b0, 16, 8);
    repeat (400) @(posedge clk);
    if (medium_errors != int'(value) + 1 || slot_status[26] >= 0) begin
      $display("ERROR: read did not wait for the held lane after its error (%0d errors, status %0d)",
               medium_errors - int'(value), slot_status[26]);
      errors++;
    end
    held[1] = 1'b0;
    lane_passthrough_busy[1] = 1'b0;
    wait_status(5'd26, 0, "read served by the other member");
    expect_register(7'h18, 32'h0000_000F, 32'h0, "a read error keeps both members");

    // With no other copy the read ends with a medium error
    register_write(7'h18, 32'h0000_0004);
    command(5'd27, 1'b0, 16, 8);
    wait_status(5'd27, int'(STATUS_MEDIUM_ERROR), "read error on the last copy");
    expect_register(7'h18, 32'h0000_0003, 32'h0, "drive 0 stays a member");
    bad_lba[0] = -1;

    // A write error fails the drive unless it holds the last copy
    $display("test: write medium errors");
    register_write(7'h18, 32'h0000_0000);
    register_write(7'h1F, 32'h0000_001F);
    bad_lba[1] = 30;
    value = 32'(errors_raised);
    command(5'd28, 1'b1, 28, 8);
    wait_status(5'd28, 0, "write with an error on one member");
    if (errors_raised != int'(value) + 1) begin
      $display("ERROR: %0d error pulses for a drive failed by its write error", errors_raised - int'(value));
      errors++;
    end
    expect_register(7'h18, 32'h0000_000F, 32'h0000_0004, "drive 1 failed by its write error");
    expect_register(7'h1F, 32'h0000_001F, 32'h0000_0002, "drive 1 failure cause");
    bad_lba[1] = -1;
    bad_lba[0] = 30;
    command(5'd29, 1'b1, 28, 8);
    value = 32'(errors_raised);
    wait_status(5'd29, int'(STATUS_WRITE_ERROR), "write error on the last copy");
    if (errors_raised != int'(value)) begin
      $display("ERROR: a write error on the last copy raised an error pulse");
      errors++;
    end
    expect_register(7'h18, 32'h0000_000F, 32'h0000_0004, "drive 0 stays a member");
    bad_lba[0] = -1;

    // A mirrored write waits for a held lane and then goes on
    $display("test: mirrored write with a held lane");
    register_write(7'h18, 32'h0000_0000);
    register_write(7'h1F, 32'h0000_001F);
    held[0] = 1'b1;
    lane_passthrough_busy[0] = 1'b1;
    value = 32'(lane_commands[1]);
    command(5'd30, 1'b1, 100, 8);
    command(5'd31, 1'b0, 140, 8);
    wait_status(5'd31, 0, "read beside a held lane");
    repeat (300) @(posedge clk);
    if (slot_status[30] >= 0 || lane_commands[1] != int'(value) + 1) begin
      $display("ERROR: mirrored write went ahead of the held lane (status %0d)", slot_status[30]);
      errors++;
    end
    held[0] = 1'b0;
    lane_passthrough_busy[0] = 1'b0;
    wait_status(5'd30, 0, "mirrored write after the hold");
    compare_drives(100, 107, "mirrored write after the hold");

    // A rebuild whose source is held stands still and then finishes
    $display("test: rebuild with a held source");
    start_rebuild(96);
    repeat (200) @(posedge clk);
    held[0] = 1'b1;
    lane_passthrough_busy[0] = 1'b1;
    repeat (100) @(posedge clk);
    register_read(7'h1D, value);
    repeat (3000) @(posedge clk);
    expect_register(7'h1D, 32'hFFFF_FFFF, value, "window stands while the source is held");
    held[0] = 1'b0;
    lane_passthrough_busy[0] = 1'b0;
    wait_rebuild_end("rebuild after the hold");
    expect_register(7'h18, 32'h0000_000F, 32'h0, "rebuilt after the hold");
    compare_drives(0, 95, "rebuild after the hold");

    // JBOD keeps a disk with a write error
    $display("test: jbod write medium error");
    register_read(7'h1F, value);
    if (!value[16]) begin
      $display("ERROR: engine not idle before the JBOD switch");
      errors++;
    end
    jbod = 1'b1;
    next_lun = 1'b1;
    bad_lba[1] = 60;
    command(5'd1, 1'b1, 56, 8);
    wait_status(5'd1, int'(STATUS_WRITE_ERROR), "jbod write error");
    expect_register(7'h18, 32'h0000_000F, 32'h0, "jbod disk stays a member");
    bad_lba[1] = -1;
    next_lun = 1'b0;

    // A rebuild start is ignored in JBOD mode
    $display("test: rebuild start in jbod mode");
    for (int lba = 0; lba < MEDIA; lba++) begin
      expected[lba] = media[0][lba];
    end
    start_rebuild(64);
    repeat (20) @(posedge clk);
    expect_register(7'h1A, 32'h0000_0100, 32'h0, "no rebuild started in jbod mode");
    expect_register(7'h18, 32'h0000_000F, 32'h0000_0004, "drive states kept in jbod mode");
    jbod = 1'b0;
    register_write(7'h18, 32'h0000_0000);

    // An active rebuild keeps the engine from reading idle, even with nothing issued
    $display("test: engine not idle during a rebuild");
    held[0] = 1'b1;
    lane_passthrough_busy[0] = 1'b1;
    start_rebuild(64);
    repeat (200) @(posedge clk);
    expect_register(7'h1F, 32'h0001_0000, 32'h0, "engine not idle while the rebuild runs");
    held[0] = 1'b0;
    lane_passthrough_busy[0] = 1'b0;
    wait_rebuild_end("rebuild after the idle check");
    expect_register(7'h1F, 32'h0001_0000, 32'h0001_0000, "engine idle after the rebuild");
    compare_drives(0, 63, "rebuild after the idle check");

    // The source refuses writes behind and ahead of the window while the target takes
    // them: the source stays a member and each write ends with a write error
    $display("test: write error on the last copy beside the target");
    lane_delay[0] = 20;
    lane_delay[1] = 300;
    start_rebuild(160);
    do begin
      register_read(7'h1D, value);
    end while (value < 32'd40);
    bad_lba[0] = 10;
    command(5'd2, 1'b1, 8, 8);
    wait_status(5'd2, int'(STATUS_WRITE_ERROR), "write behind the window, error on the source");
    bad_lba[0] = 130;
    command(5'd3, 1'b1, 128, 8);
    wait_status(5'd3, int'(STATUS_WRITE_ERROR), "write ahead of the window, error on the source");
    bad_lba[0] = -1;
    expect_register(7'h18, 32'h0000_000F, 32'h0000_0008, "source member, target still rebuilding");
    wait_rebuild_end("rebuild after write errors on the source");
    expect_register(7'h18, 32'h0000_000F, 32'h0, "both members after the rebuild");
    lane_delay[1] = 60;

    // The copy write of chunk 2 fails while the source is held, and a read of that
    // chunk queued behind it must never reach the target
    $display("test: copy write error with a read of the chunk queued");
    value = 32'(medium_errors);
    bad_lba[1] = 20;
    start_rebuild(160);
    do begin
      @(negedge clk);
    end while (last_copy_read != 16);
    held[0] = 1'b1;
    lane_passthrough_busy[0] = 1'b1;
    while (medium_errors == int'(value)) begin
      @(negedge clk);
    end
    watch_lane = 1;
    watch_first = 16;
    watch_last = 23;
    value = 32'(errors_raised);
    command(5'd4, 1'b0, 16, 8);
    repeat (400) @(posedge clk);
    if (slot_status[4] >= 0) begin
      $display("ERROR: read of the failed chunk finished while the source was held");
      errors++;
    end
    held[0] = 1'b0;
    lane_passthrough_busy[0] = 1'b0;
    wait_status(5'd4, 0, "read of the failed chunk from the source");
    wait_rebuild_end("rebuild stopped by a copy write error");
    watch_lane = -1;
    bad_lba[1] = -1;
    expect_register(7'h18, 32'h0000_000F, 32'h0000_0004, "target failed by its copy write error");
    expect_register(7'h1F, 32'h0000_001F, 32'h0000_000A, "causes target failed and rebuild stopped");
    if (errors_raised != int'(value) + 1) begin
      $display("ERROR: %0d error pulses for the target failed by its copy write", errors_raised - int'(value));
      errors++;
    end

    // The source is pulled with both chunks in flight: a lost source, not a read error
    $display("test: source lost with both chunks in flight");
    lane_delay[0] = 200;
    lane_delay[1] = 200;
    start_rebuild(160);
    do begin
      @(negedge clk);
    end while (tag_state[0][31] != 3 || tag_state[1][31] == 0);
    failing[0] = 1'b1;
    wait_rebuild_end("rebuild with a lost source");
    expect_register(7'h1A, 32'h0000_0500, 32'h0, "no read error flag, rebuild inactive");
    expect_register(7'h1F, 32'h0000_001F, 32'h0000_000B, "causes both drives failed and stopped, no read error");
    expect_register(7'h18, 32'h0000_000F, 32'h0000_0005, "source and target failed");
    register_write(7'h1F, 32'h0000_001F);
    register_write(7'h19, 32'h0000_0001);
    repeat (20) @(posedge clk);
    lane_delay[0] = 20;
    lane_delay[1] = 20;
    for (int lba = 0; lba < MEDIA; lba++) begin
      media[1][lba] = media[0][lba];
    end

    // Both members refuse one write in the same cycle: drive 0 fails, drive 1 stays
    $display("test: write errors on both lanes in one cycle");
    register_write(7'h18, 32'h0000_0000);
    joint_done = 1'b1;
    joint_errors = 0;
    bad_lba[0] = 50;
    bad_lba[1] = 50;
    command(5'd5, 1'b1, 48, 8);
    wait_status(5'd5, int'(STATUS_WRITE_ERROR), "write refused by both members at once");
    if (joint_errors == 0) begin
      $display("ERROR: the two errors did not arrive in one cycle");
      errors++;
    end
    expect_register(7'h18, 32'h0000_000F, 32'h0000_0001, "drive 0 failed, drive 1 kept");
    joint_done = 1'b0;
    bad_lba[0] = -1;
    bad_lba[1] = -1;
    register_write(7'h18, 32'h0000_0000);
    register_write(7'h1F, 32'h0000_001F);

    // Lane 1 becomes held in the cycle after a read for it enters the issue slot;
    // reads for lane 0 must keep issuing
    $display("test: read loaded for a lane that becomes held");
    lane_delay[0] = 400;
    command(5'd6, 1'b0, 0, 4);
    repeat (20) @(posedge clk);
    trap_armed = 1'b1;
    value = 32'(lane_commands[0]);
    command(5'd7, 1'b0, 8, 4);
    repeat (20) @(posedge clk);
    command(5'd8, 1'b0, 16, 4);
    command(5'd9, 1'b0, 24, 4);
    repeat (300) @(posedge clk);
    if (!trapped || lane_commands[0] != int'(value) + 3) begin
      $display("ERROR: lane 0 took %0d reads while lane 1 was held (trap %0d)", lane_commands[0] - int'(value), trapped);
      errors++;
    end else begin
      $display("held lane: lane 0 took %0d reads", lane_commands[0] - int'(value));
    end
    held[1] = 1'b0;
    lane_passthrough_busy[1] = 1'b0;
    trap_armed = 1'b0;
    wait_status(5'd6, 0, "read on lane 0 before the hold");
    wait_status(5'd7, 0, "read returned from the held lane");
    wait_status(5'd8, 0, "first read beside the held lane");
    wait_status(5'd9, 0, "second read beside the held lane");
    lane_delay[0] = 20;

    // The second chunk of a mirrored write is loaded, then lane 1 becomes held: the
    // chunk goes back to the write queue, a read goes to lane 0, and the write ends
    // with its data at the right LBAs
    $display("test: write chunk loaded for a lane that becomes held");
    trapped = 1'b0;
    trap_kind = 2'd0;
    trap_lanes = 2'b11;
    trap_skip = 1;
    trap_armed = 1'b1;
    command(5'd10, 1'b1, 64, 32);
    do begin
      @(negedge clk);
    end while (!trapped);
    value = 32'(lane_commands[0]);
    command(5'd11, 1'b0, 120, 4);
    repeat (300) @(posedge clk);
    if (lane_commands[0] != int'(value) + 1 || slot_status[10] >= 0) begin
      $display("ERROR: lane 0 took %0d reads beside a returned write chunk (write status %0d)",
               lane_commands[0] - int'(value), slot_status[10]);
      errors++;
    end
    held[1] = 1'b0;
    lane_passthrough_busy[1] = 1'b0;
    wait_status(5'd10, 0, "write with a returned chunk");
    wait_status(5'd11, 0, "read beside the returned write chunk");
    compare_drives(64, 95, "write with a returned chunk");

    repeat (20) @(posedge clk);
    register_read(7'h1F, value);
    if (!value[16]) begin
      $display("ERROR: engine not idle at the end");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL (timeout)");
    $finish;
  end

endmodule
