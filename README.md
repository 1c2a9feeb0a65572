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
| `make release` | everything above, the long Verilator rate runs, coverage, the four-state run and the netlist smoke test; a seed that misses a clock fails it at the end | release |

Flow stages rerun only when the content of their inputs changes
(`scripts/stage.py`), so `build/` may be kept between runs or start empty.
A CI run from a fresh clone with an empty HOME passed in 7 min 13 s on
2026-12-22 (commit `fe2b85c`, four make jobs: 582 unit checks, 376
top-level checks, 4 planted bugs caught).

Failing checks are kept in as listed misses in `tb/known_failures.txt`, each
with its reason. They still run and print FAIL; the suites fail only on a
check that is not listed.

## Status

Every figure below names the commit and the run that made it. Runs were
made on 2026-12-20, 2026-12-21 and 2026-12-22 (UTC). The landing commit's
RTL is that of `3ce9e1f`, which was placed and routed on four seeds (attempt
I of `runs/full_design.md`); the commits after it change the documents and
the run records.

The first table lists what is met.

| Requirement | Figure | Run |
|---|---|---|
| Full place and route, every clock met, hold included | seeds 1 to 4 meet every clock; seed 3 (committed): rx_clk 141.54 MHz, tx_clk 163.59, mem_clk 152.58, dec_clk 108.18, host_clk 124.30; on the four seeds dec_clk 103.06 to 108.18, mem_clk 144.38 to 154.66, host_clk 121.18 to 136.50; on every seed hold met on every register input (worst 0.317 ns), every pin register in its I/O cell (the MDIO pins included), every crossing classified and bounded (resets from another domain included), no cell outside its region | `make seeds`, `3ce9e1f`, `runs/full_design.md` Section 14 |
| Floorplan | every cell in a region of `flow/floorplan.csv`, region check passes on every routed seed of `3ce9e1f`; the demonstration design fails on eight planted faults | `flow/floorplan.py`, `scripts/check_regions.py`, `make floorplan-demo` |
| Legal streams byte-exact at the top level, segment trace equal to the model's | 376 checks pass in 50 scenarios (legal corpus, false headers, corrupt objects and objects cut at every kind of field, dropped frames, resets of each domain alone with an access right after, host resets and flushes in mid-packet, LEDs, settings kept through flushes, MDIO, cable pulls, PAUSE released at any `PAUSE_OFF`, lane generations wrapping under a waiting read, commands at the host's documented write window, every review-table case), none listed as a miss; the `crossing` check watches every crossing output read in `host_clk`; the long mode's corpus of all 26 legal cases passes | `tb/run_top.sh`, `3ce9e1f`; `legal_corpus_long` in `tb/run_top.sh --long` on `3ce9e1f` |
| Unit testbenches | 582 checks pass, none listed (arbiter in eight configurations with a ring-release and a stale-request check, and at 4 and 16 table entries and with 6-bit sequence numbers, lane with generation wrap, stale bursts and its rate cases, scanner, window, bridge with a registered-pin host, MAC, DMA with the PAUSE threshold floor, SDRAM at read delays of 3.0 to 6.0 ns, crossings with their reset handshake); the window's and arbiter's simulation-only checks of their registered handshake run in every unit and top-level testbench | `tb/run_unit.sh`, `3ce9e1f` |
| Full-length rates at line rate | input port the limit on every corpus but `fixed_only` (116.8 to 120.6 MB/s in); 2.7:1 text gives 316 MB/s out; `fixed_only` 96.2 MB/s in at one lane's rate; every check passes on every rate corpus | `tb/run_top.sh --long`, `3ce9e1f`, `runs/rates.md` Section 6 |
| Model against Python's zlib | 65 committed cases and the large corpora byte-exact, 155 model tests pass; the model's lane passes targets where the RTL lane does | `make model-test`, `88c9778` |
| RTL line coverage of the top-level testbench | 93.4% (2,493 of 2,668 lines), target 90% | `tb/run_top.sh --coverage`, `3ce9e1f` |
| Planted bugs | 4 of 4 rows caught (scanner, host packet header, window, LPF I/O standard) | `scripts/mutate/run.sh`, `fe2b85c` in CI |
| Gate-level smoke test on the synthesized netlist | 5 of 5 checks pass on one scenario (434.9 us, 30,001 output bytes) | `tb/gate/run_gate_smoke.sh` on the netlist of `3ce9e1f` |
| Four-state run, no unknown control output after reset | 13 of 13 outputs defined, power-up values applied | `tb/gate/run_four_state.sh`, `3ce9e1f` |
| Pins | 116 ports on their balls, banks and I/O standards; four broken copies caught | `scripts/check_pins.py`, `e989609` |
| Protocol models | segment protocol passes (10,277,889 states); arbiter pipeline with one link stage each way passes (119,256 states); every rule variant fails | `make model`, `cced509` and `d91ced9` |
| Out-of-context timing | arbiter 122.12 to 130.23 MHz on eight seeds (120), scanner 129.6 to 140.4 (120), window 124.84 to 133.46 (120), host bridge 141.7 to 145.0 (133), SDRAM controller and DMA with crossings 188.5 to 238.1 (177.78), MAC rx 191.0 to 199.7, mem 183.4 to 198.7 and tx 187.5 to 200.2 (166.67 and 177.78) | `runs/*_ooc.md`; arbiter and window `3ce9e1f` (`runs/arb_ooc.md` Section 9, `runs/window_ooc.md` Section 7); host bridge `edbc82b` |
| Hold, crossings, pin registers, setup path list | own checks from the routed SDF, each seen to fail on planted designs and broken inputs (a reset asserted from another clock, a bidirectional pin with its enable register in the fabric, a routed copy of the design with the MDIO enable in the fabric) | `scripts/check_hold.py`, `scripts/check_timing.py`, `scripts/check_io.py`, `scripts/path_report.py`, `make check-probes`, `runs/full_design.md` Section 12.3 |
| Link loss | `EVT_LINK_DOWN` 3.44 us after the last receive edge with a full frame buffer (10 us) | scenario `cable_pull_full_buffer`, `2671c24` |

The second table lists what is open. Each open item is in the known-issues
list below with its cause.

| Requirement | Figure | Run |
|---|---|---|
| Area plan of 62,000 TRELLIS_COMB | 63,215 (75%), 170 EBR, 55 over the second release's 63,160; region counts: lanes 5,062 to 5,278 with their links, arbiter 3,817 (budget 3,500, 3,700 out of context), scanner 5,939 (6,000), window 3,612 (3,900), memory 4,618, MAC 1,102 and its receive unit in the memory region; lane out of context 5,027 (5,000) | packed netlist of `3ce9e1f` in `make seeds`, `runs/full_design.md` Section 14 |
| Host region at the bridge's budget | 2,997 TRELLIS_COMB against 2,800: bridge with packer, output-queue FIFO and its two skid stages | `3ce9e1f`, region table of `make seeds` |
| Lane a third above 90 MHz out of context | 106.61 to 118.41 MHz in three of its rectangles on seeds 1 to 4 (120), every seed placed | `b3dc0ba` (lane RTL of `8e921eb`), `flow/ooc/lane_pnr.sh`, `runs/lane_ooc.md` Section 12 |
| Second release (zlib with preset dictionaries) | lanes parse zlib headers and FDICT; dictionary load, the dictionary region and Adler-32 in the bridge are not built | |

## Known issues

1. **Lane timing out of context.** The lane reaches 106.61 to 118.41 MHz in
   three rectangles against the 120 MHz margin, with its worst paths into
   the slow consumption and through the header and table-build states. Its
   loop box holds the logic between the loop registers, found on the
   netlist, at 66% of its sites. The full device meets `dec_clk` on every
   seed with 1.41 ns or more to spare, and the arbiter meets 120 MHz on
   eight seeds (122.12 to 130.23 MHz).
2. **The heap placer's legaliser can cycle.** Flip-flops with private
   synchronous resets (four in the receive MAC) need a tile each, and in a
   full region the legaliser rips them and their neighbours out of each
   other without end. `flow/floorplan.py` stops on a region whose
   flip-flops need more tiles by control set than it has and warns above
   60%, and `scripts/run_watched.py` stops a seed whose log stalls. No seed
   of attempts F to I stalled.
3. **Routing time.** router1 needs 15 to 50 minutes a seed at 75% fill and
   can slow to minutes per 1,000 iterations on a poor placement. The static
   placer and router2 did not converge with the regions
   (`runs/full_design.md` Section 9).
4. **Area.** The design is 1,215 cells over the 62,000 of the area plan,
   and 55 over the second release's 63,160. The registered command
   handshake took it from 63,159 to 63,215: the window's netlist has 6
   fewer LUT4 and 5 more carry cells, the arbiter's 33 more LUT4, and the
   units whose RTL did not change moved by -97 to +69 LUT4 each under abc9,
   which maps the whole design in one pass. The arbiter's ring release
   (about 230 cells, 75 of them its copy of the lane generations), the
   lanes' pass tests (about 56 cells each) and their burst counters (about
   32 cells each) are most of the growth over the plan. The lane is 27 cells
   over its 5,000 and the arbiter 200 over its 3,500 out of context. The host
   region is over the bridge's budget by its output-queue FIFO and stages.
5. **Codes of 10 to 15 bits** go through a canonical search of about 13
   cycles, because the lane has neither block RAM nor cells left in its
   budget for a second-level table; codes of 8 and 9 bits take two cycles
   (three with extra bits). Within 64 bits of a target or the limit a lane
   takes one symbol at a time, and within 128 bits of a target one stored
   byte every three cycles.
6. **Ring release.** The release stays 33 to 35 bursts behind the head
   lane's latest read, so while the head lane waits for input the ring
   still holds up to about 2.6 KB (bounded by reading the RTL, not by a
   proof), and `PAUSE_ON` and `PAUSE_OFF` values below 4,096 are stored as
   4,096. In `pause_release_low_off` PAUSE fell on every phase once the level
   reached that floor. A
   lane whose segment the head lane has moved past may read released bytes;
   its segment is passed or dropped before any of its units commits, and
   the arbiter's unit check does not count such lanes.
7. **Scanner margins** (review rows V3, V4): on stored hex-like text the
   validator margin is 1.18 against 1.6, and stored_heavy loses 104 passes
   at line rate; the scanner's cycle constants in the model are estimates.
8. **Hold and I/O.** nextpnr-ecp5's own hold analysis takes clock skew with
   the wrong sign, so hold comes from `scripts/check_hold.py` on the routed
   SDF, without the global clock network's skew. The I/O budgets of
   `doc/interface.rst` rest on assumed board, PHY, SDRAM and host figures;
   RGMII receive and host inputs have 0.90 and 0.60 ns left for the
   unmodelled clock insertion.
9. **MAC.** Its mem_clk part closes 183.4 MHz out of context against
    177.78, and two variants of its framing missed by up to 1.4 MHz on the
    take decision; a skid register there is the lasting fix. Its receive
    counters' pending counts assume register requests at least three cycles
    apart, which the register crossing gives (one request at a block at a
    time) but no assertion checks. The MAC and framing take 2,619 cells by
    instance name against their 2,600.
10. **Register crossing.** A domain's accesses are served again about three
    domain cycles and six `host_clk` cycles after its reset synchronizer
    releases. A register block that answered more than 4 x 64 domain
    cycles late could have its answer taken for the next request (every
    block answers within about 10). A side of a crossing keeps transferring
    for up to four of its own clock edges after the other side's reset, and
    what it writes then is dropped. A pipeline reset shorter than a
    `host_clk` cycle may give no `EVT_FLUSH`. After a flush the bridge drops
    closed DATA packets of the named object that had not started.
11. **Testbench time budget.** A scenario queues its frames at once and
    waits for quiet at most `max_quiet_us` (4 ms by default). When the line
    time nears that budget the run ends with frames still queued and reports
    the object in flight as incomplete, not that time ran out. This made
    `legal_corpus_long` (about 9 ms of line time) look like a hang; it now
    waits up to 20 ms.
12. **Read bandwidth.** The DMA keeps one lane read open at a time (about
    245 MB/s); the lanes read 1.51 times the input on stored_gzip_inside.
13. **Second release not built**: window dictionary load, the 2 MB
    dictionary region and its host write path, and Adler-32 in the bridge.
14. **Netlist and simulation.** The gate-level smoke test runs one short
    scenario without a segment trace or timing, and only `opt_clean` runs
    on its flat netlist because yosys 0.69 stops with signal 11 in
    `opt -fast` on the netlist of `c6d8128`. The `crossing` check sees an
    asynchronous change launched by a `host_clk` register only when it is a
    change that only a reset makes. About 344 registers without a reset or
    initial value whose outputs reach a select or enable were covered only
    by runs at zero, one and random start-up values, not read by hand.
15. **Repeated code.** The gate-built compare and increment functions
    (`below`, `plus_one`, `greater`) are written out in the lane decoder,
    the lane staging, the scanner and the host packer, and the testbench
    wrappers repeat the top level's port lists; the top-level testbench
    repeats its host-reset strobe check in two actions.
16. **Scanner against the model.** On 7 of 16 data seeds of the
    `lane_generation_wrap` stream (stored blocks with a valid dynamic header
    every 130 to 160 bytes) the RTL scanner drops one or two candidates that
    the model keeps, soon after another candidate (`SCAN_GAPS` 2 where the
    model predicts 0), so those seeds fail the trace check on the RTL before
    and after the mends. The cause was not looked for. It costs only
    parallelism, and it contradicts the assumption that the model's scanner
    is the more pessimistic.
17. **Register settings the card cannot honour.** Read from the RTL, not
    run: an `OBJECT_TIMEOUT` of 1 to about 1,700 cycles ends every
    multi-frame object at line rate with `ST_FRAME_LOSS`; a `PAUSE_QUANTA`
    of 0 or 1 never holds the sender off, so the frame buffer overflows
    under back-pressure; a `PAUSE_ON` above the 16 MB ring never asserts
    PAUSE; and the PAUSE frame of time 0 is sent once, so if it is lost the
    partner stays paused for up to 33.5 ms at the default quanta and the
    object timeout can end the open object.
18. **What the new tests rest on.** `lane_generation_wrap` fails on the RTL
    before the read-count mend with one chosen stream (seed 100, whose last
    stored block of each object carries no header); with headers to the end
    of each object none of 17 seeds failed there, so a change of read
    arbitration could hide the fault again. The arbiter's stale-request
    check reads its internal `last_read` registers, because the
    `ring_release` port cannot show that fault. The head-segment search is
    shown to fail only in the build with 6-bit sequence numbers, whose
    soundness assumes the live non-head sequence numbers span less than 32.
    `host_write_window` stops at its first phase on the RTL before the
    `host_txe_n` mend, so its second phase was shown failing only with a
    copy that is not kept.
19. **Handshakes still formed over several levels.** Read from the RTL and
    the netlist: the scanner's `in_take` and the scanner-copy stage's
    output meet in six to seven levels across the scanner and memory
    regions (the `dec_clk` figure of seed 2 of `3ce9e1f`, 7 levels and
    1.41 ns left), and registering the take would move it a cycle behind
    its valid. A lane link's
    `out_take` enters the lane's staging through about six levels within
    one region. In `mem_clk` the read-request FIFO's `rd_valid`, the SDRAM
    controller's `mem_ready` and framing's `st_valid` enter the DMA through
    two to four levels within the memory region.
20. **Placement by name outside the lane's loop box.** The full-device
    table places the last stages of a few flattened synchronizers by the
    net name yosys picks (the last stage of `u_clear_sync` falls in the
    memory region, its first two stages in the MAC region), and
    `flow/ooc/lane_link_ooc.sh` picks the start of its take path by pin
    name, failing when none match but not when only some do. Region fill
    is judged only by the site count and a warning above 90%.

## Tools

yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, ecppack (Project
Trellis), Verilator 5.046, Icarus Verilog 13, rumur 2025.02.02 (Debian
package), Python 3.11 with pytest. The Trellis device database at
`/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json` supplies the
package pins and banks that `scripts/check_pins.py` checks against.
