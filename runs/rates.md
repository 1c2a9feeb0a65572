# Full-Length Rates of the RTL

## 1. Run

`tb/run_top.sh --long` was run on 2026-12-21 from 01:17 UTC on commit
`d91ced9`, after `python3 tests/gen/make_cases.py --large build/cases`. Each
corpus of the specification's rate table (Section 8.4) is sent as one
object at the full line rate through RGMII, with all eight lanes, the SDRAM
model's latencies and refresh, `dec_clk` at 90 MHz and every other clock at
its nominal frequency with drift. Every output byte, the segment trace, the
statistics counters and the scanner's event order were checked against the
model, and all checks passed on every corpus. The input rate is the payload
sent divided by the time from the first frame on the line to the end of the
last object, and the output rate is the decoded bytes over the same time.

## 2. Results

The table compares the RTL with the model's line-rate figures of
Specification Section 8.4, which have no SDRAM latency.

| Corpus | RTL in (MB/s) | RTL out (MB/s) | Model in | Model out | Limit |
|---|---|---|---|---|---|
| csv_l6_m9 | 118.5 | 315.7 | 117 | 313 | input port |
| hexdump_l6_m9 | 119.8 | 256.0 | 117 | 251 | input port |
| literal_l6_m9 | 120.3 | 158.3 | 118 | 155 | input port |
| multi_member_literal | 120.4 | 158.2 | 118 | 155 | input port |
| stored_gzip_inside | 120.6 | 120.6 | 118 | 118 | input port |
| stored_heavy | 120.6 | 120.6 | 118 | 118 | input port |
| fixed_only | 96.2 | 211.5 | 96 | 212 | one lane |
| text_l1_m9 | 118.6 | 273.2 | 117 | 270 | input port |
| text_l6_m9 | 117.3 | 316.0 | 117 | 316 | input port |
| text_l9_m9 | 116.8 | 316.0 | 117 | 317 | input port |

The input port is the limit on the literal-heavy corpus and on every other
corpus except fixed-only streams, which give the scanner no candidates and
run at one lane's rate with PAUSE holding the sender. Text at 2.7:1
(text_l6_m9, text_l9_m9) gives 316 MB/s of output, which is what the line
allows at that ratio. The RTL's figures sit slightly above the model's
because the RTL's measured time starts at the first frame rather than with
a full line of payload. Before the lane rework the RTL took 79 to 80 MB/s
of input on hexdump_l6_m9 and text_l1_m9 (working tree of 2026-12-20,
19:15); codes of 8 and 9 bits in two cycles and the measured lane costs
removed that gap.

The `counters` check compares the card's squash, hit, scan-gap and reread
counters with the model's for the same stream, and it passed on every
corpus, so the model's figures of Section 8.4 for squashes, scan gaps and
reread bytes stand for the RTL. On stored_gzip_inside the model reads 29.1%
of the input again, and the longest stall of the DMA's input was 270
`mem_clk` cycles (2 us). The DMA's single open lane read (about 245 MB/s)
was not measured separately; on stored_gzip_inside the lanes read 1.51
times the input (342,208 bytes for 227 KB, top-level scenario
`stored_gzip_inside`, 2026-12-21), 180 MB/s at line rate, within it.

## 3. Not checked

The runs use nominal clock frequencies and the testbench's SDRAM model, not
a routed netlist. Scan gaps at 2 bytes a cycle (the scanner's own limit)
were not measured in the RTL. The run was stopped by hand after every rate
scenario had finished, so the other long scenarios of `--long`
(`host_stall_small_objects_20ms` among them) did not complete in it and are
not part of this record.

## 4. Rerun on the landing RTL

`tb/run_top.sh --long` ran again on 2026-12-21 from 19:43 UTC on commit
`88c9778` (RTL of `c6d8128`, whose lanes also test for passes inside
blocks), after `make cases`, six scenarios at a time. Every rate scenario
passed every check, and the rates are those of Section 2 to within 0.1 MB/s
on every corpus:

| Corpus | In (MB/s) | Out (MB/s) |
|---|---|---|
| csv_l6_m9 | 118.5 | 315.7 |
| hexdump_l6_m9 | 119.8 | 256.0 |
| literal_l6_m9 | 120.3 | 158.3 |
| multi_member_literal | 120.4 | 158.2 |
| stored_gzip_inside | 120.6 | 120.6 |
| stored_heavy | 120.6 | 120.6 |
| fixed_only | 96.2 | 211.5 |
| text_l1_m9 | 118.6 | 273.1 |
| text_l6_m9 | 117.3 | 316.0 |
| text_l9_m9 | 116.8 | 316.0 |
| sync_flush | 117.8 | 317.0 |

`host_stall_small_objects_20ms` passed. Of the 482 checks of the run, the
three of the long legal corpus failed: its 24th object (text_l6_m9.gz of
the committed cases) had its OBJECT_START and no data when the run ended.
The corpus is about 9 ms of line time, and the scenario waited at most
twice the default 4 ms of quiet, so the run ended while that object's only
lane was still decoding it behind the frontier and the line was still
sending (`RX_FRAMES` 1,428 of 1,530). With a wait of 20 ms all 26 objects,
the trace and the counters pass, and the same object alone passes at every
payload size. The long corpus now waits up to 20 ms
(`legal_corpus_long`, commit after `61a312e`), and `tb/run_top.sh --long
legal_corpus_long` then passed 8 of 8 checks.

## 5. Rerun on the RTL of `8e921eb`

`tb/run_top.sh --long` ran on 2026-12-21 from 23:27 UTC on commit `4c170f1`
(RTL of `8e921eb`, with lanes that take read data by burst count), after
`make cases`, six scenarios at a time. Every rate figure equals that of
Section 4 on every corpus (text_l1_m8 119.9 in and 279.0 out, text_l6_m8
117.8 and 316.9, text_l9_m8 117.3 and 316.9, literal_l6_m8 120.4 and 158.3
on the corpora that Section 4 leaves out). `legal_corpus_long` and
`host_stall_small_objects_20ms` passed. Of 484 checks, the three of
rate_stored_heavy, rate_sync_flush and rate_text_l1_m8 ended without a
closing count, because a second run of the same testbench had started in
the same build folder during the run. Run again alone
(`tb/run_top.sh --long rate_stored_heavy rate_sync_flush rate_text_l1_m8`),
they passed 24 of 24 checks with the rates of Section 4.

## 6. Rerun on the RTL of `3ce9e1f`

`tb/run_top.sh --long` ran on 2026-12-22 from about 02:27 UTC on the working
tree of `3ce9e1f` (the command handshake between the window and the arbiter
taken from flip-flops), after `make cases`, four scenarios at a time. All
505 checks passed, `legal_corpus_long` and `host_stall_small_objects_20ms`
included, and every rate figure equals that of Sections 4 and 5 on every
corpus, as expected of a change that moves no cycle at a unit port.
