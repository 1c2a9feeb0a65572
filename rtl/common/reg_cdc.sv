// ============================================================================
// reg_cdc.sv : register access crossing with timeout
// ============================================================================

module reg_cdc #(
  parameter int TIMEOUT = 64
) (
  input  logic        h_clk,
  input  logic        h_rst,
  input  logic        h_req,        // one-cycle pulse
  input  logic        h_we,
  input  logic [11:0] h_addr,
  input  logic [31:0] h_wdata,
  output logic        h_resp,       // one-cycle pulse, answer or error
  output logic        h_resp_err,
  output logic [31:0] h_rdata,
  output logic        h_in_reset,   // either side in reset, requests ignored

  input  logic        d_clk,
  input  logic        d_rst,
  output logic        d_req,        // one-cycle pulse
  output logic        d_we,         // valid with d_req
  output logic [11:0] d_addr,
  output logic [31:0] d_wdata,
  input  logic        d_ack,        // one-cycle pulse, any cycle after d_req
  input  logic [31:0] d_rdata
);

  // Every request carries a tag, and its answer returns with the same tag,
  // so an answer that comes after its request has timed out is dropped
  // rather than taken as the answer to a later one. Tag 0 is never sent.
  localparam int TAG_W = 3;
  localparam int GIVE_UP = 4 * TIMEOUT;

  function automatic logic [TAG_W-1:0] tag_after(input logic [TAG_W-1:0] tag);
    return (tag == '1) ? TAG_W'(1) : tag + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------
  // A reset of either side holds both. The domain side drops the request it
  // has, and the host side answers nothing while held, so the caller answers
  // with status 1. The registers that the other side reads have no
  // asynchronous reset and are cleared only while the other side is held.
  logic d_held, d_clear, h_held, h_clear;

  reset_link u_reset_link (
    .lead_clk  (d_clk), .lead_rst  (d_rst), .lead_held  (d_held), .lead_clear  (d_clear),
    .follow_clk(h_clk), .follow_rst(h_rst), .follow_held(h_held), .follow_clear(h_clear)
  );

  assign h_in_reset = h_held;

  // --------------------------------------------------------------------------
  // Host side
  // --------------------------------------------------------------------------
  logic             req_tgl, ack_tgl, ack_tgl_h, ack_tgl_seen;
  logic             waiting, accept;
  logic [6:0]       wait_count;
  logic [TAG_W-1:0] h_tag, ack_tag;
  logic             h_we_hold;
  logic [11:0]      h_addr_hold;
  logic [31:0]      h_wdata_hold;
  logic [31:0]      d_rdata_hold;

  bit_sync u_ack_sync (.clk(h_clk), .rst(h_rst), .d(ack_tgl), .q(ack_tgl_h));

  assign accept = h_req && !h_held && !waiting;

  always_ff @(posedge h_clk)
    if (h_clear) begin
      req_tgl      <= 1'b0;
      h_tag        <= '0;
      h_we_hold    <= 1'b0;
      h_addr_hold  <= '0;
      h_wdata_hold <= '0;
    end else if (accept) begin
      req_tgl      <= ~req_tgl;
      h_tag        <= tag_after(h_tag);
      h_we_hold    <= h_we;
      h_addr_hold  <= h_addr;
      h_wdata_hold <= h_wdata;
    end

  // Answers: the acknowledge of this request, a timeout, or a request
  // refused at once. While held the seen toggle follows the domain's, so no
  // acknowledge is counted from the handshake itself.
  always_ff @(posedge h_clk or posedge h_rst)
    if (h_rst) begin
      ack_tgl_seen <= 1'b0;
      waiting      <= 1'b0;
      wait_count   <= '0;
      h_resp       <= 1'b0;
      h_resp_err   <= 1'b0;
      h_rdata      <= '0;
    end else if (h_held) begin
      ack_tgl_seen <= ack_tgl_h;
      waiting      <= 1'b0;
      h_resp       <= 1'b0;
      h_resp_err   <= 1'b0;
    end else begin
      h_resp     <= 1'b0;
      h_resp_err <= 1'b0;
      if (waiting) wait_count <= wait_count + 1'b1;

      ack_tgl_seen <= ack_tgl_h;
      if (waiting && ack_tgl_h != ack_tgl_seen && ack_tag == h_tag) begin
        waiting <= 1'b0;
        h_resp  <= 1'b1;
        h_rdata <= d_rdata_hold;
      end else if (waiting && wait_count == 7'(TIMEOUT - 1)) begin
        waiting    <= 1'b0;
        h_resp     <= 1'b1;
        h_resp_err <= 1'b1;
        h_rdata    <= '0;
      end else if (h_req && waiting) begin
        h_resp     <= 1'b1;
        h_resp_err <= 1'b1;
        h_rdata    <= '0;
      end

      if (accept) begin
        waiting    <= 1'b1;
        wait_count <= '0;
      end
    end

  // --------------------------------------------------------------------------
  // Domain side
  // --------------------------------------------------------------------------
  // One request is at the register block at a time. A request that arrives
  // while the block has not answered waits for that answer, or for the
  // give-up count when a block lost it, so an answer always belongs to the
  // last request issued. The held fields are stable from the toggle on.
  logic             req_tgl_d, req_tgl_seen, pending, queued;
  logic [TAG_W-1:0] d_tag, pending_tag;
  logic [8:0]       pending_count;

  bit_sync u_req_sync (.clk(d_clk), .rst(d_rst), .d(req_tgl), .q(req_tgl_d));

  always_ff @(posedge d_clk or posedge d_rst)
    if (d_rst) begin
      req_tgl_seen  <= 1'b0;
      pending       <= 1'b0;
      queued        <= 1'b0;
      pending_tag   <= '0;
      pending_count <= '0;
      d_req         <= 1'b0;
      d_we          <= 1'b0;
      d_addr        <= '0;
      d_wdata       <= '0;
      d_tag         <= '0;
    end else if (d_held) begin
      d_req <= 1'b0;
      if (d_clear) begin
        req_tgl_seen <= 1'b0;
        pending      <= 1'b0;
        queued       <= 1'b0;
      end
    end else begin
      d_req <= 1'b0;

      if (req_tgl_d != req_tgl_seen) begin
        req_tgl_seen <= req_tgl_d;
        queued       <= 1'b1;
        d_we         <= h_we_hold;
        d_addr       <= h_addr_hold;
        d_wdata      <= h_wdata_hold;
        d_tag        <= h_tag;
      end else if (queued && !pending) begin
        queued        <= 1'b0;
        pending       <= 1'b1;
        pending_tag   <= d_tag;
        pending_count <= '0;
        d_req         <= 1'b1;
      end

      if (pending) begin
        pending_count <= pending_count + 1'b1;
        if (d_ack || pending_count == 9'(GIVE_UP - 1)) pending <= 1'b0;
      end
    end

  always_ff @(posedge d_clk)
    if (d_clear) begin
      ack_tgl      <= 1'b0;
      ack_tag      <= '0;
      d_rdata_hold <= '0;
    end else if (!d_held && pending && d_ack) begin
      ack_tgl      <= ~ack_tgl;
      ack_tag      <= pending_tag;
      d_rdata_hold <= d_rdata;
    end

endmodule
