# RGMII MAC and storage framing: timing out of context

## 1. Runs

The receive unit (`mac_rx_unit`) has two clocks. Its `rx_clk` part is timed at 166.67 MHz and its `mem_clk` part at 177.78 MHz, a third above 125 MHz and 133.33 MHz. The transmit unit (`mac_tx_unit`) is timed at 166.67 MHz. All runs target the LFE5U-85F, speed grade 8, CABGA381. `flow/ooc/mac_ooc.sh` synthesizes each unit with yosys and places and routes it with nextpnr-ecp5 on seeds 1 to 4, with at most `JOBS` single-threaded jobs at a time (default 2). It fails when a log has no timing line for a clock, when a clock misses its target, or when the netlist does not hold five IDDRX1F (receive) or six ODDRX1F (transmit) cells.

Each unit is placed in a wrapper that keeps its RGMII pins on the sites of `constr/cheju.lpf`, so the DDR cells sit in real I/O cells. The other ports are driven from a shift register on one pin and folded into one output pin through registers. The receive wrapper sets `OWN_REG_RESET`, as the design does, and brings the register reset and the PHY management values out in the same way. The wrappers are listed below.

| Run | Wrapper | Clocks (pin) |
|---|---|---|
| `mac_rx` | `flow/ooc/mac_rx_ooc_wrap.sv` | `rgmii_rxc` (B11), `ooc_mem_clk` (A4) |
| `mac_tx` | `flow/ooc/mac_tx_ooc_wrap.sv` | `ooc_tx_clk` (A4) |

In the design `mem_clk` and `tx_clk` come from PLL B and PLL A, not from a pin.

## 2. Results

The figures below come from `JOBS=1 flow/ooc/mac_ooc.sh`, run on 2026-12-20 at about 22:10 UTC on the working tree of that time, which adds the PHY management port, the separate register reset and the link-loss event at detection to the RTL of commit 84980b1. Every clock meets its target on every seed, and the script exits with status 0.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `rgmii_rxc` | 166.67 MHz | 185.91 MHz | 195.47 MHz | 178.70 MHz | 181.03 MHz |
| `ooc_mem_clk` | 177.78 MHz | 184.98 MHz | 179.73 MHz | 182.38 MHz | 184.33 MHz |
| `ooc_tx_clk` | 166.67 MHz | 191.46 MHz | 194.21 MHz | 187.20 MHz | 175.69 MHz |

The script's closing lines for seed 2, the closest seed, read as follows.

```
mac_rx seed 2: Max frequency for clock   '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 195.47 MHz (PASS at 166.69 MHz)
mac_rx seed 2: Max frequency for clock '$glbnet$ooc_mem_clk$TRELLIS_IO_IN': 179.73 MHz (PASS at 177.81 MHz)
mac_tx seed 2: Max frequency for clock '$glbnet$ooc_tx_clk$TRELLIS_IO_IN': 194.21 MHz (PASS at 166.69 MHz)
mac_rx: 5 IDDRX1F cells
mac_tx: 6 ODDRX1F cells
```

The worst `mem_clk` paths are now all fabric paths of 5.41 to 5.56 ns with 1.3 to 2.3 ns of logic. On seed 2 it runs from the registered register index through the read multiplexer into `reg_rdata`. On seeds 1 and 4 it runs from the reader's head item into the clock enables of framing's header fields, and on seed 3 from framing's state into the clock enable of `open_after`. The worst `rx_clk` paths (5.12 to 5.60 ns) run from the frame flags `no_room` and `too_long` into the clock enables of the write pointers, and on seed 1 from the byte count into the clock enable of the address compare register.

The utilization below comes from a synthesis of the receive unit without its wrapper (`synth_ecp5 -top mac_rx_unit` with `OWN_REG_RESET` set, 2026-12-20). The transmit unit was not changed.

| Unit | LUT4 | Carry cells (CCU2C) | LUT RAM (DPR16X4) | Flip-flops | Block RAM | DDR cells |
|---|---|---|---|---|---|---|
| `mac_rx_unit`, commit 84980b1 | 1,474 | 312 | 24 | 1,370 | 6 | 5 IDDRX1F |
| `mac_rx_unit`, working tree | 1,895 | 393 | 24 | 1,849 | 6 | 5 IDDRX1F |
| `mac_tx_unit` | 273 | 44 | 0 | 182 | 0 | 6 ODDRX1F |

Counting two LUT4 for each carry cell and each LUT RAM cell, the two units now use about 3,090 LUT4 against the estimate of 2,800, and the six block RAMs of the estimate. The growth of about 580 LUT4 and 480 flip-flops is the PHY management port, the receive side's copy of the MAC address and its open-object record, the frame counts that framing and the watchdog compare, and the registered request of the register block.

## 3. Cause and fix

The committed RTL reached 162.58 to 173.19 MHz on `mem_clk`. On three seeds the path was the block RAM read of the frame buffer into its bank register, with 4.26 ns from clock to data and about 1.7 ns of routing. yosys maps memories to DP16KD without the output register, so `rtl/mac/mac_frame_buffer.sv` now instantiates the six DP16KD cells with `REGMODE_B = "OUTREG"` when `SYNTHESIS` is defined and keeps the behavioural banks otherwise. The read latency is the same in both. The instance was checked against the behavioural banks in a scratch simulation of a `synth_ecp5` netlist of the buffer with the block RAM model of the netlist runs (20,000 random reads, no mismatch, and mismatches from the sixth read on when `REGMODE_B` is set back to `NOREG`). `flow/ecp5_prims.sv` gained the DP16KD port list for this.

The link-loss change first put a subtract, a compare and a 32-bit select into the cycle that names the object, which became the worst path on one seed (169.49 MHz). The pending-frame count and the compare now have register stages of their own, and the watchdog waits for them. The register block takes the request into registers before its decode, which moves the address compare out of the read multiplexer's cycle. The reader's idle flag is registered, which is safe because a fetch needs four cycles to reach the head item, and framing writes its output queue slot whenever the queue has room instead of on `emit`. The reader's fetch decision summed the queue count and three pipeline flags with a carry chain into the clock enables of all its pointers (155.28 MHz on one seed). A single occupancy count, raised at each fetch and lowered at each head load, and a registered flag for no pairs left now give the decision in one or two LUTs. Last, the object timeout is gated by the registered close request instead of the request itself.

The before-and-after figures below come from runs of the same script on 2026-12-20 as the changes were made. The transmit unit gave the figures of section 2 in every run.

| Step | `rgmii_rxc`, seeds 1 to 4 (MHz) | `ooc_mem_clk`, seeds 1 to 4 (MHz) |
|---|---|---|
| Commit 84980b1 | 199.48, 189.54, 188.64, 209.91 | 166.53, 171.26, 173.19, 162.58 |
| First version of the register, MDIO and link-loss changes | 197.82, 197.82, 183.89, 188.50 | 166.67, 169.49, 167.81, 169.35 |
| Frame buffer output registers, naming in register stages | 190.55, 196.97, 183.02, 194.51 | 168.04, 175.53, 179.47, 180.34 |
| Close at a frame count, registered register request, registered reader idle, queue written on room | 218.48, 195.01, 206.06, 202.10 | 180.51, 176.40, 155.28, 176.58 |
| Reader occupancy count and no-pairs flag | 181.69, 180.54, 198.26, 202.14 | 168.04, 187.13, 183.45, 178.73 |
| Timeout gated by the registered close request (working tree) | 185.91, 195.47, 178.70, 181.03 | 184.98, 179.73, 182.38, 184.33 |

The fourth step also changed function. Framing now ends the object cut by a link loss after a count of frames instead of when its reader is idle, so the relink no longer waits for the drain. Placement moves the figures by about 5 to 10 MHz from run to run, as the first record of this unit noted, and seed 2 keeps only 1.9 MHz over its target.

## 4. Open

The margin on seed 2 is small. Its path is the read multiplexer of the register block, which can take a second register stage if a later change costs a few hundred picoseconds, because the register crossing waits for an acknowledge and does not count cycles.

## 5. Not covered

These runs time the units alone. Their crossings into and out of `rx_clk` (the committed frame count, the reader's pair count, the link toggles, the receive reset, the MAC address copy and the open-object record) are timed only in the full design, where they must be listed as asynchronous. The open-object record has no synchronizer, and it is read only after the receive clock has stopped for 1 us, which no timing run can check. nextpnr has no input or output delay constraints, so the RGMII and MDIO setup and hold at the pins are not timed here. Hold was not checked. The timing check was seen to fail, with exit status 1, on the first five runs of this record. The cell-count check has not been seen to fail. The full design was not placed and routed with these changes.

The functional changes that came with the timing steps were checked with `tb/run_unit.sh mac` (15 passed) and `tb/run_top.sh` (86 passed, 0 failed, no listed miss) on the working tree after the last step.
