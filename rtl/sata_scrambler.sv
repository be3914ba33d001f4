// SATA scrambler
module sata_scrambler
  import sata_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        seed,
  input  logic        advance,
  output logic [31:0] mask
);

  // Extend the last 16 sequence bits by one dword of x^16+x^15+x^13+x^4+1
  function automatic logic [31:0] scramble_dword(logic [15:0] history);
    logic [47:0] bits;
    bits = {32'b0, history};
    for (int j = 0; j < 32; j++) begin
      bits[16 + j] = bits[j] ^ bits[j + 4] ^ bits[j + 13] ^ bits[j + 15];
    end
    return bits[47:16];
  endfunction

  // Hold the mask of the next dword
  always_ff @(posedge clk) begin
    if (rst || seed) begin
      mask <= scramble_dword(SCRAMBLER_SEED);
    end else if (advance) begin
      mask <= scramble_dword(mask[31:16]);
    end
  end

endmodule
