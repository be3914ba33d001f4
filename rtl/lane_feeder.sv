// Write data feeder to the SATA lanes
module lane_feeder #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        feed_valid,
  output logic        feed_ready,
  input  logic [5:0]  feed_sector,
  input  logic [4:0]  feed_count,
  input  logic [1:0]  feed_lanes,
  input  logic [4:0]  feed_tag,
  output logic        req_valid,
  output logic [11:0] req_address,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_read_data,
  output logic [63:0] lane_data,
  output logic [1:0]  lane_data_valid,
  input  logic [1:0]  lane_data_ready,
  output logic [4:0]  lane_data_tag,
  output logic        release_valid,
  output logic [5:0]  release_sector,
  output logic        feed_done_valid,
  output logic [4:0]  feed_done_tag,
  output logic        busy,
  output logic [1:0]  lane_request,
  output logic        buffer_wake
);

  import uddevalla_pkg::*;

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                     active;
  logic [1:0]               lanes;
  logic                     issue_done;
  logic [5:0]               issue_sector;
  logic [5:0]               issue_word;
  logic [4:0]               issue_remaining;
  logic [5:0]               output_sector;
  logic [5:0]               output_word;
  logic [4:0]               output_remaining;
  logic [COUNT_WIDTH-1:0]   credits_used;
  logic [COUNT_WIDTH-1:0]   fifo_count;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [DEPTH-1:0][63:0]   fifo;
  logic                     start;
  logic                     issue;
  logic                     lanes_ready;
  logic                     move;
  logic                     active_next;
  logic                     issue_done_next;
  logic [COUNT_WIDTH-1:0]   credits_next;

  assign feed_ready = ~active;
  assign start = feed_valid & ~active;

  // Issue reads while a FIFO slot is free for each of them
  // req_valid is computed a cycle ahead into its own flop, because it crosses the die.
  assign req_address = {issue_sector, issue_word};
  assign issue = req_valid & req_ready;
  assign credits_next = credits_used + COUNT_WIDTH'(issue) - COUNT_WIDTH'(move);

  always_comb begin
    active_next = active;
    issue_done_next = issue_done;
    if (start) begin
      active_next = 1'b1;
      issue_done_next = 1'b0;
    end else begin
      if (move && output_word == 6'd63 && output_remaining == 5'd1) begin
        active_next = 1'b0;
      end
      if (issue && issue_word == 6'd63 && issue_remaining == 5'd1) begin
        issue_done_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= active_next & ~issue_done_next & (credits_next < COUNT_WIDTH'(DEPTH));
    end
  end

  // Move a word when every lane of the chunk can take it
  assign lanes_ready = &(lane_data_ready | ~lanes);
  assign move = (fifo_count != '0) & lanes_ready;
  assign lane_data_valid = lanes & {2{move}};

  // Select the oldest word
  always_comb begin
    lane_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == POINTER_WIDTH'(entry)) begin
        lane_data = fifo[entry];
      end
    end
  end

  // Start a chunk and walk its read addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      lanes <= '0;
      lane_data_tag <= '0;
      issue_done <= 1'b0;
      issue_sector <= '0;
      issue_word <= '0;
      issue_remaining <= '0;
    end else if (start) begin
      active <= 1'b1;
      lanes <= feed_lanes;
      lane_data_tag <= feed_tag;
      issue_done <= 1'b0;
      issue_sector <= feed_sector;
      issue_word <= '0;
      issue_remaining <= feed_count;
    end else begin
      if (move && output_word == 6'd63 && output_remaining == 5'd1) begin
        active <= 1'b0;
      end
      if (issue) begin
        issue_word <= issue_word + 6'd1;
        if (issue_word == 6'd63) begin
          issue_sector <= sector_next(issue_sector);
          issue_remaining <= issue_remaining - 5'd1;
          if (issue_remaining == 5'd1) begin
            issue_done <= 1'b1;
          end
        end
      end
    end
  end

  // Count reads in flight and words held
  always_ff @(posedge clk) begin
    if (rst) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_next;
    end
  end

  // Hold returned words until the lanes take them
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo <= '0;
      fifo_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      fifo_count <= fifo_count + COUNT_WIDTH'(rsp_valid) - COUNT_WIDTH'(move);
      if (rsp_valid) begin
        fifo[write_pointer] <= rsp_read_data;
        if (write_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
          write_pointer <= '0;
        end else begin
          write_pointer <= write_pointer + 1'b1;
        end
      end
      if (move) begin
        if (read_pointer == POINTER_WIDTH'(DEPTH - 1)) begin
          read_pointer <= '0;
        end else begin
          read_pointer <= read_pointer + 1'b1;
        end
      end
    end
  end

  // Release each sector after its last word has moved
  always_ff @(posedge clk) begin
    if (rst) begin
      output_sector <= '0;
      output_word <= '0;
      output_remaining <= '0;
      release_valid <= 1'b0;
      release_sector <= '0;
      feed_done_valid <= 1'b0;
      feed_done_tag <= '0;
    end else begin
      release_valid <= 1'b0;
      feed_done_valid <= 1'b0;
      if (start) begin
        output_sector <= feed_sector;
        output_word <= '0;
        output_remaining <= feed_count;
      end else if (move) begin
        output_word <= output_word + 6'd1;
        if (output_word == 6'd63) begin
          release_valid <= 1'b1;
          release_sector <= output_sector;
          output_sector <= sector_next(output_sector);
          output_remaining <= output_remaining - 5'd1;
          if (output_remaining == 5'd1) begin
            feed_done_valid <= 1'b1;
            feed_done_tag <= lane_data_tag;
          end
        end
      end
    end
  end

  // Ask for the clock while a chunk or a read is in flight
  assign busy = active || req_valid || credits_used != '0 || fifo_count != '0 || release_valid || feed_done_valid;

  // Wake the lanes that a held word waits for, because lane_data_valid follows their ready
  assign lane_request = (fifo_count != '0) ? lanes : 2'b00;

  // Open the crossbar's gate a cycle ahead of the first read
  assign buffer_wake = start || active;

endmodule
