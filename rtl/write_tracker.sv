// Mirrored write tracker
module write_tracker #(
  parameter int ENTRIES = 16,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [47:0]           check_first,
  input  logic [47:0]           check_last,
  output logic                  check_hit,

  input  logic [44:0]           next_position,
  input  logic                  scan_run,
  output logic                  scan_clear,

  input  logic                  allocate_valid,
  input  logic [47:0]           allocate_first,
  input  logic [47:0]           allocate_last,
  output logic                  allocate_ready,
  output logic [INDEX_BITS-1:0] allocate_index,

  input  logic                  release_valid,
  input  logic [INDEX_BITS-1:0] release_index,

  input  logic [INDEX_BITS-1:0] read_index,
  output logic [47:0]           read_first,

  output logic [INDEX_BITS:0]   used_count
);

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0][47:0] first;
  logic [ENTRIES-1:0][47:0] last;
  logic [ENTRIES-1:0]       check_match;
  logic [INDEX_BITS-1:0]    scan_index;
  logic                     scan_hit;

  // Compare every entry with the range in stage H
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      check_match[e] = valid[e] && first[e] <= check_last && check_first <= last[e];
    end
  end

  assign check_hit = |check_match;
  assign read_first = first[read_index];

  // Check one entry a cycle against the window's next position
  // The clear result holds only while scan_run stays high, because the engine
  // drops scan_run whenever stage A holds a write on the next position.
  assign scan_hit = valid[scan_index] && first[scan_index][47:3] <= next_position
                    && next_position <= last[scan_index][47:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_index <= '0;
      scan_clear <= 1'b0;
    end else begin
      if (!scan_run || scan_hit) begin
        scan_index <= '0;
        scan_clear <= 1'b0;
      end else if (scan_index == INDEX_BITS'(ENTRIES - 1)) begin
        scan_clear <= 1'b1;
      end else begin
        scan_index <= scan_index + INDEX_BITS'(1);
      end
    end
  end

  // Pick the lowest free entry
  always_comb begin
    allocate_ready = 1'b0;
    allocate_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!valid[e]) begin
        allocate_ready = 1'b1;
        allocate_index = INDEX_BITS'(e);
      end
    end
  end

  // Count entries in use
  always_comb begin
    used_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      used_count = used_count + (INDEX_BITS + 1)'(valid[e]);
    end
  end

  // Write and free entries
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      first <= '0;
      last <= '0;
    end else begin
      if (release_valid) begin
        valid[release_index] <= 1'b0;
      end
      if (allocate_valid && allocate_ready) begin
        valid[allocate_index] <= 1'b1;
        first[allocate_index] <= allocate_first;
        last[allocate_index] <= allocate_last;
      end
    end
  end

endmodule
