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

  // --------------------------------------------------------------------------
  // Assignment state
  // --------------------------------------------------------------------------
  logic busy;
  logic halted;
  logic stage_room, stage_empty;

  always_ff @(posedge clk) begin
    if (rst || squash) begin
      busy <= 1'b0;
      idle <= 1'b1;
    end else if (assign_valid && !busy) begin
      busy <= 1'b1;
      idle <= 1'b0;
    end else if (halted && stage_empty) begin
      busy <= 1'b0;
      idle <= 1'b1;
    end
  end

  logic start;
  assign start = assign_valid && !busy;

  // --------------------------------------------------------------------------
  // Input
  // --------------------------------------------------------------------------
  logic        word_valid, word_take, starved;
  logic [31:0] word_data;

  lane_fetch #(.LANE_ID(LANE_ID)) u_fetch (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .start_pos     (assign_start),
    .flush         (squash),
    .halt          (halted),
    .limit_pos     (limit_pos),
    .limit_end     (limit_end),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_burst  (rd_req_burst),
    .rd_req_gen    (rd_req_gen),
    .rd_data_valid (rd_data_valid),
    .rd_data_id    (rd_data_id),
    .rd_data_gen   (rd_data_gen),
    .rd_data_last  (rd_data_last),
    .rd_data       (rd_data),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_take     (word_take),
    .starved       (starved)
  );

  // --------------------------------------------------------------------------
  // Decoder
  // --------------------------------------------------------------------------
  logic        pk_valid;
  logic [2:0]  pk_count;
  unit_t [3:0] pk_units;
  logic        stall_input, stall_limit;

  lane_decode u_decode (
    .clk         (clk),
    .rst         (rst),
    .start       (start),
    .start_pos   (assign_start),
    .start_obj   (assign_obj_start),
    .start_zlib  (assign_zlib),
    .squash      (squash),
    .tgt_valid   (tgt_valid),
    .tgt_pos     (tgt_pos),
    .tgt_slot    (tgt_slot),
    .tgt_next    (tgt_next),
    .limit_pos   (limit_pos),
    .limit_end   (limit_end),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_take   (word_take),
    .stage_room  (stage_room),
    .pk_valid    (pk_valid),
    .pk_count    (pk_count),
    .pk_units    (pk_units),
    .halted      (halted),
    .stall_input (stall_input),
    .stall_limit (stall_limit)
  );

  // --------------------------------------------------------------------------
  // Staging
  // --------------------------------------------------------------------------
  lane_stage u_stage (
    .clk       (clk),
    .rst       (rst),
    .clear     (squash || start),
    .pack_valid (pk_valid),
    .pack_count (pk_count),
    .pack_units (pk_units),
    .room      (stage_room),
    .empty     (stage_empty),
    .out_units (out_units),
    .out_count (out_count),
    .out_take  (out_take)
  );

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------
  assign stat_stall_full  = busy && !halted && !stage_room;
  assign stat_stall_input = busy && stall_input && starved;
  assign stat_stall_limit = busy && stall_limit;

endmodule
