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
