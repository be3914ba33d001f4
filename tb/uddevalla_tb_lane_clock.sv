// Lane clock probe at the lane gates
// It is bound to the clock gate cell, whose instances keep their names when the chip is
// flattened, and it reads the PHY's own pins, so it serves a bench of the flattened RTL too.
module uddevalla_tb_lane_clock (
  input logic CLK,
  input logic GATE
);
  import phy_link_pkg::*;

  int lane;
  logic bringing_up;
  int unsigned faults;
  logic [1:0] comreset_pins;
  logic [1:0] link_up_pins;

  assign comreset_pins = {uddevalla_tb.dut.u_sata_phy.lane1_comreset, uddevalla_tb.dut.u_sata_phy.lane0_comreset};
  assign link_up_pins = {uddevalla_tb.dut.u_sata_phy.lane1_link_up, uddevalla_tb.dut.u_sata_phy.lane0_link_up};

  function automatic bit contains(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Find which lane's root gate this cell is, if any
  initial begin
    string path;
    path = $sformatf("%m");
    lane = contains(path, "u_lane0_gate") ? 0 : contains(path, "u_lane1_gate") ? 1 : -1;
    bringing_up = 1'b0;
    faults = 0;
  end

  // A lane keeps its clock from COMRESET until its link is up, so that it sees the link come up
  always @(posedge CLK) begin
    if (lane >= 0) begin
      if (comreset_pins[lane] === 1'b1) begin
        bringing_up = 1'b1;
      end else if (link_up_pins[lane] === 1'b1) begin
        bringing_up = 1'b0;
      end
      if (bringing_up && comreset_pins[lane] === 1'b0 && GATE !== 1'b1) begin
        faults++;
        if (faults <= 4) begin
          fault($sformatf("lane %0d: clock stopped while it waits for its link", lane));
        end
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 uddevalla_tb_lane_clock u_lane_clock (.CLK(CLK), .GATE(GATE));
