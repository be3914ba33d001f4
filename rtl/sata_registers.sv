// SATA lane registers
module sata_registers #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  input  logic        link_up,
  input  logic        failed,
  input  logic        busy,
  input  logic        comreset,
  input  logic        drive_present,
  input  logic [5:0]  outstanding_count,
  input  logic [31:0] outstanding,
  input  logic [5:0]  fail_cause,
  input  logic        rx_crc_error,
  input  logic        tx_r_err,
  input  logic        failure,
  input  logic [7:0]  error_status,
  input  logic [7:0]  error_code,
  input  logic        log_accept,
  input  logic [7:0]  log_word
);

  localparam logic [6:0] BASE = 7'h20 + 7'(4 * LANE);

  logic [7:0] rx_error_count;
  logic [7:0] tx_error_count;
  logic [7:0] failure_count;
  logic [7:0] recovered_count;
  logic hit;
  logic clear_counts;
  logic [31:0] read_value;

  assign hit = reg_valid && (reg_address[6:2] == BASE[6:2]);
  assign clear_counts = hit && reg_write && (reg_address[1:0] == 2'd2);

  // Count link errors and failures; a one written to a count's bit 0 clears it
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_error_count <= '0;
      tx_error_count <= '0;
      failure_count <= '0;
      recovered_count <= '0;
    end else begin
      if (clear_counts && reg_write_data[0]) begin
        rx_error_count <= '0;
      end else if (rx_crc_error && (rx_error_count != 8'hFF)) begin
        rx_error_count <= rx_error_count + 8'd1;
      end
      if (clear_counts && reg_write_data[8]) begin
        tx_error_count <= '0;
      end else if (tx_r_err && (tx_error_count != 8'hFF)) begin
        tx_error_count <= tx_error_count + 8'd1;
      end
      if (clear_counts && reg_write_data[16]) begin
        failure_count <= '0;
      end else if (failure && (failure_count != 8'hFF)) begin
        failure_count <= failure_count + 8'd1;
      end
      if (clear_counts && reg_write_data[24]) begin
        recovered_count <= '0;
      end else if (log_accept && (recovered_count != 8'hFF)) begin
        recovered_count <= recovered_count + 8'd1;
      end
    end
  end

  // Select the addressed word
  always_comb begin
    case (reg_address[1:0])
      2'd0: read_value = {10'b0, fail_cause, 2'b0, outstanding_count, 3'b0, drive_present, comreset, busy, failed,
                          link_up};
      2'd1: read_value = outstanding;
      2'd2: read_value = {recovered_count, failure_count, tx_error_count, rx_error_count};
      default: read_value = {8'b0, log_word, error_code, error_status};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_read_data <= '0;
    end else if (hit && !reg_write) begin
      reg_read_data <= read_value;
    end else begin
      reg_read_data <= 32'b0;
    end
  end

endmodule
