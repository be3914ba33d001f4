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
  output logic        stopping,
  output logic        faulted,
  output logic        source,
  output logic        target,
  output logic        holding,
  output logic        ready,
  output logic        advance,
  output logic [44:0] window_position,
  output logic [44:0] trailing_position,
  output logic [44:0] next_position,
  input  logic        next_clear,

  output logic        reserve_request,
  output logic [4:0]  reserve_count,
  input  logic        reserve_grant,
  input  logic [5:0]  reserve_sector,

  output logic        read_valid,
  output logic [47:0] read_lba,
  output logic [4:0]  read_count,
  output logic [5:0]  read_sector,
  input  logic        read_taken,
  input  logic        read_dropped,

  output logic        write_valid,
  output logic [47:0] write_lba,
  output logic [4:0]  write_count,
  output logic [5:0]  write_sector,
  input  logic        write_taken,
  input  logic        write_dropped,

  output logic        drop_valid,
  output logic [5:0]  drop_sector,
  output logic [4:0]  drop_count,
  input  logic        drop_taken,

  input  logic        read_done_valid,
  input  logic        read_done_error,
  input  logic        write_done_valid,
  input  logic        write_done_error,
  input  logic        fed,

  output logic        read_error,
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
    COPY_DROP,
    COPY_DROP_WAIT
  } copy_state_t;

  // Chunk 0 is the older one, at the trailing position; chunk 1 sits at the window position
  copy_state_t [1:0] copy_state;
  logic [1:0][4:0]   count;
  logic [1:0][5:0]   sector;
  logic [1:0]        write_done_seen;
  logic [1:0]        write_error_seen;
  logic [1:0]        fed_seen;

  logic        read_failed;
  logic        clear_registered;
  logic        next_past_end;
  logic [4:0]  next_count;
  logic        settled;
  logic [47:0] next_remaining;
  logic [1:0]  held;
  logic [1:0]  reading;
  logic        read_chunk;
  logic        drop_chunk;
  logic        drop_allowed;
  logic        fed_chunk;
  logic        read_chunk_waiting;
  logic        first_done;
  logic        first_good;
  logic        reserve_chunk;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      held[c] = copy_state[c] != COPY_IDLE;
      reading[c] = copy_state[c] == COPY_READ_WAIT;
    end
  end

  // The window takes a new position while it holds fewer than two chunks
  assign holding = held != 2'b00;
  assign ready = active && !stopping && !held[1] && !next_past_end;
  assign advance = ready && clear_registered;
  assign settled = !held[0] && !held[1];

  // Precompute the size of the next chunk
  assign next_remaining = end_lba - {next_position, 3'b000};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_past_end <= 1'b0;
      next_count <= '0;
    end else begin
      next_past_end <= {next_position, 3'b000} >= end_lba && !(start && !active);
      if (next_remaining >= 48'd8) begin
        next_count <= 5'd8;
      end else begin
        next_count <= {2'b00, next_remaining[2:0]};
      end
    end
  end

  // Sector reservation, older chunk first
  assign reserve_chunk = copy_state[0] != COPY_RESERVE;
  assign reserve_request = active && !stopping && (copy_state[0] == COPY_RESERVE || copy_state[1] == COPY_RESERVE);
  assign reserve_count = count[reserve_chunk];

  // Reads go out one at a time and in window order
  assign read_chunk = copy_state[0] != COPY_READ_ISSUE;
  assign read_chunk_waiting = reading != 2'b00;
  assign read_valid = !read_chunk_waiting && (copy_state[0] == COPY_READ_ISSUE || copy_state[1] == COPY_READ_ISSUE);
  assign read_lba = {read_chunk ? window_position : trailing_position, 3'b000};
  assign read_count = count[read_chunk];
  assign read_sector = sector[read_chunk];

  // Only the older chunk writes, so one write at a time reaches the target
  assign write_valid = copy_state[0] == COPY_WRITE_ISSUE;
  assign write_lba = {trailing_position, 3'b000};
  assign write_count = count[0];
  assign write_sector = sector[0];

  // Drops release sectors through the feeder in ring order
  assign drop_allowed = copy_state[0] == COPY_WRITE_WAIT || copy_state[0] == COPY_DROP_WAIT || !held[0];
  assign drop_chunk = copy_state[0] != COPY_DROP;
  assign drop_valid = copy_state[0] == COPY_DROP || (copy_state[1] == COPY_DROP && drop_allowed);
  assign drop_sector = sector[drop_chunk];
  assign drop_count = count[drop_chunk];

  // A feed completes for the older chunk first
  assign fed_chunk = !((copy_state[0] == COPY_WRITE_WAIT && !fed_seen[0]) || copy_state[0] == COPY_DROP_WAIT);

  // The older chunk is done once the target has completed it and the feeder has passed it
  assign first_done = copy_state[0] == COPY_WRITE_WAIT && (write_done_seen[0] || write_done_valid) && (fed_seen[0] || fed);
  assign first_good = !(write_error_seen[0] || (write_done_valid && write_done_error));

  // Next state of each chunk before the older one retires
  // A chunk that has asked for its command waits until the engine has issued or
  // dropped it, even while the rebuild stops, because the command may already sit
  // in the engine's issue slot. The newer chunk never asks for a write, so it drops
  // its read data at once.
  copy_state_t [1:0] state_next;
  logic [1:0][5:0]   sector_next;
  logic              first_read_failed;
  logic [1:0]        done_seen_next;
  logic [1:0]        error_seen_next;
  logic [1:0]        fed_seen_next;
  assign first_read_failed = read_done_valid && read_done_error && reading[0];

  always_comb begin
    state_next = copy_state;
    sector_next = sector;
    done_seen_next = write_done_seen;
    error_seen_next = write_error_seen;
    fed_seen_next = fed_seen;
    for (int c = 0; c < 2; c++) begin
      case (copy_state[c])
        COPY_RESERVE: begin
          if (stopping) begin
            state_next[c] = COPY_IDLE;
          end else if (reserve_chunk == 1'(c) && reserve_grant) begin
            sector_next[c] = reserve_sector;
            state_next[c] = COPY_READ_ISSUE;
          end
        end
        COPY_READ_ISSUE: begin
          if (read_chunk == 1'(c) && read_valid && read_taken) begin
            state_next[c] = COPY_READ_WAIT;
          end else if (read_chunk == 1'(c) && read_valid && read_dropped) begin
            state_next[c] = COPY_DROP;
          end
        end
        COPY_READ_WAIT: begin
          if (read_done_valid) begin
            state_next[c] = (read_done_error || stopping) ? COPY_DROP : COPY_WRITE_ISSUE;
          end
        end
        COPY_WRITE_ISSUE: begin
          if (c == 0 && write_taken) begin
            done_seen_next[c] = 1'b0;
            error_seen_next[c] = 1'b0;
            fed_seen_next[c] = 1'b0;
            state_next[c] = COPY_WRITE_WAIT;
          end else if ((c == 0 && write_dropped) || (c == 1 && stopping)) begin
            state_next[c] = COPY_DROP;
          end
        end
        COPY_WRITE_WAIT: begin
          if (write_done_valid) begin
            done_seen_next[c] = 1'b1;
            error_seen_next[c] = write_done_error;
          end
          if (fed && fed_chunk == 1'(c)) begin
            fed_seen_next[c] = 1'b1;
          end
        end
        COPY_DROP: begin
          if (drop_chunk == 1'(c) && drop_valid && drop_taken) begin
            state_next[c] = COPY_DROP_WAIT;
          end
        end
        COPY_DROP_WAIT: begin
          if (fed && fed_chunk == 1'(c)) begin
            state_next[c] = COPY_IDLE;
          end
        end
        default: begin
        end
      endcase
    end

    // The newer chunk has not asked for its read yet when the older one's read fails
    if (first_read_failed) begin
      if (state_next[1] == COPY_READ_ISSUE) begin
        state_next[1] = COPY_DROP;
      end else if (state_next[1] == COPY_RESERVE) begin
        state_next[1] = COPY_IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      source <= 1'b0;
      target <= 1'b1;
      stopping <= 1'b0;
      faulted <= 1'b0;
      read_failed <= 1'b0;
      window_position <= '0;
      trailing_position <= '0;
      next_position <= '0;
      clear_registered <= 1'b0;
      copy_state <= {COPY_IDLE, COPY_IDLE};
      count <= '0;
      sector <= '0;
      write_done_seen <= '0;
      write_error_seen <= '0;
      fed_seen <= '0;
      read_error <= 1'b0;
      finished <= 1'b0;
      aborted <= 1'b0;
    end else begin
      finished <= 1'b0;
      aborted <= 1'b0;
      read_error <= 1'b0;
      clear_registered <= ready && next_clear && !advance;
      copy_state <= state_next;
      write_done_seen <= done_seen_next;
      write_error_seen <= error_seen_next;
      fed_seen <= fed_seen_next;
      sector <= sector_next;

      // Start from LBA 0; the first position is taken like any advance
      if (start && !active) begin
        active <= 1'b1;
        source <= start_source;
        target <= !start_source;
        stopping <= 1'b0;
        faulted <= 1'b0;
        read_failed <= 1'b0;
        window_position <= '0;
        trailing_position <= '0;
        next_position <= '0;
        clear_registered <= 1'b0;
        copy_state <= {COPY_IDLE, COPY_IDLE};
      end

      // Note a stop request or a lost drive
      if (active && (stop || source_lost || target_lost)) begin
        stopping <= 1'b1;
      end
      if (active && (source_lost || target_lost)) begin
        faulted <= 1'b1;
      end

      // Leave once no chunk holds a sector or a command
      // A source read error is reported only now, and only while the source is still
      // a member, because a failing lane ends its tags with errors before it raises
      // failed. The drop of the failed chunk through the feeder outlasts that flush.
      if (active && stopping && settled) begin
        active <= 1'b0;
        aborted <= 1'b1;
        read_error <= read_failed && !source_lost;
      end

      // Finish after the last chunk
      if (active && !stopping && settled && next_past_end) begin
        active <= 1'b0;
        finished <= 1'b1;
      end

      // Retire the older chunk, and move the trailing position past it
      if (first_done) begin
        if (!first_good) begin
          stopping <= 1'b1;
          faulted <= 1'b1;
        end
        if (held[1]) begin
          copy_state[0] <= state_next[1];
          count[0] <= count[1];
          sector[0] <= sector_next[1];
          write_done_seen[0] <= done_seen_next[1];
          write_error_seen[0] <= error_seen_next[1];
          fed_seen[0] <= fed_seen_next[1];
          copy_state[1] <= COPY_IDLE;
          trailing_position <= window_position;
        end else begin
          copy_state[0] <= COPY_IDLE;
          trailing_position <= next_position;
        end
      end

      // Take the next position
      if (advance) begin
        window_position <= next_position;
        next_position <= next_position + 45'd1;
        if (held[0] && !first_done) begin
          copy_state[1] <= COPY_RESERVE;
          count[1] <= next_count;
        end else begin
          copy_state[0] <= COPY_RESERVE;
          count[0] <= next_count;
          trailing_position <= next_position;
        end
      end

      // A failed read of the source stops the rebuild, and the window stays on that chunk
      if (read_done_valid && read_done_error && read_chunk_waiting) begin
        stopping <= 1'b1;
        faulted <= 1'b1;
        read_failed <= 1'b1;
        if (first_read_failed) begin
          window_position <= trailing_position;
        end
      end
    end
  end

endmodule
