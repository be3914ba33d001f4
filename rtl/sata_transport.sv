// SATA transport layer
module sata_transport
  import sata_pkg::*;
  import uddevalla_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [4:0]  cmd_tag,
  input  logic [47:0] cmd_lba,
  input  logic [4:0]  cmd_count,
  input  logic        request_tag_free,
  output logic        issue_valid,
  output logic [4:0]  lookup_tag,
  input  logic        lookup_outstanding,
  input  logic        lookup_write,
  input  logic [5:0]  lookup_sector,
  output logic        complete_valid,
  output logic [31:0] complete_mask,
  input  logic [63:0] write_data,
  input  logic        write_data_valid,
  output logic        write_data_ready,
  input  logic [4:0]  write_data_tag,
  output logic        push_valid,
  output logic [11:0] push_address,
  output logic [63:0] push_data,
  output logic        tx_request,
  input  logic        tx_frame_start,
  output logic [31:0] tx_dword,
  output logic        tx_dword_valid,
  output logic        tx_dword_last,
  input  logic        tx_dword_take,
  input  logic        tx_frame_done,
  input  logic        tx_frame_good,
  input  logic        rx_frame_start,
  input  logic [31:0] rx_dword,
  input  logic        rx_dword_valid,
  input  logic        rx_frame_done,
  input  logic        rx_frame_good,
  output logic [5:0]  fail_cause,
  output logic [7:0]  error_status,
  output logic [7:0]  error_code
);

  // Queued command waiting for its Register FIS
  logic command_held;
  logic command_write;
  logic [4:0] command_tag;
  logic [47:0] command_lba;
  logic [4:0] command_count;
  logic device_busy;
  logic [1:0] retry_count;

  // Transmit frame
  logic sending_data;
  logic [2:0] tx_index;
  logic data_ready_to_send;
  logic command_ready_to_send;
  logic take_data;

  // Write data phase
  logic write_active;
  logic write_activated;
  logic [4:0] write_tag;
  logic [10:0] write_words_left;
  logic [63:0] stage_data;
  logic hold_valid;
  logic hold_high;
  logic accept;

  // Read data phase
  logic read_active;
  logic [5:0] read_sector;
  logic [5:0] read_word;
  logic [11:0] read_dwords_left;
  logic crc_seen;
  logic read_take;
  logic read_half;
  logic read_dword;
  logic data_error;

  // Received FIS fields
  logic [2:0] rx_index;
  logic [7:0] rx_type;
  logic rx_direction;
  logic rx_auto;
  logic [7:0] rx_status;
  logic [7:0] rx_error;
  logic [31:0] rx_word1;
  logic [11:0] rx_count;
  logic rx_count_bad;
  logic rx_good;
  logic setup_ok;
  logic status_error;

  logic [31:0] command_dword;

  // Accept a command while no other waits
  assign cmd_ready = run && !command_held && request_tag_free;
  assign issue_valid = cmd_valid && cmd_ready;

  // Build the Register Host to Device FIS
  always_comb begin
    case (tx_index)
      3'd0: command_dword = {3'b000, command_count,
                             command_write ? ATA_WRITE_FPDMA_QUEUED : ATA_READ_FPDMA_QUEUED, 8'h80, FIS_REG_H2D};
      3'd1: command_dword = {8'h40, command_lba[23:0]};
      3'd2: command_dword = {8'h00, command_lba[47:24]};
      3'd3: command_dword = {24'b0, command_tag, 3'b000};
      default: command_dword = 32'b0;
    endcase
  end

  // Choose the frame to send; a pending Data FIS goes first
  assign data_ready_to_send = write_active && write_activated && hold_valid;
  assign command_ready_to_send = command_held && !device_busy && !write_active && !read_active;
  assign tx_request = run && (data_ready_to_send || command_ready_to_send);

  always_comb begin
    if (!sending_data) begin
      tx_dword = command_dword;
      tx_dword_valid = 1'b1;
      tx_dword_last = (tx_index == 3'd4);
    end else if (tx_index == 3'd0) begin
      tx_dword = {24'b0, FIS_DATA};
      tx_dword_valid = 1'b1;
      tx_dword_last = 1'b0;
    end else begin
      tx_dword = hold_high ? stage_data[63:32] : stage_data[31:0];
      tx_dword_valid = hold_valid;
      tx_dword_last = hold_high && (write_words_left == 11'd0);
    end
  end

  assign take_data = tx_dword_take && sending_data && (tx_index != 3'd0);

  // Take write data only for the tag in its data phase
  assign write_data_ready = !run || (write_active && !hold_valid && (write_words_left != 11'd0));
  assign accept = run && write_data_valid && write_data_ready;

  // Steer received Data FIS dwords to the buffer
  assign read_dword = rx_dword_valid && (rx_index != 3'd0) && (rx_type == FIS_DATA);
  assign rx_good = rx_frame_done && rx_frame_good;
  assign lookup_tag = rx_word1[4:0];
  assign complete_mask = rx_word1;

  // Keep the status of the last FIS that carries one; after a failure it is that of the cause
  assign error_status = rx_status;
  assign error_code = rx_error;
  assign status_error = rx_status[STATUS_ERR] || rx_status[STATUS_DF];
  assign setup_ok = lookup_outstanding && (lookup_write != rx_direction) && !rx_count_bad &&
                    !read_active && !write_active;

  // Command and transmit frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      command_held <= 1'b0;
      command_write <= 1'b0;
      command_tag <= '0;
      command_lba <= '0;
      command_count <= '0;
      device_busy <= 1'b1;
      retry_count <= '0;
      sending_data <= 1'b0;
      tx_index <= '0;
    end else if (!run) begin
      command_held <= 1'b0;
      device_busy <= 1'b1;
      retry_count <= '0;
      sending_data <= 1'b0;
    end else begin
      if (issue_valid) begin
        command_held <= 1'b1;
        command_write <= cmd_write;
        command_tag <= cmd_tag;
        command_lba <= cmd_lba;
        command_count <= cmd_count;
        retry_count <= '0;
      end
      if (tx_frame_start) begin
        sending_data <= data_ready_to_send;
        tx_index <= '0;
      end else if (tx_dword_take && (!sending_data || (tx_index == 3'd0))) begin
        tx_index <= tx_index + 3'd1;
      end
      if (tx_frame_done && !sending_data) begin
        if (tx_frame_good) begin
          command_held <= 1'b0;
          device_busy <= 1'b1;
        end else begin
          retry_count <= retry_count + 2'd1;
        end
      end
      if (rx_good && (rx_type == FIS_REG_D2H) && !status_error && !rx_status[STATUS_BSY]) begin
        device_busy <= 1'b0;
      end
    end
  end

  // Write data phase
  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_activated <= 1'b0;
      write_tag <= '0;
      write_words_left <= '0;
      hold_valid <= 1'b0;
      hold_high <= 1'b0;
    end else if (!run) begin
      write_active <= 1'b0;
      write_activated <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (accept) begin
        hold_valid <= 1'b1;
        hold_high <= 1'b0;
        write_words_left <= write_words_left - 11'd1;
      end else if (take_data) begin
        hold_high <= !hold_high;
        if (hold_high) begin
          hold_valid <= 1'b0;
        end
      end
      if (tx_frame_done && sending_data) begin
        write_active <= 1'b0;
        write_activated <= 1'b0;
      end
      if (rx_good && (rx_type == FIS_DMA_ACTIVATE)) begin
        write_activated <= 1'b1;
      end
      if (rx_good && (rx_type == FIS_DMA_SETUP) && setup_ok && !rx_direction) begin
        write_active <= 1'b1;
        write_activated <= rx_auto;
        write_tag <= lookup_tag;
        write_words_left <= rx_count[11:1];
      end
    end
  end

  // Read data phase; the dword after the transfer count is the CRC
  assign read_take = run && read_dword && read_active && !crc_seen && (read_dwords_left != 12'd0);
  assign push_valid = read_take && read_half;
  assign push_address = {read_sector, read_word};
  assign push_data = {rx_dword, stage_data[31:0]};

  // Stage a write word, or the low dword of a read word; the two phases never overlap
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_data <= '0;
    end else if (accept) begin
      stage_data <= write_data;
    end else if (read_take && !read_half) begin
      stage_data[31:0] <= rx_dword;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_sector <= '0;
      read_word <= '0;
      read_dwords_left <= '0;
      read_half <= 1'b0;
      crc_seen <= 1'b0;
      data_error <= 1'b0;
    end else if (!run) begin
      read_active <= 1'b0;
      read_half <= 1'b0;
    end else if (rx_frame_start) begin
      crc_seen <= 1'b0;
      data_error <= 1'b0;
    end else if (read_dword) begin
      if (!read_active || crc_seen) begin
        data_error <= 1'b1;
      end else if (read_dwords_left == 12'd0) begin
        crc_seen <= 1'b1;
      end else begin
        read_dwords_left <= read_dwords_left - 12'd1;
        read_half <= !read_half;
        if (read_half) begin
          read_word <= read_word + 6'd1;
          if (read_word == 6'd63) begin
            read_sector <= sector_next(read_sector);
          end
        end
      end
    end else if (rx_good && (rx_type == FIS_DATA)) begin
      read_active <= 1'b0;
    end else if (rx_good && (rx_type == FIS_DMA_SETUP) && setup_ok && rx_direction) begin
      read_active <= 1'b1;
      read_sector <= lookup_sector;
      read_word <= '0;
      read_dwords_left <= rx_count;
      read_half <= 1'b0;
    end
  end

  // Capture the fields of each received FIS
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_index <= '0;
      rx_type <= '0;
      rx_direction <= 1'b0;
      rx_auto <= 1'b0;
      rx_status <= '0;
      rx_error <= '0;
      rx_word1 <= '0;
      rx_count <= '0;
      rx_count_bad <= 1'b1;
    end else if (rx_frame_start) begin
      rx_index <= '0;
      rx_type <= '0;
      rx_word1 <= '0;
      rx_count_bad <= 1'b1;
    end else if (rx_dword_valid) begin
      if (rx_index != 3'd7) begin
        rx_index <= rx_index + 3'd1;
      end
      case (rx_index)
        3'd0: begin
          rx_type <= rx_dword[7:0];
          rx_direction <= rx_dword[13];
          rx_auto <= rx_dword[15];
          if ((rx_dword[7:0] == FIS_REG_D2H) || (rx_dword[7:0] == FIS_SET_DEVICE_BITS)) begin
            rx_status <= rx_dword[23:16];
            rx_error <= rx_dword[31:24];
          end
        end
        3'd1: rx_word1 <= rx_dword;
        3'd5: begin
          rx_count <= rx_dword[13:2];
          rx_count_bad <= (rx_dword[31:14] != 18'b0) || (rx_dword[13] && (rx_dword[12:0] != 13'b0)) ||
                          (rx_dword[2:0] != 3'b0) || (rx_dword[13:0] == 14'b0);
        end
        default: ;
      endcase
    end
  end

  // Report completions and errors
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid <= 1'b0;
      fail_cause <= '0;
    end else begin
      complete_valid <= 1'b0;
      fail_cause <= '0;
      if (run && rx_good && (rx_type == FIS_SET_DEVICE_BITS) && !rx_status[STATUS_ERR]) begin
        complete_valid <= 1'b1;
      end
      if (run && rx_good && (((rx_type == FIS_SET_DEVICE_BITS) && rx_status[STATUS_ERR]) ||
                             ((rx_type == FIS_REG_D2H) && status_error))) begin
        fail_cause[CAUSE_NCQ_ERROR] <= 1'b1;
      end
      if (run && ((tx_frame_done && !tx_frame_good && (sending_data || (retry_count == 2'd3))) ||
                  (rx_frame_done && !rx_frame_good && (rx_type == FIS_DATA)))) begin
        fail_cause[CAUSE_LINK_ERROR] <= 1'b1;
      end
      if (run && ((rx_good && (rx_type == FIS_DMA_SETUP) && !setup_ok) ||
                  (rx_good && (rx_type == FIS_DMA_ACTIVATE) && !(write_active && !write_activated)) ||
                  (rx_good && (rx_type == FIS_DATA) && (data_error || !crc_seen || (read_dwords_left != 12'd0))) ||
                  (accept && (write_data_tag != write_tag)))) begin
        fail_cause[CAUSE_PROTOCOL] <= 1'b1;
      end
    end
  end

endmodule
