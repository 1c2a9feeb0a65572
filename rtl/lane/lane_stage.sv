// ============================================================================
// lane_stage.sv : token packer and 28,672-unit staging memory
// ============================================================================

module lane_stage
  import cheju_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        pack_valid,
  input  logic [2:0]  pack_count,
  input  unit_t [3:0] pack_units,
  output logic        room,
  output logic        empty,

  output unit_t [3:0] out_units,
  output logic  [2:0] out_count,
  input  logic  [2:0] out_take
);

  localparam int WORDS      = STAGE_UNITS / 4;   // 7168
  localparam int HALF_WORDS = WORDS / 2;         // 3584, seven 512 x 36 blocks

  // --------------------------------------------------------------------------
  // Staging memory, even and odd words in separate halves
  // --------------------------------------------------------------------------
  (* no_rw_check *) logic [35:0] even_mem [0:HALF_WORDS-1];
  (* no_rw_check *) logic [35:0] odd_mem  [0:HALF_WORDS-1];

  logic        even_we, odd_we;
  logic [11:0] even_waddr, odd_waddr;
  logic [35:0] even_wdata, odd_wdata;
  logic [11:0] raddr;
  logic        even_re, odd_re;
  logic [35:0] even_rdata, odd_rdata;

  always_ff @(posedge clk) if (even_we) even_mem[even_waddr] <= even_wdata;
  always_ff @(posedge clk) if (odd_we)  odd_mem[odd_waddr]   <= odd_wdata;
  always_ff @(posedge clk) if (even_re) even_rdata <= even_mem[raddr];
  always_ff @(posedge clk) if (odd_re)  odd_rdata  <= odd_mem[raddr];

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------
  logic        in_valid;
  logic [2:0]  in_count;
  unit_t [3:0] in_units;

  always_ff @(posedge clk) begin
    in_valid <= pack_valid && !(rst || clear);
    in_count <= pack_count;
    in_units <= pack_units;
  end

  // The open word is rewritten each time units join it, so the read side can
  // take units from a partly filled word without waiting for the rest.
  unit_t [2:0] held;
  logic  [1:0] held_count;
  logic  [12:0] wr_word, wr_word_next;
  unit_t [6:0] joined;
  logic  [2:0] total;
  logic [15:0] written, taken, fetched;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      logic [2:0] from;
      from = 3'(j) - {1'b0, held_count};
      if (3'(j) < {1'b0, held_count}) joined[j] = held[j];
      else if (!from[2])              joined[j] = in_units[from[1:0]];
      else                            joined[j] = '0;
    end
  end

  assign total        = {1'b0, held_count} + in_count;
  assign wr_word_next = (wr_word == 13'(WORDS - 1)) ? 13'd0 : wr_word + 13'd1;

  always_comb begin
    even_we    = 1'b0;
    odd_we     = 1'b0;
    even_waddr = wr_word[12:1];
    odd_waddr  = wr_word[12:1];
    even_wdata = {joined[3], joined[2], joined[1], joined[0]};
    odd_wdata  = {joined[3], joined[2], joined[1], joined[0]};
    if (in_valid) begin
      if (wr_word[0]) begin
        odd_we     = 1'b1;
        even_we    = total > 3'd4;
        even_waddr = wr_word_next[12:1];
        even_wdata = {9'd0, joined[6], joined[5], joined[4]};
      end else begin
        even_we    = 1'b1;
        odd_we     = total > 3'd4;
        odd_waddr  = wr_word_next[12:1];
        odd_wdata  = {9'd0, joined[6], joined[5], joined[4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wr_word    <= '0;
      held_count <= '0;
      written    <= '0;
    end else if (in_valid) begin
      written <= written + 16'(in_count);
      if (total >= 3'd4) begin
        wr_word    <= wr_word_next;
        held       <= joined[6:4];
        held_count <= 2'(total - 3'd4);
      end else begin
        held       <= joined[2:0];
        held_count <= 2'(total);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fill level
  // --------------------------------------------------------------------------
  logic [15:0] fill;

  assign fill = written - taken;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      room  <= 1'b0;
      empty <= 1'b1;
    end else begin
      room  <= fill <= 16'(STAGE_UNITS - 40);
      empty <= fill == 16'd0 && !in_valid && !pack_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [12:0] rd_word;
  logic [1:0]  rd_unit;
  logic [15:0] ready_units;
  logic [2:0]  fetch_count;
  logic        fetch;
  logic        pend_valid, pend_odd;
  logic [1:0]  pend_unit;
  logic [2:0]  pend_count;
  unit_t [11:0] buffer;
  logic  [3:0]  buffered;
  logic         late_valid;
  logic  [1:0]  late_unit;
  logic  [2:0]  late_count;
  logic  [35:0] late_word;

  assign ready_units = written - fetched;

  always_comb begin
    fetch_count = 3'd4 - {1'b0, rd_unit};
    if (ready_units < 16'(fetch_count)) fetch_count = ready_units[2:0];
  end

  // A word being written this cycle is not read, because a block RAM gives
  // undefined data for a read that meets a write on the other port.
  logic collide;

  assign collide = in_valid && (rd_word == wr_word || (total > 3'd4 && rd_word == wr_word_next));
  assign fetch   = ready_units != 16'd0 && !collide &&
                   ({1'b0, buffered} + {2'b0, pend_count} + {2'b0, late_count} <= 5'd8);
  assign raddr   = rd_word[12:1];
  assign even_re = fetch && !rd_word[0];
  assign odd_re  = fetch && rd_word[0];

  // The block RAM output is registered before it is merged, because the
  // RAM clock-to-output delay leaves no room for the merge in one cycle.
  unit_t [3:0]  arrived;
  unit_t [3:0]  arrived_shifted;
  unit_t [11:0] next_buffer;
  logic  [3:0]  kept;

  assign arrived = late_word;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [2:0] from;
      from = 3'(j) + {1'b0, late_unit};
      arrived_shifted[j] = from[2] ? '0 : arrived[from[1:0]];
    end
    kept = buffered - {1'b0, out_take};
    for (int j = 0; j < 12; j++) begin
      logic [4:0] from;
      logic [4:0] slot;
      from = 5'(j) + {2'b0, out_take};
      next_buffer[j] = (from < 5'd12) ? buffer[from[3:0]] : '0;
      slot = 5'(j) - {1'b0, kept};
      if (late_valid && 5'(j) >= {1'b0, kept} && slot < {2'b0, late_count})
        next_buffer[j] = arrived_shifted[slot[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      rd_word    <= '0;
      rd_unit    <= '0;
      fetched    <= '0;
      taken      <= '0;
      pend_valid <= 1'b0;
      pend_count <= '0;
      late_valid <= 1'b0;
      late_count <= '0;
      buffered   <= '0;
    end else begin
      pend_valid <= fetch;
      pend_odd   <= rd_word[0];
      pend_unit  <= rd_unit;
      pend_count <= fetch ? fetch_count : 3'd0;
      if (fetch) begin
        fetched <= fetched + 16'(fetch_count);
        if (3'(rd_unit) + fetch_count == 3'd4) begin
          rd_unit <= 2'd0;
          rd_word <= (rd_word == 13'(WORDS - 1)) ? 13'd0 : rd_word + 13'd1;
        end else begin
          rd_unit <= rd_unit + fetch_count[1:0];
        end
      end
      late_valid <= pend_valid;
      late_unit  <= pend_unit;
      late_count <= pend_valid ? pend_count : 3'd0;
      late_word  <= pend_odd ? odd_rdata : even_rdata;
      taken    <= taken + 16'(out_take);
      buffer   <= next_buffer;
      buffered <= kept + (late_valid ? {1'b0, late_count} : 4'd0);
    end
  end

  assign out_units = buffer[3:0];
  assign out_count = (buffered > 4'd4) ? 3'd4 : buffered[2:0];

endmodule
