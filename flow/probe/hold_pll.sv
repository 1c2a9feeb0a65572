// ============================================================================
// hold_pll.sv : path between two phases of one PLL
// ============================================================================

module hold_pll (
  input  logic clk,
  input  logic d,
  output logic q
);

  // --------------------------------------------------------------------------
  // PLL, 100 MHz on both outputs, CLKOS 45 degrees late
  // --------------------------------------------------------------------------
  // With the shift, a path from CLKOP to CLKOS has 1.25 ns for setup, so a
  // timer that knows the phase must flag it.
  logic clk_main, clk_late, locked;

  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (4),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (6),
    .CLKOP_CPHASE    (5),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (6),
    .CLKOS_CPHASE    (5),
    .CLKOS_FPHASE    (6),
    .FEEDBK_PATH     ("CLKOP")
  ) u_pll (
    .CLKI(clk), .CLKFB(clk_main), .CLKOP(clk_main), .CLKOS(clk_late), .LOCK(locked),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1),
    .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOS2(), .CLKOS3(),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // --------------------------------------------------------------------------
  // Launch on CLKOP, capture on CLKOS
  // --------------------------------------------------------------------------
  logic launch, capture;

  always_ff @(posedge clk_main) launch  <= launch ^ d;
  always_ff @(posedge clk_late) capture <= launch;

  assign q = capture & locked;

endmodule
