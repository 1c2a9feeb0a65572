// ============================================================================
// reset_link.sv : reset handshake between the two sides of a crossing
// ============================================================================

module reset_link (
  input  logic lead_clk,
  input  logic lead_rst,       // asynchronous, active high
  output logic lead_held,
  output logic lead_clear,     // one cycle, the other side is held

  input  logic follow_clk,
  input  logic follow_rst,
  output logic follow_held,
  output logic follow_clear    // level, the other side is held
);

  // Each side's reset reaches the other only through a synchronizer. The
  // lead clears its state once the follower is held, and the follower
  // clears its own while the lead holds it, so each side clears while the
  // other ignores it. Every flag that crosses is a register of its own.
  logic hold, done, follow_req, follow_ack;
  logic req_at_lead, ack_at_lead, hold_at_follow;
  logic [1:0] settle;

  // --------------------------------------------------------------------------
  // Lead side
  // --------------------------------------------------------------------------
  bit_sync u_req_sync (.clk(lead_clk), .rst(lead_rst), .d(follow_req), .q(req_at_lead));
  bit_sync u_ack_sync (.clk(lead_clk), .rst(lead_rst), .d(follow_ack), .q(ack_at_lead));

  assign lead_held  = hold || done;
  assign lead_clear = hold && ack_at_lead;

  always_ff @(posedge lead_clk or posedge lead_rst)
    if (lead_rst) begin
      hold <= 1'b1;
      done <= 1'b0;
    end else if (lead_clear) begin
      hold <= 1'b0;
      done <= 1'b1;
    end else if (done) begin
      done <= ack_at_lead;
    end else if (req_at_lead) begin
      hold <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Follow side
  // --------------------------------------------------------------------------
  // The follower stays held for three cycles after the hold falls, so the
  // lead's state, cleared with the same edge, has passed every synchronizer
  // of this side before it is used
  bit_sync u_hold_sync (.clk(follow_clk), .rst(follow_rst), .d(hold), .q(hold_at_follow));

  assign follow_held  = follow_req || follow_ack;
  assign follow_clear = follow_ack;

  always_ff @(posedge follow_clk or posedge follow_rst)
    if (follow_rst) begin
      follow_req <= 1'b1;
      follow_ack <= 1'b0;
      settle     <= '0;
    end else if (hold_at_follow) begin
      follow_req <= 1'b0;
      follow_ack <= 1'b1;
      settle     <= 2'd2;
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end else begin
      follow_ack <= 1'b0;
    end

endmodule
