// ============================================================================
// lane_fetch.sv : burst fetch and 2 KB lane input buffer
// ============================================================================

module lane_fetch
  import cheju_pkg::*;
#(
  parameter logic [3:0] LANE_ID = 4'd0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  input  bitpos_t           start_pos,
  input  logic              flush,
  input  logic              halt,
  input  bitpos_t           limit_pos,
  input  logic              limit_end,

  output logic              rd_req_valid,
  input  logic              rd_req_ready,
  output logic [18:0]       rd_req_burst,
  output logic [GEN_W-1:0]  rd_req_gen,
  input  logic              rd_data_valid,
  input  logic [3:0]        rd_data_id,
  input  logic [GEN_W-1:0]  rd_data_gen,
  input  logic              rd_data_last,
  input  logic [31:0]       rd_data,

  output logic              word_valid,
  output logic [31:0]       word_data,
  input  logic              word_take,
  output logic              starved
);

  // --------------------------------------------------------------------------
  // Generation and burst requests
  // --------------------------------------------------------------------------
  logic [GEN_W-1:0]     gen;
  logic                 active;
  logic [BYTEPOS_W-1:0] fetch_byte;
  logic [10:0]          reserved;
  bitpos_t              limit_gap;
  logic                 below_limit, has_room;
  logic                 rd_en;

  // A burst is fetched only when every byte of it is already in the ring,
  // or when the object has ended and the burst still holds some of it.
  // Both tests use one bit-position difference, because the burst start
  // is 512-bit aligned: the whole burst is below the limit when the
  // difference is at most -512.
  assign limit_gap = {fetch_byte, 3'd0} - limit_pos;

  always_comb begin
    if (limit_end)
      below_limit = limit_gap[31];
    else
      below_limit = limit_gap[31] && (limit_gap[30:9] != '1 || limit_gap[8:0] == '0);
  end

  assign has_room     = reserved <= 11'd496;
  assign rd_req_burst = {1'b0, fetch_byte[23:6]};
  assign rd_req_gen   = gen;

  always_ff @(posedge clk) begin
    if (rst) begin
      gen          <= '0;
      active       <= 1'b0;
      rd_req_valid <= 1'b0;
      fetch_byte   <= '0;
    end else if (start) begin
      gen          <= gen + 1'b1;
      active       <= 1'b1;
      rd_req_valid <= 1'b0;
      fetch_byte   <= {start_pos[31:9], 6'd0};
    end else if (flush) begin
      gen          <= gen + 1'b1;
      active       <= 1'b0;
      rd_req_valid <= 1'b0;
    end else begin
      if (rd_req_valid && rd_req_ready) begin
        fetch_byte   <= fetch_byte + BYTEPOS_W'(64);
        rd_req_valid <= 1'b0;
      end else if (!rd_req_valid) begin
        rd_req_valid <= active && !halt && has_room && below_limit;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Input buffer, 512 words
  // --------------------------------------------------------------------------
  logic [31:0] buffer [0:511];
  logic [9:0]  wr_ptr, rd_ptr;
  logic        wr_en;
  logic [31:0] rd_word;

  assign wr_en = active && rd_data_valid && rd_data_id == LANE_ID && rd_data_gen == gen;

  always_ff @(posedge clk)
    if (wr_en) buffer[wr_ptr[8:0]] <= rd_data;

  always_ff @(posedge clk)
    if (rd_en) rd_word <= buffer[rd_ptr[8:0]];

  // --------------------------------------------------------------------------
  // Word queue toward the bit window
  // --------------------------------------------------------------------------
  logic [31:0] queue0, queue1;
  logic [1:0]  queued;
  logic        read_pending;
  logic [3:0]  skip_left;
  logic [1:0]  after_take;

  assign after_take = queued - {1'b0, word_take};
  assign rd_en      = active && (wr_ptr != rd_ptr) && (after_take + {1'b0, read_pending} < 2'd2);

  always_ff @(posedge clk) begin
    if (rst || start || flush) begin
      wr_ptr       <= '0;
      rd_ptr       <= '0;
      reserved     <= '0;
      queued       <= '0;
      read_pending <= 1'b0;
      skip_left    <= start ? start_pos[8:5] : 4'd0;
    end else begin
      if (wr_en) wr_ptr <= wr_ptr + 1'b1;
      if (rd_en) rd_ptr <= rd_ptr + 1'b1;
      reserved <= reserved + ((rd_req_valid && rd_req_ready) ? 11'd16 : 11'd0) - {10'd0, rd_en};
      read_pending <= rd_en;

      // pop, then push the word read last cycle
      if (read_pending && skip_left != 4'd0) begin
        skip_left <= skip_left - 1'b1;
        if (word_take) begin
          queue0 <= queue1;
          queued <= queued - 1'b1;
        end
      end else if (read_pending) begin
        case ({word_take, queued})
          3'b0_00: begin queue0 <= rd_word; queued <= 2'd1; end
          3'b0_01: begin queue1 <= rd_word; queued <= 2'd2; end
          3'b1_01: begin queue0 <= rd_word; end
          3'b1_10: begin queue0 <= queue1; queue1 <= rd_word; end
          default: ;
        endcase
      end else if (word_take) begin
        queue0 <= queue1;
        queued <= queued - 1'b1;
      end
    end
  end

  assign word_valid = queued != 2'd0;
  assign word_data  = queue0;
  assign starved    = active && !word_valid && !read_pending && (wr_ptr == rd_ptr);

endmodule
