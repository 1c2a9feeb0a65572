// ============================================================================
// top_tb.cpp : cheju_top against the model, drifting clocks
// ============================================================================

#include <map>
#include <set>

#include "Vtb_top.h"
#include "host_model.h"
#include "rgmii.h"
#include "sdram_model.h"
#include "tb_sim.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using tb::fmt;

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
  bool done = false;
  uint32_t got_status = 0, got_data = 0;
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
    sdram.t.board_ns = s.num("board_ns", 4.5);
    background_period_us = s.num("background_reads", 25);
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
    if (addr != (c.addr & 0xFFFF)) err.add(fmt("response for 0x%04x, expected 0x%04x", addr, c.addr));
    if (c.want_status >= 0 && int(status) != c.want_status)
      err.add(fmt("register 0x%04x answered status %u, expected %d", c.addr, status, c.want_status));
    if (c.want_status < 0 && status > 1) err.add(fmt("register 0x%04x answered status %u", c.addr, status));
    if (c.check_data && status == 0 && c.got_data != c.want_data)
      err.add(fmt("register 0x%04x read 0x%08x, expected 0x%08x", c.addr, c.got_data, c.want_data));
    reg_log.push_back(c);
  }

  // ---- object packets against the model ----
  void abandon(const char* why) {
    if (cur >= 0 && !sc.objects[cur].loose && cur_item < sc.objects[cur].packets.size())
      err.add(fmt("object %08x cut off by %s", sc.objects[cur].id, why));
    cur = -1;
  }

  void on_object_packet(const tb::Packet& p) {
    if (p.type == tb::PK_OBJECT_START) {
      uint32_t id = p.word(0);
      if (cur >= 0 && cur_item < sc.objects[cur].packets.size()) abandon("the next object");
      size_t k = obj_index;
      while (k < sc.objects.size() && sc.objects[k].id != id) k++;
      if (k == sc.objects.size()) {
        err.add(fmt("OBJECT_START for unknown or repeated object %08x", id));
        return;
      }
      for (size_t j = obj_index; j < k; j++)
        if (!sc.objects[j].loose) err.add(fmt("object %08x never started", sc.objects[j].id));
      obj_index = k + 1;
      cur = int(k);
      cur_item = 1;
      cur_data = 0;
      resync = false;
      return;
    }
    if (cur < 0) {
      if (!resync) err.add(fmt("packet type %d outside any object", p.type));
      return;
    }
    ExpObject& o = sc.objects[cur];
    if (cur_item >= o.packets.size()) {
      err.add(fmt("object %08x: packet type %d after its end", o.id, p.type));
      return;
    }
    const ExpPacket& want = o.packets[cur_item];
    if (p.type == tb::PK_DATA) {
      if (want.type != tb::PK_DATA) {
        err.add(fmt("object %08x: DATA where packet type %d was expected", o.id, want.type));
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
    if (o.loose && p.type == tb::PK_OBJECT_END && p.word(0) == o.id) { cur = -1; return; }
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
          double us = (sched.now_ps - last_rx_edge_ps) / 1e6;
          if (us > 10.0) err.add(fmt("link-down event %.2f us after the last receive edge", us));
        }
        if ((p.word(0) & 0xFF) == 0x03) { abandon("a flush"); resync = true; }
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
    if (r_mem) drive_dq();
    if (r_host && !host_in_reset) host.before_edge(h_rxf, h_txe, h_data, h_drv, false);
    if (r_dec && tr_valid) record_trace(tr_seq, tr_lane, tr_start, tr_obj, tr_out);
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
    dut->eval();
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

  // Background work done every step
  void tick() {
    step();
    if (progress_us > 0 && sched.now_ps >= next_progress_ps) {
      next_progress_ps = sched.now_ps + progress_us * 1e6;
      std::fprintf(stderr, "  at %.0f us: %llu output bytes, %llu packets\n", sched.now_ps / 1e6,
                   (unsigned long long)data_bytes_out, (unsigned long long)packets);
    }
    if (sdram.initialized() && background_period_us > 0 && sched.now_ps >= next_background_ps && !host_in_reset) {
      next_background_ps = sched.now_ps + background_period_us * 1e6 * (0.5 + rng.below(100) / 100.0);
      bool id = rng.chance(0.5);
      if (regs.size() < 2) command(1, id ? 0x0000 : 0x0004, 0, 0, true, id ? 0x43484A31 : 0x00010000);
    }
  }

  bool quiet() {
    if (rgmii.busy() || !regs.empty() || !host.to_send.empty()) return false;
    if (cur >= 0) return false;
    for (size_t k = obj_index; k < sc.objects.size(); k++)
      if (!sc.objects[k].loose) return false;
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
}

static bool wait_response(Bench& b, double max_us) {
  return b.run_until([&]() { return b.regs.empty() && b.host.to_send.empty(); }, max_us);
}

// Line idle after the receive clock returns, before the next frame
static double sc_hold_us(Bench& b) { return b.sc.num("relink_hold_us", 15); }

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
    if (b.cur >= 0 && !sc.objects[b.cur].loose)
      obj_why = fmt("object %08x incomplete (packet %zu of %zu)", sc.objects[b.cur].id, b.cur_item,
                    sc.objects[b.cur].packets.size());
    for (size_t k = b.obj_index; k < sc.objects.size() && obj_why.empty(); k++)
      if (!sc.objects[k].loose) obj_why = fmt("object %08x never started", sc.objects[k].id);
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

  // Frames the card sent: PAUSE frames only, each well formed
  {
    std::string tx_why;
    size_t pauses = 0;
    static const uint8_t head[] = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01,
                                   0x88, 0x08, 0x00, 0x01};
    for (auto& f : b.txmon.frames) {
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
    std::printf("  %zu PAUSE frames sent\n", pauses);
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
  std::printf("  %s: %.1f us simulated, %llu output bytes, %llu packets, %llu refreshes, max refresh gap %.2f us\n",
              sc.name.c_str(), us, (unsigned long long)b.data_bytes_out, (unsigned long long)b.packets,
              (unsigned long long)b.sdram.refreshes, b.sdram.max_refresh_gap_ps / 1e6);
#if VM_COVERAGE
  std::string cov = tb::arg_value(argc, argv, "coverage", "");
  if (!cov.empty()) b.ctx->coveragep()->write(cov.c_str());
#endif
  return score.finish();
}
