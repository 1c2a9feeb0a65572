// ============================================================================
// mac_link_watchdog.sv : receive clock loss and relink detection
// ============================================================================

module mac_link_watchdog
  import cheju_pkg::*;
(
  input  logic        rx_clk,           // free-running side, under no reset
  input  logic        rx_rst,           // board reset and DOMAIN_RESET of rx_clk, not the hold

  input  logic        clk,
  input  logic        rst,              // decode pipeline reset
  input  logic        link_rst,         // board and PLL B only
  output logic        rx_hold,          // holds the receive domain in reset
  output logic        link_up,
  output logic [15:0] link_down_count,

  output logic        close_req,
  output logic [12:0] close_mark,      // frames committed before the loss
  input  logic        close_done,

  // Object left open by the committed frames, from the receive side and
  // framing, read once the receive clock has stopped
  input  logic        record_open,
  input  logic [31:0] record_id,
  input  logic [12:0] record_age,
  input  logic [12:0] frames_committed,
  input  logic [12:0] frames_applied,
  input  logic        open_after,

  output logic        evt_valid,
  output logic [7:0]  evt_code,
  output logic [31:0] evt_obj_id,
  input  logic        evt_ready
);

  // 1 us of mem_clk at 133.33 MHz
  localparam int LOST_CYCLES = 134;

  // Small counters and compares with a constant are written as gates,
  // because yosys puts them on carry chains, which cost far more cells
  function automatic logic below(input logic [7:0] value, input logic [7:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 8; i++)
      result = (!value[i] && limit[i]) || (value[i] == limit[i] && result);
    return result;
  endfunction

  // ==========================================================================
  // Receive clock side
  // ==========================================================================
  // The activity count and the toggles have no reset, so they run whenever
  // the clock does. The relink count is held at zero only while the clock
  // is seen as lost, never by the receive reset that it releases, so it
  // measures 1,024 cycles from the clock's return.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] activity_count = '0;
  logic       relink_tgl     = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [9:0] relink_count;
  logic       relink_restart, restart_rx;

  reset_sync u_restart_sync (.clk(rx_clk), .rst_in(relink_restart), .rst_out(restart_rx));

  always_ff @(posedge rx_clk) begin
    activity_count <= {activity_count[2] ^ &activity_count[1:0], ^activity_count[1:0], !activity_count[0]};
    if (relink_count == '1) relink_tgl <= ~relink_tgl;
  end

  always_ff @(posedge rx_clk or posedge restart_rx)
    if (restart_rx) relink_count <= '0;
    else            relink_count <= relink_count + 1'b1;

  // ==========================================================================
  // Memory clock side
  // ==========================================================================
  logic       activity_sync, activity_prev, relink_sync, relink_prev, activity_edge;
  logic [7:0] idle_count;
  logic       lost, relink_edge, relink_seen;

  // Clock detection and the hold take the register reset only, so a flush
  // keeps a running link up and the receive side out of reset
  bit_sync u_activity (.clk(clk), .rst(link_rst), .d(activity_count[2]), .q(activity_sync));
  bit_sync u_relink   (.clk(clk), .rst(link_rst), .d(relink_tgl),        .q(relink_sync));

  assign activity_edge = activity_sync != activity_prev;

  // The toggle has no reset, so its edges count only once the synchronizer
  // and the previous value both hold it. Otherwise a toggle at 1 gives a
  // relink at once after the reset.
  logic [2:0] relink_armed;

  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) begin
      activity_prev  <= 1'b0;
      relink_armed   <= '0;
      relink_prev    <= 1'b0;
      relink_edge    <= 1'b0;
      idle_count     <= '0;
      lost           <= 1'b0;
      relink_restart <= 1'b1;
      relink_seen    <= 1'b0;
    end else begin
      activity_prev  <= activity_sync;
      relink_armed   <= {relink_armed[1:0], 1'b1};
      relink_prev    <= relink_sync;
      relink_edge    <= relink_armed[2] && relink_sync != relink_prev;
      if (activity_edge) idle_count <= '0;
      else if (!lost)    idle_count <= idle_count + 1'b1;
      lost           <= !below(idle_count, 8'(LOST_CYCLES - 1));

      // One count of 1,024 cycles after the clock has come back
      relink_restart <= lost;
      if (lost)             relink_seen <= 1'b0;
      else if (relink_edge) relink_seen <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {W_START, W_DOWN, W_UP, W_NAME, W_REPORT} state_t;

  state_t      state;
  logic [31:0] down_id;
  logic [1:0]  name_wait;

  // Framing either holds the recorded object open now or has yet to open it
  // from a frame still in the buffer. Otherwise its timeout has ended it.
  // Framing updates its count and open flag together, so any pair sampled
  // after the close request gives the same answer.
  logic [12:0] frames_pending;
  logic        open_sampled, name_record;

  always_ff @(posedge clk) begin
    frames_pending <= frames_committed - frames_applied;
    open_sampled   <= open_after;
    name_record    <= record_open && (open_sampled || record_age < frames_pending);
  end

  // End of a receive reset that the hold did not cause, reported as a relink
  logic rx_rst_mem, rx_rst_prev, rx_reset_end;

  bit_sync #(.RESET_VALUE(1'b1)) u_rx_rst_mem (.clk(clk), .rst(link_rst), .d(rx_rst), .q(rx_rst_mem));

  always_ff @(posedge clk or posedge rst)
    if (rst) rx_rst_prev <= 1'b0;
    else     rx_rst_prev <= rx_rst_mem;

  assign rx_reset_end = rx_rst_prev && !rx_rst_mem;

  // The hold, the link flag and a loss not yet reported outlast a flush.
  // After one the state machine starts from them, so a running link needs
  // no new relink count.
  logic hold_set, hold_release, down_sent, down_pending;

  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) begin
      rx_hold      <= 1'b1;
      link_up      <= 1'b0;
      down_pending <= 1'b0;
    end else if (hold_set) begin
      rx_hold      <= 1'b1;
      link_up      <= 1'b0;
      down_pending <= 1'b1;
    end else begin
      if (hold_release) begin
        rx_hold <= 1'b0;
        link_up <= 1'b1;
      end
      if (down_sent) down_pending <= 1'b0;
    end

  // A link-up event waits in up_due until the event register is free, and
  // goes out ahead of a link-down event found meanwhile
  logic up_due;

  assign hold_set     = state == W_UP && lost && !close_req;
  assign hold_release = state == W_DOWN && relink_seen && !lost;
  assign down_sent    = state == W_REPORT && !evt_valid && !up_due;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= W_START;
      up_due          <= 1'b0;
      link_down_count <= '0;
      close_req       <= 1'b0;
      close_mark      <= '0;
      name_wait       <= '0;
      evt_valid       <= 1'b0;
      evt_code        <= '0;
      evt_obj_id      <= '0;
    end else begin
      if (evt_valid && evt_ready) evt_valid <= 1'b0;
      if (close_done) close_req <= 1'b0;

      // Link-up event
      if (up_due && !evt_valid) begin
        evt_valid  <= 1'b1;
        evt_code   <= EVT_LINK_UP;
        evt_obj_id <= '1;
        up_due     <= 1'b0;
      end

      if (hold_release || (state == W_START && !down_pending && link_up && !lost) ||
          (state == W_UP && rx_reset_end))
        up_due <= 1'b1;

      case (state)
        // A loss found before the flush is still reported, without a name,
        // because the flush has ended every object
        W_START:
          if (down_pending)
            state <= W_REPORT;
          else if (!link_up)
            state <= W_DOWN;
          else
            state <= W_UP;

        W_DOWN:
          if (hold_release) state <= W_UP;

        // A second loss waits until framing has ended the object of the first
        W_UP:
          if (hold_set) begin
            link_down_count <= link_down_count + 1'b1;
            close_req       <= 1'b1;
            close_mark      <= frames_committed;
            name_wait       <= '0;
            state           <= W_NAME;
          end

        // Framing's state is sampled only once it has seen the close
        // request, which stops its timeout, and the two register stages
        // above need two more cycles
        W_NAME: begin
          name_wait <= {^name_wait, !name_wait[0]};
          if (name_wait == 2'd3) state <= W_REPORT;
        end

        W_REPORT:
          if (down_sent) begin
            evt_valid  <= 1'b1;
            evt_code   <= EVT_LINK_DOWN;
            evt_obj_id <= down_id;
            state      <= W_DOWN;
          end

        default: state <= W_START;
      endcase
    end

  // The name takes its reset synchronously, so that its all-ones values use
  // the flip-flops' own set input
  always_ff @(posedge clk)
    if (rst)
      down_id <= '1;
    else if (state == W_NAME && name_wait == 2'd3)
      down_id <= name_record ? record_id : '1;

endmodule
