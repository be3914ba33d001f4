// Clock and reset unit test
`timescale 1ns/1ps

module clock_reset_tb;

  logic utmi_pll_clk = 1'b0;
  logic utmi_clk = 1'b0;
  logic spi_sck_pin = 1'b0;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic rst_n = 1'b0;
  logic utmi_pll_lock = 1'b0;
  logic core_soft_reset = 1'b0;
  logic utmi_soft_reset = 1'b0;
  logic bist_mode = 1'b0;
  logic register_access = 1'b0;
  logic buffer_request = 1'b0;
  logic clk_core;
  logic lane_clk;
  logic clk_utmi;
  logic spi_sck;
  logic clk_buffer;
  logic clk_bist;
  logic clk_port_a;
  logic core_sys_rst;
  logic core_rst;
  logic utmi_rst;
  logic core_soft_active;
  logic utmi_soft_pending;
  int buffer_edges = 0;
  int bist_edges = 0;
  int port_a_edges = 0;
  int core_edges = 0;
  int failures = 0;

  always #4.1665 utmi_pll_clk = ~utmi_pll_clk;
  always #8.333 utmi_clk = ~utmi_clk;
  always #25 test_clk = ~test_clk;

  clock_reset u_clock_reset (
    .utmi_pll_clk(utmi_pll_clk),
    .utmi_clk(utmi_clk),
    .spi_sck_pin(spi_sck_pin),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .rst_n(rst_n),
    .utmi_pll_lock(utmi_pll_lock),
    .core_soft_reset(core_soft_reset),
    .utmi_soft_reset(utmi_soft_reset),
    .bist_mode(bist_mode),
    .register_access(register_access),
    .buffer_request(buffer_request),
    .clk_core(clk_core),
    .lane_clk(lane_clk),
    .clk_utmi(clk_utmi),
    .spi_sck(spi_sck),
    .clk_buffer(clk_buffer),
    .clk_bist(clk_bist),
    .clk_port_a(clk_port_a),
    .core_sys_rst(core_sys_rst),
    .core_rst(core_rst),
    .utmi_rst(utmi_rst),
    .core_soft_active(core_soft_active),
    .utmi_soft_pending(utmi_soft_pending)
  );

  // Count edges of the derived clocks
  always @(posedge clk_buffer) buffer_edges++;
  always @(posedge clk_bist) bist_edges++;
  always @(posedge clk_port_a) port_a_edges++;
  always @(posedge clk_core) core_edges++;

  task automatic check(input string name, input logic condition);
    if (!condition) begin
      $display("FAIL: %s at %0t", name, $time);
      failures++;
    end else begin
      $display("pass: %s", name);
    end
  endtask

  // Count cycles that a reset stays high after it rises
  task automatic measure_core_reset(output int cycles);
    cycles = 0;
    while (!core_rst) @(posedge clk_core);
    while (core_rst) begin
      cycles++;
      @(posedge clk_core);
    end
  endtask

  task automatic measure_utmi_reset(output int cycles);
    cycles = 0;
    while (!utmi_rst) @(posedge clk_utmi);
    while (utmi_rst) begin
      cycles++;
      @(posedge clk_utmi);
    end
  endtask

  initial begin
    int cycles;
    int edges;
    logic core_sys_seen;

    // Hold reset while the lock is low
    $display("step: power-up with lock low");
    repeat (10) @(posedge clk_utmi);
    rst_n = 1'b1;
    repeat (40) @(posedge clk_utmi);
    check("core_sys_rst held while lock is low", core_sys_rst === 1'b1);
    check("core_rst held while lock is low", core_rst === 1'b1);
    check("utmi_rst held while lock is low", utmi_rst === 1'b1);

    // Release on lock
    $display("step: lock rises");
    utmi_pll_lock = 1'b1;
    repeat (3) @(posedge clk_core);
    #1;
    check("core_sys_rst released within three cycles", core_sys_rst === 1'b0);
    @(posedge clk_core);
    #1;
    check("core_rst released one cycle later", core_rst === 1'b0);
    repeat (4) @(posedge clk_utmi);
    #1;
    check("utmi_rst released", utmi_rst === 1'b0);

    // Soft reset of the core datapath
    $display("step: core soft reset");
    @(posedge clk_core);
    #1;
    core_soft_reset = 1'b1;
    @(posedge clk_core);
    #1;
    core_soft_reset = 1'b0;
    core_sys_seen = 1'b0;
    fork
      measure_core_reset(cycles);
      repeat (30) begin
        @(posedge clk_core);
        core_sys_seen = core_sys_seen | core_sys_rst | utmi_rst;
      end
    join
    check("core_rst held for 16 cycles", cycles == 16);
    check("soft reset leaves other resets alone", core_sys_seen == 1'b0);

    // Soft reset of the UTMI domain
    $display("step: utmi soft reset");
    @(posedge clk_core);
    #1;
    utmi_soft_reset = 1'b1;
    @(posedge clk_core);
    #1;
    utmi_soft_reset = 1'b0;
    #1;
    check("utmi soft reset pending", utmi_soft_pending === 1'b1);
    measure_utmi_reset(cycles);
    check("utmi_rst held for 16 cycles", cycles == 16);
    check("core_rst untouched by utmi soft reset", core_rst === 1'b0);
    repeat (8) @(posedge clk_core);
    #1;
    check("utmi soft reset no longer pending", utmi_soft_pending === 1'b0);

    // Lock lost in operation
    $display("step: lock drops");
    @(posedge clk_core);
    utmi_pll_lock = 1'b0;
    repeat (3) @(posedge clk_utmi);
    #1;
    check("core_sys_rst asserted on lock loss", core_sys_rst === 1'b1);
    check("core_rst asserted on lock loss", core_rst === 1'b1);
    check("utmi_rst asserted on lock loss", utmi_rst === 1'b1);
    repeat (50) @(posedge clk_utmi);
    check("resets held while lock is low", core_sys_rst && core_rst && utmi_rst);
    utmi_pll_lock = 1'b1;
    repeat (6) @(posedge clk_utmi);
    #1;
    check("resets released after relock", !core_sys_rst && !core_rst && !utmi_rst);

    // rst_n during a soft reset
    $display("step: rst_n during a soft reset");
    @(posedge clk_core);
    #1;
    core_soft_reset = 1'b1;
    @(posedge clk_core);
    #1;
    core_soft_reset = 1'b0;
    repeat (4) @(posedge clk_core);
    rst_n = 1'b0;
    repeat (100) @(posedge clk_core);
    check("rst_n holds every reset", core_sys_rst && core_rst && utmi_rst);
    rst_n = 1'b1;
    repeat (6) @(posedge clk_utmi);
    #1;
    check("no soft reset left after rst_n", !core_rst && !core_soft_active && !utmi_rst);

    // Buffer clock gate
    $display("step: buffer clock gate");
    repeat (20) @(posedge clk_core);
    edges = buffer_edges;
    repeat (20) @(posedge clk_core);
    check("buffer clock stopped while idle", buffer_edges == edges);
    @(posedge clk_core);
    #1;
    buffer_request = 1'b1;
    repeat (4) @(posedge clk_core);
    #1;
    buffer_request = 1'b0;
    repeat (30) @(posedge clk_core);
    $display("buffer clock edges for a 4-cycle request: %0d", buffer_edges - edges);
    check("buffer clock runs through the request and drain", buffer_edges - edges == 12);
    edges = buffer_edges;
    scan_en = 1'b1;
    repeat (10) @(posedge clk_core);
    scan_en = 1'b0;
    check("scan_en forces the buffer clock", buffer_edges - edges >= 9);

    // BIST clock gate and port A clock
    $display("step: bist clocks");
    repeat (5) @(posedge clk_core);
    edges = bist_edges;
    @(posedge clk_core);
    #1;
    register_access = 1'b1;
    @(posedge clk_core);
    #1;
    register_access = 1'b0;
    repeat (10) @(posedge clk_core);
    $display("bist clock edges for one access: %0d", bist_edges - edges);
    check("register access opens the bist clock for two edges", bist_edges - edges == 2);
    edges = port_a_edges;
    cycles = core_edges;
    bist_mode = 1'b1;
    repeat (40) @(posedge clk_core);
    check("port A clock follows clk_core in bist", port_a_edges - edges >= 39);
    bist_mode = 1'b0;
    edges = port_a_edges;
    repeat (40) @(posedge clk_core);
    check("port A clock follows clk_utmi otherwise", port_a_edges - edges >= 19 && port_a_edges - edges <= 21);

    // Test clock at every root
    $display("step: test mode");
    test_mode = 1'b1;
    edges = core_edges;
    #1000;
    check("clk_core follows test_clk", core_edges - edges >= 19 && core_edges - edges <= 21);
    check("lane_clk equals clk_core", lane_clk === clk_core);
    test_mode = 1'b0;

    if (failures == 0) begin
      $display("UNIT PASS clock_reset");
    end else begin
      $display("UNIT FAIL clock_reset: %0d failures", failures);
    end
    $finish;
  end

endmodule
