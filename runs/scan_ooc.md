# Block-Start Scanner Out-of-Context Runs

## 1. Design

The scanner (`rtl/scan/block_scanner.sv`) tests every bit position of each object's stream for a dynamic block header and reports the positions that pass, with the object start and end events, in stream order. Since run 17 it is built from the parts below. Runs 1 to 16 (Sections 3 to 6) used an earlier structure, with the HCLEN choice made on the running sums and two validators that each read a header and then decoded it, one code-length symbol a clock.

| File | Contents |
|---|---|
| `scan_prefilter.sv` | bit window, running Kraft sums modulo 256, header tests for 16 positions a clock |
| `scan_setup.sv` | header read, code length lengths, exact code-length Kraft test, canonical codes |
| `scan_decoder.sv` | one code-length decoder shared by two threads, verdicts |
| `block_scanner.sv` | input handling, 4 KB stream buffer, pass FIFO, candidate queue, object table, events, frontier |

### 1.1 Prefilter

A data entry of four bytes is taken as two 16-bit chunks, one a clock, and bytes past an object's end read as zero. The 3-bit field at each position q weighs 2^(7-L), or 0 for L = 0, and S(q) = weight(q) + S(q-3) is kept modulo 256. Each chunk's sums come from a two-stage tree inside the chunk and one adder per position for the sums carried from the chunk before. A header at p with n = HCLEN + 4 lengths passes when S(p+14+3n) equals S(p+14) with bit 7 inverted. All 16 values of HCLEN are compared for each of the 16 positions (256 comparisons of 8 bits), and the one that HCLEN names is selected. Selecting a 9-bit sum first, as runs 1 to 16 did, takes more cells. Sums of 384, 640, 896 and 1,152 also pass, which adds 6 to 17 percent to the passes on the model's corpora, and the setup unit rejects them. A chunk is tested eleven chunks after it arrives, so an object is drained with eleven empty chunks.

### 1.2 Setup unit and decoder threads

The setup unit takes queued passes in order and works in two stages. The first reads HCLEN, HLIT, HDIST and the code length lengths, four a step in two clocks, counts the lengths, forms the canonical bases with one adder (seven clocks) and rejects a code-length code whose Kraft sum is not exactly one. The second assigns the canonical codes, one symbol a clock, and hands the tables to a free decoder thread. A rejection waits for the candidate ahead of it to reach a thread, so results stay in candidate order.

The decoder loop is split in two stages. The first finds the bits consumed from the registered code bits (six compares against the canonical bounds and three repeat matchers) and aligns the 21 bits at the bit offset. The second selects the next code bits and offset. Two threads take turns in the stages, so each decodes one symbol every two clocks and the loop state has one copy. Each thread has its own tables, word registers and read requests. The verdict stages (symbol match, repeat count, list position, Kraft weights, running sums, early rejection) take one symbol a clock from alternating threads and keep one copy of each running value per thread. A thread's epoch changes at each start, so symbols of its previous candidate still in the verdict stages are dropped. A header that crosses the object end is rejected at its first symbol.

### 1.3 Queue, events and frontier

Prefilter results enter an 8-entry pass FIFO, and a serializer takes one position a clock into the 32-entry candidate queue, of which 30 entries are open to candidates. A pass that finds no room is a scan gap. Runs 1 to 16 also dropped candidates less than seg_min bytes after the object start before the queue. The rebuilt scanner validates every pass and applies the segment rule when the head retires, at most one retire every other clock, with the verdict and the segment test looked up a clock ahead. Queue room is judged from the count of the clock before.

The frontier is the event register, the queue head, the position held while passes are on their way to the queue (they come from chunks after it), or the oldest chunk not yet through the prefilter, capped at the object's end while it drains.

## 2. Flow

Every run used one command from the repository root on 2026-12-20, with yosys 0.69 and nextpnr-ecp5 0.11.1.

```
OUT=build/<run directory> SEEDS="<seeds>" flow/ooc/scan_ooc.sh
```

For runs 1 to 8 the script ran `synth_ecp5 -abc9` and then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120` for seeds 1, 2 and 3. From run 9 on it runs `synth_ecp5 -nowidelut` before the same nextpnr command. From run 17 the default is seeds 1 to 4, and `REGION=scanner` keeps every cell inside the scanner's rectangle of the floorplan table (`FLOORPLAN_CSV`, default `flow/floorplan.csv`). Where a run differs, the table says so.

## 3. Results

Sections 3 to 6 cover runs 1 to 16 of the earlier structure. The table lists every run in order. Resources are yosys cell counts, and Fmax is the nextpnr figure for seeds 1, 2 and 3. Every run uses 2 EBR and 30 LUT RAM cells (queue and pass FIFO).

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

## 5. Not Met After Run 8

The 120 MHz out-of-context target is not met. Four loop structures were placed (L1 to L4), and the committed version reaches 92.5 to 98.5 MHz on seeds 1 to 3 (run 8), above the 90 MHz decode clock by 3 to 9 percent but not by the intended third. The loop is now about three LUT levels and a compare, with routing near 75 percent of the path.

The scanner uses 7,938 LUT4, 1,050 PFUMX and 972 CCU2C against the requirements' estimate of 2,400 LUTs. The prefilter is about 2,200 LUT4 of it, most of that the HCLEN choice, and each validator about 2,100. Hold time is not reported by these runs.

## 6. Runs 9 to 16: Scan Gaps, Area and Speed

### 6.1 Changes

Runs 9 to 16 were made on 2026-12-20 with the same tools. Run 9 places the sources of run 8 with `synth_ecp5 -nowidelut`, which gives the later runs a baseline in the same flow. The changes below followed, and all of them are in the sources of run 16.

| Change | File | Effect |
|---|---|---|
| Early rejection when the literal/length code can no longer be completed | `scan_validator.sv` | fewer code-length symbols per rejected candidate |
| Candidate queue of 32 entries, 30 open to candidates | `block_scanner.sv` | absorbs bursts of prefilter passes |
| Header fields and code bits from one 21-bit shifter | `scan_validator.sv` | 111 LUT4 fewer in each validator |
| Verdicts in one FIFO per validator and an owner bit per queue entry, instead of done, accept and gap bits per entry | `block_scanner.sv` | removes three 32-bit arrays with three write ports |
| Room before the object end formed beside the symbol match and compared on 4 bits | `scan_validator.sv` | no 32-bit adder after the match |
| Serial position formed by concatenation | `block_scanner.sv` | objects start on a word, so chunks are 16-bit aligned |
| Head verdict looked up a cycle ahead, one retire every other cycle at most | `block_scanner.sv` | retire decision starts from flip-flops |
| Overrun and early rejection registered before the verdict | `scan_validator.sv` | no wide compare in front of the verdict registers |

### 6.2 Early rejection

Most prefilter passes on stored text are rejected only near the end of the code-length list, when a repeat overruns it. Of 2,439 passes on 150 KB of stored hex-like text, 1,460 end that way, and the validator spends 61 code-length symbols on an average pass. Every literal/length length still to come weighs at most 2^(15 - m), where m is the shortest length value that the code-length code can produce. Once the running literal sum plus that weight for each remaining literal is below one, the code can never be complete, so the candidate is rejected. The test is a necessary condition for acceptance, so no verdict changes. It is made in units of 128 on the registered sums and acts two clocks after each symbol. With this test the average falls from 61 to 35 symbols on the hex-like text and from 53 to 22 on `stored_heavy.gz`, as measured with a copy of the model's validator. The model's own `validate` still counts symbols without it.

A queue model (two validators, arrivals at the corpus positions, about 20 clocks of overhead per candidate, and a 2,000-byte limit on how far a validator may trail the input) gives no gap at 1.31 and 1.40 bytes a clock once the queue holds 30 candidates and the early test is in. With 14 candidates it still gives 5 gaps at 1.31 bytes a clock.

### 6.3 Results

Each run is listed with its cell counts from yosys, the `TRELLIS_COMB` count from nextpnr and Fmax for seeds 1, 2 and 3. Every run uses 2 EBR. Run 16 is the current version.

| Run | Change before the run | LUT4 | CCU2C | PFUMX | FF | LUT RAM | TRELLIS_COMB | Fmax (MHz) |
|---|---|---|---|---|---|---|---|---|
| 9 | sources of run 8, `-nowidelut` | 7,489 | 974 | 0 | 4,497 | 30 | 10,339 | 89.2 / 89.2 / 80.3 |
| 10 | early rejection, 32-entry queue, shared shifter | 7,690 | 985 | 0 | 4,630 | 48 | 10,682 | 90.8 / 91.8 / 90.6 |
| 11 | verdict FIFOs, room test, serial position | 7,380 | 949 | 0 | 4,544 | 52 | 10,328 | 93.5 / 90.5 / 92.7 |
| 12 | as run 11, `synth_ecp5 -abc9` with wide LUTs (203 L6MUX21) | 7,852 | 948 | 981 | 4,544 | 52 | 10,794 | 93.0 / 97.0 / 93.8 |
| 13 | serial base narrowed to 28 bits | 7,347 | 948 | 0 | 4,544 | 52 | 10,289 | 92.8 / 89.9 / 88.9 |
| 14 | head verdict looked up a cycle ahead | 7,351 | 948 | 0 | 4,549 | 52 | 10,293 | 86.9 / 86.9 / 90.8 |
| 15 | overrun and early rejection registered | 7,335 | 948 | 0 | 4,553 | 52 | 10,277 | 88.3 / 90.5 / 88.2 |
| 16 | as run 15, committed script | 7,335 | 948 | 0 | 4,553 | 52 | 10,277 | 88.3 / 90.5 / 88.2 |

The longest path of each placement is listed below by its start and end registers, with the split between logic and routing. The decode loop runs from `code_bits` back to `code_bits`, `offset` or `drop`.

| Run | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| 9 | loop, 2.56 + 8.66 ns | loop, 2.56 + 8.65 ns | loop, 2.56 + 9.90 ns |
| 10 | `d1_code` to `e_end`, 3.32 + 7.69 ns | loop, 2.56 + 8.34 ns | `drop` to `code_bits`, 2.56 + 8.48 ns |
| 11 | loop, 2.56 + 8.14 ns | loop, 2.56 + 8.50 ns | loop, 2.56 + 8.23 ns |
| 12 | validator `state` to `next_code`, 1.94 + 8.81 ns | `queue_head` to the queue's write enable, 3.05 + 7.25 ns | loop, 3.17 + 7.49 ns |
| 13 | `queue_head` to `stat_validated`, 3.02 + 7.75 ns | loop, 2.56 + 8.57 ns | `queue_owner` to `ev`, 2.84 + 8.40 ns |
| 14 | `fetch_word` to `sum_left`, 3.45 + 8.06 ns | `drop` to `cl_count`, 3.11 + 8.39 ns | loop, 2.56 + 8.46 ns |
| 15 | loop, 2.56 + 8.77 ns | loop, 2.56 + 8.49 ns | loop, 2.56 + 8.79 ns |

Scan gaps were counted with a Verilator bench kept outside the repository. It feeds the scanner stream entries with random input stalls and event back-pressure and compares every event with a Python reference on eight synthetic corpora. The stall setting of 51 percent gives 1.31 bytes a clock, which is 118 MB/s at 90 MHz. The table below gives the gaps on its stored-text corpus (two stored objects of 150 KB, one of English-like text and one of hex-like characters) and on the model's corpora, for the sources of runs 9 and 16. Every run matched the expected events.

| Corpus | Input rate (bytes a clock) | Gaps, run 9 | Gaps, run 16 |
|---|---|---|---|
| stored text, 300,076 bytes | 2.00 | 574 | 34 |
| stored text | 1.89 | 449 | 5 |
| stored text | 1.64 | 250 | 0 |
| stored text | 1.31 | 56 | 0 |
| `stored_heavy.gz`, 4,194,652 bytes | 2.00 | 2,276 | 63 |
| `stored_heavy.gz` | 1.31 | 76 | 0 |
| `stored_gzip_inside.gz` | 2.00 and 1.31 | 0 | 0 |

On `stored_heavy.gz`, `stored_gzip_inside.gz`, `text_l6_m9.gz` and `hexdump_l6_m9.gz` the events of the run 16 sources equal those of `python3 -m cheju_model scan` with `--seg-min 8192`, at both rates. The prefilter passes differ only by the modulo-512 passes (22,437 against 22,425 on `stored_gzip_inside.gz`). The project's scanner testbench passes all 8 of its cases, including the test of input at 2 bytes a clock. A copy of the validator whose early test also rejects a literal/length code that is exactly complete fails both the bench (4 of 4 runs on the crafted headers) and the model comparison.

The area of each part was measured by synthesizing it alone with `synth_ecp5 -nowidelut`.

| Part | LUT4, run 9 | CCU2C, run 9 | LUT4, run 11 | CCU2C, run 11 |
|---|---|---|---|---|
| prefilter | 2,230 | 219 | 2,230 | 219 |
| prefilter HCLEN choice alone | 1,883 | 0 | 1,883 | 0 |
| each validator | 1,969 | 313 | 1,923 | 300 |
| input, queue, objects, events and frontier | 1,385 | 148 | 1,354 | 159 |

The HCLEN figure is the drop when the choice is replaced by a fixed index. The deeper queue alone raised the control part to 1,695 LUT4, and the verdict FIFOs brought it back. `TRELLIS_COMB` is about the LUT4 count plus two for each CCU2C plus 900 to 1,050 cells that nextpnr adds for LUT RAM and feed-through.

### 6.4 Cause and fix

In run 10, seed 1 failed on the symbol match followed by the 32-bit adder that formed the end of each symbol. Run 11 forms the room left before the object's end from the registered position, in parallel with the match, and the next stage compares the symbol's 4-bit length with it. The verdict FIFOs of run 11 put a 32-way owner read, a pointer read and a LUT RAM read in front of the retire decision, which set Fmax on two seeds of run 13. Run 14 looks the verdict up a cycle ahead. That exposed the overrun compare and the early test in front of the verdict registers, and run 15 registers both. Both conditions persist once true and no word is fetched after an overrun, so the clock of delay loses nothing. From run 15 on the decode loop sets Fmax on every seed, as seed 3 of run 15 shows.

```
Info:   clk-to-q  0.40  0.40 Source g_validator[0].u_validator.code_bits_TRELLIS_FF_Q_3.Q
Info: 2.56 ns logic, 8.79 ns routing
```

The loop runs through twelve LUT levels and one carry cell: the length compares and repeat matchers, the one-hot step and the selection of the next code bits. Its Fmax moves between 88 and 94 MHz with the placement alone.

Two smaller area changes were tried and not kept. An equality test in the prefilter instead of the subtraction saved 80 CCU2C but added 171 LUT4. Assigning codes to two symbols a clock instead of four saved 87 LUT4 in a validator, and one a clock saved 126, at 5 and 14 more clocks of setup.

### 6.5 Not met

The scanner uses 10,277 `TRELLIS_COMB` against the target of about 4,000 and the requirements' estimate of 2,400 LUTs. The HCLEN choice of the prefilter is 1,883 LUT4 on its own. It selects one of 16 running sums of 9 bits for each of 16 positions a clock, which is 2,160 two-input selections. The equality test did not reduce it, and one choice shared by two adjacent positions (which cannot both have BTYPE 2) would need 31 selections for each bit instead of 30, because their 16 sums are disjoint. Each validator is about 2,500 `TRELLIS_COMB`, spread over the bit reader, the loop's precomputed offsets and code bits, the code assignment and the verdict stages. Reaching the target needs a different structure, for example a header capture at the prefilter feeding one setup unit shared by the validators, and a prefilter with fewer sum bits checked exactly further on.

The 120 MHz target is not met. The current version reaches 88.2 to 90.5 MHz with `-nowidelut`, against 80.3 to 89.2 MHz for the run 8 sources in the same flow. With wide LUTs the run 11 sources reach 93.0 to 97.0 MHz (run 12), against 92.5 to 98.5 MHz for run 8. At 2 bytes a clock, above line rate, stored text still gives scan gaps (34 and 63 in the table above). Hold time is not reported, and the model's cycle view (a 16-entry queue and no early rejection) no longer predicts the scanner's gaps.

## 7. Runs 17 to 35: Rebuild

### 7.1 Cause

The budget of 6,000 `TRELLIS_COMB` and the out-of-context target of 120 MHz could not be reached by trimming runs 1 to 16. The prefilter's HCLEN choice took 1,883 LUT4, each validator about 2,500 cells, and the validator's single-clock decode loop stayed at 88 to 94 MHz whatever its structure. A bare loop of the same kind, placed alone, reached 103.7 and 106.3 MHz (seeds 1 and 2, 376 LUT4), so no single-clock loop closes 120 MHz.

The model then measured the load again (`scan()` of the model on the rate-table corpora at 118 MB/s, working tree of 2026-12-20, 22:40 UTC). Early rejection leaves 22 to 38 code-length symbols per candidate, and the heaviest load is 37 M symbols/s on stored_heavy, against the 113 M/s that the old budget assumed. Half the old decode rate therefore holds the margin on those corpora.

### 7.2 Fix

| Change | Runs | Effect |
|---|---|---|
| Every HCLEN compared, then one result selected; 8-bit sums modulo 256; end test moved to the setup unit and the decoder | 17 on | prefilter 2,217 cells against about 2,670 |
| One setup unit in two stages (parse with an exact code-length Kraft test, then code assignment one symbol a clock), 4 KB stream buffer in both EBR | 17 on | no setup logic in the decoders, setup overlapped with decoding |
| Decode loop in two stages, two threads taking turns, one copy of the loop state | 18 on | 1,841 cells for two threads against 2 x 1,110 for two decoders |
| Queue of 32 entries, object ids, statuses and ends in LUT RAM, frontier held while passes are on their way | 18 to 20 | control from 2,154 to about 1,500 cells |
| Code assignment reads the next length a cycle ahead, tables fill as shift registers | 19 | the assignment (10.7 ns in run 18) leaves the critical path |
| Word tests, queue room and thread start registered; retire limit formed for every head before it retires | 20 to 24 | no pointer compare or 32-bit adder in front of a retire or a start |
| Skip of candidates within seg_min of a segment removed | 23 | 65 cells fewer, the segment rule stays at retire |
| Offsets after every possible step formed in the first loop stage, loop tables selected a cycle ahead | 25, 26 | first loop stage from 9 to 7 LUT levels |
| Serializer takes a new chunk only when empty, sums added and judged in separate stages | 26 | no priority encoder or 18-bit adder in front of a wide enable |
| 3 x HCLEN formed with a shift instead of a multiply, which yosys had mapped to a MULT18X18D | 28 | no multiplier |
| Words shifted in the first loop stage, a stage after the offset passed them; kind of the queue head registered; each code length steps its own next code | 30, 32, 34 | no wide multiplexer behind the step, no LUT RAM read in front of a retire, no choice in front of the code update |

### 7.3 Results

Each run lists the packed `TRELLIS_COMB` count and Fmax for each seed. Every run used 2 EBR. Runs 17 to 25 were placed on two or three seeds, and runs 26, 28, 30, 32 and 34 on all four. Run 34 holds the sources of the working tree.

| Run | Sources | TRELLIS_COMB | Fmax (MHz), seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| 16 | landed sources | 10,277 | 88.3 / 90.5 / 88.2 / 91.1 |
| 17 | new prefilter, shared setup, two decoders, 64-entry queue | 8,328 | 68.4 / 72.5 / - / - |
| 18 | lean setup, 32-entry queue, two-thread decoder | 6,994 | 93.4 / 97.7 / - / - |
| 19 | assignment read-ahead | 6,667 | 113.3 / 108.1 / 110.8 / - |
| 20 | LUT RAM tables, registered tests | 6,498 | 100.6 / 99.8 / 104.2 / - |
| 21 | segment test a cycle ahead | 6,482 | 107.4 / 108.7 / 109.1 / - |
| 22 | head limit, registered skip test | 6,484 | 116.6 / 120.0 / 114.8 / - |
| 23 | skip removed | 6,419 | 108.5 / 103.4 / 110.8 / - |
| 24 | epoch-only start guard, registered room | 6,345 | 118.8 / 116.5 / 113.7 / - |
| 25 | registered setup start, step offsets | 6,529 | 120.3 / 119.4 / 123.1 / - |
| 26 | loop tables a cycle ahead, one chunk at a time, split verdict | 6,599 | 131.2 / 123.4 / 131.4 / 131.9 |
| 27 | as run 26, placed in the floorplan's scanner rectangle (x 2-22, y 2-54) | 6,599 | 122.3 / 113.2 / - / - |
| 28 | no multiplier | 6,567 | 130.6 / 138.7 / 137.7 / 133.9 |
| 29 | as run 28, in the scanner rectangle | 6,567 | 123.9 / 125.2 / 122.9 / 119.0 |
| 30 | words move on in the first loop stage, after the offset passed them | 6,593 | 130.4 / 122.4 / 135.1 / 133.6 |
| 31 | as run 30, in the scanner rectangle | 6,593 | 117.0 / 123.7 / 136.8 / 128.2 |
| 32 | kind of the queue head looked up a cycle ahead | 6,651 | 131.3 / 131.6 / 125.0 / 131.8 |
| 33 | as run 32, in the scanner rectangle | 6,651 | 126.2 / 104.2 / - / - |
| 34 | each code length steps its own next code | 6,600 | 134.3 / 135.4 / 136.0 / 145.5 |
| 35 | as run 34, in the scanner rectangle | 6,600 | 137.0 / 128.0 / 139.9 / 137.1 |

Runs 17 to 27 still held the MULT18X18D of the header length, so their figures are superseded by runs 28 on. In the rectangle, run 29 missed on seed 4 in the decode loop's word shift (0.08 ns), which run 30 moved into the first loop stage, run 31 missed on seed 1 in the retire decision behind the queue head's kind, which run 32 looks up a cycle ahead, and run 33 missed on seed 2 in the code assignment, where the choice of the current code also fed the update of every next code. In run 34 each length steps its own next code, and the choice feeds only the table.

In run 34 seeds 1 and 3 end in the list position of the decoder's verdict stages (the per-thread count of literal lengths left), and seed 2 in the data of a queue write. Seed 1 shows the first.

```
Info:   clk-to-q  0.40  0.40 Source u_decoder.lit_left_TRELLIS_FF_Q_15.Q
Info:                          Sink u_decoder.lit_left_TRELLIS_FF_Q_11.DI
Info: 2.56 ns logic, 4.89 ns routing
```

In the rectangle (run 35) seed 2 ends in the decode loop's first stage, from the loop state to the aligned window, with routing three quarters of the path.

```
Info:   clk-to-q  0.40  0.40 Source u_decoder.s_state_TRELLIS_FF_Q_28.Q
Info:                          Sink u_decoder.p_view_TRELLIS_FF_Q_18.DI
Info: 1.84 ns logic, 5.98 ns routing
```

The area of each part was measured by synthesizing it alone with `synth_ecp5 -nowidelut` (run 28 sources). A LUT RAM cell of 16 x 4 bits packs into six `TRELLIS_COMB` cells, so the 64 of the control part cost about 380.

| Part | LUT4 | CCU2C | LUT RAM |
|---|---|---|---|
| prefilter | 1,819 | 132 | 0 |
| setup unit | 607 | 96 | 0 |
| decoder, two threads | 1,512 | 177 | 0 |
| input, queue, objects, events and frontier | 737 | 146 | 64 |

### 7.4 Margins

The model's scanner cycle view follows the rebuilt structure (32-entry queue, 30 open, two threads at two clocks a symbol plus 12 a candidate, parse 15 clocks plus two per four lengths, assignment 20 clocks, one retire every other clock, 4 KB buffer). Its figures at 118 MB/s on the rate-table corpora (working tree of 2026-12-20, 22:40 UTC) are below, against the landed RTL in the same model (two validators at one symbol a clock and about 20 clocks a candidate).

| Figure | Landed RTL | Rebuilt |
|---|---|---|
| Scanner, 2 bytes x 90 MHz against 125 MB/s | 1.44 | 1.44 |
| Validator cycles, worst corpus (stored_heavy) | 2.54 | 1.90 |
| Validator symbols, stored_heavy (capacity over 37.4 M/s) | 4.8 | 2.41 |
| Scan gaps at line rate, stored_heavy | 0 | 104 |
| Scan gaps at line rate, other corpora | 0 | 0 |
| Stored hexdump (not in the rate table), validator cycles | 1.98 | 1.18 |

### 7.5 Not met and not checked

The scanner packs into 6,600 `TRELLIS_COMB` cells (run 34), 600 (10 percent) over its budget of 6,000, with 2 EBR and no multiplier. The prefilter alone takes about 2,200, and its 256 comparisons of 8 bits are the floor of this method. The decoder's second thread costs about 300 cells of duplicated step and match logic, and the per-thread running values need selectors. No further cut was found that keeps the two threads, the 16 positions a clock and the 120 MHz.

The validator margin holds on every corpus of the rate table, at 1.90 at least, but it is lower than before (2.54) because a thread decodes one symbol every two clocks. Stored hex-like text, not in the rate table, falls to 1.18, and stored_heavy loses 104 passes at line rate in the model. All of them are false candidates. The model's cycle constants (12 clocks a candidate in a thread, 15 in the parse) were estimated from the RTL's pipeline, not measured in simulation.

Hold time is not reported by nextpnr-ecp5. Runs 27, 29, 31, 33 and 35 placed the scanner alone in its rectangle, without the rest of the design around it. Scan gaps of the rebuilt RTL were not counted on the large corpora in Verilator; the project's scanner testbench (8 of 8 cases, including input at 2 bytes a clock) and the top-level testbench (85 of 86 checks, the other being the listed miss `top.cable_pull.counters`) passed on the run 34 sources, and the model tests passed (143 tests and 65 cases).

## 8. Runs 36 and 37: Review Fixes

### 8.1 Cause and fix

The setup unit kept the code-length Kraft sum `scaled` from one parse to the next. The sum doubles once for each of the seven lengths, so the low four bits of the sum of an earlier parse reached the next check. A rejected pass with a sum that is not a multiple of 16 then rejected the candidate after it. In the scanner testbench case `end_crossing_bad`, the last pass of an object reads past the end, its sum is 253, and the true header of the next object lost its segment (bit 574,008 of object 61). `scaled` is now cleared when a parse starts. The setup unit also reads bits past the object end as zero, as the prefilter does, with a mask formed for each requested word from the object end, which the setup unit now receives like the decoder threads.

A candidate waiting in the queue for the setup unit is now compared with the input on every cycle (`disp_stale`), and one that is more than 1,016 words (4,064 bytes) behind starts in the setup unit as a gap, so no wait can reach the 8 KB that the 12-bit word distances cover. The test is registered, so an entry starts only after one cycle at the dispatch pointer, and a marker pass or a candidate that has just been queued costs a cycle. The model gives up a pass at the setup start by the same rule. `PREFILTER_PASSES` needed no RTL change. The model's `prefilter_passes` now counts the modulo-256 passes, as the register does, and the rate table takes the exact count from `exact_passes`.

### 8.2 Results

Runs 36 and 37 used the working tree of commit `b2c4202` with the changes, on 2026-12-21. Seeds 1 to 3 were run with `OUT=build/ooc/scan_r36 SEEDS="1 2 3" flow/ooc/scan_ooc.sh`, and seed 4 with the nextpnr command of the script on the same netlist, so that no more than three placements ran at once. Run 37 added `REGION=scanner` in the same way. The table compares them with runs 34 and 35.

| Run | Sources | TRELLIS_COMB | Fmax (MHz), seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| 34 | before the fixes | 6,600 | 134.3 / 135.4 / 136.0 / 145.5 |
| 35 | as run 34, in the scanner rectangle | 6,600 | 137.0 / 128.0 / 139.9 / 137.1 |
| 36 | setup sum cleared, bits past the end zero, queue wait bound | 6,678 | 134.5 / 121.9 / 136.2 / 142.6 |
| 37 | as run 36, in the scanner rectangle | 6,678 | 137.3 / 137.7 / 134.6 / 134.6 |

Yosys gives 4,694 LUT4, 549 CCU2C, 4,617 FF, 68 TRELLIS_DPR16X4 and 2 DP16KD, with no multiplier. In run 36, seeds 2 to 4 end in the queue's write enable, from the object table registers (`obj_seq`, `obj_busy`). None of the three paths runs through the new logic, and seed 2 shows the routing share.

```
Info:   clk-to-q  0.40  0.40 Source obj_seq_TRELLIS_FF_Q_1.Q
Info:                          Sink queue_mem.0.16$DPRAM_COMB3.WRE
Info: 2.10 ns logic, 6.10 ns routing
```

Seed 1 ends in the setup unit, from the length step count `cl_step` into a code length count (2.21 ns of logic, 5.22 ns of routing).

### 8.3 Not met and not checked

The scanner packs into 6,678 `TRELLIS_COMB` cells, 678 (11 percent) over its budget of 6,000. The fixes add 78 cells: a 32-bit word mask and a 12-bit end compare in the setup unit, a third read of the object end table, and the 12-bit distance test at the dispatch pointer. The cause of the rest is that of Section 7.5. The prefilter's 256 comparisons of 8 bits take about 2,200 cells, the decoder's second thread about 300, and no cut was found that keeps two threads, 16 positions a cycle and 120 MHz. Seed 2 of run 36 holds 120 MHz by 1.9 MHz only.

The scanner testbench passed 11 of 11 cases (the eight before, `end_crossing_bad`, `end_crossing_good` and `queue_wait`). Each case now also compares the count of `stat_prefilter_pass` pulses with the model's `prefilter_passes`, and every case failed once when the exact count was expected instead. `end_crossing_bad` failed before the fix. `queue_wait` (60 headers of 316 code length symbols in one stored block at 2 bytes a cycle, 93 gaps) also passes without the queue wait bound, because the setup unit's own word test already gives up a candidate 4,064 bytes behind at its first word. Successive setup starts are at most one thread candidate and one assignment apart, about 700 cycles or 1.4 KB at 2 bytes a cycle, so by this estimate the wait stayed below about 7 KB without the bound. That estimate was not checked in simulation.

On stored_heavy the model gives the same gaps as before the change, 1,587 at 2 bytes a cycle and 104 at 118 MB/s, with 63,235 modulo-256 passes against 59,502 exact ones. The other rate-table corpora were not rerun. Hold time is not reported by nextpnr-ecp5, and run 37 placed the scanner alone in its rectangle, without the rest of the design around it.

## 9. Runs 38 to 42: Area to the Budget

### 9.1 Cause

Packing the landed scanner (run 36 sources, commit `17ab5ca`) showed that a quarter of its 6,678 cells were carry logic. nextpnr counts 6,200 LUTs before packing, and the other 478 cells are the feed-in and feed-out cells of two `TRELLIS_COMB` each that it adds to every carry chain.

```
Info:         logic LUTs:   4694/83640     5%
Info:         carry LUTs:   1098/83640     1%
Info:           RAM LUTs:    272/10455     2%
Info:          RAMW LUTs:    136/20910     0%
Info: 	        TRELLIS_COMB:    6678/  83640     7%
```

The netlist had 119 chains. The prefilter's adders were 33 of them. The other 86 were small counters, compares with constants, compares of a few bits and the fifteen offsets that the decoder formed for every possible step, where a chain of two or three carry cells costs four cells more than its logic. The prefilter's 256 compares of 8 bits took 1,526 LUT4, about six each, where four two-bit compares and their AND need five.

### 9.2 Fix

The changes keep the ports, the 16 positions a cycle, the queue depth, both threads, every verdict and every event. Each was measured by packing the scanner out of context, and the table gives the count after it.

| Change | TRELLIS_COMB |
|---|---|
| landed sources (run 36) | 6,678 |
| The decoder's bit offset in w0 is the low five bits of its stream position, which it always equalled, so the fifteen step offsets and their selection are gone and w0 drops on a carry out of bit 4 | 6,470 |
| Queue, pass FIFO and verdict counters, queue and verdict room and the queue wait bound written as gates, the frontier's end test reduced to a sign and a zero test | 6,364 |
| List end and literal split in the decoder from one subtraction each, the list total formed at the start, Kraft limits and the supply test as gates | 6,322 |
| Setup unit: the last length step and its lanes from HCLEN + 3, header length, lane counts and step counters as gates | 6,234 |
| Prefilter compares built from kept two-bit compares | 6,010 |
| Pairs of weights added in gates (each is a single bit), the next input position shared by the word count | 5,929 |
| End of a last short entry taken from the next word position, setup table indices as gates (run 39 sources) | 5,923 |
| Compares written through one gate function with the unit's own limits, so that lint sees every parameter used (run 41 sources) | 5,926 |

Three changes were measured and not kept. Matching the decoder's symbols against the loop tables selected for the thread kept 240 more table bits and their selectors and cost 75 cells. The early-rejection test written as a compare of the low sum bytes cost 55 cells, and the repeat counts in gates cost 8.

Synthesis with the parts kept apart gives the split below, before and after.

| Part | LUT4 before | CCU2C before | LUT4 after | CCU2C after |
|---|---|---|---|---|
| prefilter | 1,850 | 132 | 1,682 | 104 |
| setup unit | 639 | 100 | 700 | 41 |
| decoder, two threads | 1,549 | 179 | 1,452 | 121 |
| input, queue, objects, events and frontier | 739 | 156 | 800 | 104 |

### 9.3 Results

Runs 38 to 42 used `OUT=build/ooc/scan_r38 SEEDS="1 2" flow/ooc/scan_ooc.sh` and the like, then seeds 3 and 4 in the same way (run 38) or with the script's nextpnr command on the same netlist (runs 39 and 41), so that no more than three placements ran at once. Runs 40 and 42 added `REGION=scanner`, and seed 4 of run 42 was placed with the script's nextpnr command and region file on the same netlist. They were made on the working tree of commit `17ab5ca` on 2026-12-21. Seed 1 of run 36 was placed again from the landed sources and gave 134.48 MHz, as recorded.

| Run | Sources | TRELLIS_COMB | Chains | Fmax (MHz), seeds 1 / 2 / 3 / 4 |
|---|---|---|---|---|
| 36 | landed (`17ab5ca`) | 6,678 | 119 | 134.5 / 121.9 / 136.2 / 142.6 |
| 38 | offsets from the position, gates, kept compares | 5,929 | 62 | 135.4 / 141.3 / 137.3 / 135.6 |
| 39 | as run 38, end and indices from shared sums | 5,923 | 62 | 139.0 / 137.1 / 133.2 / 136.1 |
| 40 | as run 39, in the scanner rectangle | 5,923 | 62 | 137.7 / - / - / - |
| 41 | as run 39, compares through one gate function (working tree) | 5,926 | 62 | 139.7 / 135.1 / 129.6 / 140.4 |
| 42 | as run 41, in the scanner rectangle | 5,926 | 62 | 137.8 / 133.3 / 134.0 / 138.9 |

Yosys gives 4,560 LUT4, 354 CCU2C, 4,531 FF, 68 TRELLIS_DPR16X4 and 2 DP16KD for run 41. In the whole design (`make floorplan` on the same working tree) the scanner region holds 5,918 cells, against 6,673 for `17ab5ca`, and the design 62,216 against 63,427.

All four seeds of run 41 end in the decoder's list stage, from the list position or the thread through the 11-bit list subtraction into the enable of `list_closed`. In run 39 seed 2 ended in the setup unit's word read, from the stream buffer through the end mask.

```
Info:   clk-to-q  0.40  0.40 Source u_decoder.index_TRELLIS_FF_Q_4.Q
Info:                          Sink u_decoder.list_closed_TRELLIS_FF_Q_1.CE
Info: 2.50 ns logic, 5.21 ns routing
```

### 9.4 Not checked

The scanner meets its budget of 6,000 cells by 74 cells out of context, and the same sources pack a few cells apart from one flow to the other, so the margin is small. No equivalence proof was run. The changes were checked by the scanner testbench (11 of 11 cases) after each step and by the top-level testbench and the model tests on the final sources. The end of a last short entry now assumes that objects start on a word, which the DMA guarantees (`word_pos`) and which the stream buffer's word addressing already needed. Runs 40 and 42 placed the scanner alone in its rectangle, without the rest of the design around it, and hold time is not reported by nextpnr-ecp5.
