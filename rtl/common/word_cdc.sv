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
  // A reset of either side holds both, and the destination returns to 0.
  // The toggles and the held value have no asynchronous reset, so neither
  // side sees the other's registers change between its own clock edges.
  logic             src_held, src_clear, dst_held, dst_clear;
  logic [WIDTH-1:0] hold;
  logic             req_tgl, ack_tgl, req_at_dst, ack_at_src;

  reset_link u_reset_link (
    .lead_clk  (src_clk), .lead_rst  (src_rst), .lead_held  (src_held), .lead_clear  (src_clear),
    .follow_clk(dst_clk), .follow_rst(dst_rst), .follow_held(dst_held), .follow_clear(dst_clear)
  );

  bit_sync u_req (.clk(dst_clk), .rst(dst_rst), .d(req_tgl), .q(req_at_dst));
  bit_sync u_ack (.clk(src_clk), .rst(src_rst), .d(ack_tgl), .q(ack_at_src));

  always_ff @(posedge src_clk)
    if (src_clear) begin
      hold    <= '0;
      req_tgl <= 1'b0;
    end else if (!src_held && ack_at_src == req_tgl) begin
      hold    <= src_value;
      req_tgl <= ~req_tgl;
    end

  always_ff @(posedge dst_clk)
    if (dst_clear) ack_tgl <= 1'b0;
    else if (!dst_held && req_at_dst != ack_tgl) ack_tgl <= req_at_dst;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      dst_value  <= '0;
      dst_update <= 1'b0;
    end else if (dst_held) begin
      dst_value  <= '0;
      dst_update <= 1'b0;
    end else begin
      dst_update <= 1'b0;
      if (req_at_dst != ack_tgl) begin
        dst_value  <= hold;
        dst_update <= 1'b1;
      end
    end

endmodule
