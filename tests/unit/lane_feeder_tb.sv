// Lane feeder unit test
module lane_feeder_tb;

  import uddevalla_pkg::*;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [3:0]       req_valid;
  logic [3:0]       req_write;
  logic [3:0][11:0] req_address;
  logic [3:0][63:0] req_write_data;
  logic [3:0]       req_ready;
  logic [3:0]       rsp_valid;
  logic [3:0][63:0] rsp_read_data;
  logic [7:0]       bist_error;

  logic        feed_valid = 1'b0;
  logic        feed_ready;
  logic [5:0]  feed_sector = '0;
  logic [4:0]  feed_count = '0;
  logic [1:0]  feed_lanes = '0;
  logic [4:0]  feed_tag = '0;
  logic [63:0] lane_data;
  logic [1:0]  lane_data_valid;
  logic [1:0]  lane_data_ready = '0;
  logic [4:0]  lane_data_tag;
  logic        release_valid;
  logic [5:0]  release_sector;
  logic        feed_done_valid;
  logic [4:0]  feed_done_tag;

  logic        fill_valid = 1'b0;
  logic [11:0] fill_address = '0;
  logic [1:0]  noise_valid = '0;
  logic [1:0][11:0] noise_address = '0;
  int          ready_percent = 100;
  int          noise_percent = 0;
  int          errors = 0;
  int          cycle = 0;

  logic [5:0]  chunk_sector;
  logic [4:0]  chunk_count;
  logic [1:0]  chunk_lanes;
  logic [4:0]  chunk_tag;
  int          moved_words;
  int          released_sectors;
  int          chunk_done;

  always #4 clk = ~clk;

  assign req_valid = {1'b0, noise_valid, fill_valid};
  assign req_write = 4'b0001;
  assign req_address[0] = fill_address;
  assign req_address[1] = noise_address[0];
  assign req_address[2] = noise_address[1];
  assign req_write_data[0] = pattern(fill_address);
  assign req_write_data[1] = '0;
  assign req_write_data[2] = '0;
  assign req_write_data[3] = '0;
  assign req_write[3] = 1'b0;

  function automatic logic [63:0] pattern(input logic [11:0] address);
    return {20'hc0ffe, address, ~address, 8'h5a, address};
  endfunction

  buffer_crossbar u_crossbar (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .req_valid       ({u_feeder_req_valid, req_valid[2:0]}),
    .req_write       (req_write),
    .req_address     ({u_feeder_req_address, req_address[2], req_address[1], req_address[0]}),
    .req_write_data  (req_write_data),
    .req_ready       (req_ready),
    .rsp_valid       (rsp_valid),
    .rsp_read_data   (rsp_read_data),
    .bist_mode       (1'b0),
    .bist_select     (8'd0),
    .bist_write      (8'd0),
    .bist_read       (8'd0),
    .bist_address    ('0),
    .bist_write_value (8'd0),
    .bist_expect_value (8'd0),
    .bist_compare    (1'b0),
    .bist_clear      (1'b0),
    .bist_error      (bist_error)
  );

  logic        u_feeder_req_valid;
  logic [11:0] u_feeder_req_address;

  lane_feeder dut (
    .clk             (clk),
    .rst             (rst),
    .feed_valid      (feed_valid),
    .feed_ready      (feed_ready),
    .feed_sector     (feed_sector),
    .feed_count      (feed_count),
    .feed_lanes      (feed_lanes),
    .feed_tag        (feed_tag),
    .req_valid       (u_feeder_req_valid),
    .req_address     (u_feeder_req_address),
    .req_ready       (req_ready[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_read_data   (rsp_read_data[3]),
    .lane_data       (lane_data),
    .lane_data_valid (lane_data_valid),
    .lane_data_ready (lane_data_ready),
    .lane_data_tag   (lane_data_tag),
    .release_valid   (release_valid),
    .release_sector  (release_sector),
    .feed_done_valid (feed_done_valid),
    .feed_done_tag   (feed_done_tag)
  );

  task automatic error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Drive lane readiness and background traffic
  always @(posedge clk) begin
    cycle++;
    for (int lane = 0; lane < 2; lane++) begin
      lane_data_ready[lane] <= ($urandom_range(99) < ready_percent);
    end
    for (int port = 0; port < 2; port++) begin
      if (!noise_valid[port] || req_ready[port + 1]) begin
        noise_valid[port] <= ($urandom_range(99) < noise_percent);
        noise_address[port] <= 12'($urandom_range(4095));
      end
    end
  end

  // Check words, releases and completions against the chunk
  always @(posedge clk) begin
    if (!rst) begin
      if (lane_data_valid != '0) begin
        logic [5:0] sector;
        sector = chunk_sector;
        for (int step = 0; step < moved_words / 64; step++) begin
          sector = sector_next(sector);
        end
        if (lane_data_valid != chunk_lanes) begin
          error($sformatf("valid %b for lanes %b", lane_data_valid, chunk_lanes));
        end
        if ((lane_data_ready & chunk_lanes) != chunk_lanes) begin
          error("word moved while a lane was not ready");
        end
        if (lane_data !== pattern({sector, 6'(moved_words % 64)})) begin
          error($sformatf("word %0d of the chunk is %h", moved_words, lane_data));
        end
        if (lane_data_tag != chunk_tag) begin
          error("lane tag differs from the chunk");
        end
        moved_words++;
      end
      if (release_valid) begin
        logic [5:0] sector;
        sector = chunk_sector;
        for (int step = 0; step < released_sectors; step++) begin
          sector = sector_next(sector);
        end
        if (release_sector != sector) begin
          error($sformatf("released sector %0d, expected %0d", release_sector, sector));
        end
        if (moved_words < 64 * (released_sectors + 1)) begin
          error("sector released before its last word moved");
        end
        released_sectors++;
      end
      if (feed_done_valid) begin
        if (feed_done_tag != chunk_tag || released_sectors != int'(chunk_count) || moved_words != 64 * int'(chunk_count)) begin
          error("chunk done too early or with the wrong tag");
        end
        chunk_done++;
      end
    end
  end

  task automatic fill_buffer();
    $display("phase fill buffer");
    for (int address = 0; address < 4096; address++) begin
      @(negedge clk);
      fill_valid = 1'b1;
      fill_address = 12'(address);
      while (!req_ready[0]) begin
        @(negedge clk);
      end
      @(posedge clk);
    end
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  // Feed one chunk and return its cycle count
  task automatic feed(input logic [5:0] sector, input logic [4:0] count, input logic [1:0] lanes, input logic [4:0] tag,
                      output int cycles);
    int start;
    int done_before;
    chunk_sector = sector;
    chunk_count = count;
    chunk_lanes = lanes;
    chunk_tag = tag;
    moved_words = 0;
    released_sectors = 0;
    done_before = chunk_done;
    @(negedge clk);
    feed_valid = 1'b1;
    feed_sector = sector;
    feed_count = count;
    feed_lanes = lanes;
    feed_tag = tag;
    while (!feed_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    start = cycle;
    @(negedge clk);
    feed_valid = 1'b0;
    while (chunk_done == done_before && cycle - start < 40000) begin
      @(posedge clk);
    end
    cycles = cycle - start;
    if (chunk_done == done_before) begin
      error("chunk never finished");
    end
  endtask

  initial begin
    int cycles;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    fill_buffer();

    $display("phase full rate, both lanes");
    ready_percent = 100;
    feed(6'd3, 5'd16, 2'b11, 5'd7, cycles);
    $display("  16 sectors in %0d cycles", cycles);
    if (cycles > 1024 + 12) begin
      error("feeder below one word per cycle");
    end

    $display("phase ring wrap, one lane");
    feed(6'd30, 5'd4, 2'b10, 5'd8, cycles);
    feed(6'd54, 5'd5, 2'b01, 5'd9, cycles);
    feed(6'd62, 5'd3, 2'b11, 5'd10, cycles);

    $display("phase slow lanes and crossbar contention");
    ready_percent = 30;
    noise_percent = 80;
    for (int chunk = 0; chunk < 12; chunk++) begin
      feed(6'($urandom_range(63)), 5'($urandom_range(1, 16)), 2'($urandom_range(1, 3)), 5'(chunk), cycles);
    end
    ready_percent = 90;
    for (int chunk = 0; chunk < 6; chunk++) begin
      feed(6'($urandom_range(63)), 5'($urandom_range(1, 16)), 2'($urandom_range(1, 3)), 5'(chunk + 16), cycles);
      $display("  chunk of %0d sectors in %0d cycles", chunk_count, cycles);
    end

    if (errors == 0 && chunk_done == 22) begin
      $display("lane_feeder_tb: PASS (%0d chunks)", chunk_done);
    end else begin
      $display("lane_feeder_tb: FAIL (%0d errors, %0d chunks)", errors, chunk_done);
    end
    $finish;
  end

endmodule
