// ============================================================================
// sdram_ooc_wrap.sv : SDRAM unit and its crossings on its pins
// ============================================================================

module sdram_ooc_wrap
  import cheju_pkg::*;
(
  input  logic        ooc_clk,
  input  logic        ooc_dec_clk,
  input  logic        ooc_host_clk,

  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // Serial access to the unit's internal ports, one output per clock
  input  logic        ooc_in,
  output logic        ooc_out,
  output logic        ooc_dec_out,
  output logic        ooc_host_out
);

  // The internal ports are driven from shift registers and folded into one
  // output bit per clock, so every input and output keeps a register at its
  // far end and no logic is pruned.
  localparam int IN_BITS       = 2 + 64 + 1 + 29 + 1 + 1 + 12 + 32 + 40 + 1;
  localparam int OUT_BITS      = 1 + 1 + 32 + 1 + 1 + 1;
  localparam int DEC_IN_BITS   = 2 + 27 + 1;
  localparam int DEC_OUT_BITS  = 64 + 1 + 1 + 41 + 1;
  localparam int HOST_IN_BITS  = 2;
  localparam int HOST_OUT_BITS = 40 + 1;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  logic [IN_BITS-1:0]      drive;
  logic [DEC_IN_BITS-1:0]  dec_drive;
  logic [HOST_IN_BITS-1:0] host_drive;

  always_ff @(posedge ooc_clk)      drive      <= {drive[IN_BITS-2:0], ooc_in};
  always_ff @(posedge ooc_dec_clk)  dec_drive  <= {dec_drive[DEC_IN_BITS-2:0], ooc_in};
  always_ff @(posedge ooc_host_clk) host_drive <= {host_drive[HOST_IN_BITS-2:0], ooc_in};

  logic          mem_rst, pipe_rst;
  stream_entry_t st_entry;
  logic          st_valid, seg_queue_high;
  bytepos_t      ring_release;
  logic          reg_req, reg_we;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic [39:0]   evt_mem;
  logic          evt_mem_valid;

  assign {mem_rst, pipe_rst, st_entry, st_valid, ring_release, seg_queue_high, reg_req, reg_we,
          reg_addr, reg_wdata, evt_mem, evt_mem_valid} = drive;

  logic          dec_pipe_rst, scan_rd_take, rdreq_dec_valid;
  logic [26:0]   rdreq_dec;

  assign {dec_pipe_rst, scan_rd_take, rdreq_dec, rdreq_dec_valid} = dec_drive;

  logic          host_rst, evt_host_ready;

  assign {host_rst, evt_host_ready} = host_drive;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  stream_entry_t scan_entry;
  logic          st_ready, scan_wr, rdreq_take, rddata_wr, pause_req, reg_ack;
  logic          scan_ready, rdreq_valid, rddata_room;
  logic [26:0]   rdreq;
  logic [40:0]   rddata;
  logic [31:0]   reg_rdata;

  logic          mem_req, mem_we, mem_ready, mem_wdata_take, mem_rdata_valid, init_done;
  logic [22:0]   mem_addr;
  logic [4:0]    mem_len;
  logic [31:0]   mem_wdata, mem_rdata;
  logic [3:0]    mem_wmask;

  staging_dma u_dma (
    .clk            (ooc_clk),
    .rst            (pipe_rst),
    .st_entry       (st_entry),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .scan_entry     (scan_entry),
    .scan_wr        (scan_wr),
    .scan_ready     (scan_ready),
    .rdreq          (rdreq),
    .rdreq_valid    (rdreq_valid),
    .rdreq_take     (rdreq_take),
    .rddata         (rddata),
    .rddata_wr      (rddata_wr),
    .rddata_room    (rddata_room),
    .ring_release   (ring_release),
    .seg_queue_high (seg_queue_high),
    .pause_req      (pause_req),
    .mem_req        (mem_req),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_len        (mem_len),
    .mem_ready      (mem_ready),
    .mem_wdata      (mem_wdata),
    .mem_wmask      (mem_wmask),
    .mem_wdata_take (mem_wdata_take),
    .mem_rdata      (mem_rdata),
    .mem_rdata_valid(mem_rdata_valid),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  sdram_ctrl u_sdram (
    .clk            (ooc_clk),
    .rst            (mem_rst),
    .mem_req        (mem_req),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_len        (mem_len),
    .mem_ready      (mem_ready),
    .mem_wdata      (mem_wdata),
    .mem_wmask      (mem_wmask),
    .mem_wdata_take (mem_wdata_take),
    .mem_rdata      (mem_rdata),
    .mem_rdata_valid(mem_rdata_valid),
    .init_done      (init_done),
    .sdram_cke      (sdram_cke),
    .sdram_cs_n     (sdram_cs_n),
    .sdram_ras_n    (sdram_ras_n),
    .sdram_cas_n    (sdram_cas_n),
    .sdram_we_n     (sdram_we_n),
    .sdram_ba       (sdram_ba),
    .sdram_a        (sdram_a),
    .sdram_dqm      (sdram_dqm),
    .sdram_dq       (sdram_dq)
  );

  // --------------------------------------------------------------------------
  // Crossings beside the DMA
  // --------------------------------------------------------------------------
  stream_entry_t scan_rd_entry;
  logic          scan_rd_valid, rdreq_dec_ready, rddata_dec_valid, evt_mem_ready, evt_host_valid;
  logic [40:0]   rddata_dec;
  logic [39:0]   evt_host;

  dma_crossings u_dma_crossings (
    .mem_clk         (ooc_clk),
    .mem_rst         (mem_rst),
    .pipe_rst_mem    (pipe_rst),
    .dec_clk         (ooc_dec_clk),
    .pipe_rst_dec    (dec_pipe_rst),
    .host_clk        (ooc_host_clk),
    .host_rst        (host_rst),
    .scan_wr_entry   (scan_entry),
    .scan_wr         (scan_wr),
    .scan_wr_ready   (scan_ready),
    .scan_rd_entry   (scan_rd_entry),
    .scan_rd_valid   (scan_rd_valid),
    .scan_rd_take    (scan_rd_take),
    .rdreq_dec       (rdreq_dec),
    .rdreq_dec_valid (rdreq_dec_valid),
    .rdreq_dec_ready (rdreq_dec_ready),
    .rdreq_mem       (rdreq),
    .rdreq_mem_valid (rdreq_valid),
    .rdreq_mem_take  (rdreq_take),
    .rddata_mem      (rddata),
    .rddata_mem_wr   (rddata_wr),
    .rddata_mem_room (rddata_room),
    .rddata_dec      (rddata_dec),
    .rddata_dec_valid(rddata_dec_valid),
    .evt_mem         (evt_mem),
    .evt_mem_valid   (evt_mem_valid),
    .evt_mem_ready   (evt_mem_ready),
    .evt_host        (evt_host),
    .evt_host_valid  (evt_host_valid),
    .evt_host_ready  (evt_host_ready)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  logic [OUT_BITS-1:0]      seen;
  logic [DEC_OUT_BITS-1:0]  dec_seen;
  logic [HOST_OUT_BITS-1:0] host_seen;

  always_ff @(posedge ooc_clk) begin
    seen    <= {st_ready, pause_req, reg_rdata, reg_ack, init_done, evt_mem_ready};
    ooc_out <= ^seen;
  end

  always_ff @(posedge ooc_dec_clk) begin
    dec_seen    <= {scan_rd_entry, scan_rd_valid, rdreq_dec_ready, rddata_dec, rddata_dec_valid};
    ooc_dec_out <= ^dec_seen;
  end

  always_ff @(posedge ooc_host_clk) begin
    host_seen    <= {evt_host, evt_host_valid};
    ooc_host_out <= ^host_seen;
  end

endmodule
