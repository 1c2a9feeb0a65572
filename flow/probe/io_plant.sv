// ============================================================================
// io_plant.sv : pin registers inside and outside their I/O cells
// ============================================================================

module io_plant (
  input  logic clk,
  input  logic in_cell,
  input  logic in_fabric,
  output logic out_cell,
  output logic out_fabric,
  inout  wire  bidir_cell,
  inout  wire  bidir_fabric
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

  // --------------------------------------------------------------------------
  // Bidirectional pins, registered as the PHY management pin
  // --------------------------------------------------------------------------
  logic cell_out, cell_release, cell_in, cell_pad_in;
  logic fabric_out, fabric_release, fabric_in, fabric_release_q, fabric_pad_in;

  OFS1P3DX u_cell_out     (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(captured),    .Q(cell_out));
  OFS1P3BX u_cell_release (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(held),        .Q(cell_release));
  IFS1P3DX u_cell_in      (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(cell_pad_in), .Q(cell_in));
  BB       u_cell_pad     (.I(cell_out), .T(cell_release), .O(cell_pad_in), .B(bidir_cell));

  // Planted: the enable register of the second pin left in the fabric
  OFS1P3DX u_fabric_out   (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(cell_in),       .Q(fabric_out));
  always_ff @(posedge clk) fabric_release_q <= cell_in;
  assign fabric_release = fabric_release_q;
  IFS1P3DX u_fabric_in    (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(fabric_pad_in), .Q(fabric_in));
  BB       u_fabric_pad   (.I(fabric_out), .T(fabric_release), .O(fabric_pad_in), .B(bidir_fabric));

endmodule
