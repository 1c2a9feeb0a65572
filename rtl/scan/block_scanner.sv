// ============================================================================
// block_scanner.sv : dynamic block-start scanner and validators
// ============================================================================

module block_scanner
  import cheju_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // Staged stream copy from the DMA
  input  stream_entry_t in_entry,
  input  logic          in_valid,
  output logic          in_take,

  // Segments and object events, in stream order
  output scan_event_t   ev,
  output logic          ev_valid,
  input  logic          ev_ready,
  output bitpos_t       frontier,

  // Settings and statistics
  input  logic [23:0]   seg_min_bytes,
  output logic          stat_prefilter_pass,
  output logic          stat_validated,
  output logic          stat_scan_gap
);

  localparam int QUEUE_DEPTH  = 32;
  localparam int QUEUE_CAND   = 30;      // two entries kept for object markers
  localparam int QUEUE_W      = $clog2(QUEUE_DEPTH);
  localparam int PASS_DEPTH   = 8;
  localparam int OBJECTS      = 4;
  localparam int DRAIN_CHUNKS = 10;

  localparam logic [1:0] Q_CAND  = 2'd0;
  localparam logic [1:0] Q_START = 2'd1;
  localparam logic [1:0] Q_END   = 2'd2;

  logic [26:0] seg_min_bits;
  assign seg_min_bits = {seg_min_bytes, 3'b000};

  // --------------------------------------------------------------------------
  // Object table
  // --------------------------------------------------------------------------
  logic [OBJECTS-1:0]                 obj_busy, obj_ended, obj_zlib;
  logic [OBJECTS-1:0][OBJ_ID_W-1:0]   obj_id;
  logic [OBJECTS-1:0][7:0]            obj_status;
  bitpos_t [OBJECTS-1:0]              obj_end;
  logic [1:0]                         obj_seq;      // object being received
  logic                               obj_open;
  bitpos_t                            obj_start_bit;

  // --------------------------------------------------------------------------
  // Input side
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] { RUN, DRAIN, CLOSE } in_state_t;
  in_state_t   in_state;
  logic        half;                 // second half of a four-byte entry
  bytepos_t    byte_pos;             // next data byte of the open object
  logic [26:0] readable_word;
  logic [4:0]  drain_left;

  logic        pf_advance;
  logic [15:0] pf_bits;
  logic [1:0]  pf_bytes;
  logic        pf_data;
  logic        pf_valid;
  logic [15:0] pf_pass;
  logic        pf_busy;

  logic        queue_push;
  logic [1:0]  queue_push_kind;
  bitpos_t     queue_push_pos;
  logic [QUEUE_W:0] queue_count;
  logic        pass_empty, serial_valid;
  logic        cand_valid;
  bitpos_t     cand_pos;

  logic        end_now;              // close the open object this cycle
  logic [7:0]  end_status;

  logic        test_pending, advance_d;
  logic        retire, retire_end;
  logic [1:0]  queue_head_seq;
  logic [1:0]  val_start_d;
  logic [1:0][1:0] val_seq_now;
  logic [1:0]      val_obj_ended;
  bitpos_t [1:0]   val_obj_end;
  logic [26:0]     val_readable;

  logic [2:0]  entry_bytes;
  assign entry_bytes = 3'(in_entry.aux[1:0]) + 3'd1;

  logic        marker_room;
  assign marker_room = (queue_count < (QUEUE_W+1)'(QUEUE_DEPTH));

  // Stream buffer write
  logic        buf_we;
  logic [8:0]  buf_waddr;
  logic [31:0] buf_wdata;

  always_comb begin
    in_take         = 1'b0;
    pf_advance      = 1'b0;
    pf_bits         = '0;
    pf_bytes        = '0;
    pf_data         = 1'b0;
    end_now         = 1'b0;
    end_status      = ST_OK;
    buf_we          = 1'b0;
    buf_waddr       = byte_pos[10:2];
    buf_wdata       = in_entry.data;

    case (in_state)
      RUN:
        if (in_valid) begin
          case (in_entry.tag)
            SE_DATA:
              if (!obj_open) in_take = 1'b1;
              else begin
                pf_advance = 1'b1;
                pf_data    = 1'b1;
                buf_we     = !half;
                if (!half) begin
                  pf_bits  = in_entry.data[15:0];
                  pf_bytes = {entry_bytes >= 3'd2, 1'b1};
                  in_take  = (entry_bytes <= 3'd2);
                end else begin
                  pf_bits  = in_entry.data[31:16];
                  pf_bytes = {entry_bytes == 3'd4, 1'b1};
                  in_take  = 1'b1;
                end
              end
            SE_OBJ_GZIP, SE_OBJ_ZLIB:
              if (obj_open) begin
                // A new object while one is open closes it as cut short
                end_now    = 1'b1;
                end_status = ST_FRAME_LOSS;
              end else if (!obj_busy[obj_seq + 2'd1] && marker_room) begin
                in_take = 1'b1;
              end
            SE_OBJ_END: begin
              in_take = 1'b1;
              if (obj_open) begin
                end_now    = 1'b1;
                end_status = in_entry.data[7:0];
              end
            end
            default: begin
              in_take = 1'b1;
              if (obj_open) begin
                end_now    = 1'b1;
                end_status = ST_FLUSH;
              end
            end
          endcase
        end
      DRAIN:
        pf_advance = (drain_left != 0);
      default: ;
    endcase
  end

  // Last data byte seen, for objects closed without an end entry
  bytepos_t data_end;

  always_ff @(posedge clk)
    if (rst) begin
      in_state      <= RUN;
      half          <= 1'b0;
      obj_open      <= 1'b0;
      obj_seq       <= '0;
      obj_busy      <= '0;
      obj_ended     <= '0;
      byte_pos      <= '0;
      data_end      <= '0;
      readable_word <= '0;
      drain_left    <= '0;
    end else begin
      case (in_state)
        RUN:
          if (in_valid) begin
            if (in_entry.tag == SE_DATA && obj_open) begin
              half <= !half && (entry_bytes > 3'd2);
              if (!half) begin
                byte_pos <= byte_pos + 29'd4;
                data_end <= byte_pos + 29'(entry_bytes);
                if (entry_bytes == 3'd4) readable_word <= byte_pos[28:2] + 27'd1;
              end
            end
            if ((in_entry.tag == SE_OBJ_GZIP || in_entry.tag == SE_OBJ_ZLIB) && in_take) begin
              obj_seq                <= obj_seq + 2'd1;
              obj_busy[obj_seq + 2'd1]  <= 1'b1;
              obj_ended[obj_seq + 2'd1] <= 1'b0;
              obj_id[obj_seq + 2'd1]    <= in_entry.data;
              obj_zlib[obj_seq + 2'd1]  <= (in_entry.tag == SE_OBJ_ZLIB);
              obj_open               <= 1'b1;
              obj_start_bit          <= {in_entry.aux, 3'b000};
              byte_pos               <= in_entry.aux;
              data_end               <= in_entry.aux;
              readable_word          <= in_entry.aux[28:2];
            end
            if (end_now) begin
              bytepos_t last;
              last = (in_entry.tag == SE_OBJ_END) ? in_entry.aux : data_end;
              obj_ended[obj_seq]  <= 1'b1;
              obj_end[obj_seq]    <= {last, 3'b000};
              obj_status[obj_seq] <= end_status;
              readable_word       <= 27'((last + 29'd3) >> 2);
              in_state            <= DRAIN;
              drain_left          <= 5'(DRAIN_CHUNKS);
            end
          end
        DRAIN:
          if (drain_left != 0) drain_left <= drain_left - 5'd1;
          else if (!pf_busy && !pf_valid && !test_pending && pass_empty && !serial_valid
                   && !cand_valid)
            in_state <= CLOSE;
        CLOSE:
          if (marker_room) begin
            obj_open <= 1'b0;
            in_state <= RUN;
          end
        default: in_state <= RUN;
      endcase

      if (retire_end) obj_busy[queue_head_seq] <= 1'b0;
    end

  // Results still inside the prefilter's two test stages
  always_ff @(posedge clk)
    if (rst) advance_d <= 1'b0;
    else     advance_d <= pf_advance && pf_busy;
  assign test_pending = advance_d;

  // --------------------------------------------------------------------------
  // Prefilter
  // --------------------------------------------------------------------------
  scan_prefilter u_prefilter (
    .clk          (clk),
    .rst          (rst),
    .advance      (pf_advance),
    .chunk_bits   (pf_bits),
    .chunk_bytes  (pf_bytes),
    .chunk_data   (pf_data),
    .result_valid (pf_valid),
    .result_pass  (pf_pass),
    .busy         (pf_busy)
  );

  // Oldest chunk not yet through the prefilter
  bitpos_t eval_pos;
  always_ff @(posedge clk)
    if (rst) eval_pos <= '0;
    else if (in_state == RUN && in_valid && in_take && !obj_open
             && (in_entry.tag == SE_OBJ_GZIP || in_entry.tag == SE_OBJ_ZLIB))
      eval_pos <= {in_entry.aux, 3'b000};
    else if (pf_valid)
      eval_pos <= eval_pos + 32'd16;

  // --------------------------------------------------------------------------
  // Pass FIFO and serializer
  // --------------------------------------------------------------------------
  logic [47:0] pass_mem [PASS_DEPTH];
  logic [3:0]  pass_wr, pass_rd;
  logic        pass_full, pass_pop;
  logic [47:0] pass_head;
  logic        pass_overflow;

  assign pass_empty    = (pass_wr == pass_rd);
  assign pass_full     = (pass_wr[2:0] == pass_rd[2:0]) && (pass_wr[3] != pass_rd[3]);
  assign pass_head     = pass_mem[pass_rd[2:0]];
  assign pass_overflow = pf_valid && (pf_pass != 0) && pass_full;

  always_ff @(posedge clk)
    if (pf_valid && pf_pass != 0 && !pass_full) pass_mem[pass_wr[2:0]] <= {eval_pos, pf_pass};

  always_ff @(posedge clk)
    if (rst) begin
      pass_wr <= '0;
      pass_rd <= '0;
    end else begin
      if (pf_valid && pf_pass != 0 && !pass_full) pass_wr <= pass_wr + 4'd1;
      if (pass_pop) pass_rd <= pass_rd + 4'd1;
    end

  logic [27:0] serial_base;        // chunk position above bit 4
  logic [15:0] serial_mask;
  logic [3:0]  serial_index;
  bitpos_t     serial_pos;
  logic [15:0] serial_rest;
  logic        serial_take;

  always_comb begin
    serial_index = '0;
    for (int i = 15; i >= 0; i--) if (serial_mask[i]) serial_index = 4'(i);
    // Chunks start 16-bit aligned because every object starts on a word
    serial_pos  = {serial_base, serial_index};
    serial_rest = serial_mask & ~(16'd1 << serial_index);
  end

  assign pass_pop    = !pass_empty && (!serial_valid || serial_rest == 0);
  assign serial_take = serial_valid;

  always_ff @(posedge clk)
    if (rst) serial_valid <= 1'b0;
    else if (pass_pop) begin
      serial_valid <= 1'b1;
      serial_base  <= pass_head[47:20];
      serial_mask  <= pass_head[15:0];
    end else if (serial_valid) begin
      serial_valid <= (serial_rest != 0);
      serial_mask  <= serial_rest;
    end

  // One candidate a cycle, registered before the queue
  always_ff @(posedge clk)
    if (rst) cand_valid <= 1'b0;
    else     cand_valid <= serial_take;

  always_ff @(posedge clk)
    if (serial_take) cand_pos <= serial_pos;

  // Candidates inside the first seg_min bytes of an object can never become
  // segments, because the object start is one, so they skip validation.
  logic cand_near_start, cand_enqueue, cand_gap;
  assign cand_near_start = (cand_pos - obj_start_bit) < 32'(seg_min_bits);
  assign cand_enqueue    = cand_valid && !cand_near_start && (queue_count < (QUEUE_W+1)'(QUEUE_CAND));
  assign cand_gap        = cand_valid && !cand_near_start && !cand_enqueue;

  // --------------------------------------------------------------------------
  // Candidate queue
  // --------------------------------------------------------------------------
  logic [35:0] queue_mem [QUEUE_DEPTH];   // {kind, seq, pos}
  logic [QUEUE_W:0] queue_head, queue_tail, queue_disp;
  logic [QUEUE_DEPTH-1:0] queue_owner;     // validator that took the entry
  logic [35:0] queue_head_entry, queue_disp_entry;

  always_comb begin
    queue_push      = 1'b0;
    queue_push_kind = Q_CAND;
    queue_push_pos  = cand_pos;
    if (in_state == RUN && in_valid && in_take && !obj_open
        && (in_entry.tag == SE_OBJ_GZIP || in_entry.tag == SE_OBJ_ZLIB)) begin
      queue_push      = 1'b1;
      queue_push_kind = Q_START;
      queue_push_pos  = {in_entry.aux, 3'b000};
    end else if (in_state == CLOSE && marker_room) begin
      queue_push      = 1'b1;
      queue_push_kind = Q_END;
      queue_push_pos  = obj_end[obj_seq];
    end else if (cand_enqueue) begin
      queue_push = 1'b1;
    end
  end

  logic [1:0] queue_push_seq;
  assign queue_push_seq = (queue_push_kind == Q_START) ? obj_seq + 2'd1 : obj_seq;

  always_ff @(posedge clk)
    if (queue_push)
      queue_mem[queue_tail[QUEUE_W-1:0]] <= {queue_push_kind, queue_push_seq, queue_push_pos};

  assign queue_head_entry = queue_mem[queue_head[QUEUE_W-1:0]];
  assign queue_disp_entry = queue_mem[queue_disp[QUEUE_W-1:0]];
  assign queue_head_seq   = queue_head_entry[33:32];
  assign queue_count      = queue_tail - queue_head;

  // --------------------------------------------------------------------------
  // Stream buffer, one copy per validator
  // --------------------------------------------------------------------------
  logic [31:0] stream_buf [512];
  logic [1:0][8:0]  val_raddr;
  logic [1:0][31:0] val_rdata;

  always_ff @(posedge clk)
    if (buf_we) stream_buf[buf_waddr] <= buf_wdata;

  always_ff @(posedge clk) begin
    val_rdata[0] <= stream_buf[val_raddr[0]];
    val_rdata[1] <= stream_buf[val_raddr[1]];
  end

  // --------------------------------------------------------------------------
  // Validators
  // --------------------------------------------------------------------------
  logic [1:0]       val_start, val_busy, val_done, val_accept, val_gap;
  logic [1:0][1:0]  val_seq;
  logic             dispatch_any;

  always_comb begin
    val_start    = '0;
    dispatch_any = 1'b0;
    if (queue_disp != queue_tail) begin
      if (queue_disp_entry[35:34] != Q_CAND) dispatch_any = 1'b1;
      else if (!val_busy[0] && !val_start_d[0]) begin
        val_start[0] = 1'b1;
        dispatch_any = 1'b1;
      end else if (!val_busy[1] && !val_start_d[1]) begin
        val_start[1] = 1'b1;
        dispatch_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (rst) val_start_d <= '0;
    else     val_start_d <= val_start;

  always_ff @(posedge clk)
    for (int v = 0; v < 2; v++)
      if (val_start[v]) begin
        val_seq[v]  <= queue_disp_entry[33:32];
      end

  for (genvar v = 0; v < 2; v++) begin : g_validator
    scan_validator u_validator (
      .clk           (clk),
      .rst           (rst),
      .start         (val_start[v]),
      .start_pos     (queue_disp_entry[31:0]),
      .busy          (val_busy[v]),
      .done          (val_done[v]),
      .accept        (val_accept[v]),
      .gap           (val_gap[v]),
      .obj_ended     (val_obj_ended[v]),
      .obj_end       (val_obj_end[v]),
      .readable_word (val_readable),
      .rd_addr       (val_raddr[v]),
      .rd_data       (val_rdata[v])
    );
  end

  always_comb
    for (int v = 0; v < 2; v++)
      val_seq_now[v] = val_start[v] ? queue_disp_entry[33:32] : val_seq[v];

  // The end of each validator's object and the readable limit reach the
  // validators one cycle late, together, so a partial last word never looks
  // readable before its object's end is known.
  always_ff @(posedge clk)
    if (rst) begin
      val_obj_ended <= '0;
      val_readable  <= '0;
    end else begin
      val_readable <= readable_word;
      for (int v = 0; v < 2; v++) begin
        val_obj_ended[v] <= obj_ended[val_seq_now[v]];
        val_obj_end[v]   <= obj_end[val_seq_now[v]];
      end
    end

  // --------------------------------------------------------------------------
  // Queue bookkeeping
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_disp <= '0;
    end else begin
      if (queue_push)   queue_tail <= queue_tail + 1'b1;
      if (dispatch_any) queue_disp <= queue_disp + 1'b1;
      if (retire)       queue_head <= queue_head + 1'b1;
    end

  always_ff @(posedge clk)
    if (val_start[1] || val_start[0]) queue_owner[queue_disp[QUEUE_W-1:0]] <= val_start[1];

  // Each validator finishes its candidates in the order it took them, and
  // they retire in that order too, so its verdicts queue in a FIFO of their
  // own. The oldest verdict of the head's validator is the head's.
  logic [1:0][QUEUE_W:0] verdict_wr, verdict_rd;
  logic [1:0][1:0]       verdict_out;               // {gap, accept}
  logic                  owner_now, done_now;
  logic [1:0]            verdict_now;
  logic                  head_owner, head_done, head_accept, head_gap;

  for (genvar v = 0; v < 2; v++) begin : g_verdict
    logic [1:0] verdict_mem [QUEUE_DEPTH];
    always_ff @(posedge clk)
      if (val_done[v]) verdict_mem[verdict_wr[v][QUEUE_W-1:0]] <= {val_gap[v], val_accept[v]};
    assign verdict_out[v] = verdict_mem[verdict_rd[v][QUEUE_W-1:0]];
  end

  // The head's verdict is looked up a cycle ahead, so the retire decision
  // starts from flip-flops. A retire waits one cycle after the previous one
  // while the lookup catches up. Before the head is dispatched both FIFOs
  // are empty, so its stale owner bit reads as not done.
  assign owner_now   = queue_owner[queue_head[QUEUE_W-1:0]];
  assign verdict_now = verdict_out[owner_now];
  assign done_now    = (verdict_wr[owner_now] != verdict_rd[owner_now]);

  always_ff @(posedge clk) begin
    head_owner  <= owner_now;
    head_accept <= verdict_now[0];
    head_gap    <= verdict_now[1];
  end

  logic retire_last;
  always_ff @(posedge clk)
    if (rst) begin
      head_done   <= 1'b0;
      retire_last <= 1'b0;
    end else begin
      head_done   <= done_now;
      retire_last <= retire;
    end

  always_ff @(posedge clk)
    if (rst) begin
      verdict_wr <= '0;
      verdict_rd <= '0;
    end else begin
      for (int v = 0; v < 2; v++)
        if (val_done[v]) verdict_wr[v] <= verdict_wr[v] + 1'b1;
      if (retire && queue_head_entry[35:34] == Q_CAND)
        verdict_rd[head_owner] <= verdict_rd[head_owner] + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Retire in stream order
  // --------------------------------------------------------------------------
  bitpos_t last_segment;
  logic    head_ready, head_eligible;

  assign head_ready    = (queue_head != queue_tail) && !retire_last
                         && (queue_head_entry[35:34] != Q_CAND
                             || (queue_head != queue_disp && head_done));
  assign retire        = head_ready && (!ev_valid || ev_ready);
  assign retire_end    = retire && (queue_head_entry[35:34] == Q_END);
  assign head_eligible = (queue_head_entry[31:0] - last_segment) >= 32'(seg_min_bits);

  always_ff @(posedge clk)
    if (rst) begin
      ev_valid       <= 1'b0;
      last_segment   <= '0;
      stat_validated <= 1'b0;
    end else begin
      stat_validated <= 1'b0;
      if (ev_valid && ev_ready) ev_valid <= 1'b0;
      if (retire) begin
        ev.pos    <= queue_head_entry[31:0];
        ev.obj_id <= obj_id[queue_head_seq];
        ev.zlib   <= obj_zlib[queue_head_seq];
        ev.status <= ST_OK;
        case (queue_head_entry[35:34])
          Q_START: begin
            ev.kind      <= EV_OBJ_START;
            ev_valid     <= 1'b1;
            last_segment <= queue_head_entry[31:0];
          end
          Q_END: begin
            ev.kind   <= EV_OBJ_END;
            ev.status <= obj_status[queue_head_seq];
            ev_valid  <= 1'b1;
          end
          default: begin
            ev.kind        <= EV_SEGMENT;
            stat_validated <= head_accept;
            if (head_accept && head_eligible) begin
              ev_valid     <= 1'b1;
              last_segment <= queue_head_entry[31:0];
            end
          end
        endcase
      end
    end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (rst) begin
      stat_prefilter_pass <= 1'b0;
      stat_scan_gap       <= 1'b0;
    end else begin
      stat_prefilter_pass <= serial_take;
      stat_scan_gap       <= cand_gap || pass_overflow
                             || (retire && queue_head_entry[35:34] == Q_CAND
                                 && head_gap);
    end

  // --------------------------------------------------------------------------
  // Frontier
  // --------------------------------------------------------------------------
  // Everything pending is held in stream order, so the oldest stage that is
  // not empty bounds every event still to come.
  bitpos_t pipe_pos, frontier_next;

  always_comb begin
    pipe_pos = eval_pos;
    if (obj_open && obj_ended[obj_seq] && $signed(eval_pos - obj_end[obj_seq]) > 0)
      pipe_pos = obj_end[obj_seq];
    if (ev_valid)                        frontier_next = ev.pos;
    else if (queue_head != queue_tail)   frontier_next = queue_head_entry[31:0];
    else if (cand_valid)                 frontier_next = cand_pos;
    else if (serial_valid)               frontier_next = serial_pos;
    else if (!pass_empty)                frontier_next = pass_head[47:16];
    else                                 frontier_next = pipe_pos;
  end

  always_ff @(posedge clk)
    if (rst) frontier <= '0;
    else     frontier <= frontier_next;

endmodule
