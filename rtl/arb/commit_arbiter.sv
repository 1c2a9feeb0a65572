// ============================================================================
// commit_arbiter.sv : segment table, lane assignment and in-order commit
// ============================================================================

module commit_arbiter
  import cheju_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // Scanner
  input  scan_event_t                ev,
  input  logic                       ev_valid,
  output logic                       ev_ready,
  input  bitpos_t                    frontier,

  // Lanes
  output logic    [LANES-1:0]        lane_assign_valid,
  output bitpos_t                    lane_assign_start,
  output logic                       lane_assign_obj_start,
  output logic                       lane_assign_zlib,
  input  logic    [LANES-1:0]        lane_idle,
  output logic    [LANES-1:0]        lane_squash,
  output logic    [LANES-1:0]        lane_tgt_valid,
  output bitpos_t [LANES-1:0]        lane_tgt_pos,
  output logic    [LANES-1:0][SLOT_W-1:0] lane_tgt_slot,
  input  logic    [LANES-1:0]        lane_tgt_next,
  output bitpos_t [LANES-1:0]        lane_limit_pos,
  output logic    [LANES-1:0]        lane_limit_end,
  input  unit_t   [LANES-1:0][3:0]   lane_out_units,
  input  logic    [LANES-1:0][2:0]   lane_out_count,
  output logic    [LANES-1:0][2:0]   lane_out_take,

  // Lane read requests toward the DMA, head lane first
  input  logic    [LANES-1:0]        lane_rd_req_valid,
  output logic    [LANES-1:0]        lane_rd_req_ready,
  input  logic    [LANES-1:0][18:0]  lane_rd_req_burst,
  input  logic    [LANES-1:0][GEN_W-1:0] lane_rd_req_gen,
  output logic                       rdreq_valid,
  input  logic                       rdreq_ready,
  output logic    [3:0]              rdreq_id,
  output logic    [GEN_W-1:0]        rdreq_gen,
  output logic    [18:0]             rdreq_burst,

  // Commit commands to the window
  output commit_cmd_t                cmd,
  output logic                       cmd_valid,
  input  logic                       cmd_ready,

  // Ring space that no segment can reach again, and queue pressure
  output bytepos_t                   ring_release,
  output logic                       seg_queue_high,

  // Registers
  input  logic                       reg_req,
  input  logic                       reg_we,
  input  logic [11:0]                reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,
  output logic [23:0]                seg_min_bytes,
  input  logic                       stat_prefilter_pass,
  input  logic                       stat_validated,
  input  logic                       stat_scan_gap,

  // Segment trace, for testbenches and the status counters
  output logic                       trace_valid,
  output logic    [SEQ_W-1:0]        trace_seq,
  output logic    [LANE_W-1:0]       trace_lane,
  output bitpos_t                    trace_start,
  output logic                       trace_obj_start,
  output logic    [1:0]              trace_outcome
);

  localparam int TAG_W   = 4;
  localparam int OBJECTS = 1 << TAG_W;
  localparam int SCAN_END = SEG_SLOTS;

  function automatic logic seq_after(input logic [SEQ_W-1:0] a, input logic [SEQ_W-1:0] b);
    logic [SEQ_W-1:0] d;
    d = a - b;
    return !d[SEQ_W-1] && d != '0;
  endfunction

  function automatic logic pos_before(input bitpos_t a, input bitpos_t b);
    bitpos_t d;
    d = a - b;
    return d[BITPOS_W-1];
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // Segment table, ordered by sequence number
  logic [SEG_SLOTS-1:0] t_valid, t_assigned, t_obj_start;
  logic [SEQ_W-1:0]     t_seq   [SEG_SLOTS];
  logic [TAG_W-1:0]     t_tag   [SEG_SLOTS];
  bitpos_t              t_start [SEG_SLOTS];

  // Objects in flight, by tag
  logic [OBJECTS-1:0] o_live, o_ended, o_zlib;
  logic [TAG_W-1:0]   cur_tag;
  logic               cur_done;
  logic [63:0]        o_head_mem [OBJECTS];   // {start, id}
  bitpos_t            o_end_mem  [OBJECTS];
  logic [OBJECTS-1:0][7:0] o_status;

  // Lanes
  logic    [LANES-1:0]             l_active, l_ended, l_pending, l_assign_q;
  logic    [LANES-1:0][SEQ_W-1:0]  l_tgt_seq;
  logic    [LANES-1:0][TAG_W-1:0]  l_tag;
  bitpos_t [LANES-1:0]             l_end;
  logic    [LANES-1:0]             lane_free, lane_done;

  // Head segment
  typedef enum logic [1:0] {H_NONE, H_START, H_RUN} head_state_t;
  head_state_t         head_state;
  logic [SLOT_W-1:0]   head_slot;
  logic [TAG_W-1:0]    head_tag;
  logic [LANES-1:0]    head_onehot;

  // A finished table scan applies its result in this cycle
  logic                scan_acting;

  // Object end walk
  logic                walking;
  logic [TAG_W-1:0]    walk_tag;

  // Sequence numbers and the trace slot for drops on arrival
  logic [SEQ_W-1:0]    seq_next;
  logic                side_valid;
  logic [SEQ_W-1:0]    side_seq;
  bitpos_t             side_start;

  bitpos_t             frontier_q, frontier_eff;

  always_ff @(posedge clk or posedge rst)
    if (rst) frontier_q <= '0;
    else     frontier_q <= frontier;

  for (genvar l = 0; l < LANES; l++) begin : g_free
    assign lane_free[l] = !l_active[l] && lane_idle[l] && !lane_squash[l] && !lane_done[l] && !l_assign_q[l];
  end

  // ==========================================================================
  // Segment queue
  // ==========================================================================
  logic              q_push, q_pop, q_full, q_head_valid, q_next_known;
  logic [35:0]       q_push_data, q_head_data;
  logic [11:0]       q_count;
  logic [SEQ_W-1:0]  q_head_seq;
  logic [TAG_W-1:0]  q_prev_tag, q_head_tag;
  bitpos_t           q_head_start;
  logic              q_head_obj_start, q_head_before_front;

  arb_seg_queue #(.WIDTH(36), .DEPTH_LOG2(10)) u_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (q_push),
    .push_data  (q_push_data),
    .full       (q_full),
    .head_valid (q_head_valid),
    .head_data  (q_head_data),
    .next_known (q_next_known),
    .pop        (q_pop),
    .mark_pos   (frontier),
    .head_before_mark (q_head_before_front),
    .count      (q_count)
  );

  // Queue words carry the object tag, and a tag that differs from the one
  // before marks an object start
  assign {q_head_tag, q_head_start} = q_head_data;
  assign q_head_obj_start = q_head_tag != q_prev_tag;
  assign seg_queue_high = q_count >= 12'd768;

  // ==========================================================================
  // Scanner events
  // ==========================================================================
  logic [SLOT_W-1:0] free_slot;
  logic              table_full, obj_room, ev_take;
  logic              ev_start, ev_segment, ev_end, ev_drop, ev_insert;
  logic [TAG_W-1:0]  ev_tag;

  // Free slot and full flag are taken from the table one cycle old, with
  // the slot whose flags are still being set counted as used. Entries are
  // only removed in between, because no insertion follows another directly,
  // so the stale answer is safe.
  logic                 ins_q, ins_q_obj_start;
  logic [SLOT_W-1:0]    ins_q_slot;
  logic [SEG_SLOTS-1:0] slots_used;

  assign slots_used = t_valid | (ins_q ? SEG_SLOTS'(1) << ins_q_slot : '0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      free_slot  <= '0;
      table_full <= 1'b0;
    end else begin
      free_slot  <= '0;
      for (int i = SEG_SLOTS - 1; i >= 0; i--)
        if (!slots_used[i]) free_slot <= SLOT_W'(i);
      table_full <= &slots_used;
    end

  // Judged a cycle early: the next tag, or the one after if a start is
  // handled in this cycle
  always_ff @(posedge clk or posedge rst)
    if (rst) obj_room <= 1'b1;
    else     obj_room <= !o_live[cur_tag + 4'd1] && !o_live[cur_tag + 4'd2];

  // Events wait in a holding register. The tag is fixed on loading, because
  // no other event is handled in between.
  scan_event_t      evh;
  logic             evh_valid, q_room;
  logic [TAG_W-1:0] evh_tag;

  assign ev_ready = !evh_valid;
  assign ev_take  = evh_valid && !walking && !side_valid && q_room && obj_room && !scan_acting && !ins_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      evh_valid <= 1'b0;
      evh       <= '0;
      evh_tag   <= '0;
    end else if (ev_valid && ev_ready) begin
      evh_valid <= 1'b1;
      evh       <= ev;
      evh_tag   <= (ev.kind == EV_OBJ_START) ? cur_tag + 1'b1 : cur_tag;
    end else if (ev_take) begin
      evh_valid <= 1'b0;
    end

  // Room for one more entry, judged a cycle early
  always_ff @(posedge clk or posedge rst)
    if (rst) q_room <= 1'b1;
    else     q_room <= !q_full && q_count < 12'd1020;

  assign ev_start   = ev_take && evh.kind == EV_OBJ_START;
  assign ev_segment = ev_take && evh.kind == EV_SEGMENT;
  assign ev_end     = ev_take && evh.kind == EV_OBJ_END;
  assign ev_tag     = evh_tag;
  assign ev_drop    = ev_segment && cur_done;
  assign ev_insert  = (ev_start || ev_segment) && !ev_drop;

  // The frontier already counts an event that waits in the holding register,
  // so the limit stops at that event until it has been handled. The compare
  // is made against the frontier input, which is frontier_q's next value, so
  // the registered flag always matches evh and frontier_q.
  logic    evh_before_front;
  bitpos_t evh_pos_next;

  assign evh_pos_next = (ev_valid && ev_ready) ? ev.pos : evh.pos;

  always_ff @(posedge clk or posedge rst)
    if (rst) evh_before_front <= 1'b0;
    else     evh_before_front <= pos_before(evh_pos_next, frontier);

  assign frontier_eff = (evh_valid && evh_before_front) ? evh.pos : frontier_q;

  // Straight into the table only while nothing waits in the queue
  logic direct_insert, queue_move;

  assign direct_insert = ev_insert && !q_head_valid && !table_full;
  assign q_push        = ev_insert && !direct_insert;
  assign q_push_data   = {ev_tag, evh.pos};
  assign queue_move    = !walking && !scan_acting && !ins_q && q_head_valid && q_next_known && !table_full && !direct_insert;

  // ==========================================================================
  // Table scan
  // ==========================================================================
  // One search unit serves every lookup, one slot a cycle, and starts again
  // whenever the table changes under it. A lane waiting on a result is held
  // by its own rules, so the latency costs only time.
  typedef enum logic [2:0] {J_NONE, J_DROP, J_HEAD, J_TGT, J_ASSIGN, J_ATGT} job_t;

  job_t              job;
  logic [4:0]        scan_idx;
  logic              best_found;
  logic [SLOT_W-1:0] best_slot;
  logic [SEQ_W-1:0]  best_seq;
  logic [TAG_W-1:0]  job_tag;
  logic [SEQ_W-1:0]  job_x;
  logic [SLOT_W-1:0] job_slot;
  logic              table_changed, table_changed_q, scan_done;

  logic [SLOT_W-1:0] e_slot;
  logic              e_match, scan_restart;
  logic [SEQ_W-1:0]  e_seq;
  logic [TAG_W-1:0]  e_tag;

  assign e_slot    = scan_idx[SLOT_W-1:0];
  // Kept as registers beside the index, so the end of a scan is a flop
  logic at_end, acting_job;

  assign scan_done = at_end;

  always_comb begin
    e_match = 1'b0;
    case (job)
      J_DROP:          e_match = t_valid[e_slot] && e_tag == job_tag;
      J_HEAD:          e_match = t_valid[e_slot];
      J_TGT, J_ATGT:   e_match = t_valid[e_slot] && e_tag == job_tag && seq_after(e_seq, job_x);
      J_ASSIGN:        e_match = t_valid[e_slot] && !t_assigned[e_slot] &&
                                 lane_free[e_seq[LANE_W-1:0]];
      default:         e_match = 1'b0;
    endcase
  end

  // Next job, by priority
  logic [LANES-1:0]  pend_pick;
  logic [LANE_W-1:0] pend_lane;

  always_comb begin
    pend_lane = '0;
    for (int l = LANES - 1; l >= 0; l--)
      if (l_pending[l]) pend_lane = LANE_W'(l);
  end
  assign pend_pick = l_pending;

  // ==========================================================================
  // Commit
  // ==========================================================================
  // Units of the head lane are pulled into a local buffer on a registered
  // free count. The buffer shifts, so the oldest units sit in fixed
  // registers and the token parse reads them without a select.
  logic              lane_ready, cmd_free, commit_go;
  unit_t [7:0]       cbuf, merged;
  logic [3:0]        cbuf_count;
  logic [2:0]        pull, take;
  unit_t [3:0]       units, lane_units;
  logic [2:0]        avail, lane_avail;
  logic              cbuf_flush;

  // Head lane selected by AND-OR on a one-hot register
  always_comb begin
    lane_units = '0;
    lane_avail = '0;
    for (int l = 0; l < LANES; l++)
      if (head_onehot[l]) begin
        lane_units = lane_units | lane_out_units[l];
        lane_avail = lane_avail | lane_out_count[l];
      end
  end

  assign lane_ready = head_state == H_RUN && |(l_active & head_onehot) && t_assigned[head_slot];
  assign pull       = !lane_ready ? 3'd0 :
                      (cbuf_count > 4'd4) ? ((4'(lane_avail) < 4'd8 - cbuf_count) ? lane_avail : 3'(4'd8 - cbuf_count))
                                          : lane_avail;
  assign avail      = (cbuf_count > 4'd4) ? 3'd4 : 3'(cbuf_count);
  assign units      = cbuf[3:0];

  always_comb begin
    for (int l = 0; l < LANES; l++)
      lane_out_take[l] = head_onehot[l] ? pull : 3'd0;
  end

  // Held units followed by the lane's units, then shifted by the take
  always_comb
    for (int j = 0; j < 8; j++) begin
      merged[j] = cbuf[j];
      for (int i = 0; i < 4; i++)
        if (j - i >= 0 && cbuf_count == 4'(j - i)) merged[j] = lane_units[i];
    end

  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++)
      case (take)
        3'd0:    cbuf[k] <= merged[k];
        3'd1:    cbuf[k] <= k + 1 < 8 ? merged[(k + 1) % 8] : '0;
        3'd2:    cbuf[k] <= k + 2 < 8 ? merged[(k + 2) % 8] : '0;
        3'd3:    cbuf[k] <= k + 3 < 8 ? merged[(k + 3) % 8] : '0;
        default: cbuf[k] <= k + 4 < 8 ? merged[(k + 4) % 8] : '0;
      endcase

  always_ff @(posedge clk or posedge rst)
    if (rst)             cbuf_count <= '0;
    else if (cbuf_flush) cbuf_count <= '0;
    else                 cbuf_count <= cbuf_count + 4'(pull) - 4'(take);

  // run_ok is head_state == H_RUN && !walking && !side_valid, kept as one
  // register from the next values of the three, so commit_go is one gate
  logic run_ok;

  assign commit_go = run_ok && cmd_free && !scan_acting;

  // Control token payload, collected a byte a cycle
  logic        ctl_busy;
  logic [3:0]  ctl_type;
  logic [3:0]  ctl_left;
  logic        ctl_due;       // every payload byte held
  logic [63:0] ctl_payload, pay_final;

  assign pay_final = {units[0][7:0], ctl_payload[63:8]};

  // A token with a payload acts one cycle after its last byte, from the
  // register, so slot and position never come straight from the buffer

  // Member output count for the distance check
  logic [15:0] member_count, count_lit, count_match;

  // Decode of the oldest units
  logic [2:0]  lit_run;
  logic        u0_lit, u0_match;
  logic [3:0]  u0_type;
  logic [3:0]  u0_plen;
  logic [14:0] match_dist_m1;
  logic [7:0]  match_len_m3;
  logic [15:0] match_dist;
  logic [8:0]  match_len;

  assign u0_lit   = !units[0][8];
  assign u0_match = units[0][8:7] == 2'b10;
  assign u0_type  = units[0][6:3];
  assign u0_plen  = 4'(ctl_payload_bytes(u0_type));

  assign match_dist_m1 = {units[0][6:0], units[1][7:0]};
  assign match_len_m3  = units[2][7:0];
  assign match_dist    = 16'(match_dist_m1) + 16'd1;
  assign match_len     = 9'(match_len_m3) + 9'd3;
  assign count_lit     = member_count + 16'(lit_run);
  assign count_match   = member_count + 16'(match_len);

  // Leading literals among the units held
  always_comb begin
    if (avail == 3'd0 || units[0][8])      lit_run = 3'd0;
    else if (avail == 3'd1 || units[1][8]) lit_run = 3'd1;
    else if (avail == 3'd2 || units[2][8]) lit_run = 3'd2;
    else if (avail == 3'd3 || units[3][8]) lit_run = 3'd3;
    else                                   lit_run = 3'd4;
  end

  // What this cycle commits. A match that reaches too far is taken but its
  // command is not marked valid, and the object end follows in the next
  // cycle from a register, so the distance compare stays off the other paths.
  typedef enum logic [2:0] {A_NONE, A_LIT, A_MATCH, A_FAR, A_CTL, A_COLLECT} act_t;

  act_t        act;
  logic        far_pending, far_seen;
  logic        ctl_fire, bare_fire, far_fire;

  assign far_seen = commit_go && !ctl_busy && !far_pending && avail >= 3'd3 && u0_match &&
                    16'(match_dist_m1) >= member_count;

  always_comb begin
    act  = A_NONE;
    take = 3'd0;
    if (commit_go && far_pending) begin
      act = A_FAR;
    end else if (commit_go && ctl_due) begin
      act = A_CTL;
    end else if (commit_go && avail != 3'd0) begin
      if (ctl_busy) begin
        take = 3'd1;
        act  = A_COLLECT;
      end else if (u0_lit) begin
        act  = A_LIT;
        take = lit_run;
      end else if (u0_match) begin
        if (avail >= 3'd3) begin
          act  = A_MATCH;
          take = 3'd3;
        end
      end else begin
        take = 3'd1;
        act  = (u0_plen == 4'd0) ? A_CTL : A_COLLECT;
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)                      far_pending <= 1'b0;
    else if (far_seen)            far_pending <= 1'b1;
    else if (far_fire)            far_pending <= 1'b0;

  // Control token effects, decoded from registers and the oldest unit only
  logic              do_hit, do_pass, do_mstart, do_mend, do_done, do_error, obj_end_now;
  logic [SLOT_W-1:0] ctl_slot;
  logic [7:0]        err_code;

  assign ctl_fire  = commit_go && !far_pending && ctl_due;
  assign bare_fire = commit_go && !far_pending && !ctl_busy && avail != 3'd0 && units[0][8:7] == 2'b11 &&
                     u0_plen == 4'd0;
  assign far_fire  = commit_go && far_pending;

  assign do_hit    = ctl_fire && ctl_type == CTL_HIT;
  assign do_pass   = ctl_fire && ctl_type == CTL_PASS;
  assign do_mend   = ctl_fire && ctl_type == CTL_MEMBER_END;
  assign do_error  = ctl_fire && ctl_type == CTL_ERROR;
  assign do_mstart = bare_fire && u0_type == CTL_MEMBER_START;
  assign do_done   = bare_fire && u0_type == CTL_OBJECT_DONE;
  assign ctl_slot  = ctl_payload[56 +: SLOT_W];
  assign err_code  = ctl_payload[31:24];

  assign obj_end_now = do_done || do_error || far_fire;
  assign cbuf_flush  = do_hit || obj_end_now;

  // Head object details
  logic [31:0] head_obj_id;
  bitpos_t     head_obj_start_pos;
  logic [7:0]  head_obj_status;
  logic [7:0]  end_status;
  logic [31:0] end_offset, err_offset;

  assign {head_obj_start_pos, head_obj_id} = o_head_mem[head_tag];
  assign head_obj_status = o_status[head_tag];

  // Offset of the error position, formed while the payload comes in. The
  // last payload byte is the top byte of the position.
  always_ff @(posedge clk)
    if (act == A_COLLECT) err_offset <= pay_final[63:32] - head_obj_start_pos;

  always_comb begin
    end_offset = 32'hFFFFFFFF;
    if (far_pending) begin
      end_status = ST_DIST_TOO_FAR;
    end else if (!ctl_busy) begin
      end_status = o_ended[head_tag] ? head_obj_status : ST_OK;
    end else begin
      end_offset = err_offset;
      if (err_code == ST_TRUNCATED && o_ended[head_tag] &&
          (head_obj_status == ST_FRAME_LOSS || head_obj_status == ST_LINK_DOWN))
        end_status = head_obj_status;
      else
        end_status = err_code;
    end
  end

  // ==========================================================================
  // Table, lanes, head and queue updates
  // ==========================================================================
  logic [SEG_SLOTS-1:0] rm_mask, rm_mask_q;
  logic                 insert;
  logic [SLOT_W-1:0]    ins_slot;
  logic [SEQ_W-1:0]     ins_seq;
  logic [TAG_W-1:0]     ins_tag;
  bitpos_t              ins_start;
  logic                 ins_obj_start;
  logic                 walk_pop;
  logic [LANES-1:0]     squash_now, ctl_lane_onehot;

  logic table_changed_rm;
  logic walk_drop;
  logic                 job_entry_ok, do_assign;
  logic [LANES-1:0]     job_lane_onehot;

  // Object end walk: table entries through the scan, then queued ones
  assign walk_pop = walking && job == J_DROP && scan_done && !best_found && !table_changed_q &&
                    q_head_valid && q_next_known && q_head_tag == walk_tag && !side_valid;

  assign walk_drop = walking && job == J_DROP && scan_done && best_found && !side_valid;

  assign q_pop = queue_move || walk_pop;

  assign insert        = direct_insert || queue_move;
  assign ins_slot      = free_slot;
  assign ins_seq       = direct_insert ? seq_next : q_head_seq;
  assign ins_tag       = direct_insert ? ev_tag : q_head_tag;
  assign ins_start     = direct_insert ? evh.pos : q_head_start;
  assign ins_obj_start = direct_insert ? ev_start : q_head_obj_start;

  always_comb begin
    rm_mask    = '0;
    squash_now = '0;
    if (do_hit || obj_end_now) rm_mask[head_slot] = 1'b1;
    // An assigned live segment always has its lane running it
    if (do_pass) begin
      rm_mask[ctl_slot] = 1'b1;
      if (t_assigned[ctl_slot]) squash_now = ctl_lane_onehot;
    end
    if (far_fire) squash_now = squash_now | head_onehot;
    if (walk_drop) begin
      rm_mask[best_slot] = 1'b1;
      if (t_assigned[best_slot]) squash_now = squash_now | (LANES'(1) << best_seq[LANE_W-1:0]);
    end
  end

  // Any control token that acts counts as a change. The wider condition
  // only restarts a scan that did not need it, and it stays off the
  // token decode.
  assign table_changed_rm = ctl_fire || far_fire ||
                            (commit_go && !ctl_busy && avail != 3'd0 && units[0][8:7] == 2'b11);
  assign table_changed    = table_changed_rm || walk_drop || insert;

  // A change restarts the scan in the next cycle. Neither commit nor an
  // insertion changes the table in a cycle where a finished scan acts, so a
  // result is never applied to a table it did not see.
  always_ff @(posedge clk or posedge rst)
    if (rst) table_changed_q <= 1'b0;
    else     table_changed_q <= table_changed;

  // A removal reaches t_valid one cycle late. The scan that restarts in the
  // cycle between does not look at any slot, and free slots are only taken
  // from the older t_valid, so the entry is never seen or reused early.
  always_ff @(posedge clk or posedge rst)
    if (rst) rm_mask_q <= '0;
    else     rm_mask_q <= rm_mask;


  // Scan completion results
  logic scan_act;

  assign scan_act = scan_done && !table_changed_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      t_valid     <= '0;
      t_assigned  <= '0;
      t_obj_start <= '0;
    end else begin
      t_valid <= t_valid & ~rm_mask_q;
      if (ins_q) begin
        t_valid[ins_q_slot]     <= 1'b1;
        t_assigned[ins_q_slot]  <= 1'b0;
        t_obj_start[ins_q_slot] <= ins_q_obj_start;
      end
      if (do_assign) t_assigned[job_slot] <= 1'b1;
    end

  // Wide fields in distributed RAM, one read port per use
  always_ff @(posedge clk)
    if (insert) begin
      t_seq[ins_slot]   <= ins_seq;
      t_tag[ins_slot]   <= ins_tag;
      t_start[ins_slot] <= ins_start;
    end


  // --------------------------------------------------------------------------
  // Objects
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (ev_start) o_head_mem[ev_tag] <= {evh.pos, evh.obj_id};

  always_ff @(posedge clk)
    if (ev_end) o_end_mem[cur_tag] <= evh.pos;

  always_ff @(posedge clk or posedge rst)
    if (rst)         o_status <= '0;
    else if (ev_end) o_status[cur_tag] <= evh.status;

  logic walk_finish;

  assign walk_finish = walking && job == J_DROP && scan_done && !best_found && !table_changed_q &&
                       !(q_head_valid && q_head_tag == walk_tag);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      o_live  <= '0;
      o_ended <= '0;
      o_zlib  <= '0;
      cur_tag  <= '0;
      cur_done <= 1'b0;
    end else begin
      if (ev_start) begin
        o_live[ev_tag]  <= 1'b1;
        o_ended[ev_tag] <= 1'b0;
        o_zlib[ev_tag]  <= evh.zlib;
        cur_tag         <= ev_tag;
        cur_done        <= 1'b0;
      end
      if (ev_end) begin
        o_ended[cur_tag] <= 1'b1;
        if (cur_done) o_live[cur_tag] <= 1'b0;
      end
      // A finished object keeps its tag until the scanner has closed it too
      if (walk_finish) begin
        if (walk_tag == cur_tag) cur_done <= 1'b1;
        if (o_ended[walk_tag]) o_live[walk_tag] <= 1'b0;
      end
    end

  // --------------------------------------------------------------------------
  // Scan engine
  // --------------------------------------------------------------------------
  // The entry chosen for assignment stays good until it is removed, which
  // also covers a slot that is freed and filled again during the search.
  // The removal is seen a cycle late, when the restarted scan cannot act.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      job_entry_ok <= 1'b0;
    else if (job == J_ASSIGN && scan_act && best_found && !walking)
      job_entry_ok <= 1'b1;
    else if (rm_mask_q[job_slot])
      job_entry_ok <= 1'b0;

  logic              start_job;
  job_t              next_job;

  assign start_job = job == J_NONE || scan_act || (walking && job != J_DROP);

  always_comb begin
    next_job = J_NONE;
    if (walking)                                   next_job = J_DROP;
    else if (head_state == H_NONE)                 next_job = J_HEAD;
    else if (|pend_pick)                           next_job = J_TGT;
    else if (|lane_free && |(t_valid & ~t_assigned)) next_job = J_ASSIGN;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      job        <= J_NONE;
      scan_idx   <= '0;
      at_end     <= 1'b0;
      acting_job <= 1'b0;
      scan_acting <= 1'b0;
      best_found <= 1'b0;
      best_slot  <= '0;
      best_seq   <= '0;
      job_tag    <= '0;
      job_x      <= '0;
      job_slot   <= '0;
      job_lane_onehot <= '0;
    end else if (job == J_ASSIGN && scan_act && best_found && !walking) begin
      // Second step: the target of the segment just chosen
      job        <= J_ATGT;
      scan_idx   <= '0;
      at_end     <= 1'b0;
      acting_job <= 1'b1;
      scan_acting <= 1'b0;
      best_found <= 1'b0;
      job_slot   <= best_slot;
      job_x      <= best_seq;
      job_tag    <= t_tag[best_slot];
      job_lane_onehot <= LANES'(1) << best_seq[LANE_W-1:0];
    end else if (start_job || (job == J_DROP && (walk_drop || walk_pop))) begin
      job        <= next_job;
      scan_idx   <= '0;
      at_end     <= 1'b0;
      acting_job <= next_job == J_TGT || next_job == J_HEAD;
      scan_acting <= 1'b0;
      best_found <= 1'b0;
      case (next_job)
        J_DROP: job_tag <= walk_tag;
        J_TGT: begin
          job_lane_onehot <= LANES'(1) << pend_lane;
          job_tag  <= l_tag[pend_lane];
          job_x    <= l_tgt_seq[pend_lane];
        end
        default: ;
      endcase
    end else if (table_changed_q) begin
      scan_idx   <= '0;
      at_end     <= 1'b0;
      scan_acting <= 1'b0;
      best_found <= 1'b0;
    end else if (!scan_done && job != J_NONE) begin
      scan_idx <= scan_idx + 5'd1;
      at_end   <= scan_idx == 5'(SCAN_END - 1);
      scan_acting <= scan_idx == 5'(SCAN_END - 1) && acting_job;
      if (e_match && (!best_found || seq_after(best_seq, e_seq))) begin
        best_found <= 1'b1;
        best_slot  <= e_slot;
        best_seq   <= e_seq;
      end
    end

  // The slot examined next is read from the table a cycle ahead. A write to
  // the table restarts the scan, so a stale read is never used.
  assign scan_restart = (job == J_ASSIGN && scan_act && best_found && !walking) || start_job ||
                        (job == J_DROP && (walk_drop || walk_pop)) || table_changed_q;

  // Both candidate slots are read, so the restart decision only selects.
  logic [SLOT_W-1:0] ahead;

  assign ahead = scan_idx[SLOT_W-1:0] + 1'b1;

  always_ff @(posedge clk) begin
    e_seq <= scan_restart ? t_seq[0] : t_seq[ahead];
    e_tag <= scan_restart ? t_tag[0] : t_tag[ahead];
  end

  // --------------------------------------------------------------------------
  // Lane ports
  // --------------------------------------------------------------------------
  logic [SEQ_W-1:0]  ins_q_seq;
  logic [TAG_W-1:0]  ins_q_tag;
  bitpos_t           ins_q_start;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ins_q       <= 1'b0;
      ins_q_obj_start <= 1'b0;
      ins_q_slot  <= '0;
      ins_q_seq   <= '0;
      ins_q_tag   <= '0;
      ins_q_start <= '0;
    end else begin
      ins_q       <= insert;
      ins_q_obj_start <= ins_obj_start;
      ins_q_slot  <= ins_slot;
      ins_q_seq   <= ins_seq;
      ins_q_tag   <= ins_tag;
      ins_q_start <= ins_start;
    end

  // Values loaded into the lane registers over shared buses. An insertion
  // restarts the table scan, so a scan result and a new segment never load
  // in the same cycle, and a scan result blocks scanner events, so an
  // assignment never meets an object end.
  logic              atgt_fire, tgt_fire, tgt_bus_valid, open_qh_first;
  logic [LANES-1:0]  assign_lane;
  bitpos_t           tgt_bus_pos, end_bus, open_limit, start_bus;
  logic [SLOT_W-1:0] tgt_bus_slot;
  logic [SEQ_W-1:0]  tgt_bus_seq;
  logic              end_bus_ended;

  assign atgt_fire     = job == J_ATGT && scan_act && job_entry_ok;
  assign tgt_fire      = job == J_TGT && scan_act;
  assign assign_lane   = atgt_fire ? (job_lane_onehot & lane_free) : '0;
  assign do_assign     = |assign_lane;

  assign tgt_bus_valid = ins_q || best_found;
  assign tgt_bus_pos   = ins_q ? ins_q_start : t_start[best_slot];
  assign tgt_bus_slot  = ins_q ? ins_q_slot  : best_slot;
  assign tgt_bus_seq   = ins_q ? ins_q_seq   : best_seq;
  assign end_bus       = ev_end ? evh.pos : o_end_mem[job_tag];
  assign end_bus_ended = ev_end || o_ended[job_tag];
  assign start_bus     = t_start[job_slot];

  // Limit of a lane whose object is still open, which is always the
  // current object. A held event lies after every queued segment, so the
  // queue head is first whenever the held event sets the frontier.
  assign open_qh_first   = q_head_valid && q_head_tag == cur_tag &&
                           ((evh_valid && evh_before_front) || q_head_before_front);
  assign open_limit      = open_qh_first ? q_head_start : frontier_eff;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic ins_here, end_here, tgt_done, qh_same;
    logic pick_start, pick_open, pick_queue, pick_end;

    // A lane without a target takes the first new segment of its object, one
    // cycle after the insertion. Its limit moves past that segment only in
    // the same cycle, because the limit is registered from the state before.
    assign ins_here = ins_q && l_active[l] && !lane_tgt_valid[l] && l_tag[l] == ins_q_tag;
    assign end_here = ev_end && l_tag[l] == cur_tag;
    assign tgt_done = tgt_fire && job_lane_onehot[l];

    // Lane state. A squash or a committed terminal token clears it one cycle
    // later, which only delays the next assignment.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        lane_done[l]         <= 1'b0;
        l_active[l]          <= 1'b0;
        l_pending[l]         <= 1'b0;
        l_assign_q[l]        <= 1'b0;
        l_tag[l]             <= '0;
        lane_squash[l]       <= 1'b0;
        lane_assign_valid[l] <= 1'b0;
      end else begin
        lane_squash[l]       <= squash_now[l];
        lane_done[l]         <= head_onehot[l] && (do_hit || do_done || do_error);
        lane_assign_valid[l] <= assign_lane[l];
        l_assign_q[l]        <= assign_lane[l];
        if (assign_lane[l]) begin
          l_active[l]  <= 1'b1;
          l_pending[l] <= 1'b0;
          l_tag[l]     <= job_tag;
        end else if (lane_squash[l] || lane_done[l]) begin
          l_active[l]  <= 1'b0;
          l_pending[l] <= 1'b0;
        end else if (lane_tgt_next[l] && l_active[l]) begin
          l_pending[l] <= 1'b1;
        end else if (tgt_done) begin
          l_pending[l] <= 1'b0;
        end
      end

    // Presented target and object end, untouched by a squash
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        l_ended[l]        <= 1'b0;
        l_end[l]          <= '0;
        l_tgt_seq[l]      <= '0;
        lane_tgt_valid[l] <= 1'b0;
        lane_tgt_pos[l]   <= '0;
        lane_tgt_slot[l]  <= '0;
      end else begin
        if (assign_lane[l] || tgt_done || ins_here) begin
          lane_tgt_valid[l] <= tgt_bus_valid;
          lane_tgt_pos[l]   <= tgt_bus_pos;
          lane_tgt_slot[l]  <= tgt_bus_slot;
          l_tgt_seq[l]      <= tgt_bus_seq;
        end
        if (assign_lane[l] || end_here) begin
          l_ended[l] <= end_bus_ended;
          l_end[l]   <= end_bus;
        end
      end

    // Limit: the object end once known, else the frontier, and never past
    // the first queued segment of the lane's own object. On assignment it is
    // the segment start for one cycle, until the lane's object is loaded.
    assign qh_same    = q_head_valid && q_head_tag == l_tag[l];
    assign pick_start = assign_lane[l];
    assign pick_open  = !assign_lane[l] && !l_ended[l];
    assign pick_queue = !assign_lane[l] && l_ended[l] && qh_same;
    assign pick_end   = !assign_lane[l] && l_ended[l] && !qh_same;

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        lane_limit_pos[l] <= '0;
        lane_limit_end[l] <= 1'b0;
      end else begin
        lane_limit_pos[l] <= ({BITPOS_W{pick_start}} & start_bus)    |
                             ({BITPOS_W{pick_open}}  & open_limit)   |
                             ({BITPOS_W{pick_queue}} & q_head_start) |
                             ({BITPOS_W{pick_end}}   & l_end[l]);
        lane_limit_end[l] <= pick_end;
      end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_assign_start     <= '0;
      lane_assign_obj_start <= 1'b0;
      lane_assign_zlib      <= 1'b0;
    end else if (do_assign) begin
      lane_assign_start     <= start_bus;
      lane_assign_obj_start <= t_obj_start[job_slot];
      lane_assign_zlib      <= o_zlib[job_tag];
    end


  // --------------------------------------------------------------------------
  // Head and commit state
  // --------------------------------------------------------------------------
  logic head_set, start_emit;

  assign head_set   = job == J_HEAD && scan_act && best_found && head_state == H_NONE;
  assign start_emit = head_state == H_START && cmd_free && !side_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      run_ok <= 1'b0;
    else
      run_ok <= !obj_end_now && !ev_drop && !(walking && !walk_finish) &&
                (head_state == H_RUN || start_emit || (head_set && !t_obj_start[best_slot]));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_state   <= H_NONE;
      head_slot    <= '0;
      head_tag     <= '0;
      head_onehot  <= '0;
      walking      <= 1'b0;
      walk_tag     <= '0;
      ctl_busy     <= 1'b0;
      ctl_type     <= '0;
      ctl_left     <= '0;
      ctl_due      <= 1'b0;
      ctl_payload  <= '0;
      ctl_lane_onehot <= '0;
      member_count <= '0;
    end else begin
      if (head_set) begin
        head_slot    <= best_slot;
        head_tag     <= t_tag[best_slot];
        head_onehot  <= LANES'(1) << best_seq[LANE_W-1:0];
        head_state   <= t_obj_start[best_slot] ? H_START : H_RUN;
      end

      if (start_emit) begin
        head_state   <= H_RUN;
        member_count <= '0;
      end

      // Control token collection. Every taken unit shifts into the payload
      // from the top, so the type unit itself falls below the last byte
      // and no clear is needed.
      if (act == A_COLLECT) begin
        ctl_payload     <= pay_final;
        ctl_lane_onehot <= LANES'(1) << t_seq[pay_final[56 +: SLOT_W]][LANE_W-1:0];
      end
      if (act == A_COLLECT && !ctl_busy) begin
        ctl_busy <= 1'b1;
        ctl_due  <= 1'b0;
        ctl_type <= u0_type;
        ctl_left <= u0_plen;
      end else if (act == A_COLLECT) begin
        ctl_left <= ctl_left - 4'd1;
        ctl_due  <= ctl_left == 4'd1;
      end else if (ctl_fire) begin
        ctl_busy <= 1'b0;
        ctl_due  <= 1'b0;
      end

      // Output count of the member. It stops once past the window size,
      // where no distance can exceed it.
      if (do_mstart)
        member_count <= '0;
      else if (act == A_LIT && !member_count[15])
        member_count <= count_lit;
      else if (act == A_MATCH && !member_count[15])
        member_count <= count_match;

      if (do_hit) begin
        head_slot    <= ctl_slot;
        head_onehot  <= ctl_lane_onehot;
      end

      if (obj_end_now) begin
        head_state <= H_NONE;
        walking    <= 1'b1;
        walk_tag   <= head_tag;
        ctl_busy   <= 1'b0;
        ctl_due    <= 1'b0;
      end else if (walk_finish) begin
        walking <= 1'b0;
      end
    end

  // --------------------------------------------------------------------------
  // Commit commands
  // --------------------------------------------------------------------------
  // Commands pass a stage register into a four-entry buffer, so the token
  // decode ends at a plain register and commit waits on a registered count,
  // never on cmd_ready from the window
  commit_cmd_t cmd_next, cmd_stage;
  logic        cmd_push, cmd_stage_valid;
  commit_cmd_t cmd_hold [4];
  logic [1:0]  cmd_rd, cmd_wr;
  logic [2:0]  cmd_count;

  always_comb begin
    // The command word is chosen from the held units and registers only.
    // Whether it is pushed follows the full decode.
    cmd_next = '0;
    if (start_emit) begin
      cmd_next.op   = CMD_MARK;
      cmd_next.mark = OQ_OBJ_START;
      cmd_next.data = {31'd0, o_zlib[head_tag], head_obj_id};
    end else if (!far_pending && !ctl_busy && u0_lit) begin
      cmd_next.op    = CMD_LIT;
      cmd_next.count = take;
      cmd_next.data  = {32'd0, units[3][7:0], units[2][7:0], units[1][7:0], units[0][7:0]};
    end else if (!far_pending && !ctl_busy && u0_match) begin
      cmd_next.op   = CMD_MATCH;
      cmd_next.data = {32'd0, match_dist, 7'd0, match_len};
    end else begin
      cmd_next.op = CMD_MARK;
      if (!far_pending && ctl_busy && ctl_type == CTL_MEMBER_END) begin
        cmd_next.mark = OQ_MEMBER_END;
        cmd_next.data = ctl_payload;
      end else if (!far_pending && !ctl_busy && u0_type == CTL_MEMBER_START) begin
        cmd_next.mark = OQ_MEMBER_START;
      end else begin
        cmd_next.mark = OQ_OBJ_END;
        cmd_next.data = {end_offset, 24'd0, end_status};
      end
    end
  end

  assign cmd_push = start_emit || act == A_LIT || (act == A_MATCH && !far_seen) ||
                    do_mstart || do_mend || obj_end_now;

  assign cmd       = cmd_hold[cmd_rd];
  assign cmd_valid = cmd_count != 3'd0;
  // Room is judged without the stage entry, which the fourth place covers
  always_ff @(posedge clk or posedge rst)
    if (rst) cmd_free <= 1'b1;
    else     cmd_free <= cmd_count + 3'(cmd_stage_valid) - 3'(cmd_valid && cmd_ready) <= 3'd2;

  always_ff @(posedge clk) begin
    cmd_stage <= cmd_next;
    if (cmd_stage_valid) cmd_hold[cmd_wr] <= cmd_stage;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_stage_valid <= 1'b0;
      cmd_rd          <= '0;
      cmd_wr          <= '0;
      cmd_count       <= '0;
    end else begin
      cmd_stage_valid <= cmd_push;
      if (cmd_stage_valid)        cmd_wr <= cmd_wr + 1'b1;
      if (cmd_valid && cmd_ready) cmd_rd <= cmd_rd + 1'b1;
      cmd_count <= cmd_count + 3'(cmd_stage_valid) - 3'(cmd_valid && cmd_ready);
    end

  // --------------------------------------------------------------------------
  // Drops on arrival and the segment trace
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      side_valid <= 1'b0;
      side_seq   <= '0;
      side_start <= '0;
      seq_next   <= '0;
    end else begin
      side_valid <= ev_drop;
      if (ev_drop) begin
        side_seq   <= seq_next;
        side_start <= evh.pos;
      end
      if (ev_start || ev_segment) seq_next <= seq_next + 1'b1;
    end

  // Two stages: the fate is noted first, and a table entry is read in the
  // next cycle from the noted slot. A removed slot is not written again
  // before that read.
  logic              tr_valid, tr_table;
  logic [SLOT_W-1:0] tr_slot;
  logic [SEQ_W-1:0]  tr_seq;
  bitpos_t           tr_start;
  logic              tr_obj_start;
  logic [1:0]        tr_outcome;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tr_valid     <= 1'b0;
      tr_table     <= 1'b0;
      tr_slot      <= '0;
      tr_seq       <= '0;
      tr_start     <= '0;
      tr_obj_start <= 1'b0;
      tr_outcome   <= TR_START;
    end else begin
      tr_valid <= side_valid || walk_drop || walk_pop || do_hit || do_pass || start_emit;
      tr_table <= !side_valid && !walk_pop;
      if (side_valid) begin
        tr_seq       <= side_seq;
        tr_start     <= side_start;
        tr_obj_start <= 1'b0;
        tr_outcome   <= TR_DROP;
      end else if (walk_pop) begin
        tr_seq       <= q_head_seq;
        tr_start     <= q_head_start;
        tr_obj_start <= q_head_obj_start;
        tr_outcome   <= TR_DROP;
      end else if (walk_drop) begin
        tr_slot    <= best_slot;
        tr_outcome <= TR_DROP;
      end else if (do_hit || do_pass) begin
        tr_slot    <= ctl_slot;
        tr_outcome <= do_hit ? TR_HIT : TR_PASS;
      end else begin
        tr_slot    <= head_slot;
        tr_outcome <= TR_START;
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trace_valid     <= 1'b0;
      trace_seq       <= '0;
      trace_lane      <= '0;
      trace_start     <= '0;
      trace_obj_start <= 1'b0;
      trace_outcome   <= TR_START;
    end else begin
      trace_valid   <= tr_valid;
      trace_outcome <= tr_outcome;
      if (tr_table) begin
        trace_seq       <= t_seq[tr_slot];
        trace_lane      <= t_seq[tr_slot][LANE_W-1:0];
        trace_start     <= t_start[tr_slot];
        trace_obj_start <= t_obj_start[tr_slot];
      end else begin
        trace_seq       <= tr_seq;
        trace_lane      <= tr_seq[LANE_W-1:0];
        trace_start     <= tr_start;
        trace_obj_start <= tr_obj_start;
      end
    end

  // Nothing before the head segment's start is read again. The start is
  // taken from the trace of the segment that became the head, a few cycles
  // after the change, which only holds the ring a little longer.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      ring_release <= '0;
    else if (trace_valid && (trace_outcome == TR_START || trace_outcome == TR_HIT))
      ring_release <= bytepos_t'(trace_start[BITPOS_W-1:3]) & ~bytepos_t'(63);

  // --------------------------------------------------------------------------
  // Queue bookkeeping
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      q_head_seq <= '0;
      q_prev_tag <= '0;
    end else if (q_pop) begin
      q_head_seq <= q_head_seq + 1'b1;
      q_prev_tag <= q_head_tag;
    end else if (q_push && !q_head_valid) begin
      q_head_seq <= seq_next;
      q_prev_tag <= cur_tag;
    end

  // ==========================================================================
  // Lane read requests, head lane first, then round robin
  // ==========================================================================
  // The first request above the last one served, else the first of all.
  // The head lane overrides both.
  logic [LANES-1:0]  rr_above, rd_upper, rd_pick;
  logic              rd_any, rd_load;

  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] v);
    return v & (~v + 1'b1);
  endfunction

  assign rd_upper = lane_rd_req_valid & rr_above;
  assign rd_any   = |lane_rd_req_valid;

  always_comb begin
    if (head_state == H_RUN && |(lane_rd_req_valid & head_onehot)) rd_pick = head_onehot;
    else if (|rd_upper)                                             rd_pick = lowest(rd_upper);
    else                                                            rd_pick = lowest(lane_rd_req_valid);
  end

  assign rd_load           = rd_any && (!rdreq_valid || rdreq_ready);
  assign lane_rd_req_ready = rd_load ? rd_pick : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rdreq_valid <= 1'b0;
      rdreq_id    <= '0;
      rdreq_gen   <= '0;
      rdreq_burst <= '0;
      rr_above    <= '0;
    end else begin
      if (rdreq_ready) rdreq_valid <= 1'b0;
      if (rd_load) begin
        logic [3:0]       id;
        logic [GEN_W-1:0] gen;
        logic [18:0]      burst;
        id    = '0;
        gen   = '0;
        burst = '0;
        for (int l = 0; l < LANES; l++)
          if (rd_pick[l]) begin
            id    = id | 4'(l);
            gen   = gen | lane_rd_req_gen[l];
            burst = burst | lane_rd_req_burst[l];
          end
        rdreq_valid <= 1'b1;
        rdreq_id    <= id;
        rdreq_gen   <= gen;
        rdreq_burst <= burst;
        rr_above    <= ~((rd_pick << 1) - 1'b1);
      end
    end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [31:0] bytes_lit, bytes_match;
  logic        unused_reg_bits;

  // Word addresses, and SEG_MIN is 24 bits wide
  assign unused_reg_bits = &{1'b0, reg_addr[1:0], reg_wdata[31:24]};
  logic [31:0] stat_segments, stat_hits, stat_passes, stat_gaps, stat_prefilter,
               stat_valid_count, stat_objects, stat_bytes;

  assign bytes_lit   = stat_bytes + 32'(lit_run);
  assign bytes_match = stat_bytes + 32'(match_len);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seg_min_bytes  <= 24'd8192;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
      stat_segments  <= '0;
      stat_hits      <= '0;
      stat_passes    <= '0;
      stat_gaps      <= '0;
      stat_prefilter <= '0;
      stat_valid_count <= '0;
      stat_objects   <= '0;
      stat_bytes     <= '0;
    end else begin
      reg_ack <= reg_req;
      if (reg_req) begin
        case (reg_addr[11:2])
          10'h000: reg_rdata <= {8'd0, seg_min_bytes};
          10'h001: reg_rdata <= stat_segments;
          10'h002: reg_rdata <= stat_hits;
          10'h003: reg_rdata <= stat_passes;
          10'h004: reg_rdata <= stat_gaps;
          10'h005: reg_rdata <= stat_prefilter;
          10'h006: reg_rdata <= stat_valid_count;
          10'h007: reg_rdata <= stat_objects;
          10'h008: reg_rdata <= stat_bytes;
          default: reg_rdata <= '0;
        endcase
        // Values below 128 act as 128, so that segment starts are never
        // closer than two read bursts
        if (reg_we && reg_addr[11:2] == 10'h000)
          seg_min_bytes <= (reg_wdata[23:0] < 24'd128) ? 24'd128 : reg_wdata[23:0];
      end

      if (ev_start || ev_segment) stat_segments  <= stat_segments + 32'd1;
      if (do_hit)                 stat_hits      <= stat_hits + 32'd1;
      if (do_pass)                stat_passes    <= stat_passes + 32'd1;
      if (stat_scan_gap)          stat_gaps      <= stat_gaps + 32'd1;
      if (stat_prefilter_pass)    stat_prefilter <= stat_prefilter + 32'd1;
      if (stat_validated)         stat_valid_count <= stat_valid_count + 32'd1;
      if (obj_end_now)            stat_objects   <= stat_objects + 32'd1;
      if (act == A_LIT)           stat_bytes     <= bytes_lit;
      else if (act == A_MATCH && !far_seen) stat_bytes <= bytes_match;
    end

endmodule
