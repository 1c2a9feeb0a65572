// ============================================================================
// reg_cdc_tb.cpp : register crossing, timeouts and one-sided resets
// ============================================================================

#include <deque>
#include <map>

#include "Vreg_cdc.h"
#include "tb_sim.h"
#include "verilated.h"

using tb::fmt;

// ----------------------------------------------------------------------------
// Host issues one request at a time; the domain answers after a delay
// ----------------------------------------------------------------------------
struct RegRun {
  Vreg_cdc* dut;
  tb::Rng rng;
  tb::Clock hclk, dclk;
  tb::Scheduler sched;
  tb::CaseErrors err;

  // Domain register file and the answer it will give
  std::map<uint32_t, uint32_t> regs;
  int ack_delay = -1;            // domain cycles until d_ack, -1 none pending
  uint32_t ack_data = 0;
  int max_delay = 8;
  bool domain_hung = false;

  // Host side bookkeeping
  bool outstanding = false;
  bool out_we = false;
  uint32_t out_addr = 0, out_wdata = 0;
  uint64_t out_issue_edge = 0;
  int domain_reqs_for_out = 0;
  uint32_t domain_answer = 0;
  bool domain_answered = false;
  int responses = 0, errors = 0, ok_reads = 0;
  bool stop_requests = false;
  bool issue_now = false;
  int h_rst_cycles = 0, d_rst_cycles = 0;

  RegRun(Vreg_cdc* d, uint64_t seed, double dmhz)
      : dut(d), rng(seed), hclk("host", 100.0, 200, 150, 45), dclk("dom", dmhz, -300, 100, 70, 777) {
    sched.add(&hclk);
    sched.add(&dclk);
  }

  uint32_t value_of(uint32_t addr) {
    auto it = regs.find(addr);
    return it == regs.end() ? (addr * 0x01000193u) ^ 0xA5A50000u : it->second;
  }

  void step() {
    std::vector<tb::Clock*> falling;
    bool h_req = dut->h_req, h_resp = dut->h_resp, h_err = dut->h_resp_err;
    uint32_t h_rdata = dut->h_rdata;
    bool h_in_reset = dut->h_in_reset;
    bool d_req = dut->d_req, d_we = dut->d_we;
    uint32_t d_addr = dut->d_addr, d_wdata = dut->d_wdata;
    bool any_rst = dut->h_rst || dut->d_rst;

    auto rising = sched.advance(falling);
    bool h_edge = false, d_edge = false;
    for (auto* c : rising) {
      if (c == &hclk) h_edge = true;
      if (c == &dclk) d_edge = true;
    }
    dut->h_clk = hclk.level;
    dut->d_clk = dclk.level;

    // Domain side
    if (d_edge) {
      if (d_req && dut->d_rst) err.add("d_req while the domain is in reset");
      if (d_req) {
        if (!outstanding) err.add(fmt("d_req for addr 0x%03x with no request outstanding", d_addr));
        else if (d_addr != out_addr || d_we != out_we || (d_we && d_wdata != out_wdata))
          err.add(fmt("d_req fields addr 0x%03x we %d, expected 0x%03x we %d", d_addr, d_we, out_addr, out_we));
        domain_reqs_for_out++;
        if (domain_reqs_for_out > 1) err.add("request delivered twice");
        if (d_we) regs[d_addr] = d_wdata;
        domain_answer = value_of(d_addr);
        domain_answered = true;
        if (!domain_hung) ack_delay = rng.below(max_delay + 1);
      }
    }

    // Host side
    if (h_edge) {
      if (h_resp) {
        responses++;
        if (!outstanding) err.add("response with no request outstanding");
        else if (!h_err) {
          if (!domain_answered) err.add("ok response without a domain access");
          else if (!out_we && h_rdata != domain_answer)
            err.add(fmt("read 0x%03x returned 0x%08x, domain gave 0x%08x", out_addr, h_rdata, domain_answer));
          if (!out_we) ok_reads++;
        } else {
          errors++;
        }
        outstanding = false;
      }
      // A request that meets h_in_reset is answered by the caller, not here
      if (h_req && h_in_reset) outstanding = false;
      // A refused request is answered next cycle; a reset also drops it
      if (any_rst && outstanding) outstanding = false;
    }

    dut->eval();

    if (d_edge) {
      dut->d_ack = 0;
      if (d_rst_cycles > 0 && --d_rst_cycles == 0) dut->d_rst = 0;
      if (dut->d_rst) ack_delay = -1;
      if (ack_delay == 0) {
        dut->d_ack = 1;
        dut->d_rdata = domain_answer;
        ack_delay = -1;
      } else if (ack_delay > 0) {
        ack_delay--;
      }
    }
    if (h_edge) {
      dut->h_req = 0;
      if (h_rst_cycles > 0 && --h_rst_cycles == 0) dut->h_rst = 0;
      bool can = !outstanding && !dut->h_in_reset && !dut->h_rst && !dut->d_rst && !stop_requests;
      if (can && (issue_now || rng.chance(0.3))) {
        issue_now = false;
        outstanding = true;
        out_we = rng.chance(0.4);
        out_addr = (rng.below(16) * 4) & 0xFFF;
        out_wdata = uint32_t(rng.next());
        domain_reqs_for_out = 0;
        domain_answered = false;
        dut->h_req = 1;
        dut->h_we = out_we;
        dut->h_addr = out_addr;
        dut->h_wdata = out_wdata;
      }
    }
    dut->eval();
  }

  void run_edges(uint64_t n) {
    uint64_t end = hclk.rising_edges + n;
    while (hclk.rising_edges < end) step();
  }
};

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  tb::Score score;
  const double domains[] = {133.333, 90.0, 125.0};
  const char* names[] = {"mem133", "dec90", "tx125"};

  for (int k = 0; k < 3; k++) {
    auto* ctx = new VerilatedContext;
    auto* dut = new Vreg_cdc(ctx);
    RegRun run(dut, 100 + k, domains[k]);
    std::string base = std::string("reg_cdc.") + names[k];

    dut->h_rst = 1; dut->d_rst = 1; dut->eval();
    run.h_rst_cycles = 4; run.d_rst_cycles = 6;
    run.run_edges(30);

    // Normal traffic: every request answered once, data right
    run.err = {};
    run.run_edges(5000);
    score.result(base + ".traffic", run.err.ok() && run.ok_reads > 50,
                 run.err.ok() ? fmt("only %d good reads", run.ok_reads) : run.err.first);

    // Slow domain: answers past the timeout become errors
    run.err = {};
    run.max_delay = 120;
    int err_before = run.errors;
    run.run_edges(6000);
    run.max_delay = 8;
    run.run_edges(800);
    score.result(base + ".timeout", run.err.ok() && run.errors > err_before,
                 run.err.ok() ? "no timeout seen" : run.err.first);

    // Hung domain: the host side must still answer
    run.err = {};
    run.domain_hung = true;
    int resp_before = run.responses;
    run.run_edges(900);
    run.stop_requests = true;
    run.run_edges(150);
    bool answered = run.responses > resp_before && !run.outstanding;
    run.stop_requests = false;
    run.domain_hung = false;
    // A domain reset recovers from the hang
    dut->d_rst = 1; dut->eval(); run.d_rst_cycles = 5; run.outstanding = false;
    run.run_edges(60);
    run.ok_reads = 0;
    run.run_edges(1500);
    score.result(base + ".hung_domain", run.err.ok() && answered && run.ok_reads > 5,
                 !run.err.ok() ? run.err.first : !answered ? "request never answered" : "no recovery after domain reset");

    // One-sided resets in mid-traffic, request in the first cycle after.
    // The domain answers within two cycles here, as the units do.
    run.max_delay = 2;
    for (int side = 0; side < 2; side++) {
      for (int n = 0; n < 5; n++) {
        run.err = {};
        run.run_edges(100 + run.rng.below(200));
        if (side == 0) { dut->h_rst = 1; run.h_rst_cycles = 1 + run.rng.below(8); }
        else           { dut->d_rst = 1; run.d_rst_cycles = 1 + run.rng.below(8); }
        dut->eval();
        // A request cut by the reset gets no answer from the crossing
        run.outstanding = false;
        // Wait for h_in_reset to fall, then issue in that very cycle
        int guard = 0;
        while ((dut->h_in_reset || dut->h_rst || dut->d_rst) && guard++ < 200) run.step();
        run.issue_now = true;
        run.ok_reads = 0;
        int before = run.responses;
        run.run_edges(400);
        bool ok = run.err.ok() && run.responses > before && run.ok_reads > 0 && guard < 200;
        score.result(base + fmt(".%s_reset_%d", side == 0 ? "host" : "domain", n), ok,
                     !run.err.ok() ? run.err.first : guard >= 200 ? "h_in_reset stuck" : "no good read after reset");
      }
    }

    // Late acknowledge across a host reset: d_ack may come any cycle after
    // d_req, so an answer to a request cut by the reset must not be matched
    // to the next request
    run.err = {};
    run.max_delay = 10;
    for (int n = 0; n < 8; n++) {
      run.run_edges(50 + run.rng.below(50));
      dut->h_rst = 1; run.h_rst_cycles = 1; dut->eval();
      run.outstanding = false;
      int guard = 0;
      while ((dut->h_in_reset || dut->h_rst) && guard++ < 200) run.step();
      run.issue_now = true;
      run.run_edges(100);
    }
    run.max_delay = 2;
    score.result(base + ".late_ack_after_reset", run.err.ok(), run.err.first);

    // h_in_reset must be high while either side is in reset
    run.err = {};
    bool flag_ok = true;
    dut->d_rst = 1; dut->eval(); run.d_rst_cycles = 20; run.outstanding = false;
    for (int i = 0; i < 30; i++) { run.step(); if (dut->d_rst && !dut->h_in_reset) flag_ok = false; }
    run.run_edges(100);
    score.result(base + ".in_reset_flag", flag_ok && run.err.ok(), flag_ok ? run.err.first : "h_in_reset low during domain reset");

    dut->final();
    delete dut;
    delete ctx;
  }
  return score.finish();
}
