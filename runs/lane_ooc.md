# Decode Lane Out-of-Context Runs

## 1. Design

The lane (`rtl/lane/inflate_lane.sv`) is timed alone on the LFE5U-85F, speed grade 8, CABGA381, with a 120 MHz target. That is a third above the 90 MHz decode clock, to leave room for the full device. The lane is built from four parts:

- `lane_fetch.sv` requests 64-byte bursts with a generation tag and holds them in a 512-word block RAM.
- `lane_decode.sv` holds the bit window, the header and trailer parsers, the table builder and the symbol loop.
- `lane_stage.sv` packs tokens into the 28,672-unit staging memory and presents the four-unit output window.
- `inflate_lane.sv` holds the assignment state and the statistics outputs.

The symbol loop keeps a 72-bit window register aligned to the next bit. Each cycle it reads the 7-bit root entry for the current mode (literal/length or distance) from LUT RAM, shifts the window by the code length plus the extra bits, and sets the mode for the next cycle. Codes longer than 7 bits stop the loop and are decoded canonically in about eight cycles. The symbol itself is read from block RAM one cycle after the loop, and the extra-bit values and base additions follow in a three-stage pipeline. Stall, staging room, bit supply and the distance to the decode limit are folded into one register (`go`) a cycle ahead.

## 2. Flow

Every run below used the same two commands from the repository root on 2026-12-20, with yosys 0.69 and nextpnr-ecp5 0.11.1.

```
yosys -q -l build/lane/ooc/synth.log flow/ooc/lane_synth.ys
flow/ooc/lane_pnr.sh 1 2 3
```

The synthesis step runs `synth_ecp5 -nowidelut`. The place and route step runs `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120` once per seed, three seeds side by side. Where a run differs from this, the table says so.

## 3. Results

The table lists every run in order. Resources are the yosys cell counts, and Fmax is the nextpnr figure for seeds 1, 2 and 3.

| Run | Change before the run | LUT4 | CCU2C | FF | LUT RAM | EBR | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|---|---|
| 1 | first complete lane, S1 loop | 5,728 | 734 | 2,101 | 87 | 16 | 32.6 / 32.9 / 32.1 | code-length count in the table build |
| 2 | build, long-code path, symbol and staging reads pipelined | 6,019 | 838 | 2,488 | 87 | 16 | 78.9 / 78.4 / 81.1 | sequencer (seeds 1, 2), loop to `go` (seed 3) |
| 3 | fixed field widths compared before the state select, `go` from registers, emitter by kind, staging input register | 6,089 | 851 | 2,460 | 87 | 16 | 76.0 / 78.7 / 81.2 | target compare into the emitter |
| 4 | target and limit compares registered | 6,056 | 851 | 2,469 | 87 | 16 | 72.7 / 77.2 / 72.2 | window count compare into the sequencer |
| 5 | field checks registered, used only when state and position are unchanged | 6,004 | 850 | 2,485 | 87 | 16 | 82.2 / 77.1 / 80.5 | S1 loop (seeds 1, 2), emitter (seed 3) |
| 6 | S2 loop | 7,161 | 850 | 2,516 | 87 | 18 | 70.5 / 68.7 / 72.5 | one-hot tables inferred as block RAM inside the loop |
| 7 | S2 loop, one-hot tables forced to LUT RAM | 7,597 | 850 | 2,486 | 183 | 16 | 72.5 / 74.2 / 74.2 | sequencer |
| 8 | more sequencer compares registered | 7,386 | 850 | 2,493 | 183 | 16 | 80.7 / 84.8 / 84.5 | S2 loop (seeds 2, 3) |
| 9 | S3 loop | 7,954 | 852 | 2,493 | 183 | 16 | 78.4 / 84.8 / 84.1 | S3 loop (seeds 2, 3), sequencer (seed 1) |
| 9a | as run 9, `synth_ecp5 -nowidelut -abc9` | 7,954 | 852 | 2,493 | 183 | 16 | 78.4 / 84.8 / 84.1 | unchanged |
| 9b | as run 9, `synth_ecp5` without `-nowidelut` | 8,703 | 852 | 2,493 | 183 | 16 | 88.5 / 80.5 / 87.9 | S3 loop |
| 10 | S1 loop with the sequencer of run 9 | 6,059 | 847 | 2,493 | 87 | 16 | 85.8 / 80.1 / 80.0 | sequencer (seed 1), S1 loop (seed 2), end-code check (seed 3) |
| 11 | end-code check registered | 5,984 | 850 | 2,494 | 87 | 16 | 82.8 / 85.4 / 78.6 | S1 loop (all seeds) |
| 12 | error positions and field widths as in the model | 6,317 | 940 | 2,560 | 87 | 16 | 81.0 / 86.2 / 86.6 | S1 loop (seeds 1, 2), sequencer (seed 3) |
| 13 | staging merge with narrow index arithmetic (committed) | 6,407 | 706 | 2,560 | 87 | 16 | 89.2 / 90.2 / 89.2 | S1 word placement (seeds 1, 2), sequencer (seed 3) |

## 4. Loop Structures

Three loop structures were placed. All three keep the window aligned, so the table address comes straight from register outputs, and differ in how the window is shifted and refilled.

**S1, binary shift.** The count from the root table drives a five-stage barrel shift of the window, and a new word is placed above the valid bits by a second barrel shift. Run 12, seed 1, shows the path as the LUT RAM read, three levels of its output multiplexer, the mode select and six levels of shift and merge. It has 11 logic levels, and routing is 9.97 ns of the 12.35 ns.

```
Info:   clk-to-q  0.40  0.40 Source u_decode.window_TRELLIS_FF_Q_46.Q
Info:    routing  1.04  1.44 Net u_decode.fits_LUT4_Z_D_CCU2C_COUT_B0_LUT4_Z_D_...
Info:      logic  0.18  1.62 Source u_decode.root_dist.0.6$DPRAM_COMB1.F
Info:    routing  0.65  2.27 Net u_decode.root_dist.0.6_DO_1[0] (30,13) -> (30,15)
Info:    routing  1.55 12.05 Net u_decode.window_next_LUT4_Z_28_C[2] (26,2) -> (30,17)
Info:      logic  0.18 12.23 Source u_decode.window_next_LUT4_Z_27.F
Info:    routing  0.12 12.35 Net u_decode.window_next[1] (30,17) -> (30,17)
Info:      setup  0.00 12.35 Source u_decode.window_TRELLIS_FF_Q_46.DI
```

In run 13 the same loop is limited by the word placement instead, from the word register (`u_fetch.queue0`) or from `window_bits` through the placement shift and the consumption shift. That path has 12 logic levels and 11.09 to 11.21 ns, of which 8.5 to 8.6 ns is routing.

**S2, one-hot shift select.** Each root entry is also stored as a 21-bit one-hot count, so the shift becomes an AND-OR of 21 terms, and the slow consumption enters as one more OR term. The one-hot tables need `ram_style = "distributed"`, because without it yosys moved them into block RAM and merged the window register into the RAM address register (run 6). Run 8 shows that abc maps the AND-OR as a chain of six LUTs rather than a tree of three, so the gain over S1 is about 3 MHz.

**S3, restricted word placement.** While the loop runs the window holds 20 to 40 bits when a word joins, so the word is placed by a 21-way one-hot select instead of a full shift. Outside the loop a cycle either consumes or takes a word, never both. Run 9, seed 2, shows the loop at 11.79 ns, with 7.5 ns of it in routing.

```
Info:   clk-to-q  0.40  0.40 Source u_decode.window_TRELLIS_FF_Q_48.Q
Info:    routing  1.45  1.85 Net u_decode.long_code[101] (32,27) -> (27,20)
Info:      logic  0.18  2.03 Source u_decode.shift_lit.0.42$DPRAM_COMB2.F
Info:    routing  1.31 11.49 Net u_decode.window_next_LUT4_Z_31_D[3] (27,17) -> (32,27)
Info:      logic  0.18 11.67 Source u_decode.window_next_LUT4_Z_31.F
Info:    routing  0.12 11.79 Net u_decode.window_next[3] (32,27) -> (32,27)
Info:      setup  0.00 11.79 Source u_decode.window_TRELLIS_FF_Q_48.DI
```

## 5. Cause and Fix

The first run was limited by the table build, where the count of code-length lengths had been written as a running sum over 19 symbols. Counting in its own pass and registering each count before the Kraft step removed it. Runs 2 to 5 then moved the sequencer off the critical path step by step. The lasting fix is that every field check, target compare and limit compare is registered, and a registered result is used only when the state and the position are the same as in the cycle that produced it. This costs one cycle per slow step, so a header byte, a code-length symbol or a stored-block word of four bytes now takes three cycles.

From run 5 on, the loop itself sets the figure on most seeds, and in run 11 on all three. The loop path is eleven to twelve LUT levels, and routing is 60 to 80 percent of it, as in the bare-loop measurements that led to the 7-bit root. S2 and S3 shorten the logic by one or two levels, but the one-hot tables double the LUT RAM, S3 adds about 1,900 LUT4, and neither reaches 90 MHz on every seed. Run 12 changed only error positions and field widths, and on its seed 3 a sequencer path (86.6 MHz) sets the figure. Run 13 rewrote the index arithmetic of the staging merge in 3-bit to 5-bit widths, which removed 234 CCU2C cells, cut the placed logic from 9,247 to 8,849 TRELLIS_COMB, and raised the seeds by 2.6 to 8.2 MHz through shorter routing.

S1 is committed (run 13). Before the staging change its best seed (86.2 MHz with the loop critical, run 12) was level with S3 under the same synthesis settings (84.8 MHz), and S3 is about 2,000 LUT4 larger. Eight S3 lanes with the rest of the design would not fit the device (8 x about 10,000 LUT4 equivalents against 83,640).

## 6. Open Items

The decode clock is a listed miss. Three loop structures miss 120 MHz. The best figure is 90.2 MHz (S1, run 13, seed 2), and the committed lane spans 89.2 to 90.2 MHz over three seeds. This is at the 90 MHz decode clock out of context, with none of the margin that the full device needs, so the rates have to be derived again at the frequency that closes there.

The lane is larger than the 3,400 LUTs of the requirements' estimate. The committed lane has 6,407 LUT4, 706 CCU2C and 87 LUT RAM cells, which nextpnr packs into 8,849 TRELLIS_COMB. Eight lanes would take 70,800 of the device's 83,640, which leaves about 12,800 for units estimated at 16,800 LUTs, so the design does not fit with this lane. The staging memory's packer and read side account for about 1,300 LUT4 and 110 CCU2C of the lane.

Fixed-Huffman literals have 8-bit and 9-bit codes, so every one of them takes the long-code path. Stored blocks move 4 bytes every 3 cycles, short of the 4 bytes a cycle assumed in the architecture's budget. A Verilator simulation of the committed lane on 2026-12-20, with reads returned after 6 to 25 cycles and a random drain, gave the input rates below.

| Stream (Python zlib, gzip wrapper) | Input bytes | Busy cycles | Input bytes a cycle |
|---|---|---|---|
| 60,000 bytes of text, level 6 | 19,860 | 22,864 | 0.87 |
| 20,000 bytes of text, level 6, Z_FIXED | 9,056 | 24,086 | 0.38 |
| 20,000 bytes of text, level 6, Z_HUFFMAN_ONLY | 10,606 | 21,683 | 0.49 |
| 30,000 bytes of text, level 0 (stored) | 30,023 | 22,615 | 1.33 |

The lane was not placed inside the full device, and no seed other than 1, 2 and 3 was run. The functional checks made between these runs are not in the repository.
