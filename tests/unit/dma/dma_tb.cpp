// ============================================================================
// dma_tb.cpp : staging DMA ring writes, scanner copy and lane reads
// ============================================================================

#include <deque>

#include "Vstaging_dma.h"
#include "tb_sim.h"
#include "verilated.h"

using tb::fmt;

enum { SE_DATA = 0, SE_OBJ_GZIP = 1, SE_OBJ_ZLIB = 2, SE_OBJ_END = 3 };
static const uint32_t RING = 1u << 24;

static uint64_t entry(uint32_t tag, uint32_t aux, uint32_t data) {
  return (uint64_t(tag) << 61) | (uint64_t(aux & 0x1FFFFFFF) << 32) | data;
}

// ----------------------------------------------------------------------------
// Bench: framing side, SDRAM port model, scanner FIFO and lane requests
// ----------------------------------------------------------------------------
struct Bench {
  Vstaging_dma* dut;
  VerilatedContext* ctx;
  tb::Rng rng;
  tb::CaseErrors err;
  uint64_t cycle = 0;

  // Stream in and expected scanner copy
  std::deque<uint64_t> in;
  std::deque<uint64_t> sent;          // entries taken, positions still zero
  uint32_t pos = 0;                   // stream byte position the copy must carry
  bool pos_known = false;
  std::vector<uint8_t> truth;         // ring bytes as written by the stream
  std::vector<bool> written;
  uint64_t copies = 0;

  // SDRAM port model
  std::vector<uint32_t> sdram;
  struct Access { bool we; uint32_t addr, len, done; uint64_t due; };
  std::deque<Access> access;
  double ready_prob = 0.7;
  uint64_t reads_seen = 0;

  // Lane reads
  struct Read { uint32_t id, gen, burst, words; };
  std::deque<Read> reads;
  std::deque<uint64_t> rdreq_q;
  uint64_t read_words = 0;

  Bench(uint64_t seed) : ctx(new VerilatedContext), rng(seed), truth(RING), written(RING), sdram(RING / 4) {
    ctx->randReset(2);
    ctx->randSeed(int(seed));
    dut = new Vstaging_dma(ctx);
  }
  ~Bench() { dut->final(); delete dut; delete ctx; }

  // One object of n bytes, entries as framing gives them
  void object(uint32_t id, const std::vector<uint8_t>& bytes, uint32_t status = 0) {
    in.push_back(entry(SE_OBJ_GZIP, 0, id));
    for (size_t i = 0; i < bytes.size(); i += 4) {
      uint32_t n = std::min<size_t>(4, bytes.size() - i), w = 0;
      for (uint32_t k = 0; k < n; k++) w |= uint32_t(bytes[i + k]) << (8 * k);
      in.push_back(entry(SE_DATA, n - 1, w));
    }
    in.push_back(entry(SE_OBJ_END, 0, status));
  }

  // The copy must be the input with stream positions filled in
  void check_copy(uint64_t got) {
    if (sent.empty()) { err.add("scanner entry with nothing sent"); return; }
    uint64_t want = sent.front();
    sent.pop_front();
    uint32_t tag = uint32_t(got >> 61), aux = uint32_t(got >> 32) & 0x1FFFFFFF, data = uint32_t(got);
    uint32_t wtag = uint32_t(want >> 61), waux = uint32_t(want >> 32) & 0x1FFFFFFF, wdata = uint32_t(want);
    if (tag != wtag || data != wdata) {
      err.add(fmt("scanner entry %llu: tag %u data %08x, expected tag %u data %08x", (unsigned long long)copies, tag,
                  data, wtag, wdata));
      return;
    }
    switch (tag) {
      case SE_OBJ_GZIP:
      case SE_OBJ_ZLIB: {
        if (aux & 3) err.add(fmt("object starts at position 0x%x, not 4-byte aligned", aux));
        if (pos_known && ((aux - pos) & 0x1FFFFFFF) > 3)
          err.add(fmt("object starts at 0x%x, stream was at 0x%x", aux, pos));
        pos = aux;
        pos_known = true;
        break;
      }
      case SE_DATA:
        if (aux != waux) err.add(fmt("data entry aux 0x%x, expected 0x%x", aux, waux));
        for (uint32_t k = 0; k <= (waux & 3); k++) {
          truth[(pos + k) & (RING - 1)] = uint8_t(wdata >> (8 * k));
          written[(pos + k) & (RING - 1)] = true;
        }
        pos = (pos + (waux & 3) + 1) & 0x1FFFFFFF;
        break;
      case SE_OBJ_END:
        if (aux != pos) err.add(fmt("object end at 0x%x, stream at 0x%x", aux, pos));
        break;
    }
    copies++;
  }

  void step() {
    // Settled outputs before the edge
    bool st_take = dut->st_valid && dut->st_ready;
    bool scan_wr = dut->scan_wr;
    uint64_t scan_entry = dut->scan_entry;
    bool rq_take = dut->rdreq_take && dut->rdreq_valid;
    bool rd_wr = dut->rddata_wr;
    uint64_t rd = dut->rddata;
    bool mreq = dut->mem_req && dut->mem_ready;
    bool mwe = dut->mem_we;
    uint32_t maddr = dut->mem_addr, mlen = dut->mem_len;
    bool wtake = dut->mem_wdata_take;
    uint32_t wdata = dut->mem_wdata, wmask = dut->mem_wmask;

    dut->clk = 1;
    dut->eval();
    cycle++;
    if (dut->rst) { dut->clk = 0; dut->eval(); drive(); return; }

    if (st_take && !in.empty()) { sent.push_back(in.front()); in.pop_front(); }
    if (scan_wr) check_copy(scan_entry);
    if (rq_take && !rdreq_q.empty()) {
      uint64_t r = rdreq_q.front();
      rdreq_q.pop_front();
      reads.push_back({uint32_t(r >> 23) & 15, uint32_t(r >> 19) & 15, uint32_t(r) & 0x7FFFF, 0});
    }
    if (rd_wr) {
      if (reads.empty()) err.add("read data with no request outstanding");
      else {
        Read& r = reads.front();
        uint32_t id = uint32_t(rd >> 37) & 15, gen = uint32_t(rd >> 33) & 15, last = uint32_t(rd >> 32) & 1,
                 data = uint32_t(rd);
        uint32_t byte = (r.burst * 64 + r.words * 4) & (RING - 1);
        uint32_t want = truth[byte] | truth[byte + 1] << 8 | truth[byte + 2] << 16 | uint32_t(truth[byte + 3]) << 24;
        bool known = written[byte] && written[byte + 1] && written[byte + 2] && written[byte + 3];
        if (id != r.id || gen != r.gen) err.add(fmt("read data id %u gen %u, expected %u/%u", id, gen, r.id, r.gen));
        if (known && data != want)
          err.add(fmt("burst 0x%05x word %u is 0x%08x, ring holds 0x%08x", r.burst, r.words, data, want));
        if (last != (r.words == 15)) err.add(fmt("last flag %u on word %u", last, r.words));
        read_words++;
        if (++r.words == 16) reads.pop_front();
      }
    }

    // SDRAM port: accepted requests, write data taken, read data returned
    if (mreq) {
      if (mlen < 1 || mlen > 16) err.add(fmt("SDRAM request of %u words", mlen));
      if ((maddr & 511) + mlen > 512) err.add(fmt("SDRAM request at 0x%06x crosses a row", maddr));
      access.push_back({mwe, maddr, mlen, 0, cycle + 6 + rng.below(10)});
      reads_seen += !mwe;
    }
    if (wtake) {
      Access* a = nullptr;
      for (auto& x : access) if (x.we && x.done < x.len) { a = &x; break; }
      if (!a) err.add("write data taken with no write accepted");
      else {
        uint32_t& cell = sdram[(a->addr + a->done) & (RING / 4 - 1)];
        for (int b = 0; b < 4; b++)
          if (!(wmask >> b & 1)) cell = (cell & ~(0xFFu << (8 * b))) | (wdata & (0xFFu << (8 * b)));
        a->done++;
      }
    }
    dut->clk = 0;
    dut->eval();
    drive();
  }

  uint32_t returning = 0;

  void drive() {
    bool gap = rng.chance(0.2);
    dut->st_valid = !in.empty() && !gap;
    if (!in.empty()) dut->st_entry = in.front();
    dut->scan_ready = !rng.chance(0.1);
    dut->rdreq_valid = !rdreq_q.empty();
    if (!rdreq_q.empty()) dut->rdreq = rdreq_q.front();
    dut->rddata_room = !rng.chance(0.2);
    dut->mem_ready = rng.chance(ready_prob);

    // The oldest write takes a word most cycles, as the controller does
    dut->mem_wdata_take = 0;
    for (auto& x : access)
      if (x.we && x.done < x.len) {
        dut->mem_wdata_take = rng.chance(0.8);
        break;
      }

    // Oldest read access returns its words once due, one a cycle
    dut->mem_rdata_valid = 0;
    while (!access.empty() && access.front().done >= access.front().len) access.pop_front();
    if (!access.empty() && !access.front().we && access.front().due <= cycle && !dut->mem_wdata_take) {
      Access& a = access.front();
      dut->mem_rdata = sdram[(a.addr + a.done) & (RING / 4 - 1)];
      dut->mem_rdata_valid = 1;
      a.done++;
    }
    dut->eval();
  }

  // Ring writes reach the model memory: compare with the stream
  std::string ring_check() {
    for (uint32_t b = 0; b < RING; b++) {
      if (!written[b]) continue;
      uint8_t v = uint8_t(sdram[b / 4] >> (8 * (b % 4)));
      if (v != truth[b]) return fmt("ring byte 0x%06x is 0x%02x, the stream put 0x%02x there", b, v, truth[b]);
    }
    return "";
  }
};

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  Bench b(5);
  b.dut->rst = 1;
  b.dut->ring_release = 0;
  b.dut->seg_queue_high = 0;
  b.dut->reg_req = 0;
  b.dut->eval();
  for (int i = 0; i < 10; i++) b.step();
  b.dut->rst = 0;
  b.dut->eval();
  b.err = {};

  // 1. Objects of every length in mod 4, scanner copy and ring contents
  uint32_t id = 0x100;
  for (int k = 0; k < 40; k++) {
    std::vector<uint8_t> bytes(k < 8 ? k : 1 + b.rng.below(6000));
    for (auto& x : bytes) x = uint8_t(b.rng.next());
    b.object(id++, bytes, k % 7 == 3 ? 1 : 0);
  }
  for (int i = 0; i < 400000 && !(b.in.empty() && b.sent.empty()); i++) b.step();
  for (int i = 0; i < 3000; i++) b.step();
  std::string why = b.err.first;
  if (why.empty() && (!b.in.empty() || !b.sent.empty()))
    why = fmt("%zu entries not taken, %zu not copied to the scanner", b.in.size(), b.sent.size());
  if (why.empty()) why = b.ring_check();
  score.result("dma.stream_copy_and_ring", why.empty(), why);
  b.err = {};

  // 2. Lane reads of written bursts, mixed with more traffic
  uint32_t first_burst = 0, bursts = (b.pos / 64);
  for (uint32_t k = 0; k < 200; k++) {
    uint32_t burst = first_burst + b.rng.below(bursts ? bursts : 1);
    b.rdreq_q.push_back((uint64_t(k & 7) << 23) | (uint64_t(k & 15) << 19) | burst);
  }
  for (int k = 0; k < 10; k++) {
    std::vector<uint8_t> bytes(1 + b.rng.below(4000));
    for (auto& x : bytes) x = uint8_t(b.rng.next());
    b.object(id++, bytes);
  }
  for (int i = 0; i < 400000 && !(b.rdreq_q.empty() && b.reads.empty() && b.in.empty() && b.sent.empty()); i++) b.step();
  why = b.err.first;
  if (why.empty() && (!b.rdreq_q.empty() || !b.reads.empty()))
    why = fmt("%zu requests not taken, %zu bursts incomplete", b.rdreq_q.size(), b.reads.size());
  if (why.empty()) why = b.ring_check();
  score.result("dma.lane_reads", why.empty(), why);

  auto access_reg = [&](bool we, uint32_t addr, uint32_t data) -> uint32_t {
    b.dut->reg_req = 1;
    b.dut->reg_we = we;
    b.dut->reg_addr = addr;
    b.dut->reg_wdata = data;
    b.dut->eval();
    b.step();
    b.dut->reg_req = 0;
    b.dut->eval();
    for (int i = 0; i < 100; i++) {
      if (b.dut->reg_ack) { uint32_t v = b.dut->reg_rdata; b.step(); return v; }
      b.step();
    }
    b.err.add(fmt("no acknowledge for register 0x%03x", addr));
    return 0;
  };

  // 3. Ring level, PAUSE thresholds and the segment queue's PAUSE request
  {
    b.err = {};
    std::string why3;
    b.dut->ring_release = b.pos & 0x1FFFFFFF;
    for (int i = 0; i < 200; i++) b.step();
    access_reg(true, 0x104, 8192);
    access_reg(true, 0x108, 6144);
    uint32_t level0 = access_reg(false, 0x100, 0);
    if (level0 > 64) why3 = fmt("RING_LEVEL %u with everything released", level0);
    bool pause_before = b.dut->pause_req;
    std::vector<uint8_t> bytes(12000);
    for (auto& x : bytes) x = uint8_t(b.rng.next());
    b.object(id++, bytes);
    for (int i = 0; i < 100000 && !(b.in.empty() && b.sent.empty()); i++) b.step();
    for (int i = 0; i < 2000; i++) b.step();
    uint32_t held = (b.pos - b.dut->ring_release) & 0x1FFFFFFF;
    uint32_t level = access_reg(false, 0x100, 0);
    bool pause_full = b.dut->pause_req;
    b.dut->ring_release = b.pos & 0x1FFFFFFF;
    for (int i = 0; i < 500; i++) b.step();
    bool pause_after = b.dut->pause_req;
    b.dut->seg_queue_high = 1;
    for (int i = 0; i < 20; i++) b.step();
    bool pause_queue = b.dut->pause_req;
    b.dut->seg_queue_high = 0;
    for (int i = 0; i < 20; i++) b.step();
    uint32_t events = access_reg(false, 0x110, 0);
    if (why3.empty() && (level > held || level + 64 < held))
      why3 = fmt("RING_LEVEL %u with %u bytes held", level, held);
    if (why3.empty() && pause_before) why3 = "PAUSE requested with an empty ring";
    if (why3.empty() && !pause_full) why3 = fmt("no PAUSE request with %u bytes held over 8192", held);
    if (why3.empty() && pause_after) why3 = "PAUSE still requested after the ring was released";
    if (why3.empty() && !pause_queue) why3 = "segment queue pressure does not request PAUSE";
    if (why3.empty() && events == 0) why3 = "PAUSE_EVENTS did not count";
    if (why3.empty()) why3 = b.err.first;
    score.result("dma.ring_level_and_pause", why3.empty(), why3);
  }

  // 4. PAUSE_ON and PAUSE_OFF below 4,096 are stored as 4,096
  {
    b.err = {};
    std::string why4;
    for (uint32_t addr : {0x104u, 0x108u})
      for (uint32_t value : {0u, 1u, 283u, 4095u, 4096u, 4097u, 0x00FFF123u, 0xFFFFFFFFu}) {
        access_reg(true, addr, value);
        uint32_t back = access_reg(false, addr, 0);
        uint32_t want = value < 4096 ? 4096 : value;
        if (why4.empty() && back != want)
          why4 = fmt("%s written as %u reads %u, expected %u", addr == 0x104 ? "PAUSE_ON" : "PAUSE_OFF", value, back,
                     want);
      }
    if (why4.empty()) why4 = b.err.first;
    score.result("dma.pause_threshold_floor", why4.empty(), why4);
  }

  // 5. PAUSE_OFF written as 0 releases PAUSE at a ring level of 4,096. The
  // level is set through ring_release behind the last byte written.
  {
    b.err = {};
    std::string why5;
    auto level_at = [&](uint32_t level) {
      b.dut->ring_release = (b.pos - level) & 0x1FFFFFFF;
      for (int i = 0; i < 50; i++) b.step();
      uint32_t got = access_reg(false, 0x100, 0);
      if (why5.empty() && got != level) why5 = fmt("RING_LEVEL %u, the bench set %u", got, level);
      return bool(b.dut->pause_req);
    };

    b.dut->ring_release = b.pos & 0x1FFFFFFF;
    for (int i = 0; i < 50; i++) b.step();
    access_reg(true, 0x104, 8192);
    access_reg(true, 0x108, 0);
    std::vector<uint8_t> bytes(12000);
    for (auto& x : bytes) x = uint8_t(b.rng.next());
    b.object(id++, bytes);
    for (int i = 0; i < 100000 && !(b.in.empty() && b.sent.empty()); i++) b.step();
    for (int i = 0; i < 2000; i++) b.step();

    const struct { uint32_t level; bool pause; } steps[] = {
        {10000, true}, {6000, true}, {4097, true}, {4096, false}, {2000, false}};
    for (auto& point : steps) {
      bool pause = level_at(point.level);
      if (why5.empty() && pause != point.pause)
        why5 = fmt("PAUSE %s at a ring level of %u with PAUSE_OFF written as 0", pause ? "requested" : "released",
                   point.level);
    }
    if (why5.empty()) why5 = b.err.first;
    score.result("dma.pause_off_floor_release", why5.empty(), why5);
  }

  // 6. PAUSE_ON written as 0 requests PAUSE from a ring level of 4,096 only
  {
    b.err = {};
    std::string why6;
    access_reg(true, 0x104, 0);
    b.dut->ring_release = (b.pos - 4000) & 0x1FFFFFFF;
    for (int i = 0; i < 50; i++) b.step();
    if (b.dut->pause_req) why6 = "PAUSE requested at a ring level of 4000 with PAUSE_ON written as 0";
    std::vector<uint8_t> bytes(100);
    for (auto& x : bytes) x = uint8_t(b.rng.next());
    b.object(id++, bytes);
    for (int i = 0; i < 10000 && !(b.in.empty() && b.sent.empty()); i++) b.step();
    for (int i = 0; i < 2000; i++) b.step();
    uint32_t level = access_reg(false, 0x100, 0);
    if (why6.empty() && level < 4096) why6 = fmt("RING_LEVEL %u after 100 more bytes", level);
    if (why6.empty() && !b.dut->pause_req)
      why6 = fmt("no PAUSE request at a ring level of %u with PAUSE_ON written as 0", level);
    if (why6.empty()) why6 = b.err.first;
    score.result("dma.pause_on_floor", why6.empty(), why6);
  }

  std::printf("  %llu scanner entries, %llu read words\n", (unsigned long long)b.copies,
              (unsigned long long)b.read_words);
  return score.finish();
}
