// ============================================================================
// host_ooc_wrap.sv : host_bridge and its crossings on its pins
// ============================================================================

module host_ooc_wrap
  import cheju_pkg::*;
(
  input  logic        host_clk,
  input  logic        host_rst_n,
  inout  wire  [31:0] host_data,
  output logic        host_rxf_n,
  output logic        host_txe_n,
  input  logic        host_rd_n,
  input  logic        host_wr_n,
  input  logic        host_oe_n,

  // Serial access to the unit's internal ports, one output per clock
  input  logic        ooc_dec_clk,
  input  logic        ooc_in,
  output logic        ooc_out,
  output logic        ooc_dec_out
);

  // The internal ports are driven from shift registers and folded into one
  // output bit per clock, so every input and output keeps a register at its
  // far end and no logic is pruned.
  localparam int IN_BITS      = 40 + 1 + 3 + 3 + 96 + 3 + 8;
  localparam int OUT_BITS     = 1 + 3 + 1 + 12 + 32 + 4;
  localparam int DEC_IN_BITS  = 1 + 72 + 1;
  localparam int DEC_OUT_BITS = 1;

  logic rst;

  reset_sync u_rst (.clk(host_clk), .rst_in(!host_rst_n), .rst_out(rst));

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  logic [IN_BITS-1:0]     drive;
  logic [DEC_IN_BITS-1:0] dec_drive;

  always_ff @(posedge host_clk)    drive     <= {drive[IN_BITS-2:0], ooc_in};
  always_ff @(posedge ooc_dec_clk) dec_drive <= {dec_drive[DEC_IN_BITS-2:0], ooc_in};

  logic             evt_far_valid;
  logic [39:0]      evt_far;
  logic [2:0]       dom_resp, dom_resp_err, dom_in_reset;
  logic [2:0][31:0] dom_rdata;
  logic [7:0]       status_in;

  assign {evt_far, evt_far_valid, dom_resp, dom_resp_err, dom_rdata, dom_in_reset, status_in} = drive;

  logic       dec_rst, oq_dec_valid;
  out_entry_t oq_dec_entry;

  assign {dec_rst, oq_dec_entry, oq_dec_valid} = dec_drive;

  // --------------------------------------------------------------------------
  // Crossings beside the bridge
  // --------------------------------------------------------------------------
  out_entry_t  oq_entry;
  logic        oq_valid, oq_take, oq_dec_ready, evt_far_ready, evt_valid, evt_take;
  logic [39:0] evt;

  host_crossings u_host_crossings (
    .dec_clk       (ooc_dec_clk),
    .pipe_rst_dec  (dec_rst),
    .host_clk      (host_clk),
    .host_rst      (rst),
    .oq_dec_entry  (oq_dec_entry),
    .oq_dec_valid  (oq_dec_valid),
    .oq_dec_ready  (oq_dec_ready),
    .oq_host_entry (oq_entry),
    .oq_host_valid (oq_valid),
    .oq_host_take  (oq_take),
    .evt_far       (evt_far),
    .evt_far_valid (evt_far_valid),
    .evt_far_ready (evt_far_ready),
    .evt_host      (evt),
    .evt_host_valid(evt_valid),
    .evt_host_take (evt_take)
  );

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  logic        dom_we;
  logic [2:0]  dom_req;
  logic [11:0] dom_addr;
  logic [31:0] dom_wdata;
  logic [3:0]  soft_reset;

  host_bridge u_bridge (
    .clk          (host_clk),
    .rst          (rst),
    .host_data    (host_data),
    .host_rxf_n   (host_rxf_n),
    .host_txe_n   (host_txe_n),
    .host_rd_n    (host_rd_n),
    .host_wr_n    (host_wr_n),
    .host_oe_n    (host_oe_n),
    .oq_entry     (oq_entry),
    .oq_valid     (oq_valid),
    .oq_take      (oq_take),
    .evt          (evt),
    .evt_valid    (evt_valid),
    .evt_take     (evt_take),
    .dom_req      (dom_req),
    .dom_we       (dom_we),
    .dom_addr     (dom_addr),
    .dom_wdata    (dom_wdata),
    .dom_resp     (dom_resp),
    .dom_resp_err (dom_resp_err),
    .dom_rdata    (dom_rdata),
    .dom_in_reset (dom_in_reset),
    .soft_reset   (soft_reset),
    .status_in    (status_in)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic [OUT_BITS-1:0] seen;

  always_ff @(posedge host_clk) begin
    seen    <= {evt_far_ready, dom_req, dom_we, dom_addr, dom_wdata, soft_reset};
    ooc_out <= ^seen;
  end

  always_ff @(posedge ooc_dec_clk) ooc_dec_out <= oq_dec_ready;

endmodule
