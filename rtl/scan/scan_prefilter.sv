// ============================================================================
// scan_prefilter.sv : dynamic header prefilter, sixteen positions a cycle
// ============================================================================

module scan_prefilter (
  input  logic        clk,
  input  logic        rst,

  input  logic        advance,
  input  logic [15:0] chunk_bits,
  input  logic [1:0]  chunk_bytes,   // valid byte flags, low byte first
  input  logic        chunk_data,

  output logic        result_valid,
  output logic [15:0] result_pass,
  output logic        busy
);

  localparam int CHUNKS   = 10;      // bit window, newest at CHUNKS-1
  localparam int S_CHUNKS = 7;       // running-sum window, aligned to 0..6
  localparam int SUM_W    = 9;       // Kraft sums are compared modulo 512

  // --------------------------------------------------------------------------
  // Bit window
  // --------------------------------------------------------------------------
  logic [CHUNKS-1:0][15:0] bits;
  logic [CHUNKS-1:0][1:0]  bytes_valid;
  logic [CHUNKS-1:0]       is_data;

  always_ff @(posedge clk)
    if (rst) begin
      bits        <= '0;
      bytes_valid <= '0;
      is_data     <= '0;
    end else if (advance) begin
      bits        <= {chunk_bits, bits[CHUNKS-1:1]};
      bytes_valid <= {chunk_bytes, bytes_valid[CHUNKS-1:1]};
      is_data     <= {chunk_data, is_data[CHUNKS-1:1]};
    end

  assign busy = |is_data;

  // --------------------------------------------------------------------------
  // Code-length weights and local prefix sums
  // --------------------------------------------------------------------------
  // Weight of the 3-bit field at q is 2**(7-L), or 0 for L = 0. The sum
  // S(q) = weight(q) + S(q-3) runs along the stream, so the Kraft sum of any
  // header is the difference of two S values three HCLEN steps apart.
  logic [31:0] ahead;
  assign ahead = {bits[9], bits[8]};

  function automatic logic [SUM_W-1:0] weight(input logic [2:0] length);
    return (length == 3'd0) ? '0 : SUM_W'(8'd128 >> length);
  endfunction

  logic [15:0][SUM_W-1:0] local_sum;
  always_comb
    for (int q = 0; q < 16; q++) begin
      local_sum[q] = weight(ahead[q +: 3]);
      if (q >= 3) local_sum[q] = local_sum[q] + local_sum[q-3];
    end

  logic [15:0][SUM_W-1:0] local_reg;
  always_ff @(posedge clk)
    if (advance) local_reg <= local_sum;

  // --------------------------------------------------------------------------
  // Running sums
  // --------------------------------------------------------------------------
  logic [2:0][SUM_W-1:0]          tail;       // S(-3), S(-2), S(-1) of the next chunk
  logic [15:0][SUM_W-1:0]         sum_new;
  logic [S_CHUNKS-1:0][15:0][SUM_W-1:0] sums;

  always_comb
    for (int q = 0; q < 16; q++) sum_new[q] = tail[q % 3] + local_reg[q];

  always_ff @(posedge clk)
    if (rst) tail <= '0;
    else if (advance) begin
      tail[0] <= sum_new[13];
      tail[1] <= sum_new[14];
      tail[2] <= sum_new[15];
    end

  always_ff @(posedge clk)
    if (advance) sums <= {sum_new, sums[S_CHUNKS-1:1]};

  // --------------------------------------------------------------------------
  // Header tests for the oldest chunk
  // --------------------------------------------------------------------------
  logic [95:0]  window;
  logic [95:0]  window_valid;
  logic [S_CHUNKS*16-1:0][SUM_W-1:0] sum_flat;

  always_comb begin
    for (int c = 0; c < 6; c++) begin
      window[c*16 +: 16] = bits[c];
      window_valid[c*16 +: 8]     = {8{bytes_valid[c][0] & is_data[c]}};
      window_valid[c*16 + 8 +: 8] = {8{bytes_valid[c][1] & is_data[c]}};
    end
    for (int c = 0; c < S_CHUNKS; c++)
      for (int q = 0; q < 16; q++) sum_flat[c*16 + q] = sums[c][q];
  end

  // Selection by HCLEN is written as explicit 2:1 trees. An indexed part
  // select with a computed base becomes a full barrel shifter instead.
  function automatic logic [SUM_W-1:0] pick_sum(input logic [15:0][SUM_W-1:0] d,
                                                input logic [3:0] s);
    logic [7:0][SUM_W-1:0] l1;
    logic [3:0][SUM_W-1:0] l2;
    logic [1:0][SUM_W-1:0] l3;
    for (int k = 0; k < 8; k++) l1[k] = s[0] ? d[2*k+1] : d[2*k];
    for (int k = 0; k < 4; k++) l2[k] = s[1] ? l1[2*k+1] : l1[2*k];
    for (int k = 0; k < 2; k++) l3[k] = s[2] ? l2[2*k+1] : l2[2*k];
    return s[3] ? l3[1] : l3[0];
  endfunction

  function automatic logic pick_bit(input logic [15:0] d, input logic [3:0] s);
    logic [7:0] l1;
    logic [3:0] l2;
    logic [1:0] l3;
    for (int k = 0; k < 8; k++) l1[k] = s[0] ? d[2*k+1] : d[2*k];
    for (int k = 0; k < 4; k++) l2[k] = s[1] ? l1[2*k+1] : l1[2*k];
    for (int k = 0; k < 2; k++) l3[k] = s[2] ? l2[2*k+1] : l2[2*k];
    return s[3] ? l3[1] : l3[0];
  endfunction

  logic [15:0][SUM_W-1:0] sum_end, sum_start;
  logic [15:0]            shape_ok;

  always_comb
    for (int i = 0; i < 16; i++) begin
      logic [3:0]  hclen;
      logic        btype_dynamic, hlit_ok, hdist_ok, in_object;
      logic [15:0][SUM_W-1:0] end_choices;
      logic [15:0] valid_choices;
      for (int h = 0; h < 16; h++) begin
        end_choices[h]   = sum_flat[i + 26 + 3*h];
        valid_choices[h] = window_valid[i + 28 + 3*h];
      end
      hclen         = window[i+13 +: 4];
      btype_dynamic = !window[i+1] && window[i+2];
      hlit_ok       = !(&window[i+4 +: 4]);
      hdist_ok      = !(&window[i+9 +: 4]);
      in_object     = pick_bit(valid_choices, hclen);
      shape_ok[i]   = btype_dynamic && hlit_ok && hdist_ok && in_object;
      sum_start[i]  = sum_flat[i + 14];
      sum_end[i]    = pick_sum(end_choices, hclen);
    end

  logic                    test_valid;
  logic [15:0]             test_shape;
  logic [15:0][SUM_W-1:0]  test_end, test_start;

  always_ff @(posedge clk)
    if (rst) test_valid <= 1'b0;
    else     test_valid <= advance && is_data[0];

  always_ff @(posedge clk)
    if (advance) begin
      test_shape <= shape_ok;
      test_end   <= sum_end;
      test_start <= sum_start;
    end

  // --------------------------------------------------------------------------
  // Kraft test
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (rst) result_valid <= 1'b0;
    else     result_valid <= test_valid;

  always_ff @(posedge clk)
    for (int i = 0; i < 16; i++)
      result_pass[i] <= test_shape[i] && (SUM_W'(test_end[i] - test_start[i]) == SUM_W'(128));

endmodule
