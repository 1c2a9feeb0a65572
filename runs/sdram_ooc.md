# SDRAM controller and staging DMA: timing out of context

## 1. Runs

Both units of the `mem_clk` domain are timed at 177.78 MHz, a third above the 133.33 MHz of `mem_clk`, on the LFE5U-85F, speed grade 8, CABGA381. `flow/ooc/sdram_ooc.sh` synthesizes with yosys and places and routes with nextpnr-ecp5 on seeds 1 to 4, at most four single-threaded jobs at a time. It fails when a log has no timing line, when a clock misses the target, or when the pinned run does not show 55 I/O cells with registers.

The script makes three kinds of run.

| Run | Top | Mode | Purpose |
|---|---|---|---|
| `staging_dma` | `staging_dma` | `--out-of-context` | DMA alone |
| `sdram_ctrl` | `sdram_ctrl` with `flow/ooc/sdram_ooc_pins.sv` | `--out-of-context` | controller alone, up to its pin registers |
| `sdram_pins` | `flow/ooc/sdram_ooc_wrap.sv` | placed on the SDRAM pins of `constr/cheju.lpf` | both units together, pin registers in their I/O cells |

nextpnr has no I/O cells out of context, so the controller run replaces `sdram_pins` by fabric flip-flops with the same D inputs. The pinned run keeps the real I/O registers and connects the DMA to the controller as in the design, so the paths between the two units are timed there. Its other ports are driven from a shift register on a spare bank 6 pin, and its clock comes straight from the oscillator pin (A4) rather than from PLL B.

## 2. Results

The figures below come from `OUT=build/sdram/ooc flow/ooc/sdram_ooc.sh`, run on 2026-12-20 with the RTL as committed. Every seed passes.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `staging_dma` | 236.52 MHz | 238.10 MHz | 229.57 MHz | 200.48 MHz |
| `sdram_ctrl` | 211.64 MHz | 224.27 MHz | 222.47 MHz | 216.92 MHz |
| `sdram_pins` | 194.10 MHz | 195.27 MHz | 188.08 MHz | 197.75 MHz |

The pinned run reports every pin register in its cell.

```
sdram_pins: 55 I/O cells with registers,     IOLOGIC:      55/    224    24%
```

The worst paths of the pinned run (5.06 to 5.32 ns) run from the DMA's `mem_addr` register through the controller's open-row compare, which is made in the cycle a request is accepted, and from the controller's held request to its next state. The utilization below is taken from the seed 1 logs of the same run.

| Run | LUT4 | of which carry | of which RAM | Flip-flops | Block RAM |
|---|---|---|---|---|---|
| `staging_dma` | 1,769 | 426 | 624 | 703 | 0 |
| `sdram_ctrl` | 259 | 52 | 0 | 355 | 0 |
| `sdram_pins` (both units and the port shift register) | 2,078 | 478 | 624 | 1,373 | 0 |

Together the units use about 2,050 LUT4 against the estimate of 2,600, and no block RAM against an estimate of 4. The `sdram_ctrl` flip-flops include the 88 stand-in pin registers, which sit in I/O cells in the design.

A run of the same script with `FREQ=250 SEEDS=1` on 2026-12-20 failed as it should, with every run below 250 MHz and exit status 1.

## 3. Cause and fix

The first DMA run reached only 91.31 to 98.32 MHz. Its two queues were show-ahead FIFOs in block RAM, whose data output has 4.26 ns from clock to data (`u_hold.mem.0.1.DOB7` in the report), and the head entry went straight into the forwarding and pointer logic. The queues were moved to distributed RAM, and the head entry was given a register of its own.

The remaining paths were counts, levels and decisions used in the cycle that formed them. The queue counts were pointer differences followed by a compare and the request logic, the ring level was a 29-bit subtraction followed by a 32-bit compare, and the stream position went through a round-up adder and then a second adder. Each now comes from a register: the queue counts are up/down counts whose neighbours are formed ahead of the push and pop decisions, the levels and the PAUSE compares are registered, the rounded-up position (`word_pos`) is kept beside `write_pos`, and entries pass an input register before the queues. The request fields follow the next candidate while no request is out, so only `mem_req` waits on the issue decision, and a register access is decoded to a one-hot select and answered a cycle later. In the controller, `mem_wdata_take` leaves from a flip-flop, at the cost of one more cycle between a decision and the pins, the command pins are ORs of the exclusive issue signals, and the spacing counters and the per-bank precharge waits carry registered zero flags.

The before-and-after figures below come from runs of the same commands on 2026-12-20 as the changes were made. The pinned run covered only the controller in the first five rows.

| Step | `staging_dma`, seeds 1 to 4 (MHz) | `sdram_ctrl`, seeds 1 to 4 (MHz) |
|---|---|---|
| First run, block RAM queues | 91.31, 94.30, 98.32, 92.20 | 187.76, 182.68, 196.19, 189.36 |
| Distributed RAM, registered head, levels and decisions | 155.35, 154.15, 168.55, 153.14 | not rerun |
| Registered counts, `word_pos` | 188.04, 169.00, 191.57, 177.05 | not rerun |
| Registered `mem_wdata_take` and room flags | 161.19, 151.47, 169.43, 154.63 | 193.76, 203.46, 205.72, 209.03 |
| Count neighbours formed ahead | 202.80, 205.63, 199.00, 206.78 | unchanged |
| Input register, request fields, registered timer flags, OR-form command pins, delayed register answer | 194.40, 210.00, 221.04, 214.18 | 207.86, 194.48, 190.11, 214.50 |
| One-hot register select, registered precharge waits (final RTL) | 236.52, 238.10, 229.57, 200.48 | 211.64, 224.27, 222.47, 216.92 |

Between the second and fourth rows the DMA moved with placement about as much as with the logic changes. It cleared the target on every seed once the count neighbours were formed ahead. When the pinned run was widened to both units, it first failed on seeds 1, 2 and 4 (167.93, 175.41 and 177.56 MHz) through the scanner forwarding, the queue write enables and the controller's command choice. After the changes of the sixth row it passed at 183.45 to 187.30 MHz, then failed once more on seed 1 (176.49 MHz) when only the declaration order of the controller had changed, through the command spacing counter and the register read multiplexer. The last row brought it to 188.08 to 197.75 MHz, the figures of section 2.

## 4. Not covered

These runs time the units alone. The paths that enter them from other cells (`scan_ready` and `rddata_room` from the crossing FIFOs, `st_valid` from framing) are timed only in the full design. nextpnr has no input or output delay constraints, so the external SDRAM interface is not timed here, and the read capture edge rests on the hand arithmetic in `rtl/sdram/sdram_ctrl.sv`, whose board and datasheet figures are assumed. Hold was not checked. The functional checks of the two units used a checking model outside the repository and are not part of this record.
