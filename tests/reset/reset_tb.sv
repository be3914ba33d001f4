// Four-state reset testbench
`timescale 1ns / 1ps

module reset_tb;
  import phy_link_pkg::*;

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
  wire spi_miso;
  wire spi_irq_n;
  wire [1:0] drv_pwr_en;
  wire [1:0] drv_led_act;
  wire [1:0] drv_led_fault;
  wire [7:0] scan_out;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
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

  // Control outputs at the pads
  // spi_miso is left out, because it holds an undefined bit after power-up
  // until the first rising spi_sck edge of a frame.
  localparam int PADS = 15;
  localparam int PHY_PINS = 9;
  wire [PADS-1:0] pads = {spi_irq_n, drv_pwr_en, drv_led_act, drv_led_fault, scan_out};
  string pad_names[PADS] = '{"spi_irq_n", "drv_pwr_en[1]", "drv_pwr_en[0]", "drv_led_act[1]", "drv_led_act[0]",
                             "drv_led_fault[1]", "drv_led_fault[0]", "scan_out[7]", "scan_out[6]", "scan_out[5]",
                             "scan_out[4]", "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  // Control inputs of the PHYs
  wire [PHY_PINS-1:0] phy_controls = {dut.u_usb_phy.tx_valid, dut.u_usb_phy.op_mode, dut.u_usb_phy.xcvr_select,
                             dut.u_usb_phy.term_select, dut.u_usb_phy.suspend_m, dut.u_sata_phy.lane0_comreset,
                             dut.u_sata_phy.lane1_comreset};
  string phy_names[PHY_PINS] = '{"usb_phy tx_valid", "usb_phy op_mode[1]", "usb_phy op_mode[0]", "usb_phy xcvr_select[1]",
                          "usb_phy xcvr_select[0]", "usb_phy term_select", "usb_phy suspend_m",
                          "sata_phy lane0_comreset", "sata_phy lane1_comreset"};

  // Reference clock, 25 MHz
  initial begin
    ref_clk = 1'b0;
    forever begin
      #20ns;
      ref_clk = ~ref_clk;
    end
  end

  function automatic int unknown(input logic [31:0] value, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    realtime released;
    real settle_us;
    real watch_us;
    int samples;
    int failed;
    int bad_pads[PADS];
    int bad_phy[PHY_PINS];
    $timeformat(-9, 1, " ns", 0);
    settle_us = 2.0;
    watch_us = 2.0;
    void'($value$plusargs("settle_us=%f", settle_us));
    void'($value$plusargs("watch_us=%f", watch_us));

    // Hold reset with the chip in functional mode and the SPI port idle
    rst_n = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    drv_present_n = 2'b11;
    #1ns;
    $display("%0t start: %0d of %0d pad outputs and %0d of %0d PHY controls unknown", $realtime,
             unknown(pads, PADS), PADS, unknown(phy_controls, PHY_PINS), PHY_PINS);

    // Release rst_n once the PLL has locked
    wait (usb_pll_locked);
    $display("%0t PLL locked: %0d pad outputs and %0d PHY controls unknown", $realtime, unknown(pads, PADS),
             unknown(phy_controls, PHY_PINS));
    #0.5us;
    rst_n = 1'b1;
    released = $realtime;
    $display("%0t rst_n released", $realtime);

    // Let the reset synchronizers settle, then watch every output
    #(settle_us * 1us);
    samples = 0;
    while ($realtime < released + (settle_us + watch_us) * 1us) begin
      for (int i = 0; i < PADS; i++) begin
        if ($isunknown(pads[PADS - 1 - i])) begin
          bad_pads[i]++;
        end
      end
      for (int i = 0; i < PHY_PINS; i++) begin
        if ($isunknown(phy_controls[PHY_PINS - 1 - i])) begin
          bad_phy[i]++;
        end
      end
      samples++;
      #10ns;
    end

    // Report each output
    failed = 0;
    for (int i = 0; i < PADS; i++) begin
      $display("RESET pad %s %b %s", pad_names[i], pads[PADS - 1 - i], bad_pads[i] == 0 ? "known" : "UNKNOWN");
      if (bad_pads[i] != 0) begin
        $display("ERROR %s unknown in %0d of %0d samples after reset", pad_names[i], bad_pads[i], samples);
        failed++;
      end
    end
    for (int i = 0; i < PHY_PINS; i++) begin
      $display("RESET phy %s %b %s", phy_names[i], phy_controls[PHY_PINS - 1 - i], bad_phy[i] == 0 ? "known" : "UNKNOWN");
      if (bad_phy[i] != 0) begin
        $display("ERROR %s unknown in %0d of %0d samples after reset", phy_names[i], bad_phy[i], samples);
        failed++;
      end
    end
    $display("RESET pad spi_miso %b not judged, undefined until the first frame", spi_miso);
    $display("RESET unknown_outputs %0d", failed);
    $display("RESET window_us %0.1f to %0.1f after rst_n", settle_us, settle_us + watch_us);
    if (failed == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
      $error("%0d control outputs unknown after reset", failed);
    end
    $finish;
  end

endmodule
