// ATA pass-through and medium errors

  // SYNCHRONIZE CACHE while mirrored writes sit in both drives' queues
  task check_flush_on_sync();
    command_record command;
    command_record writes[$];
    byte unsigned iu[$];
    int logged[2];
    int unsigned flushes[2];
    int queued[2];
    plain_command flush;
    realtime limit;
    realtime sync_sent;
    for (int n = 0; n < 2; n++) begin
      logged[n] = drive[n].plain_log.size();
      flushes[n] = u_mcu.flushes_sent[n];
      drive[n].latency_min = 1500;
      drive[n].latency_max = 2500;
    end
    for (int i = 0; i < 4; i++) begin
      issue(1'b1, 0, 60000 + i * 8, 8, command);
      writes.push_back(command);
    end

    // Send the command once writes are queued on both drives
    limit = $realtime + 300us;
    while ((drive[0].queued() == 0 || drive[1].queued() == 0) && $realtime < limit) begin
      #200ns;
    end
    queued[0] = drive[0].queued();
    queued[1] = drive[1].queued();
    check(queued[0] > 0 && queued[1] > 0,
          $sformatf("FPDMA writes queued on both drives when SYNCHRONIZE CACHE is sent (%0d and %0d)", queued[0], queued[1]));
    iu = '{32{8'h00}};
    iu[0] = IU_COMMAND;
    iu[3] = 8'd101;
    iu[16] = OP_SYNCHRONIZE_CACHE_10;
    host.relayed_ius.delete();
    host.submit_raw(iu);
    sync_sent = $realtime;
    limit = $realtime + 1500us;
    while (host.relayed_ius.size() == 0 && $realtime < limit) begin
      wait_us(2);
    end
    check(host.relayed_ius.size() == 1 && host.relayed_ius[0][0] == IU_SENSE && host.relayed_ius[0][3] == 8'd101 &&
          host.relayed_ius[0][6] == SCSI_GOOD, "SYNCHRONIZE CACHE answered GOOD");
    host.wait_idle(1000, "writes around SYNCHRONIZE CACHE");

    // Each drive takes one FLUSH CACHE EXT, after its queue has drained
    for (int n = 0; n < 2; n++) begin
      check(u_mcu.flushes_sent[n] == flushes[n] + 1, $sformatf("microcontroller flushes drive %0d once", n));
      check(drive[n].plain_log.size() == logged[n] + 1, $sformatf("drive %0d takes one non-queued command", n));
      if (drive[n].plain_log.size() == logged[n] + 1) begin
        flush = drive[n].plain_log[logged[n]];
        check(flush.opcode == ATA_FLUSH_CACHE_EXT, $sformatf("drive %0d takes FLUSH CACHE EXT, not %02h", n, flush.opcode));
        check(flush.queue_empty, $sformatf("drive %0d takes FLUSH CACHE EXT only with its queue empty", n));
        foreach (writes[w]) begin
          if (writes[w].done && writes[w].completed_at <= sync_sent) begin
            check(drive[n].block_done_at.exists(writes[w].lba) && drive[n].block_done_at[writes[w].lba] <= flush.taken_at,
                  $sformatf("write of LBA %0d, GOOD before SYNCHRONIZE CACHE, completes on drive %0d before its flush",
                            writes[w].lba, n));
          end
        end
      end
      drive[n].latency_min = 30;
      drive[n].latency_max = 300;
    end
  endtask

  // IDENTIFY DEVICE through lane 1's pass-through, with reads queued on the drives
  // Lane 0's pass-through words already serve the flush, so one block read keeps the run short.
  task check_identify();
    command_record command;
    logic [7:0] status;
    logic [7:0] error;
    logic [31:0] data[$];
    logic [31:0] expected;
    logic [31:0] value;
    bit good;
    int unsigned identifies;
    int unsigned wrong;
    identifies = drive[1].identifies;
    for (int i = 0; i < 4; i++) begin
      issue(1'b0, 0, 60000 + i * 8, 8, command);
    end

    // PT_STATUS takes the PIO Setup's own Error and E_Status, while LANE_DRIVE_STATUS keeps the last Register or SDB FIS
    drive[1].pio_error = 8'h04;
    drive[1].pio_end_status = 8'h51;
    u_mcu.ata_command(1, ATA_IDENTIFY_DEVICE, 48'h0, 16'h1, 1'b1, status, error, data, good);
    drive[1].pio_error = 8'h00;
    drive[1].pio_end_status = 8'h50;
    check(good && status == 8'h51 && error == 8'h04,
          $sformatf("IDENTIFY DEVICE on lane 1 ends good with status %02h, error %02h, expected the PIO Setup's 51 and 04",
                    status, error));
    u_mcu.read_register(REG_PASSTHROUGH1 + PT_STATUS, value);
    check(value == 32'h0000_0451, $sformatf("PT_STATUS %08h after IDENTIFY DEVICE, expected 00000451 from the PIO Setup", value));
    u_mcu.read_register(REG_LANE1_STATUS + 7'd3, value);
    check(value[15:8] == drive[1].register_error,
          $sformatf("LANE_DRIVE_STATUS %08h keeps the Error byte %02h of drive 1's last Register or SDB FIS", value,
                    drive[1].register_error));
    check(drive[1].identifies == identifies + 1, "drive 1 takes IDENTIFY DEVICE once");
    check(data.size() == 128, $sformatf("IDENTIFY DEVICE on lane 1 returns %0d dwords, not 128", data.size()));
    wrong = 0;
    foreach (data[i]) begin
      expected = {drive[1].identify_word(2 * i + 1), drive[1].identify_word(2 * i)};
      if (data[i] !== expected) begin
        wrong++;
        if (wrong < 4) begin
          $display("ERROR lane 1 IDENTIFY dword %0d reads %08h, expected %08h", i, data[i], expected);
        end
      end
    end
    check(wrong == 0, $sformatf("IDENTIFY DEVICE data of drive 1 intact (%0d dwords differ)", wrong));
    check_read_past_block();
    host.wait_idle(600, "reads beside IDENTIFY DEVICE");
    check(drive[0].plain_with_queue == 0 && drive[1].plain_with_queue == 0, "non-queued commands only on empty queues");
    check_identify_discarded();
  endtask

  // Read PT_DATA once more after the whole block of lane 1's IDENTIFY DEVICE
  task check_read_past_block();
    logic [31:0] control;
    logic [31:0] value;
    $display("%0t PT_DATA read past the end of the block", $realtime);
    u_mcu.read_register(REG_PASSTHROUGH1 + PT_CONTROL, control);
    check(control[PT_DONE] && !control[PT_UNDERRUN] && !control[PT_WINDOW_VALID] && control[23:16] == 8'd128,
          $sformatf("PT_CONTROL %08h after 128 dwords: done, window empty, no underrun", control));

    // An empty window reads 0, flags the underrun and counts nothing
    u_mcu.read_register(REG_PASSTHROUGH1 + PT_DATA, value);
    check(value == 32'h0, $sformatf("PT_DATA past the end of the block reads %08h, not 0", value));
    u_mcu.read_register(REG_PASSTHROUGH1 + PT_CONTROL, control);
    check(control[PT_UNDERRUN], $sformatf("PT_CONTROL %08h flags the underrun after a read past the block", control));
    check(control[PT_DONE] && !control[PT_PENDING] && !control[PT_FAILED] && !control[PT_DATA_ERROR] &&
          control[23:16] == 8'd128,
          $sformatf("PT_CONTROL %08h keeps done and the count of 128 after the underrun", control));

    // The other lane's words reach the same flag
    u_mcu.read_register(REG_PASSTHROUGH0 + PT_CONTROL, value);
    check(value[PT_UNDERRUN] && value[23:16] == 8'd128,
          $sformatf("PT_CONTROL %08h through lane 0's words shows the same underrun", value));
  endtask

  // IDENTIFY DEVICE on lane 1 whose block is dropped after four dwords, then host reads on that lane
  task check_identify_discarded();
    command_record command;
    logic [31:0] control;
    logic [31:0] value;
    realtime limit;
    int unsigned reads_before;
    $display("%0t IDENTIFY DEVICE on lane 1 with its data discarded", $realtime);
    drive[1].pio_error = 8'h10;
    drive[1].pio_end_status = 8'h51;
    u_mcu.write_register(REG_PASSTHROUGH1 + PT_COMMAND, {16'h0, 8'h40, ATA_IDENTIFY_DEVICE});
    u_mcu.write_register(REG_PASSTHROUGH1 + PT_LBA_LOW, 32'h0);
    u_mcu.write_register(REG_PASSTHROUGH1 + PT_LBA_HIGH, 32'h0001_0000);
    control = 32'h0;
    control[PT_START] = 1'b1;
    control[PT_DATA_IN] = 1'b1;
    u_mcu.write_register(REG_PASSTHROUGH1 + PT_CONTROL, control);

    // Take four dwords from the window, then drop the rest
    limit = $realtime + 300us;
    do begin
      u_mcu.read_register(REG_PASSTHROUGH1 + PT_CONTROL, control);
    end while (!control[PT_WINDOW_VALID] && !control[PT_DONE] && $realtime < limit);
    check(control[PT_WINDOW_VALID] && control[PT_PENDING], $sformatf("IDENTIFY DEVICE data waits in the window (PT_CONTROL %08h)", control));
    check(!control[PT_UNDERRUN], $sformatf("the next start clears the underrun (PT_CONTROL %08h)", control));
    for (int i = 0; i < 4; i++) begin
      u_mcu.read_register(REG_PASSTHROUGH1 + PT_DATA, value);
      check(value == {drive[1].identify_word(2 * i + 1), drive[1].identify_word(2 * i)},
            $sformatf("IDENTIFY dword %0d of drive 1 reads %08h before the discard", i, value));
    end
    control = 32'h0;
    control[PT_DISCARD] = 1'b1;
    u_mcu.write_register(REG_PASSTHROUGH1 + PT_CONTROL, control);
    do begin
      u_mcu.read_register(REG_PASSTHROUGH1 + PT_CONTROL, control);
    end while (!(control[PT_DONE] && !control[PT_PENDING]) && $realtime < limit);
    check(control[PT_DONE] && !control[PT_PENDING] && !control[PT_FAILED],
          $sformatf("discarded IDENTIFY DEVICE ends done, not failed (PT_CONTROL %08h)", control));
    check(control[PT_DISCARD] && control[23:16] == 8'd4,
          $sformatf("PT_CONTROL %08h keeps discard and counts four dwords read", control));
    u_mcu.read_register(REG_PASSTHROUGH1 + PT_STATUS, value);
    check(value == 32'h0000_1051, $sformatf("discarded IDENTIFY DEVICE: PT_STATUS %08h, expected 00001051 from the PIO Setup", value));
    drive[1].pio_error = 8'h00;
    drive[1].pio_end_status = 8'h50;

    // The lane takes queued commands again
    reads_before = drive[1].reads_done;
    drive[0].latency_min = 3000;
    drive[0].latency_max = 3000;
    for (int i = 0; i < 4; i++) begin
      issue(1'b0, 0, 60000 + i * 8, 8, command);
    end
    host.wait_idle(600, "reads after the discarded IDENTIFY DEVICE");
    drive[0].latency_min = 30;
    drive[0].latency_max = 300;
    check(drive[1].reads_done > reads_before, "lane 1 serves reads after the discarded pass-through");
  endtask

  // One unreadable sector on the source of a rebuild, met by host reads and then by the rebuild
  task check_medium_error_in_rebuild();
    command_record command;
    command_record reads[$];
    logic [31:0] value;
    logic [31:0] low;
    realtime limit;
    int unsigned medium_errors;
    int unsigned read_errors;
    int unsigned failures;
    longint unsigned unreadable_lba;
    int logged;
    int issued;
    int reissued;
    int unsigned good_reads;
    unreadable_lba = 100;
    good_reads = reference.good_reads;
    medium_errors = reference.medium_errors;
    read_errors = u_mcu.rebuild_read_errors;
    failures = u_mcu.drive_failures;
    drive[0].unreadable[unreadable_lba] = 1'b1;
    reference.set_unreadable(0, unreadable_lba);
    start_rebuild(1, 160);

    // Reads ahead of the window go to the source and queue there together. A fixed latency makes the
    // drive serve the unreadable read first, so the other three are aborted with it and must be issued again.
    logged = drive[0].command_log.size();
    drive[0].latency_min = 1500;
    drive[0].latency_max = 1500;
    for (int i = 0; i < 4; i++) begin
      issue(1'b0, 0, 96 + i * 8, 8, command);
      reads.push_back(command);
    end
    host.wait_idle(800, "reads over the unreadable sector");
    drive[0].latency_min = 200;
    drive[0].latency_max = 600;
    reissued = 0;
    for (int i = 1; i < 4; i++) begin
      issued = 0;
      for (int c = logged; c < drive[0].command_log.size(); c++) begin
        issued += drive[0].command_log[c].lba == reads[i].lba && !drive[0].command_log[c].write;
      end
      check(issued == 1 || issued == 2, $sformatf("read of LBA %0d issued %0d times to drive 0", reads[i].lba, issued));
      reissued += issued == 2;
    end
    $display("%0t %0d reads aborted by the medium error and issued again", $realtime, reissued);
    check(reissued > 0, "reads queued behind the unreadable one are aborted and issued again");
    check(reference.good_reads == good_reads + 3, "aborted reads end GOOD with their data after the reissue");
    check(reference.medium_errors == medium_errors + 1, "only the read over the unreadable sector ends with MEDIUM ERROR");
    foreach (reads[i]) begin
      check(reads[i].done && (reads[i].status == SCSI_GOOD) == (i != 0),
            $sformatf("read of LBA %0d ends with status %02h", reads[i].lba, reads[i].status));
    end
    check(drive[0].medium_errors_sent >= 1 && drive[0].log_reads >= 1, "drive 0 aborts its queue and the lane reads its error log");
    u_mcu.read_register(REG_DRIVE_STATE, value);
    check(value[1:0] == 2'(DRIVE_MEMBER) && !value[6], $sformatf("DRIVE_STATE %08h keeps drive 0 a member after the medium error", value));

    // The rebuild's own read of the chunk stops it, with the flag, the chunk's LBA and an interrupt
    limit = $realtime + 2000us;
    while (u_mcu.rebuild_read_errors == read_errors && $realtime < limit) begin
      wait_us(5);
    end
    check(u_mcu.rebuild_read_errors == read_errors + 1, "MIRROR_STATUS reports the rebuild read error");
    check(u_mcu.drive_failures > failures, "rebuild read error raises IRQ_STATUS bit 3");
    u_mcu.poll_register(REG_REBUILD_CONTROL, 32'h0, 32'(1) << REBUILD_ACTIVE, 100, "rebuild ends after its read error");
    u_mcu.read_register(REG_REBUILD_CONTROL, value);
    check(value[REBUILD_READ_ERROR] && !value[REBUILD_ACTIVE], $sformatf("REBUILD_CONTROL %08h shows the read error", value));
    u_mcu.read_register(REG_WINDOW_LOW, low);
    check(low == 32'(unreadable_lba / 8 * 8), $sformatf("WINDOW_LOW %08h names the failed chunk at LBA %0d", low, unreadable_lba / 8 * 8));
    u_mcu.read_register(REG_DRIVE_STATE, value);
    check(value[1:0] == 2'(DRIVE_MEMBER), $sformatf("DRIVE_STATE %08h keeps the source a member after the rebuild read error", value));
    check(u_mcu.rebuild_causes == 0, "no rebuild-done cause after the read error");

    // Make both drives members again for the rest of the run
    drive[0].unreadable.delete();
    reference.unreadable.delete();
    drive[0].latency_min = 30;
    drive[0].latency_max = 300;
    u_mcu.read_register(REG_DRIVE_STATE, value);
    if (value[7:6] != 2'b00) begin
      u_mcu.write_register(REG_LANE_RESTART, {30'h0, value[7:6]});
      u_mcu.poll_register(REG_LANE_RESTART, 32'h0, 32'h3, 50, "lane restart after the medium error case");
      wait_links(2'b11);
    end
    u_mcu.write_register(REG_DRIVE_STATE, 32'h0);
    expect_drive_states(DRIVE_MEMBER, DRIVE_MEMBER, "both drives members after the medium error case");
    u_mcu.rebuilds_stopped = 0;
    u_mcu.drive_failures = failures;
  endtask

  // Unreadable sectors on drive 1 under every read that it takes, with drive 0 a member that holds the data
  task check_medium_error_on_member();
    command_record command;
    int unsigned logged;
    int unsigned errors;
    int unsigned failures;
    int unsigned issued[longint unsigned];
    int reissued;
    logic [31:0] value;
    $display("%0t medium errors on drive 1 with reads queued on it", $realtime);
    logged = drive[1].command_log.size();
    errors = drive[1].medium_errors_sent;
    failures = u_mcu.drive_failures;
    for (int i = 0; i < 8; i++) begin
      drive[1].unreadable[64'd62000 + i * 8] = 1'b1;
    end

    // A fixed latency serves each drive's reads in the order they came, so drive 1's first fails with the rest queued
    for (int n = 0; n < 2; n++) begin
      drive[n].latency_min = 800;
      drive[n].latency_max = 800;
    end
    for (int i = 0; i < 8; i++) begin
      issue(1'b0, 0, 62000 + i * 8, 1, command);
    end
    host.wait_idle(600, "reads over sectors that drive 1 cannot read");
    for (int n = 0; n < 2; n++) begin
      drive[n].latency_min = 30;
      drive[n].latency_max = 300;
    end
    drive[1].unreadable.delete();
    for (int c = logged; c < drive[1].command_log.size(); c++) begin
      if (!drive[1].command_log[c].write) begin
        issued[drive[1].command_log[c].lba]++;
      end
    end
    reissued = 0;
    foreach (issued[lba]) begin
      reissued += issued[lba] > 1;
    end
    $display("%0t drive 1 sent %0d medium errors, %0d reads issued to it again", $realtime,
             drive[1].medium_errors_sent - errors, reissued);
    check(drive[1].medium_errors_sent > errors && drive[1].log_reads > 0, "drive 1 reports the medium error and its log is read");
    check(reissued > 0, "reads aborted with the failed one are issued to drive 1 again");
    u_mcu.read_register(REG_DRIVE_STATE, value);
    check(value[3:2] == 2'(DRIVE_MEMBER) && !value[7], $sformatf("DRIVE_STATE %08h keeps drive 1 a member after its medium errors", value));
    check(u_mcu.drive_failures == failures, "medium errors on reads raise no drive failure");
  endtask

  // Run these checks in a process of their own, as the relay checks do
  string ata_check_name;
  bit ata_check_busy;
  event ata_check_start;

  initial begin
    forever begin
      @(ata_check_start);
      case (ata_check_name)
        "flush on sync": check_flush_on_sync();
        "identify": check_identify();
        "medium error in rebuild": check_medium_error_in_rebuild();
        "medium error on member": check_medium_error_on_member();
        default: check(1'b0, {"unknown check ", ata_check_name});
      endcase
      ata_check_busy = 1'b0;
    end
  end

  task ata_check(string name);
    ata_check_name = name;
    ata_check_busy = 1'b1;
    -> ata_check_start;
    wait (!ata_check_busy);
  endtask
