# Verification

## 1. Design

Every testbench is self-checking. It drives a unit or the whole card from
the ports alone, compares what comes out with an independent expectation,
prints one `PASS` or `FAIL` line per check and closes with
`N passed, N failed`. The C++ testbenches run on Verilator, and the
four-state run uses Icarus. Expectations come from Python's zlib, from the bit-exact
model in `model/cheju_model`, and from a small walker in
`tb/models/deflate_walk.py` that records where every Deflate field starts.

Clocks are modelled in picoseconds. Each clock runs at its nominal period
times (1 + offset), and the offset wanders slowly, so every crossing sees
the phases move against each other. Inputs change just after the edge that
launches them, and outputs are read just before the edge that samples them.

## 2. Entry points

The three suites below are what the Makefile calls. Each exits non-zero on
any failure, including a testbench that does not build, crashes, times out
or prints no closing count.

| Command | Contents |
|---|---|
| `tb/run_unit.sh [unit ...]` | unit testbenches (Section 3) |
| `tb/run_top.sh [--long] [--coverage] [scenario ...]` | top-level scenarios (Section 4), four at a time |
| `scripts/mutate/run.sh` | planted bugs (Section 6) |

The netlist runs are separate, because they need a synthesized design.

| Command | Contents |
|---|---|
| `tb/gate/run_gate_smoke.sh [netlist.json] [scenario]` | one top-level scenario on the synth_ecp5 netlist, with the yosys ECP5 cell models |
| `tb/gate/run_four_state.sh` | Icarus on the RTL as yosys elaborates it, checking that no control output is unknown after reset |

Build products go to `build/verif/`.

## 3. Unit testbenches

The unit testbenches are listed below with what each checks.

| Unit | Testbench | Checks |
|---|---|---|
| `async_fifo` (LUT and block RAM) | `tests/unit/cdc/async_fifo_tb.cpp` | order and loss under drift at four clock pairs, a reset of either side alone in mid-traffic (the FIFO empties, `wr_ready` and `rd_valid` stay low while either side is in reset), a transfer tried in the first cycle after each reset |
| `reg_cdc` | `tests/unit/cdc/reg_cdc_tb.cpp` | one answer per request with the domain's data, timeouts, a hung domain, resets of each side with a request in the first cycle after, an acknowledge that arrives after a host-side reset |
| `word_cdc` | `tests/unit/cdc/word_cdc_tb.cpp` | no mixed word, no value going back, convergence after resets of either side |
| `inflate_lane` | `tests/unit/lane/lane_tb.cpp` | zlib streams (levels 1, 6 and 9, both window sizes, fixed-only, stored, flush points, multi-member, header fields), speculative starts with hit and pass targets, a limit that moves up with unwritten bytes past it, truncation, squash with stale read data, every case in `tests/cases/`, and the unit stream against the model's |
| `block_scanner` | `tests/unit/scanner/scanner_tb.cpp` | events against the model's scanner and the reference in `tb/models/scan_ref.py`, the frontier, and an input rate of 2 bytes a cycle |
| `window_copy` | `tests/unit/window/window_tb.cpp` | literals and copies against a byte model, distance 32,768 and 1 to 8, copies of bytes still being written, markers in order, back-pressure, reset |
| `host_bridge` | `tests/unit/host/host_tb.cpp` | the pin protocol, packets, commands back to back, check mismatches, idle close of data packets, registers, domain errors and timeouts, flush, bridge reset |
| `mac_rx_unit` | `tests/unit/mac/mac_tb.cpp` | staged objects, events and counters against the model's framing: lost and bad frames, filtered frames, idle timeout, cable pull |
| `staging_dma` | `tests/unit/dma/dma_tb.cpp` | scanner copy with stream positions, ring contents, lane read bursts, ring level and PAUSE |
| `sdram_ctrl` | `tests/unit/sdram/sdram_tb.cpp` | random reads and writes against the SDRAM model at board delays of 3.0, 4.5 and 6.0 ns |

## 4. Top-level testbench

`tb/top/top_tb.cpp` runs `cheju_top` inside `tb/top/tb_top.sv`, which hands
the testbench's clocks to the PLL stand-in in `tb/models/ecp5_sim.sv`. The
clocks are set as follows.

| Clock | Frequency | Offset | Wander |
|---|---|---|---|
| `osc_clk` and the PLL outputs | 25, 125, 133.33, 90 MHz | +150 ppm | 60 ppm over 200 us |
| `rgmii_rxc` | 125 MHz | -220 ppm | 90 ppm over 130 us |
| `host_clk` | 100 MHz | +310 ppm | 120 ppm over 170 us |

The RGMII driver sends the frames that the model's frame builder makes,
with preamble, SFD and a 12-byte gap, and can stop `rgmii_rxc` inside a
frame. The host model follows the bridge pin protocol, stalls `host_rd_n`
at random, turns the bus around two edges before it writes, and reads
`ID` or `VERSION` every 25 us or so. The SDRAM model is a 256 Mbit x32
part whose assumed figures are listed below. It checks every command
against them and drives read data only inside its valid window at the FPGA
pins.

| Figure | Value |
|---|---|
| CAS latency | 3 |
| tRCD, tRP | 15 ns |
| tRAS (min) | 42 ns |
| tRC | 60 ns |
| tRFC | 66 ns |
| tWR, tMRD | 2 clocks |
| tAC, tOH | 5.4 ns, 2.7 ns |
| board and cell delay | 4.5 ns |
| refresh | 8,192 per 64 ms, at most 8 postponed |
| power-up wait | 200 us |

For each scenario the testbench compares every host packet with the
model's, data as one byte stream per object and every other packet word
for word, the events in order, the segment trace line for line, and the
framing counters at the end. A link-down event must reach the host within
10 us of the last receive edge, and every frame the card transmits must be
a well-formed PAUSE frame. The CI scenarios are written by
`tb/scenarios/make_scenarios.py`.

| Scenario | Contents |
|---|---|
| `legal_corpus` | legal committed cases at several payload sizes, `seg_min` 2 KB |
| `false_headers_multi_member` | literals and stored bytes that parse as headers, small members, `seg_min` 1 KB |
| `corrupt_objects` | every committed gzip error case |
| `dropped_frames` | first, middle and last frame lost, a bad FCS |
| `idle_timeout` | `OBJECT_TIMEOUT` of 4,000 cycles and a stalled object |
| `short_last_frame` | last frames under the Ethernet minimum, the empty file |
| `frame_filter` | wrong address, type, version and length |
| `cable_pull` | receive clock stopped inside a frame, relink |
| `reset_rx`, `reset_tx`, `reset_mem`, `reset_dec` | that domain reset alone in mid-traffic, an access to it right after the release and again once `STATUS` clears |
| `reset_host` | `host_rst_n` in mid-traffic, a command at the first edge after |
| `registers_in_reset` | reads of domains held in reset |
| `pause_frames` | low PAUSE thresholds, PAUSE frames on the transmit side |

In the reset scenarios the objects in flight may be cut, so only a prefix
of their packets is checked. The objects before and after are checked in
full. `--long` adds one rate run per large corpus in `build/cases/` and
prints the achieved input and output rates.

## 5. Netlist runs

The gate-level smoke test writes the synth_ecp5 JSON out as Verilog and
builds it with `cells_sim.v` from `$(yosys-config --datdir)/ecp5/`, plus
`tb/models/ecp5_bram_sim.v` (a DP16KD model, since yosys ships it as a
black box), `ecp5_ddr_sim.v` and `ecp5_pll_sim.v`. The segment trace is
not checked there. The four-state run elaborates the RTL with yosys
(`proc`, no techmap), so registers without a reset start unknown in Icarus.

## 6. Planted bugs

`scripts/mutate/draw.py` draws lines with a fixed seed from the RTL files
of at least 80 code lines and from `constr/cheju.lpf`, and picks each one's
fault from a fixed list: invert a condition, swap `==` and `!=`, swap `&&`
and `||`, a sized constant plus or minus one, drop a reset term, move a pin
to another pin's site, lower a `FREQUENCY` by a fifth, or swap
`LVCMOS18` and `LVCMOS33`. It appends rows to `scripts/mutate/table.csv`.
`scripts/mutate/run_mutants.py` applies each row to a copy of the tree
under `build/verif/mutate/`, lints it, and runs the unit testbench of that
part and two to four top-level scenarios, or `scripts/check_pins.py` for
a constraint row. A row is caught when a test that passes on the
unchanged copy fails on the changed one.

## 7. Results

The runs below were made on 2026-12-20 on the tree as it stood at the time
given. Every failing test stays in the suites.

| Run | Command | Time | Result |
|---|---|---|---|
| unit testbenches | `JOBS=1 tb/run_unit.sh` | 19:04, 5 min 9 s | 365 passed, 4 failed |
| top-level scenarios | `JOBS=1 tb/run_top.sh` | 19:09, 3 min 9 s | 82 passed, 4 failed |
| RTL line coverage | `JOBS=2 tb/run_top.sh --coverage` | 19:15 | 92.3 % (2,322 of 2,516 lines) |
| four-state run | `tb/gate/run_four_state.sh` | 19:15, 3 min 0 s | 12 passed, 1 failed |
| lane netlist | lane testbench on a synth_ecp5 netlist of `inflate_lane` | 19:04, 6 min | 116 passed, 0 failed |

The gate-level smoke test was run once on a netlist synthesized at 16:53
from the tree of that time, with a block RAM model that did not yet have
the 36-bit mode that 128 of the 162 DP16KD cells use. Registers, the SDRAM
power-up and the refresh were correct, and no object came out (3 passed,
2 failed, 10 min 29 s for 1.4 ms). The model was then completed and checked
on the lane netlist above. The full netlist has not been run with it.

The failures are listed below with their first difference.

| Test | First difference |
|---|---|
| `reg_cdc.*.late_ack_after_reset` | an acknowledge that arrives after a host-side reset answers the next request (mem133: read 0x004 returned the earlier request's data) |
| `window.reset_mid_stream` | a command is taken while `rst` is high |
| `sdram.board_6.0ns` | at 6.0 ns of board and cell delay the read word is captured 0.15 ns before it is valid |
| `top.cable_pull.counters` | `RX_FRAMES` 6, expected 7: the first frame 15 us after the receive clock returns is lost (it arrives after `EVT_LINK_UP`) |
| `top.registers_in_reset.events`, `top.reset_mem.events` | no `EVT_LINK_DOWN` after a memory-domain reset, which holds `phy_rst_n` low |
| `top.reset_rx.events` | no `EVT_LINK_DOWN` after a receive-domain reset |
| four-state `sdram_cke` | unknown from the end of reset to the end of the run (62 us) |

The long mode was run on every large corpus, one object each, checked byte
for byte with the trace and the counters, between 19:15 and 19:46 with
`tb/run_top.sh --long`'s scenario files (`Vtb_top +scenario=...`). The input
rate is the payload sent divided by the time from the first frame to the
last OBJECT_END, and the sender ignores PAUSE, so about 120 MB/s is the
line itself. Every run passed.

| Corpus | Input MB/s | Output MB/s |
|---|---|---|
| `text_l1_m8` | 119.2 | 277.4 |
| `text_l1_m9` | 79.3 | 182.6 |
| `text_l6_m8` | 117.6 | 316.6 |
| `text_l6_m9` | 116.9 | 315.0 |
| `text_l9_m8` | 117.1 | 316.6 |
| `text_l9_m9` | 116.5 | 315.2 |
| `literal_l6_m8` | 120.4 | 158.2 |
| `literal_l6_m9` | 120.3 | 158.3 |
| `multi_member_literal` | 120.4 | 158.1 |
| `csv_l6_m9` | 118.3 | 315.2 |
| `hexdump_l6_m9` | 80.0 | 170.9 |
| `sync_flush` | 117.7 | 316.6 |
| `stored_heavy` | 120.6 | 120.6 |
| `stored_gzip_inside` | 120.6 | 120.6 |
| `fixed_only` | 36.4 | 80.2 |
