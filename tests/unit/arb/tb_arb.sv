// ============================================================================
// tb_arb.sv : commit arbiter against behavioural scanner, lanes and DMA
// ============================================================================
`timescale 1ns/1ps

module tb_arb;
  import cheju_pkg::*;

  // Configuration, from plusargs
  string config_name = "s1";
  int    seed          = 1;
  int    cmd_ready_pct = 80;
  int    arrive        = 2;      // bytes a cycle reaching the scanner
  int    stage_max     = 48;     // units a lane may hold
  int    step_pct      = 85;     // chance that a running lane decodes in a cycle
  bit    stale_run     = 0;      // a read waits in its link across 16 generation steps

  // Cycles by which a request made later than the head lane's may still be
  // served first, for requests already on their way through register stages
  localparam int PRIORITY_SLACK = 4;

  logic clk = 0, rst = 1;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Ports
  // ==========================================================================
  scan_event_t ev;
  logic        ev_valid = 0, ev_ready;
  bitpos_t     frontier = 0;

  logic    [LANES-1:0]             lane_assign_valid;
  bitpos_t                         lane_assign_start;
  logic                            lane_assign_obj_start, lane_assign_zlib;
  logic    [LANES-1:0]             lane_idle = '1;
  logic    [LANES-1:0]             lane_squash;
  logic    [LANES-1:0]             lane_tgt_valid;
  bitpos_t [LANES-1:0]             lane_tgt_pos;
  logic    [LANES-1:0][SLOT_W-1:0] lane_tgt_slot;
  logic    [LANES-1:0]             lane_tgt_next = '0;
  bitpos_t [LANES-1:0]             lane_limit_pos;
  logic    [LANES-1:0]             lane_limit_end;
  unit_t   [LANES-1:0][3:0]        lane_out_units = '0;
  logic    [LANES-1:0][2:0]        lane_out_count = '0;
  logic    [LANES-1:0][2:0]        lane_out_take;
  logic    [LANES-1:0]             lane_rd_req_valid = '0;
  logic    [LANES-1:0]             lane_rd_req_ready;
  logic    [LANES-1:0][18:0]       lane_rd_req_burst = '0;
  logic    [LANES-1:0][GEN_W-1:0]  lane_rd_req_gen = '0;
  logic                            rdreq_valid;
  logic                            rdreq_ready = 0;
  logic    [3:0]                   rdreq_id;
  logic    [GEN_W-1:0]             rdreq_gen;
  logic    [18:0]                  rdreq_burst;
  commit_cmd_t                     cmd;
  logic                            cmd_valid, cmd_ready = 0;
  bytepos_t                        ring_release;
  logic                            seg_queue_high;
  logic                            reg_req = 0, reg_we = 0;
  logic    [11:0]                  reg_addr = 0;
  logic    [31:0]                  reg_wdata = 0;
  logic                            reg_ack;
  logic    [31:0]                  reg_rdata;
  logic    [23:0]                  seg_min_bytes;
  logic                            stat_prefilter_pass = 0, stat_validated = 0, stat_scan_gap = 0;
  logic                            trace_valid;
  logic    [SEQ_W-1:0]             trace_seq;
  logic    [LANE_W-1:0]            trace_lane;
  bitpos_t                         trace_start;
  logic                            trace_obj_start;
  logic    [1:0]                   trace_outcome;

  arb_under_test dut (.*);

  // ==========================================================================
  // Scoring by check group
  // ==========================================================================
  string groups [$] = '{"commands", "trace", "fates", "assign", "squash", "targets", "limit",
                        "units", "ring", "reads", "priority", "registers", "finish"};
  int    group_errors [string];
  string group_first  [string];
  int    shown = 0;

  task automatic fail(input string group, input string msg);
    if (!group_errors.exists(group) || group_errors[group] == 0) begin
      group_errors[group] = 0;
      group_first[group]  = msg;
    end
    group_errors[group]++;
    if (shown < 20) $display("%0t ERROR %s: %s", $time, group, msg);
    shown++;
  endtask

  // ==========================================================================
  // Synthetic stream, one kind per byte
  // ==========================================================================
  localparam int BYTES = 40000;
  localparam int K_NONE = 0, K_WRAP = 1, K_SKIP = 2, K_BLOCK = 3, K_DATA = 4,
                 K_MATCH = 5, K_TRAIL = 6, K_FAULT = 7;

  int          kind   [BYTES];
  int          obj_of [BYTES];
  logic [7:0]  value  [BYTES];
  int          mdist  [BYTES];

  typedef struct {
    int          base, stop, id;   // stop: one past the last byte the scanner sees
    logic [7:0]  status;
  } obj_t;
  obj_t objs [$];

  // Scanner events in stream order
  typedef struct {
    logic [1:0] kind;
    int         pos;
    int         obj;
    int         fate;              // expected trace outcome
    int         hold;              // not sent before this cycle
  } sev_t;
  sev_t sevs [$];

  // Expected commit stream
  typedef struct {
    int          cls;              // 0 mark, 1 literal, 2 match
    logic [3:0]  mark;
    logic [63:0] data;
  } item_t;
  item_t expect_q [$];

  int expect_bytes = 0;

  task automatic expect_item(input int cls, input logic [3:0] mark, input logic [63:0] data);
    item_t it;
    it.cls = cls; it.mark = mark; it.data = data;
    expect_q.push_back(it);
  endtask

  // An object whose segments are a run of 64 false starts about 20 bytes
  // apart from its 700th byte on, and then one true start
  task automatic make_false_run(input int base);
    sev_t s, obj_end;
    int   p;
    make_object(base, 2800, 32'h107, 0, 0, 0, 0, 1000);
    obj_end = sevs.pop_back();
    run_start_seq = event_seq(sevs.size() - 1);
    s = obj_end;
    s.kind = EV_SEGMENT;
    s.fate = TR_PASS;
    p = base + 700;
    for (int k = 0; k < 64; k++) begin
      while (kind[p] != K_DATA) p++;
      if (k == 0) run_first = sevs.size();
      s.pos = p;
      sevs.push_back(s);
      p += 20;
    end
    while (kind[p] != K_BLOCK) p++;
    s.pos  = p;
    s.fate = TR_HIT;
    run_hit = sevs.size();
    sevs.push_back(s);
    sevs.push_back(obj_end);
    run_first_seq = event_seq(run_first);
  endtask

  // Object of n bytes at base. fault and far are byte offsets (0 for none),
  // cut ends the stream early with a frame loss, the segment events at or
  // past the fault are held back until cycle hold, and spread sets segments
  // that many times further apart.
  task automatic make_object(input int base, input int n, input int id, input int fault,
                             input int far, input int cut, input int hold, input int spread);
    obj_t o;
    int   e, stop, fault_at, count, i;
    bit   ended;
    e    = base + n;
    stop = cut != 0 ? base + cut : e;
    o.base = base; o.stop = stop; o.id = id;
    o.status = cut != 0 ? ST_FRAME_LOSS : ST_OK;
    objs.push_back(o);

    for (int p = base; p < e; p++) begin
      obj_of[p] = objs.size() - 1;
      value[p]  = 8'(p * 13 + id);
      kind[p]   = K_DATA;
    end
    kind[base] = K_WRAP;
    for (int p = base + 1; p < base + 10; p++) kind[p] = K_SKIP;
    for (int p = base + 10; p < e - 8; p += 64) kind[p] = K_BLOCK;
    for (int p = base + 60; p < e - 12; p += 41)
      if (kind[p] == K_DATA && kind[p+1] == K_DATA && kind[p+2] == K_DATA) begin
        kind[p] = K_MATCH;
        mdist[p] = 1 + (p % 7);
        kind[p+1] = K_SKIP;
        kind[p+2] = K_SKIP;
      end
    if (far != 0) begin
      kind[base + far] = K_MATCH; mdist[base + far] = 20000;
      kind[base + far + 1] = K_SKIP; kind[base + far + 2] = K_SKIP;
    end
    if (fault != 0) kind[base + fault] = K_FAULT;
    kind[e - 8] = K_TRAIL;
    for (int p = e - 7; p < e; p++) kind[p] = K_SKIP;

    // Expected commit stream, and where sequential decode stops
    expect_item(0, OQ_OBJ_START, {32'd0, 32'(id)});
    expect_item(0, OQ_MEMBER_START, 0);
    count = 0;
    i = base + 10;
    ended = 0;
    fault_at = e;
    while (!ended) begin
      int flen;
      flen = kind[i] == K_MATCH ? 3 : kind[i] == K_TRAIL ? 8 : 1;
      if (i + flen > stop) begin
        expect_item(0, OQ_OBJ_END, {32'((i - base) * 8), 24'd0, ST_FRAME_LOSS});
        fault_at = i;
        ended = 1;
      end else begin
        case (kind[i])
          K_DATA:  begin expect_item(1, 0, 64'(value[i])); count++; i++; expect_bytes++; end
          K_MATCH: begin
                     if (mdist[i] > count) begin
                       expect_item(0, OQ_OBJ_END, {32'hFFFFFFFF, 24'd0, ST_DIST_TOO_FAR});
                       fault_at = i;
                       ended = 1;
                     end else begin
                       expect_item(2, 0, {32'd0, 16'(mdist[i]), 16'd3});
                       count += 3;
                       i += 3;
                       expect_bytes += 3;
                     end
                   end
          K_FAULT: begin
                     expect_item(0, OQ_OBJ_END, {32'((i - base) * 8), 24'd0, ST_BAD_SYMBOL});
                     fault_at = i;
                     ended = 1;
                   end
          K_TRAIL: begin
                     expect_item(0, OQ_MEMBER_END, {32'(count), 32'(id) ^ 32'h5A5A0000});
                     expect_item(0, OQ_OBJ_END, {32'hFFFFFFFF, 24'd0, ST_OK});
                     ended = 1;
                   end
          default: i++;
        endcase
      end
    end

    // Segments: the object start, every third block header and some data bytes
    begin
      sev_t s;
      s.kind = EV_OBJ_START; s.pos = base; s.obj = objs.size() - 1; s.fate = TR_START; s.hold = 0;
      sevs.push_back(s);
      for (int p = base + 1; p < stop; p++) begin
        bit take_it;
        take_it = (kind[p] == K_BLOCK && ((p - base - 10) / 64) % (3 * spread) == spread) ||
                  (kind[p] == K_DATA && (p % (97 * spread)) == 5);
        if (take_it) begin
          s.kind = EV_SEGMENT; s.pos = p;
          s.hold = (fault != 0 && p > base + fault) ? hold : 0;
          // a start at or past the place decode stops is never reached
          if (p >= fault_at)           s.fate = TR_DROP;
          else if (kind[p] == K_BLOCK) s.fate = TR_HIT;
          else                         s.fate = TR_PASS;
          sevs.push_back(s);
        end
      end
      s.kind = EV_OBJ_END; s.pos = stop; s.fate = -1;
      sevs.push_back(s);
    end
  endtask

  // ==========================================================================
  // Handshake samples
  // ==========================================================================
  // Taken just before the rising edge, where every combinational answer has
  // settled, and acted on at the next falling edge
  logic [LANES-1:0][2:0] s_take = '0;
  bit                    s_ev = 0, s_cmd = 0, s_rdreq = 0;
  commit_cmd_t           s_cmd_word;
  logic [LANES-1:0]      s_rd_ready = '0;
  logic [3:0]            s_rdreq_id;
  logic [GEN_W-1:0]      s_rdreq_gen;
  logic [18:0]           s_rdreq_burst;

  always @(negedge clk) begin
    #4;
    s_take        = lane_out_take;
    s_ev          = ev_valid && ev_ready;
    s_cmd         = cmd_valid && cmd_ready;
    s_cmd_word    = cmd;
    s_rd_ready    = lane_rd_req_ready;
    s_rdreq       = rdreq_valid && rdreq_ready;
    s_rdreq_id    = rdreq_id;
    s_rdreq_gen   = rdreq_gen;
    s_rdreq_burst = rdreq_burst;
  end

  // ==========================================================================
  // Scanner
  // ==========================================================================
  int arrived = 0;
  int ev_index = 0;
  int seq_of_event [$];

  always @(negedge clk) begin
    if (!rst) begin
      if (s_ev) begin
        if (sevs[ev_index].kind != EV_OBJ_END) seq_of_event.push_back(ev_index);
        ev_index++;
        ev_valid = 0;
      end
      arrived += arrive;
      if (!ev_valid && ev_index < sevs.size() && sevs[ev_index].pos < arrived &&
          cycle >= sevs[ev_index].hold) begin
        sev_t  sv;
        obj_t  ob;
        sv = sevs[ev_index];
        ob = objs[sv.obj];
        ev.kind   = sv.kind;
        ev.pos    = 32'(sv.pos * 8);
        ev.zlib   = 1'b0;
        ev.obj_id = 32'(ob.id);
        ev.status = ob.status;
        ev_valid  = 1;
      end
      // Nothing below the next event position is still to come
      if (ev_index < sevs.size())
        frontier = 32'(((sevs[ev_index].pos < arrived) ? sevs[ev_index].pos : arrived) * 8);
      else
        frontier = 32'(arrived * 8);
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================
  typedef struct {
    bit          running, hold;
    int          pos, start, seq;
    int          fetch;            // byte after the last burst requested
    logic [GEN_W-1:0] gen;
    int          steps;            // generation steps since reset, not wrapped
    bitpos_t     held_pos;
    logic [3:0]  held_slot;
  } lane_t;

  typedef struct {
    logic [18:0]      burst;
    logic [GEN_W-1:0] gen;
    int               step;        // the lane's steps when the link took it
    int               made;        // cycle the lane first asked
  } req_t;

  lane_t l [LANES];
  int    fate [int];
  bit    assigned [int];
  bit    skipped [int];
  bit    squashed [int];
  bit    event_assigned [int];
  int    stage [LANES][$];
  req_t  sent_req [LANES][$];
  int    req_made [LANES];
  int    present_reads [LANES][$]; // bursts taken in the lane's present generation

  // Read stall
  int    run_start_seq = -1, run_first_seq = -1, run_first = -1, run_hit = -1;
  int    stall_state = 0;              // 0 before, 1 stalled, 2 over
  int    stall_from = 0, stall_to = 0, wrapped_arrivals = 0;

  function automatic bit first_read_waits(input int ln);
    return stale_run && l[ln].seq == run_first_seq && !(stall_state == 1 && rdreq_valid);
  endfunction

  task automatic push_unit(input int ln, input int u);
    stage[ln].push_back(u);
  endtask

  task automatic push_ctl(input int ln, input logic [3:0] t, input logic [63:0] payload, input int n);
    push_unit(ln, {2'b11, t, 3'b000});
    for (int i = 0; i < n; i++) push_unit(ln, {1'b0, payload[8*i +: 8]});
  endtask

  // One decode step of lane ln
  task automatic lane_step(input int ln);
    int       p, k, flen, np;
    bitpos_t  lim;
    p = l[ln].pos;
    lim = lane_limit_pos[ln];

    if (l[ln].hold) begin
      if (lane_tgt_valid[ln] && lane_tgt_pos[ln] == l[ln].held_pos && lane_tgt_slot[ln] == l[ln].held_slot)
        return;
      l[ln].hold = 0;
    end
    if (stage[ln].size() > stage_max) return;

    k = (p < BYTES) ? kind[p] : K_NONE;
    case (k)
      K_WRAP:  flen = 10;
      K_MATCH: flen = 3;
      K_TRAIL: flen = 8;
      default: flen = 1;
    endcase

    // Never start a field at or past the limit; a field reaching past the
    // object end is a truncation
    if (32'(p * 8) >= lim || 32'((p + flen) * 8) > lim) begin
      if (lane_limit_end[ln]) begin
        push_ctl(ln, CTL_ERROR, {24'd0, 32'(p * 8), ST_TRUNCATED}, 5);
        l[ln].running = 0;
      end
      return;
    end

    // Only bytes of bursts already requested are decoded
    if (p + flen > l[ln].fetch) return;

    np = p + flen;
    case (k)
      K_WRAP:  push_ctl(ln, CTL_MEMBER_START, 0, 0);
      K_BLOCK: if (lane_tgt_valid[ln] && lane_tgt_pos[ln] == 32'(p * 8)) begin
                 push_ctl(ln, CTL_HIT, 64'(lane_tgt_slot[ln]), 1);
                 l[ln].running = 0;
                 return;
               end
      K_DATA:  push_unit(ln, {1'b0, value[p]});
      K_MATCH: begin
                 push_unit(ln, {2'b10, 7'((mdist[p] - 1) >> 8)});
                 push_unit(ln, {1'b0, 8'(mdist[p] - 1)});
                 push_unit(ln, {1'b0, 8'd0});
               end
      K_TRAIL: begin
                 int cnt = 0;
                 for (int q = objs[obj_of[p]].base; q < p; q++)
                   if (kind[q] == K_DATA) cnt++;
                   else if (kind[q] == K_MATCH) cnt += 3;
                 push_ctl(ln, CTL_MEMBER_END, {32'(cnt), 32'(objs[obj_of[p]].id) ^ 32'h5A5A0000}, 8);
                 push_ctl(ln, CTL_OBJECT_DONE, 0, 0);
                 l[ln].running = 0;
                 return;
               end
      K_FAULT: begin
                 push_ctl(ln, CTL_ERROR, {24'd0, 32'(p * 8), ST_BAD_SYMBOL}, 5);
                 l[ln].running = 0;
                 return;
               end
      default: begin
                 push_ctl(ln, CTL_ERROR, {24'd0, 32'(p * 8), ST_BAD_HEADER}, 5);
                 l[ln].running = 0;
                 return;
               end
    endcase

    // Every live segment of the lane's object that the lane moves over must
    // be its presented target
    foreach (seq_of_event[q]) begin
      sev_t sq;
      sq = sevs[seq_of_event[q]];
      if (!fate.exists(q) && sq.pos >= p && sq.pos < np && sq.pos > l[ln].start &&
          sq.obj == obj_of[p] && !(lane_tgt_valid[ln] && lane_tgt_pos[ln] == 32'(sq.pos * 8)))
        fail("targets", $sformatf("lane %0d moves over segment %0d at byte %0d unseen", ln, q, sq.pos));
    end

    // Moving over the target without a header read there is a pass
    if (lane_tgt_valid[ln] && lane_tgt_pos[ln] >= 32'(p * 8) && lane_tgt_pos[ln] < 32'(np * 8) &&
        !(k == K_BLOCK && lane_tgt_pos[ln] == 32'(p * 8))) begin
      push_ctl(ln, CTL_PASS, 64'(lane_tgt_slot[ln]), 1);
      lane_tgt_next[ln] = 1;
      l[ln].hold      = 1;
      l[ln].held_pos  = lane_tgt_pos[ln];
      l[ln].held_slot = lane_tgt_slot[ln];
    end
    l[ln].pos = np;
  endtask

  // Segment n goes to lane n mod 8, older first; a segment passed over here
  // must end squashed or dropped
  task automatic check_assignment(input int ln);
    int found;
    found = -1;
    for (int s = ln; s < seq_of_event.size(); s += LANES)
      if (!assigned.exists(s) && !skipped.exists(s)) begin
        sev_t sv;
        sv = sevs[seq_of_event[s]];
        if (lane_assign_start == 32'(sv.pos * 8) &&
            lane_assign_obj_start == (sv.kind == EV_OBJ_START)) begin
          found = s;
          break;
        end
        skipped[s] = 1;
      end
    if (found < 0) begin
      fail("assign", $sformatf("lane %0d assigned bit %0d, which is no waiting segment of that lane",
                               ln, lane_assign_start));
      l[ln].seq = -1;
    end else begin
      assigned[found] = 1;
      event_assigned[seq_of_event[found]] = 1;
      l[ln].seq = found;
    end
  endtask

  always @(negedge clk) begin
    if (!rst) begin
      lane_tgt_next = '0;

      // Requests that the links took at the edge just past, before a squash
      // or an assignment at that edge drops the next one
      for (int ln = 0; ln < LANES; ln++)
        if (lane_rd_req_valid[ln] && s_rd_ready[ln]) begin
          req_t r;
          r.burst = lane_rd_req_burst[ln];
          r.gen   = lane_rd_req_gen[ln];
          r.step  = l[ln].steps;
          r.made  = req_made[ln];
          sent_req[ln].push_back(r);
          present_reads[ln].push_back(int'(r.burst));
          lane_rd_req_valid[ln] = 0;
          if (r.gen == l[ln].gen) l[ln].fetch += 64;
        end

      for (int ln = 0; ln < LANES; ln++) begin
        // units taken at the edge just past
        if (s_take[ln] > lane_out_count[ln])
          fail("units", $sformatf("lane %0d take %0d of %0d", ln, s_take[ln], lane_out_count[ln]));
        for (int i = 0; i < s_take[ln] && stage[ln].size() > 0; i++) void'(stage[ln].pop_front());
        if (lane_squash[ln]) begin
          // a committed head may be cleared too, after its fate is known
          if (l[ln].seq >= 0 && !fate.exists(l[ln].seq)) squashed[l[ln].seq] = 1;
          l[ln].running = 0;
          l[ln].hold = 0;
          l[ln].gen++;
          l[ln].steps++;
          present_reads[ln].delete();
          lane_rd_req_valid[ln] = 0;
          stage[ln].delete();
        end
        if (lane_assign_valid[ln]) begin
          if (!lane_idle[ln]) fail("assign", $sformatf("assign to busy lane %0d", ln));
          check_assignment(ln);
          l[ln].running = 1;
          l[ln].hold = 0;
          l[ln].pos = lane_assign_start / 8;
          l[ln].start = l[ln].pos;
          l[ln].gen++;
          l[ln].steps++;
          present_reads[ln].delete();
          l[ln].fetch = l[ln].pos & ~63;
          lane_rd_req_valid[ln] = 0;
        end else if (l[ln].running && $urandom_range(99) < step_pct) begin
          lane_step(ln);
        end
      end

      // Outputs for the next edge
      for (int ln = 0; ln < LANES; ln++) begin
        lane_out_count[ln] = 3'(stage[ln].size() > 4 ? 4 : stage[ln].size());
        for (int i = 0; i < 4; i++)
          lane_out_units[ln][i] = (i < stage[ln].size()) ? unit_t'(stage[ln][i]) : unit_t'(0);
        lane_idle[ln] = !l[ln].running && stage[ln].size() == 0;
        // present generation in every cycle, as the lane drives it
        lane_rd_req_gen[ln] = l[ln].gen;
      end

      // Read requests, in order from the burst of the lane's start, while
      // no more than 2 KB is requested and unread. Up to 20 bytes past the
      // decode position count as read, as in a lane's word queue and window.
      for (int ln = 0; ln < LANES; ln++)
        if (!lane_rd_req_valid[ln] && l[ln].running && $urandom_range(99) < 40 && !first_read_waits(ln)) begin
          int unread_from;
          unread_from = (l[ln].pos & ~3) + 20;
          if (unread_from > l[ln].fetch) unread_from = l[ln].fetch;
          if (l[ln].fetch + 64 - unread_from <= 2048) begin
            lane_rd_req_valid[ln] = 1;
            lane_rd_req_burst[ln] = 19'(l[ln].fetch / 64);
            req_made[ln]          = cycle;
          end
        end
      rdreq_ready = $urandom_range(99) < 50 && stall_state != 1;
      cmd_ready   = $urandom_range(99) < cmd_ready_pct;
    end
  end

  // ==========================================================================
  // Head lane, as the trace and the commit stream show it
  // ==========================================================================
  int head_lane = -1, head_since = 0;

  always @(negedge clk)
    if (!rst) begin
      if (trace_valid && (trace_outcome == TR_START || trace_outcome == TR_HIT)) begin
        head_lane  = int'(trace_lane);
        head_since = cycle;
      end
      if (s_cmd && s_cmd_word.op == CMD_MARK && s_cmd_word.mark == OQ_OBJ_END) begin
        head_lane  = -1;
        head_since = cycle;
      end
    end

  // ==========================================================================
  // Read requests toward the DMA
  // ==========================================================================
  // Each request leaves once, unchanged, in the order its lane made them.
  // Among waiting requests the head lane's goes first.
  int reads_forwarded = 0, priority_cases = 0;

  always @(negedge clk)
    if (!rst && s_rdreq) begin
      int ln;
      ln = int'(s_rdreq_id);
      if (ln >= LANES || sent_req[ln].size() == 0)
        fail("reads", $sformatf("read request for lane %0d, which has none waiting", ln));
      else begin
        req_t r;
        int   head_made;
        r = sent_req[ln].pop_front();
        reads_forwarded++;
        if (l[ln].steps != r.step && (l[ln].steps - r.step) % 16 == 0) wrapped_arrivals++;
        if (r.burst != s_rdreq_burst || r.gen != s_rdreq_gen)
          fail("reads", $sformatf("lane %0d read burst %h gen %0d, the lane asked for burst %h gen %0d",
                                  ln, s_rdreq_burst, s_rdreq_gen, r.burst, r.gen));
        if (head_lane >= 0 && ln != head_lane) begin
          head_made = -1;
          if (sent_req[head_lane].size() != 0) head_made = sent_req[head_lane][0].made;
          else if (lane_rd_req_valid[head_lane]) head_made = req_made[head_lane];
          if (head_made >= 0 && head_made >= head_since) begin
            priority_cases++;
            if (r.made > head_made + PRIORITY_SLACK)
              fail("priority", $sformatf("lane %0d read (asked at cycle %0d) went before head lane %0d's (asked at %0d)",
                                         ln, r.made, head_lane, head_made));
          end
        end
      end
    end

  // ==========================================================================
  // Limits and ring release
  // ==========================================================================
  // The limit never lets a lane reach a live segment of its object that lies
  // ahead of it and before its presented target
  int limit_checks = 0;

  always @(negedge clk)
    if (!rst)
      for (int ln = 0; ln < LANES; ln++)
        if (l[ln].running && !lane_assign_valid[ln]) begin
          foreach (seq_of_event[q]) begin
            sev_t sq;
            sq = sevs[seq_of_event[q]];
            if (!fate.exists(q) && sq.obj == obj_of[l[ln].start] && sq.pos > l[ln].start &&
                sq.pos >= l[ln].pos &&
                (!lane_tgt_valid[ln] || 32'(sq.pos * 8) < lane_tgt_pos[ln])) begin
              limit_checks++;
              if (lane_limit_pos[ln] > 32'(sq.pos * 8) || (lane_limit_end[ln] && lane_limit_pos[ln] >= 32'(sq.pos * 8)))
                fail("limit", $sformatf("lane %0d limit %0d passes segment %0d at bit %0d ahead of its target", ln,
                                        lane_limit_pos[ln], q, sq.pos * 8));
            end
          end
        end

  // Ring release never moves back and never passes the burst of a byte
  // that a lane still needs for units that can commit: the decode position
  // of every lane running a segment that starts or hits, and the start of
  // every such segment not yet assigned. A lane on a segment that is passed
  // or dropped may read released bytes, because none of its units commit.
  int       head_start_byte = 0, ring_checks = 0, release_in_segment = 0;
  bytepos_t last_release = 0;

  function automatic bit commits(input int e);
    return sevs[e].fate == TR_START || sevs[e].fate == TR_HIT;
  endfunction

  task automatic check_need(input int byte_pos, input string who);
    if (int'(ring_release) > (byte_pos & ~63))
      fail("ring", $sformatf("ring release %0d past byte %0d that %s still needs", ring_release, byte_pos, who));
  endtask

  always @(negedge clk)
    if (!rst) begin
      ring_checks++;
      if (ring_release < last_release) fail("ring", $sformatf("ring release moved back to %0d", ring_release));
      if (ring_release != last_release && int'(ring_release) > (head_start_byte & ~63)) release_in_segment++;
      last_release = ring_release;
      for (int ln = 0; ln < LANES; ln++)
        if (l[ln].running && l[ln].seq >= 0 && commits(seq_of_event[l[ln].seq]))
          check_need(l[ln].pos, $sformatf("lane %0d", ln));
      foreach (sevs[e])
        if (sevs[e].kind != EV_OBJ_END && commits(e) && !event_assigned.exists(e))
          check_need(sevs[e].pos, $sformatf("segment of event %0d", e));
      if (trace_valid && (trace_outcome == TR_START || trace_outcome == TR_HIT))
        head_start_byte = int'(trace_start / 8);
    end

  // The release follows each lane's latest read in its present generation,
  // and a read made in an earlier generation must never count as that, also
  // when the 4-bit generation has wrapped back to the read's value. The
  // arbiter's register is watched here because the release cannot show it:
  // a read made for an earlier segment lies less than 32 bursts above the
  // start of any later segment of the same lane, and the release steps only
  // while it is more than 34 bursts behind the read.
  int latest_checks = 0;

  always @(negedge clk)
    if (!rst)
      for (int ln = 0; ln < LANES; ln++)
        if (dut.u_arb.last_read_valid[ln]) begin
          bit found;
          found = 0;
          foreach (present_reads[ln][i])
            if (BURST_AW'(present_reads[ln][i]) == dut.u_arb.last_read[ln]) found = 1;
          latest_checks++;
          if (!found)
            fail("ring", $sformatf("lane %0d's latest read for the release is burst %h, which it did not ask for in its present generation",
                                   ln, dut.u_arb.last_read[ln]));
        end

  // ==========================================================================
  // Read stall across generation steps
  // ==========================================================================
  // With +stale=1 the DMA takes no read request while the head lane decodes
  // a run of 64 false segments from input it requested before. The lane of
  // the first of them asks for its first burst only once a request fills
  // the arbiter's output register, so that its request waits in its link
  // while the lane is squashed and assigned eight times. The stall ends once
  // a lane on a segment that commits holds a request that its link took 16
  // generation steps before, and that request is then granted.
  function automatic int event_seq(input int e);
    int n;
    n = 0;
    for (int i = 0; i < e; i++)
      if (sevs[i].kind != EV_OBJ_END) n++;
    return n;
  endfunction

  always @(negedge clk)
    if (!rst && stale_run) begin
      if (stall_state == 0) begin
        int head, first;
        head  = run_start_seq % LANES;
        first = run_first_seq % LANES;
        if (l[head].running && l[head].seq == run_start_seq && l[head].fetch > sevs[run_hit].pos + 64 &&
            l[head].pos + 64 < sevs[run_first].pos && l[first].running && l[first].seq == run_first_seq &&
            sent_req[first].size() == 0 && !lane_rd_req_valid[first]) begin
          stall_state = 1;
          stall_from  = cycle;
        end
      end else if (stall_state == 1) begin
        for (int ln = 0; ln < LANES; ln++)
          if (l[ln].running && l[ln].seq >= 0 && commits(seq_of_event[l[ln].seq]) && !lane_rd_req_ready[ln] &&
              sent_req[ln].size() != 0) begin
            int waited;
            waited = l[ln].steps - sent_req[ln][sent_req[ln].size() - 1].step;
            if (waited >= 16 && waited % 16 == 0) begin
              stall_state = 2;
              stall_to    = cycle;
            end
          end
        if (stall_state == 1 && cycle - stall_from > 40000) begin
          fail("wrap", "no request waited in its link across 16 generation steps within 40,000 cycles of stall");
          stall_state = 2;
        end
      end
    end

  // ==========================================================================
  // Commit stream
  // ==========================================================================
  int bytes_committed = 0, items_checked = 0;

  always @(negedge clk)
    if (!rst && s_cmd) begin
      commit_cmd_t c;
      c = s_cmd_word;
      if (c.op == CMD_LIT) begin
        bytes_committed += int'(c.count);
        for (int i = 0; i < c.count; i++) begin
          item_t e;
          if (expect_q.size() == 0) begin fail("commands", "literal past the expected stream"); break; end
          e = expect_q.pop_front();
          items_checked++;
          if (e.cls != 1 || e.data[7:0] != c.data[8*i +: 8])
            fail("commands", $sformatf("literal %h, expected class %0d data %h", c.data[8*i +: 8], e.cls, e.data));
        end
      end else begin
        item_t e;
        if (c.op == CMD_MATCH) bytes_committed += int'(c.data[8:0]);
        if (expect_q.size() == 0) fail("commands", $sformatf("command %0d past the expected stream", c.op));
        else begin
          e = expect_q.pop_front();
          items_checked++;
          if (c.op == CMD_MATCH) begin
            if (e.cls != 2 || c.data[8:0] != e.data[8:0] || c.data[31:16] != e.data[31:16])
              fail("commands", $sformatf("match len %0d dist %0d, expected class %0d data %h",
                                         c.data[8:0], c.data[31:16], e.cls, e.data));
          end else if (c.op == CMD_MARK) begin
            if (e.cls != 0 || c.mark != e.mark || c.data != e.data)
              fail("commands", $sformatf("mark %0d data %h, expected class %0d mark %0d data %h",
                                         c.mark, c.data, e.cls, e.mark, e.data));
          end else fail("commands", $sformatf("command op %0d", c.op));
        end
      end
    end

  // ==========================================================================
  // Segment trace
  // ==========================================================================
  int traces = 0, hits = 0, passes = 0, late_drops = 0;
  int last_drop [int];

  always @(negedge clk)
    if (!rst && trace_valid) begin
      int   ts;
      sev_t sv;
      ts = int'(trace_seq);
      traces++;
      if (fate.exists(ts)) fail("trace", $sformatf("second fate for segment %0d", ts));
      fate[ts] = int'(trace_outcome);
      if (trace_outcome == TR_HIT)  hits++;
      if (trace_outcome == TR_PASS) passes++;
      if (ts >= seq_of_event.size()) fail("trace", $sformatf("trace of unknown segment %0d", ts));
      else begin
        sv = sevs[seq_of_event[ts]];
        if (int'(trace_outcome) != sv.fate || trace_start != 32'(sv.pos * 8) ||
            trace_lane != trace_seq[LANE_W-1:0] || trace_obj_start != (sv.kind == EV_OBJ_START))
          fail("trace", $sformatf("segment %0d at byte %0d: outcome %0d, expected %0d", trace_seq,
                                  sv.pos, trace_outcome, sv.fate));
        if (trace_outcome == TR_DROP) begin
          if (last_drop.exists(sv.obj) && last_drop[sv.obj] > ts)
            fail("trace", $sformatf("drop of segment %0d after segment %0d of the same object", ts, last_drop[sv.obj]));
          last_drop[sv.obj] = ts;
          if (sv.hold != 0) late_drops++;
        end
      end
    end

  // ==========================================================================
  // Registers
  // ==========================================================================
  task automatic reg_access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int wait_cycles;
    @(negedge clk);
    reg_req = 1; reg_we = we; reg_addr = addr; reg_wdata = wdata;
    @(negedge clk);
    reg_req = 0; reg_we = 0;
    wait_cycles = 0;
    while (!reg_ack && wait_cycles < 64) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!reg_ack) fail("registers", $sformatf("no acknowledge for address %h", addr));
    rdata = reg_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] addr, input string name, input int want);
    logic [31:0] got;
    reg_access(0, addr, 0, got);
    if (got != 32'(want)) fail("registers", $sformatf("%s reads %0d, expected %0d", name, got, want));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin
    int base;
    logic [31:0] scratch;
    void'($value$plusargs("config=%s", config_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cmd_ready=%d", cmd_ready_pct));
    void'($value$plusargs("arrive=%d", arrive));
    void'($value$plusargs("stage_max=%d", stage_max));
    void'($value$plusargs("step=%d", step_pct));
    void'($value$plusargs("stale=%d", stale_run));
    void'($urandom(seed));
    if (stale_run) groups.push_back("wrap");
    foreach (groups[g]) group_errors[groups[g]] = 0;

    for (int p = 0; p < BYTES; p++) begin kind[p] = K_NONE; obj_of[p] = 0; value[p] = 0; mdist[p] = 0; end
    for (int ln = 0; ln < LANES; ln++) begin
      l[ln].running = 0; l[ln].seq = -1; l[ln].gen = 0; l[ln].steps = 0; l[ln].fetch = 0; req_made[ln] = 0;
    end

    // An early fault whose later segments reach the arbiter after commit has
    // ended the object, so they are dropped on arrival
    base = 16;
    make_object(base, 2000, 32'h0FF, 120, 0, 0, 2500, 1); base += 2000;
    base = (base + 3) & ~3;
    make_object(base, 3000, 32'h100, 0, 0, 0, 0, 1);       base += 3000 + 4;
    make_object(base, 1500, 32'h101, 700, 0, 0, 0, 1);     base += 1500;
    base = (base + 3) & ~3;
    make_object(base, 900,  32'h102, 0, 333, 0, 0, 1);     base += 900;
    base = (base + 3) & ~3;
    make_object(base, 2600, 32'h103, 0, 0, 0, 0, 1);       base += 2600;
    base = (base + 3) & ~3;
    make_object(base, 1200, 32'h104, 0, 0, 1000, 0, 1);    base += 1200;
    base = (base + 3) & ~3;
    make_object(base, 5000, 32'h105, 0, 0, 0, 0, 1);       base += 5000;
    // Segments kilobytes apart, so that lanes other than the head read far
    // ahead of it and the release follows long head segments
    base = (base + 3) & ~3;
    make_object(base, 20000, 32'h106, 0, 0, 0, 0, 16);     base += 20000;
    if (stale_run) begin
      base = (base + 3) & ~3;
      make_false_run(base);
    end
    $display("config %s: seed %0d, cmd_ready %0d%%, %0d bytes a cycle, staging %0d units, step %0d%%",
             config_name, seed, cmd_ready_pct, arrive, stage_max, step_pct);
    $display("%0d events, %0d expected items", sevs.size(), expect_q.size());

    repeat (4) @(posedge clk);
    #1 rst = 0;

    fork
      begin
        while (expect_q.size() != 0 || ev_index < sevs.size()) @(posedge clk);
        repeat (200) @(posedge clk);
      end
      begin
        #5ms;
        fail("finish", $sformatf("time-out with %0d items and %0d events left", expect_q.size(), sevs.size() - ev_index));
      end
    join_any
    disable fork;

    // Every segment has its fate, and squashed or skipped ones were not committed
    foreach (seq_of_event[s]) begin
      if (!fate.exists(s)) fail("fates", $sformatf("segment %0d (event %0d) has no fate", s, seq_of_event[s]));
      else if ((fate[s] == TR_START || fate[s] == TR_HIT) && !assigned.exists(s))
        fail("assign", $sformatf("segment %0d committed without an assignment to its lane", s));
      else if (squashed.exists(s) && !(fate[s] == TR_PASS || fate[s] == TR_DROP))
        fail("squash", $sformatf("segment %0d was squashed and then had outcome %0d", s, fate[s]));
      else if (skipped.exists(s) && !(fate[s] == TR_PASS || fate[s] == TR_DROP))
        fail("assign", $sformatf("segment %0d was passed over for assignment and had outcome %0d", s, fate[s]));
    end
    if (late_drops == 0) fail("fates", "no segment reached the arbiter after its object had ended");
    if (stale_run && stall_state == 0) fail("wrap", "the read stall never started");
    if (stale_run && wrapped_arrivals == 0)
      fail("wrap", "no read request arrived 16 generation steps after its link took it");
    if (int'(ring_release) < (head_start_byte & ~63))
      fail("ring", $sformatf("ring release %0d at the end, below the head at byte %0d", ring_release, head_start_byte));
    if (release_in_segment == 0) fail("ring", "ring release never moved inside a head segment");
    for (int ln = 0; ln < LANES; ln++)
      if (sent_req[ln].size() != 0 || lane_rd_req_valid[ln])
        fail("reads", $sformatf("lane %0d has %0d read requests never forwarded", ln, sent_req[ln].size()));
    if (reads_forwarded == 0) fail("reads", "no read request was forwarded");

    // Counters and SEG_MIN through the register port
    reg_expect(12'h004, "SEGMENTS", seq_of_event.size());
    reg_expect(12'h008, "HITS", hits);
    reg_expect(12'h00C, "PASSES", passes);
    reg_expect(12'h01C, "OBJECTS_COMMITTED", objs.size());
    reg_expect(12'h020, "BYTES_COMMITTED", bytes_committed);
    if (bytes_committed != expect_bytes)
      fail("commands", $sformatf("%0d bytes committed, expected %0d", bytes_committed, expect_bytes));
    reg_expect(12'h000, "SEG_MIN", 8192);
    reg_access(1, 12'h000, 32'd100, scratch);
    reg_expect(12'h000, "SEG_MIN after writing 100", 128);
    if (seg_min_bytes != 24'd128) fail("registers", $sformatf("seg_min_bytes %0d after writing 100", seg_min_bytes));
    reg_access(1, 12'h000, 32'd4096, scratch);
    reg_expect(12'h000, "SEG_MIN after writing 4096", 4096);

    $display("traces %0d (%0d hits, %0d passes, %0d late drops), reads %0d (%0d behind a waiting head read)",
             traces, hits, passes, late_drops, reads_forwarded, priority_cases);
    $display("items %0d, limit cases %0d, ring checks %0d (%0d moves inside a head segment), end at %0t",
             items_checked, limit_checks, ring_checks, release_in_segment, $time);
    $display("latest reads checked %0d, reads that arrived 16 or more generation steps late %0d",
             latest_checks, wrapped_arrivals);
    if (stale_run)
      $display("read stall from cycle %0d to %0d, lane %0d waiting from segment %0d", stall_from, stall_to,
               run_first_seq % LANES, run_first_seq);
    begin
      int npass, nfail;
      npass = 0; nfail = 0;
      foreach (groups[g]) begin
        string name;
        name = groups[g];
        if (group_errors[name] == 0) begin
          $display("PASS arb.%s.%s", config_name, name);
          npass++;
        end else begin
          $display("FAIL arb.%s.%s: %s (%0d errors)", config_name, name, group_first[name], group_errors[name]);
          nfail++;
        end
      end
      $display("%0d passed, %0d failed", npass, nfail);
    end
    $finish;
  end

endmodule
