// ============================================================================
// lane_tb.cpp : decode lane against zlib-made streams
// ============================================================================

#include <deque>
#include <map>
#include <set>

#include "Vinflate_lane.h"
#include "tb_sim.h"
#include "verilated.h"

using tb::fmt;

static const uint32_t LANE_ID = 5;
static const uint32_t RING_BYTES = 1u << 24;

// Rate cases may take this much more than the model's cycle count, for the
// first read and the input buffer refills that the model does not count
static const double RATE_SLACK = 1.10;
static const long RATE_START_CYCLES = 200;

// ----------------------------------------------------------------------------
// Case record
// ----------------------------------------------------------------------------
struct Target {
  uint32_t pos;
  int slot;
  bool hit;
  long out;                       // output bytes before its CTL_PASS, or -1
};

struct Case {
  std::string name;
  uint32_t base = 0, start = 0, limit = 0;
  int objstart = 1, limit_end = 1, limit_steps = 1, squash_after = -1, check_out = 1, eobs = -1;
  int zlib = 0;
  uint32_t hold_limit = 0;
  int hold_passes = 0;            // the limit stays at hold_limit until this many passes
  bool fast_server = false;
  std::string reads;              // hold, or release:N
  double delay_prob = 0;          // chance that a request waits delay_min to delay_max more
  int delay_min = 0, delay_max = 0;
  bool wrapped = false;           // a stale burst of the lane's generation must be answered
  long model_cycles = 0, long_codes = 0;
  std::string end;
  std::vector<std::pair<uint32_t, uint32_t>> members;
  bool any_members = false;
  std::vector<Target> targets;
  std::vector<uint8_t> input, history, expect, tail;
  std::vector<uint32_t> units;    // the model's staging units, when known
};

static bool parse_case(const std::string& line, Case& c) {
  std::istringstream in(line);
  std::string tok;
  while (in >> tok) {
    auto eq = tok.find('=');
    if (eq == std::string::npos) return false;
    std::string k = tok.substr(0, eq), v = tok.substr(eq + 1);
    if (k == "name") c.name = v;
    else if (k == "base") c.base = std::stoul(v);
    else if (k == "start") c.start = std::stoul(v);
    else if (k == "objstart") c.objstart = std::stoi(v);
    else if (k == "limit") c.limit = std::stoul(v);
    else if (k == "limit_end") c.limit_end = std::stoi(v);
    else if (k == "limit_steps") c.limit_steps = std::stoi(v);
    else if (k == "squash_after") c.squash_after = std::stoi(v);
    else if (k == "check_out") c.check_out = std::stoi(v);
    else if (k == "eobs") c.eobs = std::stoi(v);
    else if (k == "zlib") c.zlib = std::stoi(v);
    else if (k == "server") c.fast_server = v == "fast";
    else if (k == "reads") c.reads = v == "-" ? "" : v;
    else if (k == "delay") {
      if (v != "-" && std::sscanf(v.c_str(), "%lf:%d:%d", &c.delay_prob, &c.delay_min, &c.delay_max) != 3) return false;
    }
    else if (k == "wrapped") c.wrapped = std::stoi(v) != 0;
    else if (k == "model_cycles") c.model_cycles = std::stol(v);
    else if (k == "long_codes") c.long_codes = std::stol(v);
    else if (k == "end") c.end = v;
    else if (k == "input") c.input = tb::from_hex(v);
    else if (k == "tail") c.tail = tb::from_hex(v);
    else if (k == "hold") {
      if (v != "-" && std::sscanf(v.c_str(), "%u:%d", &c.hold_limit, &c.hold_passes) != 2) return false;
    }
    else if (k == "history") c.history = tb::from_hex(v);
    else if (k == "expect") c.expect = tb::from_hex(v);
    else if (k == "units") {
      if (v != "-")
        for (size_t i = 0; i + 2 < v.size(); i += 3) c.units.push_back(uint32_t(std::stoul(v.substr(i, 3), nullptr, 16)));
    }
    else if (k == "members") {
      if (v == "*") { c.any_members = true; continue; }
      if (v == "-") continue;
      std::istringstream ms(v);
      std::string m;
      while (std::getline(ms, m, ',')) {
        auto colon = m.find(':');
        c.members.push_back({uint32_t(std::stoul(m.substr(0, colon))), uint32_t(std::stoul(m.substr(colon + 1)))});
      }
    } else if (k == "targets") {
      if (v == "-") continue;
      std::istringstream ts(v);
      std::string t;
      while (std::getline(ts, t, ';')) {
        Target x;
        char kind[8] = {0};
        unsigned pos;
        int slot;
        long out = -1;
        if (std::sscanf(t.c_str(), "%u:%d:%7[a-z]:%ld", &pos, &slot, kind, &out) < 3) return false;
        x.pos = pos;
        x.slot = slot;
        x.hit = std::string(kind) == "hit";
        x.out = out;
        c.targets.push_back(x);
      }
    } else return false;
  }
  return !c.name.empty();
}

// ----------------------------------------------------------------------------
// Token stream checker
// ----------------------------------------------------------------------------
struct Tokens {
  std::vector<uint8_t> out;       // expanded bytes, after the history
  std::vector<uint8_t> history;
  std::vector<std::pair<uint32_t, uint32_t>> member_ends;
  std::vector<int> passes;
  std::vector<size_t> pass_outs;  // output bytes before each CTL_PASS
  std::vector<uint32_t> all_units;
  int eobs = 0, member_starts = 0;
  bool terminal = false;
  std::string terminal_kind;      // HIT:n, DONE, ERR:code:bitpos
  tb::CaseErrors* err;

  // Parser state
  int pending_payload = 0;
  int ctl_type = -1;
  std::vector<uint8_t> payload;
  int match_stage = 0;
  uint32_t match_dist = 0;

  uint8_t at_distance(uint32_t d) {
    size_t total = history.size() + out.size();
    if (d > total) return 0;
    size_t idx = total - d;
    return idx < history.size() ? history[idx] : out[idx - history.size()];
  }

  void unit(uint32_t u, bool check_dist) {
    all_units.push_back(u);
    if (terminal) {
      err->add(fmt("unit 0x%03x after terminal token %s", u, terminal_kind.c_str()));
      return;
    }
    if (pending_payload > 0) {
      if (u & 0x100) err->add(fmt("control payload unit 0x%03x has bit 8 set", u));
      payload.push_back(u & 0xFF);
      if (--pending_payload == 0) control_done();
      return;
    }
    if (match_stage == 1) {
      if (u & 0x100) err->add(fmt("match distance unit 0x%03x has bit 8 set", u));
      match_dist |= u & 0xFF;
      match_stage = 2;
      return;
    }
    if (match_stage == 2) {
      if (u & 0x100) err->add(fmt("match length unit 0x%03x has bit 8 set", u));
      uint32_t len = (u & 0xFF) + 3, dist = match_dist + 1;
      match_stage = 0;
      if (check_dist && dist > history.size() + out.size())
        err->add(fmt("match distance %u beyond %zu bytes of history at output %zu", dist,
                     history.size() + out.size(), out.size()));
      for (uint32_t i = 0; i < len; i++) out.push_back(at_distance(dist));
      return;
    }
    if (!(u & 0x100)) {
      out.push_back(u & 0xFF);
    } else if (!(u & 0x80)) {
      match_dist = (u & 0x7F) << 8;
      match_stage = 1;
    } else {
      if (u & 0x7) err->add(fmt("control unit 0x%03x has low bits set", u));
      ctl_type = (u >> 3) & 0xF;
      static const int sizes[16] = {0, 1, 1, 0, 8, 0, 5, 4, -1, -1, -1, -1, -1, -1, -1, -1};
      int n = sizes[ctl_type];
      if (n < 0) {
        err->add(fmt("unknown control type %d", ctl_type));
        n = 0;
      }
      payload.clear();
      pending_payload = n;
      if (n == 0) control_done();
    }
  }

  void control_done() {
    auto le32 = [&](int at) {
      return uint32_t(payload[at]) | uint32_t(payload[at + 1]) << 8 | uint32_t(payload[at + 2]) << 16 |
             uint32_t(payload[at + 3]) << 24;
    };
    switch (ctl_type) {
      case 0: eobs++; break;
      case 1: terminal = true; terminal_kind = fmt("HIT:%d", payload[0]); break;
      case 2: passes.push_back(payload[0]); pass_outs.push_back(out.size()); break;
      case 3: member_starts++; break;
      case 4: member_ends.push_back({le32(0), le32(4)}); break;
      case 5: terminal = true; terminal_kind = "DONE"; break;
      case 6: terminal = true; terminal_kind = fmt("ERR:%d:%u", payload[0], le32(1)); break;
      case 7: break;
    }
  }
};

// ----------------------------------------------------------------------------
// Bench: one lane, a read server and a drain
// ----------------------------------------------------------------------------
struct ReadReq {
  uint32_t burst;
  uint32_t gen;
  uint64_t ready_at;
  int serial;                     // case that made it
};

struct Bench {
  Vinflate_lane* dut;
  tb::Rng rng;
  std::vector<uint8_t> ring;
  uint64_t cycle = 0;

  // Read server. Requests are answered in the order made, so a request
  // that waits holds back every later one, as in the DMA.
  std::deque<ReadReq> pending;
  int word_index = -1;
  ReadReq current{};
  double ready_prob = 0.6, gap_prob = 0.2, foreign_prob = 0.05;
  int latency_min = 4, latency_max = 60;
  size_t max_outstanding = 48;
  uint64_t hold_until = 0;

  // Stale bursts answered in the running case
  int serial = 0, gen_now = -1;
  int stale_served = 0, wrapped_served = 0;
  std::set<int> stale_starts;

  // Drain
  int drain_mode = 0;
  uint64_t stall_from = 0, stall_until = 0;

  Bench(Vinflate_lane* d) : dut(d), rng(5), ring(RING_BYTES) {
    for (auto& b : ring) b = uint8_t(rng.next());
  }

  void write_ring(uint32_t bytepos, uint8_t v) { ring[bytepos & (RING_BYTES - 1)] = v; }

  uint32_t ring_word(uint32_t burst, int word) {
    uint32_t addr = (burst * 64 + word * 4) & (RING_BYTES - 1);
    return ring[addr] | ring[addr + 1] << 8 | ring[addr + 2] << 16 | uint32_t(ring[addr + 3]) << 24;
  }

  size_t outstanding() const { return pending.size() + (word_index >= 0 ? 1 : 0); }

  // Returned read data: one word a cycle at most, bursts in request order
  void drive_read_data() {
    dut->rd_data_valid = 0;
    dut->rd_data_last = 0;
    if (word_index < 0 && !pending.empty() && pending.front().ready_at <= cycle && cycle >= hold_until) {
      current = pending.front();
      pending.pop_front();
      word_index = 0;
      if (current.serial != serial) {
        stale_served++;
        stale_starts.insert(current.serial);
        if (int(current.gen) == gen_now) wrapped_served++;
      }
    }
    if (word_index < 0) {
      // Words of other lanes pass on the shared bus between bursts. Words
      // with this lane's id are only the bursts that answer its requests.
      if (rng.chance(foreign_prob)) {
        dut->rd_data_valid = 1;
        dut->rd_data_id = (LANE_ID + 1 + rng.below(7)) & 7;
        dut->rd_data_gen = rng.below(16);
        dut->rd_data_last = rng.chance(0.1);
        dut->rd_data = uint32_t(rng.next());
      }
      return;
    }
    if (rng.chance(gap_prob)) return;
    dut->rd_data_valid = 1;
    dut->rd_data_id = LANE_ID;
    dut->rd_data_gen = current.gen;
    dut->rd_data = ring_word(current.burst, word_index);
    dut->rd_data_last = word_index == 15;
    if (++word_index == 16) word_index = -1;
  }

  int choose_take(int count) {
    if (cycle >= stall_from && cycle < stall_until) return 0;
    switch (drain_mode) {
      case 0: return count;
      case 1: return rng.below(count + 1);
      default: return rng.chance(0.3) ? count : 0;
    }
  }
};

// ----------------------------------------------------------------------------
// One case
// ----------------------------------------------------------------------------
static std::string run_case(Bench& b, const Case& c, bool& lane_dead) {
  Vinflate_lane* dut = b.dut;
  tb::CaseErrors err;
  Tokens tok;
  tok.err = &err;
  tok.history = c.history;
  uint32_t base_bit = c.base * 8u;

  // Ring contents: the object, written up to the current limit only
  uint32_t written = 0;
  auto write_upto = [&](uint32_t bit_offset) {
    uint32_t bytes = std::min<uint32_t>((bit_offset + 7) / 8, c.input.size());
    for (; written < bytes; written++) b.write_ring(c.base + written, c.input[written]);
  };

  int step = 1;
  auto limit_at = [&](int k) -> uint32_t {
    if (k >= c.limit_steps) return c.limit;
    return c.start + uint32_t(uint64_t(c.limit - c.start) * k / c.limit_steps);
  };
  uint32_t limit_now = limit_at(step);
  write_upto(limit_now);

  // Bytes after the object, as the next object would leave them in the ring
  for (size_t i = 0; i < c.tail.size(); i++) b.write_ring(c.base + c.input.size() + i, c.tail[i]);

  // A held limit stays below a later target until enough targets are passed
  bool held = c.hold_passes > 0;
  if (held) write_upto(c.limit);

  // Bursts the lane may ask for: from its start to one past the end
  uint32_t first_burst = ((c.base + c.start / 8) & (RING_BYTES - 1)) >> 6;
  uint32_t last_byte = c.base + (c.limit ? (c.limit - 1) / 8 : 0);
  uint32_t last_burst = (last_byte & (RING_BYTES - 1)) >> 6;
  uint32_t span = (last_burst - first_burst) & 0x3FFFF;

  b.drain_mode = b.rng.below(3);
  b.stall_from = b.stall_until = 0;
  b.ready_prob = 0.6; b.gap_prob = 0.2; b.foreign_prob = 0.05;
  b.latency_min = 4; b.latency_max = 60;
  if (c.fast_server) {
    // Every read answered after a DMA-like latency, every unit drained
    b.drain_mode = 0;
    b.ready_prob = 1.0; b.gap_prob = 0.0; b.foreign_prob = 0.0;
    b.latency_min = 8; b.latency_max = 12;
  } else if (c.input.size() > 100000 && b.rng.chance(0.5)) {
    b.stall_from = b.cycle + 2000;
    b.stall_until = b.stall_from + 60000;
  }

  // Wait for idle, then assign
  int guard = 0;
  while (!dut->idle && guard++ < 2000) {
    dut->clk = 1; dut->eval(); dut->clk = 0; dut->eval(); b.cycle++;
  }
  if (!dut->idle) {
    lane_dead = true;
    return "lane never idle before the assignment";
  }

  size_t target_index = 0;
  auto drive_targets = [&]() {
    if (target_index < c.targets.size()) {
      dut->tgt_valid = 1;
      dut->tgt_pos = base_bit + c.targets[target_index].pos;
      dut->tgt_slot = c.targets[target_index].slot;
    } else {
      dut->tgt_valid = 0;
      dut->tgt_pos = 0;
      dut->tgt_slot = 0;
    }
  };
  drive_targets();
  dut->limit_pos = base_bit + (held ? c.hold_limit : limit_now);
  dut->limit_end = (step >= c.limit_steps && !held) ? c.limit_end : 0;
  dut->assign_valid = 1;
  dut->assign_start = base_bit + c.start;
  dut->assign_obj_start = c.objstart;
  dut->assign_zlib = c.zlib;
  dut->squash = 0;
  dut->out_take = 0;
  dut->eval();

  uint64_t budget = 400000 + 40ull * (c.expect.size() + c.input.size());
  uint64_t started = b.cycle;
  uint64_t terminal_seen_at = 0;
  bool squashed = false;
  uint64_t squash_cycle = 0;
  int tgt_nexts = 0;
  bool first = true;

  // Held reads wait for a later case that releases them
  b.serial++;
  b.gen_now = -1;
  b.stale_served = b.wrapped_served = 0;
  b.stale_starts.clear();
  unsigned release_after = 0;
  if (c.reads == "hold") b.hold_until = UINT64_MAX;
  else if (std::sscanf(c.reads.c_str(), "release:%u", &release_after) == 1) b.hold_until = started + release_after;

  while (true) {
    // Settled outputs before the edge
    bool req = dut->rd_req_valid && dut->rd_req_ready;
    uint32_t req_burst = dut->rd_req_burst, req_gen = dut->rd_req_gen;
    int take = dut->out_take;
    int count = dut->out_count;
    uint32_t units[4];
    for (int i = 0; i < 4; i++) units[i] = uint32_t(uint64_t(dut->out_units) >> (9 * i)) & 0x1FF;
    bool tgt_next = dut->tgt_next;
    bool idle = dut->idle;

    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
    b.cycle++;

    if (first) {
      dut->assign_valid = 0;
      b.gen_now = dut->rd_req_gen;
      first = false;
    } else if (idle && !squashed && !tok.terminal) {
      err.add("lane idle before its terminal token");
      break;
    }

    if (take > count) err.add(fmt("testbench took %d of %d units", take, count));
    if (squashed && b.cycle > squash_cycle + 2 && count != 0) err.add("units after squash");
    for (int i = 0; i < take && i < 4; i++) tok.unit(units[i], c.check_out);

    if (req) {
      if (req_burst >> 18) err.add(fmt("read burst 0x%05x outside the ring", req_burst));
      uint32_t off = (req_burst - first_burst) & 0x3FFFF;
      if (!squashed && off > span + 1)
        err.add(fmt("read burst 0x%05x beyond one burst past the object end (0x%05x)", req_burst, last_burst));
      uint64_t ready_at = b.cycle + b.rng.range(b.latency_min, b.latency_max);
      if (c.delay_prob > 0 && b.rng.chance(c.delay_prob)) ready_at += b.rng.range(c.delay_min, c.delay_max);
      b.pending.push_back({req_burst, req_gen, ready_at, b.serial});
    }

    if (tgt_next) {
      tgt_nexts++;
      if (target_index >= c.targets.size()) err.add("tgt_next with no target");
      else {
        if (c.targets[target_index].hit)
          err.add(fmt("target at %u (a block header) passed", c.targets[target_index].pos));
        target_index++;
      }
      if (held && tgt_nexts >= c.hold_passes) {
        held = false;
        dut->limit_pos = base_bit + limit_now;
        dut->limit_end = step >= c.limit_steps ? c.limit_end : 0;
      }
    }

    // Terminal handling and squash
    if (tok.terminal && !terminal_seen_at) terminal_seen_at = b.cycle;
    if (terminal_seen_at && idle) break;
    if (terminal_seen_at && b.cycle > terminal_seen_at + 16) {
      err.add("lane not idle after its terminal token was taken");
      break;
    }
    if (c.squash_after >= 0 && !squashed && b.cycle - started >= uint64_t(c.squash_after)) {
      squashed = true;
      squash_cycle = b.cycle;
      dut->squash = 1;
    } else {
      dut->squash = 0;
    }
    if (squashed && b.cycle > squash_cycle + 2) {
      if (!idle) err.add("lane not idle two cycles after squash");
      break;
    }
    if (b.cycle - started > budget) {
      err.add(fmt("no terminal token after %llu cycles (%zu bytes out, %d eobs)",
                  (unsigned long long)(b.cycle - started), tok.out.size(), tok.eobs));
      break;
    }
    if (err.count > 0 && !squashed) break;

    // Limit steps
    if (!held && step < c.limit_steps && (b.cycle - started) % 4000 == 3999) {
      step++;
      limit_now = limit_at(step);
      write_upto(limit_now);
      dut->limit_pos = base_bit + limit_now;
      dut->limit_end = step >= c.limit_steps ? c.limit_end : 0;
    }

    drive_targets();
    dut->rd_req_ready = b.rng.chance(b.ready_prob) && b.outstanding() < b.max_outstanding;
    b.drive_read_data();
    count = dut->out_count;
    dut->out_take = b.choose_take(count);
    dut->eval();
  }
  dut->squash = 0;
  dut->out_take = 0;
  dut->eval();

  // A failed case can leave the lane running. It is squashed, so that the
  // next case still starts from an idle lane.
  if (!err.ok() && !dut->idle) {
    dut->squash = 1;
    dut->eval();
    dut->clk = 1; dut->eval(); dut->clk = 0; dut->eval(); b.cycle++;
    dut->squash = 0;
    dut->eval();
  }

  if (!err.ok()) return err.first;
  if (c.end == "SQUASH") return "";

  // A case meant to meet a wrapped generation must have met one
  if (c.wrapped) {
    std::printf("STALE lane.%s: %d bursts of %zu earlier starts answered after the assignment, %d of them of generation %d\n",
                c.name.c_str(), b.stale_served, b.stale_starts.size(), b.wrapped_served, b.gen_now);
    if (b.wrapped_served == 0)
      return fmt("no burst of an earlier case with the lane's generation %d was answered, so the case shows nothing",
                 b.gen_now);
  }
  uint64_t busy_cycles = terminal_seen_at - started;

  // Error positions are stream bit positions; the case gives object offsets
  unsigned code, pos;
  if (std::sscanf(tok.terminal_kind.c_str(), "ERR:%u:%u", &code, &pos) == 2)
    tok.terminal_kind = fmt("ERR:%u:%u", code, pos - base_bit);

  // Token stream against the expectation
  if (tok.terminal_kind != c.end) return fmt("terminal %s, expected %s", tok.terminal_kind.c_str(), c.end.c_str());
  if (c.check_out) {
    size_t n = std::min(tok.out.size(), c.expect.size());
    for (size_t i = 0; i < n; i++)
      if (tok.out[i] != c.expect[i])
        return fmt("output byte %zu is 0x%02x, expected 0x%02x", i, tok.out[i], c.expect[i]);
    if (tok.out.size() != c.expect.size())
      return fmt("%zu output bytes, expected %zu", tok.out.size(), c.expect.size());
  }
  // Unit for unit against the model, pass tokens included
  if (!c.units.empty()) {
    size_t n = std::min(tok.all_units.size(), c.units.size());
    for (size_t i = 0; i < n; i++)
      if (tok.all_units[i] != c.units[i])
        return fmt("unit %zu is 0x%03x, the model has 0x%03x (units agree before it)", i, tok.all_units[i], c.units[i]);
    if (tok.all_units.size() != c.units.size())
      return fmt("%zu units, the model has %zu", tok.all_units.size(), c.units.size());
  }
  if (c.eobs >= 0 && tok.eobs != c.eobs) return fmt("%d end-of-block tokens, expected %d", tok.eobs, c.eobs);
  if (!c.any_members && tok.member_ends != c.members) {
    if (tok.member_ends.size() != c.members.size())
      return fmt("%zu member ends, expected %zu", tok.member_ends.size(), c.members.size());
    for (size_t i = 0; i < c.members.size(); i++)
      if (tok.member_ends[i] != c.members[i])
        return fmt("member end %zu carries %08x/%u, expected %08x/%u", i, tok.member_ends[i].first,
                   tok.member_ends[i].second, c.members[i].first, c.members[i].second);
  }
  std::vector<int> want_pass;
  for (auto& t : c.targets)
    if (!t.hit) want_pass.push_back(t.slot);
  if (tok.passes != want_pass) return fmt("%zu pass tokens, expected %zu", tok.passes.size(), want_pass.size());
  size_t pass_index = 0;
  for (auto& t : c.targets) {
    if (t.hit) continue;
    if (t.out >= 0 && tok.pass_outs[pass_index] != size_t(t.out))
      return fmt("pass of the target at %u after %zu output bytes, expected %ld", t.pos, tok.pass_outs[pass_index], t.out);
    pass_index++;
  }
  if (tgt_nexts != int(want_pass.size())) return fmt("%d tgt_next pulses, expected %zu", tgt_nexts, want_pass.size());

  // Rate against the model's cycle count for the same stream
  if (c.model_cycles > 0) {
    double in_rate = double(c.input.size()) / double(busy_cycles);
    double model_rate = double(c.input.size()) / double(c.model_cycles);
    long over = long(busy_cycles) - c.model_cycles + c.long_codes;
    std::printf("RATE lane.%s: %llu cycles, model %ld; %.3f input bytes a cycle, model %.3f; "
                "%ld codes past the root, %.2f cycles each if they took all the excess\n",
                c.name.c_str(), (unsigned long long)busy_cycles, c.model_cycles, in_rate, model_rate,
                c.long_codes, c.long_codes ? 1.0 + double(over) / double(c.long_codes) : 0.0);
    double allowed = c.model_cycles * RATE_SLACK + RATE_START_CYCLES;
    if (double(busy_cycles) > allowed)
      return fmt("%llu cycles, more than %.0f (model %ld x %.2f + %ld): %.3f input bytes a cycle against the model's %.3f",
                 (unsigned long long)busy_cycles, allowed, c.model_cycles, RATE_SLACK, RATE_START_CYCLES,
                 in_rate, model_rate);
  }
  return "";
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  std::string path = tb::arg_value(argc, argv, "cases", "cases.txt");
  std::string only = tb::arg_value(argc, argv, "only", "");
  std::ifstream in(path);
  if (!in) {
    std::printf("cannot open case file %s\n", path.c_str());
    score.result("case_file", false, "missing");
    return score.finish();
  }

  auto* ctx = new VerilatedContext;
  auto* dut = new Vinflate_lane(ctx);
  Bench bench(dut);

  // Reset
  dut->rst = 1;
  dut->clk = 0;
  dut->eval();
  for (int i = 0; i < 8; i++) { dut->clk = 1; dut->eval(); dut->clk = 0; dut->eval(); }
  dut->rst = 0;
  dut->eval();

  std::string line;
  bool lane_dead = false;
  while (std::getline(in, line)) {
    Case c;
    if (!parse_case(line, c)) {
      score.result("case_file", false, "unparsed line: " + line.substr(0, 60));
      continue;
    }
    if (!only.empty() && c.name.find(only) == std::string::npos) continue;
    if (lane_dead) {
      score.result("lane." + c.name, false, "lane never idle");
      continue;
    }
    std::string why = run_case(bench, c, lane_dead);
    score.result("lane." + c.name, why.empty(), why);
  }
  dut->final();
  delete dut;
  delete ctx;
  return score.finish();
}
