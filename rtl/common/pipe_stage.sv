// ============================================================================
// pipe_stage.sv : valid and data register for a long bus
// ============================================================================

module pipe_stage #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  // Copies of one stage share their inputs, so synthesis would merge them
  // into one register and undo the fan-out tree. keep holds each copy.
  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= in_valid;

  (* keep *)
  always_ff @(posedge clk)
    out_data <= in_data;

endmodule
