// ============================================================================
// tb_sim.h : clocks, scoring and file helpers for C++ testbenches
// ============================================================================

#pragma once

#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <random>
#include <sstream>
#include <string>
#include <vector>

namespace tb {

// ----------------------------------------------------------------------------
// Random numbers
// ----------------------------------------------------------------------------
struct Rng {
  std::mt19937_64 engine;
  explicit Rng(uint64_t seed = 1) : engine(seed) {}
  uint64_t next() { return engine(); }
  uint32_t below(uint32_t n) { return n ? uint32_t(engine() % n) : 0; }
  int range(int lo, int hi) { return lo + int(below(uint32_t(hi - lo + 1))); }
  bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(engine) < p; }
};

// ----------------------------------------------------------------------------
// Drifting clocks
// ----------------------------------------------------------------------------
// Each clock runs at its nominal period times (1 + ppm), where ppm wanders
// slowly around its offset. Times are in picoseconds.
struct Clock {
  std::string name;
  double period_ps;
  double offset_ppm;
  double drift_ppm;       // amplitude of the slow wander
  double drift_period_ps; // period of the wander
  double next_edge_ps;
  bool level = false;
  uint64_t rising_edges = 0;
  bool stopped = false;

  Clock(std::string n, double mhz, double ppm = 0, double drift = 0,
        double drift_us = 50, double phase_ps = 0)
      : name(std::move(n)), period_ps(1e6 / mhz), offset_ppm(ppm),
        drift_ppm(drift), drift_period_ps(drift_us * 1e6),
        next_edge_ps(phase_ps) {}

  double half_period(double now) const {
    double ppm = offset_ppm;
    if (drift_ppm != 0)
      ppm += drift_ppm * std::sin(2 * M_PI * now / drift_period_ps);
    return period_ps * (1.0 + ppm * 1e-6) / 2.0;
  }
};

// Steps a set of clocks in time order. For every edge time it calls
// before(rising) with the outputs still settled from the last step, then
// flips the clocks, then calls after(rising) so the testbench can drive new
// inputs. The caller evaluates the model inside its callbacks.
class Scheduler {
 public:
  std::vector<Clock*> clocks;
  double now_ps = 0;

  void add(Clock* c) { clocks.push_back(c); }

  // Returns the clocks with a rising edge at the next event time, and flips
  // every clock whose edge falls at that time.
  std::vector<Clock*> advance(std::vector<Clock*>& falling) {
    double t = 1e300;
    for (auto* c : clocks)
      if (!c->stopped && c->next_edge_ps < t) t = c->next_edge_ps;
    now_ps = t;
    std::vector<Clock*> rising;
    falling.clear();
    for (auto* c : clocks) {
      if (c->stopped) continue;
      if (c->next_edge_ps - t < 0.5) {
        c->level = !c->level;
        if (c->level) { rising.push_back(c); c->rising_edges++; }
        else falling.push_back(c);
        c->next_edge_ps = t + c->half_period(t);
      }
    }
    return rising;
  }

  // Restart a stopped clock at the current time
  void restart(Clock* c, double delay_ps = 0) {
    c->stopped = false;
    c->next_edge_ps = now_ps + delay_ps + c->half_period(now_ps);
  }
};

// ----------------------------------------------------------------------------
// Scoring
// ----------------------------------------------------------------------------
struct Score {
  int passed = 0;
  int failed = 0;
  std::vector<std::string> failures;

  void result(const std::string& name, bool ok, const std::string& why = "") {
    if (ok) {
      passed++;
      std::printf("PASS %s\n", name.c_str());
    } else {
      failed++;
      failures.push_back(name + ": " + why);
      std::printf("FAIL %s: %s\n", name.c_str(), why.c_str());
    }
    std::fflush(stdout);
  }

  int finish() {
    std::printf("%d passed, %d failed\n", passed, failed);
    std::fflush(stdout);
    return failed == 0 && passed > 0 ? 0 : 1;
  }
};

// First error of a case, kept so later noise does not hide it
struct CaseErrors {
  std::string first;
  int count = 0;
  void add(const std::string& msg) {
    static const bool trace = std::getenv("TB_TRACE_ERRORS") != nullptr;
    if (trace) std::printf("  error: %s\n", msg.c_str());
    if (count++ == 0) first = msg;
  }
  bool ok() const { return count == 0; }
};

inline std::string fmt(const char* f, ...) __attribute__((format(printf, 1, 2)));
inline std::string fmt(const char* f, ...) {
  char buf[1024];
  va_list ap;
  va_start(ap, f);
  std::vsnprintf(buf, sizeof buf, f, ap);
  va_end(ap);
  return buf;
}

// ----------------------------------------------------------------------------
// Files
// ----------------------------------------------------------------------------
inline std::vector<uint8_t> from_hex(const std::string& s) {
  std::vector<uint8_t> out;
  if (s == "-") return out;
  out.reserve(s.size() / 2);
  for (size_t i = 0; i + 1 < s.size(); i += 2)
    out.push_back(uint8_t(std::stoul(s.substr(i, 2), nullptr, 16)));
  return out;
}

inline std::string arg_value(int argc, char** argv, const std::string& key,
                             const std::string& dflt = "") {
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    if (a.rfind("+" + key + "=", 0) == 0) return a.substr(key.size() + 2);
  }
  return dflt;
}

}  // namespace tb
