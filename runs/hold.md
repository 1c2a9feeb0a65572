# Hold, Removal and Crossing Checks

## 1. What nextpnr-ecp5 checks

nextpnr-ecp5 0.11.1 runs a minimum-delay analysis after routing and prints a
`Hold/min time violations` section when it finds a violation. Two planted
designs under `flow/probe/` were placed and routed with
`flow/probe/run_probes.sh` on 2026-12-20 (working tree, seed 1, the
probes' own LPF `flow/probe/hold.lpf`) to find out what that analysis covers.

`hold_skew.sv` clocks two flip-flops from the clock pin and two from a copy
of the clock delayed by sixteen pass-through LUTs. One path runs from the
early clock to the late clock over one short net, so in the device the new
data reaches the capturing flip-flop about 7 ns before its clock edge and
hold fails. The other path runs from the late clock to the early clock,
which holds by the same margin. nextpnr flags the safe path and passes the
failing one:

```
Info: Clock to clock delay posedge clk$TRELLIS_IO_IN -> posedge tap[16]          : 2.88 ns
ERROR: Hold/min time violation for path 'posedge tap[16]' -> 'posedge clk$TRELLIS_IO_IN':
Info: clk-to-clk -2.88 -2.88 Net  (74,2) -> (75,2)
Info:   clk-skew -3.26 -6.14 Net  (74,2) -> (75,2)
Info:   clk-to-q  0.33 -5.82 Source late_launch_TRELLIS_FF_Q.Q
Info:    routing  0.38 -5.43 Net late_launch (74,2) -> (75,2)
Info:       hold -0.23 -5.67 Source early_capture_TRELLIS_FF_Q.M
```

The clock-to-clock delay and the clock routing skew are added to the data
arrival, so a late capture clock is counted as late data. That sign is
right for neither setup nor hold. The same run reports a setup failure of
-347 MHz on the safe path.

`hold_pll.sv` launches on CLKOP of one PLL and captures on CLKOS, set 45
degrees later at 100 MHz. nextpnr treats the two outputs as unrelated
clocks, so the path is listed (`Max delay posedge clk_main -> posedge
clk_late: 0.76 ns`) and checked for neither setup nor hold.

In the routed design every clock runs on a global buffer, and nextpnr gives
every arc from a global buffer to a clock pin a delay of zero (`(0:0:0)` in
the SDF of all four 6a0f2a4 routes). Its hold analysis of the design
therefore compares only clock-to-output plus data delay with the hold time.
It reported no hold violation on any of the four seeds. The sign error has
no effect there, because the modelled skew is zero, and for the same reason
nothing about real clock skew can be learnt from it.

## 2. Check

`scripts/check_hold.py` makes its own hold and removal check from the
routed delays. It reads the SDF that nextpnr writes for the routed design,
traces every clock pin back through the global buffer to its PLL output or
clock pin, and for every pin with a setup and hold check (data, clock
enable, local reset, I/O cell and block RAM inputs) compares the earliest
arrival from its own clock with the capture clock insertion plus the hold
time. Arrivals and requirements are taken in one corner at a time (all
minimum, then all maximum values of the speed grade), with no derate. Paths
between different clocks are left to the crossing check.

The check fails on a violation, on a hold violation in nextpnr's own
report, on a clock pin whose root is not a listed clock, on a listed clock
without checked pins, on a missing SDF or log, on a log without its timing
section, on any SDF line it cannot parse and on an SDF whose groups do not
all close, as in a file cut short at a line end. A copy of the routed SDF
of `flow/probe/setup_plant.sv` cut at half its lines stops it (`make
check-probes`, working tree of `17ab5ca`, 2026-12-21). On the planted skew
it fails as it should:

```
domain      checked  violations  worst slack ns  corner  worst pin
clk               4           1          -7.766  max     late_capture_TRELLIS_FF_Q/M
check_hold: clk: hold violated at late_capture_TRELLIS_FF_Q/M, slack -7.766 ns
```

The kept routes of commit `6a0f2a4` have no SDF, so one was written from
each routed JSON without placing or routing again (87 s each):

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json pnr/heapN/routed.json \
  --no-pack --no-place --no-route --sdf routed.sdf
```

The SDF written this way was compared line for line with the one written
during routing on the probe, and the two hold the same arcs.

## 3. Result

The check ran on the four routes of commit `6a0f2a4` on 2026-12-20 with
`python3 scripts/check_hold.py <run> --csv <run>/hold.csv`, about 30 s each.
Every pin meets hold in both corners on every seed. The table gives the
worst slack of each clock (ns, minimum corner) and the pins checked.

| Clock | Pins | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx_clk | 786 | 0.394 | 0.396 | 0.394 | 0.394 |
| tx_clk | 782 | 0.396 | 0.396 | 0.394 | 0.396 |
| mem_clk | 8,964 | 0.394 | 0.394 | 0.394 | 0.394 |
| dec_clk | 71,540 | 0.394 | 0.394 | 0.394 | 0.317 |
| host_clk | 4,540 | 0.394 | 0.394 | 0.394 | 0.394 |

The common figure of 0.394 ns is one flip-flop feeding the next over the
slice's direct input (clock-to-output 0.329 ns, hold 0.196 ns, shortest
route about 0.26 ns). The 0.317 ns of seed 4 is a block RAM address input
of lane 1's fetch buffer. Before this record hold was listed as not reported
and unchecked.

## 4. Crossing check

`scripts/check_timing.py` keeps its clock-target table and now finds the
crossings itself from the same SDF and the routed JSON. The detailed
report of nextpnr cannot be used for this, because each of its net entries
names the launch clock of its first endpoint only, so an endpoint reached
from two clocks is listed without saying which figure belongs to which.

The check marks every pin with the clocks that reach it, forward from
register outputs, pins and PLL lock outputs. A pin with a setup check that
is reached from another clock is a crossing endpoint, and the check walks
back from it to each launching register with the least and greatest routed
delay. The LUT RAM of a FIFO has no arc from its write clock to its output
in the model, so its output is taken as launched by the write clock with
no delay, and a block RAM written and read in two clocks is listed by its
two clock pins. Each crossing is then classified by the always block of the
capturing and the launching register, which the `src` attribute of each
cell names, and bounded as the specification's crossing table requires.
The RTL tree that was routed is given with `--rtl-root`, and a `src` line
that is not an always block in that tree stops the check.

The planted design `flow/probe/cross_plant.sv` captures one register in a
second clock through `bit_sync` and once more with no synchronizer. The
check classifies the first and fails on the second:

```
synchronizer first stage       1          1          2.07             7.93
unclassified                   1          1          2.40             none
check_timing: unclassified crossing clk_a->clk_b: launch_TRELLIS_FF_Q/Q -> bare_TRELLIS_FF_Q/M (no crossing cell)
```

The bounds were seen to fail by giving the check an impossible period for
`mem_clk` on seed 1 (`--period mem_clk=0.5`). It then reports 118 errors,
among them 6 Gray pointers, 68 handshake captures, 19 FIFO storage reads and
19 synchronizer paths, for example:

```
check_timing: Gray pointer u_event_fifo.rd_gray_meta: bit skew 0.51 ns over 0.50 ns
```

## 5. Crossing result

The check ran on the four routes of commit `6a0f2a4` on 2026-12-20 with
`python3 scripts/check_timing.py <run> --rtl-root <tree of 6a0f2a4>
--crossings <run>/crossings.csv`, about 30 s each. Every seed has 598
crossing paths into 529 endpoints, where the first version of the check
reported 304 unsynchronized endpoints. The table gives the paths of each
class and the worst figure over the four seeds. Each bound is the period of
the capturing clock, or for a Gray pointer the shorter of the two periods,
so the tightest is 7.50 ns (`mem_clk`).

| Class | Paths | Worst over seeds 1 to 4 | Its bound (ns) |
|---|---|---|---|
| Synchronizer first stage | 39 | path of 4.97 ns from a register | 7.50 |
| Gray pointer | 106 (12 pointers) | bit skew 1.00 ns (`u_scan_fifo.wr_gray_meta`, seed 4) | 7.50 |
| FIFO storage, LUT RAM | 66 | read path 3.05 ns | 7.50 |
| FIFO storage, block RAM | 12 RAMs | no routed path | |
| Handshake data | 276 | settled 2.14 ns after the launch edge | 7.50 |
| Reset synchronizer | 108 | 12.31 ns | none |
| Unclassified | 3 | `led[1]` | |

Every seed fails on the same three paths. `led[1]` shows that all three
PLLs are locked, and it is the AND of the three lock outputs taken straight
into the `mem_clk` output register of the pin, with no synchronizer and no
row in the crossing table. The indicator only drives an LED, but the check
fails on it until the lock outputs pass through `bit_sync` or the table
gets a row for it.

25 paths into synchronizer first stages pass through logic in their source
clock and are listed by the check without failing it. The status bits of
the STATUS register are ORs of reset sources, pin and PLL lock. The segment
queue flag `seg_queue_high` is decoded from the arbiter's queue counters
(`u_queue_high_to_mem`), so a glitch of the decode can be sampled for one
cycle. Both are levels that the far side samples again, but registering
`seg_queue_high` in `dec_clk` would remove the glitch.

All three checks also ran on a route of the landing RTL (working tree at
`84980b1`, `make pnr SEED=1`, finished 23:16 on 2026-12-20), a folder
without an SDF, which the checks wrote first. Hold is met on 87,394 pins
with a worst slack of 0.394 ns. There are 599 crossing paths into 530
endpoints, the worst Gray pointer skew is 0.62 ns, and the same three
`led[1]` paths are the only unclassified ones. All 109 pin registers are
in their I/O cells.

The following table compares the checks of the four `6a0f2a4` routes
before and after these checks.

| Check | Before | After |
|---|---|---|
| Hold | not reported by nextpnr, unchecked | 86,612 pins per seed, worst slack 0.317 ns, no violation |
| Crossings | 535 listed paths, 304 reported as unsynchronized | 598 paths into 529 endpoints, all but `led[1]` classified and within their bounds |
| Pin registers | not checked | 109 of 109 ports in their I/O cells (`runs/io_timing.md`) |

## 6. Unchecked

- The global clock network. nextpnr models it with no delay and no skew, so
  every slack above is what is left for the real skew between two pins of
  one global clock. That skew has not been compared with the device's
  figure.
- The pad side of the I/O registers. nextpnr has no timing arc from a pad
  to an input register or from an output register to its pad, and its I/O
  cell values are fixed model figures (setup 0.1 ns, hold 0, clock to
  output 0.5 ns). The pins are covered by the budgets in
  `runs/io_timing.md`.
- The relation between CLKOP and CLKOS of PLL B. Only the output DDR cell of
  `sdram_clk` runs on CLKOS, and its data inputs are constants.
- On-chip variation. The minimum and maximum values of the speed grade are
  used as two corners, with no derate inside a corner.
- Paths between clocks, which have no hold relation because the clocks are
  asynchronous. The crossing check bounds them.
- The crossing classes rest on the structure of the cells in `rtl/common`
  (a capture two edges after the first edge that can see a toggle or
  pointer). A change to that structure must change the rules in
  `scripts/check_timing.py`. The rules match blocks by file and signal, so
  a handshake capture fed from another instance of the same cell would
  still be accepted.
- The write-to-output time of the LUT RAM is not in nextpnr's model. The
  bound of one spare period covers it but was not measured.
- Pins with no setup check in the model (pad buffers, PLL control inputs
  and carry inputs of unused carry outputs) are no endpoints. In the
  routed design every such pin is a pad, a PLL input tied to a constant or
  a carry input.
