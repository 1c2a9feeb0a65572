// ============================================================================
// mac_tx_unit.sv : PAUSE frame transmitter and RGMII output
// ============================================================================

module mac_tx_unit
  import cheju_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        pause_req,        // level, from mem_clk through bit_sync
  input  logic [47:0] mac_addr,         // quasi-static, from mem_clk registers

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

endmodule
