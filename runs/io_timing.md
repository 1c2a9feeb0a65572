# I/O Timing: Pin Registers and Interface Budgets

## 1. Pin registers

`scripts/check_io.py` reads the routed JSON and checks for every port of
`constr/pins.csv` that its registers sit in the pin's I/O cell. An input
pad must feed only its own I/O logic cell, which must use its input
register or input DDR cell. An output pad must be driven from the I/O
logic cell's output register or output DDR cell, never from the fabric, and
a bidirectional pad must also take its enable from the I/O cell's tristate
register. The PHY management pins are checked in the same way (`phy_mdc`
from OFS1P3DX, `phy_mdio` from OFS1P3DX, OFS1P3BX and IFS1P3DX). Only the
clock pins and the two asynchronous reset inputs are exempt, and the check
confirms that a clock pin feeds only global buffers or PLLs. The check fails
on a port that is not in the routed design, on an exemption it does not
know, on a pin list without its columns and on a missing netlist.

It ran in `make check-seeds` on the four routes of commit `c6d8128` on
2026-12-21. On every seed the 111 ports that need a register have it in the
I/O cell and 5 are exempt:

```
host_data[0]      inout      input register, output register, enable register
phy_mdc           output     output register
phy_mdio          inout      input register, output register, enable register
rgmii_rxd[0]      input      input DDR
rgmii_txc         output     output DDR
sdram_a[0]        output     output register
111 ports checked, 5 exempt
check_io: 0 errors
```

On the planted design `flow/probe/io_plant.sv`, which keeps one input
register, one output register and the enable register of one bidirectional
pin in the fabric, it fails on exactly those three pins and passes the
bidirectional pin whose registers are all in its I/O cell
(`make check-probes`, 2026-12-21):

```
in_fabric         input      NONE  FAIL
out_fabric        output     NONE  FAIL
bidir_cell        inout      input register, output register, enable register
bidir_fabric      inout      output register  FAIL
check_io: bidir_fabric: output enable comes from the fabric
check_io: bidir_fabric: output enable is not registered in the I/O cell
```

A routed copy of the whole design with the MDIO enable register in the
fabric fails in the same way (`runs/full_design.md` Section 12.3).

## 2. Routed figures

The same script prints the figures of the I/O cells from the SDF of the
routed design. They are the same on all four seeds of `6a0f2a4`, because
nextpnr-ecp5 0.11.1 describes the I/O cells and the clock network with
fixed values. Only the fabric paths into and out of the I/O cells change
between seeds, and those are timed as ordinary paths of each clock.

| Figure | RGMII receive | RGMII transmit | SDRAM | Host bridge |
|---|---|---|---|---|
| Clock | rx_clk (pin) | tx_clk (PLL A) | mem_clk, sdram_clk (PLL B) | host_clk (pin) |
| Clock source to global buffer (ns) | 0.25 | 0.15 | 0.15 | 0.25 |
| Global buffer to I/O cell (ns) | 0 | 0 | 0 | 0 |
| Pad to I/O cell (ns) | 0.05 | | 0.05 | 0.05 |
| I/O register setup, hold (ns) | none | 0.10, 0 | 0.10, 0 | 0.10, 0 |
| I/O cell to pad (ns) | | 0.10 | 0.05 to 0.10 | 0.05 to 0.10 |
| Fabric to I/O cell, worst seed (ns) | | 2.73 | 2.56 | 2.11 |

nextpnr has no arc for the input or output buffer of a pad, none for the
global network, none from an output register's clock to its pad, and no
setup or hold check at all on the input DDR cells. Every budget below
therefore rests on these model values plus the assumed figures marked (A),
and the unmodelled device delays are named in each case.

## 3. Budgets

For an input, the window needed at the pin is the register setup plus the
pad-to-cell delay less the clock path (setup), and the register hold less
the pad-to-cell delay plus the clock path (hold). For an output, the pin
clock-to-output is the clock path plus the cell-to-pad delay. The table
gives each budget from the seed 1 figures.

| Interface | Available at the pins | Needed by the routed cells | Margin (ns) |
|---|---|---|---|
| RGMII receive | PHY data valid 1.2 ns each side of every `rgmii_rxc` edge (A), trace mismatch 0.1 ns (A): setup 1.1, hold 1.1 | setup -0.20, hold 0.20 | setup 1.30, hold 0.90 |
| RGMII transmit | PHY with its own delay takes `rgmii_txc` to data skew within 0.5 ns (A), trace mismatch 0.1 ns (A): 0.4 ns of skew | skew between two output DDR pins 0 | 0.40 |
| SDRAM commands and write data | `sdram_clk` 2.625 ns after the launch edge (PLL B phase), SDRAM tIS 1.5 ns and tIH 0.8 ns (A), trace mismatch 0.2 ns (A): setup 0.93, hold 3.88 | skew between output register and output DDR pins 0 | setup 0.93, hold 3.88 |
| SDRAM read data | tAC 5.4 ns, tOH 2.7 ns (A), clock out, traces and input buffer D = 3.0 to 6.0 ns (A), capture at the fourth edge: setup 6.975 - D, hold D - 2.175 | setup 0.00, hold 0.10 | setup 0.98, hold 0.73 |
| Host inputs | host output valid 1.0 to 6.0 ns after its edge (A), trace mismatch 0.2 ns (A): setup 3.8, hold 0.8 | setup -0.10, hold 0.20 | setup 3.90, hold 0.60 |
| Host outputs | host setup 3.0 ns, hold 0.5 ns (A), flight 0.3 to 1.0 ns each way (A): clock-to-output at most 5.0, at least -0.1 | clock-to-output 0.35 | setup 4.65, hold 0.45 |

Each margin is what is left for the delays that nextpnr does not model.
Where the clock comes in on a pin (RGMII receive, host), the input buffer of
the clock pin and the global network add to the hold needed at the input
pins, one for one. The RGMII receive hold margin of 0.90 ns and the host
input hold margin of 0.60 ns are therefore the most the device's
pin-to-register hold figure may exceed the modelled 0.20 ns by. Where data
and clock leave through the same kind of output cell on the same bank
(RGMII transmit, SDRAM commands), the unmodelled delays cancel except for
the difference between two pins of the bank. For SDRAM read data the
difference between the `mem_clk` and `sdram_clk` global paths counts
against the 0.73 ns hold margin.

## 4. Unchecked

- The device's own figures for input and output buffers, the global clock
  network and the I/O registers' clock-to-output were not compared with
  the margins above. They are the main open item of these budgets, most of
  all for the hold of the RGMII receive and host inputs.
- Every figure marked (A). The PHY, SDRAM and host figures must be replaced
  by those of the parts fitted, and the board figures by the layout.
- The phase error between CLKOP and CLKOS of PLL B, and the duty cycle of
  `rgmii_rxc`, which sets the half-cycle windows of the input DDR cells.
- The RGMII receive window is set by the PHY's internal delay (RGMII-ID
  mode), which the design assumes is enabled.
