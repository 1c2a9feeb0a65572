// ============================================================================
// scanner_tb.cpp : block scanner events, frontier and input rate
// ============================================================================

#include <deque>

#include "Vblock_scanner.h"
#include "tb_sim.h"
#include "verilated.h"

using tb::fmt;

enum { SE_DATA = 0, SE_OBJ_GZIP = 1, SE_OBJ_END = 3 };

struct Event {
  uint32_t kind, pos, id, status;
};

struct Test {
  std::string name;
  uint32_t seg_min = 8192;
  int rate = 0;
  bool gaps_expected = false;     // gaps must occur, and segments still match
  long passes = -1;               // PREFILTER_PASSES pulses, from the model
  std::deque<uint64_t> entries;
  std::deque<Event> events;
  uint32_t last_end_bit = 0;
  uint64_t data_bytes = 0;
};

static uint64_t entry(uint32_t tag, uint32_t aux, uint32_t data) {
  return (uint64_t(tag & 7) << 61) | (uint64_t(aux & 0x1FFFFFFF) << 32) | data;
}

// Signed modular comparison of stream bit positions
static bool before(uint32_t a, uint32_t b) { return int32_t(a - b) < 0; }

static bool read_tests(const std::string& path, std::vector<Test>& tests) {
  std::ifstream in(path);
  if (!in) return false;
  std::string line;
  Test* t = nullptr;
  while (std::getline(in, line)) {
    std::istringstream ls(line);
    std::string head;
    ls >> head;
    if (head == "test") {
      tests.emplace_back();
      t = &tests.back();
      std::string tok;
      while (ls >> tok) {
        auto eq = tok.find('=');
        std::string k = tok.substr(0, eq), v = tok.substr(eq + 1);
        if (k == "name") t->name = v;
        else if (k == "seg_min") t->seg_min = std::stoul(v);
        else if (k == "rate") t->rate = std::stoi(v);
        else if (k == "gaps") t->gaps_expected = std::stoi(v) != 0;
        else if (k == "passes") t->passes = std::stol(v);
      }
    } else if (head == "obj" && t) {
      uint32_t id = 0, base = 0, status = 0;
      std::vector<uint8_t> data;
      std::string tok;
      while (ls >> tok) {
        auto eq = tok.find('=');
        std::string k = tok.substr(0, eq), v = tok.substr(eq + 1);
        if (k == "id") id = std::stoul(v);
        else if (k == "base") base = std::stoul(v);
        else if (k == "status") status = std::stoul(v);
        else if (k == "data") data = tb::from_hex(v);
      }
      t->entries.push_back(entry(SE_OBJ_GZIP, base, id));
      for (size_t i = 0; i < data.size(); i += 4) {
        uint32_t n = std::min<size_t>(4, data.size() - i), w = 0;
        for (uint32_t k = 0; k < n; k++) w |= uint32_t(data[i + k]) << (8 * k);
        t->entries.push_back(entry(SE_DATA, n - 1, w));
      }
      uint32_t end = (base + data.size()) & 0x1FFFFFFF;
      t->entries.push_back(entry(SE_OBJ_END, end, status));
      t->last_end_bit = end * 8u;
      t->data_bytes += data.size();
    } else if (head == "ev" && t) {
      Event e;
      ls >> e.kind >> e.pos >> e.id >> e.status;
      t->events.push_back(e);
    } else if (head == "end") {
      t = nullptr;
    } else if (!head.empty()) {
      return false;
    }
  }
  return true;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  std::vector<Test> tests;
  std::string path = tb::arg_value(argc, argv, "cases", "scan_cases.txt");
  if (!read_tests(path, tests) || tests.empty()) {
    score.result("scanner.case_file", false, "missing or unparsed: " + path);
    return score.finish();
  }

  auto* ctx = new VerilatedContext;
  auto* dut = new Vblock_scanner(ctx);
  tb::Rng rng(17);

  auto tick = [&]() { dut->clk = 1; dut->eval(); dut->clk = 0; dut->eval(); };
  dut->rst = 1;
  dut->in_valid = 0;
  dut->ev_ready = 0;
  dut->seg_min_bytes = 8192;
  dut->eval();
  for (int i = 0; i < 8; i++) tick();
  dut->rst = 0;
  dut->eval();

  bool have_frontier = false;
  uint32_t frontier_max = 0;

  for (auto& t : tests) {
    // Each test starts its own stream position, so the scanner is reset
    dut->rst = 1;
    dut->in_valid = 0;
    dut->eval();
    for (int i = 0; i < 4; i++) tick();
    dut->rst = 0;
    dut->eval();
    have_frontier = false;
    uint32_t reset_frontier = dut->frontier;

    tb::CaseErrors err;
    dut->seg_min_bytes = t.seg_min;
    std::deque<uint64_t> feed = t.entries;
    std::deque<Event> want = t.events;
    uint64_t cycles = 0, gaps = 0, passes = 0, first_take = 0, last_take = 0;
    uint64_t budget = 200000 + 8 * t.data_bytes;
    double in_gap = t.rate ? 0.0 : 0.3, ev_stall = t.rate ? 0.0 : 0.3;

    while (cycles < budget) {
      // Settled outputs before the edge
      bool take = dut->in_take && dut->in_valid;
      bool ev_take = dut->ev_valid && dut->ev_ready;
      uint32_t kind = (dut->ev[2] >> 9) & 3;
      uint32_t pos = (dut->ev[1] >> 9) | (dut->ev[2] & 0x1FF) << 23;
      uint32_t id = (dut->ev[0] >> 8) | (dut->ev[1] & 0xFF) << 24;
      uint32_t status = dut->ev[0] & 0xFF;
      uint32_t frontier = dut->frontier;
      if (dut->stat_scan_gap) gaps++;
      if (dut->stat_prefilter_pass) passes++;

      tick();
      cycles++;

      // The frontier means nothing until it first leaves its reset value
      if (!have_frontier && frontier == reset_frontier) have_frontier = false;
      else if (!have_frontier) { have_frontier = true; frontier_max = frontier; }
      if (have_frontier && before(frontier, frontier_max))
        err.add(fmt("frontier went back from %u to %u", frontier_max, frontier));
      uint32_t earlier_max = frontier_max;
      bool had_frontier = have_frontier;
      if (have_frontier && before(frontier_max, frontier)) frontier_max = frontier;

      if (take) {
        if (feed.empty()) err.add("entry taken with none offered");
        else feed.pop_front();
        if (!first_take) first_take = cycles;
        last_take = cycles;
      }
      if (ev_take) {
        if (had_frontier && before(pos, earlier_max))
          err.add(fmt("event at %u below an earlier frontier %u", pos, earlier_max));
        if (want.empty()) err.add(fmt("event kind %u at %u with none expected", kind, pos));
        else {
          Event w = want.front();
          want.pop_front();
          if (w.kind != kind || w.pos != pos || w.id != id || w.status != status)
            err.add(fmt("event %u/%u/id %u/status %u, expected %u/%u/id %u/status %u", kind, pos, id, status,
                        w.kind, w.pos, w.id, w.status));
        }
      }
      if (!err.ok()) break;
      if (feed.empty() && want.empty() && !before(frontier_max, t.last_end_bit)) break;

      bool gap = rng.chance(in_gap);
      dut->in_valid = !feed.empty() && !gap;
      if (!feed.empty()) dut->in_entry = feed.front();
      dut->ev_ready = !rng.chance(ev_stall);
      dut->eval();
    }
    dut->in_valid = 0;
    dut->eval();

    std::string why = err.first;
    if (err.ok() && (!feed.empty() || !want.empty()))
      why = fmt("after %llu cycles: %zu entries not taken, %zu events missing, frontier %u of %u",
                (unsigned long long)cycles, feed.size(), want.size(), frontier_max, t.last_end_bit);
    else if (err.ok() && before(frontier_max, t.last_end_bit))
      why = fmt("frontier %u short of the object end %u", frontier_max, t.last_end_bit);
    if (why.empty() && t.passes >= 0 && long(passes) != t.passes)
      why = fmt("%llu prefilter passes counted, the model has %ld", (unsigned long long)passes, t.passes);
    if (why.empty() && gaps && !t.gaps_expected) why = fmt("%llu scan gaps", (unsigned long long)gaps);
    if (why.empty() && !gaps && t.gaps_expected) why = "no scan gap where the queue overflows";
    if (t.gaps_expected) std::printf("  %s: %llu scan gaps\n", t.name.c_str(), (unsigned long long)gaps);
    if (why.empty() && t.rate) {
      double rate = double(t.data_bytes) / double(last_take - first_take + 1);
      // Object start and end entries carry no data, hence the small allowance
      if (rate < 1.98) why = fmt("input taken at %.3f bytes a cycle, below 2", rate);
      else std::printf("  %s: %.3f bytes a cycle\n", t.name.c_str(), rate);
    }
    score.result("scanner." + t.name, why.empty(), why);
  }
  dut->final();
  delete dut;
  delete ctx;
  return score.finish();
}
