# Full Design: Synthesis, Packing, Place and Route

## 1. Runs

The whole design was synthesized, packed and placed and routed on the
LFE5U-85F, speed grade 8, CABGA381, with the committed LPF and no allow-fail
or allow-unconstrained option. All runs were made on 2026-12-20.

| Step | Command | Input |
|---|---|---|
| Synthesis | `make synth` (yosys 0.69, `read_slang`, `synth_ecp5 -nowidelut`) | commit `6a0f2a4` |
| Packing | `make pack` (`nextpnr-ecp5 --pack-only`) | commit `6a0f2a4`, and `e989609` in the CI run |
| Place and route | `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constr/cheju.lpf --placer heap --seed N --report ... --detailed-timing-report` | commit `6a0f2a4`, seeds 1 to 4 |

Commit `6a0f2a4` holds the reworked lane and scanner but the first version
of the commit arbiter; the arbiter rework (`44e4746`) and the later small
fixes were not placed and routed before landing.

## 2. Utilization

Packing gave the following counts for commit `6a0f2a4`. The CI run of
commit `e989609` packed 74,338 TRELLIS_COMB.

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB (LUT4, carry and RAM logic) | 75,384 | 83,640 | 90% |
| TRELLIS_FF | 27,207 | 83,640 | 32% |
| DP16KD block RAM | 170 | 208 | 81% |
| TRELLIS_IO | 116 | 365 | 31% |
| IOLOGIC / SIOLOGIC (pin registers and DDR cells) | 93 / 16 | 224 / 141 | |
| EHXPLLL | 3 | 4 | 75% |
| DCCA global clocks | 6 | 56 | 10% |

The design needs far more logic than the requirements' estimate of 44,000
LUTs. Two working-tree syntheses earlier in the day packed 97,365
TRELLIS_COMB (116%, lane of 8,849) and 74,343 (88%, after the lane rework).
The largest units against their estimates are the eight lanes (6,081 each
against 3,400), the scanner (10,277 against 2,400) and the arbiter (5,893
against 2,200, 5,131 after its rework).

## 3. Placer

The static placer was tried first on a working-tree netlist at 88% of the
logic cells. After 32 minutes its overlap had settled and stopped falling:

```
Info: overlap: COMB=8.5%, FF=0.2%, RAM=15.9%, MUL=0.0%
Info: overlap: COMB=8.0%, FF=0.1%, RAM=15.9%, MUL=0.0%
```

It was stopped, and the four seeds were run with the heap placer, which
placed in 22 to 34 minutes (6 to 12 of them analytic, the rest annealing)
and routed in 32 to 44 minutes per seed, four seeds side by side.
The flow targets now use the heap placer.

## 4. Timing

The table gives the achieved frequency of each clock after routing, from
the `--report` JSON of each seed.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk (`rgmii_rxc`) | 125.00 | 139.63 | 137.16 | 126.94 | 132.77 |
| tx_clk (PLL A) | 125.00 | 152.16 | 155.26 | 141.36 | 151.86 |
| mem_clk (PLL B) | 133.33 | 89.39 FAIL | 89.19 FAIL | 91.87 FAIL | 85.66 FAIL |
| dec_clk (PLL C) | 90.00 | 60.71 FAIL | 65.68 FAIL | 63.52 FAIL | 67.25 FAIL |
| host_clk (pin) | 100.00 | 96.87 FAIL | 95.97 FAIL | 91.55 FAIL | 92.23 FAIL |

Hold is not reported by nextpnr-ecp5 and is unchecked.

The worst `dec_clk` path of seed 1 is the symbol loop of lane 5, with 85%
of its delay in routing. The lane's cells spread over about 17 rows of the
die, because at 90% of the logic cells the placer cannot keep a lane in one
region.

```
Info:   clk-to-q  0.40  0.40 Source g_lane[5].u_lane.u_decode.window_TRELLIS_FF_Q_5.Q
Info:    routing  1.53  1.93 Net g_lane[5].u_lane.u_decode.dist_address[3] (51,67) -> (51,50)
Info:                          Sink g_lane[5].u_lane.u_decode.root_dist.0.12$DPRAM_COMB0.A
Info:      setup  0.00  16.47 Source g_lane[5].u_lane.u_decode.window_TRELLIS_FF_Q_8.DI
Info: 2.38 ns logic, 14.10 ns routing
```

The worst `mem_clk` path runs from the read-data FIFO's write pointers
through its almost-full subtraction into the DMA's registered room flag
(4.56 ns logic, 6.63 ns routing, 11.19 ns). The worst `host_clk` path is in
the packet builder's marker handling (3.10 ns logic, 7.23 ns routing).

## 5. Crossings

`scripts/check_timing.py` lists every net whose driver and endpoint are in
different domains, with its routed delay. Seed 1 has 535 crossing endpoints,
and the worst routed delay is 6.98 ns. The script recognizes synchronizer
first stages and FIFO storage by name. It does not yet recognize the
register handshake's data captures (`reg_cdc` `d_wdata`, `d_addr`, `d_we`),
which are stable by the toggle protocol, nor the paths from reset sources
into reset synchronizers, so it reports 304 endpoints as unsynchronized.
The classification is unfinished and is an open item.

## 6. Cause and next steps

Every failing clock fails on routing, and the design fills 90% of the logic
cells. The steps that follow from the reports are, in order:

1. Bring the lane, scanner and arbiter toward their LUT estimates, so that
   each lane fits one placement region.
2. Place each lane in its own region beside its staging block RAMs.
3. Shorten the crossing FIFOs' fullness path, the `mem_clk` worst path.
   Commit `79b28e9` moves the Gray-to-binary conversion of the read
   pointer into its own register stage; it has not been placed and routed
   yet.
4. Finish the crossing classification and add a hold check.

A run of the landing commit's RTL (`9676de8`, seed 1) was started at 20:20
and had not finished placing at landing.

## 7. Placement picture

The picture of that first run (`placement_6a0f2a4_seed1.png`) was
replaced by the floorplanned one of Section 8.4. It was drawn by
`scripts/plot_placement.py` from the routed JSON: lanes 0 to 7 in red,
orange, yellow, lime, green, cyan, blue and purple, the scanner in magenta,
the arbiter in maroon, the window in brown, the MAC in teal, the DMA and
SDRAM controller in olive, the host bridge in navy and everything else in
grey.

## 8. Floorplanned runs (2026-12-21)

The design was brought toward the budgets of the area plan (lane 4,918,
scanner 6,678, arbiter 3,463, window 3,743 TRELLIS_COMB out of context), its
long buses were staged, and `make seeds` now places every unit in a region
of `flow/floorplan.csv` (`runs/floorplan.md`). Each attempt below ran
`make seeds` on seeds 1 to 4 from a clean build folder, with the heap
placer and no allow-fail option. The regions hold 63,101 TRELLIS_COMB
(75%) at commit `b2c4202`, 1,101 over the 62,000 budget, and 170 EBR.

### 8.1 Attempt A: commit `b2c4202`, first floorplan

Placement stopped on all four seeds with the same message:

```
ERROR: Unable to find legal placement for cell 'u_arbiter.cmd_hold.0.0$DPRAM_COMB0'
```

The packer had paired the arbiter's command RAM output with the window's
input register (`u_window.creg`, port DI) in one slice, and the two cells
were constrained to different regions. `flow/floorplan.py` now gives such a
flip-flop the region of the LUT that feeds it (commit `f45b26a`), and the
MAC region took row 11 from the arbiter (fill 91% to 81%).

### 8.2 Attempt B: commit `b2c4202` with the corrected pre-placement

| Clock | Target | First run (`6a0f2a4`) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| rx_clk | 125.00 | 126.9 to 139.6 | 125.39 | stopped | 120.95 FAIL | 127.73 |
| tx_clk | 125.00 | 141.4 to 155.3 | 170.07 | stopped | 172.62 | 176.30 |
| mem_clk | 133.33 | 85.7 to 91.9 | 123.03 FAIL | stopped | 129.75 FAIL | 127.06 FAIL |
| dec_clk | 90.00 | 60.7 to 67.3 | 75.05 FAIL | stopped | 72.74 FAIL | 74.55 FAIL |
| host_clk | 100.00 | 91.6 to 96.9 | 114.08 | stopped | 111.77 | 120.85 |

Seed 2 made no progress in the heap placer's legaliser after iteration 21
for 45 minutes and was stopped; each seed now has a 90-minute limit. The
floorplan and the stages raised `mem_clk` by about 40 MHz, `host_clk` by
about 20 MHz (met) and `dec_clk` by about 8 MHz. The worst paths were:

```
dec_clk  seed 4: g_lane[4].u_link.credit_back -> g_lane[3].u_lane.u_stage.out_units
         2.74 ns logic, 10.68 ns routing, 14 hops
dec_clk  seed 3: g_lane[5].u_lane.u_stage.out_count -> g_lane[5].u_link.enable
         -> g_lane[5].u_lane.u_stage.out_units, 2.92 ns logic, 10.83 ns routing
mem_clk  seed 4: u_mac_rx.mdc_next -> u_mdio_pad$IOL, 1.40 ns logic, 6.47 ns routing
mem_clk  seed 3: u_sdram.init_done -> led[3]$tr_io$IOL, 0.68 ns logic, 7.03 ns routing
rx_clk   seed 3: u_mac_rx.rx_logic_rst -> u_mac_rx.u_receive.buf_wr_data,
         1.40 ns logic, 6.87 ns routing
host_clk seed 3: u_bridge.ring -> u_bridge.out_mem (LUT RAM), 4.62 ns logic, 4.32 ns routing
```

The first `dec_clk` path crosses from lane 4's link into lane 3: yosys had
merged the equal flip-flops of the eight lane links (and of the read-data
stages) into one that drives every lane across the die, so the per-lane
stages did not exist in the netlist. The links and the pipe, skid and hold
stages now keep their hierarchy. The `mem_clk` paths run from the memory
side at the left edge to pins at the top edge (MDIO, LEDs), and each now
passes one fabric register first. The `rx_clk` path starts at a receive
reset register that the table had put on the memory side; the receive
side's `rx_*` registers and the MAC address copy were moved to the MAC
region for attempt C and taken out again (Section 8.3).
These fixes are in commit `808dc7a` (MDIO, stages, regions) and the LED
register after it.

Hold is met on every register input of seeds 1, 3 and 4 (`scripts/check_hold.py`
on the routed SDF, 86,501 inputs, worst slack 0.394 ns in every domain),
every pin register is in its I/O cell (`scripts/check_io.py`), and the
crossing check leaves only the clock misses once the open-object record is
classified (`scripts/check_timing.py`, commit after `535098d`).

The region check failed on all three routed seeds: 78, 59 and 69 cells lie outside
their regions, some up to 8 tiles away. A later reading of these netlists
(`runs/floorplan.md` Section 6.1) found them all to be lone LUTs and
flip-flops, not members of chains or clusters: nextpnr's refinement tests
only the region of the cell that it moves, so the cells that the table left
without a region swapped into regions and pushed region cells out. The
check is right to fail, and since commit `4fba48a` every cell gets a region.

### 8.3 Attempt C: commit `808dc7a`

Attempt C carries the fixes of Section 8.2 except the LED register. Its
regions hold 63,426 TRELLIS_COMB, 325 more than attempt B, because the
eight links and the read-data stages are no longer merged. All four seeds
left the heap placer's analytic iterations at the first to third pass
(between 02:12 and 02:17 UTC) and then printed nothing more: the legaliser
was searching for a legal site for some cell and made no progress, as
seed 2 of attempt B and seed 2 of a run of `d91ced9` had done. A check of
the pre-placement on this netlist found no carry chain and no LUT RAM
cluster split between two regions. A placement of the same netlist on seed 1 with the region table of attempt
B, that is without the two receive-side patterns added to the MAC region
(`u_mac_rx.rx_*`, `u_mac_rx.u_mac_addr_to_rx.*`), passed seven analytic
iterations in nine minutes, while the table with them stopped after the
third on seed 5 as well. This points to those two patterns leaving some
cell without a legal site, although seed 2 of attempt B stopped in the
same way without them; they were taken out again, and the cause is not
found; the receive reset
register then stays with the memory side, whose `rx_clk` path missed
125 MHz on one seed of three in attempt B. The four seeds were stopped
before landing, so attempt C gives no timing figure, and `make seeds` now stops a
seed after 90 minutes (`PNR_LIMIT`).

A run of `d91ced9` (the arbiter, lane and scanner fixes on top of
`b2c4202`, without the stages of `808dc7a`) was started beside attempt B
and stopped unfinished to give attempt C the cores.

### 8.4 Next steps

1. Find the cell that the two receive-side patterns leave without a legal
   site (nextpnr's debug output on one seed), and place the receive reset
   register by the MAC in another way; run attempt C again without them.
2. Constrain the root of each carry chain and LUT RAM cluster to its region
   shrunk by the cluster's extent, so that the region check can pass.
3. The `dec_clk` paths of attempt B run from a lane's staging output
   through its link's take logic back into the staging (2.7 to 2.9 ns of
   logic, 10.6 to 10.8 ns of routing); with the links no longer merged
   they should stay inside one rectangle, which attempt C was to show.
4. Reduce the scanner and bridge to their budgets.

### 8.5 Placement picture

The picture of seed 4 of attempt B (`runs/placement_b2c4202_seed4.png` in
commit `17ab5ca`, replaced by that of Section 10.1) was drawn by
`scripts/plot_placement.py --floorplan` with the region outlines: lanes 0 to
7 in red, orange, yellow, lime, green, cyan, blue and purple from the top
left, the scanner in magenta and the memory side in teal and olive at the
left edge, the MAC, arbiter and window down the centre, and the host bridge
in navy at the right edge. Every lane sits in its rectangle around its EBR
row, and the cells past the region edges of Section 8.2 show as grey or
coloured dots just outside the outlines.

## 9. Attempt D: commit `0bc6cbe` (2026-12-21)

Attempt D placed the RTL of commit `808dc7a` with the LED register of
`17ab5ca` (unmerged lane links and read-data stages, MDIO and LED pins
behind a fabric register) and moved the receive reset register
`u_mac_rx.rx_logic_rst` into the MAC region. It ran `make seeds` with the
heap placer and router1 from 03:09 UTC. The design packed into 63,427
TRELLIS_COMB (75%), 31,277 flip-flops and 170 EBR. The table gives the
routed figures from `report.json`, checked by `scripts/check_timing.py`.

| Clock | Target | Attempt B, seeds 1 / 3 / 4 | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| rx_clk | 125.00 | 125.39 / 120.95 / 127.73 | 148.13 | 138.54 | stalled | stopped |
| tx_clk | 125.00 | 170.07 / 172.62 / 176.30 | 164.58 | 175.53 | stalled | stopped |
| mem_clk | 133.33 | 123.03 / 129.75 / 127.06 | 137.67 | 133.48 | stalled | stopped |
| dec_clk | 90.00 | 75.05 / 72.74 / 74.55 | 80.03 FAIL | 77.25 FAIL | stalled | stopped |
| host_clk | 100.00 | 114.08 / 111.77 / 120.85 | 111.43 | 114.72 | stalled | stopped |

Seeds 1 and 2 meet every clock but `dec_clk`. Seed 3 printed nothing after
its eleventh analytic pass and was stopped at the 90-minute limit (the
legaliser cycle of `runs/floorplan.md` Section 6). Seed 4 was still routing
after 60 minutes with 249,000 overused wires, router1 taking 200 to 350 s per
1,000 iterations, and was stopped. Seeds 1 and 2 needed 100 and 150 minutes
of routing, so their `timeout` processes were ended by hand at 04:20 UTC and
the routed results were checked afterwards with the `check-seeds` commands.
Hold is met on every register input of both seeds (worst 0.394 ns), every
pin register is in its I/O cell, and every crossing is classified. The
region check fails on 72 and 51 cells (Section 8.2, and `runs/floorplan.md`
Section 6.1 for the cause).

`scripts/path_report.py` lists the failing `dec_clk` endpoints: 173 on seed
1 and 240 on seed 2, all of one shape in every lane. The link's send test
and `out_take` followed the staging's `out_count`, and the take entered the
whole next-state logic of the output window:

```
dec_clk seed 1: 173 failing endpoints, worst -1.384 ns
  -1.384  12.495  logic 2.915  route 9.580  14 levels  g_lane[3].u_lane.u_stage -> g_lane[3].u_lane.u_stage
          from g_lane[3].u_lane.u_stage.out_count_TRELLIS_FF_Q_1/Q
          to   g_lane[3].u_lane.u_stage.out_units_TRELLIS_FF_Q_22/DI
mem_clk seed 1: worst slack 0.236 ns, g_reg_cdc[0].u_reg_cdc.d_rst -> u_dma_crossings.u_event_fifo.u_wr_rst (LSR)
rx_clk  seed 1: worst slack 1.249 ns, u_mac_rx.u_receive.buf_wr_en -> u_mac_rx.u_buffer.g_bank[3].u_ram (WEA)
```

The lane's out-of-context runs never timed this path, because `out_take`
is a port there. Commit `2c01bfc` registers the link's send test a cycle
ahead and applies the take in the window's last selects (10.8 to 11.3 ns
down to 6.0 to 7.1 ns with the link, `flow/ooc/lane_link_ooc.sh`).

`scripts/wire_map.py` counts the routed wires per tile. On seed 1 the
arbiter region averaged 127 wires a tile and 151 to 168 in its busiest 8 x 8
blocks, the scanner and memory regions 117 and 114 with 160 where they meet,
and the lanes 98 to 103, while the 20 x 17 tiles below the window held no
cells. Two other flows were tried beside the heap seeds and stopped. The
static placer on seed 1 stayed between 22 and 24% COMB overlap for 4,200
iterations (40 minutes), as in the lane's rectangle. Router2 on seed 5 cut
the overuse to 3,600 wires by its twentieth iteration and then rose to
4,800 by its forty-fourth.

## 10. Attempt E: commit `4fba48a` (2026-12-21)

Attempt E carries every fix that attempt D's reports justified. The lane's
output window applies the arbiter's take in its last selects and the link
registers its send test a cycle ahead (`2c01bfc`). The lane's loop selects
are built from the slice multiplexers and its field checks are registered a
cycle ahead (`ce54275`, 106 to 115 MHz in its rectangle). LUTs are mapped
with up to five inputs. The scanner and bridge shrank to 5,926 and 2,616
TRELLIS_COMB (`cd5a15f`). The regions follow the wire map of attempt D: the
window runs to the bottom edge, the arbiter has rows 14 to 44, the MAC rows
2 to 13, and the scanner and memory meet at row 52/53. Every cell gets a
region, and carry-chain roots are held inside by the chain's extent
(`4fba48a`). The design packed into 62,351 TRELLIS_COMB (74.5%), 31,540
flip-flops and 170 EBR. `make seeds PNR_DIR=build/pnr_E` ran with the heap
placer and router1 from 06:02 UTC, and `check-seeds` was run on each seed
in a checkout of `4fba48a`.

| Clock | Target | First run (`6a0f2a4`) | Attempt B | Attempt D | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|
| rx_clk | 125.00 | 126.9 to 139.6 | 120.95 to 127.73 | 138.54 to 148.13 | 150.15 | 153.19 | 148.04 | 150.76 |
| tx_clk | 125.00 | 141.4 to 155.3 | 170.07 to 176.30 | 164.58 to 175.53 | 169.38 | 144.97 | 154.44 | 154.70 |
| mem_clk | 133.33 | 85.7 to 91.9 | 123.03 to 129.75 | 133.48 to 137.67 | 158.20 | 150.83 | 166.17 | 160.54 |
| dec_clk | 90.00 | 60.7 to 67.3 | 72.74 to 75.05 | 77.25 to 80.03 | 90.25 | 92.70 | 98.37 | 93.04 |
| host_clk | 100.00 | 91.6 to 96.9 | 111.77 to 120.85 | 111.43 to 114.72 | 133.01 | 134.55 | 132.36 | 121.74 |
| Fill (TRELLIS_COMB) | | 90% | 75% | 75% | 74.5% | 74.5% | 74.5% | 74.5% |

All four seeds meet every clock. On each of them hold is met on every
register input (71,271 in dec_clk, worst 0.314 ns), every pin register is
in its I/O cell, every crossing is classified within its bound, and the
region check passes with no cell outside its region.
The heap placer took 472 to 525 s and router1 1,545 to 2,651 s on the
four seeds, against 884 s and about 100 minutes of routing for seed 1 of
attempt D. The arbiter region averaged 120 to 121 routed wires a tile (127
in attempt D) and the window 79.

The worst path of each clock moved away from the paths fixed for this
attempt. In `dec_clk` it now runs from the window's output-queue pointers
to the arbiter's far-seen flag, 13 to 14 levels with 3.2 to 3.4 ns of
logic:

```
dec_clk  seed 1: slack 0.031 ns  u_window.oq_rd -> u_arbiter.far_seen (M), 3.359 logic, 7.721 route, 14 levels
dec_clk  seed 3: slack 0.945 ns  u_window.oq_wr -> u_arbiter.far_seen (M), 3.359 logic, 6.807 route
mem_clk  seed 1: slack 1.179 ns  u_dma.mem_addr -> u_sdram.command_next, 1.614 logic, 4.707 route
rx_clk   seed 1: slack 1.340 ns  u_mac_rx.u_receive.buf_wr_en -> u_mac_rx.u_buffer.g_bank[5] (WEA)
host_clk seed 1: slack 2.482 ns  u_bridge.ring (DOB0) -> u_bridge.out_mem (WD), 4.569 logic
```

The margin of seed 1 in `dec_clk` is 0.031 ns. The window-to-arbiter path
is the next one to shorten, by registering the far-seen test in the window.

## 11. Attempt F: commit `db6bed5`, the landing RTL (2026-12-21)

Attempt F places the RTL of attempt E with the MAC and framing brought
under their area budget (`db6bed5`, register accesses acknowledged one
`mem_clk` cycle later). The design packed into 61,934 TRELLIS_COMB (74.0%),
31,373 flip-flops and 170 EBR, within the 62,000 of the area plan. `make
seeds PNR_DIR=build/pnr_F` ran from 06:10 UTC with the flow of attempt E,
and `check-seeds` was run on the landing tree.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 125.00 | 140.00 | 138.05 | 146.35 | 138.03 |
| tx_clk | 125.00 | 154.94 | 162.63 | 176.24 | 144.80 |
| mem_clk | 133.33 | 148.15 | 167.25 | 154.99 | 156.10 |
| dec_clk | 90.00 | 83.85 FAIL | 92.11 | 95.77 | 85.84 FAIL |
| host_clk | 100.00 | 130.96 | 138.64 | 134.07 | 119.23 |

Seeds 2 and 3 meet every clock, with hold met on every register input
(worst 0.314 ns in `dec_clk` on seed 1, 0.394 ns elsewhere), every pin
register in its I/O cell, every crossing classified and no cell outside its
region. Seed 3 is the committed seed (`make bit SEED=3`, bitstream written
by `ecppack` on 2026-12-21). Seeds 1 and 4 miss `dec_clk` at one endpoint each,
the window-to-arbiter path of Section 10 (hold, pin registers, crossings and
regions pass on both):

```
dec_clk seed 1: 1 failing endpoint, slack -0.815 ns
  u_window.oq_wr -> u_arbiter.far_seen (M), 3.394 logic, 8.532 route, 14 levels
dec_clk seed 4: 1 failing endpoint, slack -0.538 ns
  u_window.oq_wr -> u_arbiter.far_seen (M), 3.394 logic, 8.255 route, 14 levels
dec_clk seed 3: slack 0.669 ns, u_window.oq_rd -> u_arbiter.far_seen, 15 levels
mem_clk seed 3: slack 1.048 ns, u_mac_rx.item_last -> u_mac_rx.u_framing.out_mem (WD)
rx_clk  seed 3: slack 1.167 ns, u_mac_rx.record_clear -> u_mac_rx.u_receive.record_id (CE)
```

The far-seen test of the arbiter compares the window's output-queue fill,
formed from the queue pointers, with the match distance in 14 to 15 levels,
and the window and arbiter regions are stacked, so the path crosses up to
30 rows. Registering the queue fill in the window takes about five levels
off it; that change was not made in this attempt. The router took 1,473 to
2,896 s and the placer 434 to 882 s per seed.

The placement picture of this attempt is not kept; Section 12.2 shows the
present one.

## 12. Attempt G: commit `c6d8128`, the landing RTL (2026-12-21)

Attempt G places the RTL with the mends of the lane (stored data past an
object's end, truncation at a long code, passes inside blocks), the ring
release that follows the head lane, the bridge's discard after a host reset
or a flush, the register crossing and reset handshake, the scanner setup's
first code of length 1 and the LEDs on the board reset. The design packed
into 62,813 TRELLIS_COMB (75%), 31,613 flip-flops and 170 EBR, 879 cells
more than `db6bed5` and 813 over the 62,000 of the area plan. `make seeds
PNR_DIR=build/g/pnr` ran from 18:45 UTC in a worktree of `c6d8128`, with the
flow and floorplan of attempt F (the MAC row also takes the new
`u_mac_rx.u_logic_rst_sync`), and `check-seeds` ran on the same tree.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 125.00 | 140.08 | 143.18 | 136.86 | 143.12 |
| tx_clk | 125.00 | 159.06 | 169.38 | 159.64 | 159.39 |
| mem_clk | 133.33 | 160.93 | 154.39 | 144.13 | 157.95 |
| dec_clk | 90.00 | 102.05 | 96.96 | 94.34 | 97.51 |
| host_clk | 100.00 | 129.58 | 132.61 | 137.61 | 117.65 |

Every seed meets every clock. On every seed hold is met on every register
input (worst 0.314 ns, `dec_clk`, seed 4), every pin register is in its I/O
cell (111 ports checked, `phy_mdc` and `phy_mdio` among them, 5 exempt),
every crossing is classified and bounded, and no cell is outside its region.
Seed 1 is the committed seed (`make bit SEED=1`, bitstream written by
`ecppack` at 19:41). The summary lines of `check-seeds` were the same on
all four seeds:

```
seed 1: check_timing: 0 errors (25 s); check_hold: 0 errors (27 s); check_io: 0 errors; path_report: 88857 endpoints, 0 failing, 0 errors (25 s)
```

The crossing check now also follows asynchronous resets (Specification
Section 2). Its classes on seed 1:

```
1334 crossing paths into 768 endpoints, worst routed delay 11.36 ns
class                      paths  endpoints  worst max ns  least margin ns
FIFO storage                  67         67          1.41             6.09
Gray pointer                 106        106          5.03             6.37
handshake data               968        470          4.83             4.03
record read with its clock stopped    46         33          6.84             none
reset synchronizer            82         35         11.36             none
synchronizer first stage      65         57          8.77             2.83
175 registers asserted from another domain's reset, 1573 of their paths end in a register held by the same reset
```

The worst `dec_clk` path is still the window's output-queue pointers into
the arbiter (seed 1: slack 1.312 ns, 14 levels, 3.35 ns logic, 6.45 ns
route, `u_window.oq_wr -> u_arbiter.cmd_free_d`). The HeAP placer took 391
to 601 s and router1 907 to 1,263 s per seed.

### 12.1 The RTL before the lane mends

The same flow ran beside it on `b3adb29`, which holds every mend but the
lane's (PNR_DIR `build/g0/pnr`). Seeds 1, 2 and 4 met every clock; seed 3
missed `dec_clk` at one endpoint of the same window-to-arbiter path
(88.07 MHz, slack -0.244 ns), with all other checks passing. `mem_clk` was
141.62 to 156.79 MHz on the four seeds. One earlier route of the register
crossing change alone had shown `mem_clk` at 131.18 MHz on seed 1
(`g_reg_cdc[0].d_addr -> mac_reg_req` into the MAC register counters, 1.74
ns of it one route across the memory region); no seed of either attempt
repeated it.

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| mem_clk | 141.62 | 156.79 | 149.37 | 156.57 |
| dec_clk | 92.48 | 96.67 | 88.07 FAIL | 91.89 |
| host_clk | 137.06 | 125.25 | 130.72 | 129.35 |

### 12.2 Placement picture

The picture of this attempt's seed 1 is replaced by that of Section 13.1,
since one placement picture is kept.

### 12.3 Planted pin register

A copy of `db6bed5` with the MDIO enable register moved into the fabric
(`u_mdio_release_reg` replaced by a plain `mem_clk` flip-flop) was placed and
routed on seed 3, and `scripts/check_io.py` fails it:

```
phy_mdio          inout      input register, output register  FAIL
111 ports checked, 5 exempt
check_io: phy_mdio: output enable comes from the fabric
check_io: phy_mdio: output enable is not registered in the I/O cell
check_io: 2 errors
```

## 13. Attempt H: commit `8e921eb`, the landing RTL (2026-12-21)

Attempt H places the RTL with four mends: lanes that take read data by burst
count, links that mark a request held across a generation step, target
searches that leave the head segment out, the bridge's `host_txe_n` with
four command places free and the 4,096-byte floor of `PAUSE_ON` and
`PAUSE_OFF`. The design packed into 63,159 TRELLIS_COMB (75%), 31,734
flip-flops and 170 EBR, 346 cells more than `c6d8128` and 1,159 over the
62,000 of the area plan. Out of context the lane grew from 4,995 to 5,027
cells, most of it the two 6-bit burst counters. `make seeds` ran from 22:29
UTC in a worktree of `8e921eb`, with the flow and floorplan of attempt G,
and `check-seeds` ran on the same tree.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 125.00 | 138.31 | 146.97 | 133.14 | 137.68 |
| tx_clk | 125.00 | 152.95 | 161.29 | 152.60 | 157.26 |
| mem_clk | 133.33 | 147.84 | 143.66 | 139.08 | 153.49 |
| dec_clk | 90.00 | 84.38 FAIL | 93.03 | 93.93 | 90.51 |
| host_clk | 100.00 | 133.39 | 132.52 | 131.67 | 132.33 |

Seeds 2, 3 and 4 meet every clock. Seed 1 misses `dec_clk` at one endpoint,
so `make seeds` exits non-zero. On every seed hold is met on every register
input (worst 0.314 ns, `dec_clk`, seed 1), every pin register is in its I/O
cell (111 ports checked, 5 exempt), every crossing is classified and
bounded, and no cell is outside its region. Seed 3 is the committed seed
(`make bit`, whose `SEED` is now 3, bitstream written by `ecppack` at
23:20). The summary lines of `check-seeds`:

```
seed 1: check_timing: 1 errors (15 s); check_hold: 0 errors (16 s); check_io: 0 errors; path_report: 89141 endpoints, 1 failing, 0 errors (13 s)
seed 2: check_timing: 0 errors (14 s); check_hold: 0 errors (17 s); check_io: 0 errors; path_report: 89141 endpoints, 0 failing, 0 errors (14 s)
seed 3: check_timing: 0 errors (15 s); check_hold: 0 errors (16 s); check_io: 0 errors; path_report: 89141 endpoints, 0 failing, 0 errors (13 s)
seed 4: check_timing: 0 errors (14 s); check_hold: 0 errors (15 s); check_io: 0 errors; path_report: 89141 endpoints, 0 failing, 0 errors (13 s)
```

The failing endpoint is the path that set the `dec_clk` figure on every
seed of attempts G and H, the window's output-queue pointers through the
queue fill and `cmd_ready` into the arbiter's command stage:

```
dec_clk: 30 worst of 71922 endpoints (ns, logic includes clock to output)
   slack   delay   logic   route  setup  levels  source unit -> endpoint unit
  -0.740  11.851   3.381   8.470  0.000      14  u_window -> u_arbiter
                from u_window.oq_rd_TRELLIS_FF_Q/Q
                to   u_arbiter.cmd_free_d_LUT4_C_Z_TRELLIS_FF_DI/DI
   0.338  10.773   3.201   7.572  0.000      13  u_window -> u_arbiter
```

Its slack is 0.465 ns on seed 3 and 0.063 ns on seed 4, and on every seed
the next path of another kind has more than 1 ns. None of the mends touches
this path. The added cells in the lanes and the arbiter moved its ends
apart on seed 1 (1.36 and 1.38 ns routes across the window region). The fix
remains to register the queue fill in the window, which was not made,
because this layout carries only the mends above. The crossing classes of
seed 3 match those of attempt G:

```
1334 crossing paths into 768 endpoints, worst routed delay 11.38 ns
class                      paths  endpoints  worst max ns  least margin ns
FIFO storage                  67         67          1.37             6.13
Gray pointer                 106        106          5.35             6.11
handshake data               968        470          5.69             3.94
record read with its clock stopped    46         33          7.05             none
reset synchronizer            82         35         11.38             none
synchronizer first stage      65         57          8.79             2.83
```

The HeAP placer took 271 to 413 s and router1 715 to 1,174 s per seed.
Region fill on seed 3: lanes 5,050 to 5,265 TRELLIS_COMB with their links,
arbiter 3,784, scanner 5,960, window 3,600, memory 4,618, MAC 1,102 and host
2,998.

### 13.1 Placement picture

The picture of this attempt is not kept; Section 14.1 shows the present
one.

## 14. Attempt I: commit `3ce9e1f`, the landing RTL (2026-12-22)

Attempt I places the RTL with the command handshake between the window and
the arbiter taken from flip-flops. The path that set `dec_clk` on every seed
of attempts G and H ran from the window's output-queue pointers through the
queue fill, the credit test, the issue decision and `cmd_ready` into the
arbiter's command stage, 14 levels across the window and arbiter regions,
and missed on seed 1 of attempt H by 0.740 ns. The window now keeps the
queue fill and `oq_valid` in registers beside the pointers, its credit test
and `cmd_ready` are registers loaded from next values, and the arbiter's
`cmd_valid` is a register beside its count (`runs/window_ooc.md` Section 7,
`runs/arb_ooc.md` Section 9). No cycle at any unit port changes.

The design packed into 63,215 TRELLIS_COMB (75%), 31,741 flip-flops and
170 EBR, 56 cells more than `8e921eb`, 1,215 over the 62,000 of the area plan
and 55 over the second release's 63,160. Against the synthesis of `8e921eb`
run again on the same day (63,159 cells, as before), the window's netlist has
6 fewer LUT4 and 5 more carry cells and the arbiter's 33 more LUT4, while the
lanes, whose RTL did not change, moved by -97 to +69 LUT4 each under abc9,
which maps the whole design in one pass (11 more in all with the scanner and
the top level). `make seeds` ran from 02:07 UTC in a worktree of `3ce9e1f`,
with the flow and floorplan of attempt H, and `check-seeds` ran on the same
tree.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 125.00 | 137.12 | 146.82 | 141.54 | 144.26 |
| tx_clk | 125.00 | 157.55 | 157.60 | 163.59 | 153.23 |
| mem_clk | 133.33 | 150.85 | 144.38 | 152.58 | 154.66 |
| dec_clk | 90.00 | 104.40 | 103.06 | 108.18 | 106.16 |
| host_clk | 100.00 | 136.50 | 121.18 | 124.30 | 135.28 |

Every seed meets every clock, and `make seeds` exits with status 0. On every
seed hold is met on every register input (worst 0.317 ns, `dec_clk`, seeds 1
and 4), every pin register is in its I/O cell (111 ports checked, 5 exempt),
every crossing is classified and bounded, and no cell is outside its region.
Seed 3 stays the committed seed (`make bit`, bitstream written by `ecppack`
at 02:52). The summary lines of `check-seeds`:

```
seed 1: check_timing: 0 errors (14 s); check_hold: 0 errors (15 s); check_io: 0 errors; path_report: 89152 endpoints, 0 failing, 0 errors (15 s)
seed 2: check_timing: 0 errors (16 s); check_hold: 0 errors (19 s); check_io: 0 errors; path_report: 89152 endpoints, 0 failing, 0 errors (15 s)
seed 3: check_timing: 0 errors (17 s); check_hold: 0 errors (18 s); check_io: 0 errors; path_report: 89152 endpoints, 0 failing, 0 errors (17 s)
seed 4: check_timing: 0 errors (15 s); check_hold: 0 errors (19 s); check_io: 0 errors; path_report: 89152 endpoints, 0 failing, 0 errors (17 s)
```

The following table compares `dec_clk` with the two attempts before.

| Attempt | RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| G | `c6d8128` | 102.05 | 96.96 | 94.34 | 97.51 |
| H | `8e921eb` | 84.38 FAIL | 93.03 | 93.93 | 90.51 |
| I | `3ce9e1f` | 104.40 | 103.06 | 108.18 | 106.16 |

No path between the window and the arbiter is among the 30 worst of any
seed. In the endpoint lists of `make paths`, which keep the worst path of
each endpoint, the worst endpoint of one unit reached from the other has
5.48 ns of slack (arbiter `cmd_rd` into the window's byte count, seed 4),
and every endpoint outside the window reached from it, `oq_valid` into the
output-queue stage included, has 6.32 ns or more.
The `dec_clk` figure is now set by paths inside one lane on seeds 1, 3 and 4
(decoder state into term-code and state enables, 8 to 10 levels, 7.0 to
7.7 ns of routing) and on seed 2 by the scanner copy's stage into the
scanner's queue write enables:

```
seed 3:  1.867  9.244  1.835  7.409  0.000   8  g_lane[3].u_lane.u_decode -> g_lane[3].u_lane.u_decode
            from g_lane[3].u_lane.u_decode.state_TRELLIS_FF_Q/Q
            to   g_lane[3].u_lane.u_decode.term_code_TRELLIS_FF_Q_5/CE
seed 2:  1.408  9.437  1.655  7.782  0.266   7  u_dma_crossings.u_scan_stage_dec -> u_scanner
            from u_dma_crossings.u_scan_stage_dec.out_data_TRELLIS_FF_Q_4/Q
            to   u_scanner.queue_mem.0.8$DPRAM_COMB0/WRE
```

The next paths that cross units are the register crossing's outputs into
the lanes (1.93 ns on seed 1) and that scanner-copy path. `host_clk` fell
on seeds 2 and 3 (121.18 and 124.30 MHz against 132.52 and 131.67 in
attempt H) on the bridge's ring read into its output memory, which this
attempt did not change, and still has 1.75 ns on seed 2. The crossing
classes of seed 3 match those of attempt H:

```
1334 crossing paths into 768 endpoints, worst routed delay 12.25 ns
class                      paths  endpoints  worst max ns  least margin ns
FIFO storage                  67         67          1.41             6.09
Gray pointer                 106        106          5.40             6.39
handshake data               968        470          5.08             3.68
record read with its clock stopped    46         33          7.19             none
reset synchronizer            82         35         12.25             none
synchronizer first stage      65         57          8.36             2.99
```

The HeAP placer took 211 to 300 s and router1 799 to 1,259 s per seed.
Region fill, the same on every seed: lanes 5,062 to 5,278 TRELLIS_COMB with
their links, arbiter 3,817, scanner 5,939, window 3,612, memory 4,618, MAC
1,102 and host 2,997.

### 14.1 Placement picture

`runs/placement_3ce9e1f_seed3.png` shows the committed seed with the regions
of `flow/floorplan.csv`, coloured as in Section 8.5.
