# SDRAM controller and staging DMA: timing out of context

## 1. Runs

Both units of the `mem_clk` domain are timed at 177.78 MHz, a third above the 133.33 MHz of `mem_clk`, on the LFE5U-85F, speed grade 8, CABGA381. `flow/ooc/sdram_ooc.sh` synthesizes with yosys and places and routes with nextpnr-ecp5 on the seeds in `SEEDS`, one single-threaded job per seed. It fails when a log lacks the timing line of any of its clocks, when a clock misses its target, or when the pinned run does not show 55 I/O cells with registers.

The script makes three kinds of run.

| Run | Top | Mode | Clocks | Purpose |
|---|---|---|---|---|
| `staging_dma` | `staging_dma` | `--out-of-context` | 177.78 MHz | DMA alone |
| `sdram_ctrl` | `sdram_ctrl` with `flow/ooc/sdram_ooc_pins.sv` | `--out-of-context` | 177.78 MHz | controller alone, up to its pin registers |
| `sdram_pins` | `flow/ooc/sdram_ooc_wrap.sv` | placed on the SDRAM pins of `constr/cheju.lpf` | mem 177.78, dec 120, host 133 MHz | both units and the crossings beside the DMA, pin registers in their I/O cells |

nextpnr has no I/O cells out of context, so the controller run replaces `sdram_pins` by fabric flip-flops with the same D inputs. The pinned run keeps the real I/O registers and connects the DMA to the controller and to `dma_crossings` as in the design, so the paths between the units and the FIFOs' fullness logic are timed there. The FIFOs' `dec_clk` and `host_clk` sides run at a third above their clocks. The other ports are driven from shift registers on spare bank 6 pins, and the three clocks come from pins (A4, P3, P4) rather than from the PLLs.

## 2. Results

The figures below come from `OUT=build/sdram/<dir> SEEDS=... flow/ooc/sdram_ooc.sh`, run on 2026-12-20 on the final working tree (the last row of the table in section 3). Every seed passes every clock.

The table gives the achieved frequencies in MHz.

| Run | Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| `staging_dma` | `clk` | 177.78 | 236.52 | 238.10 | 229.57 | 200.48 |
| `sdram_ctrl` | `clk` | 177.78 | 208.46 | 227.79 | 218.48 | 211.55 |
| `sdram_pins` | `ooc_clk` (mem) | 177.78 | 188.50 | 202.43 | 194.55 | 197.20 |
| `sdram_pins` | `ooc_dec_clk` | 120.00 | 177.71 | 171.26 | 176.58 | 180.77 |
| `sdram_pins` | `ooc_host_clk` | 133.00 | 266.88 | 285.80 | 270.05 | 279.33 |

The pinned run reports every pin register in its cell.

```
sdram_pins: 55 I/O cells with registers, 	             IOLOGIC:      55/    224    24%
```

The worst `mem_clk` paths of the pinned run (4.94 to 5.30 ns) are five or six LUTs deep. They run from the held request into the controller's state and from the DMA's address register into the row state of a new request.

```
Info:   clk-to-q  0.40  0.40 Source u_dma.mem_addr_TRELLIS_FF_Q_21.Q
Info:      setup  0.00  5.14 Source u_sdram.req_row_state_TRELLIS_FF_Q_1.DI
Info: 1.29 ns logic, 3.85 ns routing
```

The utilization of the pinned run (seed 1) is 2,758 TRELLIS_COMB, 1,860 TRELLIS_FF and 4 DP16KD. It holds both units, the four crossing FIFOs with their stages, and the wrapper's shift registers and XOR trees.

## 3. Cause and fix

The first pinned run with the crossing FIFOs beside the DMA failed `mem_clk` on every seed, at 159.6 to 174.7 MHz. The extra cells at the left edge spread the controller a little, and its command choice, which was 5.1 to 5.3 ns before, became the worst path at 5.7 to 6.3 ns. It runs from the per-bank precharge flags through the refresh choice and the command pins into the wait counter, eight LUTs deep.

```
Info:   clk-to-q  0.40  0.40 Source u_sdram.precharge_ok_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.26 Source u_sdram.wait_count_TRELLIS_FF_Q_2.DI
Info: 1.84 ns logic, 4.43 ns routing
```

Four changes in the controller and one in the FIFO removed it.

- The per-bank tWR wait was dropped. Precharges are issued from `S_IDLE` alone, which follows the last write word by at least two cycles through `S_STOP`, so tWR (2 cycles, assumed) is kept by the sequence. An elaboration check fails the build if tWR grows past 2 cycles or tRP, tRCD, tRFC or tMRD drops below 2.
- The refresh choice (close the open banks, or refresh) is made from bank state registered a cycle earlier. Every command that opens a bank or starts tRAS leaves `wait_zero` low in the next cycle, so no refresh command acts on a stale value.
- The end of the power-up wait is compared a cycle ahead (`powerup_done`), and `wait_zero` is formed from the OR of the commands that start a wait instead of from the next count.
- The open-row compare of a new request is made in all four banks at once and the bank chosen after it, which keeps the address multiplexer off the compare.
- In `async_fifo` the full and almost-full flags are registered and judged on the count before the current write, and both pointers select a precomputed increment, so that the write and read enables only steer a multiplexer.

The controller's state register was also given its reset value (`S_POWERUP`) as its power-up value. `powered`, which has no reset so that CKE stays high through a mem reset, sampled the unknown state at the first clock edge of the four-state run, before the reset reached the controller, and so left `sdram_cke` unknown. The bitstream already starts the state at its reset value, so the behaviour is unchanged. `tb/gate/run_four_state.sh` passed 13 of 13 checks on the working tree afterwards, where it had passed 12 with `sdram_cke` unknown at 22,000 ns.

The SDRAM model of the unit and top-level testbenches checks tRP, tRAS and tWR at every command. `tb/run_unit.sh` (368 checks, 1 listed miss) and `tb/run_top.sh` (85 checks, 1 listed miss) pass on the working tree with every change.

The table gives `mem_clk` of the pinned run in MHz for each step, on the working tree of 2026-12-20. The first row is the committed RTL without the crossings in the pinned run. Seed 4 was run only for the last three rows.

| Step | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| Committed RTL, pinned run without crossings | 194.10 | 195.27 | 188.08 | 197.75 |
| Crossings in the pinned run, registered FIFO flags | 159.62 | 174.70 | 161.73 | not run |
| tWR wait dropped, refresh choice registered | 179.95 | 166.14 | 166.09 | not run |
| `powerup_done`, `wait_zero` from the command OR | 183.49 | 179.21 | 179.53 | not run |
| Parallel row compare, precomputed FIFO increments | 198.93 | 188.82 | 198.81 | 185.01 |
| Controller state given its reset value as power-up value | 192.79 | 203.92 | 202.76 | 194.33 |
| Read request and event stages as hold stages (final) | 188.50 | 202.43 | 194.55 | 197.20 |

The read data FIFO's fullness path, the worst `mem_clk` path of the first full place and route (4.56 ns logic, 6.63 ns routing, commit `6a0f2a4`), now starts from the registered almost-full flag and passes one LUT into the DMA's room register. It does not appear as the worst path of any seed.

## 4. Earlier history

The first DMA run (committed RTL before this record's changes) reached only 91.31 to 98.32 MHz. Its two queues were show-ahead FIFOs in block RAM, whose data output has 4.26 ns from clock to data, and the head entry went straight into the forwarding and pointer logic. The queues were moved to distributed RAM, the head entry was given a register of its own, and the counts, levels and decisions that were used in the cycle that formed them were registered. The DMA alone then reached 200.48 to 238.10 MHz and the controller alone 211.64 to 224.27 MHz, which the runs of section 2 repeat within placement noise.

## 5. Not covered

These runs time the units alone. `st_valid` from framing and the scanner's take of the scanner copy are timed only in the full design. nextpnr has no input or output delay constraints, so the external SDRAM interface is not timed here, and the read capture edge rests on the hand arithmetic in `rtl/sdram/sdram_ctrl.sv`, whose board and datasheet figures are assumed. Hold was not checked. The cross-domain paths between the FIFO's two sides are not timed by nextpnr and belong to the crossing check.
