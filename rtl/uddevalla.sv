// Uddevalla-RAID chip top
module uddevalla (
  /* verilator lint_off UNOPTFLAT */
  inout  wire        usb_dp,
  inout  wire        usb_dm,
  inout  wire        usb_vbus,
  inout  wire        usb_rref,
  inout  wire        usb_avdd33,
  inout  wire        usb_avdd,
  inout  wire        usb_avss,
  inout  wire        sata0_txp,
  inout  wire        sata0_txn,
  inout  wire        sata0_rxp,
  inout  wire        sata0_rxn,
  inout  wire        sata1_txp,
  inout  wire        sata1_txn,
  inout  wire        sata1_rxp,
  inout  wire        sata1_rxn,
  inout  wire        sata_rref,
  inout  wire        sata_avdd,
  inout  wire        sata_avss,
  /* verilator lint_on UNOPTFLAT */
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  output wire        spi_irq_n,
  output wire [1:0]  drv_pwr_en,
  input  wire [1:0]  drv_present_n,
  output wire [1:0]  drv_led_act,
  output wire [1:0]  drv_led_fault,
  input  wire        ref_clk,
  input  wire        rst_n,
  input  wire        test_clk,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  wire usb_dp_phy;
  wire usb_dm_phy;
  wire usb_vbus_phy;
  wire usb_rref_phy;
  wire usb_avdd33_phy;
  wire usb_avdd_phy;
  wire usb_avss_phy;
  wire sata0_txp_phy;
  wire sata0_txn_phy;
  wire sata0_rxp_phy;
  wire sata0_rxn_phy;
  wire sata1_txp_phy;
  wire sata1_txn_phy;
  wire sata1_rxp_phy;
  wire sata1_rxn_phy;
  wire sata_rref_phy;
  wire sata_avdd_phy;
  wire sata_avss_phy;

  wire       spi_sck_pad;
  wire       spi_cs_n_pad;
  wire       spi_mosi_pad;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [1:0] drv_present_n_pad;
  wire       ref_clk_pad;
  wire       rst_n_pad;
  wire       test_clk_pad;
  wire       test_mode_pad;
  wire       scan_en_pad;
  wire [7:0] scan_in_pad;
  /* verilator lint_on UNUSEDSIGNAL */

  // Feed input pads through nets of their own, since the pad pin is bidirectional
  assign spi_sck_pad = spi_sck;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign drv_present_n_pad = drv_present_n;
  assign ref_clk_pad = ref_clk;
  assign rst_n_pad = rst_n;
  assign test_clk_pad = test_clk;
  assign test_mode_pad = test_mode;
  assign scan_en_pad = scan_en;
  assign scan_in_pad = scan_in;

  wire       spi_sck_core;
  wire       spi_cs_n_core;
  wire       spi_mosi_core;
  wire       spi_miso_core;
  wire       spi_irq_n_core;
  wire [1:0] drv_pwr_en_core;
  wire [1:0] drv_present_n_core;
  wire [1:0] drv_led_act_core;
  wire [1:0] drv_led_fault_core;
  wire       ref_clk_core;
  wire       rst_n_core;
  wire       test_clk_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [7:0] scan_in_core;
  wire [7:0] scan_out_core;

  wire       utmi_clk;
  wire       utmi_pll_clk;
  wire       utmi_pll_lock;
  wire [7:0] utmi_rx_data;
  wire       utmi_rx_valid;
  wire       utmi_rx_active;
  wire       utmi_rx_error;
  wire [1:0] utmi_line_state;
  wire       utmi_tx_ready;
  wire [7:0] utmi_tx_data;
  wire       utmi_tx_valid;
  wire [1:0] utmi_op_mode;
  wire [1:0] utmi_xcvr_select;
  wire       utmi_term_select;
  wire       utmi_suspend_m;

  wire        lane_clk;
  wire [31:0] lane0_tx_data;
  wire        lane0_tx_is_k;
  wire        lane0_tx_ready;
  wire [31:0] lane0_rx_data;
  wire        lane0_rx_is_k;
  wire        lane0_rx_valid;
  wire        lane0_comreset;
  wire        lane0_link_up;
  wire [31:0] lane1_tx_data;
  wire        lane1_tx_is_k;
  wire        lane1_tx_ready;
  wire [31:0] lane1_rx_data;
  wire        lane1_rx_is_k;
  wire        lane1_rx_valid;
  wire        lane1_comreset;
  wire        lane1_link_up;

  // Pad supply pins are joined to the ring by the floorplan's global connections,
  // and the analog pad model ties pad and padres both ways
  /* verilator lint_off PINMISSING */
  /* verilator lint_off UNOPTFLAT */

  // PHY line and supply pads
  sg13g2_IOPadAnalog u_pad_usb_dp (
    .pad(usb_dp),
    .padres(usb_dp_phy)
  );

  sg13g2_IOPadAnalog u_pad_usb_dm (
    .pad(usb_dm),
    .padres(usb_dm_phy)
  );

  sg13g2_IOPadAnalog u_pad_usb_vbus (
    .pad(usb_vbus),
    .padres(usb_vbus_phy)
  );

  sg13g2_IOPadAnalog u_pad_usb_rref (
    .pad(usb_rref),
    .padres(usb_rref_phy)
  );

  sg13g2_IOPadAnalog u_pad_usb_avdd33 (
    .pad(usb_avdd33),
    .padres(usb_avdd33_phy)
  );

  sg13g2_IOPadAnalog u_pad_usb_avdd (
    .pad(usb_avdd),
    .padres(usb_avdd_phy)
  );

  sg13g2_IOPadAnalog u_pad_usb_avss (
    .pad(usb_avss),
    .padres(usb_avss_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata0_txp (
    .pad(sata0_txp),
    .padres(sata0_txp_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata0_txn (
    .pad(sata0_txn),
    .padres(sata0_txn_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata0_rxp (
    .pad(sata0_rxp),
    .padres(sata0_rxp_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata0_rxn (
    .pad(sata0_rxn),
    .padres(sata0_rxn_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata1_txp (
    .pad(sata1_txp),
    .padres(sata1_txp_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata1_txn (
    .pad(sata1_txn),
    .padres(sata1_txn_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata1_rxp (
    .pad(sata1_rxp),
    .padres(sata1_rxp_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata1_rxn (
    .pad(sata1_rxn),
    .padres(sata1_rxn_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata_rref (
    .pad(sata_rref),
    .padres(sata_rref_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata_avdd (
    .pad(sata_avdd),
    .padres(sata_avdd_phy)
  );

  sg13g2_IOPadAnalog u_pad_sata_avss (
    .pad(sata_avss),
    .padres(sata_avss_phy)
  );

  // Input pads
  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck_pad),
    .p2c(spi_sck_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n_pad),
    .p2c(spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi_pad),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_drv_present_n_0 (
    .pad(drv_present_n_pad[0]),
    .p2c(drv_present_n_core[0])
  );

  sg13g2_IOPadIn u_pad_drv_present_n_1 (
    .pad(drv_present_n_pad[1]),
    .p2c(drv_present_n_core[1])
  );

  sg13g2_IOPadIn u_pad_ref_clk (
    .pad(ref_clk_pad),
    .p2c(ref_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n_pad),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_test_clk (
    .pad(test_clk_pad),
    .p2c(test_clk_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode_pad),
    .p2c(test_mode_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en_pad),
    .p2c(scan_en_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in_pad[0]),
    .p2c(scan_in_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in_pad[1]),
    .p2c(scan_in_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in_pad[2]),
    .p2c(scan_in_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in_pad[3]),
    .p2c(scan_in_core[3])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad(scan_in_pad[4]),
    .p2c(scan_in_core[4])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_5 (
    .pad(scan_in_pad[5]),
    .p2c(scan_in_core[5])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_6 (
    .pad(scan_in_pad[6]),
    .p2c(scan_in_core[6])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_7 (
    .pad(scan_in_pad[7]),
    .p2c(scan_in_core[7])
  );

  // Output pads
  sg13g2_IOPadOut4mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  sg13g2_IOPadOut4mA u_pad_spi_irq_n (
    .pad(spi_irq_n),
    .c2p(spi_irq_n_core)
  );

  sg13g2_IOPadOut4mA u_pad_drv_pwr_en_0 (
    .pad(drv_pwr_en[0]),
    .c2p(drv_pwr_en_core[0])
  );

  sg13g2_IOPadOut4mA u_pad_drv_pwr_en_1 (
    .pad(drv_pwr_en[1]),
    .c2p(drv_pwr_en_core[1])
  );

  sg13g2_IOPadOut4mA u_pad_drv_led_act_0 (
    .pad(drv_led_act[0]),
    .c2p(drv_led_act_core[0])
  );

  sg13g2_IOPadOut4mA u_pad_drv_led_act_1 (
    .pad(drv_led_act[1]),
    .c2p(drv_led_act_core[1])
  );

  sg13g2_IOPadOut4mA u_pad_drv_led_fault_0 (
    .pad(drv_led_fault[0]),
    .c2p(drv_led_fault_core[0])
  );

  sg13g2_IOPadOut4mA u_pad_drv_led_fault_1 (
    .pad(drv_led_fault[1]),
    .c2p(drv_led_fault_core[1])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_core[0])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_core[1])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_core[2])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(scan_out_core[3])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_4 (
    .pad(scan_out[4]),
    .c2p(scan_out_core[4])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_5 (
    .pad(scan_out[5]),
    .c2p(scan_out_core[5])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_6 (
    .pad(scan_out[6]),
    .c2p(scan_out_core[6])
  );

  sg13g2_IOPadOut4mA u_pad_scan_out_7 (
    .pad(scan_out[7]),
    .c2p(scan_out_core[7])
  );

  // Core and I/O supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  /* verilator lint_on UNOPTFLAT */
  /* verilator lint_on PINMISSING */

  // USB PHY
  usb_phy u_usb_phy (
    .usb_dp(usb_dp_phy),
    .usb_dm(usb_dm_phy),
    .usb_vbus(usb_vbus_phy),
    .usb_rref(usb_rref_phy),
    .usb_avdd33(usb_avdd33_phy),
    .usb_avdd(usb_avdd_phy),
    .usb_avss(usb_avss_phy),
    .ref_clk(ref_clk_core),
    .clk_utmi(utmi_clk),
    .clk_pll(utmi_pll_clk),
    .pll_lock(utmi_pll_lock),
    .data_out(utmi_rx_data),
    .rx_valid(utmi_rx_valid),
    .rx_active(utmi_rx_active),
    .rx_error(utmi_rx_error),
    .line_state(utmi_line_state),
    .tx_ready(utmi_tx_ready),
    .data_in(utmi_tx_data),
    .tx_valid(utmi_tx_valid),
    .op_mode(utmi_op_mode),
    .xcvr_select(utmi_xcvr_select),
    .term_select(utmi_term_select),
    .suspend_m(utmi_suspend_m)
  );

  // SATA PHY
  sata_phy u_sata_phy (
    .sata0_txp(sata0_txp_phy),
    .sata0_txn(sata0_txn_phy),
    .sata0_rxp(sata0_rxp_phy),
    .sata0_rxn(sata0_rxn_phy),
    .sata1_txp(sata1_txp_phy),
    .sata1_txn(sata1_txn_phy),
    .sata1_rxp(sata1_rxp_phy),
    .sata1_rxn(sata1_rxn_phy),
    .sata_rref(sata_rref_phy),
    .sata_avdd(sata_avdd_phy),
    .sata_avss(sata_avss_phy),
    .ref_clk(ref_clk_core),
    .clk(lane_clk),
    .lane0_tx_data(lane0_tx_data),
    .lane0_tx_is_k(lane0_tx_is_k),
    .lane0_tx_ready(lane0_tx_ready),
    .lane0_rx_data(lane0_rx_data),
    .lane0_rx_is_k(lane0_rx_is_k),
    .lane0_rx_valid(lane0_rx_valid),
    .lane0_comreset(lane0_comreset),
    .lane0_link_up(lane0_link_up),
    .lane1_tx_data(lane1_tx_data),
    .lane1_tx_is_k(lane1_tx_is_k),
    .lane1_tx_ready(lane1_tx_ready),
    .lane1_rx_data(lane1_rx_data),
    .lane1_rx_is_k(lane1_rx_is_k),
    .lane1_rx_valid(lane1_rx_valid),
    .lane1_comreset(lane1_comreset),
    .lane1_link_up(lane1_link_up)
  );

  // Core logic
  uddevalla_core u_core (
    .rst_n(rst_n_core),
    .test_mode(test_mode_core),
    .scan_en(scan_en_core),
    .scan_in(scan_in_core),
    .scan_out(scan_out_core),
    .test_clk(test_clk_core),
    .utmi_clk(utmi_clk),
    .utmi_pll_clk(utmi_pll_clk),
    .utmi_pll_lock(utmi_pll_lock),
    .utmi_rx_data(utmi_rx_data),
    .utmi_rx_valid(utmi_rx_valid),
    .utmi_rx_active(utmi_rx_active),
    .utmi_rx_error(utmi_rx_error),
    .utmi_line_state(utmi_line_state),
    .utmi_tx_ready(utmi_tx_ready),
    .utmi_tx_data(utmi_tx_data),
    .utmi_tx_valid(utmi_tx_valid),
    .utmi_op_mode(utmi_op_mode),
    .utmi_xcvr_select(utmi_xcvr_select),
    .utmi_term_select(utmi_term_select),
    .utmi_suspend_m(utmi_suspend_m),
    .lane_clk(lane_clk),
    .lane0_tx_data(lane0_tx_data),
    .lane0_tx_is_k(lane0_tx_is_k),
    .lane0_tx_ready(lane0_tx_ready),
    .lane0_rx_data(lane0_rx_data),
    .lane0_rx_is_k(lane0_rx_is_k),
    .lane0_rx_valid(lane0_rx_valid),
    .lane0_comreset(lane0_comreset),
    .lane0_link_up(lane0_link_up),
    .lane1_tx_data(lane1_tx_data),
    .lane1_tx_is_k(lane1_tx_is_k),
    .lane1_tx_ready(lane1_tx_ready),
    .lane1_rx_data(lane1_rx_data),
    .lane1_rx_is_k(lane1_rx_is_k),
    .lane1_rx_valid(lane1_rx_valid),
    .lane1_comreset(lane1_comreset),
    .lane1_link_up(lane1_link_up),
    .spi_sck(spi_sck_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .spi_irq_n(spi_irq_n_core),
    .drv_pwr_en(drv_pwr_en_core),
    .drv_present_n(drv_present_n_core),
    .drv_led_act(drv_led_act_core),
    .drv_led_fault(drv_led_fault_core)
  );

endmodule
