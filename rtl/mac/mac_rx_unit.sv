// ============================================================================
// mac_rx_unit.sv : RGMII receive, FCS, frame buffer and storage framing
// ============================================================================

module mac_rx_unit
  import cheju_pkg::*;
(
  // Receive clock domain
  input  logic          rx_clk,
  input  logic          rx_rst,          // board and register reset, not the watchdog
  input  logic [3:0]    rgmii_rxd,
  input  logic          rgmii_rx_ctl,

  // Memory clock domain
  input  logic          mem_clk,
  input  logic          mem_rst,         // decode pipeline reset as seen in mem_clk

  // Staged stream toward the DMA (aux positions left zero)
  output stream_entry_t st_entry,
  output logic          st_valid,
  input  logic          st_ready,

  input  logic          pause_active,    // the card's own PAUSE is in force
  output logic          link_up,
  output logic          evt_valid,
  output logic [7:0]    evt_code,
  output logic [31:0]   evt_obj_id,
  input  logic          evt_ready,

  // Registers in mem_clk
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic [47:0]   mac_addr
);

endmodule
