// ============================================================================
// scan_setup.sv : header read and code-length code for the decoders
// ============================================================================

module scan_setup (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [16:0] start_pos,
  input  logic [1:0]  start_tag,
  input  logic        start_stale,    // the candidate waited too long in the queue
  output logic        idle,           // ready for start
  output logic        empty,          // nothing held, so a marker may pass

  // The candidate's object has ended. Bits past its end are read as zero,
  // as in the prefilter, and a header that crosses the end is rejected by
  // the decoder at its first symbol.
  input  logic        obj_ended,
  input  logic [16:0] obj_end,

  // Stream buffer
  input  logic [11:0] filled_word,
  output logic        rd_req,
  output logic [11:0] rd_word,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,

  // Verdicts settled here, in candidate order, and tables for a decoder
  output logic        done,
  output logic        gap,
  output logic        ready,
  input  logic        take,

  output logic [1:0]            tag,
  output logic [16:0]           first_symbol,
  output logic [4:0]            hlit,
  output logic [4:0]            hdist,
  output logic [7:2][7:0]       bound,
  output logic [18:0][6:0]      code,
  output logic [18:0][6:0]      code_mask,
  output logic [18:0]           used,
  output logic [18:16][14:1]    repeat_step,
  output logic                  fill_none,
  output logic [2:0]            fill_shift,
  output logic [8:0]            fill_high
);

  localparam int SYMS       = 19;
  localparam int SAFE_WORDS = 1016;      // words readable behind the input

  // Code-length code order of the header
  localparam int ORDER [SYMS] = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};

  function automatic int header_index(input int symbol);
    for (int k = 0; k < SYMS; k++) if (ORDER[k] == symbol) return k;
    return 0;
  endfunction

  function automatic logic [3:0] extra_bits(input int symbol);
    return (symbol == 16) ? 4'd2 : (symbol == 17) ? 4'd3 : (symbol == 18) ? 4'd7 : 4'd0;
  endfunction

  // Small sums are written as gates, because nextpnr adds a feed cell at
  // each end of a carry chain
  function automatic logic [7:0] add_gates(input logic [7:0] a, input logic [7:0] b);
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 8; i++) begin
      add_gates[i] = a[i] ^ b[i] ^ carry;
      carry        = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
  endfunction

  function automatic logic greater(input logic [11:0] a, input logic [11:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 12; i++) result = (a[i] & !b[i]) | (!(a[i] ^ b[i]) & result);
    return result;
  endfunction

  function automatic logic [2:0] ones(input logic [3:0] bits);
    logic pair;
    pair = (bits[0] & (bits[1] | bits[2] | bits[3])) | (bits[1] & (bits[2] | bits[3])) | (bits[2] & bits[3]);
    return {&bits, pair && !(&bits), ^bits};
  endfunction

  // ==========================================================================
  // Parse: header fields, code length lengths and the canonical bases
  // ==========================================================================
  typedef enum logic [2:0] { P_IDLE, P_HEADER, P_LENGTHS, P_BASES, P_CHECK, P_HANDOFF, P_REJECT } parse_t;
  parse_t parse;

  logic        go;
  logic [16:0] hlit_pos;
  logic [1:0]  go_tag;
  logic        go_stale;
  logic [16:0] here, header_end;
  logic [4:0]  header_hlit, header_hdist;
  logic [1:0]  header_tag;
  logic        lost;                      // a header word was overwritten

  // --------------------------------------------------------------------------
  // Header words
  // --------------------------------------------------------------------------
  // Words move from the read port through pref and w1 to w0
  logic [31:0] pref, w1, w0;
  logic        pref_valid, w1_valid, w0_valid, in_flight;
  logic [11:0] next_word, ahead;
  logic        word_ready, word_lost, drop;
  logic [4:0]  offset;
  logic [5:0]  offset_next;

  // The word tests are registered, as in the decoder
  logic fresh;
  assign ahead = filled_word - next_word;

  always_ff @(posedge clk) fresh <= !go;

  always_ff @(posedge clk) begin
    word_lost  <= !ahead[11] && greater(ahead, 12'(SAFE_WORDS));
    word_ready <= obj_ended || ((ahead != 0) && !ahead[11]);
  end

  // Bits past the object end, formed for the word about to be requested.
  // The buffer still holds older data there, whose sum must not decide.
  logic [11:0] past_end;
  logic [31:0] keep;

  assign past_end = next_word - obj_end[16:5];

  always_ff @(posedge clk)
    if (!obj_ended || past_end[11])  keep <= '1;
    else if (past_end == 12'd0)      keep <= ~(32'hFFFF_FFFF << obj_end[4:0]);
    else                             keep <= '0;

  logic reading;
  assign reading = (parse == P_HEADER) || (parse == P_LENGTHS);
  assign rd_req  = reading && fresh && !lost && !in_flight && !pref_valid && word_ready && !word_lost;
  assign rd_word = next_word;

  logic shift_low, shift_high;
  assign shift_low  = drop || !w0_valid;
  assign shift_high = shift_low || !w1_valid;

  // The start is registered, so its position and tag are taken a cycle
  // before the parse begins

  always_ff @(posedge clk)
    if (rst) go <= 1'b0;
    else     go <= start;

  always_ff @(posedge clk)
    if (start) begin
      hlit_pos <= start_pos + 17'd3;
      here     <= start_pos;
      go_tag   <= start_tag;
      go_stale <= start_stale;
    end

  always_ff @(posedge clk)
    if (rst || go) begin
      pref_valid <= 1'b0;
      w1_valid   <= 1'b0;
      w0_valid   <= 1'b0;
      in_flight  <= 1'b0;
      lost       <= !rst && go_stale;
      next_word  <= hlit_pos[16:5];
    end else begin
      if (rd_grant) begin
        in_flight <= 1'b1;
        next_word <= next_word + 12'd1;
      end else if (rd_valid) in_flight <= 1'b0;
      if (reading && fresh && !in_flight && !pref_valid && word_lost) lost <= 1'b1;

      if (shift_low) w0_valid <= w1_valid;
      if (shift_high) w1_valid <= pref_valid;
      if (rd_valid) pref_valid <= 1'b1;
      else if (shift_high) pref_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (rd_valid)   pref <= rd_data & keep;
    if (shift_low)  w0   <= w1;
    if (shift_high) w1   <= pref;
  end

  // --------------------------------------------------------------------------
  // Fields, two cycles a step
  // --------------------------------------------------------------------------
  // The first cycle of a step aligns 14 bits at the offset, and the second
  // one uses them and moves the offset on.
  logic        use_peek, step_go;
  logic [13:0] peek;
  logic [4:0]  step_bits;

  assign step_go     = reading && use_peek;
  assign offset_next = 6'(add_gates(8'(offset), 8'(step_bits)));
  assign drop        = step_go && offset_next[5];
  assign step_bits   = (parse == P_HEADER) ? 5'd14 : 5'd12;

  always_ff @(posedge clk)
    if (rst || go) use_peek <= 1'b0;
    else if (use_peek) use_peek <= 1'b0;
    else use_peek <= reading && w0_valid && (w1_valid || !offset[4] || !(|offset[3:2] || &offset[1:0]));

  always_ff @(posedge clk)
    if (go) offset <= hlit_pos[4:0];
    else if (step_go) offset <= offset_next[4:0];

  always_ff @(posedge clk)
    peek <= 14'({w1, w0} >> offset);

  // --------------------------------------------------------------------------
  // Code-length code
  // --------------------------------------------------------------------------
  logic [2:0]           cl_step, cl_last;     // step, and the step holding the last length
  logic [1:0]           cl_rem;               // lanes of the last step, less one
  logic [SYMS-1:0][2:0] cl_len;
  logic [7:1][4:0]      cl_count;
  logic [7:2][7:0]      base;                 // first code of lengths 2 to 7, units of 2**-7
  logic [17:0]          scaled;               // base[l] * 2**(l-1)
  logic [2:0]           base_step;
  logic [6:0]           header_bits;

  // The header is 17 + 3 x (HCLEN + 4) bits long
  assign header_bits = 7'(add_gates(add_gates(8'({peek[13:10], 1'b0}), 8'(peek[13:10])), 8'd29));

  logic assign_idle, handoff;
  assign handoff = (parse == P_HANDOFF) && assign_idle;

  always_ff @(posedge clk)
    if (rst) begin
      parse <= P_IDLE;
      done  <= 1'b0;
      gap   <= 1'b0;
    end else begin
      done <= 1'b0;
      gap  <= 1'b0;
      case (parse)
        P_IDLE:
          if (go) begin
            header_tag <= go_tag;
            cl_len     <= '0;
            cl_count  <= '0;
            cl_step   <= '0;
            base_step <= '0;
            scaled    <= '0;
            parse     <= P_HEADER;
          end
        P_HEADER:
          if (lost) parse <= P_REJECT;
          else if (step_go) begin
            header_hlit  <= peek[4:0];
            header_hdist <= peek[9:5];
            {cl_last, cl_rem} <= 5'(add_gates(8'(peek[13:10]), 8'd3));
            header_end   <= here + 17'(header_bits);
            parse        <= P_LENGTHS;
          end
        P_LENGTHS:
          if (lost) parse <= P_REJECT;
          else if (step_go) begin
            logic       last_step;
            logic [3:0] lane_used;
            last_step = cl_step == cl_last;
            lane_used = {!last_step || &cl_rem, !last_step || cl_rem[1], !last_step || |cl_rem, 1'b1};
            for (int s = 0; s < SYMS; s++)
              if (cl_step == 3'(header_index(s) / 4) && lane_used[header_index(s) % 4])
                cl_len[s] <= peek[3*(header_index(s) % 4) +: 3];
            for (int l = 1; l <= 7; l++) begin
              logic [3:0] has_length;
              for (int k = 0; k < 4; k++) has_length[k] = lane_used[k] && peek[3*k +: 3] == 3'(l);
              cl_count[l] <= 5'(add_gates(8'(cl_count[l]), 8'(ones(has_length))));
            end
            cl_step <= 3'(add_gates(8'(cl_step), 8'd1));
            if (last_step) parse <= P_BASES;
          end
        P_BASES: begin
          // One length a cycle. base[l+1] = base[l] + count[l] * 2**(7-l) is
          // kept scaled by 2**l, so a single adder serves every length and
          // each base is a fixed slice of the sum.
          logic [17:0] scaled_next;
          scaled_next = {scaled[16:0], 1'b0} + (18'(cl_count[3'(add_gates(8'(base_step), 8'd1))]) << 7);
          scaled      <= scaled_next;
          for (int l = 1; l <= 6; l++)
            if (base_step == 3'(l - 1)) base[l+1] <= 8'(scaled_next >> l);
          base_step <= 3'(add_gates(8'(base_step), 8'd1));
          if (base_step == 3'd6) parse <= P_CHECK;
        end
        P_CHECK:
          // The last sum is the Kraft sum of the code-length code, which the
          // prefilter only checked modulo 256
          if (scaled != 18'(128 << 7)) parse <= P_REJECT;
          else                         parse <= P_HANDOFF;
        P_HANDOFF:
          if (assign_idle) parse <= P_IDLE;
        P_REJECT:
          // Verdicts leave in candidate order, so a rejection waits for the
          // candidate ahead of it to reach a decoder
          if (assign_idle) begin
            done  <= 1'b1;
            gap   <= lost;
            parse <= P_IDLE;
          end
        default: parse <= P_IDLE;
      endcase
    end

  // Shortest literal length the code-length code can produce
  logic       short_none;
  logic [2:0] short_shift;
  logic [8:0] short_high;

  always_ff @(posedge clk)
    if (parse == P_BASES && base_step == 3'd0) begin
      short_none  <= 1'b1;
      short_shift <= '0;
      short_high  <= '0;
      for (int l = 8; l >= 1; l--)
        if (cl_len[l] != 3'd0) begin
          short_none  <= 1'b0;
          short_shift <= 3'(8 - l);
          short_high  <= 9'h1FF << l;
        end
    end

  assign idle  = (parse == P_IDLE) && !done && !go;
  assign empty = idle && assign_idle;

  // ==========================================================================
  // Assign: canonical codes, one symbol a cycle in symbol order
  // ==========================================================================
  // The length of the next symbol is read a cycle ahead, and the code
  // tables fill as shift registers, so no step decodes the symbol number.
  logic                 assigning;
  logic [4:0]           symbol;
  logic [SYMS-1:0][2:0] length_of;
  logic [2:0]           length;
  logic [7:1][7:0]      next_code;

  assign assign_idle = !assigning && !ready;

  always_ff @(posedge clk)
    if (rst) begin
      assigning <= 1'b0;
      ready     <= 1'b0;
    end else begin
      if (handoff) begin
        assigning <= 1'b1;
        symbol    <= '0;
      end else if (assigning) begin
        symbol <= 5'(add_gates(8'(symbol), 8'd1));
        if (symbol == 5'(SYMS - 1)) begin
          assigning <= 1'b0;
          ready     <= 1'b1;
        end
      end
      if (take) ready <= 1'b0;
    end

  always_ff @(posedge clk)
    if (handoff) length <= cl_len[0];
    else         length <= length_of[5'(add_gates(8'(symbol), 8'd1))];

  always_ff @(posedge clk)
    if (handoff) begin
      length_of <= cl_len;
      next_code[1] <= '0;
      for (int l = 2; l <= 7; l++) next_code[l] <= base[l];
      for (int k = 2; k <= 7; k++) bound[k] <= base[k];
      fill_none    <= short_none;
      fill_shift   <= short_shift;
      fill_high    <= short_high;
      hlit         <= header_hlit;
      hdist        <= header_hdist;
      first_symbol <= header_end;
      tag          <= header_tag;
    end else if (assigning) begin
      // Each length steps its own next code, so the choice of the current
      // code feeds only the table
      logic [6:0] current;
      current = '0;
      for (int l = 1; l <= 7; l++) if (length == 3'(l)) current = next_code[l][6:0];
      for (int l = 1; l <= 7; l++)
        if (length == 3'(l)) next_code[l] <= add_gates(next_code[l], 8'd128 >> l);
      code      <= {current, code[SYMS-1:1]};
      code_mask <= {7'(14'h3F80 >> length), code_mask[SYMS-1:1]};
      used      <= {length != 3'd0, used[SYMS-1:1]};
      for (int s = 16; s < SYMS; s++)
        if (symbol == 5'(s))
          repeat_step[s] <= 14'((15'd1 << (4'(length) + extra_bits(s))) >> 1);
    end

endmodule
