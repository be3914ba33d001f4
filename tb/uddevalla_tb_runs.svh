// Runs, one per +test name

  // Mirrored 4 KB writes at the line rate, with a rebuild behind them
  task run_workload();
    command_record command;
    int writes;
    realtime first;
    realtime last;
    realtime rebuild_start;
    realtime rebuild_end;
    real mbps;
    real rebuild_mbps;
    real floor_mbps;
    real share[2];
    int unsigned copied[2];
    longint unsigned busy[2];
    longint unsigned cycles[2];
    longint unsigned rebuild_end_lba;
    longint unsigned position;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] control;
    writes = 28;
    void'($value$plusargs("writes=%d", writes));
    drive[1].blank_seed = 7;
    reference.blank_seed[0] = 0;
    bring_up(1'b0, 2'b11);

    // Size the rebuild far beyond what the window can copy, so that it runs from start to end
    rebuild_end_lba = 16384;
    start_rebuild(1, rebuild_end_lba);
    rebuild_start = $realtime;
    rebuild_end = 0;
    fork
      begin
        wait (u_mcu.rebuilds_done != 0);
        rebuild_end = $realtime;
      end
    join_none
    first = $realtime;
    $display("FIGURE workload_start_ns %0d", longint'(first / 1ns));
    $display("FIGURE rebuild_start_ns %0d", longint'(rebuild_start / 1ns));
    copied[0] = drive[1].blocks_written;
    copied[1] = drive[0].blocks_written;
    for (int n = 0; n < 2; n++) begin
      busy[n] = lane_busy_cycles[n];
      cycles[n] = lane_cycles[n];
    end
    for (int i = 0; i < writes; i++) begin
      keep_open(8);
      issue(1'b1, 0, 4096 + random_lba(8192, 8), 8, command);
    end
    host.wait_idle(2000, "workload writes");
    last = $realtime;
    $display("FIGURE workload_end_ns %0d", longint'(last / 1ns));

    // Rebuild sectors are those that the target took beyond the host's mirrored writes
    copied[0] = drive[1].blocks_written - copied[0];
    copied[1] = drive[0].blocks_written - copied[1];
    for (int n = 0; n < 2; n++) begin
      busy[n] = lane_busy_cycles[n] - busy[n];
      cycles[n] = lane_cycles[n] - cycles[n];
      share[n] = cycles[n] == 0 ? 0.0 : real'(busy[n]) / real'(cycles[n]);
    end
    mbps = (writes * 4096.0) / ((last - first) / 1us);
    rebuild_mbps = ((copied[0] - copied[1]) * 512.0) / ((last - first) / 1us);
    floor_mbps = 0.8 * REBUILD_RATE_MBPS;
    $display("FIGURE mirror_write_mbps %0.1f", mbps);
    $display("FIGURE rebuild_mbps %0.1f", rebuild_mbps);
    $display("FIGURE rebuild_floor_mbps %0.1f", floor_mbps);
    $display("FIGURE lane0_busy_share %0.3f", share[0]);
    $display("FIGURE lane1_busy_share %0.3f", share[1]);
    check(mbps >= 45.0, $sformatf("mirrored 4 KB writes at %0.1f MB/s, at least 45", mbps));
    check(rebuild_end == 0, $sformatf("rebuild still running at the end of the window (done at %0t)", rebuild_end));
    check(rebuild_mbps >= floor_mbps,
          $sformatf("rebuild copies %0.1f MB/s over the window (%0d sectors), at least %0.1f", rebuild_mbps,
                    copied[0] - copied[1], floor_mbps));

    // Stop the rebuild, and compare the drives behind the window it reached
    u_mcu.read_register(REG_WINDOW_LOW, low);
    u_mcu.read_register(REG_WINDOW_HIGH, high);
    position = {high[15:0], low};
    control = 32'h0;
    control[REBUILD_STOP] = 1'b1;
    u_mcu.write_register(REG_REBUILD_CONTROL, control);
    u_mcu.poll_register(REG_REBUILD_CONTROL, 32'h0, 32'(1) << REBUILD_ACTIVE, 200, "rebuild stops");
    if (rebuild_end == 0) begin
      rebuild_end = last;
    end
    $display("FIGURE rebuild_end_ns %0d", longint'(rebuild_end / 1ns));
    $display("%0t rebuild stopped with its window at LBA %0d", $realtime, position);
    check(position > 0 && position < rebuild_end_lba, $sformatf("window at LBA %0d inside the rebuilt range", position));
    check_media(0, 0);
    check_media(0, 1);
    check_mirror_range(0, position - 1);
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
    byte unsigned descriptor[$];
    result_t result;

    // Start the host's frame count high, so that every FRAME bit is seen at both levels
    host.frame_number = 11'h2AA;
    bring_up(1'b0, 2'b11, 1'b1, 1'b1);
    host.get_descriptor(1, 18, descriptor, result);
    check(result == RESULT_ACK && descriptor.size() == 18 && descriptor[1] == 8'h01, "device descriptor relayed");
    relay_test_unit_ready();
    commands[0] = drive[0].commands_taken;
    commands[1] = drive[1].commands_taken;
    sofs = host.sof_count;
    expect_frame("FRAME before the idle time");
    host.frame_number = 11'h555;
    u_mcu.service_enabled = 1'b0;
    $display("FIGURE idle_start_ns %0d", longint'($realtime / 1ns));
    wait_us(400);
    $display("FIGURE idle_end_ns %0d", longint'($realtime / 1ns));
    u_mcu.service_enabled = 1'b1;
    check(host.sof_count - sofs >= 3, "SOF every 125 us while idle");
    check(drive[0].commands_taken == commands[0] && drive[1].commands_taken == commands[1], "drives see no command while idle");
    check(drv_led_act === 2'b00 && drv_led_fault === 2'b00, "LEDs off with idle drives");
    expect_tracker(0, 1'b1, "idle mirror engine");
    expect_frame("FRAME after the idle time");

    // Fault LED override
    u_mcu.write_register(REG_LED_CONTROL, 32'h1);
    wait_us(0.2);
    check(drv_led_fault === 2'b01, "LED_CONTROL bit 0 turns on the fault LED of drive 0");
    u_mcu.write_register(REG_LED_CONTROL, 32'h0);
    wait_us(0.2);
    check(drv_led_fault === 2'b00, "fault LED off again");

    // Test mode puts test_clk in place of every clock, so with test_clk still the device must not answer
    host.direct_in(2, result);
    check(result == RESULT_NAK, "status pipe answers NAK before test mode");
    host.timeouts_allowed = 1'b1;
    test_mode = 1'b1;
    host.direct_in(2, result);
    check(result == RESULT_TIMEOUT, $sformatf("no answer while test mode holds test_clk still (result %s)", result.name()));
    test_mode = 1'b0;
    host.timeouts_allowed = 1'b0;
    host.direct_in(2, result);
    check(result == RESULT_NAK, "status pipe answers NAK again after test mode");
    wake_check("registers");
    wake_check("mirror");
    wake_check("lanes");
    usb_check("ignored packets");
    usb_check("endpoint halt");
    usb_check("control endpoint");
    usb_check("bus states");
    usb_check("chirp filter");
  endtask

  // One-drive JBOD reads at the line rate
  task run_jbod_read();
    command_record command;
    command_record first_command;
    int reads;
    realtime first;
    realtime steady;
    real mbps;
    reads = 12;
    void'($value$plusargs("reads=%d", reads));
    drive[0].blank_seed = 3;
    drive[1].blank_seed = 4;
    reference.blank_seed[0] = 3;
    reference.blank_seed[1] = 4;
    bring_up(1'b1, 2'b11);
    first = $realtime;
    steady = 0;
    $display("FIGURE jbod_read_start_ns %0d", longint'(first / 1ns));

    // Time the rate from the end of the first read's data
    // The first read pays the drive's and the data-in pipe's start-up once,
    // which is latency, not the line rate that the figure stands for.
    for (int i = 0; i < reads; i++) begin
      keep_open(8);
      issue(1'b0, 0, random_lba(65536, 8), 16, command);
      if (i == 0) begin
        first_command = command;
        fork
          begin
            while (first_command.read_data.size() < 8192) begin
              #20ns;
            end
            steady = $realtime;
          end
        join_none
      end
    end
    host.wait_idle(2000, "JBOD reads");
    $display("FIGURE jbod_read_end_ns %0d", longint'($realtime / 1ns));
    check(reads > 1 && steady > 0, "first JBOD read complete before the last");
    $display("FIGURE jbod_read_first_done_ns %0d", longint'(steady / 1ns));
    mbps = ((reads - 1) * 8192.0) / (($realtime - steady) / 1us);
    $display("FIGURE jbod_read_mbps %0.1f", mbps);
    check(mbps >= 45.0, $sformatf("JBOD reads at %0.1f MB/s after the first, at least 45", mbps));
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

    // Reuse the lowest tags, which the forgotten commands held
    for (int i = 0; i < 3; i++) begin
      issue(1'b1, 0, 20000 + i * 16, 8, command);
      check(command.tag == i, $sformatf("new write takes the forgotten tag %0d", i));
    end
    host.wait_idle(1500, what);
    for (int i = 0; i < 3; i++) begin
      issue(1'b0, 0, 20000 + i * 16, 8, command);
    end
    host.wait_idle(1500, what);
  endtask

  // Core datapath reset alone, in mid-traffic
  task run_reset_core();
    process traffic;
    result_t result;
    byte unsigned stale[$];
    byte unsigned stale_command[$];
    logic [31:0] value;
    int unsigned oob[2];
    logic [31:0] control;
    bring_up(1'b0, 2'b11);
    // The last round resets the datapath with every unit idle and its gate closed
    for (int round = 0; round < 3; round++) begin
      // Keep a handle on the traffic, because disable fork would also end the host and the MCU service
      fork
        begin
          traffic = process::self();
          if (round < 2) begin
            background_traffic(10, 4096);
          end
        end
      join_none
      if (round < 2) begin
        wait_us(60 + round * 23);
      end else begin
        host.wait_idle(1500, "traffic before the reset of idle units");
        idle_for_gates(1, "core reset of idle units");
      end
      oob[0] = lane_oob_count[0];
      oob[1] = lane_oob_count[1];
      control = u_mcu.control_shadow;
      control[CONTROL_CORE_RESET] = 1'b1;

      // Land status-pipe INs right behind the 16-cycle reset. The first may still meet the UTMI side before the reset crosses to it.
      fork
        u_mcu.write_register(REG_CONTROL, control);
        begin
          wait (spi_cs_n === 1'b0);
          wait (spi_cs_n === 1'b1);
          for (int i = 0; i < 6; i++) begin
            host.direct_in(EP_STATUS_NUMBER, result);
            check(result == RESULT_NAK || (i == 0 && result == RESULT_ACK),
                  $sformatf("bulk IN %0d after a core reset answered %s", i, result.name()));
          end
        end
      join
      traffic.kill();
      host.uas_stop = 1'b1;
      host.discard_open();
      u_mcu.expect_register(REG_CONTROL, 32'h0, 32'(1) << CONTROL_USB_CONFIGURED);
      u_mcu.poll_register(REG_STATUS, 32'h0, 32'h1, 20, "core datapath leaves reset");
      wait_links(2'b11);
      check(lane_oob_count[0] > oob[0] && lane_oob_count[1] > oob[1], "each lane sends COMRESET after a core reset");

      // Data-out of a forgotten tag, a command and IN tokens all get NAK until the host configures again
      stale.delete();
      for (int word = 0; word < 128; word++) begin
        value = block_word(0, 4096, word, 32'hBAD0 + round);
        for (int b = 0; b < 4; b++) begin
          stale.push_back(value[8 * b +: 8]);
        end
      end
      host.direct_out(EP_DATA_OUT_NUMBER, stale, result);
      check(result == RESULT_NAK, $sformatf("stale data-out after a core reset answered %s, not NAK", result.name()));
      stale_command = '{32{8'h00}};
      stale_command[0] = IU_COMMAND;
      stale_command[16] = OP_WRITE_10;
      stale_command[24] = 8'd1;
      host.direct_out(EP_COMMAND_NUMBER, stale_command, result);
      check(result == RESULT_NAK, $sformatf("command IU before configuration answered %s, not NAK", result.name()));
      host.direct_in(EP_DATA_IN_NUMBER, result);
      check(result == RESULT_NAK, "data-in pipe NAKs until configured again");
      host.direct_in(EP_STATUS_NUMBER, result);
      check(result == RESULT_NAK, "bulk endpoints NAK until configured again");
      host.timeouts_allowed = 1'b0;

      // Take the cleared configuration into the MCU's copy, and configure only on the host's request
      control[CONTROL_CORE_RESET] = 1'b0;
      control[CONTROL_USB_CONFIGURED] = 1'b0;
      u_mcu.configured = 1'b0;
      u_mcu.set_control(control);
      host.set_configuration(1, result);
      check(result == RESULT_ACK, "configured again after core reset");
      host.uas_stop = 1'b0;
      traffic_after_reset("traffic after core reset");
    end
    usb_check("command at core reset");
    check_media(0, 0);
    check_media(0, 1);
  endtask

  // UTMI reset alone, in mid-traffic
  task run_reset_utmi();
    process traffic;
    logic [31:0] control;
    logic [31:0] value;
    result_t result;
    bit high_speed;

    // Start the host's frame count away from zero, where a cleared FRAME would hide
    host.frame_number = 11'h5A5;
    bring_up(1'b0, 2'b11);
    for (int round = 0; round < 2; round++) begin
      fork
        begin
          traffic = process::self();
          background_traffic(10, 8192);
        end
      join_none
      wait_us(70 + round * 31);
      host.timeouts_allowed = 1'b1;
      control = u_mcu.control_shadow;
      control[CONTROL_UTMI_RESET] = 1'b1;
      u_mcu.write_register(REG_CONTROL, control);
      traffic.kill();
      u_mcu.poll_register(REG_STATUS, 32'h0, 32'h2, 20, "UTMI side leaves reset");
      host.uas_stop = 1'b1;
      wait_us(5);

      // FRAME keeps the last SOF's number, and an SOF lost in the reset can leave it one frame behind
      u_mcu.read_register(REG_FRAME, value);
      check(value[10:0] == 11'(last_sof_frame()) || value[10:0] == 11'(last_sof_frame() - 1),
            $sformatf("FRAME %08h after a UTMI reset, last SOF frame %0d", value, last_sof_frame()));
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
      background_traffic(6, 12288);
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
    logic [31:0] value;
    realtime started_at;
    int unsigned wakes;
    power_up(2'b00);
    u_mcu.write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    u_mcu.write_register(REG_IRQ_ENABLE, 32'(1) << IRQ_BIST_DONE);
    check(spi_irq_n === 1'b1, "no interrupt before BIST");

    // A start without bist_mode in the same write is ignored, and so is bist_mode alone
    u_mcu.write_register(REG_BIST_CONTROL, 32'(1) << BIST_START);
    wait_us(1);
    u_mcu.read_register(REG_BIST_STATUS, status);
    check(!status[BIST_RUNNING] && !status[BIST_DONE], $sformatf("start without bist_mode ignored (status %08h)", status));
    u_mcu.expect_register(REG_BIST_CONTROL, 32'h0);
    u_mcu.write_register(REG_BIST_CONTROL, 32'(1) << BIST_MODE);
    u_mcu.read_register(REG_BIST_STATUS, status);
    check(!status[BIST_RUNNING], $sformatf("bist_mode alone starts nothing (status %08h)", status));
    u_mcu.expect_register(REG_BIST_CONTROL, 32'(1) << BIST_MODE);

    // A run stopped by clearing bist_mode
    u_mcu.write_register(REG_BIST_CONTROL, 32'h3);
    u_mcu.read_register(REG_BIST_STATUS, status);
    check(status[BIST_RUNNING], $sformatf("BIST runs after start with bist_mode (status %08h)", status));
    wait_us(20);
    u_mcu.write_register(REG_BIST_CONTROL, 32'h0);
    u_mcu.read_register(REG_BIST_STATUS, status);
    check(!status[BIST_RUNNING], $sformatf("clearing bist_mode stops the run (status %08h)", status));
    u_mcu.write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);

    // Start after idle times that close every gate, and stop again
    for (int step = 0; step < WAKE_STEPS; step++) begin
      wakes = gate_wakes[GATE_INDEX_BIST];
      idle_for_gates(step, "BIST start after idle");
      u_mcu.write_register(REG_BIST_CONTROL, 32'h3);
      u_mcu.read_register(REG_BIST_STATUS, status);
      check(status[BIST_RUNNING], $sformatf("BIST runs when started after idle step %0d (status %08h)", step, status));
      expect_wake(GATE_INDEX_BIST, wakes, $sformatf("BIST start after idle step %0d", step));
      u_mcu.write_register(REG_BIST_CONTROL, 32'h0);
      u_mcu.read_register(REG_BIST_STATUS, status);
      check(!status[BIST_RUNNING], $sformatf("BIST stops after idle step %0d (status %08h)", step, status));
    end
    u_mcu.write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);

    // Full run
    started_at = $realtime;
    u_mcu.write_register(REG_BIST_CONTROL, 32'h3);
    u_mcu.poll_register(REG_BIST_STATUS, 32'h1, 32'h3, 1500, "BIST done");
    $display("%0t BIST ran for %0.1f us", $realtime, (($realtime - started_at) / 1us));
    check($realtime - started_at > 300us, "BIST takes its 52,000 cycles");
    u_mcu.read_register(REG_BIST_STATUS, status);
    $display("%0t BIST status %08h", $realtime, status);
    check(status[26:16] == 11'h0 && !status[BIST_FAIL], $sformatf("BIST finds no error (%08h)", status));
    check(status[11:8] == 4'd10, $sformatf("BIST ends on the USB IN buffer (memory %0d)", status[11:8]));
    check(!status[BIST_RUNNING], "BIST no longer running");
    u_mcu.read_register(REG_BIST_FIRST_FAIL, value);
    check(!value[31], $sformatf("no first failure recorded (%08h)", value));
    u_mcu.expect_register(REG_BIST_RESERVED, 32'h0);
    u_mcu.expect_register(REG_BIST_CONTROL, 32'(1) << BIST_MODE);
    check(spi_irq_n === 1'b0, "BIST done raises the interrupt");
    u_mcu.read_register(REG_IRQ_STATUS, status);
    check(status[IRQ_BIST_DONE], "IRQ_STATUS shows BIST done");
    u_mcu.write_register(REG_IRQ_STATUS, 32'(1) << IRQ_BIST_DONE);
    check(spi_irq_n === 1'b1, "interrupt clears on write 1");
    u_mcu.write_register(REG_BIST_CONTROL, 32'h0);
    u_mcu.expect_register(REG_BIST_CONTROL, 32'h0);
  endtask

  // Wait for a copied chunk's completion held on the target, and read the window position
  task wait_held_chunk(int target, output longint unsigned position);
    logic [31:0] low;
    logic [31:0] high;
    realtime limit;
    limit = $realtime + 400us;
    while (drive[target].held_tag < 0 && $realtime < limit) begin
      #200ns;
    end
    check(drive[target].held_tag >= 0, "rebuild chunk written to the target");
    u_mcu.read_register(REG_WINDOW_LOW, low);
    u_mcu.read_register(REG_WINDOW_HIGH, high);
    position = {high[15:0], low};
  endtask

  // Whether drive 0 saw the rebuild read of the next position before the host's write
  function bit window_first(int logged, longint unsigned write_lba, longint unsigned next_position);
    int write_index;
    int read_index;
    write_index = -1;
    read_index = -1;
    for (int i = logged; i < drive[0].command_log.size(); i++) begin
      if (write_index < 0 && drive[0].command_log[i].write && drive[0].command_log[i].lba == write_lba) begin
        write_index = i;
      end
      if (read_index < 0 && !drive[0].command_log[i].write && drive[0].command_log[i].tag == 31 &&
          drive[0].command_log[i].lba == next_position) begin
        read_index = i;
      end
    end
    return read_index >= 0 && (write_index < 0 || read_index < write_index);
  endfunction

  // Wait for the host to start sending the next command IU
  task wait_command_sent(int unsigned tokens);
    realtime limit;
    limit = $realtime + 100us;
    while (host.command_tokens == tokens && $realtime < limit) begin
      #50ns;
    end
    check(host.command_tokens != tokens, "command IU sent");
  endtask

  // Overlapping writes, and writes that meet the rebuild window as it moves
  task run_hazard();
    command_record command;
    command_record first;
    command_record second;
    command_record straddle;
    longint unsigned position;
    longint unsigned moved;
    int unsigned tokens;
    int logged;
    int delay;
    int low;
    int high;
    bit waited;
    int outcomes[2];
    drive[1].blank_seed = 9;
    drive[0].latency_max = 40;
    drive[1].latency_max = 40;
    bring_up(1'b0, 2'b11);

    // Two overlapping writes: the later data stays and its status comes last
    issue(1'b1, 0, 600, 8, first);
    issue(1'b1, 0, 604, 8, second);
    host.wait_idle(1000, "overlapping writes");
    check(first.completed_at <= second.completed_at, "later overlapping write completes last");
    expect_tracker(0, 1'b1, "no write open");

    // Two writes kept open by a slow drive 1 hold two tracker entries
    drive[1].latency_min = 8000;
    drive[1].latency_max = 8000;
    issue(1'b1, 0, 700, 8, first);
    wait_tracker(1, 100, "one write open");
    expect_tracker(1, 1'b0, "one write open");
    issue(1'b1, 0, 720, 8, second);
    wait_tracker(2, 100, "two writes open");
    expect_tracker(2, 1'b0, "two writes open");
    host.wait_idle(1000, "writes held by drive 1");
    expect_tracker(0, 1'b1, "both held writes done");
    drive[1].latency_min = 30;
    drive[1].latency_max = 40;

    // Hold each copied chunk's completion on the target, so that the bench times the window's advance
    // The range leaves room for the sweep below, since two chunks in flight move the window twice as often
    drive[1].hold_tag = 31;
    start_rebuild(1, 320);

    // Write over the window's position and the next one, which waits while the window moves under it
    wait_held_chunk(1, position);
    tokens = host.command_tokens;
    issue(1'b1, 0, position + 4, 8, straddle);
    wait_command_sent(tokens);
    wait_us(2);
    drive[1].hold_release_after = 0;
    drive[1].release_held(0);
    host.wait_idle(600, "write straddling two window positions");
    check(straddle.done && straddle.status == SCSI_GOOD, $sformatf("write at LBA %0d over two window positions completes", straddle.lba));
    drive[1].hold_release_after = -1;
    wait_held_chunk(1, moved);
    check(moved >= position + 16, $sformatf("window moved from %0d past the straddling write to %0d", position, moved));

    // Release the copy's completion a swept number of dwords after each one-block write on the next
    // position. Drive 0's command order shows whether the write or the advance came first, so the
    // delay is bisected to where both meet and then repeated on either side.
    position = moved;
    low = 0;
    high = 64;
    for (int i = 0; i < 8; i++) begin
      delay = (i < 6) ? (low + high) / 2 : ((i % 2) ? high : low);
      if (i > 0) begin
        wait_held_chunk(1, position);
      end
      logged = drive[0].command_log.size();
      tokens = host.command_tokens;
      issue(1'b1, 0, position + 8 + i % 8, 1, command);
      wait_command_sent(tokens);
      drive[1].release_held(delay);
      drive[1].hold_release_after = 0;
      host.wait_idle(300, "write at the window's next position");
      drive[1].hold_release_after = -1;
      waited = window_first(logged, command.lba, position + 8);
      outcomes[waited]++;
      if (i < 6) begin
        if (waited) begin
          low = delay;
        end else begin
          high = delay;
        end
      end
      $display("%0t write at LBA %0d, copy released after %0d dwords: %s", $realtime, command.lba, delay,
               waited ? "window advanced first" : "write passed first");
    end
    check(low + 1 >= high && outcomes[0] > 0 && outcomes[1] > 0,
          $sformatf("write and window advance met between %0d and %0d dwords (%0d and %0d of each order)", low, high,
                    outcomes[1], outcomes[0]));
    drive[1].hold_tag = -1;
    drive[1].release_held(0);
    host.wait_idle(600, "writes at the window");
    wait_rebuild(2500);
    check_media(0, 0);
    check_media(0, 1);
    check_mirror_range(0, 319);

    // Run a second rebuild over two chunks that drive 1 has lost
    for (longint unsigned lba = 0; lba < 16; lba++) begin
      for (int word = 0; word < 128; word++) begin
        drive[1].write_word(lba, word, ~drive[0].read_word(lba, word));
      end
    end
    check(differing_blocks(0, 15) == 16, "drive 1 differs over LBA 0 to 15 before the second rebuild");
    u_mcu.rebuilds_done = 0;
    u_mcu.rebuild_causes = 0;
    start_rebuild(1, 16);
    wait_rebuild(400);
    check_mirror_range(0, 15);
  endtask

  // Deep queues: 16 and 32 queued writes, a 64 KB write, queued reads over both drives
  task run_queues();
    command_record command;
    command_record extra;
    command_record duplicate;
    realtime limit;
    int reads;
    int rerr_wanted;
    int crc_wanted;
    command_record held[$];
    int first_command;
    int unsigned reads_before;
    int highest_tag;
    bring_up(1'b0, 2'b11);
    drive[0].rerr_count = 1;
    drive[1].crc_error_count = 1;
    void'($value$plusargs("rerr=%d", drive[0].rerr_count));
    void'($value$plusargs("crc_errors=%d", drive[1].crc_error_count));
    rerr_wanted = drive[0].rerr_count;
    crc_wanted = drive[1].crc_error_count;
    drive[0].auto_activate_percent = 50;
    drive[1].auto_activate_percent = 50;
    for (int i = 0; i < 16; i++) begin
      issue(1'b1, 0, 32768 + i * 8, 4, command);
    end
    host.wait_idle(1500, "16 queued writes");

    // Eight writes held open by one drive and four reads sent to the other take tags 0 to 11 at once
    for (int slow = 0; slow < 2; slow++) begin
      drive[slow].hold_completions = 1'b1;
      first_command = drive[1 - slow].command_log.size();
      reads_before = drive[1 - slow].reads_done;
      held.delete();
      for (int i = 0; i < 8; i++) begin
        issue(1'b1, 0, 36864 + slow * 64 + i * 8, 1, command);
        held.push_back(command);
      end
      wait_tracker(8, 400, $sformatf("eight writes held by drive %0d", slow));
      for (int i = 0; i < 4; i++) begin
        issue(1'b0, 0, 32768 + i * 8, 4, command);
      end
      limit = $realtime + 300us;
      while (drive[1 - slow].reads_done < reads_before + 4 && $realtime < limit) begin
        #1us;
      end
      drive[slow].hold_completions = 1'b0;
      host.wait_idle(1000, $sformatf("writes held by drive %0d, reads on drive %0d", slow, 1 - slow));
      highest_tag = -1;
      for (int i = first_command; i < drive[1 - slow].command_log.size(); i++) begin
        if (!drive[1 - slow].command_log[i].write && drive[1 - slow].command_log[i].tag > highest_tag) begin
          highest_tag = drive[1 - slow].command_log[i].tag;
        end
      end
      check(highest_tag == 11, $sformatf("reads beside eight held writes use tags up to %0d on drive %0d, not 11",
                                         highest_tag, 1 - slow));
      expect_status_after_drives(held, $sformatf("writes held by drive %0d", slow));
    end

    // 32 open writes with their data held back, then a 33rd command and a reused tag
    host.data_out_paused = 1'b1;
    for (int i = 0; i < 32; i++) begin
      issue(1'b1, 0, 40960 + i * 8, 1, command, i % 2);
    end
    extra = host.submit(1'b0, 0, 0, 8, 40);
    extra.expect_task_set_full = 1'b1;
    duplicate = host.submit(1'b0, 0, 0, 8, 3);
    limit = $realtime + 400us;
    while (!(extra.done && duplicate.done) && $realtime < limit) begin
      #1us;
    end
    check(extra.done && extra.status == SCSI_TASK_SET_FULL, "33rd command gets TASK SET FULL");
    check(duplicate.done && duplicate.response_code == RESPONSE_OVERLAPPED_TAG, "reused open tag gets OVERLAPPED TAG ATTEMPTED");
    host.data_out_paused = 1'b0;
    host.wait_idle(2500, "32 queued writes");
    issue(1'b1, 0, 50000, 128, command, 1'b1);
    host.wait_idle(1500, "64 KB write");

    // Reads of 4 KB, three chunks to the read share, queued over both drives with drive 1 much slower
    reads = 8;
    void'($value$plusargs("reads=%d", reads));
    drive[1].latency_min = 2000;
    drive[1].latency_max = 6000;
    for (int i = 0; i < reads; i++) begin
      issue(1'b0, 0, 40960 + i * 8, 8, command);
    end
    host.wait_idle(4000, "queued reads");
    check(drive[0].reads_done > 0 && drive[1].reads_done > 0, "reads spread over both drives");
    check(drive[0].rerr_sent == rerr_wanted, "R_ERR on a command FIS injected and recovered");
    check(drive[1].crc_errors_sent == crc_wanted && drive[1].rerr_received >= crc_wanted, "bad CRC from the drive answered with R_ERR and resent");
    check(drive[0].auto_activates > 0 && drive[1].auto_activates > 0, "auto-activated write data phases");
    check_media(0, 0);
    check_media(0, 1);
    relay_check("relayed IUs");
    relay_check("tag discard");
    relay_check("status after discard");
    ata_check("flush on sync");
    ata_check("identify");
  endtask

  // NCQ error mid-write, a restart, then drives pulled with reads queued on them
  task run_drive_fail();
    command_record command;
    logic [31:0] value;
    realtime limit;
    int queued_reads;
    int unsigned reads_before;
    int unsigned presence_changes;
    realtime pulled_at;
    bring_up(1'b0, 2'b11);

    ata_check("medium error in rebuild");
    ata_check("medium error on member");
    mirror_check("passthrough on target");

    // Writes across an NCQ error on drive 1
    drive[1].ncq_error_after = 3;
    for (int i = 0; i < 8; i++) begin
      keep_open(6);
      issue(1'b1, 0, 70000 + i * 8, 8, command);
    end
    host.wait_idle(2000, "writes across an NCQ error");
    check(drive[1].ncq_errors_sent == 1, "NCQ error sent");
    check(u_mcu.drive_failures >= 1, "drive failure interrupt");
    check(drv_led_fault[1] === 1'b1, "fault LED of the failed drive");
    expect_drive_states(DRIVE_MEMBER, DRIVE_FAILED, "drive 1 failed after its NCQ error");
    u_mcu.read_register(REG_DRIVE_STATE, value);
    check(value[7:6] == 2'b10, $sformatf("DRIVE_STATE %08h shows lane 1 failed", value));
    u_mcu.read_register(REG_LANE1_STATUS, value);
    check(value[1] && value[19], $sformatf("LANE_STATUS %08h of lane 1 shows an NCQ error", value));

    // A failed lane accepts no commands, so its link reads down while lane 0 stays up
    check(!value[0], $sformatf("LANE_STATUS %08h of lane 1 shows no link while failed", value));
    u_mcu.read_register(REG_STATUS, value);
    check(value[5:4] == 2'b01, $sformatf("STATUS %08h shows only lane 0 linked while lane 1 is failed", value));
    u_mcu.read_register(REG_DRIVE_STATE, value);
    check(value[5:4] == 2'b01, $sformatf("DRIVE_STATE %08h shows only lane 0 linked while lane 1 is failed", value));
    u_mcu.read_register(REG_LANE0_STATUS, value);
    check(value[0] && !value[1], $sformatf("LANE_STATUS %08h of lane 0 stays up", value));
    u_mcu.read_register(REG_LANE1_STATUS + 7'd2, value);
    check(value[23:16] == 8'd1, $sformatf("LANE_ERRORS %08h of lane 1 counts one failure", value));
    reads_before = drive[1].reads_done;
    for (int i = 0; i < 3; i++) begin
      issue(1'b0, 0, 70000 + i * 8, 8, command);
    end
    host.wait_idle(1500, "reads after the failure");
    check(drive[1].reads_done == reads_before, "failed drive gets no reads");
    check(u_mcu.rebuilds_done == 0, "a drive failure raises no rebuild-done interrupt");
    mirror_check("rebuild refused");
    check_media(0, 0);

    // Restart lane 1 and make it a member again. Later reads use blocks that it never missed.
    u_mcu.write_register(REG_LANE_RESTART, 32'h2);
    u_mcu.poll_register(REG_LANE_RESTART, 32'h0, 32'h2, 50, "lane 1 restart sent");
    wait_links(2'b11);
    u_mcu.read_register(REG_DRIVE_STATE, value);
    check(value[7:6] == 2'b00, $sformatf("DRIVE_STATE %08h shows the lane failure cleared", value));
    check(drv_led_fault[1] === 1'b0, "fault LED off after the restart");
    check(drive[1].resets_seen >= 2, "drive 1 sees COMRESET on the restart");
    mirror_check("rebuild stops");
    u_mcu.write_register(REG_DRIVE_STATE, 32'h0);
    expect_drive_states(DRIVE_MEMBER, DRIVE_MEMBER, "drive 1 a member again");
    mirror_check("restart during X_RDY");

    // Reads queued on drive 0 when it is pulled complete from drive 1
    drive[0].latency_min = 3000;
    drive[0].latency_max = 4000;
    reads_before = drive[1].reads_done;
    for (int i = 0; i < 6; i++) begin
      issue(1'b0, 0, 90000 + i * 8, 8, command);
    end
    limit = $realtime + 200us;
    while (drive[0].queued() == 0 && $realtime < limit) begin
      #500ns;
    end
    wait_us(3);
    queued_reads = drive[0].queued();
    check(queued_reads > 0, "reads queued on drive 0 when it is pulled");
    $display("%0t drive 0 pulled with %0d reads queued", $realtime, queued_reads);
    presence_changes = u_mcu.presence_changes;
    pulled_at = $realtime;
    drive_attached[0] = 1'b0;
    drv_present_n[0] = 1'b1;
    host.wait_idle(1500, "reads of a pulled drive");
    check(drive[1].reads_done >= reads_before + queued_reads, "reads of the pulled drive served by drive 1");
    expect_drive_states(DRIVE_FAILED, DRIVE_MEMBER, "pulled drive failed");

    // Presence changes only after 2^16 core cycles of a stable pin
    if ($realtime - pulled_at < 400us) begin
      u_mcu.read_register(REG_DRIVE_STATUS, value);
      check(value[1:0] == 2'b11 && u_mcu.presence_changes == presence_changes,
            $sformatf("DRIVE_STATUS %08h still shows drive 0 present during the debounce", value));
    end
    if ($realtime - pulled_at < 600us) begin
      #(600us - ($realtime - pulled_at));
    end
    u_mcu.read_register(REG_DRIVE_STATUS, value);
    check(value[1:0] == 2'b10, $sformatf("DRIVE_STATUS %08h shows drive 0 absent after the debounce", value));
    u_mcu.read_register(REG_STATUS, value);
    check(value[7:6] == 2'b10, $sformatf("STATUS %08h shows drive 0 absent after the debounce", value));
    check(u_mcu.presence_changes == presence_changes + 1,
          $sformatf("IRQ_STATUS bit 7 reports the presence change once (%0d seen)", u_mcu.presence_changes - presence_changes));

    // Reads with the last drive pulled fail with CHECK CONDITION
    drive[1].latency_min = 3000;
    drive[1].latency_max = 4000;
    for (int i = 0; i < 2; i++) begin
      issue(1'b0, 0, 91000 + i * 8, 8, command);
      command.allow_failure = 1'b1;
    end
    limit = $realtime + 200us;
    while (drive[1].queued() == 0 && $realtime < limit) begin
      #500ns;
    end
    wait_us(3);
    drive_attached[1] = 1'b0;
    drv_present_n[1] = 1'b1;
    host.wait_idle(1500, "reads with the last drive pulled");
    foreach (host.finished[i]) begin
      if (host.finished[i].allow_failure) begin
        check(host.finished[i].status == SCSI_CHECK_CONDITION || host.finished[i].read_data.size() == 4096,
              "a read of the last pulled drive either fails with CHECK CONDITION or returns its data");
      end
    end
    mirror_check("no drive in service");
  endtask

  // JBOD: each LUN on its own drive
  task run_jbod();
    command_record command;
    flow_check("flow drives");
    drive[0].blank_seed = 11;
    drive[1].blank_seed = 12;
    reference.blank_seed[0] = 11;
    reference.blank_seed[1] = 12;
    drive[0].one_write_pending_check = 1'b0;
    drive[1].one_write_pending_check = 1'b0;
    drive[0].auto_activate_percent = 50;
    drive[1].auto_activate_percent = 50;
    bring_up(1'b1, 2'b11);

    // Six writes in a row alternate the LUN, so commands of both LUNs wait in the engine's stages together
    for (int i = 0; i < 6; i++) begin
      keep_open(8);
      issue(1'b1, i % 2, 1000 + (i / 2) * 8, 8, command);
    end
    host.wait_idle(1500, "JBOD writes");
    for (int i = 0; i < 4; i++) begin
      keep_open(8);
      issue(1'b0, i % 2, 1000 + (i / 2) * 12, 8, command);
    end
    host.wait_idle(1500, "JBOD reads");
    check(drive[0].writes_done == 3 && drive[1].writes_done == 3, "each LUN's writes reach its own drive");
    check_media(0, 0);
    check_media(1, 1);
    flow_check("flow checks");
    mirror_check("lun without drive");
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
    register_check("readback");
    register_check("long frames");
    register_check("read cut by reset");

    // rst_n while every gated unit is idle, then the reset values
    u_mcu.write_register(REG_SCRATCH, 32'h5A5A_A5A5);
    idle_for_gates(2, "rst_n with idle units");
    rst_n = 1'b0;
    wait_us(0.5);
    rst_n = 1'b1;
    u_mcu.poll_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, 20, "chip ID after rst_n with idle units");
    u_mcu.poll_register(REG_STATUS, 32'h0, 32'h3, 20, "both domains leave rst_n with idle units");
    u_mcu.expect_register(REG_SCRATCH, 32'h0);
    u_mcu.expect_register(REG_CONTROL, 32'h0);
    u_mcu.expect_register(REG_MIRROR_STATUS, 32'(1) << MIRROR_IDLE, 32'h0001_3F0F);
    expect_lane_reset(0);
    expect_lane_reset(1);
  endtask
