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
  // section 8. Words are registered on the way in, and the data's share of
  // the update is formed in a second stage. A whole word then takes one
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

  // Bits of a data word that one bit of its share depends on
  function automatic logic [31:0] word_mask(input logic [4:0] share_bit);
    logic [31:0] m;
    for (int j = 0; j < 32; j++) m[j] = crc_word(32'd0, 32'd1 << j)[share_bit];
    return m;
  endfunction

  // --------------------------------------------------------------------------
  // Input and data stages
  // --------------------------------------------------------------------------
  // The update is linear in the register and the data, so the data's share
  // is formed outside the loop and the loop adds only the register's own
  // share. A start drops the words in both stages, and the restart reaches
  // the loop a cycle later, where it overrides whatever the loop did in
  // between.
  logic        in_full, in_short, part_full, part_short, restart;
  logic [31:0] in_word, part;
  logic [15:0] in_tail;
  logic [2:0]  in_bytes, part_bytes;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_full    <= 1'b0;
      in_short   <= 1'b0;
      part_full  <= 1'b0;
      part_short <= 1'b0;
      restart    <= 1'b0;
    end else begin
      in_full    <= word_valid && !start && bytes == 3'd4;
      in_short   <= word_valid && !start && bytes != 3'd4;
      part_full  <= in_full && !start;
      part_short <= in_short && !start;
      restart    <= start;
    end

  // The word's share is built as XORs of four-bit groups that are kept
  // apart, so that synthesis cannot chain them through terms it shares with
  // the byte shares. That holds the stage to three LUTs.
  logic [31:0] word_part;

  for (genvar i = 0; i < 32; i++) begin : g_word_part
    localparam logic [31:0] MASK = word_mask(5'(i));

    (* keep *) logic [7:0] group;

    for (genvar g = 0; g < 8; g++) begin : g_group
      assign group[g] = ^(in_word[4*g +: 4] & MASK[4*g +: 4]);
    end

    assign word_part[i] = ^group;
  end

  // A byte's share equals the share of a word that holds it in its last
  // place after three zero bytes. A short word therefore enters the same
  // stage one byte a cycle, each byte moved to the top of the input word.
  always_ff @(posedge clk) begin
    if (word_valid) begin
      in_word <= (bytes == 3'd4) ? word : {word[7:0], 24'd0};
      in_tail <= word[23:8];
    end else begin
      in_word <= {in_tail[7:0], 24'd0};
      in_tail <= in_tail >> 8;
    end
    in_bytes   <= bytes;
    part       <= word_part;
    part_bytes <= in_bytes;
  end

  // --------------------------------------------------------------------------
  // Loop
  // --------------------------------------------------------------------------
  logic [31:0] crc;
  logic [1:0]  tail_left;

  assign ready = tail_left == 2'd0 && !in_short && !part_short;
  assign idle  = tail_left == 2'd0 && !in_full && !in_short && !part_full && !part_short;
  assign check = ~crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc       <= '1;
      tail_left <= '0;
    end else if (restart) begin
      crc       <= '1;
      tail_left <= '0;
    end else if (tail_left != 2'd0) begin
      crc       <= crc_byte(crc, 8'd0) ^ part;
      tail_left <= tail_left - 2'd1;
    end else if (part_full) begin
      crc <= crc_word(crc, 32'd0) ^ part;
    end else if (part_short) begin
      crc       <= crc_byte(crc, 8'd0) ^ part;
      tail_left <= 2'(part_bytes - 3'd1);
    end

endmodule
