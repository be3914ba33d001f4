// Rebuilds that are refused or stop early, and commands with no drive in service

  task write_rebuild_control(int source, bit start, bit stop);
    logic [31:0] control;
    control = 32'h0;
    control[REBUILD_START] = start;
    control[REBUILD_STOP] = stop;
    control[REBUILD_SOURCE] = 1'(source);
    u_mcu.write_register(REG_REBUILD_CONTROL, control);
  endtask

  task wait_rebuild_inactive(int timeout_us, string what);
    u_mcu.poll_register(REG_REBUILD_CONTROL, 32'h0, 32'(1) << REBUILD_ACTIVE, timeout_us, what);
  endtask

  // Start refused while the target's lane is failed or the source is not a member
  task check_rebuild_refused();
    logic [31:0] state;
    logic [31:0] value;
    $display("%0t rebuild starts that must be refused", $realtime);
    u_mcu.read_register(REG_DRIVE_STATE, state);
    u_mcu.write_register(REG_REBUILD_END_LOW, 32'd64);
    u_mcu.write_register(REG_REBUILD_END_HIGH, 32'h0);
    write_rebuild_control(0, 1'b1, 1'b0);
    u_mcu.read_register(REG_REBUILD_CONTROL, value);
    check(!value[REBUILD_ACTIVE], $sformatf("rebuild onto a failed lane refused (REBUILD_CONTROL %08h)", value));
    write_rebuild_control(1, 1'b1, 1'b0);
    u_mcu.read_register(REG_REBUILD_CONTROL, value);
    check(!value[REBUILD_ACTIVE], $sformatf("rebuild from a failed drive refused (REBUILD_CONTROL %08h)", value));
    u_mcu.read_register(REG_DRIVE_STATE, value);
    check(value[3:0] == state[3:0], $sformatf("refused rebuilds leave DRIVE_STATE %08h as %08h", value, state));
  endtask

  // Restart a failed lane and wait for both links
  task restart_lane(int lane);
    u_mcu.write_register(REG_LANE_RESTART, 32'(1) << lane);
    u_mcu.poll_register(REG_LANE_RESTART, 32'h0, 32'(1) << lane, 50, $sformatf("lane %0d restart sent", lane));
    wait_links(2'b11);
  endtask

  // Write LANE_RESTART for lane 1 with edge 40 of the frame 2 ns after a core edge whose cycle number is the given
  // phase modulo 16, the period of the PHY model's strobe pattern, so that each phase brings the link up at its own
  // place in that pattern
  task restart_lane_at_phase(int phase);
    byte unsigned in_bytes[$];
    realtime edge_40;
    longint unsigned cycles;
    u_mcu.acquire();
    edge_40 = $realtime + u_mcu.edge_time(40);
    cycles = longint'($ceil((edge_40 - core_edge_time - 2ns) / core_period));
    while ((core_cycle + cycles) % 16 != phase) begin
      cycles++;
    end
    #(core_edge_time + cycles * core_period + 2ns - edge_40);
    fork
      u_mcu.frame('{{1'b0, REG_LANE_RESTART}, 8'h00, 8'h00, 8'h00, 8'h02}, in_bytes);
      begin
        repeat (40) @(posedge spi_sck);
        check(core_cycle % 16 == phase, $sformatf("edge 40 of LANE_RESTART in core phase %0d, not %0d", core_cycle % 16, phase));
      end
    join
    u_mcu.busy = 1'b0;
    u_mcu.poll_register(REG_LANE_RESTART, 32'h0, 32'h2, 50, "lane 1 restart sent");
  endtask

  // Restart lane 1 while its drive repeats X_RDY to the failed lane, with the restart swept over the PHY's strobe
  // phases. On the new link the lane must wait for the drive's own X_RDY, and take the signature whole, which the
  // drive sends once only.
  task check_restart_during_x_rdy();
    command_record command;
    logic [31:0] value;
    int unsigned signatures;
    int lead_in;
    int cycles;
    $display("%0t lane 1 restarted while its drive sends X_RDY", $realtime);
    drive[1].signature_once = 1'b1;
    for (int round = 0; round < 18; round++) begin
      // Fail lane 1 on four R_ERR to one command FIS
      drive[1].rerr_count = 4;
      issue(1'b1, 0, 96000 + round, 1, command);
      u_mcu.poll_register(REG_LANE1_STATUS, 32'h2, 32'h2, 300, "lane 1 fails on four R_ERR to a command FIS");
      u_mcu.read_register(REG_LANE1_STATUS, value);
      check(value[20], $sformatf("LANE_STATUS %08h of lane 1 shows a link error", value));
      host.wait_idle(300, "write across the link error");

      // Give the drive a FIS to send, so that it repeats X_RDY and CONT to the failed lane
      drive[1].send_idle_sdb();
      while (drive[1].state != LINK_TX_READY) begin
        #100ns;
      end
      cycles = 200 + (round % 4) * 1600;
      wait_us(cycles / 120.0);

      // Two SYNC ahead of the signature over the 16 phases, then one and none
      lead_in = (round < 16) ? 2 : round - 16;
      drive[1].sync_lead_in = lead_in;
      signatures = drive[1].signatures_sent;
      $display("%0t lane 1 restart at phase %0d, %0d cycles into X_RDY, %0d SYNC ahead of the signature", $realtime,
               round % 16, cycles, lead_in);
      restart_lane_at_phase(round % 16);
      wait_links(2'b11, 100);
      check(drive[1].signatures_sent == signatures + 1,
            $sformatf("lane 1 takes the signature once after the restart at phase %0d (%0d taken, %0d dropped)", round % 16,
                      drive[1].signatures_sent - signatures, drive[1].signatures_dropped));
      u_mcu.read_register(REG_LANE1_STATUS, value);
      check(value[0] && !value[1], $sformatf("LANE_STATUS %08h of lane 1 up after the restart", value));
      u_mcu.write_register(REG_MIRROR_STATUS, 32'hF);
      u_mcu.write_register(REG_DRIVE_STATE, 32'h0);
      expect_drive_states(DRIVE_MEMBER, DRIVE_MEMBER, "drive 1 a member again after the restart");
    end
    drive[1].signature_once = 1'b0;
    drive[1].sync_lead_in = 2;
  endtask

  // Stop a rebuild of drive 1 while its older chunk waits on the target and the newer one has been read
  // The newer chunk drops at the stop, behind the older chunk's feed, so the rebuild ends as soon as
  // the target completes the older one. A drop held back until then would end it 64 cycles a sector later.
  task check_stop_with_copy_held();
    logic [31:0] value;
    longint unsigned position;
    longint unsigned held_lba;
    longint unsigned newer_lba;
    int logged_source;
    int logged_target;
    bit newer_read;
    bit newer_written;
    realtime started_at;
    realtime stopped_at;
    realtime completed_at;
    realtime limit;
    $display("%0t rebuild stopped with its older chunk held on the target", $realtime);
    logged_source = drive[0].command_log.size();
    logged_target = drive[1].command_log.size();
    drive[1].hold_tag = 31;
    drive[1].hold_release_after = -1;
    started_at = $realtime;
    start_rebuild(1, 64);

    // Wait for the held copy write and for the source to take the newer chunk's read
    wait_held_chunk(1, position);
    held_lba = 0;
    for (int i = logged_target; i < drive[1].command_log.size(); i++) begin
      if (drive[1].command_log[i].write && drive[1].command_log[i].tag == 31) begin
        held_lba = drive[1].command_log[i].lba;
      end
    end
    newer_lba = held_lba + 8;
    limit = $realtime + 100us;
    do begin
      newer_read = 1'b0;
      for (int i = logged_source; i < drive[0].command_log.size(); i++) begin
        newer_read |= !drive[0].command_log[i].write && drive[0].command_log[i].tag == 31 &&
                      drive[0].command_log[i].lba == newer_lba;
      end
      if (!newer_read) begin
        #200ns;
      end
    end while (!newer_read && $realtime < limit);
    check(newer_read, $sformatf("source takes the read of LBA %0d while the copy of LBA %0d waits on the target",
                                newer_lba, held_lba));
    write_rebuild_control(0, 1'b0, 1'b1);
    stopped_at = $realtime;

    // Let the newer read complete and its drop pass the feeder, then complete the older copy
    limit = $realtime + 100us;
    while (!(drive[0].block_done_at.exists(newer_lba) && drive[0].block_done_at[newer_lba] > started_at) &&
           $realtime < limit) begin
      #200ns;
    end
    check(drive[0].block_done_at.exists(newer_lba) && drive[0].block_done_at[newer_lba] > started_at,
          $sformatf("source completes the read of LBA %0d", newer_lba));
    wait_us(20);
    u_mcu.read_register(REG_REBUILD_CONTROL, value);
    check(value[REBUILD_ACTIVE], $sformatf("rebuild still active while the target holds its copy (REBUILD_CONTROL %08h)", value));
    drive[1].hold_tag = -1;
    drive[1].release_held(0);
    limit = $realtime + 50us;
    while (!(drive[1].block_done_at.exists(held_lba) && drive[1].block_done_at[held_lba] > stopped_at) &&
           $realtime < limit) begin
      #20ns;
    end
    completed_at = $realtime;
    check(drive[1].block_done_at.exists(held_lba) && drive[1].block_done_at[held_lba] > stopped_at,
          $sformatf("target completes the copy of LBA %0d after the stop", held_lba));

    // No chunk is left once the target has completed the older one
    wait_us(1);
    u_mcu.read_register(REG_REBUILD_CONTROL, value);
    $display("%0t REBUILD_CONTROL %08h, read from 1 us after the target completed its last copy", $realtime, value);
    check(!value[REBUILD_ACTIVE],
          $sformatf("rebuild over 1 us after the target completed its last copy (REBUILD_CONTROL %08h)", value));
    wait_rebuild_inactive(100, "rebuild stopped with its older chunk held");
    expect_drive_states(DRIVE_MEMBER, DRIVE_FAILED, "target failed after the stop with its older chunk held");
    newer_written = 1'b0;
    for (int i = logged_target; i < drive[1].command_log.size(); i++) begin
      newer_written |= drive[1].command_log[i].write && drive[1].command_log[i].lba == newer_lba;
    end
    check(!newer_written, $sformatf("chunk at LBA %0d read after the stop is dropped, not written", newer_lba));
    u_mcu.read_register(REG_MIRROR_STATUS, value);
    check(value[MIRROR_CAUSE_STOPPED] && !value[MIRROR_CAUSE_DONE],
          $sformatf("MIRROR_STATUS %08h shows the rebuild stopped, not done", value));
    u_mcu.write_register(REG_MIRROR_STATUS, 32'(1) << MIRROR_CAUSE_STOPPED);
  endtask

  // Rebuilds of drive 1 stopped by the register, by a target error and by a source error
  task check_rebuild_stops();
    command_record command;
    logic [31:0] value;
    longint unsigned end_lba;
    int unsigned stopped;
    int unsigned done;
    bit read_on_target;
    realtime limit;
    check_stop_with_copy_held();
    $display("%0t rebuilds that stop early", $realtime);
    done = u_mcu.rebuilds_done;

    // End LBA above 32 bits, read back
    end_lba = 64'h0000_0001_0000_0100;
    start_rebuild(1, end_lba);
    u_mcu.expect_register(REG_REBUILD_END_LOW, end_lba[31:0]);
    u_mcu.expect_register(REG_REBUILD_END_HIGH, {16'h0, end_lba[47:32]});

    // A read ahead of the window goes to the member
    issue(1'b0, 0, 95000, 8, command);
    host.wait_idle(300, "read ahead of the window");
    read_on_target = 1'b0;
    foreach (drive[1].command_log[i]) begin
      read_on_target |= !drive[1].command_log[i].write && drive[1].command_log[i].lba == 95000;
    end
    check(!read_on_target, "read ahead of the rebuild window goes to the member, not the rebuilding drive");

    // Stop after two chunks: the target becomes failed and MIRROR_STATUS shows the stop
    limit = $realtime + 300us;
    do begin
      u_mcu.read_register(REG_WINDOW_LOW, value);
    end while (value < 16 && $realtime < limit);
    check(value >= 16, $sformatf("window moves during the rebuild (WINDOW_LOW %0d)", value));
    write_rebuild_control(0, 1'b0, 1'b1);
    wait_rebuild_inactive(300, "rebuild stops");
    expect_drive_states(DRIVE_MEMBER, DRIVE_FAILED, "target failed after a stopped rebuild");
    u_mcu.read_register(REG_MIRROR_STATUS, value);
    check(value[MIRROR_CAUSE_STOPPED] && !value[MIRROR_CAUSE_DONE],
          $sformatf("MIRROR_STATUS %08h shows the rebuild stopped, not done", value));
    u_mcu.write_register(REG_MIRROR_STATUS, 32'(1) << MIRROR_CAUSE_STOPPED);
    u_mcu.read_register(REG_MIRROR_STATUS, value);
    check(!value[MIRROR_CAUSE_STOPPED], $sformatf("MIRROR_STATUS %08h after write 1 to clear", value));
    check(u_mcu.rebuilds_done == done, "a stopped rebuild raises no rebuild-done interrupt");

    // R_ERR on a Data FIS that the rebuild writes to drive 1 fails the target and stops the rebuild
    stopped = u_mcu.rebuilds_stopped;
    drive[1].rerr_on_data = 1'b1;
    drive[1].rerr_count = 1;
    start_rebuild(1, end_lba);
    u_mcu.poll_register(REG_DRIVE_STATE, 32'h80, 32'hC0, 300, "lane 1 fails on R_ERR to its Data FIS");
    wait_rebuild_inactive(300, "rebuild stops when the target fails");
    drive[1].rerr_on_data = 1'b0;
    expect_drive_states(DRIVE_MEMBER, DRIVE_FAILED, "target failed by a link error");
    u_mcu.read_register(REG_LANE1_STATUS, value);
    check(value[1] && value[20], $sformatf("LANE_STATUS %08h of lane 1 shows a link error", value));
    u_mcu.read_register(REG_MIRROR_STATUS, value);
    check(value[MIRROR_CAUSE_STOPPED] || u_mcu.rebuilds_stopped > stopped,
          $sformatf("MIRROR_STATUS %08h shows the stop on the target's error", value));
    u_mcu.write_register(REG_MIRROR_STATUS, 32'hF);
    restart_lane(1);

    // An NCQ error on the source stops the rebuild and fails the target too
    drive[0].ncq_error_after = 0;
    write_rebuild_control(0, 1'b1, 1'b0);
    u_mcu.poll_register(REG_DRIVE_STATE, 32'h40, 32'hC0, 300, "lane 0 fails on the NCQ error");
    wait_rebuild_inactive(300, "rebuild stops when the source fails");
    expect_drive_states(DRIVE_FAILED, DRIVE_FAILED, "source and target failed");
    u_mcu.write_register(REG_MIRROR_STATUS, 32'hF);
    restart_lane(0);
    check(u_mcu.rebuilds_done == done, "rebuilds stopped early raise no rebuild-done interrupt");

    // Lane 1 refused one Data FIS and failed twice in this run, lane 0 once; the counts clear by writing 1
    u_mcu.read_register(REG_LANE1_STATUS + 7'd2, value);
    check(value[15:8] == 8'd1 && value[23:16] == 8'd2,
          $sformatf("LANE_ERRORS %08h of lane 1 counts one refused frame and two failures", value));
    u_mcu.read_register(REG_LANE0_STATUS + 7'd2, value);
    check(value[23:16] == 8'd1, $sformatf("LANE_ERRORS %08h of lane 0 counts one failure", value));
    u_mcu.write_register(REG_LANE1_STATUS + 7'd2, 32'h0001_0100);
    u_mcu.write_register(REG_LANE0_STATUS + 7'd2, 32'h0001_0000);
    u_mcu.read_register(REG_LANE1_STATUS + 7'd2, value);
    check(value[23:8] == 16'h0, $sformatf("LANE_ERRORS %08h of lane 1 after write 1 to bits 8 and 16", value));
    u_mcu.read_register(REG_LANE0_STATUS + 7'd2, value);
    check(value[23:16] == 8'h0, $sformatf("LANE_ERRORS %08h of lane 0 after write 1 to bit 16", value));
  endtask

  // Make the target differ from the source over a range, so that a rebuild has to copy it
  task spoil_target(int target, longint unsigned last_lba);
    for (longint unsigned lba = 0; lba <= last_lba; lba++) begin
      for (int word = 0; word < 128; word++) begin
        drive[target].write_word(lba, word, ~drive[1 - target].read_word(lba, word));
      end
    end
  endtask

  // IDENTIFY DEVICE through the target's lane while a rebuild onto drive 0 runs, first with a stop, then to the end
  task check_passthrough_on_target();
    command_record command;
    logic [31:0] control;
    logic [7:0] status;
    logic [7:0] error;
    logic [31:0] data[$];
    logic [31:0] value;
    bit good;
    int unsigned identifies;
    int unsigned plain_with_queue;
    realtime limit;
    $display("%0t pass-through on the rebuild target", $realtime);
    spoil_target(0, 255);
    u_mcu.rebuilds_done = 0;
    u_mcu.rebuild_causes = 0;
    u_mcu.rebuilds_stopped = 0;
    for (int round = 0; round < 2; round++) begin
      start_rebuild(0, 256);
      limit = $realtime + 300us;
      do begin
        u_mcu.read_register(REG_WINDOW_LOW, value);
      end while (value < 16 && $realtime < limit);
      check(value >= 16 && value < 256, $sformatf("window moving when the pass-through starts (WINDOW_LOW %0d)", value));
      identifies = drive[0].identifies;
      plain_with_queue = drive[0].plain_with_queue;
      if (round == 0) begin
        // Start IDENTIFY DEVICE by hand, so that the stop goes out while its block holds the lane
        u_mcu.write_register(REG_PASSTHROUGH0 + PT_COMMAND, {16'h0, 8'h40, ATA_IDENTIFY_DEVICE});
        u_mcu.write_register(REG_PASSTHROUGH0 + PT_LBA_LOW, 32'h0);
        u_mcu.write_register(REG_PASSTHROUGH0 + PT_LBA_HIGH, 32'h0001_0000);
        control = 32'h0;
        control[PT_START] = 1'b1;
        control[PT_DATA_IN] = 1'b1;
        u_mcu.write_register(REG_PASSTHROUGH0 + PT_CONTROL, control);
        limit = $realtime + 300us;
        while (drive[0].identifies == identifies && $realtime < limit) begin
          #200ns;
        end
        write_rebuild_control(1, 1'b0, 1'b1);

        // Give the chunks in flight time to drop, then drop the block too
        wait_us(30);
        u_mcu.read_register(REG_PASSTHROUGH0 + PT_CONTROL, control);
        check(control[PT_PENDING] && control[PT_WINDOW_VALID],
              $sformatf("IDENTIFY DEVICE still holds the target after the stop (PT_CONTROL %08h)", control));
        control = 32'h0;
        control[PT_DISCARD] = 1'b1;
        u_mcu.write_register(REG_PASSTHROUGH0 + PT_CONTROL, control);
        u_mcu.poll_register(REG_PASSTHROUGH0 + PT_CONTROL, 32'h10, 32'h11, 100, "discarded IDENTIFY DEVICE on the target ends");
        good = 1'b1;
      end else begin
        u_mcu.ata_command(0, ATA_IDENTIFY_DEVICE, 48'h0, 16'h1, 1'b1, status, error, data, good);
        check(data.size() == 128 && data[0] == {drive[0].identify_word(1), drive[0].identify_word(0)},
              "IDENTIFY DEVICE data of the rebuild target");
      end
      check(good && drive[0].identifies == identifies + 1 && drive[0].plain_with_queue == plain_with_queue,
            $sformatf("round %0d: IDENTIFY DEVICE on the rebuild target ends good, taken with its queue empty", round));
      if (round == 0) begin
        wait_rebuild_inactive(300, "rebuild stopped while its target was held");
        expect_drive_states(DRIVE_FAILED, DRIVE_MEMBER, "target failed after a stop while held");
        u_mcu.write_register(REG_MIRROR_STATUS, 32'hF);
        u_mcu.rebuilds_stopped = 0;
      end else begin
        wait_rebuild(1500);
        check_mirror_range(0, 255);
      end
    end

    // Sectors of the dropped chunks are back in the pool, so a full queue of writes still runs
    for (int i = 0; i < 16; i++) begin
      keep_open(16);
      issue(1'b1, 0, 1000 + i * 8, 8, command);
    end
    host.wait_idle(1500, "writes after the stopped rebuild");
    u_mcu.rebuilds_done = 0;
    u_mcu.rebuild_causes = 0;
    u_mcu.rebuilds_stopped = 0;
  endtask

  // A write that reaches no drive in service ends as a write error, and a read as a read error without data
  task expect_no_drive_sense(command_record write_command, command_record read_command, string what);
    check(write_command.done && write_command.status == SCSI_CHECK_CONDITION && write_command.sense_key == SENSE_MEDIUM_ERROR &&
          write_command.asc == 8'h0C && write_command.ascq == 8'h00,
          $sformatf("%s: write ends with status %02h sense key %0h ASC %02h ASCQ %02h, expected MEDIUM ERROR with 0C/00", what,
                    write_command.status, write_command.sense_key, write_command.asc, write_command.ascq));
    check(read_command.done && read_command.status == SCSI_CHECK_CONDITION && read_command.sense_key == SENSE_MEDIUM_ERROR &&
          read_command.asc == 8'h11 && read_command.ascq == 8'h00 && !read_command.ready_seen &&
          read_command.read_data.size() == 0,
          $sformatf("%s: read ends with status %02h sense key %0h ASC %02h ASCQ %02h, READ READY %0d, %0d bytes, expected MEDIUM ERROR with 11/00 and no data",
                    what, read_command.status, read_command.sense_key, read_command.asc, read_command.ascq,
                    read_command.ready_seen, read_command.read_data.size()));
  endtask

  task no_drive_commands(int lun, longint unsigned lba, int blocks, string what);
    command_record write_command;
    command_record read_command;
    issue(1'b1, lun, lba, blocks, write_command);
    write_command.allow_failure = 1'b1;
    issue(1'b0, lun, lba, blocks, read_command);
    read_command.allow_failure = 1'b1;
    host.wait_idle(300, what);
    expect_no_drive_sense(write_command, read_command, what);
  endtask

  // With every drive out of service, a write and a read end with CHECK CONDITION, first with both drives failed, then absent
  task check_no_drive_in_service();
    $display("%0t commands with no drive in service", $realtime);
    no_drive_commands(0, 92000, 8, "both drives failed");
    u_mcu.write_register(REG_DRIVE_STATE, {28'h0, 2'(DRIVE_ABSENT), 2'(DRIVE_ABSENT)});
    expect_drive_states(DRIVE_ABSENT, DRIVE_ABSENT, "both drives written absent");
    no_drive_commands(0, 92100, 8, "both drives absent");
  endtask

  // JBOD: drive 1's link drops, so lane 1 fails it and LUN 1 has no drive in service
  task check_lun_without_drive();
    $display("%0t JBOD LUN 1 after its drive's link drops", $realtime);
    drive_attached[1] = 1'b0;
    u_mcu.poll_register(REG_DRIVE_STATE, 32'h0000_0080, 32'h0000_00C0, 200, "lane 1 fails when its link drops");
    expect_drive_states(DRIVE_MEMBER, DRIVE_FAILED, "drive 1 failed after its link dropped");
    no_drive_commands(1, 1000, 4, "JBOD LUN 1 with lane 1 failed");
  endtask

  // Run these checks in a process of their own. The simulator's C++ compiler slows down sharply on one
  // very long initial block, and every task that the run calls is expanded into it.
  string mirror_check_name;
  bit mirror_check_busy;
  event mirror_check_start;

  initial begin
    forever begin
      @(mirror_check_start);
      case (mirror_check_name)
        "rebuild refused": check_rebuild_refused();
        "rebuild stops": check_rebuild_stops();
        "no drive in service": check_no_drive_in_service();
        "lun without drive": check_lun_without_drive();
        "passthrough on target": check_passthrough_on_target();
        "restart during X_RDY": check_restart_during_x_rdy();
        default: check(1'b0, {"unknown check ", mirror_check_name});
      endcase
      mirror_check_busy = 1'b0;
    end
  end

  task mirror_check(string name);
    mirror_check_name = name;
    mirror_check_busy = 1'b1;
    -> mirror_check_start;
    wait (!mirror_check_busy);
  endtask
