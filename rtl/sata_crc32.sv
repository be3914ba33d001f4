// SATA frame CRC
module sata_crc32
  import sata_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        seed,
  input  logic        update,
  input  logic [31:0] data,
  output logic [31:0] crc
);

  // Shift one dword through the register, bit 31 first
  function automatic logic [31:0] crc_dword(logic [31:0] state, logic [31:0] value);
    logic [31:0] next;
    logic feedback;
    next = state;
    for (int i = 31; i >= 0; i--) begin
      feedback = next[31] ^ value[i];
      next = {next[30:0], 1'b0};
      if (feedback) begin
        next = next ^ CRC_POLYNOMIAL;
      end
    end
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (rst || seed) begin
      crc <= CRC_SEED;
    end else if (update) begin
      crc <= crc_dword(crc, data);
    end
  end

endmodule
