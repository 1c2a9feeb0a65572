// ============================================================================
// mac_fb_reader.sv : committed-frame fetch from the frame buffer
// ============================================================================

module mac_fb_reader (
  input  logic        clk,
  input  logic        rst,

  input  logic [12:0] frames_gray,      // frames committed, rx_clk
  output logic [12:0] read_count_gray,  // pairs released, toward rx_clk

  output logic [12:0] buf_rd_addr,
  input  logic [17:0] buf_rd_data,

  // Fetched items: a descriptor, then the frame's pairs
  output logic        item_valid,
  output logic        item_desc,
  output logic        item_last,
  output logic [9:0]  item_index,
  output logic [17:0] item_data,
  input  logic        item_take,

  output logic        idle,             // every committed frame handed on
  output logic [12:0] frames_committed
);

  localparam int PAIRS      = 6144;
  localparam int FIFO_DEPTH = 8;

  function automatic logic [12:0] gray_to_bin(input logic [12:0] g);
    logic [12:0] b;
    b[12] = g[12];
    for (int i = 11; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // --------------------------------------------------------------------------
  // Committed frame count
  // --------------------------------------------------------------------------
  (* keep *) logic [12:0] frames_gray_meta;
  logic [12:0] frames_gray_sync;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames_gray_meta <= '0;
      frames_gray_sync <= '0;
      frames_committed <= '0;
    end else begin
      frames_gray_meta <= frames_gray;
      frames_gray_sync <= frames_gray_meta;
      frames_committed <= gray_to_bin(frames_gray_sync);
    end

  // A cycle late, which is safe because a descriptor fetch holds off the
  // next one for longer than that
  logic [12:0] frames_fetched;
  logic        frames_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) frames_pending <= 1'b0;
    else     frames_pending <= frames_fetched != frames_committed;

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------
  // A read is issued only when the queue has room for it and for the reads
  // still in the pipeline. Both are counted together in one register, so
  // the issue decision needs no adder.
  logic [12:0] read_count, read_addr;
  logic [9:0]  pairs_left, pair_index;
  logic        pairs_zero, desc_wait;
  logic [3:0]  occupancy;
  logic        load;
  logic        issue, issue_desc, issue_last;
  logic [1:0]  pipe_valid, pipe_desc, pipe_last;
  logic [9:0]  pipe_index [0:1];
  logic [3:0]  fifo_count;
  logic        room;
  logic        cap_valid, cap_desc, cap_last;
  logic [9:0]  cap_index;
  logic [17:0] cap_data;
  logic [10:0] cap_length;

  assign room       = occupancy < 4'(FIFO_DEPTH);
  assign issue_desc = pairs_zero && !desc_wait && frames_pending;
  assign issue      = room && (issue_desc || !pairs_zero);
  assign issue_last = pairs_left == 10'd1;

  assign buf_rd_addr = read_addr;
  assign cap_length  = cap_data[10:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frames_fetched  <= '0;
      read_count      <= '0;
      read_count_gray <= '0;
      read_addr       <= '0;
      pairs_left      <= '0;
      pairs_zero      <= 1'b1;
      pair_index      <= '0;
      desc_wait       <= 1'b0;
      occupancy       <= '0;
    end else begin
      occupancy <= occupancy + 4'(issue) - 4'(load);

      if (issue) begin
        read_count      <= read_count + 1'b1;
        read_count_gray <= (read_count + 1'b1) ^ ((read_count + 1'b1) >> 1);
        read_addr       <= (read_addr == 13'(PAIRS - 1)) ? '0 : read_addr + 1'b1;
        if (issue_desc) begin
          desc_wait      <= 1'b1;
          frames_fetched <= frames_fetched + 1'b1;
        end else begin
          pairs_left <= pairs_left - 1'b1;
          pairs_zero <= pairs_left == 10'd1;
          pair_index <= pair_index + 1'b1;
        end
      end

      // Frame size from the captured descriptor
      if (cap_valid && cap_desc) begin
        desc_wait  <= 1'b0;
        pairs_left <= (cap_data[12:11] == 2'd0) ? 10'((cap_length + 11'd1) >> 1) : 10'd0;
        pairs_zero <= cap_data[12:11] != 2'd0 || cap_length == 11'd0;
        pair_index <= '0;
      end
    end

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pipe_valid <= '0;
      cap_valid  <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[0], issue};
      cap_valid  <= pipe_valid[1];
    end

  always_ff @(posedge clk) begin
    pipe_desc     <= {pipe_desc[0], issue_desc};
    pipe_last     <= {pipe_last[0], issue_last && !issue_desc};
    pipe_index[0] <= pair_index;
    pipe_index[1] <= pipe_index[0];
    cap_desc      <= pipe_desc[1];
    cap_last      <= pipe_last[1];
    cap_index     <= pipe_index[1];
  end

  // The buffer output is already a register
  assign cap_data = buf_rd_data;

  // --------------------------------------------------------------------------
  // Item queue
  // --------------------------------------------------------------------------
  // The head item sits in a register, so the parser never starts from the
  // LUT RAM read.
  logic [29:0] fifo_mem [0:FIFO_DEPTH-1];
  logic [2:0]  fifo_wr, fifo_rd;
  logic [29:0] head;

  assign load       = fifo_count != 0 && (!item_valid || item_take);
  assign {item_desc, item_last, item_index, item_data} = head;

  always_ff @(posedge clk)
    if (cap_valid) fifo_mem[fifo_wr] <= {cap_desc, cap_last, cap_index, cap_data};

  always_ff @(posedge clk)
    if (load) head <= fifo_mem[fifo_rd];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fifo_wr    <= '0;
      fifo_rd    <= '0;
      fifo_count <= '0;
      item_valid <= 1'b0;
    end else begin
      if (cap_valid) fifo_wr <= fifo_wr + 1'b1;
      if (load)      fifo_rd <= fifo_rd + 1'b1;
      fifo_count <= fifo_count + {3'd0, cap_valid} - {3'd0, load};
      if (load)           item_valid <= 1'b1;
      else if (item_take) item_valid <= 1'b0;
    end

  // Registered, which is safe because a fetch takes four cycles to reach
  // the head item
  always_ff @(posedge clk or posedge rst)
    if (rst) idle <= 1'b0;
    else     idle <= frames_fetched == frames_committed && !frames_pending && pairs_zero && !desc_wait &&
                     pipe_valid == '0 && !cap_valid && fifo_count == 0 && !(item_valid && !item_take);

endmodule
