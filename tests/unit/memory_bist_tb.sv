// Memory test unit test
module memory_bist_tb;

  logic        clk = 1'b0;
  logic        clk_utmi = 1'b0;
  logic        clk_a;
  logic        rst = 1'b1;
  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [6:0]  reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic [31:0] reg_read_data;
  logic        bist_mode;
  logic        irq_done;
  logic [10:0] bist_select;
  logic        bist_port_b;
  logic [10:0] bist_write;
  logic [10:0] bist_read;
  logic [10:0][8:0] bist_address;
  logic [10:0] bist_write_value;
  logic [10:0] bist_expect_value;
  logic        bist_compare;
  logic        bist_clear;
  logic [10:0] bist_error;

  logic [3:0]       unused_ready;
  logic [3:0]       unused_valid;
  logic [3:0][63:0] unused_bank_data;
  logic [63:0]      unused_tag_data;
  logic [3:0][31:0] unused_packet_data;

  int fault_memory = -1;
  int errors = 0;
  int irq_count = 0;
  int reads [11][2];
  int writes [11][2];
  int depth [11] = '{512, 512, 512, 512, 512, 512, 512, 512, 64, 256, 256};

  always #4 clk = ~clk;
  always #8.333 clk_utmi = ~clk_utmi;

  // Move port A to the core clock during the test
  assign clk_a = bist_mode ? clk : clk_utmi;

  memory_bist dut (
    .clk             (clk),
    .rst             (rst),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .bist_mode       (bist_mode),
    .irq_done        (irq_done),
    .bist_select     (bist_select),
    .bist_port_b     (bist_port_b),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_write_value (bist_write_value),
    .bist_expect_value (bist_expect_value),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error)
  );

  buffer_crossbar u_crossbar (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .req_valid       (4'd0),
    .req_write       (4'd0),
    .req_address     ('0),
    .req_write_data  ('0),
    .req_ready       (unused_ready),
    .rsp_valid       (unused_valid),
    .rsp_read_data   (unused_bank_data),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select[7:0]),
    .bist_write      (bist_write[7:0]),
    .bist_read       (bist_read[7:0]),
    .bist_address    (bist_address[7:0]),
    .bist_write_value (bist_write_value[7:0]),
    .bist_expect_value (bist_expect_value[7:0]),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[7:0])
  );

  sram_1p_64x64 u_tag_context (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .enable          (1'b0),
    .write           (1'b0),
    .address         (6'd0),
    .write_data      (64'd0),
    .write_mask      (64'd0),
    .read_data       (unused_tag_data),
    .clk_bist        (clk),
    .bist_mode       (bist_mode),
    .bist_select     (bist_select[8]),
    .bist_write      (bist_write[8]),
    .bist_read       (bist_read[8]),
    .bist_address    (bist_address[8]),
    .bist_write_value (bist_write_value[8]),
    .bist_expect_value (bist_expect_value[8]),
    .bist_compare    (bist_compare),
    .bist_clear      (bist_clear),
    .bist_error      (bist_error[8])
  );

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_packet_buffer
    sram_2p_256x32 u_buffer (
      .clk_a           (clk_a),
      .rst_a           (rst),
      .a_enable        (1'b0),
      .a_write         (1'b0),
      .a_address       (8'd0),
      .a_write_data    (32'd0),
      .a_read_data     (unused_packet_data[2 * buffer]),
      .clk_b           (clk),
      .rst_b           (rst),
      .b_enable        (1'b0),
      .b_write         (1'b0),
      .b_address       (8'd0),
      .b_write_data    (32'd0),
      .b_read_data     (unused_packet_data[2 * buffer + 1]),
      .test_mode       (1'b0),
      .scan_en         (1'b0),
      .clk_bist        (clk),
      .bist_mode       (bist_mode),
      .bist_mode_crossing (bist_mode),
      .bist_select     (bist_select[9 + buffer]),
      .bist_port_b     (bist_port_b),
      .bist_write      (bist_write[9 + buffer]),
      .bist_read       (bist_read[9 + buffer]),
      .bist_address    (bist_address[9 + buffer]),
      .bist_write_value (bist_write_value[9 + buffer]),
      .bist_expect_value (bist_expect_value[9 + buffer]),
      .bist_compare    (bist_compare),
      .bist_clear      (bist_clear),
      .bist_error      (bist_error[9 + buffer])
    );
  end

  // Count operations per memory and port
  always @(posedge clk) begin
    if (irq_done) begin
      irq_count++;
    end
    for (int memory = 0; memory < 11; memory++) begin
      if (bist_select[memory]) begin
        if (bist_read[memory]) begin
          reads[memory][bist_port_b]++;
        end
        if (bist_write[memory]) begin
          writes[memory][bist_port_b]++;
        end
      end
    end
    if ($countones(bist_select) > 1) begin
      $display("ERROR: two memories selected at once");
      errors++;
    end
  end

  task automatic register_write(input logic [6:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b1;
    reg_address = address;
    reg_write_data = data;
    @(negedge clk);
    reg_valid = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic register_read(input logic [6:0] address, output logic [31:0] data);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_write = 1'b0;
    reg_address = address;
    @(negedge clk);
    reg_valid = 1'b0;
    data = reg_read_data;
  endtask

  // Run the whole test and return its status words
  task automatic run_test(output logic [31:0] status, output logic [31:0] first_fail, output int cycles);
    int start_irqs;
    start_irqs = irq_count;
    for (int memory = 0; memory < 11; memory++) begin
      reads[memory] = '{0, 0};
      writes[memory] = '{0, 0};
    end
    register_write(7'h30, 32'h3);
    cycles = 0;
    do begin
      repeat (500) @(negedge clk);
      cycles += 500;
      register_read(7'h31, status);
      cycles += 2;
    end while (status[1] && cycles < 200000);
    register_read(7'h32, first_fail);
    if (irq_count != start_irqs + 1) begin
      $display("ERROR: %0d done interrupts", irq_count - start_irqs);
      errors++;
    end
  endtask

  // Place a stuck-at-1 cell at address 100, bit 7, in the chosen memory
  task automatic insert_fault(input int memory);
    case (memory)
      3: force u_crossbar.u_bank3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[100][7] = 1'b1;
      8: force u_tag_context.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[50][7] = 1'b1;
      10: force g_packet_buffer[1].u_buffer.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[100][7] = 1'b1;
      default: begin
      end
    endcase
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] first_fail;
    int          cycles;
    void'($value$plusargs("fault=%d", fault_memory));
    repeat (4) @(negedge clk);
    rst = 1'b0;

    $display("phase start without test mode is ignored");
    register_write(7'h30, 32'h1);
    repeat (10) @(negedge clk);
    register_read(7'h31, status);
    if (status[1] || bist_select != '0) begin
      $display("ERROR: test started without the test mode");
      errors++;
    end

    $display("phase enter test mode");
    register_write(7'h30, 32'h2);
    repeat (8) @(negedge clk);
    if (fault_memory >= 0) begin
      $display("phase stuck-at-1 cell inserted in memory %0d", fault_memory);
      insert_fault(fault_memory);
    end

    $display("phase run March C-");
    run_test(status, first_fail, cycles);
    $display("  status %08h first fail %08h after about %0d cycles", status, first_fail, cycles);
    for (int memory = 0; memory < 11; memory++) begin
      for (int port = 0; port < 2; port++) begin
        int expected;
        expected = (port == 0 || memory >= 9) ? 5 * depth[memory] : 0;
        if (reads[memory][port] != expected || writes[memory][port] != expected) begin
          $display("ERROR: memory %0d port %0d had %0d reads and %0d writes, expected %0d each", memory, port,
                   reads[memory][port], writes[memory][port], expected);
          errors++;
        end
      end
    end
    if (!status[0] || status[1]) begin
      $display("ERROR: test did not finish");
      errors++;
    end
    if (fault_memory < 0) begin
      if (status[26:16] != '0 || status[2] || first_fail[31]) begin
        $display("ERROR: good memories reported failing");
        errors++;
      end
    end else begin
      if (status[26:16] != 11'(1 << fault_memory) || !status[2] || !first_fail[31] || first_fail[19:16] != 4'(fault_memory)
          || first_fail[8:0] != ((fault_memory == 8) ? 9'd50 : 9'd100)) begin
        $display("ERROR: the inserted fault was not reported as expected");
        errors++;
      end else begin
        $display("  memory %0d failed at address %0d, element %0d, port %s", first_fail[19:16], first_fail[8:0],
                 first_fail[26:24], first_fail[20] ? "B" : "A");
      end
    end

    $display("phase second run");
    run_test(status, first_fail, cycles);
    if (!status[0] || (fault_memory < 0 && status[26:16] != '0)) begin
      $display("ERROR: second run status %08h", status);
      errors++;
    end

    $display("phase leave test mode");
    register_write(7'h30, 32'h0);
    register_read(7'h30, status);
    if (bist_mode || status[1]) begin
      $display("ERROR: test mode still set");
      errors++;
    end

    if (errors == 0) begin
      $display("memory_bist_tb: PASS");
    end else begin
      $display("memory_bist_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
