// USB data CRC, one byte
module usb_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  data,
  output logic [15:0] crc_out
);

  logic [15:0] crc;

  // Shift the byte in least significant bit first, reflected polynomial
  always_comb begin
    crc = crc_in;
    for (int i = 0; i < 8; i++) begin
      if (crc[0] ^ data[i]) begin
        crc = (crc >> 1) ^ 16'hA001;
      end else begin
        crc = crc >> 1;
      end
    end
    crc_out = crc;
  end

endmodule
