// ============================================================================
// mac_ddr_out.sv : double-data-rate output cells
// ============================================================================

module mac_ddr_out #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] first,    // driven while clk is high
  input  logic [WIDTH-1:0] second,   // driven while clk is low
  output logic [WIDTH-1:0] pad
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_cell
    ODDRX1F u_oddr (.SCLK(clk), .RST(1'b0), .D0(first[i]), .D1(second[i]), .Q(pad[i]));
  end

endmodule
