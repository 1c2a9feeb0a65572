// ============================================================================
// hold_stage.sv : valid/ready register taking every other cycle
// ============================================================================

module hold_stage #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // One register and no multiplexer, for buses that carry a word at most
  // every other cycle. in_ready is low in reset, so no transfer is taken
  // while the stage is in reset.
  logic take;

  assign take = in_valid && in_ready;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
      in_ready  <= 1'b0;
    end else if (out_ready || !out_valid) begin
      out_valid <= 1'b0;
      in_ready  <= 1'b1;
    end

  always_ff @(posedge clk)
    if (take) out_data <= in_data;

endmodule
