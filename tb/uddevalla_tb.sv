// Chip testbench
`include "sata_flow_drive.svh"

module uddevalla_tb;
  import bench_pkg::*;
  import phy_link_pkg::*;
  import uddevalla_ref_pkg::*;
  import sata_drive_pkg::*;
  import usb_host_pkg::*;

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
  logic [1:0] drv_present_n;
  wire [1:0] drv_led_act;
  wire [1:0] drv_led_fault;
  logic ref_clk;
  logic rst_n;
  logic test_clk;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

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

  uddevalla_ref reference;
  sata_drive drive[2];
  usb_host host;
  string test_name;
  real period_ns;
  int unsigned watchdog_us;
  int unsigned seed;
  int unsigned checks;
  bit jbod;
  realtime started;

  // Reference clock, from the first clock's period
  initial begin
    ref_clk = 1'b0;
    period_ns = 40.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      ref_clk = ~ref_clk;
    end
  end

  `include "uddevalla_tb_tasks.svh"
  `include "uddevalla_tb_wake.svh"
  `include "uddevalla_tb_ata.svh"
  `include "uddevalla_tb_runs.svh"
  `include "uddevalla_tb_usb.svh"
  `include "uddevalla_tb_relay.svh"
  `include "uddevalla_tb_mirror.svh"
  `include "uddevalla_tb_registers.svh"
  `include "uddevalla_tb_flow.svh"

  // Watchdog, about twice each run's length
  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    case (name)
      "spi": watchdog_us = 500;
      "bist", "reset_spi": watchdog_us = 2000;
      "jbod", "jbod_read": watchdog_us = 3000;
      "reset_utmi", "hazard": watchdog_us = 5000;
      "reset_core": watchdog_us = 8000;
      "drive_fail": watchdog_us = 15000;
      "idle", "queues": watchdog_us = 10000;
      default: watchdog_us = 7000;
    endcase
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1us);
    $display("ERROR watchdog: run %s still going after %0d us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n = 1'b0;
    test_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    drv_present_n = 2'b11;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    reference = new;
    drive[0] = new(0, 0);
    drive[1] = new(1, 0);
    host = new(reference);
    void'($value$plusargs("trace=%d", drive[0].trace));
    if ($test$plusargs("no_cont")) begin
      drive[0].use_cont = 1'b0;
      drive[1].use_cont = 1'b0;
    end
    drive[0].attach();
    drive[1].attach();
    fork
      host.scheduler();
      u_mcu.service();
    join_none
    $display("%0t run %s, seed %0d", $realtime, test_name, seed);
    started = $realtime;
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "jbod_read": run_jbod_read();
      "reset_core": run_reset_core();
      "reset_utmi": run_reset_utmi();
      "reset_spi": run_reset_spi();
      "bist": run_bist();
      "hazard": run_hazard();
      "queues": run_queues();
      "drive_fail": run_drive_fail();
      "jbod": run_jbod();
      "spi": run_spi();
      default: $display("ERROR unknown run %s", test_name);
    endcase
    finish_run();
  end

endmodule
