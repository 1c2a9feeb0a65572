# Floorplan: Regions, Region Check and Placement Picture

## 1. Design

The floorplan gives every unit a rectangle of logic tiles. The region table `flow/floorplan.csv` lists each rectangle in inclusive tile coordinates with the instance paths of the cells it holds. `flow/floorplan.py` runs in nextpnr as `--pre-place` and constrains every placeable cell (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW, DP16KD) to its region, and `scripts/check_regions.py` checks the routed netlist against the same table. A cell goes to the first row whose pattern matches its path, and `*` is the only wildcard.

The device facts below were read from nextpnr's chip database through `ctx` and from the Trellis `iodb.json`. Logic tiles span x 2 to 124 and y 2 to 93, with y = 0 at the top edge. Rows 22, 46, 70 and 82 hold the DP16KD sites and rows 10, 34 and 58 the multipliers, so 85 rows carry logic: 10,455 tiles of 8 TRELLIS_COMB each. Each EBR row has sites at x = 4, 6, 8, 10, 13, ... 64 (28 left of the centre) and 69, ... 120 (24 right of it), in groups of four spaced nine columns apart. Banks 6 and 7 (SDRAM and oscillator, pins in rows 11 to 89) are on the left, banks 2 and 3 (host bridge, rows 11 to 56) on the right, and banks 0 and 1 (RGMII, receive pins in columns 54 to 65, transmit in 6 to 15) on the top.

At 75% fill a unit of B TRELLIS_COMB needs B / 6 tiles. The die is cut into five columns:

| Columns | Width | EBR sites per row | Contents |
|---|---|---|---|
| 2 to 22 | 21 | 9 | scanner, then SDRAM controller, DMA, frame-buffer reader and framing |
| 23 to 60 | 38 | 17 | lanes 0, 2, 4, 6 |
| 61 to 80 | 20 | 8 | MAC, arbiter, window |
| 81 to 118 | 38 | 17 | lanes 1, 3, 5, 7 |
| 119 to 124 | 6 | 1 | host bridge |

A lane of 5,000 cells needs 833 tiles, and the 85 logic rows give four bands of 21 or 22 rows, so a lane rectangle is 38 columns wide and holds exactly 17 EBR sites. The bands are y 2 to 24, 25 to 47, 48 to 71 and 72 to 93, each holding one EBR row (22, 46, 70 and 82). Rows 70 and 82 are only 12 rows apart and only 11 logic rows lie below row 82, so the bands are not centred on their EBR rows. Band D (72 to 93) has row 82 near its middle, and band C reaches up to row 48, which leaves row 70 as its lowest row. Splitting the 33 logic rows below row 58 evenly between C and D would give lanes of about 16 rows and 52 columns, which would overrun the centre column and the strips. The chosen shape keeps all eight lane rectangles the same width and 21 or 22 logic rows high, so one out-of-context rectangle stands for every lane apart from the position of its EBR row.

Lane l is placed in band l / 2 (rounded down), on the left for even l and on the right for odd l. Consecutive segments therefore alternate between the halves, and the commit order moves down the die two lanes at a time.

The centre column holds the MAC's RGMII side under the receive pins, the arbiter with its queue in row 22, and the window, whose 16 EBR are the eight centre sites of rows 46 and 70. The window needs both rows, so it spans rows 42 to 76 and the arbiter sits above it. Rows 77 to 93 of the centre column (320 tiles) are left to the top-level logic, which has no region. On the left the scanner takes rows 2 to 54 and the memory side rows 55 to 93, so the scanner copy FIFO, which sits with the DMA, lies on their border. The host strip runs the full height so that its four EBR sites (x = 120) are inside it.

## 2. Region table

The table lists each region with its rectangle, its sites and its fill at the budgets of the architecture. The MAC and framing budget of 2,600 is split 800 to the RGMII side and 1,800 to the framing side in proportion to the measured cells, and the crossing FIFOs take about 600 of the top-level budget of 900.

| Region | x | y | Cells | COMB sites | EBR sites | Budget | Fill at budget |
|---|---|---|---|---|---|---|---|
| `lane_a_left` | 23 to 60 | 2 to 24 | lane 0 | 6,384 | 17 | 5,000 | 78.3% |
| `lane_a_right` | 81 to 118 | 2 to 24 | lane 1 | 6,384 | 17 | 5,000 | 78.3% |
| `lane_b_left` | 23 to 60 | 25 to 47 | lane 2 | 6,384 | 17 | 5,000 | 78.3% |
| `lane_b_right` | 81 to 118 | 25 to 47 | lane 3 | 6,384 | 17 | 5,000 | 78.3% |
| `lane_c_left` | 23 to 60 | 48 to 71 | lane 4 | 6,688 | 17 | 5,000 | 74.8% |
| `lane_c_right` | 81 to 118 | 48 to 71 | lane 5 | 6,688 | 17 | 5,000 | 74.8% |
| `lane_d_left` | 23 to 60 | 72 to 93 | lane 6 | 6,384 | 17 | 5,000 | 78.3% |
| `lane_d_right` | 81 to 118 | 72 to 93 | lane 7 | 6,384 | 17 | 5,000 | 78.3% |
| `mac` | 61 to 80 | 2 to 9 | `u_mac_rx.u_receive`, reset syncs, `u_mac_tx`, tx crossings | 1,280 | 0 | 800 | 62.5% |
| `arbiter` | 61 to 80 | 10 to 41 | `u_arbiter` | 4,640 | 8 | 3,500 | 75.4% |
| `window` | 61 to 80 | 42 to 76 | `u_window` | 5,120 | 16 | 3,900 | 76.2% |
| `scanner` | 2 to 22 | 2 to 54 | `u_scanner` | 8,232 | 18 | 6,000 | 72.9% |
| `memory` | 2 to 22 | 55 to 93 | rest of `u_mac_rx`, `u_dma`, `u_sdram`, scanner copy, read request and read data FIFOs | 6,048 | 18 | 4,470 | 73.9% |
| `host` | 119 to 124 | 2 to 93 | `u_bridge`, output queue and event FIFOs | 4,080 | 4 | 3,060 | 75.0% |

## 3. Cell names

After `synth_ecp5` flattens the design, ABC names each LUT after a net, and a net that joins two units carries only one of their names. The packer also adds a carry cell at the end of many chains (`$nextpnr_CCU2C_N`), which has no path at all. The run below packed the landing netlist of commit `84980b1` on 2026-12-20 both ways and counted the packed cells that the region table assigns.

| Synthesis | TRELLIS_COMB | TRELLIS_FF | COMB matched by path | after the carry rule | cells in a region none of whose inputs come from it |
|---|---|---|---|---|---|
| flattened (`synth_ecp5`) | 74,431 | 27,504 | 69,632 (93.6%) | 73,884 (99.3%) | 695 (1.03%) |
| units kept (`keep_hierarchy`) | 75,684 | 27,938 | 71,099 (93.9%) | 75,427 (99.7%) | 112 (0.16%) |

Two fixes follow. `flow/floorplan.py` gives a cell without a path the region of its carry chain, which it finds through the FCI and FCO nets, and records every assignment in the cell attribute `FLOORPLAN_REGION`. The Makefile keeps the hierarchy of `inflate_lane`, `block_scanner`, `commit_arbiter`, `window_copy`, `staging_dma`, `sdram_ctrl`, `mac_rx_unit`, `mac_rx_frame`, `mac_tx_unit`, `host_bridge` and `async_fifo`, so that every cell of a unit carries its instance path. In the flattened netlist the names misplace cells across unit borders, as the last column shows: the arbiter region collects 5,642 cells there against 5,141 in the kept netlist, and lane 3 collects about 400 more than the other lanes. Keeping the hierarchy costs 1,253 TRELLIS_COMB (1.7%) and 434 flip-flops, because no optimization crosses a unit port. The 257 cells left without a region are the register handshakes (`g_reg_cdc`) and the top-level glue.

## 4. Demonstration

`flow/demo/run.sh` (`make floorplan-demo`) synthesizes a two-unit design (`flow/demo/demo_top.sv`) with the same hierarchy rule and places it out of context with regions in opposite corners of the die (`flow/demo/floorplan.csv`). The mixer holds two carry chains of seven tiles in a region ten tiles wide and a 16 x 8 LUT RAM, and the top level holds stages without a region beside the mixer and between the units. The store holds six flags that each have a reset of their own. The run on 2026-12-21 (working tree on commit `17ab5ca`, 1,034 placed cells: 593 TRELLIS_COMB, 438 flip-flops, 2 TRELLIS_RAMW and one DP16KD) gave the following results.

| Run | Result |
|---|---|
| heap placer, seed 1 | 579, 209 and 246 cells inside the mixer, the store and the open area, none outside, PASS |
| static placer, seed 1 | the same counts, none outside, PASS |
| heap placer without `--pre-place` | 535 mixer cells outside, FAIL as planted |
| store region moved 20 rows after placement | 209 cells outside, FAIL as planted |
| one flip-flop of the mixer moved to X60/Y60 in the routed JSON | the check names the flip-flop, FAIL as planted |
| placement attributes removed from the routed JSON | 1,034 cells without placement, FAIL as planted |
| a row whose pattern matches nothing | `floorplan.py` stops nextpnr, exit status 125 |
| mixer region cut to 2 x 2 tiles | `floorplan.py` names three carry chains, reports 353 TRELLIS_COMB for 32 sites and 28 tiles needed by control set, and stops nextpnr |
| mixer region cut to 6 x 10 tiles | `floorplan.py` names the seven-tile chain `u_mixer.recalled_LUT4_D_Z_CCU2C_B1` and stops nextpnr |
| store region cut to 16 tiles | `floorplan.py` reports 17 tiles needed by control set and stops nextpnr |

The pre-placement of commit `17ab5ca` left the 278 top-level cells without a region. With it, seed 3 of six heap runs on the same netlist pushed two mixer LUTs one tile out of their rectangle (`u_mixer.data_in_LUT4_C_Z_CCU2C_B1_S1_CCU2C_S1_13_B1_LUT4_Z` at X6/Y3), and the other five seeds passed. The current pre-placement passed all six seeds. The carry chains and the LUT RAM stayed inside the mixer under both. With the store region of 16 tiles, the earlier pre-placement let nextpnr run until it stopped with "Unable to find legal placement for all cells" and no cell name.

## 5. Full device

`make pnr` on the landing netlist (commit `84980b1`, 2026-12-20) stops in `--pre-place` after 45 seconds, because the design is still about 20% over its budgets:

```
  arbiter          5141 / 4640   110.8%   2639 / 4640     82 / 580    2 / 8
  scanner         10264 / 8232   124.7%   4553 / 8232     52 / 1029   2 / 18
floorplan: ERROR region arbiter holds 5141 TRELLIS_COMB cells and has 4640 sites
floorplan: ERROR region scanner holds 10264 TRELLIS_COMB cells and has 8232 sites
```

The lanes fill their rectangles to 90 to 94% (5,936 to 6,023 cells against 5,000), and the other regions to 62 to 75%. Nothing was scaled to make the netlist fit.

To run the rest of the flow, two tables that leave out regions were tried with the same netlist (not committed, built under `build/`). Each run used the nextpnr command of `make pnr` with `FLOORPLAN_CSV` pointing at the reduced table, and `--placer static` for the static runs. Every run stopped before routing:

| Table | Placer | Result |
|---|---|---|
| all regions except arbiter and scanner (15,662 cells free) | heap, seed 1 | no legal site for a `u_bridge` cell after 10,001 attempts, in the first strict legalisation |
| lane regions only | heap, seed 1 | no legal site for a `g_lane[3].u_lane.u_decode` cell (region 93.9% full) after 10,001 attempts |
| all regions except arbiter and scanner | static, seed 1 | overlap settled near COMB 31%, FF 2%, RAM 18%, stopped after 30 minutes |
| lane regions only | static, seed 1 | overlap settled near COMB 28%, FF 1%, RAM 0%, stopped after 30 minutes |

nextpnr-ecp5 0.11.1 sets the attempt limit to max(10,000, cells² / N), where N is the value of `--placer-heap-cell-placement-timeout` (8 by default) and the square is computed in 32-bit integers, so it wraps on the full design (10,000 on this netlist, 7,554,384 in the out-of-context lane run below). A demonstration run with N = 200,000 therefore still reported 10,000. The host region is only 74% full, which suggests that the 15,662 free cells took its sites before the host cells were legalised. This was not confirmed. The static placer without regions had settled at 8% COMB overlap in the first place and route record, so the regions at 90 to 94% made it worse. RAM overlap appeared only with the table that also holds the window (16 EBR for 16 sites) and host (4 for 4) regions, and its cause was not isolated.

`flow/ooc/region_ooc.py` constrains every cell of an out-of-context netlist to one row of the table, because such a netlist has no instance path. It was run on the lane of `flow/ooc/lane_synth.ys` (5,986 TRELLIS_COMB, 17 EBR) in two lane rectangles with the heap placer, seed 1 and the 120 MHz target on 2026-12-20, and each routed netlist was checked with `check_regions.py --region`.

| Region | Fill | Cells inside | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| `lane_c_left` (EBR row at the bottom) | 89.5% | 7,774 of 7,774 | 97.60 | symbol loop, 2.38 ns logic, 7.87 ns routing, within x 27 to 34 and y 51 to 62 |
| `lane_d_left` (EBR row in the middle) | 93.8% | 7,774 of 7,774 | 96.73 | symbol loop, 2.38 ns logic, 7.96 ns routing, within x 28 to 35 and y 88 to 92 |

Both rectangles were placed legally at the fill at which the full-device run failed, with the placer's own limit of 7,554,384 attempts and no free cells competing for the sites. The static placer in `lane_c_left` settled near 38% COMB overlap and was stopped after 9 minutes. Both reach about the same figure as the lane without a region (93.0 to 99.1 MHz in the lane's out-of-context record). The loop still spends three quarters of its path in routing.

```
Info:   clk-to-q  0.40  0.40 Source u_decode.window_TRELLIS_FF_Q_4.Q
Info:    routing  1.48  9.95 Net u_decode.window_next_LUT4_Z_17_D_..._D_LUT4_D_Z[1] (34,51) -> (27,61)
Info: 2.38 ns logic, 7.87 ns routing
```

`runs/placement_84980b1_lane_c_left.png` (in commit `17ab5ca`, since replaced by the full-device picture of `runs/full_design.md` Section 10.1) was drawn by `scripts/plot_placement.py --floorplan flow/floorplan.csv` from that run. It shows the region outlines of the whole table and the lane's cells inside `lane_c_left`.

## 6. Region check and legaliser stall (2026-12-21)

### 6.1 Cells outside their regions

The routed netlists of seeds 1, 3 and 4 of commit `b2c4202` (attempt B of the full-design record) hold 69, 54 and 58 cells outside their regions. Every one of them is a cell that nextpnr places alone: 61, 41 and 42 flip-flops whose D input comes from general routing, and 8, 13 and 16 LUTs without a flip-flop in their slice. None is a carry cell, a LUT RAM cell or a LUT with its paired flip-flop. Most lie one or two tiles past an edge, but 22, 26 and 19 lie three or more tiles out (`g_lane[6].u_link.in_assign_start_TRELLIS_FF_Q_24` of `lane_d_left` at X68/Y55).

The refinement placer of nextpnr-ecp5 0.11.1 (simulated annealing after the heap placer) moves a cell to a site inside its own region and swaps the cell found there into the vacated site. As its source shows, it tests only the region of the cell that it moves, and it never swaps a single cell of a cluster. The pre-placement of `b2c4202` left 461 TRELLIS_COMB and 1,176 flip-flops without a region (the register handshakes, the read-data rows, the output-queue stages and the top-level glue), and the placer had put nearly all of them inside the lane, host and centre regions. Each swap of such a cell into a region pushed a region cell out to where the unconstrained cell had been. The heap legaliser and the chain moves of the refinement placer test the region of every cell of a cluster, so a carry chain, a LUT RAM and a LUT-FF pair stay inside even when only their root is constrained to the region.

`flow/floorplan.py` therefore gives every placeable cell a region, by the rules below in order. The attribute `FLOORPLAN_RULE` of each cell records the rule. `scripts/check_regions.py` accepts a recorded region that differs from the table's only for the `paired`, `carry` and `cluster` rules, and checks a cell that no row names against the region recorded for it, where "open" means outside every rectangle.

| Rule | Cells | Region |
|---|---|---|
| `name` | cells whose path a row matches | first matching row |
| `paired`, `carry`, `cluster` | every cell of a cluster (carry chain, LUT RAM with its write port, wide LUT, LUT-FF pair) | region of most of its named LUT cells, else of its named flip-flops |
| `neighbours` | clusters and cells that no row names | rectangle nearest to the mean position of the cells they share nets with, or the open area outside every rectangle |

The mean position comes from a relaxation in which named cells sit at the centre of their region and pins at their pads, and a net of n pins weighs 1 / (n - 1) per pin. Clock and constant nets are left out. With only nets of up to 24 pins, as first tried, the reset synchronizers, which then had only their few small nets, went into the `host` region, far from the domains they reset. A group with flip-flops is not given a region whose own flip-flops already need more than 60% of its tiles by control set (Section 6.3), so the register handshakes stay out of the MAC and arbiter regions. The root of each carry chain is constrained to its region shrunk by the chain's length (a chain of n carry cells spans (n - 1) / 8 + 1 tiles in +x), and a chain longer than every row of its region stops the pre-placement with its name. Because nextpnr tests every cluster cell anyway, the shrink only saves the legaliser attempts at roots where the chain cannot fit.

### 6.2 Fill of the full design

`make floorplan` on the netlist of the working tree (synthesized from commit `17ab5ca` on 2026-12-21) applied the rules without placement. The table below gives the result. "FF tiles" is the fewest tiles that hold the region's flip-flops by control set, "sets" the number of control sets, "chain" the longest carry chain in tiles, and "rule" the cells placed there by a rule other than their name.

| Region | COMB | Fill | FF | FF tiles | Sets | Chain | Rule |
|---|---|---|---|---|---|---|---|
| `lane_a_left` | 4,986 / 6,384 | 78.1% | 1,863 | 272 / 798 | 53 | 5 | 161 |
| `lane_a_right` | 5,030 / 6,384 | 78.8% | 1,968 | 286 / 798 | 54 | 5 | 269 |
| `lane_b_left` | 4,994 / 6,384 | 78.2% | 1,950 | 282 / 798 | 53 | 5 | 250 |
| `lane_b_right` | 5,131 / 6,384 | 80.4% | 2,164 | 316 / 798 | 63 | 5 | 596 |
| `lane_c_left` | 5,016 / 6,688 | 75.0% | 2,064 | 301 / 836 | 58 | 5 | 400 |
| `lane_c_right` | 5,076 / 6,688 | 75.9% | 1,952 | 289 / 836 | 61 | 5 | 338 |
| `lane_d_left` | 4,975 / 6,384 | 77.9% | 1,903 | 277 / 798 | 53 | 5 | 202 |
| `lane_d_right` | 4,997 / 6,384 | 78.3% | 1,862 | 272 / 798 | 53 | 5 | 160 |
| `mac` | 1,169 / 1,440 | 81.2% | 812 | 114 / 180 | 17 | 5 | 88 |
| `arbiter` | 3,478 / 4,480 | 77.6% | 2,761 | 362 / 560 | 8 | 5 | 187 |
| `window` | 3,774 / 5,120 | 73.7% | 2,547 | 328 / 640 | 14 | 3 | 495 |
| `scanner` | 6,673 / 8,232 | 81.1% | 4,617 | 640 / 1029 | 94 | 5 | 480 |
| `memory` | 4,909 / 6,048 | 81.2% | 2,925 | 400 / 756 | 47 | 5 | 365 |
| `host` | 3,219 / 4,080 | 78.9% | 1,848 | 241 / 510 | 11 | 5 | 97 |
| `open` | 0 / 2,560 | 0.0% | 41 | 6 / 320 | 1 | 0 | 41 |

The rules moved 146 flip-flops with their LUT, 2,540 carry cells with their chain and 9 cluster cells to another region, and placed 1,434 cells by their neighbours. 14,017 clusters and 638 carry chains were found, and 612 chain roots received a shrunk region. No cell is left without a region. Against the pre-placement of `17ab5ca` on the same netlist, COMB fill rose by at most 2.1 points (`lane_b_right`, 78.3% to 80.4%, where 421 cells of the register handshakes went), and the open area received 41 flip-flops of the read-data rows.

### 6.3 Legaliser stall

Seed 1 of commit `808dc7a` was placed with its netlist and region table, the pre-placement of `17ab5ca` and `--debug-placer` (`timeout 2700`). After the second analytic iteration the strict legaliser placed the same cells again and again, in a cycle that was still running when the run was stopped at 45 minutes:

```
Info:    Legalising u_mac_addr_to_tx.dst_value_TRELLIS_FF_Q_46 (TRELLIS_FF) priority=1
Info:    Legalising u_mac_rx.u_receive.buf_wr_data_TRELLIS_FF_Q_1 (TRELLIS_FF) priority=1
Info:    Legalising u_mac_rx.u_receive.buf_wr_data_TRELLIS_FF_Q_17 (TRELLIS_FF) priority=1
Info:    Legalising u_mac_addr_to_tx.dst_value_TRELLIS_FF_Q_46 (TRELLIS_FF) priority=1
```

A second run with `--placer-heap-cell-placement-timeout 2000` set the limit to 309,001 attempts per cell (95,958 cells, whose square wraps to 618,003,172 in 32 bits). It printed nothing after the second iteration either and was stopped at 45 minutes. The limit is never reached, because each cell in the cycle does find a site by ripping up another one. The only other stop, after eight legalisations per cell (767,664 here) in one pass, ends with "Unable to find legal placement for all cells" and names no cell.

The cells are all in the `mac` region. On the ECP5 the eight flip-flops of a tile share one CLK and one LSR net, and the two of a slice share one CE net. `u_mac_rx.u_receive.buf_wr_data_TRELLIS_FF_Q_1` and `_Q_17` each have a synchronous reset of their own (`..._Q_1_LSR`, `..._Q_17_LSR`), so each needs a tile that holds no other flip-flop, as do `no_room` and `buf_wr_en`. The log fits the following sequence, which was not traced tile by tile. With no tile free of flip-flops left, a receive flip-flop rips up a transmit-side flip-flop (`u_mac_addr_to_tx.dst_value`, tx clock, reset `dst_side_rst`) that is alone in its tile, and that flip-flop finds no tile of its own control set with room and rips up a receive flip-flop in turn. The legaliser rips up only non-cluster cells, which all of these are. With the table of `808dc7a` the pre-placement counts 924 flip-flops in the region, in 22 control sets that need at least 131 of its 180 tiles. Without the two receive-side patterns it counts 812 in 17 sets that need 114.

Seed 2 of attempt B (commit `b2c4202`, without those patterns) was placed again the same way with `--debug-placer`. It followed the logged run exactly (legal wirelength 606,537, 599,957 and 601,471 at iterations 19 to 21) and then cycled in the legalisation of iteration 22 on `u_mac_rx.u_clear_sync.chain_TRELLIS_FF_Q_1` (three flip-flops on `pipe_rst_mem`) and the two `buf_wr_data` flip-flops against `u_mac_addr_to_tx.dst_value`. It was stopped after 29 minutes. The same cause therefore explains that stall, and the two patterns only made it more likely (four seeds of four against one of four). The stall of commit `d91ced9` was not reproduced.

`flow/floorplan.py` now counts, for every region, the fewest tiles that hold its flip-flops by control set. It stops with the region's name when they exceed its tiles, and it warns, naming a member, when they exceed 60% and the region holds control sets of one to three flip-flops. The 60% lies below the 63% of the MAC region, at which one seed of four stalled, but the arbiter placed at 65% with eight larger sets, so the figure alone does not predict the stall and the check only warns. On the current netlist it warns for `mac` (114 of 180), `arbiter` (362 of 560) and `scanner` (640 of 1,029). The cycle itself is only avoided by fewer small control sets in the region (the private resets of `u_receive`) or by more tiles for it.

### 6.4 Full-device runs with the new rules

The netlist of the working tree (commit `17ab5ca`) was placed with the region table of `17ab5ca` and the heap placer on 2026-12-21. Seeds 1 and 2 ran through `make seeds` with the first form of the rules (nets of up to 24 pins, handshakes allowed into the MAC and arbiter regions) and were stopped 72 minutes in, during routing, because they could not finish within the 90-minute limit. The three other runs used `--no-route` and `--write`, and `scripts/check_regions.py` read the placed netlist. Every run passed placement, none stalled, and every placed netlist that was checked had no cell outside its region:

```
  mac            (61,2)-(80,11)            1981 inside     0 outside  ok
  host           (119,2)-(124,93)          5092 inside     0 outside  ok
  open           outside all                 41 inside     0 outside  ok
check_regions: PASS
```

The table lists nextpnr's estimate after placement (MHz) beside that of attempt B. The netlists differ by the stages and MDIO changes of `808dc7a` and the LED register, so the comparison is a rough one, and no run of the new rules was routed.

| Run | Rules | rx_clk | tx_clk | mem_clk | dec_clk | host_clk | Region check |
|---|---|---|---|---|---|---|---|
| attempt B, seed 1 (`b2c4202`) | names only | 91.32 | 149.10 | 86.30 | 67.71 | 88.98 | 69 outside |
| attempt B, seed 3 (`b2c4202`) | names only | 90.30 | 150.49 | 90.67 | 67.45 | 91.50 | 54 outside |
| seed 1, `make seeds` | nets up to 24 pins | 83.61 | 105.49 | 77.17 | 68.75 | 84.81 | not routed |
| seed 2, `make seeds` | nets up to 24 pins | 79.10 | 111.31 | 73.68 | 66.68 | 69.17 | not routed |
| seed 3, placement only | nets up to 24 pins | 79.88 | 110.55 | 77.21 | 67.52 | 83.49 | PASS |
| seed 1, placement only | committed | 80.28 | 165.98 | 108.26 | 69.16 | 97.81 | PASS |
| seed 2, placement only | committed | 82.75 | 129.89 | 107.54 | 76.76 | 87.76 | PASS |

With nets of up to 24 pins the reset synchronizers sat in the `host` region, and the tx, mem and host clocks fell by 8 to 45 MHz. With every net counted the estimates match or pass those of attempt B except `rx_clk`, which is 8 to 11 MHz lower. Its cause was not looked at, because the placement-only runs print no path.

## 7. Not checked

The rules of Section 6.1 were placed on the full design only in the runs of Section 6.4, and the routed timing with them was not compared with attempt B. The relaxation that places unnamed cells knows only region centres, so a read-data row or output-queue stage can land at the far side of a large region from the cells it joins. Whether that costs more than the displaced cells did is open. The control-set warning rests on the MAC region alone. The stall of commit `d91ced9` was not reproduced, and the cycles of Section 6.3 were read from the debug log, not traced tile by tile. The cluster shrink was checked only on the demonstration, where the chains stayed inside their region with and without it. The static placer ran with the new rules only on the demonstration, `flow/ooc/region_ooc.py` ran again only on the demonstration netlist (store region, 1,034 cells inside), and `flow/ooc/lane_region.py` was not run again. Every lane, the window and the host region have exactly as many EBR sites as their units use, so one more block RAM in any of them will stop `floorplan.py`. The gate-level smoke test and the CI suite read the synthesized netlist, which keeps the unit modules. The netlist written from it passed `verilator --lint-only` with the gate testbench and the cell models, but neither the 50-minute gate build nor the CI suite was rerun.
