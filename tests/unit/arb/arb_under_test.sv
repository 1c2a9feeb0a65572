// ============================================================================
// arb_under_test.sv : commit arbiter bound to the testbench's lane ports
// ============================================================================

// The testbench drives every lane as the lane itself sees the arbiter
// (Specification, Sections 4.2 to 4.6). Register stages between the arbiter
// and the lanes go here, so that the testbench does not change with them.

module arb_under_test
  import cheju_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // Scanner
  input  scan_event_t                     ev,
  input  logic                            ev_valid,
  output logic                            ev_ready,
  input  bitpos_t                         frontier,

  // Lanes
  output logic    [LANES-1:0]             lane_assign_valid,
  output bitpos_t                         lane_assign_start,
  output logic                            lane_assign_obj_start,
  output logic                            lane_assign_zlib,
  input  logic    [LANES-1:0]             lane_idle,
  output logic    [LANES-1:0]             lane_squash,
  output logic    [LANES-1:0]             lane_tgt_valid,
  output bitpos_t [LANES-1:0]             lane_tgt_pos,
  output logic    [LANES-1:0][SLOT_W-1:0] lane_tgt_slot,
  input  logic    [LANES-1:0]             lane_tgt_next,
  output bitpos_t [LANES-1:0]             lane_limit_pos,
  output logic    [LANES-1:0]             lane_limit_end,
  input  unit_t   [LANES-1:0][3:0]        lane_out_units,
  input  logic    [LANES-1:0][2:0]        lane_out_count,
  output logic    [LANES-1:0][2:0]        lane_out_take,
  input  logic    [LANES-1:0]             lane_rd_req_valid,
  output logic    [LANES-1:0]             lane_rd_req_ready,
  input  logic    [LANES-1:0][18:0]       lane_rd_req_burst,
  input  logic    [LANES-1:0][GEN_W-1:0]  lane_rd_req_gen,

  // DMA read requests
  output logic                            rdreq_valid,
  input  logic                            rdreq_ready,
  output logic    [3:0]                   rdreq_id,
  output logic    [GEN_W-1:0]             rdreq_gen,
  output logic    [18:0]                  rdreq_burst,

  // Window
  output commit_cmd_t                     cmd,
  output logic                            cmd_valid,
  input  logic                            cmd_ready,

  // Ring and queue
  output bytepos_t                        ring_release,
  output logic                            seg_queue_high,

  // Registers
  input  logic                            reg_req,
  input  logic                            reg_we,
  input  logic    [11:0]                  reg_addr,
  input  logic    [31:0]                  reg_wdata,
  output logic                            reg_ack,
  output logic    [31:0]                  reg_rdata,
  output logic    [23:0]                  seg_min_bytes,
  input  logic                            stat_prefilter_pass,
  input  logic                            stat_validated,
  input  logic                            stat_scan_gap,

  // Segment trace
  output logic                            trace_valid,
  output logic    [SEQ_W-1:0]             trace_seq,
  output logic    [LANE_W-1:0]            trace_lane,
  output bitpos_t                         trace_start,
  output logic                            trace_obj_start,
  output logic    [1:0]                   trace_outcome
);

  logic    [LANES-1:0]             arb_assign_valid, arb_idle, arb_squash;
  bitpos_t                         arb_assign_start;
  logic                            arb_assign_obj_start, arb_assign_zlib;
  logic    [LANES-1:0]             arb_tgt_load, arb_tgt_next;
  logic                            arb_tgt_valid;
  bitpos_t                         arb_tgt_pos;
  logic    [SLOT_W-1:0]            arb_tgt_slot;
  logic    [LANES-1:0]             arb_limit_load, arb_limit_shared, arb_limit_end;
  bitpos_t                         arb_limit_open, arb_limit_other;
  logic    [LANES-1:0]             arb_unit_enable;
  logic                            arb_unit_credit;
  unit_t   [LANES-1:0][3:0]        arb_units;
  logic    [LANES-1:0][2:0]        arb_unit_count;
  logic    [LANES-1:0]             arb_rd_want, arb_rd_grant, arb_rd_sent;
  logic    [LANES-1:0][18:0]       arb_rd_req_burst;
  logic    [LANES-1:0][GEN_W-1:0]  arb_rd_req_gen;
  logic    [LANES-1:0]             arb_rd_req_live;

  commit_arbiter u_arb (
    .clk, .rst, .ev, .ev_valid, .ev_ready, .frontier,
    .lane_assign_valid(arb_assign_valid), .lane_assign_start(arb_assign_start),
    .lane_assign_obj_start(arb_assign_obj_start), .lane_assign_zlib(arb_assign_zlib),
    .lane_idle(arb_idle), .lane_squash(arb_squash), .lane_tgt_load(arb_tgt_load),
    .lane_tgt_valid(arb_tgt_valid), .lane_tgt_pos(arb_tgt_pos), .lane_tgt_slot(arb_tgt_slot),
    .lane_tgt_next(arb_tgt_next), .lane_limit_load(arb_limit_load), .lane_limit_shared(arb_limit_shared),
    .lane_limit_end(arb_limit_end), .lane_limit_open(arb_limit_open), .lane_limit_other(arb_limit_other),
    .lane_unit_enable(arb_unit_enable), .lane_unit_credit(arb_unit_credit), .lane_units(arb_units),
    .lane_unit_count(arb_unit_count), .lane_rd_want(arb_rd_want), .lane_rd_grant(arb_rd_grant),
    .lane_rd_sent(arb_rd_sent), .lane_rd_req_burst(arb_rd_req_burst), .lane_rd_req_gen(arb_rd_req_gen), .lane_rd_req_live(arb_rd_req_live),
    .rdreq_valid, .rdreq_ready, .rdreq_id, .rdreq_gen, .rdreq_burst, .cmd, .cmd_valid, .cmd_ready,
    .ring_release, .seg_queue_high, .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .seg_min_bytes, .stat_prefilter_pass, .stat_validated, .stat_scan_gap,
    .trace_valid, .trace_seq, .trace_lane, .trace_start, .trace_obj_start, .trace_outcome
  );

  for (genvar l = 0; l < LANES; l++) begin : g_link
    arb_lane_link #(.CREDITS(8)) u_link (
      .clk, .rst,
      .arb_assign_valid(arb_assign_valid[l]), .arb_assign_start(arb_assign_start),
      .arb_assign_obj_start(arb_assign_obj_start), .arb_assign_zlib(arb_assign_zlib),
      .arb_squash(arb_squash[l]), .arb_tgt_load(arb_tgt_load[l]), .arb_tgt_valid(arb_tgt_valid),
      .arb_tgt_pos(arb_tgt_pos), .arb_tgt_slot(arb_tgt_slot), .arb_limit_load(arb_limit_load[l]),
      .arb_limit_shared(arb_limit_shared[l]), .arb_limit_end(arb_limit_end[l]),
      .arb_limit_open(arb_limit_open), .arb_limit_other(arb_limit_other),
      .arb_unit_enable(arb_unit_enable[l]), .arb_unit_credit(arb_unit_credit),
      .arb_rd_grant(arb_rd_grant[l]), .arb_idle(arb_idle[l]), .arb_tgt_next(arb_tgt_next[l]),
      .arb_units(arb_units[l]), .arb_unit_count(arb_unit_count[l]), .arb_rd_want(arb_rd_want[l]),
      .arb_rd_sent(arb_rd_sent[l]), .arb_rd_req_burst(arb_rd_req_burst[l]), .arb_rd_req_gen(arb_rd_req_gen[l]), .arb_rd_req_live(arb_rd_req_live[l]),
      .assign_valid(lane_assign_valid[l]), .assign_start(), .assign_obj_start(), .assign_zlib(),
      .idle(lane_idle[l]), .squash(lane_squash[l]), .tgt_valid(lane_tgt_valid[l]), .tgt_pos(lane_tgt_pos[l]),
      .tgt_slot(lane_tgt_slot[l]), .tgt_next(lane_tgt_next[l]), .limit_pos(lane_limit_pos[l]),
      .limit_end(lane_limit_end[l]), .out_units(lane_out_units[l]), .out_count(lane_out_count[l]),
      .out_take(lane_out_take[l]), .rd_req_valid(lane_rd_req_valid[l]), .rd_req_ready(lane_rd_req_ready[l]),
      .rd_req_burst(lane_rd_req_burst[l]), .rd_req_gen(lane_rd_req_gen[l])
    );
  end

  // Every link registers the same assignment fields
  assign lane_assign_start     = g_link[0].u_link.assign_start;
  assign lane_assign_obj_start = g_link[0].u_link.assign_obj_start;
  assign lane_assign_zlib      = g_link[0].u_link.assign_zlib;

endmodule
