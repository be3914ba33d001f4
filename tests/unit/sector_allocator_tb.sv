// Sector allocator unit test
module sector_allocator_tb;

  import uddevalla_pkg::*;

  logic           clk = 1'b0;
  logic           rst = 1'b1;
  logic           reserve_valid = 1'b0;
  logic [1:0]     reserve_class = '0;
  logic [4:0]     reserve_count = 5'd1;
  logic           reserve_ready;
  logic [5:0]     reserve_sector;
  logic [1:0]     release_valid = '0;
  logic [1:0][5:0] release_sector = '0;
  logic [5:0]     free_write;
  logic [5:0]     free_read;
  logic [5:0]     free_rebuild;

  logic [5:0] next_sector [3];
  logic [5:0] oldest_sector [3];
  int         reserved [3];
  int         ring_size [3] = '{32, 16, 16};
  int         errors = 0;
  int         reserves = 0;
  int         refusals = 0;
  int         releases = 0;

  always #4 clk = ~clk;

  sector_allocator dut (
    .clk            (clk),
    .rst            (rst),
    .reserve_valid  (reserve_valid),
    .reserve_class  (reserve_class),
    .reserve_count  (reserve_count),
    .reserve_ready  (reserve_ready),
    .reserve_sector (reserve_sector),
    .release_valid  (release_valid),
    .release_sector (release_sector),
    .free_write     (free_write),
    .free_read      (free_read),
    .free_rebuild   (free_rebuild)
  );

  task automatic error(input string message);
    $display("ERROR: %s", message);
    errors++;
  endtask

  function automatic int free_of(input int class_number);
    return ring_size[class_number] - reserved[class_number];
  endfunction

  initial begin
    next_sector[0] = WRITE_FIRST;
    next_sector[1] = READ_FIRST;
    next_sector[2] = REBUILD_FIRST;
    oldest_sector = next_sector;
    reserved = '{0, 0, 0};
    repeat (3) @(negedge clk);
    rst = 1'b0;

    $display("phase random reserve and release");
    for (int step = 0; step < 20000; step++) begin
      int class_number;
      int count;
      int release_class [2];
      int taken;

      // Pick this cycle's requests
      @(negedge clk);
      class_number = $urandom_range(2);
      count = (step % 500 < 20) ? (class_number == 2 ? 8 : 16) : $urandom_range(1, class_number == 2 ? 8 : 16);
      reserve_valid = ($urandom_range(99) < 40);
      reserve_class = 2'(class_number);
      reserve_count = 5'(count);
      release_valid = '0;
      for (int port = 0; port < 2; port++) begin
        release_class[port] = $urandom_range(2);
        if ($urandom_range(99) < 45) begin
          int position;
          position = (port == 1 && release_valid[0] && release_class[0] == release_class[1]) ? 1 : 0;
          if (reserved[release_class[port]] > position) begin
            release_valid[port] = 1'b1;
            release_sector[port] = (position == 1) ? sector_next(oldest_sector[release_class[port]])
                                                   : oldest_sector[release_class[port]];
          end
        end
      end
      #1;

      // Compare with the rings
      if (free_write != 6'(free_of(0)) || free_read != 6'(free_of(1)) || free_rebuild != 6'(free_of(2))) begin
        error($sformatf("free counts %0d %0d %0d, expected %0d %0d %0d", free_write, free_read, free_rebuild,
                        free_of(0), free_of(1), free_of(2)));
      end
      if (reserve_ready != (free_of(class_number) >= count)) begin
        error($sformatf("ready %b for %0d sectors of class %0d with %0d free", reserve_ready, count, class_number,
                        free_of(class_number)));
      end
      if (reserve_sector != next_sector[class_number]) begin
        error($sformatf("class %0d offers sector %0d, expected %0d", class_number, reserve_sector,
                        next_sector[class_number]));
      end

      // Apply what the edge takes
      taken = int'(reserve_valid && reserve_ready);
      @(posedge clk);
      for (int port = 0; port < 2; port++) begin
        if (release_valid[port]) begin
          oldest_sector[release_class[port]] = sector_next(oldest_sector[release_class[port]]);
          reserved[release_class[port]]--;
          releases++;
        end
      end
      if (taken != 0) begin
        for (int index = 0; index < count; index++) begin
          next_sector[class_number] = sector_next(next_sector[class_number]);
        end
        reserved[class_number] += count;
        reserves++;
      end else if (reserve_valid) begin
        refusals++;
      end
    end

    if (errors == 0) begin
      $display("sector_allocator_tb: PASS (%0d reserves, %0d refused, %0d releases)", reserves, refusals, releases);
    end else begin
      $display("sector_allocator_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
