# RGMII MAC and storage framing: timing out of context

## 1. Runs

The receive unit (`mac_rx_unit`) has two clocks. Its `rx_clk` part is timed at 166.67 MHz and its `mem_clk` part at 177.78 MHz, a third above 125 MHz and 133.33 MHz. The transmit unit (`mac_tx_unit`) is timed at 166.67 MHz. All runs target the LFE5U-85F, speed grade 8, CABGA381. `flow/ooc/mac_ooc.sh` synthesizes each unit with yosys and places and routes it with nextpnr-ecp5 on seeds 1 to 4, at most four single-threaded jobs at a time. It fails when a log has no timing line for a clock, when a clock misses its target, or when the netlist does not hold five IDDRX1F (receive) or six ODDRX1F (transmit) cells.

Each unit is placed in a wrapper that keeps its RGMII pins on the sites of `constr/cheju.lpf`, so the DDR cells sit in real I/O cells. The other ports are driven from a shift register on one pin and folded into one output pin through registers. The wrappers are listed below.

| Run | Wrapper | Clocks (pin) |
|---|---|---|
| `mac_rx` | `flow/ooc/mac_rx_ooc_wrap.sv` | `rgmii_rxc` (B11), `ooc_mem_clk` (A4) |
| `mac_tx` | `flow/ooc/mac_tx_ooc_wrap.sv` | `ooc_tx_clk` (A4) |

In the design `mem_clk` and `tx_clk` come from PLL B and PLL A, not from a pin.

## 2. Results

The figures below come from `flow/ooc/mac_ooc.sh`, run on 2026-12-20 with the RTL as committed. The receive and transmit clocks pass on every seed. The `mem_clk` part misses its 177.78 MHz target on every seed, although it clears the 133.33 MHz of the design on every seed.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `rgmii_rxc` | 166.67 MHz | 199.48 MHz | 189.54 MHz | 188.64 MHz | 209.91 MHz |
| `ooc_mem_clk` | 177.78 MHz | 166.53 MHz | 171.26 MHz | 173.19 MHz | 162.58 MHz |
| `ooc_tx_clk` | 166.67 MHz | 191.46 MHz | 194.21 MHz | 187.20 MHz | 175.69 MHz |

The script's closing lines for seed 3 and the cell counts read as follows.

```
mac_rx seed 3: Max frequency for clock   '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 188.64 MHz (PASS at 166.69 MHz)
mac_rx seed 3: ERROR: Max frequency for clock '$glbnet$ooc_mem_clk$TRELLIS_IO_IN': 173.19 MHz (FAIL at 177.81 MHz)
mac_tx seed 3: Max frequency for clock '$glbnet$ooc_tx_clk$TRELLIS_IO_IN': 187.20 MHz (PASS at 166.69 MHz)
mac_rx: 5 IDDRX1F cells
mac_tx: 6 ODDRX1F cells
```

On seed 3 the worst `mem_clk` path is the block RAM read of the frame buffer into its bank register. The block RAM has 4.26 ns from clock to data without its output register, and routing to the nearest flip-flop takes another 1.51 ns, which gives 5.77 ns against a period of 5.62 ns. On the other seeds the worst paths (5.84 to 6.15 ns) are control paths of five or six logic levels with 1.5 to 1.9 ns of logic, from the reader's fetch state and the framing close handshake into the framing output entry and the watchdog's event register. Routing takes more than two thirds of each.

The utilization below comes from a synthesis of each unit without its wrapper (`synth_ecp5 -top mac_rx_unit` and `-top mac_tx_unit`, 2026-12-20).

| Unit | LUT4 | Carry cells (CCU2C) | LUT RAM (DPR16X4) | Flip-flops | Block RAM | DDR cells |
|---|---|---|---|---|---|---|
| `mac_rx_unit` | 1,474 | 312 | 24 | 1,370 | 6 | 5 IDDRX1F |
| `mac_tx_unit` | 273 | 44 | 0 | 182 | 0 | 6 ODDRX1F |

Counting two LUT4 for each carry cell and each LUT RAM cell, the two units use about 2,510 LUT4 against the estimate of 2,800, and the six block RAMs of the estimate.

## 3. Cause and fix

The first run of the receive unit reached 121.68 to 139.80 MHz on `mem_clk` and 166.72 to 171.06 MHz on `rx_clk`. The `mem_clk` path went from the payload count through a compare, the byte count of the packer and its shift to the packing register. The `rx_clk` path went from the reader's count through the free-space subtraction and compare into the frame state. The packer now keeps registered flags for two or more bytes left and for the last pair, formed from the count two bytes ahead. The frame length check is made while the header is read, and the free-space checks are registered a cycle ahead. The pair check keeps one pair in hand for a write made since, and a frame needs a preamble byte before its SFD, which gives the start check a cycle to see the latest commit.

The next worst path ran from the read pointer of the reader's item queue through its LUT RAM into the parser, so the head item was given a register of its own. Then the block RAM output came through a six-way bank select in the same cycle. Each bank now has a register of its own and the select follows a cycle later. A first version of that change put the bank outputs in an unpacked array, and yosys then built the banks from LUT RAM (8,098 LUT4). Moving the read register inside each bank restored the six block RAMs. The fetch decision then drove the clock enables of all six block RAMs, so the banks now read every cycle. The start of a descriptor fetch uses a registered flag, which is safe because a descriptor fetch holds off the next one for three cycles, and the watchdog registers its loss and relink flags. The last step was a change of function: after a decode-pipeline flush the watchdog releases a link that was up before it at once, instead of holding the receive side for another 1,024-cycle count.

The before-and-after figures below come from runs of the same script on 2026-12-20 as the changes were made. The transmit unit was not changed and gave the figures of section 2 in every run.

| Step | `rgmii_rxc`, seeds 1 to 4 (MHz) | `ooc_mem_clk`, seeds 1 to 4 (MHz) |
|---|---|---|
| First run | 171.06, 166.72, 169.49, 168.52 | 133.24, 131.25, 121.68, 139.80 |
| Packer flags, length check in the header, registered room flags | 196.35, 196.77, 198.81, 205.97 | 153.40, 148.39, 146.82, 150.47 |
| Head item register | 202.35, 207.38, 200.84, 197.24 | 145.62, 153.42, 146.82, 152.49 |
| Bank registers, banks in LUT RAM | 149.37, 146.99, 153.05, 145.14 | 112.57, 116.39, 109.99, 113.82 |
| Bank registers, banks in block RAM | 199.76, 204.96, 199.96, 207.30 | 157.80, 165.56, 150.01, 156.59 |
| Banks read every cycle, registered fetch flag | 203.17, 210.44, 199.20, 196.00 | 168.07, 167.67, 165.32, 163.32 |
| Registered watchdog flags | 212.95, 203.92, 214.36, 211.91 | 173.49, 168.10, 167.98, 151.86 |
| Watchdog start state for a flush (committed RTL) | 199.48, 189.54, 188.64, 209.91 | 166.53, 171.26, 173.19, 162.58 |

A run of the last step before two case labels of the framing were merged, with the same logic, gave 168.66 to 174.28 MHz on `mem_clk`, so placement alone moves these figures by about 5 MHz.

## 4. Open

The `mem_clk` part misses 177.78 MHz on every seed, with 173.19 MHz as its best figure on the committed RTL. The block RAM output without its register bounds it near 170 MHz, whatever the logic after it. The fix is to instantiate the six DP16KD cells with `REGMODE_B = "OUTREG"` in `rtl/mac/mac_frame_buffer.sv`, which moves the 4.26 ns into the cycle before. It was not made because the primitive list `flow/ecp5_prims.sv` and the unit testbench build have no DP16KD, and every seed clears the 133.33 MHz of the design, the worst with 1.3 ns to spare. The control paths of the other seeds need their decisions registered a cycle ahead, as was done for the payload flags.

## 5. Not covered

These runs time the units alone. Their crossings into and out of `rx_clk` (the committed frame count, the reader's pair count, the link toggles and the receive reset) are timed only in the full design, where they must be listed as asynchronous. nextpnr has no input or output delay constraints, so the RGMII setup and hold at the pins are not timed here. They rest on the PHY adding the clock delay in both directions, which is an assumed board figure. Hold was not checked. The timing check was seen to fail, with exit status 1, on every run of this record. The cell-count check has not been seen to fail.
