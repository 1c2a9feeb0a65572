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

  // Lane links. Every input is taken into a register on arrival and every
  // output leaves from a register, so the wires to the lane links carry no
  // logic at either end. Targets and limits go out on shared buses with a
  // load strobe for each lane, and the link of each lane keeps its own.
  output logic    [LANES-1:0]        lane_assign_valid,
  output bitpos_t                    lane_assign_start,
  output logic                       lane_assign_obj_start,
  output logic                       lane_assign_zlib,
  input  logic    [LANES-1:0]        lane_idle,
  output logic    [LANES-1:0]        lane_squash,
  output logic    [LANES-1:0]        lane_tgt_load,
  output logic                       lane_tgt_valid,
  output bitpos_t                    lane_tgt_pos,
  output logic    [SLOT_W-1:0]       lane_tgt_slot,
  input  logic    [LANES-1:0]        lane_tgt_next,
  output logic    [LANES-1:0]        lane_limit_load,
  output logic    [LANES-1:0]        lane_limit_shared,
  output logic    [LANES-1:0]        lane_limit_end,
  output bitpos_t                    lane_limit_open,
  output bitpos_t                    lane_limit_other,
  output logic    [LANES-1:0]        lane_unit_enable,
  output logic                       lane_unit_credit,
  input  unit_t   [LANES-1:0][3:0]   lane_units,
  input  logic    [LANES-1:0][2:0]   lane_unit_count,

  // Lane read requests toward the DMA, head lane first
  input  logic    [LANES-1:0]        lane_rd_want,
  output logic    [LANES-1:0]        lane_rd_grant,
  input  logic    [LANES-1:0]        lane_rd_sent,
  input  logic    [LANES-1:0][18:0]  lane_rd_req_burst,
  input  logic    [LANES-1:0][GEN_W-1:0] lane_rd_req_gen,
  input  logic    [LANES-1:0]        lane_rd_req_live,
  output logic                       rdreq_valid,
  input  logic                       rdreq_ready,
  output logic    [3:0]              rdreq_id,
  output logic    [GEN_W-1:0]        rdreq_gen,
  output logic    [18:0]             rdreq_burst,

  // Commit commands to the window
  output commit_cmd_t                cmd,
  output logic                       cmd_valid,
  input  logic                       cmd_ready,

  // Ring space free for writing, and queue pressure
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

  function automatic logic [LANES-1:0] lowest(input logic [LANES-1:0] v);
    return v & (~v + 1'b1);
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
  // Objects start, end and are released in order, so the live tags are
  // one run ending at cur_tag, and every live object but the current one
  // has seen its end
  logic [OBJECTS-1:0] o_zlib;
  logic [TAG_W:0]     o_live_count;
  logic               cur_ended;
  logic [TAG_W-1:0]   cur_tag;
  logic               cur_done;
  logic [31:0]        o_head_mem [OBJECTS];   // object id
  bitpos_t            o_end_mem  [OBJECTS];
  logic [7:0]         o_status   [OBJECTS];   // read only once the object has ended

  // Lanes
  logic    [LANES-1:0]             l_active, l_ended, l_pending;
  logic    [LANES-1:0][SEQ_W-1:0]  l_tgt_seq;
  logic    [LANES-1:0][TAG_W-1:0]  l_tag;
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

  // ==========================================================================
  // Arrival registers
  // ==========================================================================
  // Scanner and lane outputs cross a quarter of the die or more, so each
  // lands in a plain register here before any logic reads it
  scan_event_t                    ev_in;
  logic                           ev_in_valid;
  bitpos_t                        frontier_in, frontier_q, frontier_eff;
  logic                           stat_prefilter_in, stat_validated_in, stat_scan_gap_in;
  logic    [LANES-1:0]            idle_in, tgt_next_in, rd_want_in, rd_sent_in, rd_live_in;
  unit_t   [LANES-1:0][3:0]       units_in;
  logic    [LANES-1:0][2:0]       count_in;
  logic    [LANES-1:0][18:0]      rd_burst_in;
  logic    [LANES-1:0][GEN_W-1:0] rd_gen_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_in_valid       <= 1'b0;
      frontier_in       <= '0;
      frontier_q        <= '0;
      stat_prefilter_in <= 1'b0;
      stat_validated_in <= 1'b0;
      stat_scan_gap_in  <= 1'b0;
      idle_in           <= '1;
      tgt_next_in       <= '0;
      rd_want_in        <= '0;
      rd_sent_in        <= '0;
      count_in          <= '0;
    end else begin
      ev_in_valid       <= ev_valid;
      frontier_in       <= frontier;
      frontier_q        <= frontier_in;
      stat_prefilter_in <= stat_prefilter_pass;
      stat_validated_in <= stat_validated;
      stat_scan_gap_in  <= stat_scan_gap;
      idle_in           <= lane_idle;
      tgt_next_in       <= lane_tgt_next;
      rd_want_in        <= lane_rd_want;
      rd_sent_in        <= lane_rd_sent;
      count_in          <= lane_unit_count;
    end

  always_ff @(posedge clk) begin
    ev_in       <= ev;
    units_in    <= lane_units;
    rd_burst_in <= lane_rd_req_burst;
    rd_gen_in   <= lane_rd_req_gen;
    rd_live_in  <= lane_rd_req_live;
  end

  // A lane's idle flag shows an assignment or a squash only five cycles
  // after the arbiter issued it, and a tgt_next sent before a squash reached
  // the lane can arrive a cycle later still, so the lane is not offered
  // again for six cycles
  logic [LANES-1:0][5:0] settle;

  for (genvar l = 0; l < LANES; l++) begin : g_free
    assign lane_free[l] = !l_active[l] && idle_in[l] && !lane_done[l] && settle[l] == '0;
  end

  // ==========================================================================
  // Segment queue
  // ==========================================================================
  logic              q_push, q_pop, q_full, q_head_valid, q_next_known;
  logic [35:0]       q_push_data, q_head_data;
  logic [10:0]       q_count;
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
    .mark_pos   (frontier_q),
    .head_before_mark (q_head_before_front),
    .count      (q_count)
  );

  // Queue words carry the object tag, and a tag that differs from the one
  // before marks an object start
  assign {q_head_tag, q_head_start} = q_head_data;
  assign q_head_obj_start = q_head_tag != q_prev_tag;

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
  logic                 ins_q, ins_q_obj_start, insert;
  logic [SLOT_W-1:0]    ins_q_slot;
  logic [SEG_SLOTS-1:0] slots_used, rm_mask, rm_mask_q;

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
  // handled in this cycle, must be free
  always_ff @(posedge clk or posedge rst)
    if (rst) obj_room <= 1'b1;
    else     obj_room <= o_live_count <= (TAG_W+1)'(OBJECTS - 2);

  // Queue pressure, or objects near the tag limit. Small objects run out of
  // tags long before the queue fills, and the scanner would then stall with
  // no PAUSE sent, so PAUSE is also asked for with four tags left.
  localparam int OBJECTS_HIGH = OBJECTS - 5;

  always_ff @(posedge clk or posedge rst)
    if (rst) seg_queue_high <= 1'b0;
    else     seg_queue_high <= q_count >= 11'd768 || o_live_count >= (TAG_W+1)'(OBJECTS_HIGH);

  function automatic logic o_ended(input logic [TAG_W-1:0] tag);
    return tag != cur_tag || cur_ended;
  endfunction

  // Events wait in a holding register. The tag is fixed on loading, because
  // no other event is handled in between. ev_ready is a register and is
  // raised for one cycle at a time, only while the holding register is
  // empty, so an event accepted by the scanner always finds it free when it
  // lands a cycle later.
  scan_event_t      evh;
  logic             evh_valid, q_room, ready_seen, ev_landed;
  logic [TAG_W-1:0] evh_tag;

  assign ev_landed = ev_in_valid && ready_seen;
  assign ev_take   = evh_valid && !walking && !side_valid && q_room && obj_room && !scan_acting && !ins_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ev_ready   <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ev_ready   <= !ev_ready && !ev_landed && !evh_valid;
      ready_seen <= ev_ready;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      evh_valid <= 1'b0;
      evh       <= '0;
      evh_tag   <= '0;
    end else if (ev_landed) begin
      evh_valid <= 1'b1;
      evh       <= ev_in;
      evh_tag   <= (ev_in.kind == EV_OBJ_START) ? cur_tag + 1'b1 : cur_tag;
    end else if (ev_take) begin
      evh_valid <= 1'b0;
    end

  // Room for one more entry, judged a cycle early
  always_ff @(posedge clk or posedge rst)
    if (rst) q_room <= 1'b1;
    else     q_room <= !q_full && q_count < 11'd1020;

  assign ev_start   = ev_take && evh.kind == EV_OBJ_START;
  assign ev_segment = ev_take && evh.kind == EV_SEGMENT;
  assign ev_end     = ev_take && evh.kind == EV_OBJ_END;
  assign ev_tag     = evh_tag;
  assign ev_drop    = ev_segment && cur_done;
  assign ev_insert  = (ev_start || ev_segment) && !ev_drop;

  // The frontier already counts an event that waits in the holding register,
  // so the limit stops at that event until it has been handled. An event
  // accepted by the scanner is in ev_in for exactly one cycle, in which
  // frontier_in does not yet count it, and in evh after that.
  logic evh_before_front;

  assign evh_before_front = pos_before(evh.pos, frontier_q);
  assign frontier_eff     = (evh_valid && evh_before_front) ? evh.pos : frontier_q;

  // Every segment passes the queue, whose head register is loaded in the
  // cycle a segment enters it empty, and moves to the table from there
  logic queue_move;

  assign q_push      = ev_insert;
  assign q_push_data = {ev_tag, evh.pos};
  assign queue_move  = !walking && !scan_acting && !ins_q && q_head_valid && q_next_known && !table_full;

  // ==========================================================================
  // Table scan
  // ==========================================================================
  // One search unit serves every lookup, one slot a cycle, and starts again
  // whenever the table changes under it. A lane waiting on a result is held
  // by its own rules, so the latency costs only time.
  typedef enum logic [2:0] {J_NONE, J_DROP, J_HEAD, J_TGT, J_ASSIGN, J_ATGT} job_t;

  job_t              job;
  logic [3:0]        scan_count;
  logic [SLOT_W-1:0] scan_slot;
  logic              best_found;
  logic [SLOT_W-1:0] best_slot;
  logic [SEQ_W-1:0]  best_seq;
  logic [TAG_W-1:0]  job_tag;
  logic [SEQ_W-1:0]  job_x;
  logic [SLOT_W-1:0] job_slot;
  bitpos_t           job_start, t_start_rd;
  logic              table_changed, table_changed_q, scan_done;

  logic [SLOT_W-1:0] e_slot;
  logic              e_match, e_after_x, e_head, scan_acting_d;
  logic [SEQ_W-1:0]  e_seq;
  logic [TAG_W-1:0]  e_tag;

  assign e_slot    = scan_slot;
  // Kept as registers beside the index, so the end of a scan is a flop
  logic at_end, acting_job;

  assign scan_done = at_end;

  always_comb begin
    e_match = 1'b0;
    case (job)
      J_DROP:          e_match = t_valid[e_slot] && e_tag == job_tag;
      J_HEAD:          e_match = t_valid[e_slot];
      J_TGT, J_ATGT:   e_match = t_valid[e_slot] && e_tag == job_tag && e_after_x && !e_head;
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
      if (pend_pick[l]) pend_lane = LANE_W'(l);
  end

  // ==========================================================================
  // Commit
  // ==========================================================================
  // The head lane's link sends its units in groups of up to four, one group
  // for each credit. Groups wait in a receive queue in LUT RAM, and a credit
  // goes back to the links whenever a group leaves it. Only the head lane's
  // link is enabled, so the arrivals of all lanes are simply ORed.
  // A group is moved into the unit buffer only as a whole, and it may use
  // the places that this cycle's take frees. Judged before the take, a
  // buffer of five would leave a full group waiting, and a run of matches
  // would commit only four in five cycles.
  localparam int RX_SLOTS = 16;
  localparam int CBUF     = 8;

  logic              lane_ready, cmd_free, commit_go;
  unit_t [CBUF-1:0]  cbuf;
  logic [3:0]        cbuf_count;
  logic [4:0]        take_is, fits_for;
  logic [4:0][CBUF-1:0]      keep_for;
  logic [4:0][CBUF-1:0][1:0] slot_for;
  logic [CBUF-1:0]           keep;
  logic [CBUF-1:0][1:0]      slot;
  logic [2:0]        pull, take;
  unit_t [3:0]       units, group_units;
  logic [2:0]        group_count;
  logic [CBUF+3:0]   have;          // have[j]: place j holds a unit
  logic              cbuf_flush;

  unit_t [3:0]       rx_units;
  logic [2:0]        rx_count;
  logic [38:0]       rx_mem [RX_SLOTS];
  logic [3:0]        rx_wr, rx_rd;
  logic              rx_write, rx_pop;

  always_comb begin
    rx_units = '0;
    rx_count = '0;
    for (int l = 0; l < LANES; l++) begin
      rx_units = rx_units | units_in[l];
      rx_count = rx_count | count_in[l];
    end
  end

  // Groups that arrive while no head runs are the rest of a squashed head
  // lane's units, and are dropped
  assign rx_write = rx_count != 3'd0 && head_state == H_RUN;

  always_ff @(posedge clk)
    if (rx_write) rx_mem[rx_wr] <= {rx_count, rx_units};

  assign {group_count, group_units} = rx_mem[rx_rd];

  // The head lane runs its own segment. Taken a cycle late, which only
  // delays the first pull, because nothing waits in the receive queue once
  // the head moves on.
  always_ff @(posedge clk or posedge rst)
    if (rst) lane_ready <= 1'b0;
    else     lane_ready <= head_state == H_RUN && |(l_active & head_onehot) && t_assigned[head_slot];

  assign rx_pop     = lane_ready && rx_wr != rx_rd && |(take_is & fits_for);
  assign pull       = rx_pop ? group_count : 3'd0;
  assign units      = cbuf[3:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rx_wr            <= '0;
      rx_rd            <= '0;
      lane_unit_credit <= 1'b0;
      lane_unit_enable <= '0;
    end else begin
      if (cbuf_flush) begin
        rx_wr <= '0;
        rx_rd <= '0;
      end else begin
        if (rx_write) rx_wr <= rx_wr + 4'd1;
        if (rx_pop)   rx_rd <= rx_rd + 4'd1;
      end
      lane_unit_credit <= rx_pop;
      lane_unit_enable <= lane_ready ? head_onehot : '0;
    end

  // Held units followed by the lane's units, then shifted by the take.
  // Places past the count hold stale units.
  // Every decision that depends on the take is formed for each of its five
  // values from registers, so the decode only selects among them

  always_comb begin
    for (int t = 0; t < 5; t++) begin
      take_is[t]  = take == 3'(t);
      fits_for[t] = 4'(group_count) + cbuf_count <= 4'(CBUF + t);
      for (int k = 0; k < CBUF; k++) begin
        keep_for[t][k] = have[k + t];
        slot_for[t][k] = 2'(4'(k + t) - cbuf_count);
      end
    end
    keep = '0;
    slot = '0;
    for (int t = 0; t < 5; t++)
      if (take_is[t]) begin
        keep = keep | keep_for[t];
        slot = slot | slot_for[t];
      end
  end


  always_ff @(posedge clk)
    for (int k = 0; k < CBUF; k++) begin
      logic [3:0] from;
      from = 4'(k) + 4'(take);
      if (keep[k]) cbuf[k] <= cbuf[from < 4'(CBUF) ? from[2:0] : 3'(CBUF - 1)];
      else         cbuf[k] <= group_units[slot[k]];
    end

  logic [3:0] cbuf_count_d;

  assign cbuf_count_d = cbuf_flush ? 4'd0 : cbuf_count + 4'(pull) - 4'(take);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cbuf_count <= '0;
      have       <= '0;
    end else begin
      cbuf_count <= cbuf_count_d;
      for (int j = 0; j < CBUF + 4; j++) have[j] <= 4'(j) < cbuf_count_d;
    end

  // commit_go is head_state == H_RUN && !walking && !side_valid, with room
  // for commands and no scan result acting, kept as one register from the
  // next values of its terms
  logic run_ok_d, cmd_free_d;

  always_ff @(posedge clk or posedge rst)
    if (rst) commit_go <= 1'b0;
    else     commit_go <= run_ok_d && cmd_free_d && !scan_acting_d;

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
  logic [15:0] member_count;
  logic [8:0]  out_bytes;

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
  assign out_bytes     = u0_lit ? 9'(lit_run) : match_len;

  // Leading literals among the units held
  always_comb begin
    if (!have[0] || units[0][8])      lit_run = 3'd0;
    else if (!have[1] || units[1][8]) lit_run = 3'd1;
    else if (!have[2] || units[2][8]) lit_run = 3'd2;
    else if (!have[3] || units[3][8]) lit_run = 3'd3;
    else                                   lit_run = 3'd4;
  end

  // What this cycle commits. A match that reaches too far is taken but its
  // command is not marked valid, and the object end follows in the next
  // cycle from a register, so the distance compare stays off the other paths.
  typedef enum logic [2:0] {A_NONE, A_LIT, A_MATCH, A_FAR, A_CTL, A_COLLECT} act_t;

  act_t        act;
  logic        far_pending, far_seen;
  logic        ctl_fire, bare_fire, far_fire;

  assign far_seen = commit_go && !ctl_busy && !far_pending && have[2] && u0_match &&
                    16'(match_dist_m1) >= member_count;

  always_comb begin
    act  = A_NONE;
    take = 3'd0;
    if (commit_go && far_pending) begin
      act = A_FAR;
    end else if (commit_go && ctl_due) begin
      act = A_CTL;
    end else if (commit_go && have[0]) begin
      if (ctl_busy) begin
        take = 3'd1;
        act  = A_COLLECT;
      end else if (u0_lit) begin
        act  = A_LIT;
        take = lit_run;
      end else if (u0_match) begin
        if (have[2]) begin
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
  assign bare_fire = commit_go && !far_pending && !ctl_busy && have[0] && units[0][8:7] == 2'b11 &&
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
  // Nothing follows a hit or a terminal token in the head lane's units, and
  // commit waits after an object end, so the unit buffer and the receive
  // queue are cleared a cycle later, which drops the rest of a head lane
  // squashed for a far match
  always_ff @(posedge clk or posedge rst)
    if (rst) cbuf_flush <= 1'b0;
    else     cbuf_flush <= do_hit || obj_end_now;

  // Head object details
  logic [31:0] head_obj_id;
  bitpos_t     head_obj_start_pos;
  logic [7:0]  head_obj_status;
  logic [7:0]  end_status;
  logic [31:0] end_offset, err_offset;

  assign head_obj_id = o_head_mem[head_tag];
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
      end_status = o_ended(head_tag) ? head_obj_status : ST_OK;
    end else begin
      end_offset = err_offset;
      if (err_code == ST_TRUNCATED && o_ended(head_tag) &&
          (head_obj_status == ST_FRAME_LOSS || head_obj_status == ST_LINK_DOWN))
        end_status = head_obj_status;
      else
        end_status = err_code;
    end
  end

  // ==========================================================================
  // Table, lanes, head and queue updates
  // ==========================================================================
  logic [SLOT_W-1:0]    ins_slot;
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

  assign insert        = queue_move;
  assign ins_slot      = free_slot;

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
                            (commit_go && !ctl_busy && have[0] && units[0][8:7] == 2'b11);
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
      t_seq[ins_slot]   <= q_head_seq;
      t_tag[ins_slot]   <= q_head_tag;
      t_start[ins_slot] <= q_head_start;
    end


  // --------------------------------------------------------------------------
  // Objects
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (ev_start) o_head_mem[ev_tag] <= evh.obj_id;

  always_ff @(posedge clk)
    if (ev_end) o_end_mem[cur_tag] <= evh.pos;

  always_ff @(posedge clk)
    if (ev_end) o_status[cur_tag] <= evh.status;

  logic walk_finish;

  assign walk_finish = walking && job == J_DROP && scan_done && !best_found && !table_changed_q &&
                       !(q_head_valid && q_head_tag == walk_tag);

  // A finished object keeps its tag until the scanner has closed it too.
  // A start and a release never meet, because events wait while a walk runs.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      o_live_count <= '0;
      o_zlib       <= '0;
      cur_tag      <= '0;
      cur_done     <= 1'b0;
      cur_ended    <= 1'b0;
    end else begin
      if (ev_start) begin
        o_live_count   <= o_live_count + 1'b1;
        o_zlib[ev_tag] <= evh.zlib;
        cur_tag        <= ev_tag;
        cur_done       <= 1'b0;
        cur_ended      <= 1'b0;
      end
      if (ev_end) begin
        cur_ended <= 1'b1;
        if (cur_done) o_live_count <= o_live_count - 1'b1;
      end
      if (walk_finish) begin
        if (walk_tag == cur_tag) cur_done <= 1'b1;
        if (o_ended(walk_tag)) o_live_count <= o_live_count - 1'b1;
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

  // The first cycle after a restart only lets the compare against job_x
  // settle, so the compare can be taken from a register
  logic assign_step, job_start_now, scan_examine, scan_warm;

  assign assign_step   = job == J_ASSIGN && scan_act && best_found && !walking;
  assign job_start_now = start_job || (job == J_DROP && (walk_drop || walk_pop));
  assign scan_examine  = !assign_step && !job_start_now && !table_changed_q && !scan_done && job != J_NONE;
  assign scan_acting_d = scan_examine && scan_warm && scan_count == 4'(SCAN_END - 1) && acting_job;

  always_ff @(posedge clk or posedge rst)
    if (rst) scan_warm <= 1'b0;
    else     scan_warm <= scan_examine;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      job        <= J_NONE;
      scan_count <= '0;
      at_end     <= 1'b0;
      acting_job <= 1'b0;
      scan_acting <= 1'b0;
      best_found <= 1'b0;
      best_slot  <= '0;
      best_seq   <= '0;
      job_tag    <= '0;
      job_x      <= '0;
      job_slot   <= '0;
      job_start  <= '0;
      job_lane_onehot <= '0;
    end else if (assign_step) begin
      // Second step: the target of the segment just chosen
      job        <= J_ATGT;
      scan_count <= '0;
      at_end     <= 1'b0;
      acting_job <= 1'b1;
      scan_acting <= 1'b0;
      best_found <= 1'b0;
      job_slot   <= best_slot;
      job_start  <= t_start_rd;
      job_x      <= best_seq;
      job_tag    <= t_tag[best_slot];
      job_lane_onehot <= LANES'(1) << best_seq[LANE_W-1:0];
    end else if (job_start_now) begin
      job        <= next_job;
      scan_count <= '0;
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
      scan_count <= '0;
      at_end     <= 1'b0;
      scan_acting <= 1'b0;
      best_found <= 1'b0;
    end else if (scan_examine && scan_warm) begin
      scan_count  <= scan_count + 4'd1;
      at_end      <= scan_count == 4'(SCAN_END - 1);
      scan_acting <= scan_acting_d;
      if (e_match && (!best_found || seq_after(best_seq, e_seq))) begin
        best_found <= 1'b1;
        best_slot  <= e_slot;
        best_seq   <= e_seq;
      end
    end

  // The slot under examination advances every cycle, whether a scan runs
  // or not, and its entry is read from the table a cycle ahead. A scan
  // examines the sixteen slots that follow its restart, in whatever order
  // they come, because it keeps the lowest sequence number it finds. A
  // write to the table restarts the scan, so a stale read is never used.
  always_ff @(posedge clk or posedge rst)
    if (rst) scan_slot <= '0;
    else     scan_slot <= scan_slot + 1'b1;

  // The head segment keeps its number while any count of later segments is
  // passed, so after half the sequence space it would read as later than a
  // target. It is never a target and is left out of target searches.
  always_ff @(posedge clk) begin
    e_seq     <= t_seq[scan_slot + 1'b1];
    e_tag     <= t_tag[scan_slot + 1'b1];
    e_after_x <= seq_after(t_seq[scan_slot + 1'b1], job_x);
    e_head    <= head_state != H_NONE && scan_slot + 1'b1 == head_slot;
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
      ins_q_obj_start <= q_head_obj_start;
      ins_q_slot  <= ins_slot;
      ins_q_seq   <= q_head_seq;
      ins_q_tag   <= q_head_tag;
      ins_q_start <= q_head_start;
    end

  // Values loaded into the lane registers over shared buses. An insertion
  // restarts the table scan, so a scan result and a new segment never load
  // in the same cycle, and a scan result blocks scanner events, so an
  // assignment never meets an object end.
  logic              atgt_fire, tgt_fire, tgt_bus_valid, open_qh_first;
  logic [LANES-1:0]  assign_lane;
  bitpos_t           tgt_bus_pos, open_limit, side_bus;
  logic [SLOT_W-1:0] tgt_bus_slot;
  logic [SEQ_W-1:0]  tgt_bus_seq;

  // The chosen lane's free flag is taken a cycle old. A free lane stays
  // free until it is assigned, and the chosen lane is fixed for the whole
  // target search, so the old flag is exact whenever the search acts.
  logic job_lane_free;

  always_ff @(posedge clk or posedge rst)
    if (rst) job_lane_free <= 1'b0;
    else     job_lane_free <= |(job_lane_onehot & lane_free);

  assign atgt_fire     = job == J_ATGT && scan_act && job_entry_ok;
  assign tgt_fire      = job == J_TGT && scan_act;

  // l_pending clears a cycle after the search acts, so the lane of a running
  // search is left out of the next pick. A second search for it would start
  // from the old target and, when it ended, present the passed target again.
  // The next pick is used only when that search acts or a walk starts, so
  // the job register stands in for the acting flag.
  assign pend_pick     = l_pending & ~(job == J_TGT ? job_lane_onehot : '0);
  assign do_assign     = atgt_fire && job_lane_free;
  assign assign_lane   = do_assign ? job_lane_onehot : '0;

  assign tgt_bus_valid = ins_q || best_found;
  assign tgt_bus_pos   = ins_q ? ins_q_start : t_start_rd;
  assign tgt_bus_slot  = ins_q ? ins_q_slot  : best_slot;
  assign tgt_bus_seq   = ins_q ? ins_q_seq   : best_seq;

  // Limit of a lane whose object is still open, which is always the
  // current object. A held event lies after every queued segment, so the
  // queue head is first whenever the held event sets the frontier.
  assign open_qh_first   = q_head_valid && q_head_tag == cur_tag &&
                           ((evh_valid && evh_before_front) || q_head_before_front);
  assign open_limit      = open_qh_first ? q_head_start : frontier_eff;

  // Every other limit comes over one shared bus. It carries the segment
  // start of an assignment, else the object end that lanes wait for, else
  // the start of the first queued segment. A lane that misses its value
  // keeps an older, lower limit and only waits longer.
  logic [LANES-1:0] end_wait, end_serve_lane;
  logic             end_serve;
  logic [TAG_W-1:0] end_tag;

  assign side_bus = do_assign ? job_start : (end_serve ? o_end_mem[end_tag] : q_head_start);

  // The object end of the first waiting lane is read from the object
  // registers in the next cycle
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      end_serve      <= 1'b0;
      end_serve_lane <= '0;
      end_tag        <= '0;
    end else begin
      end_serve      <= |end_wait;
      end_serve_lane <= lowest(end_wait);
      for (int l = LANES - 1; l >= 0; l--)
        if (end_wait[l]) end_tag <= l_tag[l];
    end

  logic [LANES-1:0] l_tgt_valid;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic ins_here, end_here, tgt_done, qh_same, take_open, take_side;

    // A lane without a target takes the first new segment of its object, one
    // cycle after the insertion. Its limit moves past that segment only in
    // the same cycle, because the limit is loaded from the state before.
    // Objects do not interleave, so only lanes of the current object can be
    // waiting for their object end.
    assign ins_here = ins_q && l_active[l] && !l_tgt_valid[l] && l_tag[l] == ins_q_tag;
    assign end_here = ev_end && !l_ended[l];
    assign tgt_done = tgt_fire && job_lane_onehot[l];

    // Lane state. A squash or a committed terminal token clears it one cycle
    // later, which only delays the next assignment.
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        lane_done[l]         <= 1'b0;
        l_active[l]          <= 1'b0;
        l_pending[l]         <= 1'b0;
        l_tag[l]             <= '0;
        lane_squash[l]       <= 1'b0;
        lane_assign_valid[l] <= 1'b0;
        settle[l]            <= '0;
      end else begin
        lane_squash[l]       <= squash_now[l];
        lane_done[l]         <= head_onehot[l] && (do_hit || do_done || do_error);
        lane_assign_valid[l] <= assign_lane[l];
        settle[l]            <= {settle[l][4:0], assign_lane[l] || squash_now[l]};
        if (assign_lane[l]) begin
          l_active[l]  <= 1'b1;
          l_pending[l] <= 1'b0;
          l_tag[l]     <= job_tag;
        end else if (lane_squash[l] || lane_done[l]) begin
          l_active[l]  <= 1'b0;
          l_pending[l] <= 1'b0;
        end else if (tgt_next_in[l] && l_active[l]) begin
          l_pending[l] <= 1'b1;
        end else if (tgt_done) begin
          l_pending[l] <= 1'b0;
        end
      end

    // Presented target, untouched by a squash
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        l_ended[l]       <= 1'b0;
        l_tgt_seq[l]     <= '0;
        l_tgt_valid[l]   <= 1'b0;
        lane_tgt_load[l] <= 1'b0;
      end else begin
        lane_tgt_load[l] <= assign_lane[l] || tgt_done || ins_here;
        if (assign_lane[l] || tgt_done || ins_here) begin
          l_tgt_valid[l] <= tgt_bus_valid;
          l_tgt_seq[l]   <= tgt_bus_seq;
        end
        if (assign_lane[l])
          l_ended[l] <= o_ended(job_tag);
        else if (end_here)
          l_ended[l] <= 1'b1;
      end

    // Limit: the frontier while the object is open, then the object end,
    // and never past the first queued segment of the lane's own object. On
    // assignment it is the segment start, until the lane's object is known.
    // lane_limit_end marks a limit that holds the object end, which stays
    // until the next assignment.
    assign qh_same     = q_head_valid && q_head_tag == l_tag[l];
    assign end_wait[l] = l_active[l] && l_ended[l] && !lane_limit_end[l] && !qh_same;
    assign take_open   = !assign_lane[l] && !l_ended[l];
    assign take_side   = assign_lane[l] ||
                         (l_ended[l] && !lane_limit_end[l] && !do_assign &&
                          (qh_same ? !end_serve : end_serve_lane[l]));

    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        lane_limit_load[l]   <= 1'b0;
        lane_limit_shared[l] <= 1'b0;
        lane_limit_end[l]    <= 1'b0;
      end else begin
        lane_limit_load[l]   <= take_open || take_side;
        lane_limit_shared[l] <= take_side;
        if (assign_lane[l])
          lane_limit_end[l] <= 1'b0;
        else if (take_side && !qh_same)
          lane_limit_end[l] <= 1'b1;
      end
  end

  // Shared buses, registered like the strobes that load from them
  always_ff @(posedge clk) begin
    lane_tgt_valid   <= tgt_bus_valid;
    lane_tgt_pos     <= tgt_bus_pos;
    lane_tgt_slot    <= tgt_bus_slot;
    lane_limit_open  <= open_limit;
    lane_limit_other <= side_bus;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lane_assign_start     <= '0;
      lane_assign_obj_start <= 1'b0;
      lane_assign_zlib      <= 1'b0;
    end else if (do_assign) begin
      lane_assign_start     <= job_start;
      lane_assign_obj_start <= t_obj_start[job_slot];
      lane_assign_zlib      <= o_zlib[job_tag];
    end

  // --------------------------------------------------------------------------
  // Head and commit state
  // --------------------------------------------------------------------------
  logic head_set, start_emit;

  assign head_set   = job == J_HEAD && scan_act && best_found && head_state == H_NONE;
  assign start_emit = head_state == H_START && cmd_free && !side_valid;

  assign run_ok_d = !obj_end_now && !ev_drop && !(walking && !walk_finish) &&
                    (head_state == H_RUN || start_emit || (head_set && !t_obj_start[best_slot]));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_state   <= H_NONE;
      head_slot    <= '0;
      head_tag     <= '0;
      head_onehot  <= '0;
      head_obj_start_pos <= '0;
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
      if (head_set && t_obj_start[best_slot])
        head_obj_start_pos <= t_start_rd;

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
      else if ((act == A_LIT || act == A_MATCH) && !member_count[15])
        member_count <= member_count + 16'(out_bytes);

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
  logic [2:0]  cmd_count, cmd_count_next;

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

  // cmd_valid is a register beside the count, so the window's command
  // register starts at a flip-flop. Room is judged without the stage entry,
  // which the fourth place covers.
  assign cmd            = cmd_hold[cmd_rd];
  assign cmd_count_next = cmd_count + 3'(cmd_stage_valid) - 3'(cmd_valid && cmd_ready);
  assign cmd_free_d     = cmd_count_next <= 3'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) cmd_free <= 1'b1;
    else     cmd_free <= cmd_free_d;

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
      cmd_valid       <= 1'b0;
    end else begin
      cmd_stage_valid <= cmd_push;
      if (cmd_stage_valid)        cmd_wr <= cmd_wr + 1'b1;
      if (cmd_valid && cmd_ready) cmd_rd <= cmd_rd + 1'b1;
      cmd_count <= cmd_count_next;
      cmd_valid <= cmd_count_next != 3'd0;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && cmd_valid != (cmd_count != 3'd0))
      $error("arbiter: cmd_valid differs from the command count");
`endif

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
  logic              tr_valid, tr_table, tr_table_start, tr_read;
  logic [SLOT_W-1:0] tr_slot;
  logic [SEQ_W-1:0]  tr_seq;
  bitpos_t           tr_start;
  logic              tr_obj_start;
  logic [1:0]        tr_outcome;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tr_valid       <= 1'b0;
      tr_table       <= 1'b0;
      tr_table_start <= 1'b0;
      tr_slot        <= '0;
      tr_seq         <= '0;
      tr_start       <= '0;
      tr_obj_start   <= 1'b0;
      tr_outcome     <= TR_START;
    end else begin
      tr_valid       <= side_valid || walk_drop || walk_pop || do_hit || do_pass || start_emit;
      tr_table       <= !side_valid && !walk_pop;
      tr_table_start <= !side_valid && !walk_pop && !start_emit;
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
        tr_start   <= head_obj_start_pos;
        tr_outcome <= TR_START;
      end
    end

  // A drop, hit or pass changes the table, so no scan result is applied in
  // the next cycle and the trace can borrow the start read port then
  assign tr_read    = tr_valid && tr_table_start;
  assign t_start_rd = t_start[tr_read ? tr_slot : best_slot];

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
      trace_start   <= tr_table_start ? t_start_rd : tr_start;
      if (tr_table) begin
        trace_seq       <= t_seq[tr_slot];
        trace_lane      <= t_seq[tr_slot][LANE_W-1:0];
        trace_obj_start <= t_obj_start[tr_slot];
      end else begin
        trace_seq       <= tr_seq;
        trace_lane      <= tr_seq[LANE_W-1:0];
        trace_obj_start <= tr_obj_start;
      end
    end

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
  // A link raises its want while it holds a request. One lane at a time is
  // granted, and its link then sends the burst and generation for one cycle
  // while every other link sends zero, so the lanes are simply ORed. The
  // next grant waits for that arrival, when the wants seen here are current
  // again, and for an empty output register, so nothing needs holding.
  logic [LANES-1:0] rr_above, rd_upper, rd_pick;
  logic             rd_busy, rd_grant_now;
  logic [3:0]       rd_id;
  logic [GEN_W-1:0] rd_gen;
  logic [18:0]      rd_burst;
  logic             rd_live, rdreq_live;

  assign rd_upper     = rd_want_in & rr_above;
  assign rd_grant_now = |rd_want_in && !rd_busy && !rdreq_valid;

  always_comb begin
    if (head_state == H_RUN && |(rd_want_in & head_onehot)) rd_pick = head_onehot;
    else if (|rd_upper)                                      rd_pick = lowest(rd_upper);
    else                                                     rd_pick = lowest(rd_want_in);
  end

  always_comb begin
    rd_id    = '0;
    rd_gen   = '0;
    rd_burst = '0;
    rd_live  = |rd_live_in;
    for (int l = 0; l < LANES; l++) begin
      if (rd_sent_in[l]) rd_id = rd_id | 4'(l);
      rd_gen   = rd_gen | rd_gen_in[l];
      rd_burst = rd_burst | rd_burst_in[l];
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_busy       <= 1'b0;
      lane_rd_grant <= '0;
      rr_above      <= '0;
      rdreq_valid   <= 1'b0;
      rdreq_id      <= '0;
      rdreq_gen     <= '0;
      rdreq_burst   <= '0;
      rdreq_live    <= 1'b0;
    end else begin
      lane_rd_grant <= rd_grant_now ? rd_pick : '0;
      if (rd_grant_now) begin
        rd_busy  <= 1'b1;
        rr_above <= ~((rd_pick << 1) - 1'b1);
      end else if (|rd_sent_in) begin
        rd_busy  <= 1'b0;
      end

      if (|rd_sent_in) begin
        rdreq_valid <= 1'b1;
        rdreq_id    <= rd_id;
        rdreq_gen   <= rd_gen;
        rdreq_burst <= rd_burst;
        rdreq_live  <= rd_live;
      end else if (rdreq_ready) begin
        rdreq_valid <= 1'b0;
      end
    end

  // ==========================================================================
  // Ring release
  // ==========================================================================
  // The release moves in whole bursts and only forward. It jumps to the
  // start of each new head segment, taken from the trace a few cycles after
  // the change, and then follows the head lane's reads a burst a cycle.
  //
  // A lane keeps at most 2 KB of requested and unread input, so every burst
  // that the head lane still needs, in flight or not, lies within the 32
  // bursts that end with its latest request. The release stays at least 32
  // bursts behind that request and so below the head lane's decode
  // position, and every segment at or after that position reads only above
  // it. A lane whose segment the head lane has already moved past is passed
  // or dropped before any of its units commit, so its reads need no hold.

  // Lane generations, stepped as the lanes step them, at each assignment
  // and each squash, so that a request held in a link from before either is
  // told apart
  logic [LANES-1:0][GEN_W-1:0] l_gen;

  always_ff @(posedge clk or posedge rst)
    if (rst) l_gen <= '0;
    else
      for (int l = 0; l < LANES; l++)
        if (lane_assign_valid[l] || lane_squash[l]) l_gen[l] <= l_gen[l] + 1'b1;

  // Latest read of each lane in its present generation, judged from the
  // output register in the cycle after the request arrived. A lane that
  // becomes the head brings the reads that it made before. An assignment or
  // a squash clears the entry at the edge that steps the generation. A
  // request that waited in its link across a step arrives marked stale, and
  // the generation compare covers the few cycles from the link to here.
  logic                read_new, read_fresh;
  logic [LANE_W-1:0]   read_lane, head_lane;
  logic [BURST_AW-1:0] last_read [LANES];
  logic [LANES-1:0]    last_read_valid;

  assign read_lane  = rdreq_id[LANE_W-1:0];
  assign read_fresh = read_new && rdreq_live && rdreq_gen == l_gen[read_lane] &&
                      rdreq_burst[18:BURST_AW] == '0;

  always_ff @(posedge clk)
    if (read_fresh) last_read[read_lane] <= rdreq_burst[BURST_AW-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_new        <= 1'b0;
      last_read_valid <= '0;
    end else begin
      read_new <= |rd_sent_in;
      for (int l = 0; l < LANES; l++)
        if (lane_assign_valid[l] || lane_squash[l])      last_read_valid[l] <= 1'b0;
        else if (read_fresh && read_lane == LANE_W'(l)) last_read_valid[l] <= 1'b1;
    end

  always_comb begin
    head_lane = '0;
    for (int l = 0; l < LANES; l++)
      if (head_onehot[l]) head_lane = head_lane | LANE_W'(l);
  end

  // The step is registered, so the gap is formed from a release that the
  // step in flight may still move on. Steps wait from a head change until
  // the new start has been taken from the trace, so that the jump never
  // moves the release back.
  logic                head_known, head_moved, trace_head, step, gap_over;
  logic [BURST_AW-1:0] head_read, read_gap;

  assign trace_head = trace_valid && (trace_outcome == TR_START || trace_outcome == TR_HIT);

  always_ff @(posedge clk)
    head_read <= last_read[head_lane];

  // A step needs a gap of more than 34 bursts: the lag, one burst for the
  // step in flight and one of margin. The compare with 34 is written out so
  // that it needs no carry chain. A gap of half the ring or more is a read
  // behind the release, and it stops the steps.
  assign read_gap = head_read - ring_release[BURST_AW+5:6];
  assign gap_over = !read_gap[BURST_AW-1] &&
                    (|read_gap[BURST_AW-2:6] || read_gap[5] && (|read_gap[4:2] || &read_gap[1:0]));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_known   <= 1'b0;
      head_moved   <= 1'b0;
      step         <= 1'b0;
      ring_release <= '0;
    end else begin
      // The entry of a lane assigned in this cycle is cleared only at the
      // edge, while the segment already counts as assigned
      head_known <= head_state == H_RUN && t_assigned[head_slot] && last_read_valid[head_lane] &&
                    !(|(lane_assign_valid & head_onehot));

      if (do_hit || start_emit) head_moved <= 1'b1;
      else if (trace_head)      head_moved <= 1'b0;

      step <= head_known && !head_moved && !trace_head && gap_over;

      if (trace_head)
        ring_release <= {trace_start[BITPOS_W-1:9], 6'd0};
      else if (step)
        ring_release[BYTEPOS_W-1:6] <= ring_release[BYTEPOS_W-1:6] + 1'b1;
    end

  // ==========================================================================
  // Registers
  // ==========================================================================
  // Counts reach the counters a cycle late, off the commit paths
  logic [6:0] count_event;
  logic [8:0] count_bytes;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count_event <= '0;
      count_bytes <= '0;
    end else begin
      count_event <= {obj_end_now, stat_validated_in, stat_prefilter_in, stat_scan_gap_in,
                      do_pass, do_hit, ev_start || ev_segment};
      count_bytes <= act == A_LIT || (act == A_MATCH && !far_seen) ? out_bytes : 9'd0;
    end

  arb_stats u_stats (
    .clk          (clk),
    .rst          (rst),
    .count_event  (count_event),
    .count_bytes  (count_bytes),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .seg_min_bytes(seg_min_bytes)
  );

endmodule
