// ============================================================================
// word_cdc.sv : multi-bit value crossing by toggle handshake
// ============================================================================

module word_cdc #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_value,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_value,    // a recent src_value, never a mix
  output logic             dst_update    // one-cycle pulse on each new value
);

  // The source samples src_value, then holds it until the destination has
  // echoed the toggle back, so the held bits are stable when they are taken.
  logic             any_rst, src_side_rst, dst_side_rst;
  logic [WIDTH-1:0] hold;
  logic             req_tgl, ack_tgl, req_at_dst, ack_at_src;

  assign any_rst = src_rst | dst_rst;

  reset_sync u_src_rst (.clk(src_clk), .rst_in(any_rst), .rst_out(src_side_rst));
  reset_sync u_dst_rst (.clk(dst_clk), .rst_in(any_rst), .rst_out(dst_side_rst));

  bit_sync u_req (.clk(dst_clk), .rst(dst_side_rst), .d(req_tgl), .q(req_at_dst));
  bit_sync u_ack (.clk(src_clk), .rst(src_side_rst), .d(ack_tgl), .q(ack_at_src));

  always_ff @(posedge src_clk or posedge src_side_rst)
    if (src_side_rst) begin
      hold    <= '0;
      req_tgl <= 1'b0;
    end else if (ack_at_src == req_tgl) begin
      hold    <= src_value;
      req_tgl <= ~req_tgl;
    end

  always_ff @(posedge dst_clk or posedge dst_side_rst)
    if (dst_side_rst) begin
      ack_tgl    <= 1'b0;
      dst_value  <= '0;
      dst_update <= 1'b0;
    end else begin
      dst_update <= 1'b0;
      if (req_at_dst != ack_tgl) begin
        ack_tgl    <= req_at_dst;
        dst_value  <= hold;
        dst_update <= 1'b1;
      end
    end

endmodule
