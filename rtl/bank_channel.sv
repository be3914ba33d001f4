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
  logic [1:0][3:0] priority_mask;
  logic [1:0][3:0] mask_next;
  logic [1:0][1:0] grant_index;
  logic [1:0][1:0] access_requester;
  logic [1:0]       selected_write;
  logic [1:0][8:0]  selected_row;
  logic [1:0][63:0] selected_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    localparam logic [2:0] BANK_NUMBER = FIRST_BANK + 3'(bank);

    // Decode requests for this bank
    for (genvar requester = 0; requester < 4; requester++) begin : g_request
      assign request[bank][requester] = req_valid[requester] & (req_address[requester][8:6] == BANK_NUMBER);
    end

    // Grant round-robin, first above the last winner
    always_comb begin
      logic [3:0] masked;
      masked = request[bank] & priority_mask[bank];
      if (masked != '0) begin
        grant[bank] = masked & ~(masked - 4'd1);
      end else begin
        grant[bank] = request[bank] & ~(request[bank] - 4'd1);
      end
    end

    always_comb begin
      logic [3:0] below;
      grant_index[bank] = '0;
      for (int requester = 0; requester < 4; requester++) begin
        if (grant[bank][requester]) begin
          grant_index[bank] = 2'(requester);
        end
      end
      below = {grant[bank][2:0], 1'b0} - 4'd1;
      mask_next[bank] = ~below;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask[bank] <= '0;
      end else if (|grant[bank]) begin
        priority_mask[bank] <= mask_next[bank];
      end
    end

    // Select the winning request
    always_comb begin
      selected_write[bank] = 1'b0;
      selected_row[bank] = '0;
      selected_data[bank] = '0;
      for (int requester = 0; requester < 4; requester++) begin
        if (grant[bank][requester]) begin
          selected_write[bank] = selected_write[bank] | req_write[requester];
          selected_row[bank] = selected_row[bank] | {req_address[requester][11:9], req_address[requester][5:0]};
          selected_data[bank] = selected_data[bank] | req_write_data[requester];
        end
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
          bank_write[bank] <= selected_write[bank];
          bank_row[bank] <= selected_row[bank];
          bank_write_data[bank] <= selected_data[bank];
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
