// ============================================================================
// lane_mux.sv : slice multiplexers for the symbol loop
// ============================================================================

// LUT mapping does not build the loop's wide selects from the slice
// multiplexers (PFUMX, L6MUX21), so they are placed by hand. A 4:1 select
// then costs one slice and no route between its levels, and an 8:1 select
// two slices of one block.

// ----------------------------------------------------------------------------
// 4:1 select
// ----------------------------------------------------------------------------
module lane_mux4 (
  input  logic [3:0] data,
  input  logic [1:0] select,
  output logic       out
);
`ifdef SYNTHESIS
  logic low, high;

  LUT4 #(.INIT(16'hCACA)) u_low  (.A(data[0]), .B(data[1]), .C(select[0]), .D(1'b0), .Z(low));
  LUT4 #(.INIT(16'hCACA)) u_high (.A(data[2]), .B(data[3]), .C(select[0]), .D(1'b0), .Z(high));
  PFUMX u_mux (.ALUT(high), .BLUT(low), .C0(select[1]), .Z(out));
`else
  assign out = data[select];
`endif
endmodule

// ----------------------------------------------------------------------------
// 8:1 select
// ----------------------------------------------------------------------------
// The pair selects are left to LUT mapping, so that the mapper sees the
// table read in its timing. Each pair feeds only its own PFUMX. The 4:1
// selects above instantiate their LUT4s, because a shifter's neighbouring
// bits share pair functions, and a LUT shared by two PFUMX cannot be packed.
module lane_mux8 (
  input  logic [7:0] data,
  input  logic [2:0] select,
  output logic       out
);
`ifdef SYNTHESIS
  logic [3:0] pair;
  logic [1:0] half;

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair[i] = select[0] ? data[2*i+1] : data[2*i];
  end
  PFUMX   u_low  (.ALUT(pair[1]), .BLUT(pair[0]), .C0(select[1]), .Z(half[0]));
  PFUMX   u_high (.ALUT(pair[3]), .BLUT(pair[2]), .C0(select[1]), .Z(half[1]));
  L6MUX21 u_top  (.D0(half[0]), .D1(half[1]), .SD(select[2]), .Z(out));
`else
  assign out = data[select];
`endif
endmodule

// ----------------------------------------------------------------------------
// Loop count bit
// ----------------------------------------------------------------------------
// out = go ? (mode ? distance : literal) | slow : slow, in one slice
module lane_count_bit (
  input  logic literal,
  input  logic distance,
  input  logic mode,
  input  logic go,
  input  logic slow,
  output logic out
);
`ifdef SYNTHESIS
  logic table_bit, slow_bit;

  LUT4 #(.INIT(16'hFFCA)) u_table (.A(literal), .B(distance), .C(mode), .D(slow), .Z(table_bit));
  LUT4 #(.INIT(16'hAAAA)) u_slow  (.A(slow), .B(1'b0), .C(1'b0), .D(1'b0), .Z(slow_bit));
  PFUMX u_mux (.ALUT(table_bit), .BLUT(slow_bit), .C0(go), .Z(out));
`else
  assign out = (go && (mode ? distance : literal)) || slow;
`endif
endmodule

// ----------------------------------------------------------------------------
// Long-code test of the loop
// ----------------------------------------------------------------------------
// out = go && the kind of the selected root entry is a long code (3'b100)
module lane_kind_long (
  input  logic [2:0] literal,
  input  logic [2:0] distance,
  input  logic       mode,
  input  logic       go,
  output logic       out
);
`ifdef SYNTHESIS
  logic literal_long, distance_long;

  LUT4 #(.INIT(16'h0200)) u_literal  (.A(literal[2]),  .B(literal[1]),  .C(literal[0]),  .D(go), .Z(literal_long));
  LUT4 #(.INIT(16'h0200)) u_distance (.A(distance[2]), .B(distance[1]), .C(distance[0]), .D(go), .Z(distance_long));
  PFUMX u_mux (.ALUT(distance_long), .BLUT(literal_long), .C0(mode), .Z(out));
`else
  assign out = go && (mode ? distance : literal) == 3'b100;
`endif
endmodule
