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
  input  logic        queue_idle,
  output logic        issue_valid,
  input  logic        reissue_valid,
  input  logic [4:0]  reissue_tag,
  input  logic        reissue_write,
  input  logic [47:0] reissue_lba,
  input  logic [4:0]  reissue_count,
  output logic        reissue_take,
  output logic        abort_queue,
  output logic        write_started,
  output logic [7:0]  log_word,
  input  logic        log_tag_aborted,
  output logic        log_accept,
  input  logic        pt_start,
  input  logic        pt_data_in,
  input  logic [7:0]  pt_command,
  input  logic [7:0]  pt_device,
  input  logic [15:0] pt_features,
  input  logic [47:0] pt_lba,
  input  logic [15:0] pt_count,
  input  logic        pt_drained,
  output logic        pt_pending,
  output logic        pt_issued,
  output logic        pt_waiting,
  output logic        pt_end,
  output logic        pt_end_failed,
  output logic        pt_end_refused,
  output logic        pt_relink,
  output logic        pt_data_error,
  output logic [7:0]  pt_status,
  output logic [7:0]  pt_error,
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
  input  logic        write_drop,
  output logic        feed_wait,
  output logic        window_push,
  output logic [31:0] window_push_data,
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

  // Command waiting for its Register FIS
  logic command_held;
  logic command_special;
  logic command_write;
  logic [4:0] command_tag;
  logic [47:0] command_lba;
  logic [4:0] command_count;
  logic device_busy;
  logic [1:0] retry_count;

  // NCQ error recovery and pass-through
  logic recovering;
  logic log_issued;
  logic special_wait;
  logic pio_active;
  logic pio_end;
  logic pio_first;
  logic pio_end_error;
  logic queue_error;
  logic second_error;
  logic log_end;
  logic log_good;
  logic special_register;
  logic pio_setup_ok;
  logic pio_data_end;
  logic pio_data_bad;
  logic pt_ready_to_issue;
  logic log_ready_to_issue;
  logic data_phase_open;
  logic pt_unexpected;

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

  // Read data phase, DMA into the buffer or PIO into the window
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
  logic [7:0] rx_end_status;
  logic [7:0] rx_pio_error;
  logic rx_pio_count_ok;
  logic rx_good;
  logic setup_ok;

  logic [31:0] command_dword;
  logic [31:0] special_dword;

  // Accept a command while no other waits and no recovery or pass-through holds the queue
  assign cmd_ready = run && !command_held && request_tag_free && !recovering && !reissue_valid && !pt_pending;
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

  // The log read asks for one page of log 10h; a pass-through sends the register values as written
  always_comb begin
    case ({recovering, tx_index})
      {1'b1, 3'd0}: special_dword = {8'h00, ATA_READ_LOG_EXT, 8'h80, FIS_REG_H2D};
      {1'b1, 3'd1}: special_dword = {8'h40, 16'h0000, LOG_NCQ_ERROR};
      {1'b1, 3'd3}: special_dword = 32'h0000_0001;
      {1'b0, 3'd0}: special_dword = {pt_features[7:0], pt_command, 8'h80, FIS_REG_H2D};
      {1'b0, 3'd1}: special_dword = {pt_device, pt_lba[23:0]};
      {1'b0, 3'd2}: special_dword = {pt_features[15:8], pt_lba[47:24]};
      {1'b0, 3'd3}: special_dword = {16'h0000, pt_count};
      default: special_dword = 32'b0;
    endcase
  end

  // Choose the frame to send; a pending Data FIS goes first
  assign data_ready_to_send = write_active && write_activated && hold_valid;
  assign command_ready_to_send = command_held && !device_busy && !write_active && !read_active;
  assign tx_request = run && (data_ready_to_send || command_ready_to_send);

  always_comb begin
    if (!sending_data) begin
      tx_dword = command_special ? special_dword : command_dword;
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
  assign write_data_ready = !run || write_drop || (write_active && !hold_valid && (write_words_left != 11'd0));
  assign feed_wait = write_active && !hold_valid && (write_words_left != 11'd0) && !write_data_valid;
  assign accept = run && write_data_valid && !write_drop && write_active && !hold_valid && (write_words_left != 11'd0);

  // Steer received Data FIS dwords to the buffer or the window
  assign read_dword = rx_dword_valid && (rx_index != 3'd0) && (rx_type == FIS_DATA);
  assign rx_good = rx_frame_done && rx_frame_good;
  assign lookup_tag = rx_word1[4:0];
  assign complete_mask = rx_word1;

  // Keep the status of the last FIS that carries one; after a failure it is that of the cause
  assign error_status = rx_status;
  assign error_code = rx_error;
  assign data_phase_open = read_active || write_active || pio_active;
  assign setup_ok = lookup_outstanding && (lookup_write != rx_direction) && !rx_count_bad && !data_phase_open &&
                    !special_wait && !pt_issued;
  assign write_started = run && rx_good && (rx_type == FIS_DMA_SETUP) && setup_ok && !rx_direction;

  // Sort the error reports; an error FIS in normal operation starts a recovery, and one during it fails the drive
  assign special_register = special_wait && rx_good && (rx_type == FIS_REG_D2H) && !rx_status[STATUS_BSY];
  assign queue_error = run && rx_good && !recovering && !pt_issued &&
                       (((rx_type == FIS_SET_DEVICE_BITS) && rx_status[STATUS_ERR]) ||
                        ((rx_type == FIS_REG_D2H) && rx_status[STATUS_ERR] && !rx_status[STATUS_DF]));
  assign second_error = run && rx_good && (recovering || pt_issued) &&
                        (((rx_type == FIS_SET_DEVICE_BITS) && rx_status[STATUS_ERR]) ||
                         ((rx_type == FIS_REG_D2H) && rx_status[STATUS_DF] && !pt_issued));

  // A PIO Setup is taken only for the log read or a pass-through, for one 512-byte block to the host
  assign pio_setup_ok = special_wait && rx_direction && rx_pio_count_ok;
  assign pio_data_end = pio_active && rx_good && (rx_type == FIS_DATA) && crc_seen && !data_error &&
                        (read_dwords_left == 12'd0);
  assign pio_data_bad = pio_active && rx_frame_done && !rx_frame_good && (rx_type == FIS_DATA);

  // A data phase that the pass-through did not ask for ends it with a COMRESET, not a failed drive
  assign pt_unexpected = run && pt_issued && rx_good &&
                         ((rx_type == FIS_DMA_SETUP) || (rx_type == FIS_DMA_ACTIVATE) ||
                          ((rx_type == FIS_PIO_SETUP) && !(pio_setup_ok && pt_data_in)));

  // Judge the log page; it must name an aborted tag, with NQ clear and no error in the ending status
  assign log_end = recovering && (pio_data_end || pio_data_bad || special_register);
  assign log_good = pio_data_end && !pio_end_error && !log_word[7] && log_tag_aborted;
  assign log_accept = run && log_end && log_good;

  // Issue the log read once the drive has answered every command FIS sent before the error
  assign log_ready_to_issue = recovering && !log_issued && !command_held && !device_busy && !data_phase_open;
  assign pt_ready_to_issue = pt_pending && !pt_issued && !recovering && !reissue_valid && queue_idle &&
                             !command_held && !device_busy && !data_phase_open && !queue_error;
  assign reissue_take = run && !recovering && !queue_error && reissue_valid && !command_held;

  // Command and transmit frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      command_held <= 1'b0;
      command_special <= 1'b0;
      command_write <= 1'b0;
      command_tag <= '0;
      command_lba <= '0;
      command_count <= '0;
      device_busy <= 1'b1;
      retry_count <= '0;
      sending_data <= 1'b0;
      tx_index <= '0;
      special_wait <= 1'b0;
    end else if (!run) begin
      command_held <= 1'b0;
      device_busy <= 1'b1;
      retry_count <= '0;
      sending_data <= 1'b0;
      special_wait <= 1'b0;
    end else begin
      if (queue_error) begin
        command_held <= 1'b0;
      end else if (issue_valid) begin
        command_held <= 1'b1;
        command_special <= 1'b0;
        command_write <= cmd_write;
        command_tag <= cmd_tag;
        command_lba <= cmd_lba;
        command_count <= cmd_count;
        retry_count <= '0;
      end else if (reissue_take) begin
        command_held <= 1'b1;
        command_special <= 1'b0;
        command_write <= reissue_write;
        command_tag <= reissue_tag;
        command_lba <= reissue_lba;
        command_count <= reissue_count;
        retry_count <= '0;
      end else if (log_ready_to_issue || pt_ready_to_issue) begin
        command_held <= 1'b1;
        command_special <= 1'b1;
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
          special_wait <= command_special;
        end else begin
          retry_count <= retry_count + 2'd1;
        end
      end
      if (rx_good && (rx_type == FIS_REG_D2H) && !rx_status[STATUS_BSY]) begin
        device_busy <= 1'b0;
        special_wait <= 1'b0;
      end
      if (rx_good && (rx_type == FIS_PIO_SETUP) && pio_setup_ok) begin
        special_wait <= 1'b0;
      end
      if (pio_data_end || pio_data_bad) begin
        device_busy <= 1'b0;
      end
    end
  end

  // Recovery and pass-through state
  always_ff @(posedge clk) begin
    if (rst) begin
      recovering <= 1'b0;
      log_issued <= 1'b0;
      pt_pending <= 1'b0;
      pt_issued <= 1'b0;
      pio_end <= 1'b0;
      pt_end <= 1'b0;
      pt_end_failed <= 1'b0;
      pt_end_refused <= 1'b0;
      pt_relink <= 1'b0;
    end else begin
      pt_end <= 1'b0;
      pt_end_failed <= 1'b0;
      pt_end_refused <= 1'b0;
      pt_relink <= 1'b0;
      if (!run) begin
        recovering <= 1'b0;
        log_issued <= 1'b0;
        pio_end <= 1'b0;
        pt_issued <= 1'b0;
        if (pt_pending) begin
          pt_pending <= 1'b0;
          pt_end <= 1'b1;
          pt_end_failed <= 1'b1;
        end
      end else begin
        if (queue_error) begin
          recovering <= 1'b1;
          log_issued <= 1'b0;
        end else if (log_ready_to_issue) begin
          log_issued <= 1'b1;
        end else if (log_accept) begin
          recovering <= 1'b0;
          log_issued <= 1'b0;
        end
        if (pt_start && !pt_pending) begin
          pt_pending <= 1'b1;
        end
        if (pt_ready_to_issue) begin
          pt_issued <= 1'b1;
        end
        if (pt_issued && (pio_data_end || pio_data_bad)) begin
          pio_end <= 1'b1;
        end
        if (pt_unexpected) begin
          pt_pending <= 1'b0;
          pt_issued <= 1'b0;
          pio_end <= 1'b0;
          pt_end <= 1'b1;
          pt_end_refused <= 1'b1;
          pt_relink <= 1'b1;
        end else if (pt_issued && (special_register || (pio_end && pt_drained))) begin
          pt_pending <= 1'b0;
          pt_issued <= 1'b0;
          pio_end <= 1'b0;
          pt_end <= 1'b1;
        end
      end
    end
  end

  // Hold the outcome of the pass-through for the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pt_status <= '0;
      pt_error <= '0;
      pt_data_error <= 1'b0;
    end else if (pt_start && !pt_pending) begin
      pt_status <= '0;
      pt_error <= '0;
      pt_data_error <= 1'b0;
    end else if (pt_issued && special_register) begin
      pt_status <= rx_status;
      pt_error <= rx_error;
    end else if (pt_issued && rx_good && (rx_type == FIS_PIO_SETUP) && pio_setup_ok) begin
      pt_status <= rx_end_status;
      pt_error <= rx_pio_error;
    end else if (pt_issued && pio_data_bad) begin
      pt_data_error <= 1'b1;
    end
  end

  assign pt_waiting = pt_issued && !pio_end;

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
      if (write_started) begin
        write_active <= 1'b1;
        write_activated <= rx_auto;
        write_tag <= lookup_tag;
        write_words_left <= rx_count[11:1];
      end
    end
  end

  // Read data phase; the dword after the transfer count is the CRC
  assign read_take = run && read_dword && (read_active || pio_active) && !crc_seen && (read_dwords_left != 12'd0);
  assign push_valid = read_take && read_half && !recovering && !pt_issued;
  assign window_push = read_take && pt_issued;
  assign window_push_data = rx_dword;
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

  // Keep the first byte of the log page, which names the failing tag
  always_ff @(posedge clk) begin
    if (rst) begin
      log_word <= '0;
    end else if (read_take && pio_first && recovering) begin
      log_word <= rx_dword[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      pio_active <= 1'b0;
      pio_first <= 1'b0;
      pio_end_error <= 1'b0;
      read_sector <= '0;
      read_word <= '0;
      read_dwords_left <= '0;
      read_half <= 1'b0;
      crc_seen <= 1'b0;
      data_error <= 1'b0;
    end else if (!run) begin
      read_active <= 1'b0;
      pio_active <= 1'b0;
      read_half <= 1'b0;
    end else if (rx_frame_start) begin
      crc_seen <= 1'b0;
      data_error <= 1'b0;
    end else if (read_dword) begin
      if (!(read_active || pio_active) || crc_seen) begin
        data_error <= 1'b1;
      end else if (read_dwords_left == 12'd0) begin
        crc_seen <= 1'b1;
      end else begin
        read_dwords_left <= read_dwords_left - 12'd1;
        read_half <= !read_half;
        pio_first <= 1'b0;
        if (read_half) begin
          read_word <= read_word + 6'd1;
          if (read_word == 6'd63) begin
            read_sector <= sector_next(read_sector);
          end
        end
      end
    end else if (rx_frame_done && (rx_type == FIS_DATA)) begin
      if (rx_frame_good || pio_active) begin
        read_active <= 1'b0;
        pio_active <= 1'b0;
      end
    end else if (rx_good && (rx_type == FIS_DMA_SETUP) && setup_ok && rx_direction) begin
      read_active <= 1'b1;
      read_sector <= lookup_sector;
      read_word <= '0;
      read_dwords_left <= rx_count;
      read_half <= 1'b0;
    end else if (rx_good && (rx_type == FIS_PIO_SETUP) && pio_setup_ok) begin
      pio_active <= 1'b1;
      pio_first <= 1'b1;
      pio_end_error <= rx_end_status[STATUS_ERR];
      read_dwords_left <= 12'd128;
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
      rx_end_status <= '0;
      rx_pio_error <= '0;
      rx_pio_count_ok <= 1'b0;
    end else if (rx_frame_start) begin
      rx_index <= '0;
      rx_type <= '0;
      rx_word1 <= '0;
      rx_count_bad <= 1'b1;
      rx_pio_count_ok <= 1'b0;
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
          if (rx_dword[7:0] == FIS_PIO_SETUP) begin
            rx_pio_error <= rx_dword[31:24];
          end
        end
        3'd1: rx_word1 <= rx_dword;
        3'd3: rx_end_status <= rx_dword[31:24];
        3'd4: rx_pio_count_ok <= (rx_type == FIS_PIO_SETUP) && (rx_dword[15:0] == 16'd512);
        3'd5: begin
          rx_count <= rx_dword[13:2];
          rx_count_bad <= (rx_dword[31:14] != 18'b0) || (rx_dword[13] && (rx_dword[12:0] != 13'b0)) ||
                          (rx_dword[2:0] != 3'b0) || (rx_dword[13:0] == 14'b0);
        end
        default: ;
      endcase
    end
  end

  // Report completions and errors; the abort follows the SActive completions of its FIS in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid <= 1'b0;
      abort_queue <= 1'b0;
      fail_cause <= '0;
    end else begin
      complete_valid <= 1'b0;
      abort_queue <= queue_error;
      fail_cause <= '0;
      if (run && rx_good && (rx_type == FIS_SET_DEVICE_BITS) && !second_error) begin
        complete_valid <= 1'b1;
      end
      if (run && ((rx_good && (rx_type == FIS_REG_D2H) && rx_status[STATUS_DF] && !recovering && !pt_issued) ||
                  second_error || (log_end && !log_good))) begin
        fail_cause[CAUSE_NCQ_ERROR] <= 1'b1;
      end
      if (run && ((tx_frame_done && !tx_frame_good && (sending_data || (retry_count == 2'd3))) ||
                  (rx_frame_done && !rx_frame_good && (rx_type == FIS_DATA) && !(pio_active && !recovering)))) begin
        fail_cause[CAUSE_LINK_ERROR] <= 1'b1;
      end
      if (run && !pt_unexpected &&
                 ((rx_good && (rx_type == FIS_DMA_SETUP) && !setup_ok) ||
                  (rx_good && (rx_type == FIS_DMA_ACTIVATE) && !(write_active && !write_activated)) ||
                  (rx_good && (rx_type == FIS_DATA) && (data_error || !crc_seen || (read_dwords_left != 12'd0))) ||
                  (rx_good && (rx_type == FIS_PIO_SETUP) && !pio_setup_ok) ||
                  (queue_error && data_phase_open) ||
                  (accept && (write_data_tag != write_tag)))) begin
        fail_cause[CAUSE_PROTOCOL] <= 1'b1;
      end
    end
  end

endmodule
