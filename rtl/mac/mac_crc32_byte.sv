// ============================================================================
// mac_crc32_byte.sv : IEEE 802.3 CRC-32, one byte per step
// ============================================================================

module mac_crc32_byte (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  // Reflected polynomial, least significant bit first as sent on the wire
  localparam logic [31:0] POLY = 32'hEDB88320;

  always_comb begin
    logic [31:0] c;
    c = crc_in;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ POLY) : (c >> 1);
    crc_out = c;
  end

endmodule
