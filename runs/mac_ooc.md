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

The figures below come from `JOBS=3 flow/ooc/mac_ooc.sh`, run on 2026-12-21 at about 01:25 UTC on the working tree on commit b2c4202 with the link-up and pipeline-reset changes of section 3. The receive clock and the transmit unit meet their targets on every seed. The `mem_clk` part meets its target on seeds 1 to 3 and misses it on seed 4 by 0.10 MHz (0.003 ns), so the script exits with status 1.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `rgmii_rxc` | 166.67 MHz | 172.50 MHz | 186.08 MHz | 191.75 MHz | 180.77 MHz |
| `ooc_mem_clk` | 177.78 MHz | 186.08 MHz | 188.86 MHz | 186.12 MHz | 177.71 MHz |
| `ooc_tx_clk` | 166.67 MHz | 191.46 MHz | 194.21 MHz | 187.20 MHz | 175.69 MHz |

The script's lines for seed 4 read as follows.

```
mac_rx seed 4: Max frequency for clock   '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 180.77 MHz (PASS at 166.69 MHz)
mac_rx seed 4: ERROR: Max frequency for clock '$glbnet$ooc_mem_clk$TRELLIS_IO_IN': 177.71 MHz (FAIL at 177.81 MHz)
mac_rx: 5 IDDRX1F cells
mac_tx: 6 ODDRX1F cells
```

The failing path of seed 4 is 5.63 ns, with 1.42 ns of logic in six LUTs and 4.21 ns of routing. It runs from framing's state through its take decision into the reader's head load and on into the reader's occupancy count. The same run on the commit itself gave 184.98, 179.73, 182.38 and 184.33 MHz on `mem_clk`, the figures of the earlier record.

The earlier record's utilization of the receive unit (1,895 LUT4, 393 carry cells, 24 LUT RAM cells, 1,849 flip-flops, 6 block RAMs) was not measured again for these changes.

## 3. Cause and fix

### 3.1 Link-up event and pipeline reset (2026-12-21)

Two top-level faults were fixed in the link watchdog. A decode pipeline reset held the receive side until a new relink count of 1,024 receive cycles had passed, so a FIRST frame sent right after the reset was lost. The clock detection, the hold and the link flag now take the MAC's register reset, and a flush restarts only the state machine, which sends `EVT_LINK_UP` at once when the link is up. The relink toggle has no reset, and a toggle at 1 gave a relink edge right after any reset. The edge is now counted only from the fourth cycle after the register reset. The end of a `DOMAIN_RESET` of `rx_clk` alone is now reported with `EVT_LINK_UP`, from a receive reset without the watchdog hold that the top level passes to the MAC.

The first version decided the link-up event in the same cycle as the hold, and its path from `lost` into the enables of the event register failed seeds 1 to 4 (165.37, 173.04, 176.03, 174.83 MHz). The event now waits in a flag of its own. The watchdog then left the worst paths, but placement moved the framing and register-block paths of section 3.2 past the target on other seeds. The command write of `MDIO_COMMAND` is now decoded at the request register. Framing's header and skip states test `item_valid` and its fixed-entry states test `out_room` instead of the shared take and emit terms, `out_room` is the top bit of the queue count, and the pending close is kept in one register (`close_open`). Each of these is the same function as before. A reader change that took the head load off the occupancy count a cycle late was tried and taken out again, because seed 2 fell to 167.14 MHz.

| Step (2026-12-21) | `ooc_mem_clk`, seeds 1 to 4 (MHz) |
|---|---|
| Commit b2c4202 | 184.98, 179.73, 182.38, 184.33 |
| Watchdog with the link-up decision in the hold cycle | 165.37, 173.04, 176.03, 174.83 |
| Link-up event from its own flag | 168.69, 183.86, 159.57, 180.21 |
| `MDIO_COMMAND` decoded at the request register | 180.64, 176.74, 174.03, 187.37 |
| Framing's fixed states on `item_valid` and `out_room` | 188.75, 171.79, 186.92, 184.74 |
| `out_room` from the top count bit | 177.34, 184.47, 185.91, 178.79 |
| Pending close in one register (working tree) | 186.08, 188.86, 186.12, 177.71 |
| Head load taken off the count a cycle late (taken out) | 177.12, 167.14, 179.89, 189.90 |

Every step changed the worst path of at least one seed, and most of them were 70 to 75 % routing. The receive side's margin is therefore within the spread of placement, and the mem part of this unit needs a register stage between framing's take decision and the reader's head load to meet its target reliably.

### 3.2 Earlier timing work (2026-12-20)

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

Seed 4 missed the `mem_clk` target by 0.10 MHz in the run of section 2. Its path, framing's take decision into the reader's head load, is the one that the reader changes of section 3.2 shortened. After the area changes of section 6 every seed meets its targets (section 6.3), but the path was not changed, and a register stage between the two (a two-entry skid buffer at the item interface) would still be the lasting fix.

## 5. Not covered

These runs time the units alone. Their crossings into and out of `rx_clk` (the committed frame count, the reader's pair count, the link toggles, the receive reset, the MAC address copy and the open-object record) are timed only in the full design, where they must be listed as asynchronous. The open-object record has no synchronizer, and it is read only after the receive clock has stopped for 1 us, which no timing run can check. nextpnr has no input or output delay constraints, so the RGMII and MDIO setup and hold at the pins are not timed here. Hold was not checked. The timing check was seen to fail, with exit status 1, on the first five runs of this record. The cell-count check has not been seen to fail. The full design was not placed and routed with these changes.

The functional changes that came with the timing steps were checked with `tb/run_unit.sh mac` (15 passed) and `tb/run_top.sh` (86 passed, 0 failed, no listed miss) on the working tree after the last step.

The changes of section 3.1 were checked with `JOBS=1 tb/run_unit.sh mac` (18 passed, 0 failed) and with `JOBS=1 tb/run_top.sh` on 30 of the 38 scenarios (188 passed, 8 listed misses, 0 failed), both on 2026-12-21 on the working tree of section 2. The generator refuses the other eight at this commit, because the model drops candidates as scan gaps in them. With the watchdog's hold on the pipeline reset again, `reset_mem_first_cycle` and `reset_dec_first_cycle` failed (object never started), and with the end of a receive reset not reported, `reset_rx_first_cycle` failed (1 event, expected 2).

## 6. Area to the budget (2026-12-21)

### 6.1 Cause

The area plan gives the MAC and framing 2,600 TRELLIS_COMB cells after packing. In the packed whole design of commit 0bc6cbe the receive and transmit units took about 3,124. The 1,210 cells reported at the level of `u_mac_rx` itself are not logic of `mac_rx_unit`, which holds one LUT. They are the cells of framing, the reader, the watchdog, the register block and the MDIO master that yosys creates after flattening these submodules, so they carry no instance name below `u_mac_rx`. With every submodule kept as its own hierarchy (section 6.4) the cells fall as shown in the table of section 6.3. The same synthesis with only the hierarchy of `make synth` puts 1,254 cells at that level, and by difference from the named cells of each submodule about 880 of them are framing's, 390 the register block's and MDIO master's, 80 the watchdog's and 10 the reader's, with the flattening saving about 110 against the sum.

The largest items were the following:

- six 32-bit receive counters in framing, each a 32-bit carry chain with its flip-flops and a 32-bit input of the register read multiplexer
- the register read multiplexer, a binary 12-way select of 32 bits
- framing's packer, which shifted each byte pair into place in a 40-bit word, and its 64-bit output queue, of which 28 bits were always zero
- the object timeout, a saturating 32-bit count with a 32-bit compare and a clear that took a LUT per bit because the count had an asynchronous reset
- compares with constants and counters of two to seven bits, which yosys puts on carry chains
- wide registers loaded from two sources (framing's received byte count and remembered object, the receive side's next commit position) and the 64-bit MDIO shift register, of which 32 bits were the fixed preamble

### 6.2 Fix

The ports of `mac_rx_unit` and `mac_tx_unit`, the register map, the events and the rates are unchanged, and every output that was registered still is. The changes are the following:

- The six counters are kept in LUT RAM in the register block with one 32-bit adder. Framing sends its increments, which collect in pending counts of 4 bits (9 bits for the drop count). Each cycle one counter, in turn or the one being read, has its pending count added and written back. A read returns that sum, so it sees every increment up to the cycle before the request register, as before. A counter not yet written since a flush reads a RAM word that is never written and holds the zero of the configuration. Requests are at least three cycles apart, because each waits for the acknowledge of the one before, so no counter waits more than nine cycles and the pending counts cannot overflow.
- The register read multiplexer is an AND-OR tree on a one-hot select. The access is made one cycle after the request register, when a counter's sum has been registered, so `reg_ack` now comes three `mem_clk` cycles after `reg_req` instead of two. The register interface allows an acknowledge in any cycle after the request.
- Framing writes payload bytes into the byte lane that they take, so no shifter is needed, and its output queue holds 36 bits. The received byte count and the timeout count take their clears on the flip-flops' own synchronous reset.
- The watchdog's object name and the transmit CRC take their presets synchronously, so the all-ones values use the flip-flops' own set input.
- Compares with constants and small counters are written as gates, the FCS check of the receive side is registered at the end of the frame, the receive side restores its write position at a bad frame instead of keeping a separate next-commit position, the MDIO master keeps only the 32 bits after the preamble, and the PAUSE transmitter counts its refresh time down from the sent quanta instead of comparing a 22-bit count.

The MAC unit suite was run after every step, and the top-level testbench after the first group of changes and on the final tree. A change of the reader's small counters was tried and taken out, because it gave six cells more.

### 6.3 Results

The table below gives TRELLIS_COMB cells per part with every submodule kept as its own hierarchy (`-nowidelut`, as in the design). Framing and the reader include their LUT RAM, and the register block includes the counter RAM.

| Part | Commit 575e051 | Working tree |
|---|---|---|
| `u_framing` | 1,161 | 709 |
| `u_receive` | 706 | 638 |
| `u_regs` without MDIO | 350 | 320 |
| `u_regs.u_mdio` | 122 | 84 |
| `u_watchdog` | 220 | 215 |
| `u_reader` | 231 | 229 |
| `u_buffer` | 78 | 78 |
| `mac_rx_unit` level and MAC address copy | 5 | 5 |
| `mac_tx_unit` | 368 | 314 |
| Total | 3,241 | 2,592 |

With only `mac_rx_unit`, `mac_rx_frame` and `mac_tx_unit` kept, as in `make synth`, the two units take 3,130 cells on the commit and 2,585 on the working tree. Packed in the whole design (`make synth`, then `nextpnr-ecp5 --pack-only` with the same count, 2026-12-21 at about 06:06 UTC), `u_mac_rx` takes 2,272 and `u_mac_tx` 314 cells, 2,586 in all, and the whole design 61,717. The netlist of `make synth` found in the build folder of the landed tree, synthesized at 03:05 UTC from a commit between 0bc6cbe and 575e051, gives 2,769 and 370 (3,139) with the same count.

The timing figures below come from `JOBS=3 flow/ooc/mac_ooc.sh` on the working tree, run on 2026-12-21 at about 05:33 UTC and again at 05:52 UTC after changes to comments only, with the same figures. Every clock meets its target on every seed. The figures of section 2 are repeated for comparison.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `rgmii_rxc`, section 2 | 166.67 MHz | 172.50 MHz | 186.08 MHz | 191.75 MHz | 180.77 MHz |
| `rgmii_rxc`, working tree | 166.67 MHz | 195.73 MHz | 199.64 MHz | 199.72 MHz | 190.99 MHz |
| `ooc_mem_clk`, section 2 | 177.78 MHz | 186.08 MHz | 188.86 MHz | 186.12 MHz | 177.71 MHz |
| `ooc_mem_clk`, working tree | 177.78 MHz | 183.42 MHz | 185.43 MHz | 186.92 MHz | 198.65 MHz |
| `ooc_tx_clk`, section 2 | 166.67 MHz | 191.46 MHz | 194.21 MHz | 187.20 MHz | 175.69 MHz |
| `ooc_tx_clk`, working tree | 166.67 MHz | 196.62 MHz | 200.16 MHz | 199.24 MHz | 187.51 MHz |

The first version of the counter RAM read its address and pending count through the slot select in the same cycle as the add, and `mem_clk` fell to 130.80 to 133.44 MHz on the four seeds. Registering the address and the pending count a cycle ahead, and the sum before the read multiplexer, fixed it. The first version of the bad-frame restore put the FCS compare into the clock enable of the write position, and `rgmii_rxc` fell to 164.55 MHz on seed 2, which the registered FCS check removed.

Two later variants were tried and taken out. With the watchdog's object name back on its asynchronous reset, seed 3 gave 177.24 MHz on `mem_clk`, and with the packer's lanes enabled by the payload state's own take term, seed 2 gave 176.43 MHz. Both paths run from framing's state or the reader's head item through the take decision, the path of section 4, so the `mem_clk` margin of this unit is still within the spread of placement.

### 6.4 Method and what was not checked

The per-part figures come from yosys (`read_slang --keep-hierarchy`, `keep_hierarchy` set on every MAC module, `synth_ecp5 -nowidelut`) on the two timing wrappers, then `nextpnr-ecp5 --pack-only` with a Python script that counts packed TRELLIS_COMB cells by instance path. The wrappers' own cells are left out. The commands were run by hand and are not part of a flow script.

The whole design was packed but not placed or routed with these changes, so the MAC's paths into the rest of the design and the floorplan region fill were not checked. Hold was not checked. The bound on the pending counts rests on the request spacing of the register interface and is not asserted in the RTL. The changes were checked on the working tree of the timing run with `tb/run_unit.sh mac` (18 passed, 0 failed), `make model-test` (65 passed, 0 failed) and `JOBS=3 tb/run_top.sh` (246 passed, 0 failed, 6 listed misses of `tb/known_failures.txt`), and with `make lint` (its Verilator and slang steps, no warning). The unit suite was seen to fail (17 passed, 1 failed) with the drop count's pending count cleared at the wrong turn, and once more (`FRAMES_DISCARDED` 13 against 10) when the turn could start at the never-written RAM word before its first reset.
