# host_bridge out-of-context timing

## 1. Setup

The bridge was placed and routed with `flow/ooc/host_ooc.sh`, on LFE5U-85F-8
CABGA381, at 133 MHz on `host_clk`, which is a third above the 100 MHz the
host supplies. The bridge keeps its pins, so the pin sites and I/O standards
are taken from `constr/cheju.lpf`. This is needed because nextpnr packs a
flip-flop into an I/O cell only on a constrained pin.

From run 11 of section 3 on, the wrapper
`flow/ooc/host_ooc_wrap.sv` also holds `host_crossings`, the output queue FIFO
and the register stages that sit beside the bridge in the design, so the path
from the FIFO's block RAM into the packet builder is timed. The FIFO's
`dec_clk` side runs at 120 MHz from a second clock pin (J19), a third above
`dec_clk`. The internal ports are driven from shift registers on one pin and
folded into one output pin per clock, so every port keeps a register at its
far end and no logic is pruned.

Every run was made on 2026-12-20 with `OUT=build/ooc/<dir> SEEDS=...
flow/ooc/host_ooc.sh`, on at most three seeds at a time. The script fails when
a log lacks either clock's figure or a clock misses its target.

## 2. Result

The final working tree (run 20 of section 3) meets 133 MHz on all four
seeds with at least 6% to spare, and the `dec_clk` side of the FIFO meets
120 MHz with wide margin.

| Seed | `host_clk` (MHz) | `ooc_dec_clk` (MHz) |
|---|---|---|
| 1 | 142.98 | 249.31 |
| 2 | 143.70 | 252.78 |
| 3 | 142.29 | 228.21 |
| 4 | 141.70 | 248.45 |

The worst paths of seeds 1 and 2 run from the packet ring's block RAM into
the output word buffer, and the one of seed 3 from the packet sender into the
packet builder's descriptor queue.

```
Info:   clk-to-q  4.26  4.26 Source u_bridge.ring.0.1.DOB3
Info:      setup  0.00  6.96 Source u_bridge.out_mem.0.5$DPRAM_COMB1.WD
Info: 4.62 ns logic, 2.34 ns routing
Info: Max frequency for clock    '$glbnet$host_clk$TRELLIS_IO_IN': 143.70 MHz (PASS at 133.01 MHz)
```

Seed 1 gave the utilization below. Yosys alone on `host_bridge` counts
2,479 LUT4, 142 CCU2C and 21 TRELLIS_DPR16X4, against 2,204 LUT4 for the
committed RTL. The 275 LUT4 more are mostly the CRC's data stage. The bridge
was not packed alone, so its TRELLIS_COMB count is estimated at about 2,990
from the committed 2,711.

| Resource | Used | Note |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 3,249 | bridge, `host_crossings` and the wrapper's XOR tree |
| TRELLIS_FF | 2,122 | 286 of them in the wrapper |
| DP16KD | 4 | packet ring and output queue FIFO |
| IOLOGIC | 37 | data capture, launch and enable, rxf_n, txe_n, rd_n, wr_n, oe_n |
| TRELLIS_IO | 43 | 39 bridge pins, three wrapper pins and the second clock |

## 3. Cause and fix

Adding the output queue FIFO to the run dropped the bridge to 107.6 to
109.7 MHz. The FIFO's block RAM output (4.26 ns from the clock) fed the
packet builder's intake masking straight into its head register.

```
Info:   clk-to-q  4.26  4.26 Source u_host_crossings.u_out_fifo.mem.0.1.DOB17
Info:      setup  0.00  9.29 Source u_bridge.u_packer.head_TRELLIS_FF_Q_24.DI
Info: 5.34 ns logic, 3.94 ns routing
```

A skid stage on the `host_clk` side of the FIFO (`u_oq_stage_host`) removed
that path. The remaining worst paths were the packet builder's marker handling
(`head_mark`, the path that failed the first full place and route), the
CRC-32 loop and the packet builder's emit decision. Four changes followed.

- The tag classes that steer intake and marker handling are decoded as an
  entry is taken and kept beside the head and spare entries.
- The CRC-32 update is split by linearity. The data's share of a word is
  formed in a second input stage from the registered word, as XORs of
  four-bit groups that synthesis keeps apart, and the loop adds only the
  register's share. The kind of word and the restart reach the loop from
  registers.
- The last-word flag of a packet is a register updated with the word count,
  so the emit decision no longer waits on an 8-bit compare.
- The event stage at the bridge became a hold stage (one register, a word at
  most every other cycle), which only changed placement here.

Forming the data share from the word before its input register (run 14)
lengthened the path from the packet builder instead, and putting the tail
bytes back into the loop to save area (run 17) failed seed 1. Without the
kept groups (run 18) synthesis chained the word share through terms it shares
with the byte shares, eight LUTs deep, and seed 4 failed on it.

The table gives `host_clk` in MHz. Runs 1, 4 and 10 are kept from the earlier
history of the bridge alone (committed record). Seeds that were not run, or were stopped
once an earlier seed had failed, are marked.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 1 | first structure | 97.63 | 92.47 | 98.48 | 90.00 |
| 4 | CRC-32 input registered | 127.98 | 129.90 | 129.75 | 130.72 |
| 10 | command head stored as opcode and address only (committed) | 135.24 | 138.87 | 128.83 | 139.28 |
| 11 | output queue FIFO and bridge-side stages in the run | 107.67 | 107.55 | 109.65 | not run |
| 12 | FIFO output registered on the `host_clk` side | 138.95 | 139.24 | 137.01 | not run |
| 13 | tag classes kept beside the head and spare entries | 139.98 | 132.49 | 133.98 | 133.39 |
| 14 | CRC data share formed before the input register | 123.82 | 110.73 | 117.65 | stopped |
| 15 | CRC data share back in the loop, word kind and restart registered | 131.06 | 125.34 | 126.61 | stopped |
| 16 | CRC data share in a second stage | 144.91 | 134.55 | 135.01 | 137.55 |
| 17 | run 16 with the tail bytes in the loop | 123.43 | 134.63 | stopped | stopped |
| 18 | run 16 with the event stage as a hold stage | 139.94 | 134.63 | 135.56 | 129.52 |
| 19 | word share as kept four-bit groups | 132.40 | 140.85 | 144.55 | 141.78 |
| 20 | last-word flag registered (final) | 142.98 | 143.70 | 142.29 | 141.70 |

The unit testbench (`tb/run_unit.sh host`, 17 checks) and the top-level
testbench (`tb/run_top.sh`, 85 checks and one listed miss) passed on every
structure from run 12 on, before its place and route. With the last-word
flag set one word early, the unit testbench failed as it should
(`host.bulk_full_packets: 20 data packets, 19 short before the last`).

## 4. Open points

Runs 16 to 19 show that a change that only moves placement can shift a
seed by 5% or more, so the 6% margin of run 20 is not large. The CRC's data
stage costs most of the 275 LUT4 more, which takes the bridge (about 2,990
cells, estimated) over its 2,800-cell budget in the architecture's area
table. Pin timing against the host (clock to output and input setup through
the I/O registers) is not covered by this run and belongs to the interface
budget of the full design. Hold was not checked.

## 5. Run 21: Area

### 5.1 Cause

In the whole design of commit `17ab5ca` the host region (`u_bridge`, `u_host_crossings` and `u_status_to_host`) packs into 3,214 `TRELLIS_COMB` cells against the bridge's budget of 2,800 (`make floorplan`, 2026-12-21). Packing the wrapper of this run with the units kept as in the design gives 2,937 cells for the bridge and 252 for the crossings. Three parts of the bridge cost more than their function needs.

- The CRC-32 formed the data shares of a short word's three tail bytes in the second input stage and held them in 96 flip-flops for the loop, about 270 LUT4 beside the word share.
- The five words of a control packet were loaded into a 160-bit shift register from three sources, although four of the values they carry hold still while the packet is written.
- The packet sender shifted its three 32-bit words down after each issue, and 23 carry chains (92 feed cells) served counters and compares of 3 to 11 bits.

### 5.2 Fix

The changes keep every port and its cycle behaviour. Each was measured by packing the wrapper with `host_bridge`, `async_fifo`, `skid_stage` and `hold_stage` kept apart, as `make synth` keeps them, and counting the cells of `u_bridge` and `u_host_crossings`.

| Change | Bridge | Crossings | Total |
|---|---|---|---|
| landed sources (run 20) | 2,937 | 252 | 3,189 |
| CRC tail bytes through the input register, one byte a cycle; control words picked from the registers that hold them, with only the expected values and the status captured; counters, room tests and the sender's word count as gates | 2,749 | 253 | 3,002 |
| Each byte's share taken from the word share, with the byte placed last in the word after three zero bytes, so the byte function and its selector are gone | 2,692 | 253 | 2,945 |
| Sender words stay in place and `snd_part` picks the one due (working tree) | 2,615 | 253 | 2,868 |

Two changes were measured and not kept. Shifting the accumulator after every emission, which empties it after a short word as well, gave 7 cells more, and masking the bytes past the count at the head instead of at intake gave 19 more.

### 5.3 Results

Run 21 synthesized the working tree of commit `17ab5ca` on 2026-12-21 with `OUT=build/ooc/host_r21 SEEDS=1 flow/ooc/host_ooc.sh` and placed seeds 2 to 4 with the script's nextpnr command on the same netlist and constraints. Every seed meets both clocks.

| Run | TRELLIS_COMB (wrapper) | `host_clk` (MHz), seeds 1 / 2 / 3 / 4 | `ooc_dec_clk` (MHz), seeds 1 / 2 / 3 / 4 |
|---|---|---|---|
| 20 | 3,249 | 142.98 / 143.70 / 142.29 / 141.70 | 249.31 / 252.78 / 228.21 / 248.45 |
| 21 | 2,917 | 136.11 / 142.19 / 140.77 / 141.64 | 257.27 / 234.14 / 256.34 / 250.69 |

Yosys gives 2,513 LUT4, 114 CCU2C, 21 TRELLIS_DPR16X4 and 2,020 flip-flops for run 21, the wrapper included. In the whole design (`make floorplan`, same working tree) the host region holds 2,893 cells.

Seeds 2 to 4 end, as in run 20, in the path from the packet ring's block RAM into the output word buffer. Seed 1 ends in the descriptor push, a control path from the packer's state through six LUTs into the write enable of the descriptor queue, three quarters of it routing.

```
Info:      setup  0.27  7.35 Source u_bridge.u_packer.desc_mem.0.0$DPRAM_COMB3.WRE
Info: 1.74 ns logic, 5.61 ns routing
```

### 5.4 Not met and not checked

The host region holds 2,893 cells, 93 over the bridge's budget of 2,800. The bridge itself packs into 2,616 cells. The output queue FIFO and its two skid stages take 253 (the FIFO 95 and each 72-bit skid stage 77), and the floorplan counts them in this region. The skid stages keep the ready signal registered on both sides of the FIFO, and removing either would change the cycle behaviour at the crossing's ports, so they stay.

The host unit testbench (17 checks) passed after every change, and the top-level testbench and the crossing tests passed on the final sources. With the tail bytes shifted the wrong way the unit testbench failed as it should (`host.objects_stalls_registers: MEMBER_END word 0 is 0x11cf573c, expected 0xae1f362a`). Seed 1 meets 133 MHz by 2.3% only. Hold and pin timing were not checked in this run.
