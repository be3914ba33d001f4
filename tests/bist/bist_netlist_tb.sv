// Memory BIST testbench on the chip netlist
`timescale 1ns / 1ps

// Macro instances of the netlist, flattened to escaped names
`define BANK0 dut.\u_core.u_buffer_crossbar.u_bank0.u_macro
`define BANK1 dut.\u_core.u_buffer_crossbar.u_bank1.u_macro
`define BANK2 dut.\u_core.u_buffer_crossbar.u_bank2.u_macro
`define BANK3 dut.\u_core.u_buffer_crossbar.u_bank3.u_macro
`define BANK4 dut.\u_core.u_buffer_crossbar.u_bank4.u_macro
`define BANK5 dut.\u_core.u_buffer_crossbar.u_bank5.u_macro
`define BANK6 dut.\u_core.u_buffer_crossbar.u_bank6.u_macro
`define BANK7 dut.\u_core.u_buffer_crossbar.u_bank7.u_macro
`define TAG_CONTEXT dut.\u_core.u_uas_command.u_tag_context.u_macro
`define OUT_BUFFER dut.\u_core.u_usb_packet_bridge.u_usb_out_buffer.u_macro
`define IN_BUFFER dut.\u_core.u_usb_packet_bridge.u_usb_in_buffer.u_macro

// BIST pins of one macro port
`define PORT_PINS(index, instance, port) \
  assign pin_enable[index] = instance .port``_BIST_EN; \
  assign pin_access[index] = instance .port``_BIST_MEN; \
  assign pin_write[index] = instance .port``_BIST_WEN; \
  assign pin_read[index] = instance .port``_BIST_REN;

// Keep one storage bit of a kit model at the stuck value
`define HOLD_1P(instance) \
  begin \
    if (counting && instance .i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] !== stuck_value) begin \
      overrides++; \
    end \
    instance .i_SRAM_1P_behavioral_bm_bist.memory[stuck_word][stuck_bit] = stuck_value; \
  end
`define HOLD_2P(instance) \
  begin \
    if (counting && instance .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_word][stuck_bit] !== stuck_value) begin \
      overrides++; \
    end \
    instance .i_SRAM_2P_behavioral_bm_bist.mem_arr[stuck_word][stuck_bit] = stuck_value; \
  end

module bist_netlist_tb;
  import bench_pkg::*;
  import phy_link_pkg::*;

  localparam int MEMORIES = 11;
  localparam int PORTS = 13;

  // Pads
  wire usb_dp;
  wire usb_dm;
  wire usb_vbus;
  wire usb_rref;
  wire usb_avdd33;
  wire usb_avdd;
  wire usb_avss;
  wire sata0_txp;
  wire sata0_txn;
  wire sata0_rxp;
  wire sata0_rxn;
  wire sata1_txp;
  wire sata1_txn;
  wire sata1_rxp;
  wire sata1_rxn;
  wire sata_rref;
  wire sata_avdd;
  wire sata_avss;
  wire spi_sck;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire spi_irq_n;
  wire [1:0] drv_pwr_en;
  wire [1:0] drv_led_act;
  wire [1:0] drv_led_fault;
  wire [7:0] scan_out;
  logic [1:0] drv_present_n;
  logic ref_clk;
  logic rst_n;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;

  uddevalla dut (
    .usb_dp(usb_dp),
    .usb_dm(usb_dm),
    .usb_vbus(usb_vbus),
    .usb_rref(usb_rref),
    .usb_avdd33(usb_avdd33),
    .usb_avdd(usb_avdd),
    .usb_avss(usb_avss),
    .sata0_txp(sata0_txp),
    .sata0_txn(sata0_txn),
    .sata0_rxp(sata0_rxp),
    .sata0_rxn(sata0_rxn),
    .sata1_txp(sata1_txp),
    .sata1_txn(sata1_txn),
    .sata1_rxp(sata1_rxp),
    .sata1_rxn(sata1_rxn),
    .sata_rref(sata_rref),
    .sata_avdd(sata_avdd),
    .sata_avss(sata_avss),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_irq_n(spi_irq_n),
    .drv_pwr_en(drv_pwr_en),
    .drv_present_n(drv_present_n),
    .drv_led_act(drv_led_act),
    .drv_led_fault(drv_led_fault),
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  mcu_model u_mcu (
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .spi_irq_n(spi_irq_n)
  );

  // Memories in the order of the status bits
  string names[MEMORIES] = '{"bank0", "bank1", "bank2", "bank3", "bank4", "bank5", "bank6", "bank7",
                             "tag_context", "usb_out_buffer", "usb_in_buffer"};
  string macros[MEMORIES] = '{"RM_IHPSG13_1P_512x64", "RM_IHPSG13_1P_512x64", "RM_IHPSG13_1P_512x64",
                              "RM_IHPSG13_1P_512x64", "RM_IHPSG13_1P_512x64", "RM_IHPSG13_1P_512x64",
                              "RM_IHPSG13_1P_512x64", "RM_IHPSG13_1P_512x64", "RM_IHPSG13_1P_64x64",
                              "RM_IHPSG13_2P_256x32", "RM_IHPSG13_2P_256x32"};
  int words[MEMORIES] = '{512, 512, 512, 512, 512, 512, 512, 512, 64, 256, 256};
  int widths[MEMORIES] = '{64, 64, 64, 64, 64, 64, 64, 64, 64, 32, 32};

  // Macro ports: one for each 1P macro, A then B for each 2P macro
  int port_memory[PORTS] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 9, 10, 10};
  string port_names[PORTS] = '{"A", "A", "A", "A", "A", "A", "A", "A", "A", "A", "B", "A", "B"};
  wire [PORTS-1:0] pin_enable;
  wire [PORTS-1:0] pin_access;
  wire [PORTS-1:0] pin_write;
  wire [PORTS-1:0] pin_read;

  `PORT_PINS(0, `BANK0, A)
  `PORT_PINS(1, `BANK1, A)
  `PORT_PINS(2, `BANK2, A)
  `PORT_PINS(3, `BANK3, A)
  `PORT_PINS(4, `BANK4, A)
  `PORT_PINS(5, `BANK5, A)
  `PORT_PINS(6, `BANK6, A)
  `PORT_PINS(7, `BANK7, A)
  `PORT_PINS(8, `TAG_CONTEXT, A)
  `PORT_PINS(9, `OUT_BUFFER, A)
  `PORT_PINS(10, `OUT_BUFFER, B)
  `PORT_PINS(11, `IN_BUFFER, A)
  `PORT_PINS(12, `IN_BUFFER, B)

  // Core clock at the USB PHY's PLL pin, ahead of every gate
  wire clk_core = dut.u_usb_phy.clk_pll;

  // Stuck bit, from the plusargs
  string stuck_name;
  int stuck_memory = -1;
  int stuck_word;
  int stuck_bit;
  logic stuck_value;
  int unsigned overrides;

  // Counts of the run, at the falling clk_core edge, where every pin is settled
  bit counting;
  longint unsigned run_cycles;
  longint signed first_cycle[MEMORIES];
  longint signed last_cycle[MEMORIES];
  int unsigned reads[PORTS];
  int unsigned writes[PORTS];
  int unsigned unknown_pins;

  // Reference clock, 25 MHz
  initial begin
    ref_clk = 1'b0;
    forever begin
      #20ns;
      ref_clk = ~ref_clk;
    end
  end

  // Count cycles and accesses at each macro's BIST pins
  always @(negedge clk_core) begin
    if (counting) begin
      run_cycles++;
      for (int p = 0; p < PORTS; p++) begin
        if ($isunknown({pin_enable[p], pin_access[p], pin_write[p], pin_read[p]})) begin
          unknown_pins++;
        end else if (pin_enable[p]) begin
          if (first_cycle[port_memory[p]] < 0) begin
            first_cycle[port_memory[p]] = run_cycles;
            $display("%0t bist: %s under test from cycle %0d", $realtime, names[port_memory[p]], run_cycles);
          end
          last_cycle[port_memory[p]] = run_cycles;
          if (pin_access[p] && pin_write[p]) begin
            writes[p]++;
          end else if (pin_access[p] && pin_read[p]) begin
            reads[p]++;
          end
        end
      end
    end
  end

  // Hold the stuck bit after every clk_core edge that can write it
  // A plain force cannot take an array element picked at run time, so the bit
  // is written back at each falling edge, ahead of the rising edge that reads it.
  always @(negedge clk_core) begin
    if (stuck_memory >= 0) begin
      case (stuck_memory)
        0: `HOLD_1P(`BANK0)
        1: `HOLD_1P(`BANK1)
        2: `HOLD_1P(`BANK2)
        3: `HOLD_1P(`BANK3)
        4: `HOLD_1P(`BANK4)
        5: `HOLD_1P(`BANK5)
        6: `HOLD_1P(`BANK6)
        7: `HOLD_1P(`BANK7)
        8: `HOLD_1P(`TAG_CONTEXT)
        9: `HOLD_2P(`OUT_BUFFER)
        10: `HOLD_2P(`IN_BUFFER)
        default: begin
        end
      endcase
    end
  end

  initial begin
    logic [31:0] status;
    logic [31:0] first_fail;
    logic [MEMORIES-1:0] expected;
    int timeout_us;
    int failed;
    realtime limit;
    bit expect_fail;
    string verdict;
    $timeformat(-9, 1, " ns", 0);

    // Read the stuck bit
    timeout_us = 1000;
    void'($value$plusargs("timeout_us=%d", timeout_us));
    stuck_word = 0;
    stuck_bit = 0;
    stuck_value = 1'b0;
    if ($value$plusargs("stuck=%s", stuck_name)) begin
      for (int m = 0; m < MEMORIES; m++) begin
        if (names[m] == stuck_name) begin
          stuck_memory = m;
        end
      end
      void'($value$plusargs("stuck_word=%d", stuck_word));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%b", stuck_value));
      if (stuck_memory < 0 || stuck_word >= words[stuck_memory] || stuck_bit >= widths[stuck_memory]
          || $isunknown(stuck_value)) begin
        $display("ERROR bist: no such stuck bit: %s word %0d bit %0d value %b", stuck_name, stuck_word, stuck_bit,
                 stuck_value);
        $display("BIST FAIL");
        $error("bad stuck bit");
        $finish;
      end
      $display("bist: %s (%s) word %0d bit %0d stuck at %b", names[stuck_memory], macros[stuck_memory], stuck_word,
               stuck_bit, stuck_value);
    end else begin
      $display("bist: no stuck bit");
    end
    expected = '0;
    if (stuck_memory >= 0) begin
      expected[stuck_memory] = 1'b1;
    end
    for (int m = 0; m < MEMORIES; m++) begin
      first_cycle[m] = -1;
      last_cycle[m] = -1;
    end

    // Reset in functional mode, with no drive present
    rst_n = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drv_present_n = 2'b11;
    wait (usb_pll_locked);
    $display("%0t bist: PLL locked", $realtime);
    #0.5us;
    rst_n = 1'b1;
    $display("%0t bist: rst_n released", $realtime);
    u_mcu.poll_register(REG_ID, CHIP_ID, 32'hFFFF_FFFF, 20, "chip ID after reset");

    // Enable the done interrupt, then start with bist_mode in the same write
    u_mcu.write_register(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    u_mcu.write_register(REG_IRQ_ENABLE, 32'(1) << IRQ_BIST_DONE);
    if (spi_irq_n !== 1'b1) begin
      u_mcu.fault($sformatf("spi_irq_n is %b before the run", spi_irq_n));
    end

    // Count from the end of the start frame
    fork
      u_mcu.write_register(REG_BIST_CONTROL, (32'(1) << BIST_MODE) | (32'(1) << BIST_START));
      begin
        @(posedge spi_cs_n);
        counting = 1'b1;
      end
    join
    $display("%0t bist: started, waiting up to %0d us for the interrupt", $realtime, timeout_us);

    // Count until spi_irq_n falls
    limit = $realtime + timeout_us * 1us;
    while (spi_irq_n !== 1'b0 && $realtime < limit) begin
      @(negedge clk_core);
    end
    counting = 1'b0;
    if (spi_irq_n !== 1'b0) begin
      u_mcu.fault($sformatf("no done interrupt within %0d us (%0d core cycles)", timeout_us, run_cycles));
    end else begin
      $display("%0t bist: interrupt after %0d core cycles", $realtime, run_cycles);
    end

    // Read the result
    u_mcu.read_register(REG_BIST_STATUS, status);
    u_mcu.read_register(REG_BIST_FIRST_FAIL, first_fail);
    $display("%0t bist: BIST_STATUS %08h BIST_FIRST_FAIL %08h", $realtime, status, first_fail);
    if (status[BIST_DONE] !== 1'b1 || status[BIST_RUNNING] !== 1'b0 || status[11:8] !== 4'd10) begin
      u_mcu.fault($sformatf("BIST_STATUS %08h is not done on the USB IN buffer", status));
    end
    expect_fail = expected != '0;
    if (status[BIST_FAIL] !== expect_fail) begin
      u_mcu.fault($sformatf("BIST_STATUS fail bit %b, expected %b", status[BIST_FAIL], expect_fail));
    end
    if (first_fail[31] !== expect_fail) begin
      u_mcu.fault($sformatf("BIST_FIRST_FAIL valid %b, expected %b", first_fail[31], expect_fail));
    end

    // A bit stuck at 1 fails the first r0 (element 1), one stuck at 0 the first r1 (element 2), both on port A
    if (expect_fail && (first_fail[19:16] != 4'(stuck_memory) || first_fail[8:0] != 9'(stuck_word)
                        || first_fail[20] !== 1'b0 || first_fail[26:24] != (stuck_value ? 3'd1 : 3'd2))) begin
      u_mcu.fault($sformatf("first failure at memory %0d word %0d port %s element %0d, expected memory %0d word %0d port A element %0d",
                            first_fail[19:16], first_fail[8:0], first_fail[20] ? "B" : "A", first_fail[26:24],
                            stuck_memory, stuck_word, stuck_value ? 1 : 2));
    end
    if (unknown_pins != 0) begin
      u_mcu.fault($sformatf("%0d samples of unknown BIST pins", unknown_pins));
    end

    // One line per memory
    failed = 0;
    for (int m = 0; m < MEMORIES; m++) begin
      string accesses;
      bit complete;
      accesses = "";
      complete = first_cycle[m] >= 0;
      for (int p = 0; p < PORTS; p++) begin
        if (port_memory[p] == m) begin
          accesses = {accesses, $sformatf(" port %s %0d reads %0d writes", port_names[p], reads[p], writes[p])};
          if (reads[p] != 5 * words[m] || writes[p] != 5 * words[m]) begin
            complete = 1'b0;
          end
        end
      end
      if (status[16 + m] === expected[m] && complete) begin
        verdict = expected[m] ? "fails as injected" : "pass";
      end else begin
        verdict = !complete ? "INCOMPLETE" : (expected[m] ? "MISSED" : "FAIL");
        failed++;
      end
      $display("BIST memory %0d %s %s flag %b cycles %0d%s %s", m, names[m], macros[m], status[16 + m],
               first_cycle[m] < 0 ? 0 : last_cycle[m] - first_cycle[m] + 1, accesses, verdict);
    end
    if (stuck_memory >= 0) begin
      $display("BIST stuck %s word %0d bit %0d at %b, %0d writes overridden", names[stuck_memory], stuck_word,
               stuck_bit, stuck_value, overrides);
      if (overrides == 0) begin
        u_mcu.fault("the stuck bit never overrode a write");
      end
    end
    $display("BIST run_cycles %0d", run_cycles);
    $display("BIST expected %011b reported %011b", expected, status[26:16]);

    // Verdict
    if (failed == 0 && u_mcu.errors == 0 && fault_count == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL %0d memories, %0d register port errors, %0d PHY model errors", failed, u_mcu.errors,
               fault_count);
      $error("memory BIST run failed");
    end
    $finish;
  end

endmodule
