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
  input  logic [7:0]  log_word,
  input  logic        pt_pending,
  input  logic        pt_end,
  input  logic        pt_end_failed,
  input  logic        pt_data_error,
  input  logic [7:0]  pt_status,
  input  logic [7:0]  pt_error,
  input  logic        window_valid,
  input  logic [63:0] window_data,
  output logic        pt_start,
  output logic [7:0]  pt_command,
  output logic [7:0]  pt_device,
  output logic [15:0] pt_features,
  output logic [47:0] pt_lba,
  output logic [15:0] pt_count,
  output logic        window_pop
);

  localparam logic [6:0] BASE = 7'h20 + 7'(4 * LANE);
  localparam logic [6:0] PASSTHROUGH_BASE = 7'h40 + 7'(8 * LANE);

  logic [7:0] rx_error_count;
  logic [7:0] tx_error_count;
  logic [7:0] failure_count;
  logic [7:0] recovered_count;
  logic hit;
  logic passthrough_hit;
  logic clear_counts;
  logic [31:0] read_value;
  logic [31:0] passthrough_value;
  logic field_write;
  logic control_write;
  logic data_read;
  logic window_high;
  logic [7:0] window_count;
  logic pt_failed;
  logic pt_done;
  logic pt_data_in;
  logic pt_discard;
  logic pt_underrun;
  logic [31:0] window_word;

  assign hit = reg_valid && (reg_address[6:2] == BASE[6:2]);
  assign passthrough_hit = reg_valid && (reg_address[6:3] == PASSTHROUGH_BASE[6:3]);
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

  // Pass-through command fields; writes while a command is pending are ignored
  assign field_write = passthrough_hit && reg_write && !pt_pending;
  assign control_write = passthrough_hit && reg_write && (reg_address[2:0] == 3'd3);
  assign pt_start = control_write && reg_write_data[0] && !pt_pending && link_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_command <= '0;
      pt_device <= '0;
      pt_features <= '0;
    end else if (field_write && (reg_address[2:0] == 3'd0)) begin
      pt_command <= reg_write_data[7:0];
      pt_device <= reg_write_data[15:8];
      pt_features <= reg_write_data[31:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_lba[31:0] <= '0;
    end else if (field_write && (reg_address[2:0] == 3'd1)) begin
      pt_lba[31:0] <= reg_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pt_lba[47:32] <= '0;
      pt_count <= '0;
    end else if (field_write && (reg_address[2:0] == 3'd2)) begin
      pt_lba[47:32] <= reg_write_data[15:0];
      pt_count <= reg_write_data[31:16];
    end
  end

  // Start, discard and the outcome flags
  always_ff @(posedge clk) begin
    if (rst) begin
      pt_data_in <= 1'b0;
      pt_discard <= 1'b0;
      pt_done <= 1'b0;
      pt_failed <= 1'b0;
      pt_underrun <= 1'b0;
    end else if (pt_start) begin
      pt_data_in <= reg_write_data[1];
      pt_discard <= !reg_write_data[1];
      pt_done <= 1'b0;
      pt_failed <= 1'b0;
      pt_underrun <= 1'b0;
    end else begin
      if (control_write && reg_write_data[2] && pt_pending) begin
        pt_discard <= 1'b1;
      end
      if (pt_end) begin
        pt_done <= 1'b1;
        pt_failed <= pt_end_failed;
      end
      if (data_read && !window_valid) begin
        pt_underrun <= 1'b1;
      end
    end
  end

  // Read the data window a dword at a time, low dword of each word first
  assign data_read = passthrough_hit && !reg_write && (reg_address[2:0] == 3'd5);
  assign window_pop = window_valid && ((data_read && window_high) || pt_discard);
  assign window_word = window_high ? window_data[63:32] : window_data[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      window_high <= 1'b0;
      window_count <= '0;
    end else if (pt_start) begin
      window_high <= 1'b0;
      window_count <= '0;
    end else if (data_read && window_valid) begin
      window_high <= !window_high;
      window_count <= window_count + 8'd1;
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

  always_comb begin
    case (reg_address[2:0])
      3'd0: passthrough_value = {pt_features, pt_device, pt_command};
      3'd1: passthrough_value = pt_lba[31:0];
      3'd2: passthrough_value = {pt_count, pt_lba[47:32]};
      3'd3: passthrough_value = {8'b0, window_count, 7'b0, window_valid, pt_underrun, pt_data_error, pt_failed, pt_done,
                                 1'b0, pt_discard, pt_data_in, pt_pending};
      3'd4: passthrough_value = {16'b0, pt_error, pt_status};
      3'd5: passthrough_value = window_valid ? window_word : 32'b0;
      default: passthrough_value = 32'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_read_data <= '0;
    end else if (hit && !reg_write) begin
      reg_read_data <= read_value;
    end else if (passthrough_hit && !reg_write) begin
      reg_read_data <= passthrough_value;
    end else begin
      reg_read_data <= 32'b0;
    end
  end

endmodule
