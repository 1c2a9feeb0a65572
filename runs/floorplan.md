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

`flow/demo/run.sh` (`make floorplan-demo`) synthesizes a two-unit design (`flow/demo/demo_top.sv`, 458 placed cells: 249 TRELLIS_COMB, 208 flip-flops and one DP16KD) with the same hierarchy rule and places it out of context with regions in opposite corners of the die (`flow/demo/floorplan.csv`). The run on 2026-12-20 (working tree on commit `84980b1`) gave the following results.

| Run | Result |
|---|---|
| heap placer, seed 1 | 281 and 159 cells inside their regions, none outside, PASS |
| static placer, seed 1 | 281 and 159 cells inside, none outside, PASS |
| heap placer without `--pre-place` | 273 and 147 cells outside, FAIL as planted |
| store region moved 20 rows after placement | 159 cells outside, FAIL as planted |
| one flip-flop of the mixer moved to X60/Y60 in the routed JSON | the check names `u_mixer.stage[2]_TRELLIS_FF_Q_9`, FAIL as planted |
| placement attributes removed from the routed JSON | 440 cells without placement, FAIL as planted |
| a row whose pattern matches nothing | `floorplan.py` stops nextpnr, exit status 125 |
| mixer region cut to 2 x 2 tiles | `floorplan.py` reports 153 TRELLIS_COMB for 32 sites and stops nextpnr |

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

nextpnr-ecp5 0.11.1 sets the attempt limit itself (10,000 on the full device, 7,554,384 in the out-of-context lane run below) and ignores `--placer-heap-cell-placement-timeout` (a demonstration run with 200,000 still reported 10,000). The host region is only 74% full, which suggests that the 15,662 free cells took its sites before the host cells were legalised. This was not confirmed. The static placer without regions had settled at 8% COMB overlap in the first place and route record, so the regions at 90 to 94% made it worse. RAM overlap appeared only with the table that also holds the window (16 EBR for 16 sites) and host (4 for 4) regions, and its cause was not isolated.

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

`runs/placement_84980b1_lane_c_left.png` is drawn by `scripts/plot_placement.py --floorplan flow/floorplan.csv` from that run. It shows the region outlines of the whole table and the lane's cells inside `lane_c_left`.

## 6. Not checked

No full-device placement inside the committed regions exists yet, because the netlist does not fit them. The region check, the routed timing and the placement picture of the floorplan are therefore unchecked on the whole design. `check_regions.py` has so far checked only the demonstration and the out-of-context lane. Only two lane rectangles (`lane_c_left` and `lane_d_left`, seed 1 each) were placed out of context. Whether the heap or the static placer can place the design with the regions filled to about 78% is open. Every lane, the window and the host region have exactly as many EBR sites as their units use, so one more block RAM in any of them will stop `floorplan.py`. The gate-level smoke test and the CI suite read the synthesized netlist, which now keeps the unit modules. The netlist written from it passed `verilator --lint-only` with the gate testbench and the cell models, but neither the 50-minute gate build nor the CI suite was rerun.
