// UAS command unit
module uas_command (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        scan_en,

  // Packet bridge, OUT side
  input  logic        out_valid,
  input  logic [3:0]  out_endpoint,
  input  logic [9:0]  out_length,
  input  logic        out_slot,
  output logic        out_release,
  output logic        out_read_enable,
  output logic [7:0]  out_read_address,
  input  logic [31:0] out_read_data,

  // Packet bridge, IN side
  input  logic        in_ready,
  input  logic        in_slot,
  output logic        in_write_enable,
  output logic [7:0]  in_write_address,
  output logic [31:0] in_write_data,
  output logic        in_commit,
  output logic [3:0]  in_endpoint,
  output logic [9:0]  in_length,
  input  logic        usb_bus_reset,
  input  logic        utmi_in_reset,

  // Mirror engine
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [4:0]  cmd_slot,
  output logic        cmd_write,
  output logic        cmd_lun,
  output logic [47:0] cmd_lba,
  output logic [15:0] cmd_blocks,
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [4:0]  fill_slot,
  input  logic [5:0]  fill_sector,
  input  logic [4:0]  fill_count,
  input  logic        fill_first,
  output logic        fill_done_valid,
  output logic [4:0]  fill_done_slot,
  input  logic        send_valid,
  output logic        send_ready,
  input  logic [4:0]  send_slot,
  input  logic [5:0]  send_sector,
  input  logic [4:0]  send_count,
  input  logic        send_first,
  input  logic        send_error,
  input  logic        status_valid,
  output logic        status_ready,
  input  logic [4:0]  status_slot,
  input  logic [1:0]  status_code,

  // Sector buffer, crossbar requester 0
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_address,
  output logic [63:0] req_write_data,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_read_data,

  // Sector allocator, release port 1
  output logic        release_valid,
  output logic [5:0]  release_sector,

  // Control relay
  output logic        relay_out_valid,
  output logic        relay_out_iu,
  output logic [9:0]  relay_out_length,
  input  logic        relay_read_enable,
  input  logic [6:0]  relay_read_address,
  output logic [31:0] relay_read_data,
  input  logic        relay_out_release,
  input  logic        relay_in_request,
  output logic        relay_in_grant,
  input  logic        relay_in_write_enable,
  input  logic [6:0]  relay_in_write_address,
  input  logic [31:0] relay_in_write_data,
  input  logic        relay_in_commit,
  input  logic        relay_in_cancel,
  input  logic [3:0]  relay_in_endpoint,
  input  logic [9:0]  relay_in_length,
  input  logic        relay_answer_valid,
  output logic        relay_answer_ready,
  input  logic [1:0]  relay_answer_kind,
  input  logic [7:0]  relay_answer_status,
  input  logic [3:0]  relay_answer_sense_key,
  input  logic [7:0]  relay_answer_sense_code,
  input  logic [7:0]  relay_answer_sense_qualifier,
  output logic        relay_iu_open,
  input  logic        relay_discard,
  output logic        discard_event,

  // Memory test of the tag context
  input  logic        bist_mode,
  input  logic        bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_expect_value,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_error,
  output logic        busy,
  output logic        buffer_wake
);

  import uddevalla_pkg::*;

  localparam logic [1:0] KIND_READ_READY = 2'd0;
  localparam logic [1:0] KIND_WRITE_READY = 2'd1;
  localparam logic [1:0] KIND_SENSE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [7:0] SCSI_GOOD = 8'h00;
  localparam logic [7:0] SCSI_CHECK_CONDITION = 8'h02;
  localparam logic [7:0] SCSI_TASK_SET_FULL = 8'h28;
  localparam logic [7:0] OVERLAPPED_TAG_ATTEMPTED = 8'h0A;

  localparam logic [1:0] MOVE_OUT = 2'd0;
  localparam logic [1:0] MOVE_ZERO = 2'd1;
  localparam logic [1:0] MOVE_IN = 2'd2;

  localparam logic [1:0] FIELD_LBA = 2'd0;
  localparam logic [1:0] FIELD_CONTEXT = 2'd1;
  localparam logic [1:0] FIELD_LINK = 2'd2;
  localparam logic [1:0] FIELD_PROGRESS = 2'd3;

  localparam logic [1:0] ACCEPT_STATUS = 2'd0;
  localparam logic [1:0] ACCEPT_FILL = 2'd1;
  localparam logic [1:0] ACCEPT_SEND = 2'd2;

  typedef enum logic [3:0] {
    JOB_IDLE,
    JOB_DISCARD,
    JOB_PARSE,
    JOB_SCAN,
    JOB_DECIDE,
    JOB_STORE,
    JOB_BUILD,
    JOB_MOVE,
    JOB_ACCEPT,
    JOB_ISSUE
  } job_t;

  job_t        job;
  logic [2:0]  job_step;
  logic [1:0]  accept_kind;
  logic [4:0]  job_slot;
  logic [1:0]  job_code;
  logic        job_open;
  logic        job_last;
  logic [15:0] job_progress;
  logic        job_ready_sent;
  logic [4:0]  job_count;
  logic [1:0]  move_mode;
  logic [4:0]  store_slot;

  // Slot queue waiting for the engine
  logic [4:0]  queue_head;
  logic [4:0]  queue_tail;
  logic [5:0]  queue_count;

  // Active data phases
  logic        fill_busy;
  logic [4:0]  fill_current_slot;
  logic [5:0]  fill_current_sector;
  logic [4:0]  fill_remaining;
  logic        fill_next_valid;
  logic [4:0]  fill_next_slot;
  logic [5:0]  fill_next_sector;
  logic [4:0]  fill_next_count;
  logic        send_busy;
  logic [4:0]  send_current_slot;
  logic [5:0]  send_current_sector;
  logic [4:0]  send_remaining;
  logic        send_failed;
  logic        data_in_open;

  // Pending status pipe IU
  logic        iu_pending;
  logic        iu_relay;
  logic [1:0]  iu_kind;
  logic [15:0] iu_tag;
  logic [7:0]  iu_status;
  logic [3:0]  iu_sense_key;
  logic [7:0]  iu_sense_code;
  logic [7:0]  iu_sense_qualifier;

  // Relay state
  logic        relay_out_owned;
  logic [15:0] relay_tag;
  logic        relay_data_open;
  logic        head_relay_wait;
  logic        answer_take;
  logic        iu_busy;

  // Resets of the host side
  logic        discard_pending;
  logic        discard_full;
  logic [5:0]  drain_count;
  logic        utmi_in_reset_last;

  logic [1:0]  head_settle;
  logic [1:0]  in_settle;
  logic        move_commit;

  // Context SRAM request
  logic        context_enable;
  logic        context_write;
  logic [5:0]  context_address;
  logic [1:0]  context_field;
  logic        sram_enable;
  logic        sram_write;
  logic [5:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [1:0]  sram_field;
  logic [63:0] sram_write_mask;
  logic [63:0] sram_read_data;

  // Submodule wires
  logic        parser_start;
  logic        parser_read_enable;
  logic [7:0]  parser_read_address;
  logic        parser_done;
  logic        parser_hardware;
  logic        parser_write;
  logic        parser_zero_length;
  logic [15:0] parser_tag;
  logic        parser_lun;
  logic [47:0] parser_lba;
  logic [15:0] parser_blocks;

  logic [31:0] open;
  logic        free_available;
  logic [4:0]  free_slot;
  logic        table_open_set;
  logic        table_engine_set;
  logic        table_close;
  logic [4:0]  table_slot;
  logic        table_discard;
  logic        scan_start;
  logic        scan_read;
  logic [5:0]  scan_address;
  logic        scan_done;
  logic        scan_match;

  logic        builder_start;
  logic        builder_write_enable;
  logic [7:0]  builder_write_address;
  logic [31:0] builder_write_data;
  logic        builder_commit;
  logic [9:0]  builder_commit_length;
  logic        builder_done;

  logic        mover_start;
  logic        mover_done;
  logic        mover_active;
  logic        mover_out_read_enable;
  logic [7:0]  mover_out_read_address;
  logic        mover_in_write_enable;
  logic [7:0]  mover_in_write_address;
  logic [31:0] mover_in_write_data;

  // Scheduler conditions
  logic        head_free;
  logic        in_free;
  logic        draining;
  logic        fill_open;
  logic        fill_early;
  logic        send_open;
  logic        send_skip;
  logic        status_blocked;
  logic        answer_allowed;
  logic        duplicate;
  logic        need_ready;

  // The first chunk is taken from the ready flag in the context instead, which also
  // covers a read whose first chunk failed and whose later chunk still carries data.
  logic        unused_first;
  assign unused_first = fill_first ^ send_first;

  assign iu_busy = iu_pending || answer_take;
  assign head_free = out_valid && !relay_out_owned && head_settle == 2'd0;
  assign in_free = in_ready && !relay_in_grant && in_settle == 2'd0;
  assign draining = drain_count != 6'd0 || utmi_in_reset;
  assign fill_open = open[fill_current_slot];

  // Take the next fill once the last packet of the current one has arrived, so that
  // its WRITE READY goes out ahead of the last sector copy
  assign fill_early = fill_valid && fill_busy && !fill_next_valid && !iu_busy && fill_open
                      && fill_remaining == 5'd1 && head_free && !draining && out_endpoint == EP_DATA_OUT;
  assign send_open = open[send_current_slot];
  assign send_skip = send_failed || !send_open;
  assign status_blocked = send_busy && send_current_slot == status_slot;
  assign answer_allowed = relay_answer_kind != KIND_READ_READY || (!data_in_open && !send_busy);
  assign duplicate = scan_match || (relay_iu_open && relay_tag == parser_tag);
  assign need_ready = job_open && !job_ready_sent && !(accept_kind == ACCEPT_SEND && send_failed);

  // Detect the start of a UTMI reset
  always_ff @(posedge clk) begin
    if (rst) begin
      utmi_in_reset_last <= 1'b0;
    end else begin
      utmi_in_reset_last <= utmi_in_reset;
    end
  end

  // Run one job at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      job <= JOB_IDLE;
      job_step <= '0;
      accept_kind <= ACCEPT_STATUS;
      job_slot <= '0;
      job_code <= '0;
      job_open <= 1'b0;
      job_last <= 1'b0;
      job_progress <= '0;
      job_ready_sent <= 1'b0;
      job_count <= '0;
      move_mode <= MOVE_OUT;
      store_slot <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      fill_busy <= 1'b0;
      fill_current_slot <= '0;
      fill_current_sector <= '0;
      fill_remaining <= '0;
      fill_next_valid <= 1'b0;
      fill_next_slot <= '0;
      fill_next_sector <= '0;
      fill_next_count <= '0;
      send_busy <= 1'b0;
      send_current_slot <= '0;
      send_current_sector <= '0;
      send_remaining <= '0;
      send_failed <= 1'b0;
      data_in_open <= 1'b0;
      iu_pending <= 1'b0;
      iu_relay <= 1'b0;
      iu_kind <= KIND_SENSE;
      iu_tag <= '0;
      iu_status <= '0;
      iu_sense_key <= '0;
      iu_sense_code <= '0;
      iu_sense_qualifier <= '0;
      relay_out_owned <= 1'b0;
      relay_out_iu <= 1'b0;
      relay_tag <= '0;
      relay_iu_open <= 1'b0;
      relay_data_open <= 1'b0;
      relay_in_grant <= 1'b0;
      head_relay_wait <= 1'b0;
      answer_take <= 1'b0;
      discard_pending <= 1'b0;
      discard_full <= 1'b0;
      discard_event <= 1'b0;
      drain_count <= '0;
      head_settle <= '0;
      in_settle <= '0;
      out_release <= 1'b0;
      move_commit <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_slot <= '0;
      cmd_write <= 1'b0;
      cmd_lun <= 1'b0;
      cmd_lba <= '0;
      cmd_blocks <= '0;
      fill_done_valid <= 1'b0;
      fill_done_slot <= '0;
      release_valid <= 1'b0;
      release_sector <= '0;
    end else begin
      out_release <= 1'b0;
      move_commit <= 1'b0;
      fill_done_valid <= 1'b0;
      release_valid <= 1'b0;
      discard_event <= 1'b0;
      answer_take <= 1'b0;

      if (job_step != 3'd7) begin
        job_step <= job_step + 3'd1;
      end

      if (head_settle != 2'd0) begin
        head_settle <= head_settle - 2'd1;
      end

      if (in_settle != 2'd0) begin
        in_settle <= in_settle - 2'd1;
      end

      if (drain_count != 6'd0) begin
        drain_count <= drain_count - 6'd1;
      end

      // Hand the engine its command
      if (cmd_valid && cmd_ready) begin
        cmd_valid <= 1'b0;
      end

      // Release the head packet for the relay
      if (relay_out_owned && relay_out_release) begin
        relay_out_owned <= 1'b0;
        out_release <= 1'b1;
        head_settle <= 2'd3;
      end

      // Close the relay's IN packet
      if (relay_in_grant && (relay_in_commit || relay_in_cancel)) begin
        relay_in_grant <= 1'b0;
        in_settle <= 2'd3;
      end

      if (!relay_iu_open) begin
        head_relay_wait <= 1'b0;
      end

      // Take a relay answer one cycle after choosing it
      if (answer_take) begin
        if (relay_iu_open) begin
          iu_pending <= 1'b1;
          iu_relay <= 1'b1;
          iu_kind <= relay_answer_kind;
          iu_tag <= relay_tag;
          iu_status <= relay_answer_status;
          iu_sense_key <= relay_answer_sense_key;
          iu_sense_code <= relay_answer_sense_code;
          iu_sense_qualifier <= relay_answer_sense_qualifier;
          if (relay_answer_kind == KIND_READ_READY) begin
            relay_data_open <= 1'b1;
          end else begin
            relay_iu_open <= 1'b0;
            relay_data_open <= 1'b0;
            if (relay_out_owned && relay_out_iu) begin
              relay_out_owned <= 1'b0;
              out_release <= 1'b1;
              head_settle <= 2'd3;
            end
          end
        end
      end

      case (job)
        JOB_IDLE: begin
          job_step <= '0;
          if (discard_pending) begin
            job <= JOB_DISCARD;
          end else if (relay_in_request && in_free && !iu_busy && !relay_answer_valid) begin
            relay_in_grant <= 1'b1;
          end else if (iu_pending && in_free) begin
            job <= JOB_BUILD;
          end else if (send_busy && send_skip) begin
            release_valid <= 1'b1;
            release_sector <= send_current_sector;
            send_current_sector <= sector_next(send_current_sector);
            send_remaining <= send_remaining - 5'd1;
            if (send_remaining == 5'd1) begin
              send_busy <= 1'b0;
            end
          end else if (send_busy && in_free && !iu_busy) begin
            job <= JOB_MOVE;
            move_mode <= MOVE_IN;
          end else if (fill_busy && !fill_open) begin
            job <= JOB_MOVE;
            move_mode <= MOVE_ZERO;
          end else if (fill_early) begin
            job <= JOB_ACCEPT;
            accept_kind <= ACCEPT_FILL;
          end else if (fill_busy && head_free && !draining && out_endpoint == EP_DATA_OUT) begin
            job <= JOB_MOVE;
            move_mode <= MOVE_OUT;
          end else if (head_free && (draining || (out_endpoint != EP_CONTROL && out_endpoint != EP_COMMAND && out_endpoint != EP_DATA_OUT))) begin
            out_release <= 1'b1;
            head_settle <= 2'd3;
          end else if (head_free && out_endpoint == EP_CONTROL) begin
            relay_out_owned <= 1'b1;
            relay_out_iu <= 1'b0;
          end else if (relay_answer_valid && !iu_busy && answer_allowed) begin
            answer_take <= 1'b1;
          end else if (head_free && out_endpoint == EP_COMMAND && !iu_busy && !(head_relay_wait && relay_iu_open)) begin
            job <= JOB_PARSE;
          end else if (status_valid && !iu_busy && !status_blocked) begin
            job <= JOB_ACCEPT;
            accept_kind <= ACCEPT_STATUS;
          end else if (fill_valid && !fill_busy && !iu_busy) begin
            job <= JOB_ACCEPT;
            accept_kind <= ACCEPT_FILL;
          end else if (send_valid && !send_busy && !iu_busy && !relay_data_open) begin
            job <= JOB_ACCEPT;
            accept_kind <= ACCEPT_SEND;
          end else if (queue_count != 6'd0 && !cmd_valid) begin
            job <= JOB_ISSUE;
          end
        end

        // Drop every open tag
        // Slots already given to the engine stay taken until their status arrives.
        JOB_DISCARD: begin
          discard_pending <= 1'b0;
          discard_full <= 1'b0;
          queue_count <= '0;
          data_in_open <= 1'b0;
          head_relay_wait <= 1'b0;
          if (discard_full || !iu_relay) begin
            iu_pending <= 1'b0;
          end
          if (discard_full) begin
            discard_event <= 1'b1;
            drain_count <= 6'd63;
            relay_iu_open <= 1'b0;
            relay_data_open <= 1'b0;
            relay_out_owned <= 1'b0;
            relay_in_grant <= 1'b0;
            in_settle <= 2'd3;
          end
          job <= JOB_IDLE;
        end

        JOB_PARSE: begin
          if (parser_done) begin
            job <= JOB_SCAN;
            job_step <= '0;
          end
        end

        JOB_SCAN: begin
          if (scan_done) begin
            job <= JOB_DECIDE;
          end
        end

        // Sort the command IU
        JOB_DECIDE: begin
          job <= JOB_IDLE;
          if (duplicate) begin
            iu_pending <= 1'b1;
            iu_relay <= 1'b0;
            iu_kind <= KIND_RESPONSE;
            iu_tag <= parser_tag;
            iu_status <= OVERLAPPED_TAG_ATTEMPTED;
            out_release <= 1'b1;
            head_settle <= 2'd3;
          end else if (!parser_hardware) begin
            if (relay_iu_open) begin
              head_relay_wait <= 1'b1;
            end else begin
              relay_iu_open <= 1'b1;
              relay_tag <= parser_tag;
              relay_out_owned <= 1'b1;
              relay_out_iu <= 1'b1;
            end
          end else if (parser_zero_length || !free_available) begin
            iu_pending <= 1'b1;
            iu_relay <= 1'b0;
            iu_kind <= KIND_SENSE;
            iu_tag <= parser_tag;
            iu_status <= parser_zero_length ? SCSI_GOOD : SCSI_TASK_SET_FULL;
            out_release <= 1'b1;
            head_settle <= 2'd3;
          end else begin
            store_slot <= free_slot;
            job <= JOB_STORE;
            job_step <= '0;
          end
        end

        // Write the context and link the slot behind the queue tail
        JOB_STORE: begin
          if (job_step == 3'd2) begin
            queue_tail <= store_slot;
            if (queue_count == 6'd0) begin
              queue_head <= store_slot;
            end
            queue_count <= queue_count + 6'd1;
            out_release <= 1'b1;
            head_settle <= 2'd3;
            job <= JOB_IDLE;
          end
        end

        JOB_BUILD: begin
          if (builder_done) begin
            iu_pending <= 1'b0;
            in_settle <= 2'd3;
            job <= JOB_IDLE;
          end
        end

        // Finish one sector
        JOB_MOVE: begin
          if (mover_done) begin
            job <= JOB_IDLE;
            if (move_mode == MOVE_IN) begin
              move_commit <= 1'b1;
              in_settle <= 2'd3;
              release_valid <= 1'b1;
              release_sector <= send_current_sector;
              send_current_sector <= sector_next(send_current_sector);
              send_remaining <= send_remaining - 5'd1;
              if (send_remaining == 5'd1) begin
                send_busy <= 1'b0;
              end
            end else begin
              if (move_mode == MOVE_OUT) begin
                out_release <= 1'b1;
                head_settle <= 2'd3;
              end
              fill_current_sector <= sector_next(fill_current_sector);
              fill_remaining <= fill_remaining - 5'd1;
              if (fill_remaining == 5'd1) begin
                fill_busy <= fill_next_valid;
                fill_done_valid <= 1'b1;
                fill_done_slot <= fill_current_slot;
                fill_next_valid <= 1'b0;
                if (fill_next_valid) begin
                  fill_current_slot <= fill_next_slot;
                  fill_current_sector <= fill_next_sector;
                  fill_remaining <= fill_next_count;
                end
              end
            end
          end
        end

        // Take a status, fill or send request and read the slot's tag word
        JOB_ACCEPT: begin
          case (job_step)
            3'd0: begin
              case (accept_kind)
                ACCEPT_FILL: begin
                  job_slot <= fill_slot;
                  job_count <= fill_count;
                  if (fill_busy) begin
                    fill_next_slot <= fill_slot;
                    fill_next_sector <= fill_sector;
                    fill_next_count <= fill_count;
                  end else begin
                    fill_current_slot <= fill_slot;
                    fill_current_sector <= fill_sector;
                    fill_remaining <= fill_count;
                  end
                end
                ACCEPT_SEND: begin
                  job_slot <= send_slot;
                  job_count <= send_count;
                  send_current_slot <= send_slot;
                  send_current_sector <= send_sector;
                  send_remaining <= send_count;
                  send_failed <= send_error;
                end
                default: begin
                  job_slot <= status_slot;
                  job_code <= status_code;
                end
              endcase
            end
            3'd1: begin
              job_open <= open[job_slot];
            end
            // The tag goes straight to the idle IU register, which only this job can load now
            3'd4: begin
              job_progress <= sram_read_data[31:16] + 16'(job_count);
              job_last <= sram_read_data[31:16] + 16'(job_count) == sram_read_data[47:32];
              job_ready_sent <= sram_read_data[13];
              iu_tag <= sram_read_data[63:48];
              if (accept_kind == ACCEPT_STATUS) begin
                job <= JOB_IDLE;
                if (job_open) begin
                  iu_pending <= 1'b1;
                  iu_relay <= 1'b0;
                  iu_kind <= KIND_SENSE;
                  iu_status <= job_code == STATUS_GOOD ? SCSI_GOOD : SCSI_CHECK_CONDITION;
                  iu_sense_key <= (job_code == STATUS_MEDIUM_ERROR || job_code == STATUS_WRITE_ERROR) ? 4'h3 : 4'hB;
                  iu_sense_code <= job_code == STATUS_MEDIUM_ERROR ? 8'h11 : (job_code == STATUS_WRITE_ERROR ? 8'h0C : 8'h00);
                  iu_sense_qualifier <= 8'h00;
                end
              end
            end
            3'd5: begin
              job <= JOB_IDLE;
              job_ready_sent <= job_ready_sent || need_ready;
              if (need_ready) begin
                iu_pending <= 1'b1;
                iu_relay <= 1'b0;
                iu_kind <= accept_kind == ACCEPT_SEND ? KIND_READ_READY : KIND_WRITE_READY;
              end
              if (accept_kind == ACCEPT_SEND) begin
                send_busy <= 1'b1;
                data_in_open <= job_open && !job_last;
              end else if (fill_busy) begin
                fill_next_valid <= 1'b1;
              end else begin
                fill_busy <= 1'b1;
              end
            end
            default: begin
            end
          endcase
        end

        // Load the next queued command for the engine
        JOB_ISSUE: begin
          if (job_step == 3'd1) begin
            cmd_slot <= queue_head;
          end
          if (job_step == 3'd3) begin
            cmd_lba <= sram_read_data[47:0];
          end
          if (job_step == 3'd4) begin
            cmd_blocks <= sram_read_data[47:32];
            cmd_lun <= sram_read_data[15];
            cmd_write <= sram_read_data[14];
            cmd_valid <= 1'b1;
            queue_head <= sram_read_data[4:0];
            queue_count <= queue_count - 6'd1;
            job <= JOB_IDLE;
          end
        end

        default: begin
          job <= JOB_IDLE;
        end
      endcase

      // Collect discard requests after the discard job clears the last one
      if (usb_bus_reset || (utmi_in_reset && !utmi_in_reset_last)) begin
        discard_pending <= 1'b1;
        discard_full <= 1'b1;
      end else if (relay_discard) begin
        discard_pending <= 1'b1;
      end
    end
  end

  // Handshakes with the engine
  assign fill_ready = job == JOB_ACCEPT && job_step == 3'd0 && accept_kind == ACCEPT_FILL;
  assign send_ready = job == JOB_ACCEPT && job_step == 3'd0 && accept_kind == ACCEPT_SEND;
  assign status_ready = job == JOB_ACCEPT && job_step == 3'd0 && accept_kind == ACCEPT_STATUS;
  assign relay_answer_ready = answer_take;

  // Slot table operations
  always_comb begin
    table_open_set = 1'b0;
    table_engine_set = 1'b0;
    table_close = 1'b0;
    table_slot = job_slot;
    if (job == JOB_STORE) begin
      table_open_set = job_step == 3'd2;
      table_slot = store_slot;
    end
    if (job == JOB_ISSUE) begin
      table_engine_set = job_step == 3'd4;
      table_slot = cmd_slot;
    end
    if (job == JOB_ACCEPT) begin
      table_close = job_step == 3'd4 && accept_kind == ACCEPT_STATUS;
    end
  end

  assign table_discard = job == JOB_DISCARD;

  // Context requests of the jobs
  // Word 2t holds the LBA. Word 2t+1 holds tag, blocks, progress, LUN, write, ready sent and the queue link.
  always_comb begin
    context_enable = 1'b0;
    context_write = 1'b0;
    context_address = '0;
    context_field = FIELD_LBA;
    case (job)
      JOB_STORE: begin
        context_enable = 1'b1;
        context_write = 1'b1;
        case (job_step)
          3'd0: begin
            context_address = {store_slot, 1'b0};
            context_field = FIELD_LBA;
          end
          3'd1: begin
            context_address = {store_slot, 1'b1};
            context_field = FIELD_CONTEXT;
          end
          default: begin
            context_enable = queue_count != 6'd0;
            context_address = {queue_tail, 1'b1};
            context_field = FIELD_LINK;
          end
        endcase
      end
      JOB_ACCEPT: begin
        context_enable = job_step == 3'd1 || (job_step == 3'd5 && accept_kind != ACCEPT_STATUS);
        context_write = job_step == 3'd5;
        context_address = {job_slot, 1'b1};
        context_field = FIELD_PROGRESS;
      end
      JOB_ISSUE: begin
        context_enable = job_step == 3'd0 || job_step == 3'd1;
        context_address = {queue_head, job_step[0]};
      end
      default: begin
      end
    endcase
  end

  // Register the context SRAM controls
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_field <= FIELD_LBA;
    end else if (scan_read) begin
      sram_enable <= 1'b1;
      sram_write <= 1'b0;
      sram_address <= scan_address;
    end else begin
      sram_enable <= context_enable;
      sram_write <= context_write;
      sram_address <= context_address;
      sram_field <= context_field;
    end
  end

  // Form the write data from fields that hold still until the write
  always_comb begin
    case (sram_field)
      FIELD_CONTEXT: begin
        sram_write_data = {parser_tag, parser_blocks, 16'd0, parser_lun, parser_write, 14'd0};
        sram_write_mask = '1;
      end
      FIELD_LINK: begin
        sram_write_data = {59'd0, store_slot};
        sram_write_mask = 64'h0000_0000_0000_001F;
      end
      FIELD_PROGRESS: begin
        sram_write_data = {32'd0, job_progress, 2'd0, job_ready_sent, 13'd0};
        sram_write_mask = 64'h0000_0000_FFFF_2000;
      end
      default: begin
        sram_write_data = {16'd0, parser_lba};
        sram_write_mask = '1;
      end
    endcase
  end

  sram_1p_64x64 u_tag_context (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .enable          (sram_enable),
    .write           (sram_write),
    .address         (sram_address),
    .write_data      (sram_write_data),
    .write_mask      (sram_write_mask),
    .read_data       (sram_read_data),
    .clk_bist        (clk),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_value (bist_write_value),
    .bist_expect_value (bist_expect_value),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error)
  );

  uas_tag_table u_tag_table (
    .clk            (clk),
    .rst            (rst),
    .open_set       (table_open_set),
    .engine_set     (table_engine_set),
    .close          (table_close),
    .slot           (table_slot),
    .discard        (table_discard),
    .open           (open),
    .free_available (free_available),
    .free_slot      (free_slot),
    .scan_start     (scan_start),
    .scan_tag       (parser_tag),
    .scan_read      (scan_read),
    .scan_address   (scan_address),
    .read_tag       (sram_read_data[63:48]),
    .scan_done      (scan_done),
    .scan_match     (scan_match)
  );

  assign parser_start = job == JOB_PARSE && job_step == 3'd0;
  assign scan_start = job == JOB_SCAN && job_step == 3'd0;
  assign builder_start = job == JOB_BUILD && job_step == 3'd0;
  assign mover_start = job == JOB_MOVE && job_step == 3'd0;

  uas_iu_parser u_iu_parser (
    .clk          (clk),
    .rst          (rst),
    .start        (parser_start),
    .slot         (out_slot),
    .length       (out_length),
    .read_enable  (parser_read_enable),
    .read_address (parser_read_address),
    .read_data    (out_read_data),
    .done         (parser_done),
    .hardware     (parser_hardware),
    .write        (parser_write),
    .zero_length  (parser_zero_length),
    .tag          (parser_tag),
    .lun          (parser_lun),
    .lba          (parser_lba),
    .blocks       (parser_blocks)
  );

  uas_iu_builder u_iu_builder (
    .clk             (clk),
    .rst             (rst),
    .start           (builder_start),
    .slot            (in_slot),
    .kind            (iu_kind),
    .tag             (iu_tag),
    .status          (iu_status),
    .sense_key       (iu_sense_key),
    .sense_code      (iu_sense_code),
    .sense_qualifier (iu_sense_qualifier),
    .write_enable    (builder_write_enable),
    .write_address   (builder_write_address),
    .write_data      (builder_write_data),
    .commit          (builder_commit),
    .commit_length   (builder_commit_length),
    .done            (builder_done)
  );

  uas_data_mover u_data_mover (
    .clk              (clk),
    .rst              (rst),
    .start            (mover_start),
    .mode             (move_mode),
    .sector           (move_mode == MOVE_IN ? send_current_sector : fill_current_sector),
    .out_slot         (out_slot),
    .in_slot          (in_slot),
    .done             (mover_done),
    .active           (mover_active),
    .out_read_enable  (mover_out_read_enable),
    .out_read_address (mover_out_read_address),
    .out_read_data    (out_read_data),
    .in_write_enable  (mover_in_write_enable),
    .in_write_address (mover_in_write_address),
    .in_write_data    (mover_in_write_data),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_address      (req_address),
    .req_write_data   (req_write_data),
    .req_ready        (req_ready),
    .rsp_valid        (rsp_valid),
    .rsp_read_data    (rsp_read_data)
  );

  // Share the OUT read port
  always_comb begin
    if (relay_out_owned) begin
      out_read_enable = relay_read_enable;
      out_read_address = {out_slot, relay_read_address};
    end else if (job == JOB_PARSE) begin
      out_read_enable = parser_read_enable;
      out_read_address = parser_read_address;
    end else begin
      out_read_enable = mover_out_read_enable;
      out_read_address = mover_out_read_address;
    end
  end

  assign relay_out_valid = relay_out_owned;
  assign relay_out_length = out_length;
  assign relay_read_data = out_read_data;

  // Share the IN write port and commit
  always_comb begin
    if (relay_in_grant) begin
      in_write_enable = relay_in_write_enable;
      in_write_address = {in_slot, relay_in_write_address};
      in_write_data = relay_in_write_data;
    end else if (job == JOB_BUILD) begin
      in_write_enable = builder_write_enable;
      in_write_address = builder_write_address;
      in_write_data = builder_write_data;
    end else begin
      in_write_enable = mover_in_write_enable;
      in_write_address = mover_in_write_address;
      in_write_data = mover_in_write_data;
    end
  end

  always_comb begin
    in_commit = 1'b0;
    in_endpoint = EP_STATUS;
    in_length = builder_commit_length;
    if (relay_in_grant) begin
      in_commit = relay_in_commit;
      in_endpoint = relay_in_endpoint;
      in_length = relay_in_length;
    end else if (builder_commit) begin
      in_commit = 1'b1;
    end else if (move_commit) begin
      in_commit = 1'b1;
      in_endpoint = EP_DATA_IN;
      in_length = 10'd512;
    end
  end

  // Ask for the clock while a job, a tag, a data phase or a settle count is open
  assign busy = job != JOB_IDLE || queue_count != '0 || fill_busy || fill_next_valid || send_busy
                || data_in_open || iu_pending || answer_take || relay_out_owned || relay_iu_open || relay_data_open
                || relay_in_grant || head_relay_wait || discard_pending || discard_full || discard_event
                || drain_count != '0 || head_settle != '0 || in_settle != '0 || out_release || move_commit || cmd_valid
                || fill_done_valid || release_valid || sram_enable || open != '0 || utmi_in_reset != utmi_in_reset_last;

  // Open the crossbar's gate a cycle ahead of the mover's first request
  assign buffer_wake = mover_start || mover_active;

endmodule
