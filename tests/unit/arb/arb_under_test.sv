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

  commit_arbiter u_arb (.*);

endmodule
