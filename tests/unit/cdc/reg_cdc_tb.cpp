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
struct Request {
  bool we = false;
  uint32_t addr = 0, wdata = 0;
  int delivered = 0;              // d_req pulses seen for it
  uint32_t answer = 0;            // what the domain gave at its d_req
  uint64_t deadline = UINT64_MAX; // last domain edge it may still arrive on
};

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
  int next_delay = -1;           // delay for the next request only
  bool domain_hung = false;
  bool block_rst = false;        // block reset that the crossing does not see

  // Host side bookkeeping. A request that timed out may still reach the
  // domain once; one cut by a reset only within a few domain edges.
  bool outstanding = false;
  Request out;
  std::deque<Request> abandoned;
  int responses = 0, errors = 0, ok_reads = 0, ok_answers = 0;
  bool stop_requests = false;
  bool issue_now = false;
  bool read_only = false;
  int h_rst_cycles = 0, d_rst_cycles = 0;
  int h_edges_since_d_rst = -1;
  bool last_error = false;
  uint64_t last_response_edge = 0;

  static constexpr int RESET_SEEN_EDGES = 4;   // host edges for a domain reset to show
  static constexpr int CUT_DOMAIN_EDGES = 6;   // domain edges a cut request may still arrive

  RegRun(Vreg_cdc* d, uint64_t seed, double dmhz)
      : dut(d), rng(seed), hclk("host", 100.0, 200, 150, 45), dclk("dom", dmhz, -300, 100, 70, 777) {
    sched.add(&hclk);
    sched.add(&dclk);
  }

  uint32_t value_of(uint32_t addr) {
    auto it = regs.find(addr);
    return it == regs.end() ? (addr * 0x01000193u) ^ 0xA5A50000u : it->second;
  }

  bool same(const Request& r, bool we, uint32_t addr, uint32_t wdata) {
    return r.addr == addr && r.we == we && (!we || r.wdata == wdata);
  }

  // Requests the crossing may no longer deliver after a reset
  void cut_requests() {
    uint64_t deadline = dclk.rising_edges + CUT_DOMAIN_EDGES;
    if (outstanding) {
      out.deadline = deadline;
      abandoned.push_back(out);
      outstanding = false;
    }
    for (auto& r : abandoned) r.deadline = std::min(r.deadline, deadline);
  }

  void step() {
    std::vector<tb::Clock*> falling;
    bool h_resp = dut->h_resp, h_err = dut->h_resp_err;
    uint32_t h_rdata = dut->h_rdata;
    bool h_in_reset = dut->h_in_reset;
    bool d_req = dut->d_req, d_we = dut->d_we;
    uint32_t d_addr = dut->d_addr, d_wdata = dut->d_wdata;

    auto rising = sched.advance(falling);
    bool h_edge = false, d_edge = false;
    for (auto* c : rising) {
      if (c == &hclk) h_edge = true;
      if (c == &dclk) d_edge = true;
    }
    dut->h_clk = hclk.level;
    dut->d_clk = dclk.level;

    // Domain side: each d_req belongs to the current request or to one that
    // the host gave up, and the block has answered the one before it
    if (d_edge) {
      while (!abandoned.empty() && abandoned.front().deadline < dclk.rising_edges) abandoned.pop_front();
      if (d_req && dut->d_rst) err.add("d_req while the domain is in reset");
      if (d_req) {
        Request* match = nullptr;
        if (outstanding && same(out, d_we, d_addr, d_wdata) && out.delivered == 0) match = &out;
        for (auto& r : abandoned)
          if (!match && r.delivered == 0 && same(r, d_we, d_addr, d_wdata)) match = &r;
        if (!match)
          err.add(fmt("d_req for addr 0x%03x we %d matches no request that may still arrive", d_addr, d_we));
        if (ack_delay >= 0) err.add("d_req before the block answered the one before");
        if (d_we) regs[d_addr] = d_wdata;
        uint32_t answer = value_of(d_addr);
        if (match) { match->delivered++; match->answer = answer; }
        ack_data = answer;
        if (!domain_hung && !block_rst) {
          ack_delay = next_delay >= 0 ? next_delay : int(rng.below(max_delay + 1));
          next_delay = -1;
        }
      }
    }

    // Host side
    if (h_edge) {
      if (h_edges_since_d_rst >= 0) h_edges_since_d_rst++;
      if (h_resp) {
        responses++;
        last_response_edge = hclk.rising_edges;
        last_error = h_err;
        if (!outstanding) err.add("response with no request outstanding");
        else if (!h_err) {
          if (out.delivered != 1) err.add(fmt("ok response, request delivered %d times", out.delivered));
          else if (!out.we && h_rdata != out.answer)
            err.add(fmt("read 0x%03x returned 0x%08x, domain gave 0x%08x", out.addr, h_rdata, out.answer));
          if (!out.we) ok_reads++;
          ok_answers++;
        } else {
          errors++;
          abandoned.push_back(out);
        }
        outstanding = false;
      }
      // A request that meets h_in_reset is answered by the caller
      if ((h_in_reset || dut->h_rst) && outstanding) cut_requests();
    }

    dut->eval();

    if (d_edge) {
      dut->d_ack = 0;
      if (d_rst_cycles > 0 && --d_rst_cycles == 0) dut->d_rst = 0;
      if (dut->d_rst || block_rst) ack_delay = -1;
      if (ack_delay == 0) {
        dut->d_ack = 1;
        dut->d_rdata = ack_data;
        ack_delay = -1;
      } else if (ack_delay > 0) {
        ack_delay--;
      }
    }
    if (h_edge) {
      dut->h_req = 0;
      if (h_rst_cycles > 0 && --h_rst_cycles == 0) dut->h_rst = 0;
      bool can = !outstanding && !dut->h_in_reset && !dut->h_rst && !stop_requests;
      if (can && (issue_now || rng.chance(0.3))) {
        issue_now = false;
        outstanding = true;
        out = Request();
        out.we = !read_only && rng.chance(0.4);
        out.addr = (rng.below(16) * 4) & 0xFFF;
        out.wdata = uint32_t(rng.next());
        dut->h_req = 1;
        dut->h_we = out.we;
        dut->h_addr = out.addr;
        dut->h_wdata = out.wdata;
      }
    }
    dut->eval();
  }

  void run_edges(uint64_t n) {
    uint64_t end = hclk.rising_edges + n;
    while (hclk.rising_edges < end) step();
  }

  void reset_domain(int cycles) {
    dut->d_rst = 1;
    dut->eval();
    d_rst_cycles = cycles;
    h_edges_since_d_rst = 0;
    ack_delay = -1;
  }

  void reset_host(int cycles) {
    dut->h_rst = 1;
    dut->eval();
    h_rst_cycles = cycles;
    cut_requests();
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

    // Power-up reset, raised after a first evaluation so the model sees it
    dut->h_rst = 0; dut->d_rst = 0; dut->eval();
    dut->h_rst = 1; dut->d_rst = 1; dut->eval();
    run.h_rst_cycles = 4; run.d_rst_cycles = 6;
    run.run_edges(60);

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
    run.reset_domain(5);
    run.run_edges(60);
    run.ok_reads = 0;
    run.run_edges(1500);
    score.result(base + ".hung_domain", run.err.ok() && answered && run.ok_reads > 5,
                 !run.err.ok() ? run.err.first : !answered ? "request never answered" : "no recovery after domain reset");

    // A block held in a reset of its own drops the requests it gets. They
    // time out, and once the block is out of reset the crossing serves
    // every access again, with no reset of its own.
    run.err = {};
    run.max_delay = 2;
    run.run_edges(200);
    run.block_rst = true;
    resp_before = run.responses;
    run.run_edges(600);
    answered = run.responses > resp_before;
    run.block_rst = false;
    run.run_edges(500);
    {
      int ok_before = run.ok_answers, err_now = run.errors;
      run.run_edges(1500);
      bool served = run.ok_answers > ok_before + 50 && run.errors == err_now;
      score.result(base + ".block_reset_drop", run.err.ok() && answered && served,
                   !run.err.ok() ? run.err.first : !answered ? "requests during the block reset never answered"
                   : fmt("%d accesses after the block reset, %d of them failed", run.ok_answers - ok_before +
                         run.errors - err_now, run.errors - err_now));
    }

    // A request answered past its timeout, and the next request sent at once
    // after the timeout: the late answer must not answer it, and the next
    // request is served with its own data
    run.err = {};
    run.read_only = true;
    int late_cases = 0, late_good = 0;
    int late_delay = int(85 * domains[k] / 100.0);
    auto issue_and_wait = [&](int limit) {
      run.stop_requests = false;
      run.issue_now = true;
      while (!run.outstanding) run.step();
      run.stop_requests = true;
      uint64_t end = run.hclk.rising_edges + limit;
      while (run.outstanding && run.hclk.rising_edges < end) run.step();
    };
    for (int n = 0; n < 8; n++) {
      run.run_edges(100 + run.rng.below(100));
      run.stop_requests = true;
      run.run_edges(150);
      run.next_delay = late_delay;
      issue_and_wait(100);
      if (run.last_error) {
        late_cases++;
        issue_and_wait(150);
        if (!run.last_error) late_good++;
      }
      run.stop_requests = false;
    }
    run.read_only = false;
    run.run_edges(300);
    score.result(base + ".late_answer_then_new_request", run.err.ok() && late_cases >= 6 && late_good == late_cases,
                 !run.err.ok() ? run.err.first : fmt("%d of %d requests after a timeout failed", late_cases - late_good,
                                                     late_cases));

    // One-sided resets in mid-traffic, request in the first cycle after.
    // The domain answers within two cycles here, as the units do.
    run.max_delay = 2;
    for (int side = 0; side < 2; side++) {
      for (int n = 0; n < 5; n++) {
        run.err = {};
        run.run_edges(100 + run.rng.below(200));
        if (side == 0) run.reset_host(1 + run.rng.below(8));
        else           run.reset_domain(1 + run.rng.below(8));
        // Wait for h_in_reset to rise and fall, then issue in that very cycle
        int guard = 0;
        while (!dut->h_in_reset && guard++ < 50) run.step();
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
      run.reset_host(1);
      int guard = 0;
      while ((dut->h_in_reset || dut->h_rst) && guard++ < 200) run.step();
      run.issue_now = true;
      run.run_edges(100);
    }
    run.max_delay = 2;
    score.result(base + ".late_ack_after_reset", run.err.ok(), run.err.first);

    // h_in_reset rises within a few host edges of a domain reset, through
    // the synchronizer, and stays high while the domain is in reset
    run.err = {};
    bool flag_ok = true;
    run.reset_domain(20);
    for (int i = 0; i < 30; i++) {
      run.step();
      if (dut->d_rst && !dut->h_in_reset && run.h_edges_since_d_rst > RegRun::RESET_SEEN_EDGES) flag_ok = false;
    }
    run.run_edges(100);
    score.result(base + ".in_reset_flag", flag_ok && run.err.ok(), flag_ok ? run.err.first : "h_in_reset low during domain reset");

    dut->final();
    delete dut;
    delete ctx;
  }
  return score.finish();
}
