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
  output logic        d_we,
  output logic [11:0] d_addr,
  output logic [31:0] d_wdata,
  input  logic        d_ack,        // one-cycle pulse, any cycle after d_req
  input  logic [31:0] d_rdata
);

  // --------------------------------------------------------------------------
  // Shared reset
  // --------------------------------------------------------------------------
  // Both sides clear their toggles together, so a request cut by a reset is
  // never replayed into the domain after it.
  logic any_rst, h_side_rst, d_side_rst;

  assign any_rst = h_rst | d_rst;

  reset_sync u_h_rst (.clk(h_clk), .rst_in(any_rst), .rst_out(h_side_rst));
  reset_sync u_d_rst (.clk(d_clk), .rst_in(any_rst), .rst_out(d_side_rst));

  // --------------------------------------------------------------------------
  // Host side
  // --------------------------------------------------------------------------
  logic        req_tgl, ack_tgl_h, ack_tgl_seen;
  logic        waiting, abandoned;
  logic [6:0]  wait_count;
  logic        h_we_hold;
  logic [11:0] h_addr_hold;
  logic [31:0] h_wdata_hold;
  logic [31:0] d_rdata_hold;
  logic        ack_arrived;
  logic        ack_tgl_d;

  bit_sync u_ack_sync (.clk(h_clk), .rst(h_side_rst), .d(ack_tgl_d), .q(ack_tgl_h));

  assign ack_arrived = ack_tgl_h != ack_tgl_seen;

  always_ff @(posedge h_clk or posedge h_side_rst)
    if (h_side_rst) begin
      req_tgl      <= 1'b0;
      ack_tgl_seen <= 1'b0;
      waiting      <= 1'b0;
      abandoned    <= 1'b0;
      wait_count   <= '0;
      h_we_hold    <= 1'b0;
      h_addr_hold  <= '0;
      h_wdata_hold <= '0;
    end else begin
      if (ack_arrived) begin
        ack_tgl_seen <= ack_tgl_h;
        waiting      <= 1'b0;
        abandoned    <= 1'b0;
      end

      if (waiting && !ack_arrived) begin
        wait_count <= wait_count + 1'b1;
        if (wait_count == 7'(TIMEOUT - 1)) begin
          waiting   <= 1'b0;
          abandoned <= 1'b1;
        end
      end

      if (h_req && !waiting && !abandoned) begin
        req_tgl      <= ~req_tgl;
        waiting      <= 1'b1;
        wait_count   <= '0;
        h_we_hold    <= h_we;
        h_addr_hold  <= h_addr;
        h_wdata_hold <= h_wdata;
      end
    end

  // Answers: a returned acknowledge, a timeout, or a request refused at once
  always_ff @(posedge h_clk or posedge h_side_rst)
    if (h_side_rst) begin
      h_resp     <= 1'b0;
      h_resp_err <= 1'b0;
      h_rdata    <= '0;
    end else begin
      h_resp     <= 1'b0;
      h_resp_err <= 1'b0;
      if (waiting && ack_arrived) begin
        h_resp  <= 1'b1;
        h_rdata <= d_rdata_hold;
      end else if (waiting && wait_count == 7'(TIMEOUT - 1)) begin
        h_resp     <= 1'b1;
        h_resp_err <= 1'b1;
        h_rdata    <= '0;
      end else if (h_req && (waiting || abandoned)) begin
        h_resp     <= 1'b1;
        h_resp_err <= 1'b1;
        h_rdata    <= '0;
      end
    end

  // The caller answers a request itself while this is high
  assign h_in_reset = h_side_rst;

  // --------------------------------------------------------------------------
  // Domain side
  // --------------------------------------------------------------------------
  logic req_tgl_d, req_tgl_seen, d_pending;

  bit_sync u_req_sync (.clk(d_clk), .rst(d_side_rst), .d(req_tgl), .q(req_tgl_d));

  // The held fields are stable from the toggle until the acknowledge. An
  // acknowledge with no request pending (one cut by a reset) is dropped, so
  // it cannot answer the next request.
  always_ff @(posedge d_clk or posedge d_side_rst)
    if (d_side_rst) begin
      req_tgl_seen <= 1'b0;
      ack_tgl_d    <= 1'b0;
      d_pending    <= 1'b0;
      d_req        <= 1'b0;
      d_we         <= 1'b0;
      d_addr       <= '0;
      d_wdata      <= '0;
      d_rdata_hold <= '0;
    end else begin
      d_req <= 1'b0;
      if (req_tgl_d != req_tgl_seen) begin
        req_tgl_seen <= req_tgl_d;
        d_pending    <= 1'b1;
        d_req        <= 1'b1;
        d_we         <= h_we_hold;
        d_addr       <= h_addr_hold;
        d_wdata      <= h_wdata_hold;
      end
      if (d_ack && d_pending) begin
        ack_tgl_d    <= ~ack_tgl_d;
        d_pending    <= 1'b0;
        d_rdata_hold <= d_rdata;
      end
    end

endmodule
