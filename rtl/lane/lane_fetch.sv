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
  logic                 below_limit, has_room;
  logic                 rd_en;

  // A burst is fetched only when every byte of it is already in the ring,
  // or when the object has ended and the burst still holds some of it. The
  // burst start is 512-bit aligned, so both tests use the difference of the
  // positions above bit 9: the whole burst is below the limit when that
  // difference is positive.
  logic [22:0] limit_gap;

  assign limit_gap   = limit_pos[31:9] - fetch_byte[28:6];
  assign below_limit = !limit_gap[22] && limit_gap != '0 ||
                       limit_end && limit_gap == '0 && limit_pos[8:0] != '0;

  assign has_room     = reserved[10:9] == 2'd0 && !(reserved[8:4] == 5'h1F && reserved[3:0] != 4'd0);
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

  // --------------------------------------------------------------------------
  // Bursts in flight
  // --------------------------------------------------------------------------
  // Read data comes back in request order, so the words of every burst
  // requested before the latest start or flush arrive first. Those bursts
  // are counted and their words dropped by count, because a request can wait
  // longer than the generation takes to wrap.
  logic       own_word, own_last, handed;
  logic [5:0] in_flight, in_flight_next, stale;

  assign own_word = rd_data_valid && rd_data_id == LANE_ID;
  assign own_last = own_word && rd_data_last;
  assign handed   = rd_req_valid && rd_req_ready;

  assign in_flight_next = in_flight + 6'(handed) - 6'(own_last);

  always_ff @(posedge clk)
    if (rst) begin
      in_flight <= '0;
      stale     <= '0;
    end else begin
      in_flight <= in_flight_next;
      if (start || flush)              stale <= in_flight_next;
      else if (own_last && stale != 0) stale <= stale - 1'b1;
    end

  assign wr_en = active && own_word && stale == '0;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && wr_en && rd_data_gen != gen)
      $error("lane %0d took a word of generation %0d in generation %0d", LANE_ID, rd_data_gen, gen);
    else if (!rst && in_flight == '1 && handed)
      $error("lane %0d has more than 63 bursts in flight", LANE_ID);
`endif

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

  // The read enable follows the decoder's take, so it selects between two
  // sums that are formed without it.
  logic [10:0] reserved_taken;

  assign reserved_taken = reserved + ((rd_req_valid && rd_req_ready) ? 11'd16 : 11'd0);

  logic        push, load0, load1;

  // The buffer pointers step through gates rather than a carry chain
  function automatic logic [9:0] step(input logic [9:0] value);
    for (int i = 0; i < 10; i++) step[i] = value[i] ^ &(value | ~10'((1 << i) - 1));
  endfunction

  assign after_take = queued - {1'b0, word_take};
  assign rd_en      = active && (wr_ptr != rd_ptr) && (after_take == 2'd0 || after_take == 2'd1 && !read_pending);

  always_ff @(posedge clk) begin
    if (rst || start || flush) begin
      wr_ptr       <= '0;
      rd_ptr       <= '0;
      reserved     <= '0;
      queued       <= '0;
      read_pending <= 1'b0;
      skip_left    <= start ? start_pos[8:5] : 4'd0;
    end else begin
      if (wr_en) wr_ptr <= step(wr_ptr);
      if (rd_en) rd_ptr <= step(rd_ptr);
      reserved <= rd_en ? reserved_taken - 11'd1 : reserved_taken;
      read_pending <= rd_en;

      if (read_pending && skip_left != 4'd0) skip_left <= skip_left - 1'b1;
      queued <= queued + {1'b0, push} - {1'b0, word_take};
    end
  end

  // Pop, then push the word read last cycle
  assign push  = read_pending && skip_left == 4'd0;
  assign load0 = word_take ? queued[1] || push : push && queued == 2'd0;
  assign load1 = push && (word_take ? queued[1] : queued == 2'd1);

  always_ff @(posedge clk) begin
    if (load0) queue0 <= (word_take && queued[1]) ? queue1 : rd_word;
    if (load1) queue1 <= rd_word;
  end

  assign word_valid = queued != 2'd0;
  assign word_data  = queue0;
  assign starved    = active && !word_valid && !read_pending && (wr_ptr == rd_ptr);

endmodule
