// Tag slot states and tag search
module uas_tag_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        open_set,
  input  logic        engine_set,
  input  logic        close,
  input  logic [4:0]  slot,
  input  logic        discard,
  output logic [31:0] open,
  output logic        free_available,
  output logic [4:0]  free_slot,
  input  logic        scan_start,
  input  logic [15:0] scan_tag,
  output logic        scan_read,
  output logic [5:0]  scan_address,
  input  logic [15:0] read_tag,
  output logic        scan_done,
  output logic        scan_match
);

  // Context SRAM latency seen from scan_read, including the request register
  localparam int READ_LATENCY = 3;

  logic [31:0]                  engine;
  logic [31:0]                  free;
  logic                         scanning;
  logic [4:0]                   scan_slot;
  logic [READ_LATENCY-1:0]      compare_valid;
  logic [READ_LATENCY-1:0][4:0] compare_slot;
  logic                         compare_last;
  logic                         table_update;
  logic                         table_changed;
  logic [31:0]                  open_next;
  logic [31:0]                  engine_next;

  // Track host-visible and engine-owned slots
  // A discarded slot keeps its engine bit, so it stays taken until the engine's status for it.
  always_comb begin
    open_next = open;
    engine_next = engine;
    if (discard) begin
      open_next = '0;
    end else begin
      if (open_set) begin
        open_next[slot] = 1'b1;
      end
      if (engine_set) begin
        engine_next[slot] = 1'b1;
      end
      if (close) begin
        open_next[slot] = 1'b0;
        engine_next[slot] = 1'b0;
      end
    end
  end

  assign table_update = discard || open_set || engine_set || close;

  // Load both vectors through one enable, so that synthesis gates their clock
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '0;
      engine <= '0;
    end else if (table_update) begin
      open <= open_next;
      engine <= engine_next;
    end
  end

  // Find the lowest free slot
  // The search is loaded only in the cycle after the table changes, the one
  // cycle in which its registered result can differ from the last.
  assign free = ~(open | engine);

  always_ff @(posedge clk) begin
    if (rst) begin
      table_changed <= 1'b1;
    end else begin
      table_changed <= table_update;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_available <= 1'b0;
      free_slot <= '0;
    end else if (table_changed) begin
      free_available <= free != '0;
      free_slot <= '0;
      for (int index = 31; index >= 0; index--) begin
        if (free[index]) begin
          free_slot <= 5'(index);
        end
      end
    end
  end

  // Read the tag word of every slot
  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      scan_slot <= '0;
    end else if (scan_start) begin
      scanning <= 1'b1;
      scan_slot <= '0;
    end else if (scanning) begin
      scan_slot <= scan_slot + 5'd1;
      if (scan_slot == 5'd31) begin
        scanning <= 1'b0;
      end
    end
  end

  assign scan_read = scanning;
  assign scan_address = {scan_slot, 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= '0;
      compare_slot <= '0;
    end else if (scanning || compare_valid != '0) begin
      compare_valid <= {compare_valid[READ_LATENCY-2:0], scanning};
      compare_slot <= {compare_slot[READ_LATENCY-2:0], scan_slot};
    end
  end

  assign compare_last = compare_valid[READ_LATENCY-1] && compare_slot[READ_LATENCY-1] == 5'd31;

  // Compare the host tag of each open slot
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_match <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      scan_done <= compare_last;
      if (scan_start) begin
        scan_match <= 1'b0;
      end else if (compare_valid[READ_LATENCY-1] && open[compare_slot[READ_LATENCY-1]] && read_tag == scan_tag) begin
        scan_match <= 1'b1;
      end
    end
  end

endmodule
