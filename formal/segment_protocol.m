-- ============================================================================
-- segment_protocol.m : segment messages between scanner, arbiter and lanes
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- Two objects in twelve stream units. The first has a wrapper header at 0,
-- block headers at 1, 3 and 5, data units at 2, 4 and 6, the trailer at 7
-- and its end at 8. Its candidates are the true block starts 3 and 5 and
-- one false start at a data unit. The second has a wrapper header at 8, a
-- block header at 9, data at 10, the trailer at 11 and its end at 12. Two
-- units make a read burst.

const
  LANES        : 2;
  SEGS         : 5;
  EVENTS       : 7;
  OBJECTS      : 2;
  TABLE_SIZE   : 2;
  QUEUE_SIZE   : 1;
  UNITS        : 12;
  BURST        : 2;
  STAGE_DEPTH  : 2;
  GENS         : 4;
  EXPECT_LEN   : 10;

  -- Rules that the checks need, each switched off by one variant
  TABLE_FREE_ON_SQUASH  : true;  -- else a window of sequence numbers
  READ_VALID_TO_LIMIT   : true;  -- read bytes past the request's limit unused
  SCAN_AFTER_WRITE      : true;  -- scanner copy only after the ring write
  LIMIT_QUEUE_AFTER_END : true;  -- queued segment bounds the limit after the end
  TARGET_HELD           : true;  -- target register kept across a squash
  DROP_LATE_SEGMENTS    : true;  -- segments of an ended object dropped on arrival
  WHOLE_BURST_READS     : false; -- read only bursts wholly below the limit

type
  lane_t   : 0 .. LANES - 1;
  seq_t    : 0 .. SEGS - 1;
  segx_t   : 0 .. SEGS;
  obj_t    : 0 .. OBJECTS - 1;
  pos_t    : 0 .. UNITS;
  gen_t    : 0 .. GENS - 1;
  depth_t  : 0 .. STAGE_DEPTH;
  expect_t : 0 .. EXPECT_LEN;
  event_t  : 0 .. EVENTS;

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
    state     : lane_state_t;
    seg       : seq_t;
    pos       : pos_t;
    gen       : gen_t;
    buf_end   : pos_t;
    stale     : pos_t;
    read_out  : boolean;
    tgt_ptr   : segx_t;
    tgt       : segx_t;
    tgt_wait  : boolean;
    stage     : array [0 .. STAGE_DEPTH - 1] of token_t;
    count     : depth_t;
  end;

  request_t : record
    full  : boolean;
    gen   : gen_t;
    burst : 0 .. UNITS / BURST - 1;
    valid : pos_t;
  end;

  response_t : record
    full  : boolean;
    gen   : gen_t;
    burst : 0 .. UNITS / BURST - 1;
    valid : pos_t;
    good  : pos_t;
  end;

var
  -- stream: false start position and fault position (UNITS for none)
  false_pos : pos_t;
  fault_pos : pos_t;
  seg_pos   : array [seq_t] of pos_t;

  -- DMA and scanner
  arrived   : pos_t;
  written   : pos_t;
  scanned   : pos_t;
  frontier  : pos_t;
  next_ev   : event_t;

  -- arbiter and commit
  segment   : array [seq_t] of segment_t;
  obj_ended : array [obj_t] of boolean;
  obj_done  : array [obj_t] of boolean;
  head      : segx_t;
  committed : expect_t;

  lane      : array [lane_t] of lane_rec_t;
  request   : array [lane_t] of request_t;
  response  : array [lane_t] of response_t;

-- ----------------------------------------------------------------------------
-- Stream
-- ----------------------------------------------------------------------------

function obj_of_pos(p : pos_t) : obj_t;
begin
  if p < 8 then return 0; endif;
  return 1;
end;

function obj_of(s : seq_t) : obj_t;
begin
  return obj_of_pos(seg_pos[s]);
end;

function obj_end(o : obj_t) : pos_t;
begin
  if o = 0 then return 8; endif;
  return 12;
end;

function is_wrapper_header(p : pos_t) : boolean;
begin
  return p = 0 | p = 8;
end;

function is_block_header(p : pos_t) : boolean;
begin
  return p = 1 | p = 3 | p = 5 | p = 9;
end;

function is_trailer(p : pos_t) : boolean;
begin
  return p = 7 | p = 11;
end;

function is_true_start(s : seq_t) : boolean;
begin
  return seg_pos[s] != false_pos;
end;

-- Events in stream order: segments of the first object, its end, the second
-- object's start segment, its end
function ev_is_end(e : event_t) : boolean;
begin
  return e = 4 | e = 6;
end;

function ev_seq(e : event_t) : seq_t;
begin
  if e < 4 then return e; endif;
  return 4;
end;

function ev_pos(e : event_t) : pos_t;
begin
  if e < 4 then return seg_pos[e]; endif;
  if e = 6 then return 12; endif;
  return 8;
end;

-- Sequential decode of both objects. The first gives MSTART, literals 2, 4
-- and 6, MEND and DONE, or with a fault at unit 4, MSTART, literal 2 and an
-- error at 4. The second gives MSTART, literal 10, MEND and DONE.
function first_len() : expect_t;
begin
  if fault_pos < UNITS then return 3; endif;
  return 6;
end;

function expect_matches(k : expect_t; t : token_t) : boolean;
var j : expect_t;
begin
  if k >= first_len() then
    j := k - first_len();
    if j = 0 then return t.kind = TK_MSTART; endif;
    if j = 1 then return t.kind = TK_LIT & t.value = 10; endif;
    if j = 2 then return t.kind = TK_MEND; endif;
    return t.kind = TK_DONE & j = 3;
  endif;
  if k = 0 then return t.kind = TK_MSTART; endif;
  if k <= 3 then
    if fault_pos <= 2 * k then
      return t.kind = TK_ERROR & t.value = fault_pos & fault_pos = 2 * k;
    endif;
    return t.kind = TK_LIT & t.value = 2 * k;
  endif;
  if k = 4 then return t.kind = TK_MEND; endif;
  return t.kind = TK_DONE;
end;

function expect_final(k : expect_t) : boolean;
begin
  return k = first_len() + 4;
end;

-- ----------------------------------------------------------------------------
-- Arbiter views
-- ----------------------------------------------------------------------------

function live(s : seq_t) : boolean;
begin
  return segment[s].state = SEG_QUEUED | segment[s].state = SEG_TABLE;
end;

function count_in(w : seg_state_t) : 0 .. SEGS;
var n : 0 .. SEGS;
begin
  n := 0;
  for s : seq_t do
    if segment[s].state = w then n := n + 1; endif;
  endfor;
  return n;
end;

function oldest_live() : segx_t;
begin
  for s : seq_t do
    if live(s) then return s; endif;
  endfor;
  return SEGS;
end;

function table_has_room(s : seq_t) : boolean;
begin
  if TABLE_FREE_ON_SQUASH then
    return count_in(SEG_TABLE) < TABLE_SIZE;
  endif;
  return s < oldest_live() + TABLE_SIZE | oldest_live() = SEGS;
end;

-- First table entry of the lane's object at or after its target pointer
function first_table(l : lane_t) : segx_t;
begin
  for s : seq_t do
    if s >= lane[l].tgt_ptr & obj_of(s) = obj_of(lane[l].seg) then
      if segment[s].state = SEG_TABLE then return s; endif;
      if segment[s].state = SEG_QUEUED | segment[s].state = SEG_NONE then
        return SEGS;
      endif;
    endif;
  endfor;
  return SEGS;
end;

-- Target register of a lane, held across a squash of that segment
function target(l : lane_t) : segx_t;
begin
  if !TARGET_HELD then return first_table(l); endif;
  return lane[l].tgt;
end;

procedure refresh_targets();
begin
  for l : lane_t do
    if lane[l].state = LANE_RUN & lane[l].tgt = SEGS & !lane[l].tgt_wait then
      lane[l].tgt := first_table(l);
    endif;
  endfor;
end;

function limit_pos(l : lane_t) : pos_t;
var lim : pos_t;
var o : obj_t;
begin
  o := obj_of(lane[l].seg);
  if obj_ended[o] & !LIMIT_QUEUE_AFTER_END then return obj_end(o); endif;
  if obj_ended[o] then lim := obj_end(o); else lim := frontier; endif;
  for s : seq_t do
    if segment[s].state = SEG_QUEUED & obj_of(s) = o & seg_pos[s] < lim then
      lim := seg_pos[s];
    endif;
  endfor;
  return lim;
end;

function limit_end(l : lane_t) : boolean;
var o : obj_t;
begin
  o := obj_of(lane[l].seg);
  return obj_ended[o] & limit_pos(l) = obj_end(o);
end;

-- ----------------------------------------------------------------------------
-- Lane and commit actions
-- ----------------------------------------------------------------------------

procedure push(l : lane_t; k : token_kind_t; v : pos_t; s : seq_t);
begin
  assert lane[l].count < STAGE_DEPTH "staging overrun";
  lane[l].stage[lane[l].count].kind  := k;
  lane[l].stage[lane[l].count].value := v;
  lane[l].stage[lane[l].count].seq   := s;
  lane[l].count := lane[l].count + 1;
end;

procedure clear_lane(l : lane_t);
begin
  lane[l].state := LANE_IDLE;
  lane[l].gen := (lane[l].gen + 1) % GENS;
  undefine lane[l].seg;
  undefine lane[l].pos;
  undefine lane[l].buf_end;
  undefine lane[l].stale;
  undefine lane[l].tgt_ptr;
  undefine lane[l].tgt;
  lane[l].tgt_wait := false;
  undefine lane[l].stage;
  lane[l].count := 0;
end;

procedure squash(s : seq_t);
begin
  if segment[s].assigned then
    for l : lane_t do
      if lane[l].state != LANE_IDLE & lane[l].seg = s then clear_lane(l); endif;
    endfor;
  endif;
  segment[s].state := SEG_GONE;
  segment[s].assigned := false;
end;

-- The next object's start segment becomes the head once it is live
procedure next_head();
begin
  head := SEGS;
  for s : seq_t do
    if head = SEGS & live(s) & seg_pos[s] = 8 & obj_done[0] then head := s; endif;
  endfor;
end;

-- A lane must report every live segment of its object that it moves over
procedure check_not_skipped(l : lane_t; p : pos_t);
begin
  for s : seq_t do
    if live(s) & s > lane[l].seg & seg_pos[s] = p & obj_of(s) = obj_of(lane[l].seg) then
      assert target(l) = s "lane moves over a segment it was never told of";
    endif;
  endfor;
end;

-- Advance past unit p and report a target passed there
procedure step_over(l : lane_t; p : pos_t);
var t : segx_t;
begin
  check_not_skipped(l, p);
  t := target(l);
  lane[l].pos := p + 1;
  if t < SEGS then
    if seg_pos[t] = p then
      push(l, TK_PASS, p, t);
      lane[l].tgt_wait := true;
    endif;
  endif;
end;

function lane_ready(l : lane_t) : boolean;
var t : segx_t;
begin
  if lane[l].state != LANE_RUN | lane[l].tgt_wait then return false; endif;
  if lane[l].count + 2 > STAGE_DEPTH then return false; endif;
  if lane[l].pos >= obj_end(obj_of(lane[l].seg)) then return false; endif;
  if lane[l].pos >= lane[l].buf_end then return false; endif;
  if lane[l].pos >= limit_pos(l) then return false; endif;
  t := target(l);
  if t < SEGS then
    assert seg_pos[t] >= lane[l].pos "lane is past a target it was never told of";
  endif;
  return true;
end;

function lane_at_end(l : lane_t) : boolean;
begin
  return lane[l].state = LANE_RUN & !lane[l].tgt_wait &
         lane[l].pos = obj_end(obj_of(lane[l].seg)) & limit_end(l) &
         lane[l].count < STAGE_DEPTH;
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
  seg_pos[4] := 8;

  arrived := 0; written := 0; scanned := 0; frontier := 0; next_ev := 0;
  for s : seq_t do
    segment[s].state := SEG_NONE;
    segment[s].assigned := false;
  endfor;
  for o : obj_t do
    obj_ended[o] := false;
    obj_done[o] := false;
  endfor;
  head := SEGS;
  committed := 0;

  for l : lane_t do
    lane[l].state := LANE_IDLE;
    lane[l].gen := 0;
    undefine lane[l].seg;
    undefine lane[l].pos;
    undefine lane[l].buf_end;
    undefine lane[l].stale;
    lane[l].read_out := false;
    undefine lane[l].tgt_ptr;
    undefine lane[l].tgt;
    lane[l].tgt_wait := false;
    undefine lane[l].stage;
    lane[l].count := 0;
    request[l].full := false;
    undefine request[l].gen;
    undefine request[l].burst;
    undefine request[l].valid;
    response[l].full := false;
    undefine response[l].gen;
    undefine response[l].burst;
    undefine response[l].valid;
    undefine response[l].good;
  endfor;
end;
endruleset;
endruleset;

-- ----------------------------------------------------------------------------
-- Framing, DMA and scanner
-- ----------------------------------------------------------------------------

-- With the scanner fed after the ring write, arrival and write are one step
rule "unit arrives"
  arrived < UNITS
==>
  arrived := arrived + 1;
  if SCAN_AFTER_WRITE then written := arrived; endif;
end;

rule "ring write"
  !SCAN_AFTER_WRITE & written < arrived
==>
  written := written + 1;
end;

rule "scanner copy"
  scanned < (SCAN_AFTER_WRITE ? written : arrived)
==>
  scanned := scanned + 1;
end;

rule "frontier advances"
  frontier < scanned & (next_ev >= EVENTS | frontier < ev_pos(next_ev))
==>
  frontier := frontier + 1;
end;

rule "arbiter takes segment"
  next_ev < EVENTS & !ev_is_end(next_ev) & ev_pos(next_ev) < scanned &
  (count_in(SEG_QUEUED) < QUEUE_SIZE |
   (count_in(SEG_QUEUED) = 0 & table_has_room(ev_seq(next_ev))))
==>
var s : seq_t;
begin
  s := ev_seq(next_ev);

  -- A segment of an object that commit has already ended is dropped at once
  if obj_done[obj_of(s)] & DROP_LATE_SEGMENTS then
    segment[s].state := SEG_GONE;
  elsif count_in(SEG_QUEUED) = 0 & table_has_room(s) then
    segment[s].state := SEG_TABLE;
  else
    segment[s].state := SEG_QUEUED;
  endif;
  if s = 0 then head := 0; endif;
  if s = 4 & obj_done[0] & head = SEGS then head := 4; endif;

  next_ev := next_ev + 1;
  refresh_targets();
end;

rule "arbiter takes object end"
  next_ev < EVENTS & ev_is_end(next_ev) & scanned >= ev_pos(next_ev)
==>
  obj_ended[obj_of_pos(ev_pos(next_ev) - 1)] := true;
  next_ev := next_ev + 1;
end;

ruleset s : seq_t do
rule "queue to table"
  segment[s].state = SEG_QUEUED & table_has_room(s) &
  forall o : seq_t do o < s -> segment[o].state != SEG_QUEUED endforall
==>
  segment[s].state := SEG_TABLE;
  refresh_targets();
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Assignment and targets
-- ----------------------------------------------------------------------------

ruleset s : seq_t do
rule "assign"
  segment[s].state = SEG_TABLE & !segment[s].assigned &
  lane[s % LANES].state = LANE_IDLE &
  forall o : seq_t do
    (o < s & o % LANES = s % LANES) -> !(live(o) & !segment[o].assigned)
  endforall
==>
  alias ln : lane[s % LANES] do
    ln.state := LANE_RUN;
    ln.seg := s;
    ln.pos := seg_pos[s];
    ln.gen := (ln.gen + 1) % GENS;
    ln.buf_end := seg_pos[s];
    ln.stale := UNITS;
    ln.tgt_ptr := s + 1;
    ln.tgt_wait := false;
    ln.count := 0;
  end;
  segment[s].assigned := true;
  lane[s % LANES].tgt := first_table(s % LANES);
end;
endruleset;

ruleset l : lane_t do
rule "next target"
  lane[l].state = LANE_RUN & lane[l].tgt_wait
==>
  assert target(l) < SEGS "tgt_next with no target presented";
  lane[l].tgt_ptr := target(l) + 1;
  lane[l].tgt := first_table(l);
  lane[l].tgt_wait := false;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Lane reads and DMA
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
rule "lane read request"
  lane[l].state = LANE_RUN & !lane[l].read_out & lane[l].buf_end < UNITS &
  lane[l].buf_end <= lane[l].pos + 1 & lane[l].buf_end < limit_pos(l) &
  (!WHOLE_BURST_READS | limit_end(l) |
   (lane[l].buf_end / BURST) * BURST + BURST <= limit_pos(l))
==>
  assert !request[l].full "second read request in flight";
  request[l].full := true;
  request[l].gen := lane[l].gen;
  request[l].burst := lane[l].buf_end / BURST;
  request[l].valid := READ_VALID_TO_LIMIT ? limit_pos(l) : UNITS;
  lane[l].read_out := true;
end;

rule "DMA serves read"
  request[l].full & !response[l].full
==>
  response[l].full := true;
  response[l].gen := request[l].gen;
  response[l].burst := request[l].burst;
  response[l].valid := request[l].valid;
  response[l].good := written;
  request[l].full := false;
  undefine request[l].gen;
  undefine request[l].burst;
  undefine request[l].valid;
end;

rule "lane takes read data"
  response[l].full
==>
  assert lane[l].read_out "read data for a lane with nothing outstanding";
  if lane[l].state = LANE_RUN & response[l].gen = lane[l].gen then
    assert response[l].burst = lane[l].buf_end / BURST "read data out of order";
    lane[l].buf_end := response[l].burst * BURST + BURST;
    if response[l].valid < lane[l].buf_end then
      lane[l].buf_end := response[l].valid;
    endif;
    if response[l].good < lane[l].buf_end & response[l].good < lane[l].stale then
      lane[l].stale := response[l].good;
    endif;
  endif;
  lane[l].read_out := false;
  response[l].full := false;
  undefine response[l].gen;
  undefine response[l].burst;
  undefine response[l].valid;
  undefine response[l].good;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Lane decode
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
rule "true lane step"
  lane_ready(l) & is_true_start(lane[l].seg)
==>
  alias ln : lane[l] do
    if ln.pos >= ln.stale then
      push(l, TK_JUNK, ln.pos, ln.seg);
      ln.pos := ln.pos + 1;
    elsif is_wrapper_header(ln.pos) then
      push(l, TK_MSTART, ln.pos, ln.seg);
      ln.pos := ln.pos + 1;
    elsif is_block_header(ln.pos) then
      if target(l) < SEGS & seg_pos[target(l)] = ln.pos then
        push(l, TK_HIT, ln.pos, target(l));
        ln.state := LANE_STOP;
      else
        check_not_skipped(l, ln.pos);
        ln.pos := ln.pos + 1;
      endif;
    elsif is_trailer(ln.pos) then
      push(l, TK_MEND, ln.pos, ln.seg);
      ln.pos := ln.pos + 1;
    elsif ln.pos = fault_pos then
      push(l, TK_ERROR, ln.pos, ln.seg);
      ln.state := LANE_STOP;
    else
      push(l, TK_LIT, ln.pos, ln.seg);
      step_over(l, ln.pos);
    endif;
  end;
end;

rule "true lane ends object"
  lane_at_end(l) & is_true_start(lane[l].seg)
==>
  push(l, TK_DONE, lane[l].pos, lane[l].seg);
  lane[l].state := LANE_STOP;
end;

-- A lane started at a false candidate decodes garbage: it may emit
-- anything, stop on an error, or read a header exactly at its target.
rule "false lane garbage"
  lane_ready(l) & !is_true_start(lane[l].seg)
==>
  push(l, TK_JUNK, lane[l].pos, lane[l].seg);
  step_over(l, lane[l].pos);
end;

rule "false lane error"
  lane_ready(l) & !is_true_start(lane[l].seg)
==>
  push(l, TK_ERROR, lane[l].pos, lane[l].seg);
  lane[l].state := LANE_STOP;
end;

rule "false lane hit"
  lane_ready(l) & !is_true_start(lane[l].seg) & target(l) < SEGS &
  seg_pos[target(l)] = lane[l].pos
==>
  push(l, TK_HIT, lane[l].pos, target(l));
  lane[l].state := LANE_STOP;
end;

rule "false lane truncated"
  lane_at_end(l) & !is_true_start(lane[l].seg)
==>
  push(l, TK_ERROR, lane[l].pos, lane[l].seg);
  lane[l].state := LANE_STOP;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Commit
-- ----------------------------------------------------------------------------

ruleset l : lane_t do
rule "commit token"
  head < SEGS & lane[l].state != LANE_IDLE & lane[l].seg = head &
  lane[l].count > 0
==>
  alias tk : lane[l].stage[0] do
    switch tk.kind
    case TK_HIT:
      assert live(tk.seq) & tk.seq > head "hit names a segment that is not live";
      assert segment[tk.seq].state = SEG_TABLE "hit names a queued segment";
      assert obj_of(tk.seq) = obj_of(head) "hit names another object";
      for o : seq_t do
        assert !(o > head & o < tk.seq & live(o)) "hit skips a live segment";
      endfor;
      assert lane[l].count = 1 "tokens after a hit";
      segment[head].state := SEG_GONE;
      segment[head].assigned := false;
      head := tk.seq;
      clear_lane(l);
    case TK_PASS:
      assert live(tk.seq) & tk.seq > head "pass names a segment that is not live";
      assert obj_of(tk.seq) = obj_of(head) "pass names another object";
      for o : seq_t do
        assert !(o > head & o < tk.seq & live(o)) "pass out of order";
      endfor;
      squash(tk.seq);
    case TK_DONE, TK_ERROR:
      assert expect_matches(committed, tk) "object end differs from sequential decode";
      committed := committed + 1;
      assert lane[l].count = 1 "tokens after the object end";
      for o : seq_t do
        if o > head & live(o) & obj_of(o) = obj_of(head) then squash(o); endif;
      endfor;
      obj_done[obj_of(head)] := true;
      segment[head].state := SEG_GONE;
      segment[head].assigned := false;
      clear_lane(l);
      next_head();
    else
      assert expect_matches(committed, tk) "committed data differs from sequential decode";
      committed := committed + 1;
    endswitch;
  end;
  if lane[l].state != LANE_IDLE then
    for i : 0 .. STAGE_DEPTH - 2 do
      lane[l].stage[i] := lane[l].stage[i + 1];
    endfor;
    undefine lane[l].stage[STAGE_DEPTH - 1];
    lane[l].count := lane[l].count - 1;
  endif;
end;
endruleset;

rule "idle after objects"
  obj_done[1] & expect_final(committed)
==>
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "output stops at the object end"
  obj_done[1] -> expect_final(committed);

invariant "object end drops every segment of it"
  forall s : seq_t do (live(s) -> !obj_done[obj_of(s)]) endforall;

invariant "one lane per segment"
  forall a : lane_t do forall b : lane_t do
    (a != b & lane[a].state != LANE_IDLE & lane[b].state != LANE_IDLE)
      -> lane[a].seg != lane[b].seg
  endforall endforall;

invariant "running lane owns a live segment"
  forall l : lane_t do
    lane[l].state != LANE_IDLE -> live(lane[l].seg) & segment[lane[l].seg].assigned
  endforall;

invariant "frontier never passes an unaccepted event"
  next_ev < EVENTS -> frontier <= ev_pos(next_ev);

