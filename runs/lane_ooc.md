# Decode Lane Out-of-Context Runs

## 1. Design

The lane (`rtl/lane/inflate_lane.sv`) is timed alone on the LFE5U-85F, speed grade 8, CABGA381, with a 120 MHz target. That is a third above the 90 MHz decode clock, to leave room for the full device. The lane is built from four parts:

- `lane_fetch.sv` requests 64-byte bursts with a generation tag and holds them in a 512-word block RAM.
- `lane_decode.sv` holds the bit window, the header and trailer parsers, the table builder and the symbol loop.
- `lane_stage.sv` packs tokens into the 28,672-unit staging memory and presents the four-unit output window.
- `inflate_lane.sv` holds the assignment state and the statistics outputs.

The symbol loop keeps a window register aligned to the next bit, 72 bits wide up to run 29 and 64 bits from Section 8 on. Each cycle it reads the 7-bit root entry for the current mode (literal/length or distance) from LUT RAM, shifts the window by the code length plus the extra bits, and sets the mode for the next cycle. Up to run 29, codes longer than 7 bits stop the loop and are decoded canonically in about eight cycles. Section 8 describes the faster path for 8-bit and 9-bit codes. The symbol itself is read from block RAM one cycle after the loop, and the extra-bit values and base additions follow in a three-stage pipeline. Stall, staging room, bit supply and the distance to the decode limit are folded into one register (`go`) a cycle ahead.

## 2. Flow

Every run below used the same two commands from the repository root on 2026-12-20, with yosys 0.69 and nextpnr-ecp5 0.11.1.

```
yosys -q -l build/lane/ooc/synth.log flow/ooc/lane_synth.ys
flow/ooc/lane_pnr.sh 1 2 3
```

The synthesis step runs `synth_ecp5 -nowidelut`. The place and route step runs `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120` once per seed, three seeds side by side. Where a run differs from this, the table says so. The runs of Section 8 also place the lane inside its floorplan rectangle (Section 8.2).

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

## 7. Area and Speed Rework

### 7.1 Design

The second series of runs keeps the symbol loop of S1 and the lane's port behaviour, and rebuilds the parts that held most of the area. Every unit that the lane writes to staging is unchanged. The changes are listed below by unit.

- Staging (`lane_stage.sv`) stores four units a word in two 7,168 x 18 memories, which map to 1024 x 18 blocks, so the read multiplexer spans seven blocks instead of fourteen. The open word is written again each time units join it, and units that spill into the next word are written in the following cycle. The read side fetches whole words, a partly written word again later for the rest, into a 16-entry queue in LUT RAM. Two output words and a lane select give the four-unit window, in place of the 12-unit shift buffer.
- The per-length counts and next codes of the table build are two LUT RAMs with one adder each. The counts are cleared during the first 32 cycles of the root-table clear.
- The code lengths of the literal/length and distance codes are in block RAM, which brings the lane to the architecture's 17 EBR. The length of the next symbol is addressed in the cycle that moves to it, so the build loses one cycle per table rather than one per symbol.
- The code-length code lengths are in LUT RAM. Those that were not sent are written as zero after the last one that was.
- Codes longer than the root are searched one length a cycle, from 8 bits up, against a limit and a base held in LUT RAM. This replaces eight parallel comparators and 416 flip-flops of limits and bases. A long code arrives in the symbol pipeline with its first 8 bits dropped, so the extra-bit shift there has three stages.
- A consumption of 32 bits (a stored word, LEN and NLEN) is shifted out ahead of the table, so the loop shift has five stages. Each root table reads its own copy of the low window bits.
- Stored blocks copy one word a cycle while a test registered a cycle ahead shows 4 bytes left in the block, 32 bits in the window and 32 bits before the limit. The last bytes and the truncation test go through the earlier step.
- Smaller items: the emitter selects among the three 4-unit groups that its index can take, the zlib trailer is stored little-endian, the header byte count is 2 bits and XLEN counts down, the repeat checks compare against lengths left registered a cycle ahead, the distance to the limit is clamped to 7 bits before the slow consumption is taken off, one adder gives every field position a fixed distance past the current one (BTYPE, HDIST, HCLEN and the starts of the two length lists), and the fetch unit makes both of its limit tests from one 32-bit difference.

### 7.2 Results

All runs in this series used the commands of Section 2 on 2026-12-20, with the same tools. From run 28 on, `flow/ooc/lane_pnr.sh` also prints the TRELLIS_COMB count of each seed and fails when it is missing. The table continues the numbering of Section 3. Run 25 was taken back before run 26.

| Run | Change before the run | LUT4 | CCU2C | FF | LUT RAM | EBR | TRELLIS_COMB | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|---|---|---|---|
| 14 | staging rebuilt: two 18-bit memories, word queue in LUT RAM, two output words | 5,628 | 648 | 2,505 | 98 | 16 | 7,940 | 84.7 / 86.6 / 81.1 | loop (all seeds) |
| 15 | length counts and next codes in LUT RAM, emitter group select | 4,941 | 643 | 2,210 | 104 | 16 | 7,275 | 87.2 / 84.5 / 85.7 | loop (all seeds) |
| 16 | long codes searched a length a cycle, limits and bases in LUT RAM | 4,639 | 552 | 1,734 | 111 | 16 | 6,777 | 86.0 / 94.3 / 91.0 | loop (seed 1), word placement from the fetch queue (seeds 2, 3) |
| 17 | limit distance clamped to 7 bits, one target difference, one fetch limit difference | 4,599 | 511 | 1,734 | 111 | 16 | 6,641 | 94.9 / 93.2 / 94.9 | loop (seeds 1, 2), table build sequencer (seed 3) |
| 18 | code lengths in block RAM, next length addressed a cycle ahead | 4,428 | 513 | 1,762 | 79 | 17 | 6,286 | 92.6 / 94.7 / 92.3 | loop (all seeds) |
| 19 | extra-bit shift of three stages, zlib trailer stored little-endian | 4,339 | 513 | 1,744 | 79 | 17 | 6,197 | 88.0 / 93.7 / 94.2 | length-address compare (seed 1), loop (seeds 2, 3) |
| 20 | 32-bit consumption shifted ahead of the table, loop shift of five stages | 4,439 | 510 | 1,744 | 79 | 17 | 6,287 | 86.6 / 100.0 / 92.8 | length-address compare (seed 1), loop (seeds 2, 3) |
| 21 | length readiness from registered symbol numbers, 2-bit header byte count | 4,385 | 510 | 1,731 | 79 | 17 | 6,233 | 95.2 / 96.7 / 97.5 | loop (seed 1), repeat check (seeds 2, 3) |
| 22 | code-length code lengths in LUT RAM | 4,321 | 510 | 1,635 | 81 | 17 | 6,181 | 91.4 / 100.3 / 92.3 | loop (all seeds) |
| 23 | repeat checks against registered lengths left, root address copies | 4,313 | 514 | 1,656 | 81 | 17 | 6,187 | 100.4 / 96.9 / 95.0 | loop (all seeds) |
| 24 | stored blocks one word a cycle | 4,180 | 524 | 1,657 | 81 | 17 | 6,082 | 97.7 / 94.6 / 96.2 | stored-word shift (seed 1), table build sequencer (seed 2), loop into the position adder (seed 3) |
| 25 | code-length table in the symbol block RAM | 4,237 | 524 | 1,634 | 65 | 17 | 6,043 | 76.7 / 77.7 / 75.9 | repeat check from the block RAM output (all seeds) |
| 26 | run 24 with the code-length table back in LUT RAM | 4,219 | 524 | 1,657 | 81 | 17 | 6,121 | 97.4 / 95.5 / 95.2 | word placement (seed 1), stored-word shift (seeds 2, 3) |
| 27 | stored-word enable from two registers | 4,303 | 524 | 1,657 | 81 | 17 | 6,205 | 92.2 / 98.3 / 95.2 | loop (all seeds) |
| 28 | one adder for the field positions past pos | 4,152 | 460 | 1,657 | 81 | 17 | 5,910 | 97.4 / 93.3 / 93.1 | loop (seed 1), error position through the new adder (seeds 2, 3) |
| 29 | offset of that adder from registered values only | 4,323 | 460 | 1,657 | 81 | 17 | 6,081 | 93.0 / 96.9 / 99.1 | loop (all seeds) |

The critical path of run 29, seed 2, is the one below.

```
Info:   clk-to-q  0.40  0.40 Source u_decode.window_TRELLIS_FF_Q_3.Q
Info:    routing  0.89  1.28 Net u_decode.dist_address[1] (39,7) -> (39,5)
Info:      logic  0.18  1.46 Source u_decode.root_lit.0.4$DPRAM_COMB0.F
Info:    routing  0.67  2.13 Net u_decode.root_lit.0.6_DO[1] (39,5) -> (39,6)
Info:      logic  0.18  8.79 Source u_decode.window_next_LUT4_Z_D_LUT4_Z_1.F
Info:    routing  1.24  10.02 Net u_decode.window_next_LUT4_Z_D[1] (35,2) -> (39,7)
Info:      logic  0.18  10.20 Source u_decode.window_next_LUT4_Z_2.F
Info:    routing  0.12  10.32 Net u_decode.window_next[2] (39,7) -> (39,7)
Info:      setup  0.00  10.32 Source u_decode.window_TRELLIS_FF_Q_4.DI
```

### 7.3 Cause and Fix

Synthesis of each part on its own (run 13 sources, `synth_ecp5 -nowidelut` with the part as top) put 4,786 LUT4 and 538 CCU2C in the decoder, 1,286 LUT4 and 107 CCU2C in staging and 290 LUT4 and 61 CCU2C in the fetch unit. Staging was large for what it does. Its 12-unit shift buffer needed a 9-way select on every bit, and the even and odd memories each needed a 7-way read multiplexer. The new staging synthesizes to 632 LUT4, 49 CCU2C and 11 LUT RAM cells. In the decoder the largest items were the flip-flop arrays of the table build, the canonical long-code decoder and the 72-bit window with its two shifts. The first two moved to LUT RAM. The window stays, because a ring with a bit offset needs a 64-way select for each of the 28 bits that the symbol pipeline and the field checks read, which is larger than the two shifts.

Moving the code-length table into the symbol block RAM (run 25) saved only 39 TRELLIS_COMB and put the block RAM output into the repeat check, which cost 20 MHz, so it was taken back. Run 19 showed the same kind of path from the new length-address compare, and comparing registered symbol numbers instead fixed it in run 21.

Speed rose because the loop shift lost a stage, the table address fanout was halved and the design is smaller. The loop is still the limit on most seeds, at 10 to 11 LUT levels, with 76 to 80 percent of the delay in routing. The stored-word shift now also reaches the window, so its enable was reduced to one AND of two registers in run 27. In run 28 the error position passed through the new shared adder from the field checks, and run 29 takes the adder's offset from registered values only.

### 7.4 Before and After

The table below compares the committed lane of run 13 with run 29. Input rates come from a Verilator run of each version on 2026-12-20 with the stream set of Section 6, reads returned after 6 to 25 cycles and the whole output window taken every cycle.

| Figure | Run 13 | Run 29 |
|---|---|---|
| LUT4 / CCU2C / FF | 6,407 / 706 / 2,560 | 4,323 / 460 / 1,657 |
| LUT RAM / EBR | 87 / 16 | 81 / 17 |
| TRELLIS_COMB | 8,849 | 6,081 |
| Fmax, seeds 1 / 2 / 3 (MHz) | 89.2 / 90.2 / 89.2 | 93.0 / 96.9 / 99.1 |
| Text, level 6 (input bytes a cycle) | 0.87 | 0.86 |
| Text, Z_FIXED | 0.38 | 0.38 |
| Text, Z_HUFFMAN_ONLY | 0.49 | 0.49 |
| Text, stored | 1.33 | 3.95 |

### 7.5 Checks

After every change that built, the lane was run through its own Verilator testbench of 103 streams, which compares every unit with the model's `run_lane`, and through `tests/unit/lane`. The testbench streams all pass except `spec_pass_all`, where the lane writes PASS for a target inside the final block before OBJECT_DONE and the model does not. The lane did this before the rework as well. The unit testbench passes 111 of 116 cases. The five failures are truncations inside a match, where the testbench expects an error position 3 to 11 bits earlier than the one the lane reports. The model reports the same positions as the lane.

### 7.6 Open Items

The area target of 4,500 TRELLIS_COMB per lane is not met. Run 29 places in 6,081 TRELLIS_COMB, and eight lanes would take about 48,600 of the device's 83,640. Between runs 24 and 29 the same logic varied by up to 170 LUT4 from one synthesis to the next. The 120 MHz target is not met either, and the best seed of this series is 100.4 MHz (run 23, seed 1). Codes longer than the root still take about eight cycles, so fixed-Huffman literals are no faster. Stored blocks reach 3.95 bytes a cycle when the output is drained at full rate.

The staging output units now come through a lane select and a rotation after the registers, about three LUT levels, where they came straight from flip-flops before. `out_count` is still registered. The lane was not placed inside the full device, and no seed other than 1, 2 and 3 was run. The Verilator testbench used between runs is not in the repository.
