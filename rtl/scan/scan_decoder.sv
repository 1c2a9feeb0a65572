// ============================================================================
// scan_decoder.sv : two-thread code-length decoder and verdicts
// ============================================================================

module scan_decoder (
  input  logic        clk,
  input  logic        rst,

  // Thread in the first loop stage. A thread starts only while it is in
  // the second stage.
  output logic        phase,

  // Tables from the setup unit, taken on start
  input  logic [1:0]            start,
  input  logic [16:0]           first_symbol,
  input  logic [4:0]            hlit_in,
  input  logic [4:0]            hdist_in,
  input  logic [7:2][7:0]       bound_in,
  input  logic [18:0][6:0]      code_in,
  input  logic [18:0][6:0]      code_mask_in,
  input  logic [18:0]           used_in,
  input  logic [18:16][14:1]    repeat_step_in,
  input  logic                  fill_none_in,
  input  logic [2:0]            fill_shift_in,
  input  logic [8:0]            fill_high_in,
  output logic [1:0]            idle,

  // End of each thread's object, once known
  input  logic [1:0]        obj_ended,
  input  logic [1:0][16:0]  obj_end,

  // Stream buffer, one requester a thread
  input  logic [11:0]       filled_word,
  output logic [1:0]        rd_req,
  output logic [1:0][11:0]  rd_word,
  input  logic [1:0]        rd_grant,
  input  logic [1:0]        rd_valid,
  input  logic [31:0]       rd_data,

  output logic [1:0]        done,
  output logic [1:0]        accept,
  output logic [1:0]        gap
);

  localparam int SYMS       = 19;
  localparam int SAFE_WORDS = 1016;

  function automatic logic [3:0] extra_bits(input int symbol);
    return (symbol == 16) ? 4'd2 : (symbol == 17) ? 4'd3 : (symbol == 18) ? 4'd7 : 4'd0;
  endfunction

  // Compares as gates, because nextpnr adds a feed cell at each end of a
  // carry chain
  function automatic logic above_one(input logic [17:0] sum);     // above 32768
    return (|sum[17:16]) || (sum[15] && |sum[14:0]);
  endfunction

  function automatic logic greater(input logic [11:0] a, input logic [11:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 12; i++) result = (a[i] & !b[i]) | (!(a[i] ^ b[i]) & result);
    return result;
  endfunction

  // ==========================================================================
  // Tables of each thread
  // ==========================================================================
  logic [1:0][8:0]              list_total;     // HLIT + HDIST + 258
  logic [1:0][7:2][7:0]         bound;
  logic [1:0][18:0][6:0]        code, code_mask;
  logic [1:0][18:0]             used;
  logic [1:0][18:16][14:1]      repeat_step;
  logic [1:0]                   fill_none;
  logic [1:0][2:0]              fill_shift;
  logic [1:0][8:0]              fill_high;

  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++)
      if (start[x]) begin
        list_total[x]  <= 9'(hlit_in) + 9'(hdist_in) + 9'd258;
        bound[x]       <= bound_in;
        code[x]        <= code_in;
        code_mask[x]   <= code_mask_in;
        used[x]        <= used_in;
        repeat_step[x] <= repeat_step_in;
        fill_none[x]   <= fill_none_in;
        fill_shift[x]  <= fill_shift_in;
        fill_high[x]   <= fill_high_in;
      end

  // A thread's epoch changes at each start, so symbols of its previous
  // candidate still in the verdict stages are dropped. In the start cycle
  // itself the reset of each running value takes precedence.
  logic [1:0] running, finish, epoch;

  assign idle = ~running;

  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++)
      if (rst)           epoch[x] <= 1'b0;
      else if (start[x]) epoch[x] <= !epoch[x];

  always_ff @(posedge clk)
    if (rst) phase <= 1'b0;
    else     phase <= !phase;

  // ==========================================================================
  // Word fetch, one set of registers a thread
  // ==========================================================================
  // Words past the object's end are read as they are, because no symbol
  // that reaches them can be accepted.
  logic [1:0][31:0] pref;
  logic [1:0]       pref_valid, in_flight, lost_word, consumed;
  logic [1:0][11:0] fetch_word;

  // The word tests are registered. After a grant the thread waits for its
  // data, a start blocks requests for a cycle, and the readable limit only
  // grows, so a stale test never allows a read.
  logic [1:0] word_ready, fresh;

  always_ff @(posedge clk) fresh <= ~start;

  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++) begin
      logic [11:0] ahead;
      ahead         = filled_word - fetch_word[x];
      lost_word[x]  <= !ahead[11] && greater(ahead, 12'(SAFE_WORDS));
      word_ready[x] <= obj_ended[x] || ((ahead != 0) && !ahead[11]);
    end

  always_comb
    for (int x = 0; x < 2; x++) begin
      rd_req[x]  = running[x] && !finish[x] && !in_flight[x] && !pref_valid[x]
                   && fresh[x] && word_ready[x] && !lost_word[x];
      rd_word[x] = fetch_word[x];
    end

  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++)
      if (rst || start[x]) begin
        pref_valid[x] <= 1'b0;
        in_flight[x]  <= 1'b0;
        fetch_word[x] <= first_symbol[16:5];
      end else begin
        if (rd_grant[x]) begin
          in_flight[x]  <= 1'b1;
          fetch_word[x] <= fetch_word[x] + 12'd1;
        end else if (rd_valid[x]) in_flight[x] <= 1'b0;
        if (rd_valid[x])     pref_valid[x] <= 1'b1;
        else if (consumed[x]) pref_valid[x] <= 1'b0;
      end

  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++)
      if (rd_valid[x]) pref[x] <= rd_data;

  // ==========================================================================
  // Decode loop
  // ==========================================================================
  // The loop is split in two stages, and the two threads take turns in
  // them, so each thread decodes one symbol every two cycles and the loop
  // state needs no second copy. The first stage finds the bits consumed
  // from the registered code bits and aligns the 21 bits at the position.
  // The second selects the next code bits and moves the position on. The
  // code length follows from the canonical bounds, and only the three
  // repeat codes add extra bits.
  typedef struct packed {
    logic        first;
    logic        drop;              // the position has passed w0
    logic [6:0]  code_bits;
    logic [16:0] pos;               // low five bits index w0
    logic [31:0] w1, w0;
    logic        w1_valid, w0_valid;
  } loop_t;

  loop_t       s_state, a_state, p_state, b_state;
  logic [14:0] p_hot;
  logic [2:0]  p_length;
  logic [2:0]  p_repeat;
  logic [20:0] p_view;
  logic        p_go;

  logic a_thread, b_thread;
  assign a_thread = phase;
  assign b_thread = !phase;

  // Bits consumed as a one-hot step, the code length and the repeat code
  // matched, from the code bits at the position
  function automatic logic [20:0] step_of(input logic [6:0] code_bits, input logic first_step,
                                          input logic [7:2][7:0] bounds,
                                          input logic [18:0][6:0] codes, input logic [18:0][6:0] masks,
                                          input logic [18:0] in_use, input logic [18:16][14:1] steps);
    logic [6:0]   msb_first;
    logic [8:2]   above;
    logic [7:1]   length_hot;
    logic [18:16] repeat_hot;
    logic [14:0]  hot;
    logic [2:0]   length;
    for (int k = 0; k < 7; k++) msb_first[6-k] = code_bits[k];
    above[8] = 1'b0;
    for (int k = 2; k <= 7; k++) above[k] = ({1'b0, msb_first} >= bounds[k]);
    length_hot[1] = !above[2];
    for (int k = 2; k <= 7; k++) length_hot[k] = above[k] && !above[k+1];
    for (int s = 16; s < SYMS; s++)
      repeat_hot[s] = in_use[s] && (((msb_first ^ codes[s]) & masks[s]) == 7'd0);
    hot = '0;
    if (first_step) hot[0] = 1'b1;
    else if (|repeat_hot) begin
      for (int s = 16; s < SYMS; s++) if (repeat_hot[s]) hot[14:1] = hot[14:1] | steps[s];
    end else
      hot[7:1] = length_hot;
    length = '0;
    for (int k = 1; k <= 7; k++) if (length_hot[k]) length = length | 3'(k);
    return {repeat_hot, length, hot};
  endfunction

  // First stage. The loop tables of the thread due in it are selected a
  // cycle ahead. A thread that has just started takes its first step
  // without them.
  logic [7:2][7:0]       loop_bound;
  logic [18:0][6:0]      loop_code, loop_mask;
  logic [18:0]           loop_used;
  logic [18:16][14:1]    loop_step;
  logic [20:0]           step_info;
  logic [14:0]           a_hot;
  logic                  a_window, a_go, a_shift_low, a_shift_high;

  always_ff @(posedge clk) begin
    loop_bound <= bound[b_thread];
    loop_code  <= code[b_thread];
    loop_mask  <= code_mask[b_thread];
    loop_used  <= used[b_thread];
    loop_step  <= repeat_step[b_thread];
  end

  always_comb begin
    step_info = step_of(s_state.code_bits, s_state.first, loop_bound, loop_code, loop_mask,
                        loop_used, loop_step);
    a_hot     = step_info[14:0];

    // Words move on here, a stage after the position passed w0, so no wide
    // multiplexer waits for the step
    a_state      = s_state;
    a_shift_low  = s_state.drop || !s_state.w0_valid;
    a_shift_high = a_shift_low || !s_state.w1_valid;
    a_state.drop = 1'b0;
    if (a_shift_low) begin
      a_state.w0       = s_state.w1;
      a_state.w0_valid = s_state.w1_valid;
    end
    if (a_shift_high) begin
      a_state.w1       = pref[a_thread];
      a_state.w1_valid = pref_valid[a_thread];
    end
    a_window = a_state.w0_valid && (a_state.w1_valid || !(s_state.pos[4] || &s_state.pos[3:2]));  // 11 or below
    a_go     = running[a_thread] && !finish[a_thread] && a_window;
  end

  always_ff @(posedge clk) begin
    p_state  <= a_state;
    p_hot    <= a_hot;
    p_length <= step_info[17:15];
    p_repeat <= step_info[20:18];
    p_view   <= 21'({a_state.w1, a_state.w0} >> s_state.pos[4:0]);
    p_go     <= a_go;
  end

  // Second stage. The step moves the position on, and a carry out of its
  // low five bits drops w0.
  logic [3:0]  p_step;
  logic [16:0] pos_next;
  logic        emit;

  always_comb begin
    p_step = '0;
    for (int t = 0; t <= 14; t++)
      if (p_hot[t]) p_step = p_step | 4'(t);
  end

  assign pos_next = p_state.pos + 17'(p_step);
  assign emit = p_go && !p_state.first;

  always_comb begin
    logic [6:0] next_bits;
    next_bits = '0;
    for (int t = 0; t <= 14; t++) if (p_hot[t]) next_bits = next_bits | p_view[t +: 7];
    b_state = p_state;
    if (p_go) begin
      b_state.first     = 1'b0;
      b_state.code_bits = next_bits;
      b_state.drop      = pos_next[5] ^ p_state.pos[5];
      b_state.pos       = pos_next;
    end
  end

  always_comb begin
    consumed           = '0;
    consumed[a_thread] = a_shift_high;
  end

  always_ff @(posedge clk)
    if (start[b_thread]) begin
      s_state          <= b_state;
      s_state.first    <= 1'b1;
      s_state.drop     <= 1'b0;
      s_state.pos      <= first_symbol;
      s_state.w0_valid <= 1'b0;
      s_state.w1_valid <= 1'b0;
    end else
      s_state <= b_state;

  // ==========================================================================
  // Verdict pipeline, one symbol a cycle from alternating threads
  // ==========================================================================
  // Each stage keeps one copy of its running values per thread. A thread's
  // symbols are at least two cycles apart, so a stage reads and writes its
  // own copy without forwarding.

  // --------------------------------------------------------------------------
  // Stage 1: symbol, code length and room before the object's end
  // --------------------------------------------------------------------------
  logic        d1_valid, d1_thread, d1_epoch;
  logic [6:0]  d1_code;
  logic [13:0] d1_peek;
  logic [2:0]  d1_length;
  logic [2:0]  d1_repeat;
  logic [16:0] d1_pos;

  always_ff @(posedge clk)
    if (rst) d1_valid <= 1'b0;
    else     d1_valid <= emit && !finish[b_thread];

  always_ff @(posedge clk) begin
    d1_thread <= b_thread;
    d1_epoch  <= epoch[b_thread];
    d1_code   <= {p_state.code_bits[0], p_state.code_bits[1], p_state.code_bits[2],
                  p_state.code_bits[3], p_state.code_bits[4], p_state.code_bits[5],
                  p_state.code_bits[6]};
    d1_peek   <= p_view[13:0];
    d1_length <= p_length;
    d1_repeat <= p_repeat;
    d1_pos    <= p_state.pos;
  end

  // The loop has already matched the repeat codes
  logic [1:0][15:0] d1_match;
  always_comb
    for (int x = 0; x < 2; x++)
      for (int s = 0; s < 16; s++)
        d1_match[x][s] = used[x][s] && (((d1_code ^ code[x][s]) & code_mask[x][s]) == 7'd0);

  logic        e_valid, e_thread, e_epoch;
  logic [4:0]  e_symbol;
  logic [2:0]  e_length;
  logic [13:0] e_peek;
  logic [3:0]  e_total;            // bits of the symbol and its extra bits
  logic        e_ended, e_room_neg, e_room_small;
  logic [3:0]  e_room_low;

  always_ff @(posedge clk)
    if (rst) e_valid <= 1'b0;
    else     e_valid <= d1_valid && d1_epoch == epoch[d1_thread];

  always_ff @(posedge clk) begin
    logic [4:0]  symbol;
    logic [3:0]  extra;
    logic [16:0] room;
    symbol = '0;
    extra  = '0;
    for (int s = 0; s < 16; s++)
      if (d1_match[d1_thread][s]) symbol = symbol | 5'(s);
    for (int s = 16; s < SYMS; s++)
      if (d1_repeat[s-16]) begin
        symbol = 5'(s);
        extra  = extra_bits(s);
      end
    room         = obj_end[d1_thread] - d1_pos;
    e_thread     <= d1_thread;
    e_epoch      <= d1_epoch;
    e_symbol     <= symbol;
    e_length     <= d1_length;
    e_peek       <= d1_peek;
    e_total      <= 4'(d1_length) + extra;
    e_ended      <= obj_ended[d1_thread];
    e_room_neg   <= room[16];
    e_room_small <= (room[16:4] == 13'd0);
    e_room_low   <= room[3:0];
  end

  // --------------------------------------------------------------------------
  // Stage 2: repeat count and value, then list position and the split
  // between the two codes
  // --------------------------------------------------------------------------
  logic        r_valid, r_thread, r_epoch, r_repeat_prev, r_beyond;
  logic [7:0]  r_repeat;
  logic [3:0]  r_literal;
  logic [1:0][3:0] prev_value;

  always_ff @(posedge clk)
    if (rst) r_valid <= 1'b0;
    else     r_valid <= e_valid && e_epoch == epoch[e_thread];

  always_ff @(posedge clk) begin
    logic [6:0] extra;
    extra = 7'(e_peek >> e_length);
    case (e_symbol)
      5'd16:   r_repeat <= 8'd3  + 8'(extra[1:0]);
      5'd17:   r_repeat <= 8'd3  + 8'(extra[2:0]);
      5'd18:   r_repeat <= 8'd11 + 8'(extra[6:0]);
      default: r_repeat <= 8'd1;
    endcase
    r_thread      <= e_thread;
    r_epoch       <= e_epoch;
    r_literal     <= (e_symbol < 5'd16) ? e_symbol[3:0] : 4'd0;
    r_repeat_prev <= (e_symbol == 5'd16);
    r_beyond      <= e_ended && (e_room_neg || (e_room_small && e_total > e_room_low));
  end

  logic [3:0] r_value;
  logic       r_live;
  assign r_value = r_repeat_prev ? prev_value[r_thread] : r_literal;
  assign r_live  = r_valid && r_epoch == epoch[r_thread];

  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++)
      if (rst || start[x])                 prev_value[x] <= '0;
      else if (r_live && r_thread == 1'(x)) prev_value[x] <= r_value;

  logic        f_valid, f_thread, f_epoch, f_last, f_bad, f_has_eob;
  logic [8:0]  f_lit_left;
  logic [2:0]  f_lit_part, f_dist_part;
  logic [3:0]  f_value;
  logic [1:0][8:0] index, lit_left;
  logic [1:0]      list_closed;

  always_ff @(posedge clk)
    if (rst) f_valid <= 1'b0;
    else     f_valid <= r_live && !list_closed[r_thread];

  // One subtraction each decides the list end and the split. A negative
  // remainder means the repeat runs past the list or past the literals.
  always_ff @(posedge clk) begin
    logic [9:0]  index_after;
    logic [10:0] list_over;
    logic [9:0]  lit_over;
    logic        bad, split;
    index_after = 10'(index[r_thread]) + 10'(r_repeat);
    list_over   = 11'(list_total[r_thread]) - 11'(index_after);
    lit_over    = 10'(lit_left[r_thread]) - 10'(r_repeat);
    split       = lit_over[9];
    bad         = r_beyond || (r_repeat_prev && index[r_thread] == 9'd0) || list_over[10];
    for (int x = 0; x < 2; x++)
      if (rst || start[x]) begin
        index[x]       <= '0;
        lit_left[x]    <= 9'(hlit_in) + 9'd257;
        list_closed[x] <= 1'b0;
      end else if (r_live && r_thread == 1'(x) && !list_closed[x]) begin
        index[x]    <= index_after[8:0];
        lit_left[x] <= split ? 9'd0 : lit_over[8:0];
        if (bad || list_over == 11'd0) list_closed[x] <= 1'b1;
      end
    // Only code 16 repeats a nonzero length, at most six times, so the
    // parts need three bits wherever they carry weight
    f_thread    <= r_thread;
    f_epoch     <= r_epoch;
    f_lit_part  <= split ? lit_left[r_thread][2:0] : r_repeat[2:0];
    f_dist_part <= split ? 3'(-lit_over) : 3'd0;
    f_value     <= r_value;
    f_has_eob   <= (r_value != 4'd0) && (!index[r_thread][8] || index[r_thread][7:0] == 8'd0)
                   && (index_after[9] || (index_after[8] && |index_after[7:0]));
    f_bad       <= bad;
    f_last      <= list_over == 11'd0;
    f_lit_left  <= split ? 9'd0 : lit_over[8:0];
  end

  // --------------------------------------------------------------------------
  // Stage 3: Kraft weights of the two parts
  // --------------------------------------------------------------------------
  logic        g_valid, g_thread, g_epoch, g_last, g_bad, g_has_eob;
  logic [17:0] g_lit_add, g_dist_add;
  logic [2:0]  g_dist_codes;
  logic [8:0]  g_lit_left;

  always_ff @(posedge clk)
    if (rst) g_valid <= 1'b0;
    else     g_valid <= f_valid && f_epoch == epoch[f_thread];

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
    g_thread     <= f_thread;
    g_epoch      <= f_epoch;
    g_dist_codes <= (f_value == 4'd0) ? 3'd0 : f_dist_part;
    g_has_eob    <= f_has_eob;
    g_lit_left   <= f_lit_left;
    g_bad        <= f_bad;
    g_last       <= f_last;
  end

  // --------------------------------------------------------------------------
  // Stage 4: running Kraft sums and the verdict
  // --------------------------------------------------------------------------
  logic [1:0][17:0] lit_sum, dist_sum;
  logic [1:0][1:0]  dist_codes;
  logic [1:0]       has_eob, sum_seen;
  logic [1:0][8:0]  sum_left;

  // Early rejection. Every literal length still to come weighs at most
  // 2**(15 - shortest), so once the sum plus that much for each remaining
  // literal stays below one the code can never be complete. The test runs
  // in units of 128 on the registered sums, a cycle after each symbol.
  logic [1:0] starved;

  always_comb
    for (int x = 0; x < 2; x++) begin
      logic [8:0] fill_cap;
      if (fill_none[x])                             fill_cap = '0;
      else if ((sum_left[x] & fill_high[x]) != 0)   fill_cap = 9'd256;
      else                                          fill_cap = 9'(sum_left[x] << fill_shift[x]);
      starved[x] = sum_seen[x] && ({1'b0, lit_sum[x][17:7]} + {3'b0, fill_cap}) < 12'd256;
    end

  // Overrun and starvation reach the verdict a cycle late. Both persist once
  // true, and no word is fetched after an overrun, so nothing is lost.
  logic [1:0] overrun_seen, starved_seen;

  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++)
      if (rst || start[x]) begin
        overrun_seen[x] <= 1'b0;
        starved_seen[x] <= 1'b0;
      end else begin
        overrun_seen[x] <= running[x] && !finish[x] && !in_flight[x] && !pref_valid[x]
                           && fresh[x] && lost_word[x];
        starved_seen[x] <= starved[x];
      end

  logic [17:0] lit_new, dist_new;
  logic [2:0]  codes_new;

  always_comb begin
    lit_new   = lit_sum[g_thread] + g_lit_add;
    dist_new  = dist_sum[g_thread] + g_dist_add;
    codes_new = 3'(dist_codes[g_thread]) + g_dist_codes;
  end

  // The sums are added in one stage and judged in the next, from the
  // registered values. A thread's next symbol arrives two cycles later.
  logic h_valid, h_thread, h_bad, h_last;

  always_ff @(posedge clk) begin
    h_valid  <= g_valid && g_epoch == epoch[g_thread] && running[g_thread] && !finish[g_thread]
                && !start[g_thread];
    h_thread <= g_thread;
    h_bad    <= g_bad;
    h_last   <= g_last;
  end

  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++)
      if (start[x]) begin
        lit_sum[x]    <= '0;
        dist_sum[x]   <= '0;
        sum_seen[x]   <= 1'b0;
        dist_codes[x] <= '0;
        has_eob[x]    <= 1'b0;
      end else if (g_valid && g_thread == 1'(x) && g_epoch == epoch[x] && running[x] && !finish[x]) begin
        sum_seen[x]   <= 1'b1;
        sum_left[x]   <= g_lit_left;
        lit_sum[x]    <= lit_new;
        dist_sum[x]   <= dist_new;
        dist_codes[x] <= (codes_new[2] || &codes_new[1:0]) ? 2'd2 : codes_new[1:0];
        has_eob[x]    <= has_eob[x] || g_has_eob;
      end

  always_ff @(posedge clk)
    for (int x = 0; x < 2; x++)
      if (rst) begin
        running[x] <= 1'b0;
        finish[x]  <= 1'b0;
        done[x]    <= 1'b0;
      end else if (start[x]) begin
        running[x] <= 1'b1;
        finish[x]  <= 1'b0;
        done[x]    <= 1'b0;
        accept[x]  <= 1'b0;
        gap[x]     <= 1'b0;
      end else begin
        done[x] <= 1'b0;
        if (finish[x]) running[x] <= 1'b0;
        if (running[x] && !finish[x]) begin
          if (overrun_seen[x]) begin
            finish[x] <= 1'b1;
            done[x]   <= 1'b1;
            accept[x] <= 1'b0;
            gap[x]    <= 1'b1;
          end else if (starved_seen[x]) begin
            finish[x] <= 1'b1;
            done[x]   <= 1'b1;
            accept[x] <= 1'b0;
          end else if (h_valid && h_thread == 1'(x)) begin
            if (h_bad || above_one(lit_sum[x]) || above_one(dist_sum[x])) begin
              finish[x] <= 1'b1;
              done[x]   <= 1'b1;
              accept[x] <= 1'b0;
            end else if (h_last) begin
              finish[x] <= 1'b1;
              done[x]   <= 1'b1;
              accept[x] <= (lit_sum[x] == 18'd32768) && has_eob[x]
                           && (dist_sum[x] == 18'd32768
                               || (dist_sum[x] == 18'd16384 && dist_codes[x] == 2'd1));
            end
          end
        end
      end

endmodule
