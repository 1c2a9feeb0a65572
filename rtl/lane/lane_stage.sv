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
  function automatic logic below(input logic [15:0] a, input logic [15:0] b);
    below = 1'b0;
    for (int i = 0; i < 16; i++)
      below = (!a[i] && b[i]) || (a[i] == b[i] && below);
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
  // Each word holds four units. The word is split into two 18-bit halves so
  // that the blocks are 1024 x 18 and the read multiplexer spans seven
  // blocks instead of fourteen.
  (* no_rw_check *) logic [17:0] low_mem  [0:WORDS-1];
  (* no_rw_check *) logic [17:0] high_mem [0:WORDS-1];

  logic        mem_we, mem_re;
  logic [12:0] mem_waddr, mem_raddr;
  unit_t [3:0] mem_wdata;
  logic [35:0] mem_rdata;

  always_ff @(posedge clk)
    if (mem_we) begin
      low_mem[mem_waddr]  <= {mem_wdata[1], mem_wdata[0]};
      high_mem[mem_waddr] <= {mem_wdata[3], mem_wdata[2]};
    end

  always_ff @(posedge clk)
    if (mem_re) mem_rdata <= {high_mem[mem_raddr], low_mem[mem_raddr]};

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
  // Word A holds the oldest units, word B the next entry. Units left in A
  // start at lane a_lane; those of B follow them in the next lanes.
  logic [35:0] a_word, b_word;
  logic [1:0]  a_lane, b_lane;
  logic [2:0]  a_left, b_left;

  logic [35:0] a_word_n, b_word_n;
  logic [1:0]  a_lane_n, b_lane_n;
  logic [2:0]  a_left_n, b_left_n;
  logic [2:0]  rest;
  logic [3:0]  avail_n;
  logic        keep_a, b_to_a, head_to_b;

  assign avail_n = sum3(a_left_n, b_left_n);

  always_comb begin
    a_word_n  = a_word;
    b_word_n  = b_word;
    a_lane_n  = a_lane + out_take[1:0];
    b_lane_n  = b_lane;
    a_left_n  = a_left - out_take;
    b_left_n  = b_left;
    rest      = out_take - a_left;
    pop       = 1'b0;
    keep_a    = below(16'(out_take), 16'(a_left));
    b_to_a    = !keep_a && below(16'(rest), 16'(b_left));
    head_to_b = b_left == 3'd0 && have_head;

    if (keep_a) begin
      if (head_to_b) begin
        {b_left_n, b_lane_n, b_word_n} = head;
        pop = 1'b1;
      end
    end else if (b_to_a) begin
      a_word_n = b_word;
      a_lane_n = b_lane + rest[1:0];
      a_left_n = b_left - rest;
      b_left_n = 3'd0;
      if (have_head) begin
        {b_left_n, b_lane_n, b_word_n} = head;
        pop = 1'b1;
      end
    end else begin
      a_left_n = 3'd0;
      b_left_n = 3'd0;
      if (have_head) begin
        {a_left_n, a_lane_n, a_word_n} = head;
        pop = 1'b1;
      end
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
      a_left     <= '0;
      b_left     <= '0;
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
      queued <= queued + {4'd0, fetch} - {4'd0, pop};
      if (pend_valid) queue_wr <= queue_wr + 4'd1;
      if (pop)        queue_rd <= queue_rd + 4'd1;

      a_word <= a_word_n;
      b_word <= b_word_n;
      a_lane <= a_lane_n;
      b_lane <= b_lane_n;
      a_left <= a_left_n;
      b_left <= b_left_n;
      out_count <= |avail_n[3:2] ? 3'd4 : avail_n[2:0];
    end
  end

  // --------------------------------------------------------------------------
  // Output window
  // --------------------------------------------------------------------------
  // The window is registered, so it is formed from the next state of the two
  // words. Each lane comes from A, B or the queue head, chosen by the next
  // lane position and count of A, and the lanes are then turned to the output.
  unit_t [3:0] lanes;

  always_comb
    for (int l = 0; l < 4; l++) begin
      logic in_a;
      in_a = below(16'(2'(l) - a_lane_n), 16'(a_left_n));
      if (keep_a && in_a)            lanes[l] = a_word[9*l +: 9];
      else if (keep_a && !head_to_b) lanes[l] = b_word[9*l +: 9];
      else if (b_to_a && in_a)       lanes[l] = b_word[9*l +: 9];
      else                           lanes[l] = head[9*l +: 9];
    end

  always_ff @(posedge clk)
    for (int j = 0; j < 4; j++)
      out_units[j] <= lanes[a_lane_n + 2'(j)];

endmodule
