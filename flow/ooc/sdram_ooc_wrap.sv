// ============================================================================
// sdram_ooc_wrap.sv : SDRAM unit on its own pins for timing
// ============================================================================

module sdram_ooc_wrap
  import cheju_pkg::*;
(
  input  logic        ooc_clk,

  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // Serial access to the unit's internal ports
  input  logic        ooc_in,
  output logic        ooc_out
);

  // The internal ports are driven from a shift register and folded into one
  // output bit, so every input and output of the unit keeps a register at its
  // far end and no logic is pruned.
  localparam int IN_BITS  = 2 + 64 + 1 + 1 + 27 + 1 + 1 + 29 + 1 + 1 + 1 + 12 + 32;
  localparam int OUT_BITS = 1 + 64 + 1 + 1 + 41 + 1 + 1 + 1 + 32 + 1;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  logic [IN_BITS-1:0] drive;

  always_ff @(posedge ooc_clk) drive <= {drive[IN_BITS-2:0], ooc_in};

  logic          mem_rst, pipe_rst;
  stream_entry_t st_entry;
  logic          st_valid, scan_ready, rdreq_valid, rddata_room, seg_queue_high;
  logic [26:0]   rdreq;
  bytepos_t      ring_release;
  logic          reg_req, reg_we;
  logic [11:0]   reg_addr;
  logic [31:0]   reg_wdata;

  assign {mem_rst, pipe_rst, st_entry, st_valid, scan_ready, rdreq, rdreq_valid, rddata_room,
          ring_release, seg_queue_high, reg_req, reg_we, reg_addr, reg_wdata} = drive;

  // --------------------------------------------------------------------------
  // Unit
  // --------------------------------------------------------------------------
  stream_entry_t scan_entry;
  logic          st_ready, scan_wr, rdreq_take, rddata_wr, pause_req, reg_ack;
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
  // Outputs
  // --------------------------------------------------------------------------
  logic [OUT_BITS-1:0] seen;

  always_ff @(posedge ooc_clk) begin
    seen    <= {st_ready, scan_entry, scan_wr, rdreq_take, rddata, rddata_wr, pause_req,
                reg_ack, reg_rdata, init_done};
    ooc_out <= ^seen;
  end

endmodule
