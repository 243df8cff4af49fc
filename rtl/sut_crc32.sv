// CRC-32 over one beat
module sut_crc32 (
  input  logic [31:0]  crc_in,
  input  logic [255:0] data,
  output logic [31:0]  crc_out
);

  // Fold the 32 bytes in wire order, byte 0 first, least significant bit first
  always_comb begin
    logic [31:0] crc;
    crc = crc_in;
    for (int byte_index = 0; byte_index < 32; byte_index++) begin
      crc = crc ^ {24'd0, data[8*byte_index +: 8]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      end
    end
    crc_out = crc;
  end

endmodule
