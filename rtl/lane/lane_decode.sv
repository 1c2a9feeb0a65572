// ============================================================================
// lane_decode.sv : bit window, headers, table build, symbol loop
// ============================================================================

module lane_decode
  import cheju_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  bitpos_t           start_pos,
  input  logic              start_obj,
  input  logic              start_zlib,
  input  logic              squash,

  input  logic              tgt_valid,
  input  bitpos_t           tgt_pos,
  input  logic [SLOT_W-1:0] tgt_slot,
  output logic              tgt_next,
  input  bitpos_t           limit_pos,
  input  logic              limit_end,

  input  logic              word_valid,
  input  logic [31:0]       word_data,
  output logic              word_take,

  input  logic              stage_room,
  output logic              pk_valid,
  output logic [2:0]        pk_count,
  output unit_t [3:0]       pk_units,

  output logic              halted,
  output logic              stall_input,
  output logic              stall_limit
);

  // --------------------------------------------------------------------------
  // Symbol kinds in the loop tables
  // --------------------------------------------------------------------------
  localparam logic [2:0] K_LIT  = 3'd0;
  localparam logic [2:0] K_LEN  = 3'd1;
  localparam logic [2:0] K_DIST = 3'd2;
  localparam logic [2:0] K_EOB  = 3'd3;
  localparam logic [2:0] K_LONG = 3'd4;
  localparam logic [2:0] K_BAD  = 3'd5;

  localparam logic [1:0] T_CL   = 2'd0;
  localparam logic [1:0] T_LIT  = 2'd1;
  localparam logic [1:0] T_DIST = 2'd2;

  typedef enum logic [5:0] {
    S_IDLE, S_SKIP, S_START, S_HDR, S_BLK, S_ST_ALIGN, S_ST_LEN, S_ST_COPY,
    S_BLK_END, S_FIX, S_DYN_CNT, S_DYN_CLL, S_KRAFT_INIT, S_KRAFT, S_KRAFT_CHECK,
    S_ASSIGN, S_ASSIGN2, S_ASSIGN3, S_FILL, S_ASSIGN_DONE, S_DYN_LENS, S_DYN_LENS2,
    S_DYN_LENS3, S_DYN_REP, S_DYN_CHECK, S_CL_ZERO, S_CL_COUNT, S_CL_CLEAR, S_KRAFT_LOAD, S_SYM, S_LONG_A,
    S_LONG_A2, S_LONG_B, S_LONG_C, S_LONG_D, S_EOB, S_TRL_ALIGN, S_TRL,
    S_TRL_EMIT, S_END, S_FAULT, S_TERM, S_EMIT, S_HALT
  } state_t;

  typedef enum logic [4:0] {
    H_ID1, H_ID2, H_CM, H_FLG, H_MTIME, H_XFL, H_OS, H_XLEN0, H_XLEN1, H_EXTRA,
    H_NAME, H_COMMENT, H_HCRC0, H_HCRC1, H_CMF, H_ZFLG, H_DICT, H_DONE
  } hstep_t;

  // --------------------------------------------------------------------------
  // Deflate constant tables
  // --------------------------------------------------------------------------
  // Compares are built from gates, because a short carry chain costs about
  // four more cells on this device than the compare itself, and combined as
  // a tree of bit pairs. The long-code limits keep their carry chains, which
  // are faster on those paths.
  function automatic logic below(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] less, equal;
    for (int i = 0; i < 16; i++) begin
      less[i]  = !a[i] && b[i];
      equal[i] = a[i] == b[i];
    end
    for (int span = 1; span < 16; span *= 2)
      for (int i = 0; i < 16; i += 2 * span) begin
        less[i]  = less[i + span] || (equal[i + span] && less[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    return less[0];
  endfunction

  function automatic logic [3:0] len_extra(input logic [8:0] sym);
    if (sym[8:5] != 4'b1000) return 4'd0;
    case (sym[4:0])
      5'd9,  5'd10, 5'd11, 5'd12: return 4'd1;
      5'd13, 5'd14, 5'd15, 5'd16: return 4'd2;
      5'd17, 5'd18, 5'd19, 5'd20: return 4'd3;
      5'd21, 5'd22, 5'd23, 5'd24: return 4'd4;
      5'd25, 5'd26, 5'd27, 5'd28: return 4'd5;
      default:                    return 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] dist_extra(input logic [8:1] sym);
    if (sym[8:5] != 4'd0) return 4'd0;
    case (sym[4:1])
      4'd2:    return 4'd1;   4'd3:  return 4'd2;   4'd4:  return 4'd3;
      4'd5:    return 4'd4;   4'd6:  return 4'd5;   4'd7:  return 4'd6;
      4'd8:    return 4'd7;   4'd9:  return 4'd8;   4'd10: return 4'd9;
      4'd11:   return 4'd10;  4'd12: return 4'd11;  4'd13: return 4'd12;
      4'd14:   return 4'd13;
      default: return 4'd0;
    endcase
  endfunction

  // Length base minus 3, indexed by the low five bits of the symbol. The
  // base has zeros where its extra bits go, so the extra value is ORed in.
  function automatic logic [7:0] len_base_m3(input logic [4:0] low);
    case (low)
      5'd1: return 8'd0;      5'd2: return 8'd1;      5'd3: return 8'd2;
      5'd4: return 8'd3;      5'd5: return 8'd4;      5'd6: return 8'd5;
      5'd7: return 8'd6;      5'd8: return 8'd7;      5'd9: return 8'd8;
      5'd10: return 8'd10;    5'd11: return 8'd12;    5'd12: return 8'd14;
      5'd13: return 8'd16;    5'd14: return 8'd20;    5'd15: return 8'd24;
      5'd16: return 8'd28;    5'd17: return 8'd32;    5'd18: return 8'd40;
      5'd19: return 8'd48;    5'd20: return 8'd56;    5'd21: return 8'd64;
      5'd22: return 8'd80;    5'd23: return 8'd96;    5'd24: return 8'd112;
      5'd25: return 8'd128;   5'd26: return 8'd160;   5'd27: return 8'd192;
      5'd28: return 8'd224;
      default: return 8'd255;
    endcase
  endfunction

  function automatic logic [14:0] dist_base_m1(input logic [4:0] i);
    case (i)
      5'd0: return 15'd0;       5'd1: return 15'd1;       5'd2: return 15'd2;
      5'd3: return 15'd3;       5'd4: return 15'd4;       5'd5: return 15'd6;
      5'd6: return 15'd8;       5'd7: return 15'd12;      5'd8: return 15'd16;
      5'd9: return 15'd24;      5'd10: return 15'd32;     5'd11: return 15'd48;
      5'd12: return 15'd64;     5'd13: return 15'd96;     5'd14: return 15'd128;
      5'd15: return 15'd192;    5'd16: return 15'd256;    5'd17: return 15'd384;
      5'd18: return 15'd512;    5'd19: return 15'd768;    5'd20: return 15'd1024;
      5'd21: return 15'd1536;   5'd22: return 15'd2048;   5'd23: return 15'd3072;
      5'd24: return 15'd4096;   5'd25: return 15'd6144;   5'd26: return 15'd8192;
      5'd27: return 15'd12288;  5'd28: return 15'd16384;  default: return 15'd24576;
    endcase
  endfunction

  function automatic logic [4:0] cl_order(input logic [4:0] i);
    case (i)
      5'd0: return 5'd16;  5'd1: return 5'd17;  5'd2: return 5'd18;  5'd3: return 5'd0;
      5'd4: return 5'd8;   5'd5: return 5'd7;   5'd6: return 5'd9;   5'd7: return 5'd6;
      5'd8: return 5'd10;  5'd9: return 5'd5;   5'd10: return 5'd11; 5'd11: return 5'd4;
      5'd12: return 5'd12; 5'd13: return 5'd3;  5'd14: return 5'd13; 5'd15: return 5'd2;
      5'd16: return 5'd14; 5'd17: return 5'd1;  default: return 5'd15;
    endcase
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] b);
    logic [31:0] x;
    x = crc ^ {24'd0, b};
    for (int i = 0; i < 8; i++)
      x = x[0] ? ((x >> 1) ^ 32'hEDB88320) : (x >> 1);
    return x;
  endfunction

  // Small counters step through gates rather than a carry chain
  function automatic logic [9:0] step(input logic [9:0] value);
    for (int i = 0; i < 10; i++) step[i] = value[i] ^ &(value | ~10'((1 << i) - 1));
  endfunction

  // Low bits set below a count, without an adder
  function automatic logic [12:0] low_mask(input logic [3:0] count);
    for (int k = 0; k < 13; k++) low_mask[k] = 4'(k) < count;
  endfunction

  function automatic logic [15:0] bit_reverse16(input logic [15:0] v);
    for (int i = 0; i < 16; i++) bit_reverse16[i] = v[15 - i];
  endfunction

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  state_t      state, emit_return;
  logic [3:0]  emit_last;
  hstep_t      hstep;

  logic [63:0] window;
  logic [6:0]  window_bits;
  bitpos_t     pos;
  logic [5:0]  slow_consume;
  logic        mode;
  logic        run, go, room;
  logic [2:0]  stop_kind;
  logic [1:0]  step_ready;
  logic [7:0]  step_entry;
  logic [6:0]  step_bits;
  logic [2:0]  step_kind;
  logic        long_fast, long_wait, long_bad, search_found;
  logic [1:0]  target_wait;
  logic        target_hold;

  assign step_kind = step_entry[7:5];

  logic        zlib, final_block, fixed_cached, fixed_build;
  logic [4:0]  skip_bits;
  logic        obj_start;

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------
  // The literal/length root table also holds the code-length code while
  // the code lengths are read.
  // Both block RAMs are read in every cycle, and a read that meets a write
  // is never used, because lengths are written only before a table build
  // and symbols only during one.
  (* ram_style = "block", no_rw_check *) logic [3:0] lengths [0:511];
  (* no_rw_check *) logic [17:0] symbols [0:1023];

  logic        root_lit_we, root_dist_we, lengths_we, symbols_we;
  logic [6:0]  lit_waddr, dist_waddr;
  logic [7:0]  lit_wdata, dist_wdata;
  logic        long_write, fill_done;
  logic [8:0]  lengths_waddr, lengths_raddr;
  logic [3:0]  lengths_wdata, lengths_rdata;
  logic [9:0]  symbols_waddr, symbols_raddr;
  logic [17:0] symbols_wdata, symbols_rdata;

  always_ff @(posedge clk) if (lengths_we)   lengths[lengths_waddr] <= lengths_wdata;
  always_ff @(posedge clk) if (symbols_we)   symbols[symbols_waddr] <= symbols_wdata;
  always_ff @(posedge clk) symbols_rdata <= symbols[symbols_raddr];
  always_ff @(posedge clk) lengths_rdata <= lengths[lengths_raddr];


  // --------------------------------------------------------------------------
  // Symbol loop
  // --------------------------------------------------------------------------
  // Only the table read, the kind select and the shift sit between the
  // window register and itself. Every condition that can hold the loop is
  // folded into go one cycle ahead.
  logic [7:0]  lit_entry, dist_entry, table_entry;
  logic        stored_fast, stored_ready;
  logic [2:0]  table_kind;
  logic [5:0]  consume;
  logic        insert;
  logic [63:0] window_in, window_next;
  logic [7:0]  bits_after;
  logic        stop_now;
  logic        supply_ok, long_hold;
  bitpos_t     remaining;
  logic [5:0]  remaining_clamped;

  // Each root table reads its own copy of the low window bits, which
  // halves the fanout on the loop path.
  (* keep *) logic [6:0] lit_address, dist_address;

  // Root tables in eight banks of 16 entries, so that the bank select after
  // the LUT RAM is one slice block
  logic [7:0] lit_bank [0:7];
  logic [7:0] dist_bank [0:7];

  // Writes reach the tables a cycle after the build step that makes them,
  // which keeps the fill address and the bank decode apart. Every read of
  // a table comes at least two cycles after its last write.
  logic       lit_write, dist_write;
  logic [6:0] lit_write_address, dist_write_address;
  logic [7:0] lit_write_data, dist_write_data;

  always_ff @(posedge clk) begin
    lit_write          <= root_lit_we && !rst;
    dist_write         <= root_dist_we && !rst;
    lit_write_address  <= lit_waddr;
    dist_write_address <= dist_waddr;
    lit_write_data     <= lit_wdata;
    dist_write_data    <= dist_wdata;
  end

  for (genvar k = 0; k < 8; k++) begin : g_loop_root
    (* ram_style = "distributed" *) logic [7:0] lit_ram  [0:15];
    (* ram_style = "distributed" *) logic [7:0] dist_ram [0:15];

    always_ff @(posedge clk)
      if (lit_write && lit_write_address[6:4] == 3'(k)) lit_ram[lit_write_address[3:0]] <= lit_write_data;
    always_ff @(posedge clk)
      if (dist_write && dist_write_address[6:4] == 3'(k)) dist_ram[dist_write_address[3:0]] <= dist_write_data;

    assign lit_bank[k]  = lit_ram[lit_address[3:0]];
    assign dist_bank[k] = dist_ram[dist_address[3:0]];
  end

  for (genvar b = 0; b < 8; b++) begin : g_loop_entry
    lane_mux8 u_lit (
      .data   ({lit_bank[7][b], lit_bank[6][b], lit_bank[5][b], lit_bank[4][b],
                lit_bank[3][b], lit_bank[2][b], lit_bank[1][b], lit_bank[0][b]}),
      .select (lit_address[6:4]),
      .out    (lit_entry[b])
    );
    lane_mux8 u_dist (
      .data   ({dist_bank[7][b], dist_bank[6][b], dist_bank[5][b], dist_bank[4][b],
                dist_bank[3][b], dist_bank[2][b], dist_bank[1][b], dist_bank[0][b]}),
      .select (dist_address[6:4]),
      .out    (dist_entry[b])
    );
  end

  assign table_entry = mode ? dist_entry : lit_entry;
  assign table_kind  = table_entry[7:5];

  // The shift takes its count from two copies of the count select, each
  // driving 32 bits of the window, and the position and bit count from a
  // third. loop_long marks a long code met by the loop.
  logic [4:0] shift_count [0:2];
  logic       loop_long;

  assign consume = {slow_consume[5] || stored_fast, shift_count[2]};

  lane_kind_long u_loop_long (
    .literal  (lit_entry[7:5]),
    .distance (dist_entry[7:5]),
    .mode     (mode),
    .go       (go),
    .out      (loop_long)
  );

  for (genvar c = 0; c < 3; c++) begin : g_loop_count
    for (genvar b = 0; b < 5; b++) begin : g_bit
      lane_count_bit u_bit (
        .literal  (lit_entry[b]),
        .distance (dist_entry[b]),
        .mode     (mode),
        .go       (go),
        .slow     (slow_consume[b]),
        .out      (shift_count[c][b])
      );
    end
  end
  // A consumption of 32 bits (a stored word, LEN and NLEN) is shifted out
  // ahead of the table, so the loop shifts by at most 31 bits, one stage
  // fewer. A word joins when at most 32 bits are left after that, so the
  // window never holds more than 64 bits. Two loop steps in a row take at
  // most 32 bits, because a distance code (up to 20 bits with its extra
  // bits) always follows or precedes a literal/length step of at most 12.
  logic        drop_word;
  logic [63:0] window_kept;
  logic [5:0]  place;

  assign drop_word   = slow_consume[5] || stored_fast;
  assign insert      = word_valid && (drop_word || !window_bits[6] && !(window_bits[5] && |window_bits[4:0]));
  assign word_take   = insert;
  assign window_kept = drop_word ? {32'd0, window[63:32]} : window;
  assign place       = {drop_word ? window_bits[6] : window_bits[5], window_bits[4:0]};

  // The word is placed at 0 to 32 bits by three 4:1 stages, and the window
  // is shifted by two 4:1 stages and one 2:1 stage. The padded copies hold
  // the zeros shifted in at either end.
  logic [37:0] word_pad;
  logic [34:0] placed_low;
  logic [58:0] placed_low_pad;
  logic [46:0] placed_mid;
  logic [95:0] placed_mid_pad;
  logic [63:0] placed;
  logic [66:0] window_in_pad;
  logic [63:0] shift_low, shift_mid;
  logic [75:0] shift_low_pad;
  logic [79:0] shift_mid_pad;

  assign word_pad       = {3'b000, word_data, 3'b000};
  assign placed_low_pad = {12'd0, placed_low, 12'd0};
  assign placed_mid_pad = {17'd0, placed_mid, 32'd0};

  for (genvar i = 0; i < 35; i++) begin : g_loop_place_low
    lane_mux4 u_mux (
      .data   ({word_pad[i], word_pad[i + 1], word_pad[i + 2], word_pad[i + 3]}),
      .select (place[1:0]),
      .out    (placed_low[i])
    );
  end

  for (genvar i = 0; i < 47; i++) begin : g_loop_place_mid
    lane_mux4 u_mux (
      .data   ({placed_low_pad[i], placed_low_pad[i + 4], placed_low_pad[i + 8], placed_low_pad[i + 12]}),
      .select (place[3:2]),
      .out    (placed_mid[i])
    );
  end

  for (genvar i = 0; i < 64; i++) begin : g_loop_place_high
    lane_mux4 u_mux (
      .data   ({1'b0, placed_mid_pad[i], placed_mid_pad[i + 16], placed_mid_pad[i + 32]}),
      .select (place[5:4]),
      .out    (placed[i])
    );
  end

  assign window_in     = window_kept | ({64{insert}} & placed);
  assign window_in_pad = {3'b000, window_in};
  assign shift_low_pad = {12'd0, shift_low};
  assign shift_mid_pad = {16'd0, shift_mid};

  for (genvar i = 0; i < 64; i++) begin : g_loop_shift
    lane_mux4 u_low (
      .data   (window_in_pad[i +: 4]),
      .select (shift_count[i / 32][1:0]),
      .out    (shift_low[i])
    );
    lane_mux4 u_mid (
      .data   ({shift_low_pad[i + 12], shift_low_pad[i + 8], shift_low_pad[i + 4], shift_low_pad[i]}),
      .select (shift_count[i / 32][3:2]),
      .out    (shift_mid[i])
    );
    assign window_next[i] = shift_count[i / 32][4] ? shift_mid_pad[i + 16] : shift_mid[i];
  end

  assign bits_after  = {1'b0, window_bits} + (insert ? 8'd32 : 8'd0) - {2'b0, consume};
  assign stop_now    = go && (table_kind == K_EOB || table_kind[2]);

  assign remaining         = limit_pos - pos;
  // The header and table states read a registered distance to the limit.
  // It is exact only after a cycle without loop consumption, hence
  // remaining_valid.
  logic [7:0] remaining_after;
  logic       remaining_far;
  logic       remaining_valid, limit_end_seen;

  // The consumption outside the loop (the slow consumption or a stored
  // word) is taken off the low 7 bits of the distance while its upper bits
  // are still being tested, and a distance of 128 or more (remaining_far)
  // overrides the result. This gives the same result as the full
  // subtraction, clamped to 63, and to 127 for the stored-block test
  // (stored_near).
  logic [6:0] stored_near;
  logic [5:0] outside_consume;

  assign outside_consume = {slow_consume[5] || stored_fast, slow_consume[4:0]};
  assign remaining_far   = |remaining[30:7];
  assign remaining_after = {1'b0, remaining[6:0]} - {2'b0, outside_consume};

  // Target and limit comparisons are registered. A result is used only when
  // the position did not move in the cycle that produced it (still).
  logic        still, target_here, target_behind, at_limit;
  bitpos_t     target_distance;

  assign target_distance = tgt_pos - pos;
  logic [3:0]  target_slot;

  // The loop runs only while both the limit and the target lie at least 64
  // bits ahead, and the stored words while the target lies 128 bits ahead.
  // Both tests pass through one register, so a new target and the higher
  // limit that comes with it are seen together, and the limit is tested
  // again on the current position. Between the sample and the end of the
  // step that it allows, the symbol states take at most 60 bits and stored
  // words 96, so no target is crossed, and the symbols and bytes before a
  // target are taken one at a time with a pass test before each.
  logic limit_far, target_far, target_far_words, target_room;

  assign limit_far        = !remaining[31] && |remaining[30:6];
  assign target_far_words = !tgt_valid || !target_distance[31] && |target_distance[30:7];
  assign target_far       = !tgt_valid || !target_distance[31] && |target_distance[30:6];

  always_ff @(posedge clk) begin
    still              <= consume == 6'd0 && !start;
    target_here        <= tgt_valid && target_distance == '0;
    target_behind      <= tgt_valid && target_distance[31];
    target_slot        <= tgt_slot;
    at_limit           <= remaining == '0;
  end

  always_ff @(posedge clk) begin
    if (remaining[31]) begin
      remaining_clamped <= 6'd0;
      stored_near       <= 7'd0;
    end else if (remaining_far) begin
      remaining_clamped <= 6'd63;
      stored_near       <= {1'b1, ~outside_consume};
    end else begin
      remaining_clamped <= remaining_after[7] ? 6'd0 :
                           (remaining_after[6] ? 6'd63 : remaining_after[5:0]);
      stored_near       <= remaining_after[7] ? 7'd0 : remaining_after[6:0];
    end
    limit_end_seen    <= limit_end;
    remaining_valid   <= !go && !start && !rst && !squash;
  end

  // --------------------------------------------------------------------------
  // Field checks for the header and table states
  // --------------------------------------------------------------------------
  // Fixed widths are compared before the state select, so that only the
  // variable widths pass through a compare after it.
  logic [5:0] need;
  logic       fits, have, field_ok, field_short, quiet;
  logic       fits_var, have_var;

  assign quiet    = slow_consume == 6'd0 && remaining_valid;
  assign fits_var = !below(16'(remaining_clamped), 16'(need));
  assign have_var = !below(16'(window_bits), 16'(need));

  always_comb begin
    case (state)
      S_BLK, S_DYN_CLL: begin
        fits = !below(16'(remaining_clamped), 16'd3);
        have = !below(16'(window_bits), 16'd3);
      end
      S_ST_LEN: begin
        fits = remaining_clamped[5];
        have = |window_bits[6:5];
      end
      S_DYN_CNT: begin
        fits = !below(16'(remaining_clamped), 16'd14);
        have = !below(16'(window_bits), 16'd14);
      end
      default: begin
        fits = fits_var;
        have = have_var;
      end
    endcase
  end

  // The checks are registered. A registered result is used only when the
  // state and the position are the same as in the cycle that produced it.
  logic       check_fits, check_have, check_remaining, check_valid;
  logic       check_lens, check_long;
  logic [5:0] check_tag;
  logic [2:0] stored_count_held;

  always_ff @(posedge clk) begin
    check_fits        <= fits;
    check_have        <= have;
    check_remaining   <= remaining_valid;
    check_lens        <= !below(16'(window_bits), 16'd14) ||
                         (limit_end_seen && !below(16'(window_bits), 16'(remaining_clamped)));
    check_long        <= !below(16'(window_bits), 16'd28) ||
                         (limit_end_seen && !below(16'(window_bits), 16'(remaining_clamped)));
    check_tag         <= state;
  end

  assign check_valid = still && check_remaining && check_tag == state;

  // The parts of a field check that come from registers are combined into
  // one flip-flop each, so that only the slow consumption and the state tag
  // are compared in the cycle that uses them. A cycle without consumption
  // and without a loop step leaves the position and the limit distance
  // exact (still, check_remaining and remaining_valid together).
  logic settle_next, settle_base, ok_base, short_base, settled;

  assign settle_next = !go && slow_consume == 6'd0 && !stored_fast && !start && remaining_valid &&
                       !rst && !squash;

  always_ff @(posedge clk) begin
    settle_base <= settle_next;
    ok_base     <= settle_next && fits && have;
    short_base  <= settle_next && !fits && limit_end;
  end

  assign settled     = settle_base && slow_consume == 6'd0 && check_tag == state;
  assign field_ok    = ok_base && slow_consume == 6'd0 && check_tag == state;
  assign field_short = short_base && slow_consume == 6'd0 && check_tag == state;

  // --------------------------------------------------------------------------
  // Header, table build and control registers
  // --------------------------------------------------------------------------
  logic [31:0] crc;
  logic [7:0]  flags, cmf;
  logic [1:0]  byte_count;
  logic [7:0]  hcrc_low;
  logic        extra_last, lens_done, cll_last, zlib_bad_held, step_covered;
  logic [5:0]  header_width;

  // MTIME, XLEN, HCRC, CMF with FLG, and DICTID are whole fields, so a
  // truncation inside one is reported at its first byte.
  always_comb begin
    case (hstep)
      H_MTIME:                 header_width = (byte_count == 2'd0) ? 6'd32 : 6'd8;
      H_XLEN0, H_HCRC0, H_CMF: header_width = 6'd16;
      H_DICT:                  header_width = (byte_count == 2'd0) ? 6'd32 : 6'd8;
      default:                 header_width = 6'd8;
    endcase
  end
  logic        symbol_last, assign_done, end_code_seen;
  hstep_t      after_extra, after_name, after_comment;

  assign after_comment = flags[1] ? H_HCRC0 : H_DONE;
  assign after_name    = flags[4] ? H_COMMENT : after_comment;
  assign after_extra   = flags[3] ? H_NAME : after_name;

  logic [8:0]  lit_count;
  logic [5:0]  dist_count;
  logic [4:0]  clen_count, cl_index;
  (* ram_style = "distributed" *) logic [2:0] cl_length [0:31];
  logic        cl_length_we;
  logic [4:0]  cl_length_waddr;
  logic [2:0]  cl_length_rdata;
  logic [8:0]  count_held;
  logic [7:0]  cl_entry;
  logic [9:0]  len_index;
  logic [7:0]  repeat_left;
  logic [3:0]  repeat_value, previous_length;
  logic [5:0]  cl_need;
  logic        cl_first_bad, cl_overrun, cl_reaches_dist, dist_seen;
  // Lengths still to come, registered while len_index is steady, so that
  // a repeat is checked against them without a second adder.
  logic [9:0]  lengths_left;
  logic signed [10:0] literals_left;
  // list_start holds the code-length list start until that code is built,
  // then the start of the code lengths. In a member header it holds the
  // position of HCRC or of CMF.
  bitpos_t     list_start, dist_start;
  logic [3:0]  pos_offset, offset_held;

  logic [1:0]  build_table;
  logic [3:0]  build_length;
  logic signed [17:0] kraft_left;
  logic        kraft_over;
  logic [3:0]  max_length;
  logic [15:0] code;
  logic [9:0]  sorted_index;

  logic [8:0]  symbol, symbol_next;
  logic [3:0]  assign_length;
  logic [2:0]  assign_kind;
  logic [4:0]  assign_extra;
  logic [15:0] assign_code;
  logic [9:0]  assign_sorted;
  logic [3:0]  fill_length;
  logic [7:0]  fill_address, fill_next;
  logic [7:0]  fill_entry;
  logic [17:0] fill_symbol;

  logic        clear_on, clear_lit;
  logic [6:0]  clear_index;

  logic [3:0]  long_length;
  logic [9:0]  long_index;
  logic        long_found, long_select;

  // A code of 8 or 9 bits is looked up in the cycle that meets it, so its
  // sorted symbol is addressed in place of the root symbol. The address is
  // formed for every long code, and the read is simply not used when the
  // fast path does not apply.
  logic [9:0] fast_index, search_index, nine_index;

  // The long-code test of the loop (loop_long) is the last select, and
  // long_select never meets it, because the search runs outside S_SYM.
  logic [9:0] held_raddr, fast_raddr;

  assign held_raddr    = long_select ? (mode ? {5'b01000, long_index[4:0]} : {1'b1, long_index[8:0]}) :
                                       {2'b00, mode, window[6:0]};
  assign fast_raddr    = mode ? {5'b01000, fast_index[4:0]} : {1'b1, fast_index[8:0]};
  assign symbols_raddr = loop_long ? fast_raddr : held_raddr;

  // Bytes left in the extra field of a member header or in a stored block
  logic [15:0] bytes_left;
  logic [2:0]  bytes_step;
  logic [3:0]  trailer_index;
  logic [7:0]  trailer [0:7];

  logic [3:0]  emit_kind;
  logic [3:0]  emit_slot;
  unit_t       emit_unit;

  // Each kind has its own length and state to return to, so the call
  // sites set only the kind.
  localparam logic [3:0] E_EOB        = 4'd0;
  localparam logic [3:0] E_HIT        = 4'd1;
  localparam logic [3:0] E_PASS       = 4'd2;
  localparam logic [3:0] E_START      = 4'd3;
  localparam logic [3:0] E_END        = 4'd4;
  localparam logic [3:0] E_DONE       = 4'd5;
  localparam logic [3:0] E_ERROR      = 4'd6;
  localparam logic [3:0] E_START_DICT = 4'd7;
  localparam logic [3:0] E_PASS_TERM  = 4'd8;
  localparam logic [3:0] E_PASS_HDR   = 4'd9;
  localparam logic [3:0] E_PASS_COPY  = 4'd10;
  localparam logic [3:0] E_PASS_SYM   = 4'd11;
  localparam logic [3:0] E_PASS_LENS  = 4'd12;
  logic [3:0]  emit_index;
  bitpos_t     held_target;
  logic [7:0]  term_code;
  logic        term_done;

  // --------------------------------------------------------------------------
  // Canonical decode of codes longer than the root
  // --------------------------------------------------------------------------
  // The limit (first code plus count) and the sorted-index base of each
  // length sit in LUT RAM, addressed by {distance, length - 8}. Codes of 8
  // and 9 bits are resolved in the loop cycle that meets them. Longer codes,
  // and codes met near the limit or short of bits, are searched one length
  // a cycle from 8 bits up.
  (* ram_style = "distributed" *) logic [25:0] long_ram [0:15];

  logic        long_we;
  logic [3:0]  long_waddr;
  logic [25:0] long_wdata, long_rdata;
  logic [15:0] search_code;
  logic [3:0]  search_length;
  logic [17:0] long_entry;
  logic [5:0]  long_need;

  assign long_we    = state == S_KRAFT && build_length >= 4'd8 && build_table != T_CL;
  assign long_waddr = {build_table == T_DIST, build_length[2:0]};
  assign long_wdata = {sorted_index - code[9:0], code + 16'(count_held)};
  // The limit and base of the length tried next are read a cycle ahead
  // into long_next, so that the search compare starts from a register.
  // search_length rests at 8 outside the search.
  logic [25:0] long_next;
  logic [2:0]  long_raddr;

  assign long_raddr = (state == S_LONG_A2) ? search_length[2:0] + 3'd1 : search_length[2:0];
  assign long_rdata = long_ram[{mode, long_raddr}];

  always_ff @(posedge clk) if (long_we) long_ram[long_waddr] <= long_wdata;
  always_ff @(posedge clk) long_next <= long_rdata;

  // The 8-bit and 9-bit limits and bases of both codes are also held in
  // registers, so that these codes are tried together beside the root read.
  logic [18:0] eight_lit, eight_dist, eight;
  logic [19:0] nine_lit, nine_dist, nine;
  logic [9:0]  eight_index;
  logic [7:0]  code8;
  logic [8:0]  code9;
  logic        found8, found9;

  always_ff @(posedge clk)
    if (long_we && build_length == 4'd8) begin
      if (build_table == T_DIST) eight_dist <= {long_wdata[25:16], long_wdata[8:0]};
      else                       eight_lit  <= {long_wdata[25:16], long_wdata[8:0]};
    end

  always_ff @(posedge clk)
    if (long_we && build_length == 4'd9) begin
      if (build_table == T_DIST) nine_dist <= {long_wdata[25:16], long_wdata[9:0]};
      else                       nine_lit  <= {long_wdata[25:16], long_wdata[9:0]};
    end

  assign eight      = mode ? eight_dist : eight_lit;
  assign nine       = mode ? nine_dist : nine_lit;
  assign code8      = {window[0], window[1], window[2], window[3], window[4], window[5], window[6], window[7]};
  assign code9      = {code8, window[8]};
  assign found8     = 9'(code8) < eight[8:0];
  assign found9     = 10'(code9) < nine[9:0];
  // Both fast indexes are formed before the length is known.
  assign search_index = search_code[9:0] + long_next[25:16];
  assign eight_index  = 10'(code8) + eight[18:9];
  assign nine_index   = 10'(code9) + nine[19:10];
  assign fast_index   = found8 ? eight_index : nine_index;
  // The loop step is the only consumption in a cycle with go, so the code
  // and its extra bits are present next cycle when the window holds 32
  // bits or a word joins.
  assign long_fast  = (found8 || found9) && (window_bits[6] || window_bits[5] || word_valid);

  assign search_found = search_code < long_next[15:0];

  // --------------------------------------------------------------------------
  // Length counts and next codes in LUT RAM
  // --------------------------------------------------------------------------
  // The counts of both codes share one RAM, addressed by {distance, length}.
  // It is cleared during the first 32 cycles of the root-table clear, which
  // always ends before the first code length is counted.
  (* ram_style = "distributed" *) logic [8:0]  count_ram [0:31];
  (* ram_style = "distributed" *) logic [25:0] next_ram  [0:15];

  logic        count_we, next_we;
  logic [4:0]  count_addr;
  logic [8:0]  count_wdata, count_rdata;
  logic [3:0]  next_addr;
  logic [25:0] next_wdata, next_rdata;

  // count_clear marks the first 32 cycles of the distance table clear. It
  // is a register, because it selects the count address.
  logic count_clear;
  // The count address is chosen by registers only, because the count is
  // read, incremented and written back in one cycle. A code-length code
  // length is read in one cycle and counted in the next, and a length is a
  // distance length once len_index has reached lit_count. The count clear
  // always ends before the first repeat step.
  logic       count_repeat, count_zero, cl_count_pending, len_in_dist;
  logic [2:0] cl_length_held;

  assign count_wdata = (count_clear || count_zero) ? 9'd0 : count_rdata + 9'd1;

  // The code-length code is counted in the low literal/length entries,
  // which are cleared again before the code lengths are counted.
  always_comb begin
    count_addr = {build_table == T_DIST, build_length};
    count_we   = 1'b0;
    if (count_repeat) begin
      count_addr = {len_in_dist, repeat_value};
      count_we   = repeat_value != 4'd0;
    end else if (count_clear) begin
      count_addr = clear_index[4:0];
      count_we   = 1'b1;
    end else if (cl_count_pending) begin
      count_addr = {2'b00, cl_length_held};
      count_we   = 1'b1;
    end else if (count_zero) begin
      count_addr = {2'b00, symbol[2:0]};
      count_we   = 1'b1;
    end

    next_addr  = build_length;
    next_wdata = {sorted_index, code};
    next_we    = state == S_KRAFT;
    if (state == S_ASSIGN3 || state == S_ASSIGN2) next_addr = assign_length;
    if (state == S_ASSIGN3) begin
      next_wdata = {assign_sorted + 10'(assign_length > 4'd7), assign_code + 16'd1};
      next_we    = 1'b1;
    end
  end

  always_ff @(posedge clk) if (count_we) count_ram[count_addr] <= count_wdata;
  always_ff @(posedge clk) if (next_we)  next_ram[next_addr]   <= next_wdata;

  assign count_rdata = count_ram[count_addr];
  assign next_rdata  = next_ram[next_addr];

  // --------------------------------------------------------------------------
  // Code-length code lengths in LUT RAM
  // --------------------------------------------------------------------------
  assign cl_length_we    = (state == S_DYN_CLL && field_ok) || (state == S_CL_ZERO && cl_index != 5'd19);
  assign cl_length_waddr = cl_order(cl_index);
  assign cl_length_rdata = cl_length[symbol[4:0]];

  always_ff @(posedge clk)
    if (cl_length_we) cl_length[cl_length_waddr] <= (state == S_CL_ZERO) ? 3'd0 : window[2:0];

  // --------------------------------------------------------------------------
  // Build inputs
  // --------------------------------------------------------------------------
  logic [3:0]  build_len;
  logic [8:0]  symbol_ahead, addressed_symbol;
  logic        addressed_dist;
  logic [8:0]  build_n;

  assign symbol_next = 9'(step(10'(symbol)));
  logic [8:0]  count_at;
  logic [15:0] reversed;
  logic [2:0]  build_kind;
  logic [4:0]  build_extra;

  always_comb begin
    if (build_table == T_CL)
      build_n = 9'd19;
    else if (build_table == T_LIT)
      build_n = fixed_build ? 9'd288 : lit_count;
    else
      build_n = fixed_build ? 9'd32 : {3'd0, dist_count};

    // Where the state moves on to the next symbol, its length is addressed
    // in the same cycle, so that it is ready in S_ASSIGN.
    symbol_ahead = symbol;
    if ((state == S_ASSIGN2 && assign_length == 4'd0) ||
        (state == S_ASSIGN3 && assign_length > 4'd7) ||
        (state == S_FILL && fill_done))
      symbol_ahead = symbol_next;
    // Distance lengths start at 288, whose low five bits are zero
    lengths_raddr = (build_table == T_DIST) ? {4'b1001, symbol_ahead[4:0]} : symbol_ahead;

    if (build_table == T_CL)
      build_len = below(16'(symbol), 16'd19) ? {1'b0, cl_length_rdata} : 4'd0;
    else if (!fixed_build)
      build_len = lengths_rdata;
    else if (build_table == T_DIST)
      build_len = 4'd5;
    else if (below(16'(symbol), 16'd144) || !below(16'(symbol), 16'd280))
      build_len = 4'd8;
    else if (!symbol[8])
      build_len = 4'd9;
    else
      build_len = 4'd7;

    count_at = 9'd0;
    if (build_table == T_CL) begin
      count_at = count_rdata;
    end else if (fixed_build) begin
      if (build_table == T_DIST) count_at = (build_length == 4'd5) ? 9'd32 : 9'd0;
      else case (build_length)
        4'd7: count_at = 9'd24;
        4'd8: count_at = 9'd152;
        4'd9: count_at = 9'd112;
        default: count_at = 9'd0;
      endcase
    end else begin
      count_at = count_rdata;
    end

    reversed = bit_reverse16(assign_code) >> (16 - assign_length);

    if (build_table == T_LIT) begin
      build_extra = {1'b0, len_extra(symbol)};
      if (!symbol[8])                      build_kind = K_LIT;
      else if (symbol == 9'd256)           build_kind = K_EOB;
      else if (below(16'(symbol), 16'd286)) build_kind = K_LEN;
      else                                 build_kind = K_BAD;
    end else begin
      build_extra = {1'b0, dist_extra(symbol[8:1])};
      build_kind  = below(16'(symbol), 16'd30) ? K_DIST : K_BAD;
    end
  end

  // --------------------------------------------------------------------------
  // Table writes
  // --------------------------------------------------------------------------
  // A root entry is filled every 2**length entries from its reversed code
  // until the address passes 127. A code longer than the root marks its
  // root entry and writes its symbol in sorted order. The distance clear
  // runs beside the code-length fill, so each table has its own address.
  assign fill_next  = fill_address + (8'd1 << fill_length);
  assign fill_done  = fill_next[7];
  assign long_write = state == S_ASSIGN3 && assign_length[3];

  always_comb begin
    lit_waddr    = (state == S_FILL) ? fill_address[6:0] : reversed[6:0];
    dist_waddr   = lit_waddr;
    lit_wdata    = (state == S_FILL) ? fill_entry : {K_LONG, 5'd0};
    dist_wdata   = lit_wdata;
    root_lit_we  = (state == S_FILL || long_write) && build_table != T_DIST;
    root_dist_we = (state == S_FILL || long_write) && build_table == T_DIST;
    if (clear_on && clear_lit) begin
      lit_waddr   = clear_index;
      lit_wdata   = {K_BAD, 5'd0};
      root_lit_we = 1'b1;
    end
    if (clear_on && !clear_lit) begin
      dist_waddr   = clear_index;
      dist_wdata   = {K_BAD, 5'd0};
      root_dist_we = 1'b1;
    end

    symbols_we    = (state == S_FILL && build_table != T_CL) || long_write;
    symbols_waddr = {2'b00, build_table == T_DIST, fill_address[6:0]};
    symbols_wdata = fill_symbol;
    if (long_write) begin
      symbols_waddr = (build_table == T_DIST) ? {5'b01000, assign_sorted[4:0]} : {1'b1, assign_sorted[8:0]};
      symbols_wdata = {assign_kind == K_BAD, symbol, assign_kind == K_EOB, assign_length[2:0], assign_extra[3:0]};
    end
  end

  // --------------------------------------------------------------------------
  // Symbol pipeline
  // --------------------------------------------------------------------------
  logic        s1_valid, s1_mode, s1_long;
  logic        sa_valid, sa_mode, sa_long;
  logic [17:0] sa_entry;
  logic [35:0] sa_bits;
  logic [35:0] s1_bits;
  logic        s2_valid;
  logic [1:0]  s2_kind;
  logic [8:0]  s2_symbol;
  logic [12:0] s2_extra;
  logic        s3_valid;
  logic [1:0]  s3_kind;
  logic [14:0] s3_value;
  logic [7:0]  length_held;
  logic        pipe_busy;

  localparam logic [1:0] P_LIT = 2'd0;
  localparam logic [1:0] P_EOB = 2'd1;
  localparam logic [1:0] P_LEN = 2'd2;
  localparam logic [1:0] P_DIST = 2'd3;

  assign pipe_busy = s1_valid || sa_valid || s2_valid || s3_valid;

  logic [8:0]  s1_symbol;
  logic [3:0]  s1_code_length, s1_extra_bits;
  logic [35:0] s1_shifted;

  // An entry holds the code length modulo 8, and a long code is at least 8
  // bits long.
  assign s1_symbol      = sa_entry[16:8];
  assign s1_code_length = {sa_long, sa_entry[6:4]};
  assign s1_extra_bits  = sa_entry[3:0];
  assign s1_shifted     = sa_bits >> s1_code_length;

  always_ff @(posedge clk) begin
    if (rst || squash || start) begin
      sa_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      sa_valid  <= s1_valid && !(long_wait && symbols_rdata[17]);
      sa_entry  <= symbols_rdata;
      sa_bits   <= s1_bits;
      sa_mode   <= s1_mode;
      sa_long   <= s1_long;
      s2_valid  <= sa_valid;
      s2_symbol <= s1_symbol;
      s2_extra  <= s1_shifted[12:0] & low_mask(s1_extra_bits);
      if (sa_mode)                   s2_kind <= P_DIST;
      else if (s1_symbol[8] == 1'b0) s2_kind <= P_LIT;
      else if (s1_symbol == 9'd256)  s2_kind <= P_EOB;
      else                           s2_kind <= P_LEN;

      s3_valid <= s2_valid;
      s3_kind  <= s2_kind;
      case (s2_kind)
        P_LIT:   s3_value <= {7'd0, s2_symbol[7:0]};
        P_LEN:   s3_value <= {7'd0, len_base_m3(s2_symbol[4:0]) | s2_extra[7:0]};
        P_DIST:  s3_value <= dist_base_m1(s2_symbol[4:0]) | {2'd0, s2_extra};
        default: s3_value <= '0;
      endcase
      if (s3_valid && s3_kind == P_LEN) length_held <= s3_value[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Packer input
  // --------------------------------------------------------------------------
  logic        emit_active;
  logic        stored_emit;
  unit_t [3:0] stored_units;
  logic  [2:0] stored_held;
  logic [2:0]  stored_count;

  always_comb begin
    pk_valid = 1'b0;
    pk_count = 3'd0;
    pk_units = '{default: '0};
    if (s3_valid && s3_kind != P_LEN) begin
      pk_valid = 1'b1;
      case (s3_kind)
        P_LIT: begin pk_count = 3'd1; pk_units[0] = {1'b0, s3_value[7:0]}; end
        P_EOB: begin pk_count = 3'd1; pk_units[0] = unit_ctl(CTL_EOB); end
        default: begin
          pk_count    = 3'd3;
          pk_units[0] = {2'b10, s3_value[14:8]};
          pk_units[1] = {1'b0, s3_value[7:0]};
          pk_units[2] = {1'b0, length_held};
        end
      endcase
    end else if (emit_active) begin
      pk_valid    = 1'b1;
      pk_count    = 3'd1;
      pk_units[0] = emit_unit;
    end else if (stored_emit) begin
      pk_valid = 1'b1;
      pk_count = stored_held;
      pk_units = stored_units;
    end
  end

  assign emit_active = state == S_EMIT && stage_room;

  // Control tokens go out one unit a cycle. The trailer bytes and the
  // dictionary identifier both sit in trailer from index 1 of the token on.
  logic [7:0] trailer_byte;

  assign trailer_byte = trailer[3'(emit_index - 4'd1)];

  always_comb begin
    emit_unit = '0;
    if (emit_index == 4'd0) begin
      case (emit_kind)
        E_EOB:   emit_unit = unit_ctl(CTL_EOB);
        E_HIT:   emit_unit = unit_ctl(CTL_HIT);
        E_PASS, E_PASS_TERM, E_PASS_HDR, E_PASS_COPY, E_PASS_SYM, E_PASS_LENS:
                 emit_unit = unit_ctl(CTL_PASS);
        E_END:   emit_unit = unit_ctl(CTL_MEMBER_END);
        E_DONE:  emit_unit = unit_ctl(CTL_OBJECT_DONE);
        E_ERROR: emit_unit = unit_ctl(CTL_ERROR);
        default: emit_unit = unit_ctl(CTL_MEMBER_START);
      endcase
    end else begin
      case (emit_kind)
        E_HIT, E_PASS, E_PASS_TERM, E_PASS_HDR, E_PASS_COPY, E_PASS_SYM, E_PASS_LENS:
                 emit_unit = {5'd0, emit_slot};
        E_ERROR:
          case (emit_index[2:0])
            3'd1:    emit_unit = {1'b0, term_code};
            3'd2:    emit_unit = {1'b0, pos[7:0]};
            3'd3:    emit_unit = {1'b0, pos[15:8]};
            3'd4:    emit_unit = {1'b0, pos[23:16]};
            default: emit_unit = {1'b0, pos[31:24]};
          endcase
        E_START_DICT: emit_unit = (emit_index == 4'd1) ? unit_ctl(CTL_DICT) : {1'b0, trailer_byte};
        default:      emit_unit = (zlib && emit_index > 4'd4) ? 9'd0 : {1'b0, trailer_byte};
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Stored copy step
  // --------------------------------------------------------------------------
  // Near a target the bytes are copied one at a time, so that the pass
  // test finds the first byte past it
  always_comb begin
    stored_count = 3'd4;
    if (bytes_left[15:2] == 14'd0) stored_count = bytes_left[2:0];
    if (!target_room) stored_count = 3'd1;
    if (below(16'(window_bits[6:3]), 16'(stored_count))) stored_count = 3'(window_bits[6:3]);
    if (below(16'(remaining_clamped[5:3]), 16'(stored_count))) stored_count = remaining_clamped[5:3];
  end

  logic        stored_step;

  assign bytes_step = (state == S_HDR) ? 3'd1 : stored_fast ? 3'd4 : stored_count_held;

  assign stored_step = state == S_ST_COPY && bytes_left != 16'd0 && stored_count_held != 3'd0 &&
                       settled && stage_room && !stored_emit && !target_behind;

  // Whole words of a stored block are copied one a cycle. stored_ready
  // says, a cycle ahead, that the next cycle is in S_ST_COPY with no slow
  // consumption, 4 bytes left in the block, 32 bits in the window and 32
  // bits before the limit. The limit only moves forward, so the test from
  // the cycle before is safe. Staging room is taken from the same cycle,
  // which the 40 units that the room flag keeps free cover, so stored_fast
  // is the register itself. The distance is stored_near, exact for this
  // cycle, less the word taken in it, and a joining word selects between two
  // compares of the window count, so that neither test waits for an adder
  // on the position or on insert.
  logic [7:0]  stored_bits_kept, stored_room_next;
  logic        stored_bits_ok;

  assign stored_fast      = stored_ready;
  assign stored_bits_kept = {1'b0, window_bits} - {2'b0, slow_consume} - (stored_fast ? 8'd32 : 8'd0);
  assign stored_bits_ok   = insert ? !stored_bits_kept[7] : !stored_bits_kept[7] && |stored_bits_kept[6:5];
  assign stored_room_next = {1'b0, stored_near} - {2'b0, outside_consume};

  // --------------------------------------------------------------------------
  // Field width by state
  // --------------------------------------------------------------------------
  logic [3:0] cl_extra_bits;

  always_comb begin
    case (cl_entry[7:3])
      5'd16:   cl_extra_bits = 4'd2;
      5'd17:   cl_extra_bits = 4'd3;
      5'd18:   cl_extra_bits = 4'd7;
      default: cl_extra_bits = 4'd0;
    endcase
    case (state)
      S_SKIP:      need = 6'(skip_bits);
      S_HDR:       need = header_width;
      S_TRL:       need = (trailer_index == 4'd0 || trailer_index == 4'd4) ? 6'd32 : 6'd8;
      S_ST_ALIGN,
      S_TRL_ALIGN: need = {3'd0, 3'd0 - pos[2:0]};
      S_DYN_LENS3: need = cl_need;
      S_SYM:       need = 6'(step_entry[4:0]);
      S_LONG_D:    need = long_need;
      default:     need = 6'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Bits taken by a slow step
  // --------------------------------------------------------------------------
  // The sequencer's slow consumptions are set from this one value, so that
  // its sites only enable it.
  logic [5:0] take_bits;

  always_comb begin
    case (state)
      S_HDR, S_TRL:     take_bits = 6'd8;
      S_BLK, S_DYN_CLL: take_bits = 6'd3;
      S_ST_LEN:         take_bits = 6'd32;
      S_ST_COPY:        take_bits = {stored_count_held, 3'd0};
      S_DYN_CNT:        take_bits = 6'd14;
      S_SYM:
        if (go)             take_bits = found8 ? 6'd8 : 6'd9;
        else if (long_wait) take_bits = 6'(symbols_rdata[3:0]);
        else                take_bits = need;
      default:          take_bits = need;
    endcase
  end

  // --------------------------------------------------------------------------
  // Loop control, one cycle ahead
  // --------------------------------------------------------------------------
  logic go_next;

  // The bit supply is checked without the loop consumption of this cycle,
  // so the check does not wait for the table read. With 32 bits a loop step
  // always leaves enough for the next one, and after a cycle without a loop
  // step 20 bits are enough for the first.

  // The loop waits for the extra bits of a long code, and stops at a long
  // end-of-block code or a bad symbol.
  assign long_hold = long_wait && (symbols_rdata[17] || symbols_rdata[3:0] != 4'd0 ||
                                   symbols_rdata[7]);
  // Only S_SYM uses the test, where no stored word is taken, so the bits
  // left are the window less the slow consumption, plus 32 when a word
  // joins. The word enters last, as a select between two compares.
  logic [7:0] bits_less_slow;
  logic       enough_kept, enough_joined;

  assign bits_less_slow = {1'b0, window_bits} - {2'b0, slow_consume};
  assign enough_kept    = !bits_less_slow[7] && (|bits_less_slow[6:5] ||
                          !go && bits_less_slow[4] && |bits_less_slow[3:2]);
  assign enough_joined  = !bits_less_slow[7] ||
                          !go && &bits_less_slow[6:4] && |bits_less_slow[3:2];
  assign supply_ok      = insert ? enough_joined : enough_kept;
  assign go_next        = run && !stop_now && room && stage_room && state == S_SYM && supply_ok &&
                          limit_far && !long_hold && !long_bad;

  // --------------------------------------------------------------------------
  // Field positions past pos
  // --------------------------------------------------------------------------
  // A fault at BTYPE, HDIST, HCLEN or in the code-length code lies a fixed
  // distance past pos or past the list start. The distance is added after
  // the fault, as a slow consumption.
  always_comb begin
    pos_offset = 4'd0;
    case (state)
      S_KRAFT_CHECK:
        if (build_table == T_CL) pos_offset = 4'd14;
      S_BLK:
        if (check_fits && window[2:1] == 2'b11) pos_offset = 4'd1;
      S_DYN_CNT:
        // HCLEN is read only with 14 bits to the limit, so the distance
        // tells a truncation at HCLEN apart from the list start.
        if (below(16'(remaining_clamped), 16'd5) || window[4:1] == 4'hF)       pos_offset = 4'd0;
        else if (window[9:6] == 4'hF || below(16'(remaining_clamped), 16'd10)) pos_offset = 4'd5;
        else if (below(16'(remaining_clamped), 16'd14))                        pos_offset = 4'd10;
        else                                                       pos_offset = 4'd14;
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Main sequencer
  // --------------------------------------------------------------------------
  logic [8:0]  repeat_total;
  logic [12:0] cl_extra_value;
  logic [8:0]  dyn_total;

  assign dyn_total      = lit_count + {3'd0, dist_count};
  assign cl_extra_value = 13'(window >> cl_entry[2:0]) & low_mask(cl_extra_bits);

  always_comb begin
    case (cl_entry[7:3])
      5'd16:   repeat_total = 9'd3 + 9'(cl_extra_value);
      5'd17:   repeat_total = 9'd3 + 9'(cl_extra_value);
      5'd18:   repeat_total = 9'd11 + 9'(cl_extra_value);
      default: repeat_total = 9'd1;
    endcase
  end

  // With CM = 8, CMF * 256 = 4 * CINFO + 2 (mod 31), and FLG = FLG[4:0] +
  // FLG[7:5] (mod 31), so the header is valid when their sum is 31 or 62.
  logic [6:0] zlib_sum;

  assign zlib_sum = 7'(window[4:0]) + 7'(window[7:5]) + {2'b00, cmf[6:4], 2'b10};

  logic zlib_header_bad;
  assign zlib_header_bad = !(zlib_sum == 7'd31 || zlib_sum == 7'd62) || cmf[3:0] != 4'd8 || cmf[7];

  // A fault names its position by source only. S_FAULT writes that
  // position into pos and the field offset follows as a slow consumption,
  // after which nothing moves pos, so S_TERM compares the targets with it.
  localparam logic [1:0] AT_POS  = 2'd0;
  localparam logic [1:0] AT_LIST = 2'd1;
  localparam logic [1:0] AT_DIST = 2'd2;

  logic [1:0] fault_at;
  bitpos_t    fault_base;

  task automatic fail(input logic [7:0] code_in, input logic [1:0] at);
    term_code    <= code_in;
    fault_at     <= at;
    run          <= 1'b0;
    slow_consume <= 6'd0;
    state        <= S_FAULT;
  endtask

  // The fault position enters through the adder's other input, so that no
  // select follows the adder on the loop's path into pos. No bits are taken
  // in S_FAULT.
  bitpos_t pos_base;

  always_comb begin
    pos_base = pos;
    if (state == S_FAULT)
      case (fault_at)
        AT_POS:  pos_base = fault_base;
        AT_LIST: pos_base = list_start;
        default: pos_base = dist_start;
      endcase
  end

  task automatic emit(input logic [3:0] kind);
    emit_kind  <= kind;
    emit_index <= 4'd0;
    state      <= S_EMIT;
  endtask

  always_comb begin
    case (emit_kind)
      E_EOB:        begin emit_last = 4'd0; emit_return = S_BLK_END;  end
      E_HIT:        begin emit_last = 4'd1; emit_return = S_HALT;     end
      E_PASS:       begin emit_last = 4'd1; emit_return = S_BLK;      end
      E_PASS_TERM:  begin emit_last = 4'd1; emit_return = S_TERM;     end
      E_PASS_HDR:   begin emit_last = 4'd1; emit_return = S_HDR;      end
      E_PASS_COPY:  begin emit_last = 4'd1; emit_return = S_ST_COPY;  end
      E_PASS_SYM:   begin emit_last = 4'd1; emit_return = S_SYM;      end
      E_PASS_LENS:  begin emit_last = 4'd1; emit_return = S_DYN_LENS; end
      E_END:        begin emit_last = 4'd8; emit_return = S_END;      end
      E_DONE:       begin emit_last = 4'd0; emit_return = S_HALT;     end
      E_ERROR:      begin emit_last = 4'd5; emit_return = S_HALT;     end
      E_START_DICT: begin emit_last = 4'd5; emit_return = S_BLK;      end
      default:      begin emit_last = 4'd0; emit_return = S_BLK;      end
    endcase
  end

  // Each pass kind returns to the state that writes it, where the lane
  // waits until the arbiter presents another target
  task automatic pass_target(input logic [3:0] kind);
    emit_slot   <= target_slot;
    emit(kind);
    tgt_next    <= 1'b1;
    target_hold <= 1'b1;
    held_target <= tgt_pos;
  endtask

  // Inside a block or a member header the pass test is made where the next
  // symbol, code length or byte would be read. A passed target stays behind
  // the lane until the arbiter replaces it, which holds the lane there.
  logic pass_due;

  assign pass_due = settled && target_behind && !pipe_busy && !target_hold && target_wait == 2'd0;

  task automatic header_goto(input hstep_t next);
    byte_count <= 2'd0;
    if (next == H_DONE) begin
      emit(E_START);
    end else begin
      hstep <= next;
    end
  endtask

  always_ff @(posedge clk) begin
    // defaults
    lengths_we       <= 1'b0;
    tgt_next         <= 1'b0;
    slow_consume     <= 6'd0;
    s1_valid         <= 1'b0;
    long_bad         <= 1'b0;
    cl_count_pending <= 1'b0;
    stored_emit      <= stored_step || stored_fast;
    stored_ready     <= state == S_ST_COPY && !stored_step &&
                        (stored_fast ? |bytes_left[15:3] : |bytes_left[15:2]) &&
                        stored_bits_ok && !stored_room_next[7] && |stored_room_next[6:5] &&
                        stage_room && target_room;
    stored_count_held <= stored_count;
    extra_last        <= bytes_left == 16'd1;
    lens_done         <= len_index == 10'(dyn_total);
    lengths_left      <= 10'(dyn_total) - len_index;
    literals_left     <= $signed({2'b0, lit_count}) - $signed({1'b0, len_index});
    cll_last          <= 5'(step(10'(cl_index))) == clen_count;
    zlib_bad_held     <= zlib_header_bad;
    step_covered      <= !below(16'(step_bits), 16'(step_entry[4:0]));
    symbol_last       <= symbol_next == build_n;
    addressed_symbol  <= symbol_ahead;
    addressed_dist    <= build_table == T_DIST;
    s1_mode      <= mode;
    s1_bits      <= window_in[35:0];
    s1_long      <= 1'b0;

    // After a pass the passed target stays presented until the arbiter's
    // search ends, which can take several cycles, so the lane waits for a
    // change and then lets the registered compares settle
    if (target_hold) begin
      if (!tgt_valid || tgt_pos != held_target) begin
        target_hold <= 1'b0;
        target_wait <= 2'd2;
      end
    end else if (target_wait != 2'd0) begin
      target_wait <= target_wait - 2'd1;
    end

    // window and position
    window       <= window_next;
    lit_address  <= window_next[6:0];
    dist_address <= window_next[6:0];
    window_bits  <= bits_after[6:0];
    pos          <= pos_base + bitpos_t'(consume);
    fault_base   <= pos;
    offset_held  <= pos_offset;
    go           <= go_next;
    room         <= limit_far && target_far;
    target_room  <= target_far_words;

    // root table clear, of the distance table during the code-length phase
    // and of the literal/length table before an incomplete code is filled
    if (clear_on) begin
      clear_index <= 7'(step(10'(clear_index)));
      if (clear_index[4:0] == 5'd31) count_clear <= 1'b0;
      if (clear_index == 7'd127) clear_on <= 1'b0;
    end

    case (state)
      // ----------------------------------------------------------------------
      S_IDLE: ;

      S_SKIP:
        if (field_ok) begin
          slow_consume <= take_bits;
          state        <= S_START;
        end

      S_START:
        if (slow_consume == 6'd0) begin
          if (obj_start) begin
            hstep <= zlib ? H_CMF : H_ID1;
            crc   <= 32'hFFFFFFFF;
            state <= S_HDR;
          end else begin
            state <= S_BLK;
          end
        end

      // ----------------------------------------------------------------------
      // Member header, one byte a step
      S_HDR:
        if (target_behind && (hstep == H_EXTRA || hstep == H_NAME || hstep == H_COMMENT)) begin
          if (pass_due) pass_target(E_PASS_HDR);
        end else if (field_short) fail(ST_TRUNCATED, AT_POS);
        else if (field_ok) begin
          slow_consume <= take_bits;
          crc          <= crc32_byte(crc, window[7:0]);
          byte_count   <= byte_count + 2'd1;
          case (hstep)
            H_ID1:   if (window[7:0] != 8'h1F) fail(ST_BAD_HEADER, AT_POS); else hstep <= H_ID2;
            H_ID2:   if (window[7:0] != 8'h8B) fail(ST_BAD_HEADER, AT_POS); else hstep <= H_CM;
            H_CM:    if (window[7:0] != 8'h08) fail(ST_BAD_HEADER, AT_POS); else hstep <= H_FLG;
            H_FLG:
              if (window[7:5] != 3'd0) fail(ST_BAD_HEADER, AT_POS);
              else begin
                flags      <= window[7:0];
                byte_count <= 2'd0;
                hstep      <= H_MTIME;
              end
            H_MTIME: if (byte_count == 2'd3) hstep <= H_XFL;
            H_XFL:   hstep <= H_OS;
            H_OS:    header_goto(flags[2] ? H_XLEN0 : after_extra);
            H_XLEN0: begin bytes_left[7:0] <= window[7:0]; hstep <= H_XLEN1; end
            H_XLEN1: begin
              bytes_left[15:8] <= window[7:0];
              byte_count         <= 2'd0;
              header_goto(({window[7:0], bytes_left[7:0]} != 16'd0) ? H_EXTRA : after_extra);
            end
            H_EXTRA: begin
              bytes_left <= bytes_left - 16'(bytes_step);
              if (extra_last) header_goto(after_extra);
            end
            H_NAME:    if (window[7:0] == 8'd0) header_goto(after_name);
            H_COMMENT: if (window[7:0] == 8'd0) header_goto(after_comment);
            H_HCRC0: begin
              list_start <= pos;
              hcrc_low   <= window[7:0];
              hstep      <= H_HCRC1;
              crc        <= crc;
            end
            H_HCRC1: begin
              crc <= crc;
              if ({window[7:0], hcrc_low} != ~crc[15:0]) fail(ST_BAD_HCRC, AT_LIST);
              else header_goto(H_DONE);
            end
            H_CMF: begin
              list_start <= pos;
              cmf        <= window[7:0];
              hstep      <= H_ZFLG;
            end
            H_ZFLG:
              if (zlib_bad_held) fail(ST_BAD_HEADER, AT_LIST);
              else if (window[5]) begin
                byte_count <= 2'd0;
                hstep      <= H_DICT;
              end else header_goto(H_DONE);
            H_DICT: begin
              trailer[3'(byte_count) + 3'd1] <= window[7:0];
              if (byte_count == 2'd3) emit(E_START_DICT);
            end
            default: ;
          endcase
        end

      // ----------------------------------------------------------------------
      // Block header with the hit and pass tests
      S_BLK:
        if (slow_consume == 6'd0 && still && !pipe_busy && target_wait == 2'd0 && !target_hold) begin
          if (target_here) begin
            emit_slot <= target_slot;
            emit(E_HIT);
          end else if (target_behind) begin
            pass_target(E_PASS);
          end else if (field_short) begin
            fail(ST_TRUNCATED, AT_POS);
          end else if (field_ok) begin
            final_block  <= window[0];
            slow_consume <= take_bits;
            case (window[2:1])
              2'd0: state <= S_ST_ALIGN;
              2'd1: state <= S_FIX;
              2'd2: state <= S_DYN_CNT;
              default: fail(ST_BAD_BTYPE, AT_POS);
            endcase
          end
        end

      // ----------------------------------------------------------------------
      // Stored block
      S_ST_ALIGN:
        if (field_ok) begin
          slow_consume <= take_bits;
          state        <= S_ST_LEN;
        end

      S_ST_LEN:
        if (field_short) fail(ST_TRUNCATED, AT_POS);
        else if (field_ok) begin
          if (window[15:0] != ~window[31:16]) fail(ST_BAD_STORED_LEN, AT_POS);
          else begin
            bytes_left   <= window[15:0];
            slow_consume <= take_bits;
            state        <= S_ST_COPY;
          end
        end

      S_ST_COPY:
        if (bytes_left == 16'd0) begin
          if (slow_consume == 6'd0) emit(E_EOB);
        end else if (stored_fast) begin
          bytes_left   <= bytes_left - 16'(bytes_step);
          stored_held  <= 3'd4;
          for (int j = 0; j < 4; j++) stored_units[j] <= {1'b0, window[8*j +: 8]};
        end else if (target_behind) begin
          if (pass_due) pass_target(E_PASS_COPY);
        end else if (stored_step) begin
          slow_consume <= take_bits;
          bytes_left   <= bytes_left - 16'(bytes_step);
          stored_held  <= stored_count_held;
          for (int j = 0; j < 4; j++) stored_units[j] <= {1'b0, window[8*j +: 8]};
        end else if (settled && remaining_clamped[5:3] == 3'd0 && limit_end_seen) begin
          fail(ST_TRUNCATED, AT_POS);
        end

      S_BLK_END:
        if (final_block) state <= S_TRL_ALIGN;
        else             state <= S_BLK;

      // ----------------------------------------------------------------------
      // Fixed block
      S_FIX:
        if (fixed_cached) begin
          mode  <= 1'b0;
          run   <= 1'b1;
          state <= S_SYM;
        end else begin
          fixed_build <= 1'b1;
          build_table <= T_LIT;
          state       <= S_KRAFT_INIT;
        end

      // ----------------------------------------------------------------------
      // Dynamic block header
      S_DYN_CNT:
        if (field_short) begin
          if (below(16'(remaining_clamped), 16'd5))  fail(ST_TRUNCATED, AT_POS);
          else if (window[4:1] == 4'hF)              fail(ST_BAD_COUNTS, AT_POS);
          else if (below(16'(remaining_clamped), 16'd10)) fail(ST_TRUNCATED, AT_POS);
          else if (window[9:6] == 4'hF)              fail(ST_BAD_COUNTS, AT_POS);
          else                                       fail(ST_TRUNCATED, AT_POS);
        end else if (field_ok) begin
          if (window[4:1] == 4'hF)      fail(ST_BAD_COUNTS, AT_POS);
          else if (window[9:6] == 4'hF) fail(ST_BAD_COUNTS, AT_POS);
          else begin
            list_start   <= pos;
            lit_count    <= 9'd257 + 9'(window[4:0]);
            dist_count   <= 6'd1 + 6'(window[9:5]);
            clen_count   <= 5'd4 + 5'(window[13:10]);
            cl_index     <= 5'd0;
            slow_consume <= take_bits;
            fixed_cached <= 1'b0;
            fixed_build  <= 1'b0;
            clear_on     <= 1'b1;
            clear_lit    <= 1'b0;
            count_clear  <= 1'b1;
            clear_index  <= 7'd0;
            end_code_seen <= 1'b0;
            state <= S_DYN_CLL;
          end
        end

      S_DYN_CLL:
        if (field_short) fail(ST_TRUNCATED, AT_POS);
        else if (field_ok) begin
          cl_index     <= 5'(step(10'(cl_index)));
          slow_consume <= take_bits;
          if (cll_last) begin
            dist_seen   <= 1'b0;
            build_table <= T_CL;
            symbol      <= 9'd0;
            state       <= S_CL_ZERO;
          end
        end

      // Lengths of the code-length symbols that were not sent are zero
      S_CL_ZERO:
        if (cl_index == 5'd19) state <= S_CL_COUNT;
        else                   cl_index <= 5'(step(10'(cl_index)));

      // ----------------------------------------------------------------------
      // Canonical code construction, shared by all three codes
      S_CL_COUNT:
        if (!count_clear) begin
          cl_length_held   <= cl_length_rdata;
          cl_count_pending <= 1'b1;
          symbol           <= symbol_next;
          if (symbol == 9'd18) state <= S_KRAFT_INIT;
        end

      S_CL_CLEAR: begin
        symbol <= symbol_next;
        if (symbol[2:0] == 3'd7) begin
          count_zero  <= 1'b0;
          len_index   <= 10'd0;
          len_in_dist <= 1'b0;
          state       <= S_DYN_LENS;
        end
      end

      S_KRAFT_INIT: begin
        build_length <= 4'd1;
        kraft_left   <= 18'sd1;
        kraft_over   <= 1'b0;
        max_length   <= 4'd0;
        code         <= 16'd0;
        sorted_index <= 10'd0;
        state        <= S_KRAFT_LOAD;
      end

      S_KRAFT_LOAD: begin
        count_held <= count_at;
        state      <= S_KRAFT;
      end

      S_KRAFT: begin
        logic signed [17:0] left_next;
        left_next = (kraft_left <<< 1) - $signed({9'd0, count_held});
        if (left_next[17]) kraft_over <= 1'b1;
        kraft_left <= left_next[17] ? 18'sd0 : left_next;
        code         <= (code + 16'(count_held)) << 1;
        sorted_index <= sorted_index + 10'(count_held);
        if (count_held != 9'd0) max_length <= build_length;
        build_length <= build_length + 4'd1;
        state        <= (build_length == 4'd15) ? S_KRAFT_CHECK : S_KRAFT_LOAD;
      end

      S_KRAFT_CHECK: begin
        logic incomplete;
        incomplete = |kraft_left;
        symbol      <= 9'd0;
        assign_done <= 1'b0;
        if (build_table == T_CL && (kraft_over || incomplete))
          fail(ST_BAD_CL_CODE, AT_LIST);
        else if (build_table == T_LIT && (kraft_over || (incomplete && max_length != 4'd1)))
          fail(ST_BAD_LITLEN_CODE, AT_LIST);
        else if (build_table == T_DIST && (kraft_over || (incomplete && max_length > 4'd1)))
          fail(ST_BAD_DIST_CODE, AT_DIST);
        else begin
          // A complete code writes every root entry. The one incomplete
          // literal/length code allowed leaves half of them, which still
          // hold the code-length code, so the table is cleared first.
          if (build_table == T_CL) list_start <= pos;
          if (build_table == T_LIT && incomplete) begin
            clear_on    <= 1'b1;
            clear_lit   <= 1'b1;
            clear_index <= 7'd0;
          end
          state <= S_ASSIGN;
        end
      end

      // The length comes from block RAM and is used only when it was
      // addressed for this symbol in the cycle before.
      S_ASSIGN:
        if (addressed_symbol == symbol && addressed_dist == (build_table == T_DIST) &&
            !(clear_on && build_table != T_CL)) begin
          if (assign_done) begin
            state <= S_ASSIGN_DONE;
          end else begin
            assign_length <= build_len;
            assign_kind   <= build_kind;
            assign_extra  <= build_extra;
            state         <= S_ASSIGN2;
          end
        end

      S_ASSIGN2:
        if (assign_length == 4'd0) begin
          symbol      <= symbol_next;
          assign_done <= symbol_last;
          state       <= S_ASSIGN;
        end else begin
          assign_code   <= next_rdata[15:0];
          assign_sorted <= next_rdata[25:16];
          state         <= S_ASSIGN3;
        end

      S_ASSIGN3: begin
        if (!assign_length[3]) begin
          fill_length  <= assign_length;
          fill_address <= {1'b0, reversed[6:0]};
          if (build_table == T_CL)
            fill_entry <= {symbol[4:0], assign_length[2:0]};
          else
            fill_entry <= {assign_kind, (assign_kind == K_BAD) ? 5'd0 : 5'(assign_length) + assign_extra};
          fill_symbol <= {assign_kind == K_BAD, symbol, assign_kind == K_EOB, assign_length[2:0], assign_extra[3:0]};
          state       <= S_FILL;
        end else begin
          symbol        <= symbol_next;
          assign_done   <= symbol_last;
          state         <= S_ASSIGN;
        end
      end

      S_FILL: begin
        fill_address <= fill_next;
        if (fill_done) begin
          symbol      <= symbol_next;
          assign_done <= symbol_last;
          state       <= S_ASSIGN;
        end
      end

      S_ASSIGN_DONE:
        case (build_table)
          T_CL: begin
            symbol     <= 9'd0;
            count_zero <= 1'b1;
            state      <= S_CL_CLEAR;
          end
          T_LIT: begin
            build_table <= T_DIST;
            state       <= S_KRAFT_INIT;
          end
          default: begin
            if (fixed_build) fixed_cached <= 1'b1;
            mode  <= 1'b0;
            run   <= 1'b1;
            state <= S_SYM;
          end
        endcase

      // ----------------------------------------------------------------------
      // Code lengths
      S_DYN_LENS:
        if (target_behind) begin
          if (pass_due) pass_target(E_PASS_LENS);
        end else if (settled) begin
          if (lens_done) begin
            state <= S_DYN_CHECK;
          end else if (check_lens) begin
            cl_entry <= lit_entry;
            state    <= S_DYN_LENS2;
          end
        end

      S_DYN_LENS2: begin
        cl_need       <= 6'(cl_entry[2:0]) + 6'(cl_extra_bits);
        cl_first_bad  <= cl_entry[7:3] == 5'd16 && len_index == 10'd0;
        cl_overrun    <= below(16'(lengths_left), 16'(repeat_total));
        cl_reaches_dist <= literals_left[10] || below(16'(literals_left[9:0]), 16'(repeat_total));
        repeat_left   <= repeat_total[7:0];
        repeat_value  <= !cl_entry[7] ? cl_entry[6:3] :
                         (cl_entry[7:3] == 5'd16) ? previous_length : 4'd0;
        state         <= S_DYN_LENS3;
      end

      S_DYN_LENS3:
        if (field_short) fail(ST_TRUNCATED, AT_POS);
        else if (settled && (!check_fits || !check_have)) state <= S_DYN_LENS;
        else if (field_ok) begin
          if (cl_first_bad || cl_overrun) fail(ST_BAD_REPEAT, AT_POS);
          else begin
            if (!dist_seen && cl_reaches_dist) begin
              dist_seen  <= 1'b1;
              dist_start <= pos;
            end
            slow_consume <= take_bits;
            count_repeat <= 1'b1;
            state        <= S_DYN_REP;
          end
        end

      S_DYN_REP: begin
        lengths_we    <= 1'b1;
        lengths_waddr <= len_in_dist ? {4'b1001, len_index[4:0] - lit_count[4:0]} : len_index[8:0];
        if (step(len_index) == 10'(lit_count)) len_in_dist <= 1'b1;
        lengths_wdata <= repeat_value;
        if (len_index == 10'd256) end_code_seen <= repeat_value != 4'd0;
        previous_length <= repeat_value;
        len_index       <= step(len_index);
        repeat_left     <= ~8'(step(10'(~repeat_left)));
        if (repeat_left == 8'd1) begin
          count_repeat <= 1'b0;
          state        <= S_DYN_LENS;
        end
      end

      S_DYN_CHECK:
        if (!lengths_we && check_valid) begin
          if (!end_code_seen) fail(ST_BAD_LITLEN_CODE, AT_LIST);
          else begin
            build_table <= T_LIT;
            state       <= S_KRAFT_INIT;
          end
        end

      // ----------------------------------------------------------------------
      // Symbols
      // A bad 8-bit or 9-bit symbol is reported a cycle after its read, at
      // the position saved in list_start, because its code is taken already.
      S_SYM:
        if (long_bad) begin
          fail(ST_BAD_SYMBOL, AT_LIST);
        end else if (long_wait) begin
          // Symbol of an 8-bit or 9-bit code, from block RAM. A bad symbol
          // faults in the next cycle at the position saved here, so the
          // updates below do not wait for its flag.
          long_wait    <= 1'b0;
          list_start   <= pos;
          long_bad     <= symbols_rdata[17];
          slow_consume <= take_bits;
          if (mode) begin
            mode <= 1'b0;
          end else if (symbols_rdata[7]) begin
            run       <= 1'b0;
            stop_kind <= K_EOB;
          end else begin
            mode <= symbols_rdata[16];
          end
        end else if (run) begin
          // Near the limit or a target the loop is stopped and symbols are
          // taken one at a time, so that no symbol reads past the limit and
          // a passed target is reported before the next symbol. The table
          // entry is registered first and trusted only if it was read from
          // real bits.
          if (!room && !go && slow_consume == 6'd0 && !s1_valid) begin
            if (step_ready == 2'd0) begin
              step_entry <= table_entry;
              step_bits  <= window_bits;
              step_ready <= 2'd1;
            end else if (step_ready == 2'd1) begin
              step_ready <= 2'd2;
            end else begin
              step_ready <= 2'd0;
              if (target_behind) begin
                if (pass_due) pass_target(E_PASS_SYM);
              end else if (step_kind == K_LONG) begin
                run   <= 1'b0;
                state <= S_LONG_A;
              end else if (step_kind == K_BAD) begin
                // A fixed distance code of 30 or 31 has 5 bits, and fewer
                // before the limit make it a truncation
                if (remaining_valid && (remaining_clamped == 6'd0 ||
                                        mode && fixed_build && below(16'(remaining_clamped), 16'd5))) begin
                  if (limit_end_seen) fail(ST_TRUNCATED, AT_POS);
                end else if (remaining_valid) fail(ST_BAD_SYMBOL, AT_POS);
              end else if (field_short) begin
                fail(ST_TRUNCATED, AT_POS);
              end else if (field_ok && step_covered && stage_room) begin
                s1_valid     <= 1'b1;
                slow_consume <= take_bits;
                if (step_kind == K_LEN) mode <= 1'b1;
                else if (step_kind == K_DIST) mode <= 1'b0;
                if (step_kind == K_EOB) begin
                  run   <= 1'b0;
                  state <= S_EOB;
                end
              end
            end
          end
        end else begin
          step_ready <= 2'd0;
          case (stop_kind)
            K_EOB:   state <= S_EOB;
            K_LONG:  state <= S_LONG_A;
            default: fail(ST_BAD_SYMBOL, AT_POS);
          endcase
        end

      S_LONG_A:
        if (settled && check_long) begin
          search_code   <= {8'd0, window[0], window[1], window[2], window[3],
                            window[4], window[5], window[6], window[7]};
          search_length <= 4'd8;
          state         <= S_LONG_A2;
        end

      S_LONG_A2:
        if (search_found) begin
          long_found    <= 1'b1;
          long_length   <= search_length;
          long_index    <= search_index;
          long_select   <= 1'b1;
          search_length <= 4'd8;
          state         <= S_LONG_B;
        end else if (search_length == 4'd15) begin
          long_found    <= 1'b0;
          long_select   <= 1'b0;
          search_length <= 4'd8;
          state         <= S_LONG_B;
        end else begin
          search_code   <= {search_code[14:0], window[6'(search_length)]};
          search_length <= search_length + 4'd1;
        end

      S_LONG_B:
        if (!long_found) begin
          if (!below(16'(remaining_clamped), 16'd15)) fail(ST_BAD_SYMBOL, AT_POS);
          else if (limit_end_seen) fail(ST_TRUNCATED, AT_POS);
          else state <= S_LONG_A;
        end else begin
          state <= S_LONG_C;
        end

      S_LONG_C: begin
        long_entry <= symbols_rdata;
        long_need  <= 6'(long_length) + 6'(symbols_rdata[3:0]);
        state      <= S_LONG_D;
      end

      // The bad-symbol flag waits for the field check, because a code found
      // in bits past the object end is a truncation
      S_LONG_D:
        if (field_short) begin
          long_select <= 1'b0;
          fail(ST_TRUNCATED, AT_POS);
        end else if (field_ok && long_entry[17]) begin
          long_select <= 1'b0;
          fail(ST_BAD_SYMBOL, AT_POS);
        end else if (field_ok && stage_room) begin
          s1_valid     <= 1'b1;
          s1_long      <= 1'b1;
          slow_consume <= take_bits;
          long_select  <= 1'b0;
          if (mode) begin
            mode  <= 1'b0;
            run   <= 1'b1;
            state <= S_SYM;
          end else if (long_entry[16:8] == 9'd256) begin
            state <= S_EOB;
          end else begin
            mode  <= long_entry[16];
            run   <= 1'b1;
            state <= S_SYM;
          end
        end

      S_EOB:
        if (!pipe_busy && slow_consume == 6'd0 && !s1_valid) state <= S_BLK_END;

      // ----------------------------------------------------------------------
      // Trailer
      S_TRL_ALIGN:
        if (field_ok) begin
          slow_consume  <= take_bits;
          trailer_index <= 4'd0;
          state         <= S_TRL;
        end

      S_TRL:
        if (field_short) fail(ST_TRUNCATED, AT_POS);
        else if (field_ok) begin
          // Adler-32 is big-endian in the stream and is stored little-endian
          if (zlib) trailer[{1'b0, 2'd3 - trailer_index[1:0]}] <= window[7:0];
          else      trailer[trailer_index[2:0]]        <= window[7:0];
          trailer_index <= trailer_index + 4'd1;
          slow_consume  <= take_bits;
          if (trailer_index == (zlib ? 4'd3 : 4'd7)) state <= S_TRL_EMIT;
        end

      S_TRL_EMIT: begin
        trailer_index <= 4'd0;
        emit(E_END);
      end

      S_END:
        if (quiet && still) begin
          if (at_limit) begin
            if (limit_end_seen) begin
              term_done   <= 1'b1;
              target_wait <= 2'd2;
              state       <= S_TERM;
            end
          end else begin
            hstep <= zlib ? H_CMF : H_ID1;
            crc   <= 32'hFFFFFFFF;
            state <= S_HDR;
          end
        end

      // ----------------------------------------------------------------------
      // Terminal tokens, after a pass for every target left behind
      S_FAULT: begin
        slow_consume <= {2'b00, offset_held};
        term_done   <= 1'b0;
        target_wait <= 2'd2;
        state       <= S_TERM;
      end

      S_TERM:
        if (!pipe_busy && slow_consume == 6'd0 && still && target_wait == 2'd0 && !target_hold && !s1_valid) begin
          long_select <= 1'b0;
          if (target_behind) begin
            pass_target(E_PASS_TERM);
          end else if (term_done) begin
            emit(E_DONE);
          end else begin
            emit(E_ERROR);
          end
        end

      S_EMIT:
        if (emit_active) begin
          emit_index <= emit_index + 4'd1;
          if (emit_index == emit_last) state <= emit_return;
        end

      S_HALT: ;

      default: state <= S_IDLE;
    endcase

    // Loop step, after the sequencer so that the table output is the last
    // select into these registers. Only S_SYM runs the loop.
    if (go) begin
      s1_valid <= !table_kind[2];
      if (table_kind == K_LEN) mode <= 1'b1;
      else if (table_kind == K_DIST) mode <= 1'b0;
      if (loop_long && long_fast) begin
        // The symbol follows next cycle, while the code itself is consumed
        s1_valid     <= 1'b1;
        s1_long      <= 1'b1;
        slow_consume <= take_bits;
        long_wait    <= 1'b1;
      end else if (stop_now) begin
        run       <= 1'b0;
        stop_kind <= table_kind;
      end
    end

    // ------------------------------------------------------------------------
    // Assignment and squash
    // ------------------------------------------------------------------------
    if (rst || squash) begin
      state         <= S_IDLE;
      run           <= 1'b0;
      go            <= 1'b0;
      clear_on      <= 1'b0;
      count_clear   <= 1'b0;
      long_select   <= 1'b0;
      long_wait     <= 1'b0;
      search_length <= 4'd8;
      count_repeat  <= 1'b0;
      count_zero    <= 1'b0;
      s1_valid      <= 1'b0;
      slow_consume  <= 6'd0;
      target_wait   <= 2'd0;
      target_hold   <= 1'b0;
      step_ready    <= 2'd0;
      stored_ready  <= 1'b0;
      window        <= '0;
      lit_address   <= '0;
      dist_address  <= '0;
      window_bits   <= '0;
      if (rst) begin
        fixed_cached <= 1'b0;
        mode         <= 1'b0;
      end
    end else if (start) begin
      state         <= S_SKIP;
      skip_bits     <= start_pos[4:0];
      pos           <= {start_pos[31:5], 5'd0};
      obj_start     <= start_obj;
      zlib          <= start_zlib;
      run           <= 1'b0;
      go            <= 1'b0;
      clear_on      <= 1'b0;
      count_clear   <= 1'b0;
      long_select   <= 1'b0;
      long_wait     <= 1'b0;
      search_length <= 4'd8;
      count_repeat  <= 1'b0;
      count_zero    <= 1'b0;
      s1_valid      <= 1'b0;
      slow_consume  <= 6'd0;
      target_wait   <= 2'd0;
      target_hold   <= 1'b0;
      step_ready    <= 2'd0;
      stored_ready  <= 1'b0;
      trailer_index <= 4'd0;
      byte_count    <= 2'd0;
      window        <= '0;
      lit_address   <= '0;
      dist_address  <= '0;
      window_bits   <= '0;
      mode          <= 1'b0;
    end
  end

  assign halted      = state == S_HALT;
  assign stall_input = state != S_IDLE && state != S_HALT && !word_valid && below(16'(window_bits), 16'd28);
  assign stall_limit = state != S_IDLE && state != S_HALT && !limit_end && below(16'(remaining_clamped), 16'd28);

endmodule
