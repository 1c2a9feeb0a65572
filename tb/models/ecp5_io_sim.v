// ============================================================================
// ecp5_io_sim.v : TRELLIS_IO pad model for Verilator netlist runs
// ============================================================================

// Listed ahead of the yosys cell models, whose version tests T against z,
// which Verilator cannot evaluate at a top-level pin.
module TRELLIS_IO (
  inout  B,
  input  I,
  input  T,
  output O
);
  parameter DIR = "INPUT";

  generate
    if (DIR == "INPUT") begin : g_in
      assign B = 1'bz;
      assign O = B;
    end else if (DIR == "OUTPUT") begin : g_out
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else begin : g_bidir
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule
