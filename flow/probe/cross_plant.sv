// ============================================================================
// cross_plant.sv : one synchronized and one bare clock crossing
// ============================================================================

module cross_plant (
  input  logic clk_a,
  input  logic clk_b,
  output logic q
);

  logic launch, synced, bare;

  always_ff @(posedge clk_a) launch <= !launch;

  bit_sync u_sync (.clk(clk_b), .rst(1'b0), .d(launch), .q(synced));

  // Planted: the same register captured in clk_b with no synchronizer. The
  // inversion keeps it from being merged with the synchronizer's first stage.
  always_ff @(posedge clk_b) bare <= !launch;

  assign q = synced ^ bare;

endmodule
