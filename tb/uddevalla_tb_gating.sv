// Clock-enable probe of the root gates
// It reaches into the chip, so it is built only into the simulator's own bench and never into the
// netlist runs, where the enables have other names.
module uddevalla_tb_gating;
  import phy_link_pkg::*;

  localparam int GATES = uddevalla_pkg::GATES;

  wire clk = uddevalla_tb.dut.u_core.u_clock_reset.clk_core;
  wire [GATES-1:0] request = uddevalla_tb.dut.u_core.u_clock_reset.gate_request;
  wire [GATES-1:0] enable = uddevalla_tb.dut.u_core.u_clock_reset.gate_enable;
  wire forced = uddevalla_tb.dut.u_core.u_clock_reset.gate_force || uddevalla_tb.dut.u_core.u_clock_reset.core_sys_rst;

  // Requests of the last HOLD + 1 cycles, newest in bit 0
  localparam int HOLD = 8;
  logic [GATES-1:0] waking;
  logic [HOLD:0] recent [GATES];
  int unsigned known_cycles;
  int unsigned hold_faults [GATES];

  initial begin
    gate_probe_present = 1'b1;
    waking = '0;
    known_cycles = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      recent[gate] = '0;
      hold_faults[gate] = 0;
    end
  end

  // Every enable is on in the cycle after a request and for HOLD cycles more, and off after that
  // Report only the first few cycles of each gate, since a wrong hold repeats at every request.
  always @(posedge clk) begin
    if (known_cycles > HOLD) begin
      for (int gate = 0; gate < GATES; gate++) begin
        if (enable[gate] !== (|recent[gate])) begin
          hold_faults[gate]++;
          if (hold_faults[gate] <= 4) begin
            fault($sformatf("gate %0d: enable %b with requests %b in the last %0d cycles", gate, enable[gate], recent[gate],
                            HOLD + 1));
          end
        end
      end
    end
    if (^{enable, request, forced} === 1'bx) begin
      known_cycles = 0;
    end else begin
      known_cycles++;
    end
    for (int gate = 0; gate < GATES; gate++) begin
      recent[gate] = {recent[gate][HOLD-1:0], request[gate] === 1'b1 || forced === 1'b1};
    end
  end

  // Work raised at a closed gate must find the enable set in the next cycle, the unit's first edge
  always @(posedge clk) begin
    for (int gate = 0; gate < GATES; gate++) begin
      if (waking[gate]) begin
        if (enable[gate] !== 1'b1) begin
          fault($sformatf("gate %0d: enable still off in the cycle after work arrived at the closed gate", gate));
        end else begin
          gate_wakes[gate]++;
        end
      end
      waking[gate] = request[gate] === 1'b1 && enable[gate] === 1'b0;
    end
    gates_closed = 8'(~enable);
  end

endmodule

bind uddevalla_tb uddevalla_tb_gating u_gating ();
