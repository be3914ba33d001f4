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

  // Track host-visible and engine-owned slots
  // A discarded slot keeps its engine bit, so it stays taken until the engine's status for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '0;
      engine <= '0;
    end else if (discard) begin
      open <= '0;
    end else begin
      if (open_set) begin
        open[slot] <= 1'b1;
      end
      if (engine_set) begin
        engine[slot] <= 1'b1;
      end
      if (close) begin
        open[slot] <= 1'b0;
        engine[slot] <= 1'b0;
      end
    end
  end

  // Find the lowest free slot
  assign free = ~(open | engine);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_available <= 1'b0;
      free_slot <= '0;
    end else begin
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
    end else begin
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
