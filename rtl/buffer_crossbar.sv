// Sector buffer crossbar
module buffer_crossbar (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            req_valid,
  input  logic [3:0]            req_write,
  input  logic [3:0][11:0]      req_address,
  input  logic [3:0][63:0]      req_write_data,
  output logic [3:0]            req_ready,
  output logic [3:0]            rsp_valid,
  output logic [3:0][63:0]      rsp_read_data,
  input  logic                  bist_mode,
  input  logic [7:0]            bist_select,
  input  logic [7:0]            bist_write,
  input  logic [7:0]            bist_read,
  input  logic [7:0][8:0]       bist_address,
  input  logic [7:0]            bist_write_value,
  input  logic [7:0]            bist_expect_value,
  input  logic                  bist_compare,
  input  logic                  bist_clear,
  output logic [7:0]            bist_error
);

  logic [7:0][3:0]  grant;
  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][8:0]  bank_row;
  logic [7:0][63:0] bank_write_data;
  logic [7:0][63:0] bank_read_data;
  logic [7:0]       read_valid;
  logic [7:0][1:0]  read_requester;
  logic [3:0]       response_next;
  logic [3:0][2:0]  response_bank_next;
  logic [3:0]       response_pending;
  logic [3:0][2:0]  response_bank;

  // Arbitrate in the four bank channels
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    bank_channel #(
      .FIRST_BANK (3'(2 * channel))
    ) u_channel (
      .clk             (clk),
      .rst             (rst),
      .req_valid       (req_valid),
      .req_write       (req_write),
      .req_address     (req_address),
      .req_write_data  (req_write_data),
      .grant           (grant[2 * channel +: 2]),
      .bank_enable     (bank_enable[2 * channel +: 2]),
      .bank_write      (bank_write[2 * channel +: 2]),
      .bank_row        (bank_row[2 * channel +: 2]),
      .bank_write_data (bank_write_data[2 * channel +: 2]),
      .read_valid      (read_valid[2 * channel +: 2]),
      .read_requester  (read_requester[2 * channel +: 2])
    );
  end

  // Accept each request that won its bank
  always_comb begin
    req_ready = '0;
    for (int bank = 0; bank < 8; bank++) begin
      req_ready = req_ready | grant[bank];
    end
  end

  // Banks
  sram_1p_512x64 u_bank0 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (bank_enable[0]),
    .write           (bank_write[0]),
    .address         (bank_row[0]),
    .write_data      (bank_write_data[0]),
    .read_data       (bank_read_data[0]),
    .clk_bist        (clk),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select[0]),
    .bist_write      (bist_write[0]),
    .bist_read       (bist_read[0]),
    .bist_address    (bist_address[0]),
    .bist_write_value (bist_write_value[0]),
    .bist_expect_value (bist_expect_value[0]),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[0])
  );

  sram_1p_512x64 u_bank1 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (bank_enable[1]),
    .write           (bank_write[1]),
    .address         (bank_row[1]),
    .write_data      (bank_write_data[1]),
    .read_data       (bank_read_data[1]),
    .clk_bist        (clk),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select[1]),
    .bist_write      (bist_write[1]),
    .bist_read       (bist_read[1]),
    .bist_address    (bist_address[1]),
    .bist_write_value (bist_write_value[1]),
    .bist_expect_value (bist_expect_value[1]),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[1])
  );

  sram_1p_512x64 u_bank2 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (bank_enable[2]),
    .write           (bank_write[2]),
    .address         (bank_row[2]),
    .write_data      (bank_write_data[2]),
    .read_data       (bank_read_data[2]),
    .clk_bist        (clk),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select[2]),
    .bist_write      (bist_write[2]),
    .bist_read       (bist_read[2]),
    .bist_address    (bist_address[2]),
    .bist_write_value (bist_write_value[2]),
    .bist_expect_value (bist_expect_value[2]),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[2])
  );

  sram_1p_512x64 u_bank3 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (bank_enable[3]),
    .write           (bank_write[3]),
    .address         (bank_row[3]),
    .write_data      (bank_write_data[3]),
    .read_data       (bank_read_data[3]),
    .clk_bist        (clk),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select[3]),
    .bist_write      (bist_write[3]),
    .bist_read       (bist_read[3]),
    .bist_address    (bist_address[3]),
    .bist_write_value (bist_write_value[3]),
    .bist_expect_value (bist_expect_value[3]),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[3])
  );

  sram_1p_512x64 u_bank4 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (bank_enable[4]),
    .write           (bank_write[4]),
    .address         (bank_row[4]),
    .write_data      (bank_write_data[4]),
    .read_data       (bank_read_data[4]),
    .clk_bist        (clk),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select[4]),
    .bist_write      (bist_write[4]),
    .bist_read       (bist_read[4]),
    .bist_address    (bist_address[4]),
    .bist_write_value (bist_write_value[4]),
    .bist_expect_value (bist_expect_value[4]),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[4])
  );

  sram_1p_512x64 u_bank5 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (bank_enable[5]),
    .write           (bank_write[5]),
    .address         (bank_row[5]),
    .write_data      (bank_write_data[5]),
    .read_data       (bank_read_data[5]),
    .clk_bist        (clk),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select[5]),
    .bist_write      (bist_write[5]),
    .bist_read       (bist_read[5]),
    .bist_address    (bist_address[5]),
    .bist_write_value (bist_write_value[5]),
    .bist_expect_value (bist_expect_value[5]),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[5])
  );

  sram_1p_512x64 u_bank6 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (bank_enable[6]),
    .write           (bank_write[6]),
    .address         (bank_row[6]),
    .write_data      (bank_write_data[6]),
    .read_data       (bank_read_data[6]),
    .clk_bist        (clk),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select[6]),
    .bist_write      (bist_write[6]),
    .bist_read       (bist_read[6]),
    .bist_address    (bist_address[6]),
    .bist_write_value (bist_write_value[6]),
    .bist_expect_value (bist_expect_value[6]),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[6])
  );

  sram_1p_512x64 u_bank7 (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (bank_enable[7]),
    .write           (bank_write[7]),
    .address         (bank_row[7]),
    .write_data      (bank_write_data[7]),
    .read_data       (bank_read_data[7]),
    .clk_bist        (clk),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select[7]),
    .bist_write      (bist_write[7]),
    .bist_read       (bist_read[7]),
    .bist_address    (bist_address[7]),
    .bist_write_value (bist_write_value[7]),
    .bist_expect_value (bist_expect_value[7]),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[7])
  );

  // Find the bank that answers each requester
  always_comb begin
    response_next = '0;
    response_bank_next = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int requester = 0; requester < 4; requester++) begin
        if (read_valid[bank] && read_requester[bank] == 2'(requester)) begin
          response_next[requester] = 1'b1;
          response_bank_next[requester] = 3'(bank);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pending <= '0;
      response_bank <= '0;
    end else begin
      response_pending <= response_next;
      response_bank <= response_bank_next;
    end
  end

  // Register read data at the requester
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= '0;
    end else begin
      rsp_valid <= response_pending;
    end
  end

  // Register the read word itself.
  // The word is read only with rsp_valid, so it has no reset; a reset here put
  // the core reset net on 256 flops spread along the crossbar's length.
  always_ff @(posedge clk) begin
    for (int requester = 0; requester < 4; requester++) begin
      if (response_pending[requester]) begin
        rsp_read_data[requester] <= bank_read_data[response_bank[requester]];
      end
    end
  end

endmodule
