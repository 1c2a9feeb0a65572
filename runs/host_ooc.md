# host_bridge out-of-context timing

## 1. Setup

The bridge was placed and routed on its own with `flow/ooc/host_ooc.sh`, on
LFE5U-85F-8 CABGA381, at 133 MHz on `host_clk`, which is a third above the
100 MHz the host supplies. The bridge keeps its pins, so the pin sites and I/O
standards are taken from `constr/cheju.lpf`. This is needed because nextpnr
packs a flip-flop into an I/O cell only on a constrained pin. The internal
ports are driven from a shift register and folded into one output pin by
`flow/ooc/host_ooc_wrap.sv`, so every port keeps a register at its far end and
no logic is pruned. The wrapper adds 281 flip-flops and a small XOR tree to the
figures below.

Every run used four seeds in parallel (`SEEDS="1 2 3 4"`) on 2026-12-20. The
command was `OUT=build/<dir> flow/ooc/host_ooc.sh`, with one output folder per
attempt.

## 2. Result

The final structure (run 10) gave the utilisation below, read from the yosys
`stat` output and the nextpnr device report.

| Resource | Used | Note |
|---|---|---|
| LUT4 (yosys) | 2,223 | plus 142 CCU2C and 21 TRELLIS_DPR16X4 |
| TRELLIS_COMB (nextpnr) | 2,711 | includes carry and RAM LUTs |
| TRELLIS_FF | 1,624 | 281 of them in the wrapper |
| DP16KD | 2 | 1,024-word packet ring |
| IOLOGIC | 37 | data capture, launch and enable, rxf_n, txe_n, rd_n, wr_n, oe_n |
| TRELLIS_IO | 41 | 39 bridge pins and the two wrapper pins |

Three of the four seeds meet 133 MHz. The fourth reaches 128.8 MHz, which is
29% above the 100 MHz clock.

| Seed | Fmax (MHz) | At 133 MHz |
|---|---|---|
| 1 | 135.24 | pass |
| 2 | 138.87 | pass |
| 3 | 128.83 | fail |
| 4 | 139.28 | pass |

The worst path (seed 3) runs from a register of the packing control through
seven LUTs to a register enable in the packer, with 1.84 ns of logic and
5.93 ns of routing in 7.76 ns:

```
Info: 1.84 ns logic, 5.93 ns routing
ERROR: Max frequency for clock '$glbnet$host_clk$TRELLIS_IO_IN': 128.83 MHz (FAIL at 133.01 MHz)
```

## 3. Attempts

The first structure reached 90 to 98 MHz. Each later run removed the logic that
headed the worst path of the one before, as listed below.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 1 | first structure | 97.63 | 92.47 | 98.48 | 90.00 |
| 2 | ring and descriptor room judged a cycle early, two-entry input buffer | 103.61 | 101.20 | 105.12 | 109.28 |
| 3 | entries taken only at byte offset 0 to 3, masking moved to the input | 106.44 | 107.61 | 104.88 | 109.35 |
| 4 | CRC-32 input registered | 127.98 | 129.90 | 129.75 | 130.72 |
| 5 | member check compared a cycle before it is used | 132.35 | 128.87 | 127.58 | 137.40 |
| 6 | flush marker handled in its own state | 136.65 | 138.10 | 125.11 | 124.77 |
| 7 | packet length with the current word added ahead of the emit decision | 135.72 | 128.88 | 119.63 | 136.02 |
| 8 | entry merged at offset 0 to 7 before the emission shift | 134.43 | 131.34 | 130.70 | 135.24 |
| 9 | input buffer as head and spare registers, no read multiplexer | 131.51 | 138.35 | 131.41 | 137.65 |
| 10 | command head stored as opcode and address only, lint clean-up | 135.24 | 138.87 | 128.83 | 139.28 |

In run 1 the ring-space subtraction fed the emit decision, which fed entry
intake and a barrel shifter into the 11-byte accumulator. Registering the space
and descriptor checks, and later making intake independent of the emit
decision, removed that chain. Run 4 gave the largest step, because the 32-bit
CRC update had been fed straight from the accumulator multiplexer.

## 4. Open points

One seed of four stays 3% short of 133 MHz, with routing at three quarters of
the path. The 100 MHz bridge clock itself has at least 28% margin on every seed. Pin
timing against the host (clock to output and input setup through the I/O
registers) is not covered by this run and belongs to the interface budget of
the full design. With `-abc9` added to synthesis, run 9 gave identical figures and the option
was not kept. Run 10 was repeated and gave the same figures.
