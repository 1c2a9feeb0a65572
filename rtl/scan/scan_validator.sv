// ============================================================================
// scan_validator.sv : code-length decoder for one header candidate
// ============================================================================

module scan_validator
  import cheju_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  bitpos_t     start_pos,
  output logic        busy,
  output logic        done,
  output logic        accept,
  output logic        gap,

  // End of the candidate's object, once known
  input  logic        obj_ended,
  input  bitpos_t     obj_end,

  // Stream buffer
  input  logic [26:0] readable_word,
  output logic [8:0]  rd_addr,
  input  logic [31:0] rd_data
);

  localparam int SYMS = 19;
  localparam int OVERRUN_WORDS = 500;

  // Code-length code order of the header
  localparam int ORDER [SYMS] = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};

  typedef enum logic [2:0] {
    IDLE, HEADER, CL_READ, BASE_LOW, BASE_HIGH, ASSIGN, DECODE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Bit reader
  // --------------------------------------------------------------------------
  // Block RAM words are split into 16-bit halves. The offset into the
  // three oldest halves may reach 29, and a half is dropped one cycle after
  // the offset passes 15, so the drop is driven by a register rather than
  // by the decode loop.
  bitpos_t          pos;
  logic [4:0]       offset;
  logic [5:0][15:0] halves;
  logic [2:0]       half_count;
  logic             first_word;
  logic [26:0]      fetch_word;
  logic             in_flight, in_flight_zero;
  logic [4:0]       advance, advance_last, advance_setup;
  logic             drop;
  logic [13:0]      peek;
  logic             ready;
  logic             fetch_ok, fetch_zero, overrun;
  logic [4:0]       offset_kept, decode_offset;
  logic             decode_go, finish;

  assign offset_kept = drop ? {1'b0, offset[3:0]} : offset;
  assign drop       = offset[4];
  assign ready      = (half_count >= 3'd3) || (half_count == 3'd2 && offset <= 5'd18);

  assign fetch_zero = obj_ended && ($signed({fetch_word, 5'b0} - obj_end) >= 0);
  assign overrun    = !fetch_zero && (readable_word - fetch_word) > 27'(OVERRUN_WORDS)
                      && (readable_word - fetch_word) < 27'(1 << 26);
  assign fetch_ok   = (state != IDLE) && (half_count + {in_flight, 1'b0} <= 3'd4)
                      && (fetch_zero || ((readable_word - fetch_word) != 0
                                         && (readable_word - fetch_word) < 27'(1 << 26)));
  bitpos_t first_bit;
  assign first_bit  = start_pos + 32'd3;
  assign rd_addr    = start ? first_bit[13:5] : fetch_word[8:0];

  always_ff @(posedge clk)
    if (rst || start) begin
      // The header's first word is read in the start cycle without the
      // availability test, because the prefilter has already seen it. A word
      // overwritten since then trips the overrun test on the next fetch.
      advance_last   <= '0;
      pos            <= first_bit;
      offset         <= {1'b0, first_bit[3:0]};
      fetch_word     <= first_bit[31:5] + 27'd1;
      half_count     <= '0;
      first_word     <= 1'b1;
      in_flight      <= start;
      in_flight_zero <= 1'b0;
    end else begin
      logic [2:0]  count_after;
      logic [31:0] word;
      logic        skip_low;
      // The absolute position trails the offset by one cycle
      advance_last <= advance;
      pos          <= pos + 32'(advance_last);
      offset <= decode_go ? decode_offset : offset_kept + advance_setup;

      count_after = half_count - {2'b0, drop};
      if (drop)
        for (int k = 0; k < 5; k++) halves[k] <= halves[k+1];

      // The first word drops its low half when the header starts in the high one
      word     = in_flight_zero ? 32'd0 : rd_data;
      skip_low = first_word && pos[4];
      if (in_flight) begin
        first_word <= 1'b0;
        if (skip_low) halves[count_after] <= word[31:16];
        else begin
          halves[count_after]        <= word[15:0];
          halves[count_after + 3'd1] <= word[31:16];
        end
        half_count <= count_after + (skip_low ? 3'd1 : 3'd2);
      end else
        half_count <= count_after;

      in_flight      <= fetch_ok && !overrun;
      in_flight_zero <= fetch_zero;
      if (fetch_ok && !overrun) fetch_word <= fetch_word + 27'd1;
    end

  // --------------------------------------------------------------------------
  // Header and code-length code
  // --------------------------------------------------------------------------
  logic [4:0]  hlit, hdist;
  logic [4:0]  cl_total;                      // HCLEN + 4
  logic [2:0]  cl_step;
  logic [SYMS-1:0][2:0] cl_len;
  logic [7:1][4:0]      cl_count;
  logic [8:1][10:0]     next_code;
  logic [3:0]  assign_step;
  logic [3:0][2:0] assign_len;            // lengths of the four symbols of this step

  logic [SYMS-1:0][6:0] code;
  logic [SYMS-1:0][6:0] code_mask;
  logic [SYMS-1:0][3:0] consumed;
  logic [SYMS-1:0]      used;

  function automatic int header_index(input int symbol);
    for (int k = 0; k < SYMS; k++) if (ORDER[k] == symbol) return k;
    return 0;
  endfunction

  function automatic logic [10:0] weight7(input logic [2:0] length);
    return (length == 3'd0) ? 11'd0 : (11'd128 >> length);
  endfunction

  function automatic logic [10:0] pick_code(input logic [8:1][10:0] codes, input logic [2:0] length);
    logic [10:0] r;
    r = '0;
    for (int l = 1; l <= 7; l++) if (length == 3'(l)) r = codes[l];
    return r;
  endfunction

  function automatic logic [3:0] extra_bits(input int symbol);
    return (symbol == 16) ? 4'd2 : (symbol == 17) ? 4'd3 : (symbol == 18) ? 4'd7 : 4'd0;
  endfunction

  // --------------------------------------------------------------------------
  // Decode loop
  // --------------------------------------------------------------------------
  // The loop only needs the bits consumed. The code length follows from the
  // canonical bounds (codes of length L lie below bound[L+1]), and only the
  // three repeat codes add extra bits. The 7 code bits at every offset the
  // loop can move to (1 to 14 bits on) are selected from the reader halves
  // beforehand, so the loop ends in a one-hot selection of registered
  // values. The symbol itself is matched a cycle later.
  logic [6:0]       code_bits;          // next 7 bits, first bit in [0]
  logic             code_bits_valid;
  logic [6:0]       msb_first;
  logic [3:0]       match_consumed;
  logic [7:2][7:0]  bound;
  logic [18:16][14:1] repeat_step;      // bits consumed by each repeat code, one-hot

  logic [47:0]      window_kept;
  logic [20:0]      ahead;
  logic [14:0][6:0] ahead_bits;

  // One shifter serves the header fields and every step's code bits
  assign window_kept = drop ? {halves[3], halves[2], halves[1]} : {halves[2], halves[1], halves[0]};
  assign ahead       = 21'(window_kept >> offset_kept[3:0]);
  assign peek        = ahead[13:0];

  always_comb
    for (int t = 0; t <= 14; t++) ahead_bits[t] = ahead[t +: 7];

  logic [14:1] step_hot;

  always_comb begin
    logic [8:2]   above;
    logic [7:1]   length_hot;
    logic [18:16] repeat_hot;
    for (int k = 0; k < 7; k++) msb_first[6-k] = code_bits[k];
    above[8] = 1'b0;
    for (int k = 2; k <= 7; k++) above[k] = ({1'b0, msb_first} >= bound[k]);
    length_hot[1] = !above[2];
    for (int k = 2; k <= 7; k++) length_hot[k] = above[k] && !above[k+1];
    for (int s = 16; s < SYMS; s++)
      repeat_hot[s] = used[s] && (((msb_first ^ code[s]) & code_mask[s]) == 7'd0);

    step_hot = '0;
    if (|repeat_hot) begin
      for (int s = 16; s < SYMS; s++) if (repeat_hot[s]) step_hot = step_hot | repeat_step[s];
    end else
      step_hot[7:1] = length_hot;

    match_consumed = '0;
    decode_offset  = '0;
    for (int t = 1; t <= 14; t++)
      if (step_hot[t]) begin
        match_consumed = match_consumed | 4'(t);
        decode_offset  = decode_offset | (offset_kept + 5'(t));
      end
  end

  // The selected bits are valid when the three halves in use were present
  logic [6:0] code_bits_next;
  always_comb begin
    code_bits_next = ahead_bits[0];
    if (decode_go)
      for (int t = 1; t <= 14; t++) if (step_hot[t]) code_bits_next = ahead_bits[t];
  end

  always_ff @(posedge clk)
    if (rst || start) code_bits_valid <= 1'b0;
    else begin
      code_bits       <= code_bits_next;
      code_bits_valid <= (half_count - {2'b0, drop}) >= 3'd3;
    end

  assign decode_go = (state == DECODE) && code_bits_valid && !finish;

  // Symbol pipeline after the loop
  logic            d1_valid;
  logic [6:0]      d1_code;
  logic [13:0]     d1_peek;
  bitpos_t         d1_pos;

  logic [4:0] cl_left;
  assign cl_left = cl_total - {cl_step, 2'b00};

  always_comb begin
    advance_setup = '0;
    case (state)
      HEADER:  if (ready) advance_setup = 5'd14;
      CL_READ: if (ready) advance_setup = (cl_left >= 5'd4) ? 5'd12 : (cl_left << 1) + cl_left;
      default: advance_setup = '0;
    endcase
  end

  assign advance = decode_go ? {1'b0, match_consumed} : advance_setup;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  assign busy = (state != IDLE) && !finish;

  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
    end else if (start) begin
      state       <= HEADER;
      cl_len      <= '0;
      cl_count    <= '0;
      cl_step     <= '0;
      assign_step <= '0;
    end else if (finish) begin
      state <= IDLE;
    end else begin
      case (state)
        HEADER:
          if (ready) begin
            hlit     <= peek[4:0];
            hdist    <= peek[9:5];
            cl_total <= 5'(peek[13:10]) + 5'd4;
            state    <= CL_READ;
          end
        CL_READ:
          if (ready) begin
            logic [7:1][4:0] count_add;
            count_add = '0;
            for (int s = 0; s < SYMS; s++)
              if (cl_step == 3'(header_index(s) / 4) && 5'(header_index(s)) < cl_total)
                cl_len[s] <= peek[3*(header_index(s) % 4) +: 3];
            for (int k = 0; k < 4; k++)
              if (5'({cl_step, 2'b00}) + 5'(k) < cl_total)
                for (int l = 1; l <= 7; l++)
                  if (peek[3*k +: 3] == 3'(l)) count_add[l] = count_add[l] + 5'd1;
            for (int l = 1; l <= 7; l++) cl_count[l] <= cl_count[l] + count_add[l];
            cl_step <= cl_step + 3'd1;
            if (5'({cl_step, 2'b00}) + 5'd4 >= cl_total) state <= BASE_LOW;
          end
        BASE_LOW: begin
          next_code[1] <= 11'd0;
          next_code[2] <= 11'(cl_count[1]) << 6;
          next_code[3] <= (11'(cl_count[1]) << 6) + (11'(cl_count[2]) << 5);
          next_code[4] <= (11'(cl_count[1]) << 6) + (11'(cl_count[2]) << 5) + (11'(cl_count[3]) << 4);
          state        <= BASE_HIGH;
        end
        BASE_HIGH: begin
          next_code[5] <= next_code[4] + (11'(cl_count[4]) << 3);
          next_code[6] <= next_code[4] + (11'(cl_count[4]) << 3) + (11'(cl_count[5]) << 2);
          next_code[7] <= next_code[4] + (11'(cl_count[4]) << 3) + (11'(cl_count[5]) << 2)
                          + (11'(cl_count[6]) << 1);
          next_code[8] <= next_code[4] + (11'(cl_count[4]) << 3) + (11'(cl_count[5]) << 2)
                          + (11'(cl_count[6]) << 1) + 11'(cl_count[7]);
          for (int j = 0; j < 4; j++) assign_len[j] <= cl_len[j];
          state        <= ASSIGN;
        end
        ASSIGN: begin
          // Four symbols a cycle in symbol order. next_code[8] holds the
          // Kraft sum, so an incomplete set that slipped past the
          // modulo-512 prefilter test is caught on the first step.
          logic [3:0][2:0]  len;
          logic [3:0][10:0] code_new;
          len = assign_len;
          for (int j = 0; j < 4; j++) begin
            assign_len[j] <= '0;
            for (int k = 1; k < 5; k++)
              if (assign_step == 4'(k - 1) && 4*k + j < SYMS) assign_len[j] <= cl_len[4*k + j];
          end
          for (int j = 0; j < 4; j++) begin
            logic [1:0] earlier;
            earlier = '0;
            for (int i = 0; i < j; i++) if (len[i] == len[j]) earlier = earlier + 2'd1;
            code_new[j] = pick_code(next_code, len[j]) + ((11'(earlier) << 7) >> len[j]);
          end
          for (int s = 0; s < SYMS; s++)
            if (assign_step == 4'(s / 4)) begin
              code[s]      <= code_new[s % 4][6:0];
              code_mask[s] <= 7'(14'h3F80 >> len[s % 4]);
              consumed[s]  <= 4'(len[s % 4]) + extra_bits(s);
              used[s]      <= (len[s % 4] != 3'd0);
            end
          for (int s = 16; s < SYMS; s++)
            if (assign_step == 4'(s / 4))
              repeat_step[s] <= 14'((15'd1 << (4'(len[s % 4]) + extra_bits(s))) >> 1);
          for (int l = 1; l <= 7; l++) begin
            logic [2:0] same;
            same = '0;
            for (int j = 0; j < 4; j++) if (len[j] == 3'(l)) same = same + 3'd1;
            next_code[l] <= next_code[l] + ((11'(same) << 7) >> l);
          end
          if (assign_step == 4'd0)
            for (int k = 2; k <= 7; k++) bound[k] <= next_code[k][7:0];
          assign_step <= assign_step + 4'd1;
          if (assign_step == 4'd4) state <= DECODE;
        end
        DECODE:  ;
        default: state <= IDLE;
      endcase
    end

  // Shortest literal length the code-length code can produce
  logic       fill_none;
  logic [2:0] fill_shift;            // 8 - shortest length
  logic [8:0] fill_high;             // counts at or above 2**shortest length

  always_ff @(posedge clk)
    if (state == BASE_LOW) begin
      fill_none  <= 1'b1;
      fill_shift <= '0;
      fill_high  <= '0;
      for (int l = 8; l >= 1; l--)
        if (cl_len[l] != 3'd0) begin
          fill_none  <= 1'b0;
          fill_shift <= 3'(8 - l);
          fill_high  <= 9'h1FF << l;
        end
    end

  // Incomplete code-length code from the prefilter's modulo test
  logic cl_incomplete;
  assign cl_incomplete = (state == ASSIGN) && (assign_step == 4'd0) && (next_code[8] != 11'd128);

  // --------------------------------------------------------------------------
  // Stage 1: symbol, code length and end position
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (rst || start) d1_valid <= 1'b0;
    else              d1_valid <= decode_go;

  always_ff @(posedge clk)
    if (decode_go) begin
      d1_code  <= msb_first;
      d1_peek  <= peek;
      d1_pos   <= pos + 32'(advance_last);
    end

  logic [SYMS-1:0] d1_match;
  always_comb
    for (int s = 0; s < SYMS; s++)
      d1_match[s] = used[s] && (((d1_code ^ code[s]) & code_mask[s]) == 7'd0);

  // Symbol and code length, registered
  logic        e_valid;
  logic [4:0]  e_symbol;
  logic [2:0]  e_length;
  logic [13:0] e_peek;
  logic [3:0]  e_total;            // bits of the symbol and its extra bits
  logic        e_ended, e_room_neg, e_room_small;
  logic [3:0]  e_room_low;

  always_ff @(posedge clk)
    if (rst || start) e_valid <= 1'b0;
    else              e_valid <= d1_valid;

  always_ff @(posedge clk) begin
    logic [4:0] symbol;
    logic [2:0] length;
    logic [3:0] total;
    symbol = '0;
    length = '0;
    total  = '0;
    for (int s = 0; s < SYMS; s++)
      if (d1_match[s]) begin
        symbol = symbol | 5'(s);
        length = length | 3'(consumed[s] - extra_bits(s));
        total  = total | consumed[s];
      end
    e_symbol   <= symbol;
    e_length   <= length;
    e_peek     <= d1_peek;
    e_total    <= total;
  end

  // Room left before the object's end, formed beside the symbol match so
  // that no wide adder follows it
  always_ff @(posedge clk) begin
    bitpos_t room;
    room         = obj_end - d1_pos;
    e_ended      <= obj_ended;
    e_room_neg   <= room[31];
    e_room_small <= (room[31:4] == 28'd0);
    e_room_low   <= room[3:0];
  end

  // --------------------------------------------------------------------------
  // Stage 2: repeat count and value, then list position and the split
  // between the two codes
  // --------------------------------------------------------------------------
  logic        r_valid, r_repeat_prev, r_beyond;
  logic [7:0]  r_repeat;
  logic [3:0]  r_literal;
  (* fsm_encoding = "none" *) logic [3:0] prev_value;

  always_ff @(posedge clk)
    if (rst || start) r_valid <= 1'b0;
    else              r_valid <= e_valid;

  always_ff @(posedge clk) begin
    logic [6:0] extra;
    extra = 7'(e_peek >> e_length);
    case (e_symbol)
      5'd16:   r_repeat <= 8'd3  + 8'(extra[1:0]);
      5'd17:   r_repeat <= 8'd3  + 8'(extra[2:0]);
      5'd18:   r_repeat <= 8'd11 + 8'(extra[6:0]);
      default: r_repeat <= 8'd1;
    endcase
    r_literal     <= (e_symbol < 5'd16) ? e_symbol[3:0] : 4'd0;
    r_repeat_prev <= (e_symbol == 5'd16);
    r_beyond      <= e_ended && (e_room_neg || (e_room_small && e_total > e_room_low));
  end

  logic [3:0] r_value;
  assign r_value = r_repeat_prev ? prev_value : r_literal;

  always_ff @(posedge clk)
    if (rst || start) prev_value <= '0;
    else if (r_valid) prev_value <= r_value;

  logic        f_valid, f_last, f_bad, f_has_eob;
  logic [8:0]  f_lit_left;
  logic [2:0]  f_lit_part, f_dist_part;
  logic [3:0]  f_value;
  logic [8:0]  index, lit_left;
  logic        stage2_closed;

  logic [8:0]  list_total;
  assign list_total = 9'(hlit) + 9'(hdist) + 9'd258;

  always_ff @(posedge clk)
    if (rst || start) begin
      f_valid       <= 1'b0;
      index         <= '0;
      lit_left      <= 9'(hlit) + 9'd257;
      stage2_closed <= 1'b0;
    end else begin
      if (state == ASSIGN) lit_left <= 9'(hlit) + 9'd257;
      f_valid <= r_valid && !stage2_closed;
      if (r_valid && !stage2_closed) begin
        logic [9:0] index_after;
        logic [7:0] lit_part;
        logic       bad;
        index_after = 10'(index) + 10'(r_repeat);
        lit_part    = (9'(r_repeat) <= lit_left) ? r_repeat : lit_left[7:0];
        bad         = r_beyond || (r_repeat_prev && index == 9'd0)
                      || (index_after > 10'(list_total));
        // Only code 16 repeats a nonzero length, at most six times, so the
        // parts need three bits wherever they carry weight
        f_lit_part  <= lit_part[2:0];
        f_dist_part <= 3'(r_repeat - lit_part);
        f_value     <= r_value;
        f_has_eob   <= (r_value != 4'd0) && (index <= 9'd256) && (index_after > 10'd256);
        f_bad       <= bad;
        f_last      <= (index_after == 10'(list_total));
        index       <= index_after[8:0];
        lit_left    <= lit_left - 9'(lit_part);
        f_lit_left  <= lit_left - 9'(lit_part);
        if (bad || index_after >= 10'(list_total)) stage2_closed <= 1'b1;
      end
    end

  // --------------------------------------------------------------------------
  // Stage 3: Kraft weights of the two parts
  // --------------------------------------------------------------------------
  logic        g_valid, g_last, g_bad, g_has_eob;
  logic [17:0] g_lit_add, g_dist_add;
  logic [2:0]  g_dist_codes;
  logic [8:0]  g_lit_left;

  always_ff @(posedge clk)
    if (rst || start) g_valid <= 1'b0;
    else              g_valid <= f_valid;

  always_ff @(posedge clk) begin
    logic [17:0] weight;
    // The weight is one-hot and each part is below 8, so the product is the
    // part placed at the weight's bit
    weight = (f_value == 4'd0) ? 18'd0 : (18'd1 << (4'd15 - f_value));
    for (int t = 0; t < 18; t++) begin
      g_lit_add[t]  <= (weight[t] & f_lit_part[0])
                     | (t >= 1 && weight[t > 0 ? t-1 : 0] & f_lit_part[1])
                     | (t >= 2 && weight[t > 1 ? t-2 : 0] & f_lit_part[2]);
      g_dist_add[t] <= (weight[t] & f_dist_part[0])
                     | (t >= 1 && weight[t > 0 ? t-1 : 0] & f_dist_part[1])
                     | (t >= 2 && weight[t > 1 ? t-2 : 0] & f_dist_part[2]);
    end
    g_dist_codes <= (f_value == 4'd0) ? 3'd0 : f_dist_part;
    g_has_eob    <= f_has_eob;
    g_lit_left   <= f_lit_left;
    g_bad        <= f_bad;
    g_last       <= f_last;
  end

  // --------------------------------------------------------------------------
  // Stage 4: running Kraft sums and the verdict
  // --------------------------------------------------------------------------
  logic [17:0] lit_sum, dist_sum;
  logic [1:0]  dist_codes;
  logic        has_eob;

  // Early rejection. Every literal length still to come weighs at most
  // 2**(15 - shortest), so once the sum plus that much for each remaining
  // literal stays below one the code can never be complete. The test runs
  // in units of 128 on the registered sums, a cycle after each symbol.
  logic [8:0]  sum_left;
  logic        sum_seen, starved;
  logic [8:0]  fill_cap;

  always_comb begin
    if (fill_none)                        fill_cap = '0;
    else if ((sum_left & fill_high) != 0) fill_cap = 9'd256;
    else                                  fill_cap = 9'(sum_left << fill_shift);
    starved = sum_seen && ({1'b0, lit_sum[17:7]} + {3'b0, fill_cap}) < 12'd256;
  end

  // Overrun and starvation reach the verdict a cycle late. Both persist once
  // true, and no word is fetched after an overrun, so nothing is lost.
  logic overrun_seen, starved_seen;
  always_ff @(posedge clk)
    if (rst || start) begin
      overrun_seen <= 1'b0;
      starved_seen <= 1'b0;
    end else begin
      overrun_seen <= busy && overrun;
      starved_seen <= starved;
    end

  always_ff @(posedge clk)
    if (rst || start) begin
      lit_sum    <= '0;
      dist_sum   <= '0;
      sum_seen   <= 1'b0;
      dist_codes <= '0;
      has_eob    <= 1'b0;
      finish     <= 1'b0;
      done       <= 1'b0;
      accept     <= 1'b0;
      gap        <= 1'b0;
    end else begin
      logic [17:0] lit_new, dist_new;
      logic [2:0]  codes_new;
      logic        eob_new;
      lit_new   = lit_sum + g_lit_add;
      dist_new  = dist_sum + g_dist_add;
      codes_new = 3'(dist_codes) + g_dist_codes;
      eob_new   = has_eob || g_has_eob;
      done      <= 1'b0;

      if (busy && (overrun_seen || cl_incomplete)) begin
        finish <= 1'b1;
        done   <= 1'b1;
        accept <= 1'b0;
        gap    <= overrun_seen;
      end else if (starved_seen && !finish) begin
        finish <= 1'b1;
        done   <= 1'b1;
        accept <= 1'b0;
      end else if (g_valid && !finish) begin
        sum_seen   <= 1'b1;
        sum_left   <= g_lit_left;
        lit_sum    <= lit_new;
        dist_sum   <= dist_new;
        dist_codes <= (codes_new > 3'd2) ? 2'd2 : codes_new[1:0];
        has_eob    <= eob_new;
        if (g_bad || lit_new > 18'd32768 || dist_new > 18'd32768) begin
          finish <= 1'b1;
          done   <= 1'b1;
          accept <= 1'b0;
        end else if (g_last) begin
          finish <= 1'b1;
          done   <= 1'b1;
          accept <= (lit_new == 18'd32768) && eob_new
                    && (dist_new == 18'd32768 || (dist_new == 18'd16384 && codes_new == 3'd1));
        end
      end
    end

endmodule
