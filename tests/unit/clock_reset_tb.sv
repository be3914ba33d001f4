// Clock and reset unit test
`timescale 1ns/1ps

module clock_reset_tb;

  import uddevalla_pkg::*;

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
  logic [GATES-1:0] test_request = '0;
  logic test_tracker_request = 1'b0;
  logic tracker_request;
  logic tracker_enable;
  logic clk_tracker;
  int tracker_edges = 0;
  logic [GATES-1:0] gate_request;
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clock;
  logic bist_mode_crossing;
  logic clk_core;
  logic lane_clk;
  logic clk_utmi;
  logic spi_sck;
  logic clk_uas;
  logic clk_mirror;
  logic clk_feeder;
  logic clk_allocator;
  logic clk_lane0;
  logic clk_lane1;
  logic clk_buffer;
  logic clk_bist;
  logic clk_port_a;
  logic core_sys_rst;
  logic core_rst;
  logic utmi_rst;
  logic core_soft_active;
  logic utmi_soft_pending;
  int gate_edges [GATES];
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
    .gate_request(gate_request),
    .tracker_request(tracker_request),
    .clk_core(clk_core),
    .lane_clk(lane_clk),
    .clk_utmi(clk_utmi),
    .spi_sck(spi_sck),
    .clk_uas(clk_uas),
    .clk_mirror(clk_mirror),
    .clk_feeder(clk_feeder),
    .clk_allocator(clk_allocator),
    .clk_lane0(clk_lane0),
    .clk_lane1(clk_lane1),
    .clk_buffer(clk_buffer),
    .clk_bist(clk_bist),
    .clk_tracker(clk_tracker),
    .gate_enable(gate_enable),
    .tracker_enable(tracker_enable),
    .bist_mode_crossing(bist_mode_crossing),
    .clk_port_a(clk_port_a),
    .core_sys_rst(core_sys_rst),
    .core_rst(core_rst),
    .utmi_rst(utmi_rst),
    .core_soft_active(core_soft_active),
    .utmi_soft_pending(utmi_soft_pending)
  );

  assign gated_clock[GATE_UAS] = clk_uas;
  assign gated_clock[GATE_MIRROR] = clk_mirror;
  assign gated_clock[GATE_FEEDER] = clk_feeder;
  assign gated_clock[GATE_ALLOCATOR] = clk_allocator;
  assign gated_clock[GATE_LANE0] = clk_lane0;
  assign gated_clock[GATE_LANE1] = clk_lane1;
  assign gated_clock[GATE_BUFFER] = clk_buffer;
  assign gated_clock[GATE_BIST] = clk_bist;

  // Count edges of the derived clocks
  for (genvar gate = 0; gate < GATES; gate++) begin : gen_count
    initial gate_edges[gate] = 0;
    always @(posedge gated_clock[gate]) gate_edges[gate]++;
  end

  always @(posedge clk_port_a) port_a_edges++;
  always @(posedge clk_tracker) tracker_edges++;
  always @(posedge clk_core) core_edges++;

  // Check each enable in every cycle in which a reset reaches the units
  int reset_cycles = 0;
  int reset_misses = 0;
  int core_cycles = 0;

  always @(posedge clk_core) begin
    core_cycles++;
    if (core_cycles > 3 && core_rst) begin
      reset_cycles++;
      if (gate_enable != '1 || tracker_enable !== 1'b1) begin
        $display("gates %b closed in a reset cycle at %0t (core_rst %b, soft %b, sys %b)", ~gate_enable, $time,
                 core_rst, core_soft_active, core_sys_rst);
        reset_misses++;
      end
    end
  end

  // Feed a held valid into the mirror gate's unit, whose own ready is always set
  localparam int STREAM_ITEMS = 200;
  logic stream_active = 1'b0;
  logic stream_valid = 1'b0;
  logic stream_ready;
  int stream_item = 0;
  int stream_sent = 0;
  int stream_received = 0;
  int stream_expected = 0;
  int stream_order_errors = 0;
  int stream_wakes = 0;
  int stream_open_takes = 0;
  int stream_gap = 0;

  assign stream_ready = gate_enable[GATE_MIRROR];

  always @(posedge clk_core) begin
    if (stream_valid && stream_ready) begin
      stream_sent <= stream_sent + 1;
      stream_item <= stream_item + 1;
      stream_valid <= 1'b0;
      stream_gap = $urandom_range(0, 14);
    end else if (stream_active && !stream_valid && stream_sent < STREAM_ITEMS) begin
      if (stream_gap == 0) begin
        stream_valid <= 1'b1;
        if (gate_enable[GATE_MIRROR]) begin
          stream_open_takes++;
        end else begin
          stream_wakes++;
        end
      end else begin
        stream_gap--;
      end
    end
  end

  always @(posedge clk_mirror) begin
    if (stream_valid && stream_ready) begin
      stream_received++;
      if (stream_item != stream_expected) begin
        stream_order_errors++;
      end
      stream_expected = stream_item + 1;
    end
  end


  // Allocate into the tracker domain with its ready qualified by the tracker enable
  localparam int ALLOCATE_ITEMS = 120;
  logic allocate_active = 1'b0;
  logic allocate_valid = 1'b0;
  logic allocate_ready;
  int allocate_item = 0;
  int allocate_sent = 0;
  int allocate_received = 0;
  int allocate_expected = 0;
  int allocate_order_errors = 0;
  int allocate_wakes = 0;
  int allocate_open_takes = 0;
  int allocate_gap = 0;

  assign allocate_ready = tracker_enable;

  always @(posedge clk_core) begin
    if (allocate_valid && allocate_ready) begin
      allocate_sent <= allocate_sent + 1;
      allocate_item <= allocate_item + 1;
      allocate_valid <= 1'b0;
      allocate_gap = $urandom_range(0, 14);
    end else if (allocate_active && !allocate_valid && allocate_sent < ALLOCATE_ITEMS) begin
      if (allocate_gap == 0) begin
        allocate_valid <= 1'b1;
        if (tracker_enable) begin
          allocate_open_takes++;
        end else begin
          allocate_wakes++;
        end
      end else begin
        allocate_gap--;
      end
    end
  end

  always @(posedge clk_tracker) begin
    if (allocate_valid && allocate_ready) begin
      allocate_received++;
      if (allocate_item != allocate_expected) begin
        allocate_order_errors++;
      end
      allocate_expected = allocate_item + 1;
    end
  end

  assign tracker_request = test_tracker_request || allocate_valid;

  // Hold a pulse for the feeder gate's unit until its clock runs
  logic pulse_in = 1'b0;
  logic pulse_held;
  int pulse_seen = 0;

  pulse_hold u_pulse_hold (
    .clk(clk_core),
    .rst(core_rst),
    .enable(gate_enable[GATE_FEEDER]),
    .pulse(pulse_in),
    .held(pulse_held)
  );

  always @(posedge clk_feeder) begin
    if (pulse_held) begin
      pulse_seen++;
    end
  end

  // Request the mirror gate for the stream and the feeder gate for the pulse
  always_comb begin
    gate_request = test_request;
    gate_request[GATE_MIRROR] = test_request[GATE_MIRROR] || stream_valid;
    gate_request[GATE_FEEDER] = test_request[GATE_FEEDER] || pulse_held;
  end

  // Lane wake detector on the free clock
  logic [31:0] rx_data = 32'hB5B5_957C;
  logic rx_is_k = 1'b1;
  logic rx_valid = 1'b0;
  logic link_up = 1'b1;
  logic present = 1'b1;
  logic lane_settled = 1'b1;
  logic lane_quiet = 1'b1;
  logic lane_idle;

  sata_wake u_wake (
    .clk(clk_core),
    .rst(core_rst),
    .phy_rx_code(rx_data[23:8]),
    .phy_rx_is_k(rx_is_k),
    .phy_rx_valid(rx_valid),
    .phy_link_up(link_up),
    .drive_present(present),
    .settled(lane_settled),
    .quiet(lane_quiet),
    .idle(lane_idle)
  );

  // Send one dword with a one-cycle strobe and report whether the lane was woken
  task automatic send_dword(input logic [31:0] data, input logic is_k, output logic woken);
    @(posedge clk_core);
    #1;
    rx_data = data;
    rx_is_k = is_k;
    rx_valid = 1'b1;
    @(posedge clk_core);
    #1;
    rx_valid = 1'b0;
    woken = !lane_idle;
    @(posedge clk_core);
    #1;
    woken = woken || !lane_idle;
  endtask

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
    int edges_before [GATES];
    logic core_sys_seen;
    logic woken;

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

    // Every gate closes once its requests are gone
    $display("step: gates close when idle");
    repeat (20) @(posedge clk_core);
    edges_before = gate_edges;
    repeat (20) @(posedge clk_core);
    for (int gate = 0; gate < GATES; gate++) begin
      check($sformatf("gate %0d stopped while idle", gate), gate_edges[gate] == edges_before[gate]);
    end
    edges = tracker_edges;
    repeat (20) @(posedge clk_core);
    check("tracker gate stopped while idle", tracker_edges == edges);

    // A request opens its gate for the next cycle and the hold after it
    $display("step: request timing");
    for (int gate = 0; gate < GATES; gate++) begin
      @(posedge clk_core);
      #1;
      edges_before = gate_edges;
      test_request[gate] = 1'b1;
      check($sformatf("gate %0d closed in the request cycle", gate), gate_enable[gate] === 1'b0);
      @(posedge clk_core);
      #1;
      check($sformatf("gate %0d open one cycle after the request", gate), gate_enable[gate] === 1'b1);
      repeat (3) @(posedge clk_core);
      #1;
      test_request[gate] = 1'b0;
      repeat (30) @(posedge clk_core);
      $display("gate %0d edges for a 4-cycle request: %0d", gate, gate_edges[gate] - edges_before[gate]);
      check($sformatf("gate %0d runs through the request and the hold", gate),
            gate_edges[gate] - edges_before[gate] == 4 + 8);
      for (int other = 0; other < GATES; other++) begin
        if (other != gate) begin
          check($sformatf("gate %0d stays closed for a request of gate %0d", other, gate),
                gate_edges[other] == edges_before[other]);
        end
      end
    end

    // The tracker gate follows its own request alone
    $display("step: tracker gate request timing");
    @(posedge clk_core);
    #1;
    edges_before = gate_edges;
    edges = tracker_edges;
    test_tracker_request = 1'b1;
    check("tracker gate closed in the request cycle", tracker_enable === 1'b0);
    @(posedge clk_core);
    #1;
    check("tracker gate open one cycle after the request", tracker_enable === 1'b1);
    repeat (3) @(posedge clk_core);
    #1;
    test_tracker_request = 1'b0;
    repeat (30) @(posedge clk_core);
    $display("tracker gate edges for a 4-cycle request: %0d", tracker_edges - edges);
    check("tracker gate runs through the request and the hold", tracker_edges - edges == 4 + 8);
    for (int other = 0; other < GATES; other++) begin
      check($sformatf("gate %0d stays closed for a tracker request", other), gate_edges[other] == edges_before[other]);
    end

    // An allocation into the stopped tracker is neither lost nor duplicated
    $display("step: allocation into the stopped tracker");
    allocate_active = 1'b1;
    wait (allocate_sent == ALLOCATE_ITEMS);
    repeat (20) @(posedge clk_core);
    allocate_active = 1'b0;
    $display("allocations: %0d sent, %0d received, %0d out of order", allocate_sent, allocate_received,
             allocate_order_errors);
    check("every allocation received once", allocate_received == ALLOCATE_ITEMS);
    check("allocations in order", allocate_order_errors == 0);
    check("allocations crossed both open and closed tracker gates", allocate_wakes > 0 && allocate_open_takes > 0);

    // A stream into a stopped unit is neither lost nor duplicated
    $display("step: handshake into a stopped unit");
    stream_active = 1'b1;
    wait (stream_sent == STREAM_ITEMS);
    repeat (20) @(posedge clk_core);
    stream_active = 1'b0;
    $display("stream: %0d sent, %0d received, %0d out of order", stream_sent, stream_received, stream_order_errors);
    check("every stream item received once", stream_received == STREAM_ITEMS);
    check("stream items in order", stream_order_errors == 0);
    check("stream crossed both open and closed gates", stream_wakes > 0 && stream_open_takes > 0);

    // A pulse into a stopped unit reaches it once
    $display("step: pulse into a stopped unit");
    repeat (20) @(posedge clk_core);
    pulse_seen = 0;
    for (int trial = 0; trial < 40; trial++) begin
      @(posedge clk_core);
      #1;
      pulse_in = 1'b1;
      @(posedge clk_core);
      #1;
      pulse_in = 1'b0;
      repeat (trial % 12) @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    $display("pulses: 40 sent, %0d seen", pulse_seen);
    check("every pulse seen once by the gated unit", pulse_seen == 40);

    // Every gate runs in BIST and in shift
    $display("step: bist and shift");
    @(posedge clk_core);
    #1;
    bist_mode = 1'b1;
    @(posedge clk_core);
    edges_before = gate_edges;
    edges = tracker_edges;
    repeat (40) @(posedge clk_core);
    #1;
    for (int gate = 0; gate < GATES; gate++) begin
      check($sformatf("gate %0d runs every cycle in bist (%0d edges in 40 cycles)", gate, gate_edges[gate] - edges_before[gate]),
            gate_edges[gate] - edges_before[gate] == 40);
    end
    check($sformatf("tracker gate runs every cycle in bist (%0d edges in 40 cycles)", tracker_edges - edges),
          tracker_edges - edges == 40);
    edges = port_a_edges;
    repeat (40) @(posedge clk_core);
    check("port A clock follows clk_core in bist", port_a_edges - edges >= 39);
    check("bist mode copy follows bist mode", bist_mode_crossing === 1'b1);
    bist_mode = 1'b0;
    repeat (20) @(posedge clk_core);
    edges = port_a_edges;
    repeat (40) @(posedge clk_core);
    check("port A clock follows clk_utmi otherwise", port_a_edges - edges >= 19 && port_a_edges - edges <= 21);
    check("bist mode copy clears", bist_mode_crossing === 1'b0);
    edges_before = gate_edges;
    edges = tracker_edges;
    scan_en = 1'b1;
    repeat (10) @(posedge clk_core);
    scan_en = 1'b0;
    check("scan_en forces the tracker gate", tracker_edges - edges >= 9);
    for (int gate = 0; gate < GATES; gate++) begin
      check($sformatf("scan_en forces gate %0d", gate), gate_edges[gate] - edges_before[gate] >= 9);
    end

    // Every enable was set in every reset cycle
    $display("reset cycles checked: %0d, without an open gate: %0d", reset_cycles, reset_misses);
    check("every gate open through every reset", reset_cycles > 100 && reset_misses == 0);

    // Lane wake detector
    $display("step: lane wake detector");
    repeat (4) @(posedge clk_core);
    #1;
    check("lane idle while settled and quiet", lane_idle === 1'b1);
    send_dword(32'hB5B5_957C, 1'b1, woken);
    check("SYNC leaves the lane stopped", !woken);
    send_dword(32'h7B4A_4ABC, 1'b1, woken);
    check("ALIGN leaves the lane stopped", !woken);
    send_dword(32'h9999_AA7C, 1'b1, woken);
    check("CONT leaves the lane stopped", !woken);
    send_dword(32'h1234_5678, 1'b0, woken);
    check("filler after CONT leaves the lane stopped", !woken);
    send_dword(32'h5757_B57C, 1'b1, woken);
    check("X_RDY wakes the lane", woken);
    send_dword(32'hB5B5_957C, 1'b1, woken);
    send_dword(32'h1234_5678, 1'b0, woken);
    check("a data dword outside CONT wakes the lane", woken);
    send_dword(32'h3737_B57C, 1'b1, woken);
    check("SOF wakes the lane", woken);

    // Time the wake from the strobe
    @(posedge clk_core);
    #1;
    rx_data = 32'h5757_B57C;
    rx_valid = 1'b1;
    check("no wake in the strobe cycle", lane_idle === 1'b1);
    @(posedge clk_core);
    #1;
    rx_valid = 1'b0;
    check("wake in the cycle after the strobe", lane_idle === 1'b0);
    @(posedge clk_core);
    #1;
    check("one wake cycle per strobe", lane_idle === 1'b1);
    rx_data = 32'hB5B5_957C;

    // Link, presence and the lane's own state
    link_up = 1'b0;
    @(posedge clk_core);
    #1;
    check("a link change wakes the lane", lane_idle === 1'b0);
    @(posedge clk_core);
    #1;
    check("a steady link lets the lane stop", lane_idle === 1'b1);
    present = 1'b0;
    #1;
    check("a presence change wakes the lane", lane_idle === 1'b0);
    @(posedge clk_core);
    #1;
    check("steady presence lets the lane stop", lane_idle === 1'b1);
    lane_settled = 1'b0;
    #1;
    check("an unsettled lane keeps running", lane_idle === 1'b0);
    lane_settled = 1'b1;
    lane_quiet = 1'b0;
    #1;
    check("a busy lane keeps running", lane_idle === 1'b0);
    lane_quiet = 1'b1;
    #1;
    check("a settled quiet lane stops", lane_idle === 1'b1);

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
