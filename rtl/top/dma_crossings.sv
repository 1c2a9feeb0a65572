// ============================================================================
// dma_crossings.sv : crossing FIFOs placed beside the DMA
// ============================================================================

module dma_crossings
  import cheju_pkg::*;
(
  input  logic          mem_clk,
  input  logic          mem_rst,
  input  logic          pipe_rst_mem,
  input  logic          dec_clk,
  input  logic          pipe_rst_dec,
  input  logic          host_clk,
  input  logic          host_rst,

  // Scanner copy, mem to dec
  input  stream_entry_t scan_wr_entry,
  input  logic          scan_wr,
  output logic          scan_wr_ready,
  output stream_entry_t scan_rd_entry,
  output logic          scan_rd_valid,
  input  logic          scan_rd_take,

  // Read requests, dec to mem
  input  logic [26:0]   rdreq_dec,
  input  logic          rdreq_dec_valid,
  output logic          rdreq_dec_ready,
  output logic [26:0]   rdreq_mem,
  output logic          rdreq_mem_valid,
  input  logic          rdreq_mem_take,

  // Read data, mem to dec
  input  logic [40:0]   rddata_mem,
  input  logic          rddata_mem_wr,
  output logic          rddata_mem_room,
  output logic [40:0]   rddata_dec,
  output logic          rddata_dec_valid,

  // Events, mem to host
  input  logic [39:0]   evt_mem,
  input  logic          evt_mem_valid,
  output logic          evt_mem_ready,
  output logic [39:0]   evt_host,
  output logic          evt_host_valid,
  input  logic          evt_host_ready
);

  // ==========================================================================
  // Scanner copy
  // ==========================================================================
  // The scanner sits beside this FIFO. Its block RAM output takes 4.3 ns
  // from the clock, so it is registered before the scanner's logic.
  stream_entry_t scan_fifo_entry;
  logic          scan_fifo_valid, scan_fifo_take, scan_stage_ready;

  async_fifo #(.WIDTH($bits(stream_entry_t)), .DEPTH_LOG2(9), .BLOCK_RAM(1'b1)) u_scan_fifo (
    .wr_clk  (mem_clk),  .wr_rst(pipe_rst_mem), .wr_en(scan_wr), .wr_data(scan_wr_entry),
    .wr_full (),         .wr_afull(),           .wr_ready(scan_wr_ready),
    .rd_clk  (dec_clk),  .rd_rst(pipe_rst_dec), .rd_en(scan_fifo_take), .rd_data(scan_fifo_entry),
    .rd_empty(),         .rd_valid(scan_fifo_valid)
  );

  assign scan_fifo_take = scan_fifo_valid && scan_stage_ready;

  skid_stage #(.WIDTH($bits(stream_entry_t))) u_scan_stage_dec (
    .clk      (dec_clk),         .rst      (pipe_rst_dec),
    .in_valid (scan_fifo_valid), .in_ready (scan_stage_ready), .in_data (scan_fifo_entry),
    .out_valid(scan_rd_valid),   .out_ready(scan_rd_take),     .out_data(scan_rd_entry)
  );

  // ==========================================================================
  // Read requests
  // ==========================================================================
  logic        rdreq_fifo_valid, rdreq_fifo_ready;
  logic [26:0] rdreq_fifo;

  hold_stage #(.WIDTH(27)) u_rdreq_stage_dma (
    .clk      (dec_clk),          .rst      (pipe_rst_dec),
    .in_valid (rdreq_dec_valid),  .in_ready (rdreq_dec_ready),  .in_data (rdreq_dec),
    .out_valid(rdreq_fifo_valid), .out_ready(rdreq_fifo_ready), .out_data(rdreq_fifo)
  );

  async_fifo #(.WIDTH(27), .DEPTH_LOG2(4)) u_rdreq_fifo (
    .wr_clk  (dec_clk),  .wr_rst(pipe_rst_dec), .wr_en(rdreq_fifo_valid), .wr_data(rdreq_fifo),
    .wr_full (),         .wr_afull(),           .wr_ready(rdreq_fifo_ready),
    .rd_clk  (mem_clk),  .rd_rst(pipe_rst_mem), .rd_en(rdreq_mem_take), .rd_data(rdreq_mem),
    .rd_empty(),         .rd_valid(rdreq_mem_valid)
  );

  // ==========================================================================
  // Read data
  // ==========================================================================
  // Lanes always take read data, so the read side drains every cycle. The
  // fan-out stages after it hold nothing that the FIFO counts, and
  // AFULL_SPACE stays at the 17 words that the DMA's registered room flag
  // needs.
  logic        rddata_afull, rddata_wr_ready;
  logic [40:0] rddata_fifo;
  logic        rddata_fifo_valid;

  async_fifo #(.WIDTH(41), .DEPTH_LOG2(9), .AFULL_SPACE(17), .BLOCK_RAM(1'b1)) u_rddata_fifo (
    .wr_clk  (mem_clk),  .wr_rst(pipe_rst_mem), .wr_en(rddata_mem_wr), .wr_data(rddata_mem),
    .wr_full (),         .wr_afull(rddata_afull), .wr_ready(rddata_wr_ready),
    .rd_clk  (dec_clk),  .rd_rst(pipe_rst_dec), .rd_en(rddata_fifo_valid), .rd_data(rddata_fifo),
    .rd_empty(),         .rd_valid(rddata_fifo_valid)
  );

  assign rddata_mem_room = rddata_wr_ready && !rddata_afull;

  // First fan-out stage, so that the block RAM output drives one register
  pipe_stage #(.WIDTH(41)) u_rddata_at_fifo (
    .clk      (dec_clk),           .rst     (pipe_rst_dec),
    .in_valid (rddata_fifo_valid), .in_data (rddata_fifo),
    .out_valid(rddata_dec_valid),  .out_data(rddata_dec)
  );

  // ==========================================================================
  // Events
  // ==========================================================================
  // Framing and the watchdog are at the left edge and the bridge at the
  // right, so the host side leaves through a stage here
  logic [39:0] evt_fifo;
  logic        evt_fifo_valid, evt_fifo_take, evt_stage_ready;

  async_fifo #(.WIDTH(40), .DEPTH_LOG2(4)) u_event_fifo (
    .wr_clk  (mem_clk),  .wr_rst(mem_rst),  .wr_en(evt_mem_valid), .wr_data(evt_mem),
    .wr_full (),         .wr_afull(),       .wr_ready(evt_mem_ready),
    .rd_clk  (host_clk), .rd_rst(host_rst), .rd_en(evt_fifo_take), .rd_data(evt_fifo),
    .rd_empty(),         .rd_valid(evt_fifo_valid)
  );

  assign evt_fifo_take = evt_fifo_valid && evt_stage_ready;

  hold_stage #(.WIDTH(40)) u_evt_stage_fifo (
    .clk      (host_clk),       .rst      (host_rst),
    .in_valid (evt_fifo_valid), .in_ready (evt_stage_ready), .in_data (evt_fifo),
    .out_valid(evt_host_valid), .out_ready(evt_host_ready),  .out_data(evt_host)
  );

endmodule
