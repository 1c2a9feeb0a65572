// ============================================================================
// reset_plant.sv : one clock's reset asserting another clock's logic
// ============================================================================

module reset_plant (
  input  logic clk_a,
  input  logic clk_b,
  output logic q
);

  logic toggle, rst_a, rst_b, bare;

  // clk_a's reset comes from a register of its own clock, so the plant
  // needs no reset pin
  always_ff @(posedge clk_a) toggle <= !toggle;

  reset_sync u_rst_a (.clk(clk_a), .rst_in(toggle), .rst_out(rst_a));

  // Planted: a clk_b synchronizer asserted by clk_a's reset, whose output a
  // plain clk_b register reads between its clock edges
  reset_sync u_rst_b (.clk(clk_b), .rst_in(rst_a), .rst_out(rst_b));

  always_ff @(posedge clk_b) bare <= !rst_b;

  assign q = bare;

endmodule
