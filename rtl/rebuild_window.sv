// Rebuild copy and moving window
module rebuild_window (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        stop,
  input  logic        start_source,
  input  logic [47:0] end_lba,
  input  logic        source_lost,
  input  logic        target_lost,

  output logic        active,
  output logic        source,
  output logic        target,
  output logic        holding,
  output logic        ready,
  output logic [44:0] window_position,
  output logic [44:0] next_position,
  input  logic        next_clear,

  output logic        reserve_request,
  output logic [4:0]  reserve_count,
  input  logic        reserve_grant,
  input  logic [5:0]  reserve_sector,

  output logic        issue_valid,
  output logic        issue_write,
  output logic [47:0] issue_lba,
  output logic [4:0]  issue_count,
  output logic [5:0]  issue_sector,
  input  logic        issue_taken,
  input  logic        issue_dropped,

  output logic        drop_valid,
  output logic [5:0]  drop_sector,
  output logic [4:0]  drop_count,
  input  logic        drop_taken,

  input  logic        read_done_valid,
  input  logic        read_done_error,
  input  logic        write_done_valid,
  input  logic        write_done_error,
  input  logic        fed,

  output logic        finished,
  output logic        aborted
);

  typedef enum logic [3:0] {
    COPY_IDLE,
    COPY_RESERVE,
    COPY_READ_ISSUE,
    COPY_READ_WAIT,
    COPY_WRITE_ISSUE,
    COPY_WRITE_WAIT,
    COPY_DONE,
    COPY_DROP,
    COPY_DROP_WAIT
  } copy_state_t;

  copy_state_t copy_state;
  logic        stopping;
  logic        clear_registered;
  logic        next_past_end;
  logic [4:0]  next_count;
  logic [4:0]  count;
  logic [5:0]  sector;
  logic        write_done_seen;
  logic        write_error_seen;
  logic        fed_seen;
  logic        advance;
  logic        settled;
  logic [47:0] next_remaining;

  // Window is ready once its copy is done, and moves one cycle after the clear flag
  assign ready = active && !stopping && (!holding || copy_state == COPY_DONE);
  assign advance = ready && clear_registered;
  assign settled = copy_state == COPY_IDLE || copy_state == COPY_DONE;

  // Precompute the size of the next chunk
  assign next_remaining = end_lba - {next_position, 3'b000};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_past_end <= 1'b0;
      next_count <= '0;
    end else begin
      next_past_end <= {next_position, 3'b000} >= end_lba;
      if (next_remaining >= 48'd8) begin
        next_count <= 5'd8;
      end else begin
        next_count <= {2'b00, next_remaining[2:0]};
      end
    end
  end

  // Requests towards the engine
  assign reserve_request = active && copy_state == COPY_RESERVE && !stopping;
  assign reserve_count = count;
  assign issue_valid = copy_state == COPY_READ_ISSUE || copy_state == COPY_WRITE_ISSUE;
  assign issue_write = copy_state == COPY_WRITE_ISSUE;
  assign issue_lba = {window_position, 3'b000};
  assign issue_count = count;
  assign issue_sector = sector;
  assign drop_valid = copy_state == COPY_DROP;
  assign drop_sector = sector;
  assign drop_count = count;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      source <= 1'b0;
      target <= 1'b1;
      holding <= 1'b0;
      stopping <= 1'b0;
      window_position <= '0;
      next_position <= '0;
      clear_registered <= 1'b0;
      copy_state <= COPY_IDLE;
      count <= '0;
      sector <= '0;
      write_done_seen <= 1'b0;
      write_error_seen <= 1'b0;
      fed_seen <= 1'b0;
      finished <= 1'b0;
      aborted <= 1'b0;
    end else begin
      finished <= 1'b0;
      aborted <= 1'b0;
      clear_registered <= ready && next_clear && !advance;

      // Start from LBA 0; the first position is taken like any advance
      if (start && !active) begin
        active <= 1'b1;
        source <= start_source;
        target <= !start_source;
        holding <= 1'b0;
        stopping <= 1'b0;
        window_position <= '0;
        next_position <= '0;
        clear_registered <= 1'b0;
        copy_state <= COPY_IDLE;
      end

      // Note a stop request or a lost drive
      if (active && (stop || source_lost || target_lost)) begin
        stopping <= 1'b1;
      end

      // Leave once the copy holds no sector
      if (active && stopping && settled) begin
        active <= 1'b0;
        holding <= 1'b0;
        copy_state <= COPY_IDLE;
        aborted <= 1'b1;
      end

      // Move the window or finish
      if (advance) begin
        if (next_past_end) begin
          active <= 1'b0;
          holding <= 1'b0;
          copy_state <= COPY_IDLE;
          finished <= 1'b1;
        end else begin
          window_position <= next_position;
          next_position <= next_position + 45'd1;
          holding <= 1'b1;
          count <= next_count;
          copy_state <= COPY_RESERVE;
        end
      end

      // Copy one chunk from the source to the target
      case (copy_state)
        COPY_RESERVE: begin
          if (stopping) begin
            copy_state <= COPY_IDLE;
          end else if (reserve_grant) begin
            sector <= reserve_sector;
            copy_state <= COPY_READ_ISSUE;
          end
        end
        COPY_READ_ISSUE: begin
          if (issue_taken) begin
            copy_state <= COPY_READ_WAIT;
          end else if (issue_dropped) begin
            copy_state <= COPY_DROP;
          end
        end
        COPY_READ_WAIT: begin
          if (read_done_valid) begin
            if (read_done_error || stopping) begin
              copy_state <= COPY_DROP;
            end else begin
              copy_state <= COPY_WRITE_ISSUE;
            end
          end
        end
        COPY_WRITE_ISSUE: begin
          if (issue_taken) begin
            write_done_seen <= 1'b0;
            write_error_seen <= 1'b0;
            fed_seen <= 1'b0;
            copy_state <= COPY_WRITE_WAIT;
          end else if (issue_dropped) begin
            copy_state <= COPY_DROP;
          end
        end
        COPY_WRITE_WAIT: begin
          if (write_done_valid) begin
            write_done_seen <= 1'b1;
            write_error_seen <= write_done_error;
          end
          if (fed) begin
            fed_seen <= 1'b1;
          end
          if ((write_done_seen || write_done_valid) && (fed_seen || fed)) begin
            if (write_error_seen || (write_done_valid && write_done_error)) begin
              stopping <= 1'b1;
              copy_state <= COPY_IDLE;
            end else begin
              copy_state <= COPY_DONE;
            end
          end
        end
        COPY_DROP: begin
          if (drop_taken) begin
            copy_state <= COPY_DROP_WAIT;
          end
        end
        COPY_DROP_WAIT: begin
          if (fed) begin
            stopping <= 1'b1;
            copy_state <= COPY_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
