// ============================================================================
// sdram_model.h : 256 Mbit x32 SDR SDRAM with timing checks
// ============================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "tb_sim.h"

namespace tb {

// ----------------------------------------------------------------------------
// Assumed datasheet figures (CL3 at 133.33 MHz)
// ----------------------------------------------------------------------------
struct SdramTiming {
  double tRCD_ns    = 15.0;
  double tRP_ns     = 15.0;
  double tRAS_ns    = 42.0;
  double tRC_ns     = 60.0;
  double tRFC_ns    = 66.0;
  int    tWR_clk    = 2;
  int    tMRD_clk   = 2;
  double tAC_ns     = 5.4;      // clock to data out
  double tOH_ns     = 2.7;      // data out hold
  double board_ns   = 4.5;      // both traces and the input buffer
  double powerup_us = 200.0;
  double refresh_us = 64000.0 / 8192.0;
  int    refresh_slack = 8;     // refreshes that may be postponed

  // SDRAM clock pin: PLL B's second output (CPHASE 3, FPHASE 6 against
  // CLKOP's CPHASE 2 at a 1.5 ns VCO period) and its output cell. The
  // output cell delay is an assumed figure, not taken from a datasheet.
  double pll_lag_ns   = 2.625;
  double clock_out_ns = 1.0;

  // Time at which the SDRAM sees the clock edge that follows a mem_clk edge
  double sdram_edge_ps(double mem_edge_ps) const { return mem_edge_ps + (pll_lag_ns + clock_out_ns) * 1e3; }
};

// Read data as seen at the FPGA pins: valid from 'from' to 'until'
struct ReadBeat {
  double from_ps, until_ps;
  uint32_t data;
  uint32_t mask;   // bytes driven (DQM low two edges before)
};

class SdramModel {
 public:
  SdramTiming t;
  CaseErrors* err = nullptr;
  std::vector<uint32_t> mem;

  // Statistics
  uint64_t refreshes = 0, reads = 0, writes = 0, activates = 0;
  double first_refresh_ps = -1;
  double max_refresh_gap_ps = 0;

  SdramModel() : mem(4u * 4096u * 512u, 0) {}

  // ---- called at every rising edge of the SDRAM clock ----
  // now_ps is the time of that edge at the SDRAM (sdram_edge_ps). Pins as
  // the SDRAM sees them at this edge. fpga_drives: DQ driven by the FPGA.
  // Read data is scheduled into 'beats'.
  void edge(double now_ps, double period_ps, bool cke, bool cs_n, bool ras_n, bool cas_n, bool we_n,
            uint32_t ba, uint32_t a, uint32_t dqm, uint32_t dq, bool fpga_drives) {
    edge_count++;
    dqm_hist[edge_count % 4] = dqm;
    int cmd = (!cke || cs_n) ? 7 : (ras_n << 2) | (cas_n << 1) | we_n;

    // A write burst takes a beat at every edge that brings no new command
    // of its own kind; BURST TERMINATE, PRECHARGE and READ end it first
    if (wr_active && cmd != 4 && cmd != 6 && cmd != 2 && cmd != 5) write_beat(now_ps, dq, dqm, fpga_drives);
    else if (cmd == 6 || cmd == 2 || cmd == 5) wr_active = false;

    // Read data launched at this edge
    launch_read(now_ps, period_ps);

    // Bus contention: the FPGA drives while read data from this edge or the
    // one before is on the bus
    if (fpga_drives && launched_at < (1ull << 62) && (launched_at == edge_count || launched_at + 1 == edge_count))
      add(now_ps, "DQ driven by the FPGA while the SDRAM drives read data");

    if (!cke) {
      if (mode_set) add(now_ps, "CKE low after initialization");
      return;
    }
    switch (cmd) {
      case 7: break;                                        // NOP or deselect
      case 3: activate(now_ps, ba, a & 0xFFF); break;       // ACTIVE
      case 5: read_cmd(now_ps, ba, a); break;               // READ
      case 4: write_cmd(now_ps, ba, a, dq, dqm, fpga_drives); break;  // WRITE
      case 2: precharge(now_ps, ba, a & 0x400); break;      // PRECHARGE
      case 1: refresh(now_ps); break;                       // AUTO REFRESH
      case 0: load_mode(now_ps, a); break;                  // LOAD MODE
      case 6: cut_reads(edge_count + cas_latency - 1); break;  // BURST TERMINATE
    }
  }

  // Read data at the FPGA pins at time now (value, driven)
  bool pin_data(double now_ps, uint32_t& value, uint32_t& driven_mask) {
    while (!beats.empty() && beats.front().until_ps <= now_ps) beats.pop_front();
    for (auto& b : beats)
      if (b.from_ps <= now_ps && now_ps < b.until_ps) {
        value = b.data;
        driven_mask = b.mask;
        return true;
      }
    return false;
  }

  bool initialized() const { return mode_set && refreshes >= 2; }

  // Refresh deadline: at most refresh_slack refreshes behind the average
  void check_refresh(double now_ps) {
    if (first_refresh_ps < 0 || !mode_set) return;
    double owed = (now_ps - first_refresh_ps) / (t.refresh_us * 1e6);
    if (double(refreshes) + t.refresh_slack < owed)
      add(now_ps, fmt("refresh behind: %llu done, %.1f due", (unsigned long long)refreshes, owed));
  }

 private:
  struct Bank {
    bool active = false;
    uint32_t row = 0;
    double act_ps = -1e18, pre_ps = -1e18;
    double last_write_edge = -1e9;
  };
  Bank banks[4];
  uint64_t edge_count = 0;
  uint32_t dqm_hist[4] = {0xF, 0xF, 0xF, 0xF};
  bool mode_set = false;
  int cas_latency = 3, burst_length = 1;   // 512 for full page
  bool single_write = false;
  double last_refresh_ps = -1e18, last_mode_ps = -1e18;
  uint64_t last_mode_edge = 0;
  std::deque<ReadBeat> beats;

  // Read bursts: beats launch at edges first .. first+count-1, before cutoff
  struct Burst {
    uint64_t first, count, cutoff;
    uint32_t bank, row, col;
    bool autopre;
  };
  std::deque<Burst> bursts;
  uint64_t launched_at = 1ull << 62;

  // Running write burst
  bool wr_active = false;
  uint32_t wr_bank = 0, wr_col = 0;
  int wr_left = 0;
  bool wr_autopre = false;

  void add(double now_ps, const std::string& m) {
    if (err) err->add(fmt("SDRAM at %.3f us: %s", now_ps / 1e6, m.c_str()));
  }

  uint32_t index(uint32_t bank, uint32_t row, uint32_t col) {
    return ((bank & 3) * 4096u + (row & 4095)) * 512u + (col & 511);
  }

  void check_power(double now_ps, const char* what) {
    if (now_ps < t.powerup_us * 1e6) add(now_ps, fmt("%s before the %.0f us power-up wait", what, t.powerup_us));
  }

  void check_refresh_busy(double now_ps, const char* what) {
    if (now_ps - last_refresh_ps < t.tRFC_ns * 1e3 - 1)
      add(now_ps, fmt("%s %.1f ns after AUTO REFRESH (tRFC %.0f ns)", what, (now_ps - last_refresh_ps) / 1e3, t.tRFC_ns));
    if (edge_count - last_mode_edge < uint64_t(t.tMRD_clk) && last_mode_ps > 0)
      add(now_ps, fmt("%s within tMRD of LOAD MODE", what));
  }

  void activate(double now_ps, uint32_t ba, uint32_t row) {
    check_power(now_ps, "ACTIVE");
    check_refresh_busy(now_ps, "ACTIVE");
    if (!mode_set) add(now_ps, "ACTIVE before LOAD MODE");
    Bank& b = banks[ba];
    if (b.active) add(now_ps, fmt("ACTIVE to bank %u with row %u open", ba, b.row));
    if (now_ps - b.pre_ps < t.tRP_ns * 1e3 - 1) add(now_ps, fmt("ACTIVE %.1f ns after PRECHARGE (tRP)", (now_ps - b.pre_ps) / 1e3));
    if (now_ps - b.act_ps < t.tRC_ns * 1e3 - 1) add(now_ps, fmt("ACTIVE %.1f ns after ACTIVE (tRC)", (now_ps - b.act_ps) / 1e3));
    b.active = true;
    b.row = row;
    b.act_ps = now_ps;
    activates++;
  }

  void check_access(double now_ps, uint32_t ba, const char* what) {
    Bank& b = banks[ba];
    if (!b.active) add(now_ps, fmt("%s to bank %u with no open row", what, ba));
    if (now_ps - b.act_ps < t.tRCD_ns * 1e3 - 1) add(now_ps, fmt("%s %.1f ns after ACTIVE (tRCD)", what, (now_ps - b.act_ps) / 1e3));
  }

  // Beats launched at or after edge 'from' are cancelled
  void cut_reads(uint64_t from) {
    for (auto& b : bursts) b.cutoff = std::min(b.cutoff, from);
  }

  void read_cmd(double now_ps, uint32_t ba, uint32_t a) {
    check_access(now_ps, ba, "READ");
    // The first beat leaves CL-1 edges on and is sampled CL edges on
    uint64_t first = edge_count + (cas_latency - 1);
    cut_reads(first);
    bool autopre = a & 0x400;
    if (autopre && burst_length == 512) add(now_ps, "READ with auto-precharge in full-page mode");
    bursts.push_back({first, uint64_t(burst_length), ~0ull, ba, banks[ba].row, a & 511, autopre});
    reads++;
  }

  void launch_read(double now_ps, double period_ps) {
    while (!bursts.empty() && (edge_count >= bursts.front().cutoff ||
                               edge_count >= bursts.front().first + bursts.front().count)) {
      Burst& b = bursts.front();
      if (b.autopre && edge_count >= b.first + b.count) {
        banks[b.bank].active = false;
        banks[b.bank].pre_ps = now_ps;
      }
      bursts.pop_front();
    }
    for (auto& b : bursts) {
      if (edge_count < b.first || edge_count >= b.cutoff || edge_count >= b.first + b.count) continue;
      uint32_t col = uint32_t(b.col + (edge_count - b.first)) & 511;
      uint32_t v = mem[index(b.bank, b.row, col)];
      uint32_t m = dqm_hist[(edge_count + 2) % 4];   // DQM two edges back
      uint32_t mask = 0;
      for (int i = 0; i < 4; i++)
        if (!(m >> i & 1)) mask |= 0xFFu << (8 * i);
      double from = now_ps + (t.tAC_ns + t.board_ns) * 1e3;
      double until = now_ps + period_ps + (t.tOH_ns + t.board_ns) * 1e3;
      if (!beats.empty() && beats.back().until_ps > from) beats.back().until_ps = from;
      beats.push_back({from, until, v, mask});
      if (mask) launched_at = edge_count;
      break;
    }
  }

  void write_cmd(double now_ps, uint32_t ba, uint32_t a, uint32_t dq, uint32_t dqm, bool drives) {
    check_access(now_ps, ba, "WRITE");
    // A write cuts any read burst at once
    cut_reads(edge_count + 1);
    wr_active = true;
    wr_bank = ba;
    wr_col = a & 511;
    wr_left = single_write ? 1 : burst_length;
    wr_autopre = a & 0x400;
    writes++;
    write_beat(now_ps, dq, dqm, drives);
  }

  void write_beat(double now_ps, uint32_t dq, uint32_t dqm, bool drives) {
    if (wr_left <= 0) { wr_active = false; return; }
    Bank& b = banks[wr_bank];
    if (dqm != 0xF && !drives) add(now_ps, "write beat with DQ not driven by the FPGA");
    uint32_t& cell = mem[index(wr_bank, b.row, wr_col)];
    for (int i = 0; i < 4; i++)
      if (!(dqm >> i & 1)) cell = (cell & ~(0xFFu << (8 * i))) | (dq & (0xFFu << (8 * i)));
    b.last_write_edge = double(edge_count);
    wr_col = (wr_col + 1) & 511;
    if (--wr_left == 0) wr_active = false;
  }

  void precharge(double now_ps, uint32_t ba, bool all) {
    check_refresh_busy(now_ps, "PRECHARGE");
    for (uint32_t k = 0; k < 4; k++) {
      if (!all && k != ba) continue;
      Bank& b = banks[k];
      if (b.active) {
        if (now_ps - b.act_ps < t.tRAS_ns * 1e3 - 1)
          add(now_ps, fmt("PRECHARGE bank %u %.1f ns after ACTIVE (tRAS)", k, (now_ps - b.act_ps) / 1e3));
        if (double(edge_count) - b.last_write_edge < t.tWR_clk)
          add(now_ps, fmt("PRECHARGE bank %u within tWR of its last write", k));
      }
      b.active = false;
      b.pre_ps = now_ps;
    }
    // A precharge ends a read burst like BURST TERMINATE
    cut_reads(edge_count + cas_latency - 1);
  }

  void refresh(double now_ps) {
    check_power(now_ps, "AUTO REFRESH");
    check_refresh_busy(now_ps, "AUTO REFRESH");
    for (uint32_t k = 0; k < 4; k++) {
      if (banks[k].active) add(now_ps, fmt("AUTO REFRESH with bank %u open", k));
      if (now_ps - banks[k].pre_ps < t.tRP_ns * 1e3 - 1) add(now_ps, "AUTO REFRESH within tRP of PRECHARGE");
    }
    if (mode_set) {
      if (first_refresh_ps < 0) first_refresh_ps = now_ps;
      else max_refresh_gap_ps = std::max(max_refresh_gap_ps, now_ps - last_refresh_ps);
    }
    last_refresh_ps = now_ps;
    refreshes++;
  }

  void load_mode(double now_ps, uint32_t a) {
    check_power(now_ps, "LOAD MODE");
    for (uint32_t k = 0; k < 4; k++)
      if (banks[k].active) add(now_ps, "LOAD MODE with a bank open");
    cas_latency = (a >> 4) & 7;
    int bl = a & 7;
    burst_length = bl == 7 ? 512 : bl <= 3 ? (1 << bl) : 0;
    if (burst_length == 0) add(now_ps, fmt("reserved burst length code %d", bl));
    if (a & 8) add(now_ps, "interleaved bursts are not modelled");
    if (cas_latency != 3) add(now_ps, fmt("CAS latency %d, the part runs CL3 at 133 MHz", cas_latency));
    single_write = (a >> 9) & 1;
    mode_set = true;
    last_mode_ps = now_ps;
    last_mode_edge = edge_count;
  }

};

}  // namespace tb
