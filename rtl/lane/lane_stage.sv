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

  localparam int WORDS = STAGE_UNITS / 4;   // 7168

  // Compares and the small sum are built from gates, because a short carry
  // chain costs about four more cells on this device than the logic itself.
  // The compare is combined as a tree of bit pairs.
  function automatic logic below(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] less, equal;
    for (int i = 0; i < 16; i++) begin
      less[i]  = !a[i] && b[i];
      equal[i] = a[i] == b[i];
    end
    for (int span = 1; span < 16; span *= 2)
      for (int i = 0; i < 16; i += 2 * span) begin
        less[i]  = less[i + span] || (equal[i + span] && less[i]);
        equal[i] = equal[i + span] && equal[i];
      end
    return less[0];
  endfunction

  function automatic logic [3:0] sum3(input logic [2:0] a, input logic [2:0] b);
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 3; i++) begin
      sum3[i] = a[i] ^ b[i] ^ carry;
      carry   = (a[i] && b[i]) || (carry && (a[i] ^ b[i]));
    end
    sum3[3] = carry;
  endfunction

  // --------------------------------------------------------------------------
  // Staging memory
  // --------------------------------------------------------------------------
  // Each word holds four units. The memory is built as seven banks of 1,024
  // words, each of two 1024 x 18 blocks, and the bank of a read is
  // registered with it, so the read select is one slice block after the
  // block outputs.
  logic        mem_we, mem_re;
  logic [12:0] mem_waddr, mem_raddr;
  unit_t [3:0] mem_wdata;
  logic [35:0] mem_rdata;
  logic [2:0]  read_bank;
  logic [6:0]  bank_bit [0:35];

  for (genvar b = 0; b < 7; b++) begin : g_bank
    (* no_rw_check *) logic [35:0] bank_mem [0:1023];
    logic [35:0] bank_rdata;

    always_ff @(posedge clk)
      if (mem_we && mem_waddr[12:10] == 3'(b)) bank_mem[mem_waddr[9:0]] <= mem_wdata;

    always_ff @(posedge clk)
      if (mem_re) bank_rdata <= bank_mem[mem_raddr[9:0]];

    for (genvar i = 0; i < 36; i++) begin : g_bit
      assign bank_bit[i][b] = bank_rdata[i];
    end
  end

  always_ff @(posedge clk)
    if (mem_re) read_bank <= mem_raddr[12:10];

  for (genvar i = 0; i < 36; i++) begin : g_read
    lane_mux8 u_mux (
      .data   ({1'b0, bank_bit[i]}),
      .select (read_bank),
      .out    (mem_rdata[i])
    );
  end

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

  // Units are placed in their lanes of the open word. The open word is
  // written every time it changes, and units that spill into the next word
  // are written on the following cycle.
  logic [12:0] wr_word, wr_word_next;
  logic [1:0]  wr_lane;
  unit_t [3:0] open_units, rotated;
  logic        dirty;
  logic [2:0]  total;
  logic [12:0] stored_word;
  logic [1:0]  stored_lane;

  assign total        = {1'b0, wr_lane} + in_count;
  assign wr_word_next = (wr_word == 13'(WORDS - 1)) ? 13'd0 : wr_word + 13'd1;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] from;
      from       = 2'(j) - wr_lane;
      rotated[j] = in_units[from];
      if (in_valid && !below(16'(j), 16'(wr_lane)) && below(16'(from), 16'(in_count)))
        mem_wdata[j] = rotated[j];
      else
        mem_wdata[j] = open_units[j];
    end
  end

  assign mem_we    = in_valid || dirty;
  assign mem_waddr = wr_word;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wr_word     <= '0;
      wr_lane     <= '0;
      dirty       <= 1'b0;
      stored_word <= '0;
      stored_lane <= '0;
    end else if (in_valid) begin
      if (total[2]) begin
        wr_word     <= wr_word_next;
        wr_lane     <= total[1:0];
        open_units  <= rotated;
        dirty       <= total[1:0] != 2'd0;
        stored_word <= wr_word_next;
        stored_lane <= 2'd0;
      end else begin
        wr_lane     <= total[1:0];
        open_units  <= mem_wdata;
        dirty       <= 1'b0;
        stored_lane <= total[1:0];
      end
    end else if (dirty) begin
      dirty       <= 1'b0;
      stored_lane <= wr_lane;
    end
  end

  // --------------------------------------------------------------------------
  // Fill level
  // --------------------------------------------------------------------------
  logic [14:0] fill;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fill  <= '0;
      room  <= 1'b0;
      empty <= 1'b1;
    end else begin
      fill  <= fill + (in_valid ? 15'(in_count) : 15'd0) - 15'(out_take);
      room  <= !below(16'(STAGE_UNITS - 40), 16'(fill));
      empty <= fill == 15'd0 && !in_valid && !pack_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Word fetch
  // --------------------------------------------------------------------------
  // A fetch covers the units of one word from the fetch pointer up to the
  // stored pointer, so a partly written word is fetched again later for the
  // rest. A word being written this cycle is not read, because a block RAM
  // gives undefined data for a read that meets a write on the other port.
  logic [12:0] fetch_word, fetch_word_next;
  logic [1:0]  fetch_lane;
  logic        fetch, fetch_partial;
  logic [4:0]  queued;
  logic        pend_valid;
  logic [1:0]  pend_lane;
  logic [2:0]  pend_left;

  assign fetch_word_next = (fetch_word == 13'(WORDS - 1)) ? 13'd0 : fetch_word + 13'd1;
  assign fetch_partial   = stored_word == fetch_word;
  assign fetch           = !(fetch_partial && stored_lane == fetch_lane) && queued != 5'd15 &&
                           !(mem_we && mem_waddr == fetch_word);
  assign mem_re          = fetch;
  assign mem_raddr       = fetch_word;

  // --------------------------------------------------------------------------
  // Word queue in LUT RAM
  // --------------------------------------------------------------------------
  // Entry: units left [40:38], first lane [37:36], word [35:0]
  (* ram_style = "distributed" *) logic [40:0] queue [0:15];
  logic [3:0]  queue_wr, queue_rd;
  logic [40:0] head;
  logic        have_head, pop;

  always_ff @(posedge clk)
    if (pend_valid) queue[queue_wr] <= {pend_left, pend_lane, mem_rdata};

  assign head      = queue[queue_rd];
  assign have_head = queue_wr != queue_rd;

  // --------------------------------------------------------------------------
  // Output words
  // --------------------------------------------------------------------------
  // A unit sits in the lane of its stream position modulo 4, in the memory
  // word, in the queue and here, so a_lane (the lane of the first unit) just
  // counts the units taken. The window is out_units in order, and the four
  // units after it wait in next_units, each in its own lane. Entry A holds
  // the oldest a_left units and entry B the rest of the held ones, and the
  // queue head joins when B is empty or A is used up.
  //
  // The take comes late from the link. It is applied in the last selects,
  // and what they choose among comes from registers.
  unit_t [3:0] next_units, head_units;
  logic  [1:0] a_lane;
  logic  [2:0] a_left, head_left;
  logic  [3:0] held;
  logic        unused_lane;

  // The first lane of an entry follows from the units before it
  assign head_units  = head[35:0];
  assign head_left   = head[40:38];
  assign unused_lane = &{1'b0, head[37:36]};

  // Small sums
  function automatic logic [3:0] add4(input logic [3:0] a, input logic [3:0] b);
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 4; i++) begin
      add4[i] = a[i] ^ b[i] ^ carry;
      carry   = (a[i] && b[i]) || (carry && (a[i] ^ b[i]));
    end
  endfunction

  function automatic logic [3:0] less(input logic [3:0] units, input logic [2:0] take);
    less = add4(units, ~4'(take) + 4'd1);
  endfunction

  function automatic logic [2:0] least4(input logic [3:0] units);
    least4 = |units[3:2] ? 3'd4 : units[2:0];
  endfunction

  // Next counts
  logic       keep_a, drained, b_empty;
  logic [2:0] head_next, a_next;
  logic [3:0] held_popped;

  assign head_next   = have_head ? head_left : 3'd0;
  assign held_popped = add4(held, 4'(head_left));
  assign b_empty     = held == 4'(a_left);

  always_comb begin
    keep_a  = below(16'(out_take), 16'(a_left));
    drained = !below(16'(out_take), 16'(held));
    pop     = have_head && (b_empty || !keep_a);
    if (keep_a)        a_next = less(4'(a_left), out_take)[2:0];
    else if (!drained) a_next = less(held, out_take)[2:0];
    else               a_next = head_next;
  end

  // Queue count
  logic [4:0] queued_up, queued_down;

  always_comb begin
    queued_up   = queued;
    queued_down = queued;
    for (int i = 0; i < 5; i++) begin
      queued_up[i]   = queued[i] ^ &(queued | ~5'((1 << i) - 1));
      queued_down[i] = queued[i] ^ !(|(queued & 5'((1 << i) - 1)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fetch_word <= '0;
      fetch_lane <= '0;
      queued     <= '0;
      queue_wr   <= '0;
      queue_rd   <= '0;
      pend_valid <= 1'b0;
      a_lane     <= '0;
      a_left     <= '0;
      held       <= '0;
      out_count  <= '0;
    end else begin
      pend_valid <= fetch;
      pend_lane  <= fetch_lane;
      if (fetch) begin
        if (fetch_partial) begin
          pend_left  <= {1'b0, stored_lane - fetch_lane};
          fetch_lane <= stored_lane;
        end else begin
          pend_left  <= 3'd4 - {1'b0, fetch_lane};
          fetch_word <= fetch_word_next;
          fetch_lane <= 2'd0;
        end
      end
      if (fetch != pop) queued <= fetch ? queued_up : queued_down;
      if (pend_valid) queue_wr <= queue_wr + 4'd1;
      if (pop)        queue_rd <= queue_rd + 4'd1;

      a_lane    <= a_lane + out_take[1:0];
      a_left    <= a_next;
      held      <= pop ? less(held_popped, out_take) : less(held, out_take);
      out_count <= pop ? least4(less(held_popped, out_take)) : least4(less(held, out_take));
    end
  end

  // Waiting units, refilled from the queue head when a lane moves on
  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      logic [1:0] place;
      place = 2'(l) - a_lane;
      if (below(16'(place), 16'(out_take)) || !below(16'(place) + 16'd4, 16'(held)))
        next_units[l] <= head_units[l];
    end

  // --------------------------------------------------------------------------
  // Output window
  // --------------------------------------------------------------------------
  // Unit j of the next window is unit j + take of this one while that is
  // shown, and otherwise the unit in lane a_lane + j + take of next_units or
  // of the queue head.
  unit_t [3:0] merged, window_unit, lane_unit;
  logic  [3:0] from_window;

  always_comb
    for (int l = 0; l < 4; l++) begin
      logic [1:0] place;
      place     = 2'(l) - a_lane;
      merged[l] = below(16'(place) + 16'd4, 16'(held)) ? next_units[l] : head_units[l];
    end

  always_comb
    for (int j = 0; j < 4; j++) begin
      logic [2:0] index;
      index          = 3'(j) + {1'b0, out_take[1:0]};
      from_window[j] = below(16'(j) + 16'(out_take), 16'(out_count));
      window_unit[j] = out_units[index[2] ? 2'd3 : index[1:0]];
      lane_unit[j]   = merged[a_lane + 2'(j) + out_take[1:0]];
    end

  always_ff @(posedge clk)
    for (int j = 0; j < 4; j++)
      out_units[j] <= from_window[j] ? window_unit[j] : lane_unit[j];

endmodule
