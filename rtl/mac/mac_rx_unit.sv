// ============================================================================
// mac_rx_unit.sv : RGMII receive, FCS, frame buffer and storage framing
// ============================================================================

module mac_rx_unit
  import cheju_pkg::*;
#(
  // With 0 the registers reset with mem_rst, for the unit on its own
  parameter bit OWN_REG_RESET = 1'b0
) (
  // Receive clock domain
  input  logic          rx_clk,
  input  logic          rx_rst,          // board reset and DOMAIN_RESET, not the watchdog hold
  input  logic [3:0]    rgmii_rxd,
  input  logic          rgmii_rx_ctl,

  // Memory clock domain
  input  logic          mem_clk,
  input  logic          mem_rst,         // decode pipeline reset as seen in mem_clk
  input  logic          reg_rst,         // register reset, board and PLL B only

  // Staged stream toward the DMA (aux positions left zero)
  output stream_entry_t st_entry,
  output logic          st_valid,
  input  logic          st_ready,

  input  logic          pause_active,    // the card's own PAUSE is in force
  output logic          link_up,
  output logic          rx_hold_reset,   // watchdog hold of the rx_clk domain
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
  output logic [47:0]   mac_addr,

  // PHY management, values for the pin flip-flops
  output logic          mdc_next,
  output logic          mdio_out_next,
  output logic          mdio_enable_next,
  input  logic          mdio_in
);

  logic regs_rst;

  assign regs_rst = OWN_REG_RESET ? reg_rst : mem_rst;

  // ==========================================================================
  // Receive resets
  // ==========================================================================
  // The buffer pointers clear only with the memory side, so a receive reset
  // or a link loss keeps every committed frame. They clear asynchronously,
  // because the receive clock may be stopped. The receive logic takes its
  // reset through a synchronizer, so an assertion never splits a commit, and
  // it leaves reset a cycle after the buffer.
  logic rx_clear, rx_logic_rst_async, rx_logic_rst;

  reset_sync u_clear_sync (.clk(rx_clk), .rst_in(mem_rst), .rst_out(rx_clear));
  reset_sync #(.STAGES(2)) u_logic_sync (
    .clk     (rx_clk),
    .rst_in  (rx_rst | rx_hold_reset | mem_rst),
    .rst_out (rx_logic_rst_async)
  );

  bit_sync u_logic_rst_sync (.clk(rx_clk), .rst(1'b0), .d(rx_logic_rst_async), .q(rx_logic_rst));

  // The open-object record is cleared by the watchdog hold alone, so that a
  // receive reset with the clock running keeps it in step with framing
  logic hold_rst_async, record_clear;

  reset_sync u_hold_sync (.clk(rx_clk), .rst_in(rx_hold_reset), .rst_out(hold_rst_async));

  always_ff @(posedge rx_clk) record_clear <= hold_rst_async;

  // MAC address for the receive side's own header check. The receive side
  // has no reset of its own for it, so only the register reset, through the
  // crossing's handshake, returns it to 0 and a receive reset keeps it.
  logic [47:0] mac_addr_rx;

  word_cdc #(.WIDTH(48)) u_mac_addr_to_rx (
    .src_clk(mem_clk), .src_rst(regs_rst), .src_value(mac_addr),
    .dst_clk(rx_clk),  .dst_rst(1'b0),     .dst_value(mac_addr_rx), .dst_update()
  );

  // ==========================================================================
  // Receive and frame buffer
  // ==========================================================================
  logic        buf_wr_en;
  logic [12:0] buf_wr_addr, buf_rd_addr;
  logic [17:0] buf_wr_data, buf_rd_data;
  logic [12:0] read_count_gray, frames_gray;
  logic        record_open;
  logic [31:0] record_id;
  logic [12:0] record_age;

  mac_rx_frame u_receive (
    .clk             (rx_clk),
    .rst             (rx_logic_rst),
    .clear           (rx_clear),
    .rgmii_rxd       (rgmii_rxd),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .buf_wr_en       (buf_wr_en),
    .buf_wr_addr     (buf_wr_addr),
    .buf_wr_data     (buf_wr_data),
    .read_count_gray (read_count_gray),
    .frames_gray     (frames_gray),
    .mac_addr        (mac_addr_rx),
    .record_clear    (record_clear),
    .record_open     (record_open),
    .record_id       (record_id),
    .record_age      (record_age)
  );

  mac_frame_buffer u_buffer (
    .wr_clk  (rx_clk),
    .wr_en   (buf_wr_en),
    .wr_addr (buf_wr_addr),
    .wr_data (buf_wr_data),
    .rd_clk  (mem_clk),
    .rd_addr (buf_rd_addr),
    .rd_data (buf_rd_data)
  );

  // ==========================================================================
  // Memory side
  // ==========================================================================
  logic        item_valid, item_desc, item_last, item_take, reader_idle;
  logic [9:0]  item_index;
  logic [17:0] item_data;
  logic        close_req, close_done, open_after;
  logic [12:0] close_mark;
  logic [12:0] frames_committed, frames_applied;
  logic [15:0] link_down_count;
  logic [31:0] object_timeout;
  logic        inc_frames, inc_fcs, inc_opened, inc_cut, inc_discarded;
  logic [5:0]  inc_dropped;

  mac_fb_reader u_reader (
    .clk              (mem_clk),
    .rst              (mem_rst),
    .frames_gray      (frames_gray),
    .read_count_gray  (read_count_gray),
    .buf_rd_addr      (buf_rd_addr),
    .buf_rd_data      (buf_rd_data),
    .item_valid       (item_valid),
    .item_desc        (item_desc),
    .item_last        (item_last),
    .item_index       (item_index),
    .item_data        (item_data),
    .item_take        (item_take),
    .idle             (reader_idle),
    .frames_committed (frames_committed)
  );

  mac_framing u_framing (
    .clk             (mem_clk),
    .rst             (mem_rst),
    .item_valid      (item_valid),
    .item_desc       (item_desc),
    .item_last       (item_last),
    .item_index      (item_index),
    .item_data       (item_data),
    .item_take       (item_take),
    .reader_idle     (reader_idle),
    .st_entry        (st_entry),
    .st_valid        (st_valid),
    .st_ready        (st_ready),
    .pause_active    (pause_active),
    .close_req       (close_req),
    .close_mark      (close_mark),
    .close_done      (close_done),
    .open_after      (open_after),
    .frames_applied  (frames_applied),
    .mac_addr        (mac_addr),
    .object_timeout  (object_timeout),
    .inc_frames      (inc_frames),
    .inc_fcs         (inc_fcs),
    .inc_dropped     (inc_dropped),
    .inc_opened      (inc_opened),
    .inc_cut         (inc_cut),
    .inc_discarded   (inc_discarded)
  );

  mac_link_watchdog u_watchdog (
    .rx_clk           (rx_clk),
    .rx_rst           (rx_rst),
    .clk              (mem_clk),
    .rst              (mem_rst),
    .link_rst         (regs_rst),
    .rx_hold          (rx_hold_reset),
    .link_up          (link_up),
    .link_down_count  (link_down_count),
    .close_req        (close_req),
    .close_mark       (close_mark),
    .close_done       (close_done),
    .record_open      (record_open),
    .record_id        (record_id),
    .record_age       (record_age),
    .frames_committed (frames_committed),
    .frames_applied   (frames_applied),
    .open_after       (open_after),
    .evt_valid        (evt_valid),
    .evt_code         (evt_code),
    .evt_obj_id       (evt_obj_id),
    .evt_ready        (evt_ready)
  );

  // ==========================================================================
  // Registers and PHY management
  // ==========================================================================
  mac_regs u_regs (
    .clk              (mem_clk),
    .rst              (regs_rst),
    .count_rst        (mem_rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .mac_addr         (mac_addr),
    .object_timeout   (object_timeout),
    .inc_frames       (inc_frames),
    .inc_fcs          (inc_fcs),
    .inc_dropped      (inc_dropped),
    .inc_opened       (inc_opened),
    .inc_cut          (inc_cut),
    .inc_discarded    (inc_discarded),
    .link_up          (link_up),
    .link_down_count  (link_down_count),
    .mdc_next         (mdc_next),
    .mdio_out_next    (mdio_out_next),
    .mdio_enable_next (mdio_enable_next),
    .mdio_in          (mdio_in)
  );

endmodule
