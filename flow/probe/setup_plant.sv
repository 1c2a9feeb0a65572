// ============================================================================
// setup_plant.sv : failing setup paths from two units into a third
// ============================================================================

module setup_source (
  input  logic       clk,
  input  logic       d,
  output logic [7:0] launch
);

  always_ff @(posedge clk) launch <= {launch[6:0], d};

endmodule


// Each bit passes 24 kept LUTs, at least 4.3 ns of cell delay alone, so
// every capture fails at 250 MHz wherever the placer puts the chain.
module setup_sink (
  input  logic       clk,
  input  logic [7:0] first,
  input  logic [7:0] second,
  output logic [7:0] capture
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic [24:0] tap;

    (* keep *) LUT4 #(.INIT(16'h6666)) u_mix (
      .A(first[b]), .B(second[b]), .C(1'b0), .D(1'b0), .Z(tap[1])
    );

    for (genvar i = 1; i < 24; i++) begin : g_chain
      (* keep *) LUT4 #(.INIT(16'hAAAA)) u_lut (
        .A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i+1])
      );
    end

    always_ff @(posedge clk) capture[b] <= tap[24];
  end

endmodule


// One direct hop per bit, far inside the period
module setup_near (
  input  logic       clk,
  input  logic [7:0] launch,
  output logic [7:0] capture
);

  always_ff @(posedge clk) capture <= ~launch;

endmodule


module setup_plant (
  input  logic clk,
  input  logic d,
  input  logic e,
  output logic q
);

  logic [7:0] first, second, far, near;

  setup_source u_source (.clk(clk), .d(d), .launch(first));
  setup_source u_other  (.clk(clk), .d(e), .launch(second));
  setup_sink   u_sink   (.clk(clk), .first(first), .second(second), .capture(far));
  setup_near   u_near   (.clk(clk), .launch(first), .capture(near));

  assign q = ^far ^ ^near;

endmodule
