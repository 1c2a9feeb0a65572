// ============================================================================
// staging_dma.sv : SDRAM ring writes, lane reads and scanner copy
// ============================================================================

module staging_dma
  import cheju_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // Staged stream from framing
  input  stream_entry_t st_entry,
  input  logic          st_valid,
  output logic          st_ready,

  // Scanner copy, write side of the mem-to-dec FIFO
  output stream_entry_t scan_entry,
  output logic          scan_wr,
  input  logic          scan_ready,

  // Read requests, read side of the dec-to-mem FIFO
  input  logic [26:0]   rdreq,           // {id, gen, burst}
  input  logic          rdreq_valid,
  output logic          rdreq_take,

  // Read data, write side of the mem-to-dec FIFO
  output logic [40:0]   rddata,          // {id, gen, last, data}
  output logic          rddata_wr,
  input  logic          rddata_room,     // room for one whole burst

  input  bytepos_t      ring_release,
  input  logic          seg_queue_high,  // from dec_clk through bit_sync
  output logic          pause_req,

  // SDRAM controller port
  output logic          mem_req,
  output logic          mem_we,
  output logic [22:0]   mem_addr,        // 32-bit word address
  output logic [4:0]    mem_len,         // words, 1 to 16
  input  logic          mem_ready,
  output logic [31:0]   mem_wdata,
  output logic [3:0]    mem_wmask,
  input  logic          mem_wdata_take,
  input  logic [31:0]   mem_rdata,
  input  logic          mem_rdata_valid,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata
);

endmodule
