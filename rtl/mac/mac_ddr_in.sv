// ============================================================================
// mac_ddr_in.sv : double-data-rate input cells
// ============================================================================

module mac_ddr_in #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] rise,     // sampled at the rising edge
  output logic [WIDTH-1:0] fall      // sampled at the falling edge after it
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_cell
    IDDRX1F u_iddr (.D(pad[i]), .SCLK(clk), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

endmodule
