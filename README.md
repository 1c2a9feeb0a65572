# cheju-inflate

Shipping image of a storage-network decompression card on an LFE5U-85F,
speed grade 8, CABGA381. Gzip objects arrive in storage frames on a gigabit
RGMII port, are staged in a 32-bit SDR SDRAM ring, are decoded by eight
speculative Deflate lanes that commit in segment order, and leave as
CRC-checked packets on a 1.8 V, 32-bit, 100 MHz synchronous FIFO bridge that
also carries the register bus.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | units and budgets, clocks and crossings, data formats, speculation and commit rules, errors, resets, link loss, rates |
| `doc/interface.rst` | pins, clocks, host bridge protocol, commands, packets, registers, event and error codes, collisions |
| `doc/design_review.rst` | review findings with their fixes and the tests or runs that cover them |
| `model/README.md` | the bit-exact model and its entry points |
| `tb/README.md` | testbenches, scenarios and how they are checked |
| `runs/*.md` | run records: out-of-context timing per unit, full-design synthesis and place and route |

## Commands

The test command is `bash .ci/run`. It checks that the tools are installed,
installs pytest, and runs `make ci`.

| Target | What it runs | Where |
|---|---|---|
| `make ci` | lint, pin check, unit testbenches, model tests, top-level testbench, synthesis, packing, planted bugs | CI |
| `make synth` | yosys `synth_ecp5 -nowidelut` of the whole design | CI |
| `make pack` | `nextpnr-ecp5 --pack-only` on the device | CI |
| `make seeds` | place and route on seeds 1 to 4 with the LPF, no allow-fail option | release |
| `make bit` | `ecppack` of the committed seed | release |
| `make model` | the two Murphi models and their rule variants (rumur) | release |
| `make cases` | the large corpora under `build/cases` | release |
| `make release` | everything above, the long Verilator rate runs, coverage, the four-state run and the netlist smoke test | release |

Flow stages rerun only when the content of their inputs changes
(`scripts/stage.py`), so `build/` may be kept between runs or start empty.
A CI run from a fresh clone with an empty HOME passed in about 12 minutes
on 2026-12-20 (commit `79b28e9`, four make jobs).

Failing checks are kept in as listed misses in `tb/known_failures.txt`, each
with its reason. They still run and print FAIL; the suites fail only on a
check that is not listed.

## Status

Every figure below names the commit and the run that made it. All runs
were made on 2026-12-20. Commit `79b28e9` carries the RTL of the landing.
Commit `9676de8` differs from it only in the crossing FIFO's read-pointer
register, so its coverage and planted-bug runs stand for the RTL except that
register, whose own suites were rerun. Commit `6a0f2a4` is the one that was
placed and routed on four seeds, before the arbiter rework (`44e4746`), the
FIFO register and the late fixes to the register crossing, window reset and
lane lint.

The first table lists what is met.

| Requirement | Figure | Run |
|---|---|---|
| Legal streams byte-exact at the top level, segment trace equal to the model's | 85 of 86 checks pass in 17 scenarios (legal corpus, false headers and multi-member, corrupt objects, dropped frames, idle timeout, short last frame, resets of each domain, registers in reset, PAUSE); the one failure is a listed miss | `tb/run_top.sh`, `79b28e9` |
| Unit testbenches | 368 of 369 checks pass; the failure is a listed miss | `tb/run_unit.sh`, `79b28e9` |
| Model against Python's zlib | 65 committed cases and 15 large corpora byte-exact, 143 model tests pass | `make model-test`, `python3 tests/gen/make_cases.py --large`, `b7f0608` and `4c134d6` |
| RTL line coverage of the top-level testbench | 92.3% (2,324 of 2,518 lines), target 90% | `tb/run_top.sh --coverage`, `9676de8` |
| Planted bugs | 4 of 4 rows caught (scanner, host packet header, window, LPF I/O standard) | `scripts/mutate/run.sh`, `9676de8` |
| Pins | 116 ports on their balls, banks and I/O standards; no bank mixes 1.8 V and 3.3 V; clock inputs on PCLK and PLL pins; four broken copies caught | `scripts/check_pins.py`, `e989609` |
| Protocol models | both pass (10,277,889 and 45,936 states); each of 14 rule variants fails | `make model`, `cced509` |
| Lint | Verilator `-Wall` clean with `flow/lint.vlt` waivers, yosys `read_slang` elaboration clean | `make lint`, `e989609` |
| Out-of-context timing met | window 122.9 to 129.6 MHz (120), SDRAM controller and DMA 188.1 to 238.1 MHz (177.78), MAC rx 188.6 to 209.9 and tx 175.7 to 194.2 MHz (166.67) | `runs/*_ooc.md` |

The second table lists what is open. Each open item is in the known-issues
list below with its cause.

| Requirement | Figure | Run |
|---|---|---|
| Full place and route, every clock met | routed on seeds 1 to 4; rx_clk (126.9 to 139.6 MHz) and tx_clk (141.4 to 155.3 MHz) met; mem_clk 85.7 to 91.9 MHz (133.33), dec_clk 60.7 to 67.3 MHz (90), host_clk 91.6 to 96.9 MHz (100) | heap placer, `6a0f2a4`, `runs/full_design.md` |
| Area | 75,384 TRELLIS_COMB (90% of the device) and 170 block RAMs, against the requirements' estimate of 44,000 LUTs and 140 block RAMs | `make pack`, `6a0f2a4` |
| Decode units a third above 90 MHz out of context | lane 93.0 to 99.1 MHz, scanner 88.2 to 90.5 MHz, arbiter 117.1 to 127.1 MHz (five seeds of eight above 120) | `runs/lane_ooc.md`, `runs/scan_ooc.md`, `runs/arb_ooc.md` |
| Host bridge at 133 MHz, MAC mem_clk part at 177.78 MHz out of context | bridge 128.8 to 139.3 MHz (three seeds of four), MAC mem_clk part 162.6 to 173.2 MHz | `runs/host_ooc.md`, `runs/mac_ooc.md` |
| Hold | not reported by nextpnr-ecp5, unchecked | |
| Rates at line rate | not measured on the landing RTL; a run on the working tree before the lane rework kept the input port the limit on text and literal-heavy corpora but reached only 79 to 80 MB/s of input on `hexdump_l6_m9` and `text_l1_m9` and 36 MB/s on `fixed_only` | `tb/run_top.sh --long`, working tree of 19:15 |
| Gate-level smoke test on the synthesized netlist | not completed: the full-netlist Verilator build takes about 50 minutes | `tb/gate/run_gate_smoke.sh` |
| Four-state run with no unknown control output after reset | 12 of 13 outputs defined; `sdram_cke` stays unknown | `tb/gate/run_four_state.sh`, working tree of 19:15 |
| Second release (zlib with preset dictionaries) | lanes parse zlib headers and FDICT; dictionary load, the dictionary region and Adler-32 in the bridge are not built | |

## Known issues

1. **The design is far above its LUT estimate.** The lane takes 6,081
   TRELLIS_COMB against 3,400 LUTs, the scanner 10,277 against 2,400 and the
   arbiter 5,131 against 2,200. Three structures were tried for the lane loop
   and four for the validator loop (`runs/lane_ooc.md`,
   `runs/scan_ooc.md`). At 90% of the logic cells the static placer did not
   converge, so the flow uses the heap placer.
2. **The decode clock.** The lane, scanner and arbiter all miss 120 MHz out
   of context; the lane and scanner loops are routing-bound (76 to 80% of
   the path). Three well-founded lane loop structures missed, so the decode
   clock is a listed miss at its best figure; the full-device figure is in
   the place-and-route record.
3. **Codes longer than the 7-bit root take about 8 cycles**, so fixed-Huffman
   blocks decode at 0.38 input bytes a cycle in one lane.
4. **`EVT_LINK_DOWN` misses its 10 us target with a full frame buffer**,
   because checked frames drain first (up to 46 us). The fix is to send the
   event at detection (Specification, Section 7.1).
5. **Listed test misses** (`tb/known_failures.txt`): the SDRAM unit test at
   6.0 ns of board delay, whose model samples at a 180 degree clock lag while
   PLL B now lags 2.625 ns; and the first frame sent 15 us after the receive
   clock returns, which is lost (at 40 us it is received), cause not found.
6. **`sdram_cke` is unknown in the four-state run.** CKE deliberately has no
   reset so that it stays high through a mem reset, and it starts from its
   power-up value, which the four-state run does not apply.
7. **Hold is unchecked.** nextpnr-ecp5 reports setup only.
8. **External interface budgets** are given per port in
   `doc/interface.rst` with assumed figures marked, but the I/O-cell setup
   and hold margins were not extracted from a routed report.
9. **Read bandwidth.** The DMA keeps one lane read open at a time, which caps
   lane reads near 245 MB/s with writes sharing the SDRAM.
10. **Framing registers reset with a pipeline flush**, so a dec reset alone
    returns `MAC_ADDR_LO`, `MAC_ADDR_HI` and `OBJECT_TIMEOUT` to their
    defaults.
11. **Model differences.** The model's scanner cycle view still uses a
    16-entry queue without the validator's early rejection, so its scan-gap
    counts are pessimistic; its `EVT_FLUSH` names no object, where the bridge
    names the open one.
12. **Second release not built**: window dictionary load, the 2 MB dictionary
    region and its host write path, and Adler-32 in the bridge. MDIO is not
    driven in this release.
13. **Review-table tests.** Rows of `doc/design_review.rst` marked planned
    have no dedicated testbench test yet.

## Tools

yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, ecppack (Project
Trellis), Verilator 5.046, Icarus Verilog 13, rumur 2025.02.02 (Debian
package), Python 3.11 with pytest. The Trellis device database at
`/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json` supplies the
package pins and banks that `scripts/check_pins.py` checks against.
