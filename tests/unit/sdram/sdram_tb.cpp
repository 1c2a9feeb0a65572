// ============================================================================
// sdram_tb.cpp : SDRAM controller against the SDRAM model
// ============================================================================

#include <deque>

#include "Vsdram_ctrl.h"
#include "sdram_model.h"
#include "tb_sim.h"
#include "verilated.h"

using tb::fmt;

struct Request {
  bool we;
  uint32_t addr, len;
  std::vector<uint32_t> data, mask;
};

// ----------------------------------------------------------------------------
// One run at a given board delay
// ----------------------------------------------------------------------------
static std::string run(double board_ns, uint64_t seed, int requests, uint64_t& words_checked) {
  auto* ctx = new VerilatedContext;
  ctx->randReset(2);
  ctx->randSeed(int(seed));
  auto* dut = new Vsdram_ctrl(ctx);
  tb::Rng rng(seed);
  tb::CaseErrors err;
  tb::SdramModel sdram;
  sdram.err = &err;
  sdram.t.board_ns = board_ns;
  tb::Clock clk("mem", 400.0 / 3.0, 120, 60, 90);
  tb::Scheduler sched;
  sched.add(&clk);

  std::vector<uint32_t> shadow(1u << 23, 0);
  std::vector<bool> known(1u << 23, false);
  std::deque<Request> todo;
  std::deque<Request> writes_pending;   // accepted writes still taking data
  std::deque<std::pair<uint32_t, bool>> reads_pending;   // expected word, known
  size_t write_word = 0;

  // Requests: short and long, crossing no 512-word row, often the same rows
  for (int i = 0; i < requests; i++) {
    Request r;
    r.we = rng.chance(0.5);
    r.len = rng.chance(0.6) ? 16 : 1 + rng.below(16);
    uint32_t row_base = (rng.chance(0.5) ? rng.below(64) : rng.below(1u << 14)) * 512;
    uint32_t col = rng.below(512 - r.len + 1);
    r.addr = row_base + col;
    for (uint32_t k = 0; k < r.len; k++) {
      r.data.push_back(uint32_t(rng.next()));
      r.mask.push_back(rng.chance(0.15) ? rng.below(16) : 0);
    }
    todo.push_back(r);
  }

  dut->rst = 1;
  dut->mem_req = 0;
  dut->eval();
  uint64_t cycles = 0, init_cycle = 0;
  int reset_cycles = 10;
  bool req_up = false;
  double limit_ps = 2e9;   // 2 ms

  while (sched.now_ps < limit_ps) {
    // Settled outputs before the edge
    bool accept = dut->mem_req && dut->mem_ready;
    // Registers start random until the first edge of the reset
    bool settled = cycles > 2;
    bool take = settled && dut->mem_wdata_take;
    bool rvalid = settled && dut->mem_rdata_valid;
    uint32_t rdata = dut->mem_rdata;
    if (dut->rst && dut->mem_ready && cycles > 2) err.add("mem_ready during reset");

    std::vector<tb::Clock*> falling;
    auto rising = sched.advance(falling);
    bool rise = !rising.empty();

    if (rise) {
      // Read data as it stands at the pins at this edge
      uint32_t v = 0, m = 0;
      bool on = sdram.pin_data(sched.now_ps, v, m);
      uint32_t junk = uint32_t(rng.next());
      uint32_t in = on ? ((v & m) | (junk & ~m)) : junk;
      if (dut->sdram_dq__en) in = (dut->sdram_dq__out & dut->sdram_dq__en) | (in & ~dut->sdram_dq__en);
      dut->sdram_dq = in;
    }
    dut->clk = clk.level;
    dut->eval();
    if (!rise) continue;
    cycles++;

    // Pins launched at this edge reach the SDRAM at its clock edge, which
    // comes before the next mem_clk edge
    sdram.edge(sdram.t.sdram_edge_ps(sched.now_ps), clk.period_ps, dut->sdram_cke, dut->sdram_cs_n,
               dut->sdram_ras_n, dut->sdram_cas_n, dut->sdram_we_n, dut->sdram_ba, dut->sdram_a, dut->sdram_dqm,
               dut->sdram_dq__out, dut->sdram_dq__en != 0);

    if (accept && !todo.empty() && settled) {
      Request r = todo.front();
      todo.pop_front();
      if (r.we) {
        writes_pending.push_back(r);
      } else {
        for (uint32_t k = 0; k < r.len; k++) reads_pending.push_back({shadow[r.addr + k], known[r.addr + k]});
      }
      // Reads see every write accepted before them
      if (r.we)
        for (uint32_t k = 0; k < r.len; k++) {
          uint32_t& w = shadow[r.addr + k];
          for (int b = 0; b < 4; b++)
            if (!(r.mask[k] >> b & 1)) w = (w & ~(0xFFu << (8 * b))) | (r.data[k] & (0xFFu << (8 * b)));
          if (r.mask[k] == 0) known[r.addr + k] = true;
        }
      req_up = false;
    }
    if (take) {
      if (writes_pending.empty()) err.add("mem_wdata_take with no write accepted");
      else if (++write_word == writes_pending.front().len) {
        writes_pending.pop_front();
        write_word = 0;
      }
    }
    if (rvalid) {
      if (reads_pending.empty()) err.add(fmt("read word 0x%08x with no read outstanding", rdata));
      else {
        auto w = reads_pending.front();
        reads_pending.pop_front();
        if (w.second && w.first != rdata)
          err.add(fmt("read 0x%08x, expected 0x%08x (word %llu)", rdata, w.first, (unsigned long long)words_checked));
        words_checked++;
      }
    }
    if (!err.ok()) break;

    // Next inputs
    if (reset_cycles > 0 && --reset_cycles == 0) dut->rst = 0;
    if (dut->init_done && !init_cycle) init_cycle = cycles;
    if (!req_up && !todo.empty() && dut->init_done && rng.chance(0.6)) req_up = true;
    dut->mem_req = req_up;
    if (!todo.empty()) {
      dut->mem_we = todo.front().we;
      dut->mem_addr = todo.front().addr;
      dut->mem_len = todo.front().len;
    }
    if (!writes_pending.empty()) {
      dut->mem_wdata = writes_pending.front().data[write_word];
      dut->mem_wmask = writes_pending.front().mask[write_word];
    } else if (!todo.empty() && todo.front().we) {
      dut->mem_wdata = todo.front().data[0];
      dut->mem_wmask = todo.front().mask[0];
    }
    dut->eval();
    if (todo.empty() && writes_pending.empty() && reads_pending.empty()) break;
  }
  sdram.check_refresh(sched.now_ps);

  std::string why = err.first;
  if (why.empty() && !init_cycle) why = "init_done never rose";
  if (why.empty() && !todo.empty()) why = fmt("%zu requests never accepted", todo.size());
  if (why.empty() && !reads_pending.empty()) why = fmt("%zu read words never returned", reads_pending.size());
  if (why.empty() && !writes_pending.empty()) why = "write data never taken";
  std::printf("  board %.1f ns: %llu cycles, init after %.1f us, %llu refreshes, max gap %.2f us\n", board_ns,
              (unsigned long long)cycles, init_cycle * clk.period_ps / 1e6, (unsigned long long)sdram.refreshes,
              sdram.max_refresh_gap_ps / 1e6);
  dut->final();
  delete dut;
  delete ctx;
  return why;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  // Read delay D as the interface budget counts it: the clock pin's output
  // cell, both traces and the input buffer. The model holds the output cell
  // apart, so the traces and input buffer get the rest.
  const double clock_out = tb::SdramTiming{}.clock_out_ns;
  for (double delay : {4.5, 3.0, 6.0}) {
    uint64_t words = 0;
    std::string why = run(delay - clock_out, 40 + uint64_t(delay * 10), 3000, words);
    score.result(fmt("sdram.delay_%.1fns", delay), why.empty(), why);
  }
  return score.finish();
}
