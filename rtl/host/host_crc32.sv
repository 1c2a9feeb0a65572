// ============================================================================
// host_crc32.sv : CRC-32 over output words and tail bytes
// ============================================================================

module host_crc32 (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,        // restart at a member start
  input  logic        word_valid,   // only while ready
  input  logic [31:0] word,         // first byte in [7:0]
  input  logic [2:0]  bytes,        // 1..4
  output logic        ready,
  output logic        idle,         // check is final
  output logic [31:0] check         // final value, already inverted
);

  // Reflected polynomial and preset of the GZIP file format specification,
  // section 8. Words are registered on the way in. A whole word then takes one
  // cycle and a short word one cycle a byte, which only happens when a packet
  // is closed.

  // --------------------------------------------------------------------------
  // Update functions
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 4; i++)
      c = crc_byte(c, data[8*i +: 8]);
    return c;
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic [31:0] crc;
  logic [23:0] tail;
  logic [1:0]  tail_left;
  logic        in_valid;
  logic [31:0] in_word;
  logic [2:0]  in_bytes;

  assign ready = tail_left == 2'd0 && !(in_valid && in_bytes != 3'd4);
  assign idle  = tail_left == 2'd0 && !in_valid;
  assign check = ~crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid <= 1'b0;
      in_word  <= '0;
      in_bytes <= '0;
    end else begin
      in_valid <= word_valid && !start;
      in_word  <= word;
      in_bytes <= bytes;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc       <= '1;
      tail      <= '0;
      tail_left <= '0;
    end else if (start) begin
      crc       <= '1;
      tail_left <= '0;
    end else if (tail_left != 2'd0) begin
      crc       <= crc_byte(crc, tail[7:0]);
      tail      <= tail >> 8;
      tail_left <= tail_left - 2'd1;
    end else if (in_valid) begin
      if (in_bytes == 3'd4) begin
        crc <= crc_word(crc, in_word);
      end else begin
        crc       <= crc_byte(crc, in_word[7:0]);
        tail      <= in_word[31:8];
        tail_left <= 2'(in_bytes - 3'd1);
      end
    end

endmodule
