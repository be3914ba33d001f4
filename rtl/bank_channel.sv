// Bank pair arbitration and input registers
module bank_channel #(
  parameter logic [2:0] FIRST_BANK = 3'd0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            req_valid,
  input  logic [3:0]            req_write,
  input  logic [3:0][11:0]      req_address,
  input  logic [3:0][63:0]      req_write_data,
  output logic [1:0][3:0]       grant,
  output logic [1:0]            bank_enable,
  output logic [1:0]            bank_write,
  output logic [1:0][8:0]       bank_row,
  output logic [1:0][63:0]      bank_write_data,
  output logic [1:0]            read_valid,
  output logic [1:0][1:0]       read_requester
);

  logic [1:0][3:0] request;
  logic [1:0][1:0] last_grant;
  logic [1:0][1:0] grant_index;
  logic [1:0][1:0] access_requester;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    localparam logic [2:0] BANK_NUMBER = FIRST_BANK + 3'(bank);

    // Decode requests for this bank
    for (genvar requester = 0; requester < 4; requester++) begin : g_request
      assign request[bank][requester] = req_valid[requester] & (req_address[requester][8:6] == BANK_NUMBER);
    end

    // Grant round-robin after the last winner
    always_comb begin
      logic [1:0] index;
      grant[bank] = '0;
      grant_index[bank] = last_grant[bank];
      for (int offset = 1; offset <= 4; offset++) begin
        index = last_grant[bank] + 2'(offset);
        if (request[bank][index] && grant[bank] == '0) begin
          grant[bank][index] = 1'b1;
          grant_index[bank] = index;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        last_grant[bank] <= 2'd3;
      end else begin
        last_grant[bank] <= grant_index[bank];
      end
    end

    // Register the winner at the bank input
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_row[bank] <= '0;
        bank_write_data[bank] <= '0;
        access_requester[bank] <= '0;
      end else begin
        bank_enable[bank] <= |grant[bank];
        if (|grant[bank]) begin
          bank_write[bank] <= req_write[grant_index[bank]];
          bank_row[bank] <= {req_address[grant_index[bank]][11:9], req_address[grant_index[bank]][5:0]};
          bank_write_data[bank] <= req_write_data[grant_index[bank]];
          access_requester[bank] <= grant_index[bank];
        end
      end
    end

    // Follow reads to the capture flop
    always_ff @(posedge clk) begin
      if (rst) begin
        read_valid[bank] <= 1'b0;
        read_requester[bank] <= '0;
      end else begin
        read_valid[bank] <= bank_enable[bank] & ~bank_write[bank];
        read_requester[bank] <= access_requester[bank];
      end
    end

  end

endmodule
