// ============================================================================
// lane_link_ooc_wrap.sv : one lane with its arbiter link
// ============================================================================

module lane_link_ooc_wrap
  import cheju_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Arbiter side of the link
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

  // Read data of the lane
  input  logic              rd_data_valid,
  input  logic [3:0]        rd_data_id,
  input  logic [GEN_W-1:0]  rd_data_gen,
  input  logic              rd_data_last,
  input  logic [31:0]       rd_data,

  output logic              stat_stall_full,
  output logic              stat_stall_input,
  output logic              stat_stall_limit
);

  logic              assign_valid, assign_obj_start, assign_zlib, idle, squash;
  bitpos_t           assign_start, tgt_pos, limit_pos;
  logic              tgt_valid, tgt_next, limit_end;
  logic [SLOT_W-1:0] tgt_slot;
  unit_t [3:0]       out_units;
  logic  [2:0]       out_count, out_take;
  logic              rd_req_valid, rd_req_ready;
  logic [18:0]       rd_req_burst;
  logic [GEN_W-1:0]  rd_req_gen;

  arb_lane_link #(.CREDITS(8)) u_link (
    .clk                 (clk),
    .rst                 (rst),
    .arb_assign_valid    (arb_assign_valid),
    .arb_assign_start    (arb_assign_start),
    .arb_assign_obj_start(arb_assign_obj_start),
    .arb_assign_zlib     (arb_assign_zlib),
    .arb_squash          (arb_squash),
    .arb_tgt_load        (arb_tgt_load),
    .arb_tgt_valid       (arb_tgt_valid),
    .arb_tgt_pos         (arb_tgt_pos),
    .arb_tgt_slot        (arb_tgt_slot),
    .arb_limit_load      (arb_limit_load),
    .arb_limit_shared    (arb_limit_shared),
    .arb_limit_end       (arb_limit_end),
    .arb_limit_open      (arb_limit_open),
    .arb_limit_other     (arb_limit_other),
    .arb_unit_enable     (arb_unit_enable),
    .arb_unit_credit     (arb_unit_credit),
    .arb_rd_grant        (arb_rd_grant),
    .arb_idle            (arb_idle),
    .arb_tgt_next        (arb_tgt_next),
    .arb_units           (arb_units),
    .arb_unit_count      (arb_unit_count),
    .arb_rd_want         (arb_rd_want),
    .arb_rd_sent         (arb_rd_sent),
    .arb_rd_req_burst    (arb_rd_req_burst),
    .arb_rd_req_gen      (arb_rd_req_gen),
    .arb_rd_req_live     (arb_rd_req_live),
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

  inflate_lane #(.LANE_ID(4'd6)) u_lane (
    .clk             (clk),
    .rst             (rst),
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
    .rd_data_valid   (rd_data_valid),
    .rd_data_id      (rd_data_id),
    .rd_data_gen     (rd_data_gen),
    .rd_data_last    (rd_data_last),
    .rd_data         (rd_data),
    .out_units       (out_units),
    .out_count       (out_count),
    .out_take        (out_take),
    .stat_stall_full (stat_stall_full),
    .stat_stall_input(stat_stall_input),
    .stat_stall_limit(stat_stall_limit)
  );

endmodule
