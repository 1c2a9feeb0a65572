// ============================================================================
// block_scanner.sv : dynamic block-start scanner, setup and decoders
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
  localparam int QUEUE_OPEN   = 30;      // two entries kept for object markers
  localparam int QUEUE_W      = $clog2(QUEUE_DEPTH);
  localparam int PASS_DEPTH   = 8;
  localparam int OBJECTS      = 4;
  localparam int DRAIN_CHUNKS = 11;
  localparam int DECODERS     = 2;
  localparam int VERDICTS     = 16;      // verdict FIFO of each decoder
  localparam int VERDICT_W    = $clog2(VERDICTS);

  localparam logic [1:0] Q_CAND  = 2'd0;
  localparam logic [1:0] Q_START = 2'd1;
  localparam logic [1:0] Q_END   = 2'd2;

  // Owner of a settled candidate: a decoder, or the setup unit itself
  localparam logic [1:0] OWN_REJECT = 2'd2;
  localparam logic [1:0] OWN_LOST   = 2'd3;

  logic [26:0] seg_min_bits;
  assign seg_min_bits = {seg_min_bytes, 3'b000};

  // Small counters and compares are written as gates, because nextpnr adds
  // a feed cell at each end of a carry chain
  function automatic logic [11:0] plus_one(input logic [11:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 12; i++) begin
      plus_one[i] = value[i] ^ carry;
      carry       = carry & value[i];
    end
  endfunction

  function automatic logic greater(input logic [11:0] a, input logic [11:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 12; i++) result = (a[i] & !b[i]) | (!(a[i] ^ b[i]) & result);
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Object table
  // --------------------------------------------------------------------------
  // Ids, statuses and the local end positions are read by sequence number
  // only, so they sit in LUT RAM
  logic [OBJECTS-1:0]                 obj_busy, obj_ended;
  (* ram_style = "distributed" *) logic [OBJ_ID_W:0] obj_id [OBJECTS];   // {zlib, id}
  (* ram_style = "distributed" *) logic [7:0]        obj_status [OBJECTS];
  (* ram_style = "distributed" *) logic [16:0]       obj_end [OBJECTS];
  bitpos_t                            open_end;     // end of the object being received
  logic [1:0]                         obj_seq;      // object being received
  logic                               obj_open;

  // --------------------------------------------------------------------------
  // Input side
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] { RUN, DRAIN, CLOSE } in_state_t;
  in_state_t   in_state;
  logic        half;                 // second half of a four-byte entry
  bytepos_t    byte_pos;             // next data byte of the open object
  logic [11:0] filled_word;          // local index of the first word not yet readable
  logic [3:0]  drain_left;

  logic        pf_advance;
  logic [15:0] pf_bits;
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

  logic        retire, retire_end;
  logic [1:0]  queue_head_seq;

  logic [2:0]  entry_bytes;
  assign entry_bytes = 3'(in_entry.aux[1:0]) + 3'd1;

  // Room in the queue is judged from the count of the cycle before, which
  // is short by at most the one entry pushed since
  logic        marker_room, cand_room, is_start;
  always_ff @(posedge clk)
    if (rst) begin
      marker_room <= 1'b1;
      cand_room   <= 1'b1;
    end else begin
      marker_room <= !greater(12'(queue_count), 12'(QUEUE_DEPTH - 2));
      cand_room   <= !greater(12'(queue_count), 12'(QUEUE_OPEN - 2));
    end
  assign is_start    = in_entry.tag == SE_OBJ_GZIP || in_entry.tag == SE_OBJ_ZLIB;

  // Stream buffer write
  logic        buf_we;
  logic [9:0]  buf_waddr;
  logic [31:0] buf_wdata;

  // Bytes past an object's end read as zero in the prefilter
  logic [15:0] low_mask, high_mask;
  assign low_mask  = {{8{entry_bytes >= 3'd2}}, 8'hFF};
  assign high_mask = {{8{entry_bytes == 3'd4}}, {8{entry_bytes >= 3'd3}}};

  always_comb begin
    in_take    = 1'b0;
    pf_advance = 1'b0;
    pf_bits    = '0;
    pf_data    = 1'b0;
    end_now    = 1'b0;
    end_status = ST_OK;
    buf_we     = 1'b0;
    buf_waddr  = byte_pos[11:2];
    buf_wdata  = in_entry.data;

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
                  pf_bits = in_entry.data[15:0] & low_mask;
                  in_take = (entry_bytes <= 3'd2);
                end else begin
                  pf_bits = in_entry.data[31:16] & high_mask;
                  in_take = 1'b1;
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

  logic object_opens;
  assign object_opens = in_state == RUN && in_valid && in_take && !obj_open && is_start;

  // Last data byte seen, for objects closed without an end entry
  bytepos_t data_end, close_pos, byte_next;
  assign byte_next = byte_pos + 29'd4;
  assign close_pos = (in_entry.tag == SE_OBJ_END) ? in_entry.aux : data_end;

  always_ff @(posedge clk)
    if (rst) begin
      in_state    <= RUN;
      half        <= 1'b0;
      obj_open    <= 1'b0;
      obj_seq     <= '0;
      obj_busy    <= '0;
      obj_ended   <= '0;
      byte_pos    <= '0;
      data_end    <= '0;
      filled_word <= '0;
      drain_left  <= '0;
    end else begin
      case (in_state)
        RUN:
          if (in_valid) begin
            if (in_entry.tag == SE_DATA && obj_open) begin
              half <= !half && (entry_bytes > 3'd2);
              if (!half) begin
                // Objects start on a word, so only a last short entry
                // leaves a byte offset
                byte_pos <= byte_next;
                data_end <= (entry_bytes == 3'd4) ? byte_next : {byte_pos[28:2], entry_bytes[1:0]};
                if (entry_bytes == 3'd4) filled_word <= byte_next[13:2];
              end
            end
            if (object_opens) begin
              obj_seq                   <= obj_seq + 2'd1;
              obj_busy[obj_seq + 2'd1]  <= 1'b1;
              obj_ended[obj_seq + 2'd1] <= 1'b0;
              obj_open                  <= 1'b1;
              byte_pos                  <= in_entry.aux;
              data_end                  <= in_entry.aux;
              filled_word               <= in_entry.aux[13:2];
            end
            if (end_now) begin
              bytepos_t last;
              last = close_pos;
              obj_ended[obj_seq]  <= 1'b1;
              open_end            <= {last, 3'b000};
              filled_word         <= 12'((last[13:0] + 14'd3) >> 2);
              in_state            <= DRAIN;
              drain_left          <= 4'(DRAIN_CHUNKS);
            end
          end
        DRAIN:
          if (drain_left != 0) drain_left <= drain_left - 4'd1;
          else if (!pf_busy && !pf_valid && pass_empty && !serial_valid && !cand_valid)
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

  always_ff @(posedge clk) begin
    if (object_opens) obj_id[obj_seq + 2'd1] <= {in_entry.tag == SE_OBJ_ZLIB, in_entry.data};
    if (in_state == RUN && in_valid && end_now) begin
      obj_status[obj_seq] <= end_status;
      obj_end[obj_seq]    <= {close_pos[13:0], 3'b000};
    end
  end

  // --------------------------------------------------------------------------
  // Prefilter
  // --------------------------------------------------------------------------
  scan_prefilter u_prefilter (
    .clk          (clk),
    .rst          (rst),
    .advance      (pf_advance),
    .chunk_bits   (pf_bits),
    .chunk_data   (pf_data),
    .result_valid (pf_valid),
    .result_pass  (pf_pass),
    .busy         (pf_busy)
  );

  // Oldest chunk not yet through the prefilter
  bitpos_t eval_pos;
  always_ff @(posedge clk)
    if (rst)           eval_pos <= '0;
    else if (object_opens) eval_pos <= {in_entry.aux, 3'b000};
    else if (pf_valid) eval_pos <= eval_pos + 32'd16;

  // --------------------------------------------------------------------------
  // Pass FIFO and serializer
  // --------------------------------------------------------------------------
  (* ram_style = "distributed" *) logic [43:0] pass_mem [PASS_DEPTH];     // {chunk position above bit 4, passes}
  logic [3:0]  pass_wr, pass_rd;
  logic        pass_full, pass_pop, pass_push;
  logic [43:0] pass_head;
  logic        pass_overflow;

  assign pass_empty    = (pass_wr == pass_rd);
  assign pass_full     = (pass_wr[2:0] == pass_rd[2:0]) && (pass_wr[3] != pass_rd[3]);
  assign pass_head     = pass_mem[pass_rd[2:0]];
  assign pass_push     = pf_valid && (pf_pass != 0) && !pass_full;
  assign pass_overflow = pf_valid && (pf_pass != 0) && pass_full;

  always_ff @(posedge clk)
    if (pass_push) pass_mem[pass_wr[2:0]] <= {eval_pos[31:4], pf_pass};

  always_ff @(posedge clk)
    if (rst) begin
      pass_wr <= '0;
      pass_rd <= '0;
    end else begin
      if (pass_push) pass_wr <= 4'(plus_one(12'(pass_wr)));
      if (pass_pop)  pass_rd <= 4'(plus_one(12'(pass_rd)));
    end

  logic [27:0] serial_base;
  logic [15:0] serial_mask;
  logic [3:0]  serial_index;
  bitpos_t     serial_pos;
  logic [15:0] serial_rest;

  // The lowest pass goes first. A new chunk is taken only once the
  // serializer is empty, which costs a cycle per chunk with passes.
  always_comb begin
    logic [15:0] lowest;
    serial_rest  = serial_mask & (serial_mask - 16'd1);
    lowest       = serial_mask & ~serial_rest;
    serial_index = '0;
    for (int i = 0; i < 16; i++) if (lowest[i]) serial_index = serial_index | 4'(i);
    // Chunks start 16-bit aligned because every object starts on a word
    serial_pos = {serial_base, serial_index};
  end

  assign pass_pop = !pass_empty && !serial_valid;

  always_ff @(posedge clk)
    if (rst) serial_valid <= 1'b0;
    else if (pass_pop) begin
      serial_valid <= 1'b1;
      serial_base  <= pass_head[43:16];
      serial_mask  <= pass_head[15:0];
    end else if (serial_valid) begin
      serial_valid <= (serial_rest != 0);
      serial_mask  <= serial_rest;
    end

  // One candidate a cycle, registered before the queue
  always_ff @(posedge clk)
    if (rst) cand_valid <= 1'b0;
    else     cand_valid <= serial_valid;

  always_ff @(posedge clk)
    if (serial_valid) cand_pos <= serial_pos;

  logic cand_enqueue, cand_gap;
  assign cand_enqueue = cand_valid && cand_room;
  assign cand_gap     = cand_valid && !cand_room;

  // --------------------------------------------------------------------------
  // Candidate queue
  // --------------------------------------------------------------------------
  // The dispatch side keeps its own copy with the local position only
  (* ram_style = "distributed" *) logic [35:0] queue_mem [QUEUE_DEPTH];   // {kind, seq, pos}
  (* ram_style = "distributed" *) logic [20:0] disp_mem [QUEUE_DEPTH];    // {kind, seq, pos[16:0]}
  logic [QUEUE_W:0] queue_head, queue_tail, queue_disp, queue_done;
  logic [35:0] queue_head_entry;
  logic [20:0] queue_disp_entry;

  always_comb begin
    queue_push      = 1'b0;
    queue_push_kind = Q_CAND;
    queue_push_pos  = cand_pos;
    if (object_opens) begin
      queue_push      = 1'b1;
      queue_push_kind = Q_START;
      queue_push_pos  = {in_entry.aux, 3'b000};
    end else if (in_state == CLOSE && marker_room) begin
      queue_push      = 1'b1;
      queue_push_kind = Q_END;
      queue_push_pos  = open_end;
    end else if (cand_enqueue) begin
      queue_push = 1'b1;
    end
  end

  logic [1:0] queue_push_seq;
  assign queue_push_seq = (queue_push_kind == Q_START) ? obj_seq + 2'd1 : obj_seq;

  always_ff @(posedge clk)
    if (queue_push) begin
      queue_mem[queue_tail[QUEUE_W-1:0]] <= {queue_push_kind, queue_push_seq, queue_push_pos};
      disp_mem[queue_tail[QUEUE_W-1:0]]  <= {queue_push_kind, queue_push_seq, queue_push_pos[16:0]};
    end

  assign queue_head_entry = queue_mem[queue_head[QUEUE_W-1:0]];
  assign queue_disp_entry = disp_mem[queue_disp[QUEUE_W-1:0]];
  assign queue_head_seq   = queue_head_entry[33:32];
  assign queue_count      = queue_tail - queue_head;

  // --------------------------------------------------------------------------
  // Stream buffer
  // --------------------------------------------------------------------------
  // 4 KB in two block RAMs. The setup unit and the decoders share its read
  // port, decoders first. Data comes back one cycle after the grant.
  logic [31:0] stream_buf [1024];
  logic [31:0] rd_data;
  logic [9:0]  rd_addr;

  localparam int READERS = DECODERS + 1;   // decoders, then the setup unit
  logic [READERS-1:0]       rd_req, rd_grant, rd_valid;
  logic [READERS-1:0][11:0] rd_word;

  always_comb begin
    rd_grant = '0;
    rd_addr  = rd_word[READERS-1][9:0];
    for (int r = READERS - 1; r >= 0; r--)
      if (rd_req[r]) begin
        rd_grant      = '0;
        rd_grant[r]   = 1'b1;
        rd_addr       = rd_word[r][9:0];
      end
  end

  always_ff @(posedge clk)
    if (buf_we) stream_buf[buf_waddr] <= buf_wdata;

  always_ff @(posedge clk)
    rd_data <= stream_buf[rd_addr];

  always_ff @(posedge clk)
    if (rst) rd_valid <= '0;
    else     rd_valid <= rd_grant;

  // --------------------------------------------------------------------------
  // Object ends for the setup unit and the decoders
  // --------------------------------------------------------------------------
  // The end of each unit's object and the readable limit arrive one cycle
  // late, together, so a partial last word never looks readable before its
  // object's end is known.
  logic [READERS-1:0][1:0]  unit_seq, unit_seq_now;
  logic [READERS-1:0]        unit_ended;
  logic [READERS-1:0][16:0]  unit_end;
  logic [11:0]              unit_filled;

  always_ff @(posedge clk)
    if (rst) begin
      unit_ended  <= '0;
      unit_filled <= '0;
    end else begin
      unit_filled <= filled_word;
      for (int r = 0; r < READERS; r++) unit_ended[r] <= obj_ended[unit_seq_now[r]];
      for (int r = 0; r < READERS; r++) unit_end[r] <= obj_end[unit_seq_now[r]];
    end

  // --------------------------------------------------------------------------
  // Setup unit
  // --------------------------------------------------------------------------
  logic                setup_start, setup_idle, setup_empty, setup_done, setup_gap, setup_ready, setup_take;
  logic [1:0]          tab_seq;
  logic [16:0]         tab_first;
  logic [4:0]          tab_hlit, tab_hdist;
  logic [7:2][7:0]     tab_bound;
  logic [18:0][6:0]    tab_code, tab_code_mask;
  logic [18:0]         tab_used;
  logic [18:16][14:1]  tab_repeat_step;
  logic                tab_fill_none;
  logic [2:0]          tab_fill_shift;
  logic [8:0]          tab_fill_high;

  // Candidates start in the setup unit at queue_disp and are settled in
  // order at queue_done. A marker passes both pointers once nothing is
  // held in the setup unit.
  logic disp_pending, disp_marker, marker_pass, disp_checked;
  assign disp_pending = queue_disp != queue_tail;
  assign disp_marker  = queue_disp_entry[20:19] != Q_CAND;
  assign setup_start  = disp_pending && !disp_marker && setup_idle && disp_checked;
  assign marker_pass  = disp_pending && disp_marker && setup_empty && queue_done == queue_disp;

  // Queue wait bound
  // The word distances of the setup unit and the threads are 12 bits wide
  // and cover 8 KB behind the input. The candidate waiting at queue_disp
  // starts as a gap once it is more than SAFE_WORDS behind, so no wait can
  // reach 8 KB. The test is registered, so an entry starts only after a
  // cycle at queue_disp.
  localparam int SAFE_WORDS = 1016;
  logic [11:0] disp_behind;
  logic        disp_stale;

  assign disp_behind = filled_word - queue_disp_entry[16:5];

  always_ff @(posedge clk)
    disp_stale <= !disp_behind[11] && greater(disp_behind, 12'(SAFE_WORDS));

  always_ff @(posedge clk)
    if (rst) disp_checked <= 1'b0;
    else     disp_checked <= disp_pending && !setup_start && !marker_pass;

  scan_setup u_setup (
    .clk          (clk),
    .rst          (rst),
    .start        (setup_start),
    .start_pos    (queue_disp_entry[16:0]),
    .start_tag    (queue_disp_entry[18:17]),
    .start_stale  (disp_stale),
    .idle         (setup_idle),
    .empty        (setup_empty),
    .obj_ended    (unit_ended[DECODERS]),
    .obj_end      (unit_end[DECODERS]),
    .filled_word  (unit_filled),
    .rd_req       (rd_req[DECODERS]),
    .rd_word      (rd_word[DECODERS]),
    .rd_grant     (rd_grant[DECODERS]),
    .rd_valid     (rd_valid[DECODERS]),
    .rd_data      (rd_data),
    .done         (setup_done),
    .gap          (setup_gap),
    .ready        (setup_ready),
    .take         (setup_take),
    .tag          (tab_seq),
    .first_symbol (tab_first),
    .hlit         (tab_hlit),
    .hdist        (tab_hdist),
    .bound        (tab_bound),
    .code         (tab_code),
    .code_mask    (tab_code_mask),
    .used         (tab_used),
    .repeat_step  (tab_repeat_step),
    .fill_none    (tab_fill_none),
    .fill_shift   (tab_fill_shift),
    .fill_high    (tab_fill_high)
  );

  always_ff @(posedge clk)
    if (setup_start) unit_seq[DECODERS] <= queue_disp_entry[18:17];

  // --------------------------------------------------------------------------
  // Decoder threads
  // --------------------------------------------------------------------------
  logic [DECODERS-1:0] dec_start, dec_idle, dec_done, dec_accept, dec_gap, dec_room;
  logic [1:0]          take_owner;
  logic                dec_phase;

  // A thread starts while it is in the decoder's second loop stage
  always_comb begin
    dec_start  = '0;
    take_owner = '0;
    for (int d = DECODERS - 1; d >= 0; d--)
      if (dec_idle[d] && dec_room[d] && dec_phase != 1'(d)) begin
        dec_start     = '0;
        dec_start[d]  = setup_ready;
        take_owner    = 2'(d);
      end
  end

  assign setup_take = |dec_start;

  scan_decoder u_decoder (
    .clk            (clk),
    .rst            (rst),
    .phase          (dec_phase),
    .start          (dec_start),
    .first_symbol   (tab_first),
    .hlit_in        (tab_hlit),
    .hdist_in       (tab_hdist),
    .bound_in       (tab_bound),
    .code_in        (tab_code),
    .code_mask_in   (tab_code_mask),
    .used_in        (tab_used),
    .repeat_step_in (tab_repeat_step),
    .fill_none_in   (tab_fill_none),
    .fill_shift_in  (tab_fill_shift),
    .fill_high_in   (tab_fill_high),
    .idle           (dec_idle),
    .obj_ended      (unit_ended[DECODERS-1:0]),
    .obj_end        (unit_end[DECODERS-1:0]),
    .filled_word    (unit_filled),
    .rd_req         (rd_req[DECODERS-1:0]),
    .rd_word        (rd_word[DECODERS-1:0]),
    .rd_grant       (rd_grant[DECODERS-1:0]),
    .rd_valid       (rd_valid[DECODERS-1:0]),
    .rd_data        (rd_data),
    .done           (dec_done),
    .accept         (dec_accept),
    .gap            (dec_gap)
  );

  always_ff @(posedge clk)
    for (int d = 0; d < DECODERS; d++)
      if (dec_start[d]) unit_seq[d] <= tab_seq;

  always_comb
    for (int r = 0; r < READERS; r++)
      unit_seq_now[r] = (r == DECODERS) ? (setup_start ? queue_disp_entry[18:17] : unit_seq[r])
                                        : (dec_start[r] ? tab_seq : unit_seq[r]);

  // --------------------------------------------------------------------------
  // Owners and verdicts
  // --------------------------------------------------------------------------
  // A candidate leaves dispatch when the setup unit rejects it or hands it
  // to a decoder, and its owner is kept per queue entry. Each decoder's
  // verdicts come out in the order it took its candidates, so they queue
  // in a FIFO of their own, and the oldest verdict of the head's owner is
  // the head's.
  (* ram_style = "distributed" *) logic [1:0] owner_mem [QUEUE_DEPTH];
  logic       owner_write;
  logic [1:0] owner_value;

  assign owner_write  = setup_done || setup_take;
  assign owner_value  = setup_take ? take_owner : (setup_gap ? OWN_LOST : OWN_REJECT);

  always_ff @(posedge clk)
    if (owner_write) owner_mem[queue_done[QUEUE_W-1:0]] <= owner_value;

  logic [DECODERS-1:0][VERDICT_W:0] verdict_wr, verdict_rd;
  logic [DECODERS-1:0][1:0]         verdict_out;               // {gap, accept}

  for (genvar d = 0; d < DECODERS; d++) begin : g_verdict
    (* ram_style = "distributed" *) logic [1:0] verdict_mem [VERDICTS];
    always_ff @(posedge clk)
      if (dec_done[d]) verdict_mem[verdict_wr[d][VERDICT_W-1:0]] <= {dec_gap[d], dec_accept[d]};
    assign verdict_out[d] = verdict_mem[verdict_rd[d][VERDICT_W-1:0]];

    // Judged a cycle late, one entry short
    logic [VERDICT_W:0] held;
    assign held = verdict_wr[d] - verdict_rd[d];

    always_ff @(posedge clk)
      dec_room[d] <= !greater(12'(held), 12'(VERDICTS - 3));
  end

  // The head's verdict is looked up a cycle ahead, so the retire decision
  // starts from flip-flops. A retire waits one cycle after the previous one
  // while the lookup catches up, and the head counts as settled only from
  // the cycle after its owner was written.
  logic [1:0] owner_now;
  logic       done_now;
  logic [1:0] verdict_now;
  logic [1:0] head_owner, head_kind;
  logic       head_done, head_settled, head_accept, head_gap;

  assign owner_now   = owner_mem[queue_head[QUEUE_W-1:0]];
  assign verdict_now = owner_now[1] ? {owner_now[0], 1'b0} : verdict_out[owner_now[0]];
  assign done_now    = owner_now[1] || (verdict_wr[owner_now[0]] != verdict_rd[owner_now[0]]);

  always_ff @(posedge clk) begin
    head_kind   <= queue_head_entry[35:34];
    head_owner  <= owner_now;
    head_accept <= verdict_now[0];
    head_gap    <= verdict_now[1];
  end

  logic retire_last;
  always_ff @(posedge clk)
    if (rst) begin
      head_done    <= 1'b0;
      head_settled <= 1'b0;
      retire_last  <= 1'b0;
    end else begin
      head_done    <= done_now;
      head_settled <= queue_head != queue_done;
      retire_last  <= retire;
    end

  always_ff @(posedge clk)
    if (rst) begin
      verdict_wr <= '0;
      verdict_rd <= '0;
    end else begin
      for (int d = 0; d < DECODERS; d++) begin
        if (dec_done[d]) verdict_wr[d] <= 5'(plus_one(12'(verdict_wr[d])));
        if (retire && head_kind == Q_CAND && head_owner == 2'(d))
          verdict_rd[d] <= 5'(plus_one(12'(verdict_rd[d])));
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
      queue_done <= '0;
    end else begin
      if (queue_push)                 queue_tail <= 6'(plus_one(12'(queue_tail)));
      if (setup_start || marker_pass) queue_disp <= 6'(plus_one(12'(queue_disp)));
      if (owner_write || marker_pass) queue_done <= 6'(plus_one(12'(queue_done)));
      if (retire)                     queue_head <= 6'(plus_one(12'(queue_head)));
    end

  // --------------------------------------------------------------------------
  // Retire in stream order
  // --------------------------------------------------------------------------
  // The segment rule is looked up a cycle ahead too. retire_limit is the
  // last segment start plus seg_min, taken from head_limit, which is formed
  // for every head before it can retire. head_present is registered, so a
  // head that has just arrived in an empty queue waits a cycle, and after a
  // retire it is stale only in the cycle that retire_last blocks.
  logic    head_ready, head_eligible, head_present, retire_segment;
  bitpos_t head_limit, retire_limit;

  always_ff @(posedge clk) begin
    head_limit    <= queue_head_entry[31:0] + 32'(seg_min_bits);
    head_eligible <= $signed(queue_head_entry[31:0] - retire_limit) >= 0;
  end

  always_ff @(posedge clk)
    if (rst) head_present <= 1'b0;
    else     head_present <= queue_head != queue_tail;

  assign head_ready    = head_present && !retire_last
                         && (head_kind != Q_CAND
                             || (head_settled && head_done));
  assign retire        = head_ready && (!ev_valid || ev_ready);
  assign retire_end    = retire && (head_kind == Q_END);
  assign retire_segment = retire && (head_kind == Q_START
                                     || (head_kind == Q_CAND && head_accept
                                         && head_eligible));

  always_ff @(posedge clk)
    if (rst) begin
      ev_valid       <= 1'b0;
      retire_limit   <= '0;
      stat_validated <= 1'b0;
    end else begin
      if (retire_segment) retire_limit <= head_limit;
      stat_validated <= 1'b0;
      if (ev_valid && ev_ready) ev_valid <= 1'b0;
      if (retire) begin
        ev.pos    <= queue_head_entry[31:0];
        ev.obj_id <= obj_id[queue_head_seq][OBJ_ID_W-1:0];
        ev.zlib   <= obj_id[queue_head_seq][OBJ_ID_W];
        ev.status <= ST_OK;
        case (head_kind)
          Q_START: begin
            ev.kind      <= EV_OBJ_START;
            ev_valid     <= 1'b1;
          end
          Q_END: begin
            ev.kind   <= EV_OBJ_END;
            ev.status <= obj_status[queue_head_seq];
            ev_valid  <= 1'b1;
          end
          default: begin
            ev.kind        <= EV_SEGMENT;
            stat_validated <= head_accept;
            if (head_accept && head_eligible) ev_valid <= 1'b1;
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
      stat_prefilter_pass <= serial_valid;
      stat_scan_gap       <= cand_gap || pass_overflow
                             || (retire && head_kind == Q_CAND && head_gap);
    end

  // --------------------------------------------------------------------------
  // Frontier
  // --------------------------------------------------------------------------
  // Everything pending is held in stream order, so the oldest stage that is
  // not empty bounds every event still to come. Passes on their way to the
  // queue come from chunks after the last frontier, which is held meanwhile.
  bitpos_t pipe_pos, frontier_next;
  logic    passes_pending;

  assign passes_pending = cand_valid || serial_valid || !pass_empty;

  bitpos_t eval_past;
  assign eval_past = eval_pos - open_end;

  always_comb begin
    pipe_pos = eval_pos;
    if (obj_open && obj_ended[obj_seq] && !eval_past[31] && |eval_past)
      pipe_pos = open_end;
    if (ev_valid)                        frontier_next = ev.pos;
    else if (queue_head != queue_tail)   frontier_next = queue_head_entry[31:0];
    else if (passes_pending)             frontier_next = frontier;
    else                                 frontier_next = pipe_pos;
  end

  always_ff @(posedge clk)
    if (rst) frontier <= '0;
    else     frontier <= frontier_next;

endmodule
