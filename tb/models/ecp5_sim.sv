// ============================================================================
// ecp5_sim.sv : behavioural ECP5 cells and PLL stand-in for simulation
// ============================================================================

// The PLLs cannot be simulated, so this clock_plls takes the place of the
// one in rtl/top and hands on the clocks that the testbench makes.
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
  assign tx_clk        = tb_top.pll_tx_clk;
  assign mem_clk       = tb_top.pll_mem_clk;
  assign sdram_pin_clk = tb_top.pll_sdram_clk;
  assign dec_clk       = tb_top.pll_dec_clk;
  assign lock_tx       = tb_top.pll_locked;
  assign lock_mem      = tb_top.pll_locked;
  assign lock_dec      = tb_top.pll_locked;
endmodule

// ----------------------------------------------------------------------------
// I/O flip-flops
// ----------------------------------------------------------------------------
// Each starts from the value that configuration loads, its own set or reset
module IFS1P3DX (input CD, D, SP, SCLK, output reg Q = 1'b0);
  parameter GSR = "ENABLED";
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module IFS1P3BX (input PD, D, SP, SCLK, output reg Q = 1'b1);
  parameter GSR = "ENABLED";
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

module OFS1P3DX (input CD, D, SP, SCLK, output reg Q = 1'b0);
  parameter GSR = "ENABLED";
  always @(posedge SCLK or posedge CD)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
endmodule

module OFS1P3BX (input PD, D, SP, SCLK, output reg Q = 1'b1);
  parameter GSR = "ENABLED";
  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;
endmodule

// ----------------------------------------------------------------------------
// Bidirectional buffer
// ----------------------------------------------------------------------------
module BB (input I, T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
