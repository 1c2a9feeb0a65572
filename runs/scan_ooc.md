# Block-Start Scanner Out-of-Context Runs

## 1. Design

The scanner (`rtl/scan/block_scanner.sv`) tests every bit position of each object's stream for a dynamic block header and reports the positions that pass, with the object start and end events, in stream order. It is built from three parts.

| File | Contents |
|---|---|
| `scan_prefilter.sv` | bit window, running Kraft sums, header tests for 16 positions a clock |
| `scan_validator.sv` | one code-length decoder, instantiated twice |
| `block_scanner.sv` | input handling, stream buffer, pass FIFO, candidate queue, object table, events, frontier |

### 1.1 Prefilter

A data entry of four bytes is taken as two 16-bit chunks, one a clock, so the input is never held below 2 bytes a clock. The last entry of an object can hold fewer bytes. A header at position p needs 17 + 3 x 19 = 74 bits, so the test of a chunk needs the five chunks after it. The window holds ten chunks, which covers those, the two-bit lookahead of the running sums and the two pipeline stages that form them, so a chunk is tested nine chunks after it arrives.

The 3-bit field at each position q has the Kraft weight 2^(7-L), or 0 for L = 0, and the running sum S(q) = weight(q) + S(q-3) is formed along the stream. The code-length Kraft sum of a header at p with n = HCLEN + 4 lengths is S(p+14+3n) - S(p+14). The sums are kept modulo 512. The largest possible sum is 19 x 64 = 1,216, so sums of 640 and 1,152 also pass, and the validator rejects them when it forms the exact sum in its setup. The prefilter pass count (`stat_prefilter_pass`) includes them. Selecting S(p+14+3n) by HCLEN is a 16-way choice for each of the 16 positions and is written as explicit 2:1 trees.

At an object end the window is drained with ten empty chunks, so an object costs about fifteen clocks beyond its data (start entry, end entry, drain and the last tests). A position is accepted only when its last header bit lies before the object's end.

### 1.2 Candidates and validators

Chunks with passing positions enter an 8-entry pass FIFO. A serializer takes one position a clock into a candidate register and then into the 16-entry queue, in which 14 entries are open to candidates and two are kept for the object start and end markers. A candidate less than `seg_min` bytes after its object's start can never become a segment, because the object start is one, so it is dropped before the queue and not validated. The validated count (`stat_validated`) therefore leaves such candidates out. A candidate that finds the queue full is dropped and counted as a scan gap.

Each validator reads its header from its own copy of the stream buffer (one block RAM of 512 x 32, 2 KB, so the two copies use 2 EBR). It reads HLIT, HDIST and HCLEN in one clock and four code-length lengths a clock, forms the canonical bases in two clocks and assigns codes to four symbols a clock. It then decodes one code-length symbol a clock. The loop computes only the bits consumed. The code length follows from six compares against the canonical bounds, and three matchers find the repeat codes, which add extra bits. The 7 code bits at each of the 14 offsets that the loop can move to are selected from the reader halves one clock ahead, so the loop ends in a one-hot selection of those values. Symbol, repeat count, position in the list, Kraft weight and the running sums follow in five pipeline stages. A candidate is rejected as soon as either running Kraft sum exceeds one. A validator whose next word is more than 500 words behind the input gives the candidate up as a scan gap, before the buffer can overwrite it.

A validator takes about 15 clocks of setup, one clock for each code-length symbol and five clocks to the verdict. Results leave in candidate order. The segment rule is applied at that point, and every object start is a segment.

### 1.3 Frontier

Everything pending is held in stream order: the event register, the queue, the candidate register, the serializer, the pass FIFO and the prefilter window. The frontier is the position of the oldest item in the first of these that is not empty, registered, and capped at the object's end while the object drains. It never decreases.

## 2. Flow

Every run used one command from the repository root on 2026-12-20, with yosys 0.69 and nextpnr-ecp5 0.11.1, three seeds side by side.

```
OUT=build/<run directory> flow/ooc/scan_ooc.sh
```

The script runs `synth_ecp5 -abc9` and then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120` for seeds 1, 2 and 3. Where a run differs, the table says so.

## 3. Results

The table lists every run in order. Resources are yosys cell counts, and Fmax is the nextpnr figure for seeds 1, 2 and 3. Every run uses 2 EBR and 30 LUT RAM cells (queue and pass FIFO).

| Run | Change before the run | LUT4 | CCU2C | FF | Fmax (MHz) |
|---|---|---|---|---|---|
| 1 | first complete scanner, `synth_ecp5 -abc9` | 13,539 | 941 | 4,076 | stopped during placement |
| 2 | 2:1 trees for the HCLEN choice, no multipliers, 16-bit reader halves, `-nowidelut` | 6,520 | 861 | 3,978 | 63.1 / 61.9 / 58.9 |
| 3 | new decode loop, four-stage verdict pipeline, four codes a clock | 7,111 | 947 | 4,218 | 67.0 / 70.0 / 69.4 |
| 4 | object end registered for the validators, candidate register | 7,059 | 979 | 4,329 | 85.3 / 87.4 / 91.0 |
| 5 | code lengths of the next assignment step registered | 7,081 | 979 | 4,353 | 79.4 / 82.0 / 85.1 |
| 6 | as run 5, wide LUTs (`synth_ecp5 -abc9`, 831 PFUMX, 71 L6MUX21) | 7,216 | 977 | 4,353 | 91.6 / 85.9 / 87.4 |
| 7 | loop L4, repeat count in its own stage, wide LUTs (1,043 PFUMX, 208 L6MUX21) | 7,908 | 970 | 4,497 | 94.1 / 95.0 / 96.8 |
| 8 | two unused signals removed, committed script (1,050 PFUMX, 206 L6MUX21) | 7,938 | 972 | 4,497 | 92.7 / 92.5 / 98.5 |

Runs 1 and 6 to 8 used wide LUTs, runs 2 to 5 `-nowidelut`. Run 1 also used 22 MULT18X18D, 2,498 PFUMX and 232 L6MUX21, and it was stopped once the cell counts showed the cause. Run 8 is the committed version.

The validator was also placed alone to time its loops, on 2026-12-20 with seed 1, using these two commands (`-abc9` alone where the table says wide LUTs).

```
yosys -p "read_slang --top scan_validator rtl/pkg/cheju_pkg.sv rtl/scan/scan_validator.sv;
          synth_ecp5 -top scan_validator -abc9 -nowidelut -json v.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120 --seed 1 --json v.json
```

Loop L1 is the one of run 2 (offset 0 to 15 over two reader halves, 19 code matchers, an OR of their bit counts and an adder). L2 lets the offset reach 29 over three halves, drops a half one clock later from a register and finds the code length from compares against the canonical bounds. L3 is L2 with every possible next offset summed in advance, so that the loop ends in a one-hot selection. L4 is L3 with the next 7 code bits also selected in advance for every step the loop can take.

| Validator alone | LUT4 | Fmax (MHz) | Critical path |
|---|---|---|---|
| L2, two-stage verdict pipeline | 1,821 | 68.2 | symbol decode into the Kraft products |
| L2, four-stage verdict pipeline | 1,773 | 72.3 | loop into the 32-bit position adder |
| L3 | 1,848 | 84.9 | loop through the header advance adder |
| L3, header advance kept out of the loop | 1,814 | 84.1 | code assignment |
| L3, code assignment without adder chains | 1,816 | 92.7 | loop |
| as above, `synth_ecp5 -abc9` (wide LUTs, 176 PFUMX) | 1,938 | 96.4 | loop |
| L4 | 2,010 | 92.6 | repeat count into the list position |
| L4, repeat count in its own stage | 1,965 | 100.9 | loop |
| as above, wide LUTs (251 PFUMX) | 2,127 | 106.9 | loop |

## 4. Cause and Fix

Run 1 wrote the HCLEN choice as a part select with a computed base. Yosys built a barrel shifter over the whole 1,008-bit sum window and a multiplier for the 3 x HCLEN offset, and the Kraft products in the validator became multipliers as well. Explicit 2:1 trees and shifts brought the scanner from 13,539 to 6,520 LUT4 and removed every multiplier. Wide-LUT mapping was dropped because it cost about 900 LUT4 more in each validator for no gain at that point.

Run 2 was limited by loop L1, which ran from the reader halves through the 16:1 select, the matchers, the OR of their bit counts, the adder and the half-drop logic, 15.85 ns with 12.2 ns of routing. L2 takes the half drop out of the loop, and the symbol itself is matched one clock after the loop. The validator alone then showed three paths outside the loop in turn. The symbol decode fed the list position and the Kraft products in one clock, which the four-stage verdict pipeline splits. The absolute bit position (32 bits) was added in the loop, and it now trails the offset by one clock. The code assignment added the weights of equal lengths in a chain, and now adds a count shifted by the length. L3 then shortened the loop itself.

In run 3 the longest paths were outside the loop. One ran from the dispatch decision through the object table into the validator's end test, and one from the serializer through the seg_min test into the queue. Run 4 registers the object end and the readable limit for the validators (both one clock late, together, so a partial last word is never read before its object's end is known) and adds the candidate register. From run 4 on, the decode loop sets the figure on most seeds. In L3 the loop was a 30-way bit select (five LUT levels), a carry-chain compare and four LUT levels of selection, with routing about 70 percent of it. L4 takes the bit select out of the loop, because the code bits of every possible next offset are chosen from the reader halves while the current symbol is decoded. It costs about 200 LUT4 in each validator. Seed 3 of run 7 shows the loop that remains.

```
Info:   clk-to-q  0.40  0.40 Source g_validator[1].u_validator.code_bits_TRELLIS_FF_Q_3.Q
Info:      logic  0.18  1.52 Source g_validator[1].u_validator.used_LUT4_A_D_LUT4_Z.F
Info:      logic  0.18  2.16 Source g_validator[1].u_validator.used_LUT4_A.F
Info: 2.63 ns logic, 7.70 ns routing
```

Seed 2 of run 7 fails on the path from the candidate register through the seg_min test into the queue (3.71 ns of logic, 6.82 ns of routing). In run 8, seeds 2 and 3 fail on the loop and seed 1 on the fanout of the validator's `finish` register into the loop's enable, with 1.76 ns of logic and 9.03 ns of routing. Wide LUTs gave 2 to 6 MHz on the validator loop in every comparison and were kept.

## 5. Not Met

The 120 MHz out-of-context target is not met. Four loop structures were placed (L1 to L4), and the committed version reaches 92.5 to 98.5 MHz on seeds 1 to 3 (run 8), above the 90 MHz decode clock by 3 to 9 percent but not by the intended third. The loop is now about three LUT levels and a compare, with routing near 75 percent of the path.

The scanner uses 7,938 LUT4, 1,050 PFUMX and 972 CCU2C against the requirements' estimate of 2,400 LUTs. The prefilter is about 2,200 LUT4 of it, most of that the HCLEN choice, and each validator about 2,100. Hold time is not reported by these runs.
