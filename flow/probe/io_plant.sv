// ============================================================================
// io_plant.sv : pin registers inside and outside their I/O cells
// ============================================================================

module io_plant (
  input  logic clk,
  input  logic in_cell,
  input  logic in_fabric,
  output logic out_cell,
  output logic out_fabric
);

  logic captured, held;

  // --------------------------------------------------------------------------
  // Registers in the I/O cells
  // --------------------------------------------------------------------------
  IFS1P3DX u_in  (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(in_cell),  .Q(captured));
  OFS1P3DX u_out (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(captured), .Q(out_cell));

  // --------------------------------------------------------------------------
  // Planted: pin registers left in the fabric
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) held <= in_fabric;
  always_ff @(posedge clk) out_fabric <= held;

endmodule
