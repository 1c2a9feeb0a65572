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

    if (oq_take && !oq.empty()) oq.pop_front();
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

    bool gap = rng.chance(oq_gap);
    dut->oq_valid = !oq.empty() && !gap;
    if (!oq.empty()) {
      const OqEntry& e = oq.front();
      dut->oq_entry[0] = uint32_t(e.data);
      dut->oq_entry[1] = uint32_t(e.data >> 32);
      dut->oq_entry[2] = (e.tag << 4) | e.count;
    }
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

  void run(int n) { for (int i = 0; i < n; i++) step(); }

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

  dut->final();
  delete dut;
  delete ctx;
  return score.finish();
}
