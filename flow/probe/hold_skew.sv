// ============================================================================
// hold_skew.sv : short paths between a clock and its late copy
// ============================================================================

module hold_skew (
  input  logic clk,
  input  logic d,
  output logic q
);

  // --------------------------------------------------------------------------
  // Late copy of the clock
  // --------------------------------------------------------------------------
  // Sixteen pass-through LUTs delay the capture clock by several
  // nanoseconds, far more than the one direct hop of the data.
  logic [16:0] tap;

  assign tap[0] = clk;

  for (genvar i = 0; i < 16; i++) begin : g_delay
    (* keep *) LUT4 #(.INIT(16'hAAAA)) u_lut (
      .A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i+1])
    );
  end

  // --------------------------------------------------------------------------
  // Early launch, late capture: fails hold in the device
  // --------------------------------------------------------------------------
  logic early_launch, late_capture;

  always_ff @(posedge clk)     early_launch <= early_launch ^ d;
  always_ff @(posedge tap[16]) late_capture <= early_launch;

  // --------------------------------------------------------------------------
  // Late launch, early capture: holds in the device
  // --------------------------------------------------------------------------
  logic late_launch, early_capture;

  always_ff @(posedge tap[16]) late_launch   <= late_launch ^ d;
  always_ff @(posedge clk)     early_capture <= late_launch;

  assign q = late_capture ^ early_capture;

endmodule
