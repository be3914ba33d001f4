// SATA pass-through registers and data window
module sata_passthrough #(
  parameter int WINDOW_DWORDS = 24,
  parameter int HOLD_ROOM = 24
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            reg_valid,
  input  logic            reg_write,
  input  logic [6:0]      reg_address,
  input  logic [31:0]     reg_write_data,
  output logic [31:0]     reg_read_data,
  input  logic [1:0]      link_up,
  input  logic [1:0]      lane_end,
  input  logic [1:0]      lane_end_failed,
  input  logic [1:0]      lane_end_refused,
  input  logic [1:0]      lane_data_error,
  input  logic [1:0][7:0] lane_status,
  input  logic [1:0][7:0] lane_error,
  input  logic [1:0]      window_push,
  input  logic [1:0][31:0] window_push_data,
  output logic [1:0]      pt_start,
  output logic            pt_data_in,
  output logic [7:0]      pt_command,
  output logic [7:0]      pt_device,
  output logic [15:0]     pt_features,
  output logic [47:0]     pt_lba,
  output logic [15:0]     pt_count,
  output logic            window_empty,
  output logic            window_hold,
  output logic [1:0]      window_overflow
);

  localparam int INDEX_BITS = $clog2(WINDOW_DWORDS);

  logic hit;
  logic lane_select;
  logic field_write;
  logic control_write;
  logic start_request;
  logic start_accept;
  logic start_refuse;
  logic data_read;
  logic pending;
  logic owner;
  logic done;
  logic failed;
  logic refused;
  logic ignored;
  logic data_in;
  logic discard;
  logic data_error;
  logic underrun;
  logic [7:0] status;
  logic [7:0] error;
  logic [7:0] read_count;
  logic [31:0] read_value;

  logic [31:0] window [WINDOW_DWORDS];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0] fill;
  logic full;
  logic take;
  logic push;
  logic pop;
  logic [31:0] push_data;

  // Decode both lanes' register blocks onto one set of fields
  assign hit = reg_valid && (reg_address[6:4] == 3'b100);
  assign lane_select = reg_address[3];
  assign field_write = hit && reg_write && !pending;
  assign control_write = hit && reg_write && (reg_address[2:0] == 3'd3);
  assign data_read = hit && !reg_write && (reg_address[2:0] == 3'd5);

  // Take a start only for a supported command on a running lane while none is pending
  assign start_request = control_write && reg_write_data[0] && !pending;
  assign start_accept = start_request && link_up[lane_select] &&
                        supported(pt_command, pt_features[7:0], pt_count, reg_write_data[1]);
  assign start_refuse = start_request && !start_accept;
  assign pt_start = {start_accept && lane_select, start_accept && !lane_select};
  assign pt_data_in = data_in;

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

  // Track the running command and its outcome
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      owner <= 1'b0;
      data_in <= 1'b0;
      discard <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      refused <= 1'b0;
      ignored <= 1'b0;
      data_error <= 1'b0;
      status <= '0;
      error <= '0;
    end else if (start_request) begin
      pending <= start_accept;
      owner <= lane_select;
      data_in <= reg_write_data[1];
      discard <= !reg_write_data[1];
      done <= start_refuse;
      failed <= start_refuse;
      refused <= start_refuse;
      ignored <= 1'b0;
      data_error <= 1'b0;
      status <= '0;
      error <= '0;
    end else begin
      if (control_write && reg_write_data[0]) begin
        ignored <= 1'b1;
      end
      if (control_write && reg_write_data[2] && pending) begin
        discard <= 1'b1;
      end
      if (pending && lane_end[owner]) begin
        pending <= 1'b0;
        done <= 1'b1;
        failed <= lane_end_failed[owner] || lane_end_refused[owner];
        refused <= lane_end_refused[owner];
        data_error <= lane_data_error[owner];
        status <= lane_status[owner];
        error <= lane_error[owner];
      end
    end
  end

  // Data window, a ring of dwords
  // HOLD goes out while fewer than HOLD_ROOM dwords are free, because a drive may send
  // up to 20 more dwords after it receives HOLD.
  assign push = |window_push;
  assign push_data = window_push[1] ? window_push_data[1] : window_push_data[0];
  assign window_empty = (fill == '0);
  assign full = (fill == (INDEX_BITS + 1)'(WINDOW_DWORDS));
  assign window_hold = (fill > (INDEX_BITS + 1)'(WINDOW_DWORDS - HOLD_ROOM));
  assign window_overflow = window_push & {2{full}};
  assign take = push && !full;
  assign pop = !window_empty && (data_read || discard);

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW_DWORDS; i++) begin
      if (rst) begin
        window[i] <= '0;
      end else if (take && (write_index == INDEX_BITS'(i))) begin
        window[i] <= push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_accept) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      if (take) begin
        write_index <= next_index(write_index);
      end
      if (pop) begin
        read_index <= next_index(read_index);
      end
      if (take && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !take) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // Count the dwords read and reads of an empty window
  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      underrun <= 1'b0;
    end else if (start_request) begin
      read_count <= '0;
      underrun <= 1'b0;
    end else if (data_read) begin
      if (window_empty) begin
        underrun <= 1'b1;
      end else if (!discard) begin
        read_count <= read_count + 8'd1;
      end
    end
  end

  // Select the addressed word
  always_comb begin
    case (reg_address[2:0])
      3'd0: read_value = {pt_features, pt_device, pt_command};
      3'd1: read_value = pt_lba[31:0];
      3'd2: read_value = {pt_count, pt_lba[47:32]};
      3'd3: read_value = {8'b0, read_count, 5'b0, ignored, refused, !window_empty, underrun, data_error, failed, done,
                          owner, discard, data_in, pending};
      3'd4: read_value = {16'b0, error, status};
      3'd5: read_value = (window_empty || discard) ? 32'b0 : window[read_index];
      default: read_value = 32'b0;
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

  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    next_index = (index == INDEX_BITS'(WINDOW_DWORDS - 1)) ? '0 : index + 1'b1;
  endfunction

  // Commands the lanes can run: non-data, or PIO data-in of exactly one block
  function automatic logic supported(input logic [7:0] command, input logic [7:0] feature,
                                     input logic [15:0] count, input logic with_data);
    case (command)
      8'h40, 8'h42, 8'hE0, 8'hE1, 8'hE2, 8'hE3, 8'hE5, 8'hE7, 8'hEA, 8'hEF: supported = !with_data;
      8'hEC: supported = with_data;
      8'h2F: supported = with_data && (count == 16'd1);
      8'hB0: supported = with_data ? (feature == 8'hD0) : ((feature == 8'hD8) || (feature == 8'hD9) || (feature == 8'hDA));
      default: supported = 1'b0;
    endcase
  endfunction

endmodule
