// Mirror engine
module mirror_engine
  import uddevalla_pkg::*;
#(
  parameter int TRACKED_WRITES = 16
) (
  input  logic             clk,
  input  logic             clk_tracker,
  input  logic             tracker_clock_on,
  input  logic             rst,
  input  logic             jbod,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [4:0]       cmd_slot,
  input  logic             cmd_write,
  input  logic             cmd_lun,
  input  logic [47:0]      cmd_lba,
  input  logic [15:0]      cmd_blocks,

  output logic             fill_valid,
  input  logic             fill_ready,
  output logic [4:0]       fill_slot,
  output logic [5:0]       fill_sector,
  output logic [4:0]       fill_count,
  output logic             fill_first,
  input  logic             fill_done_valid,
  input  logic [4:0]       fill_done_slot,

  output logic             send_valid,
  input  logic             send_ready,
  output logic [4:0]       send_slot,
  output logic [5:0]       send_sector,
  output logic [4:0]       send_count,
  output logic             send_first,
  output logic             send_error,

  output logic             status_valid,
  input  logic             status_ready,
  output logic [4:0]       status_slot,
  output logic [1:0]       status_code,

  output logic [1:0]       lane_cmd_valid,
  input  logic [1:0]       lane_cmd_ready,
  output logic             lane_cmd_write,
  output logic [4:0]       lane_cmd_tag,
  output logic [47:0]      lane_cmd_lba,
  output logic [4:0]       lane_cmd_count,
  output logic [5:0]       lane_cmd_sector,
  input  logic [1:0]       lane_done_valid,
  output logic [1:0]       lane_done_ready,
  input  logic [1:0][4:0]  lane_done_tag,
  input  logic [1:0]       lane_done_error,
  input  logic [1:0]       lane_failed,
  input  logic [1:0]       lane_link_up,
  input  logic [1:0]       lane_passthrough_busy,
  output logic [1:0]       lane_restart,

  output logic             feed_valid,
  input  logic             feed_ready,
  output logic [5:0]       feed_sector,
  output logic [4:0]       feed_count,
  output logic [1:0]       feed_lanes,
  output logic [4:0]       feed_tag,
  input  logic             feed_done_valid,
  input  logic [4:0]       feed_done_tag,

  output logic             reserve_valid,
  output logic [1:0]       reserve_class,
  output logic [4:0]       reserve_count,
  input  logic             reserve_ready,
  input  logic [5:0]       reserve_sector,
  input  logic [5:0]       free_read,

  input  logic             reg_valid,
  input  logic             reg_write,
  input  logic [6:0]       reg_address,
  input  logic [31:0]      reg_write_data,
  output logic [31:0]      reg_read_data,

  output logic             irq,
  output logic             error_raised,
  output logic             rebuild_done,
  output logic             busy,
  output logic             tracker_busy,
  output logic [1:0]       issue_lanes
);

  localparam int ENTRY_BITS = $clog2(TRACKED_WRITES);
  localparam int READ_CHUNKS = 4;
  localparam int WRITE_CHUNKS = 8;
  localparam int TAGS = (TRACKED_WRITES + READ_CHUNKS < 31) ? TRACKED_WRITES + READ_CHUNKS : 31;
  localparam logic [4:0] REBUILD_TAG = 5'd31;
  localparam int FEED_DEPTH = 4;
  localparam int STATUS_DEPTH = 4;

  localparam logic [1:0] DRIVE_MEMBER = 2'd0;
  localparam logic [1:0] DRIVE_FAILED = 2'd1;
  localparam logic [1:0] DRIVE_REBUILDING = 2'd2;
  localparam logic [1:0] DRIVE_ABSENT = 2'd3;

  localparam logic [2:0] CHUNK_FREE = 3'd0;
  localparam logic [2:0] CHUNK_WAIT = 3'd1;
  localparam logic [2:0] CHUNK_SLOT = 3'd2;
  localparam logic [2:0] CHUNK_ISSUED = 3'd3;
  localparam logic [2:0] CHUNK_READY = 3'd4;
  localparam logic [2:0] CHUNK_FAILED = 3'd5;

  localparam logic [1:0] ISSUE_HOST_WRITE = 2'd0;
  localparam logic [1:0] ISSUE_HOST_READ = 2'd1;
  localparam logic [1:0] ISSUE_COPY_READ = 2'd2;
  localparam logic [1:0] ISSUE_COPY_WRITE = 2'd3;

  // Drive states
  logic [1:0][1:0] drive_state;
  logic [1:0]      in_service;
  logic [1:0]      read_member;
  logic [1:0]      read_target;
  logic [1:0]      newly_failed;

  // A stopping rebuild may have released a chunk whose copy write failed, so
  // its target serves no read until the stop has settled
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      in_service[i] = (drive_state[i] == DRIVE_MEMBER || drive_state[i] == DRIVE_REBUILDING) && !lane_failed[i];
      read_member[i] = drive_state[i] == DRIVE_MEMBER && !lane_failed[i];
      read_target[i] = drive_state[i] == DRIVE_REBUILDING && !lane_failed[i] && !rebuild_stopping;
      newly_failed[i] = lane_failed[i] && (drive_state[i] == DRIVE_MEMBER || drive_state[i] == DRIVE_REBUILDING);
    end
  end

  // Rebuild window signals
  logic        rebuild_active;
  logic        rebuild_stopping;
  logic        rebuild_faulted;
  logic        rebuild_source;
  logic        rebuild_target;
  logic        rebuild_holding;
  logic        rebuild_ready;
  logic        rebuild_advance;
  logic [44:0] window_position;
  logic [44:0] trailing_position;
  logic [44:0] next_position;
  logic        next_clear;
  logic        rebuild_reserve_request;
  logic [4:0]  rebuild_reserve_count;
  logic        rebuild_reserve_grant;
  logic        rebuild_read_valid;
  logic [47:0] rebuild_read_lba;
  logic [4:0]  rebuild_read_count;
  logic [5:0]  rebuild_read_sector;
  logic        rebuild_read_taken;
  logic        rebuild_read_dropped;
  logic        rebuild_write_valid;
  logic [47:0] rebuild_write_lba;
  logic [4:0]  rebuild_write_count;
  logic [5:0]  rebuild_write_sector;
  logic        rebuild_write_taken;
  logic        rebuild_write_dropped;
  logic        rebuild_drop_valid;
  logic [5:0]  rebuild_drop_sector;
  logic [4:0]  rebuild_drop_count;
  logic        rebuild_drop_taken;
  logic        rebuild_read_done;
  logic        rebuild_write_done;
  logic        rebuild_read_error;
  logic        rebuild_write_error;
  logic        rebuild_fed;
  logic        rebuild_read_failed;
  logic        rebuild_finished;
  logic        rebuild_aborted;
  logic        rebuild_start;
  logic        rebuild_stop;
  logic        rebuild_start_source;
  logic [47:0] rebuild_end;

  // Stage D
  logic        d_valid;
  logic [4:0]  d_slot;
  logic        d_write;
  logic        d_lun;
  logic [47:0] d_first;
  logic [47:0] d_last;

  // Stage H
  logic        h_valid;
  logic [4:0]  h_slot;
  logic        h_write;
  logic        h_lun;
  logic [47:0] h_first;
  logic [47:0] h_last;

  // Stage A
  logic        a_valid;
  logic [4:0]  a_slot;
  logic        a_write;
  logic        a_lun;
  logic [47:0] a_first;
  logic [47:0] a_last;
  logic        a_behind;

  logic        tracker_hit;
  logic        tracker_scan_clear;
  logic        a_next_hit;
  logic [47:0] tracker_first;
  logic        tracker_ready;
  logic [ENTRY_BITS-1:0] tracker_index;
  logic [ENTRY_BITS:0]   tracker_used;
  logic        tracker_release;
  logic [ENTRY_BITS-1:0] tracker_release_index;

  logic        a_hit;
  logic        window_hit;
  logic        next_hit;
  logic        h_stall;
  logic        h_behind;
  logic        a_moves;
  logic        h_moves;
  logic        d_moves;

  // Planner queue
  logic [1:0]        queue_count;
  logic [1:0][4:0]   queue_slot;
  logic [1:0]        queue_write;
  logic [1:0]        queue_lun;
  logic [1:0][47:0]  queue_lba;
  logic [1:0][15:0]  queue_blocks;
  logic [1:0][ENTRY_BITS-1:0] queue_entry;
  logic [1:0]        queue_behind;
  logic [1:0]        queue_started;

  // Tracker entry bookkeeping
  logic [TRACKED_WRITES-1:0][4:0] entry_slot;
  logic [TRACKED_WRITES-1:0]      entry_lun;
  logic [TRACKED_WRITES-1:0][5:0] entry_open;
  logic [TRACKED_WRITES-1:0]      entry_created;
  logic [TRACKED_WRITES-1:0]      entry_error;

  // Chunk table, one row per tag
  logic [TAGS-1:0][2:0]   chunk_state;
  logic [TAGS-1:0]        chunk_write;
  logic [TAGS-1:0][ENTRY_BITS-1:0] chunk_entry;
  logic [TAGS-1:0][1:0]   chunk_issued;
  logic [TAGS-1:0][1:0]   chunk_done;
  logic [TAGS-1:0][1:0]   chunk_good;
  logic [TAGS-1:0]        chunk_fed;
  logic [TAGS-1:0]        chunk_medium;

  // Chunk table as read by a tag, zero past the last row
  // A tag has five bits and can name a row that the table lacks, such as the
  // rebuild tag, so each read gets a defined value there.
  logic [31:0][2:0]            chunk_state_read;
  logic [31:0]                 chunk_write_read;
  logic [31:0][ENTRY_BITS-1:0] chunk_entry_read;
  logic [31:0][1:0]            chunk_issued_read;
  logic [31:0][1:0]            chunk_done_read;

  always_comb begin
    chunk_state_read = '0;
    chunk_write_read = '0;
    chunk_entry_read = '0;
    chunk_issued_read = '0;
    chunk_done_read = '0;
    chunk_state_read[TAGS-1:0] = chunk_state;
    chunk_write_read[TAGS-1:0] = chunk_write;
    chunk_entry_read[TAGS-1:0] = chunk_entry;
    chunk_issued_read[TAGS-1:0] = chunk_issued;
    chunk_done_read[TAGS-1:0] = chunk_done;
  end

  // Write chunks waiting for issue, in command order
  logic [WRITE_CHUNKS-1:0][4:0] write_tag;
  logic [WRITE_CHUNKS-1:0][5:0] write_sector;
  logic [WRITE_CHUNKS-1:0][4:0] write_count;
  logic [WRITE_CHUNKS-1:0]      write_first;
  logic [2:0]                   write_head;
  logic [2:0]                   write_tail;
  logic [3:0]                   write_pending;
  logic [3:0]                   write_filled;
  logic [47:0]                  write_lba;
  logic [47:0]                  write_issue_lba;
  logic [4:0]                   write_head_tag;

  // Read chunks in data-in order
  logic [READ_CHUNKS-1:0][4:0]  read_tag;
  logic [READ_CHUNKS-1:0][47:0] read_lba;
  logic [READ_CHUNKS-1:0][4:0]  read_slot;
  logic [READ_CHUNKS-1:0][5:0]  read_sector;
  logic [READ_CHUNKS-1:0][4:0]  read_count;
  logic [READ_CHUNKS-1:0]       read_lun;
  logic [READ_CHUNKS-1:0]       read_behind;
  logic [READ_CHUNKS-1:0]       read_first;
  logic [READ_CHUNKS-1:0]       read_last;
  logic [1:0]                   read_head;
  logic [1:0]                   read_tail;
  logic [2:0]                   read_pending;

  // Issue slot towards the lanes
  logic        slot_valid;
  logic [1:0]  slot_kind;
  logic [4:0]  slot_tag;
  logic [47:0] slot_lba;
  logic [4:0]  slot_count;
  logic [5:0]  slot_sector;
  logic [1:0]  slot_lanes;
  logic [1:0]  slot_lanes_now;
  logic        slot_all_ready;
  logic        slot_transfer;
  logic        slot_empty_write;
  logic        slot_dropped;
  logic        slot_returned;

  // Lane bookkeeping
  logic [1:0][5:0] outstanding;
  logic [1:0]      data_pending;
  logic [1:0][4:0] pending_tag;
  logic [1:0]      restart_request;

  // Feed queue
  logic [FEED_DEPTH-1:0][4:0] feed_queue_tag;
  logic [FEED_DEPTH-1:0][5:0] feed_queue_sector;
  logic [FEED_DEPTH-1:0][4:0] feed_queue_count;
  logic [FEED_DEPTH-1:0][1:0] feed_queue_lanes;
  logic [2:0]                 feed_queue_count_used;

  // Status queue
  logic [STATUS_DEPTH-1:0][4:0] status_queue_slot;
  logic [STATUS_DEPTH-1:0][1:0] status_queue_code;
  logic [2:0]                   status_used;
  logic                         status_space;

  // Send register and read error per slot
  logic        send_loaded;
  logic [4:0]  send_tag;
  logic        send_last;
  logic [31:0] slot_error;
  logic [31:0] slot_error_next;

  // Registers
  logic [4:0]  irq_cause;
  logic        rebuild_error_flag;
  logic [1:0]  write_error_fail;
  logic [1:0]  drive_dropped;
  logic        target_fault;

  // Stage D computes the last LBA
  assign cmd_ready = !d_valid;
  assign d_moves = d_valid && (!h_valid || h_moves);

  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
      d_slot <= '0;
      d_write <= 1'b0;
      d_lun <= 1'b0;
      d_first <= '0;
      d_last <= '0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        d_valid <= 1'b1;
        d_slot <= cmd_slot;
        d_write <= cmd_write;
        d_lun <= cmd_lun;
        d_first <= cmd_lba;
        d_last <= cmd_lba + {32'd0, cmd_blocks} - 48'd1;
      end else if (d_moves) begin
        d_valid <= 1'b0;
      end
    end
  end

  // Stage H compares the range with the tracker, stage A and the window
  write_tracker #(
    .ENTRIES(TRACKED_WRITES)
  ) u_write_tracker (
    .clk(clk_tracker),
    .rst(rst),
    .check_first(h_first),
    .check_last(h_last),
    .check_hit(tracker_hit),
    .next_position(next_position),
    .scan_run(rebuild_ready && !rebuild_advance && !a_next_hit),
    .scan_clear(tracker_scan_clear),
    .allocate_valid(a_moves && a_write),
    .allocate_first(a_first),
    .allocate_last(a_last),
    .allocate_ready(tracker_ready),
    .allocate_index(tracker_index),
    .release_valid(tracker_release),
    .release_index(tracker_release_index),
    .read_index(chunk_entry_read[write_head_tag]),
    .read_first(tracker_first),
    .used_count(tracker_used)
  );

  assign a_hit = a_valid && a_write && a_first <= h_last && h_first <= a_last;
  assign window_hit = rebuild_holding && h_first[47:3] <= window_position && trailing_position <= h_last[47:3];

  // While the window may advance, a write must also clear its next position
  assign next_hit = rebuild_ready && h_first[47:3] <= next_position && next_position <= h_last[47:3];
  assign h_stall = h_write && !jbod && (tracker_hit || a_hit || window_hit || next_hit);
  assign h_behind = rebuild_active && !rebuild_stopping && h_last[47:3] < trailing_position;
  assign h_moves = h_valid && !h_stall && (!a_valid || a_moves);

  always_ff @(posedge clk) begin
    if (rst) begin
      h_valid <= 1'b0;
      h_slot <= '0;
      h_write <= 1'b0;
      h_lun <= 1'b0;
      h_first <= '0;
      h_last <= '0;
    end else begin
      if (d_moves) begin
        h_valid <= 1'b1;
        h_slot <= d_slot;
        h_write <= d_write;
        h_lun <= d_lun;
        h_first <= d_first;
        h_last <= d_last;
      end else if (h_moves) begin
        h_valid <= 1'b0;
      end
    end
  end

  // Stage A takes a tracker entry and hands the command to the planner
  assign a_moves = a_valid && queue_count != 2'd2 && (!a_write || (tracker_ready && tracker_clock_on));

  // The tracker scan restarts while stage A holds a write on the next position, and
  // in the cycle of an advance, because the window stays ready while it holds one chunk
  assign a_next_hit = a_valid && a_write && a_first[47:3] <= next_position && next_position <= a_last[47:3];
  assign next_clear = tracker_scan_clear && !a_next_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_slot <= '0;
      a_write <= 1'b0;
      a_lun <= 1'b0;
      a_first <= '0;
      a_last <= '0;
      a_behind <= 1'b0;
    end else begin
      if (h_moves) begin
        a_valid <= 1'b1;
        a_slot <= h_slot;
        a_write <= h_write;
        a_lun <= h_lun;
        a_first <= h_first;
        a_last <= h_last;
        a_behind <= h_behind;
      end else if (a_moves) begin
        a_valid <= 1'b0;
      end
    end
  end

  // Chunk creation from the planner head
  logic             free_tag_found;
  logic [4:0]       free_tag;
  logic [4:0]       head_chunk_count;
  logic [4:0]       head_full_count;
  logic             head_chunk_last;
  logic             head_split;
  logic             read_room_partial;
  logic             planner_wants;
  logic             planner_grant;

  always_comb begin
    free_tag_found = 1'b0;
    free_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (chunk_state[t] == CHUNK_FREE) begin
        free_tag_found = 1'b1;
        free_tag = 5'(t);
      end
    end
  end

  // Note whether the read share has room for an 8-sector chunk only.
  // The flag is a cycle old, which is safe because the allocator still checks the count.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_room_partial <= 1'b0;
    end else begin
      read_room_partial <= free_read >= 6'd8 && free_read < 6'd16;
    end
  end

  // Split a read chunk to 8 sectors when only that much of the share is free
  assign head_full_count = queue_blocks[0] <= 16'd16 ? queue_blocks[0][4:0] : 5'd16;
  assign head_split = !queue_write[0] && read_room_partial && queue_blocks[0] > 16'd8;
  assign head_chunk_last = queue_blocks[0] <= 16'd16 && !head_split;
  assign head_chunk_count = head_split ? 5'd8 : head_full_count;
  // A host write in the issue slot keeps its place in the write queue, where it goes back if returned
  assign planner_wants = queue_count != 2'd0 && free_tag_found
                         && (queue_write[0] ? !fill_valid && write_pending + 4'(slot_valid && slot_kind == ISSUE_HOST_WRITE)
                                                             < 4'(WRITE_CHUNKS)
                                            : read_pending != 3'(READ_CHUNKS));

  // Rebuild takes the allocator first, because its share is separate
  assign reserve_valid = rebuild_reserve_request || planner_wants;
  assign reserve_class = rebuild_reserve_request ? CLASS_REBUILD : (queue_write[0] ? CLASS_WRITE : CLASS_READ);
  assign reserve_count = rebuild_reserve_request ? rebuild_reserve_count : head_chunk_count;
  assign rebuild_reserve_grant = rebuild_reserve_request && reserve_ready;
  assign planner_grant = !rebuild_reserve_request && planner_wants && reserve_ready;

  // Planner queue
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_slot <= '0;
      queue_write <= '0;
      queue_lun <= '0;
      queue_lba <= '0;
      queue_blocks <= '0;
      queue_entry <= '0;
      queue_behind <= '0;
      queue_started <= '0;
    end else begin
      logic [1:0] queue_push_count;
      queue_push_count = queue_count;

      // Advance the head by one chunk, or drop it after its last chunk
      if (planner_grant) begin
        if (head_chunk_last) begin
          queue_slot[0] <= queue_slot[1];
          queue_write[0] <= queue_write[1];
          queue_lun[0] <= queue_lun[1];
          queue_lba[0] <= queue_lba[1];
          queue_blocks[0] <= queue_blocks[1];
          queue_entry[0] <= queue_entry[1];
          queue_behind[0] <= queue_behind[1];
          queue_started[0] <= queue_started[1];
          queue_push_count = queue_count - 2'd1;
        end else begin
          queue_lba[0] <= queue_lba[0] + 48'(head_chunk_count);
          queue_blocks[0] <= queue_blocks[0] - 16'(head_chunk_count);
          queue_started[0] <= 1'b1;
        end
      end

      // Append the command leaving stage A
      if (a_moves) begin
        queue_slot[queue_push_count[0]] <= a_slot;
        queue_write[queue_push_count[0]] <= a_write;
        queue_lun[queue_push_count[0]] <= a_lun;
        queue_lba[queue_push_count[0]] <= a_first;
        queue_blocks[queue_push_count[0]] <= a_last[15:0] - a_first[15:0] + 16'd1;
        queue_entry[queue_push_count[0]] <= tracker_index;
        queue_behind[queue_push_count[0]] <= a_behind;
        queue_started[queue_push_count[0]] <= 1'b0;
        queue_push_count = queue_push_count + 2'd1;
      end
      queue_count <= queue_push_count;

      // Clear read hints when a new rebuild starts
      if (rebuild_start) begin
        queue_behind <= '0;
      end
    end
  end

  // Fill request to the command unit, one write chunk at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      fill_slot <= '0;
      fill_sector <= '0;
      fill_count <= '0;
      fill_first <= 1'b0;
    end else begin
      if (planner_grant && queue_write[0]) begin
        fill_valid <= 1'b1;
        fill_slot <= queue_slot[0];
        fill_sector <= reserve_sector;
        fill_count <= head_chunk_count;
        fill_first <= !queue_started[0];
      end else if (fill_ready) begin
        fill_valid <= 1'b0;
      end
    end
  end

  // Issue slot selection
  logic       read_candidate_found;
  logic [4:0] read_candidate;
  logic [1:0] read_position;
  logic [1:0] read_eligible;
  logic       read_lane;
  logic [READ_CHUNKS-1:0][1:0] position_eligible;
  logic [READ_CHUNKS-1:0][1:0] position_free;
  logic       host_write_ready;
  logic [1:0] host_write_lanes;
  logic       feed_space;
  logic       load_rebuild_write;
  logic       load_rebuild_read;
  logic       load_write;
  logic       load_read;
  logic       read_unserved;

  assign write_head_tag = write_tag[write_head];
  assign feed_space = feed_queue_count_used <= 3'd2;

  // Drives that hold valid data for each read chunk
  // A drive that reported a medium error on the chunk is left out, and a lane
  // held by a pass-through is used only when no other drive can serve.
  always_comb begin
    for (int p = 0; p < READ_CHUNKS; p++) begin
      if (jbod) begin
        position_eligible[p] = '0;
        position_eligible[p][read_lun[p]] = read_member[read_lun[p]];
      end else begin
        position_eligible[p] = read_member | (read_target & {2{read_behind[p]}});
      end
      position_eligible[p] = position_eligible[p] & ~chunk_done_read[read_tag[p]];
      position_free[p] = position_eligible[p] & ~lane_passthrough_busy;
    end
  end

  // Pick the oldest read chunk that a drive can take now, or that none can serve
  always_comb begin
    read_candidate_found = 1'b0;
    read_candidate = '0;
    read_position = '0;
    for (int p = READ_CHUNKS - 1; p >= 0; p--) begin
      if (3'(p) < read_pending && chunk_state_read[read_tag[read_head + 2'(p)]] == CHUNK_WAIT
          && (position_free[read_head + 2'(p)] != 2'b00 || position_eligible[read_head + 2'(p)] == 2'b00)) begin
        read_candidate_found = 1'b1;
        read_candidate = read_tag[read_head + 2'(p)];
        read_position = read_head + 2'(p);
      end
    end
  end

  // Pick the drive for a read chunk
  always_comb begin
    read_eligible = position_free[read_position];
    if (read_eligible == 2'b11) begin
      read_lane = outstanding[1] < outstanding[0];
    end else begin
      read_lane = read_eligible[1];
    end
  end

  always_comb begin
    if (jbod) begin
      host_write_lanes = '0;
      host_write_lanes[entry_lun[chunk_entry_read[write_head_tag]]] = in_service[entry_lun[chunk_entry_read[write_head_tag]]];
    end else begin
      host_write_lanes = in_service;
    end
  end

  assign host_write_ready = write_filled != 4'd0 && ((data_pending | lane_passthrough_busy) & host_write_lanes) == 2'b00;

  // Give host writes the slot ahead of the rebuild, which only uses the lanes' spare time.
  // A rebuild read also waits for a host write's data phase on its lane, because the drive
  // may send the read data first and hold up the mirrored feed. Nothing is loaded for a
  // lane held by a pass-through, so that the slot stays free for the other lane.
  assign load_write = !slot_valid && host_write_ready && feed_space;
  assign load_rebuild_write = !slot_valid && !load_write && rebuild_write_valid && feed_space
                              && !data_pending[rebuild_target] && !lane_passthrough_busy[rebuild_target];
  assign load_rebuild_read = !slot_valid && !load_write && !load_rebuild_write && rebuild_read_valid
                             && !data_pending[rebuild_source] && !lane_passthrough_busy[rebuild_source];
  assign load_read = !slot_valid && !load_rebuild_write && !load_rebuild_read && !load_write && read_candidate_found
                     && read_eligible != 2'b00;
  assign read_unserved = !slot_valid && !load_rebuild_write && !load_rebuild_read && !load_write && read_candidate_found
                         && position_eligible[read_position] == 2'b00;

  // Lanes still able to take the slot's command
  always_comb begin
    if (slot_kind == ISSUE_HOST_WRITE) begin
      slot_lanes_now = slot_lanes & in_service;
    end else begin
      slot_lanes_now = slot_lanes & ~lane_failed & {drive_state[1] != DRIVE_FAILED, drive_state[0] != DRIVE_FAILED};
    end
  end

  // A mirrored chunk goes to both lanes in the same cycle
  assign slot_all_ready = &(lane_cmd_ready | ~slot_lanes_now);
  assign slot_transfer = slot_valid && slot_lanes_now != 2'b00 && slot_all_ready;
  assign slot_empty_write = slot_valid && slot_lanes_now == 2'b00 && slot_kind == ISSUE_HOST_WRITE;
  assign slot_dropped = slot_valid && slot_lanes_now == 2'b00 && slot_kind != ISSUE_HOST_WRITE;

  // Send a command back when a lane that it needs becomes held after the load, so
  // that the slot serves the other lane during the pass-through. A rebuild command
  // is still asked for by the window, and a host chunk returns to its queue.
  assign slot_returned = slot_valid && !slot_transfer && (slot_lanes_now & lane_passthrough_busy) != 2'b00;
  assign lane_cmd_valid = slot_transfer ? slot_lanes_now : 2'b00;
  assign lane_cmd_write = slot_kind == ISSUE_HOST_WRITE || slot_kind == ISSUE_COPY_WRITE;
  assign lane_cmd_tag = slot_tag;
  assign lane_cmd_lba = slot_lba;
  assign lane_cmd_count = slot_count;
  assign lane_cmd_sector = slot_sector;

  assign rebuild_read_taken = slot_transfer && slot_kind == ISSUE_COPY_READ;
  assign rebuild_read_dropped = slot_dropped && slot_kind == ISSUE_COPY_READ;
  assign rebuild_write_taken = slot_transfer && slot_kind == ISSUE_COPY_WRITE;
  assign rebuild_write_dropped = slot_dropped && slot_kind == ISSUE_COPY_WRITE;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_kind <= ISSUE_HOST_WRITE;
      slot_tag <= '0;
      slot_lba <= '0;
      slot_count <= '0;
      slot_sector <= '0;
      slot_lanes <= '0;
    end else begin
      if (slot_transfer || slot_empty_write || slot_dropped || slot_returned) begin
        slot_valid <= 1'b0;
      end
      if (load_rebuild_write) begin
        slot_valid <= 1'b1;
        slot_kind <= ISSUE_COPY_WRITE;
        slot_tag <= REBUILD_TAG;
        slot_lba <= rebuild_write_lba;
        slot_count <= rebuild_write_count;
        slot_sector <= rebuild_write_sector;
        slot_lanes <= {rebuild_target, !rebuild_target};
      end else if (load_rebuild_read) begin
        slot_valid <= 1'b1;
        slot_kind <= ISSUE_COPY_READ;
        slot_tag <= REBUILD_TAG;
        slot_lba <= rebuild_read_lba;
        slot_count <= rebuild_read_count;
        slot_sector <= rebuild_read_sector;
        slot_lanes <= {rebuild_source, !rebuild_source};
      end else if (load_write) begin
        slot_valid <= 1'b1;
        slot_kind <= ISSUE_HOST_WRITE;
        slot_tag <= write_head_tag;
        slot_lba <= write_issue_lba;
        slot_count <= write_count[write_head];
        slot_sector <= write_sector[write_head];
        slot_lanes <= host_write_lanes;
      end else if (load_read) begin
        slot_valid <= 1'b1;
        slot_kind <= ISSUE_HOST_READ;
        slot_tag <= read_candidate;
        slot_lba <= read_lba[read_position];
        slot_count <= read_count[read_position];
        slot_sector <= read_sector[read_position];
        slot_lanes <= {read_lane, !read_lane};
      end
    end
  end

  // Write queue: fill completions, then issue from the head
  // A write chunk's LBA follows the one issued before it, except for the first
  // chunk of a command, which takes the first LBA from its tracker entry.
  logic        fill_done_match;
  logic        write_push;
  logic        write_returned;

  assign write_push = planner_grant && queue_write[0];
  assign write_returned = slot_returned && slot_kind == ISSUE_HOST_WRITE;
  assign write_issue_lba = write_first[write_head] ? tracker_first : write_lba + 48'd16;
  assign fill_done_match = fill_done_valid
                           && write_pending != write_filled
                           && entry_slot[chunk_entry_read[write_tag[write_head + write_filled[2:0]]]] == fill_done_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_tag <= '0;
      write_sector <= '0;
      write_count <= '0;
      write_first <= '0;
      write_head <= '0;
      write_tail <= '0;
      write_pending <= '0;
      write_filled <= '0;
      write_lba <= '0;
    end else begin
      if (write_push) begin
        write_tag[write_tail] <= free_tag;
        write_sector[write_tail] <= reserve_sector;
        write_count[write_tail] <= head_chunk_count;
        write_first[write_tail] <= !queue_started[0];
        write_tail <= write_tail + 3'd1;
      end
      if (load_write) begin
        write_head <= write_head + 3'd1;
        write_lba <= write_issue_lba;
      end

      // Put a returned chunk back at the head; every chunk before it had 16 sectors
      if (write_returned) begin
        write_head <= write_head - 3'd1;
        write_lba <= slot_lba - 48'd16;
      end
      write_pending <= write_pending + 4'(write_push) - 4'(load_write) + 4'(write_returned);
      write_filled <= write_filled + 4'(fill_done_match) - 4'(load_write) + 4'(write_returned);
    end
  end

  // Read queue, in data-in order
  logic       send_load;
  logic       send_taken;
  logic       read_push;
  logic [4:0] read_head_tag;

  assign read_push = planner_grant && !queue_write[0];
  assign read_head_tag = read_tag[read_head];
  assign send_load = (!send_loaded || send_taken) && read_pending != 3'd0
                     && (chunk_state_read[read_head_tag] == CHUNK_READY || chunk_state_read[read_head_tag] == CHUNK_FAILED);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_tag <= '0;
      read_lba <= '0;
      read_slot <= '0;
      read_sector <= '0;
      read_count <= '0;
      read_lun <= '0;
      read_behind <= '0;
      read_first <= '0;
      read_last <= '0;
      read_head <= '0;
      read_tail <= '0;
      read_pending <= '0;
    end else begin
      if (read_push) begin
        read_tag[read_tail] <= free_tag;
        read_lba[read_tail] <= queue_lba[0];
        read_slot[read_tail] <= queue_slot[0];
        read_sector[read_tail] <= reserve_sector;
        read_count[read_tail] <= head_chunk_count;
        read_lun[read_tail] <= queue_lun[0];
        read_behind[read_tail] <= queue_behind[0];
        read_first[read_tail] <= !queue_started[0];
        read_last[read_tail] <= head_chunk_last;
        read_tail <= read_tail + 2'd1;
      end
      if (send_load) begin
        read_head <= read_head + 2'd1;
      end
      read_pending <= read_pending + 3'(read_push) - 3'(send_load);

      // Clear read hints when a new rebuild starts
      if (rebuild_start) begin
        read_behind <= '0;
      end
    end
  end

  // Send request for the oldest finished read chunk
  assign send_valid = send_loaded && status_space;
  assign send_taken = send_valid && send_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      send_loaded <= 1'b0;
      send_tag <= '0;
      send_slot <= '0;
      send_sector <= '0;
      send_count <= '0;
      send_first <= 1'b0;
      send_error <= 1'b0;
      send_last <= 1'b0;
    end else begin
      if (send_load) begin
        send_loaded <= 1'b1;
        send_tag <= read_head_tag;
        send_slot <= read_slot[read_head];
        send_sector <= read_sector[read_head];
        send_count <= read_count[read_head];
        send_first <= read_first[read_head];
        send_error <= chunk_state_read[read_head_tag] == CHUNK_FAILED;
        send_last <= read_last[read_head];
      end else if (send_taken) begin
        send_loaded <= 1'b0;
      end
    end
  end

  // Join: retire one complete write chunk a cycle
  logic       retire_found;
  logic [4:0] retire_tag;
  logic       retire;
  logic [ENTRY_BITS-1:0] retire_entry;
  logic       retire_good;
  logic       retire_closes;

  always_comb begin
    retire_found = 1'b0;
    retire_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (chunk_state[t] == CHUNK_ISSUED && chunk_write[t] && chunk_fed[t] && chunk_done[t] == chunk_issued[t]) begin
        retire_found = 1'b1;
        retire_tag = 5'(t);
      end
    end
  end

  assign retire = retire_found && status_space;
  assign retire_entry = chunk_entry[retire_tag];
  assign retire_good = chunk_good[retire_tag] != 2'b00;
  assign retire_closes = retire && entry_open[retire_entry] == 6'd1 && entry_created[retire_entry];
  assign tracker_release = retire_closes;
  assign tracker_release_index = retire_entry;

  // Entry bookkeeping
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_slot <= '0;
      entry_lun <= '0;
      entry_open <= '0;
      entry_created <= '0;
      entry_error <= '0;
    end else begin
      // Count open chunks per entry, with one enable for all counters
      if ((planner_grant && queue_write[0]) || retire) begin
        for (int e = 0; e < TRACKED_WRITES; e++) begin
          entry_open[e] <= entry_open[e]
                           + 6'(planner_grant && queue_write[0] && queue_entry[0] == ENTRY_BITS'(e))
                           - 6'(retire && retire_entry == ENTRY_BITS'(e));
        end
      end
      if (planner_grant && queue_write[0] && head_chunk_last) begin
        entry_created[queue_entry[0]] <= 1'b1;
      end
      // A write error on a drive that was kept marks the command, even when the
      // rebuilding drive completed the chunk
      if (retire && (!retire_good || chunk_medium[retire_tag])) begin
        entry_error[retire_entry] <= 1'b1;
      end
      if (a_moves && a_write) begin
        entry_slot[tracker_index] <= a_slot;
        entry_lun[tracker_index] <= a_lun;
        entry_created[tracker_index] <= 1'b0;
        entry_error[tracker_index] <= 1'b0;
      end
    end
  end

  // Status queue, up to two pushes a cycle
  logic       status_push_write;
  logic       status_push_read;
  logic [1:0] write_code;
  logic [1:0] read_code;

  assign status_space = status_used <= 3'(STATUS_DEPTH - 2);
  assign status_push_write = retire_closes;
  // A write that a kept drive refused, or that reached no drive in service,
  // reports a write error
  assign write_code = (entry_error[retire_entry] || chunk_medium[retire_tag] || !retire_good) ?
                      STATUS_WRITE_ERROR : STATUS_GOOD;
  assign status_push_read = send_taken && send_last;
  assign read_code = (send_error || slot_error[send_slot]) ? STATUS_MEDIUM_ERROR : STATUS_GOOD;
  assign status_valid = status_used != 3'd0;
  assign status_slot = status_queue_slot[0];
  assign status_code = status_queue_code[0];

  // Load the read errors as one word, so that synthesis gates their clock
  always_comb begin
    slot_error_next = slot_error;
    if (send_last) begin
      slot_error_next[send_slot] = 1'b0;
    end else if (send_error) begin
      slot_error_next[send_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_queue_slot <= '0;
      status_queue_code <= '0;
      status_used <= '0;
      slot_error <= '0;
    end else begin
      logic [2:0] fill_level;
      fill_level = status_used;
      if (status_valid && status_ready) begin
        for (int i = 0; i < STATUS_DEPTH - 1; i++) begin
          status_queue_slot[i] <= status_queue_slot[i + 1];
          status_queue_code[i] <= status_queue_code[i + 1];
        end
        fill_level = fill_level - 3'd1;
      end
      if (status_push_write) begin
        status_queue_slot[fill_level[1:0]] <= entry_slot[retire_entry];
        status_queue_code[fill_level[1:0]] <= write_code;
        fill_level = fill_level + 3'd1;
      end
      if (status_push_read) begin
        status_queue_slot[fill_level[1:0]] <= send_slot;
        status_queue_code[fill_level[1:0]] <= read_code;
        fill_level = fill_level + 3'd1;
      end
      status_used <= fill_level;

      // Keep a read error until the command's last chunk
      if (send_taken) begin
        slot_error <= slot_error_next;
      end
    end
  end

  // Feed queue to the lane feeder
  logic       feed_push;
  logic [4:0] feed_push_tag;
  logic [5:0] feed_push_sector;
  logic [4:0] feed_push_count;
  logic [1:0] feed_push_lanes;
  logic       slot_feeds;

  assign slot_feeds = (slot_transfer && (slot_kind == ISSUE_HOST_WRITE || slot_kind == ISSUE_COPY_WRITE)) || slot_empty_write;
  assign rebuild_drop_taken = rebuild_drop_valid && !slot_feeds && feed_queue_count_used <= 3'd2;
  assign feed_push = slot_feeds || rebuild_drop_taken;

  // A feed with no lanes only releases its sectors
  always_comb begin
    if (slot_feeds) begin
      feed_push_tag = slot_tag;
      feed_push_sector = slot_sector;
      feed_push_count = slot_count;
      feed_push_lanes = slot_transfer ? slot_lanes_now : 2'b00;
    end else begin
      feed_push_tag = REBUILD_TAG;
      feed_push_sector = rebuild_drop_sector;
      feed_push_count = rebuild_drop_count;
      feed_push_lanes = 2'b00;
    end
  end

  assign feed_valid = feed_queue_count_used != 3'd0;
  assign feed_tag = feed_queue_tag[0];
  assign feed_sector = feed_queue_sector[0];
  assign feed_count = feed_queue_count[0];
  assign feed_lanes = feed_queue_lanes[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_queue_tag <= '0;
      feed_queue_sector <= '0;
      feed_queue_count <= '0;
      feed_queue_lanes <= '0;
      feed_queue_count_used <= '0;
    end else begin
      logic [2:0] level;
      level = feed_queue_count_used;
      if (feed_valid && feed_ready) begin
        for (int i = 0; i < FEED_DEPTH - 1; i++) begin
          feed_queue_tag[i] <= feed_queue_tag[i + 1];
          feed_queue_sector[i] <= feed_queue_sector[i + 1];
          feed_queue_count[i] <= feed_queue_count[i + 1];
          feed_queue_lanes[i] <= feed_queue_lanes[i + 1];
        end
        level = level - 3'd1;
      end
      if (feed_push) begin
        feed_queue_tag[level[1:0]] <= feed_push_tag;
        feed_queue_sector[level[1:0]] <= feed_push_sector;
        feed_queue_count[level[1:0]] <= feed_push_count;
        feed_queue_lanes[level[1:0]] <= feed_push_lanes;
        level = level + 3'd1;
      end
      feed_queue_count_used <= level;
    end
  end

  // Completions from the lanes
  assign lane_done_ready = 2'b11;
  assign rebuild_read_done = lane_done_valid[rebuild_source] && lane_done_tag[rebuild_source] == REBUILD_TAG;
  assign rebuild_read_error = lane_done_error[rebuild_source];
  assign rebuild_write_done = lane_done_valid[rebuild_target] && lane_done_tag[rebuild_target] == REBUILD_TAG;
  assign rebuild_write_error = lane_done_error[rebuild_target];
  assign rebuild_fed = feed_done_valid && feed_done_tag == REBUILD_TAG;

  // A write error fails the drive in RAID-1, unless the drive holds the last complete copy.
  // Drive 0 is judged first, so errors on both lanes in one cycle fail drive 0 only.
  logic [1:0] other_member;

  assign other_member[0] = read_member[1];
  assign other_member[1] = read_member[0] && !write_error_fail[0];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      write_error_fail[i] = !jbod && lane_done_valid[i] && lane_done_error[i] && lane_done_tag[i] < 5'(TAGS)
                            && chunk_write_read[lane_done_tag[i]] && chunk_state_read[lane_done_tag[i]] == CHUNK_ISSUED
                            && chunk_issued_read[lane_done_tag[i]][i] && in_service[i]
                            && !(drive_state[i] == DRIVE_MEMBER && !other_member[i]);
      drive_dropped[i] = newly_failed[i] || write_error_fail[i]
                         || (rebuild_aborted && rebuild_target == 1'(i) && drive_state[i] == DRIVE_REBUILDING);
    end
  end

  // Lane counters, data phases and restarts
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      data_pending <= '0;
      pending_tag <= '0;
      lane_restart <= '0;
    end else begin
      lane_restart <= '0;
      for (int i = 0; i < 2; i++) begin
        outstanding[i] <= outstanding[i] + 6'(lane_cmd_valid[i]) - 6'(lane_done_valid[i]);
        if (feed_done_valid && data_pending[i] && pending_tag[i] == feed_done_tag) begin
          data_pending[i] <= 1'b0;
        end
        if (slot_transfer && lane_cmd_write && slot_lanes_now[i]) begin
          data_pending[i] <= 1'b1;
          pending_tag[i] <= slot_tag;
        end

        // Restart a lane only when nothing is in flight on it
        if (restart_request[i] && outstanding[i] == 6'd0 && !data_pending[i]) begin
          lane_restart[i] <= 1'b1;
        end
      end
    end
  end

  // Chunk table updates
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_state <= '0;
      chunk_write <= '0;
      chunk_entry <= '0;
      chunk_issued <= '0;
      chunk_done <= '0;
      chunk_good <= '0;
      chunk_fed <= '0;
      chunk_medium <= '0;
    end else begin
      // Create a chunk with its reserved sectors
      if (planner_grant) begin
        chunk_state[free_tag] <= CHUNK_WAIT;
        chunk_write[free_tag] <= queue_write[0];
        chunk_entry[free_tag] <= queue_entry[0];
        chunk_issued[free_tag] <= '0;
        chunk_done[free_tag] <= '0;
        chunk_good[free_tag] <= '0;
        chunk_fed[free_tag] <= 1'b0;
        chunk_medium[free_tag] <= 1'b0;
      end

      // Move chunks into the issue slot
      if (load_write) begin
        chunk_state[write_head_tag] <= CHUNK_SLOT;
      end
      if (load_read) begin
        chunk_state[read_candidate] <= CHUNK_SLOT;
      end
      if (read_unserved) begin
        chunk_state[read_candidate] <= CHUNK_FAILED;
      end

      // Leave the slot
      if (slot_kind == ISSUE_HOST_WRITE || slot_kind == ISSUE_HOST_READ) begin
        if (slot_transfer) begin
          chunk_state[slot_tag] <= CHUNK_ISSUED;
          chunk_issued[slot_tag] <= slot_lanes_now;
        end
        if (slot_empty_write) begin
          chunk_state[slot_tag] <= CHUNK_ISSUED;
          chunk_issued[slot_tag] <= 2'b00;
        end
        if (slot_dropped || slot_returned) begin
          chunk_state[slot_tag] <= CHUNK_WAIT;
        end
      end

      // Take completions. A write counts only on a drive still in service. A read
      // with an error goes back to wait for another drive, and the drive that
      // reported it is marked so that the chunk never returns to it.
      for (int i = 0; i < 2; i++) begin
        if (lane_done_valid[i] && lane_done_tag[i] < 5'(TAGS)
            && chunk_state_read[lane_done_tag[i]] == CHUNK_ISSUED && chunk_issued_read[lane_done_tag[i]][i]) begin
          if (chunk_write_read[lane_done_tag[i]]) begin
            chunk_done[lane_done_tag[i]][i] <= 1'b1;
            chunk_good[lane_done_tag[i]][i] <= !lane_done_error[i] && in_service[i];
            if (lane_done_error[i] && in_service[i] && !write_error_fail[i]) begin
              chunk_medium[lane_done_tag[i]] <= 1'b1;
            end
          end else if (lane_done_error[i]) begin
            chunk_done[lane_done_tag[i]][i] <= 1'b1;
            chunk_state[lane_done_tag[i]] <= CHUNK_WAIT;
          end else begin
            chunk_state[lane_done_tag[i]] <= CHUNK_READY;
          end
        end
      end

      if (feed_done_valid && feed_done_tag < 5'(TAGS)) begin
        chunk_fed[feed_done_tag] <= 1'b1;
      end

      // A failed drive leaves every join, and its earlier completions no longer count
      for (int i = 0; i < 2; i++) begin
        if (drive_dropped[i]) begin
          for (int t = 0; t < TAGS; t++) begin
            chunk_good[t][i] <= 1'b0;
          end
        end
      end

      // Free tags
      if (retire) begin
        chunk_state[retire_tag] <= CHUNK_FREE;
      end
      if (send_taken) begin
        chunk_state[send_tag] <= CHUNK_FREE;
      end
    end
  end

  // Rebuild
  rebuild_window u_rebuild_window (
    .clk(clk_tracker),
    .rst(rst),
    .start(rebuild_start),
    .stop(rebuild_stop),
    .start_source(rebuild_start_source),
    .end_lba(rebuild_end),
    .source_lost(drive_state[rebuild_source] != DRIVE_MEMBER),
    .target_lost(drive_state[rebuild_target] != DRIVE_REBUILDING),
    .active(rebuild_active),
    .stopping(rebuild_stopping),
    .faulted(rebuild_faulted),
    .source(rebuild_source),
    .target(rebuild_target),
    .holding(rebuild_holding),
    .ready(rebuild_ready),
    .advance(rebuild_advance),
    .window_position(window_position),
    .trailing_position(trailing_position),
    .next_position(next_position),
    .next_clear(next_clear),
    .reserve_request(rebuild_reserve_request),
    .reserve_count(rebuild_reserve_count),
    .reserve_grant(rebuild_reserve_grant),
    .reserve_sector(reserve_sector),
    .read_valid(rebuild_read_valid),
    .read_lba(rebuild_read_lba),
    .read_count(rebuild_read_count),
    .read_sector(rebuild_read_sector),
    .read_taken(rebuild_read_taken),
    .read_dropped(rebuild_read_dropped),
    .write_valid(rebuild_write_valid),
    .write_lba(rebuild_write_lba),
    .write_count(rebuild_write_count),
    .write_sector(rebuild_write_sector),
    .write_taken(rebuild_write_taken),
    .write_dropped(rebuild_write_dropped),
    .drop_valid(rebuild_drop_valid),
    .drop_sector(rebuild_drop_sector),
    .drop_count(rebuild_drop_count),
    .drop_taken(rebuild_drop_taken),
    .read_done_valid(rebuild_read_done),
    .read_done_error(rebuild_read_error),
    .write_done_valid(rebuild_write_done),
    .write_done_error(rebuild_write_error),
    .fed(rebuild_fed),
    .read_error(rebuild_read_failed),
    .finished(rebuild_finished),
    .aborted(rebuild_aborted)
  );

  // Register writes and drive state changes
  logic        engine_idle;
  logic [47:0] window_lba;

  // A rebuild that ends on an error fails its target like any other drive failure
  assign target_fault = rebuild_aborted && rebuild_faulted && drive_state[rebuild_target] == DRIVE_REBUILDING;

  assign window_lba = {window_position, 3'b000};
  assign engine_idle = !d_valid && !h_valid && !a_valid && queue_count == 2'd0 && !slot_valid && !rebuild_active
                       && feed_queue_count_used == 3'd0 && status_used == 3'd0 && !send_loaded
                       && outstanding[0] == 6'd0 && outstanding[1] == 6'd0
                       && chunk_state == '0;
  assign rebuild_start = reg_valid && reg_write && reg_address == 7'h1A && reg_write_data[0]
                         && !jbod && !rebuild_active && drive_state[reg_write_data[4]] == DRIVE_MEMBER
                         && !lane_failed[!reg_write_data[4]];
  assign rebuild_stop = reg_valid && reg_write && reg_address == 7'h1A && reg_write_data[1];
  assign rebuild_start_source = reg_write_data[4];

  always_ff @(posedge clk) begin
    if (rst) begin
      drive_state <= {DRIVE_MEMBER, DRIVE_MEMBER};
      restart_request <= '0;
      rebuild_end <= '0;
      rebuild_error_flag <= 1'b0;
      irq_cause <= '0;
      irq <= 1'b0;
      error_raised <= 1'b0;
      rebuild_done <= 1'b0;
    end else begin
      rebuild_done <= 1'b0;
      error_raised <= write_error_fail != 2'b00 || rebuild_read_failed || target_fault;

      // Mark failed drives
      for (int i = 0; i < 2; i++) begin
        if (newly_failed[i] || write_error_fail[i]) begin
          drive_state[i] <= DRIVE_FAILED;
          irq_cause[i] <= 1'b1;
        end
        if (lane_restart[i]) begin
          restart_request[i] <= 1'b0;
        end
      end

      // Rebuild start, finish, read error and abort
      if (rebuild_start) begin
        drive_state[!reg_write_data[4]] <= DRIVE_REBUILDING;
        rebuild_error_flag <= 1'b0;
      end
      if (rebuild_read_failed) begin
        rebuild_error_flag <= 1'b1;
        irq_cause[4] <= 1'b1;
      end
      if (rebuild_finished && drive_state[rebuild_target] == DRIVE_REBUILDING) begin
        drive_state[rebuild_target] <= DRIVE_MEMBER;
        irq_cause[2] <= 1'b1;
        rebuild_done <= 1'b1;
      end
      if (rebuild_aborted) begin
        irq_cause[3] <= 1'b1;
        if (drive_state[rebuild_target] == DRIVE_REBUILDING) begin
          drive_state[rebuild_target] <= DRIVE_FAILED;
        end
      end
      if (target_fault) begin
        irq_cause[rebuild_target] <= 1'b1;
      end

      if (reg_valid && reg_write) begin
        case (reg_address)
          7'h18: begin
            drive_state[0] <= reg_write_data[1:0];
            drive_state[1] <= reg_write_data[3:2];
          end
          7'h19: begin
            restart_request <= restart_request | reg_write_data[1:0];
          end
          7'h1B: begin
            rebuild_end[31:0] <= reg_write_data;
          end
          7'h1C: begin
            rebuild_end[47:32] <= reg_write_data[15:0];
          end
          7'h1F: begin
            irq_cause <= irq_cause & ~reg_write_data[4:0];
          end
          default: begin
          end
        endcase
      end
      irq <= irq_cause != 5'd0;
    end
  end

  // Register reads
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_read_data <= '0;
    end else if (reg_valid || reg_read_data != '0) begin
      // Load only for a read and to clear the word after it
      reg_read_data <= '0;
      if (reg_valid && !reg_write) begin
        case (reg_address)
          7'h18: reg_read_data <= {24'd0, lane_failed, lane_link_up, drive_state[1], drive_state[0]};
          7'h19: reg_read_data <= {30'd0, restart_request};
          7'h1A: reg_read_data <= {21'd0, rebuild_error_flag, rebuild_holding, rebuild_active, 3'd0, rebuild_source, 4'd0};
          7'h1B: reg_read_data <= rebuild_end[31:0];
          7'h1C: reg_read_data <= {16'd0, rebuild_end[47:32]};
          7'h1D: reg_read_data <= window_lba[31:0];
          7'h1E: reg_read_data <= {16'd0, window_lba[47:32]};
          7'h1F: reg_read_data <= {15'd0, engine_idle, 2'd0, 6'(tracker_used), 3'd0, irq_cause};
          default: reg_read_data <= '0;
        endcase
      end
    end
  end

  // Ask for the clock while any work is in flight
  assign busy = !engine_idle || tracker_used != '0 || write_pending != '0 || read_pending != '0
                || data_pending != '0 || restart_request != '0 || lane_restart != '0 || newly_failed != '0
                || fill_valid || rebuild_active || rebuild_done || rebuild_finished || rebuild_aborted
                || rebuild_read_valid || rebuild_write_valid || rebuild_drop_valid;

  // Ask for the tracker and window clock only for tracked writes and rebuilds
  // A JBOD read leaves it stopped. Every term here is also one of busy, so the
  // tracker clock never runs while the engine's own clock is stopped.
  assign tracker_busy = tracker_used != '0 || (h_valid && h_write) || (a_valid && a_write) || rebuild_active
                        || rebuild_finished || rebuild_aborted || rebuild_read_valid || rebuild_write_valid
                        || rebuild_drop_valid;

  // Lanes that the issue slot waits for, because lane_cmd_valid follows their ready
  assign issue_lanes = slot_valid ? slot_lanes_now : 2'b00;

endmodule
