// ============================================================================
// mdio_phy.h : clause 22 PHY management port with timing checks
// ============================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "tb_sim.h"

namespace tb {

// ----------------------------------------------------------------------------
// PHY side of MDC and MDIO (IEEE 802.3, Clause 22, subclause 22.2.4.5)
// ----------------------------------------------------------------------------
// Samples MDIO at each rising MDC edge. A frame is 32 preamble ones, ST 01,
// OP 01 (write) or 10 (read), PHYAD, REGAD, turnaround and 16 data bits,
// most significant bit first. On a read to its own address the PHY drives
// the second turnaround bit low and the data, changing its output a fixed
// delay after the rising edge that ends the previous bit.
struct MdioPhy {
  struct Frame {
    bool write;
    uint32_t phy, reg, data;
    double start_ps;
  };

  uint32_t address = 1;
  uint16_t regs[32] = {};
  CaseErrors* err = nullptr;
  std::vector<Frame> frames;

  // Timing limits of the standard and the PHY's own output delay
  double min_period_ps = 400e3, min_high_ps = 160e3, min_low_ps = 160e3;
  double setup_ps = 10e3, hold_ps = 10e3, drive_delay_ps = 150e3;

  // Pin history
  bool mdc = false;
  double last_rise_ps = -1, last_fall_ps = -1, min_seen_period_ps = 1e18;
  double mdio_change_ps = -1;
  bool last_mdio = true, card_drove_at_rise = false;

  // Frame decoding
  int ones = 0, bit_count = 0;
  bool in_frame = false, reading = false;
  uint64_t bits = 0;
  double frame_start_ps = 0;

  // PHY output: driven level, and when it takes effect
  bool drive = false, drive_level = true;
  bool next_drive = false, next_level = true;
  double drive_change_ps = -1;

  MdioPhy() {
    regs[2] = 0x0141;   // PHY identifier
    regs[3] = 0x0DD1;
  }

  void error(const std::string& m) {
    if (err) err->add("MDIO: " + m);
  }

  // Level on the wire: the PHY, the card or the pull-up. Both driving is an
  // error whatever the levels.
  bool wire(double now_ps, bool card_en, bool card_level) {
    if (drive_change_ps >= 0 && now_ps >= drive_change_ps) {
      drive = next_drive;
      drive_level = next_level;
      drive_change_ps = -1;
    }
    if (drive && card_en) error(fmt("card and PHY drive MDIO together at %.3f us", now_ps / 1e6));
    if (card_en) return card_level;
    if (drive) return drive_level;
    return true;
  }

  // Called at every testbench step with the pins as they are now; returns
  // the level the card's input sees
  bool pins(double now_ps, bool mdc_now, bool card_en, bool card_level) {
    bool level = wire(now_ps, card_en, card_level);
    if (level != last_mdio) {
      // A change by the card too close after the rising edge breaks hold
      if (card_en && last_rise_ps >= 0 && now_ps - last_rise_ps < hold_ps)
        error(fmt("MDIO changed %.1f ns after the MDC rising edge", (now_ps - last_rise_ps) / 1e3));
      mdio_change_ps = now_ps;
      last_mdio = level;
    }
    if (mdc_now && !mdc) rise(now_ps, level, card_en);
    if (!mdc_now && mdc) {
      if (last_rise_ps >= 0 && now_ps - last_rise_ps < min_high_ps)
        error(fmt("MDC high for %.1f ns", (now_ps - last_rise_ps) / 1e3));
      last_fall_ps = now_ps;
    }
    mdc = mdc_now;
    return level;
  }

  void rise(double now_ps, bool level, bool card_en) {
    if (last_fall_ps >= 0 && now_ps - last_fall_ps < min_low_ps)
      error(fmt("MDC low for %.1f ns", (now_ps - last_fall_ps) / 1e3));
    if (last_rise_ps >= 0) {
      double period = now_ps - last_rise_ps;
      if (period < min_seen_period_ps) min_seen_period_ps = period;
      if (period < min_period_ps) error(fmt("MDC period %.1f ns", period / 1e3));
    }
    if (card_en && mdio_change_ps >= 0 && now_ps - mdio_change_ps < setup_ps)
      error(fmt("MDIO set up %.1f ns before the MDC rising edge", (now_ps - mdio_change_ps) / 1e3));
    last_rise_ps = now_ps;
    card_drove_at_rise = card_en;
    bit(now_ps, level);
  }

  void schedule(double now_ps, bool on, bool level) {
    next_drive = on;
    next_level = level;
    drive_change_ps = now_ps + drive_delay_ps;
  }

  void bit(double now_ps, bool b) {
    if (!in_frame) {
      // Preamble of at least 32 ones, then the start delimiter 01
      if (b) { ones++; return; }
      if (ones >= 32) {
        in_frame = true;
        frame_start_ps = now_ps;
        bits = 0;
        bit_count = 1;      // the 0 of ST
        ones = 0;
        return;
      }
      if (ones > 0) error(fmt("start after %d preamble bits", ones));
      ones = 0;
      return;
    }
    bits = (bits << 1) | (b ? 1 : 0);
    bit_count++;

    // After ST, OP, PHYAD and REGAD (14 bits) the direction is known
    if (bit_count == 14) {
      uint32_t st = uint32_t(bits >> 12) & 1;   // second ST bit
      uint32_t op = uint32_t(bits >> 10) & 3;
      uint32_t phy = uint32_t(bits >> 5) & 31, reg = uint32_t(bits) & 31;
      if (st != 1 || (op != 1 && op != 2)) {
        error(fmt("bad ST or OP in frame bits 0x%llx", (unsigned long long)bits));
        in_frame = false;
        return;
      }
      reading = op == 2;
      if (reading && phy == address) read_data = regs[reg];
      cur = {op == 1, phy, reg, 0, frame_start_ps};
      return;
    }
    // Both sides release the first turnaround bit; the PHY drives 0 in the
    // second and then the data, each set after the edge that ends the bit
    // before it
    if (reading && cur.phy == address && bit_count == 15) schedule(now_ps, true, false);
    if (reading && cur.phy == address && bit_count >= 16 && bit_count <= 31)
      schedule(now_ps, true, (read_data >> (31 - bit_count)) & 1);
    if (bit_count == 32) {
      if (reading && cur.phy == address) schedule(now_ps, false, true);
      uint32_t ta = uint32_t(bits >> 16) & 3;
      if (!reading && ta != 2) error(fmt("write turnaround %u%u, expected 10", ta >> 1, ta & 1));
      cur.data = uint32_t(bits) & 0xFFFF;
      if (cur.write && cur.phy == address) regs[cur.reg] = uint16_t(cur.data);
      frames.push_back(cur);
      in_frame = false;
    }
  }

 private:
  Frame cur{};
  uint16_t read_data = 0;
};

}  // namespace tb
