// ============================================================================
// arb_tb.cpp : commit arbiter against lane stand-ins, random timing
// ============================================================================

#include <algorithm>
#include <deque>
#include <map>
#include <set>

#include "Vcommit_arbiter.h"
#include "tb_sim.h"
#include "verilated.h"

using tb::fmt;

#ifndef SLOTS
#define SLOTS 16
#endif

#ifndef SEQ_BITS
#define SEQ_BITS 16
#endif

enum { LANES = 8, SLOT_BITS = SLOTS == 16 ? 4 : 2, HEADER_BITS = 24 };
enum { CTL_HIT = 1, CTL_PASS = 2, CTL_MEMBER_START = 3, CTL_OBJECT_DONE = 5, CTL_ERROR = 6 };
enum { CMD_LIT = 0, CMD_MARK = 2, OQ_OBJ_START = 1, OQ_OBJ_END = 4 };
enum { TR_START = 0, TR_HIT = 1, TR_PASS = 2, TR_DROP = 3 };
enum { EV_SEGMENT = 0, EV_OBJ_START = 1, EV_OBJ_END = 2 };
enum { ST_OK = 0, ST_BAD_SYMBOL = 0x18 };

// ----------------------------------------------------------------------------
// Wide port fields
// ----------------------------------------------------------------------------
template <typename W>
static uint64_t get_bits(const W& w, int lo, int n) {
  uint64_t v = 0;
  for (int i = 0; i < n; i++) v |= uint64_t((w[(lo + i) / 32] >> ((lo + i) % 32)) & 1) << i;
  return v;
}

template <typename W>
static void set_bits(W& w, int lo, int n, uint64_t v) {
  for (int i = 0; i < n; i++) {
    uint32_t bit = 1u << ((lo + i) % 32);
    if ((v >> i) & 1) w[(lo + i) / 32] |= bit;
    else w[(lo + i) / 32] &= ~bit;
  }
}

static uint64_t get_narrow(uint64_t w, int lo, int n) { return (w >> lo) & ((1ull << n) - 1); }

// ----------------------------------------------------------------------------
// Stream: objects of byte-aligned blocks, true and false segment starts
// ----------------------------------------------------------------------------
struct Object {
  uint32_t id, start, end;
  std::vector<uint32_t> blocks;      // true block header positions
  std::vector<uint32_t> segments;    // segment starts after the object start
  uint32_t error_at = 0;             // a bad symbol here ends the object
};

static uint8_t true_byte(uint32_t pos) { return uint8_t((pos >> 3) * 2654435761u >> 24); }

// The trace carries sequence numbers modulo 2^SEQ_W
static uint32_t seq_number(uint32_t n) { return n & ((1u << SEQ_BITS) - 1); }

struct Expect {
  std::vector<std::string> trace;
  std::map<uint32_t, std::vector<uint8_t>> bytes;
  std::map<uint32_t, uint32_t> status;
};

// ----------------------------------------------------------------------------
// Lane stand-in
// ----------------------------------------------------------------------------
// Decodes the stream in 8-bit literals with a 24-bit header at each true
// block start. A lane at a true start follows the blocks; one at a false
// start emits other bytes and ends on an error somewhere ahead. A hit is
// made when about to read a header exactly at the target. A pass is made
// before any field once the target is behind, which is stricter than the
// lane's test at block headers, so the arbiter must keep every lane behind
// the segments it has not presented. After a pass the lane holds until the
// presented target changes.
struct Lane {
  enum State { IDLE, RUN, STOP } state = IDLE;
  uint32_t pos = 0, start = 0;
  const Object* obj = nullptr;
  bool truthful = false, holding = false, member_started = false;
  int settle = 0;
  uint32_t held_pos = 0, garbage_end = 0;
  std::deque<uint16_t> stage;
  std::set<uint32_t> reported;
  bool tgt_next = false;
};

struct Bench {
  Vcommit_arbiter* dut;
  tb::Rng rng;
  tb::CaseErrors err;
  std::vector<Object> objects;
  Expect expect;
  Lane lanes[LANES];

  // Scanner side
  struct Event { int kind; uint32_t pos, id, status; };
  std::vector<Event> events;
  size_t next_event = 0;
  uint32_t scan_pos = 0;
  bool offering = false;
  std::set<uint32_t> accepted;       // segment starts given to the arbiter
  std::set<uint32_t> dead;           // passed or dropped, from the trace

  // Commit side
  std::vector<std::string> trace;
  std::map<uint32_t, std::vector<uint8_t>> got_bytes;
  std::map<uint32_t, uint32_t> got_status;
  uint32_t cur_obj = 0;
  bool in_obj = false;
  uint64_t cycle = 0;
  double lane_speed = 2, scan_speed = 8, ready_rate = 0.8;
  int stage_units = 40, settle_cycles = 2;

  explicit Bench(uint64_t seed) : rng(seed) {
    dut = new Vcommit_arbiter;
    dut->clk = 0;
    dut->rst = 1;
    dut->rdreq_ready = 1;
    dut->cmd_ready = 1;
    for (int i = 0; i < 4; i++) { dut->clk = !dut->clk; dut->eval(); }
    dut->rst = 0;
    dut->eval();
  }
  ~Bench() { dut->final(); delete dut; }

  const Object* object_at(uint32_t pos) const {
    for (auto& o : objects)
      if (pos >= o.start && pos < o.end) return &o;
    return nullptr;
  }

  // ---- stream and expectation ----
  void make_stream(int count, int density, bool with_error, bool long_head) {
    uint32_t pos = 0;
    int long_object = long_head ? int(rng.below(uint32_t(count - 1))) : -1;
    for (int k = 0; k < count; k++) {
      Object o;
      o.id = 0x7A000000u + k;
      o.start = pos;
      uint32_t p = pos + 80;                     // member header
      int blocks = rng.range(1, 12);
      int long_block = k == long_object ? std::max(0, blocks - 2) : -1;
      for (int b = 0; b < blocks; b++) {
        o.blocks.push_back(p);

        // A long block with 100 to 200 false starts, which its lane passes
        // once it is the head. Its start and the next block's start are
        // segments and the object has no later one, so the searches near
        // the end of the run find no later segment of the object.
        if (b == long_block) {
          if (b > 0) o.segments.push_back(p);
          p += HEADER_BITS;
          for (int f = rng.range(100, 200); f > 0; f--) {
            p += 8 * rng.range(1, 24);
            o.segments.push_back(p);
          }
          p += 8 * rng.range(1, 24);
          continue;
        }

        uint32_t len = HEADER_BITS + 8 * rng.range(density, density * 4);
        // Segments: the block start itself, or a false start inside it
        int roll = long_block >= 0 && b == long_block + 1 ? 0 : rng.range(0, 9);
        if (b > 0 && roll < 6) o.segments.push_back(p);
        uint32_t inside = p + HEADER_BITS + 8 * rng.range(1, int((len - HEADER_BITS) / 8) - 1);
        if (roll >= 4 && inside < p + len) o.segments.push_back(inside);
        p += len;
      }
      o.end = p + 64;                            // trailer
      // An error at a symbol inside a block, never at the next header
      if (with_error && rng.chance(0.3) && o.blocks.size() > 1) {
        size_t b = rng.below(uint32_t(o.blocks.size()));
        uint32_t next = b + 1 < o.blocks.size() ? o.blocks[b + 1] : p;
        uint32_t symbols = (next - o.blocks[b] - HEADER_BITS) / 8;
        o.error_at = o.blocks[b] + HEADER_BITS + 8 * rng.below(symbols);
      }
      std::sort(o.segments.begin(), o.segments.end());
      o.segments.erase(std::unique(o.segments.begin(), o.segments.end()), o.segments.end());
      objects.push_back(o);
      pos = (o.end + 31) & ~31u;
    }
    for (auto& o : objects) {
      events.push_back({EV_OBJ_START, o.start, o.id, 0});
      for (uint32_t s : o.segments) events.push_back({EV_SEGMENT, s, 0, 0});
      events.push_back({EV_OBJ_END, o.end, 0, ST_OK});
    }
    build_expect();
  }

  // Sequential decode: the head walks the true blocks, hitting true starts
  // and passing false ones, and an error drops what lies behind it
  void build_expect() {
    uint32_t seq = 0;
    for (auto& o : objects) {
      std::map<uint32_t, uint32_t> seq_of;
      uint32_t first = seq_number(seq++);
      for (uint32_t s : o.segments) seq_of[s] = seq_number(seq++);
      expect.trace.push_back(fmt("seg %u start %u O start", first, 0u));
      uint32_t stop = o.error_at ? o.error_at : o.end;
      std::vector<std::string> drops;
      for (uint32_t s : o.segments) {
        bool true_start = std::find(o.blocks.begin(), o.blocks.end(), s) != o.blocks.end();
        if (s < stop || (!o.error_at && s < o.end))
          expect.trace.push_back(fmt("seg %u start %u S %s", seq_of[s], s - o.start, true_start ? "hit" : "pass"));
        else
          drops.push_back(fmt("seg %u start %u S drop", seq_of[s], s - o.start));
      }
      for (auto& d : drops) expect.trace.push_back(d);
      auto& bytes = expect.bytes[o.id];
      for (size_t b = 0; b < o.blocks.size(); b++) {
        uint32_t from = o.blocks[b] + HEADER_BITS;
        uint32_t to = b + 1 < o.blocks.size() ? o.blocks[b + 1] : o.end - 64;
        for (uint32_t p = from; p < to && p < stop; p += 8) bytes.push_back(true_byte(p));
      }
      expect.status[o.id] = o.error_at ? ST_BAD_SYMBOL : ST_OK;
    }
  }

  // ---- lanes ----
  uint16_t ctl(int type) { return uint16_t(0x180 | (type << 3)); }

  bool stage_room(const Lane& ln, int units) const { return int(ln.stage.size()) + units <= stage_units; }

  void lane_step(int l, bool tvalid, uint32_t tpos, uint32_t tslot, uint32_t limit, bool limit_end) {
    Lane& ln = lanes[l];
    ln.tgt_next = false;
    if (ln.state != Lane::RUN) return;

    // After a pass the lane holds until the presented target changes
    if (ln.holding) {
      if (!tvalid || tpos != ln.held_pos) { ln.holding = false; ln.settle = settle_cycles; }
      return;
    }
    if (ln.settle > 0) { ln.settle--; return; }

    int steps = int(rng.below(uint32_t(lane_speed * 2 + 1)));
    for (int i = 0; i < steps && ln.state == Lane::RUN; i++) {
      if (!stage_room(ln, 7)) return;
      const Object& o = *ln.obj;
      if (ln.truthful && !ln.member_started && ln.pos == o.start) {
        ln.stage.push_back(ctl(CTL_MEMBER_START));
        ln.member_started = true;
        move_to(l, o.start + 80, tvalid, tpos);
        continue;
      }
      bool at_header = ln.truthful && std::find(o.blocks.begin(), o.blocks.end(), ln.pos) != o.blocks.end();
      uint32_t stop = ln.truthful ? (o.error_at ? o.error_at : o.end - 64) : ln.garbage_end;

      // Hit and pass tests, made before every field here, which is stricter
      // than a lane that tests only at block headers
      if (tvalid && at_header && tpos == ln.pos) {
        ln.stage.push_back(ctl(CTL_HIT));
        ln.stage.push_back(uint16_t(tslot));
        ln.reported.insert(tpos);
        ln.state = Lane::STOP;
        return;
      }
      if (tvalid && int32_t(tpos - ln.pos) < 0) {
        ln.stage.push_back(ctl(CTL_PASS));
        ln.stage.push_back(uint16_t(tslot));
        ln.reported.insert(tpos);
        ln.tgt_next = true;
        ln.holding = true;
        ln.held_pos = tpos;
        return;
      }
      uint32_t width = at_header ? HEADER_BITS : 8;
      bool past_end = limit_end && int32_t(ln.pos + width - limit) > 0;
      if (ln.pos >= stop || (!ln.truthful && past_end)) {
        if (ln.truthful && !o.error_at) {
          ln.stage.push_back(ctl(CTL_OBJECT_DONE));
        } else {
          ln.stage.push_back(ctl(CTL_ERROR));
          ln.stage.push_back(ST_BAD_SYMBOL);
          for (int b = 0; b < 4; b++) ln.stage.push_back(uint16_t((ln.pos >> (8 * b)) & 0xFF));
        }
        ln.state = Lane::STOP;
        return;
      }

      // A field is read only when all its bits lie below the limit
      if (int32_t(ln.pos + width - limit) > 0) return;
      move_to(l, ln.pos + width, tvalid, tpos);
      if (!at_header) ln.stage.push_back(ln.truthful ? true_byte(ln.pos - 8) : uint16_t(rng.below(256)));
    }
  }

  // A lane may move over a live segment start of its object only as its
  // presented target, which it then passes
  void move_to(int l, uint32_t to, bool tvalid, uint32_t tpos) {
    Lane& ln = lanes[l];
    for (uint32_t s : ln.obj->segments) {
      if (s <= ln.pos || s >= to || s <= ln.start) continue;
      if (!accepted.count(s) || dead.count(s) || ln.reported.count(s) || (tvalid && tpos == s)) continue;
      err.add(fmt("lane %d moved over segment start %u that it was not given (cycle %llu)", l,
                  s - ln.obj->start, (unsigned long long)cycle));
    }
    ln.pos = to;
  }

  // ---- one clock ----
  uint64_t takes = 0;
  bool event_taken = false;

  void step() {
    // Effects of the last edge: units taken, squashes and assignments
    for (int l = 0; l < LANES; l++) {
      Lane& ln = lanes[l];
      int taken = int(get_narrow(takes, 3 * l, 3));
      for (int i = 0; i < taken && !ln.stage.empty(); i++) ln.stage.pop_front();
      if (ln.state == Lane::STOP && ln.stage.empty() && taken) ln.state = Lane::IDLE;
      if ((dut->lane_squash >> l) & 1) ln = Lane();
      if ((dut->lane_assign_valid >> l) & 1) {
        if (ln.state != Lane::IDLE) err.add(fmt("lane %d assigned while busy", l));
        uint32_t at = dut->lane_assign_start;
        ln = Lane();
        ln.state = Lane::RUN;
        ln.pos = ln.start = at;
        ln.obj = object_at(at);
        if (!ln.obj) { err.add(fmt("assignment at %u outside any object", at)); ln.state = Lane::IDLE; continue; }
        ln.truthful = dut->lane_assign_obj_start ||
                      std::find(ln.obj->blocks.begin(), ln.obj->blocks.end(), at) != ln.obj->blocks.end();
        ln.garbage_end = at + 8 * rng.range(4, 120);
      }
    }
    if (event_taken) {
      auto& e = events[next_event];
      if (e.kind != EV_OBJ_END) accepted.insert(e.pos);
      next_event++;
      offering = false;
    }

    // Lanes decode against the registered target and limit
    for (int l = 0; l < LANES; l++) {
      bool tvalid = (dut->lane_tgt_valid >> l) & 1;
      uint32_t tpos = uint32_t(get_bits(dut->lane_tgt_pos, 32 * l, 32));
      uint32_t tslot = uint32_t(get_narrow(dut->lane_tgt_slot, SLOT_BITS * l, SLOT_BITS));
      uint32_t limit = uint32_t(get_bits(dut->lane_limit_pos, 32 * l, 32));
      bool limit_end = (dut->lane_limit_end >> l) & 1;
      if (lanes[l].state == Lane::RUN && !lanes[l].obj) continue;
      lane_step(l, tvalid, tpos, tslot, limit, limit_end);
    }

    // Lane ports
    uint8_t idle = 0, next = 0;
    uint32_t counts = 0;
    for (int l = 0; l < LANES; l++) {
      Lane& ln = lanes[l];
      if (ln.state == Lane::IDLE) idle |= uint8_t(1 << l);
      if (ln.tgt_next) next |= uint8_t(1 << l);
      int n = int(std::min<size_t>(4, ln.stage.size()));
      counts |= uint32_t(n) << (3 * l);
      for (int i = 0; i < 4; i++) set_bits(dut->lane_out_units, 9 * (4 * l + i), 9, i < n ? ln.stage[i] : 0);
    }
    dut->lane_idle = idle;
    dut->lane_tgt_next = next;
    dut->lane_out_count = counts;

    // Scanner: an event is offered once the scan has passed it, and the
    // frontier counts only events accepted at earlier edges
    scan_pos += uint32_t(rng.below(uint32_t(scan_speed * 2 + 1)));
    uint32_t frontier = scan_pos;
    if (next_event < events.size()) {
      auto& e = events[next_event];
      if (int32_t(e.pos - frontier) < 0) frontier = e.pos;
      if (!offering && int32_t(scan_pos - e.pos) > 0 && rng.chance(0.7)) {
        offering = true;
        set_bits(dut->ev, 73, 2, e.kind);
        set_bits(dut->ev, 41, 32, e.pos);
        set_bits(dut->ev, 40, 1, 0);
        set_bits(dut->ev, 8, 32, e.id);
        set_bits(dut->ev, 0, 8, e.status);
      }
    }
    dut->ev_valid = offering;
    dut->frontier = frontier;
    dut->cmd_ready = rng.chance(ready_rate);
    dut->eval();

    // What this edge transfers
    takes = dut->lane_out_take;
    event_taken = dut->ev_valid && dut->ev_ready;
    if (dut->cmd_valid && dut->cmd_ready) take_command();
    if (dut->trace_valid) take_trace();

    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
    cycle++;
  }

  void take_command() {
    uint32_t op = uint32_t(get_bits(dut->cmd, 71, 3)), count = uint32_t(get_bits(dut->cmd, 68, 3));
    uint32_t mark = uint32_t(get_bits(dut->cmd, 64, 4));
    uint64_t data = get_bits(dut->cmd, 0, 64);
    if (op == CMD_LIT) {
      if (!in_obj) { err.add("literal outside an object"); return; }
      for (uint32_t i = 0; i < count; i++) got_bytes[cur_obj].push_back(uint8_t(data >> (8 * i)));
    } else if (op == CMD_MARK && mark == OQ_OBJ_START) {
      cur_obj = uint32_t(data);
      in_obj = true;
    } else if (op == CMD_MARK && mark == OQ_OBJ_END) {
      got_status[cur_obj] = uint32_t(data & 0xFF);
      in_obj = false;
    } else if (op != CMD_MARK) {
      err.add(fmt("unexpected command op %u", op));
    }
  }

  void take_trace() {
    static const char* names[] = {"start", "hit", "pass", "drop"};
    uint32_t start = dut->trace_start;
    const Object* o = object_at(start);
    uint32_t base = o ? o->start : 0;
    uint32_t outcome = dut->trace_outcome & 3;
    if (outcome == TR_PASS || outcome == TR_DROP) dead.insert(start);
    trace.push_back(fmt("seg %u start %u %c %s", unsigned(dut->trace_seq), start - base,
                        dut->trace_obj_start ? 'O' : 'S', names[outcome]));
  }

  bool done() const {
    return got_status.size() == objects.size() && trace.size() >= expect.trace.size();
  }
};

// ----------------------------------------------------------------------------
// Runs
// ----------------------------------------------------------------------------
static std::map<std::string, uint64_t> stats;

// Stream, trace and lane state of one run, with ARB_TB_DUMP set
static void dump(Bench& b) {
  for (auto& o : b.objects) {
    std::printf("  object %08x start %u end %u error %u\n   blocks", o.id, o.start, o.end,
                o.error_at ? o.error_at - o.start : 0);
    for (auto x : o.blocks) std::printf(" %u", x - o.start);
    std::printf("\n   segments");
    for (auto x : o.segments) std::printf(" %u", x - o.start);
    std::printf("\n");
  }
  for (auto& t : b.trace) std::printf("  got %s\n", t.c_str());
  for (int l = 0; l < LANES; l++) {
    auto& ln = b.lanes[l];
    std::printf("  lane %d state %d pos %u start %u truthful %d holding %d stage %zu tgt %d/%u limit %u end %d\n", l,
                int(ln.state), ln.pos, ln.start, ln.truthful, ln.holding, ln.stage.size(),
                int((b.dut->lane_tgt_valid >> l) & 1), uint32_t(get_bits(b.dut->lane_tgt_pos, 32 * l, 32)),
                uint32_t(get_bits(b.dut->lane_limit_pos, 32 * l, 32)), int((b.dut->lane_limit_end >> l) & 1));
  }
  std::printf("  next event %zu of %zu, scan %u\n", b.next_event, b.events.size(), b.scan_pos);
}

static std::string run_case(uint64_t seed, int objects, int density, bool errors, bool long_head,
                            double lane_speed, double scan_speed, double ready, int stage, int settle) {
  Bench b(seed);
  b.stage_units = stage;
  b.settle_cycles = settle;
  b.lane_speed = lane_speed;
  b.scan_speed = scan_speed;
  b.ready_rate = ready;
  b.make_stream(objects, density, errors, long_head);
  uint64_t limit = 400000;
  while (!b.done() && b.cycle < limit && b.err.count < 5) b.step();
  for (int i = 0; i < 64; i++) b.step();
  if (std::getenv("ARB_TB_DUMP")) dump(b);
  if (!b.err.ok()) return b.err.first;
  if (!b.done()) return fmt("stalled after %llu cycles: %zu of %zu objects ended, %zu of %zu trace lines",
                            (unsigned long long)b.cycle, b.got_status.size(), b.objects.size(), b.trace.size(),
                            b.expect.trace.size());
  for (size_t i = 0; i < b.expect.trace.size(); i++)
    if (i >= b.trace.size() || b.trace[i] != b.expect.trace[i])
      return fmt("trace line %zu: '%s', expected '%s'", i, i < b.trace.size() ? b.trace[i].c_str() : "(none)",
                 b.expect.trace[i].c_str());
  if (b.trace.size() != b.expect.trace.size())
    return fmt("%zu trace lines, expected %zu", b.trace.size(), b.expect.trace.size());
  for (auto& t : b.trace) stats[t.substr(t.rfind(' ') + 1)]++;
  stats["cycles"] += b.cycle;
  for (auto& o : b.objects) {
    if (b.got_bytes[o.id] != b.expect.bytes[o.id])
      return fmt("object %08x: output differs from the sequential decode", o.id);
    if (b.got_status[o.id] != b.expect.status[o.id])
      return fmt("object %08x: status 0x%02x, expected 0x%02x", o.id, b.got_status[o.id], b.expect.status[o.id]);
  }
  return "";
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  int runs = std::stoi(tb::arg_value(argc, argv, "runs", "150"));
  int only_run = std::stoi(tb::arg_value(argc, argv, "run", "-1"));
  std::string name = SEQ_BITS == 16 ? fmt("arb%d", SLOTS) : fmt("arb%d_seq%d", SLOTS, SEQ_BITS);

  // Each group varies one pressure: dense segments with slow commit fill
  // the table and the queue, a slow scanner keeps lanes at the frontier,
  // errors end objects while their segments arrive, and deep staging lets
  // lanes reach the frontier while the table is full. In
  // queue_at_frontier_slow_lanes the lanes wait 24 cycles instead of 2
  // after a target change. In the long_head groups one head lane passes
  // 100 to 200 false starts, at the frontier or behind a full table, so the
  // sequence numbers of a build with SEQ_W at 6 wrap past the head's own.
  struct Group {
    const char* name;
    int objects, density;
    bool errors, long_head;
    double lane, scan, ready;
    int stage, settle;
  };
  const Group groups[] = {
      {"dense_slow_commit",            3,  2, false, false, 2.0, 12.0, 0.15, 40,   2},
      {"lanes_at_frontier",            3,  3, false, false, 3.0, 2.0,  0.9,  40,   2},
      {"short_objects",                10, 2, false, false, 2.0, 8.0,  0.5,  40,   2},
      {"errors",                       4,  3, true,  false, 2.0, 6.0,  0.6,  40,   2},
      {"mixed",                        5,  2, true,  false, 1.0, 4.0,  0.3,  40,   2},
      {"queue_at_frontier",            3,  2, false, false, 3.0, 2.0,  0.05, 4096, 2},
      {"queue_at_frontier_slow_lanes", 3,  2, false, false, 3.0, 2.0,  0.05, 4096, 24},
      {"long_head",                    3,  2, false, true,  3.0, 2.0,  0.9,  40,   2},
      {"long_head_slow_commit",        3,  2, false, true,  2.0, 12.0, 0.15, 40,   2},
  };
  for (auto& g : groups) {
    std::string why;
    int failed_at = -1;
    for (int r = 0; r < runs && why.empty(); r++) {
      if (only_run >= 0 && r != only_run) continue;
      why = run_case(uint64_t(r) * 7919 + 11, g.objects, g.density, g.errors, g.long_head, g.lane, g.scan, g.ready,
                     g.stage, g.settle);
      if (!why.empty()) failed_at = r;
    }
    if (!why.empty()) why = fmt("run %d: %s", failed_at, why.c_str());
    std::printf("  %s: %llu starts, %llu hits, %llu passes, %llu drops in %llu cycles\n", g.name,
                (unsigned long long)stats["start"], (unsigned long long)stats["hit"], (unsigned long long)stats["pass"],
                (unsigned long long)stats["drop"], (unsigned long long)stats["cycles"]);
    stats.clear();
    score.result(name + "." + g.name, why.empty(), why);
  }
  return score.finish();
}
