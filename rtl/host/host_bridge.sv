// ============================================================================
// host_bridge.sv : FIFO-slave bridge, packets, CRC-32 and registers
// ============================================================================

module host_bridge
  import cheju_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Pins
  inout  wire  [31:0]  host_data,
  output logic         host_rxf_n,
  output logic         host_txe_n,
  input  logic         host_rd_n,
  input  logic         host_wr_n,
  input  logic         host_oe_n,

  // Output queue, read side of the dec-to-host FIFO
  input  out_entry_t   oq_entry,
  input  logic         oq_valid,
  output logic         oq_take,

  // Events, read side of the mem-to-host FIFO
  input  logic [39:0]  evt,              // {code, object id}
  input  logic         evt_valid,
  output logic         evt_take,

  // Register access to the other domains
  output logic [2:0]        dom_req,     // mem, dec, tx
  output logic              dom_we,
  output logic [11:0]       dom_addr,
  output logic [31:0]       dom_wdata,
  input  logic [2:0]        dom_resp,
  input  logic [2:0]        dom_resp_err,
  input  logic [2:0][31:0]  dom_rdata,
  input  logic [2:0]        dom_in_reset,

  // Domain resets and status
  output logic [3:0]   soft_reset,       // rx, tx, mem, dec
  input  logic [7:0]   status_in
);

endmodule
