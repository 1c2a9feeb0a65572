// ============================================================================
// clock_plls.sv : three PLLs from the 25 MHz oscillator
// ============================================================================

module clock_plls (
  input  logic osc_clk,
  output logic tx_clk,
  output logic mem_clk,
  output logic sdram_pin_clk,
  output logic dec_clk,
  output logic lock_tx,
  output logic lock_mem,
  output logic lock_dec
);

  // --------------------------------------------------------------------------
  // Settings                 ref div  fb div  out div  VCO
  // --------------------------------------------------------------------------
  // PLL A  tx   125 MHz         1       5        5      625 MHz
  // PLL B  mem  133.33 MHz      3      16        5      666.7 MHz
  // PLL C  dec  90 MHz          5      18        7      630 MHz
  pll_ecp5 #(.CLKI_DIV(1), .CLKFB_DIV(5),  .CLKOP_DIV(5), .CLKOP_CPHASE(2))
    u_pll_tx  (.clk_in(osc_clk), .clk_out(tx_clk),  .clk_shift(), .locked(lock_tx));

  // CLKOS lags CLKOP by 2.625 ns (126 degrees) for the SDRAM clock pin, which
  // centres read capture over the assumed 3 to 6 ns board and access delay
  pll_ecp5 #(.CLKI_DIV(3), .CLKFB_DIV(16), .CLKOP_DIV(5), .CLKOP_CPHASE(2),
             .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(3), .CLKOS_FPHASE(6))
    u_pll_mem (.clk_in(osc_clk), .clk_out(mem_clk), .clk_shift(sdram_pin_clk), .locked(lock_mem));

  pll_ecp5 #(.CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(7), .CLKOP_CPHASE(3))
    u_pll_dec (.clk_in(osc_clk), .clk_out(dec_clk), .clk_shift(), .locked(lock_dec));

endmodule

// ============================================================================
// pll_ecp5 : one EHXPLLL with CLKOP feedback
// ============================================================================

module pll_ecp5 #(
  parameter int    CLKI_DIV     = 1,
  parameter int    CLKFB_DIV    = 1,
  parameter int    CLKOP_DIV    = 1,
  parameter int    CLKOP_CPHASE = 0,
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS_FPHASE = 0
) (
  input  logic clk_in,
  output logic clk_out,
  output logic clk_shift,
  output logic locked
);

  (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (CLKI_DIV),
    .CLKFB_DIV       (CLKFB_DIV),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (CLKOP_DIV),
    .CLKOP_CPHASE    (CLKOP_CPHASE),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    (CLKOS_ENABLE),
    .CLKOS_DIV       (CLKOP_DIV),
    .CLKOS_CPHASE    (CLKOS_CPHASE),
    .CLKOS_FPHASE    (CLKOS_FPHASE),
    .FEEDBK_PATH     ("CLKOP")
  ) u_pll (
    .CLKI        (clk_in),
    .CLKFB       (clk_out),
    .CLKOP       (clk_out),
    .CLKOS       (clk_shift),
    .LOCK        (locked),
    .RST         (1'b0),
    .STDBY       (1'b0),
    .PHASESEL0   (1'b0),
    .PHASESEL1   (1'b0),
    .PHASEDIR    (1'b1),
    .PHASESTEP   (1'b1),
    .PHASELOADREG(1'b1),
    .PLLWAKESYNC (1'b0),
    .ENCLKOP     (1'b0),
    .ENCLKOS     (1'b0),
    .ENCLKOS2    (1'b0),
    .ENCLKOS3    (1'b0),
    .CLKOS2      (),
    .CLKOS3      (),
    .INTLOCK     (),
    .REFCLK      (),
    .CLKINTFB    ()
  );

endmodule
