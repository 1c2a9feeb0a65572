# Verification

## 1. Design

Every testbench is self-checking. It drives a unit or the whole card from
the ports alone, compares what comes out with an independent expectation,
prints one `PASS` or `FAIL` line per check and closes with
`N passed, N failed`. The C++ testbenches run on Verilator, and the
four-state run uses Icarus. Expectations come from Python's zlib, from the bit-exact
model in `model/cheju_model`, and from a small walker in
`tb/models/deflate_walk.py` that records where every Deflate field starts.

Clocks are modelled in picoseconds. Each clock runs at its nominal period
times (1 + offset), and the offset wanders slowly, so every crossing sees
the phases move against each other. Inputs change just after the edge that
launches them, and outputs are read just before the edge that samples them.

## 2. Entry points

The three suites below are what the Makefile calls. Each exits non-zero on
any failure, including a testbench that does not build, crashes, times out
or prints no closing count.

| Command | Contents |
|---|---|
| `tb/run_unit.sh [unit ...]` | unit testbenches (Section 3) |
| `tb/run_top.sh [--long] [--coverage] [scenario ...]` | top-level scenarios (Section 4), four at a time |
| `scripts/mutate/run.sh` | planted bugs (Section 6) |

The netlist runs are separate, because they need a synthesized design.

| Command | Contents |
|---|---|
| `tb/gate/run_gate_smoke.sh [netlist.json] [scenario]` | one top-level scenario on the synth_ecp5 netlist, with the yosys ECP5 cell models |
| `tb/gate/run_four_state.sh` | Icarus on the RTL as yosys elaborates it, checking that no control output is unknown after reset |

Build products go to `build/verif/`.

## 3. Unit testbenches

The unit testbenches are listed below with what each checks.

| Unit | Testbench | Checks |
|---|---|---|
| `async_fifo` (LUT and block RAM) | `tests/unit/cdc/async_fifo_tb.cpp` | order and loss under drift at four clock pairs, a reset of either side alone in mid-traffic (the FIFO empties, `wr_ready` and `rd_valid` stay low while either side is in reset), a transfer tried in the first cycle after each reset, each side's flags changing only at its own clock edges or its own reset, resets of both sides in quick succession |
| `reg_cdc` | `tests/unit/cdc/reg_cdc_tb.cpp` | one answer per request with the domain's data, timeouts, a hung domain, resets of each side with a request in the first cycle after, an acknowledge that arrives after a host-side reset, a register block that drops requests while held in a reset that the crossing does not see, a late answer to a timed-out request followed by new requests |
| `word_cdc` | `tests/unit/cdc/word_cdc_tb.cpp` | no mixed word, no value going back, convergence after resets of either side, outputs changing only at their own clock edges or their own reset |
| `inflate_lane` | `tests/unit/lane/lane_tb.cpp` | zlib streams (levels 1, 6 and 9, both window sizes, fixed-only, stored, flush points, multi-member, header fields), speculative starts with hit and pass targets, a limit that moves up with unwritten bytes past it, truncation, squash with stale read data, reads held while the lane is squashed and started eight times (`wrap_*`) or delayed across twelve squashed starts (`stale_mix_*`), so that bursts of an earlier start carrying the lane's present generation arrive before its own and are dropped, every case in `tests/cases/`, and the unit stream against the model's, with each lane request answered in order and words of other lanes between bursts |
| `inflate_lane`, rate and zlib (`lane_rate`) | `tests/unit/lane/lane_tb.cpp` with `make_rate_cases.py` | cycles from assignment to the terminal token against a read server without stalls, on dynamic, Huffman-only, fixed-Huffman, stored and fixed-only streams, within 1.10 times the model's cycle count plus 200 cycles; the zlib wrapper and its Adler-32 in `CTL_MEMBER_END` |
| `commit_arbiter` | `tests/unit/arb/tb_arb.sv` through `arb_under_test.sv` | commit commands, segment trace and fates against a synthetic stream, assignment of segment n to lane n mod 8, squash and limit rules, targets that a lane moves over, read requests forwarded unchanged and in order with the head lane first, ring release, the latest read that the release follows (never one made in an earlier generation of the lane), segments that arrive after their object has ended, counters and `SEG_MIN`, in eight configurations, of which `stale` stalls the DMA while the head lane passes 64 false segments, so that a request waits in its link while its lane is squashed and assigned eight times |
| `block_scanner` | `tests/unit/scanner/scanner_tb.cpp` | events against the model's scanner and the reference in `tb/models/scan_ref.py`, the frontier, and an input rate of 2 bytes a cycle |
| `window_copy` | `tests/unit/window/window_tb.cpp` | literals and copies against a byte model, distance 32,768 and 1 to 8, copies of bytes still being written, markers in order, back-pressure, reset |
| `host_bridge` | `tests/unit/host/host_tb.cpp` | the pin protocol, packets, commands back to back, check mismatches, idle close of data packets, registers, domain errors and timeouts, flush, bridge reset, the rest of an object cut by a bridge reset discarded up to the next object start, stale output-queue entries discarded after a flush, the flush event naming the object open at the pins with no later packet of any earlier object after it, bursts of 60 commands from a host with registered pins that writes at every edge the pin protocol allows, with no word lost and every answer for its own command |
| `mac_rx_unit` | `tests/unit/mac/mac_tb.cpp` | staged objects, events and counters against the model's framing: lost and bad frames, filtered frames, idle timeout, cable pull, and an object timer held at zero while the card's own PAUSE is in force (`make_pause_cases.py`) |
| `staging_dma` | `tests/unit/dma/dma_tb.cpp` | scanner copy with stream positions, ring contents, lane read bursts, ring level and PAUSE, `PAUSE_ON` and `PAUSE_OFF` values below 4,096 read back as 4,096 and acting as 4,096 (PAUSE with `PAUSE_OFF` written as 0 held at a level of 4,097 and released at 4,096) |
| `sdram_ctrl` | `tests/unit/sdram/sdram_tb.cpp` | random reads and writes against the SDRAM model at read delays D of 3.0, 4.5 and 6.0 ns (the clock output cell, both traces and the input buffer, as the interface's SDRAM budget counts D), with the SDRAM clock edge 3.625 ns after the `mem_clk` edge (PLL B's 2.625 ns and an assumed 1.0 ns clock output cell) |
| `commit_arbiter` | `tests/unit/arb/arb_tb.cpp` | random timing against lane stand-ins, built at 16 table entries (`arbseg`), with the package cut to 4 entries (`arbseg4`) and with `SEQ_W` cut to 6 (`arbseg_seq6`, trace sequence numbers compared modulo 64): segment trace and committed bytes against the sequential decode, no lane moving over a live segment start it was not given, no stall, and a head lane that passes 100 to 200 false starts in one block, at the frontier and behind a full table, before a hit and further objects |

## 4. Top-level testbench

`tb/top/top_tb.cpp` runs `cheju_top` inside `tb/top/tb_top.sv`, which hands
the testbench's clocks to the PLL stand-in in `tb/models/ecp5_sim.sv`.
Registers without a reset start at random values drawn from the run's seed
(`+seed=N`, or the scenario's own `seed` setting), and a reset asserted at
time zero acts at once, as configuration makes it act in the device. The
clocks are set as follows.

| Clock | Frequency | Offset | Wander |
|---|---|---|---|
| `osc_clk` and the PLL outputs | 25, 125, 133.33, 90 MHz | +150 ppm | 60 ppm over 200 us |
| `rgmii_rxc` | 125 MHz | -220 ppm | 90 ppm over 130 us |
| `host_clk` | 100 MHz | +310 ppm | 120 ppm over 170 us |

The RGMII driver sends the frames that the model's frame builder makes,
with preamble, SFD and a 12-byte gap, and can stop `rgmii_rxc` inside a
frame. The host model follows the bridge pin protocol, stalls `host_rd_n`
at random, turns the bus around two edges before it writes, and reads `ID`
or `VERSION` every 25 us or so. Where a scenario sets `host_registered`,
the host decides at each edge from the pins it captured at the edge
before, as a host with registered pins does. It then writes a word at
every edge that follows a captured `host_txe_n` of 0 and reads whenever it
captured 1 (Interface Section 2.2). A `host_turnaround` of 1 leaves one
edge between raising `host_oe_n` and the first word, the least that the
interface allows. The SDRAM model is a 256 Mbit x32 part whose assumed
figures are listed below. It checks every command against them and drives
read data only inside its valid window at the FPGA pins.

| Figure | Value |
|---|---|
| CAS latency | 3 |
| tRCD, tRP | 15 ns |
| tRAS (min) | 42 ns |
| tRC | 60 ns |
| tRFC | 66 ns |
| tWR, tMRD | 2 clocks |
| tAC, tOH | 5.4 ns, 2.7 ns |
| board and cell delay | 4.5 ns |
| refresh | 8,192 per 64 ms, at most 8 postponed |
| power-up wait | 200 us |

The link partner finishes the frame it is sending when a PAUSE frame with
a good FCS arrives, and then starts no frame for the pause time (512 ns a
quantum) or until a PAUSE frame of time 0, where a scenario sets
`honor_pause`. The host can stop reading for a set time (`host_hold`) or
until a set time after the card's next PAUSE frame (`host_hold_pause`).
With `level_reads` the host reads `RING_LEVEL` at a set period while PAUSE
is requested, and the run log gives the lowest reading of each request. The
line can be held until one domain's reset ends (`line_hold_until`), and
`sdram_fill` starts the SDRAM with random words, so that a read of a ring
word not yet written returns stale data. The PLL stand-in gives all three
PLLs one lock signal, so `tb/top/tb_top.sv` drops the lock of PLL C alone
by forcing the `lock_dec` net of `cheju_top` (`pll_dec_lock`). The PHY management model in
`tb/models/mdio_phy.h` decodes clause 22 frames at each rising edge of
`phy_mdc`, answers reads at PHY address 1 and checks the MDC period
(400 ns), its high and low times (160 ns), the setup and hold of MDIO
around the rising edge (10 ns) and that the card and the PHY never drive
MDIO together (IEEE 802.3, Clause 22, subclause 22.2.4.5).

For each scenario the testbench makes the checks below. The CI scenarios
are written by `tb/scenarios/make_scenarios.py` and the streams crafted
for them by `tb/scenarios/streams.py`.

| Check | Passes when |
|---|---|
| `objects` | every host packet equals the model's, data as one byte stream per object and every other packet word for word, and every register answer is as expected |
| `events` | the events equal the model's in order (strict scenarios), and every listed code occurs |
| `trace` | the segment trace equals the model's line for line (strict scenarios) |
| `counters` | the framing counters, `OBJECTS_ENDED` and any decode counter that a scenario adds (`VALIDATED`, `BYTES_COMMITTED`) equal the model's at the end (strict scenarios) |
| `scan_order` | no data word reaches the scanner copy before the ring word under it has been handed to the SDRAM controller, counted from the end of the board reset and from every pipeline reset after it |
| `link_down` | every cable pull gives an `EVT_LINK_DOWN` within 10 us of the last receive edge |
| `limits` | each counter named with an upper bound reads at most that value |
| `pause` | the first PAUSE request comes with the segment queue at 3/4 |
| `mdio` | the PHY sees one well-timed frame per command, `BUSY` is set in the access after the command, and the reads and PHY registers hold the expected values |
| `transmit` | every frame the card sends is a well-formed PAUSE frame, except one cut by a transmit reset, a PAUSE request still in force when a transmit reset ends is sent within 2 us, and at each `pause_released` step the request has fallen with a PAUSE frame of pause time 0 since the step before |
| `sdram` | every SDRAM command meets the part's timing and refresh |
| `leds` | the LED pins hold the pattern that the scenario expects at every step of each window, with `led[0]` link up, `led[1]` all PLLs locked, `led[2]` PAUSE requested and `led[3]` decode pipeline in reset (Interface Section 1.3) |
| `crossing` | no signal that a crossing cell hands to `host_clk` logic changes outside the evaluation of a `host_clk` rising edge, or changes as only a reset would in the evaluation in which another domain's reset asserts, unless the host domain's own reset is asserted (Specification Section 2) |

In the reset scenarios the objects in flight may be cut, so only a prefix
of their packets is checked, and the objects before and after are checked
in full. A cut object must end with `ST_FRAME_LOSS` after a receive reset
and with no OBJECT_END after a pipeline reset. The testbench prints the time from the end of
each reset to the first register request that reaches the domain, and to
the first nibble of a frame held for it.

The host reset and flush scenarios set `cut_rules`, which is stricter.
After a host reset the first object packet must be an OBJECT_START.
`EVT_FLUSH` must name the object whose OBJECT_START the host has received
without its OBJECT_END, or 0xFFFFFFFF when there is none, and only DATA
packets of that object may follow it, with its own bytes at the right
offsets. An object whose first frame started on the line before the reset
may be missing after a host reset and must not appear after a flush. Every
object that starts after the reset is checked in full. A flush point is
chosen from the output queue entries that the bridge has taken. At `ahead`
it has taken the start of an object after the one the host is reading, and
at `within` it is still 6,000 bytes or more short of that object's end. The
host then stops reading and the line is held until the reset ends, so that
no frame is in the receive path when the reset asserts.

An access to a domain in reset is answered at once (Interface Section 9.1),
so its answer may not wait for the 64-cycle timeout of the register
crossing. `register_access_in_dec_reset` bounds it at 32 `host_clk` cycles,
half that timeout, from the edge at which the card captures the command's
second word to the edge at which the host takes the response header, with
the host reading on every cycle. On the RTL of `664a634` a read of a
host-domain register took 8 cycles, a status 1 answer 8 to 10 and a read
served through the mem crossing 17 or 18, so both answers that the
interface allows fit, while an answer at the timeout (74 cycles) does not.

The `crossing` check is given no list of signals. `tb/top/tb_top.sv` binds
a watch into every instance of `async_fifo`, `reg_cdc`, `word_cdc` and
`bit_sync`, and the watches whose clock never differs from `host_clk` are
checked. Each run prints them. In the present RTL they are the read sides
of `u_host_crossings.u_out_fifo` and `u_dma_crossings.u_event_fifo`
(`rd_valid`, `rd_empty`, and `rd_data` while `rd_valid` is high), the host
sides of `g_reg_cdc[0..2].u_reg_cdc` (`h_in_reset`, `h_resp`, `h_resp_err`,
and `h_rdata` while `h_resp` is high), the `u_ack_sync` synchronizer in each
of them, and `u_status_to_host`, which drives the bridge's status inputs. A
`DOMAIN_RESET` write asserts another domain's reset in the evaluation of
the `host_clk` edge that writes it, so a change that only a reset makes in
that evaluation also fails the check. Such changes are a FIFO entry
withdrawn without a read, `h_in_reset` rising and a synchronizer output
moving, and a synchronizer would delay each by at least one edge. The check
runs in every scenario except on the netlist.

| Scenario | Contents |
|---|---|
| `legal_corpus` | legal committed cases at several payload sizes, `seg_min` 2 KB |
| `false_headers_multi_member` | literals and stored bytes that parse as headers, small members, `seg_min` 1 KB |
| `corrupt_objects` | every committed gzip error case |
| `dropped_frames` | first, middle and last frame lost, a bad FCS |
| `idle_timeout` | `OBJECT_TIMEOUT` of 4,000 cycles and a stalled object |
| `short_last_frame` | last frames under the Ethernet minimum, the empty file |
| `frame_filter` | wrong address, type, version and length |
| `cable_pull` | receive clock stopped inside a frame, relink |
| `reset_rx`, `reset_tx`, `reset_mem`, `reset_dec` | that domain reset alone in mid-traffic, an access to it right after the release and again once `STATUS` clears |
| `reset_host` | `host_rst_n` in mid-traffic, a command at the first edge after |
| `registers_in_reset` | reads of domains held in reset |
| `pause_frames` | low PAUSE thresholds, PAUSE frames on the transmit side |
| `cable_pull_full_buffer` | host stopped and PAUSE ignored until framing stalls and the frame buffer is full, then a pull, and the host reading again from the pull |
| `reset_rx_first_cycle`, `reset_mem_first_cycle`, `reset_dec_first_cycle` | that domain reset alone with the next object waiting on the line, whose first frame starts in the first receive cycle after the reset ends |
| `reset_tx_pause` | a transmit reset while the card's PAUSE is requested |
| `registers_keep_settings` | `MAC_ADDR_LO`, `MAC_ADDR_HI` and `OBJECT_TIMEOUT` read back after a reset of rx, tx, dec and mem alone and a host reset |
| `mdio_management` | clause 22 write and reads, a read of a missing PHY, a command during a frame |
| `lane_generation_wrap` | eight objects of 24 KB in 12 stored blocks, each block but the last carrying a short valid dynamic block every 130 to 160 bytes (1,091 segment starts at `SEG_MIN` 128), the host stopped until 100 us after the first PAUSE frame, which the segment queue mark requests, then reading on every cycle, `PAUSE_QUANTA` 137 and the partner obeying PAUSE |
| `pause_release_low_off` | three phases, each a stored-only object of 90 to 130 KB and an object of about 3.5 KB at `PAUSE_ON` 32 KB and `PAUSE_OFF` 0, 283 or 2,000 (read back as 4,096), `PAUSE_QUANTA` 100 to 400, the host stopped until 20 to 200 us after the first PAUSE frame and the partner obeying PAUSE, each phase ending with the request fallen, then `PAUSE_ON` 4,095 and `PAUSE_OFF` 4,096 and 4,097 read back |
| `pause_object_over_threshold` | a stored-only object of 110 KB at the line rate with `PAUSE_ON` 32 KB and `PAUSE_OFF` 16 KB, the host holding its reads for the first 600 us and the partner obeying PAUSE, a PAUSE frame of pause time 0 before the object ends, then two more objects |
| `truncated_stored_data` | one-frame objects cut inside stored data (the first after 100 bytes, then ends on every byte of a word at a burst end and in mid-burst, and cuts after many stored words), each followed on the line by the next object |
| `truncated_stored_data_framing` | the same cuts ended by framing: the object timeout, a frame at a wrong offset, and the next object's FIRST frame |
| `truncated_long_code` | fixed-Huffman objects cut at a symbol start on a word boundary, each followed by an object whose first byte 0x63 is the fixed code of symbol 286, and dynamic objects cut at codes of 8 to 15 bits |
| `one_bit_code_length_code` | dynamic headers whose code-length code has a 1-bit code, 20 segment starts at `SEG_MIN` 128, start-up values of seed 4 |
| `reset_host_mid_packet` | objects of 2 to 8 KB at line rate, `host_rst_n` low for 50 ns, 0.4 us, 1 us and 2 us, each while the host reads a DATA packet |
| `flush_host_stall`, `flush_host_stall_dec` | objects of 2 to 8 KB with `host_rd_n` high on 60 % of cycles, `DOMAIN_RESET` 4 (or 8) held for 1 to 5 us at flush points `ahead` and `within`, and in the second run one PLL C unlock |
| `register_access_in_dec_reset` | reads of every domain during a dec reset, a mem reset and a PLL C unlock, each answered within 32 `host_clk` cycles with status 1 or the register's value, then every mem register 5 us after the reset ends, with status 0 and its value |
| `led_pipeline_reset` | the LED pins before, during and after each `DOMAIN_RESET` bit, bits 2 and 3 together and a PLL C unlock (the link LED is not judged during a receive reset) |
| `host_write_window` | a host with registered pins and the shortest turnaround writing at every edge the pin protocol allows, 40 commands to `SEG_MIN` and `ID` from power-up (values below 128 and reserved bits among them), then 24 to `STATUS`, `PAUSE_QUANTA` and the host registers right behind a `DOMAIN_RESET` write of 8, every answer checked for its address and status and, where the value is fixed, its data, and `SEG_MIN` at 8,192 after the reset |
| `seg_*`, `lane_read_at_frontier`, `dma_scan_after_write`, `ring_backlog_stored`, `stored_gzip_inside`, `host_stall_small_objects`, `pause_hold_timeout` | the review-table cases (Section 4.1) |

`--long` adds one rate run per large corpus in `build/cases/`, which
prints the achieved input and output rates, `host_stall_small_objects_20ms`,
which holds the host for the full 20 ms (2,600 objects), and replaces
`legal_corpus` with `legal_corpus_long`, which sends all 26 legal committed
cases. Scenario names
given to `tb/run_top.sh` are the only ones written and run.

### 4.1 Review-table tests

Every finding of `doc/design_review.rst` whose fix a testbench can show
has a test. The scenarios build their streams as follows.

| Test | Findings | Mechanism |
|---|---|---|
| `seg_false_run_table_full` | M1 | 40 stored blocks of 300 bytes, each carrying one valid block header, `SEG_MIN` 128: the object-start lane passes 40 false segments, so the table wraps |
| `seg_false_run_one_block` | none (new) | the same 40 headers inside one stored block, then 100 headers in a final stored block of 38 KB, each run followed by an ordinary object |
| `seg_queued_at_object_end`, `seg_queue_first_entry` | M2, M8 | blocks of a few hundred symbols at `SEG_MIN` 128 with the host stopped, so the table fills and segments queue while the object ends |
| `seg_pass_squash_race`, `seg_squash_on_assign`, `seg_adjacent_targets` | M3, M10, M7, M9 | short dynamic blocks (true starts) alternating with stored blocks that carry one header (false starts), 150 to 400 bytes apart |
| `seg_error_late_segments` | M4 | a match 5,000 bytes back in the first block, then 40 good dynamic blocks still arriving |
| `lane_read_at_frontier`, `dma_scan_after_write` | M5, M6 | stored and dynamic objects at line rate with stale SDRAM words, lanes right behind the frontier |
| `ring_backlog_stored` | B3 | host stopped for 1.5 ms while gzip-inside-gzip and stored-heavy objects arrive at `SEG_MIN` 256, then read at full rate |
| `stored_gzip_inside` | B4 | two 114 KB gzip files stored inside gzip after an 800 us host stop, `READ_BYTES` at most twice the input |
| `host_stall_small_objects` | S1 | 420 objects of about 1 KB with the host stopped for 3 ms and the partner obeying PAUSE |
| `pause_hold_timeout` | S2 | `OBJECT_TIMEOUT` 4,000 cycles (30 us), PAUSE at 12 KB of ring, host stopped 300 us |
| `cable_pull_full_buffer` | D1 | as in the table above |
| unit tests `arb`, `arb4` | M1 to M4, M7, M10 | lane stand-ins that test for hits and passes at every field, random lane, scanner and commit rates |

Every review stream is checked to give no scan gap in the model, whose
scanner queue is shallower than the RTL's.

### 4.2 Runs with a fix taken out

Each test was run once on a copy of the RTL with its fix removed, as
listed below. The copies were made under `/tmp` from the working tree on
2026-12-21 at 00:15 UTC and are not kept. A test that already fails on the present RTL
shows nothing here, and its row says so.

| Finding | Fix taken out | Test | First failing line |
|---|---|---|---|
| M1 | free slot replaced by slot `seq mod 16` | `seg_false_run_table_full` | trace line 16: '(none)', expected 'seg 16 ... start 39480 kind S pass' |
| M1 | as above | `arb4` | every group stalls in run 0 |
| M2 | limit is the object end even with a segment of the object queued | `arb4` | dense_slow_commit run 3: 'seg 18 start 352 S drop', expected 'pass' |
| M2 | as above | `seg_queued_at_object_end`, `arb` | passed (16 entries and 8 lanes cannot reach the case) |
| M3 | a squash of the presented target moves its open search on by one | `seg_pass_squash_race` | trace line 2: 'seg 2 ... start 5240 kind S pass', expected 'hit' |
| M3 | as above | `arb`, `arb4` | dense_slow_commit run 0: 'seg 4 start 312 S drop', expected 'hit' |
| M4 | no drop of segments that arrive after the object's end | `seg_error_late_segments` | packet type 1 outside any object |
| M4 | as above | `arb` | errors run 6: literal outside an object |
| M5 | a burst that straddles the limit is read | `lane_read_at_frontier` | object 5c413b01: data byte 2953 is 0x6b, expected 0xd5 |
| M6 | data words go to the scanner copy before their ring write | `dma_scan_after_write` | scan_order: data word 1 went to the scanner with 0 ring words handed to the SDRAM |
| M7 | one register stage on the targets toward the lanes | `arb` | dense_slow_commit run 0: trace line 17: 'seg 2 start 136 S pass', expected 'seg 17 start 728 S pass' |
| M7 | as above | `seg_adjacent_targets` | passed |
| M8 | the limits see the first queued start a cycle late | `seg_queue_first_entry`, `seg_queued_at_object_end`, `arb`, `arb4` | passed, not shown |
| M9 | the lane resumes 3 cycles after a pass whatever the target | `seg_adjacent_targets` | trace line 2: 'seg 1 ... start 2960 kind S pass', expected 'seg 2 ... start 5000 kind S hit' |
| M10 | assignment without the check that the entry is still live | `arb` | dense_slow_commit run 5: stalled after 400,064 cycles |
| M10 | as above | `seg_squash_on_assign`, `seg_pass_squash_race` | passed |
| B3 | ring writes only when no lane read waits | `ring_backlog_stored` | object 5c66d405: data byte 31149 is 0x00, expected 0x6d (`RX_FRAMES` short) |
| B4 | as for B3 | `stored_gzip_inside` | object 5c806602: data byte 13341 is 0x00, expected 0x40 |
| S1 | none | `host_stall_small_objects` | fails on the present RTL (listed miss) |
| S2 | timeout counter not held during PAUSE | `pause_hold_timeout` | object 5c1d4a01 ends with status 0x01 after 0xaf12 bytes |
| D1 | none | `cable_pull_full_buffer` | fails on the present RTL (listed miss) |

The lane's own fix for B4 (no fetch past the stop point) was also taken
out alone, and `READ_BYTES` did not change (115,328 bytes both ways on the
earlier 46 KB object), so that fix is not shown by any test.

## 5. Netlist runs

The gate-level smoke test writes the synth_ecp5 JSON out as Verilog, reads
it back into yosys with the ECP5 cell models from
`$(yosys-config --datdir)/ecp5/` (`common_sim.vh`, `ccu2c_sim.vh`), and
flattens the LUT, flip-flop, carry and LUT RAM cells into generic logic.
Each flip-flop keeps the power-up value of its `REGSET`. Block RAM, DDR,
PLL and pad cells stay as cells and are simulated with `tb/models/`
(`ecp5_bram_sim.v`, a DP16KD model since yosys ships it as a black box,
`ecp5_ddr_sim.v`, `ecp5_pll_sim.v`, `ecp5_io_sim.v`). Verilator then builds
the flat netlist with `top_tb.cpp` and runs one scenario (`gate_smoke`:
three short objects and register reads). The segment trace is not checked
there. The script fails if any cell is left unflattened.

The four-state run elaborates the RTL with yosys (`proc`, no techmap) and
runs it in Icarus. Registers start as configuration leaves them: at their
initial value, else at their asynchronous set or reset value
(`tb/gate/power_up.py`), else unknown. The I/O flip-flop models start at
their own set or reset value. A control output that depends on a register
with neither a reset nor an initial value therefore stays unknown and
fails the run.

## 6. Planted bugs

`scripts/mutate/draw.py` draws lines with a fixed seed from the RTL files
of at least 80 code lines and from `constr/cheju.lpf`, and picks each one's
fault from a fixed list: invert a condition, swap `==` and `!=`, swap `&&`
and `||`, a sized constant plus or minus one, drop a reset term, move a pin
to another pin's site, lower a `FREQUENCY` by a fifth, or swap
`LVCMOS18` and `LVCMOS33`. It appends rows to `scripts/mutate/table.csv`.
`scripts/mutate/run_mutants.py` applies each row to a copy of the tree
under `build/verif/mutate/`, lints it, and runs the unit testbench of that
part and two to four top-level scenarios, or `scripts/check_pins.py` for
a constraint row. A row is caught when a test that passes on the
unchanged copy fails on the changed one.

## 7. Results

### 7.1 Fault tests of the present RTL

The suites below were run on 2026-12-21 (UTC) on commit `c6d8128`, whose
RTL is that of the present layout, and the lane and model suites again on
`88c9778`. Each new test was first run on the RTL before its mend, where it
failed as listed.

| Run | Command | Result |
|---|---|---|
| top-level scenarios | `JOBS=6 tb/run_top.sh` | 353 passed, 0 failed, no listed miss |
| unit testbenches | `JOBS=6 tb/run_unit.sh` | 527 passed, 0 failed |
| lane unit and rate cases | `tb/run_unit.sh lane`, `88c9778` | 148 passed, 0 failed |
| model tests | `make model-test`, `88c9778` | 155 passed, 65 cases passed |
| four-state run | `tb/gate/run_four_state.sh` | 13 passed, 0 failed |

| Test | First failing line before the mend | Mend |
|---|---|---|
| `truncated_stored_data` | object 5cc85501: more than 85 data bytes (88, fault at bit 824 against 800) | `c6d8128` |
| `truncated_stored_data_framing` | object 5c817d01: more than 111 data bytes | `c6d8128` |
| `truncated_long_code` | OBJECT_END status 0x18, expected 0x19 | `c6d8128` |
| `seg_false_run_one_block` | object incomplete (packet 1 of 4), `SEGMENTS` 43 | `c6d8128` |
| `pause_object_over_threshold` | object incomplete, PAUSE in force for 5.7 ms, no PAUSE frame of time 0 | `93d912f` |
| `one_bit_code_length_code` (seed 4) | trace line 1: 'seg 1 lane 1 obj 5c9f8002 start 0 kind O start', expected 'seg 1 lane 1 obj 5c9f8001 start 2865 kind S hit' | `cf67c5b` |
| `reset_host_mid_packet` | packet type 1 of 1020 bytes before the first OBJECT_START after the host reset | `edbc82b` |
| `flush_host_stall`, `flush_host_stall_dec` | EVT_FLUSH names 5cb9ab0e, expected 5cb9ab0d, then its OBJECT_END and the next object's start | `edbc82b` |
| `register_access_in_dec_reset` | register 0x1100 answered with status 1 after 74 host_clk cycles, then every mem register with status 1 | `3cd2eb6` |
| `led_pipeline_reset` | led[3:0] 0000 with `DOMAIN_RESET` 4, expected 1011 | `3cd2eb6` |
| check `crossing` in 14 scenarios | u_host_crossings.u_out_fifo rd_valid fell without a read in the evaluation in which another domain's reset asserted | `3cd2eb6` |
| unit `host.*` (three cases) | EVT_FLUSH names 00000c03, expected 00000c00 | `edbc82b` |
| unit `reg_cdc`, `async_fifo`, `word_cdc` new cases | 359 accesses after the block reset, 359 of them failed | `3cd2eb6` |
| unit `lane` (21 cases) | 20 of 21 fail | `c6d8128` |

### 7.2 Review-table, reset, link-loss and MDIO tests

The suites were run on 2026-12-20 and 2026-12-21 (UTC) on the working tree
of commit `84980b1` with the tests of Section 4.1 added and no change to
the RTL. Every failure is a listed miss. `make ci` was run before the
crafted streams were last changed (to slices of one shared text), and the
top-level run and the runs of Section 4.2 after that change.

| Run | Command | Time | Result |
|---|---|---|---|
| top-level scenarios | `tb/run_top.sh` (four at a time) | 00:12 (2026-12-21), 1 min 36 s | 233 passed, 19 listed misses, 0 failed |
| unit testbenches | `tb/run_unit.sh` | 23:27, 4 min 40 s | 378 passed, 5 listed misses, 0 failed |
| continuous integration | `make ci` from an empty `build/` | 23:38, 16 min 57 s | every stage passed, 4 of 4 planted bugs caught |

The figures below come from the same top-level run.

| Figure | Scenario | Value |
|---|---|---|
| `EVT_LINK_DOWN` after the last receive edge, frame buffer nearly empty | `cable_pull` | 3.62 us |
| `EVT_LINK_DOWN` after the last receive edge, frame buffer full (29 frames dropped) | `cable_pull_full_buffer` | 90.31 us, limit 10 us |
| first frame nibble after a receive reset ends | `reset_rx_first_cycle` | 0.5 `rx_clk` cycles |
| first register request at the domain after a `DOMAIN_RESET` release, with the probe sent right behind it | `reset_*_first_cycle`, `reset_tx` | mem 52, dec 35, tx 50 cycles of that domain |
| PAUSE frame after a transmit reset ends with the request in force | `reset_tx_pause` | 0.06 us |
| lane reads for 227 KB of gzip stored inside gzip | `stored_gzip_inside` | 342,208 bytes (1.51 times the input) |

A register access cannot reach a domain in the first cycle after its reset
ends, because the bridge answers status 1 until the synchronized reset
state clears in `host_clk`, so the access arrives 35 to 52 domain cycles
after the release and is served with status 0.

Every fault that these tests found has since been mended, and each
commit message names its test and the change.

### 7.3 Earlier runs

The runs below were made on 2026-12-20 on the tree as it stood at the time
given. Every failing test stays in the suites.

| Run | Command | Time | Result |
|---|---|---|---|
| unit testbenches | `JOBS=3 tb/run_unit.sh` | 23:47, 2 min 35 s | 466 passed, 7 listed misses |
| top-level scenarios | `JOBS=1 tb/run_top.sh` | 19:09, 3 min 9 s | 82 passed, 4 failed |
| RTL line coverage | `JOBS=2 tb/run_top.sh --coverage` | 12-21 00:31, 1 min 23 s | 92.3 % (2,319 of 2,513 lines) |
| four-state run | `tb/gate/run_four_state.sh` | 12-21 00:31, 3 min 10 s | 13 passed, 0 failed |
| gate-level smoke test | `JOBS=3 tb/gate/run_gate_smoke.sh` | 23:50, 20 min 48 s | 5 passed, 0 failed |
| lane netlist | lane testbench on a synth_ecp5 netlist of `inflate_lane` | 19:04, 6 min | 116 passed, 0 failed |

The rows from 23:00 on were run on the working tree on commit `84980b1`
with the unit, netlist and coverage changes of that night, on a machine
shared with other runs. The netlist of the gate-level smoke test was
synthesized by `make synth` from that tree at 22:48 (87,417 cells). Its
time was 4 min 21 s to flatten the netlist, 15 min 27 s to build it in
Verilator and 55 s to run `gate_smoke` (444.7 us simulated, 30,001 output
bytes in 51 packets, all checked). Verilator had taken about 50 minutes on
the netlist with its cells kept as modules, `-O2` and unique X values.
The same flow on a copy of that netlist with the LUT in front of the
bridge's CRC error flag inverted failed, as it must: the member end of the
first object carried status 0x1B (12-21 00:11, 19 min 42 s).

The failures are listed below with their first difference.

| Test | First difference |
|---|---|
| `sdram.board_6.0ns` (before the delay was counted as the interface counts it) | at 6.0 ns of traces and input buffer plus the 1.0 ns clock output cell, 7.0 ns in all and outside the 3.0 to 6.0 ns the budget assumes, read word 0 is valid 30.03 ns after its READ edge and is captured at 30 ns; with D counted as in the budget the three delays pass |
| `lane.rate_*` (six streams) | the lane takes 1.20 to 2.75 times the model's cycle count; `fixed_only` runs at 0.37 input bytes a cycle against the model's 1.03, because codes longer than the 7-bit root take about 10 cycles |
| `top.cable_pull.counters` | `RX_FRAMES` 6, expected 7: the first frame 15 us after the receive clock returns is lost (it arrives after `EVT_LINK_UP`) |
| `top.registers_in_reset.events`, `top.reset_mem.events` | no `EVT_LINK_DOWN` after a memory-domain reset, which holds `phy_rst_n` low |
| `top.reset_rx.events` | no `EVT_LINK_DOWN` after a receive-domain reset |

The long mode was run on every large corpus, one object each, checked byte
for byte with the trace and the counters, between 19:15 and 19:46 with
`tb/run_top.sh --long`'s scenario files (`Vtb_top +scenario=...`). The input
rate is the payload sent divided by the time from the first frame to the
last OBJECT_END, and the sender ignores PAUSE, so about 120 MB/s is the
line itself. Every run passed.

| Corpus | Input MB/s | Output MB/s |
|---|---|---|
| `text_l1_m8` | 119.2 | 277.4 |
| `text_l1_m9` | 79.3 | 182.6 |
| `text_l6_m8` | 117.6 | 316.6 |
| `text_l6_m9` | 116.9 | 315.0 |
| `text_l9_m8` | 117.1 | 316.6 |
| `text_l9_m9` | 116.5 | 315.2 |
| `literal_l6_m8` | 120.4 | 158.2 |
| `literal_l6_m9` | 120.3 | 158.3 |
| `multi_member_literal` | 120.4 | 158.1 |
| `csv_l6_m9` | 118.3 | 315.2 |
| `hexdump_l6_m9` | 80.0 | 170.9 |
| `sync_flush` | 117.7 | 316.6 |
| `stored_heavy` | 120.6 | 120.6 |
| `stored_gzip_inside` | 120.6 | 120.6 |
| `fixed_only` | 36.4 | 80.2 |
