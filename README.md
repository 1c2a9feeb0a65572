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
| `make synth` | yosys `synth_ecp5 -nowidelut` with five-input LUT mapping (`abc9 -maxlut 5`) of the whole design, unit hierarchy kept | CI |
| `make pack` | `nextpnr-ecp5 --pack-only` on the device | CI |
| `make floorplan-demo` | a small design placed in regions by both placers, and the region check or the pre-placement failing on eight planted faults | CI |
| `make check-probes` | the hold, crossing and pin-register checks on small planted designs and broken inputs | CI |
| `make floorplan` | the region table against the packed netlist, without placement | release |
| `make seeds` | place and route on seeds 1 to 4 with the LPF and the floorplan regions (`flow/floorplan.py`), no allow-fail option, then the region check, the placement picture and `make check-seeds` (crossings, hold, pin registers, setup path list) on every seed; a seed whose log stalls for 20 minutes is stopped | release |
| `make paths` | setup slack of every endpoint of one seed from the routed SDF, the failing paths grouped by unit pair | release |
| `make bit` | `ecppack` of the committed seed (seed 3) | release |
| `make model` | the two Murphi models and their rule variants (rumur) | release |
| `make cases` | the large corpora under `build/cases` | release |
| `make release` | everything above, the long Verilator rate runs, coverage, the four-state run and the netlist smoke test | release |

Flow stages rerun only when the content of their inputs changes
(`scripts/stage.py`), so `build/` may be kept between runs or start empty.
A CI run from a fresh clone with an empty HOME passed in 11 min 42 s on
2026-12-21 (commit `4f710b3`, four make jobs); one on `db6bed5` took 9 min
19 s beside eight place-and-route seeds.

Failing checks are kept in as listed misses in `tb/known_failures.txt`, each
with its reason. They still run and print FAIL; the suites fail only on a
check that is not listed.

## Status

Every figure below names the commit and the run that made it. Runs were
made on 2026-12-20 and 2026-12-21 (UTC). The landing commit's RTL is that
of `db6bed5`, which was placed and routed on four seeds (attempt F of
`runs/full_design.md`).

The first table lists what is met.

| Requirement | Figure | Run |
|---|---|---|
| Full place and route, every clock met, hold included, on the committed seed and one other | seed 3 (committed): rx_clk 146.35 MHz, tx_clk 176.24, mem_clk 154.99, dec_clk 95.77, host_clk 134.07; seed 2: 138.05, 162.63, 167.25, 92.11, 138.64; on both, hold met on every register input, every pin register in its I/O cell, every crossing classified and bounded, no cell outside its region; seeds 1 and 4 miss dec_clk at one endpoint (83.85 and 85.84 MHz, open table) | `make seeds`, `db6bed5`, `runs/full_design.md` Section 11 |
| The same on the RTL before the MAC area change | all four seeds meet every clock (dec_clk 90.25 to 98.37 MHz, mem_clk 150.83 to 166.17) | `make seeds`, `4fba48a`, `runs/full_design.md` Section 10 |
| Area | 61,934 TRELLIS_COMB (74.0%) against 62,000, 170 EBR; lane 4,919 (5,000), scanner 5,940 (6,000), arbiter 3,480 (3,500), window 3,669 (3,900), MAC and framing 2,586 (2,600) | packed netlist of `db6bed5` in `make seeds`, `runs/*_ooc.md` |
| Floorplan | every cell in a region of `flow/floorplan.csv`, region check passes on every routed seed of `4fba48a` and `db6bed5`; the demonstration design fails on eight planted faults | `flow/floorplan.py`, `scripts/check_regions.py`, `make floorplan-demo` |
| Legal streams byte-exact at the top level, segment trace equal to the model's | 246 checks pass in 38 scenarios (legal corpus, false headers, corrupt objects, dropped frames, resets of each domain alone with an access right after, settings kept through flushes, MDIO, cable pulls, PAUSE, every review-table case); 6 checks are listed misses | `tb/run_top.sh`, `db6bed5` in CI |
| Unit testbenches | 490 checks pass, none listed (arbiter in seven configurations and at 4 and 16 table entries, lane with its rate cases, scanner, window, bridge, MAC, DMA, SDRAM at read delays of 3.0 to 6.0 ns, crossings) | `tb/run_unit.sh`, `db6bed5` in CI |
| Full-length rates at line rate | input port the limit on every corpus but `fixed_only` (116.8 to 120.6 MB/s in); 2.7:1 text gives 316 MB/s out; `fixed_only` 96.2 MB/s in at one lane's rate | `tb/run_top.sh --long`, `d91ced9`, `runs/rates.md`; not rerun since (the lane's cycle counts were measured unchanged in `ce54275`) |
| Model against Python's zlib | 65 committed cases and the large corpora byte-exact, 150 model tests pass; lane costs measured on the RTL lane | `make model-test`, `db6bed5` in CI |
| RTL line coverage of the top-level testbench | 93.4% (2,431 of 2,604 lines), target 90% | `tb/run_top.sh --coverage`, `2671c24`, not rerun since |
| Planted bugs | 4 of 4 rows caught (scanner, host packet header, window, LPF I/O standard) | `scripts/mutate/run.sh`, `db6bed5` in CI |
| Gate-level smoke test on the synthesized netlist | 5 of 5 checks pass on one scenario | `tb/gate/run_gate_smoke.sh` on the netlist of `db6bed5` |
| Four-state run, no unknown control output after reset | 13 of 13 outputs defined, power-up values applied | `tb/gate/run_four_state.sh`, `db6bed5` with the LUT models of the landing commit |
| Pins | 116 ports on their balls, banks and I/O standards; four broken copies caught | `scripts/check_pins.py`, `e989609` |
| Protocol models | segment protocol passes (10,277,889 states); arbiter pipeline with one link stage each way passes (119,256 states); every rule variant fails | `make model`, `cced509` and `d91ced9` |
| Out-of-context timing | scanner 129.6 to 140.4 MHz (120), arbiter 121.9 to 127.7 (120), window 124.7 to 131.6 (120), host bridge 136.1 to 142.2 (133), SDRAM controller and DMA with crossings 188.5 to 238.1 (177.78), MAC rx 191.0 to 199.7, mem 183.4 to 198.7 and tx 187.5 to 200.2 (166.67 and 177.78) | `runs/*_ooc.md` |
| Hold, crossings, pin registers, setup path list | own checks from the routed SDF, each seen to fail on planted designs and broken inputs | `scripts/check_hold.py`, `scripts/check_timing.py`, `scripts/check_io.py`, `scripts/path_report.py`, `make check-probes` |
| Link loss | `EVT_LINK_DOWN` 3.44 us after the last receive edge with a full frame buffer (10 us) | scenario `cable_pull_full_buffer`, `2671c24` |

The second table lists what is open. Each open item is in the known-issues
list below with its cause.

| Requirement | Figure | Run |
|---|---|---|
| dec_clk on every seed of the landing RTL | seeds 1 and 4 miss at one endpoint each, window output-queue pointers to the arbiter's far-seen flag (slack -0.815 and -0.538 ns) | `make seeds`, `db6bed5`, `runs/full_design.md` Section 11 |
| Lane a third above 90 MHz out of context | 106.2 to 114.9 MHz in its floorplan rectangles (120) | `runs/lane_ooc.md`, Section 9, `ce54275` |
| Host region at the bridge's budget | 2,964 TRELLIS_COMB against 2,800: bridge 2,616, output-queue FIFO and its two skid stages about 250 | `db6bed5`, `runs/host_ooc.md` |
| Second release (zlib with preset dictionaries) | lanes parse zlib headers and FDICT; dictionary load, the dictionary region and Adler-32 in the bridge are not built | |

## Known issues

1. **dec_clk margin.** The worst `dec_clk` path on every routed seed of
   `4fba48a` and `db6bed5` runs from the window's output-queue pointers to
   the arbiter's far-seen flag (14 to 15 levels, 3.4 ns of logic), and it
   misses by one endpoint on seeds 1 and 4 of the landing RTL. Registering
   the queue fill in the window is the planned fix; it is not made.
2. **Lane timing out of context.** The lane reaches 106.2 to 114.9 MHz in
   its rectangles with five-input LUT mapping against the 120 MHz margin.
   The remaining paths run from the symbol block RAM into `mode` and through
   the field checks into the sequencer, about 1 ns over, mostly routing.
3. **The heap placer's legaliser can cycle.** Flip-flops with private
   synchronous resets (four in the receive MAC) need a tile each, and in a
   full region the legaliser rips them and their neighbours out of each
   other without end (seven of sixteen floorplanned seeds before the MAC
   region was widened, none of the eight since). `flow/floorplan.py` stops
   on a region whose flip-flops need more tiles by control set than it has
   and warns above 60%, and `scripts/run_watched.py` stops a seed whose log
   stalls. The private resets are still in the RTL.
4. **Routing time.** router1 needs 25 to 50 minutes a seed at 74% fill and
   can slow to minutes per 1,000 iterations on a poor placement (seed 4 of
   attempt D was stopped). The static placer and router2 did not converge
   with the regions (`runs/full_design.md` Section 9).
5. **Area margins.** The design is 66 cells inside the 62,000 limit, the
   scanner 60 inside its budget, and the MAC 14; LUT mapping drifts by about
   100 cells between small source changes. The host region is over the
   bridge's budget by its output-queue FIFO and stages. The second release
   has 1,226 cells of room to 63,160.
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
10. **MAC.** Its mem_clk part closes 183.4 MHz out of context against
    177.78, and two variants of its framing missed by up to 1.4 MHz on the
    take decision; a skid register there is the lasting fix. Its receive
    counters' pending counts assume register requests at least three cycles
    apart, which the register handshake gives but no assertion checks.
11. **Read bandwidth.** The DMA keeps one lane read open at a time (about
    245 MB/s); the lanes read 1.51 times the input on stored_gzip_inside.
12. **Second release not built**: window dictionary load, the 2 MB
    dictionary region and its host write path, and Adler-32 in the bridge.
13. **Gate-level smoke test** runs one short scenario without a segment
    trace or timing.
14. **Repeated code.** The gate-built compare and increment functions
    (`below`, `plus_one`, `greater`) are written out in the lane decoder,
    the lane staging, the scanner and the host packer, and the testbench
    wrappers repeat the top level's port lists.

## Tools

yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, ecppack (Project
Trellis), Verilator 5.046, Icarus Verilog 13, rumur 2025.02.02 (Debian
package), Python 3.11 with pytest. The Trellis device database at
`/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json` supplies the
package pins and banks that `scripts/check_pins.py` checks against.
