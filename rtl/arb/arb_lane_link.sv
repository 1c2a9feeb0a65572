// ============================================================================
// arb_lane_link.sv : register stages between a lane and the arbiter
// ============================================================================

module arb_lane_link
  import cheju_pkg::*;
#(
  parameter int CREDITS = 8
) (
  input  logic              clk,
  input  logic              rst,

  // Arbiter side, registered both ways
  input  logic              arb_assign_valid,
  input  bitpos_t           arb_assign_start,
  input  logic              arb_assign_obj_start,
  input  logic              arb_assign_zlib,
  input  logic              arb_squash,
  input  logic              arb_tgt_load,
  input  logic              arb_tgt_valid,
  input  bitpos_t           arb_tgt_pos,
  input  logic [SLOT_W-1:0] arb_tgt_slot,
  input  logic              arb_limit_load,
  input  logic              arb_limit_shared,
  input  logic              arb_limit_end,
  input  bitpos_t           arb_limit_open,
  input  bitpos_t           arb_limit_other,
  input  logic              arb_unit_enable,
  input  logic              arb_unit_credit,
  input  logic              arb_rd_grant,
  output logic              arb_idle,
  output logic              arb_tgt_next,
  output unit_t [3:0]       arb_units,
  output logic  [2:0]       arb_unit_count,
  output logic              arb_rd_want,
  output logic              arb_rd_sent,
  output logic [18:0]       arb_rd_req_burst,
  output logic [GEN_W-1:0]  arb_rd_req_gen,
  output logic              arb_rd_req_live,

  // Lane side
  output logic              assign_valid,
  output bitpos_t           assign_start,
  output logic              assign_obj_start,
  output logic              assign_zlib,
  input  logic              idle,
  output logic              squash,
  output logic              tgt_valid,
  output bitpos_t           tgt_pos,
  output logic [SLOT_W-1:0] tgt_slot,
  input  logic              tgt_next,
  output bitpos_t           limit_pos,
  output logic              limit_end,
  input  unit_t [3:0]       out_units,
  input  logic  [2:0]       out_count,
  output logic  [2:0]       out_take,
  input  logic              rd_req_valid,
  output logic              rd_req_ready,
  input  logic [18:0]       rd_req_burst,
  input  logic [GEN_W-1:0]  rd_req_gen
);

  // ==========================================================================
  // Toward the lane
  // ==========================================================================
  // Everything from the arbiter first lands in plain registers. The lane's
  // own target and limit are loaded from those in the next cycle, and the
  // assignment and squash wait for the same cycle, so the lane sees all of
  // them from one arbiter cycle.
  logic              in_assign_valid, in_assign_obj_start, in_assign_zlib, in_squash;
  logic              in_tgt_load, in_tgt_valid, in_limit_load, in_limit_shared, in_limit_end;
  logic              enable, credit_back, rd_grant;
  bitpos_t           in_assign_start, in_tgt_pos, in_limit_open, in_limit_other;
  logic [SLOT_W-1:0] in_tgt_slot;

  always_ff @(posedge clk)
    if (rst) begin
      in_assign_valid <= 1'b0;
      in_squash       <= 1'b0;
      in_tgt_load     <= 1'b0;
      in_limit_load   <= 1'b0;
      in_limit_end    <= 1'b0;
      enable          <= 1'b0;
      credit_back     <= 1'b0;
      rd_grant        <= 1'b0;
    end else begin
      in_assign_valid <= arb_assign_valid;
      in_squash       <= arb_squash;
      in_tgt_load     <= arb_tgt_load;
      in_limit_load   <= arb_limit_load;
      in_limit_end    <= arb_limit_end;
      enable          <= arb_unit_enable;
      credit_back     <= arb_unit_credit;
      rd_grant        <= arb_rd_grant;
    end

  always_ff @(posedge clk) begin
    in_assign_start     <= arb_assign_start;
    in_assign_obj_start <= arb_assign_obj_start;
    in_assign_zlib      <= arb_assign_zlib;
    in_tgt_valid        <= arb_tgt_valid;
    in_tgt_pos          <= arb_tgt_pos;
    in_tgt_slot         <= arb_tgt_slot;
    in_limit_shared     <= arb_limit_shared;
    in_limit_open       <= arb_limit_open;
    in_limit_other      <= arb_limit_other;
  end

  always_ff @(posedge clk)
    if (rst) begin
      assign_valid <= 1'b0;
      squash       <= 1'b0;
      tgt_valid    <= 1'b0;
      limit_end    <= 1'b0;
    end else begin
      assign_valid <= in_assign_valid;
      squash       <= in_squash;
      limit_end    <= in_limit_end;
      if (in_tgt_load) tgt_valid <= in_tgt_valid;
    end

  always_ff @(posedge clk) begin
    assign_start     <= in_assign_start;
    assign_obj_start <= in_assign_obj_start;
    assign_zlib      <= in_assign_zlib;
    if (in_tgt_load) begin
      tgt_pos  <= in_tgt_pos;
      tgt_slot <= in_tgt_slot;
    end
    if (in_limit_load)
      limit_pos <= in_limit_shared ? in_limit_other : in_limit_open;
  end

  // ==========================================================================
  // Toward the arbiter
  // ==========================================================================
  always_ff @(posedge clk)
    if (rst) begin
      arb_idle     <= 1'b1;
      arb_tgt_next <= 1'b0;
    end else begin
      arb_idle     <= idle;
      arb_tgt_next <= tgt_next;
    end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  // While the arbiter enables this lane, every unit the lane shows is taken
  // and sent on as one group, as long as a credit is left. Each credit is
  // one place in the arbiter's receive queue, and the credits are restored
  // whenever the lane is not enabled, because the arbiter empties its queue
  // before it enables a lane.
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic [CREDIT_W-1:0] credits, credits_next;
  logic                send, may_send;

  // The enable and credit test is formed a cycle ahead from the inputs of
  // enable and credit_back and registered, so out_take is one gate after
  // out_count. The lane's staging output depends on the take in the same
  // cycle.
  assign send     = may_send && out_count != 3'd0;
  assign out_take = may_send ? out_count : 3'd0;

  always_comb
    if (!enable) credits_next = CREDIT_W'(CREDITS);
    else         credits_next = credits + CREDIT_W'(credit_back) - CREDIT_W'(send);

  always_ff @(posedge clk)
    if (rst) begin
      credits  <= CREDIT_W'(CREDITS);
      may_send <= 1'b0;
    end else begin
      credits  <= credits_next;
      may_send <= arb_unit_enable && (credits_next != '0 || arb_unit_credit);
    end

  // A group that is not sent reads as zero, so the arbiter can OR the lanes.
  // The clear is synchronous, so it uses the flip-flops' own reset input.
  always_ff @(posedge clk)
    if (rst || !send) begin
      arb_unit_count <= '0;
      arb_units      <= '0;
    end else begin
      arb_unit_count <= out_count;
      arb_units      <= out_units;
    end

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  // One request is held at a time. The want is raised while it is held, and
  // on a grant the burst and generation go out for one cycle. Outside that
  // cycle they read as zero, so the arbiter can OR the lanes.
  //
  // A request can wait here while the lane is assigned and squashed many
  // times over. It is marked stale at the first generation step after it
  // was taken, so a wrapped generation never makes it look current again.
  logic             pending, held_live;
  logic [18:0]      held_burst;
  logic [GEN_W-1:0] held_gen;

  assign rd_req_ready = !pending;

  always_ff @(posedge clk)
    if (rst) begin
      pending     <= 1'b0;
      arb_rd_want <= 1'b0;
      arb_rd_sent <= 1'b0;
    end else begin
      arb_rd_want <= pending && !rd_grant;
      arb_rd_sent <= pending && rd_grant;
      if (rd_grant)                        pending <= 1'b0;
      else if (rd_req_valid && !pending)   pending <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rd_req_valid && !pending) begin
      held_burst <= rd_req_burst;
      held_gen   <= rd_req_gen;
    end

  // rd_req_gen shows the lane's present generation in every cycle
  always_ff @(posedge clk)
    if (rd_req_valid && !pending) held_live <= 1'b1;
    else if (held_gen != rd_req_gen) held_live <= 1'b0;

  always_ff @(posedge clk)
    if (rst || !(pending && rd_grant)) begin
      arb_rd_req_burst <= '0;
      arb_rd_req_gen   <= '0;
      arb_rd_req_live  <= 1'b0;
    end else begin
      arb_rd_req_burst <= held_burst;
      arb_rd_req_gen   <= held_gen;
      arb_rd_req_live  <= held_live && held_gen == rd_req_gen;
    end

endmodule
