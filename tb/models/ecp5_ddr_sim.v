// ============================================================================
// ecp5_ddr_sim.v : behavioural IDDRX1F and ODDRX1F
// ============================================================================

// Q0 is the rising-edge sample and Q1 the falling-edge sample that follows
// it; both change at the next rising edge.
module IDDRX1F (input D, SCLK, RST, output reg Q0, Q1);
  parameter GSR = "ENABLED";
  reg rise, fall;
  always @(posedge SCLK) rise <= D;
  always @(negedge SCLK) fall <= D;
  always @(posedge SCLK) begin
    Q0 <= rise;
    Q1 <= fall;
  end
endmodule

// D0 goes out while SCLK is high, D1 while it is low
module ODDRX1F (input SCLK, RST, D0, D1, output Q);
  parameter GSR = "ENABLED";
  reg d0, d1;
  always @(posedge SCLK) begin
    d0 <= D0;
    d1 <= D1;
  end
  assign Q = SCLK ? d0 : d1;
endmodule

