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

## 8. Area Budget, Long Codes and the Floorplan Rectangle

### 8.1 Design

The third series keeps the ports and their cycle behaviour and brings the lane under the 5,000-cell budget of the architecture's area plan, adds a fast path for 8-bit and 9-bit codes, and times the lane in its floorplan rectangle. Synthesis of the committed lane of run 29 (`84980b1`) in this tree gives 5,986 TRELLIS_COMB, not the 6,081 of run 29, because the same RTL maps slightly differently from one yosys run to the next. Packing showed that nextpnr adds a feed-in and a feed-out cell of two TRELLIS_COMB each to every carry chain, so a 6-bit compare written as `<` costs 10 cells where its gates cost 2 or 3. The run-29 lane had 86 chains. The changes are listed below by part.

- Compares with a constant, small compares, the length and distance extra-bit counts and the small counters are written as gates. The long-code limit compares keep their carry chains, which are faster on those paths. The lane now has 38 chains.
- The window is 64 bits. A word joins when at most 32 bits are left after the 32-bit drop, and the supply test asks for 32 bits, or 20 after a cycle without a loop step, because two loop steps in a row take at most 12 + 20 bits.
- The code-length code is built in the literal/length root table, so its own 128 x 8 LUT RAM is gone. The literal/length table is cleared before the one incomplete code that Deflate allows, and its counts use the count LUT RAM instead of eight counters.
- A fault names its position by source (pos, the list start or the distance list start). S_FAULT writes it into pos through the adder's other input and adds the field offset as a slow consumption, so the 32-bit fault register, its compare with the targets and the second position adder are gone. Writing the 32-bit position at each of the forty fault sites had cost about 250 cells.
- Control tokens go out one unit a cycle, and each kind gives its own length and return state, so the 12-unit token array and the group select are gone.
- Root table writes come from one fill address that steps by 2^length and ends at its carry, without step counters or registered write ports.
- The length and distance values are the table base ORed with the extra bits, the zlib check is a 7-bit sum, the fetch limit test uses the 23 bits above bit 9, staging keeps one fill counter, and the header extra field and stored blocks share one byte counter.
- The output window, `out_count` and `idle` are registered, so every port except the three statistics outputs comes from a flip-flop.
- Codes of 8 and 9 bits are resolved in the loop cycle that meets them. The 8-bit limit comes from the long-code LUT RAM at a registered address, the 9-bit limits of both codes sit in registers, and the symbol block RAM is addressed with the sorted index of the long code in place of the root symbol. The code is consumed in the next cycle and its extra bits, if any, in the cycle after. Longer codes, and codes met near the limit or short of bits, take the search of Section 7.
- The symbol and length block RAMs are marked `no_rw_check`, because a read that meets a write is never used. Without it yosys placed a collision bypass on the read address, which was on the new long-code path.

### 8.2 Flow in the Rectangle

The rectangles come from the floorplan table `flow/floorplan.csv` and its pre-placement module `flow/floorplan.py`. `flow/ooc/lane_region.py` holds every cell of the lane in its rectangle and the cells of the symbol loop (window, shifts, root tables, select, `pos` and the two input word registers) in a box of 20 x 10 tiles beside the block RAM row. The commands were the ones below for each rectangle, from the repository root on 2026-12-20 and 2026-12-21, three seeds side by side and then the fourth.

```
yosys -q -l build/lane/ooc/synth.log flow/ooc/lane_synth.ys
flow/ooc/lane_pnr.sh -r lane_a_left 1 2 3
flow/ooc/lane_pnr.sh -r lane_a_left 4
```

The table has three rectangle shapes for the lanes, 38 x 23 tiles (rows a and b), 38 x 24 (row c) and 38 x 22 (row d). Rows a, b and d offer 6,384 TRELLIS_COMB sites and row c 6,688, and each holds exactly the 17 EBR of a lane. A box of 14 x 12 tiles (83% full) left one seed of three without a legal placement, so the box is 20 x 10 (about 65% full).

### 8.3 Results

The table gives the figures of the working tree at the end of the series (runs ending 2026-12-21 at 01:03 UTC) against the lane of run 29, synthesized again in this tree. The rectangle figures of run 29 come from the floorplan's own module `flow/ooc/region_ooc.py`, which has no loop box.

| Figure | Run 29 (`84980b1`) | Working tree |
|---|---|---|
| LUT4 / CCU2C / FF | 4,238 / 457 / 1,690 | 3,884 / 239 / 1,480 |
| LUT RAM blocks (16 x 4) / EBR | 81 / 17 | 67 / 17 |
| TRELLIS_COMB | 5,986 | 4,918 |
| Carry chains | 86 | 38 |
| Fmax in `lane_a_left`, seeds 1 / 2 / 3 / 4 (MHz) | 98.7 / 100.3 / 97.1 / 99.6 | 100.9 / 97.4 / 96.4 / 98.5 |
| Fmax in `lane_b_left`, seeds 1 to 4 (MHz) | not run | 98.5 / 96.4 / 102.2 / 98.4 |
| Fmax in `lane_c_left`, seeds 1 to 4 (MHz) | not run | 99.3 / 98.6 / 97.9 / 97.7 |
| Fmax in `lane_d_left`, seeds 1 to 4 (MHz) | not run | 97.2 / 98.0 / 93.9 / 103.1 |
| Fmax in `lane_a_right`, seeds 1 to 3 (MHz) | not run | 100.0 / 96.4 / 98.5 |
| Fmax in `lane_d_right`, seeds 1 to 3 (MHz) | not run | 96.8 / 101.0 / 98.2 |
| Fmax without a region, seeds 1 / 2 / 3 (MHz) | 99.1 / 101.1 / 95.3 | 96.0 / 86.3 / 94.6 |
| Cycles for an 8-bit fixed-Huffman literal, measured | 10.3 | 2.06 |
| Cycles for an 8-bit or 9-bit code with extra bits, by count | not counted | 3 |
| Fixed-Huffman text (input bytes a cycle) | 0.49 | 0.94 |

The rates come from a Verilator run of the unit testbench's lane with reads returned after 6 to 25 cycles and the whole output window taken every cycle. That harness and its streams are not in the repository.

| Stream (Python zlib, gzip wrapper) | Input bytes | Cycles, `84980b1` | Cycles, working tree | Input bytes a cycle |
|---|---|---|---|---|
| 60,000 bytes of text, level 6 | 18,406 | 25,348 | 20,459 | 0.73 to 0.90 |
| 20,000 bytes of text, level 6, Z_FIXED | 8,134 | 16,560 | 8,632 | 0.49 to 0.94 |
| 20,000 bytes of text, level 6, Z_HUFFMAN_ONLY | 11,577 | 27,965 | 22,994 | 0.41 to 0.50 |
| 30,000 bytes of text, level 0 (stored) | 30,023 | 7,610 | 7,621 | 3.95 to 3.94 |
| 20,000 random bytes below 144, Z_FIXED (8-bit literals) | 20,012 | 205,692 | 41,216 | 0.10 to 0.49 |
| 20,000 bytes of 144 and above with repeats, Z_FIXED (9-bit literals) | 17,175 | 140,733 | 29,360 | 0.12 to 0.58 |
| 40,000 bytes of skewed values, Z_HUFFMAN_ONLY (codes up to 15 bits) | 29,106 | 87,546 | 60,057 | 0.33 to 0.48 |

### 8.4 Cause and Fix

The area came down because of the carry chains and the per-site assignments. A compare or a small counter on a carry chain cost four cells more than its logic, and the lane had 86 chains. A 32-bit register assigned at forty fault sites became a select for each site, and moving the fault position into one source select took about 250 cells out. The window lost 8 bits because the supply test had assumed 20 + 20 bits for two loop steps where a distance step never follows a distance step. The registered output window costs about 100 cells more than the select after the registers, because the lanes are chosen from the next state of the two words and the queue head.

The first rectangle runs were slower than run 29 in the same rectangle. Four paths were added by this series and each was taken back out of the loop's reach. The count read-modify-write took its address from state decodes, and now takes it from registers only. The long-code address waited for the bit supply test, and is now formed for every long code. The bad-symbol fault followed the block RAM output into the fault sites, and is now raised a cycle later from a register. The loop's writes of the slow consumption, mode and run passed through the sequencer's selects, and now come after them. After that the loop itself, the path into `pos` and the stored-block test into `stored_ready` set the figure, at about 10 to 10.5 ns with 70 to 80 percent routing. Putting the 16-bit search compare back on a carry chain took out the worst of a later set of seeds.

The worst seed in a rectangle (`lane_d_left`, seed 3, 93.85 MHz) ends in the loop's long-code write of the slow consumption, with 8.1 ns of its 10.65 ns in routing.

```
Info:   clk-to-q  0.40  0.40 Source u_decode.window_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  1.67 Source u_decode.root_dist.0.7$DPRAM_COMB2.F
Info:      logic  0.18  5.35 Source u_decode.table_entry_LUT4_Z.F
Info:      logic  0.18  7.20 Source u_decode.long_ram.0.2_DO_LUT4_C_Z_LUT4_Z_1.F
Info:      logic  0.18 10.54 Source u_decode.cl_length.0.1_WRE_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_B_Z_LUT4_Z_2.F
Info:      setup  0.00 10.65 Source u_decode.slow_consume_TRELLIS_FF_Q_2.DI
```

The best seed (`lane_d_left`, seed 4, 103.08 MHz) ends in the count read-modify-write of the table build, with 7.1 ns of its 9.70 ns in routing.

```
Info:   clk-to-q  0.40  0.40 Source u_decode.clear_lit_TRELLIS_FF_Q.Q
Info:      logic  0.18  2.12 Source u_decode.fill_done_LUT4_D_A_LUT4_Z.F
Info:    routing  0.88  9.63 Net u_decode.count_wdata[5] (25,76) -> (25,79)
Info:      setup  0.00  9.70 Source u_decode.count_ram.0.1$DPRAM_COMB1.WD
```

Without a region, seed 2 spread the loop over about 30 columns (routing hops of up to 2.1 ns) and reached only 86.3 MHz. The loop box keeps it within 20.

### 8.5 Ports

Every output port is now driven straight from a flip-flop except `stat_stall_full`, `stat_stall_input` and `stat_stall_limit`. These are combinational as before, and `stat_stall_limit` depends on the `limit_end` input in the same cycle, so registering them would change their timing by a cycle. They are left open in `cheju_top`.

### 8.6 Open Items

The 120 MHz target is not met in any rectangle. The loop is a LUT RAM read, its 8:1 select, the mode select and a five-stage shift, about ten LUT levels, and at 8.33 ns it would need 1.5 to 2 ns less routing than the seeds have. A faster loop needs another structure, such as wide multiplexers in the slice (the `-nowidelut` flow does not infer them) or a precomputed next-offset lookup. Codes of 10 to 15 bits still take the search, about 13 cycles a code (12.9 measured by `tests/unit/model/lane_cycles.py` on the sources of 23:54 UTC). A second-level table for them was not built, because it needs storage that the lane does not have: its 17 EBR hold the staging, the input buffer and the root and symbol tables, and the 82 cells left below the 5,000 budget cannot hold the several hundred sub-table entries that a reference inflater builds behind a short root. Such codes are rare in the rate corpora (1,335 of 153,595 literals in the cycle measurement), and the model charges their measured cost. The packed count varies by up to about 50 cells from one synthesis to the next for small source changes, so 4,918 is not far below the budget. Hold, the full device and the gate-level netlist were not checked, and the right-hand rectangles of rows b and c were not placed.

## 9. Slice Multiplexers and Registered Decisions

### 9.1 Design

The fourth series keeps the ports, their cycle behaviour and every cycle count of the lane, and rebuilds the symbol loop and the paths around it for speed. The changes are listed below by part.

- Each root table is eight banks of 16 entries in LUT RAM, and its bank select is an 8:1 select in the slice multiplexers (four LUT4, two PFUMX and one L6MUX21 in two slices). One slice forms each bit of the shift count from both tables, `mode`, `go` and the slow consumption, in three copies for the two halves of the window and for the position and bit-count adders. The window is shifted by two 4:1 stages (a LUT4 pair and its PFUMX) and one 2:1 stage, and the input word is placed by three 4:1 stages. `rtl/lane/lane_mux.sv` holds these selects and instantiates LUT4, PFUMX and L6MUX21 under `SYNTHESIS`, because the LUT mapper does not build them.
- The loop's test for a long code (`loop_long`) is one slice as well, and it is the last select of the symbol block RAM address. The 8-bit limits and bases sit in registers beside the 9-bit ones, so the fast path reads no LUT RAM. The search of longer codes reads the limit and base of the next length a cycle ahead (`long_next`).
- The register parts of a field check (field fits, bits present, no consumption and no loop step in the cycle before) are combined into one flip-flop each (`ok_base`, `short_base`, `settle_base`). A state then compares only the slow consumption and the state tag in the cycle that uses the check. The gate compares are a tree of bit pairs instead of a ripple.
- The supply test of the loop takes the window count less the slow consumption and selects between two compares by the joining word. The long-code fast path asks only for 32 bits in the window or a waiting word, because the loop step is the only consumption in a cycle with `go`.
- `stored_ready` includes the staging room of the cycle that sets it, so `stored_fast` is the register itself. The stored-block test takes its distance from `stored_near`, registered a cycle earlier and clamped to 127, less the word taken in that cycle.
- The slow consumption is taken off the low 7 bits of the limit distance while its upper bits are still being tested, instead of after the clamp.
- Root table writes reach the tables a cycle after the build step that makes them, and `count_clear` is a register, so the count address comes from registers only.
- The position of an 8-bit or 9-bit code is saved in `list_start` whatever its symbol, and the slow consumption and `mode` no longer wait for the bad-symbol flag, which raises its fault a cycle later in any case.
- The staging memory is seven banks of 1,024 words, and its read select is one 8:1 slice select with the bank registered with the read. The fetch unit's `reserved` selects between two sums by the read enable.
- Synthesis maps functions of five inputs as a LUT4 pair with its PFUMX (`abc9 -maxlut 5` in `flow/ooc/lane_synth.ys`). On the final lane abc maps the deepest cone in 9 LUT levels, a five-input LUT counting as one, against 11 with four-input LUTs, and both mappings have 3,847 LUT4.

### 9.2 Flow

The runs below used these commands from the repository root on 2026-12-21, with yosys 0.69 and nextpnr-ecp5 0.11.1, four seeds side by side.

```
yosys -q -l build/lane/ooc/synth.log flow/ooc/lane_synth.ys
flow/ooc/lane_pnr.sh -r lane_d_left 1 2 3 4
flow/ooc/lane_pnr.sh -r lane_a_left 1 2 3 4
flow/ooc/lane_pnr.sh -r lane_c_left 1 2 3 4
```

The loop box of `flow/ooc/lane_region.py` takes the new cells by the prefix `u_decode.g_loop`. The committed lane was placed again on the same day with its own `lane_region.py` (through `REGION_SCRIPT`), because the new patterns do not name its cells. Row b has the shape of row a and was not run.

### 9.3 Results

The table compares the committed lane (`17ab5ca`) with the working tree at the end of the series (synthesis at 04:47 UTC). Cycle counts come from `python3 tests/unit/model/lane_cycles.py --rtl DIR` on each version and the rates from the lane rate cases of `tb/run_unit.sh`.

| Figure | `17ab5ca` | Working tree |
|---|---|---|
| LUT4 / CCU2C / FF | 3,884 / 239 / 1,480 | 3,847 / 252 / 1,585 |
| PFUMX / L6MUX21 | 0 / 0 | 766 / 52 |
| LUT RAM blocks (16 x 4) / EBR | 67 / 17 | 67 / 17 |
| TRELLIS_COMB | 4,918 | 4,919 |
| Fmax in `lane_d_left`, seeds 1 / 2 / 3 / 4 (MHz) | 97.88 / 98.28 / 98.19 / 99.13 | 114.47 / 114.69 / 108.31 / 112.70 |
| Fmax in `lane_a_left`, seeds 1 / 2 / 3 / 4 (MHz) | 97.21 / 98.30 / 97.78 / 98.27 | 108.06 / 114.85 / 111.50 / 108.58 |
| Fmax in `lane_c_left`, seeds 1 / 2 / 3 / 4 (MHz) | 99.81 / 99.95 / 98.39 / 99.87 | 113.97 / 106.95 / 106.19 / 106.59 |
| Fmax in `lane_d_left` mapped with `-maxlut 4`, seeds 1 to 4 (MHz) | not run | 107.35 / 101.07 / 105.34 / 105.11 |
| Cycles for a literal of up to 7 / 8 or 9 / 10 to 15 bits | 1.00 / 2.00 / 12.88 | 1.00 / 2.00 / 12.88 |
| Cycles added by a length code of 8 or 9 / 10 to 15 bits | 1.12 / 11.57 | 1.12 / 11.57 |
| Cycles added by a distance code of 8 or 9 / 10 to 15 bits | 1.96 / 11.84 | 1.96 / 11.84 |
| Cycles for a dynamic table build (89 blocks, mean) | 1,740.82 | 1,740.82 |
| Rate cases text_l6, text_l1, hexdump_l6, huffman_only (cycles) | 21,059, 29,610, 21,225, 34,746 | 21,059, 29,610, 21,225, 34,746 |
| Rate cases fixed_text, stored, fixed_only (cycles) | 11,720, 7,602, 49,359 | 11,720, 7,602, 49,359 |

Every class and stream of the cycle measurement gives the same figure on both versions, so no rate dropped. The 8-bit and 9-bit codes keep their two-cycle path.

### 9.4 Cause and Fix

The loop of Section 8 was ten LUT levels: the LUT RAM read, three levels of bank select, the mode select, the count merge and a shift of five stages, of which about 8 ns was routing between levels. Inside a slice the PFUMX and L6MUX21 need no route, so an 8:1 select costs one routed step and a 4:1 shift stage one. The loop is now the LUT RAM read, one 8:1 block, the count slice and three shift stages, and it left the list of worst paths at once. The same seeds then ended in the sequencer at 96 to 101 MHz.

The sequencer was as deep as the loop had been because abc maps every cone to the depth of the deepest one and spends the slack on area, so a handful of deep cones set the depth of all the others. The field checks spent five levels on their validity terms before any state logic, the stored-block test ran through the 32-bit limit subtraction, a clamp and a second subtraction, the search compare and the fast 8-bit limit started from a LUT RAM read, and the count address and the root table write enables were decoded from state. Each was moved to a register or to a select after the slow part, as listed in Section 9.1, and five-input LUTs took two more levels off the deepest cone.

At 106 to 115 MHz two kinds of path remain, and both are mostly route (71 to 82 percent). On 6 of the 12 seeds the worst path runs from the symbol block RAM (4.26 ns clock to output) into `mode` in the cycle after a fast long code. The others run from the window through a field check into the state, `term_code` or `mode`. The worst seed (`lane_c_left`, seed 3, 106.19 MHz) is the first kind.

```
Info:   clk-to-q  4.26  4.26 Source u_decode.symbols.0.0.DOB7
Info:      logic  0.18  6.33 Source squash_LUT4_B_Z_LUT4_Z_3_D_PFUMX_Z_C0_LUT4_Z.F
Info:      logic  0.13  6.95 Source squash_LUT4_B_Z_LUT4_Z_3_D_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:      logic  0.19  7.80 Source u_decode.mode_TRELLIS_FF_Q_DI_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:      setup  0.00  9.42 Source u_decode.mode_TRELLIS_FF_Q.M
```

The best seed (`lane_a_left`, seed 2, 114.85 MHz) ends in the error code register after a field check, with 6.69 ns of its 8.71 ns in routing.

```
Info:   clk-to-q  0.40  0.40 Source u_decode.window_TRELLIS_FF_Q_5.Q
Info:      logic  0.18  2.14 Source u_decode.check_have_LUT4_B_Z_LUT4_C_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z_1_D_LUT4_Z_1.F
Info:      logic  0.18  5.81 Source u_decode.short_base_LUT4_C_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_D_LUT4_.F
Info:      logic  0.18  8.00 Source u_decode.short_base_LUT4_C_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z_1_D_LUT4_D_Z_LUT4_Z_B_LUT4_D_Z_LUT4_Z_D_LUT4_D_Z_LUT4_D.F
Info:      setup  0.00  8.71 Source u_decode.term_code_TRELLIS_FF_Q_7.CE
```

### 9.5 Staging Output and the Link

On the full device `out_count` leaves a register, the link forms its send from it, its credits and its enable, and returns `out_take`, which the staging uses at once to choose the next two output words, the lanes of the window and their rotation before `out_units`. This series did not shorten that path. A registered take response inside the lane cannot keep the protocol, because the link takes the units shown in the same cycle and expects the next window in the next cycle, and the lane testbench takes any number from 0 to `out_count`. Two changes would shorten it. The staging could form the window for each of the five take values from registers and select it by `out_take`, one 5:1 select for each unit bit, which would cost about 150 to 200 LUT4 where 81 cells are left. Or the link could register its take and the lane could hold its window for the cycle in between, which changes the port protocol and the link's credit count. Out of context `out_take` is an input that nextpnr does not time, so these runs do not show the path.

### 9.6 Open Items

The 120 MHz target is not met in any rectangle, where the twelve runs reach 106.19 to 114.85 MHz. Both kinds of path need about 1 ns less route on their worst seeds. `flow/ooc/lane_synth.ys` maps with `abc9 -maxlut 5`, while the Makefile's full design still maps with `-nowidelut`. The same lane mapped with four-input LUTs reaches 101.07 to 107.35 MHz in `lane_d_left`, so the full design needs the same mapping to see the figures above. A region for the symbol block RAM beside the loop box gave 109.73 to 112.50 MHz in `lane_d_left`, no better, and was not kept. The lane packs into 4,919 TRELLIS_COMB, 81 below the budget, and the count moved by up to about 100 cells between syntheses during this series. `make synth` and `make pack` complete with the working tree (63,362 TRELLIS_COMB and 170 EBR for the whole design), but the full device was not placed. Hold, the gate-level netlist, `lane_b_left`, the right-hand rectangles and runs without a region were not checked. The functional checks after each change were the lane unit and rate cases (126 checks), and at the end `make lint`, `make model-test` (150 tests and 65 cases), `tb/run_top.sh` (246 checks, 6 listed misses as before) and the cycle measurement.

## 10. The Take Path with the Link

Section 9.5 was written before the staging's output side changed in commit `2c01bfc`. The link now registers its enable and credit test a cycle ahead (`may_send`), so `out_take` is one gate after `out_count`. The staging keeps the four units that follow the window in their own lanes and applies the take only in its last selects, and partial takes keep working. `flow/ooc/lane_link_ooc.sh` synthesizes the lane together with one link and places it in `lane_d_left` at 120 MHz, so the path is timed out of context. The table gives the worst path through `out_take`, from the routed SDF, for the RTL of `0bc6cbe` and of `2c01bfc` (runs of 2026-12-21).

| Seed | Before | After | Lane Fmax before | Lane Fmax after |
|---|---|---|---|---|
| 1 | 10.762 ns, 13 levels | 5.993 ns, 7 levels | 92.92 MHz | 97.78 MHz |
| 2 | 11.258 ns, 14 levels | 7.067 ns, 8 levels | 88.83 MHz | 89.60 MHz |
| 3 | 10.989 ns, 14 levels | 6.139 ns, 7 levels | 91.00 MHz | 96.51 MHz |

The lane with its link packs into 4,979 TRELLIS_COMB against 4,986 before. The old and new staging and link were compared cycle by cycle in scratch testbenches that are not in the repository (400,000 cycles in five drain modes, no mismatch). The path is still seven to eight levels, because abc maps the take as an early input. These runs used four-input mapping and the loop of Section 8, so their lane figures are below those of Section 9. On the full device (`runs/full_design.md` Sections 10 and 11) no path through `out_take` is among the worst.


## 11. Read Data by Burst Count

The lane of `8e921eb` takes read data by burst count instead of by generation (Specification Section 4.6), with two 6-bit counters in `lane_fetch`. It was synthesized with `flow/ooc/lane_synth.ys` and placed with `flow/ooc/lane_pnr.sh -r REGION 1 2 3 4` in three rectangles on 2026-12-21 between 22:40 and 23:25 UTC, beside the full-device run. It packs into 5,027 TRELLIS_COMB, 27 over the 5,000 budget (4,995 on `c6d8128`).

| Rectangle | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `lane_d_left` | 111.71 | 110.40 | 106.76 | 110.57 |
| `lane_a_left` | no legal placement | 108.53 | 99.57 | no legal placement |
| `lane_c_left` | 109.57 | 114.72 | 111.27 | 111.87 |

No seed reaches 120 MHz, as before. The worst seed (`lane_a_left`, seed 3) ends in the loop's slow consumption, as in Section 8, with 7.58 ns of its 10.04 ns in routing, and no worst path of any seed passes through the new counters. In `lane_a_left` the HeAP legaliser found no placement on seeds 1 and 4 (`Unable to find legal placement for all cells`) with the loop box 74.8% full; the full device placed the same lane in every rectangle on all four seeds (`runs/full_design.md` Section 13).

## 12. The Loop Box Found on the Netlist

The lane of Section 11 packs into 32 cells more than that of `c6d8128`, all in `lane_fetch`, but the mapper also moved logic between names. The packed cells whose names matched the loop patterns of `flow/ooc/lane_region.py` went from 1,032 to 1,196 while `lane_decode.sv` was unchanged, so the fixed 20 x 10 box went from 64.5% to 74.8% full and `lane_a_left` found no legal placement on seeds 1 and 4. The box's content followed the mapper's naming, not the loop.

The script now finds the loop on the packed netlist. It starts from the flip-flops of the loop registers (the window, its bit count, the position and the two input words, 167 bits), takes every logic cell that lies on a path from one of them to another, adds the registers that drive those cells directly (mode, go, the slow consumption and the word flag, 9 bits) and takes the paths again. A named register without a flip-flop, or a loop without logic, stops the run, and a copy of the script with a register name that does not exist stopped with `no flip-flop of loop register`. The box keeps ten rows beside the block RAM row and takes as many columns as give 64% fill for the loop's logic, 26 columns for the 1,283 cells of this lane. Cluster members that follow their loop cells bring it to 1,372 of 2,080 sites (66.0%).

The four ways of choosing the box were placed on the same netlist of the lane of `8e921eb` (`flow/ooc/lane_synth.ys`, unchanged since) with `flow/ooc/lane_pnr.sh -r REGION 1 2 3 4` on 2026-12-22 between 01:41 and 02:05 UTC. The table gives the worst and best seed of the three rectangles together.

| Box | Cells in the box | Worst seed | Best seed | Seeds placed |
|---|---|---|---|---|
| names, 20 x 10 (before) | 1,196 (74.8%) | no placement (`lane_a_left`, seeds 1 and 4) | 114.72 | 10 of 12 |
| names, sized at 64%, 24 x 10 | 1,196 (62.3%) | 101.58 | 116.14 | 12 of 12 |
| loop registers only, 20 x 10 | 1,024 (64.0%) | 105.63 | 116.74 | 12 of 12 |
| loop and steering registers, 26 x 10 (now) | 1,372 (66.0%) | 106.61 | 118.41 | 12 of 12 |

The committed script (`b3dc0ba`) gives these figures:

| Rectangle | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `lane_d_left` | 114.43 | 106.61 | 110.89 | 113.53 |
| `lane_a_left` | 113.77 | 113.56 | 112.51 | 110.20 |
| `lane_c_left` | 118.41 | 107.26 | 108.20 | 108.18 |

Every seed has a legal placement, and the worst seed, 106.61 MHz, is above the 105.8 MHz of `c6d8128`. No seed reaches 120 MHz. With the loop registers alone, the worst paths ran from the window to the slow-consumption flip-flops and to control registers outside the box (1.88 ns of routing on the first hop of `lane_d_left` seed 2). With the steering registers in the box, seven of twelve worst paths still end at the slow consumption, from the window, `mode` or the code-length flags, and the other five end at header, table-build and emit registers, with 5.75 to 6.95 ns of routing on every seed:

```
lane_d_left s2: u_decode.window -> g_loop_count[0].g_bit[0].u_bit.slow (M), 2.46 ns logic, 6.92 ns routing
lane_a_left s1: u_decode.state -> u_decode.state (CE), 1.84 ns logic, 6.95 ns routing
```

The loop set depends on the five register names and on which netlist ports pass a value in the same cycle, not on the names of logic cells. A register renamed in the RTL stops the run. The full device does not use this script, and its lane regions hold every cell of a lane by instance path.
