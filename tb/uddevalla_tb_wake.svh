// Work that reaches gated units after an idle time

  // Idle long enough for every root gate to close, plus a few core cycles that move the alignment
  localparam realtime CORE_PERIOD = 8.333ns;
  localparam int WAKE_STEPS = 5;

  // Root gates in the order of the clock-enable vector
  localparam int GATE_INDEX_MIRROR = 1;
  localparam int GATE_INDEX_LANE0 = 4;
  localparam int GATE_INDEX_BIST = 7;

  task idle_for_gates(int step, string what);
    logic [7:0] expected;
    wait_us(3);
    #(step * CORE_PERIOD);
    if (gate_probe_present) begin
      $display("%0t %s, step %0d: gates closed %b", $realtime, what, step, gates_closed);

      // A lane without its link stays awake, every other unit must have stopped
      expected = 8'hFF;
      for (int lane = 0; lane < 2; lane++) begin
        expected[GATE_INDEX_LANE0 + lane] = lane_link_up[lane];
      end
      check((gates_closed & expected) == expected,
            $sformatf("%s: gates %b still open after the idle time", what, expected & ~gates_closed));
    end
  endtask

  // Whether the probe saw the gate wake since the count given, or that the probe is not built in
  function void expect_wake(int gate, int unsigned earlier, string what);
    if (!gate_probe_present) begin
      return;
    end
    check(gate_wakes[gate] > earlier, $sformatf("%s: gate %0d woke with its enable off before the work and on at it", what, gate));
  endfunction

  // A one-block write and a read back after each idle time
  task wake_mirror();
    command_record command;
    int unsigned wakes;
    for (int step = 0; step < WAKE_STEPS; step++) begin
      idle_for_gates(step, "command after idle");
      check(!gate_probe_present || gates_closed[GATE_INDEX_MIRROR], "mirror engine gate closed before the command");
      wakes = gate_wakes[GATE_INDEX_MIRROR];
      issue(step % 2 == 0, 0, 52000 + step * 8, 1, command);
      host.wait_idle(200, "command after idle");
      check(command.done && command.status == SCSI_GOOD, $sformatf("command after idle step %0d ends GOOD", step));
      expect_wake(GATE_INDEX_MIRROR, wakes, $sformatf("command after idle step %0d", step));
    end
  endtask

  // A Set Device Bits FIS from each drive on an idle lane
  task wake_lanes();
    int unsigned sent;
    int unsigned taken;
    int unsigned rerr;
    int unsigned wakes;
    realtime limit;
    for (int lane = 0; lane < 2; lane++) begin
      for (int step = 0; step < WAKE_STEPS; step++) begin
        idle_for_gates(step, $sformatf("FIS on idle lane %0d", lane));
        check(!gate_probe_present || gates_closed[GATE_INDEX_LANE0 + lane], $sformatf("lane %0d gate closed before the FIS", lane));
        wakes = gate_wakes[GATE_INDEX_LANE0 + lane];
        taken = drive[lane].idle_sdbs_taken;
        rerr = drive[lane].rerr_received;
        drive[lane].send_idle_sdb();
        limit = $realtime + 20us;
        while (drive[lane].idle_sdbs_taken == taken && $realtime < limit) begin
          #100ns;
        end
        check(drive[lane].idle_sdbs_taken == taken + 1 && drive[lane].rerr_received == rerr,
              $sformatf("lane %0d takes a Set Device Bits FIS after idle step %0d with R_OK", lane, step));
        expect_wake(GATE_INDEX_LANE0 + lane, wakes, $sformatf("FIS on idle lane %0d step %0d", lane, step));
      end
    end
  endtask

  // Register accesses to units behind gates
  task wake_registers();
    logic [31:0] value;
    int unsigned wakes;
    for (int step = 0; step < WAKE_STEPS; step++) begin
      idle_for_gates(step, "register access after idle");
      wakes = gate_wakes[GATE_INDEX_MIRROR];
      u_mcu.read_register(REG_MIRROR_STATUS, value);
      check(value[MIRROR_IDLE] && value[13:8] == 6'h0, $sformatf("MIRROR_STATUS %08h after idle step %0d", value, step));
      expect_wake(GATE_INDEX_MIRROR, wakes, $sformatf("mirror register read after idle step %0d", step));
      idle_for_gates(step, "lane register access after idle");
      wakes = gate_wakes[GATE_INDEX_LANE0];
      u_mcu.read_register(REG_LANE0_STATUS, value);
      check(value[0], $sformatf("LANE_STATUS %08h of lane 0 shows the link after idle step %0d", value, step));
      expect_wake(GATE_INDEX_LANE0, wakes, $sformatf("lane register read after idle step %0d", step));
    end
  endtask

  // Run these checks in a process of their own, as the relay checks do
  string wake_check_name;
  bit wake_check_busy;
  event wake_check_start;

  initial begin
    forever begin
      @(wake_check_start);
      case (wake_check_name)
        "mirror": wake_mirror();
        "lanes": wake_lanes();
        "registers": wake_registers();
        default: check(1'b0, {"unknown check ", wake_check_name});
      endcase
      wake_check_busy = 1'b0;
    end
  end

  task wake_check(string name);
    wake_check_name = name;
    wake_check_busy = 1'b1;
    -> wake_check_start;
    wait (!wake_check_busy);
    if (!gate_probe_present) begin
      $display("%0t wake cases %s ran without the clock-enable probe", $realtime, name);
    end
  endtask
