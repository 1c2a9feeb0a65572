# Window and Copy Engine Out-of-Context Runs

## 1. Design

The window (`rtl/window/window_copy.sv`) holds the last 32,768 committed bytes in 16 block RAMs of 2048 x 9, interleaved on address bits [3:0]. Any 8 consecutive addresses fall in 8 different banks, so one beat can write 8 bytes and read 8 bytes at any alignment. The ninth bit of each bank is unused.

A command passes a one-entry register and is cut into beats. A literal command is one beat of 1 to 4 bytes, a match is one beat per 8 bytes of its length, and a marker is one beat without bytes. Each beat then moves through four stages.

| Stage | Work |
|---|---|
| A | bank rows for the source bytes, shadow or block RAM choice per bank, source bank for each destination bank |
| B | block RAM read data registered |
| C | source bytes selected, destination bytes formed, shadow registers written |
| D | block RAM write, packing into output entries |

The source position of a beat is kept in a register (`source`, the write position minus the distance), so the bank addressing starts from flip-flops.

A byte written by stage D reaches the block RAM one clock after the beat leaves stage C. The three beats ahead of a beat in stage A are therefore not yet visible to its read, which covers at most 24 bytes. Each bank keeps its last two written bytes in registers, one for address bit 4 clear and one for it set, which gives a 32-byte copy of the most recent bytes. A source byte at distance 32 or less is taken from these registers, and a byte further back from the block RAM. For a distance below 8, destination slot j of a beat takes source byte j mod distance, so the beat repeats the pattern that ends at its own start. A distance of 32,768 reads the address that the same beat overwrites three clocks later, so it sees the old byte.

Output bytes are packed into OQ_DATA entries of 8 bytes. A partial entry leaves before a marker, or after 16 clocks without a new byte. A marker blocks further beats until it has left the packer, and a beat is issued only while the 16-entry output queue can take every entry that the beats in flight can still produce. Nothing after stage A stalls. The dictionary read port is driven idle (`dict_rd_valid` low), and CMD_DICT entries and unknown opcodes are consumed without effect.

## 2. Flow

Every run used one command from the repository root on 2026-12-20, with yosys 0.69 and nextpnr-ecp5 0.11.1.

```
OUT=build/<run directory> flow/ooc/window_ooc.sh
```

The script runs `synth_ecp5 -abc9` and then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 120` for each seed, at most three side by side. The target is a third above the 90 MHz decode clock. Runs 1 to 3 used seeds 1, 2 and 3. Since run 4 the script takes seeds 1 to 4 by default, and it fails when a seed misses the clock or reports no figure, or when the packed TRELLIS_COMB count exceeds the budget of 3,900.

## 3. Results

The table lists the three runs in order. Resources are yosys cell counts, and Fmax is the nextpnr figure for seeds 1, 2 and 3.

| Run | Change before the run | LUT4 | PFUMX | CCU2C | FF | LUT RAM | EBR | Fmax (MHz) |
|---|---|---|---|---|---|---|---|---|
| 1 | first complete window | 3,128 | 567 | 276 | 2,309 | 18 | 16 | 98.5 / 98.6 / 101.4 |
| 2 | remainder table, short compare for the shadow choice | 3,281 | 691 | 110 | 2,309 | 18 | 16 | 115.3 / 104.2 / 115.0 |
| 3 | source position registered | 3,274 | 669 | 125 | 2,324 | 18 | 16 | 126.6 / 122.9 / 129.6 |

Run 3 meets 120 MHz on all three seeds and is committed. The 18 LUT RAM cells hold the output queue (16 x 72).

## 4. Cause and Fix

In run 1 every seed failed on the same path. The command register fed a 15-bit subtraction for the source position, then a remainder computed as seven chained conditional subtractions, then the source bank of each destination bank. The report for seed 3 shows 3.16 ns of logic and 6.70 ns of routing on that path.

```
Info:   clk-to-q  0.40  0.40 Source creg_TRELLIS_FF_Q_20.Q
Info:      logic  0.18  1.48 Source source_CCU2C_S1_1_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB0.F
Info:      logic  0.35  3.71 Source a_recent_LUT4_Z_11_B_CCU2C_COUT_...
Info:      logic  0.19  9.51 Source a_pick_PFUMX_Z_5_BLUT_LUT4_Z.OFX
Info:      setup  0.00  9.86 Source b_pick_TRELLIS_FF_Q_28.M
```

Run 2 replaced the remainder with a 64-entry table indexed by the low distance bits and the slot, and reduced the shadow test to a 6-bit compare that applies only below distance 64. The worst seed still started at the source subtraction. Run 3 keeps the source position in a register that advances with each beat. Both values it can take when a new command is loaded are formed before the issue decision, which then only selects between them. The remaining path runs from the length counter through the beat size into the source register, with 3.22 ns of logic and 4.91 ns of routing on seed 2.

## 5. Four Seeds and the Area Budget

The window budget after packing is 3,900 TRELLIS_COMB (Architecture, Section 12). Run 4 built the unchanged RTL of run 3 again with the new script on the working tree of 2026-12-20 at 22:40 UTC (`OUT=build/ooc/window_r1 flow/ooc/window_ooc.sh`). It packs into 3,743 TRELLIS_COMB and 18 TRELLIS_RAMW, and every seed meets 120 MHz, as the table below shows.

| Seed | 1 | 2 | 3 | 4 |
|---|---|---|---|---|
| Fmax (MHz) | 128.83 | 131.60 | 127.55 | 124.70 |

Yosys reports 3,245 LUT4, 640 PFUMX, 59 L6MUX21, 126 CCU2C, 2,324 FF, 18 LUT RAM and 16 EBR. The worst path (seed 4) runs from the output queue read pointer through the issue decision into the source register:

```
Info: 2.69 ns logic, 5.32 ns routing
Info: Max frequency for clock 'clk': 124.70 MHz (PASS at 120.00 MHz)
```

The commands from the arbiter are not staged, because the window and the arbiter share the middle of the die. The window has not been placed with the arbiter, so that choice rests on the floorplan alone.

## 6. Not Covered

Hold time is not reported by these runs, and the window has not been placed together with the commit arbiter. The unit uses 3,274 LUT4 and 669 PFUMX against the requirements' estimate of 3,600 LUTs for the window and copy crossbar. Dictionary loading (CMD_DICT) is not implemented.

## 7. Command Handshake from Flip-Flops

In the full device the window and the arbiter sit in separate regions, and the path that set `dec_clk` on every seed of the layouts of `c6d8128` and `8e921eb` ran from the output-queue pointers through the queue fill, the credit test, the issue decision and `cmd_ready` into the arbiter's command stage (`runs/full_design.md` Section 13). The window now keeps the queue fill and `oq_valid` in registers beside the pointers, and `cmd_ready` is a register loaded from the next values of the command register, its byte count, the marker hold and the credit test. The credit's next value compares a sum of registers with five bounds, of which the next cycle's issue, emit and pop choose one, and the match's last-beat test compares the byte count with 8 or 16 in the same way. No cycle at the ports changes. Simulation-only checks compare each new register with the expression it replaces in every cycle of the unit and top-level testbenches, and they stopped the window testbench on each of four planted errors (pop term left out of the next fill, marker hold left out of `cmd_ready`, a wrong credit bound, a wrong last-beat bound).

`flow/ooc/window_ooc.sh` ran on seeds 1 to 4 on 2026-12-22 on the trees below, with the same tools. The first version (`0f11a0c`) summed the next fill into the credit, which put the fill's adder, the credit sum and its compare in series behind `emit`.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 | TRELLIS_COMB |
|---|---|---|---|---|---|
| `907ff0c` (before) | 128.83 | 131.60 | 127.55 | 124.70 | 3,743 |
| `0f11a0c` (credit sum behind `emit`) | 113.21 | 110.57 | 106.11 | 111.94 | 3,582 |
| `3ce9e1f` (now) | 127.39 | 132.10 | 133.46 | 124.84 | 3,636 |

Yosys reports 3,120 LUT4, 545 PFUMX, 12 L6MUX21, 131 CCU2C, 2,330 FF, 18 LUT RAM and 16 EBR. The worst seed (4) runs from the beat kind of stage D through the marker hold into `cmd_ready`'s register:

```
Info: 2.63 ns logic, 5.38 ns routing
Info: Max frequency for clock 'clk': 124.84 MHz (PASS at 120.00 MHz)
```

The 107 fewer cells come mostly from the 4-bit pointers and the registered fill, which replace a 5-bit subtraction that fed the credit test and `oq_valid`. The window was not placed with the arbiter out of context; the full-device run of `runs/full_design.md` Section 14 places both.
