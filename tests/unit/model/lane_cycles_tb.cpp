// ============================================================================
// lane_cycles_tb.cpp : lane unit timestamps with ideal input and drain
// ============================================================================

#include <deque>

#include "Vinflate_lane.h"
#include "tb_sim.h"
#include "verilated.h"

static const uint32_t LANE_ID   = 5;
static const uint32_t LATENCY   = 4;
static const uint64_t MAX_CYCLE = 20000000;

struct Request {
  uint32_t burst;
  uint32_t gen;
  uint64_t ready_at;
};

static void tick(Vinflate_lane* dut) {
  dut->clk = 1;
  dut->eval();
  dut->clk = 0;
  dut->eval();
}

// ----------------------------------------------------------------------------
// One stream: prints "unit CYCLE HEX..." for every cycle with output
// ----------------------------------------------------------------------------
static bool run_stream(Vinflate_lane* dut, const std::string& name, const std::vector<uint8_t>& input, FILE* out) {
  std::vector<uint8_t> ring(input);
  ring.resize((input.size() / 64 + 2) * 64, 0);

  std::deque<Request> pending;
  int word = -1;
  Request current{};

  dut->tgt_valid = 0;
  dut->tgt_pos = 0;
  dut->tgt_slot = 0;
  dut->limit_pos = uint32_t(input.size() * 8);
  dut->limit_end = 1;
  dut->assign_valid = 1;
  dut->assign_start = 0;
  dut->assign_obj_start = 1;
  dut->assign_zlib = 0;
  dut->squash = 0;
  dut->rd_req_ready = 1;
  dut->rd_data_valid = 0;
  dut->out_take = 0;
  dut->eval();

  uint64_t cycle = 0, stall_input = 0, stall_full = 0;
  bool terminal_seen = false;
  std::fprintf(out, "stream %s %zu\n", name.c_str(), input.size());

  while (cycle < MAX_CYCLE) {
    bool request = dut->rd_req_valid && dut->rd_req_ready;
    uint32_t burst = dut->rd_req_burst, gen = dut->rd_req_gen;
    int count = dut->out_count;
    uint64_t units = dut->out_units;
    stall_input += dut->stat_stall_input;
    stall_full += dut->stat_stall_full;

    tick(dut);
    cycle++;
    dut->assign_valid = 0;

    if (count) {
      std::fprintf(out, "unit %llu", (unsigned long long)cycle);
      for (int i = 0; i < count; i++) {
        uint32_t unit = uint32_t(units >> (9 * i)) & 0x1FF;
        std::fprintf(out, " %03x", unit);
        if ((unit & 0x180) == 0x180) {
          uint32_t kind = (unit >> 3) & 0xF;
          if (kind == 1 || kind == 5 || kind == 6) terminal_seen = true;
        }
      }
      std::fprintf(out, "\n");
    }
    if (request) pending.push_back({burst, gen, cycle + LATENCY});

    if (terminal_seen && dut->idle) {
      std::fprintf(out, "end %llu %llu %llu\n", (unsigned long long)cycle, (unsigned long long)stall_input,
                   (unsigned long long)stall_full);
      return true;
    }

    // Read data: bursts in order, one word a cycle, no gaps
    dut->rd_data_valid = 0;
    dut->rd_data_last = 0;
    if (word < 0 && !pending.empty() && pending.front().ready_at <= cycle) {
      current = pending.front();
      pending.pop_front();
      word = 0;
    }
    if (word >= 0) {
      uint32_t at = current.burst * 64 + uint32_t(word) * 4, value = 0;
      for (int i = 0; i < 4; i++)
        if (at + i < ring.size()) value |= uint32_t(ring[at + i]) << (8 * i);
      dut->rd_data_valid = 1;
      dut->rd_data_id = LANE_ID;
      dut->rd_data_gen = current.gen;
      dut->rd_data = value;
      dut->rd_data_last = word == 15;
      if (++word == 16) word = -1;
    }
    dut->out_take = dut->out_count;
    dut->eval();
  }
  std::fprintf(out, "timeout %llu\n", (unsigned long long)cycle);
  return false;
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string cases = tb::arg_value(argc, argv, "cases", "cases.txt");
  std::string result = tb::arg_value(argc, argv, "out", "stamps.txt");
  std::ifstream in(cases);
  FILE* out = std::fopen(result.c_str(), "w");
  if (!in || !out) {
    std::printf("cannot open %s or %s\n", cases.c_str(), result.c_str());
    return 2;
  }

  auto* ctx = new VerilatedContext;
  auto* dut = new Vinflate_lane(ctx);

  // Reset
  dut->rst = 1;
  dut->clk = 0;
  dut->eval();
  for (int i = 0; i < 8; i++) tick(dut);
  dut->rst = 0;
  dut->eval();

  int failed = 0;
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream fields(line);
    std::string name, hex;
    if (!(fields >> name >> hex)) continue;

    // Idle before the next assignment
    int guard = 0;
    dut->out_take = dut->out_count;
    while (!dut->idle && guard++ < 2000) tick(dut);
    if (!run_stream(dut, name, tb::from_hex(hex), out)) failed++;
  }
  std::fclose(out);
  dut->final();
  delete dut;
  delete ctx;
  return failed ? 1 : 0;
}
