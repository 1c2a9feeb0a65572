// ============================================================================
// cheju_top.sv : decompression card top level
// ============================================================================

module cheju_top
  import cheju_pkg::*;
(
  input  logic        osc_clk,
  input  logic        board_rst_n,

  // RGMII PHY
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_rst_n,
  output logic [3:0]  led,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // Host bridge
  input  logic        host_clk,
  inout  wire  [31:0] host_data,
  output logic        host_rxf_n,
  output logic        host_txe_n,
  input  logic        host_rd_n,
  input  logic        host_wr_n,
  input  logic        host_oe_n,
  input  logic        host_rst_n
);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic tx_clk, mem_clk, sdram_pin_clk, dec_clk;
  logic lock_tx, lock_mem, lock_dec;

  clock_plls u_plls (
    .osc_clk      (osc_clk),
    .tx_clk       (tx_clk),
    .mem_clk      (mem_clk),
    .sdram_pin_clk(sdram_pin_clk),
    .dec_clk      (dec_clk),
    .lock_tx      (lock_tx),
    .lock_mem     (lock_mem),
    .lock_dec     (lock_dec)
  );

  logic rx_clk;
  assign rx_clk = rgmii_rxc;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       board_rst;
  logic [3:0] soft_reset;             // rx, tx, mem, dec
  logic       rx_hold_reset;          // link watchdog, mem_clk
  logic       rx_rst_src, tx_rst_src, mem_rst_src, dec_rst_src, host_rst_src, pipe_rst_src;
  logic       rx_rst, tx_rst, mem_rst, host_rst;
  logic       pipe_rst_mem, pipe_rst_dec;

  assign board_rst    = !board_rst_n;
  assign rx_rst_src   = board_rst | soft_reset[0] | rx_hold_reset;
  assign tx_rst_src   = board_rst | !lock_tx  | soft_reset[1];
  assign mem_rst_src  = board_rst | !lock_mem | soft_reset[2];
  assign dec_rst_src  = board_rst | !lock_dec | soft_reset[3];
  assign host_rst_src = board_rst | !host_rst_n;
  assign pipe_rst_src = mem_rst_src | dec_rst_src;

  reset_sync u_rst_rx   (.clk(rx_clk),   .rst_in(rx_rst_src),   .rst_out(rx_rst));
  reset_sync u_rst_tx   (.clk(tx_clk),   .rst_in(tx_rst_src),   .rst_out(tx_rst));
  reset_sync u_rst_mem  (.clk(mem_clk),  .rst_in(mem_rst_src),  .rst_out(mem_rst));
  reset_sync u_rst_host (.clk(host_clk), .rst_in(host_rst_src), .rst_out(host_rst));

  // A reset of mem or dec alone flushes the whole decode pipeline, so every
  // dec_clk register takes the pipeline reset
  reset_sync u_rst_pipe_mem (.clk(mem_clk), .rst_in(pipe_rst_src), .rst_out(pipe_rst_mem));
  reset_sync u_rst_pipe_dec (.clk(dec_clk), .rst_in(pipe_rst_src), .rst_out(pipe_rst_dec));

  // ==========================================================================
  // Register crossings
  // ==========================================================================
  localparam int DOM_MEM = 0;
  localparam int DOM_DEC = 1;
  localparam int DOM_TX  = 2;

  logic [2:0]       dom_req, dom_resp, dom_resp_err, dom_in_reset;
  logic             dom_we;
  logic [11:0]      dom_addr;
  logic [31:0]      dom_wdata;
  logic [2:0][31:0] dom_rdata;

  logic [2:0]       reg_req, reg_we, reg_ack;
  logic [2:0][11:0] reg_addr;
  logic [2:0][31:0] reg_wdata, reg_rdata;

  logic [2:0] dom_clk, dom_rst;
  assign dom_clk = {tx_clk, dec_clk, mem_clk};
  assign dom_rst = {tx_rst, pipe_rst_dec, mem_rst};

  for (genvar d = 0; d < 3; d++) begin : g_reg_cdc
    reg_cdc u_reg_cdc (
      .h_clk     (host_clk),
      .h_rst     (host_rst),
      .h_req     (dom_req[d]),
      .h_we      (dom_we),
      .h_addr    (dom_addr),
      .h_wdata   (dom_wdata),
      .h_resp    (dom_resp[d]),
      .h_resp_err(dom_resp_err[d]),
      .h_rdata   (dom_rdata[d]),
      .h_in_reset(dom_in_reset[d]),
      .d_clk     (dom_clk[d]),
      .d_rst     (dom_rst[d]),
      .d_req     (reg_req[d]),
      .d_we      (reg_we[d]),
      .d_addr    (reg_addr[d]),
      .d_wdata   (reg_wdata[d]),
      .d_ack     (reg_ack[d]),
      .d_rdata   (reg_rdata[d])
    );
  end

  // ==========================================================================
  // Receive MAC and framing (rx_clk, mem_clk)
  // ==========================================================================
  stream_entry_t st_entry;
  logic          st_valid, st_ready;
  logic          pause_req, link_up;
  logic          evt_valid, evt_ready;
  logic [7:0]    evt_code;
  logic [31:0]   evt_obj_id;
  logic [47:0]   mac_addr;

  logic          mac_reg_req, mac_reg_ack, dma_reg_req, dma_reg_ack;
  logic [31:0]   mac_reg_rdata, dma_reg_rdata;

  assign mac_reg_req = reg_req[DOM_MEM] && reg_addr[DOM_MEM][11:8] == 4'h0;
  assign dma_reg_req = reg_req[DOM_MEM] && reg_addr[DOM_MEM][11:8] != 4'h0;

  // The MAC settings and PHY management leave reset only with the board or
  // PLL B, so a flush or a DOMAIN_RESET write keeps them
  logic mac_reg_rst;
  logic mdc_next, mdio_out_next, mdio_enable_next, mdio_in;

  reset_sync u_rst_mac_regs (.clk(mem_clk), .rst_in(board_rst | !lock_mem), .rst_out(mac_reg_rst));

  mac_rx_unit #(.OWN_REG_RESET(1'b1)) u_mac_rx (
    .rx_clk           (rx_clk),
    .rx_rst           (rx_rst),
    .rgmii_rxd        (rgmii_rxd),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .mem_clk          (mem_clk),
    .mem_rst          (pipe_rst_mem),
    .reg_rst          (mac_reg_rst),
    .st_entry         (st_entry),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .pause_active     (pause_req),
    .link_up          (link_up),
    .rx_hold_reset    (rx_hold_reset),
    .evt_valid        (evt_valid),
    .evt_code         (evt_code),
    .evt_obj_id       (evt_obj_id),
    .evt_ready        (evt_ready),
    .reg_req          (mac_reg_req),
    .reg_we           (reg_we[DOM_MEM]),
    .reg_addr         (reg_addr[DOM_MEM]),
    .reg_wdata        (reg_wdata[DOM_MEM]),
    .reg_ack          (mac_reg_ack),
    .reg_rdata        (mac_reg_rdata),
    .mac_addr         (mac_addr),
    .mdc_next         (mdc_next),
    .mdio_out_next    (mdio_out_next),
    .mdio_enable_next (mdio_enable_next),
    .mdio_in          (mdio_in)
  );

  // ==========================================================================
  // PAUSE transmit (tx_clk)
  // ==========================================================================
  logic        pause_req_tx;
  logic [47:0] mac_addr_tx;

  bit_sync u_pause_to_tx (.clk(tx_clk), .rst(tx_rst), .d(pause_req), .q(pause_req_tx));

  word_cdc #(.WIDTH(48)) u_mac_addr_to_tx (
    .src_clk(mem_clk), .src_rst(mem_rst), .src_value(mac_addr),
    .dst_clk(tx_clk),  .dst_rst(tx_rst),  .dst_value(mac_addr_tx), .dst_update()
  );

  mac_tx_unit u_mac_tx (
    .tx_clk      (tx_clk),
    .tx_rst      (tx_rst),
    .pause_req   (pause_req_tx),
    .mac_addr    (mac_addr_tx),
    .rgmii_txc   (rgmii_txc),
    .rgmii_txd   (rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .reg_req     (reg_req[DOM_TX]),
    .reg_we      (reg_we[DOM_TX]),
    .reg_addr    (reg_addr[DOM_TX]),
    .reg_wdata   (reg_wdata[DOM_TX]),
    .reg_ack     (reg_ack[DOM_TX]),
    .reg_rdata   (reg_rdata[DOM_TX])
  );

  // ==========================================================================
  // Staging DMA and SDRAM (mem_clk)
  // ==========================================================================
  stream_entry_t scan_wr_entry;
  logic          scan_wr, scan_wr_ready;
  logic [26:0]   rdreq_mem;
  logic          rdreq_mem_valid, rdreq_mem_take;
  logic [40:0]   rddata_mem;
  logic          rddata_mem_wr, rddata_mem_room, rddata_afull, rddata_wr_ready;
  bytepos_t      ring_release_mem;
  logic          seg_queue_high_mem;

  logic          mem_req, mem_we, mem_ready, mem_wdata_take, mem_rdata_valid, sdram_init_done;
  logic [22:0]   mem_addr;
  logic [4:0]    mem_len;
  logic [31:0]   mem_wdata, mem_rdata;
  logic [3:0]    mem_wmask;

  assign rddata_mem_room = rddata_wr_ready && !rddata_afull;

  staging_dma u_dma (
    .clk            (mem_clk),
    .rst            (pipe_rst_mem),
    .st_entry       (st_entry),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .scan_entry     (scan_wr_entry),
    .scan_wr        (scan_wr),
    .scan_ready     (scan_wr_ready),
    .rdreq          (rdreq_mem),
    .rdreq_valid    (rdreq_mem_valid),
    .rdreq_take     (rdreq_mem_take),
    .rddata         (rddata_mem),
    .rddata_wr      (rddata_mem_wr),
    .rddata_room    (rddata_mem_room),
    .ring_release   (ring_release_mem),
    .seg_queue_high (seg_queue_high_mem),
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
    .reg_req        (dma_reg_req),
    .reg_we         (reg_we[DOM_MEM]),
    .reg_addr       (reg_addr[DOM_MEM]),
    .reg_wdata      (reg_wdata[DOM_MEM]),
    .reg_ack        (dma_reg_ack),
    .reg_rdata      (dma_reg_rdata)
  );

  assign reg_ack[DOM_MEM]   = mac_reg_ack | dma_reg_ack;
  assign reg_rdata[DOM_MEM] = mac_reg_ack ? mac_reg_rdata : dma_reg_rdata;

  sdram_ctrl u_sdram (
    .clk            (mem_clk),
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
    .init_done      (sdram_init_done),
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

  // SDRAM clock forwarded from the shifted PLL output through an output DDR cell
  ODDRX1F u_sdram_clk_out (.SCLK(sdram_pin_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  // ==========================================================================
  // Crossings into and out of dec_clk
  // ==========================================================================
  stream_entry_t scan_rd_entry;
  logic          scan_rd_valid, scan_rd_take;

  async_fifo #(.WIDTH($bits(stream_entry_t)), .DEPTH_LOG2(9), .BLOCK_RAM(1'b1)) u_scan_fifo (
    .wr_clk  (mem_clk),  .wr_rst(pipe_rst_mem), .wr_en(scan_wr), .wr_data(scan_wr_entry),
    .wr_full (),         .wr_afull(),           .wr_ready(scan_wr_ready),
    .rd_clk  (dec_clk),  .rd_rst(pipe_rst_dec), .rd_en(scan_rd_take), .rd_data(scan_rd_entry),
    .rd_empty(),         .rd_valid(scan_rd_valid)
  );

  logic        rdreq_dec_valid, rdreq_dec_ready;
  logic [3:0]  rdreq_dec_id;
  logic [GEN_W-1:0] rdreq_dec_gen;
  logic [18:0] rdreq_dec_burst;

  async_fifo #(.WIDTH(27), .DEPTH_LOG2(4)) u_rdreq_fifo (
    .wr_clk  (dec_clk),  .wr_rst(pipe_rst_dec), .wr_en(rdreq_dec_valid),
    .wr_data ({rdreq_dec_id, rdreq_dec_gen, rdreq_dec_burst}),
    .wr_full (),         .wr_afull(),           .wr_ready(rdreq_dec_ready),
    .rd_clk  (mem_clk),  .rd_rst(pipe_rst_mem), .rd_en(rdreq_mem_take), .rd_data(rdreq_mem),
    .rd_empty(),         .rd_valid(rdreq_mem_valid)
  );

  logic [40:0] rddata_dec;
  logic        rddata_dec_valid;

  // Lanes always take read data, so the read side drains every cycle
  async_fifo #(.WIDTH(41), .DEPTH_LOG2(9), .AFULL_SPACE(17), .BLOCK_RAM(1'b1)) u_rddata_fifo (
    .wr_clk  (mem_clk),  .wr_rst(pipe_rst_mem), .wr_en(rddata_mem_wr), .wr_data(rddata_mem),
    .wr_full (),         .wr_afull(rddata_afull), .wr_ready(rddata_wr_ready),
    .rd_clk  (dec_clk),  .rd_rst(pipe_rst_dec), .rd_en(rddata_dec_valid), .rd_data(rddata_dec),
    .rd_empty(),         .rd_valid(rddata_dec_valid)
  );

  bytepos_t ring_release_dec;
  logic     seg_queue_high_dec;

  word_cdc #(.WIDTH(BYTEPOS_W)) u_release_to_mem (
    .src_clk(dec_clk), .src_rst(pipe_rst_dec), .src_value(ring_release_dec),
    .dst_clk(mem_clk), .dst_rst(pipe_rst_mem), .dst_value(ring_release_mem), .dst_update()
  );

  bit_sync u_queue_high_to_mem (.clk(mem_clk), .rst(pipe_rst_mem), .d(seg_queue_high_dec), .q(seg_queue_high_mem));

  // ==========================================================================
  // Decode (dec_clk)
  // ==========================================================================
  scan_event_t scan_ev;
  logic        scan_ev_valid, scan_ev_ready;
  bitpos_t     frontier;
  logic [23:0] seg_min_bytes;
  logic        stat_prefilter_pass, stat_validated, stat_scan_gap;

  block_scanner u_scanner (
    .clk                (dec_clk),
    .rst                (pipe_rst_dec),
    .in_entry           (scan_rd_entry),
    .in_valid           (scan_rd_valid),
    .in_take            (scan_rd_take),
    .ev                 (scan_ev),
    .ev_valid           (scan_ev_valid),
    .ev_ready           (scan_ev_ready),
    .frontier           (frontier),
    .seg_min_bytes      (seg_min_bytes),
    .stat_prefilter_pass(stat_prefilter_pass),
    .stat_validated     (stat_validated),
    .stat_scan_gap      (stat_scan_gap)
  );

  logic    [LANES-1:0]              lane_assign_valid, lane_idle, lane_squash;
  bitpos_t                          lane_assign_start;
  logic                             lane_assign_obj_start, lane_assign_zlib;
  logic    [LANES-1:0]              lane_tgt_valid, lane_tgt_next, lane_limit_end;
  bitpos_t [LANES-1:0]              lane_tgt_pos, lane_limit_pos;
  logic    [LANES-1:0][SLOT_W-1:0]  lane_tgt_slot;
  unit_t   [LANES-1:0][3:0]         lane_out_units;
  logic    [LANES-1:0][2:0]         lane_out_count, lane_out_take;
  logic    [LANES-1:0]              lane_rd_req_valid, lane_rd_req_ready;
  logic    [LANES-1:0][18:0]        lane_rd_req_burst;
  logic    [LANES-1:0][GEN_W-1:0]   lane_rd_req_gen;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    inflate_lane #(.LANE_ID(4'(l))) u_lane (
      .clk             (dec_clk),
      .rst             (pipe_rst_dec),
      .assign_valid    (lane_assign_valid[l]),
      .assign_start    (lane_assign_start),
      .assign_obj_start(lane_assign_obj_start),
      .assign_zlib     (lane_assign_zlib),
      .idle            (lane_idle[l]),
      .squash          (lane_squash[l]),
      .tgt_valid       (lane_tgt_valid[l]),
      .tgt_pos         (lane_tgt_pos[l]),
      .tgt_slot        (lane_tgt_slot[l]),
      .tgt_next        (lane_tgt_next[l]),
      .limit_pos       (lane_limit_pos[l]),
      .limit_end       (lane_limit_end[l]),
      .rd_req_valid    (lane_rd_req_valid[l]),
      .rd_req_ready    (lane_rd_req_ready[l]),
      .rd_req_burst    (lane_rd_req_burst[l]),
      .rd_req_gen      (lane_rd_req_gen[l]),
      .rd_data_valid   (rddata_dec_valid),
      .rd_data_id      (rddata_dec[40:37]),
      .rd_data_gen     (rddata_dec[36:33]),
      .rd_data_last    (rddata_dec[32]),
      .rd_data         (rddata_dec[31:0]),
      .out_units       (lane_out_units[l]),
      .out_count       (lane_out_count[l]),
      .out_take        (lane_out_take[l]),
      .stat_stall_full (),
      .stat_stall_input(),
      .stat_stall_limit()
    );
  end

  commit_cmd_t commit_cmd;
  logic        commit_cmd_valid, commit_cmd_ready;

  commit_arbiter u_arbiter (
    .clk                  (dec_clk),
    .rst                  (pipe_rst_dec),
    .ev                   (scan_ev),
    .ev_valid             (scan_ev_valid),
    .ev_ready             (scan_ev_ready),
    .frontier             (frontier),
    .lane_assign_valid    (lane_assign_valid),
    .lane_assign_start    (lane_assign_start),
    .lane_assign_obj_start(lane_assign_obj_start),
    .lane_assign_zlib     (lane_assign_zlib),
    .lane_idle            (lane_idle),
    .lane_squash          (lane_squash),
    .lane_tgt_valid       (lane_tgt_valid),
    .lane_tgt_pos         (lane_tgt_pos),
    .lane_tgt_slot        (lane_tgt_slot),
    .lane_tgt_next        (lane_tgt_next),
    .lane_limit_pos       (lane_limit_pos),
    .lane_limit_end       (lane_limit_end),
    .lane_out_units       (lane_out_units),
    .lane_out_count       (lane_out_count),
    .lane_out_take        (lane_out_take),
    .lane_rd_req_valid    (lane_rd_req_valid),
    .lane_rd_req_ready    (lane_rd_req_ready),
    .lane_rd_req_burst    (lane_rd_req_burst),
    .lane_rd_req_gen      (lane_rd_req_gen),
    .rdreq_valid          (rdreq_dec_valid),
    .rdreq_ready          (rdreq_dec_ready),
    .rdreq_id             (rdreq_dec_id),
    .rdreq_gen            (rdreq_dec_gen),
    .rdreq_burst          (rdreq_dec_burst),
    .cmd                  (commit_cmd),
    .cmd_valid            (commit_cmd_valid),
    .cmd_ready            (commit_cmd_ready),
    .ring_release         (ring_release_dec),
    .seg_queue_high       (seg_queue_high_dec),
    .reg_req              (reg_req[DOM_DEC]),
    .reg_we               (reg_we[DOM_DEC]),
    .reg_addr             (reg_addr[DOM_DEC]),
    .reg_wdata            (reg_wdata[DOM_DEC]),
    .reg_ack              (reg_ack[DOM_DEC]),
    .reg_rdata            (reg_rdata[DOM_DEC]),
    .seg_min_bytes        (seg_min_bytes),
    .stat_prefilter_pass  (stat_prefilter_pass),
    .stat_validated       (stat_validated),
    .stat_scan_gap        (stat_scan_gap),
    .trace_valid          (),
    .trace_seq            (),
    .trace_lane           (),
    .trace_start          (),
    .trace_obj_start      (),
    .trace_outcome        ()
  );

  out_entry_t oq_wr_entry;
  logic       oq_wr_valid, oq_wr_ready;

  // Dictionary loads belong to the second release
  window_copy u_window (
    .clk            (dec_clk),
    .rst            (pipe_rst_dec),
    .cmd            (commit_cmd),
    .cmd_valid      (commit_cmd_valid),
    .cmd_ready      (commit_cmd_ready),
    .oq_entry       (oq_wr_entry),
    .oq_valid       (oq_wr_valid),
    .oq_ready       (oq_wr_ready),
    .dict_rd_valid  (),
    .dict_rd_ready  (1'b0),
    .dict_rd_burst  (),
    .dict_data_valid(1'b0),
    .dict_data_last (1'b0),
    .dict_data      (32'd0)
  );

  // ==========================================================================
  // Crossings into host_clk
  // ==========================================================================
  out_entry_t oq_rd_entry;
  logic       oq_rd_valid, oq_rd_take;

  async_fifo #(.WIDTH($bits(out_entry_t)), .DEPTH_LOG2(9), .BLOCK_RAM(1'b1)) u_out_fifo (
    .wr_clk  (dec_clk),  .wr_rst(pipe_rst_dec), .wr_en(oq_wr_valid), .wr_data(oq_wr_entry),
    .wr_full (),         .wr_afull(),           .wr_ready(oq_wr_ready),
    .rd_clk  (host_clk), .rd_rst(host_rst),     .rd_en(oq_rd_take),  .rd_data(oq_rd_entry),
    .rd_empty(),         .rd_valid(oq_rd_valid)
  );

  logic [39:0] evt_host;
  logic        evt_host_valid, evt_host_take, evt_wr_ready;

  async_fifo #(.WIDTH(40), .DEPTH_LOG2(4)) u_event_fifo (
    .wr_clk  (mem_clk),  .wr_rst(mem_rst),  .wr_en(evt_valid), .wr_data({evt_code, evt_obj_id}),
    .wr_full (),         .wr_afull(),       .wr_ready(evt_wr_ready),
    .rd_clk  (host_clk), .rd_rst(host_rst), .rd_en(evt_host_take), .rd_data(evt_host),
    .rd_empty(),         .rd_valid(evt_host_valid)
  );

  assign evt_ready = evt_wr_ready;

  // ==========================================================================
  // Host bridge (host_clk)
  // ==========================================================================
  logic [7:0] status_host;
  logic [5:0] status_src;

  assign status_src = {pipe_rst_src, rx_rst_src, tx_rst_src, dec_rst_src, mem_rst_src, link_up};

  bit_sync #(.WIDTH(6)) u_status_to_host (.clk(host_clk), .rst(host_rst), .d(status_src), .q(status_host[5:0]));
  assign status_host[7:6] = 2'b00;

  host_bridge u_bridge (
    .clk         (host_clk),
    .rst         (host_rst),
    .host_data   (host_data),
    .host_rxf_n  (host_rxf_n),
    .host_txe_n  (host_txe_n),
    .host_rd_n   (host_rd_n),
    .host_wr_n   (host_wr_n),
    .host_oe_n   (host_oe_n),
    .oq_entry    (oq_rd_entry),
    .oq_valid    (oq_rd_valid),
    .oq_take     (oq_rd_take),
    .evt         (evt_host),
    .evt_valid   (evt_host_valid),
    .evt_take    (evt_host_take),
    .dom_req     (dom_req),
    .dom_we      (dom_we),
    .dom_addr    (dom_addr),
    .dom_wdata   (dom_wdata),
    .dom_resp    (dom_resp),
    .dom_resp_err(dom_resp_err),
    .dom_rdata   (dom_rdata),
    .dom_in_reset(dom_in_reset),
    .soft_reset  (soft_reset),
    .status_in   (status_host)
  );

  // ==========================================================================
  // PHY management, LEDs
  // ==========================================================================
  // MDIO pin flip-flops share one set/reset line with no reset, and the
  // register block forces the release while it is in reset. The preset
  // tristate flop leaves MDIO released at power-up.
  logic mdio_pad_out, mdio_pad_release, mdio_pad_in;

  OFS1P3DX u_mdc_reg          (.SCLK(mem_clk), .SP(1'b1), .CD(mac_reg_rst), .D(mdc_next),          .Q(phy_mdc));
  OFS1P3DX u_mdio_out_reg     (.SCLK(mem_clk), .SP(1'b1), .CD(1'b0),        .D(mdio_out_next),     .Q(mdio_pad_out));
  OFS1P3BX u_mdio_release_reg (.SCLK(mem_clk), .SP(1'b1), .PD(1'b0),        .D(!mdio_enable_next), .Q(mdio_pad_release));
  IFS1P3DX u_mdio_in_reg      (.SCLK(mem_clk), .SP(1'b1), .CD(1'b0),        .D(mdio_pad_in),       .Q(mdio_in));
  BB       u_mdio_pad         (.I(mdio_pad_out), .T(mdio_pad_release), .O(mdio_pad_in), .B(phy_mdio));

  logic [3:0] led_next;
  logic       phy_rst_n_next;

  assign led_next       = {pipe_rst_mem | !sdram_init_done, pause_req, lock_tx & lock_mem & lock_dec, link_up};
  assign phy_rst_n_next = 1'b1;

  for (genvar i = 0; i < 4; i++) begin : g_led
    OFS1P3DX u_led_reg (.SCLK(mem_clk), .SP(1'b1), .CD(mem_rst), .D(led_next[i]), .Q(led[i]));
  end

  // The PHY leaves reset with the board, so a mem_clk reset alone keeps the link
  logic board_rst_mem;

  reset_sync u_rst_board_mem (.clk(mem_clk), .rst_in(board_rst), .rst_out(board_rst_mem));

  OFS1P3DX u_phy_rst_reg (.SCLK(mem_clk), .SP(1'b1), .CD(board_rst_mem), .D(phy_rst_n_next), .Q(phy_rst_n));

endmodule
