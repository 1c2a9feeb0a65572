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

  // A reset reaches the other side through a synchronizer, so that side
  // stops within a few of its own edges. After a read-side reset the writes
  // taken meanwhile are dropped with the rest. After a write-side reset the
  // reads meanwhile still return the oldest entries, and later writes queue
  // behind them.
  static constexpr int PEER_EDGES = 4;
  size_t stale = 0;
  uint64_t stale_until_r = 0, drop_until_w = 0;
  int w_since_rd_rst = -1, r_since_wr_rst = -1;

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
    bool wr_ready = dut->wr_ready, rd_valid = dut->rd_valid;

    auto rising = sched.advance(falling);
    bool w_edge = false, r_edge = false;
    for (auto* c : rising) {
      if (c == &wclk) w_edge = true;
      if (c == &rclk) r_edge = true;
    }
    dut->wr_clk = wclk.level;
    dut->rd_clk = rclk.level;

    // Port rules: a side stops at once for its own reset, and within
    // PEER_EDGES of its own edges for the other side's
    if (w_edge && dut->wr_rst && wr_ready) err.add(fmt("wr_ready high during wr_rst at %.0f ps", sched.now_ps));
    if (r_edge && dut->rd_rst && rd_valid) err.add(fmt("rd_valid high during rd_rst at %.0f ps", sched.now_ps));
    if (w_edge && w_since_rd_rst >= 0 && dut->rd_rst && ++w_since_rd_rst > PEER_EDGES && wr_ready)
      err.add(fmt("wr_ready high %d edges into rd_rst at %.0f ps", w_since_rd_rst, sched.now_ps));
    if (r_edge && r_since_wr_rst >= 0 && dut->wr_rst && ++r_since_wr_rst > PEER_EDGES && rd_valid)
      err.add(fmt("rd_valid high %d edges into wr_rst at %.0f ps", r_since_wr_rst, sched.now_ps));

    // A write that is kept comes after the handshake, which has emptied the
    // FIFO of every entry older than the last reset
    if (w_edge && w_take) {
      if (wclk.rising_edges > drop_until_w) {
        expected.erase(expected.begin(), expected.begin() + stale);
        stale = 0;
        expected.push_back(dut->wr_data);
      }
      writes++;
    }
    if (r_edge && r_take && stale > 0 && rclk.rising_edges > stale_until_r) {
      expected.erase(expected.begin(), expected.begin() + stale);
      stale = 0;
    }
    if (r_edge && r_take) {
      if (stale > 0) stale--;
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
    if (!w_edge && write_flags() != w_flags) err.add(fmt("write flags changed between wr_clk edges at %.0f ps", sched.now_ps));
    if (!r_edge && read_flags() != r_flags) err.add(fmt("read flags changed between rd_clk edges at %.0f ps", sched.now_ps));
    w_flags = write_flags();
    r_flags = read_flags();
  }

  // Each side's flags change only at its own clock edges or its own reset
  int w_flags = -1, r_flags = -1;
  int write_flags() { return dut->wr_ready | dut->wr_full << 1 | dut->wr_afull << 2; }
  int read_flags() { return dut->rd_valid | dut->rd_empty << 1; }

  // Either side's reset empties the FIFO
  void reset_side(bool write_side, int cycles) {
    int other = write_side ? read_flags() : write_flags();
    if (write_side) {
      if (!dut->wr_rst) r_since_wr_rst = 0;
      dut->wr_rst = 1;
      wr_rst_cycles = cycles;
    } else {
      if (!dut->rd_rst) w_since_rd_rst = 0;
      dut->rd_rst = 1;
      rd_rst_cycles = cycles;
    }
    dut->eval();
    if ((write_side ? read_flags() : write_flags()) != other)
      err.add(fmt("%s flags changed by the %s reset between clock edges", write_side ? "read" : "write",
                  write_side ? "write" : "read"));
    if (write_side) {
      w_flags = write_flags();
      stale = expected.size();
      stale_until_r = rclk.rising_edges + PEER_EDGES + 1;
      drop_until_w = 0;
    } else {
      r_flags = read_flags();
      expected.clear();
      stale = 0;
      drop_until_w = wclk.rising_edges + PEER_EDGES + 1;
    }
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

    // Power-up reset of both sides, raised after a first evaluation so that
    // the model sees its edge
    dut->wr_rst = 0; dut->rd_rst = 0; dut->wr_en = 0; dut->rd_en = 0;
    dut->wr_data = run.mix(run.next_value++);
    dut->eval();
    dut->wr_rst = 1; dut->rd_rst = 1;
    dut->eval();
    run.w_flags = run.write_flags();
    run.r_flags = run.read_flags();
    run.wr_rst_cycles = 4; run.rd_rst_cycles = 5;
    run.run_edges(20);
    bool live = run.wait_ready(80);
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

    // Resets of either side in quick succession, many of them during the
    // handshake of the one before
    run.err = {};
    for (int n = 0; n < 40; n++) {
      run.run_edges(run.rng.below(30));
      run.reset_side(run.rng.chance(0.5), 1 + run.rng.below(4));
    }
    run.run_edges(80);
    ok = run.wait_ready(80);
    run.run_edges(800);
    score.result(base + ".reset_storm", ok && run.err.ok(), ok ? run.err.first : "no transfer after the resets");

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
