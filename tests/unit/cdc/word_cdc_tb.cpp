// ============================================================================
// word_cdc_tb.cpp : word crossing never mixes two values
// ============================================================================

#include "Vword_cdc.h"
#include "tb_sim.h"
#include "verilated.h"

using tb::fmt;

// Values carry a check half, so a mix of two values is seen at once
static uint32_t encode(uint32_t n) { return (n & 0xFFFF) | ((~n & 0xFFFF) << 16); }
static bool valid_code(uint32_t v) { return v == 0 || ((v >> 16) ^ (v & 0xFFFF)) == 0xFFFF; }
static uint32_t decode(uint32_t v) { return v & 0xFFFF; }

struct WordRun {
  Vword_cdc* dut;
  tb::Rng rng;
  tb::Clock sclk, dclk;
  tb::Scheduler sched;
  tb::CaseErrors err;
  uint32_t counter = 1;
  uint32_t last_seen = 0;
  double change_prob = 0.2;
  int s_rst_cycles = 0, d_rst_cycles = 0;
  int updates = 0;

  WordRun(Vword_cdc* d, uint64_t seed, double smhz, double dmhz)
      : dut(d), rng(seed), sclk("src", smhz, 150, 100, 30), dclk("dst", dmhz, -220, 180, 65, 2100) {
    sched.add(&sclk);
    sched.add(&dclk);
  }

  void step() {
    std::vector<tb::Clock*> falling;
    auto rising = sched.advance(falling);
    bool s_edge = false, d_edge = false;
    for (auto* c : rising) {
      if (c == &sclk) s_edge = true;
      if (c == &dclk) d_edge = true;
    }
    dut->src_clk = sclk.level;
    dut->dst_clk = dclk.level;
    dut->eval();

    if (d_edge) {
      uint32_t v = dut->dst_value;
      if (!valid_code(v)) err.add(fmt("dst_value 0x%08x is a mix", v));
      else if (v != 0) {
        uint32_t n = decode(v);
        if (n < decode(last_seen) && last_seen != 0) err.add(fmt("value went back from %u to %u", decode(last_seen), n));
        if (n > counter) err.add(fmt("value %u ahead of source %u", n, counter));
        last_seen = v;
      }
      if (dut->dst_update) updates++;
      if (d_rst_cycles > 0 && --d_rst_cycles == 0) dut->dst_rst = 0;
    }
    if (s_edge) {
      if (s_rst_cycles > 0 && --s_rst_cycles == 0) dut->src_rst = 0;
      if (rng.chance(change_prob)) counter++;
      dut->src_value = encode(counter);
    }
    dut->eval();
  }

  void run_edges(uint64_t n) {
    uint64_t end = sclk.rising_edges + n;
    while (sclk.rising_edges < end) step();
  }

  bool converged(int edges) {
    change_prob = 0;
    for (int i = 0; i < edges; i++) {
      step();
      if (dut->dst_value == encode(counter)) { change_prob = 0.2; return true; }
    }
    change_prob = 0.2;
    return false;
  }
};

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  struct Setup { const char* name; double s, d; };
  const Setup setups[] = {{"dec90_to_mem133", 90, 133.333}, {"mem133_to_tx125", 133.333, 125}, {"mem133_to_dec90", 133.333, 90}};

  int seed = 1;
  for (const auto& s : setups) {
    auto* ctx = new VerilatedContext;
    auto* dut = new Vword_cdc(ctx);
    WordRun run(dut, 200 + seed++, s.s, s.d);
    std::string base = std::string("word_cdc.") + s.name;

    // Power-up reset, raised after a first evaluation so the model sees it
    dut->src_rst = 0; dut->dst_rst = 0; dut->src_value = encode(1); dut->eval();
    dut->src_rst = 1; dut->dst_rst = 1; dut->eval();
    run.s_rst_cycles = 3; run.d_rst_cycles = 5;
    run.run_edges(20);

    run.err = {};
    run.run_edges(5000);
    bool conv = run.converged(60);
    score.result(base + ".traffic", run.err.ok() && conv && run.updates > 100,
                 !run.err.ok() ? run.err.first : !conv ? "no convergence" : "too few updates");

    for (int side = 0; side < 2; side++) {
      for (int n = 0; n < 4; n++) {
        run.err = {};
        run.run_edges(200 + run.rng.below(300));
        // The destination's outputs change only at its own clock edges or
        // its own reset, so a source reset leaves them as they are until
        // the next destination edge
        uint32_t value_before = dut->dst_value;
        bool update_before = dut->dst_update;
        if (side == 0) { dut->src_rst = 1; run.s_rst_cycles = 1 + run.rng.below(6); }
        else           { dut->dst_rst = 1; run.d_rst_cycles = 1 + run.rng.below(6); }
        dut->eval();
        if (side == 0 && (dut->dst_value != value_before || dut->dst_update != update_before))
          run.err.add("dst_value changed by the source reset between destination edges");
        run.last_seen = 0;
        run.run_edges(300);
        conv = run.converged(60);
        score.result(base + fmt(".%s_reset_%d", side ? "dst" : "src", n), run.err.ok() && conv,
                     !run.err.ok() ? run.err.first : "no convergence after reset");
      }
    }
    dut->final();
    delete dut;
    delete ctx;
  }
  return score.finish();
}
