# commit_arbiter out-of-context timing

## 1. Setup

The arbiter was synthesized alone and placed and routed out of context with
`flow/ooc/arb_ooc.sh` on LFE5U-85F-8 CABGA381, at 120 MHz on `clk`, which is a
third above the 90 MHz decode clock. Every run used four seeds in parallel
(`SEEDS="1 2 3 4"`) on 2026-12-20. The command was
`OUT=build/<dir> flow/ooc/arb_ooc.sh`, with one output folder per attempt. The
script fails when a seed misses the clock or reports no figure, so every run
below failed.

## 2. Result

The final structure (run 14) gave the utilisation below.

| Resource | Used | Note |
|---|---|---|
| LUT4 (yosys) | 4,673 | plus 291 CCU2C and 88 TRELLIS_DPR16X4 |
| TRELLIS_COMB (nextpnr) | 5,893 | includes carry and RAM LUTs |
| TRELLIS_FF | 2,464 | |
| DP16KD | 2 | 1,024-entry segment queue, 33 bits |

No seed reaches 120 MHz. Every seed clears the 90 MHz decode clock, by 11% on
the worst seed.

| Seed | Fmax (MHz) |
|---|---|
| 1 | 100.21 |
| 2 | 103.07 |
| 3 | 101.94 |
| 4 | 102.45 |

The worst path (seed 1) runs from a table register through the token decode of
the unit buffer, the take count and the lane unit select into the buffer
write. Routing takes four fifths of it:

```
Info: 2.19 ns logic, 7.78 ns routing
ERROR: Max frequency for clock 'clk': 100.21 MHz (FAIL at 120.00 MHz)
```

## 3. Attempts

Each run removed the logic that headed the worst path of the one before.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 |
|---|---|---|---|---|---|---|
| 1 | first structure | 45.67 | 43.84 | 41.93 | 45.85 | 7,240 |
| 2 | head-lane units pulled into an 8-unit local buffer, wide table fields in distributed RAM, payload taken a byte a cycle | 63.43 | 63.93 | 60.02 | 61.70 | 4,584 |
| 3 | scan restarted on a registered table change, commit held off in the cycle a scan result is applied | 74.43 | 78.98 | 83.03 | 78.54 | 4,764 |
| 4 | scanner events through a holding register, limit bounded by the held event | 82.14 | 80.06 | 76.28 | 77.55 | 4,804 |
| 5 | tag of the held event and queue room registered, payload tokens acted on from a register | 81.26 | 82.26 | 80.38 | 81.20 | 4,763 |
| 6 | control tokens decoded straight from registers, far match noted a cycle ahead | 82.47 | 85.11 | 79.46 | 84.39 | 4,709 |
| 7 | object room registered, insertions held off while a scan result is applied | 86.27 | 83.42 | 81.61 | 87.09 | 4,786 |
| 8 | trace in two stages, ring release from the head slot, member count without a saturation compare | 88.48 | 98.72 | 97.86 | 91.22 | 4,684 |
| 9 | end of scan kept as a register | 88.98 | 90.14 | 92.23 | 90.69 | 4,692 |
| 10 | far match taken with its command left invalid | 95.40 | 93.56 | 92.01 | 91.62 | 4,643 |
| 11 | new-segment broadcast to lanes one cycle after the insertion | 99.14 | 91.12 | 98.08 | 93.37 | 4,643 |
| 12 | two-entry command buffer, so commit no longer waits on `cmd_ready` | 98.33 | 94.23 | 96.57 | 91.94 | 4,643 |
| 13 | unused registers removed, queue entry narrowed to 33 bits | 91.62 | 98.97 | 92.47 | 97.26 | 4,642 |
| 14 | lane state cleared one cycle after a squash or a committed terminal token | 100.21 | 103.07 | 101.94 | 102.45 | 4,673 |

Run 1 carried the lane units straight into the token parse and from there into
every table, scan and lane register. The local unit buffer of run 2 and the
registered scan restart of run 3 cut that chain. From run 8 on, the worst paths
are about ten logic levels of control fanout toward the eight lane ports, with
routing at 75 to 80% of the delay.

## 4. Open points

The 120 MHz target is missed by 16% on the worst seed after the attempts above.
The remaining paths are the token decode feeding the unit buffer and the scan
result feeding the eight lane target registers, with routing at about 80% of
the delay. The unit uses about
twice the 2,200 LUTs of the estimate, and the count was not broken down by
function. Both are known issues and were not cut further here.

## 5. Restructured arbiter

### 5.1 Cause

The worst paths of runs 1 to 14 shared one pattern. A wide value was read
through a select that was itself computed in the same cycle, compared or
subtracted across 32 bits, and the result then fanned out to the eight lane
ports. The chains were the unit buffer read at `cbuf_rd` in front of the
token decode, the 8-way head-lane mux in front of the buffer write, the two
chained 32-bit compares of the frontier, the held event and the queue head
in front of every limit register, the sequence compare after a table read
addressed by the scan index, and the commit decode that removed table
entries and cleared lanes in the same cycle. Routing was 75 to 80% of each
path, so every level removed from a path was worth about 0.75 ns.

### 5.2 Changes

Each change keeps the behaviour at the ports, apart from one cycle of
latency on commit commands and a ring release that follows the head a few
cycles later. Target and limit registers load at the same edges relative to
the table state as before. Some internal steps take longer: an insertion
into the table is followed by none in the next cycle, a queued segment
that comes from the block RAM reaches the table a cycle later, and every
control token that acts restarts the table scan. The following table lists
the changes and the path each one removes.

| Change | Path removed |
|---|---|
| Head lane kept one-hot, lane units, counts, takes and read requests selected by AND-OR | 8-way binary mux in front of the unit buffer and the read request |
| Unit buffer shifts by the take, so the oldest four units are fixed registers | 8:1 read mux in front of the token decode |
| Commands pass a stage register into a four-entry buffer, room judged from a registered count | token decode into the buffer pointers and write enables |
| Target, slot and sequence of all lanes loaded from one shared bus, object end from a second | per-lane 3:1 muxes of 52 and 32 bits |
| Limit of an open object formed once for all lanes, per-lane select one-hot | per-lane compare and 4:1 mux |
| Held event compared with the frontier input, queue head compared in the queue for each entry that can become the head | both 32-bit compares behind the limit |
| Queue word carries the object tag, object start derived from a tag change | tag adder behind every queue head compare |
| Free slot and full flag registered, table flags of an insertion set a cycle later | priority encoder and insert decode in front of the table |
| Table removals applied a cycle later, assignment check kept as a flag | commit decode into `t_valid` and into the assignment check |
| Scan reads the next slot a cycle ahead, both candidates read | table read in front of the sequence compare |
| Error offset formed while the payload arrives, run and scan flags single registers | 32-bit subtraction and the 7-input commit enable |

An insertion still restarts the table scan in the next cycle, and a scan
result still blocks scanner events in its cycle. Both facts let the shared
buses serve every lane without arbitration.

### 5.3 Attempts

Every run below used the synthesis and place-and-route commands of
`flow/ooc/arb_ooc.sh`, seeds 1 to 4, on 2026-12-20 between 17:56 and
19:35 UTC, with one output folder per run under `build/arb2/`. Fmax is in
MHz. Run 15 is the committed structure of run 14 built again.

| Run | Change | LUT4 | CCU2C | FF | DPR16X4 | COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|
| 15 | run 14 again | 4,673 | 291 | 2,464 | 88 | 5,893 | 100.21 | 103.07 | 101.94 | 102.45 |
| 16 | one-hot head lane, AND-OR read requests, shared target and end buses, common open limit, assignment flag, registered free slot | 3,993 | 319 | 2,469 | 84 | 5,261 | 94.54 | 97.65 | 95.87 | 92.36 |
| 17 | shifting unit buffer | 3,891 | 319 | 2,463 | 84 | 5,159 | 100.39 | 112.27 | 113.26 | 111.62 |
| 18 | command stage and four-entry buffer, scan restart on any acting control token | 3,900 | 319 | 2,539 | 83 | 5,162 | 108.81 | 105.16 | 103.00 | 108.42 |
| 19 | held-event compare registered, lane of the control slot read during collection, registered command room | 3,954 | 303 | 2,553 | 83 | 5,180 | 112.01 | 109.84 | 112.66 | 109.73 |
| 20 | queue head compare in the queue, scan slot read ahead | 3,966 | 351 | 2,574 | 83 | 5,300 | 101.76 | 104.62 | 105.56 | 102.65 |
| 21 | queue RAM output kept out of the head compare | 3,890 | 335 | 2,574 | 83 | 5,188 | 112.93 | 113.34 | 114.51 | 112.04 |
| 22 | removals a cycle late, command word chosen from registers | 3,900 | 335 | 2,590 | 83 | 5,198 | 117.90 | 119.59 | 108.03 | 110.29 |
| 23 | tag in the queue word, table flags of an insertion a cycle late | 3,960 | 335 | 2,603 | 83 | 5,258 | 115.49 | 120.42 | 108.91 | 118.86 |
| 24 | assignment flag cleared from the late removal, both scan candidates read | 3,885 | 335 | 2,603 | 88 | 5,213 | 121.02 | 114.09 | 111.84 | 114.53 |
| 25 | payload-complete and scan-acting flags as single registers | 3,865 | 335 | 2,605 | 88 | 5,193 | 115.39 | 119.02 | 124.70 | 114.61 |
| 26 | error offset formed during collection | 3,864 | 335 | 2,637 | 88 | 5,192 | 124.83 | 125.57 | 117.26 | 123.35 |
| 27 | ring release from the trace, payload shift without clear, run flag as one register | 3,796 | 335 | 2,639 | 82 | 5,088 | 123.99 | 122.90 | 121.89 | 120.61 |
| 28 | unused registers removed, same logic | 3,839 | 335 | 2,639 | 82 | 5,131 | 117.63 | 126.73 | 123.61 | 122.59 |

Run 16 removed most of the area but slowed down, because the unit buffer
read and the commit decode then headed every path. Run 20 placed the block
RAM output (4.26 ns clock to output) in front of a compare, and run 21 took
it out again once the queue was shown never to load its head from the RAM.
Run 28 differs from run 27 only by two registers that nothing read, yet the
mapped netlist gained 43 LUT4 and seed 1 fell below the target. The spread
between seeds of one netlist (up to 10 MHz) is larger than most single
changes above.

### 5.4 Result

Run 28 is the committed structure. It was made with
`OUT=build/arb2/final flow/ooc/arb_ooc.sh` and
`SEEDS="5 6 7 8" OUT=build/arb2/final58 flow/ooc/arb_ooc.sh` on 2026-12-20
between 19:32 and 19:37 UTC. The utilisation is compared with run 14 below.

| Resource | Run 14 | Run 28 |
|---|---|---|
| LUT4 (yosys) | 4,673 | 3,839 |
| CCU2C | 291 | 335 |
| TRELLIS_DPR16X4 | 88 | 82 |
| TRELLIS_FF | 2,464 | 2,639 |
| DP16KD | 2 | 2 |
| TRELLIS_COMB (nextpnr) | 5,893 | 5,131 |

Five of eight seeds meet 120 MHz, three of them among seeds 1 to 4, so the
script still reports a failure for seed 1. Every seed clears the 90 MHz
decode clock by 30% or more.

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| Fmax (MHz) | 117.63 | 126.73 | 123.61 | 122.59 | 127.13 | 123.38 | 117.10 | 118.98 |

The worst path of seed 1 runs from the command buffer count through the
commit enable and the take count into the unit buffer count. It has eight
cells, and routing is still four fifths of the delay:

```
Info: 1.84 ns logic, 6.67 ns routing
ERROR: Max frequency for clock 'clk': 117.63 MHz (FAIL at 120.00 MHz)
```

### 5.5 Checks

After every change the arbiter testbench, which is not yet in `tests/unit`,
was run in its seven configurations: default, four seeds with `cmd_ready`
at 40 to 90%, 16 bytes a cycle, deep staging, and one byte a cycle with
every lane stepping. All passed with 12,221 checks each on the final code
(2026-12-20, 19:38 UTC). The testbench now reads the head lane from the
one-hot register, because the binary head lane register is gone. It gained
a ring release check and a check that the run flag equals the head state it
stands for.

Planted copies of the final code were run in the default and the slow
configuration. The testbench catches a missing distance check, a pass that
does not squash, no queue write-through, no held frontier, a free slot
taken without the pending insertion, a ring release 64 bytes past the head,
a target bus without the insertion path, an assignment flag that is never
cleared, and a run flag without the object end term. It misses three: the
queue head removed from the limit (missed before as well), a pop ignored in
the queue head compare, and a run flag without the dropped-event term. The
limit check is reached only in the slow configuration, with 10 cases, and
the last miss suggests that no event is ever dropped on arrival. The limit
rules and the late-segment drop therefore rest on those few cases and on
reading.

### 5.6 Open points

The 120 MHz target is met on three of seeds 1 to 4 and on five of eight
seeds, and missed by 2.5% at worst. Area is 5,131 TRELLIS_COMB against about
3,000, and 3,839 LUT4 against the 2,200 of the estimate, so the area target
is missed. The main consumers were measured by synthesizing copies with one
part removed (yosys only, 2026-12-20, 19:31 UTC), as the table below shows.

| Part removed | LUT4 saved | CCU2C saved |
|---|---|---|
| per-lane limit registers, their selects and the open-object limit | 933 | 64 |
| the eight 32-bit statistics counters | 231 | 144 |
| the shift of the unit buffer by the take | 401 | 0 |

The per-lane limit select can shrink only if the lane's own object end and
its placeholder at assignment come from shared registers, which moves the
limit by a cycle. That was not done, because target and limit updates were
to stay as fast as they are.

## 6. Area rework and lane links

### 6.1 Cause

The budget of the arbiter after packing is 3,500 TRELLIS_COMB (Architecture,
Section 12), and run 28 packed into 5,131. The landed code built again with
the same script on 2026-12-20 at 21:30 UTC packs into 5,160. Synthesizing
copies with one part removed gave the consumers below.

| Part removed | TRELLIS_COMB saved |
|---|---|
| per-lane limit registers, their selects, the object ends and the open-object limit | 1,133 |
| the eight statistics counters and their read select | 552 |
| the segment trace | 176 |

A LUT RAM cell of 16 x 4 costs about 7.6 TRELLIS_COMB, so the 82 of them
were a tenth of the unit, and several held the same table for a second or
third read port. The lanes also had to reach the arbiter through register
stages in both directions, which adds latency to every lane handshake and
to the unit stream that commit reads at up to four units a cycle.

### 6.2 Changes

Each change keeps every function, size and rate: the 1,024-entry queue, the
16-entry table, assignment, targets and limits, commit at one token a cycle
and the nine registers of the interface. The table below lists the changes
in the order they were made, with the packed count after each group. Every
count comes from `synth_ecp5 -nowidelut` and `nextpnr-ecp5 --pack-only` on
the working tree of 2026-12-20 between 21:40 and 22:40 UTC.

| Change | TRELLIS_COMB |
|---|---|
| landed code | 5,160 |
| statistics in a ring of registers with one adder, limits from two shared buses, lane links with credits and a receive queue, scanner arrival registers | 4,516 |
| targets and limits sent as shared buses with a strobe for each lane, the per-lane registers moved into the lane links | 4,247 |
| table scan that starts at any slot (one read port for each field), trace borrowing the start read port, object start kept from the head search, single frontier compares from registers | 3,935 |
| object status in LUT RAM, read requests granted one at a time and ORed | 3,766 |
| live objects as a count and the ended flag as a compare, shared adder for output bytes and the byte count | 3,567 |
| every segment through the queue | 3,606 with a 9-place unit buffer |
| unit buffer of 8 places that takes a group into the places its own take frees | 3,396 |
| decisions of the unit buffer formed for each take value, and timing repairs | 3,465 |

Whole groups of four units moved into an 8-place buffer only when they fit
before the take would leave a buffer of five waiting, and a run of matches
would commit four tokens in five cycles. A ninth place cost 78 cells, and
placing the group after the take costs none. The timing repairs keep the
take off the long paths: the commit enable, the lane-ready flag, the chosen
lane's free flag, the flush after an object end and the count thermometer
of the unit buffer are registers, the scan compare against the searched
sequence number is formed a cycle early behind a one-cycle warm-up of every
scan, and the statistics inputs and the queue count select late.

### 6.3 Link stages

The lane link (`rtl/arb/arb_lane_link.sv`) is placed beside each lane as
`g_lane[l].u_link`. Every bus between a lane and the arbiter leaves a
register on one side and lands in a register on the other, with no logic
between, and the scanner's outputs land in registers at the arbiter. The
following table gives the stage latency of every staged bus, in cycles added
over a direct connection.

| Bus | From, to | Registers | Added |
|---|---|---|---|
| assignment (valid, start, object start, wrapper), squash | arbiter, lane | arbiter, link input, link output | 2 |
| target (load strobe, valid, position, slot) | arbiter, lane | arbiter, link input, link target | 2 |
| limit (load strobe, bus select, end flag, two shared buses) | arbiter, lane | arbiter, link input, link limit | 2 |
| unit enable, unit credit, read grant | arbiter, link | arbiter, link input | 1 |
| idle, `tgt_next` | lane, arbiter | link, arbiter | 2 |
| unit groups (four units and a count) | lane, arbiter | link, arbiter, receive queue | 2 |
| read want, sent, burst and generation | lane, arbiter | link, arbiter | 2 |
| `ev`, `ev_valid`, statistics pulses | scanner, arbiter | arbiter | 1 |
| `frontier` | scanner, arbiter | two at the arbiter | 2 |
| `ev_ready` | arbiter, scanner | arbiter | 0 |

The unit credit loop is five cycles and the link holds 8 credits, so a group
can arrive every cycle. A read grant is made again once the last request has
arrived and left, about six cycles. The commit commands to the window are
not staged, because the window and the arbiter share the middle of the die.
A link packs into 53 TRELLIS_COMB and 344 flip-flops (`synth_ecp5 -nowidelut`
and `--pack-only`, same date), 424 for the eight, which belong with the top
level and crossings rather than with the arbiter.

### 6.4 Result

The committed structure was built with
`OUT=build/ooc/arb_r1 flow/ooc/arb_ooc.sh` on the working tree of 2026-12-20
at 22:40 UTC, seeds 1 to 4, at most three at once. The script now also
fails when the packed TRELLIS_COMB count exceeds the budget. A later copy
without the six-cycle hold of Section 4.2 of the specification packed into
3,431 and missed on seeds 1 and 2 (115.21 and 116.81 MHz), so the hold was
kept, and the netlist of the tree was checked to be the same file as that
of the run. The utilisation is compared with the landed code below.

| Resource | Landed, built again | Now |
|---|---|---|
| LUT4 (yosys) | 3,848 | 2,575 |
| CCU2C | 343 | 195 |
| TRELLIS_DPR16X4 | 82 | 65 |
| TRELLIS_FF | 2,639 | 2,687 |
| DP16KD | 2 | 2 |
| TRELLIS_COMB (nextpnr) | 5,160 | 3,465 |

Every seed meets 120 MHz. The first row is run 28 of Section 5.4.

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Run 28 (MHz) | 117.63 | 126.73 | 123.61 | 122.59 |
| Now (MHz) | 125.69 | 126.50 | 126.25 | 128.97 |

The worst path of seed 1 runs from the receive queue's read pointer through
the group in LUT RAM and the placement decision into the unit buffer:

```
Info:   clk-to-q  0.40  0.40 Source rx_rd_TRELLIS_FF_Q_3.Q
Info: 2.02 ns logic, 5.94 ns routing
Info: Max frequency for clock 'clk': 125.69 MHz (PASS at 120.00 MHz)
TRELLIS_COMB: 3465, budget 3500
```

### 6.5 Checks

The top-level testbench (`bash tb/run_top.sh`) passed after each step, and
on the final tree at 23:53 UTC with 85 checks passed and the one listed
miss, segment traces equal to the model's. Lint (`make lint`) is clean.

The arbiter pipeline model was run again with the link stages (Section 9 of
the specification): 119,256 states in 179 s, and each of its seven rule
variants fails. The model has one stage each way, because with two it ran
past five minutes.

Two Verilator testbenches were written for this work and run on
2026-12-21 between 00:05 and 00:30 UTC. They are not in the repository. The
first drives the arbiter and eight lane links with one lane that shows an
endless unit stream, and compares every literal byte and match with the
stream. Runs of four literals and runs of matches both give 1.000 commands
a cycle over 4,002 commands, and a mixed stream with `cmd_ready` low a
quarter of the time gives 3,614 correct commands. With the group taken only
when it fits before the take, the match run falls to 0.800 and the check
fails, and a wrong group slot fails the data check. The second reads the
statistics registers 3,000 times at random cycles under random events, with
a reset in the middle, and checks each value against reference counters
sampled at the request and at the answer. It passes, and fails when a
pre-counter drops the event of its flush cycle.

### 6.6 Not checked

Hold is not reported. Seeds 5 to 8 were not run on the final netlist. The
arbiter has not been placed with the lanes, links and window on the full
device, so the floorplan's placement of `g_lane[l].u_link` in the lane
rectangles and the routed length of the link wires are unchecked. The long
rate runs (`tb/run_top.sh --long`), coverage and the gate-level runs were
not made with the new arbiter. The unit tests under `tests/unit` have no
arbiter or link test, and the two testbenches above are not yet part of
them. The model checks one link stage each way and leaves out the unit
stream through the link and the receive queue.

## 7. Faults found by the unit testbenches

### 7.1 Cause

Both arbiter unit testbenches were bound to the reworked arbiter through
`tests/unit/arb/arb_under_test.sv`, which now holds the eight lane links, so
the lane stand-ins see the lane side of each link. `arb_tb.cpp` is built
from the same wrapper under its class name (`--prefix Vcommit_arbiter`).
On the working tree of `b2c4202` before any RTL change (2026-12-21, 00:37
UTC), `tb_arb.sv` passed in all seven configurations, and `arb_tb.cpp`
stalled in three groups at each table size:

```
FAIL arb16.mixed: run 39: stalled after 400064 cycles: 3 of 5 objects ended, 17 of 29 trace lines
FAIL arb4.queue_at_frontier: run 0: stalled after 400064 cycles: 2 of 3 objects ended, 11 of 18 trace lines
```

The target search still started again for the lane whose result it was
applying, because `l_pending` clears a cycle after the search acts. The
second search began at the lane's old target sequence number and found the
target just loaded. If the lane passed that target meanwhile, its `tgt_next`
was cleared when the second search ended, and the passed target was
presented again, so the lane held for ever.

The arbiter takes no object start while 15 of its 16 object tags are live,
and `seg_queue_high` came only from the queue count. With 1 KB objects and
the host stalled, the scanner stopped long before the queue reached 768
words, no PAUSE was requested and the frame buffer overflowed
(`host_stall_small_objects`).

### 7.2 Changes

| Change | Fault |
|---|---|
| the lane of a running target search is left out of the next pick (`pend_pick`) | search restarted for the same lane |
| `seg_queue_high` registered, and also asserted while 11 or more objects are live | no PAUSE with small objects |

The first version of the pick masked the lane with the acting flag of the
search. That put the scan result in front of the job registers, packed into
3,481 TRELLIS_COMB and missed 120 MHz on seed 2 (117.11 MHz). The job
register gives the same pick whenever the pick is used, and took the path
out again.

The ring release was left as it is. A release past the head segment's start
needs the head lane's read position and the start of the oldest live
segment behind the head, neither of which the arbiter holds today, and
`tb_arb.sv` fails any release past the head start. The row stays listed.

### 7.3 Result

Every figure below comes from the working tree of `b2c4202` with the two
changes, on 2026-12-21 between 00:40 and 01:08 UTC, with
`OUT=build/ooc/arb_fix2 JOBS=3 flow/ooc/arb_ooc.sh`, seeds 1 to 4.

| Resource | Section 6.4 | Now |
|---|---|---|
| LUT4 (yosys) | 2,575 | 2,565 |
| CCU2C | 195 | 197 |
| TRELLIS_DPR16X4 | 65 | 65 |
| TRELLIS_FF | 2,687 | 2,688 |
| TRELLIS_COMB (nextpnr) | 3,465 | 3,463 |

Every seed meets 120 MHz.

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Section 6.4 (MHz) | 125.69 | 126.50 | 126.25 | 128.97 |
| First pick mask (MHz) | 123.58 | 117.11 | 121.04 | 124.89 |
| Now (MHz) | 127.13 | 126.14 | 127.71 | 121.94 |

The worst path (seed 4) is the one of Section 6.4, from the receive queue's
read pointer through the group in LUT RAM into the unit buffer:

```
Info: 2.19 ns logic, 6.01 ns routing
Info: Max frequency for clock 'clk': 121.94 MHz (PASS at 120.00 MHz)
```

The checks on the same tree are listed below.

| Check | Before | Now |
|---|---|---|
| `tb_arb.sv`, seven configurations | 91 passed | 91 passed |
| `arb_tb.cpp`, 16 entries (`arbseg`) | 4 passed, 3 failed | 7 passed |
| `arb_tb.cpp`, 4 entries (`arbseg4`) | 4 passed, 3 failed | 7 passed |
| `host_stall_small_objects` | 3 passed, 5 failed | 8 passed, first PAUSE request at 370.1 us |
| `host_stall_small_objects_20ms` (`--long`) | 3 passed, 5 failed | 8 passed |
| `tb/run_top.sh`, 30 scenarios | not run | 191 passed, 5 listed misses |
| `formal/run.sh formal/arbiter_pipeline.m` | not run | 119,256 states in 103 s |

The "Before" column of both host-stall scenarios is the present tree with
the object term taken out of `seg_queue_high` only, and shows no PAUSE
request. The runs ended by 01:08 UTC. `make lint` is clean.

### 7.4 Not checked

The scenario generator refuses eight review scenarios
(`seg_false_run_table_full`, `seg_false_run_one_block`,
`dma_scan_after_write`, `seg_adjacent_targets`, `seg_queued_at_object_end`,
`seg_queue_first_entry`, `seg_pass_squash_race`, `seg_squash_on_assign`),
because the model now drops candidates there as scan gaps, so their traces
were not compared with the new arbiter. The pipeline model does not cover
the pick, because its search is abstract. How often the object mark raises
PAUSE while the host reads at full rate was not measured. Hold, seeds 5 to
8 and the full device were not run.

## 8. Stale Requests and the Head Segment

The arbiter of `8e921eb` gains the live flag of a lane's read request, which keeps a stale request out of the ring release, and leaves the head segment out of target searches (Specification Sections 4.3 and 4.6). `SEEDS="1 2 3 4 5 6 7 8" JOBS=4 flow/ooc/arb_ooc.sh` ran on 2026-12-21 from 23:05 UTC. It packs into 3,708 TRELLIS_COMB and 2,759 flip-flops, and the script fails because the count is above the 3,500 budget. Every seed meets 120 MHz.

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| Fmax (MHz) | 128.27 | 123.62 | 127.10 | 123.81 | 120.88 | 122.73 | 130.04 | 123.27 |

The worst seed (5) runs from the command stage's `cmd_free_d` into the table-change flag that restarts the scan, 2.19 ns of logic and 6.08 ns of routing. The new `e_head` flag is registered beside `e_seq`, and its term in the search's match logic lies on the worst paths of seeds 6 and 7 (from `e_seq` through the match into the scan's clock enables), which still meet 120 MHz.

## 9. Registered cmd_valid

In `0f11a0c` the arbiter's `cmd_valid` became a register loaded from the next command count, beside the count, so that the window's command register starts at a flip-flop. A simulation-only check compares it with the count in every cycle, and it stopped all eight configurations of the arbiter testbench when the register took the present count instead of the next. `SEEDS="1 2 3 4 5 6 7 8" JOBS=4 flow/ooc/arb_ooc.sh` ran on 2026-12-22 on that arbiter, which is unchanged since. It packs into 3,700 TRELLIS_COMB and 2,760 flip-flops, still above the 3,500 budget, and every seed meets 120 MHz.

| Seed | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 |
|---|---|---|---|---|---|---|---|---|
| Fmax (MHz) | 124.80 | 125.19 | 127.68 | 130.23 | 128.07 | 126.95 | 125.87 | 122.12 |

The range moves from 120.88 to 130.04 MHz to 122.12 to 130.23 MHz. The worst seed (8) runs from the receive FIFO's read pointer through its LUT RAM and the token decode into a unit register, 2.19 ns of logic and 5.99 ns of routing, and no worst path of any seed passes through `cmd_valid`.
