// SATA native command queue state
module sata_ncq #(
  parameter int SLOTS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_valid,
  input  logic        issue_write,
  input  logic [4:0]  issue_tag,
  input  logic [5:0]  issue_sector,
  input  logic [47:0] issue_lba,
  input  logic [4:0]  issue_count,
  input  logic [4:0]  request_tag,
  output logic        request_tag_free,
  input  logic [4:0]  lookup_tag,
  output logic        lookup_outstanding,
  output logic        lookup_write,
  output logic [5:0]  lookup_sector,
  input  logic        write_started,
  input  logic [4:0]  write_data_tag,
  output logic        write_drop,
  input  logic        complete_valid,
  input  logic [31:0] complete_mask,
  input  logic        abort_queue,
  input  logic [4:0]  log_tag,
  output logic        log_tag_aborted,
  input  logic        log_accept,
  output logic        reissue_valid,
  output logic [4:0]  reissue_tag,
  output logic        reissue_write,
  output logic [47:0] reissue_lba,
  output logic [4:0]  reissue_count,
  input  logic        reissue_take,
  input  logic        abort_all,
  input  logic        drain_done,
  output logic        done_valid,
  input  logic        done_ready,
  output logic [4:0]  done_tag,
  output logic        done_error,
  output logic        done_aborted,
  output logic        completion,
  output logic [31:0] outstanding,
  output logic [5:0]  outstanding_count,
  output logic        busy
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // Per-tag state
  logic [31:0] write_tag;
  logic [4:0] first_sector [32];
  logic [31:0] finished;
  logic [31:0] aborted;
  logic [31:0] data_sent;
  logic drop_valid;
  logic [4:0] drop_tag;
  logic [31:0] write_tag_next;
  logic [31:0] outstanding_next;
  logic [31:0] finished_next;
  logic [31:0] aborted_next;
  logic [31:0] data_sent_next;
  logic tag_load;
  logic [4:0] pick;
  logic pick_valid;
  logic load;

  // One-hot tag masks of this cycle's events
  logic [31:0] pick_hot;
  logic [31:0] reissue_hot;
  logic [31:0] issue_hot;
  logic [31:0] log_hot;
  logic [31:0] lookup_hot;
  logic [31:0] load_mask;
  logic [31:0] issue_mask;
  logic [31:0] fail_mask;
  logic [31:0] live;
  logic [31:0] log_end;
  logic [31:0] take_mask;
  logic [31:0] complete_mask_live;
  logic [31:0] abort_mask;
  logic [31:0] start_mask;
  logic [31:0] waiting;

  // Command parameters, kept for a reissue after an NCQ error
  logic [SLOTS-1:0] slot_valid;
  logic [4:0] slot_tag [SLOTS];
  logic [47:0] slot_lba [SLOTS];
  logic [4:0] slot_count [SLOTS];
  logic [SLOT_BITS-1:0] free_slot;
  logic slot_free;

  // Find the lowest finished tag and the lowest aborted tag
  assign pick_hot = finished & (~finished + 32'd1);
  assign reissue_hot = waiting & (~waiting + 32'd1);
  assign pick = encode(pick_hot);
  assign reissue_tag = encode(reissue_hot);
  assign pick_valid = |finished;
  assign reissue_valid = |waiting;

  // Move one finished tag a cycle into the completion slot
  assign load = pick_valid && drain_done && (!done_valid || done_ready);

  // Record the first sector of each issued tag; reads use sectors 32 to 63, so bit 5 is not kept
  always_ff @(posedge clk) begin
    for (int t = 0; t < 32; t++) begin
      if (rst) begin
        first_sector[t] <= '0;
      end else if (issue_valid && (issue_tag == 5'(t))) begin
        first_sector[t] <= issue_sector[4:0];
      end
    end
  end

  // Step every tag through issue, completion, abort and reissue, in order of priority
  // A tag that the log ends keeps its aborted bit until it is handed out, which marks its error.
  assign waiting = aborted & ~finished;
  assign issue_hot = 32'd1 << issue_tag;
  assign log_hot = 32'd1 << log_tag;
  assign lookup_hot = 32'd1 << lookup_tag;
  assign load_mask = load ? pick_hot : 32'd0;
  assign issue_mask = issue_valid ? (issue_hot & ~load_mask) : 32'd0;
  assign fail_mask = abort_all ? (outstanding & ~load_mask & ~issue_mask) : 32'd0;
  assign live = outstanding & ~finished & ~load_mask & ~issue_mask & ~fail_mask;
  assign log_end = log_accept ? (live & aborted & (log_hot | (write_tag & data_sent))) : 32'd0;
  assign take_mask = reissue_take ? (live & aborted & reissue_hot & ~log_end) : 32'd0;
  assign complete_mask_live = complete_valid ? (live & ~aborted & complete_mask) : 32'd0;
  assign abort_mask = abort_queue ? (live & ~aborted & ~complete_mask_live) : 32'd0;
  assign start_mask = (write_started && !abort_queue) ? (live & ~aborted & ~complete_mask_live & lookup_hot) : 32'd0;

  assign outstanding_next = (outstanding & ~load_mask) | issue_mask;
  assign write_tag_next = (write_tag & ~issue_mask) | (issue_write ? issue_mask : 32'd0);
  assign finished_next = (finished & ~load_mask) | fail_mask | log_end | complete_mask_live;
  assign aborted_next = (aborted & ~load_mask & ~issue_mask & ~fail_mask & ~take_mask) |
                        (abort_queue ? issue_mask : 32'd0) | abort_mask;
  assign data_sent_next = (data_sent & ~issue_mask & ~take_mask & ~(log_end & log_hot)) | start_mask;

  // Load the tag words together on any event, so that one clock gate serves them
  assign tag_load = load || issue_valid || abort_all || complete_valid || abort_queue || log_accept ||
                    reissue_take || write_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_tag <= '0;
      outstanding <= '0;
      finished <= '0;
      aborted <= '0;
      data_sent <= '0;
    end else if (tag_load) begin
      write_tag <= write_tag_next;
      outstanding <= outstanding_next;
      finished <= finished_next;
      aborted <= aborted_next;
      data_sent <= data_sent_next;
    end
  end

  // Words of a write that the log named before its data phase still come from the
  // lane feeder, which serves both lanes; they are taken and dropped until the tag is issued anew.
  // One tag is enough, because a drive has at most one write chunk whose data phase is to come.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
      drop_tag <= '0;
    end else if (log_accept && (|(log_hot & write_tag & ~data_sent))) begin
      drop_valid <= 1'b1;
      drop_tag <= log_tag;
    end else if (issue_valid && (issue_tag == drop_tag)) begin
      drop_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_count <= '0;
    end else if (issue_valid && !load) begin
      outstanding_count <= outstanding_count + 6'd1;
    end else if (load && !issue_valid) begin
      outstanding_count <= outstanding_count - 6'd1;
    end
  end

  // Find a free parameter slot
  always_comb begin
    free_slot = '0;
    slot_free = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = SLOT_BITS'(s);
        slot_free = 1'b1;
      end
    end
  end

  // Fill a slot at issue and empty it when its tag is handed out
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_valid[s] <= 1'b0;
      end else if (issue_valid && (free_slot == SLOT_BITS'(s))) begin
        slot_valid[s] <= 1'b1;
      end else if (load && slot_valid[s] && (slot_tag[s] == pick)) begin
        slot_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_tag[s] <= '0;
        slot_lba[s] <= '0;
        slot_count[s] <= '0;
      end else if (issue_valid && (free_slot == SLOT_BITS'(s))) begin
        slot_tag[s] <= issue_tag;
        slot_lba[s] <= issue_lba;
        slot_count[s] <= issue_count;
      end
    end
  end

  // Read the parameters of the tag to issue again
  always_comb begin
    reissue_lba = '0;
    reissue_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_valid[s] && (slot_tag[s] == reissue_tag)) begin
        reissue_lba = slot_lba[s];
        reissue_count = slot_count[s];
      end
    end
  end

  assign reissue_write = |(write_tag & reissue_hot);

  // Check that every read lands in the read or rebuild ring
  assert property (@(posedge clk) disable iff (rst) (issue_valid && !issue_write) |-> issue_sector[5]);

  // Check that a tag to issue again still holds its parameters
  assert property (@(posedge clk) disable iff (rst) reissue_take |-> (|(slot_valid & slot_hits(reissue_tag))));

  // Turn a one-hot tag mask into its tag number
  function automatic logic [4:0] encode(input logic [31:0] hot);
    encode = '0;
    for (int t = 0; t < 32; t++) begin
      if (hot[t]) begin
        encode = encode | 5'(t);
      end
    end
  endfunction

  function automatic logic [SLOTS-1:0] slot_hits(input logic [4:0] tag);
    for (int s = 0; s < SLOTS; s++) begin
      slot_hits[s] = (slot_tag[s] == tag);
    end
  endfunction

  // Hand completions out in order of tag number
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_tag <= '0;
      done_error <= 1'b0;
      done_aborted <= 1'b0;
      completion <= 1'b0;
    end else begin
      completion <= load;
      if (load) begin
        done_valid <= 1'b1;
        done_tag <= pick;
        done_error <= abort_all || (|(aborted & pick_hot));
        done_aborted <= !abort_all && (|(aborted & write_tag & data_sent & pick_hot));
      end else if (done_ready) begin
        done_valid <= 1'b0;
      end
    end
  end

  assign request_tag_free = !outstanding[request_tag] && !(done_valid && (done_tag == request_tag)) && slot_free;
  assign lookup_outstanding = outstanding[lookup_tag] && !aborted[lookup_tag];
  assign lookup_write = write_tag[lookup_tag];
  assign lookup_sector = {1'b1, first_sector[lookup_tag]};
  assign log_tag_aborted = |(waiting & log_hot);
  assign write_drop = drop_valid && (write_data_tag == drop_tag);
  assign busy = (|outstanding) || done_valid;

endmodule
