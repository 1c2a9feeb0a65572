// ============================================================================
// host_model.h : host SoC side of the FIFO bridge pins
// ============================================================================

#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "tb_sim.h"

namespace tb {

// ----------------------------------------------------------------------------
// CRC-32 (GZIP file format specification version 4.3, section 8)
// ----------------------------------------------------------------------------
inline uint32_t crc32_update(uint32_t crc, const uint8_t* p, size_t n) {
  static uint32_t table[256];
  static bool ready = false;
  if (!ready) {
    for (uint32_t i = 0; i < 256; i++) {
      uint32_t c = i;
      for (int k = 0; k < 8; k++) c = c & 1 ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      table[i] = c;
    }
    ready = true;
  }
  crc = ~crc;
  for (size_t i = 0; i < n; i++) crc = table[(crc ^ p[i]) & 0xFF] ^ (crc >> 8);
  return ~crc;
}

// ----------------------------------------------------------------------------
// Packets
// ----------------------------------------------------------------------------
enum PacketType { PK_DATA = 1, PK_MEMBER_END = 2, PK_OBJECT_END = 3, PK_REG_RESPONSE = 4,
                  PK_EVENT = 5, PK_OBJECT_START = 6 };

struct Packet {
  int type = 0;
  uint32_t length = 0;
  std::vector<uint8_t> payload;
  uint64_t edge = 0;   // host_clk edge of the header
  uint32_t word(int i) const {
    uint32_t v = 0;
    for (int b = 0; b < 4; b++)
      if (size_t(4 * i + b) < payload.size()) v |= uint32_t(payload[4 * i + b]) << (8 * b);
    return v;
  }
};

// Words to packets, with the format rules checked on the way
struct PacketParser {
  std::deque<Packet> packets;
  CaseErrors* err = nullptr;
  bool in_packet = false;
  Packet cur;
  uint32_t words_left = 0;

  void reset() { in_packet = false; words_left = 0; }

  void word(uint32_t w, uint64_t edge) {
    if (!in_packet) {
      cur = Packet();
      cur.type = int(w >> 28);
      cur.length = w & 0xFFFF;
      cur.edge = edge;
      if ((w >> 16) & 0xFFF) err->add(fmt("packet header 0x%08x has reserved bits set", w));
      if (cur.type < 1 || cur.type > 6) err->add(fmt("unknown packet type in header 0x%08x", w));
      if (cur.length > 1020) err->add(fmt("packet length %u over 1020", cur.length));
      static const int fixed[7] = {-1, -1, 20, 16, 8, 8, 4};
      if (cur.type >= 2 && cur.type <= 6 && int(cur.length) != fixed[cur.type])
        err->add(fmt("packet type %d with length %u", cur.type, cur.length));
      if (cur.type == PK_DATA && cur.length == 0) err->add("empty data packet");
      words_left = (cur.length + 3) / 4;
      if (words_left == 0) { packets.push_back(cur); return; }
      in_packet = true;
      return;
    }
    for (int b = 0; b < 4; b++) {
      if (cur.payload.size() < cur.length) cur.payload.push_back(uint8_t(w >> (8 * b)));
      else if ((w >> (8 * b)) & 0xFF) err->add(fmt("unused byte of last word not zero (0x%08x)", w));
    }
    if (--words_left == 0) {
      in_packet = false;
      packets.push_back(cur);
    }
  }
};

// ----------------------------------------------------------------------------
// Host pin model
// ----------------------------------------------------------------------------
// Drives rd_n, oe_n, wr_n and data after each rising edge and samples the
// card's pins before it, following the bridge pin protocol. Before the first
// write word oe_n is high for turnaround_edges + 1 edges.
//
// A host with registered pins decides at edge t from what it captured at
// t-1. With registered set the model launches a word at every edge whose
// previous edge saw host_txe_n low, and goes back to reading at the first
// edge whose previous edge saw it high (Interface Section 2.2).
struct HostModel {
  // Pins toward the card
  bool rd_n = true, oe_n = true, wr_n = true, drive = false;
  uint32_t data_out = 0;

  Rng rng{77};
  CaseErrors* err = nullptr;
  PacketParser parser;
  std::deque<uint32_t> to_send;         // command words
  double rd_stall = 0.2, wr_gap = 0.2;
  bool receiving_enabled = true;
  uint64_t edge = 0;
  uint64_t words_received = 0, words_sent = 0;

  // Pin history for the protocol check: values captured by the card
  std::deque<std::pair<bool, bool>> captured;   // (rd_n, oe_n) at each edge
  bool prev_txe_n = true, earlier_txe_n = true;
  bool registered = false;
  int turnaround = 0;
  int blocked = 0, receive_hold = 0;
  int turnaround_edges = 2;
  enum Mode { RECEIVE, TURN_TO_SEND, SEND } mode = RECEIVE;

  void attach(CaseErrors* e) { err = e; parser.err = e; }

  void send_command(uint32_t opcode, uint32_t address, uint32_t data) {
    to_send.push_back((opcode << 28) | (address & 0xFFFF));
    to_send.push_back(data);
  }

  void reset_link() {
    parser.reset();
    to_send.clear();
    earlier_txe_n = true;
  }

  // Call with the card's pins as they are before the rising edge
  void before_edge(bool rxf_n, bool txe_n, uint32_t card_data, bool card_drives, bool card_in_reset) {
    edge++;
    // The card sees this edge's pin values
    captured.push_back({rd_n, oe_n});
    if (captured.size() > 3) captured.pop_front();

    if (drive && card_drives) err->add(fmt("bus contention at host edge %llu", (unsigned long long)edge));

    // A word offered by the card
    if (!rxf_n) {
      // rxf_n low now means the card captured rd_n = oe_n = 0 two edges ago
      bool allowed = captured.size() >= 3 && !captured[0].first && !captured[0].second;
      if (!allowed && !card_in_reset)
        err->add(fmt("host_rxf_n low at edge %llu without rd_n/oe_n low two edges before",
                     (unsigned long long)edge));
      if (!card_drives) err->add(fmt("host_rxf_n low while the card does not drive host_data"));
      parser.word(card_data, edge);
      words_received++;
    }

    // A word taken by the card at this edge
    if (!wr_n) words_sent++;
    earlier_txe_n = prev_txe_n;
    prev_txe_n = txe_n;
  }

  // Call after the rising edge: choose the next pin values
  void after_edge() {
    wr_n = true;
    switch (mode) {
      case RECEIVE:
        drive = false;
        if (receive_hold > 0) receive_hold--;
        if (!to_send.empty() && receive_hold == 0 && !(registered && earlier_txe_n)) {
          mode = TURN_TO_SEND;
          turnaround = turnaround_edges;
          rd_n = true;
          oe_n = true;
        } else {
          oe_n = !receiving_enabled;
          rd_n = !receiving_enabled || rng.chance(rd_stall);
        }
        break;
      case TURN_TO_SEND:
        rd_n = true;
        oe_n = true;
        if (--turnaround <= 0) mode = SEND;
        break;
      case SEND:
        rd_n = true;
        oe_n = true;
        if (to_send.empty()) {
          drive = false;
          mode = RECEIVE;
          oe_n = !receiving_enabled;
          rd_n = !receiving_enabled || rng.chance(rd_stall);
          break;
        }
        if (registered) {
          if (earlier_txe_n) {
            drive = false;
            mode = RECEIVE;
            oe_n = !receiving_enabled;
            rd_n = !receiving_enabled || rng.chance(rd_stall);
          } else {
            if (captured.size() < 2 || !captured[captured.size() - 2].second || !captured.back().second)
              err->add(fmt("word launched at host edge %llu without host_oe_n high at the two edges before",
                           (unsigned long long)edge));
            wr_n = false;
            drive = true;
            data_out = to_send.front();
            to_send.pop_front();
          }
          break;
        }
        // A card that stays full may be waiting to send a response, so
        // the host goes back to reading for a while
        blocked = prev_txe_n ? blocked + 1 : 0;
        if (blocked >= 8) {
          blocked = 0;
          drive = false;
          mode = RECEIVE;
          receive_hold = 32;
          oe_n = !receiving_enabled;
          rd_n = !receiving_enabled;
          break;
        }
        // A word may go only when txe_n was low at the previous edge
        if (!prev_txe_n && !rng.chance(wr_gap)) {
          wr_n = false;
          drive = true;
          data_out = to_send.front();
          to_send.pop_front();
        } else {
          drive = false;
        }
        break;
    }
  }
};

}  // namespace tb
