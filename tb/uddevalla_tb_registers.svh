// Register read-back, long SPI frames and a read cut by rst_n

  // Control words read back as written, with the pins that follow them
  task check_register_readback();
    logic [31:0] value;
    logic [31:0] answer_patterns[4];
    $display("%0t control words read back", $realtime);
    u_mcu.write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    u_mcu.write_register(REG_IRQ_ENABLE, 32'hFFFF_FF5A);
    u_mcu.read_register(REG_IRQ_ENABLE, value);
    check(value == 32'h0000_005A, $sformatf("IRQ_ENABLE reads %08h, expected 0000005a", value));
    check(spi_irq_n === 1'b1, "enabled causes with IRQ_STATUS clear raise no interrupt");
    u_mcu.write_register(REG_IRQ_ENABLE, 32'h0);
    u_mcu.expect_register(REG_IRQ_ENABLE, 32'h0);
    for (int pattern = 1; pattern < 4; pattern++) begin
      u_mcu.write_register(REG_DRIVE_CONTROL, 32'hFFFF_FFFC | 32'(pattern));
      u_mcu.write_register(REG_LED_CONTROL, 32'hFFFF_FFFC | 32'(3 - pattern));
      u_mcu.read_register(REG_DRIVE_CONTROL, value);
      check(value == 32'(pattern) && drv_pwr_en === 2'(pattern),
            $sformatf("DRIVE_CONTROL reads %08h with drv_pwr_en %b, expected %0d", value, drv_pwr_en, pattern));
      u_mcu.read_register(REG_LED_CONTROL, value);
      check(value == 32'(3 - pattern) && drv_led_fault === 2'(3 - pattern),
            $sformatf("LED_CONTROL reads %08h with drv_led_fault %b, expected %0d", value, drv_led_fault, 3 - pattern));
    end
    u_mcu.write_register(REG_DRIVE_CONTROL, 32'h0);
    u_mcu.write_register(REG_LED_CONTROL, 32'h0);
    u_mcu.expect_register(REG_DRIVE_CONTROL, 32'h0);
    u_mcu.expect_register(REG_LED_CONTROL, 32'h0);
    check(drv_pwr_en === 2'b00 && drv_led_fault === 2'b00, "drive power and fault LEDs off again");

    // ANSWER_STATUS keeps its listed fields, and bits 15:12 read 0
    answer_patterns = '{32'h0000_F000, 32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
    foreach (answer_patterns[i]) begin
      u_mcu.write_register(REG_ANSWER_STATUS, answer_patterns[i]);
      u_mcu.read_register(REG_ANSWER_STATUS, value);
      check(value == (answer_patterns[i] & 32'hFFFF_0FFF),
            $sformatf("ANSWER_STATUS reads %08h after a write of %08h, expected %08h", value, answer_patterns[i],
                      answer_patterns[i] & 32'hFFFF_0FFF));
    end
    u_mcu.write_register(REG_ANSWER_STATUS, 32'h0);
  endtask

  // Frames of 14 bytes whose bytes 8 to 12 would be a write of SCRATCH: every byte past the access is ignored
  task check_long_frames();
    byte unsigned in_bytes[$];
    byte unsigned tail[$];
    logic [31:0] value;
    bit quiet;
    $display("%0t frames longer than 63 bits", $realtime);
    tail = '{8'h00, 8'h00, 8'h00, {1'b0, REG_SCRATCH}, 8'hBA, 8'hDD, 8'hBA, 8'hDD, 8'h00};

    // Write frame
    u_mcu.acquire();
    u_mcu.frame('{{1'b0, REG_SCRATCH}, 8'h60, 8'h0D, 8'hCA, 8'hFE, tail[0], tail[1], tail[2], tail[3], tail[4], tail[5],
                  tail[6], tail[7], tail[8]}, in_bytes);
    u_mcu.busy = 1'b0;
    quiet = in_bytes[0][6:0] == 7'h0;
    for (int i = 1; i < 14; i++) begin
      quiet &= in_bytes[i] == 8'h00;
    end
    check(quiet, "spi_miso stays low through a write frame of 14 bytes");
    u_mcu.expect_register(REG_SCRATCH, 32'h600D_CAFE);

    // Read frame
    u_mcu.acquire();
    u_mcu.frame('{{1'b1, REG_SCRATCH}, 8'h00, 8'h00, 8'h00, 8'h00, tail[0], tail[1], tail[2], tail[3], tail[4], tail[5],
                  tail[6], tail[7], tail[8]}, in_bytes);
    u_mcu.busy = 1'b0;
    value = {in_bytes[2], in_bytes[3], in_bytes[4], in_bytes[5]};
    check(value == 32'h600D_CAFE, $sformatf("read frame of 14 bytes returns %08h", value));
    quiet = in_bytes[0][6:0] == 7'h0 && in_bytes[1] == 8'h00;
    for (int i = 6; i < 14; i++) begin
      quiet &= in_bytes[i] == 8'h00;
    end
    check(quiet, "spi_miso low outside the data of a read frame of 14 bytes");
    u_mcu.expect_register(REG_SCRATCH, 32'h600D_CAFE);
  endtask

  // rst_n falls right after edge 8 of a read: the read returns DEAD_DEAD, and every word is back at reset
  task check_read_cut_by_reset();
    logic [31:0] value;
    $display("%0t read cut by rst_n", $realtime);
    u_mcu.write_register(REG_IRQ_ENABLE, 32'h0000_0081);
    u_mcu.write_register(REG_DRIVE_CONTROL, 32'h3);
    fork
      u_mcu.read_register(REG_SCRATCH, value);
      begin
        wait (spi_cs_n === 1'b0);
        repeat (8) begin
          @(posedge spi_sck);
        end
        #5ns;
        rst_n = 1'b0;
      end
    join
    check(value == REGISTER_ERROR, $sformatf("read cut by rst_n returns %08h, not DEAD_DEAD", value));
    wait_us(1);
    rst_n = 1'b1;
    u_mcu.poll_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, 20, "chip ID after the reset that cut a read");
    u_mcu.expect_register(REG_SCRATCH, 32'h0);
    u_mcu.expect_register(REG_IRQ_ENABLE, 32'h0);
    u_mcu.expect_register(REG_DRIVE_CONTROL, 32'h0);
    check(drv_pwr_en === 2'b00, "drive power off after rst_n");
  endtask

  // Run these checks in a process of their own. The simulator's C++ compiler slows down sharply on one
  // very long initial block, and every task that the run calls is expanded into it.
  string register_check_name;
  bit register_check_busy;
  event register_check_start;

  initial begin
    forever begin
      @(register_check_start);
      case (register_check_name)
        "readback": check_register_readback();
        "long frames": check_long_frames();
        "read cut by reset": check_read_cut_by_reset();
        default: check(1'b0, {"unknown check ", register_check_name});
      endcase
      register_check_busy = 1'b0;
    end
  end

  task register_check(string name);
    register_check_name = name;
    register_check_busy = 1'b1;
    -> register_check_start;
    wait (!register_check_busy);
  endtask
