// USB packet receiver
module usb_receiver (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_active,
  input  logic        rx_error,

  output logic        active,
  output logic        packet_end,
  output logic        packet_ok,
  output logic [3:0]  pid,
  output logic [6:0]  token_address,
  output logic [3:0]  token_endpoint,
  output logic [10:0] token_frame,
  output logic [9:0]  data_length,
  output logic        data_valid,
  output logic [7:0]  data_byte
);

  localparam logic [4:0] CRC5_RESIDUAL = 5'h06;
  localparam logic [15:0] CRC16_RESIDUAL = 16'hB001;

  logic [7:0]  data_input;
  logic        valid_input;
  logic        error_input;
  logic        receiving;
  logic [9:0]  byte_count;
  logic [7:0]  pid_byte;
  logic [10:0] token_bits;
  logic [4:0]  crc5;
  logic [15:0] crc16;
  logic [4:0]  crc5_next;
  logic [15:0] crc16_next;
  logic [1:0]  held_count;
  logic [7:0]  held_first;
  logic [7:0]  held_second;
  logic        error_seen;
  logic        byte_strobe;
  logic        payload_strobe;
  logic        data_packet;
  logic        token_format;
  logic        handshake_format;
  logic        pid_good;
  logic        ending;

  usb_crc5 u_crc5 (
    .crc_in(crc5),
    .data(data_input),
    .crc_out(crc5_next)
  );

  usb_crc16 u_crc16 (
    .crc_in(crc16),
    .data(data_input),
    .crc_out(crc16_next)
  );

  // Register the receive pins
  always_ff @(posedge clk) begin
    if (rst) begin
      data_input <= 8'd0;
      valid_input <= 1'b0;
      active <= 1'b0;
      error_input <= 1'b0;
    end else begin
      data_input <= rx_data;
      valid_input <= rx_valid;
      active <= rx_active;
      error_input <= rx_error;
    end
  end

  // Classify the packet identifier
  assign byte_strobe = active && valid_input;
  assign payload_strobe = byte_strobe && (byte_count != 10'd0);
  assign data_packet = (pid_byte[1:0] == 2'b11);
  assign token_format = (pid_byte[1:0] == 2'b01) || (pid_byte[3:0] == 4'b0100);
  assign handshake_format = (pid_byte[1:0] == 2'b10);
  assign pid_good = (pid_byte[3:0] == ~pid_byte[7:4]);
  assign ending = receiving && !active;

  // Track one packet
  always_ff @(posedge clk) begin
    if (rst || !active) begin
      byte_count <= 10'd0;
      crc5 <= 5'h1F;
      crc16 <= 16'hFFFF;
      error_seen <= 1'b0;
    end else begin
      if (byte_strobe && (byte_count != 10'h3FF)) begin
        byte_count <= byte_count + 10'd1;
      end
      if (payload_strobe) begin
        crc5 <= crc5_next;
        crc16 <= crc16_next;
      end
      if (error_input) begin
        error_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
    end else begin
      receiving <= active;
    end
  end

  // Capture the identifier and token fields
  always_ff @(posedge clk) begin
    if (rst) begin
      pid_byte <= 8'd0;
      token_bits <= 11'd0;
    end else if (byte_strobe) begin
      if (byte_count == 10'd0) begin
        pid_byte <= data_input;
      end
      if (byte_count == 10'd1) begin
        token_bits[7:0] <= data_input;
      end
      if (byte_count == 10'd2) begin
        token_bits[10:8] <= data_input[2:0];
      end
    end
  end

  assign pid = pid_byte[3:0];
  assign token_address = token_bits[6:0];
  assign token_endpoint = token_bits[10:7];
  assign token_frame = token_bits;

  // Hold back two bytes so the CRC never reaches the payload
  always_ff @(posedge clk) begin
    if (rst || !active) begin
      held_count <= 2'd0;
      held_first <= 8'd0;
      held_second <= 8'd0;
    end else if (payload_strobe && data_packet) begin
      if (held_count == 2'd2) begin
        held_first <= held_second;
        held_second <= data_input;
      end else if (held_count == 2'd1) begin
        held_second <= data_input;
        held_count <= 2'd2;
      end else begin
        held_first <= data_input;
        held_count <= 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      data_byte <= 8'd0;
    end else begin
      data_valid <= payload_strobe && data_packet && (held_count == 2'd2);
      data_byte <= held_first;
    end
  end

  // Check the finished packet
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_end <= 1'b0;
      packet_ok <= 1'b0;
      data_length <= 10'd0;
    end else begin
      packet_end <= ending;
      data_length <= byte_count - 10'd3;
      if (error_seen || error_input || !pid_good) begin
        packet_ok <= 1'b0;
      end else if (token_format) begin
        packet_ok <= (byte_count == 10'd3) && (crc5 == CRC5_RESIDUAL);
      end else if (data_packet) begin
        packet_ok <= (byte_count >= 10'd3) && (crc16 == CRC16_RESIDUAL);
      end else if (handshake_format) begin
        packet_ok <= (byte_count == 10'd1);
      end else begin
        packet_ok <= 1'b0;
      end
    end
  end

endmodule
