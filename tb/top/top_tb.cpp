// ============================================================================
// top_tb.cpp : cheju_top against the model, drifting clocks
// ============================================================================

#include <algorithm>
#include <cstring>
#include <map>
#include <set>

#include "Vtb_top.h"
#include "host_model.h"
#include "mdio_phy.h"
#include "rgmii.h"
#include "sdram_model.h"
#include "tb_sim.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#ifndef GATE_LEVEL
#include "Vtb_top__Dpi.h"
#endif

using tb::fmt;

// A flattened netlist keeps no internal nets, so there the probes read
// their idle values and the checks built on them are not made
#ifdef GATE_LEVEL
#define PROBE(name, idle) (idle)
#else
#define PROBE(name, idle) (dut->name)
#endif

// ----------------------------------------------------------------------------
// Crossing watches
// ----------------------------------------------------------------------------
// tb_top.sv binds a watch into every crossing cell. It registers itself
// here at its first evaluation with the names of the signals it carries,
// and reports every change, which the bench judges after each evaluation.
struct CrossingWatch {
  std::string path, kind, data_name;
  std::vector<std::string> ctrl_names;
  bool seen = false, pending = false;
  int bits = 0, new_bits = 0;
  long long fold = 0, new_fold = 0;
};

static std::vector<CrossingWatch> crossing_watches;
static std::vector<int> crossing_changed;

#ifndef GATE_LEVEL
void crossing_watch_change(int id, int bits, long long fold) {
  if (id < 0 || size_t(id) >= crossing_watches.size()) return;
  auto& w = crossing_watches[id];
  w.new_bits = bits;
  w.new_fold = fold;
  if (!w.pending) crossing_changed.push_back(id);
  w.pending = true;
}

int crossing_watch_add(const char* path, const char* names) {
  CrossingWatch w;
  w.path = path;
  for (const char* cut : {"TOP.tb_top.dut.", "TOP.tb_top."})
    if (w.path.rfind(cut, 0) == 0) { w.path = w.path.substr(std::strlen(cut)); break; }
  auto end = w.path.rfind(".u_crossing_watch");
  if (end != std::string::npos) w.path = w.path.substr(0, end);
  std::string list = names, control = list, data;
  auto comma = list.find(',');
  if (comma != std::string::npos) {
    control = list.substr(0, comma);
    data = list.substr(comma + 1);
  }
  std::istringstream in(control);
  in >> w.kind;
  for (std::string n; in >> n;) w.ctrl_names.push_back(n);
  std::istringstream din(data);
  std::string word;
  din >> word >> w.data_name;
  crossing_watches.push_back(w);
  return int(crossing_watches.size() - 1);
}
#endif

// ----------------------------------------------------------------------------
// Scenario file
// ----------------------------------------------------------------------------
struct ExpPacket {
  int type;
  std::vector<uint8_t> payload;
};

struct ExpObject {
  uint32_t id;
  bool loose;
  std::vector<ExpPacket> packets;   // consecutive data packets merged
};

struct Scenario {
  std::string name;
  std::map<std::string, std::string> settings;
  std::vector<std::vector<std::string>> actions;
  std::vector<ExpObject> objects;
  std::vector<std::pair<uint32_t, uint32_t>> events;
  std::vector<uint32_t> events_any;
  std::vector<std::string> trace;
  std::vector<std::tuple<uint32_t, uint32_t, std::string>> counters;
  std::vector<std::tuple<uint32_t, uint32_t, std::string>> counter_limits;   // read value at most
  std::vector<std::pair<uint32_t, uint32_t>> phy_regs;                        // PHY register, value at the end

  double num(const std::string& k, double d) const {
    auto it = settings.find(k);
    return it == settings.end() ? d : std::stod(it->second);
  }
};

static std::vector<std::string> split(const std::string& line) {
  std::vector<std::string> v;
  std::istringstream in(line);
  std::string w;
  while (in >> w) v.push_back(w);
  return v;
}

static bool load(const std::string& path, Scenario& s, std::string& why) {
  std::ifstream in(path);
  if (!in) { why = "cannot open " + path; return false; }
  std::string line;
  bool ended = false;
  while (std::getline(in, line)) {
    auto w = split(line);
    if (w.empty()) continue;
    const std::string& k = w[0];
    if (k == "scenario") s.name = w.at(1);
    else if (k == "set") s.settings[w.at(1)] = w.at(2);
    else if (k == "expect_obj") s.objects.push_back({uint32_t(std::stoul(w.at(1))), w.at(2) == "loose", {}});
    else if (k == "expect_pkt") {
      if (s.objects.empty()) { why = "packet before object"; return false; }
      ExpPacket p{std::stoi(w.at(1)), tb::from_hex(w.at(2))};
      auto& pk = s.objects.back().packets;
      if (p.type == tb::PK_DATA && !pk.empty() && pk.back().type == tb::PK_DATA)
        pk.back().payload.insert(pk.back().payload.end(), p.payload.begin(), p.payload.end());
      else
        pk.push_back(p);
    } else if (k == "expect_event") s.events.push_back({uint32_t(std::stoul(w.at(1))), uint32_t(std::stoul(w.at(2)))});
    else if (k == "expect_event_any") s.events_any.push_back(uint32_t(std::stoul(w.at(1))));
    else if (k == "expect_trace") s.trace.push_back(line.substr(13));
    else if (k == "expect_counter")
      s.counters.push_back({uint32_t(std::stoul(w.at(1), nullptr, 16)), uint32_t(std::stoul(w.at(2))), w.size() > 3 ? w[3] : ""});
    else if (k == "expect_counter_max")
      s.counter_limits.push_back({uint32_t(std::stoul(w.at(1), nullptr, 16)), uint32_t(std::stoul(w.at(2))),
                                  w.size() > 3 ? w[3] : ""});
    else if (k == "expect_phy_reg")
      s.phy_regs.push_back({uint32_t(std::stoul(w.at(1))), uint32_t(std::stoul(w.at(2), nullptr, 16))});
    else if (k == "end") ended = true;
    else s.actions.push_back(w);
  }
  if (!ended) { why = "scenario file has no end line"; return false; }
  return true;
}

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
struct RegCmd {
  uint32_t op, addr, data;
  bool check_data;
  uint32_t want_data;
  int want_status;        // -1: 0 or 1 both allowed
  int max_cycles = 0;     // bound from the capture of the second word to the response header, 0: none
  bool done = false;
  uint32_t got_status = 0, got_data = 0;
  uint64_t last_word = 0, captured_edge = 0, response_edge = 0;
};

struct Bench {
  Scenario& sc;
  VerilatedContext* ctx;
  Vtb_top* dut;
  tb::CaseErrors err;
  tb::Rng rng;

  // Clocks: osc and the PLL outputs share one drift, rxc and host_clk are free
  tb::Clock osc, tx, mem, dec, rxc, hclk;
  tb::Scheduler sched;

  tb::SdramModel sdram;
  tb::RgmiiDriver rgmii;
  tb::RgmiiMonitor txmon;
  tb::HostModel host;
  tb::MdioPhy phy;
  tb::CaseErrors mdio_err;
  int mdio_frames_expected = 0;

  // Host-side checking
  std::deque<RegCmd> regs;
  std::vector<RegCmd> reg_log;
  std::vector<std::pair<uint32_t, uint32_t>> events;
  std::vector<double> event_times;
  std::vector<std::string> trace;
  size_t obj_index = 0;
  int cur = -1;
  size_t cur_item = 0, cur_data = 0;
  bool resync = false;
  uint64_t packets = 0;
  double last_packet_ps = 0;
  uint64_t data_bytes_out = 0;

  // Trace mapping
  uint32_t trace_base = 0;
  size_t trace_objects = 0;

  // Line and resets
  double line_hold_until = 0;
  double last_rx_edge_ps = 0, link_lost_ps = -1;
  uint64_t rx_bytes_sent = 0;
  double first_frame_ps = 0, last_object_end_ps = 0;
  bool phy_in_reset = false, cable_out = false;
  double progress_us = std::getenv("TOP_TB_PROGRESS") ? std::atof(std::getenv("TOP_TB_PROGRESS")) : 0;
  double next_progress_ps = 0;
  uint64_t rgmii_payload_bytes = 0;
  bool host_in_reset = false;
  bool verbose = std::getenv("TOP_TB_VERBOSE") != nullptr;
  double background_period_us = 0, next_background_ps = 0;

  // Link partner: a PAUSE frame from the card holds its next frame
  bool honor_pause = false;
  double partner_paused_until = 0;
  size_t tx_frames_seen = 0;
  std::vector<std::pair<double, uint32_t>> pause_log;   // time, quanta

  // Host that stops reading for a while, or until a set time after the
  // next PAUSE frame with a pause time
  double host_hold_until = 0;
  double hold_after_pause_us = -1;

  // RING_LEVEL read while PAUSE is requested, lowest reading of each request
  double level_period_us = 0, next_level_ps = 0;
  uint32_t level_low = UINT32_MAX;
  size_t level_count = 0;
  std::vector<std::string> level_notes;

  // PAUSE frames of pause time 0 seen by each pause_released action
  size_t pause_zero_checked = 0;
  std::string pause_release_why;

  // PAUSE requests (led[2]) and the segment queue mark at each rise
  bool pause_led = false;
  std::vector<std::pair<double, bool>> pause_rises;
  double pause_high_ps = 0, pause_rise_ps = 0;

  // Link-down events against the last receive edge before each pull
  std::vector<double> link_down_delays_us;
  int cable_pulls = 0;

  // Longest run of mem_clk cycles in which the DMA refused framing's entries
  uint64_t stage_stall = 0, stage_stall_max = 0;

  // Ring words handed to the SDRAM controller against data words copied to
  // the scanner, both counted from the last pipeline reset
  uint64_t ring_words = 0, scan_words = 0;
  std::string order_why;

  // Domain resets: rx, tx, mem, dec, host. The end of each reset, the first
  // register request after it (mem, dec, tx) and a line held until it
  bool reset_level[5] = {true, true, true, true, true};
  double reset_end_ps[5] = {0, 0, 0, 0, 0};
  bool request_seen[5] = {true, true, true, true, true};
  int resets_seen[5] = {0, 0, 0, 0, 0};
  double reset_start_ps[5] = {0, 0, 0, 0, 0};
  struct TxReset { double start_ps, end_ps; bool pause_requested; };
  std::vector<TxReset> tx_resets;
  std::vector<std::string> reset_notes;
  int line_hold_domain = -1;
  double line_release_ps = -1;
  bool line_first_symbol_pending = false;
  bool line_hold_flush = false;

  // Cut rules: after a host reset the first object packet is an
  // OBJECT_START, and after EVT_FLUSH only DATA of the object it names may
  // come. An object whose first frame started on the line before the cut
  // may be missing after a host reset and must be missing after a flush.
  // Every object that starts after a cut is checked in full.
  bool cut_rules = false, after_host_reset = false, flushed = false;
  std::vector<char> may_miss, dead;
  std::vector<std::pair<size_t, uint32_t>> frame_log;   // line position of each frame start, object id
  size_t frame_cursor = 0;
  std::set<uint32_t> entered, flush_entered;

  // Output queue entries taken by the bridge: the object whose start it
  // took last and the data bytes of that object taken since
  bool bridge_open = false, bridge_started = false;
  uint32_t bridge_obj = 0;
  uint64_t bridge_bytes = 0;

  // Host edge at which the card captured the last command word
  uint64_t words_seen = 0;

  // LED pins against an expected pattern while led_until lasts
  uint32_t led_value = 0, led_mask = 0;
  double led_until = 0;
  bool led_checked = false, led_window_failed = false;
  std::vector<std::string> led_notes;   // first mismatch of each window
  std::string reset_state = "no domain reset";

  // Crossing watches clocked by host_clk, checked once the power-up reset ends
  bool crossing_armed = false;
  std::vector<CrossingWatch*> host_watches;   // clock never seen to differ from host_clk
  int domain_reset_levels = 0x1F;
  std::string crossing_why;
  int crossing_violations = 0;

  Bench(Scenario& s, uint64_t seed)
      : sc(s), ctx(new VerilatedContext), dut(nullptr), rng(seed),
        osc("osc", 25.0, 150, 60, 200),
        tx("tx", 125.0, 150, 60, 200, 1111),
        mem("mem", 400.0 / 3.0, 150, 60, 200, 2222),
        dec("dec", 90.0, 150, 60, 200, 3333),
        rxc("rxc", 125.0, -220, 90, 130, 777),
        hclk("host", 100.0, 310, 120, 170, 4444) {
    ctx->randReset(2);
    ctx->randSeed(int(seed));
    dut = new Vtb_top(ctx);
    for (auto* c : {&osc, &tx, &mem, &dec, &rxc, &hclk}) sched.add(c);
    sdram.err = &err;
    host.attach(&err);
    host.rng = tb::Rng(seed * 7 + 1);
    host.rd_stall = s.num("rd_stall", 0.2);
    host.registered = s.num("host_registered", 0) != 0;
    host.turnaround_edges = int(s.num("host_turnaround", 2));
    sdram.t.board_ns = s.num("board_ns", 4.5);
    background_period_us = s.num("background_reads", 25);
    honor_pause = s.num("honor_pause", 0) != 0;
    level_period_us = s.num("level_reads", 0);
    cut_rules = s.num("cut_rules", 0) != 0;
    may_miss.assign(s.objects.size(), 0);
    dead.assign(s.objects.size(), 0);
    phy.err = &mdio_err;
    // Stale words that a read of unwritten ring space would return
    if (s.num("sdram_fill", 0)) {
      tb::Rng fill(seed * 13 + 5);
      for (auto& w : sdram.mem) w = uint32_t(fill.next());
    }
  }

  ~Bench() {
    dut->final();
    delete dut;
    delete ctx;
  }

  double now_us() const { return sched.now_ps / 1e6; }

  // ---- register commands ----
  RegCmd& command(uint32_t op, uint32_t addr, uint32_t data, int want_status, bool check, uint32_t want) {
    host.send_command(op, addr, data);
    regs.push_back({op, addr, data, check, want, want_status});
    regs.back().last_word = host.words_sent + (host.wr_n ? 0 : 1) + host.to_send.size();
    return regs.back();
  }

  void on_response(const tb::Packet& p) {
    if (regs.empty()) { err.add(fmt("register response 0x%08x with no command outstanding", p.word(0))); return; }
    RegCmd c = regs.front();
    regs.pop_front();
    uint32_t status = p.word(0) >> 24, addr = p.word(0) & 0xFFFF;
    c.done = true;
    c.got_status = status;
    c.got_data = p.word(1);
    c.response_edge = p.edge;
    uint64_t cycles = c.response_edge - c.captured_edge;
    if (c.max_cycles > 0 && (c.captured_edge == 0 || cycles > uint64_t(c.max_cycles)))
      err.add(fmt("register 0x%04x answered with status %u %llu host_clk cycles after its command, at most %d",
                  c.addr, status, (unsigned long long)cycles, c.max_cycles));
    if (addr != (c.addr & 0xFFFF)) err.add(fmt("response for 0x%04x, expected 0x%04x", addr, c.addr));
    if (c.want_status >= 0 && int(status) != c.want_status)
      err.add(fmt("register 0x%04x answered status %u, expected %d", c.addr, status, c.want_status));
    if (c.want_status < 0 && status > 1) err.add(fmt("register 0x%04x answered status %u", c.addr, status));
    if (c.check_data && status == 0 && c.got_data != c.want_data)
      err.add(fmt("register 0x%04x read 0x%08x, expected 0x%08x", c.addr, c.got_data, c.want_data));
    if (c.addr == 0x1100 && status == 0 && pause_led) {
      level_low = std::min(level_low, c.got_data);
      level_count++;
    }
    reg_log.push_back(c);
  }

  // ---- object packets against the model ----
  void abandon(const char* why) {
    if (cur >= 0 && !sc.objects[cur].loose && cur_item < sc.objects[cur].packets.size())
      err.add(fmt("object %08x cut off by %s", sc.objects[cur].id, why));
    cur = -1;
  }

  // An object that may be absent: loose in the scenario, or cut by the rules above
  bool excused(size_t k) const { return sc.objects[k].loose || may_miss[k] || dead[k]; }

  // Objects whose first frame has started on the line
  void mark_entered() {
    while (frame_cursor < frame_log.size() && frame_log[frame_cursor].first < rgmii.consumed)
      entered.insert(frame_log[frame_cursor++].second);
  }

  void on_flush_event(uint32_t named) {
    uint32_t want = cur >= 0 ? sc.objects[cur].id : 0xFFFFFFFFu;
    std::printf("  [%.3f us] EVT_FLUSH names %08x, the host has object %08x open\n", now_us(), named, want);
    if (named != want)
      err.add(fmt("EVT_FLUSH names %08x, expected %08x, the object whose OBJECT_START was sent without an OBJECT_END",
                  named, want));
    for (size_t k = obj_index; k < sc.objects.size(); k++)
      if (flush_entered.count(sc.objects[k].id)) dead[k] = 1;
    flushed = cur >= 0;
    after_host_reset = false;
  }

  void on_object_packet(const tb::Packet& p) {
    if (p.type == tb::PK_OBJECT_START) {
      uint32_t id = p.word(0);
      if (cur >= 0 && cur_item < sc.objects[cur].packets.size() && !flushed) abandon("the next object");
      size_t k = obj_index;
      while (k < sc.objects.size() && sc.objects[k].id != id) k++;
      if (k == sc.objects.size()) {
        err.add(fmt("OBJECT_START for unknown or repeated object %08x", id));
        return;
      }
      if (dead[k]) err.add(fmt("object %08x, which entered the card before the flush, starts after EVT_FLUSH", id));
      for (size_t j = obj_index; j < k; j++)
        if (!excused(j)) err.add(fmt("object %08x never started", sc.objects[j].id));
      flushed = false;
      after_host_reset = false;
      obj_index = k + 1;
      cur = int(k);
      cur_item = 1;
      cur_data = 0;
      resync = false;
      return;
    }
    if (cur < 0) {
      if (after_host_reset)
        err.add(fmt("packet type %d of %u bytes at %.3f us, before the first OBJECT_START after the host reset", p.type,
                    p.length, now_us()));
      else if (!resync) err.add(fmt("packet type %d outside any object", p.type));
      return;
    }
    ExpObject& o = sc.objects[cur];
    if (flushed && p.type != tb::PK_DATA) {
      err.add(fmt("object %08x: packet type %d after the EVT_FLUSH that ended it", o.id, p.type));
      return;
    }
    if (cur_item >= o.packets.size()) {
      err.add(fmt("object %08x: packet type %d after its end", o.id, p.type));
      return;
    }
    const ExpPacket& want = o.packets[cur_item];
    if (p.type == tb::PK_DATA) {
      if (want.type != tb::PK_DATA) {
        if (flushed) err.add(fmt("object %08x: DATA past its data bytes after the EVT_FLUSH that ended it", o.id));
        else err.add(fmt("object %08x: DATA where packet type %d was expected", o.id, want.type));
        return;
      }
      for (size_t i = 0; i < p.payload.size(); i++, cur_data++) {
        if (cur_data >= want.payload.size()) {
          err.add(fmt("object %08x: more than %zu data bytes", o.id, want.payload.size()));
          return;
        }
        if (p.payload[i] != want.payload[cur_data]) {
          err.add(fmt("object %08x: data byte %zu is 0x%02x, expected 0x%02x", o.id, cur_data, p.payload[i],
                      want.payload[cur_data]));
          return;
        }
      }
      data_bytes_out += p.payload.size();
      if (cur_data == want.payload.size()) { cur_item++; cur_data = 0; }
      return;
    }
    // Fixed packets; a loose object may end early with any OBJECT_END
    // A loose object may end early, with the status the reset leads to
    if (o.loose && !cut_rules && p.type == tb::PK_OBJECT_END && p.word(0) == o.id &&
        (cur_item >= o.packets.size() || o.packets[cur_item].type != tb::PK_OBJECT_END)) {
      int want = int(sc.num("cut_status", -1));
      if (want == -2) err.add(fmt("object %08x cut by the reset ended with status 0x%02x, expected no OBJECT_END",
                                  o.id, p.word(1)));
      else if (want >= 0 && int(p.word(1)) != want)
        err.add(fmt("object %08x cut by the reset ended with status 0x%02x, expected 0x%02x", o.id, p.word(1), want));
      cur = -1;
      return;
    }
    if (want.type != p.type || want.payload != p.payload) {
      std::string got, exp;
      for (size_t i = 0; i + 3 < p.payload.size(); i += 4) got += fmt(" %08x", p.word(int(i / 4)));
      tb::Packet w;
      w.payload = want.payload;
      for (size_t i = 0; i + 3 < want.payload.size(); i += 4) exp += fmt(" %08x", w.word(int(i / 4)));
      err.add(fmt("object %08x: packet type %d [%s ], expected type %d [%s ]", o.id, p.type, got.c_str(), want.type,
                  exp.c_str()));
      cur_item++;
      return;
    }
    cur_item++;
    if (p.type == tb::PK_OBJECT_END) last_object_end_ps = sched.now_ps;
    if (cur_item == o.packets.size()) cur = -1;
  }

  void consume_packets() {
    auto& q = host.parser.packets;
    while (!q.empty()) {
      tb::Packet p = q.front();
      q.pop_front();
      packets++;
      last_packet_ps = sched.now_ps;
      if (verbose)
        std::printf("  [%.3f us] packet type %d len %u: %08x %08x %08x %08x\n", sched.now_ps / 1e6, p.type, p.length,
                    p.word(0), p.word(1), p.word(2), p.word(3));
      if (p.type == tb::PK_REG_RESPONSE) on_response(p);
      else if (p.type == tb::PK_EVENT) {
        events.push_back({p.word(0) & 0xFF, p.word(1)});
        event_times.push_back(sched.now_ps);
        if ((p.word(0) & 0xFF) == 0x01 && link_lost_ps >= 0) {
          double us = (sched.now_ps - link_lost_ps) / 1e6;
          link_down_delays_us.push_back(us);
          std::printf("  link-down event %.2f us after the last receive edge\n", us);
          link_lost_ps = -1;
        }
        if ((p.word(0) & 0xFF) == 0x03) {
          if (cut_rules) on_flush_event(p.word(1));
          else { abandon("a flush"); resync = true; }
        }
      } else on_object_packet(p);
    }
  }

  // ---- one time step ----
  void step() {
    std::vector<tb::Clock*> falling;

    // SDRAM read data as the I/O flip-flops will see it at this instant
    auto drive_dq = [&]() {
      uint32_t v = 0, mask = 0;
      bool on = sdram.pin_data(sched.now_ps, v, mask);
      uint32_t junk = uint32_t(rng.next());
      uint32_t in = on ? ((v & mask) | (junk & ~mask)) : junk;
      if (dut->sdram_dq__en) in = (dut->sdram_dq__out & dut->sdram_dq__en) | (in & ~dut->sdram_dq__en);
      dut->sdram_dq = in;
    };

    // Pins before the edges
    bool h_rxf = dut->host_rxf_n, h_txe = dut->host_txe_n;
    uint32_t h_data = dut->host_data__out;
    bool h_drv = dut->host_data__en != 0;
    bool sd_cke = dut->sdram_cke, sd_cs = dut->sdram_cs_n, sd_ras = dut->sdram_ras_n, sd_cas = dut->sdram_cas_n,
         sd_we = dut->sdram_we_n;
    uint32_t sd_ba = dut->sdram_ba, sd_a = dut->sdram_a, sd_dqm = dut->sdram_dqm;
    uint32_t sd_dq = dut->sdram_dq__out;
    bool sd_drv = dut->sdram_dq__en != 0;
    bool tr_valid = dut->trace_valid && !dut->dec_in_reset;
    uint32_t tr_seq = dut->trace_seq, tr_lane = dut->trace_lane, tr_start = dut->trace_start;
    bool tr_obj = dut->trace_obj_start;
    uint32_t tr_out = dut->trace_outcome;
    uint8_t txd = dut->rgmii_txd;
    bool txctl = dut->rgmii_tx_ctl;
    bool ring_take = PROBE(probe_ring_take, 0), scan_data = PROBE(probe_scan_data, 0);
    bool pipe_mem_rst = PROBE(probe_pipe_mem_rst, 0);
    bool oq_take = PROBE(probe_oq_take, 0);
    uint32_t oq_tag = PROBE(probe_oq_tag, 0), oq_count = PROBE(probe_oq_count, 0), oq_word = PROBE(probe_oq_word, 0);

    auto rising = sched.advance(falling);
    auto is = [](std::vector<tb::Clock*>& v, tb::Clock* c) {
      for (auto* x : v) if (x == c) return true;
      return false;
    };
    bool r_mem = is(rising, &mem), f_mem = is(falling, &mem), r_host = is(rising, &hclk),
         r_rxc = is(rising, &rxc), f_rxc = is(falling, &rxc), r_dec = is(rising, &dec), r_tx = is(rising, &tx),
         f_tx = is(falling, &tx);

    // SDRAM clock is mem_clk shifted by half a period: its rising edge is
    // mem_clk's falling edge
    if (f_mem)
      sdram.edge(sched.now_ps, mem.period_ps, sd_cke, sd_cs, sd_ras, sd_cas, sd_we, sd_ba, sd_a, sd_dqm, sd_dq,
                 sd_drv);
    if (r_mem) {
      drive_dq();
      // Counted from the end of the board reset, before which the
      // pipeline reset's own start-up value is not yet defined
      if (pipe_mem_rst || !dut->board_rst_n) {
        ring_words = scan_words = 0;
      } else {
        ring_words += ring_take;
        scan_words += scan_data;
        if (scan_words > ring_words && order_why.empty())
          order_why = fmt("data word %llu went to the scanner with %llu ring words handed to the SDRAM, at %.3f us",
                          (unsigned long long)scan_words, (unsigned long long)ring_words, sched.now_ps / 1e6);
      }
      stage_stall = PROBE(probe_st_ready, 1) ? 0 : stage_stall + 1;
      if (stage_stall > stage_stall_max) stage_stall_max = stage_stall;
    }
    if (r_host && !host_in_reset) {
      host.before_edge(h_rxf, h_txe, h_data, h_drv, false);
      if (host.words_sent != words_seen) {
        words_seen = host.words_sent;
        for (auto& c : regs)
          if (!c.captured_edge && words_seen >= c.last_word) c.captured_edge = host.edge;
      }
    }
    if (r_host && oq_take) {
      if (oq_tag == 1) {
        bridge_obj = oq_word;
        bridge_open = bridge_started = true;
        bridge_bytes = 0;
      } else if (oq_tag == 0) {
        bridge_bytes += oq_count;
      } else if (oq_tag == 4) {
        bridge_open = false;
      }
    }
    if (r_dec && tr_valid) record_trace(tr_seq, tr_lane, tr_start, tr_obj, tr_out);
    txmon.now_ps = sched.now_ps;
    if (f_tx) txmon.before_falling(txd, txctl);
    if (r_tx) txmon.before_rising(txd);
    if (r_rxc || f_rxc) last_rx_edge_ps = sched.now_ps;

    dut->osc_clk = osc.level;
    dut->pll_tx_clk = tx.level;
    dut->pll_mem_clk = mem.level;
    dut->pll_sdram_clk = !mem.level;
    dut->pll_dec_clk = dec.level;
    dut->rgmii_rxc = rxc.level;
    dut->host_clk = hclk.level;
    dut->eval();
    poll_crossings(r_host);

    // Inputs after the edges
    if (r_host) {
      consume_packets();
      host.after_edge();
      dut->host_rd_n = host.rd_n;
      dut->host_oe_n = host.oe_n;
      dut->host_wr_n = host.wr_n;
      dut->host_data = host.drive ? host.data_out : uint32_t(rng.next());
    }
    // The PHY stops its receive clock while phy_rst_n is low and starts it
    // again 2 us after the reset ends
    if (!dut->phy_rst_n && !phy_in_reset) {
      phy_in_reset = true;
      if (!rxc.stopped) {
        rxc.stopped = true;
        rgmii.cut_current_frame();
      }
    } else if (dut->phy_rst_n && phy_in_reset) {
      phy_in_reset = false;
      if (!cable_out) sched.restart(&rxc, 2e6);
    }
    if (f_rxc || r_rxc) {
      uint8_t rxd;
      bool ctl;
      if (sched.now_ps < line_hold_until) {
        rxd = 0;
        ctl = false;
      } else if (f_rxc) {
        rgmii.after_falling(rxd, ctl);
      } else {
        rgmii.after_rising(rxd, ctl);
      }
      dut->rgmii_rxd = rxd;
      dut->rgmii_rx_ctl = ctl;
    }
    dut->phy_mdio = phy.pins(sched.now_ps, dut->phy_mdc, dut->phy_mdio__en & 1, dut->phy_mdio__out & 1);
    dut->eval();
    poll_crossings(false);
  }

  // ---- signals from crossing cells into host_clk logic ----
  // A DOMAIN_RESET write asserts another domain's reset in the evaluation of
  // a host_clk edge, so a change that only a reset makes is also counted
  // when it comes in that same evaluation. A synchronizer would delay it by
  // at least one edge.
  void poll_crossings(bool host_edge) {
    bool host_rst = PROBE(probe_host_rst, 0);
    int levels = PROBE(probe_rx_rst, 0) | PROBE(probe_tx_rst, 0) << 1 | PROBE(probe_mem_rst, 0) << 2 |
                 PROBE(probe_pipe_mem_rst, 0) << 3 | dut->dec_in_reset << 4;
    bool domain_reset_rose = levels & ~domain_reset_levels;
    domain_reset_levels = levels;
    for (int id : crossing_changed) {
      auto& w = crossing_watches[id];
      w.pending = false;
      if (w.seen && crossing_armed && !host_rst && !((w.bits | w.new_bits) & 1))
        judge_crossing(w, w.new_bits, w.new_fold, host_edge, domain_reset_rose);
      w.seen = true;
      w.bits = w.new_bits;
      w.fold = w.new_fold;
    }
    crossing_changed.clear();
  }

  void judge_crossing(CrossingWatch& w, int bits, long long fold, bool host_edge, bool domain_reset_rose) {
    int ctrl_before = (w.bits >> 8) & 0xFF, ctrl_now = (bits >> 8) & 0xFF;
    bool valid_before = (w.bits >> 3) & 1, valid_now = (bits >> 3) & 1;
    bool read_before = (w.bits >> 2) & 1;
    bool cell_reset = ((bits >> 1) & 1) && !((w.bits >> 1) & 1);
    bool other_reset = w.kind == "async_fifo" || w.kind == "reg_cdc" ? cell_reset : domain_reset_rose;
    auto changed = [&](int mask) {
      std::string names;
      for (size_t i = 0; i < w.ctrl_names.size() && i < 8; i++)
        if ((mask >> i) & 1) names += (names.empty() ? "" : ", ") + w.ctrl_names[i];
      if (w.kind == "bit_sync") names = "q";
      return names;
    };
    std::string why;
    int diff = ctrl_before ^ ctrl_now;
    if (!host_edge) {
      if (diff) why = changed(diff) + " changed between host_clk edges";
      else if (valid_before && valid_now && fold != w.fold && !w.data_name.empty())
        why = w.data_name + " changed between host_clk edges while valid";
    }
    if (why.empty() && other_reset) {
      if (w.kind == "async_fifo") {
        bool withdrawn = ((ctrl_before & 1) && !(ctrl_now & 1)) || (!(ctrl_before & 2) && (ctrl_now & 2));
        if (withdrawn && !read_before) why = "rd_valid fell without a read";
      } else if (w.kind == "reg_cdc") {
        if (!(ctrl_before & 1) && (ctrl_now & 1)) why = "h_in_reset rose";
      } else if (diff || fold != w.fold) {
        why = (diff ? changed(diff) : w.data_name) + " changed";
      }
      if (!why.empty()) why += " in the evaluation in which another domain's reset asserted";
    }
    if (why.empty()) return;
    crossing_violations++;
    std::string line = fmt("%s %s at %.4f us", w.path.c_str(), why.c_str(), now_us());
    if (crossing_violations <= 8) std::printf("  crossing: %s\n", line.c_str());
    if (crossing_why.empty()) crossing_why = line;
  }

  void arm_crossings() {
    crossing_armed = true;
    for (auto& w : crossing_watches)
      if (w.seen && !(w.bits & 1)) host_watches.push_back(&w);
    for (auto* w : host_watches) {
      std::string names;
      for (auto& n : w->ctrl_names) names += " " + n;
      if (!w->data_name.empty()) names += ", data " + w->data_name;
      std::printf("  crossing watch on host_clk: %s (%s:%s)\n", w->path.c_str(), w->kind.c_str(), names.c_str());
    }
  }

  void record_trace(uint32_t seq, uint32_t lane, uint32_t start, bool obj_start, uint32_t outcome) {
    static const char* names[] = {"start", "hit", "pass", "drop"};
    uint32_t id = 0;
    if (obj_start) {
      trace_base = start;
      trace_objects++;
    }
    if (trace_objects >= 1 && trace_objects <= sc.objects.size()) id = sc.objects[trace_objects - 1].id;
    trace.push_back(fmt("seg %u lane %u obj %08x start %u kind %c %s", seq, lane, id, start - trace_base,
                        obj_start ? 'O' : 'S', names[outcome & 3]));
  }

  // ---- running ----
  void run_us(double us) {
    double end = sched.now_ps + us * 1e6;
    while (sched.now_ps < end) tick();
  }

  template <typename F>
  bool run_until(F done, double max_us) {
    double end = sched.now_ps + max_us * 1e6;
    while (sched.now_ps < end) {
      tick();
      if (done()) return true;
    }
    return false;
  }

  // A PAUSE frame sets the partner's pause time, 512 ns a quantum at 1 Gb/s
  void on_tx_frame(const std::vector<uint8_t>& f) {
    if (f.size() != 72 || f[7] != 0xD5) return;
    const uint8_t* body = f.data() + 8;
    if (body[12] != 0x88 || body[13] != 0x08 || body[14] != 0x00 || body[15] != 0x01) return;
    uint32_t fcs = body[60] | body[61] << 8 | body[62] << 16 | uint32_t(body[63]) << 24;
    if (tb::crc32_update(0, body, 60) != fcs) return;
    uint32_t quanta = uint32_t(body[16]) << 8 | body[17];
    pause_log.push_back({sched.now_ps, quanta});
    partner_paused_until = sched.now_ps + quanta * 512e3;
    if (quanta != 0 && hold_after_pause_us >= 0) {
      host_hold_until = sched.now_ps + hold_after_pause_us * 1e6;
      hold_after_pause_us = -1;
    }
  }

  // Reset ends, the first register request after each, and the line
  // released at the end of the chosen domain's reset
  void watch_resets() {
    static const char* names[5] = {"rx", "tx", "mem", "dec", "host"};
    static const double periods[5] = {8000, 8000, 7500, 11111, 10000};
    bool now[5] = {bool(PROBE(probe_rx_rst, 0)), bool(PROBE(probe_tx_rst, 0)), bool(PROBE(probe_mem_rst, 0)),
                   bool(dut->dec_in_reset), bool(PROBE(probe_host_rst, 0))};
    // Objects already on the line when the decode pipeline reset asserts
    if (cut_rules && !reset_level[3] && now[3]) {
      mark_entered();
      flush_entered = entered;
    }
    for (int d = 0; d < 5; d++) {
      if (!reset_level[d] && now[d]) reset_start_ps[d] = sched.now_ps;
      if (d == 1 && reset_level[d] && !now[d] && resets_seen[d] > 0)
        tx_resets.push_back({reset_start_ps[d], sched.now_ps, bool((dut->led >> 2) & 1)});
      if (reset_level[d] && !now[d]) {
        reset_end_ps[d] = sched.now_ps;
        request_seen[d] = resets_seen[d]++ == 0;
        if (line_hold_domain == d) {
          line_hold_domain = -1;
          line_release_ps = sched.now_ps;
          line_first_symbol_pending = true;
        }
      }
      reset_level[d] = now[d];
    }
    // reg_req bits are mem, dec, tx
    static const int request_domain[3] = {2, 3, 1};
    for (int k = 0; k < 3; k++) {
      int d = request_domain[k];
      if (!request_seen[d] && ((PROBE(probe_reg_req, 0) >> k) & 1)) {
        request_seen[d] = true;
        double cycles = (sched.now_ps - reset_end_ps[d]) / periods[d];
        reset_notes.push_back(fmt("first %s register request %.1f cycles after its reset ended", names[d], cycles));
      }
    }
    if (line_first_symbol_pending && dut->rgmii_rx_ctl) {
      line_first_symbol_pending = false;
      reset_notes.push_back(fmt("first frame nibble %.1f rx_clk cycles after the reset ended",
                                (sched.now_ps - line_release_ps) / 8000.0));
    }
  }

  // Background work done every step
  void tick() {
    step();
    while (tx_frames_seen < txmon.frames.size()) on_tx_frame(txmon.frames[tx_frames_seen++]);
    rgmii.hold = (honor_pause && sched.now_ps < partner_paused_until) || line_hold_domain >= 0 || line_hold_flush;
    if (sched.now_ps < led_until && !led_window_failed && (dut->led & led_mask) != led_value) {
      led_window_failed = true;
      auto four = [](uint32_t v) { return fmt("%u%u%u%u", (v >> 3) & 1, (v >> 2) & 1, (v >> 1) & 1, v & 1); };
      led_notes.push_back(fmt("led[3:0] %s at %.3f us with %s, expected %s under mask %s", four(dut->led).c_str(),
                              now_us(), reset_state.c_str(), four(led_value).c_str(), four(led_mask).c_str()));
    }
    watch_resets();
    host.receiving_enabled = sched.now_ps >= host_hold_until;
    bool led = (dut->led >> 2) & 1;
    if (led && !pause_led) {
      pause_rises.push_back({sched.now_ps, bool(PROBE(probe_queue_high, 0))});
      pause_rise_ps = sched.now_ps;
    }
    if (!led && pause_led) {
      pause_high_ps += sched.now_ps - pause_rise_ps;
      note_ring_level("ended");
    }
    pause_led = led;
    if (level_period_us > 0 && led && sdram.initialized() && !host_in_reset && host.receiving_enabled &&
        sched.now_ps >= next_level_ps && regs.size() < 2) {
      next_level_ps = sched.now_ps + level_period_us * 1e6;
      command(1, 0x1100, 0, 0, false, 0);
    }
    if (progress_us > 0 && sched.now_ps >= next_progress_ps) {
      next_progress_ps = sched.now_ps + progress_us * 1e6;
      std::fprintf(stderr, "  at %.0f us: %llu output bytes, %llu packets\n", sched.now_ps / 1e6,
                   (unsigned long long)data_bytes_out, (unsigned long long)packets);
    }
    if (sdram.initialized() && background_period_us > 0 && sched.now_ps >= next_background_ps && !host_in_reset &&
        host.receiving_enabled) {
      next_background_ps = sched.now_ps + background_period_us * 1e6 * (0.5 + rng.below(100) / 100.0);
      bool id = rng.chance(0.5);
      if (regs.size() < 2) command(1, id ? 0x0000 : 0x0004, 0, 0, true, id ? 0x43484A31 : 0x00010000);
    }
  }

  void note_ring_level(const char* how) {
    if (level_period_us <= 0) return;
    std::string low = level_count ? fmt("lowest RING_LEVEL %u bytes in %zu reads", level_low, level_count)
                                  : std::string("RING_LEVEL not read");
    level_notes.push_back(fmt("PAUSE request from %.1f us %s at %.1f us, %s", pause_rise_ps / 1e6, how, now_us(),
                              low.c_str()));
    level_low = UINT32_MAX;
    level_count = 0;
  }

  bool quiet() {
    if (rgmii.busy() || !regs.empty() || !host.to_send.empty()) return false;
    if (cur >= 0 && !flushed) return false;
    for (size_t k = obj_index; k < sc.objects.size(); k++)
      if (!excused(k)) return false;
    return sched.now_ps - last_packet_ps > 30e6;
  }
};

// ----------------------------------------------------------------------------
// Actions
// ----------------------------------------------------------------------------
static uint32_t hex(const std::string& s) { return uint32_t(std::stoul(s, nullptr, 16)); }

static void reset_sequence(Bench& b) {
  // Flip-flops start random; nothing the host sees before the reset ends counts
  b.host_in_reset = true;
  b.dut->board_rst_n = 0;
  b.dut->host_rst_n = 0;
  b.dut->pll_locked = 0;
#ifndef GATE_LEVEL
  b.dut->pll_dec_unlock = 0;
#endif
  b.dut->host_rd_n = 1;
  b.dut->host_oe_n = 1;
  b.dut->host_wr_n = 1;
  b.dut->rgmii_rx_ctl = 0;
  b.dut->rgmii_rxd = 0;
  b.dut->eval();
  b.run_us(1.0);
  b.dut->pll_locked = 1;
  b.run_us(1.0);
  b.dut->board_rst_n = 1;
  b.dut->host_rst_n = 1;
  b.run_us(0.5);
  b.host.parser.packets.clear();
  b.host.parser.reset();
  b.host_in_reset = false;
  b.err = {};
  b.arm_crossings();
}

static bool wait_response(Bench& b, double max_us) {
  return b.run_until([&]() { return b.regs.empty() && b.host.to_send.empty(); }, max_us);
}

// ---- cuts under the cut rules ----
// host_rst_n low for the given time. Objects already on the line may be
// dropped with the output queue, and nothing more of the open one may come.
static void host_reset_pulse(Bench& b, double us) {
  b.mark_entered();
  for (size_t k = b.obj_index; k < b.sc.objects.size(); k++)
    if (b.entered.count(b.sc.objects[k].id)) b.may_miss[k] = 1;
  b.reset_notes.push_back(fmt("host reset of %.2f us at %.3f us inside a DATA packet of object %08x, byte %zu",
                              us, b.now_us(), b.cur >= 0 ? b.sc.objects[b.cur].id : 0xFFFFFFFFu, b.cur_data));
  b.dut->host_rst_n = 0;
  b.host_in_reset = true;
  b.regs.clear();
  b.host.reset_link();
  b.cur = -1;
  b.flushed = false;
  b.resync = false;
  b.after_host_reset = true;

  // Both strobes high from the first host_clk edge in reset
  double end = b.sched.now_ps + us * 1e6;
  b.run_us(std::min(us, 0.02));
  while (b.sched.now_ps < end) {
    b.tick();
    if (!b.dut->host_txe_n) { b.err.add("host_txe_n low while host_rst_n is low"); break; }
    if (!b.dut->host_rxf_n) { b.err.add("host_rxf_n low while host_rst_n is low"); break; }
  }
  b.dut->host_rst_n = 1;
  b.host_in_reset = false;
}

// Data bytes of an expected object
static size_t object_data_bytes(const ExpObject& o) {
  size_t n = 0;
  for (auto& p : o.packets)
    if (p.type == tb::PK_DATA) n += p.payload.size();
  return n;
}

// Line idle after the receive clock returns, before the next frame
static double sc_hold_us(Bench& b) { return b.sc.num("relink_hold_us", 15); }

// ---- PHY management through MDIO_COMMAND and MDIO_STATUS ----
static uint32_t read_register(Bench& b, uint32_t addr, uint32_t* status = nullptr) {
  size_t from = b.reg_log.size();
  b.command(1, addr, 0, -1, false, 0);
  wait_response(b, 200);
  // Background reads may be answered in between
  for (size_t i = b.reg_log.size(); i-- > from;)
    if (b.reg_log[i].addr == addr) {
      if (status) *status = b.reg_log[i].got_status;
      return b.reg_log[i].got_data;
    }
  b.mdio_err.add(fmt("no answer to the read of 0x%04x", addr));
  return 0;
}

// Starts a frame, checks BUSY in the next access, and waits for its end
static uint32_t mdio_frame(Bench& b, bool write, uint32_t phy, uint32_t reg, uint32_t data) {
  uint32_t command = (write ? 1u << 26 : 0) | (phy & 31) << 21 | (reg & 31) << 16 | (data & 0xFFFF);
  b.command(2, 0x1028, command, 0, false, 0);
  wait_response(b, 200);
  b.mdio_frames_expected++;
  uint32_t st = read_register(b, 0x102C);
  if (!(st >> 31)) b.mdio_err.add(fmt("BUSY not set in the access after the command write (MDIO_STATUS 0x%08x)", st));
  uint32_t back = read_register(b, 0x1028);
  if (back != command) b.mdio_err.add(fmt("MDIO_COMMAND reads 0x%08x, written 0x%08x", back, command));
  for (int tries = 0; tries < 200 && (st >> 31); tries++) {
    b.run_us(1);
    st = read_register(b, 0x102C);
  }
  if (st >> 31) b.mdio_err.add("BUSY still set 200 us after the command");
  return st;
}

static void do_action(Bench& b, const std::vector<std::string>& a) {
  const std::string& k = a[0];
  if (k == "reg_read") {
    bool check = a[2] != "-";
    b.command(1, hex(a[1]), 0, std::stoi(a[3]), check, check ? hex(a[2]) : 0);
  } else if (k == "reg_write") {
    b.command(2, hex(a[1]), hex(a[2]), 0, false, 0);
  } else if (k == "wait_init") {
    if (!b.run_until([&]() { return b.sdram.initialized(); }, 400))
      b.err.add("SDRAM not initialized after 400 us");
    b.run_us(5);
    wait_response(b, 100);
  } else if (k == "frame") {
    auto bytes = tb::from_hex(a[1]);
    if (b.first_frame_ps == 0) b.first_frame_ps = b.sched.now_ps + 1;
    // Payload length from the storage header, offset 16 of the frame
    if (bytes.size() > 18) b.rgmii_payload_bytes += (uint32_t(bytes[16]) << 8) | bytes[17];
    if (bytes.size() >= 22)
      b.frame_log.push_back({b.rgmii.queued, uint32_t(bytes[18]) << 24 | bytes[19] << 16 | bytes[20] << 8 | bytes[21]});
    b.rgmii.frame(bytes);
  } else if (k == "idle_ns") {
    b.rgmii.idle(int(std::stod(a[1]) / 8.0) + 1);
  } else if (k == "wait_line") {
    if (!b.run_until([&]() { return !b.rgmii.busy(); }, 20000)) b.err.add("line never drained");
  } else if (k == "wait_us") {
    b.run_us(std::stod(a[1]));
  } else if (k == "wait_frames") {
    uint64_t n = std::stoull(a[1]);
    b.run_until([&]() { return b.rgmii.frames_sent >= n; }, 20000);
  } else if (k == "wait_quiet") {
    b.run_until([&]() { return b.quiet(); }, std::stod(a[1]));
  } else if (k == "cable_pull_next_frame") {
    // Let the line drain, start the frame, then stop the clock inside it
    b.run_until([&]() { return !b.rgmii.busy(); }, 20000);
    b.rgmii.frame(tb::from_hex(a[2]));
    uint64_t sent = b.rgmii.consumed;
    b.run_until([&]() { return b.rgmii.consumed >= sent + 60; }, 100);
    b.rxc.stopped = true;
    b.cable_out = true;
    b.link_lost_ps = b.last_rx_edge_ps;
    b.cable_pulls++;
    // The link-down bound assumes a host that reads from the pull on
    b.host_hold_until = 0;
    b.rgmii.cut_current_frame();
    b.run_us(std::stod(a[1]));
    b.cable_out = false;
    if (!b.phy_in_reset) b.sched.restart(&b.rxc);
    b.line_hold_until = b.sched.now_ps + sc_hold_us(b) * 1e6;
  } else if (k == "domain_reset") {
    uint32_t bits = hex(a[1]);
    double us = std::stod(a[2]);
    uint32_t probe = hex(a[3]);
    bool check = a[4] != "-";
    uint32_t value = check ? hex(a[4]) : 0;
    b.command(2, 0x0008, bits, 0, false, 0);
    wait_response(b, 200);
    b.run_us(us);
    // Release, and an access to that domain right behind it
    b.command(2, 0x0008, 0, 0, false, 0);
    b.command(1, probe, 0, -1, check, value);
    wait_response(b, 200);
    // Then poll until the domain reports out of reset, and access it again
    static const uint32_t status_bit[4] = {0x10, 0x08, 0x02, 0x04};   // rx, tx, mem, dec
    uint32_t mask = 0;
    for (int i = 0; i < 4; i++) if (bits >> i & 1) mask |= status_bit[i];
    for (int tries = 0; tries < 50; tries++) {
      b.command(1, 0x000C, 0, 0, false, 0);
      wait_response(b, 200);
      if (!b.reg_log.empty() && !(b.reg_log.back().got_data & mask)) break;
    }
    b.command(1, probe, 0, 0, check, value);
    wait_response(b, 200);
  } else if (k == "host_reset") {
    b.dut->host_rst_n = 0;
    b.host_in_reset = true;
    b.regs.clear();
    b.host.reset_link();
    b.abandon("a host reset");
    b.resync = true;
    // No port may offer or take a word while the bridge is in reset
    b.run_us(0.05);
    double end = b.sched.now_ps + std::stod(a[1]) * 1e6;
    while (b.sched.now_ps < end) {
      b.tick();
      if (!b.dut->host_txe_n) { b.err.add("host_txe_n low while host_rst_n is low"); break; }
      if (!b.dut->host_rxf_n) { b.err.add("host_rxf_n low while host_rst_n is low"); break; }
    }
    b.dut->host_rst_n = 1;
    b.host_in_reset = false;
    // The first command goes at the first edge the card allows
    b.command(1, 0x0000, 0, 0, true, 0x43484A31);
    wait_response(b, 200);
  } else if (k == "host_reset_in_data") {
    // host_reset_in_data US: a host reset while the host reads a DATA packet
    auto in_data = [&]() { return b.cur >= 0 && b.host.parser.in_packet && b.host.parser.cur.type == tb::PK_DATA; };
    if (!b.run_until(in_data, 3000)) {
      b.err.add("no DATA packet being read for the host reset");
      return;
    }
    host_reset_pulse(b, std::stod(a[1]));
    b.command(1, 0x0000, 0, 0, true, 0x43484A31);
    wait_response(b, 200);
  } else if (k == "flush_at") {
    // flush_at BITS|pllc ahead|within HOLD_US: a decode pipeline reset while
    // the host reads a DATA packet of object N, with the bridge already past
    // N's end (ahead) or still at least 6,000 bytes short of it (within)
    bool pllc = a[1] == "pllc";
    uint32_t bits = pllc ? 0 : hex(a[1]);
    std::string where = a[2];
    double hold = std::stod(a[3]);
    auto ready = [&]() {
      if (b.cur < 0 || !b.host.parser.in_packet || b.host.parser.cur.type != tb::PK_DATA) return false;
      uint32_t id = b.sc.objects[b.cur].id;
      if (where == "ahead") return b.bridge_started && b.bridge_obj != id;
      return b.bridge_open && b.bridge_obj == id &&
             object_data_bytes(b.sc.objects[b.cur]) > b.bridge_bytes + 6000;
    };
    if (!b.run_until(ready, 3000)) {
      b.err.add(fmt("flush point '%s' not reached within 3 ms", where.c_str()));
      return;
    }

    // The host stops in mid-packet and the line is held, so that no frame
    // is in the receive path when the reset asserts
    uint32_t host_obj = b.sc.objects[b.cur].id;
    size_t host_byte = b.cur_data;
    b.host_hold_until = 1e300;
    b.line_hold_flush = true;
    b.run_until([&]() { return !b.rgmii.current.dv; }, 100);
    b.run_us(1);
    b.reset_notes.push_back(fmt("%s at %.3f us: host in object %08x at byte %zu, bridge at object %08x%s",
                                pllc ? "PLL C unlock" : fmt("DOMAIN_RESET %x", bits).c_str(), b.now_us(), host_obj,
                                host_byte, b.bridge_obj, b.bridge_open ? "" : " (ended)"));
    if (pllc) {
#ifndef GATE_LEVEL
      b.dut->pll_dec_unlock = 1;
#endif
    } else {
      b.command(2, 0x0008, bits, 0, false, 0);
      b.run_until([&]() { return b.host.to_send.empty(); }, 100);
      b.run_us(0.2);
    }
    b.host_hold_until = 0;
    b.run_us(hold);
    if (pllc) {
#ifndef GATE_LEVEL
      b.dut->pll_dec_unlock = 0;
#endif
    } else {
      b.command(2, 0x0008, 0, 0, false, 0);
    }
    wait_response(b, 200);
    for (int tries = 0; tries < 100; tries++) {
      b.command(1, 0x000C, 0, 0, false, 0);
      wait_response(b, 200);
      if (!b.reg_log.empty() && !(b.reg_log.back().got_data & 0x06)) break;
    }
    b.line_hold_flush = false;
  } else if (k == "reg_read_within") {
    // reg_read_within ADDR VALUE|- STATUS CYCLES: one read alone, answered
    // within CYCLES host_clk cycles of the capture of its second word
    wait_response(b, 200);
    bool check = a[2] != "-";
    RegCmd& c = b.command(1, hex(a[1]), 0, std::stoi(a[3]), check, check ? hex(a[2]) : 0);
    c.max_cycles = std::stoi(a[4]);
    size_t from = b.reg_log.size();
    wait_response(b, 200);
    if (b.reg_log.size() == from) {
      b.err.add(fmt("no answer to the read of 0x%s", a[1].c_str()));
      return;
    }
    auto& r = b.reg_log.back();
    b.reset_notes.push_back(fmt("read of 0x%04x at %.2f us: status %u, data 0x%08x, %llu host_clk cycles", r.addr,
                                b.now_us(), r.got_status, r.got_data,
                                (unsigned long long)(r.response_edge - r.captured_edge)));
  } else if (k == "pll_dec_lock") {
    // PLL C lock output forced low (0) or released (1)
#ifndef GATE_LEVEL
    b.dut->pll_dec_unlock = a[1] == "0";
    b.reset_state = a[1] == "0" ? "PLL C unlocked" : "no domain reset";
#else
    b.err.add("PLL C lock cannot be dropped on the netlist");
#endif
    b.run_us(0.1);
  } else if (k == "domain_write") {
    b.command(2, 0x0008, hex(a[1]), 0, false, 0);
    wait_response(b, 200);
    b.reset_state = hex(a[1]) ? "DOMAIN_RESET " + a[1] : "no domain reset";
    b.run_us(0.1);
  } else if (k == "led_expect") {
    // led_expect VALUE MASK US: the LED pins under MASK hold VALUE throughout
    b.led_value = hex(a[1]);
    b.led_mask = hex(a[2]);
    b.led_until = b.sched.now_ps + std::stod(a[3]) * 1e6;
    b.led_checked = true;
    b.led_window_failed = false;
    b.run_us(std::stod(a[3]));
  } else if (k == "line_hold_until") {
    // Frames wait from the next frame boundary until that domain's reset ends
    static const std::map<std::string, int> domains = {{"rx", 0}, {"tx", 1}, {"mem", 2}, {"dec", 3}};
    b.line_hold_domain = domains.at(a[1]);
  } else if (k == "mdio_write") {
    mdio_frame(b, true, hex(a[1]), hex(a[2]), hex(a[3]));
  } else if (k == "mdio_read") {
    // mdio_read PHYAD REGAD DATA|- NO_PHY
    uint32_t st = mdio_frame(b, false, hex(a[1]), hex(a[2]), 0);
    bool no_phy = (st >> 16) & 1;
    if (int(no_phy) != std::stoi(a[4]))
      b.mdio_err.add(fmt("read of PHY %s register %s: NO_PHY %d, expected %s", a[1].c_str(), a[2].c_str(),
                         int(no_phy), a[4].c_str()));
    if (a[3] != "-" && (st & 0xFFFF) != hex(a[3]))
      b.mdio_err.add(fmt("read of PHY %s register %s: RDATA 0x%04x, expected 0x%s", a[1].c_str(), a[2].c_str(),
                         st & 0xFFFF, a[3].c_str()));
  } else if (k == "mdio_busy_write") {
    // A second command while a frame is in progress is ignored and flagged
    uint32_t first = (1u << 26) | (hex(a[1]) & 31) << 21 | (hex(a[2]) & 31) << 16 | (hex(a[3]) & 0xFFFF);
    uint32_t second = (1u << 26) | (hex(a[1]) & 31) << 21 | (hex(a[2]) & 31) << 16 | (hex(a[4]) & 0xFFFF);
    b.command(2, 0x1028, first, 0, false, 0);
    b.command(2, 0x1028, second, 0, false, 0);
    wait_response(b, 200);
    b.mdio_frames_expected++;
    uint32_t st = read_register(b, 0x102C);
    if (!((st >> 17) & 1)) b.mdio_err.add(fmt("REJECTED not set by a write during a frame (MDIO_STATUS 0x%08x)", st));
    if (read_register(b, 0x1028) != first) b.mdio_err.add("MDIO_COMMAND changed by a write during a frame");
    for (int tries = 0; tries < 200 && (st >> 31); tries++) {
      b.run_us(1);
      st = read_register(b, 0x102C);
    }
  } else if (k == "host_hold") {
    // The host stops reading; frames queued after this keep arriving
    b.host_hold_until = b.sched.now_ps + std::stod(a[1]) * 1e6;
  } else if (k == "host_hold_pause") {
    // The host stops reading until the given time after the next PAUSE frame
    b.host_hold_until = 1e300;
    b.hold_after_pause_us = std::stod(a[1]);
  } else if (k == "wait_sent") {
    // Every object whose frames have been queued so far has ended at the host
    std::set<uint32_t> sent;
    for (auto& f : b.frame_log) sent.insert(f.second);
    b.run_until([&]() {
      if (b.cur >= 0) return false;
      for (size_t i = b.obj_index; i < b.sc.objects.size(); i++)
        if (sent.count(b.sc.objects[i].id) && !b.excused(i)) return false;
      return true;
    }, std::stod(a[1]));
  } else if (k == "pause_released") {
    // The request has fallen with a PAUSE frame of pause time 0 since the last check
    size_t zeros = std::count_if(b.pause_log.begin(), b.pause_log.end(), [](auto& p) { return p.second == 0; });
    if (b.pause_release_why.empty() && (b.pause_led || zeros == b.pause_zero_checked))
      b.pause_release_why = fmt("PAUSE %s at %.1f us, %zu PAUSE frames of pause time 0 since the last check",
                                b.pause_led ? "still requested" : "not requested", b.now_us(),
                                zeros - b.pause_zero_checked);
    b.pause_zero_checked = zeros;
  } else if (k == "wait_status_clear") {
    uint32_t mask = hex(a[1]);
    for (int tries = 0; tries < 100; tries++) {
      b.command(1, 0x000C, 0, 0, false, 0);
      wait_response(b, 200);
      if (!b.reg_log.empty() && !(b.reg_log.back().got_data & mask)) return;
    }
    b.err.add("STATUS never cleared");
  } else {
    b.err.add("unknown action " + k);
  }
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  std::string path = tb::arg_value(argc, argv, "scenario", "");
  uint64_t seed = std::stoull(tb::arg_value(argc, argv, "seed", "1"));
  Scenario sc;
  std::string why;
  if (!load(path, sc, why)) {
    score.result("top.load", false, why);
    return score.finish();
  }
  std::string base = "top." + sc.name;
  // A scenario may fix the seed, which also sets the start-up values
  if (sc.settings.count("seed")) seed = std::stoull(sc.settings.at("seed"));
  Bench b(sc, seed);
  reset_sequence(b);

  // Clock check: the SDRAM pin clock must toggle
  for (auto& a : sc.actions) {
    do_action(b, a);
    if (b.err.count > 20) break;
  }
  b.run_until([&]() { return b.quiet(); }, sc.num("max_quiet_us", 4000));
  bool quiet = b.quiet();

  // Objects and their packets
  std::string obj_why = b.err.first;
  if (obj_why.empty()) {
    if (b.cur >= 0 && !sc.objects[b.cur].loose && !b.flushed)
      obj_why = fmt("object %08x incomplete (packet %zu of %zu)", sc.objects[b.cur].id, b.cur_item,
                    sc.objects[b.cur].packets.size());
    for (size_t k = b.obj_index; k < sc.objects.size() && obj_why.empty(); k++)
      if (!b.excused(k)) obj_why = fmt("object %08x never started", sc.objects[k].id);
  }
  if (obj_why.empty() && !quiet) obj_why = "traffic did not settle";
  score.result(base + ".objects", obj_why.empty(), obj_why);

  // Events
  std::string ev_why;
  if (sc.num("strict", 1)) {
    if (b.events != sc.events) {
      ev_why = fmt("%zu events, expected %zu", b.events.size(), sc.events.size());
      for (size_t i = 0; i < std::min(b.events.size(), sc.events.size()); i++)
        if (b.events[i] != sc.events[i]) {
          ev_why = fmt("event %zu is %02x/%08x, expected %02x/%08x", i, b.events[i].first, b.events[i].second,
                       sc.events[i].first, sc.events[i].second);
          break;
        }
    }
  }
  for (uint32_t code : sc.events_any) {
    bool seen = false;
    for (auto& e : b.events) seen |= e.first == code;
    if (!seen && ev_why.empty()) ev_why = fmt("no event of code %u", code);
  }
  score.result(base + ".events", ev_why.empty(), ev_why);

  // Segment trace, which a flattened netlist does not carry
#ifdef GATE_LEVEL
  const bool trace_available = false;
  std::printf("  segment trace not checked on the netlist\n");
#else
  const bool trace_available = true;
#endif
  if (sc.num("strict", 1)) {
    std::string tr_why;
    for (size_t i = 0; i < std::max(b.trace.size(), sc.trace.size()) && tr_why.empty(); i++) {
      std::string got = i < b.trace.size() ? b.trace[i] : "(none)";
      std::string want = i < sc.trace.size() ? sc.trace[i] : "(none)";
      if (got != want) tr_why = fmt("trace line %zu: '%s', expected '%s'", i, got.c_str(), want.c_str());
    }
    if (trace_available) score.result(base + ".trace", tr_why.empty(), tr_why);

    // Counters read at the end
    b.err = {};
    for (auto& c : sc.counters) b.command(1, std::get<0>(c), 0, 0, true, std::get<1>(c));
    wait_response(b, 500);
    score.result(base + ".counters", b.err.ok() && b.regs.empty(), b.err.ok() ? "no answer" : b.err.first);
  }

  // Scanner copy only behind the ring writes
#ifdef GATE_LEVEL
  std::printf("  scanner copy order not checked on the netlist\n");
#else
  score.result(base + ".scan_order", b.order_why.empty(), b.order_why);
#endif

  // Link-down event within its bound of the last receive edge
  if (b.cable_pulls > 0) {
    std::string why;
    double limit = sc.num("link_down_limit_us", 10.0);
    if (b.link_down_delays_us.size() < size_t(b.cable_pulls))
      why = fmt("%zu link-down events for %d cable pulls", b.link_down_delays_us.size(), b.cable_pulls);
    for (double us : b.link_down_delays_us)
      if (why.empty() && us > limit)
        why = fmt("link-down event %.2f us after the last receive edge, limit %.1f us", us, limit);
    score.result(base + ".link_down", why.empty(), why);
  }

  for (auto& n : b.reset_notes) std::printf("  %s\n", n.c_str());

  // LED pins against the patterns the scenario expects
  for (auto& n : b.led_notes) std::printf("  %s\n", n.c_str());
  if (b.led_checked) score.result(base + ".leds", b.led_notes.empty(), b.led_notes.empty() ? "" : b.led_notes[0]);

  // Signals from crossing cells into host_clk logic
#ifndef GATE_LEVEL
  {
    std::string why = b.crossing_why;
    if (b.host_watches.empty()) why = "no crossing cell clocked by host_clk was found";
    if (b.crossing_violations > 1) why += fmt(" (%d violations)", b.crossing_violations);
    score.result(base + ".crossing", b.crossing_violations == 0 && !b.host_watches.empty(), why);
  }
#endif

  // PHY management frames: timing, count and the PHY registers written
  if (b.mdio_frames_expected > 0) {
    std::string why = b.mdio_err.first;
    if (why.empty() && int(b.phy.frames.size()) != b.mdio_frames_expected)
      why = fmt("%zu management frames on the pins, %d commands", b.phy.frames.size(), b.mdio_frames_expected);
    for (size_t i = 0; i < b.phy.frames.size(); i++) {
      auto& f = b.phy.frames[i];
      std::printf("  MDIO %s PHY %u register %u data 0x%04x at %.2f us\n", f.write ? "write" : "read", f.phy, f.reg,
                  f.data, f.start_ps / 1e6);
    }
    if (b.phy.min_seen_period_ps < 1e17)
      std::printf("  shortest MDC period %.1f ns (%.3f MHz)\n", b.phy.min_seen_period_ps / 1e3,
                  1e6 / b.phy.min_seen_period_ps);
    for (auto& c : sc.phy_regs)
      if (why.empty() && b.phy.regs[c.first] != c.second)
        why = fmt("PHY register %u holds 0x%04x, expected 0x%04x", c.first, b.phy.regs[c.first], c.second);
    score.result(base + ".mdio", why.empty(), why);
  }

  // Counters with an upper bound, read in every scenario
  if (!sc.counter_limits.empty()) {
    b.background_period_us = 0;
    wait_response(b, 200);
    b.err = {};
    b.reg_log.clear();
    for (auto& c : sc.counter_limits) b.command(1, std::get<0>(c), 0, 0, false, 0);
    wait_response(b, 500);
    std::string why = b.err.ok() ? "" : b.err.first;
    if (why.empty() && b.reg_log.size() != sc.counter_limits.size()) why = "no answer";
    for (size_t i = 0; i < b.reg_log.size() && i < sc.counter_limits.size(); i++) {
      auto& c = sc.counter_limits[i];
      std::printf("  %s = %u (at most %u)\n", std::get<2>(c).c_str(), b.reg_log[i].got_data, std::get<1>(c));
      if (why.empty() && b.reg_log[i].got_data > std::get<1>(c))
        why = fmt("%s is %u, at most %u expected", std::get<2>(c).c_str(), b.reg_log[i].got_data, std::get<1>(c));
    }
    score.result(base + ".limits", why.empty(), why);
  }

  // PAUSE requests: the first one must come from the segment queue mark
  if (b.pause_led) {
    b.pause_high_ps += b.sched.now_ps - b.pause_rise_ps;
    b.note_ring_level("still in force");
  }
  for (auto& n : b.level_notes) std::printf("  %s\n", n.c_str());
  std::printf("  %zu PAUSE requests, %.1f us in force, %zu PAUSE frames taken by the partner\n", b.pause_rises.size(),
              b.pause_high_ps / 1e6, b.pause_log.size());
  if (sc.num("expect_queue_pause", 0)) {
    std::string why;
    if (b.pause_rises.empty()) why = "no PAUSE request";
    else if (!b.pause_rises[0].second)
      why = fmt("first PAUSE request at %.1f us without the segment queue mark", b.pause_rises[0].first / 1e6);
    else std::printf("  first PAUSE request at %.1f us with the queue at 3/4\n", b.pause_rises[0].first / 1e6);
    score.result(base + ".pause", why.empty(), why);
  }

  // Frames the card sent: PAUSE frames only, each well formed
  {
    std::string tx_why;
    size_t pauses = 0;
    static const uint8_t head[] = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                                   0x88, 0x08, 0x00, 0x01};
    size_t cut = 0;
    for (size_t i = 0; i < b.txmon.frames.size(); i++) {
      auto& f = b.txmon.frames[i];
      // A frame that a transmit reset overlapped may be cut short
      bool overlapped = false;
      for (auto& r : b.tx_resets)
        overlapped |= b.txmon.spans[i].first <= r.end_ps && b.txmon.spans[i].second >= r.start_ps;
      if (overlapped && f.size() != 72) { cut++; continue; }
      size_t k = 0;
      while (k < f.size() && f[k] == 0x55) k++;
      if (k != 7 || k >= f.size() || f[k] != 0xD5) { tx_why = "transmit frame without preamble and SFD"; break; }
      std::vector<uint8_t> body(f.begin() + 8, f.end());
      if (body.size() != 64) { tx_why = fmt("PAUSE frame of %zu bytes, expected 64", body.size()); break; }
      if (!std::equal(head, head + 16, body.begin())) { tx_why = "PAUSE frame header wrong"; break; }
      uint32_t fcs = tb::crc32_update(0, body.data(), 60);
      uint32_t got = body[60] | body[61] << 8 | body[62] << 16 | uint32_t(body[63]) << 24;
      if (fcs != got) { tx_why = "PAUSE frame FCS wrong"; break; }
      pauses++;
    }
    if (tx_why.empty() && sc.num("expect_pause", 0) && pauses == 0) tx_why = "no PAUSE frame sent";
    if (tx_why.empty() && sc.num("expect_pause_zero", 0)
        && std::none_of(b.pause_log.begin(), b.pause_log.end(), [](auto& p) { return p.second == 0; }))
      tx_why = "no PAUSE frame of pause time 0 sent";
    if (tx_why.empty()) tx_why = b.pause_release_why;
    // A request still in force when a transmit reset ends is sent again
    for (auto& r : b.tx_resets) {
      if (!r.pause_requested || !tx_why.empty()) continue;
      double first = -1;
      for (size_t i = 0; i < b.txmon.frames.size() && first < 0; i++)
        if (b.txmon.spans[i].first >= r.end_ps && b.txmon.frames[i].size() == 72) first = b.txmon.spans[i].first;
      if (first < 0) tx_why = "no PAUSE frame after the transmit reset ended";
      else std::printf("  PAUSE frame %.2f us after the transmit reset ended\n", (first - r.end_ps) / 1e6);
      if (first >= 0 && first - r.end_ps > sc.num("pause_resend_us", 2) * 1e6)
        tx_why = fmt("PAUSE frame %.2f us after the transmit reset ended", (first - r.end_ps) / 1e6);
    }
    std::printf("  %zu PAUSE frames sent, %zu cut by a transmit reset\n", pauses, cut);
    score.result(base + ".transmit", tx_why.empty(), tx_why);
  }

  // SDRAM refresh and timing over the whole run
  b.err = {};
  b.sdram.check_refresh(b.sched.now_ps);
  score.result(base + ".sdram", b.err.ok() && b.sdram.initialized(),
               !b.err.ok() ? b.err.first : "SDRAM never initialized");

  if (std::getenv("TOP_TB_VERBOSE")) {
    for (size_t i = 0; i < b.events.size(); i++)
      std::printf("  event %02x %08x at %.2f us\n", b.events[i].first, b.events[i].second, b.event_times[i] / 1e6);
    for (auto& t : b.trace) std::printf("  trace %s\n", t.c_str());
  }
  // Achieved rates from the first frame on the line to the last object end
  if (sc.num("rate", 0) && b.first_frame_ps > 0 && b.last_object_end_ps > b.first_frame_ps) {
    double secs = (b.last_object_end_ps - b.first_frame_ps) / 1e12;
    std::printf("  rate: %.1f MB/s in, %.1f MB/s out, %llu bytes in, %llu bytes out, %.3f ms\n",
                b.rgmii_payload_bytes / secs / 1e6, b.data_bytes_out / secs / 1e6,
                (unsigned long long)b.rgmii_payload_bytes, (unsigned long long)b.data_bytes_out, secs * 1e3);
  }
  double us = b.now_us();
  std::printf("  longest DMA input stall %llu mem_clk cycles\n", (unsigned long long)b.stage_stall_max);
  std::printf("  %s: %.1f us simulated, %llu output bytes, %llu packets, %llu refreshes, max refresh gap %.2f us\n",
              sc.name.c_str(), us, (unsigned long long)b.data_bytes_out, (unsigned long long)b.packets,
              (unsigned long long)b.sdram.refreshes, b.sdram.max_refresh_gap_ps / 1e6);
#if VM_COVERAGE
  std::string cov = tb::arg_value(argc, argv, "coverage", "");
  if (!cov.empty()) b.ctx->coveragep()->write(cov.c_str());
#endif
  return score.finish();
}
