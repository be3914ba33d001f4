// USB packet transmitter
module usb_transmitter (
  input  logic        clk,
  input  logic        rst,

  input  logic        send_handshake,
  input  logic        send_data,
  input  logic [3:0]  send_pid,
  input  logic [9:0]  send_length,
  output logic        busy,

  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [31:0] read_data,

  input  logic        tx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_valid
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_DATA,
    PHASE_CRC_LOW,
    PHASE_CRC_HIGH,
    PHASE_DONE
  } phase_t;

  phase_t      phase;
  logic [7:0]  entry1;
  logic [7:0]  entry2;
  logic [1:0]  fill_count;
  logic [9:0]  remaining;
  logic [7:0]  word_count;
  logic [7:0]  fetch_address;
  logic [1:0]  read_pending;
  logic        word_waiting;
  logic        word_ready;
  logic [31:0] current_word;
  logic        current_valid;
  logic [1:0]  byte_index;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        start;
  logic        room;
  logic        push;
  logic [7:0]  push_value;
  logic        pop;
  logic [1:0]  push_position;
  logic        data_push;
  logic        word_finished;
  logic        load;
  logic        more_words;

  usb_crc16 u_crc16 (
    .crc_in(crc),
    .data(push_value),
    .crc_out(crc_next)
  );

  assign start = (send_handshake || send_data) && (phase == PHASE_IDLE) && !tx_valid;
  assign busy = (phase != PHASE_IDLE) || tx_valid;

  // Select the next byte for the queue
  assign room = (fill_count != 2'd3);
  assign data_push = (phase == PHASE_DATA) && current_valid && room;
  assign word_finished = data_push && ((byte_index == 2'd3) || (remaining == 10'd1));

  always_comb begin
    push = 1'b0;
    push_value = 8'd0;
    case (phase)
      PHASE_DATA: begin
        push = data_push;
        push_value = current_word[8 * byte_index +: 8];
      end
      PHASE_CRC_LOW: begin
        push = room;
        push_value = ~crc[7:0];
      end
      PHASE_CRC_HIGH: begin
        push = room;
        push_value = ~crc[15:8];
      end
      default: begin
        push = 1'b0;
        push_value = 8'd0;
      end
    endcase
  end

  // Fetch words from the packet buffer
  assign word_ready = word_waiting || read_pending[1];
  assign load = word_ready && (phase == PHASE_DATA) && (!current_valid || (word_finished && (remaining != 10'd1)));
  assign more_words = (fetch_address < word_count);
  assign read_enable = (start && send_data && (send_length != 10'd0)) || (load && more_words);
  assign read_address = fetch_address[6:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 2'd0;
      word_waiting <= 1'b0;
    end else begin
      read_pending <= {read_pending[0], read_enable};
      if (load || start) begin
        word_waiting <= 1'b0;
      end else if (read_pending[1]) begin
        word_waiting <= 1'b1;
      end
    end
  end

  // Step through the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      remaining <= 10'd0;
      word_count <= 8'd0;
      fetch_address <= 8'd0;
      current_word <= 32'd0;
      current_valid <= 1'b0;
      byte_index <= 2'd0;
      crc <= 16'hFFFF;
    end else begin
      if (start) begin
        remaining <= send_length;
        word_count <= 8'(({1'b0, send_length} + 11'd3) >> 2);
        crc <= 16'hFFFF;
        if (send_handshake) begin
          phase <= PHASE_DONE;
        end else if (send_length == 10'd0) begin
          phase <= PHASE_CRC_LOW;
        end else begin
          phase <= PHASE_DATA;
        end
      end
      if (read_enable) begin
        fetch_address <= fetch_address + 8'd1;
      end
      if (load) begin
        current_word <= read_data;
        current_valid <= 1'b1;
        byte_index <= 2'd0;
      end else if (word_finished) begin
        current_valid <= 1'b0;
      end else if (data_push) begin
        byte_index <= byte_index + 2'd1;
      end
      if (data_push) begin
        remaining <= remaining - 10'd1;
      end
      if (data_push) begin
        crc <= crc_next;
      end
      if (data_push && (remaining == 10'd1)) begin
        phase <= PHASE_CRC_LOW;
      end
      if ((phase == PHASE_CRC_LOW) && push) begin
        phase <= PHASE_CRC_HIGH;
      end
      if ((phase == PHASE_CRC_HIGH) && push) begin
        phase <= PHASE_DONE;
      end
      if ((phase == PHASE_DONE) && !tx_valid) begin
        phase <= PHASE_IDLE;
        fetch_address <= 8'd0;
      end
    end
  end

  // Queue bytes towards the PHY
  assign pop = tx_valid && tx_ready && (fill_count != 2'd0);
  assign push_position = pop ? fill_count - 2'd1 : fill_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data <= 8'd0;
      entry1 <= 8'd0;
      entry2 <= 8'd0;
      fill_count <= 2'd0;
    end else if (start) begin
      tx_data <= {~send_pid, send_pid};
      fill_count <= 2'd1;
    end else begin
      if (push && (push_position == 2'd0)) begin
        tx_data <= push_value;
      end else if (pop) begin
        tx_data <= entry1;
      end
      if (push && (push_position == 2'd1)) begin
        entry1 <= push_value;
      end else if (pop) begin
        entry1 <= entry2;
      end
      if (push && (push_position == 2'd2)) begin
        entry2 <= push_value;
      end else if (pop) begin
        entry2 <= 8'd0;
      end
      fill_count <= fill_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // Hold TxValid from the first ready byte to the last one taken
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
    end else if (start && (send_handshake || (send_length == 10'd0))) begin
      tx_valid <= 1'b1;
    end else if ((phase == PHASE_DATA) && load && !current_valid) begin
      tx_valid <= 1'b1;
    end else if (pop && (fill_count == 2'd1) && !push && (phase == PHASE_DONE)) begin
      tx_valid <= 1'b0;
    end
  end

endmodule
