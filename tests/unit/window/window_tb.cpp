// ============================================================================
// window_tb.cpp : window and copy engine against a byte model
// ============================================================================

#include <deque>

#include "Vwindow_copy.h"
#include "tb_sim.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using tb::fmt;

enum { CMD_LIT = 0, CMD_MATCH = 1, CMD_MARK = 2 };
enum { OQ_DATA = 0, OQ_OBJ_START = 1, OQ_MEMBER_START = 2, OQ_MEMBER_END = 3, OQ_OBJ_END = 4 };

struct Cmd {
  uint32_t op, count, mark;
  uint64_t data;
};

struct OutItem {
  bool marker;
  uint32_t tag;
  uint64_t data;
  std::vector<uint8_t> bytes;
};

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
struct Bench {
  Vwindow_copy* dut;
  tb::Rng rng;
  std::deque<Cmd> cmds;
  std::vector<uint8_t> history;      // every byte ever committed
  std::deque<OutItem> expect;
  tb::CaseErrors err;
  double cmd_gap = 0.1, oq_stall = 0.1;
  uint64_t cycle = 0, bytes_out = 0;
  int reset_edges = 0;
  bool in_clear = false;

  Bench(Vwindow_copy* d, uint64_t seed) : dut(d), rng(seed) {}

  void expect_bytes(const std::vector<uint8_t>& b) {
    if (!expect.empty() && !expect.back().marker)
      expect.back().bytes.insert(expect.back().bytes.end(), b.begin(), b.end());
    else
      expect.push_back({false, 0, 0, b});
  }

  void literal(std::vector<uint8_t> b) {
    uint64_t d = 0;
    for (size_t i = 0; i < b.size(); i++) d |= uint64_t(b[i]) << (8 * i);
    cmds.push_back({CMD_LIT, uint32_t(b.size()), 0, d});
    history.insert(history.end(), b.begin(), b.end());
    expect_bytes(b);
  }

  void match(uint32_t length, uint32_t distance) {
    cmds.push_back({CMD_MATCH, 0, 0, (uint64_t(distance) << 16) | length});
    std::vector<uint8_t> b;
    for (uint32_t i = 0; i < length; i++) {
      uint8_t v = history[history.size() - distance];
      history.push_back(v);
      b.push_back(v);
    }
    expect_bytes(b);
  }

  void marker(uint32_t tag, uint64_t data) {
    cmds.push_back({CMD_MARK, 0, tag, data});
    expect.push_back({true, tag, data, {}});
  }

  void out_entry(uint32_t tag, uint32_t count, uint64_t data) {
    if (expect.empty()) { err.add(fmt("output entry tag %u with nothing expected", tag)); return; }
    OutItem& want = expect.front();
    if (tag == OQ_DATA) {
      if (count < 1 || count > 8) err.add(fmt("data entry with count %u", count));
      if (want.marker) { err.add(fmt("data entry where marker %u was expected", want.tag)); return; }
      for (uint32_t i = 0; i < count && i < 8; i++) {
        uint8_t v = uint8_t(data >> (8 * i));
        if (want.bytes.empty()) { err.add("more data than expected"); return; }
        if (want.bytes.front() != v) {
          err.add(fmt("byte %llu is 0x%02x, expected 0x%02x", (unsigned long long)bytes_out, v, want.bytes.front()));
          return;
        }
        want.bytes.erase(want.bytes.begin());
        bytes_out++;
      }
      if (want.bytes.empty()) expect.pop_front();
    } else {
      if (!want.marker) { err.add(fmt("marker %u with %zu data bytes still due", tag, want.bytes.size())); return; }
      if (want.tag != tag || want.data != data)
        err.add(fmt("marker %u/%016llx, expected %u/%016llx", tag, (unsigned long long)data, want.tag,
                    (unsigned long long)want.data));
      expect.pop_front();
    }
  }

  void step() {
    bool cmd_take = dut->cmd_valid && dut->cmd_ready;
    bool oq_take = dut->oq_valid && dut->oq_ready;
    uint32_t tag = (dut->oq_entry[2] >> 4) & 0xF, count = dut->oq_entry[2] & 0xF;
    uint64_t data = uint64_t(dut->oq_entry[1]) << 32 | dut->oq_entry[0];

    // A synchronous reset may let the first edge of a reset complete a transfer
    if (dut->rst && reset_edges > 0 && dut->oq_valid) err.add("oq_valid during reset");
    if (dut->rst && reset_edges > 0 && dut->cmd_ready && dut->cmd_valid) err.add("command taken during reset");
    reset_edges = dut->rst ? reset_edges + 1 : 0;
    dut->clk = 1;
    dut->eval();
    cycle++;
    if (std::getenv("WINDOW_TB_DEBUG") && oq_take)
      std::printf("  [%llu] out tag %u count %u data %016llx rst %d\n", (unsigned long long)cycle, tag, count,
                  (unsigned long long)data, dut->rst);
    if (cmd_take && !cmds.empty()) cmds.pop_front();
    if (oq_take && !in_clear) out_entry(tag, count, data);
    dut->clk = 0;
    dut->eval();

    bool gap = rng.chance(cmd_gap);
    dut->cmd_valid = !cmds.empty() && !gap;
    if (!cmds.empty()) {
      const Cmd& c = cmds.front();
      // commit_cmd_t = {op[2:0], count[2:0], mark[3:0], data[63:0]}
      dut->cmd[0] = uint32_t(c.data);
      dut->cmd[1] = uint32_t(c.data >> 32);
      dut->cmd[2] = (c.op << 7) | (c.count << 4) | c.mark;
    }
    dut->oq_ready = !rng.chance(oq_stall);
    dut->dict_rd_ready = 0;
    dut->dict_data_valid = 0;
    dut->eval();
  }

  // After a failure: reset the unit and forget the stream
  void run_clear() {
    cmds.clear();
    expect.clear();
    history.clear();
    in_clear = true;
    // Offer commands all through the reset: none may be taken
    for (int i = 0; i < 64; i++) cmds.push_back({CMD_LIT, 4, 0, 0x55AA55AA});
    double gap = cmd_gap;
    cmd_gap = 0;
    dut->rst = 1;
    dut->eval();
    for (int i = 0; i < 8; i++) step();
    cmds.clear();
    cmd_gap = gap;
    dut->cmd_valid = 0;
    dut->rst = 0;
    dut->eval();
    in_clear = false;
  }

  bool drain(int max_cycles) {
    for (int i = 0; i < max_cycles; i++) {
      step();
      if (cmds.empty() && expect.empty()) return true;
      if (!err.ok()) return false;
    }
    return false;
  }
};

// ----------------------------------------------------------------------------
// Streams
// ----------------------------------------------------------------------------
static std::vector<uint8_t> rand_bytes(tb::Rng& r, int n) {
  std::vector<uint8_t> v(n);
  for (auto& b : v) b = uint8_t(r.next() >> 17);
  return v;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  auto* ctx = new VerilatedContext;
  auto* dut = new Vwindow_copy(ctx);
  Bench b(dut, 31);

  dut->rst = 1;
  dut->eval();
  for (int i = 0; i < 8; i++) b.step();
  dut->rst = 0;
  dut->eval();

  auto finish = [&](const std::string& name, int max_cycles) {
    bool ok = b.drain(max_cycles);
    score.result("window." + name, ok && b.err.ok(),
                 !b.err.ok() ? b.err.first : fmt("%zu commands, %zu items left", b.cmds.size(), b.expect.size()));
    if (!ok || !b.err.ok()) b.run_clear();
    b.err = {};
  };
  tb::Rng& r = b.rng;

  // 1. Literals of every count between object markers
  b.marker(OQ_OBJ_START, 0x1ABCDEF);
  b.marker(OQ_MEMBER_START, 0);
  for (int i = 0; i < 3000; i++) b.literal(rand_bytes(r, 1 + r.below(4)));
  b.marker(OQ_MEMBER_END, 0x0000123487654321ull);
  b.marker(OQ_OBJ_END, 0xFFFFFFFF00000000ull);
  finish("literals_and_markers", 100000);

  // 2. Fill the window, then copy from exactly 32,768 back
  b.marker(OQ_OBJ_START, 2);
  for (int i = 0; i < 12000; i++) b.literal(rand_bytes(r, 4));
  for (int i = 0; i < 300; i++) {
    b.match(3 + r.below(256), 32768);
    b.literal(rand_bytes(r, 1 + r.below(4)));
  }
  b.match(258, 32768);
  b.match(258, 32768);
  finish("distance_32768", 400000);

  // 3. Short distances that overlap their own output
  for (uint32_t d = 1; d <= 8; d++) {
    b.literal(rand_bytes(r, 4));
    b.literal(rand_bytes(r, 4));
    for (uint32_t len : {3u, 4u, 7u, 8u, 9u, 15u, 16u, 17u, 100u, 258u}) b.match(len, d);
  }
  finish("distances_1_to_8", 200000);

  // 4. Copies from bytes still being written
  for (int i = 0; i < 2000; i++) {
    b.literal(rand_bytes(r, 1 + r.below(4)));
    uint32_t d = 1 + r.below(24);
    b.match(3 + r.below(20), d);
    if (r.chance(0.3)) b.match(3 + r.below(5), 1 + r.below(12));
  }
  finish("copies_from_recent_bytes", 400000);

  // 5. Long random stream with every kind of token and marker
  b.cmd_gap = 0.3;
  b.oq_stall = 0.3;
  for (int obj = 0; obj < 6; obj++) {
    b.marker(OQ_OBJ_START, 0x100 + obj);
    b.marker(OQ_MEMBER_START, 0);
    for (int i = 0; i < 8000; i++) {
      uint32_t kind = r.below(10);
      if (kind < 5 || b.history.size() < 300) b.literal(rand_bytes(r, 1 + r.below(4)));
      else {
        uint32_t maxd = std::min<size_t>(32768, b.history.size());
        uint32_t d = kind == 9 ? maxd - r.below(4) : 1 + r.below(kind < 8 ? 64 : maxd);
        b.match(3 + r.below(kind == 7 ? 256 : 30), d);
      }
    }
    b.marker(OQ_MEMBER_END, uint64_t(obj) << 32 | 0xC0FFEE);
    b.marker(OQ_OBJ_END, 0xFFFFFFFF00000000ull | obj);
  }
  finish("random_stream_with_stalls", 4000000);

  // 6. Heavy back-pressure from the output queue
  b.cmd_gap = 0.0;
  b.oq_stall = 0.85;
  for (int i = 0; i < 3000; i++) {
    if (r.chance(0.5)) b.literal(rand_bytes(r, 4));
    else b.match(3 + r.below(256), 1 + r.below(std::min<size_t>(32768, b.history.size())));
  }
  finish("output_backpressure", 2000000);

  // 7. Reset in mid-stream, then a clean stream at once
  b.oq_stall = 0.1;
  for (int i = 0; i < 500; i++) b.literal(rand_bytes(r, 4));
  for (int i = 0; i < 200; i++) b.step();
  b.run_clear();
  b.marker(OQ_OBJ_START, 7);
  for (int i = 0; i < 200; i++) b.literal(rand_bytes(r, 1 + r.below(4)));
  b.match(50, 100);
  b.marker(OQ_OBJ_END, 0);
  finish("reset_mid_stream", 100000);

  dut->final();
#if VM_COVERAGE
  std::string cov = tb::arg_value(argc, argv, "coverage", "");
  if (!cov.empty()) ctx->coveragep()->write(cov.c_str());
#endif
  delete dut;
  delete ctx;
  return score.finish();
}
