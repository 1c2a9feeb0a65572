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
| `runs/*.md` | run records: out-of-context timing per unit, the floorplan, full-design place and route, full-length rates, hold and I/O timing |

## Commands

The test command is `bash .ci/run`. It checks that the tools are installed,
installs pytest, and runs `make ci`.

| Target | What it runs | Where |
|---|---|---|
| `make ci` | lint, pin check, unit testbenches, model tests, top-level testbench, synthesis, packing, planted bugs, the floorplan demonstration and the timing-check probes | CI |
| `make synth` | yosys `synth_ecp5 -nowidelut` of the whole design, unit hierarchy kept | CI |
| `make pack` | `nextpnr-ecp5 --pack-only` on the device | CI |
| `make floorplan-demo` | a small design placed in regions by both placers, and the region check failing on six planted faults | CI |
| `make check-probes` | the hold, crossing and pin-register checks on small planted designs and broken inputs | CI |
| `make floorplan` | the region table against the packed netlist, without placement | release |
| `make seeds` | place and route on seeds 1 to 4 with the LPF and the floorplan regions (`flow/floorplan.py`), no allow-fail option, then the region check, the placement picture and `make check-seeds` (crossings, hold, pin registers) on every seed | release |
| `make bit` | `ecppack` of the committed seed | release |
| `make model` | the two Murphi models and their rule variants (rumur) | release |
| `make cases` | the large corpora under `build/cases` | release |
| `make release` | everything above, the long Verilator rate runs, coverage, the four-state run and the netlist smoke test | release |

Flow stages rerun only when the content of their inputs changes
(`scripts/stage.py`), so `build/` may be kept between runs or start empty.
A CI run from a fresh clone with an empty HOME passed in 8 min 46 s on
2026-12-21 (commit `0842d29`, four make jobs; an earlier run on `3c28062`
took 10 min 27 s beside four place-and-route seeds).

Failing checks are kept in as listed misses in `tb/known_failures.txt`, each
with its reason. They still run and print FAIL; the suites fail only on a
check that is not listed.

## Status

Every figure below names the commit and the run that made it. Runs were
made on 2026-12-20 and 2026-12-21 (UTC). The landing commit's RTL differs from the
last placed and routed one (`b2c4202`) in the scanner's Kraft-sum fix, the
arbiter's search and PAUSE fixes, the MAC's reset fixes, the lane's last
placement changes and the stages of `808dc7a` and `535098d`; the
place-and-route figures therefore name `b2c4202`, and `runs/full_design.md`
says what each later change was made for.

The first table lists what is met.

| Requirement | Figure | Run |
|---|---|---|
| Legal streams byte-exact at the top level, segment trace equal to the model's | 246 checks pass in 38 scenarios (legal corpus, false headers, corrupt objects, dropped frames, resets of each domain alone with an access right after, settings kept through flushes, MDIO, cable pulls, PAUSE, every review-table case); 6 checks are listed misses | `tb/run_top.sh`, `0842d29` in CI |
| Unit testbenches | 490 checks pass, none listed (arbiter in seven configurations and at 4 and 16 table entries, lane with its rate cases, scanner, window, bridge, MAC, DMA, SDRAM at read delays of 3.0 to 6.0 ns, crossings) | `tb/run_unit.sh`, `0842d29` in CI |
| Full-length rates at line rate | input port the limit on every corpus but `fixed_only` (116.8 to 120.6 MB/s in); 2.7:1 text gives 316 MB/s out; `fixed_only` 96.2 MB/s in at one lane's rate | `tb/run_top.sh --long`, `d91ced9`, `runs/rates.md` |
| Model against Python's zlib | 65 committed cases and the large corpora byte-exact, 150 model tests pass; lane costs measured on the RTL lane | `make model-test`, `535098d` |
| RTL line coverage of the top-level testbench | 93.4% (2,431 of 2,604 lines), target 90% | `tb/run_top.sh --coverage`, `2671c24` |
| Planted bugs | 4 of 4 rows caught (scanner, host packet header, window, LPF I/O standard) | `scripts/mutate/run.sh`, `0842d29` in CI |
| Gate-level smoke test on the synthesized netlist | 5 of 5 checks pass on one scenario (netlist flattened with the cell models in 6.4 min, Verilator build 11.5 min) | `tb/gate/run_gate_smoke.sh` on the netlist of `808dc7a` |
| Four-state run, no unknown control output after reset | 13 of 13 outputs defined, power-up values applied | `tb/gate/run_four_state.sh`, working tree of `808dc7a` |
| Pins | 116 ports on their balls, banks and I/O standards; four broken copies caught | `scripts/check_pins.py`, `e989609` |
| Protocol models | segment protocol passes (10,277,889 states); arbiter pipeline with one link stage each way passes (119,256 states); every rule variant fails | `make model`, `cced509` and `d91ced9` |
| Area of lane, arbiter and window | lane 4,918 TRELLIS_COMB (5,000), arbiter 3,463 (3,500), window 3,743 (3,900), out of context | `runs/lane_ooc.md`, `runs/arb_ooc.md`, `runs/window_ooc.md` |
| Out-of-context timing | scanner 121.9 to 142.6 MHz (120), arbiter 121.9 to 127.7 (120), window 124.7 to 131.6 (120), host bridge 141.7 to 143.7 (133), SDRAM controller and DMA with crossings 188.5 to 238.1 (177.78), MAC rx 172.5 to 191.8 and tx 175.7 to 194.2 (166.67) | `runs/*_ooc.md` |
| Hold, crossings, pin registers | own checks from the routed SDF; see the full-device row | `scripts/check_hold.py`, `scripts/check_timing.py`, `scripts/check_io.py`, `runs/hold.md` |
| Link loss | `EVT_LINK_DOWN` 3.44 us after the last receive edge with a full frame buffer (10 us) | scenario `cable_pull_full_buffer`, `2671c24` |

The second table lists what is open. Each open item is in the known-issues
list below with its cause.

| Requirement | Figure | Run |
|---|---|---|
| Full place and route, every clock met, on the committed seed and one other | attempt B (floorplan, 75% fill), seeds 1, 3 and 4: rx_clk 125.4, 121.0 (FAIL) and 127.7 MHz; tx_clk 170.1 to 176.3 (met); host_clk 111.8 to 120.9 (met); mem_clk 123.0 to 129.8 (133.33); dec_clk 72.7 to 75.1 (90); seed 2 stopped in the placer's legaliser; the region check fails on every seed (59 to 78 cells of chains and clusters past a region edge); hold met on every register input (worst 0.394 ns) and every pin register in its I/O cell | `make seeds`, `b2c4202`, `runs/full_design.md` Section 8 |
| Attempt C of the full device | placement of `808dc7a` did not finish: all four seeds stopped progressing in the heap placer's legaliser; a placement without the two receive-side patterns it had added to the MAC region went on, and they were taken out again | `make seeds`, `808dc7a`, `runs/full_design.md` Section 8.3 |
| Area | 63,101 TRELLIS_COMB (75%) against 62,000 (74%); scanner 6,678 against 6,000 | `make floorplan`, `b2c4202` |
| Lane a third above 90 MHz out of context | 93.9 to 103.1 MHz in its floorplan rectangles (120) | `runs/lane_ooc.md`, Section 8 |
| MAC mem_clk part at 177.78 MHz out of context | 177.71 to 188.86 MHz, seed 4 short by 0.07 MHz | `runs/mac_ooc.md` |
| Second release (zlib with preset dictionaries) | lanes parse zlib headers and FDICT; dictionary load, the dictionary region and Adler-32 in the bridge are not built | |

## Known issues

1. **The full device does not yet meet mem_clk and dec_clk.** Three
   full-device attempts are recorded in `runs/full_design.md`: the first
   unfloorplanned run (`6a0f2a4`, 90% fill, dec_clk 60.7 to 67.3 MHz), the
   floorplanned run of `b2c4202` (75% fill, dec_clk 72.7 to 75.1 MHz,
   mem_clk 123.0 to 129.8 MHz), and `808dc7a`, whose placement did not
   finish (the heap placer's legaliser stopped progressing on every seed).
   The dec_clk paths run through
   the lane's staging output and the lane links, the lane's own loop reaches
   only 93.9 to 103.1 MHz out of context in its rectangle, and the
   mem_clk paths run from the memory side to pins at the top edge. The
   decode clock is not yet a listed miss, because only two attempts on the
   full device have finished; the next steps are in the record.
2. **Cells outside their regions.** nextpnr-ecp5 checks only a cluster's
   root against its region, so carry chains and LUT RAM clusters that start
   near a region's edge run one or two tiles past it (59 to 78 cells on
   the three routed seeds of `b2c4202`). The region check fails those seeds, as
   it should. The fix is to constrain chain roots to regions shrunk by each
   chain's extent; it is not built.
3. **The heap placer's legaliser can hang.** Six of twelve floorplanned
   seeds stopped progressing in legalisation and were stopped: seed 2 of
   `b2c4202`, seed 2 of a run of `d91ced9` and all four of `808dc7a`. Each
   seed now has a 90-minute limit (`PNR_LIMIT`) and then fails. The cause
   is not found.
4. **Area.** The design packs into 63,101 TRELLIS_COMB against 62,000: the
   scanner takes 6,678 against 6,000 (its prefilter's 256 compares alone
   take about 2,200), and the host region (bridge and output queue FIFO)
   holds 3,160 against the bridge's 2,800. The
   second release has no room in the budget yet.
5. **Lane timing out of context.** The symbol loop has about ten LUT levels
   and 70 to 80% routing; it reaches 93.9 to 103.1 MHz in its rectangle
   against the 120 MHz margin. A different loop structure is needed.
6. **Codes of 10 to 15 bits** go through a canonical search of about 13
   cycles, because the lane has neither block RAM nor cells left in its
   budget for a second-level table; codes of 8 and 9 bits take two cycles
   (three with extra bits). Such codes are rare in the rate corpora, whose
   full-length runs keep the input port the limit.
7. **Listed test misses** (`tb/known_failures.txt`):
   `seg_false_run_one_block`, because a lane tests for passes only at block
   headers, so one block with more than 15 segment starts leaves the 17th
   queued and its head lane waits for ever; and
   `pause_object_over_threshold`, because ring space is released only at
   segment starts, so an object with none after its start keeps PAUSE in
   force once past `PAUSE_ON`.
8. **Scanner margins** (review rows V3, V4): on stored hex-like text the
   validator margin is 1.18 against 1.6, and stored_heavy loses 104 passes
   at line rate; the scanner's cycle constants in the model are estimates.
9. **Hold and I/O.** nextpnr-ecp5's own hold analysis takes clock skew with
   the wrong sign, so hold comes from `scripts/check_hold.py` on the routed
   SDF, without the global clock network's skew. The I/O budgets of
   `doc/interface.rst` rest on assumed board, PHY, SDRAM and host figures;
   RGMII receive and host inputs have 0.90 and 0.60 ns left for the
   unmodelled clock insertion.
10. **MAC out of context.** The mem_clk part misses 177.78 MHz on seed 4 by
    0.07 MHz; a skid register between framing's take decision and the
    reader's head load is the planned fix.
11. **Read bandwidth.** The DMA keeps one lane read open at a time (about
    245 MB/s); the lanes read 1.51 times the input on stored_gzip_inside.
12. **Second release not built**: window dictionary load, the 2 MB
    dictionary region and its host write path, and Adler-32 in the bridge.
13. **Gate-level smoke test** runs one short scenario without a segment
    trace or timing; it passed on the netlist of `808dc7a`, not on the
    landing commit, whose RTL differs in the LED register.

## Tools

yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, ecppack (Project
Trellis), Verilator 5.046, Icarus Verilog 13, rumur 2025.02.02 (Debian
package), Python 3.11 with pytest. The Trellis device database at
`/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json` supplies the
package pins and banks that `scripts/check_pins.py` checks against.
