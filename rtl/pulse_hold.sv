// Pulse hold for a stopped clock domain
module pulse_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic [WIDTH-1:0] pulse,
  output logic [WIDTH-1:0] held
);

  logic [WIDTH-1:0] pending;

  // Keep a pulse until the first cycle in which the domain's clock runs
  always_ff @(posedge clk) begin
    if (rst || enable) begin
      pending <= '0;
    end else begin
      pending <= pending | pulse;
    end
  end

  assign held = pulse | pending;

endmodule
