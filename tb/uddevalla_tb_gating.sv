// Clock-enable probe of the root gates
// It reaches into the chip, so it is built only into the simulator's own bench and never into the
// netlist runs, where the enables have other names.
module uddevalla_tb_gating;
  import phy_link_pkg::*;

  localparam int GATES = uddevalla_pkg::GATES;

  wire clk = uddevalla_tb.dut.u_core.u_clock_reset.clk_core;
  wire [GATES-1:0] request = uddevalla_tb.dut.u_core.u_clock_reset.gate_request;
  wire [GATES-1:0] enable = uddevalla_tb.dut.u_core.u_clock_reset.gate_enable;

  logic [GATES-1:0] waking;

  initial begin
    gate_probe_present = 1'b1;
    waking = '0;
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
