// ============================================================================
// host_crossings.sv : crossing FIFO and stages placed beside the bridge
// ============================================================================

module host_crossings
  import cheju_pkg::*;
(
  input  logic       dec_clk,
  input  logic       pipe_rst_dec,
  input  logic       host_clk,
  input  logic       host_rst,

  // Output queue, dec to host
  input  out_entry_t oq_dec_entry,
  input  logic       oq_dec_valid,
  output logic       oq_dec_ready,
  output out_entry_t oq_host_entry,
  output logic       oq_host_valid,
  input  logic       oq_host_take,

  // Events from the FIFO beside the DMA
  input  logic [39:0] evt_far,
  input  logic        evt_far_valid,
  output logic        evt_far_ready,
  output logic [39:0] evt_host,
  output logic        evt_host_valid,
  input  logic        evt_host_take
);

  // ==========================================================================
  // Output queue
  // ==========================================================================
  out_entry_t oq_fifo_entry, oq_read_entry;
  logic       oq_fifo_valid, oq_fifo_ready, oq_read_valid, oq_read_take, oq_host_ready;

  skid_stage #(.WIDTH($bits(out_entry_t))) u_oq_stage_bridge (
    .clk      (dec_clk),       .rst      (pipe_rst_dec),
    .in_valid (oq_dec_valid),  .in_ready (oq_dec_ready),  .in_data (oq_dec_entry),
    .out_valid(oq_fifo_valid), .out_ready(oq_fifo_ready), .out_data(oq_fifo_entry)
  );

  async_fifo #(.WIDTH($bits(out_entry_t)), .DEPTH_LOG2(9), .BLOCK_RAM(1'b1)) u_out_fifo (
    .wr_clk  (dec_clk),  .wr_rst(pipe_rst_dec), .wr_en(oq_fifo_valid), .wr_data(oq_fifo_entry),
    .wr_full (),         .wr_afull(),           .wr_ready(oq_fifo_ready),
    .rd_clk  (host_clk), .rd_rst(host_rst),     .rd_en(oq_read_take),  .rd_data(oq_read_entry),
    .rd_empty(),         .rd_valid(oq_read_valid)
  );

  // The block RAM output takes 4.3 ns from the clock, so it is registered
  // before the packer's intake logic
  assign oq_read_take = oq_read_valid && oq_host_ready;

  skid_stage #(.WIDTH($bits(out_entry_t))) u_oq_stage_host (
    .clk      (host_clk),      .rst      (host_rst),
    .in_valid (oq_read_valid), .in_ready (oq_host_ready), .in_data (oq_read_entry),
    .out_valid(oq_host_valid), .out_ready(oq_host_take),  .out_data(oq_host_entry)
  );

  // ==========================================================================
  // Events
  // ==========================================================================
  hold_stage #(.WIDTH(40)) u_evt_stage_bridge (
    .clk      (host_clk),       .rst      (host_rst),
    .in_valid (evt_far_valid),  .in_ready (evt_far_ready), .in_data (evt_far),
    .out_valid(evt_host_valid), .out_ready(evt_host_take), .out_data(evt_host)
  );

endmodule
