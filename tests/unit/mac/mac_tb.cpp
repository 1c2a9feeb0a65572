// ============================================================================
// mac_tb.cpp : receive MAC and storage framing against the model
// ============================================================================

#include <deque>
#include <map>

#include "Vmac_rx_unit.h"
#include "rgmii.h"
#include "tb_sim.h"
#include "verilated.h"

using tb::fmt;

enum { SE_DATA = 0, SE_OBJ_GZIP = 1, SE_OBJ_ZLIB = 2, SE_OBJ_END = 3, SE_FLUSH = 4 };

struct ExpObj {
  uint32_t id, zlib, status;
  std::vector<uint8_t> data;
};

struct Run {
  std::string name;
  std::vector<std::vector<std::string>> actions;
  std::vector<ExpObj> objects;
  std::vector<std::pair<uint32_t, uint32_t>> events;
  std::map<std::string, uint32_t> counters;
};

static std::vector<Run> load(const std::string& path) {
  std::vector<Run> runs;
  std::ifstream in(path);
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream ls(line);
    std::vector<std::string> w;
    std::string t;
    while (ls >> t) w.push_back(t);
    if (w.empty()) continue;
    if (w[0] == "run") runs.push_back({w[1], {}, {}, {}, {}});
    else if (runs.empty()) continue;
    else if (w[0] == "expect_obj")
      runs.back().objects.push_back({uint32_t(std::stoul(w[1])), uint32_t(std::stoul(w[2])),
                                     uint32_t(std::stoul(w[3])), tb::from_hex(w[4])});
    else if (w[0] == "expect_event") runs.back().events.push_back({uint32_t(std::stoul(w[1])), uint32_t(std::stoul(w[2]))});
    else if (w[0] == "expect_counter") runs.back().counters[w[1]] = uint32_t(std::stoul(w[2]));
    else if (w[0] != "end") runs.back().actions.push_back(w);
  }
  return runs;
}

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
struct Bench {
  Vmac_rx_unit* dut;
  VerilatedContext* ctx;
  tb::Rng rng;
  tb::Clock rxc, mem;
  tb::Scheduler sched;
  tb::RgmiiDriver line;
  tb::CaseErrors err;
  double hold_until = 0;

  // Received stream
  std::vector<ExpObj> got;
  bool open = false;
  bool short_seen = false;
  std::vector<std::pair<uint32_t, uint32_t>> events;

  // Register port
  bool reg_busy = false;
  uint32_t reg_result = 0;
  double st_stall = 0.2;

  Bench(uint64_t seed) : ctx(new VerilatedContext), rng(seed), rxc("rxc", 125.0, 250, 100, 70), mem("mem", 400.0 / 3.0, -180, 80, 110, 3000) {
    ctx->randReset(2);
    ctx->randSeed(int(seed));
    dut = new Vmac_rx_unit(ctx);
    sched.add(&rxc);
    sched.add(&mem);
  }
  ~Bench() { dut->final(); delete dut; delete ctx; }

  void entry(uint64_t e) {
    uint32_t tag = uint32_t(e >> 61) & 7, aux = uint32_t(e >> 32) & 0x1FFFFFFF, data = uint32_t(e);
    if (std::getenv("MAC_TB_DEBUG") && tag != SE_DATA)
      std::printf("  [%.2f us] entry tag %u aux %x data %08x\n", sched.now_ps / 1e6, tag, aux, data);
    if (aux && tag != SE_DATA) err.add(fmt("entry tag %u with aux 0x%x, positions are the DMA's", tag, aux));
    switch (tag) {
      case SE_OBJ_GZIP:
      case SE_OBJ_ZLIB:
        if (open) err.add("object opened while another is open");
        got.push_back({data, tag == SE_OBJ_ZLIB ? 1u : 0u, 0, {}});
        open = true;
        short_seen = false;
        break;
      case SE_DATA:
        if (!open) { err.add("data entry outside an object"); break; }
        if (short_seen) err.add("a short data entry that is not the object's last");
        if ((aux & 3) != 3) short_seen = true;
        for (uint32_t k = 0; k <= (aux & 3); k++) got.back().data.push_back(uint8_t(data >> (8 * k)));
        break;
      case SE_OBJ_END:
        if (!open) { err.add("object end outside an object"); break; }
        got.back().status = data & 0xFF;
        open = false;
        break;
      case SE_FLUSH:
        break;
      default:
        err.add(fmt("entry with tag %u", tag));
    }
  }

  void step() {
    bool st_take = dut->st_valid && dut->st_ready;
    uint64_t st = dut->st_entry;
    bool ev_take = dut->evt_valid && dut->evt_ready;
    uint32_t code = dut->evt_code, id = dut->evt_obj_id;
    bool ack = dut->reg_ack;
    uint32_t rdata = dut->reg_rdata;

    std::vector<tb::Clock*> falling;
    auto rising = sched.advance(falling);
    bool r_mem = false, r_rx = false, f_rx = false;
    for (auto* c : rising) { r_mem |= c == &mem; r_rx |= c == &rxc; }
    for (auto* c : falling) f_rx |= c == &rxc;
    dut->mem_clk = mem.level;
    dut->rx_clk = rxc.level;
    dut->eval();

    if (r_mem) {
      if (st_take) entry(st);
      if (ev_take) events.push_back({code, id});
      if (ack && reg_busy) { reg_busy = false; reg_result = rdata; }
      dut->st_ready = !rng.chance(st_stall);
      dut->evt_ready = !rng.chance(0.3);
      dut->reg_req = 0;
    }
    if (r_rx || f_rx) {
      uint8_t d = 0;
      bool c = false;
      if (sched.now_ps >= hold_until) {
        if (f_rx) line.after_falling(d, c);
        else line.after_rising(d, c);
      }
      dut->rgmii_rxd = d;
      dut->rgmii_rx_ctl = c;
    }
    dut->eval();
  }

  template <typename F>
  bool run_until(F done, double max_us) {
    double end = sched.now_ps + max_us * 1e6;
    while (sched.now_ps < end) {
      step();
      if (done()) return true;
    }
    return false;
  }

  // One register access through the mem_clk port
  uint32_t access(bool we, uint32_t addr, uint32_t data) {
    run_until([&]() { return mem.level; }, 1);
    dut->reg_req = 1;
    dut->reg_we = we;
    dut->reg_addr = addr;
    dut->reg_wdata = data;
    dut->eval();
    reg_busy = true;
    if (!run_until([&]() { return !reg_busy; }, 5)) err.add(fmt("no acknowledge for register 0x%03x", addr));
    return reg_result;
  }
};

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  auto runs = load(tb::arg_value(argc, argv, "cases", "mac_cases.txt"));
  if (runs.empty()) {
    score.result("mac.case_file", false, "missing or empty");
    return score.finish();
  }
  static const std::map<std::string, uint32_t> counter_addr = {
      {"RX_FRAMES", 0x00C}, {"RX_FCS_ERRORS", 0x010}, {"RX_DROPPED", 0x014},
      {"OBJECTS_OPENED", 0x01C}, {"OBJECTS_CUT", 0x020}, {"FRAMES_DISCARDED", 0x024}};

  uint64_t seed = 60;
  for (auto& r : runs) {
    Bench b(seed++);
    b.dut->rx_rst = 1;
    b.dut->mem_rst = 1;
    b.dut->pause_active = 0;
    b.dut->eval();
    b.run_until([]() { return false; }, 0.5);
    b.dut->rx_rst = 0;
    b.dut->mem_rst = 0;
    // Flip-flops start random, so what came out before the reset is dropped
    b.got.clear();
    b.open = false;
    b.events.clear();
    b.err = {};
    // The watchdog releases the receive side after 1,024 receive clocks
    if (!b.run_until([&]() { return b.dut->link_up; }, 50)) b.err.add("link never came up");
    b.run_until([&]() { return false; }, 2);

    for (auto& a : r.actions) {
      if (a[0] == "frame") b.line.frame(tb::from_hex(a[1]));
      else if (a[0] == "idle_ns") b.line.idle(int(std::stod(a[1]) / 8) + 1);
      else if (a[0] == "pause") {
        // PAUSE changes once the line has sent everything queued before it
        b.run_until([&]() { return !b.line.busy(); }, 20000);
        b.dut->pause_active = std::stoi(a[1]);
      }
      else if (a[0] == "reg_write") {
        uint32_t addr = std::stoul(a[1], nullptr, 16), value = std::stoul(a[2], nullptr, 16);
        b.access(true, addr, value);
        uint32_t back = b.access(false, addr, 0);
        if (back != value) b.err.add(fmt("register 0x%03x reads 0x%08x after writing 0x%08x", addr, back, value));
      }
      else if (a[0] == "cable_pull_next_frame") {
        b.run_until([&]() { return !b.line.busy(); }, 5000);
        b.line.frame(tb::from_hex(a[2]));
        uint64_t sent = b.line.consumed;
        b.run_until([&]() { return b.line.consumed >= sent + 60; }, 10);
        b.rxc.stopped = true;
        b.line.cut_current_frame();
        b.run_until([]() { return false; }, std::stod(a[1]));
        b.sched.restart(&b.rxc);
        b.hold_until = b.sched.now_ps + 15e6;
      }
    }
    b.run_until([&]() { return !b.line.busy(); }, 20000);
    b.run_until([]() { return false; }, 60);

    // Objects, in order, with their bytes and status
    std::string why = b.err.first;
    for (size_t i = 0; why.empty() && i < std::max(b.got.size(), r.objects.size()); i++) {
      if (i >= b.got.size()) { why = fmt("object %zu (%08x) never staged", i, r.objects[i].id); break; }
      if (i >= r.objects.size()) { why = fmt("extra object %08x", b.got[i].id); break; }
      const ExpObj &g = b.got[i], &w = r.objects[i];
      if (g.id != w.id || g.zlib != w.zlib || g.status != w.status)
        why = fmt("object %zu is %08x zlib %u status %u, expected %08x zlib %u status %u", i, g.id, g.zlib, g.status,
                  w.id, w.zlib, w.status);
      else if (g.data != w.data) {
        size_t k = 0;
        while (k < g.data.size() && k < w.data.size() && g.data[k] == w.data[k]) k++;
        why = fmt("object %08x: %zu bytes, expected %zu, first difference at byte %zu", g.id, g.data.size(),
                  w.data.size(), k);
      }
    }
    score.result("mac." + r.name + ".objects", why.empty(), why);

    why.clear();
    if (b.events != r.events) {
      why = fmt("%zu events, expected %zu", b.events.size(), r.events.size());
      for (size_t i = 0; i < std::min(b.events.size(), r.events.size()); i++)
        if (b.events[i] != r.events[i]) {
          why = fmt("event %zu is %u/%08x, expected %u/%08x", i, b.events[i].first, b.events[i].second,
                    r.events[i].first, r.events[i].second);
          break;
        }
    }
    score.result("mac." + r.name + ".events", why.empty(), why);

    why.clear();
    for (auto& c : r.counters) {
      uint32_t v = b.access(false, counter_addr.at(c.first), 0);
      if (v != c.second && why.empty()) why = fmt("%s reads %u, expected %u", c.first.c_str(), v, c.second);
    }
    if (why.empty() && !b.err.ok()) why = b.err.first;
    score.result("mac." + r.name + ".counters", why.empty(), why);
  }
  return score.finish();
}
