// ============================================================================
// mac_link_watchdog.sv : receive clock loss and relink detection
// ============================================================================

module mac_link_watchdog
  import cheju_pkg::*;
(
  input  logic        rx_clk,           // free-running side, under no reset
  input  logic        rx_rst,           // board and register reset of rx_clk

  input  logic        clk,
  input  logic        rst,
  output logic        rx_hold,          // holds the receive domain in reset
  output logic        link_up,
  output logic [15:0] link_down_count,

  output logic        close_req,
  input  logic        close_done,
  input  logic [31:0] close_id,

  output logic        evt_valid,
  output logic [7:0]  evt_code,
  output logic [31:0] evt_obj_id,
  input  logic        evt_ready
);

  // 1 us of mem_clk at 133.33 MHz
  localparam int LOST_CYCLES = 134;

  // ==========================================================================
  // Receive clock side
  // ==========================================================================
  // No reset here, so the counter runs whenever the clock does and can
  // release the receive reset it sits beside.
  /* verilator lint_off PROCASSINIT */
  logic [9:0] rxc_count  = '0;
  logic       relink_tgl = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    rxc_count <= rxc_count + 1'b1;
    if (rxc_count == '1) relink_tgl <= ~relink_tgl;
  end

  // ==========================================================================
  // Memory clock side
  // ==========================================================================
  logic       activity_sync, activity_prev, relink_sync, relink_prev, activity_edge;
  logic [7:0] idle_count;
  logic       lost, relink_edge;
  logic [1:0] relink_seen;

  bit_sync u_activity (.clk(clk), .rst(rst), .d(rxc_count[2]), .q(activity_sync));
  bit_sync u_relink   (.clk(clk), .rst(rst), .d(relink_tgl),   .q(relink_sync));

  assign activity_edge = activity_sync != activity_prev;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      activity_prev <= 1'b0;
      relink_prev   <= 1'b0;
      relink_edge   <= 1'b0;
      idle_count    <= '0;
      lost          <= 1'b0;
    end else begin
      activity_prev <= activity_sync;
      relink_prev   <= relink_sync;
      relink_edge   <= relink_sync != relink_prev;
      if (activity_edge)                  idle_count <= '0;
      else if (!lost)                     idle_count <= idle_count + 1'b1;
      lost <= idle_count >= 8'(LOST_CYCLES - 1);
    end

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {W_START, W_DOWN, W_UP, W_DRAIN, W_REPORT} state_t;

  state_t      state;
  logic [31:0] down_id;

  // Cleared only by the board or register reset of the receive side. A
  // decode-pipeline flush resets the rest of this side, and a link that was
  // up before it comes back up at once and without an event.
  logic seen_clear, seen_link;

  reset_sync u_seen_clear (.clk(clk), .rst_in(rx_rst), .rst_out(seen_clear));

  always_ff @(posedge clk or posedge seen_clear)
    if (seen_clear)         seen_link <= 1'b0;
    else if (state == W_UP) seen_link <= 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= W_START;
      rx_hold         <= 1'b1;
      link_up         <= 1'b0;
      link_down_count <= '0;
      close_req       <= 1'b0;
      relink_seen     <= '0;
      down_id         <= '1;
      evt_valid       <= 1'b0;
      evt_code        <= '0;
      evt_obj_id      <= '0;
    end else begin
      if (evt_valid && evt_ready) evt_valid <= 1'b0;

      case (state)
        W_START:
          if (!seen_link || lost)
            state <= W_DOWN;
          else if (activity_edge) begin
            link_up <= 1'b1;
            rx_hold <= 1'b0;
            state   <= W_UP;
          end

        // Relink needs two counter wraps, so the clock has run 1,024 cycles
        W_DOWN:
          if (lost)
            relink_seen <= '0;
          else if (relink_seen != 2'd2) begin
            if (relink_edge) relink_seen <= relink_seen + 1'b1;
          end else if (!evt_valid) begin
            evt_valid  <= 1'b1;
            evt_code   <= EVT_LINK_UP;
            evt_obj_id <= '1;
            link_up    <= 1'b1;
            rx_hold    <= 1'b0;
            state      <= W_UP;
          end

        W_UP:
          if (lost) begin
            link_up         <= 1'b0;
            rx_hold         <= 1'b1;
            link_down_count <= link_down_count + 1'b1;
            close_req       <= 1'b1;
            state           <= W_DRAIN;
          end

        // Committed frames are delivered before the open object is ended
        W_DRAIN:
          if (close_done) begin
            close_req <= 1'b0;
            down_id   <= close_id;
            state     <= W_REPORT;
          end

        W_REPORT:
          if (!evt_valid) begin
            evt_valid   <= 1'b1;
            evt_code    <= EVT_LINK_DOWN;
            evt_obj_id  <= down_id;
            relink_seen <= '0;
            state       <= W_DOWN;
          end

        default: state <= W_START;
      endcase
    end

endmodule
