-- ============================================================================
-- arbiter_pipeline.m : commit arbiter tables, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- The stream is the first object of segment_protocol.m: a wrapper header at
-- 0, block headers at 1, 3 and 5, data at 2, 4 and 6, the trailer at 7, the
-- end at 8, true candidates at 3 and 5 and one false candidate. A lane moves
-- at most one unit a cycle, so adjacent candidates are the tightest spacing.

const
  LANES        : 2;
  SEGS         : 4;
  TABLE_SIZE   : 3;
  QUEUE_SIZE   : 1;
  UNITS        : 8;
  STAGE_DEPTH  : 3;
  EXPECT_LEN   : 6;

  -- Register stages of the lane links and of the scanner input. The lane
  -- sees its target, limit, assignment and squash that many cycles after
  -- the arbiter's own registers, and the arbiter sees tgt_next, the lane's
  -- idle flag and the frontier that many cycles late. The RTL has two
  -- stages each way. With two the model ran past five minutes, so it runs
  -- with one. A late frontier is one that the scanner could have sent, so
  -- the frontier stages are left out.
  TGT_STAGES    : 1;
  LIMIT_STAGES  : 1;
  ASSIGN_STAGES : 1;
  SQUASH_STAGES : 1;
  IDLE_STAGES   : 1;
  NEXT_STAGES   : 1;
  FRONT_STAGES  : 0;
  MAX_STAGES    : 2;

  -- The next target may take any number of cycles after tgt_next, and a
  -- lane may instead wait a fixed number of cycles (0: until it changes)
  ARBITER_SEARCH_WAITS     : true;
  LANE_FIXED_WAIT          : 0;

  -- Rules that the checks need, each switched off by one variant
  QUEUE_HEAD_WRITE_THROUGH : true;   -- first queued start loaded with the queue
  LANE_HOLDS_AFTER_PASS    : true;   -- no target comparison until the new one
  NO_ASSIGN_ON_SQUASH      : true;   -- no assignment of a segment squashed now
  DROP_SAME_CYCLE          : true;   -- object end drops a segment taken with it
  LIMIT_AT_HELD_EVENT      : true;   -- limit stops at an event not yet taken

type
  lane_t   : 0 .. LANES - 1;
  seq_t    : 0 .. SEGS - 1;
  segx_t   : 0 .. SEGS;
  pos_t    : 0 .. UNITS;
  depth_t  : 0 .. STAGE_DEPTH;
  stage_t  : 1 .. MAX_STAGES;
  expect_t : 0 .. EXPECT_LEN;

  seg_state_t  : enum { SEG_NONE, SEG_QUEUED, SEG_TABLE, SEG_GONE };
  lane_state_t : enum { LANE_IDLE, LANE_RUN, LANE_STOP };
  token_kind_t : enum { TK_MSTART, TK_LIT, TK_JUNK, TK_MEND, TK_DONE, TK_ERROR,
                        TK_HIT, TK_PASS };

  token_t : record
    kind  : token_kind_t;
    value : pos_t;
    seq   : seq_t;
  end;

  segment_t : record
    state    : seg_state_t;
    assigned : boolean;
  end;

  lane_rec_t : record
    state   : lane_state_t;
    seg     : seq_t;
    pos     : pos_t;
    passed  : segx_t;
    wait    : 0 .. 3;
    next_q  : boolean;
    stage   : array [0 .. STAGE_DEPTH - 1] of token_t;
    count   : depth_t;
  end;

  port_t : record
    assign     : boolean;
    assign_seg : seq_t;
    squash     : boolean;
    tgt        : segx_t;
    limit      : pos_t;
    limit_end  : boolean;
    tgt_ptr    : segx_t;
    pending    : boolean;
    active     : boolean;
    done_q     : boolean;
    -- link stages, toward the lane and back
    tgt_line   : array [stage_t] of segx_t;
    limit_line : array [stage_t] of pos_t;
    end_line   : array [stage_t] of boolean;
    assign_line: array [stage_t] of boolean;
    aseg_line  : array [stage_t] of seq_t;
    squash_line: array [stage_t] of boolean;
    next_line  : array [stage_t] of boolean;
    idle_line  : array [stage_t] of boolean;
  end;

  state_t : record
    -- scanner, and the event the arbiter holds before taking it
    next_ev    : 0 .. SEGS + 1;
    ev_valid   : boolean;
    frontier   : pos_t;
    front_line : array [stage_t] of pos_t;
    held_valid : boolean;
    held       : 0 .. SEGS;
    -- arbiter
    segment    : array [seq_t] of segment_t;
    queue_head : pos_t;
    obj_ended  : boolean;
    obj_done   : boolean;
    head       : segx_t;
    port       : array [lane_t] of port_t;
    -- lanes and commit
    lane       : array [lane_t] of lane_rec_t;
    committed  : expect_t;
  end;

var
  false_pos : pos_t;
  fault_pos : pos_t;
  seg_pos   : array [seq_t] of pos_t;
  st        : state_t;

-- ----------------------------------------------------------------------------
-- Stream
-- ----------------------------------------------------------------------------

function is_block_header(p : pos_t) : boolean;
begin
  return p = 1 | p = 3 | p = 5;
end;

function is_true_start(s : seq_t) : boolean;
begin
  return seg_pos[s] != false_pos;
end;

function ev_pos(e : 0 .. SEGS + 1) : pos_t;
begin
  if e < SEGS then return seg_pos[e]; endif;
  return UNITS;
end;

function expect_matches(k : expect_t; t : token_t) : boolean;
var lit : pos_t;
begin
  if k = 0 then return t.kind = TK_MSTART; endif;
  if k <= 3 then
    lit := 2 * k;
    if fault_pos <= lit then
      return t.kind = TK_ERROR & t.value = fault_pos & fault_pos = 2 * k;
    endif;
    return t.kind = TK_LIT & t.value = lit;
  endif;
  if k = 4 then return t.kind = TK_MEND; endif;
  return t.kind = TK_DONE;
end;

function expect_final(k : expect_t) : boolean;
begin
  if fault_pos < UNITS then return k = fault_pos / 2 + 1; endif;
  return k = EXPECT_LEN;
end;

-- ----------------------------------------------------------------------------
-- Arbiter views of a state
-- ----------------------------------------------------------------------------

function live(var x : state_t; s : seq_t) : boolean;
begin
  return x.segment[s].state = SEG_QUEUED | x.segment[s].state = SEG_TABLE;
end;

function count_in(var x : state_t; w : seg_state_t) : 0 .. SEGS;
var n : 0 .. SEGS;
begin
  n := 0;
  for s : seq_t do
    if x.segment[s].state = w then n := n + 1; endif;
  endfor;
  return n;
end;

function first_table(var x : state_t; from : segx_t) : segx_t;
begin
  for s : seq_t do
    if s >= from then
      if x.segment[s].state = SEG_TABLE then return s; endif;
      if x.segment[s].state = SEG_QUEUED | x.segment[s].state = SEG_NONE then
        return SEGS;
      endif;
    endif;
  endfor;
  return SEGS;
end;

function first_queued_pos(var x : state_t) : pos_t;
begin
  for s : seq_t do
    if x.segment[s].state = SEG_QUEUED then return seg_pos[s]; endif;
  endfor;
  return UNITS;
end;

-- The frontier as the arbiter sees it
function front_seen(var x : state_t) : pos_t;
begin
  if FRONT_STAGES > 0 then return x.front_line[FRONT_STAGES]; endif;
  return x.frontier;
end;

function limit_of(var x : state_t) : pos_t;
var lim : pos_t;
begin
  if x.obj_ended then lim := UNITS; else lim := front_seen(x); endif;
  if x.queue_head < lim then lim := x.queue_head; endif;
  if LIMIT_AT_HELD_EVENT & x.held_valid then
    if ev_pos(x.held) < lim then lim := ev_pos(x.held); endif;
  endif;
  return lim;
end;

-- Target, limit, assignment and squash as the lane sees them
function tgt_seen(var x : state_t; l : lane_t) : segx_t;
begin
  if TGT_STAGES > 0 then return x.port[l].tgt_line[TGT_STAGES]; endif;
  return x.port[l].tgt;
end;

function limit_seen(var x : state_t; l : lane_t) : pos_t;
begin
  if LIMIT_STAGES > 0 then return x.port[l].limit_line[LIMIT_STAGES]; endif;
  return x.port[l].limit;
end;

function end_seen(var x : state_t; l : lane_t) : boolean;
begin
  if LIMIT_STAGES > 0 then return x.port[l].end_line[LIMIT_STAGES]; endif;
  return x.port[l].limit_end;
end;

function assign_seen(var x : state_t; l : lane_t) : boolean;
begin
  if ASSIGN_STAGES > 0 then return x.port[l].assign_line[ASSIGN_STAGES]; endif;
  return x.port[l].assign;
end;

function aseg_seen(var x : state_t; l : lane_t) : seq_t;
begin
  if ASSIGN_STAGES > 0 then return x.port[l].aseg_line[ASSIGN_STAGES]; endif;
  return x.port[l].assign_seg;
end;

function squash_seen(var x : state_t; l : lane_t) : boolean;
begin
  if SQUASH_STAGES > 0 then return x.port[l].squash_line[SQUASH_STAGES]; endif;
  return x.port[l].squash;
end;

-- A squash still on its way to the lane
function squash_on_way(var x : state_t; l : lane_t) : boolean;
begin
  if x.port[l].squash then return true; endif;
  for k : stage_t do
    if k <= SQUASH_STAGES & x.port[l].squash_line[k] then return true; endif;
  endfor;
  return false;
end;

-- tgt_next and the idle flag as the arbiter sees them
function next_seen(var x : state_t; l : lane_t) : boolean;
begin
  if NEXT_STAGES > 0 then return x.port[l].next_line[NEXT_STAGES]; endif;
  return x.lane[l].next_q;
end;

function idle_seen(var x : state_t; l : lane_t) : boolean;
begin
  if IDLE_STAGES > 0 then return x.port[l].idle_line[IDLE_STAGES]; endif;
  return x.lane[l].state = LANE_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Next-state helpers (read st, write nx)
-- ----------------------------------------------------------------------------

procedure push(var ln : lane_rec_t; k : token_kind_t; v : pos_t; s : seq_t);
begin
  assert ln.count < STAGE_DEPTH "staging overrun";
  ln.stage[ln.count].kind  := k;
  ln.stage[ln.count].value := v;
  ln.stage[ln.count].seq   := s;
  ln.count := ln.count + 1;
end;

procedure pop(var ln : lane_rec_t);
begin
  for i : 0 .. STAGE_DEPTH - 2 do
    ln.stage[i] := ln.stage[i + 1];
  endfor;
  undefine ln.stage[STAGE_DEPTH - 1];
  ln.count := ln.count - 1;
end;

procedure make_idle(var ln : lane_rec_t);
begin
  ln.state := LANE_IDLE;
  undefine ln.seg;
  undefine ln.pos;
  ln.passed := SEGS;
  ln.wait := 0;
  undefine ln.stage;
  ln.count := 0;
end;

-- A lane must report every live segment of its object that it moves over
procedure check_not_skipped(l : lane_t; p : pos_t);
begin
  for s : seq_t do
    if live(st, s) & s > st.lane[l].seg & seg_pos[s] = p then
      assert tgt_seen(st, l) = s "lane moves over a segment it was never told of";
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset f : 0 .. 1 do
ruleset e : 0 .. 1 do
startstate "stream"
  if f = 0 then false_pos := 2; else false_pos := 4; endif;
  if e = 0 then fault_pos := UNITS; else fault_pos := 4; endif;
  seg_pos[0] := 0;
  if false_pos = 2 then
    seg_pos[1] := 2; seg_pos[2] := 3; seg_pos[3] := 5;
  else
    seg_pos[1] := 3; seg_pos[2] := 4; seg_pos[3] := 5;
  endif;

  st.next_ev := 0;
  st.ev_valid := false;
  st.frontier := 0;
  for k : stage_t do st.front_line[k] := 0; endfor;
  st.held_valid := false;
  undefine st.held;
  for s : seq_t do
    st.segment[s].state := SEG_NONE;
    st.segment[s].assigned := false;
  endfor;
  st.queue_head := UNITS;
  st.obj_ended := false;
  st.obj_done := false;
  st.head := SEGS;
  st.committed := 0;
  for l : lane_t do
    st.port[l].assign := false;
    undefine st.port[l].assign_seg;
    st.port[l].squash := false;
    st.port[l].tgt := SEGS;
    st.port[l].limit := 0;
    st.port[l].limit_end := false;
    undefine st.port[l].tgt_ptr;
    st.port[l].pending := false;
    st.port[l].active := false;
    st.port[l].done_q := false;
    for k : stage_t do
      st.port[l].tgt_line[k] := SEGS;
      st.port[l].limit_line[k] := 0;
      st.port[l].end_line[k] := false;
      st.port[l].assign_line[k] := false;
      undefine st.port[l].aseg_line[k];
      st.port[l].squash_line[k] := false;
      st.port[l].next_line[k] := false;
      st.port[l].idle_line[k] := true;
    endfor;
    make_idle(st.lane[l]);
    st.lane[l].next_q := false;
  endfor;
end;
endruleset;
endruleset;

-- ----------------------------------------------------------------------------
-- One dec_clk cycle
-- ----------------------------------------------------------------------------

-- An input that cannot change the next state is only tried at its idle
-- value, which removes repeated work and no behaviour.
function lane_choice_matters(l : lane_t; go : 0 .. 2) : boolean;
var t : segx_t;
begin
  if go = 0 then return true; endif;
  if st.lane[l].state != LANE_RUN then return false; endif;
  if squash_seen(st, l) | assign_seen(st, l) | st.lane[l].wait > 0 then return false; endif;
  if st.lane[l].count + 1 > STAGE_DEPTH then return false; endif;
  t := tgt_seen(st, l);
  if !(st.lane[l].passed < SEGS & t != st.lane[l].passed) then
    -- a lane that holds after a pass, or waits at its limit, does nothing
    if LANE_FIXED_WAIT = 0 & LANE_HOLDS_AFTER_PASS & st.lane[l].passed < SEGS then return false; endif;
    if st.lane[l].pos != UNITS & st.lane[l].pos >= limit_seen(st, l) then return false; endif;
    if st.lane[l].pos = UNITS & !(limit_seen(st, l) = UNITS & end_seen(st, l)) then return false; endif;
  endif;
  return go = 1 | !is_true_start(st.lane[l].seg);
end;

function choices_matter(offer : boolean; advance : boolean; take : boolean;
                        found : boolean; go0 : 0 .. 2; go1 : 0 .. 2) : boolean;
begin
  if offer & st.next_ev > SEGS then return false; endif;
  if advance & st.frontier >= UNITS then return false; endif;
  if take & st.head >= SEGS then return false; endif;
  if found & !exists l : lane_t do next_seen(st, l) | st.port[l].pending endexists then
    return false;
  endif;
  return lane_choice_matters(0, go0) & lane_choice_matters(1, go1);
end;

-- Inputs chosen each cycle: the scanner offers its next event, the frontier
-- moves, commit is allowed to take a token (cmd_ready), the target search
-- finishes, and each lane either stalls on input or decodes, a false lane
-- choosing what garbage it reads.

ruleset offer : boolean do
ruleset advance : boolean do
ruleset take : boolean do
ruleset found : boolean do
ruleset go0 : 0 .. 2 do
ruleset go1 : 0 .. 2 do
rule "clock"
  choices_matter(offer, advance, take, found, go0, go1)
==>
var
  nx       : state_t;
  accepted : boolean;
  moved    : boolean;
  popped   : array [lane_t] of boolean;
  terminal : array [lane_t] of boolean;
  killed   : array [seq_t] of boolean;
  go       : 0 .. 2;
  t        : segx_t;
  bound    : pos_t;
  ln       : lane_rec_t;
begin
  nx := st;
  for l : lane_t do
    popped[l] := false;
    terminal[l] := false;
  endfor;
  for s : seq_t do killed[s] := false; endfor;

  -- the arbiter takes its held event; every segment enters the queue
  accepted := false;
  if st.held_valid then
    if st.held = SEGS then
      nx.obj_ended := true;
      accepted := true;
    elsif st.obj_done then
      nx.segment[st.held].state := SEG_GONE;
      accepted := true;
    elsif count_in(st, SEG_QUEUED) < QUEUE_SIZE then
      nx.segment[st.held].state := SEG_QUEUED;
      if QUEUE_HEAD_WRITE_THROUGH & count_in(st, SEG_QUEUED) = 0 then
        nx.queue_head := seg_pos[st.held];
      endif;
      accepted := true;
    endif;
    if accepted & st.held = 0 then nx.head := 0; endif;
  endif;
  if accepted then
    nx.held_valid := false;
    undefine nx.held;
  endif;

  -- the scanner hands over its next event while nothing is held
  if st.ev_valid & !st.held_valid then
    nx.held_valid := true;
    nx.held := st.next_ev;
    nx.next_ev := st.next_ev + 1;
    nx.ev_valid := false;
  endif;
  if nx.next_ev <= SEGS & !nx.ev_valid & offer then
    nx.ev_valid := true;
  endif;

  -- frontier: no unaccepted event below it
  bound := ev_pos(nx.next_ev);
  if nx.next_ev > SEGS then bound := UNITS; endif;
  if advance & st.frontier < bound then
    nx.frontier := st.frontier + 1;
  endif;
  if FRONT_STAGES > 0 then nx.front_line[1] := st.frontier; endif;
  for k : stage_t do
    if k > 1 & k <= FRONT_STAGES then nx.front_line[k] := st.front_line[k - 1]; endif;
  endfor;

  -- queue to table, one a cycle, into a slot freed before this cycle
  moved := false;
  if count_in(st, SEG_TABLE) < TABLE_SIZE then
    for s : seq_t do
      if st.segment[s].state = SEG_QUEUED & !moved then
        nx.segment[s].state := SEG_TABLE;
        moved := true;
      endif;
    endfor;
  endif;
  if moved & QUEUE_HEAD_WRITE_THROUGH then
    nx.queue_head := first_queued_pos(nx);
  endif;
  if !QUEUE_HEAD_WRITE_THROUGH then
    nx.queue_head := first_queued_pos(st);
  endif;

  -- commit takes one token from the head lane
  if take & st.head < SEGS then
    for l : lane_t do
      if st.lane[l].state != LANE_IDLE & st.lane[l].seg = st.head &
         st.lane[l].count > 0 then
        alias tk : st.lane[l].stage[0] do
          popped[l] := true;
          switch tk.kind
          case TK_HIT:
            assert live(st, tk.seq) & tk.seq > st.head "hit names a segment that is not live";
            assert st.segment[tk.seq].state = SEG_TABLE "hit names a queued segment";
            for o : seq_t do
              assert !(o > st.head & o < tk.seq & live(st, o)) "hit skips a live segment";
            endfor;
            nx.segment[st.head].state := SEG_GONE;
            nx.segment[st.head].assigned := false;
            nx.head := tk.seq;
            terminal[l] := true;
          case TK_PASS:
            assert live(st, tk.seq) & tk.seq > st.head "pass names a segment that is not live";
            for o : seq_t do
              assert !(o > st.head & o < tk.seq & live(st, o)) "pass out of order";
            endfor;
            nx.segment[tk.seq].state := SEG_GONE;
            killed[tk.seq] := true;
          case TK_DONE, TK_ERROR:
            assert expect_matches(st.committed, tk) "object end differs from sequential decode";
            nx.committed := st.committed + 1;
            -- includes a segment accepted in this same cycle
            for o : seq_t do
              if o > st.head & (live(st, o) | (live(nx, o) & DROP_SAME_CYCLE)) then
                nx.segment[o].state := SEG_GONE;
                killed[o] := true;
              endif;
            endfor;
            nx.segment[st.head].state := SEG_GONE;
            nx.segment[st.head].assigned := false;
            nx.head := SEGS;
            nx.obj_done := true;
            nx.queue_head := UNITS;
            terminal[l] := true;
          else
            assert expect_matches(st.committed, tk) "committed data differs from sequential decode";
            nx.committed := st.committed + 1;
          endswitch;
        end;
      endif;
    endfor;
  endif;

  -- squash registered toward the lanes
  for l : lane_t do nx.port[l].squash := false; endfor;
  for s : seq_t do
    if killed[s] & st.segment[s].assigned then
      nx.port[s % LANES].squash := true;
      nx.segment[s].assigned := false;
    endif;
  endfor;

  -- a lane is offered once the arbiter holds it inactive and its idle flag,
  -- which comes back through the link, is set. A flag from before an
  -- assignment or squash does no harm, because assignments and squashes
  -- reach the lane in the order they were made, and tgt_next comes back
  -- with the idle flag.
  for l : lane_t do
    nx.port[l].done_q := terminal[l];
    if nx.port[l].squash | terminal[l] then nx.port[l].active := false; endif;
  endfor;

  -- assignment, in sequence order per lane, never to a segment killed now
  for l : lane_t do nx.port[l].assign := false; endfor;
  for s : seq_t do
    if st.segment[s].state = SEG_TABLE & !st.segment[s].assigned & !(killed[s] & NO_ASSIGN_ON_SQUASH) &
       !st.port[s % LANES].active & idle_seen(st, s % LANES) &
       !st.port[s % LANES].done_q & !nx.port[s % LANES].assign &
       forall o : seq_t do
         (o < s & o % LANES = s % LANES) -> !(live(st, o) & !st.segment[o].assigned)
       endforall then
      nx.port[s % LANES].assign := true;
      nx.port[s % LANES].assign_seg := s;
      nx.port[s % LANES].active := true;
      nx.port[s % LANES].tgt_ptr := s + 1;
      nx.port[s % LANES].tgt := first_table(st, s + 1);
      nx.segment[s].assigned := true;
    endif;
  endfor;

  -- target register: after tgt_next the passed target stays presented until
  -- the search for the next one finishes, any number of cycles later
  for l : lane_t do
    if nx.port[l].assign then
      nx.port[l].pending := false;
    elsif !st.port[l].active then
      nx.port[l].pending := false;
    elsif next_seen(st, l) | st.port[l].pending then
      assert st.port[l].tgt < SEGS "tgt_next with no target presented";
      assert !(next_seen(st, l) & st.port[l].pending) "tgt_next during a search";
      if found | !ARBITER_SEARCH_WAITS then
        nx.port[l].tgt_ptr := st.port[l].tgt + 1;
        nx.port[l].tgt := first_table(st, st.port[l].tgt + 1);
        nx.port[l].pending := false;
      else
        nx.port[l].pending := true;
      endif;
    elsif st.port[l].active & st.port[l].tgt = SEGS then
      nx.port[l].tgt := first_table(st, st.port[l].tgt_ptr);
    endif;
    nx.port[l].limit := limit_of(st);
    nx.port[l].limit_end := st.obj_ended & limit_of(st) = UNITS;

    -- link stages
    nx.port[l].tgt_line[1] := st.port[l].tgt;
    nx.port[l].limit_line[1] := st.port[l].limit;
    nx.port[l].end_line[1] := st.port[l].limit_end;
    nx.port[l].assign_line[1] := st.port[l].assign;
    if st.port[l].assign then
      nx.port[l].aseg_line[1] := st.port[l].assign_seg;
    else
      undefine nx.port[l].aseg_line[1];
    endif;
    nx.port[l].squash_line[1] := st.port[l].squash;
    nx.port[l].next_line[1] := st.lane[l].next_q;
    nx.port[l].idle_line[1] := st.lane[l].state = LANE_IDLE;
    for k : stage_t do
      if k > 1 & k <= TGT_STAGES then
        nx.port[l].tgt_line[k] := st.port[l].tgt_line[k - 1];
      endif;
      if k > 1 & k <= LIMIT_STAGES then
        nx.port[l].limit_line[k] := st.port[l].limit_line[k - 1];
        nx.port[l].end_line[k] := st.port[l].end_line[k - 1];
      endif;
      if k > 1 & k <= ASSIGN_STAGES then
        nx.port[l].assign_line[k] := st.port[l].assign_line[k - 1];
        if st.port[l].assign_line[k - 1] then
          nx.port[l].aseg_line[k] := st.port[l].aseg_line[k - 1];
        else
          undefine nx.port[l].aseg_line[k];
        endif;
      endif;
      if k > 1 & k <= SQUASH_STAGES then
        nx.port[l].squash_line[k] := st.port[l].squash_line[k - 1];
      endif;
      if k > 1 & k <= NEXT_STAGES then
        nx.port[l].next_line[k] := st.port[l].next_line[k - 1];
      endif;
      if k > 1 & k <= IDLE_STAGES then
        nx.port[l].idle_line[k] := st.port[l].idle_line[k - 1];
      endif;
    endfor;
  endfor;

  -- lanes
  for l : lane_t do
    if l = 0 then go := go0; else go := go1; endif;
    ln := st.lane[l];
    ln.next_q := false;
    if popped[l] then pop(ln); endif;

    if squash_seen(st, l) then
      make_idle(ln);
    elsif assign_seen(st, l) then
      assert st.lane[l].state = LANE_IDLE "assign to a busy lane";
      ln.state := LANE_RUN;
      ln.seg := aseg_seen(st, l);
      ln.pos := seg_pos[aseg_seen(st, l)];
      ln.passed := SEGS;
      ln.wait := 0;
    elsif terminal[l] then
      make_idle(ln);
    elsif st.lane[l].state = LANE_RUN & st.lane[l].wait > 0 then
      ln.wait := st.lane[l].wait - 1;
    elsif st.lane[l].state = LANE_RUN & go != 0 & ln.count + 2 <= STAGE_DEPTH then
      t := tgt_seen(st, l);
      if ln.passed < SEGS & t != ln.passed then ln.passed := SEGS; endif;
      if LANE_FIXED_WAIT = 0 & LANE_HOLDS_AFTER_PASS & ln.passed < SEGS then
        -- wait for the next target
      elsif ln.pos = UNITS then
        if limit_seen(st, l) = UNITS & end_seen(st, l) then
          if is_true_start(ln.seg) then
            push(ln, TK_DONE, UNITS, ln.seg);
          else
            push(ln, TK_ERROR, UNITS, ln.seg);
          endif;
          ln.state := LANE_STOP;
        endif;
      elsif ln.pos < limit_seen(st, l) then
        if is_true_start(ln.seg) then
          if ln.pos = 0 then
            push(ln, TK_MSTART, 0, ln.seg);
            ln.pos := 1;
          elsif is_block_header(ln.pos) then
            if t < SEGS & seg_pos[t] = ln.pos then
              push(ln, TK_HIT, ln.pos, t);
              ln.state := LANE_STOP;
            else
              check_not_skipped(l, ln.pos);
              ln.pos := ln.pos + 1;
            endif;
          elsif ln.pos = UNITS - 1 then
            push(ln, TK_MEND, ln.pos, ln.seg);
            ln.pos := UNITS;
          elsif ln.pos = fault_pos then
            push(ln, TK_ERROR, ln.pos, ln.seg);
            ln.state := LANE_STOP;
          else
            push(ln, TK_LIT, ln.pos, ln.seg);
            check_not_skipped(l, ln.pos);
            if t < SEGS & seg_pos[t] = ln.pos then
              push(ln, TK_PASS, ln.pos, t);
              ln.passed := t;
              ln.wait := LANE_FIXED_WAIT;
              ln.next_q := true;
            endif;
            ln.pos := ln.pos + 1;
          endif;
        else
          -- garbage from a false start: 1 a unit, 2 a header hit at the
          -- target or else an error
          if go = 2 & t < SEGS & seg_pos[t] = ln.pos then
            push(ln, TK_HIT, ln.pos, t);
            ln.state := LANE_STOP;
          elsif go = 2 then
            push(ln, TK_ERROR, ln.pos, ln.seg);
            ln.state := LANE_STOP;
          else
            push(ln, TK_JUNK, ln.pos, ln.seg);
            check_not_skipped(l, ln.pos);
            if t < SEGS & seg_pos[t] = ln.pos then
              push(ln, TK_PASS, ln.pos, t);
              ln.passed := t;
              ln.wait := LANE_FIXED_WAIT;
              ln.next_q := true;
            endif;
            ln.pos := ln.pos + 1;
          endif;
        endif;
      endif;
    endif;
    nx.lane[l] := ln;
  endfor;

  -- the port of an idle lane with no assignment on its way is read by no
  -- one, so it is kept at one value
  for l : lane_t do
    if nx.lane[l].state = LANE_IDLE & !nx.port[l].active & !nx.port[l].assign &
       !exists k : stage_t do nx.port[l].assign_line[k] endexists then
      nx.port[l].tgt := SEGS;
      undefine nx.port[l].tgt_ptr;
      nx.port[l].pending := false;
      nx.port[l].limit := 0;
      nx.port[l].limit_end := false;
      for k : stage_t do
        nx.port[l].tgt_line[k] := SEGS;
        nx.port[l].limit_line[k] := 0;
        nx.port[l].end_line[k] := false;
      endfor;
    endif;
  endfor;

  st := nx;
end;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "output stops at the object end"
  st.obj_done -> expect_final(st.committed);

invariant "object end drops every segment"
  (st.obj_done & st.next_ev > SEGS) -> forall s : seq_t do !live(st, s) endforall;

invariant "one lane per segment"
  forall a : lane_t do forall b : lane_t do
    (a != b & st.lane[a].state != LANE_IDLE & st.lane[b].state != LANE_IDLE)
      -> st.lane[a].seg != st.lane[b].seg
  endforall endforall;

invariant "running lane owns a live segment or is being squashed"
  forall l : lane_t do
    st.lane[l].state != LANE_IDLE -> live(st, st.lane[l].seg) | squash_on_way(st, l)
  endforall;

invariant "head lane is never squashed"
  forall l : lane_t do
    (squash_seen(st, l) & st.lane[l].state != LANE_IDLE) -> st.lane[l].seg != st.head
  endforall;

liveness "object completes"
  st.obj_done & st.next_ev > SEGS & expect_final(st.committed);
