// Buffer crossbar unit test
module buffer_crossbar_tb;

  localparam int RANDOM_CYCLES = 20000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [3:0]       req_valid = '0;
  logic [3:0]       req_write = '0;
  logic [3:0][11:0] req_address = '0;
  logic [3:0][63:0] req_write_data = '0;
  logic [3:0]       req_ready;
  logic [3:0]       rsp_valid;
  logic [3:0][63:0] rsp_read_data;
  logic [7:0]       bist_error;

  logic [63:0] model [4096];
  int          expected_cycle [4][$];
  logic [63:0] expected_data [4][$];
  int          cycle = 0;
  int          errors = 0;
  int          mode = 0;
  int          taken [4];
  int          waiting [4];
  int          longest_wait [4];
  int          fill_next [4];
  int          reads_checked = 0;

  always #4 clk = ~clk;

  buffer_crossbar dut (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_address     (req_address),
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

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  // Pick the next request of one requester for the current mode
  task automatic next_request(input int requester);
    logic [11:0] address;
    req_valid[requester] <= 1'b0;
    case (mode)
      1: begin
        if (fill_next[requester] < 1024) begin
          address = 12'(requester * 1024 + fill_next[requester]);
          fill_next[requester]++;
          req_valid[requester] <= 1'b1;
          req_write[requester] <= 1'b1;
          req_address[requester] <= address;
          req_write_data[requester] <= random_word();
        end
      end
      2: begin
        if ($urandom_range(99) < 70) begin
          address = ($urandom_range(1) == 0) ? 12'($urandom_range(4095)) : 12'($urandom_range(15) * 64 + 5);
          req_valid[requester] <= 1'b1;
          req_write[requester] <= ($urandom_range(2) == 0);
          req_address[requester] <= address;
          req_write_data[requester] <= random_word();
        end
      end
      3: begin
        req_valid[requester] <= 1'b1;
        req_write[requester] <= 1'b0;
        req_address[requester] <= {3'($urandom_range(7)), 3'd3, 6'($urandom_range(63))};
      end
      4: begin
        req_valid[requester] <= 1'b1;
        req_write[requester] <= 1'b0;
        req_address[requester] <= {3'd0, 3'(2 * requester + 1), 6'($urandom_range(63))};
      end
      default: begin
      end
    endcase
  endtask

  // Drive requesters, keep the reference memory and check responses
  always @(posedge clk) begin
    if (!rst) begin
      for (int requester = 0; requester < 4; requester++) begin
        if (rsp_valid[requester]) begin
          if (expected_cycle[requester].size() == 0) begin
            $display("ERROR cycle %0d: requester %0d got an unexpected response", cycle, requester);
            errors++;
          end else begin
            int          due;
            logic [63:0] data;
            due = expected_cycle[requester].pop_front();
            data = expected_data[requester].pop_front();
            if (due != cycle || data !== rsp_read_data[requester]) begin
              $display("ERROR cycle %0d: requester %0d read %h, expected %h at cycle %0d",
                       cycle, requester, rsp_read_data[requester], data, due);
              errors++;
            end
            reads_checked++;
          end
        end
        if (expected_cycle[requester].size() != 0 && expected_cycle[requester][0] < cycle) begin
          $display("ERROR cycle %0d: requester %0d response missing", cycle, requester);
          void'(expected_cycle[requester].pop_front());
          void'(expected_data[requester].pop_front());
          errors++;
        end
      end
      for (int requester = 0; requester < 4; requester++) begin
        if (req_valid[requester] && req_ready[requester]) begin
          if (req_write[requester]) begin
            model[req_address[requester]] = req_write_data[requester];
          end else begin
            expected_cycle[requester].push_back(cycle + 4);
            expected_data[requester].push_back(model[req_address[requester]]);
          end
          taken[requester]++;
          waiting[requester] = 0;
          next_request(requester);
        end else if (req_valid[requester]) begin
          waiting[requester]++;
          if (waiting[requester] > longest_wait[requester]) begin
            longest_wait[requester] = waiting[requester];
          end
        end else begin
          next_request(requester);
        end
      end
    end
    cycle++;
  end

  task automatic run_phase(input int phase, input int cycles, input string name);
    $display("phase %s", name);
    for (int requester = 0; requester < 4; requester++) begin
      taken[requester] = 0;
      longest_wait[requester] = 0;
      waiting[requester] = 0;
    end
    mode = phase;
    repeat (cycles) @(posedge clk);
    mode = 0;
    repeat (12) @(posedge clk);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    run_phase(1, 4200, "fill every word");
    for (int requester = 0; requester < 4; requester++) begin
      check(fill_next[requester] == 1024, "fill did not finish");
    end

    // Read one word with no other traffic
    $display("phase single read");
    @(negedge clk);
    check(req_ready == 4'b0000, "idle crossbar is ready");
    req_valid[2] = 1'b1;
    req_write[2] = 1'b0;
    req_address[2] = 12'h9c5;
    #1;
    check(req_ready == 4'b0100, "uncontended request not taken at once");
    @(posedge clk);
    repeat (8) @(posedge clk);
    check(expected_cycle[2].size() == 0, "single read did not return");

    run_phase(2, RANDOM_CYCLES, "random traffic");
    $display("  reads checked so far %0d", reads_checked);

    run_phase(3, 400, "four requesters on one bank");
    for (int requester = 0; requester < 4; requester++) begin
      $display("  requester %0d took %0d, longest wait %0d", requester, taken[requester], longest_wait[requester]);
      check(longest_wait[requester] == 3, "round robin wait is not three cycles");
      check(taken[requester] >= 99, "requester starved");
    end

    run_phase(4, 400, "four requesters on four banks");
    for (int requester = 0; requester < 4; requester++) begin
      check(longest_wait[requester] == 0, "separate banks stalled");
      check(taken[requester] >= 399, "separate banks below one word per cycle");
    end

    if (errors == 0) begin
      $display("buffer_crossbar_tb: PASS (%0d reads checked)", reads_checked);
    end else begin
      $display("buffer_crossbar_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
