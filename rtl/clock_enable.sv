// Root clock gate enable
module clock_enable #(
  parameter int HOLD_CYCLES = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic request,
  output logic enable
);

  localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic [HOLD_WIDTH-1:0] hold_count;

  // Count down from the last request
  always_ff @(posedge clk) begin
    if (rst || request) begin
      hold_count <= HOLD_WIDTH'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  // Register the enable next to its gate
  // The gate latches it while the clock is low, so the edge at the end of a
  // cycle runs exactly when this flop is set during that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b1;
    end else begin
      enable <= request || (hold_count != '0);
    end
  end

endmodule
