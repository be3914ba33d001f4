// SRAM wrapper unit test
module sram_wrappers_tb;

  logic        clk = 1'b0;
  logic        clk_utmi = 1'b0;
  logic        rst = 1'b1;
  logic        test_mode = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [5:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] write_mask = '1;
  logic [63:0] read_data;
  logic        a_enable = 1'b0;
  logic [7:0]  a_address = '0;
  logic [31:0] a_write_data = '0;
  logic [31:0] a_read_data;
  logic        b_enable = 1'b0;
  logic [7:0]  b_address = '0;
  logic [31:0] b_read_data;
  logic        tag_error;
  logic        packet_error;
  int          errors = 0;

  always #4 clk = ~clk;
  always #8.333 clk_utmi = ~clk_utmi;

  sram_1p_64x64 u_tag_context (
    .clk             (clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .enable          (enable),
    .write           (write),
    .address         (address),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .read_data       (read_data),
    .clk_bist        (clk),
    .bist_mode       (1'b0),
    .bist_select     (1'b0),
    .bist_write      (1'b0),
    .bist_read       (1'b0),
    .bist_address    (9'd0),
    .bist_write_value (1'b0),
    .bist_expect_value (1'b0),
    .bist_compare    (1'b0),
    .bist_clear      (1'b0),
    .bist_error      (tag_error)
  );

  sram_2p_256x32 u_packet_buffer (
    .clk_a           (clk_utmi),
    .rst_a           (rst),
    .a_enable        (a_enable),
    .a_write         (1'b1),
    .a_address       (a_address),
    .a_write_data    (a_write_data),
    .a_read_data     (a_read_data),
    .clk_b           (clk),
    .rst_b           (rst),
    .b_enable        (b_enable),
    .b_write         (1'b0),
    .b_address       (b_address),
    .b_write_data    (32'd0),
    .b_read_data     (b_read_data),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .clk_bist        (clk),
    .bist_mode       (1'b0),
    .bist_mode_crossing (1'b0),
    .bist_select     (1'b0),
    .bist_port_b     (1'b0),
    .bist_write      (1'b0),
    .bist_read       (1'b0),
    .bist_address    (9'd0),
    .bist_write_value (1'b0),
    .bist_expect_value (1'b0),
    .bist_compare    (1'b0),
    .bist_clear      (1'b0),
    .bist_error      (packet_error)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  task automatic access(input logic write_access, input logic [5:0] word, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    enable = 1'b1;
    write = write_access;
    address = word;
    write_data = data;
    write_mask = mask;
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst = 1'b0;
    check(read_data == '0 && a_read_data == '0 && b_read_data == '0, "read data not cleared by reset");

    $display("phase tag context latency and write mask");
    access(1'b1, 6'd5, 64'h0123_4567_89ab_cdef, '1);
    access(1'b1, 6'd5, 64'hffff_ffff_0000_0000, 64'hffff_0000_ffff_0000);
    access(1'b0, 6'd5, '0, '1);
    check(read_data == '0, "read data early after one cycle");
    @(negedge clk);
    check(read_data == 64'hffff_4567_0000_cdef, $sformatf("read data %h after two cycles", read_data));
    access(1'b1, 6'd6, 64'h5555, '1);
    repeat (2) @(negedge clk);
    check(read_data == 64'hffff_4567_0000_cdef, "read data not held after a write");

    $display("phase packet buffer across clocks");
    for (int word = 0; word < 4; word++) begin
      @(negedge clk_utmi);
      a_enable = 1'b1;
      a_address = 8'(word + 40);
      a_write_data = 32'hcafe_0000 + 32'(word);
    end
    @(negedge clk_utmi);
    a_enable = 1'b0;
    repeat (2) @(negedge clk);
    for (int word = 0; word < 4; word++) begin
      @(negedge clk);
      b_enable = 1'b1;
      b_address = 8'(word + 40);
      if (word >= 2) begin
        check(b_read_data == 32'hcafe_0000 + 32'(word - 2), $sformatf("port B word %0d reads %h", word - 2, b_read_data));
      end
    end
    @(negedge clk);
    b_enable = 1'b0;
    check(b_read_data == 32'hcafe_0002, "port B word 2");
    @(negedge clk);
    check(b_read_data == 32'hcafe_0003, "port B word 3");

    $display("phase scan bypass");
    test_mode = 1'b1;
    @(negedge clk);
    enable = 1'b1;
    address = 6'd3;
    write_data = 64'h8000_0000_0000_0000;
    write_mask = '0;
    repeat (2) @(negedge clk);
    check(read_data == 64'h8000_0000_0000_0001, $sformatf("bypass with observed controls gives %h", read_data));
    enable = 1'b0;
    test_mode = 1'b0;

    if (errors == 0) begin
      $display("sram_wrappers_tb: PASS");
    end else begin
      $display("sram_wrappers_tb: FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
