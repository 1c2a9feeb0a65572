// ============================================================================
// window_copy.sv : banked 32 KB history window and copy engine
// ============================================================================

module window_copy
  import cheju_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  commit_cmd_t cmd,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  // Output queue toward the host bridge
  output out_entry_t  oq_entry,
  output logic        oq_valid,
  input  logic        oq_ready,

  // Dictionary reads (second release)
  output logic        dict_rd_valid,
  input  logic        dict_rd_ready,
  output logic [18:0] dict_rd_burst,
  input  logic        dict_data_valid,
  input  logic        dict_data_last,
  input  logic [31:0] dict_data
);

  localparam int BANKS      = 16;
  localparam int ROWS       = 2048;
  localparam int RECENT     = 32;       // bytes served from the shadow registers
  localparam int OQ_DEPTH   = 16;
  localparam int IDLE_FLUSH = 16;

  localparam logic [1:0] BEAT_LIT   = 2'd0;
  localparam logic [1:0] BEAT_MATCH = 2'd1;
  localparam logic [1:0] BEAT_MARK  = 2'd2;

  // Dictionary loads come with the second release, so the port is held idle
  assign dict_rd_valid = 1'b0;
  assign dict_rd_burst = '0;

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------
  commit_cmd_t creg;
  logic        creg_valid;
  logic [3:0]  beat_bytes;
  logic [8:0]  left;
  logic        issue, last_beat, consume;
  logic        credit_ok, mark_busy;
  logic [BANKS-1:0]       d_write;
  logic [BANKS-1:0][10:0] d_write_row;
  logic [BANKS-1:0][7:0]  d_byte;
  logic                   b_valid, c_valid, d_valid;
  logic [1:0]             b_kind, c_kind, d_kind;

  // CMD_DICT and unknown opcodes are consumed without effect
  logic skip;
  assign skip      = (creg.op != CMD_LIT) && (creg.op != CMD_MATCH) && (creg.op != CMD_MARK);
  assign consume   = creg_valid && (skip || (issue && last_beat));

  // cmd_ready is registered from the next values of its terms, so the
  // arbiter's command stage starts at a flip-flop
  logic ready_held;
  assign cmd_ready = !rst && ready_held;

  always_ff @(posedge clk)
    if (rst) creg_valid <= 1'b0;
    else if (cmd_ready) creg_valid <= cmd_valid;

  always_ff @(posedge clk)
    if (cmd_ready && cmd_valid) begin
      creg <= cmd;
      left <= (cmd.op == CMD_MATCH) ? cmd.data[8:0] : 9'(cmd.count);
    end else if (issue)
      left <= left - 9'(beat_bytes);

  // --------------------------------------------------------------------------
  // Stage A: beat issue and bank addressing
  // --------------------------------------------------------------------------
  logic [14:0] wpos;
  logic [15:0] distance;
  logic [14:0] source;

  logic [10:0] source_row_next;
  logic        distance_short, distance_near;

  assign distance        = creg.data[31:16];
  assign source_row_next = source[14:4] + 11'd1;
  assign distance_short  = (distance[15:3] == 0);
  assign distance_near   = (distance[15:6] == 0);
  assign last_beat = (creg.op != CMD_MATCH) || (left <= 9'd8);
  assign issue     = creg_valid && !skip && credit_ok && !mark_busy;

  always_comb
    case (creg.op)
      CMD_LIT:   beat_bytes = 4'(creg.count);
      CMD_MATCH: beat_bytes = (left >= 9'd8) ? 4'd8 : left[3:0];
      default:   beat_bytes = 4'd0;
    endcase

  always_ff @(posedge clk)
    if (rst) wpos <= '0;
    else if (issue) wpos <= wpos + 15'(beat_bytes);

  // Source position of the next beat (wpos - distance), kept in a register
  // so that the bank addressing starts from flip-flops. Both candidates for
  // a newly loaded command are formed before issue is known.
  logic [14:0] source_hold, source_moved;
  assign source_hold  = wpos - cmd.data[30:16];
  assign source_moved = wpos + 15'(beat_bytes) - cmd.data[30:16];

  always_ff @(posedge clk)
    if (cmd_ready && cmd_valid) source <= issue ? source_moved : source_hold;
    else if (issue)             source <= source + 15'(beat_bytes);

  // Slot j of a beat repeats source byte j mod distance when distance < 8.
  // The remainder is a table indexed by {distance, j}.
  localparam logic [2:0] WRAP [64] = '{
    3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7,
    3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0, 3'd0,
    3'd0, 3'd1, 3'd0, 3'd1, 3'd0, 3'd1, 3'd0, 3'd1,
    3'd0, 3'd1, 3'd2, 3'd0, 3'd1, 3'd2, 3'd0, 3'd1,
    3'd0, 3'd1, 3'd2, 3'd3, 3'd0, 3'd1, 3'd2, 3'd3,
    3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd0, 3'd1, 3'd2,
    3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd0, 3'd1,
    3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd0
  };

  logic [BANKS-1:0][10:0] read_row;
  logic [BANKS-1:0]       a_recent;
  logic [BANKS-1:0][3:0]  a_pick;
  logic [BANKS-1:0]       a_write;
  logic [BANKS-1:0][10:0] a_write_row;
  logic [BANKS-1:0][7:0]  a_literal;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      logic [3:0] offset, slot, pick;
      // source bank b holds byte source + offset
      offset      = 4'(b) - source[3:0];
      read_row[b] = (4'(b) >= source[3:0]) ? source[14:4] : source_row_next;
      a_recent[b] = distance_near && (distance[5:0] - 6'(offset) <= 6'(RECENT));

      // destination bank b takes byte wpos + slot of this beat
      slot           = 4'(b) - wpos[3:0];
      a_write[b]     = (slot < beat_bytes);
      a_write_row[b] = (4'(b) >= wpos[3:0]) ? wpos[14:4] : wpos[14:4] + 11'd1;
      pick           = distance_short ? 4'(WRAP[{distance[2:0], slot[2:0]}]) : slot;
      a_pick[b]      = source[3:0] + pick;
      a_literal[b]   = creg.data[8*slot[1:0] +: 8];
    end

  // --------------------------------------------------------------------------
  // Window banks
  // --------------------------------------------------------------------------
  logic [BANKS-1:0][7:0]  bank_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0] mem [ROWS];

    always_ff @(posedge clk)
      if (d_write[b]) mem[d_write_row[b]] <= d_byte[b];

    always_ff @(posedge clk)
      bank_q[b] <= mem[read_row[b]];
  end

  // --------------------------------------------------------------------------
  // Stage B: bank data registered
  // --------------------------------------------------------------------------
  logic [3:0]             b_bytes;
  logic [BANKS-1:0]       b_recent, b_recent_high;
  logic [BANKS-1:0][3:0]  b_pick;
  logic [BANKS-1:0]       b_write;
  logic [BANKS-1:0][10:0] b_write_row;
  logic [BANKS-1:0][7:0]  b_literal;
  logic [3:0]             b_mark;
  logic [63:0]            b_mark_data;

  always_ff @(posedge clk)
    if (rst) b_valid <= 1'b0;
    else     b_valid <= issue;

  always_ff @(posedge clk)
    if (issue) begin
      b_kind      <= (creg.op == CMD_LIT) ? BEAT_LIT : (creg.op == CMD_MATCH) ? BEAT_MATCH : BEAT_MARK;
      b_bytes     <= beat_bytes;
      b_recent    <= a_recent;
      for (int b = 0; b < BANKS; b++) b_recent_high[b] <= read_row[b][0];
      b_pick      <= a_pick;
      b_write     <= a_write;
      b_write_row <= a_write_row;
      b_literal   <= a_literal;
      b_mark      <= creg.mark;
      b_mark_data <= creg.data;
    end

  logic [BANKS-1:0][7:0] c_bank;
  always_ff @(posedge clk) c_bank <= bank_q;

  // --------------------------------------------------------------------------
  // Stage C: byte selection and shadow registers
  // --------------------------------------------------------------------------
  logic [3:0]             c_bytes;
  logic [BANKS-1:0]       c_recent, c_recent_high;
  logic [BANKS-1:0][3:0]  c_pick;
  logic [BANKS-1:0]       c_write;
  logic [BANKS-1:0][10:0] c_write_row;
  logic [BANKS-1:0][7:0]  c_literal;
  logic [3:0]             c_mark;
  logic [63:0]            c_mark_data;

  always_ff @(posedge clk)
    if (rst) c_valid <= 1'b0;
    else     c_valid <= b_valid;

  always_ff @(posedge clk) begin
    c_kind        <= b_kind;
    c_bytes       <= b_bytes;
    c_recent      <= b_recent;
    c_recent_high <= b_recent_high;
    c_pick        <= b_pick;
    c_write       <= b_write;
    c_write_row   <= b_write_row;
    c_literal     <= b_literal;
    c_mark        <= b_mark;
    c_mark_data   <= b_mark_data;
  end

  // Bank b's last two writes (addresses with bit 4 clear and set). They hold
  // the 32 bytes before the beat, which covers every write still on its way
  // into the block RAM.
  logic [BANKS-1:0][1:0][7:0] shadow;
  logic [BANKS-1:0][7:0]      c_source, c_byte;
  logic [BANKS-1:0]           c_write_now;

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      c_source[b]    = c_recent[b] ? shadow[b][c_recent_high[b]] : c_bank[b];
      c_write_now[b] = c_valid && c_kind != BEAT_MARK && c_write[b];
    end

  always_comb
    for (int b = 0; b < BANKS; b++)
      c_byte[b] = (c_kind == BEAT_LIT) ? c_literal[b] : c_source[c_pick[b]];

  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++)
      if (c_write_now[b]) shadow[b][c_write_row[b][0]] <= c_byte[b];

  // --------------------------------------------------------------------------
  // Stage D: block RAM write and output packing
  // --------------------------------------------------------------------------
  logic [3:0]  d_bytes;
  logic [3:0]  d_mark;
  logic [63:0] d_mark_data;

  always_ff @(posedge clk)
    if (rst) begin
      d_valid <= 1'b0;
      d_write <= '0;
    end else begin
      d_valid <= c_valid;
      d_write <= c_write_now;
    end

  always_ff @(posedge clk) begin
    d_kind      <= c_kind;
    d_bytes     <= c_bytes;
    d_mark      <= c_mark;
    d_mark_data <= c_mark_data;
    d_write_row <= c_write_row;
    d_byte      <= c_byte;
  end

  // Packing buffer indexed like the banks; pending bytes start at pack_start
  logic [BANKS-1:0][7:0] pack;
  logic [3:0]            pack_start;
  logic [4:0]            pack_count;
  logic                  mark_pending;
  logic [3:0]            mark_tag;
  logic [63:0]           mark_data;
  logic [4:0]            idle_cycles;

  logic        emit;
  logic [3:0]  emit_count;
  out_entry_t  emit_entry;

  always_comb begin
    emit       = 1'b0;
    emit_count = '0;
    emit_entry = '0;
    for (int j = 0; j < 8; j++) emit_entry.data[8*j +: 8] = pack[4'(pack_start + 4'(j))];
    emit_entry.tag = OQ_DATA;
    if (pack_count >= 5'd8) begin
      emit       = 1'b1;
      emit_count = 4'd8;
    end else if (pack_count != 0 && (mark_pending || idle_cycles >= 5'(IDLE_FLUSH))) begin
      emit       = 1'b1;
      emit_count = pack_count[3:0];
      for (int j = 0; j < 8; j++)
        if (j >= int'(pack_count)) emit_entry.data[8*j +: 8] = 8'h00;
    end else if (mark_pending) begin
      emit            = 1'b1;
      emit_entry.tag  = mark_tag;
      emit_entry.data = mark_data;
    end
    emit_entry.count = emit_count;
  end

  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++)
      if (d_write[b]) pack[b] <= d_byte[b];

  always_ff @(posedge clk)
    if (rst) begin
      pack_start   <= '0;
      pack_count   <= '0;
      mark_pending <= 1'b0;
      idle_cycles  <= '0;
    end else begin
      logic [4:0] added;
      added       = (d_valid && d_kind != BEAT_MARK) ? 5'(d_bytes) : 5'd0;
      pack_count  <= pack_count + added - 5'(emit_count);
      pack_start  <= pack_start + emit_count;
      if (d_valid && d_kind != BEAT_MARK)  idle_cycles <= '0;
      else if (idle_cycles < 5'(IDLE_FLUSH)) idle_cycles <= idle_cycles + 5'd1;
      if (d_valid && d_kind == BEAT_MARK) begin
        mark_pending <= 1'b1;
        mark_tag     <= d_mark;
        mark_data    <= d_mark_data;
      end else if (emit && emit_count == 0) begin
        mark_pending <= 1'b0;
      end
    end

  // A marker holds back further beats until it has left, so it never waits
  // behind bytes that were committed after it.
  logic mark_in_pipe;
  assign mark_in_pipe = (b_valid && b_kind == BEAT_MARK) || (c_valid && c_kind == BEAT_MARK)
                        || (d_valid && d_kind == BEAT_MARK) || mark_pending;
  assign mark_busy    = mark_in_pipe;

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  // The fill and oq_valid are kept in registers beside the pointers, so
  // neither the credit test nor the next stage starts at a subtraction.
  out_entry_t  oq_mem [OQ_DEPTH];
  logic [3:0]  oq_wr, oq_rd;
  logic [4:0]  oq_used, oq_used_next;
  logic        oq_pop;

  assign oq_entry     = oq_mem[oq_rd];
  assign oq_pop       = oq_valid && oq_ready;
  assign oq_used_next = oq_used + 5'(emit) - 5'(oq_pop);

  always_ff @(posedge clk)
    if (emit) oq_mem[oq_wr] <= emit_entry;

  always_ff @(posedge clk)
    if (rst) begin
      oq_wr    <= '0;
      oq_rd    <= '0;
      oq_used  <= '0;
      oq_valid <= 1'b0;
    end else begin
      if (emit)   oq_wr <= oq_wr + 4'd1;
      if (oq_pop) oq_rd <= oq_rd + 4'd1;
      oq_used  <= oq_used_next;
      oq_valid <= emit || (oq_used != 5'd0 && !(oq_used == 5'd1 && oq_pop));
    end

  // A beat is issued only when the queue can absorb every entry that the
  // beats in flight, the packing backlog and a marker can still produce,
  // because nothing after stage A can stall. The test is registered, so
  // cmd_ready starts at a flip-flop. Its next value compares the present
  // fill and beats in flight, formed from registers, with a bound that the
  // next cycle's emit, pop and issue move.
  logic [5:0] credit_base;
  logic       credit_next;

  assign credit_base = 6'(oq_used) + 6'({b_valid, 1'b0}) + 6'({c_valid, 1'b0}) + 6'd5;

  always_comb
    case ({issue, emit, oq_pop})
      3'b001:         credit_next = credit_base <= 6'(OQ_DEPTH + 1);
      3'b000, 3'b011: credit_next = credit_base <= 6'(OQ_DEPTH);
      3'b010, 3'b101: credit_next = credit_base <= 6'(OQ_DEPTH - 1);
      3'b100, 3'b111: credit_next = credit_base <= 6'(OQ_DEPTH - 2);
      default:        credit_next = credit_base <= 6'(OQ_DEPTH - 3);
    endcase

  always_ff @(posedge clk)
    if (rst) credit_ok <= 1'b1;
    else     credit_ok <= credit_next;

  // --------------------------------------------------------------------------
  // Command ready
  // --------------------------------------------------------------------------
  // Next values of the command register, its byte count, the marker hold
  // and the credit, as the registers above will take them
  logic       load, valid_next, skip_next, last_next, pending_next, busy_next;
  logic [2:0] op_next;

  assign load         = cmd_ready && cmd_valid;
  assign valid_next   = cmd_ready ? cmd_valid : creg_valid;
  assign op_next      = load ? cmd.op : creg.op;
  assign skip_next    = (op_next != CMD_LIT) && (op_next != CMD_MATCH) && (op_next != CMD_MARK);
  // A match beat takes 8 bytes, or the rest when fewer are left, so a match
  // has at most 8 bytes left after a beat exactly when it had at most 16
  assign last_next    = (op_next != CMD_MATCH) || (load  ? cmd.data[8:0] <= 9'd8 :
                                                   issue ? left <= 9'd16 : left <= 9'd8);
  assign pending_next = (d_valid && d_kind == BEAT_MARK) || (mark_pending && !(emit && emit_count == 0));
  assign busy_next    = (issue && creg.op == CMD_MARK) || (b_valid && b_kind == BEAT_MARK)
                        || (c_valid && c_kind == BEAT_MARK) || pending_next;

  always_ff @(posedge clk)
    if (rst) ready_held <= 1'b1;
    else     ready_held <= !valid_next || skip_next || (credit_next && !busy_next && last_next);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) begin
      if (credit_ok != ((6'(oq_used) + 6'({b_valid, 1'b0}) + 6'({c_valid, 1'b0}) + 6'({d_valid, 1'b0})
                         + 6'd5) <= 6'(OQ_DEPTH)))
        $error("window: registered credit differs from the queue fill");
      if (cmd_ready != (!creg_valid || consume))
        $error("window: registered cmd_ready differs from the command register");
      if (oq_used > 5'(OQ_DEPTH) || oq_used[3:0] != oq_wr - oq_rd || oq_valid != (oq_used != 0))
        $error("window: queue fill differs from the pointers");
    end
`endif

endmodule
