// ============================================================================
// host_tb.cpp : host bridge pins, packets, checks and registers
// ============================================================================

#include <map>

#include "Vhost_bridge.h"
#include "host_model.h"
#include "tb_sim.h"
#include "verilated.h"

using tb::fmt;

// Output queue tags and status codes
enum { OQ_DATA = 0, OQ_OBJ_START = 1, OQ_MEMBER_START = 2, OQ_MEMBER_END = 3, OQ_OBJ_END = 4 };
static const uint8_t ST_OK = 0x00, ST_BAD_SYMBOL = 0x18, ST_DIST_TOO_FAR = 0x1A, ST_BAD_CRC = 0x1B,
                     ST_BAD_ISIZE = 0x1C, ST_FRAME_LOSS = 0x01;

struct OqEntry {
  uint32_t tag, count;
  uint64_t data;
  int object = -1;   // index into Bench::traced
};

// ----------------------------------------------------------------------------
// Expected host-visible items
// ----------------------------------------------------------------------------
struct Item {
  enum Kind { START, DATA, MEMBER_END, OBJECT_END } kind;
  std::vector<uint32_t> words;   // payload words for the fixed packets
  std::vector<uint8_t> bytes;    // data
};

struct Expect {
  std::deque<Item> items;
  void data(const std::vector<uint8_t>& b) {
    if (b.empty()) return;
    if (!items.empty() && items.back().kind == Item::DATA)
      items.back().bytes.insert(items.back().bytes.end(), b.begin(), b.end());
    else
      items.push_back({Item::DATA, {}, b});
  }
};

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
struct Bench {
  Vhost_bridge* dut;
  tb::Rng rng{9};
  tb::HostModel host;
  tb::CaseErrors err;
  uint64_t cycle = 0;
  int reset_edges = 0;
  uint64_t trace_from = std::getenv("HOST_TB_TRACE") ? std::stoull(std::getenv("HOST_TB_TRACE")) : 0;

  // Output queue and events toward the bridge
  std::deque<OqEntry> oq;
  std::deque<uint64_t> events;
  double oq_gap = 0.1;
  Expect expect;
  std::deque<std::pair<uint32_t, uint32_t>> expected_events;
  uint64_t objects_ended = 0, check_errors = 0, events_sent = 0;

  // Register commands
  struct Pending { uint32_t op, addr, data; bool check_data; uint32_t want_status, want_data; };
  std::deque<Pending> commands;       // in issue order, awaiting response
  uint32_t domain_reset_reg = 0;

  // Domain side of the register crossings
  uint32_t in_reset = 0;              // per domain, as driven on dom_in_reset
  int resp_delay[3] = {-1, -1, -1};
  bool resp_err[3] = {false, false, false};
  bool hung[3] = {false, false, false};
  uint32_t resp_data[3] = {0, 0, 0};
  std::map<uint32_t, uint32_t> domain_regs;
  int max_delay = 20;
  double err_prob = 0.05;
  uint8_t status_in = 0x01;

  // Data packet shape
  std::vector<uint32_t> data_packet_lengths;
  uint64_t data_bytes_received = 0;

  // Current object at the host
  Item* current = nullptr;

  // Objects of the reset and flush cases, checked as a whole after the run
  struct Traced {
    uint32_t id;
    std::vector<uint8_t> bytes;
    int epoch;                 // flushes before it entered
    bool start_taken = false;  // the bridge has taken its OQ_OBJ_START
    uint64_t start_edge = 0;
    bool lost = false;         // its OQ_OBJ_START never reached the bridge
    uint64_t taken = 0;        // data bytes taken by the bridge
    int64_t limit = -1;        // data bytes taken before the first flush after it entered
  };
  std::vector<Traced> traced;
  std::vector<std::pair<uint64_t, tb::Packet>> log;
  std::vector<uint64_t> flush_edges, host_resets;
  bool logging = false, flush_armed = false;
  int flushes = 0;

  explicit Bench(Vhost_bridge* d) : dut(d) { host.attach(&err); }

  uint32_t domain_value(int dom, uint32_t addr) {
    auto it = domain_regs.find((dom << 12) | addr);
    return it != domain_regs.end() ? it->second : 0xD0000000u | (dom << 16) | addr;
  }

  // Queue a register command and its expected response
  void command(uint32_t op, uint32_t addr, uint32_t data) {
    host.send_command(op, addr, data);
    Pending p{op, addr, data, true, 0, 0};
    uint32_t dom = (addr >> 12) & 0xF, reg = addr & 0xFFF;
    if (op != 1 && op != 2) {
      p.want_status = 2;
      p.check_data = false;
    } else if (dom == 0) {
      switch (reg) {
        case 0x000: p.want_data = 0x43484A31; break;
        case 0x004: p.want_data = 0x00010000; break;
        case 0x008:
          if (op == 2) domain_reset_reg = data & 0xF;
          p.want_data = domain_reset_reg;
          p.check_data = op == 1;
          break;
        case 0x00C: p.want_data = status_in & 0x1F; p.check_data = op == 1; break;
        case 0x010: case 0x014: case 0x018: p.check_data = false; break;
        default: p.want_data = 0; p.check_data = op == 1; break;
      }
      if (op == 2) p.check_data = false;
    } else if (dom > 3) {
      p.want_data = 0;
      p.check_data = op == 1;
    } else if (in_reset >> (dom - 1) & 1) {
      p.want_status = 1;
      p.check_data = false;
    } else {
      // Decided when the request reaches the domain (or does not)
      p.want_status = 0xFF;
      p.check_data = false;
    }
    commands.push_back(p);
  }

  // Expected items for one object
  void object(uint32_t id, const std::vector<std::vector<uint8_t>>& members, int bad_member,
              bool bad_isize, uint8_t end_status, uint32_t end_offset, bool last_member_open) {
    oq.push_back({OQ_OBJ_START, 0, id});
    expect.items.push_back({Item::START, {id}, {}});
    uint64_t delivered = 0;
    bool dropped = false;
    uint8_t final_status = end_status;
    uint32_t final_offset = end_offset;
    for (size_t m = 0; m < members.size(); m++) {
      const auto& bytes = members[m];
      oq.push_back({OQ_MEMBER_START, 0, 0});
      for (size_t i = 0; i < bytes.size();) {
        uint32_t n = std::min<size_t>(1 + rng.below(8), bytes.size() - i);
        uint64_t d = 0;
        for (uint32_t k = 0; k < n; k++) d |= uint64_t(bytes[i + k]) << (8 * k);
        oq.push_back({OQ_DATA, n, d});
        i += n;
      }
      if (!dropped) {
        expect.data(bytes);
        delivered += bytes.size();
      }
      bool open = last_member_open && m + 1 == members.size();
      if (open) break;
      uint32_t crc = tb::crc32_update(0, bytes.data(), bytes.size());
      uint32_t size = uint32_t(bytes.size());
      uint32_t exp_crc = crc, exp_size = size;
      if (int(m) == bad_member) {
        if (bad_isize) exp_size ^= 0x10;
        else exp_crc ^= 0x00400000;
      }
      oq.push_back({OQ_MEMBER_END, 0, uint64_t(exp_size) << 32 | exp_crc});
      if (!dropped) {
        uint32_t st = exp_crc != crc ? ST_BAD_CRC : exp_size != size ? ST_BAD_ISIZE : ST_OK;
        expect.items.push_back({Item::MEMBER_END, {crc, exp_crc, size, exp_size, st}, {}});
        if (st != ST_OK) {
          dropped = true;
          check_errors++;
          final_status = uint8_t(st);
          final_offset = 0xFFFFFFFF;
        }
      }
    }
    oq.push_back({OQ_OBJ_END, 0, uint64_t(end_offset) << 32 | end_status});
    expect.items.push_back({Item::OBJECT_END, {id, final_status, uint32_t(delivered), final_offset}, {}});
    objects_ended++;
  }

  std::vector<uint8_t> bytes(size_t n) {
    std::vector<uint8_t> v(n);
    for (auto& b : v) b = uint8_t(rng.next() >> 11);
    return v;
  }

  // ---- packets arriving at the host ----
  void consume_packets() {
    auto& q = host.parser.packets;
    while (!q.empty()) {
      tb::Packet p = q.front();
      q.pop_front();
      if (getenv("HOST_TB_DEBUG"))
        std::printf("  [%llu] packet type %d len %u w0 %08x w1 %08x\n", (unsigned long long)cycle, p.type,
                    p.length, p.word(0), p.word(1));
      if (ignore_object_packets && p.type != tb::PK_REG_RESPONSE && p.type != tb::PK_EVENT) continue;
      if (logging && p.type != tb::PK_REG_RESPONSE) {
        if (p.type == tb::PK_EVENT) events_sent++;
        log.push_back({cycle, p});
        continue;
      }
      switch (p.type) {
        case tb::PK_REG_RESPONSE: response(p); break;
        case tb::PK_EVENT: event(p); break;
        case tb::PK_DATA:
          data_packet_lengths.push_back(p.length);
          data_bytes_received += p.length;
          data(p);
          break;
        default: fixed(p); break;
      }
    }
  }

  void response(const tb::Packet& p) {
    if (commands.empty()) { err.add("register response with no command outstanding"); return; }
    Pending c = commands.front();
    commands.pop_front();
    uint32_t w0 = p.word(0), w1 = p.word(1);
    uint32_t status = w0 >> 24, addr = w0 & 0xFFFF;
    if ((w0 >> 16) & 0xFF) err.add(fmt("response word 0x%08x has reserved bits set", w0));
    if (addr != (c.addr & 0xFFFF)) err.add(fmt("response for 0x%04x, expected 0x%04x", addr, c.addr));
    if (c.want_status != 0xFF && status != c.want_status)
      err.add(fmt("response status %u for op %u addr 0x%04x, expected %u", status, c.op, c.addr, c.want_status));
    if (c.want_status == 0xFF && status > 1)
      err.add(fmt("response status %u for domain access 0x%04x", status, c.addr));
    if (c.check_data && status == 0 && w1 != c.want_data)
      err.add(fmt("read 0x%04x gave 0x%08x, expected 0x%08x", c.addr, w1, c.want_data));
    if (c.want_status == 0xFF && status == 0 && c.op == 1 && w1 != c.want_data)
      err.add(fmt("domain read 0x%04x gave 0x%08x, domain answered 0x%08x", c.addr, w1, c.want_data));
  }

  void event(const tb::Packet& p) {
    events_sent++;
    if (expected_events.empty()) {
      // Flush events are expected by the flush scenario itself
      flush_events++;
      if ((p.word(0) & 0xFF) != 0x03) err.add(fmt("unexpected event code 0x%02x", p.word(0) & 0xFF));
      return;
    }
    auto e = expected_events.front();
    expected_events.pop_front();
    if ((p.word(0) & 0xFF) != e.first || p.word(1) != e.second)
      err.add(fmt("event %02x/%08x, expected %02x/%08x", p.word(0) & 0xFF, p.word(1), e.first, e.second));
  }
  int flush_events = 0;
  bool ignore_object_packets = false;

  void data(const tb::Packet& p) {
    if (expect.items.empty() || expect.items.front().kind != Item::DATA) {
      err.add(fmt("data packet of %u bytes where %s was expected", p.length,
                  expect.items.empty() ? "nothing" : "a marker packet"));
      return;
    }
    auto& want = expect.items.front().bytes;
    for (size_t i = 0; i < p.payload.size(); i++) {
      if (want.empty()) { err.add("more data bytes than the object has"); return; }
      if (want.front() != p.payload[i]) {
        err.add(fmt("data byte 0x%02x, expected 0x%02x", p.payload[i], want.front()));
        return;
      }
      want.erase(want.begin());
    }
    if (want.empty()) expect.items.pop_front();
  }

  void fixed(const tb::Packet& p) {
    static const char* names[] = {"", "DATA", "MEMBER_END", "OBJECT_END", "", "", "OBJECT_START"};
    if (expect.items.empty()) { err.add(fmt("%s packet with nothing expected", names[p.type])); return; }
    Item want = expect.items.front();
    int kind = p.type == tb::PK_OBJECT_START ? Item::START
             : p.type == tb::PK_MEMBER_END   ? Item::MEMBER_END : Item::OBJECT_END;
    if (want.kind != kind) {
      err.add(fmt("%s packet, expected item kind %d", names[p.type], want.kind));
      return;
    }
    expect.items.pop_front();
    for (size_t i = 0; i < want.words.size(); i++)
      if (p.word(int(i)) != want.words[i]) {
        err.add(fmt("%s word %zu is 0x%08x, expected 0x%08x", names[p.type], i, p.word(int(i)), want.words[i]));
        return;
      }
  }

  // ---- one host_clk cycle ----
  void step() {
    // Settled outputs before the edge
    bool oq_take = dut->oq_take && dut->oq_valid;
    bool evt_take = dut->evt_take && dut->evt_valid;
    uint32_t dom_req = dut->dom_req;
    bool dom_we = dut->dom_we;
    uint32_t dom_addr = dut->dom_addr, dom_wdata = dut->dom_wdata;
    bool card_drives = dut->host_data__en != 0;
    if (card_drives && dut->host_data__en != 0xFFFFFFFFu) err.add("host_data driven on some bits only");
    // The pins may keep their value for the first edge of a reset
    if (dut->rst && reset_edges > 0 && !dut->host_txe_n) err.add("host_txe_n low during reset");
    if (dut->rst && reset_edges > 0 && !dut->host_rxf_n) err.add("host_rxf_n low during reset");
    reset_edges = dut->rst ? reset_edges + 1 : 0;
    if (trace_from && cycle >= trace_from && cycle < trace_from + 40)
      std::printf("    edge %llu rd_n %d oe_n %d wr_n %d drv %d | rxf_n %d txe_n %d en %d data %08x\n",
                  (unsigned long long)cycle + 1, dut->host_rd_n, dut->host_oe_n, dut->host_wr_n, host.drive,
                  dut->host_rxf_n, dut->host_txe_n, card_drives, dut->host_data__out);
    host.before_edge(dut->host_rxf_n, dut->host_txe_n, dut->host_data__out, card_drives, dut->rst);

    dut->clk = 1;
    dut->eval();
    cycle++;

    // The entry taken at the flush edge is dropped with the packer's buffer
    if (flush_armed) {
      flush_armed = false;
      flush_edges.push_back(cycle);
      for (auto& t : traced)
        if (t.epoch < flushes && t.limit < 0) t.limit = int64_t(t.taken);
    }
    if (oq_take && !oq.empty()) {
      const OqEntry& e = oq.front();
      if (e.object >= 0 && e.tag == OQ_DATA) traced[e.object].taken += e.count;
      if (e.object >= 0 && e.tag == OQ_OBJ_START) {
        traced[e.object].start_taken = true;
        traced[e.object].start_edge = cycle;
      }
      oq.pop_front();
    }
    if (evt_take && !events.empty()) events.pop_front();
    for (int d = 0; d < 3; d++) {
      if (!(dom_req >> d & 1)) continue;
      if (getenv("HOST_TB_DEBUG")) std::printf("  [%llu] dom_req[%d] we %d addr %03x\n", (unsigned long long)cycle, d, dom_we, dom_addr);
      if (in_reset >> d & 1) err.add(fmt("dom_req[%d] while the domain reports reset", d));
      // Match it to the oldest domain command without a decided answer
      for (auto& c : commands) {
        if (c.want_status != 0xFF) continue;
        uint32_t dom = ((c.addr >> 12) & 0xF) - 1;
        if (int(dom) != d) continue;
        if ((c.addr & 0xFFF) != dom_addr || (c.op == 2) != dom_we ||
            (dom_we && c.data != dom_wdata)) {
          err.add(fmt("dom_req[%d] for 0x%03x we %d does not match command 0x%04x", d, dom_addr, dom_we, c.addr));
          break;
        }
        if (dom_we) domain_regs[((d + 1) << 12) | dom_addr] = dom_wdata;
        resp_err[d] = rng.chance(err_prob);
        resp_data[d] = domain_value(d + 1, dom_addr);
        c.want_status = resp_err[d] ? 1 : 0;
        c.want_data = resp_data[d];
        resp_delay[d] = hung[d] ? -1 : int(rng.below(max_delay + 1));
        break;
      }
    }
    consume_packets();

    dut->clk = 0;
    dut->eval();

    // Next inputs
    host.after_edge();
    dut->host_rd_n = host.rd_n;
    dut->host_oe_n = host.oe_n;
    dut->host_wr_n = host.wr_n;
    dut->host_data = host.drive ? host.data_out : uint32_t(rng.next());

    drive_queue(rng.chance(oq_gap));
    dut->evt_valid = !events.empty();
    if (!events.empty()) dut->evt = events.front();

    dut->dom_resp = 0;
    dut->dom_resp_err = 0;
    for (int d = 0; d < 3; d++) {
      if (in_reset >> d & 1) resp_delay[d] = -1;
      if (resp_delay[d] == 0) {
        dut->dom_resp |= 1u << d;
        if (resp_err[d]) dut->dom_resp_err |= 1u << d;
        dut->dom_rdata[d] = resp_err[d] ? 0 : resp_data[d];
        resp_delay[d] = -1;
      } else if (resp_delay[d] > 0) {
        resp_delay[d]--;
      }
    }
    dut->dom_in_reset = in_reset;
    dut->status_in = status_in;
    dut->eval();
  }

  void drive_queue(bool gap) {
    dut->oq_valid = !oq.empty() && !gap;
    if (!oq.empty()) {
      const OqEntry& e = oq.front();
      dut->oq_entry[0] = uint32_t(e.data);
      dut->oq_entry[1] = uint32_t(e.data >> 32);
      dut->oq_entry[2] = (e.tag << 4) | e.count;
    }
  }

  void run(int n) { for (int i = 0; i < n; i++) step(); }

  // ---- reset and flush cases ----
  // One member, checked with status ST_OK
  int traced_object(uint32_t id, size_t n) {
    int k = int(traced.size());
    traced.push_back({id, bytes(n), flushes});
    const auto& v = traced.back().bytes;
    oq.push_back({OQ_OBJ_START, 0, id, k});
    oq.push_back({OQ_MEMBER_START, 0, 0, k});
    for (size_t i = 0; i < v.size();) {
      uint32_t c = std::min<size_t>(1 + rng.below(8), v.size() - i);
      uint64_t d = 0;
      for (uint32_t j = 0; j < c; j++) d |= uint64_t(v[i + j]) << (8 * j);
      oq.push_back({OQ_DATA, c, d, k});
      i += c;
    }
    uint32_t crc = tb::crc32_update(0, v.data(), v.size());
    oq.push_back({OQ_MEMBER_END, 0, uint64_t(v.size()) << 32 | crc, k});
    oq.push_back({OQ_OBJ_END, 0, 0xFFFFFFFFull << 32, k});
    return k;
  }

  // Queue entries lost in the crossing FIFO
  void lose_entries(size_t first, size_t n) {
    for (size_t i = first; i < first + n && i < oq.size(); i++)
      if (oq[i].tag == OQ_OBJ_START && oq[i].object >= 0) traced[oq[i].object].lost = true;
    oq.erase(oq.begin() + std::min(first, oq.size()), oq.begin() + std::min(first + n, oq.size()));
  }

  // Decode pipeline reset for `hold` cycles. Every entry still queued is
  // lost except `stale` entries from `first` on, which stand for the
  // host-side stage and are offered back to back around the flush edge.
  void pipeline_flush(size_t stale, int hold, size_t first = 0) {
    std::deque<OqEntry> kept;
    for (size_t i = first; i < first + stale && i < oq.size(); i++) kept.push_back(oq[i]);
    lose_entries(0, oq.size());
    oq = kept;
    double gap = oq_gap;
    oq_gap = 0;
    status_in |= 0x20;
    dut->status_in = status_in;
    drive_queue(false);
    dut->eval();
    flush_armed = true;
    flushes++;
    run(hold);
    status_in &= ~0x20;
    oq_gap = gap;
  }

  void host_reset(size_t lost_first, size_t lost) {
    // The host still takes the word that the pins show at the first edge
    dut->rst = 1;
    lose_entries(lost_first, lost);
    drive_queue(false);
    dut->eval();
    run(1);
    host.reset_link();
    run(7);
    dut->rst = 0;
    host_resets.push_back(cycle);
  }

  void drain(int max_cycles) {
    for (int i = 0; i < max_cycles && !oq.empty(); i++) step();
    run(6000);
  }

  // The host's view against the rules: objects in order and whole, unless a
  // host reset or a flush ended them. After a host reset nothing of an object
  // already started in the bridge follows. EVT_FLUSH names the object open
  // at the host, and after it only DATA of that object follows, within the
  // bytes taken before the flush, and nothing of an earlier object.
  std::string check_trace() {
    int cur = -1, stage = 0, named = -1, ended_epoch = 0;
    size_t offset = 0, reset_index = 0;
    uint64_t last_reset = 0;
    int last_started = -1;
    std::vector<bool> done(traced.size(), false);
    std::vector<uint64_t> events_at;
    auto reset_dead = [&](const Traced& t) { return t.start_taken && t.start_edge < last_reset; };
    auto dead = [&](const Traced& t) { return t.lost || t.epoch < ended_epoch || reset_dead(t); };

    for (auto& [edge, p] : log) {
      while (reset_index < host_resets.size() && host_resets[reset_index] < edge) {
        last_reset = host_resets[reset_index++];
        cur = named = -1;
      }
      if (p.type == tb::PK_EVENT) {
        if ((p.word(0) & 0xFF) != 0x03) return fmt("event code 0x%02x", p.word(0) & 0xFF);
        uint32_t want = cur >= 0 && cur != named ? traced[cur].id : 0xFFFFFFFFu;
        if (p.word(1) != want) return fmt("EVT_FLUSH at edge %llu names %08x, expected %08x",
                                          (unsigned long long)edge, p.word(1), want);
        events_at.push_back(edge);
        ended_epoch = 0;
        for (uint64_t f : flush_edges) ended_epoch += f + 4 < edge;
        if (cur >= 0) named = cur;
        continue;
      }
      if (p.type == tb::PK_OBJECT_START) {
        int k = -1;
        for (size_t i = 0; i < traced.size(); i++) if (traced[i].id == p.word(0)) k = int(i);
        if (k < 0) return fmt("OBJECT_START of unknown object %08x", p.word(0));
        if (k <= last_started) return fmt("OBJECT_START of %08x again or out of order", p.word(0));
        if (dead(traced[k])) return fmt("OBJECT_START of %08x, which a reset or flush had ended", p.word(0));
        for (int j = last_started + 1; j < k; j++)
          if (!dead(traced[j])) return fmt("object %08x skipped", traced[j].id);
        if (cur >= 0 && cur != named && !dead(traced[cur])) return fmt("object %08x left without OBJECT_END", traced[cur].id);
        cur = last_started = k;
        named = -1;
        stage = 0;
        offset = 0;
        continue;
      }
      if (cur < 0) return fmt("packet type %d at edge %llu outside any object", p.type, (unsigned long long)edge);
      Traced& t = traced[cur];
      if (cur == named && p.type != tb::PK_DATA)
        return fmt("packet type %d of %08x after its EVT_FLUSH", p.type, t.id);
      if (cur != named && dead(t))
        return fmt("packet type %d of %08x after a reset or flush ended it", p.type, t.id);
      if (p.type == tb::PK_DATA) {
        if (stage != 0) return fmt("DATA of %08x after its MEMBER_END", t.id);
        for (size_t i = 0; i < p.payload.size(); i++, offset++) {
          if (offset >= t.bytes.size()) return fmt("more data than object %08x has", t.id);
          if (p.payload[i] != t.bytes[offset])
            return fmt("object %08x byte %zu is 0x%02x, expected 0x%02x", t.id, offset, p.payload[i], t.bytes[offset]);
        }
        if (cur == named && int64_t(offset) > t.limit)
          return fmt("DATA of %08x after EVT_FLUSH reaches byte %zu, only %lld were taken before the flush", t.id,
                     offset, (long long)t.limit);
      } else if (p.type == tb::PK_MEMBER_END) {
        uint32_t crc = tb::crc32_update(0, t.bytes.data(), t.bytes.size()), size = uint32_t(t.bytes.size());
        if (stage != 0 || offset != t.bytes.size()) return fmt("MEMBER_END of %08x after %zu bytes", t.id, offset);
        uint32_t want[5] = {crc, crc, size, size, 0};
        for (int i = 0; i < 5; i++)
          if (p.word(i) != want[i]) return fmt("MEMBER_END of %08x word %d is 0x%08x", t.id, i, p.word(i));
        stage = 1;
      } else if (p.type == tb::PK_OBJECT_END) {
        uint32_t want[4] = {t.id, 0, uint32_t(t.bytes.size()), 0xFFFFFFFFu};
        if (stage != 1) return fmt("OBJECT_END of %08x before its MEMBER_END", t.id);
        for (int i = 0; i < 4; i++)
          if (p.word(i) != want[i]) return fmt("OBJECT_END of %08x word %d is 0x%08x", t.id, i, p.word(i));
        done[cur] = true;
        cur = -1;
      } else {
        return fmt("packet type %d", p.type);
      }
    }

    for (uint64_t f : flush_edges) {
      bool seen = false;
      for (uint64_t e : events_at) seen |= e > f;
      if (!seen) return fmt("no EVT_FLUSH after the flush at edge %llu", (unsigned long long)f);
    }
    for (size_t i = 0; i < traced.size(); i++)
      if (!done[i] && !dead(traced[i])) return fmt("object %08x incomplete", traced[i].id);
    return "";
  }

  void clear_trace() {
    traced.clear();
    log.clear();
    flush_edges.clear();
    host_resets.clear();
    flushes = 0;
  }

  bool quiet(int max_cycles) {
    for (int i = 0; i < max_cycles; i++) {
      step();
      if (oq.empty() && events.empty() && commands.empty() && expect.items.empty() &&
          host.to_send.empty() && expected_events.empty())
        return true;
    }
    return false;
  }

  std::string outstanding() {
    return fmt("%zu queue entries, %zu commands, %zu items, %zu events outstanding", oq.size(),
               commands.size(), expect.items.size(), expected_events.size());
  }
};

// ----------------------------------------------------------------------------
// Scenarios
// ----------------------------------------------------------------------------
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  auto* ctx = new VerilatedContext;
  auto* dut = new Vhost_bridge(ctx);
  Bench b(dut);

  // A failed case is drained and forgotten so the next one starts clean
  auto finish_case = [&](const std::string& name, int max_cycles) {
    bool q = b.quiet(max_cycles);
    score.result("host." + name, q && b.err.ok(), !b.err.ok() ? b.err.first : b.outstanding());
    if (!q || !b.err.ok()) {
      for (int i = 0; i < 20000 && !b.host.to_send.empty(); i++) b.step();
      b.run(20000);
      b.expect.items.clear();
      b.commands.clear();
      b.expected_events.clear();
      b.host.parser.packets.clear();
    }
    b.err = {};
  };

  // Reset, with the host already asking for words
  dut->rst = 1;
  dut->host_rd_n = 0; dut->host_oe_n = 0; dut->host_wr_n = 1;
  dut->eval();
  b.run(10);
  dut->rst = 0;
  b.run(1);

  // 1. Identity registers, the first command right after reset
  b.command(1, 0x0000, 0);
  b.command(1, 0x0004, 0);
  b.command(1, 0x000C, 0);
  b.command(1, 0x0F00, 0);
  b.command(2, 0x0F00, 0x12345678);
  finish_case("identity_registers", 3000);

  // 2. Bad opcodes and unknown domains
  b.command(0, 0x0000, 0);
  b.command(7, 0x1000, 0);
  b.command(15, 0x2004, 0);
  b.command(1, 0x5000, 0);
  b.command(1, 0x0004, 0);
  finish_case("bad_opcode_unknown_domain", 3000);

  // 3. Objects with stalls, registers and events mixed in
  {
    uint32_t id = 0x100;
    for (int k = 0; k < 30; k++) {
      int members = 1 + b.rng.below(3);
      std::vector<std::vector<uint8_t>> m;
      for (int i = 0; i < members; i++) m.push_back(b.bytes(b.rng.below(3) ? b.rng.below(3000) : b.rng.below(5)));
      b.object(id++, m, -1, false, ST_OK, 0xFFFFFFFF, false);
      if (k % 3 == 0) b.command(1, 0x1000 + 4 * b.rng.below(8), 0);
      if (k % 4 == 1) b.command(2, 0x2000 + 4 * b.rng.below(8), uint32_t(b.rng.next()));
      if (k % 5 == 2) {
        uint64_t e = (uint64_t(0x01) << 32) | (id - 1);
        b.events.push_back(e);
        b.expected_events.push_back({0x01, id - 1});
      }
    }
    b.host.rd_stall = 0.3;
    finish_case("objects_stalls_registers", 400000);
    b.host.rd_stall = 0.2;
  }

  // 4. Check mismatches: rest of the object dropped, status replaced
  {
    std::vector<std::vector<uint8_t>> m = {b.bytes(700), b.bytes(1500), b.bytes(300)};
    b.object(0x200, m, 0, false, ST_OK, 0xFFFFFFFF, false);
    b.object(0x201, m, 1, true, ST_OK, 0xFFFFFFFF, false);
    b.object(0x202, {b.bytes(100), b.bytes(100)}, 1, false, ST_OK, 0xFFFFFFFF, false);
    finish_case("check_mismatch_drops_rest", 100000);
  }

  // 5. Decode errors and framing status pass through
  {
    b.object(0x300, {b.bytes(900)}, -1, false, ST_BAD_SYMBOL, 12345, true);
    b.object(0x301, {b.bytes(40), b.bytes(50)}, -1, false, ST_DIST_TOO_FAR, 777, true);
    b.object(0x302, {b.bytes(10)}, -1, false, ST_FRAME_LOSS, 0xFFFFFFFF, true);
    b.object(0x303, {}, -1, false, ST_FRAME_LOSS, 0xFFFFFFFF, false);
    finish_case("decode_errors", 100000);
  }

  // 6. Bulk data: full 1,020-byte packets while data keeps coming
  {
    b.oq_gap = 0;
    b.host.rd_stall = 0;
    b.data_packet_lengths.clear();
    b.object(0x400, {b.bytes(20000)}, -1, false, ST_OK, 0xFFFFFFFF, false);
    bool q = b.quiet(200000);
    size_t short_ones = 0;
    for (size_t i = 0; i + 1 < b.data_packet_lengths.size(); i++)
      if (b.data_packet_lengths[i] != 1020) short_ones++;
    bool ok = q && b.err.ok() && short_ones == 0 && b.data_packet_lengths.size() == 20;
    score.result("host.bulk_full_packets", ok,
                 !b.err.ok() ? b.err.first : !q ? b.outstanding()
                 : fmt("%zu data packets, %zu short before the last", b.data_packet_lengths.size(), short_ones));
    b.err = {};
    b.oq_gap = 0.1;
    b.host.rd_stall = 0.2;
  }

  // 7. Idle close: data stops mid-member and must still reach the host
  {
    std::vector<uint8_t> part = b.bytes(137);
    b.oq.push_back({OQ_OBJ_START, 0, 0x500});
    b.expect.items.push_back({Item::START, {0x500}, {}});
    b.oq.push_back({OQ_MEMBER_START, 0, 0});
    for (size_t i = 0; i < part.size(); i++) b.oq.push_back({OQ_DATA, 1, part[i]});
    b.expect.data(part);
    uint64_t before = b.data_bytes_received;
    b.run(400);
    bool arrived = b.data_bytes_received - before == part.size();
    score.result("host.idle_close_64", arrived && b.err.ok(),
                 !b.err.ok() ? b.err.first : fmt("%llu of %zu bytes arrived after 400 idle cycles",
                                                 (unsigned long long)(b.data_bytes_received - before), part.size()));
    b.err = {};
    // Finish that member and object
    uint32_t crc = tb::crc32_update(0, part.data(), part.size());
    b.oq.push_back({OQ_MEMBER_END, 0, uint64_t(part.size()) << 32 | crc});
    b.oq.push_back({OQ_OBJ_END, 0, 0xFFFFFFFFull << 32});
    b.expect.items.push_back({Item::MEMBER_END, {crc, crc, uint32_t(part.size()), uint32_t(part.size()), 0}, {}});
    b.expect.items.push_back({Item::OBJECT_END, {0x500, 0, uint32_t(part.size()), 0xFFFFFFFF}, {}});
    b.objects_ended++;
    finish_case("idle_close_then_end", 20000);
  }

  // 8. Domains in reset, errors and timeouts from the crossings
  {
    b.in_reset = 0x2;     // dec
    b.command(1, 0x2004, 0);
    b.command(1, 0x1000, 0);
    b.command(2, 0x2000, 5);
    b.command(1, 0x3000, 0);
    finish_case("domain_in_reset", 20000);
    b.in_reset = 0;

    b.err_prob = 0.5;
    for (int i = 0; i < 20; i++) b.command(1, 0x1000 + 4 * b.rng.below(16), 0);
    finish_case("domain_error_responses", 40000);
    b.err_prob = 0.05;

    // A request swallowed by a crossing whose domain then enters reset
    b.hung[0] = true;
    b.command(1, 0x1008, 0);
    b.run(40);
    b.in_reset = 0x1;
    for (auto& c : b.commands) if (((c.addr >> 12) & 0xF) == 1) { c.want_status = 1; c.check_data = false; }
    b.run(200);
    b.in_reset = 0;
    b.hung[0] = false;
    b.command(1, 0x1000, 0);
    finish_case("request_cut_by_domain_reset", 20000);
  }

  // 9. Domain reset register drives soft_reset
  {
    bool ok = true;
    std::string why;
    for (uint32_t v : {0x1u, 0x2u, 0x4u, 0x8u, 0xFu, 0x0u}) {
      b.command(2, 0x0008, v);
      b.command(1, 0x0008, 0);
      bool q = b.quiet(20000);
      if (!q || dut->soft_reset != v) {
        ok = false;
        why = fmt("soft_reset 0x%x after writing 0x%x", dut->soft_reset, v);
        break;
      }
    }
    score.result("host.domain_reset_register", ok && b.err.ok(), !b.err.ok() ? b.err.first : why);
    b.err = {};
  }

  // 10. Status register follows status_in
  {
    b.status_in = 0x1A;
    b.run(10);
    b.command(1, 0x000C, 0);
    finish_case("status_register", 10000);
    b.status_in = 0x01;
  }

  // 11. Counters after the traffic above
  {
    b.run(200);
    uint64_t ended = b.objects_ended, checks = b.check_errors, evts = b.events_sent;
    b.command(1, 0x0010, 0);
    b.commands.back().check_data = true; b.commands.back().want_data = uint32_t(ended);
    b.command(1, 0x0014, 0);
    b.commands.back().check_data = true; b.commands.back().want_data = uint32_t(checks);
    b.command(1, 0x0018, 0);
    b.commands.back().check_data = true; b.commands.back().want_data = uint32_t(evts);
    finish_case("counters", 10000);
  }

  // 12. Pipeline flush: partial packet dropped, flush event sent
  {
    b.ignore_object_packets = true;
    b.oq.push_back({OQ_OBJ_START, 0, 0x600});
    b.oq.push_back({OQ_MEMBER_START, 0, 0});
    for (int i = 0; i < 300; i++) b.oq.push_back({OQ_DATA, 1, uint64_t(i & 0xFF)});
    b.run(100);
    // The decode side is reset: its queue empties and the flush is seen
    b.oq.clear();
    b.status_in = 0x21;
    int before = b.flush_events;
    b.expect.items.clear();
    b.run(20);
    b.status_in = 0x01;
    // Whatever data of 0x600 had been packed may still arrive; ignore it
    b.run(300);
    b.host.parser.packets.clear();
    b.expect.items.clear();
    b.ignore_object_packets = false;
    bool flushed = b.flush_events > before;
    // A new object after the flush starts cleanly
    b.object(0x601, {b.bytes(500)}, -1, false, ST_OK, 0xFFFFFFFF, false);
    bool q = b.quiet(40000);
    score.result("host.flush_event", flushed && q && b.err.ok(),
                 !b.err.ok() ? b.err.first : !flushed ? "no flush event" : b.outstanding());
    b.err = {};
  }

  // 13. The shortest turnaround the pin protocol allows: oe_n high at the
  // write edge and the two edges before it
  {
    b.host.turnaround_edges = 1;
    b.object(0x800, {b.bytes(3000)}, -1, false, ST_OK, 0xFFFFFFFF, false);
    for (int k = 0; k < 20; k++) b.command(1, 0x0000, 0);
    finish_case("shortest_turnaround", 40000);
    b.host.turnaround_edges = 2;
  }

  // 14. Bridge reset in mid-traffic, a command in the first cycle after
  {
    b.object(0x700, {b.bytes(4000)}, -1, false, ST_OK, 0xFFFFFFFF, false);
    b.command(1, 0x0000, 0);
    b.run(300);
    dut->rst = 1;
    b.oq.clear();
    b.events.clear();
    b.expect.items.clear();
    b.commands.clear();
    b.expected_events.clear();
    b.host.reset_link();
    b.run(8);
    dut->rst = 0;
    b.host.parser.packets.clear();
    b.command(1, 0x0004, 0);
    b.object(0x701, {b.bytes(600)}, -1, false, ST_OK, 0xFFFFFFFF, false);
    finish_case("bridge_reset_mid_traffic", 40000);
  }

  auto finish_trace = [&](const std::string& name) {
    std::string why = b.check_trace();
    if (why.empty() && !b.err.ok()) why = b.err.first;
    if (why.empty() && !b.oq.empty()) why = fmt("%zu queue entries not taken", b.oq.size());
    score.result("host." + name, why.empty(), why);
    b.logging = false;
    b.oq.clear();
    b.clear_trace();
    b.err = {};
    b.host.receiving_enabled = true;
    b.host.rd_stall = 0.2;
    b.run(2000);
    b.host.parser.packets.clear();
    b.host.parser.reset();
  };

  // 15. Host resets at several points of an object, with the rest of the
  // cut object still arriving behind the entries that the FIFO lost
  {
    b.clear_trace();
    b.logging = true;
    uint32_t id = 0xA00;
    const int waits[] = {60, 150, 420, 900, 1700, 2600, 3300};
    for (int r = 0; r < 7; r++) {
      b.traced_object(id++, 2000 + 500 * r);
      b.traced_object(id++, 300);
      b.host.receiving_enabled = r % 3 != 2;
      b.run(waits[r]);
      b.host.receiving_enabled = true;
      b.host_reset(0, 5 * r);
    }
    b.traced_object(id++, 700);
    b.drain(100000);
    finish_trace("reset_discards_cut_object");
  }

  // 16. Flush with entries of the flushed objects still in the host-side
  // stage, offered during and after the flush; the host stalls often
  {
    b.clear_trace();
    b.logging = true;
    b.host.rd_stall = 0.6;
    uint32_t id = 0xB00;
    struct Variant { size_t stale; int hold; bool at_start; };
    const Variant variants[] = {{2, 20, false}, {2, 1, false}, {1, 3, false}, {2, 20, true}, {2, 1, true}};
    for (const Variant& v : variants) {
      b.traced_object(id++, 6000);
      int next = b.traced_object(id++, 1500);
      b.run(1800);
      // The stage holds the last entries of one object and the start of the next
      size_t first = 0;
      if (v.at_start)
        for (size_t i = 0; i < b.oq.size(); i++)
          if (b.oq[i].object == next && b.oq[i].tag == OQ_OBJ_START) { first = i > 0 ? i - 1 : 0; break; }
      b.pipeline_flush(v.stale, v.hold, first);
      b.run(40);
      b.traced_object(id++, 800);
      b.drain(100000);
    }
    finish_trace("flush_discards_stale_entries");
  }

  // 17. Flush while the host has stopped reading and the packet ring holds
  // packets of several objects: the event names the object open at the
  // host, and no packet of a later object that entered before the flush
  // follows it. Stops fall after an OBJECT_START, inside DATA, after an
  // OBJECT_END, and at each word of a MEMBER_END, so that in one of them the
  // next OBJECT_START is the packet in progress. Two flushes come close
  // together, and one finds no object open at the host.
  {
    b.clear_trace();
    b.logging = true;
    uint32_t id = 0xC00;
    for (int v = 0; v < 13; v++) {
      b.traced_object(id++, 2500);
      if (v < 12) {
        b.traced_object(id++, 500);
        b.traced_object(id++, 200);
        b.traced_object(id++, 900);
      }
      size_t seen = b.log.size();
      auto count = [&](int type) {
        size_t n = 0;
        for (size_t i = seen; i < b.log.size(); i++) n += b.log[i].second.type == type;
        return n;
      };
      for (int i = 0; i < 200000; i++) {
        bool stop = v == 0 ? count(tb::PK_OBJECT_START) >= 1
                  : v == 1 || v == 5 ? count(tb::PK_DATA) >= 1
                  : v == 2 ? count(tb::PK_DATA) >= 2
                  : v == 3 || v == 12 ? count(tb::PK_OBJECT_END) >= 1
                  : v >= 7 ? b.host.parser.in_packet && b.host.parser.cur.type == tb::PK_MEMBER_END &&
                             b.host.parser.words_left == uint32_t(v - 6)
                  : b.host.words_received > 0 && b.rng.chance(0.002);
        if (stop) break;
        b.step();
      }
      b.host.receiving_enabled = false;
      b.run(3000);
      b.pipeline_flush(0, 20);
      if (v == 4 || v == 5) {
        b.run(12);
        b.pipeline_flush(0, 6);
      }
      b.run(40);
      b.host.receiving_enabled = true;
      if (v == 6) {
        // A second flush once the first event is out, with a new object between
        size_t events = b.log.size();
        b.traced_object(id++, 3000);
        for (int i = 0; i < 100000; i++) {
          bool out = false;
          for (size_t j = events; j < b.log.size(); j++) out |= b.log[j].second.type == tb::PK_EVENT;
          if (out) break;
          b.step();
        }
        b.run(700);
        b.pipeline_flush(1, 10);
        b.run(40);
      }
      b.traced_object(id++, 600);
      b.drain(100000);
    }
    finish_trace("flush_names_object_at_host");
  }

  // 18. A host with registered pins, which launches a word at every edge
  // after one at which it captured host_txe_n low, and bursts of 60
  // commands while an object goes out
  {
    b.host.registered = true;
    b.host.turnaround_edges = 1;
    b.err_prob = 0;
    b.object(0x900, {b.bytes(6000)}, -1, false, ST_OK, 0xFFFFFFFF, false);
    std::string why;
    uint64_t words_before = b.host.words_sent;
    int issued = 0;
    for (int burst = 0; burst < 5 && why.empty(); burst++) {
      for (int k = 0; k < 60; k++) {
        uint32_t reg = 4 * b.rng.below(4);
        switch (k % 5) {
          case 0: b.command(2, 0x2000 + reg, uint32_t(b.rng.next())); break;
          case 1: b.command(1, 0x2000 + reg, 0); break;
          case 2: b.command(1, k % 2 ? 0x0000 : 0x0008, 0); break;
          case 3: b.command(2, 0x3004, uint32_t(b.rng.next())); break;
          case 4: b.command(1, 0x3004, 0); break;
        }
        if (b.commands.back().op == 1 && b.commands.back().want_status == 0xFF) b.commands.back().check_data = true;
        issued++;
      }
      if (!b.quiet(100000)) why = fmt("burst %d: %s", burst, b.outstanding().c_str());
      if (!b.err.ok()) why = fmt("burst %d: %s", burst, b.err.first.c_str());
    }
    uint64_t words = b.host.words_sent - words_before;
    if (why.empty() && words != uint64_t(2 * issued))
      why = fmt("%llu command words launched for %d commands", (unsigned long long)words, issued);
    score.result("host.registered_host_bursts", why.empty(), why);
    if (!why.empty()) {
      b.run(20000);
      b.expect.items.clear();
      b.commands.clear();
      b.host.parser.packets.clear();
    }
    b.err = {};
    b.err_prob = 0.05;
    b.host.registered = false;
    b.host.turnaround_edges = 2;
  }

  dut->final();
  delete dut;
  delete ctx;
  return score.finish();
}
