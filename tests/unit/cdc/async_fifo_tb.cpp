// ============================================================================
// async_fifo_tb.cpp : dual-clock FIFO under drift and one-sided resets
// ============================================================================

#include <deque>

#include "Vasync_fifo.h"
#include "tb_sim.h"
#include "verilated.h"

using tb::fmt;

// ----------------------------------------------------------------------------
// One run: traffic, one-sided resets, drain
// ----------------------------------------------------------------------------
struct FifoRun {
  Vasync_fifo* dut;
  tb::Rng rng;
  tb::Clock wclk, rclk;
  tb::Scheduler sched;
  std::deque<uint32_t> expected;
  uint32_t next_value = 1;
  tb::CaseErrors err;
  uint64_t reads = 0, writes = 0;

  // Traffic knobs
  double write_prob = 0.7, read_prob = 0.7;
  bool writing = true;

  // Reset state as driven
  int wr_rst_cycles = 0, rd_rst_cycles = 0;
  bool first_write_after_reset = false, first_read_after_reset = false;
  uint64_t last_release_edge_w = 0;
  int since_release = -1;

  FifoRun(Vasync_fifo* d, uint64_t seed, double wmhz, double rmhz)
      : dut(d), rng(seed), wclk("wr", wmhz, 300, 150, 40), rclk("rd", rmhz, -250, 200, 55, 1300) {
    sched.add(&wclk);
    sched.add(&rclk);
  }

  uint32_t mix(uint32_t v) { return (v * 2654435761u) ^ (v >> 7); }

  void step() {
    std::vector<tb::Clock*> falling;

    // Settled outputs before the edge decide the transfers
    bool w_take = dut->wr_en && dut->wr_ready;
    bool r_take = dut->rd_en && dut->rd_valid;
    uint32_t r_data = dut->rd_data;
    bool any_rst = dut->wr_rst || dut->rd_rst;
    bool wr_ready = dut->wr_ready, rd_valid = dut->rd_valid;

    auto rising = sched.advance(falling);
    bool w_edge = false, r_edge = false;
    for (auto* c : rising) {
      if (c == &wclk) w_edge = true;
      if (c == &rclk) r_edge = true;
    }
    dut->wr_clk = wclk.level;
    dut->rd_clk = rclk.level;

    // Port rules while any side is in reset
    if (w_edge && any_rst && wr_ready) err.add(fmt("wr_ready high during reset at %.0f ps", sched.now_ps));
    if (r_edge && any_rst && rd_valid) err.add(fmt("rd_valid high during reset at %.0f ps", sched.now_ps));

    if (w_edge && w_take) {
      expected.push_back(dut->wr_data);
      writes++;
    }
    if (r_edge && r_take) {
      if (expected.empty())
        err.add(fmt("read 0x%08x with nothing outstanding", r_data));
      else if (expected.front() != r_data)
        err.add(fmt("read 0x%08x, expected 0x%08x (read %llu)", r_data, expected.front(),
                    (unsigned long long)reads));
      if (!expected.empty()) expected.pop_front();
      reads++;
    }

    dut->eval();

    // Drive the next inputs
    if (w_edge) {
      if (wr_rst_cycles > 0 && --wr_rst_cycles == 0) {
        dut->wr_rst = 0;
        first_write_after_reset = true;
      }
      if (w_take) dut->wr_data = mix(next_value++);
      dut->wr_en = writing && (first_write_after_reset || rng.chance(write_prob));
      first_write_after_reset = false;
    }
    if (r_edge) {
      if (rd_rst_cycles > 0 && --rd_rst_cycles == 0) {
        dut->rd_rst = 0;
        first_read_after_reset = true;
      }
      dut->rd_en = first_read_after_reset || rng.chance(read_prob);
      first_read_after_reset = false;
    }
    dut->eval();
  }

  // Either side's reset empties the FIFO at once
  void reset_side(bool write_side, int cycles) {
    if (write_side) { dut->wr_rst = 1; wr_rst_cycles = cycles; }
    else            { dut->rd_rst = 1; rd_rst_cycles = cycles; }
    dut->eval();
    expected.clear();
  }

  void run_edges(uint64_t n) {
    uint64_t end = wclk.rising_edges + n;
    while (wclk.rising_edges < end) step();
  }

  // Liveness after a reset: writes flow again within a bounded time
  bool wait_ready(int max_edges) {
    uint64_t end = wclk.rising_edges + max_edges;
    while (wclk.rising_edges < end) {
      step();
      if (dut->wr_ready && !dut->wr_rst && !dut->rd_rst) return true;
    }
    return false;
  }
};

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  std::string variant = tb::arg_value(argc, argv, "variant", "fifo");

  struct Setup { const char* name; double wmhz, rmhz; uint64_t seed; };
  const Setup setups[] = {
      {"rx125_to_mem133", 125.0, 133.333, 11},
      {"mem133_to_dec90", 133.333, 90.0, 12},
      {"dec90_to_host100", 90.0, 100.0, 13},
      {"host100_to_mem133", 100.0, 133.333, 14},
  };

  for (const auto& s : setups) {
    auto* ctx = new VerilatedContext;
    auto* dut = new Vasync_fifo(ctx);
    FifoRun run(dut, s.seed, s.wmhz, s.rmhz);
    std::string base = variant + "." + s.name;

    // Power-up reset of both sides
    dut->wr_rst = 1; dut->rd_rst = 1; dut->wr_en = 0; dut->rd_en = 0;
    dut->wr_data = run.mix(run.next_value++);
    dut->eval();
    run.wr_rst_cycles = 4; run.rd_rst_cycles = 5;
    run.run_edges(20);
    bool live = run.wait_ready(40);
    score.result(base + ".reset_release", live && run.err.ok(),
                 live ? run.err.first : "wr_ready never rose after reset");

    // Plain traffic, then bursty traffic that fills and empties
    run.err = {};
    run.run_edges(4000);
    run.write_prob = 0.95; run.read_prob = 0.2;
    run.run_edges(3000);
    run.write_prob = 0.2; run.read_prob = 0.95;
    run.run_edges(3000);
    run.write_prob = 0.7; run.read_prob = 0.7;
    score.result(base + ".traffic", run.err.ok() && run.reads > 1000, run.err.ok() ? "too few reads" : run.err.first);

    // One-sided resets in mid-traffic
    for (int side = 0; side < 2; side++) {
      for (int k = 0; k < 6; k++) {
        run.err = {};
        uint64_t reads_before = run.reads;
        run.run_edges(200 + run.rng.below(300));
        run.reset_side(side == 0, 1 + run.rng.below(12));
        run.run_edges(60);
        bool ok = run.wait_ready(60);
        run.run_edges(400);
        std::string why = !ok ? "no transfer after reset" : run.err.first;
        if (ok && run.err.ok() && run.reads == reads_before) { ok = false; why = "no reads after reset"; }
        score.result(base + fmt(".%s_reset_%d", side == 0 ? "wr" : "rd", k), ok && run.err.ok(), why);
      }
    }

    // Overlapping resets of both sides
    run.err = {};
    run.run_edges(300);
    run.reset_side(true, 7);
    run.run_edges(3);
    run.reset_side(false, 9);
    run.run_edges(80);
    bool ok = run.wait_ready(60);
    run.run_edges(500);
    score.result(base + ".both_reset", ok && run.err.ok(), ok ? run.err.first : "no transfer after reset");

    // Drain: everything written must come out
    run.err = {};
    run.writing = false;
    run.read_prob = 1.0;
    run.run_edges(2000);
    bool drained = run.expected.empty();
    score.result(base + ".drain", drained && run.err.ok(),
                 drained ? run.err.first : fmt("%zu words never read", run.expected.size()));

    dut->final();
    delete dut;
    delete ctx;
  }
  return score.finish();
}
