// ============================================================================
// mac_rx_ooc_wrap.sv : receive MAC on its own pins for timing
// ============================================================================

module mac_rx_ooc_wrap
  import cheju_pkg::*;
(
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  input  logic       ooc_mem_clk,

  // Serial access to the unit's memory-side ports
  input  logic       ooc_in,
  output logic       ooc_out
);

  // The internal ports are driven from a shift register and folded into one
  // output bit, so every port keeps a register at its far end and no logic
  // is pruned.
  localparam int IN_BITS  = 3 + 1 + 1 + 1 + 1 + 1 + 1 + 12 + 32;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  logic [IN_BITS-1:0] drive;

  always_ff @(posedge ooc_mem_clk) drive <= {drive[IN_BITS-2:0], ooc_in};

  logic        rx_rst, mem_rst, reg_rst, st_ready, pause_active, evt_ready, reg_req, reg_we;
  logic        mdio_in;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;

  assign {rx_rst, mem_rst, reg_rst, st_ready, pause_active, evt_ready, reg_req, reg_we,
          mdio_in, reg_addr, reg_wdata} = drive;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  stream_entry_t st_entry;
  logic          st_valid, link_up, rx_hold_reset, evt_valid, reg_ack;
  logic [7:0]    evt_code;
  logic [31:0]   evt_obj_id, reg_rdata;
  logic [47:0]   mac_addr;
  logic          mdc_next, mdio_out_next, mdio_enable_next;

  mac_rx_unit #(.OWN_REG_RESET(1'b1)) u_unit (
    .rx_clk           (rgmii_rxc),
    .rx_rst           (rx_rst),
    .rgmii_rxd        (rgmii_rxd),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .mem_clk          (ooc_mem_clk),
    .mem_rst          (mem_rst),
    .reg_rst          (reg_rst),
    .st_entry         (st_entry),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .pause_active     (pause_active),
    .link_up          (link_up),
    .rx_hold_reset    (rx_hold_reset),
    .evt_valid        (evt_valid),
    .evt_code         (evt_code),
    .evt_obj_id       (evt_obj_id),
    .evt_ready        (evt_ready),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .mac_addr         (mac_addr),
    .mdc_next         (mdc_next),
    .mdio_out_next    (mdio_out_next),
    .mdio_enable_next (mdio_enable_next),
    .mdio_in          (mdio_in)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic [191:0] sample;
  logic [11:0]  fold;

  always_ff @(posedge ooc_mem_clk) begin
    sample <= 192'({st_entry, st_valid, link_up, rx_hold_reset, evt_valid, evt_code,
               evt_obj_id, reg_ack, reg_rdata, mac_addr, mdc_next, mdio_out_next, mdio_enable_next});
    for (int i = 0; i < 12; i++) fold[i] <= ^sample[16*i +: 16];
    ooc_out <= ^fold;
  end

endmodule
