// Bench steps shared by the runs

  function void check(bit condition, string text);
    checks++;
    if (!condition) begin
      $display("ERROR %0t check: %s", $realtime, text);
      reference.errors++;
    end
  endfunction

  function int unsigned error_total();
    return reference.errors + host.errors + u_mcu.errors + fault_count;
  endfunction

  task finish_run();
    $display("%0t run %s done: %0d checks, %0d SOF, %0d ACK, %0d NAK, %0d NYET, %0d PING, %0d timeouts",
             $realtime, test_name, checks, host.sof_count, host.ack_count, host.nak_count, host.nyet_count,
             host.ping_count, host.timeout_count);
    for (int n = 0; n < 2; n++) begin
      $display("  drive %0d: %0d commands, %0d reads, %0d writes, %0d resets", n, drive[n].commands_taken,
               drive[n].reads_done, drive[n].writes_done, drive[n].resets_seen);
    end
    if (error_total() != 0) begin
      $display("%0d errors", error_total());
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task wait_us(real time_us);
    #(time_us * 1us);
  endtask

  // Chip reset, clocks and the register port
  task power_up(bit [1:0] drives);
    for (int n = 0; n < 2; n++) begin
      drive_attached[n] = drives[n];
    end
    drv_present_n = ~drives;
    rst_n = 1'b0;
    wait (usb_pll_locked);
    wait_us(0.5);
    rst_n = 1'b1;
    $display("%0t rst_n released", $realtime);
    u_mcu.poll_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, 20, "chip ID after reset");
  endtask

  // Release rst_n while the USB PHY's PLL is still unlocked, and check that the chip still resets
  task power_up_early(bit [1:0] drives);
    logic [31:0] value;
    for (int n = 0; n < 2; n++) begin
      drive_attached[n] = drives[n];
    end
    drv_present_n = ~drives;
    usb_lock_cycles = 600;
    rst_n = 1'b0;
    wait_us(0.3);
    rst_n = 1'b1;
    $display("%0t rst_n released before the PLL runs", $realtime);
    check(!usb_clocks_running && !usb_pll_locked, "rst_n released before the USB PHY's clocks run");

    // Register port in reset while the lock is low, with and without the core clock
    u_mcu.read_register(REG_ID, value);
    check(value == REGISTER_ERROR, $sformatf("ID read before the PLL lock returns %08h, not DEAD_DEAD", value));
    u_mcu.write_register(REG_SCRATCH, 32'h5A5A_0001);
    u_mcu.write_register(REG_CONTROL, 32'h0000_000F);
    u_mcu.read_register(REG_ID, value);
    check(value == REGISTER_ERROR, $sformatf("ID read while the PLL locks returns %08h, not DEAD_DEAD", value));
    check(usb_clocks_running && !usb_pll_locked, "register accesses fell between clock start and lock");

    // Reset values once the lock has come
    wait (usb_pll_locked);
    $display("%0t PLL locked", $realtime);
    u_mcu.poll_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, 20, "chip ID after the PLL lock");
    u_mcu.expect_register(REG_SCRATCH, 32'h0);
    u_mcu.expect_register(REG_CONTROL, 32'h0);
    u_mcu.expect_register(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FF3F);
    u_mcu.expect_register(REG_USB_ADDRESS, 32'h0);
    u_mcu.poll_register(REG_STATUS, 32'h0, 32'h3, 20, "both domains leave reset after the lock");
    u_mcu.expect_register(REG_DRIVE_STATE, 32'h0, 32'h0000_00CF);
    check(device_op_mode == 2'b01 && device_term_select === 1'b0, "USB device stays off the bus after reset");
    expect_lane_reset(0);
    expect_lane_reset(1);
  endtask

  // Lane words after reset, with the drives still unpowered
  task expect_lane_reset(int lane);
    logic [6:0] base;
    logic [31:0] value;
    base = REG_LANE0_STATUS + 7'(4 * lane);
    u_mcu.read_register(base, value);
    check((value & 32'hFFFF_FFE6) == 32'h0, $sformatf("LANE_STATUS %08h of lane %0d after reset: not failed, idle, no cause", value, lane));
    u_mcu.read_register(base + 7'd1, value);
    check(value == 32'h0, $sformatf("LANE_OUTSTANDING %08h of lane %0d after reset", value, lane));
    u_mcu.read_register(base + 7'd2, value);
    check(value == 32'h0, $sformatf("LANE_ERRORS %08h of lane %0d after reset: no errors, no failures", value, lane));
    u_mcu.read_register(base + 7'd3, value);
    check(value[31:16] == 16'h0, $sformatf("LANE_DRIVE_STATUS %08h of lane %0d has no bits above 15", value, lane));
  endtask

  // Frame number of the last SOF that the host finished sending
  function int unsigned last_sof_frame();
    return host.microframe == 0 ? (host.frame_number + 2047) % 2048 : host.frame_number;
  endfunction

  task expect_frame(string what);
    int unsigned earlier;
    logic [31:0] frame;
    earlier = last_sof_frame();
    u_mcu.read_register(REG_FRAME, frame);
    check(frame[31:11] == 21'h0 && (frame[10:0] == 11'(earlier) || frame[10:0] == 11'(last_sof_frame())),
          $sformatf("%s: FRAME %08h follows the last SOF's frame number %0d", what, frame, last_sof_frame()));
  endtask

  // Tracker entries in use and the engine's idle bit
  task expect_tracker(int entries, bit idle, string what);
    logic [31:0] value;
    u_mcu.read_register(REG_MIRROR_STATUS, value);
    check(value[13:8] == 6'(entries) && value[MIRROR_IDLE] == idle,
          $sformatf("%s: MIRROR_STATUS %08h, expected %0d tracker entries and idle %0d", what, value, entries, idle));
  endtask

  task enable_interrupts();
    u_mcu.write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    u_mcu.write_register(REG_IRQ_ENABLE, 32'h0000_00DF);
    u_mcu.service_enabled = 1'b1;
  endtask

  // Connect, bus reset, chirp, address and configuration
  task enumerate(int usb_address = 5, bit full_speed_first = 1'b0);
    bit high_speed;
    result_t result;
    host.wait_connect(100);

    // Reset once as a full-speed host, which leaves the device at full speed until the next reset
    if (full_speed_first) begin
      host.full_speed_only = 1'b1;
      host.bus_reset(high_speed);
      host.full_speed_only = 1'b0;
      check(!high_speed && device_xcvr_select == 2'b01 && device_term_select === 1'b1 && device_op_mode == 2'b00,
            "device stays at full speed after a reset without host chirps");
    end
    host.bus_reset(high_speed);
    u_mcu.expect_register(REG_STATUS, 32'h4, 32'h4);

    // Drop the scaled timers once at high speed, because their idle timeout is shorter than a microframe
    u_mcu.control_shadow[CONTROL_FAST_TIMERS] = 1'b0;
    u_mcu.write_register(REG_CONTROL, u_mcu.control_shadow);
    host.set_address(usb_address, result);
    check(result == RESULT_ACK, "SET_ADDRESS completes");
    host.set_configuration(1, result);
    check(result == RESULT_ACK, "SET_CONFIGURATION completes");
    check(u_mcu.configured, "configuration relayed to the microcontroller");
    $display("%0t enumerated at address %0d", $realtime, usb_address);
  endtask

  task wait_links(bit [1:0] drives, int timeout_us = 1500);
    logic [31:0] status;
    u_mcu.poll_register(REG_STATUS, {24'h0, 2'b00, drives, 4'h0}, 32'h0000_0030, timeout_us, "lane links up");
    u_mcu.read_register(REG_DRIVE_STATUS, status);
    $display("%0t links up %b, DRIVE_STATUS %08h", $realtime, drives, status);
  endtask

  // Every run but bist starts here
  task bring_up(bit jbod_mode, bit [1:0] drives, bit early_reset = 1'b0, bit full_speed_first = 1'b0);
    logic [31:0] control;
    jbod = jbod_mode;
    reference.jbod = jbod_mode;
    if (early_reset) begin
      power_up_early(drives);
    end else begin
      power_up(drives);
    end
    enable_interrupts();
    u_mcu.write_register(REG_DRIVE_CONTROL, {30'h0, drives});
    control = 32'h0;
    control[CONTROL_JBOD] = jbod_mode;
    control[CONTROL_USB_CONNECT] = 1'b1;
    control[CONTROL_FAST_TIMERS] = 1'b1;
    u_mcu.set_control(control);
    check(drv_pwr_en == drives, "drive power follows the register");
    enumerate(5, full_speed_first);
    wait_links(drives);
  endtask

  // Block ranges for the mirrored and JBOD traffic
  function longint unsigned random_lba(longint unsigned span, int align);
    return (longint'($urandom()) % (span / align)) * align;
  endfunction

  task issue(bit write, int lun, longint unsigned lba, int blocks, output command_record command, input bit long_form = 1'b0);
    int tag;
    tag = host.free_tag();
    while (tag < 0) begin
      #200ns;
      tag = host.free_tag();
    end
    command = host.submit(write, lun, lba, blocks, tag, long_form);
  endtask

  task keep_open(int limit);
    while (host.open_commands.size() >= limit) begin
      #200ns;
    end
  endtask

  // Drive contents against the reference, block by block
  task check_media(int lun, int drive_number);
    longint unsigned keys[$];
    longint unsigned lba;
    int unsigned version;
    int unsigned bad;
    logic [31:0] value;
    reference.written_keys(keys);
    bad = 0;
    foreach (keys[k]) begin
      if ((keys[k] >> 48) != lun || reference.uncertain.exists(keys[k])) begin
        continue;
      end
      lba = keys[k] & 64'h0000_FFFF_FFFF_FFFF;
      version = reference.latest_version(lun, lba);
      for (int word = 0; word < 128; word++) begin
        value = drive[drive_number].read_word(lba, word);
        if (value != reference.expected_word(lun, lba, word, version)) begin
          bad++;
          if (bad < 4) begin
            $display("ERROR drive %0d LBA %0d word %0d holds %08h, expected version %0d %08h", drive_number, lba, word,
                     value, version, reference.expected_word(lun, lba, word, version));
          end
          break;
        end
      end
    end
    check(bad == 0, $sformatf("drive %0d holds the newest data of LUN %0d (%0d blocks differ)", drive_number, lun, bad));
  endtask

  // Rebuilt range equal on both drives
  task check_mirror_range(longint unsigned first, longint unsigned last);
    int unsigned bad;
    bad = 0;
    for (longint unsigned lba = first; lba <= last; lba++) begin
      for (int word = 0; word < 128; word += 17) begin
        if (drive[0].read_word(lba, word) != drive[1].read_word(lba, word)) begin
          bad++;
          if (bad < 4) begin
            $display("ERROR drives differ at LBA %0d word %0d", lba, word);
          end
          break;
        end
      end
    end
    check(bad == 0, $sformatf("drives equal over LBA %0d to %0d (%0d blocks differ)", first, last, bad));
  endtask

  // Mirror state of both drives
  task expect_drive_states(int state0, int state1, string what);
    logic [31:0] value;
    u_mcu.read_register(REG_DRIVE_STATE, value);
    check(value[1:0] == 2'(state0) && value[3:2] == 2'(state1),
          $sformatf("%s: DRIVE_STATE %08h, expected drive states %0d and %0d", what, value, state0, state1));
  endtask

  // Rebuild from the other drive onto the target, LBA 0 up to end_lba - 1
  task start_rebuild(int target, longint unsigned end_lba);
    logic [31:0] control;
    u_mcu.write_register(REG_REBUILD_END_LOW, end_lba[31:0]);
    u_mcu.write_register(REG_REBUILD_END_HIGH, {16'h0, end_lba[47:32]});
    control = 32'h0;
    control[REBUILD_START] = 1'b1;
    control[REBUILD_SOURCE] = 1'(1 - target);
    u_mcu.write_register(REG_REBUILD_CONTROL, control);
    $display("%0t rebuild of drive %0d over LBA 0 to %0d started", $realtime, target, end_lba - 1);
    u_mcu.read_register(REG_REBUILD_CONTROL, control);
    check(control[REBUILD_ACTIVE] && control[REBUILD_SOURCE] == 1'(1 - target),
          $sformatf("REBUILD_CONTROL %08h shows the rebuild from drive %0d", control, 1 - target));
    expect_drive_states(target == 0 ? DRIVE_REBUILDING : DRIVE_MEMBER, target == 1 ? DRIVE_REBUILDING : DRIVE_MEMBER,
                        "target rebuilding");
  endtask

  task wait_rebuild(int timeout_us);
    realtime limit;
    logic [31:0] control;
    limit = $realtime + timeout_us * 1us;
    while (u_mcu.rebuilds_done == 0 && $realtime < limit) begin
      wait_us(5);
    end
    check(u_mcu.rebuilds_done != 0, "rebuild done interrupt");
    check(u_mcu.rebuild_causes != 0, "MIRROR_STATUS shows rebuild done");
    check(u_mcu.rebuilds_stopped == 0, "rebuild not stopped early");
    u_mcu.read_register(REG_REBUILD_CONTROL, control);
    check(!control[REBUILD_ACTIVE], $sformatf("REBUILD_CONTROL %08h shows no rebuild after done", control));
    expect_drive_states(DRIVE_MEMBER, DRIVE_MEMBER, "rebuilt drive is a member");
  endtask

  // Poll the tracker's entry count, with a time limit
  task wait_tracker(int entries, int timeout_us, string what);
    u_mcu.poll_register(REG_MIRROR_STATUS, 32'(entries) << 8, 32'h0000_3F00, timeout_us, what);
  endtask

  // Mirrored write status only after both drives reported every block complete
  task expect_status_after_drives(command_record commands[$], string what);
    int unsigned early;
    early = 0;
    foreach (commands[c]) begin
      for (int n = 0; n < 2; n++) begin
        for (longint unsigned lba = commands[c].lba; lba < commands[c].lba + commands[c].blocks; lba++) begin
          if (!drive[n].block_done_at.exists(lba) || drive[n].block_done_at[lba] > commands[c].completed_at) begin
            early++;
            if (early < 4) begin
              $display("ERROR %0t tag %0d write of LBA %0d: status at %0t before drive %0d completed it", $realtime,
                       commands[c].tag, lba, commands[c].completed_at, n);
            end
            break;
          end
        end
      end
    end
    check(early == 0, $sformatf("%s: status follows both drives' completions (%0d early)", what, early));
  endtask

  // Blocks that differ between the drives
  function int unsigned differing_blocks(longint unsigned first, longint unsigned last);
    int unsigned count;
    count = 0;
    for (longint unsigned lba = first; lba <= last; lba++) begin
      for (int word = 0; word < 128; word += 17) begin
        if (drive[0].read_word(lba, word) != drive[1].read_word(lba, word)) begin
          count++;
          break;
        end
      end
    end
    return count;
  endfunction
