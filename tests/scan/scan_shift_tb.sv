// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam realtime PERIOD = 50ns;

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
  wire [CHAINS-1:0] scan_out;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic [1:0] drv_present_n;
  logic ref_clk;
  logic rst_n;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;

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

  int unsigned limit;
  int unsigned scan_flops;
  int unsigned edges;
  int unsigned length[CHAINS];
  bit found[CHAINS];
  bit history[CHAINS][$];
  int unsigned errors[CHAINS];
  logic [15:0] lfsr[CHAINS];

  // Run one test_clk cycle
  // The tester changes scan_in 10 ns after the rising edge and strobes
  // scan_out 10 ns before the next, as in the shift constraints. The strobe
  // sees the chains after the edges counted so far.
  task automatic cycle(input logic [CHAINS-1:0] value);
    #(PERIOD * 0.2);
    scan_in = value;
    for (int c = 0; c < CHAINS; c++) begin
      history[c].push_back(value[c]);
    end
    #(PERIOD * 0.3);
    test_clk = 1'b0;
    #(PERIOD * 0.3);
    observe();
    #(PERIOD * 0.2);
    test_clk = 1'b1;
    edges++;
  endtask

  // Find the marker, then compare each output with what entered one length earlier
  // The chains start unknown, so the first one at scan_out is the marker.
  task automatic observe();
    for (int c = 0; c < CHAINS; c++) begin
      if (!found[c] && scan_out[c] === 1'b1) begin
        found[c] = 1'b1;
        length[c] = edges;
        $display("%0t chain %0d: marker out after %0d edges", $realtime, c, edges);
      end
      if (found[c] && scan_out[c] !== history[c][edges - length[c]]) begin
        errors[c]++;
        if (errors[c] <= 3) begin
          $display("ERROR chain %0d: %b after edge %0d, but %b entered at edge %0d", c, scan_out[c], edges,
                   history[c][edges - length[c]], edges - length[c] + 1);
        end
      end
    end
  endtask

  initial begin
    int total;
    int failed;
    logic [CHAINS-1:0] value;
    $timeformat(-9, 1, " ns", 0);
    limit = 4096;
    scan_flops = 0;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("scan_flops=%d", scan_flops));

    // Hold the chip in shift mode with the reference clock stopped
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b0;
    ref_clk = 1'b0;
    test_clk = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    drv_present_n = 2'b11;
    scan_in = '0;
    edges = 0;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 16'hACE1 ^ (16'h1111 * c);
    end
    #(PERIOD * 2);
    $display("%0t shifting %0d chains, at most %0d flops each", $realtime, CHAINS, limit);

    // Shift a single one into every chain, then zeros until it leaves
    value = '1;
    while (!found.and() && edges < limit) begin
      cycle(value);
      value = '0;
    end

    // Shift a pseudo-random pattern twice the longest chain
    $display("%0t shifting %0d edges of pattern", $realtime, 2 * longest());
    for (int n = 2 * longest(); n > 0; n--) begin
      for (int c = 0; c < CHAINS; c++) begin
        value[c] = lfsr[c][0];
        lfsr[c] = {lfsr[c][0] ^ lfsr[c][2] ^ lfsr[c][3] ^ lfsr[c][5], lfsr[c][15:1]};
      end
      cycle(value);
      if (n % 1000 == 0) begin
        $display("%0t %0d edges to go", $realtime, n);
      end
    end
    cycle('0);

    // Report each chain
    total = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!found[c]) begin
        $display("ERROR chain %0d: scan_out[%0d] gave no marker within %0d edges", c, c, limit);
        failed++;
      end else if (errors[c] != 0) begin
        $display("ERROR chain %0d: %0d of %0d bits came back wrong", c, errors[c], edges - length[c]);
        failed++;
      end
      total += length[c];
      $display("SCAN chain %0d length %0d %s", c, found[c] ? length[c] : 0,
               (found[c] && errors[c] == 0) ? "pass" : "fail");
    end
    $display("SCAN flops_on_chains %0d", total);
    if (scan_flops != 0) begin
      $display("SCAN flops_in_netlist %0d", scan_flops);
      if (total != scan_flops) begin
        $display("ERROR %0d flops on the chains, %0d scan flops in the netlist", total, scan_flops);
        failed++;
      end
    end
    $display("SCAN shift_edges %0d", edges);
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("scan shift failed on %0d checks", failed);
    end
    $finish;
  end

  function automatic int unsigned longest();
    int unsigned most;
    most = 1;
    for (int c = 0; c < CHAINS; c++) begin
      if (found[c] && length[c] > most) begin
        most = length[c];
      end
    end
    return most;
  endfunction

endmodule
