// ============================================================================
// skid_stage.sv : valid/ready register slice with a skid register
// ============================================================================

module skid_stage #(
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

  logic             skid_valid, advance, park;
  logic [WIDTH-1:0] skid_data;

  assign advance = out_ready || !out_valid;
  assign park    = in_valid && in_ready && !advance;

  // in_ready is a register of its own, low in reset, so no transfer is
  // taken while the stage is in reset
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else if (advance) begin
      out_valid  <= (in_valid && in_ready) || skid_valid;
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else if (park) begin
      skid_valid <= 1'b1;
      in_ready   <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (advance) out_data  <= skid_valid ? skid_data : in_data;
    if (park)    skid_data <= in_data;
  end

endmodule
