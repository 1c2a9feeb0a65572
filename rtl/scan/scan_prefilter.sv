// ============================================================================
// scan_prefilter.sv : dynamic header prefilter, sixteen positions a cycle
// ============================================================================

module scan_prefilter (
  input  logic        clk,
  input  logic        rst,

  input  logic        advance,
  input  logic [15:0] chunk_bits,
  input  logic        chunk_data,

  output logic        result_valid,
  output logic [15:0] result_pass,
  output logic        busy
);

  localparam int CHUNKS     = 11;     // bit window, newest at CHUNKS-1
  localparam int SUM_CHUNKS = 6;      // sums of the tested chunk and the five after it

  // --------------------------------------------------------------------------
  // Bit window
  // --------------------------------------------------------------------------
  logic [CHUNKS-1:0][15:0] bits;
  logic [CHUNKS-1:0]       is_data;

  always_ff @(posedge clk)
    if (rst) begin
      bits    <= '0;
      is_data <= '0;
    end else if (advance) begin
      bits    <= {chunk_bits, bits[CHUNKS-1:1]};
      is_data <= {chunk_data, is_data[CHUNKS-1:1]};
    end

  // --------------------------------------------------------------------------
  // Code-length weights
  // --------------------------------------------------------------------------
  // The 3-bit field at q weighs 2**(7-L), or 0 for L = 0. The running sum
  // S(q) = weight(q) + S(q-3) is kept modulo 256, so the Kraft sum of any
  // header is the difference of two S values.
  function automatic logic [7:0] weight(input logic [2:0] length);
    return (length == 3'd0) ? 8'd0 : 8'(8'd128 >> length);
  endfunction

  logic [31:0]      ahead;
  logic [15:0][7:0] weight_reg;

  assign ahead = {bits[CHUNKS-1], bits[CHUNKS-2]};

  always_ff @(posedge clk)
    if (advance)
      for (int q = 0; q < 16; q++) weight_reg[q] <= weight(ahead[q +: 3]);

  // --------------------------------------------------------------------------
  // Prefix sums inside a chunk
  // --------------------------------------------------------------------------
  // Positions q and q-3 share a residue class. Each class is summed as a
  // tree over two stages, pairs first.
  logic [15:0][7:0] single, pair, prefix;

  // Two weights are each a single bit, so their sum carries at most one
  // place and is formed in gates
  function automatic logic [7:0] weight_pair(input logic [7:0] first, input logic [7:0] second);
    return (first ^ second) | ((first & second) << 1);
  endfunction

  always_ff @(posedge clk)
    if (advance)
      for (int q = 0; q < 16; q++) begin
        single[q] <= weight_reg[q];
        pair[q]   <= ((q / 3) % 2 == 1) ? weight_pair(weight_reg[q], weight_reg[q-3]) : weight_reg[q];
      end

  always_ff @(posedge clk)
    if (advance)
      for (int q = 0; q < 16; q++)
        case (q / 3)
          0:       prefix[q] <= single[q];
          1:       prefix[q] <= pair[q];
          2:       prefix[q] <= pair[q-3] + single[q];
          3:       prefix[q] <= pair[q-6] + pair[q];
          4:       prefix[q] <= pair[q-9] + pair[q-3] + single[q];
          default: prefix[q] <= pair[q-12] + pair[q-6] + pair[q];
        endcase

  // --------------------------------------------------------------------------
  // Running sums
  // --------------------------------------------------------------------------
  logic [2:0][7:0]                   tail;     // S(-3), S(-2), S(-1) of the next chunk
  logic [15:0][7:0]                  sum_new;
  logic [SUM_CHUNKS-1:0][15:0][7:0]  sums;

  always_comb
    for (int q = 0; q < 16; q++) sum_new[q] = tail[q % 3] + prefix[q];

  always_ff @(posedge clk)
    if (rst) tail <= '0;
    else if (advance) begin
      tail[0] <= sum_new[13];
      tail[1] <= sum_new[14];
      tail[2] <= sum_new[15];
    end

  always_ff @(posedge clk)
    if (advance) sums <= {sum_new, sums[SUM_CHUNKS-1:1]};

  // --------------------------------------------------------------------------
  // Header tests for the oldest chunk
  // --------------------------------------------------------------------------
  // A header at p with n = HCLEN + 4 lengths is complete when
  // S(p+14+3n) - S(p+14) = 128, that is when S(p+14+3n) equals S(p+14) with
  // bit 7 inverted. Every HCLEN is compared first and one result is
  // selected, which takes fewer cells than selecting a sum.
  logic [31:0]                        window;
  // Sums before the first reference and past the last HCLEN are not compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_CHUNKS*16-1:0][7:0]      sum_flat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]                        shape_ok;
  logic [15:0][3:0]                   hclen;
  logic [15:0][15:0]                  equal;

  always_comb begin
    window = {bits[1], bits[0]};
    for (int c = 0; c < SUM_CHUNKS; c++)
      for (int q = 0; q < 16; q++) sum_flat[c*16 + q] = sums[c][q];
    for (int i = 0; i < 16; i++) begin
      shape_ok[i] = !window[i+1] && window[i+2] && !(&window[i+4 +: 4]) && !(&window[i+9 +: 4]);
      hclen[i]    = window[i+13 +: 4];
    end
  end

  // Each compare is four two-bit compares and their AND. The two-bit results
  // are kept, which holds a compare to five LUTs, where synthesis otherwise
  // spends about six.
  for (genvar i = 0; i < 16; i++) begin : g_position
    for (genvar h = 0; h < 16; h++) begin : g_hclen
      logic [7:0] far, near;
      (* keep *) logic [3:0] pair_equal;

      assign far  = sum_flat[i + 26 + 3*h];
      assign near = {~sum_flat[i+14][7], sum_flat[i+14][6:0]};

      for (genvar k = 0; k < 4; k++) begin : g_pair
        assign pair_equal[k] = far[2*k +: 2] == near[2*k +: 2];
      end

      assign equal[i][h] = &pair_equal;
    end
  end

  logic              test_valid;
  logic [15:0]       test_shape;
  logic [15:0][3:0]  test_hclen;
  logic [15:0][15:0] test_equal;

  always_ff @(posedge clk)
    if (rst) test_valid <= 1'b0;
    else     test_valid <= advance && is_data[0];

  always_ff @(posedge clk)
    if (advance) begin
      test_shape <= shape_ok;
      test_hclen <= hclen;
      test_equal <= equal;
    end

  assign busy = (|is_data) || test_valid;

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (rst) result_valid <= 1'b0;
    else     result_valid <= test_valid;

  always_ff @(posedge clk)
    for (int i = 0; i < 16; i++)
      result_pass[i] <= test_shape[i] && test_equal[i][test_hclen[i]];

endmodule
