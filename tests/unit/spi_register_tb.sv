// SPI target and register file unit test
`timescale 1ns/1ps

module spi_register_tb;

  import uddevalla_pkg::*;

  localparam logic [6:0] UNIT_ADDRESS = 7'h10;
  localparam logic [6:0] DRIVE_ADDRESS = 7'h28;

  logic clk = 1'b0;
  logic pll_running = 1'b0;
  logic pll_lock = 1'b0;
  logic rst = 1'b0;
  logic core_rst = 1'b1;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic host_valid;
  logic host_write;
  logic [6:0] host_address;
  logic [31:0] host_write_data;
  logic host_done;
  logic [31:0] host_read_data;
  logic reg_valid;
  logic reg_write;
  logic [6:0] reg_address;
  logic [31:0] reg_write_data;
  logic [1:0][31:0] unit_read_data;
  logic [7:0] irq_source = '0;
  logic cfg_jbod;
  logic cfg_connect;
  logic cfg_configured;
  logic cfg_fast_timers;
  logic [6:0] cfg_address;
  logic core_soft_reset;
  logic utmi_soft_reset;
  logic spi_irq_n;
  logic [31:0] unit_register = '0;
  logic [31:0] drive_register = '0;
  int unit_accesses = 0;
  int core_soft_pulses = 0;
  int utmi_soft_pulses = 0;
  int failures = 0;
  logic [1:0] drop_toggle;

  // Run the core clock only while the PLL runs
  always #4.1665 clk = pll_running ? ~clk : 1'b0;

  spi_target u_spi_target (
    .clk(clk),
    .rst(rst),
    .pll_lock(pll_lock),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .test_mode(1'b0),
    .spi_miso(spi_miso),
    .host_valid(host_valid),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_done(host_done),
    .host_read_data(host_read_data)
  );

  register_file #(
    .UNITS(2)
  ) u_register_file (
    .clk(clk),
    .rst(rst),
    .core_rst(core_rst),
    .host_valid(host_valid),
    .host_write(host_write),
    .host_address(host_address),
    .host_write_data(host_write_data),
    .host_done(host_done),
    .host_read_data(host_read_data),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .unit_read_data(unit_read_data),
    .core_soft_active(1'b0),
    .utmi_soft_pending(1'b0),
    .utmi_in_reset(1'b0),
    .high_speed(1'b1),
    .link_up(2'b01),
    .drive_present(2'b10),
    .frame_number(11'h5A5),
    .irq_source(irq_source),
    .cfg_jbod(cfg_jbod),
    .cfg_connect(cfg_connect),
    .cfg_configured(cfg_configured),
    .cfg_fast_timers(cfg_fast_timers),
    .cfg_address(cfg_address),
    .core_soft_reset(core_soft_reset),
    .utmi_soft_reset(utmi_soft_reset),
    .spi_irq_n(spi_irq_n)
  );

  // Model a datapath unit and drive control on the register bus.
  // Nothing is counted before lock, because the first edge after power-up
  // still sees the register file's power-up outputs.
  always_ff @(posedge clk) begin
    unit_read_data <= '0;
    if (reg_valid && reg_address == UNIT_ADDRESS && pll_lock) begin
      unit_accesses <= unit_accesses + 1;
      if (reg_write) begin
        unit_register <= reg_write_data;
      end else begin
        unit_read_data[0] <= unit_register;
      end
    end
    if (reg_valid && reg_address == DRIVE_ADDRESS) begin
      if (reg_write) begin
        drive_register <= reg_write_data;
      end else begin
        unit_read_data[1] <= drive_register;
      end
    end
    if (core_soft_reset && !rst && pll_lock) begin
      core_soft_pulses <= core_soft_pulses + 1;
    end
    if (utmi_soft_reset && !rst && pll_lock) begin
      utmi_soft_pulses <= utmi_soft_pulses + 1;
    end
  end

  // Shift bits through one frame; MISO is sampled just ahead of each rising edge
  task automatic spi_bits(input logic [63:0] mosi_bits, input int count, output logic [63:0] miso_bits);
    miso_bits = '0;
    spi_mosi = mosi_bits[63];
    spi_cs_n = 1'b0;
    #25;
    for (int bit_index = 0; bit_index < count; bit_index++) begin
      miso_bits[63 - bit_index] = spi_miso;
      spi_sck = 1'b1;
      #25;
      spi_sck = 1'b0;
      if (bit_index + 1 < count) begin
        spi_mosi = mosi_bits[62 - bit_index];
      end
      #25;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] miso_bits;
    spi_bits({1'b0, address, data, 24'd0}, 40, miso_bits);
    // The first command bit shows the shift register's old last bit
    if (miso_bits[62:24] != '0) begin
      $display("FAIL: MISO not zero during write to %h", address);
      failures++;
    end
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] miso_bits;
    spi_bits({1'b1, address, 56'd0}, 48, miso_bits);
    // The first command bit shows the shift register's old last bit
    if (miso_bits[62:48] != '0) begin
      $display("FAIL: MISO not zero in command and turnaround bytes");
      failures++;
    end
    data = miso_bits[47:16];
  endtask

  task automatic expect_read(input string name, input logic [6:0] address, input logic [31:0] expected);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== expected) begin
      $display("FAIL: %s: read %h from %h, expected %h", name, data, address, expected);
      failures++;
    end else begin
      $display("pass: %s: %h = %h", name, address, data);
    end
  endtask

  // Start the PLL clock with the lock still low. The system reset comes
  // from a synchronizer that is reset on the clock, so it keeps its power-up
  // value 0 until the first edge.
  task automatic start_pll;
    pll_running = 1'b1;
    @(posedge clk);
    #1 rst = 1'b1;
    core_rst = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  // Lock, and release the system reset two edges later
  task automatic lock_pll;
    #1 pll_lock = 1'b1;
    repeat (2) @(posedge clk);
    #1 rst = 1'b0;
  endtask

  // Drop the lock in a read after its data has come back, and stop the core
  // clock with it, so that only the lock can turn the read into the error
  // value. Then restart, lock again and see that the port comes back.
  task automatic lose_lock_in_read(input int drop);
    fork
      expect_read($sformatf("read cut by loss of lock %0d", drop), 7'h07, REGISTER_ERROR);
      begin
        #635;
        if (u_spi_target.acknowledge_sck != u_spi_target.request_toggle) begin
          $display("FAIL: read not acknowledged before loss of lock %0d", drop);
          failures++;
        end
        drop_toggle[drop] = u_spi_target.request_toggle;
        pll_lock = 1'b0;
        pll_running = 1'b0;
      end
    join
    expect_read("read with the lock low and the clock stopped", 7'h00, REGISTER_ERROR);

    // Restart and lock again
    start_pll();
    lock_pll();
    @(posedge clk);
    #1 core_rst = 1'b0;
    repeat (5) @(posedge clk);
    expect_read("scratch cleared after lock returns", 7'h07, 32'h0000_0000);
    expect_read("identity after lock returns", 7'h00, CHIP_ID);
  endtask

  initial begin
    logic [63:0] miso_bits;

    // Raise spi_cs_n as a host does at power-up
    #1;
    spi_cs_n = 1'b1;

    // Read and write before the PLL runs, with the system reset not yet
    // asserted. Two reads in a row give the request toggle both values, so
    // one of them meets a matching acknowledge unless the lock clears the port.
    $display("step: access before lock, core clock stopped");
    #300;
    expect_read("read before lock", 7'h00, REGISTER_ERROR);
    expect_read("second read before lock", 7'h00, REGISTER_ERROR);
    spi_write(7'h07, 32'h0BAD_0BAD);
    expect_read("read after write before lock", 7'h07, REGISTER_ERROR);

    // Read during system reset, still before lock
    $display("step: access while the core is in reset before lock");
    start_pll();
    expect_read("read in system reset", 7'h00, REGISTER_ERROR);
    spi_write(UNIT_ADDRESS, 32'h0BAD_0BAD);
    expect_read("second read in system reset", 7'h07, REGISTER_ERROR);

    // Lock and release the system reset
    lock_pll();
    repeat (5) @(posedge clk);
    expect_read("datapath word in datapath reset", UNIT_ADDRESS, REGISTER_ERROR);
    spi_write(UNIT_ADDRESS, 32'h0BAD_0BAD);
    expect_read("status in datapath reset", 7'h02, 32'h0000_0095);
    expect_read("drive word in datapath reset", DRIVE_ADDRESS, 32'h0000_0000);
    if (unit_accesses != 0) begin
      $display("FAIL: a datapath unit saw %0d accesses while in reset", unit_accesses);
      failures++;
    end
    core_rst = 1'b0;
    repeat (5) @(posedge clk);

    // Read and write after reset
    $display("step: first frame after reset and plain accesses");
    expect_read("identity", 7'h00, CHIP_ID);
    spi_write(7'h07, 32'hA5A5_1234);
    expect_read("scratch", 7'h07, 32'hA5A5_1234);
    spi_write(UNIT_ADDRESS, 32'hCAFE_F00D);
    expect_read("unit word", UNIT_ADDRESS, 32'hCAFE_F00D);
    spi_write(DRIVE_ADDRESS, 32'h0000_0003);
    expect_read("drive word", DRIVE_ADDRESS, 32'h0000_0003);
    expect_read("unowned word", 7'h7F, 32'h0000_0000);
    expect_read("frame", 7'h06, 32'h0000_05A5);
    spi_write(7'h05, 32'hFFFF_FF2C);
    expect_read("usb address", 7'h05, 32'h0000_002C);

    // Abort frames at several points
    $display("step: aborted frames");
    spi_bits({1'b0, 7'h07, 56'd0}, 3, miso_bits);
    spi_write(7'h07, 32'h1122_3344);
    expect_read("write after abort in command byte", 7'h07, 32'h1122_3344);
    spi_bits({1'b0, 7'h07, 32'hDEAD_BEEF, 24'd0}, 39, miso_bits);
    expect_read("write cut one bit short is dropped", 7'h07, 32'h1122_3344);
    spi_bits({1'b1, 7'h00, 56'd0}, 20, miso_bits);
    spi_write(7'h07, 32'h5566_7788);
    expect_read("read after aborted read", 7'h07, 32'h5566_7788);
    spi_bits({1'b0, 7'h07, 32'h0, 24'd0}, 13, miso_bits);
    expect_read("read after aborted write", 7'h00, CHIP_ID);
    spi_bits({1'b1, 7'h07, 56'hFF_FFFF_FFFF_FFFF}, 64, miso_bits);
    if (miso_bits[63:48] != '0 || miso_bits[47:16] != 32'h5566_7788 || miso_bits[15:0] != '0) begin
      $display("FAIL: long read frame gave %h", miso_bits);
      failures++;
    end else begin
      $display("pass: long read frame pads with zeros");
    end

    // Control word and soft reset pulses
    $display("step: control word");
    spi_write(7'h01, 32'h0000_030F);
    expect_read("control", 7'h01, 32'h0000_000F);
    if (!(cfg_jbod && cfg_connect && cfg_configured && cfg_fast_timers)) begin
      $display("FAIL: configuration outputs not set");
      failures++;
    end
    if (core_soft_pulses != 1 || utmi_soft_pulses != 1) begin
      $display("FAIL: soft reset pulses core %0d utmi %0d", core_soft_pulses, utmi_soft_pulses);
      failures++;
    end
    core_rst = 1'b1;
    repeat (2) @(posedge clk);
    core_rst = 1'b0;
    expect_read("configured cleared by datapath reset", 7'h01, 32'h0000_000B);

    // Interrupt request and clear
    $display("step: interrupt");
    spi_write(7'h04, 32'h0000_0088);
    @(posedge clk);
    #1;
    irq_source = 8'h08;
    @(posedge clk);
    #1;
    irq_source = 8'h00;
    repeat (3) @(posedge clk);
    if (spi_irq_n !== 1'b0) begin
      $display("FAIL: spi_irq_n not asserted");
      failures++;
    end
    expect_read("irq status", 7'h03, 32'h0000_0008);
    spi_write(7'h03, 32'h0000_0008);
    repeat (3) @(posedge clk);
    if (spi_irq_n !== 1'b1) begin
      $display("FAIL: spi_irq_n not released");
      failures++;
    end
    expect_read("irq status cleared", 7'h03, 32'h0000_0000);

    // System reset in the middle of a read
    $display("step: reset during a read");
    fork
      expect_read("read cut by system reset", 7'h07, REGISTER_ERROR);
      begin
        #385;
        rst = 1'b1;
        #1000;
        rst = 1'b0;
      end
    join
    expect_read("scratch cleared by system reset", 7'h07, 32'h0000_0000);

    // Lose the lock twice, with each value of the request toggle, so that a
    // clear of the toggle alone cannot turn the read into the error value
    $display("step: lock lost during a read");
    spi_write(7'h07, 32'h600D_DA7A);
    lose_lock_in_read(0);
    spi_write(7'h07, 32'h600D_DA7A);
    lose_lock_in_read(1);
    if (drop_toggle[0] == drop_toggle[1]) begin
      $display("FAIL: both losses of lock saw request toggle %b", drop_toggle[0]);
      failures++;
    end

    if (failures == 0) begin
      $display("UNIT PASS spi_register");
    end else begin
      $display("UNIT FAIL spi_register: %0d failures", failures);
    end
    $finish;
  end

endmodule
