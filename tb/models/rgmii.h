// ============================================================================
// rgmii.h : RGMII receive driver and PAUSE frame monitor
// ============================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "tb_sim.h"

namespace tb {

// ----------------------------------------------------------------------------
// Driver: frames to nibbles on both edges of rgmii_rxc
// ----------------------------------------------------------------------------
// The PHY runs in RGMII-ID mode, so data is centred on the clock. Here the
// next value is set just after each edge, which the receiver sees at the
// following edge. The rising edge carries bits 3:0 and RX_DV, the falling
// edge bits 7:4 and RX_DV xor RX_ER.
struct RgmiiDriver {
  struct Symbol {
    uint8_t byte;
    bool dv;
  };
  std::deque<Symbol> line;
  Symbol current{0, false};
  uint64_t frames_sent = 0;
  std::deque<size_t> frame_ends;     // line positions where frames end
  size_t consumed = 0, queued = 0;
  bool hold = false;                 // no new frame starts while set (PAUSE)
  uint64_t held_edges = 0;

  void frame(const std::vector<uint8_t>& bytes, int idle_bytes = 12) {
    for (int i = 0; i < 7; i++) push(0x55, true);
    push(0xD5, true);
    for (uint8_t b : bytes) push(b, true);
    frame_ends.push_back(queued);
    for (int i = 0; i < idle_bytes; i++) push(0, false);
  }

  void idle(int bytes) {
    for (int i = 0; i < bytes; i++) push(0, false);
  }

  bool busy() const { return !line.empty(); }

  // Drop the rest of the frame in flight
  void cut_current_frame() {
    while (!line.empty() && line.front().dv) { line.pop_front(); consumed++; }
    current = {0, false};
  }

  // After a falling edge: low nibble of the next byte for the rising edge
  void after_falling(uint8_t& rxd, bool& ctl) {
    // A frame already started is finished; the next one waits
    if (hold && !current.dv && !line.empty() && line.front().dv) {
      current = {0, false};
      held_edges++;
    } else if (!line.empty()) {
      current = line.front();
      line.pop_front();
      consumed++;
      while (!frame_ends.empty() && frame_ends.front() <= consumed) {
        frame_ends.pop_front();
        frames_sent++;
      }
    } else {
      current = {0, false};
    }
    rxd = current.byte & 0xF;
    ctl = current.dv;
  }

  // After a rising edge: high nibble for the falling edge
  void after_rising(uint8_t& rxd, bool& ctl) {
    rxd = current.byte >> 4;
    ctl = current.dv;
  }

 private:
  void push(uint8_t b, bool dv) {
    line.push_back({b, dv});
    queued++;
  }
};

// ----------------------------------------------------------------------------
// Transmit monitor: collects frames the card sends (PAUSE)
// ----------------------------------------------------------------------------
// The card launches bits 3:0 at the rising edge of tx_clk and bits 7:4 at
// the falling edge, and the PHY's internal delay centres its sampling, so a
// nibble is read just before the following edge.
struct RgmiiMonitor {
  std::vector<std::vector<uint8_t>> frames;
  std::vector<std::pair<double, double>> spans;   // first and last byte times
  std::vector<uint8_t> cur;
  uint8_t low = 0;
  bool low_dv = false, in_frame = false;
  double now_ps = 0, start_ps = 0;

  // Values seen just before a falling edge: bits 3:0 and RX_DV
  void before_falling(uint8_t txd, bool ctl) {
    low = txd;
    low_dv = ctl;
  }

  // Value seen just before the next rising edge: bits 7:4
  void before_rising(uint8_t txd) {
    if (low_dv) {
      if (!in_frame) start_ps = now_ps;
      cur.push_back(uint8_t(low | (txd << 4)));
      in_frame = true;
    } else if (in_frame) {
      frames.push_back(cur);
      spans.push_back({start_ps, now_ps});
      cur.clear();
      in_frame = false;
    }
  }
};

}  // namespace tb
