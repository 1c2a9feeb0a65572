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
  logic       tx_rst, mem_rst, host_rst;
  logic       pipe_rst_mem, pipe_rst_dec;

  assign board_rst    = !board_rst_n;
  assign rx_rst_src   = board_rst | soft_reset[0] | rx_hold_reset;
  assign tx_rst_src   = board_rst | !lock_tx  | soft_reset[1];
  assign mem_rst_src  = board_rst | !lock_mem | soft_reset[2];
  assign dec_rst_src  = board_rst | !lock_dec | soft_reset[3];
  assign host_rst_src = board_rst | !host_rst_n;
  assign pipe_rst_src = mem_rst_src | dec_rst_src;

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

  // Each crossing takes the reset of every register block behind it, so no
  // request reaches a block in reset. The DMA's registers take the decode
  // pipeline reset, which covers the MAC's register reset.
  logic [2:0] dom_clk, dom_rst;
  assign dom_clk = {tx_clk, dec_clk, mem_clk};
  assign dom_rst = {tx_rst, pipe_rst_dec, pipe_rst_mem};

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

  // The MAC adds the watchdog hold itself and reports the end of this reset
  // alone as a relink
  logic rx_rst_own;

  reset_sync u_rst_rx_own (.clk(rx_clk), .rst_in(board_rst | soft_reset[0]), .rst_out(rx_rst_own));

  mac_rx_unit #(.OWN_REG_RESET(1'b1)) u_mac_rx (
    .rx_clk           (rx_clk),
    .rx_rst           (rx_rst_own),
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
  logic          rddata_mem_wr, rddata_mem_room;
  bytepos_t      ring_release_mem;
  logic          seg_queue_high_mem;

  logic          mem_req, mem_we, mem_ready, mem_wdata_take, mem_rdata_valid, sdram_init_done;
  logic [22:0]   mem_addr;
  logic [4:0]    mem_len;
  logic [31:0]   mem_wdata, mem_rdata;
  logic [3:0]    mem_wmask;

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
  // Crossings beside the DMA (mem_clk, dec_clk, host_clk)
  // ==========================================================================
  stream_entry_t scan_rd_entry;
  logic          scan_rd_valid, scan_rd_take;

  logic        rdreq_dec_valid, rdreq_dec_ready;
  logic [3:0]  rdreq_dec_id;
  logic [GEN_W-1:0] rdreq_dec_gen;
  logic [18:0] rdreq_dec_burst;
  logic        rdreq_mid_valid, rdreq_mid_ready;
  logic [26:0] rdreq_mid;

  logic [40:0] rddata_at_fifo;
  logic        rddata_at_fifo_valid;

  logic [39:0] evt_far;
  logic        evt_far_valid, evt_far_ready;

  dma_crossings u_dma_crossings (
    .mem_clk         (mem_clk),
    .mem_rst         (mem_rst),
    .pipe_rst_mem    (pipe_rst_mem),
    .dec_clk         (dec_clk),
    .pipe_rst_dec    (pipe_rst_dec),
    .host_clk        (host_clk),
    .host_rst        (host_rst),
    .scan_wr_entry   (scan_wr_entry),
    .scan_wr         (scan_wr),
    .scan_wr_ready   (scan_wr_ready),
    .scan_rd_entry   (scan_rd_entry),
    .scan_rd_valid   (scan_rd_valid),
    .scan_rd_take    (scan_rd_take),
    .rdreq_dec       (rdreq_mid),
    .rdreq_dec_valid (rdreq_mid_valid),
    .rdreq_dec_ready (rdreq_mid_ready),
    .rdreq_mem       (rdreq_mem),
    .rdreq_mem_valid (rdreq_mem_valid),
    .rdreq_mem_take  (rdreq_mem_take),
    .rddata_mem      (rddata_mem),
    .rddata_mem_wr   (rddata_mem_wr),
    .rddata_mem_room (rddata_mem_room),
    .rddata_dec      (rddata_at_fifo),
    .rddata_dec_valid(rddata_at_fifo_valid),
    .evt_mem         ({evt_code, evt_obj_id}),
    .evt_mem_valid   (evt_valid),
    .evt_mem_ready   (evt_ready),
    .evt_host        (evt_far),
    .evt_host_valid  (evt_far_valid),
    .evt_host_ready  (evt_far_ready)
  );

  // --------------------------------------------------------------------------
  // Read requests, arbiter to the DMA side
  // --------------------------------------------------------------------------
  // The arbiter is in the middle of the die, so a stage halfway splits the
  // route to the stage at the FIFO. Requests come at most one per burst, so
  // hold stages, which take every other cycle, are enough.
  hold_stage #(.WIDTH(27)) u_rdreq_stage_mid (
    .clk      (dec_clk),         .rst      (pipe_rst_dec),
    .in_valid (rdreq_dec_valid), .in_ready (rdreq_dec_ready),
    .in_data  ({rdreq_dec_id, rdreq_dec_gen, rdreq_dec_burst}),
    .out_valid(rdreq_mid_valid), .out_ready(rdreq_mid_ready), .out_data(rdreq_mid)
  );

  // --------------------------------------------------------------------------
  // Read data fan-out to the lanes
  // --------------------------------------------------------------------------
  // Lanes 2r and 2r+1 share EBR row r, the even lane in the left half, and
  // the DMA sits at the left edge of the lower half. The upper stage relays
  // to rows 0 and 1 halfway up the left edge, the row stage sits at the left
  // end of its row and the centre stage between the halves. Lanes take read
  // data in every cycle, so the stages need no back-pressure.
  localparam int RDDATA_ROWS = LANES / 2;

  logic [40:0]                  rddata_upper;
  logic                         rddata_upper_valid;
  logic [RDDATA_ROWS-1:0][40:0] rddata_row, rddata_centre;
  logic [RDDATA_ROWS-1:0]       rddata_row_valid, rddata_centre_valid;
  logic [LANES-1:0][40:0]       rddata_lane;
  logic [LANES-1:0]             rddata_lane_valid;

  pipe_stage #(.WIDTH(41)) u_rddata_upper (
    .clk      (dec_clk),              .rst     (pipe_rst_dec),
    .in_valid (rddata_at_fifo_valid), .in_data (rddata_at_fifo),
    .out_valid(rddata_upper_valid),   .out_data(rddata_upper)
  );

  for (genvar r = 0; r < RDDATA_ROWS; r++) begin : g_rddata_row
    pipe_stage #(.WIDTH(41)) u_rddata_row (
      .clk      (dec_clk),
      .rst      (pipe_rst_dec),
      .in_valid (r < 2 ? rddata_upper_valid : rddata_at_fifo_valid),
      .in_data  (r < 2 ? rddata_upper : rddata_at_fifo),
      .out_valid(rddata_row_valid[r]),
      .out_data (rddata_row[r])
    );

    pipe_stage #(.WIDTH(41)) u_rddata_centre (
      .clk      (dec_clk),                .rst     (pipe_rst_dec),
      .in_valid (rddata_row_valid[r]),    .in_data (rddata_row[r]),
      .out_valid(rddata_centre_valid[r]), .out_data(rddata_centre[r])
    );
  end

  // The lane stage keeps only its own lane's words, so the id that reaches
  // the lane is a constant
  for (genvar l = 0; l < LANES; l++) begin : g_rddata_lane
    logic [40:0] source;
    logic        source_valid;

    assign source       = (l % 2 == 1) ? rddata_centre[l / 2] : rddata_row[l / 2];
    assign source_valid = (l % 2 == 1) ? rddata_centre_valid[l / 2] : rddata_row_valid[l / 2];

    pipe_stage #(.WIDTH(37)) u_rddata_lane (
      .clk      (dec_clk),
      .rst      (pipe_rst_dec),
      .in_valid (source_valid && source[40:37] == 4'(l)),
      .in_data  (source[36:0]),
      .out_valid(rddata_lane_valid[l]),
      .out_data (rddata_lane[l][36:0])
    );

    assign rddata_lane[l][40:37] = 4'(l);
  end

  // --------------------------------------------------------------------------
  // Ring release and queue level to mem_clk
  // --------------------------------------------------------------------------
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

  // Lanes reach the arbiter through a link placed beside each lane, which
  // registers every signal on the lane side
  localparam int LINK_CREDITS = 8;

  logic    [LANES-1:0]              arb_assign_valid, arb_idle, arb_squash;
  bitpos_t                          arb_assign_start;
  logic                             arb_assign_obj_start, arb_assign_zlib;
  logic    [LANES-1:0]              arb_tgt_load, arb_tgt_next;
  logic                             arb_tgt_valid;
  bitpos_t                          arb_tgt_pos;
  logic    [SLOT_W-1:0]             arb_tgt_slot;
  logic    [LANES-1:0]              arb_limit_load, arb_limit_shared, arb_limit_end;
  bitpos_t                          arb_limit_open, arb_limit_other;
  logic    [LANES-1:0]              arb_unit_enable;
  logic                             arb_unit_credit;
  unit_t   [LANES-1:0][3:0]         arb_units;
  logic    [LANES-1:0][2:0]         arb_unit_count;
  logic    [LANES-1:0]              arb_rd_want, arb_rd_grant, arb_rd_sent;
  logic    [LANES-1:0][18:0]        arb_rd_req_burst;
  logic    [LANES-1:0][GEN_W-1:0]   arb_rd_req_gen;
  logic    [LANES-1:0]              arb_rd_req_live;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic              assign_valid, assign_obj_start, assign_zlib, idle, squash;
    bitpos_t           assign_start, tgt_pos, limit_pos;
    logic              tgt_valid, tgt_next, limit_end;
    logic [SLOT_W-1:0] tgt_slot;
    unit_t [3:0]       out_units;
    logic  [2:0]       out_count, out_take;
    logic              rd_req_valid, rd_req_ready;
    logic [18:0]       rd_req_burst;
    logic [GEN_W-1:0]  rd_req_gen;

    arb_lane_link #(.CREDITS(LINK_CREDITS)) u_link (
      .clk                 (dec_clk),
      .rst                 (pipe_rst_dec),
      .arb_assign_valid    (arb_assign_valid[l]),
      .arb_assign_start    (arb_assign_start),
      .arb_assign_obj_start(arb_assign_obj_start),
      .arb_assign_zlib     (arb_assign_zlib),
      .arb_squash          (arb_squash[l]),
      .arb_tgt_load        (arb_tgt_load[l]),
      .arb_tgt_valid       (arb_tgt_valid),
      .arb_tgt_pos         (arb_tgt_pos),
      .arb_tgt_slot        (arb_tgt_slot),
      .arb_limit_load      (arb_limit_load[l]),
      .arb_limit_shared    (arb_limit_shared[l]),
      .arb_limit_end       (arb_limit_end[l]),
      .arb_limit_open      (arb_limit_open),
      .arb_limit_other     (arb_limit_other),
      .arb_unit_enable     (arb_unit_enable[l]),
      .arb_unit_credit     (arb_unit_credit),
      .arb_rd_grant        (arb_rd_grant[l]),
      .arb_idle            (arb_idle[l]),
      .arb_tgt_next        (arb_tgt_next[l]),
      .arb_units           (arb_units[l]),
      .arb_unit_count      (arb_unit_count[l]),
      .arb_rd_want         (arb_rd_want[l]),
      .arb_rd_sent         (arb_rd_sent[l]),
      .arb_rd_req_burst    (arb_rd_req_burst[l]),
      .arb_rd_req_gen      (arb_rd_req_gen[l]),
      .arb_rd_req_live     (arb_rd_req_live[l]),
      .assign_valid        (assign_valid),
      .assign_start        (assign_start),
      .assign_obj_start    (assign_obj_start),
      .assign_zlib         (assign_zlib),
      .idle                (idle),
      .squash              (squash),
      .tgt_valid           (tgt_valid),
      .tgt_pos             (tgt_pos),
      .tgt_slot            (tgt_slot),
      .tgt_next            (tgt_next),
      .limit_pos           (limit_pos),
      .limit_end           (limit_end),
      .out_units           (out_units),
      .out_count           (out_count),
      .out_take            (out_take),
      .rd_req_valid        (rd_req_valid),
      .rd_req_ready        (rd_req_ready),
      .rd_req_burst        (rd_req_burst),
      .rd_req_gen          (rd_req_gen)
    );

    inflate_lane #(.LANE_ID(4'(l))) u_lane (
      .clk             (dec_clk),
      .rst             (pipe_rst_dec),
      .assign_valid    (assign_valid),
      .assign_start    (assign_start),
      .assign_obj_start(assign_obj_start),
      .assign_zlib     (assign_zlib),
      .idle            (idle),
      .squash          (squash),
      .tgt_valid       (tgt_valid),
      .tgt_pos         (tgt_pos),
      .tgt_slot        (tgt_slot),
      .tgt_next        (tgt_next),
      .limit_pos       (limit_pos),
      .limit_end       (limit_end),
      .rd_req_valid    (rd_req_valid),
      .rd_req_ready    (rd_req_ready),
      .rd_req_burst    (rd_req_burst),
      .rd_req_gen      (rd_req_gen),
      .rd_data_valid   (rddata_lane_valid[l]),
      .rd_data_id      (rddata_lane[l][40:37]),
      .rd_data_gen     (rddata_lane[l][36:33]),
      .rd_data_last    (rddata_lane[l][32]),
      .rd_data         (rddata_lane[l][31:0]),
      .out_units       (out_units),
      .out_count       (out_count),
      .out_take        (out_take),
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
    .lane_assign_valid    (arb_assign_valid),
    .lane_assign_start    (arb_assign_start),
    .lane_assign_obj_start(arb_assign_obj_start),
    .lane_assign_zlib     (arb_assign_zlib),
    .lane_idle            (arb_idle),
    .lane_squash          (arb_squash),
    .lane_tgt_load        (arb_tgt_load),
    .lane_tgt_valid       (arb_tgt_valid),
    .lane_tgt_pos         (arb_tgt_pos),
    .lane_tgt_slot        (arb_tgt_slot),
    .lane_tgt_next        (arb_tgt_next),
    .lane_limit_load      (arb_limit_load),
    .lane_limit_shared    (arb_limit_shared),
    .lane_limit_end       (arb_limit_end),
    .lane_limit_open      (arb_limit_open),
    .lane_limit_other     (arb_limit_other),
    .lane_unit_enable     (arb_unit_enable),
    .lane_unit_credit     (arb_unit_credit),
    .lane_units           (arb_units),
    .lane_unit_count      (arb_unit_count),
    .lane_rd_want         (arb_rd_want),
    .lane_rd_grant        (arb_rd_grant),
    .lane_rd_sent         (arb_rd_sent),
    .lane_rd_req_burst    (arb_rd_req_burst),
    .lane_rd_req_gen      (arb_rd_req_gen),
    .lane_rd_req_live     (arb_rd_req_live),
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
  // Crossings beside the bridge (dec_clk, host_clk)
  // ==========================================================================
  // The window is in the middle of the die and the bridge at the right edge,
  // so a skid stage halfway splits the route to the stage at the FIFO. The
  // events cross the whole die from the FIFO beside the DMA and get a hold
  // stage halfway.
  out_entry_t oq_mid_entry;
  logic       oq_mid_valid, oq_mid_ready;

  skid_stage #(.WIDTH($bits(out_entry_t))) u_oq_stage_mid (
    .clk      (dec_clk),      .rst      (pipe_rst_dec),
    .in_valid (oq_wr_valid),  .in_ready (oq_wr_ready),  .in_data (oq_wr_entry),
    .out_valid(oq_mid_valid), .out_ready(oq_mid_ready), .out_data(oq_mid_entry)
  );

  logic [39:0] evt_mid;
  logic        evt_mid_valid, evt_mid_ready;

  hold_stage #(.WIDTH(40)) u_evt_stage_mid (
    .clk      (host_clk),      .rst      (host_rst),
    .in_valid (evt_far_valid), .in_ready (evt_far_ready), .in_data (evt_far),
    .out_valid(evt_mid_valid), .out_ready(evt_mid_ready), .out_data(evt_mid)
  );

  out_entry_t  oq_rd_entry;
  logic        oq_rd_valid, oq_rd_take;
  logic [39:0] evt_host;
  logic        evt_host_valid, evt_host_take;

  host_crossings u_host_crossings (
    .dec_clk       (dec_clk),
    .pipe_rst_dec  (pipe_rst_dec),
    .host_clk      (host_clk),
    .host_rst      (host_rst),
    .oq_dec_entry  (oq_mid_entry),
    .oq_dec_valid  (oq_mid_valid),
    .oq_dec_ready  (oq_mid_ready),
    .oq_host_entry (oq_rd_entry),
    .oq_host_valid (oq_rd_valid),
    .oq_host_take  (oq_rd_take),
    .evt_far       (evt_mid),
    .evt_far_valid (evt_mid_valid),
    .evt_far_ready (evt_mid_ready),
    .evt_host      (evt_host),
    .evt_host_valid(evt_host_valid),
    .evt_host_take (evt_host_take)
  );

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
  logic mdio_pad_out, mdio_pad_release, mdio_pad_in, mdio_in_pin;

  // One fabric stage between the register block at the left edge and the
  // pins at the top edge. MDC and MDIO move together, and the read sample
  // comes one mem_clk cycle (7.5 ns) later against a 420 ns MDC period.
  logic mdc_stage, mdio_out_stage, mdio_release_stage;

  always_ff @(posedge mem_clk) begin
    if (mac_reg_rst) begin
      mdc_stage          <= 1'b0;
      mdio_release_stage <= 1'b1;
    end else begin
      mdc_stage          <= mdc_next;
      mdio_release_stage <= !mdio_enable_next;
    end
    mdio_out_stage <= mdio_out_next;
    mdio_in        <= mdio_in_pin;
  end

  OFS1P3DX u_mdc_reg          (.SCLK(mem_clk), .SP(1'b1), .CD(mac_reg_rst), .D(mdc_stage),          .Q(phy_mdc));
  OFS1P3DX u_mdio_out_reg     (.SCLK(mem_clk), .SP(1'b1), .CD(1'b0),        .D(mdio_out_stage),     .Q(mdio_pad_out));
  OFS1P3BX u_mdio_release_reg (.SCLK(mem_clk), .SP(1'b1), .PD(1'b0),        .D(mdio_release_stage), .Q(mdio_pad_release));
  IFS1P3DX u_mdio_in_reg      (.SCLK(mem_clk), .SP(1'b1), .CD(1'b0),        .D(mdio_pad_in),        .Q(mdio_in_pin));
  BB       u_mdio_pad         (.I(mdio_pad_out), .T(mdio_pad_release), .O(mdio_pad_in), .B(phy_mdio));

  // The PHY leaves reset with the board, so a mem_clk reset alone keeps the link
  logic board_rst_mem;
  logic phy_rst_n_next;

  reset_sync u_rst_board_mem (.clk(mem_clk), .rst_in(board_rst), .rst_out(board_rst_mem));

  assign phy_rst_n_next = 1'b1;

  OFS1P3DX u_phy_rst_reg (.SCLK(mem_clk), .SP(1'b1), .CD(board_rst_mem), .D(phy_rst_n_next), .Q(phy_rst_n));

  // The LEDs and the lock synchronizer take the board reset alone, so each
  // LED shows its own state through a reset of any one domain
  logic [3:0] led_next;
  logic       locks_mem;

  bit_sync u_locks_to_mem (.clk(mem_clk), .rst(board_rst_mem), .d(lock_tx & lock_mem & lock_dec), .q(locks_mem));

  // The LED pins are at the top edge, far from the memory side, so the LED
  // states pass one fabric register on their way to the pin registers
  always_ff @(posedge mem_clk) begin
    if (board_rst_mem) led_next <= '0;
    else               led_next <= {pipe_rst_mem | !sdram_init_done, pause_req, locks_mem, link_up};
  end

  for (genvar i = 0; i < 4; i++) begin : g_led
    OFS1P3DX u_led_reg (.SCLK(mem_clk), .SP(1'b1), .CD(board_rst_mem), .D(led_next[i]), .Q(led[i]));
  end

endmodule
