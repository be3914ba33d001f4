// Runs, one per +test name

  // Mirrored 4 KB writes at the line rate, with a rebuild behind them
  task run_workload();
    command_record command;
    int writes;
    realtime first;
    realtime last;
    real mbps;
    writes = 40;
    void'($value$plusargs("writes=%d", writes));
    drive[1].blank_seed = 7;
    reference.blank_seed[0] = 0;
    bring_up(1'b0, 2'b11);
    start_rebuild(1, 1023);
    first = $realtime;
    $display("FIGURE workload_start_ns %0d", longint'(first / 1ns));
    for (int i = 0; i < writes; i++) begin
      keep_open(8);
      issue(1'b1, 0, 4096 + random_lba(8192, 8), 8, command);
    end
    host.wait_idle(2000, "workload writes");
    last = $realtime;
    $display("FIGURE workload_end_ns %0d", longint'(last / 1ns));
    mbps = (writes * 4096.0) / ((last - first) / 1us);
    $display("FIGURE mirror_write_mbps %0.1f", mbps);
    check(mbps >= 45.0, $sformatf("mirrored 4 KB writes at %0.1f MB/s, at least 45", mbps));
    wait_rebuild(4000);
    check_media(0, 0);
    check_media(0, 1);
    check_mirror_range(0, 1023);
  endtask

  // TEST UNIT READY goes to the microcontroller and back as GOOD
  task relay_test_unit_ready();
    byte unsigned iu[$];
    realtime limit;
    iu = '{32{8'h00}};
    iu[0] = IU_COMMAND;
    iu[2] = 8'h00;
    iu[3] = 8'd100;
    iu[16] = OP_TEST_UNIT_READY;
    host.relayed_ius.delete();
    host.submit_raw(iu);
    limit = $realtime + 300us;
    while (host.relayed_ius.size() == 0 && $realtime < limit) begin
      wait_us(2);
    end
    check(host.relayed_ius.size() == 1, "relayed TEST UNIT READY answered");
    if (host.relayed_ius.size() == 1) begin
      check(host.relayed_ius[0][0] == IU_SENSE && host.relayed_ius[0][3] == 8'd100 && host.relayed_ius[0][6] == SCSI_GOOD,
            "relayed command gets a GOOD Sense IU with its tag");
      check(u_mcu.last_iu.size() >= 32 && u_mcu.last_iu[16] == OP_TEST_UNIT_READY, "microcontroller sees the relayed CDB");
    end
  endtask

  // Configured device, SOF only, drives idle
  task run_idle();
    int unsigned commands[2];
    int unsigned sofs;
    logic [31:0] frame;
    byte unsigned descriptor[$];
    result_t result;
    bring_up(1'b0, 2'b11);
    host.get_descriptor(1, 18, descriptor, result);
    check(result == RESULT_ACK && descriptor.size() == 18 && descriptor[1] == 8'h01, "device descriptor relayed");
    relay_test_unit_ready();
    commands[0] = drive[0].commands_taken;
    commands[1] = drive[1].commands_taken;
    sofs = host.sof_count;
    u_mcu.service_enabled = 1'b0;
    $display("FIGURE idle_start_ns %0d", longint'($realtime / 1ns));
    wait_us(500);
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
    u_mcu.service_enabled = 1'b1;
    check(host.sof_count - sofs >= 3, "SOF every 125 us while idle");
    check(drive[0].commands_taken == commands[0] && drive[1].commands_taken == commands[1], "drives see no command while idle");
    u_mcu.read_register(REG_FRAME, frame);
    check(frame[10:0] == 11'(host.frame_number) || frame[10:0] == 11'(host.frame_number - 1), $sformatf("FRAME %0d follows SOF %0d", frame[10:0], host.frame_number));
  endtask

  // One-drive JBOD reads at the line rate
  task run_jbod_read();
    command_record command;
    int reads;
    realtime first;
    real mbps;
    reads = 24;
    void'($value$plusargs("reads=%d", reads));
    drive[0].blank_seed = 3;
    drive[1].blank_seed = 4;
    reference.blank_seed[0] = 3;
    reference.blank_seed[1] = 4;
    bring_up(1'b1, 2'b11);
    first = $realtime;
    $display("FIGURE jbod_read_start_ns %0d", longint'(first / 1ns));
    for (int i = 0; i < reads; i++) begin
      keep_open(8);
      issue(1'b0, 0, random_lba(65536, 8), 16, command);
    end
    host.wait_idle(2000, "JBOD reads");
    $display("FIGURE jbod_read_end_ns %0d", longint'($realtime / 1ns));
    mbps = (reads * 8192.0) / (($realtime - first) / 1us);
    $display("FIGURE jbod_read_mbps %0.1f", mbps);
    check(drive[1].commands_taken == 0, "LUN 0 reads never reach drive 1");
    check(reference.good_reads == reads, "every JBOD read checked");
  endtask

  // Mixed traffic that the reset runs interrupt
  task background_traffic(int count, longint unsigned base);
    command_record command;
    for (int i = 0; i < count; i++) begin
      keep_open(6);
      issue(i % 3 != 2, 0, base + random_lba(2048, 8), 8, command);
      command.allow_failure = 1'b1;
    end
  endtask

  task traffic_after_reset(string what);
    command_record command;
    for (int i = 0; i < 6; i++) begin
      issue(1'b1, 0, 20000 + i * 16, 8, command);
    end
    host.wait_idle(1500, what);
    for (int i = 0; i < 6; i++) begin
      issue(1'b0, 0, 20000 + i * 16, 8, command);
    end
    host.wait_idle(1500, what);
  endtask

  // Core datapath reset alone, in mid-traffic
  task run_reset_core();
    result_t result;
    byte unsigned packet[$];
    int unsigned oob[2];
    logic [31:0] control;
    bring_up(1'b0, 2'b11);
    for (int round = 0; round < 2; round++) begin
      fork
        background_traffic(10, 4096);
      join_none
      wait_us(60 + round * 23);
      oob[0] = lane_oob_count[0];
      oob[1] = lane_oob_count[1];
      host.timeouts_allowed = 1'b1;
      control = u_mcu.control_shadow;
      control[CONTROL_CORE_RESET] = 1'b1;

      // Land a status-pipe IN right behind the 16-cycle reset
      fork
        u_mcu.write_register(REG_CONTROL, control);
        begin
          wait (spi_cs_n === 1'b0);
          wait (spi_cs_n === 1'b1);
          for (int i = 0; i < 6; i++) begin
            host.direct_in(EP_STATUS_NUMBER, result);
            check(result == RESULT_NAK || result == RESULT_TIMEOUT, $sformatf("bulk IN after a core reset answered %s", result.name()));
          end
        end
      join
      disable fork;
      host.uas_stop = 1'b1;
      host.discard_open();
      u_mcu.expect_register(REG_CONTROL, 32'h0, 32'(1) << CONTROL_USB_CONFIGURED);
      u_mcu.poll_register(REG_STATUS, 32'h0, 32'h1, 20, "core datapath leaves reset");
      wait_links(2'b11);
      check(lane_oob_count[0] > oob[0] && lane_oob_count[1] > oob[1], "each lane sends COMRESET after a core reset");
      host.direct_in(EP_STATUS_NUMBER, result);
      check(result == RESULT_NAK, "bulk endpoints NAK until configured again");
      host.timeouts_allowed = 1'b0;
      control[CONTROL_CORE_RESET] = 1'b0;
      u_mcu.set_control(control);
      host.set_configuration(1, result);
      check(result == RESULT_ACK, "configured again after core reset");
      host.uas_stop = 1'b0;
      traffic_after_reset("traffic after core reset");
    end
    check_media(0, 0);
    check_media(0, 1);
  endtask

  // UTMI reset alone, in mid-traffic
  task run_reset_utmi();
    logic [31:0] control;
    result_t result;
    bit high_speed;
    bring_up(1'b0, 2'b11);
    for (int round = 0; round < 2; round++) begin
      fork
        background_traffic(10, 8192);
      join_none
      wait_us(70 + round * 31);
      host.timeouts_allowed = 1'b1;
      control = u_mcu.control_shadow;
      control[CONTROL_UTMI_RESET] = 1'b1;
      u_mcu.write_register(REG_CONTROL, control);
      disable fork;
      u_mcu.poll_register(REG_STATUS, 32'h0, 32'h2, 20, "UTMI side leaves reset");
      host.uas_stop = 1'b1;
      wait_us(5);
      host.discard_open();
      u_mcu.control_shadow[CONTROL_FAST_TIMERS] = 1'b1;
      u_mcu.write_register(REG_CONTROL, u_mcu.control_shadow);
      host.bus_reset(high_speed);
      u_mcu.control_shadow[CONTROL_FAST_TIMERS] = 1'b0;
      u_mcu.write_register(REG_CONTROL, u_mcu.control_shadow);
      host.timeouts_allowed = 1'b0;
      host.set_address(5, result);
      check(result == RESULT_ACK, "SET_ADDRESS after UTMI reset");
      host.set_configuration(1, result);
      check(result == RESULT_ACK, "SET_CONFIGURATION after UTMI reset");
      host.uas_stop = 1'b0;
      traffic_after_reset("traffic after UTMI reset");
    end
    check_media(0, 0);
    check_media(0, 1);
  endtask

  // SPI frames cut in mid-traffic, each followed at once by a full access
  task run_reset_spi();
    byte unsigned in_bytes[$];
    logic [31:0] value;
    bring_up(1'b0, 2'b11);
    fork
      background_traffic(12, 12288);
    join_none
    for (int cut = 1; cut < 48; cut += 5) begin
      u_mcu.acquire();
      u_mcu.frame('{8'h07, 8'hA5, 8'h5A, 8'hC3, 8'h3C, 8'h00}, in_bytes, cut, 25ns);
      u_mcu.busy = 1'b0;
      u_mcu.write_register(REG_SCRATCH, 32'h1234_0000 + cut);
      u_mcu.read_register(REG_SCRATCH, value);
      if (cut < 40) begin
        check(value == 32'h1234_0000 + cut, $sformatf("SCRATCH after a frame cut at bit %0d reads %08h", cut, value));
      end
    end
    host.wait_idle(2000, "traffic during SPI resets");
    u_mcu.expect_register(REG_ID, CHIP_ID);
  endtask

  // Memory BIST through the register port
  task run_bist();
    logic [31:0] status;
    power_up(2'b00);
    u_mcu.write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    u_mcu.write_register(REG_IRQ_ENABLE, 32'(1) << IRQ_BIST_DONE);
    check(spi_irq_n === 1'b1, "no interrupt before BIST");
    u_mcu.write_register(REG_BIST_CONTROL, 32'h3);
    u_mcu.poll_register(REG_BIST_STATUS, 32'h1, 32'h1, 2000, "BIST done");
    u_mcu.read_register(REG_BIST_STATUS, status);
    $display("%0t BIST status %08h", $realtime, status);
    check(status[26:16] == 11'h0, $sformatf("BIST finds no error (%03h)", status[26:16]));
    check(!status[1], "BIST no longer running");
    check(spi_irq_n === 1'b0, "BIST done raises the interrupt");
    u_mcu.read_register(REG_IRQ_STATUS, status);
    check(status[IRQ_BIST_DONE], "IRQ_STATUS shows BIST done");
    u_mcu.write_register(REG_IRQ_STATUS, 32'(1) << IRQ_BIST_DONE);
    check(spi_irq_n === 1'b1, "interrupt clears on write 1");
    u_mcu.write_register(REG_BIST_CONTROL, 32'h0);
  endtask

  // Overlapping writes, and writes on the rebuild window's next position
  task run_hazard();
    command_record command;
    command_record first;
    command_record second;
    logic [31:0] window;
    drive[1].blank_seed = 9;
    bring_up(1'b0, 2'b11);

    // Two overlapping writes: the later data stays and its status comes last
    issue(1'b1, 0, 600, 16, first);
    issue(1'b1, 0, 608, 16, second);
    host.wait_idle(1000, "overlapping writes");
    check(first.completed_at <= second.completed_at, "later overlapping write completes last");

    // Writes aimed just ahead of the moving window, some straddling two positions
    start_rebuild(1, 511);
    for (int i = 0; i < 24; i++) begin
      u_mcu.read_register(REG_REBUILD_WINDOW, window);
      keep_open(4);
      issue(1'b1, 0, longint'(window) + 8 + (i % 3) * 4, 8, command);
    end
    host.wait_idle(1500, "writes at the window");
    wait_rebuild(3000);
    check_media(0, 0);
    check_media(0, 1);
    check_mirror_range(0, 511);
  endtask

  // Deep queues: 16 and 32 queued writes, a 64 KB write, queued reads over both drives
  task run_queues();
    command_record command;
    command_record extra;
    int reads;
    bring_up(1'b0, 2'b11);
    drive[0].rerr_count = 1;
    for (int i = 0; i < 16; i++) begin
      issue(1'b1, 0, 32768 + i * 8, 8, command);
    end
    host.wait_idle(1500, "16 queued writes");
    for (int i = 0; i < 32; i++) begin
      issue(1'b1, 0, 40960 + i * 8, 8, command, i % 2);
    end
    host.wait_idle(2500, "32 queued writes");
    issue(1'b1, 0, 50000, 128, command, 1'b1);
    host.wait_idle(1500, "64 KB write");

    // Reads queued over both drives, drive 1 much slower
    reads = 12;
    void'($value$plusargs("reads=%d", reads));
    drive[1].latency_min = 2000;
    drive[1].latency_max = 6000;
    for (int i = 0; i < reads; i++) begin
      issue(1'b0, 0, 40960 + (i % 2) * 128, 128, command);
    end
    host.wait_idle(8000, "queued 64 KB reads");
    check(drive[0].reads_done > 0 && drive[1].reads_done > 0, "reads spread over both drives");
    check(drive[0].rerr_sent == 1, "R_ERR injected once and recovered");
    check_media(0, 0);
    check_media(0, 1);
  endtask

  // NCQ error mid-write, then a drive pulled while reads wait on it
  task run_drive_fail();
    command_record command;
    bring_up(1'b0, 2'b11);
    drive[1].ncq_error_after = 5;
    for (int i = 0; i < 12; i++) begin
      keep_open(6);
      issue(1'b1, 0, 70000 + i * 8, 8, command);
    end
    host.wait_idle(2000, "writes across an NCQ error");
    check(drive[1].ncq_errors_sent == 1, "NCQ error sent");
    check(u_mcu.drive_failures >= 1, "drive failure interrupt");
    check(drv_led_fault[1] === 1'b1, "fault LED of the failed drive");
    for (int i = 0; i < 6; i++) begin
      issue(1'b0, 0, 70000 + i * 8, 8, command);
    end
    host.wait_idle(1500, "reads after the failure");
    check(drive[1].reads_done == 0, "failed drive gets no reads");
    check_media(0, 0);

    // Second phase: drive 0 slow and then pulled with reads queued on it
    drive[0].latency_min = 3000;
    drive[0].latency_max = 4000;
    for (int i = 0; i < 6; i++) begin
      issue(1'b0, 0, 70000 + i * 8, 8, command);
      command.allow_failure = 1'b1;
    end
    wait_us(10);
    drive_attached[0] = 1'b0;
    drv_present_n[0] = 1'b1;
    host.wait_idle(3000, "reads with the last drive pulled");
    foreach (host.finished[i]) begin
      if (host.finished[i].allow_failure) begin
        check(host.finished[i].status != SCSI_GOOD || host.finished[i].read_data.size() == 4096, "a read of a pulled drive either fails or returns data");
      end
    end
  endtask

  // JBOD: each LUN on its own drive
  task run_jbod();
    command_record command;
    drive[0].blank_seed = 11;
    drive[1].blank_seed = 12;
    reference.blank_seed[0] = 11;
    reference.blank_seed[1] = 12;
    drive[0].one_write_pending_check = 1'b0;
    drive[1].one_write_pending_check = 1'b0;
    bring_up(1'b1, 2'b11);
    for (int i = 0; i < 16; i++) begin
      keep_open(8);
      issue(1'b1, i % 2, 1000 + (i / 2) * 8, 8, command);
    end
    host.wait_idle(1500, "JBOD writes");
    for (int i = 0; i < 16; i++) begin
      keep_open(8);
      issue(1'b0, i % 2, 1000 + (i / 2) * 12, 8, command);
    end
    host.wait_idle(1500, "JBOD reads");
    check(drive[0].writes_done == 8 && drive[1].writes_done == 8, "each LUN's writes reach its own drive");
    check_media(0, 0);
    check_media(1, 1);
  endtask

  // SPI: first frame after rst_n, aborted frames, register rules
  task run_spi();
    byte unsigned in_bytes[$];
    logic [31:0] value;
    for (int n = 0; n < 2; n++) begin
      drive_attached[n] = 1'b0;
    end
    rst_n = 1'b0;
    wait (usb_pll_locked);
    wait_us(0.3);
    rst_n = 1'b1;

    // First frame right after rst_n
    u_mcu.read_register(REG_ID, value);
    check(value == CHIP_ID || value == REGISTER_ERROR, $sformatf("first frame after rst_n reads %08h", value));
    u_mcu.poll_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, 20, "chip ID");

    // Aborted frames of every length, then a write and a read
    for (int cut = 0; cut < 48; cut += 3) begin
      u_mcu.acquire();
      u_mcu.frame('{8'h07, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF}, in_bytes, cut, 20ns);
      u_mcu.busy = 1'b0;
      u_mcu.write_register(REG_SCRATCH, 32'hA000_0000 + cut);
      u_mcu.read_register(REG_SCRATCH, value);
      if (cut < 40) begin
        check(value == 32'hA000_0000 + cut, $sformatf("SCRATCH after a frame cut at bit %0d reads %08h", cut, value));
      end
    end

    // Read-only ID, extra bytes ignored, write-1-to-clear
    u_mcu.write_register(REG_ID, 32'h0);
    u_mcu.expect_register(REG_ID, CHIP_ID);
    u_mcu.acquire();
    u_mcu.frame('{8'h07, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66}, in_bytes);
    u_mcu.busy = 1'b0;
    u_mcu.expect_register(REG_SCRATCH, 32'h1122_3344);
    u_mcu.write_register(REG_IRQ_ENABLE, 32'h0);
    u_mcu.write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    check(spi_irq_n === 1'b1, "no interrupt with every cause disabled");
    u_mcu.expect_register(REG_STATUS, 32'h0, 32'h3);
  endtask
