// ============================================================================
// inflate_lane.sv : one speculative Deflate decode lane
// ============================================================================

module inflate_lane
  import cheju_pkg::*;
#(
  parameter logic [3:0] LANE_ID = 4'd0
) (
  input  logic              clk,
  input  logic              rst,

  // Assignment
  input  logic              assign_valid,
  input  bitpos_t           assign_start,
  input  logic              assign_obj_start,
  input  logic              assign_zlib,
  output logic              idle,
  input  logic              squash,

  // Next segment start and decode limit
  input  logic              tgt_valid,
  input  bitpos_t           tgt_pos,
  input  logic [SLOT_W-1:0] tgt_slot,
  output logic              tgt_next,
  input  bitpos_t           limit_pos,
  input  logic              limit_end,

  // Compressed input
  output logic              rd_req_valid,
  input  logic              rd_req_ready,
  output logic [18:0]       rd_req_burst,
  output logic [GEN_W-1:0]  rd_req_gen,
  input  logic              rd_data_valid,
  input  logic [3:0]        rd_data_id,
  input  logic [GEN_W-1:0]  rd_data_gen,
  input  logic              rd_data_last,
  input  logic [31:0]       rd_data,

  // Staging output
  output unit_t [3:0]       out_units,
  output logic  [2:0]       out_count,
  input  logic  [2:0]       out_take,

  // Statistics
  output logic              stat_stall_full,
  output logic              stat_stall_input,
  output logic              stat_stall_limit
);

endmodule
