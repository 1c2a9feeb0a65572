// ============================================================================
// mac_tx_ooc_wrap.sv : PAUSE transmitter on its own pins for timing
// ============================================================================

module mac_tx_ooc_wrap (
  input  logic       ooc_tx_clk,

  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl,

  // Serial access to the unit's other ports
  input  logic       ooc_in,
  output logic       ooc_out
);

  localparam int IN_BITS = 1 + 1 + 48 + 1 + 1 + 12 + 32;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  logic [IN_BITS-1:0] drive;

  always_ff @(posedge ooc_tx_clk) drive <= {drive[IN_BITS-2:0], ooc_in};

  logic        tx_rst, pause_req, reg_req, reg_we;
  logic [47:0] mac_addr;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;

  assign {tx_rst, pause_req, mac_addr, reg_req, reg_we, reg_addr, reg_wdata} = drive;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  logic        reg_ack;
  logic [31:0] reg_rdata;

  mac_tx_unit u_unit (
    .tx_clk       (ooc_tx_clk),
    .tx_rst       (tx_rst),
    .pause_req    (pause_req),
    .mac_addr     (mac_addr),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic [32:0] sample;

  always_ff @(posedge ooc_tx_clk) begin
    sample  <= {reg_ack, reg_rdata};
    ooc_out <= ^sample;
  end

endmodule
