// ============================================================================
// host_packer.sv : output queue entries into whole host packets
// ============================================================================

module host_packer
  import cheju_pkg::*;
#(
  parameter int PKT_AW = 10
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,        // decode pipeline was reset
  input  logic               pipe_reset,   // decode pipeline held in reset

  // Output queue
  input  out_entry_t         oq_entry,
  input  logic               oq_valid,
  output logic               oq_take,

  // Packet ring, payload words only
  output logic               ring_we,
  output logic [PKT_AW-1:0]  ring_waddr,
  output logic [31:0]        ring_wdata,
  input  logic [PKT_AW:0]    ring_rd_ptr,
  output logic [PKT_AW:0]    ring_base,

  // Closed packets, in stream order
  output logic               desc_valid,
  output logic [3:0]         desc_type,
  output logic [15:0]        desc_length,
  input  logic               desc_take,

  output logic               check_error
);

  localparam int IDLE_CLOSE  = 64;
  localparam int PKT_WORDS   = 255;
  localparam int DESC_DEPTH  = 16;

  typedef enum logic [2:0] {RUN, CLOSE, MARK, CTRL, DROP} state_t;

  state_t              state;
  logic                close_to_mark;

  logic [PKT_AW:0]     wr_ptr, pkt_base;
  logic                ring_space;

  logic [119:0]        acc;
  logic [3:0]          acc_n;
  logic [7:0]          pkt_words;
  logic                last_word;    // registered pkt_words == PKT_WORDS - 1
  logic [9:0]          pkt_bytes;
  logic [5:0]          idle_count;

  logic                obj_open, obj_zlib, dropping, purge;
  logic [31:0]         obj_id;
  logic [7:0]          drop_status;
  logic [31:0]         obj_bytes, member_size;

  logic [4:0][6:0]     ctrl_pick;      // source of each word still to write, next in [0]
  logic [31:0]         ctrl_low, ctrl_high;
  logic [7:0]          ctrl_status;
  logic [31:0]         ctrl_source;
  logic [2:0]          ctrl_left;
  logic [3:0]          ctrl_type;
  logic [4:0]          ctrl_length;

  logic                crc_start, crc_ready, crc_idle;
  logic [31:0]         crc_check;

  // Small counters and compares are written as gates, because nextpnr adds
  // a feed cell at each end of a carry chain
  function automatic logic [10:0] plus_one(input logic [10:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 11; i++) begin
      plus_one[i] = value[i] ^ carry;
      carry       = carry & value[i];
    end
  endfunction

  function automatic logic greater(input logic [3:0] a, input logic [3:0] b);
    logic above;
    above = 1'b0;
    for (int i = 0; i < 4; i++) above = (a[i] & !b[i]) | (!(a[i] ^ b[i]) & above);
    return above;
  endfunction

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------
  // Two registers, so the queue is read on a registered condition and the
  // packing logic never reaches back into the clock-crossing FIFO. The head
  // is always the oldest entry, so it needs no read multiplexer.
  out_entry_t  head, spare, entry_in;
  logic        head_valid, spare_valid, head_take;
  logic [3:0]  entry_count;

  // The tag classes that steer intake and marker handling are decoded as an
  // entry is taken and kept beside it, so those decisions start from
  // flip-flops
  logic        in_data, in_flush, in_start;
  logic        head_is_data, head_is_flush, head_is_start, spare_is_data, spare_is_flush, spare_is_start;

  assign oq_take  = oq_valid && !spare_valid;
  assign in_data  = oq_entry.tag == OQ_DATA;
  assign in_flush = oq_entry.tag == OQ_FLUSH;
  assign in_start = oq_entry.tag == OQ_OBJ_START;

  // Bytes past the count are cleared here, off the packing path
  assign entry_count = (in_data && oq_entry.count[3] && |oq_entry.count[2:0]) ? 4'd8 : oq_entry.count;

  always_comb begin
    entry_in       = oq_entry;
    entry_in.count = entry_count;
    if (in_data)
      for (int i = 0; i < 8; i++)
        if (!greater(entry_count, 4'(i))) entry_in.data[8*i +: 8] = 8'd0;
  end

  always_ff @(posedge clk)
    if (head_take || !head_valid) begin
      head          <= spare_valid ? spare : entry_in;
      head_is_data  <= spare_valid ? spare_is_data : in_data;
      head_is_flush <= spare_valid ? spare_is_flush : in_flush;
      head_is_start <= spare_valid ? spare_is_start : in_start;
    end else if (oq_take) begin
      spare          <= entry_in;
      spare_is_data  <= in_data;
      spare_is_flush <= in_flush;
      spare_is_start <= in_start;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_take || !head_valid) begin
      head_valid  <= spare_valid || oq_take;
      spare_valid <= 1'b0;
    end else if (oq_take) begin
      spare_valid <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------
  logic [19:0] desc_mem [DESC_DEPTH];
  logic [4:0]  desc_wr, desc_rd;
  logic        desc_room, desc_push;
  logic [19:0] desc_in;

  // A flush drops every closed packet as well as the one being built, and
  // the sender skips their words up to ring_base
  assign desc_valid  = desc_wr != desc_rd;
  assign ring_base   = pkt_base;
  assign {desc_type, desc_length} = desc_mem[desc_rd[3:0]];

  always_ff @(posedge clk)
    if (desc_push) desc_mem[desc_wr[3:0]] <= desc_in;

  // Room is judged a cycle early, leaving space for the push in that cycle
  logic [4:0] desc_held;
  assign desc_held = desc_wr - desc_rd;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      desc_wr   <= '0;
      desc_rd   <= '0;
      desc_room <= 1'b1;
    end else begin
      if (desc_push) desc_wr <= 5'(plus_one(11'(desc_wr)));
      if (flush)          desc_rd <= desc_wr;
      else if (desc_take) desc_rd <= 5'(plus_one(11'(desc_rd)));
      desc_room <= !(desc_held[4] || &desc_held[3:0]);
    end

  // --------------------------------------------------------------------------
  // Word emission
  // --------------------------------------------------------------------------
  logic             want_full, want_part, emit;
  logic [2:0]       emit_n;

  // Same early judgement for the ring, so the pointer subtraction is off the
  // intake path
  logic [PKT_AW:0] ring_held, wr_next;
  assign ring_held = wr_ptr - ring_rd_ptr;
  assign wr_next   = (PKT_AW+1)'(plus_one(11'(wr_ptr)));

  always_ff @(posedge clk or posedge rst)
    if (rst) ring_space <= 1'b1;
    else     ring_space <= !(ring_held[PKT_AW] || &ring_held[PKT_AW-1:0]);

  assign want_full = |acc_n[3:2];
  assign want_part = state == CLOSE && acc_n != 4'd0 && !want_full;
  assign emit      = (state == RUN || state == CLOSE) && (want_full || want_part) &&
                     ring_space && crc_ready && !(last_word && !desc_room);
  assign emit_n    = want_full ? 3'd4 : 3'(acc_n);

  // --------------------------------------------------------------------------
  // Entry intake
  // --------------------------------------------------------------------------
  // An entry is taken while at most seven bytes are held, whatever this
  // cycle's emission does, and the emission shift is applied after the merge.
  logic         head_data, accept;
  logic [119:0] merged;
  logic [3:0]   merged_n;

  assign head_data = head_valid && head_is_data;
  assign accept    = state == RUN && head_data && (dropping || !acc_n[3]);
  assign merged    = (accept && !dropping) ? (acc | (120'(head.data) << (8 * acc_n[2:0]))) : acc;
  assign merged_n  = (accept && !dropping) ? (acc_n + head.count) : acc_n;

  // --------------------------------------------------------------------------
  // Ring write port
  // --------------------------------------------------------------------------
  // A control packet's words are picked one by one from registers that hold
  // still while it is written. Only the expected values and the status are
  // taken from the marker.
  localparam int SRC_CHECK  = 0;
  localparam int SRC_LOW    = 1;
  localparam int SRC_SIZE   = 2;
  localparam int SRC_HIGH   = 3;
  localparam int SRC_STATUS = 4;
  localparam int SRC_ID     = 5;
  localparam int SRC_BYTES  = 6;

  function automatic logic [6:0] source(input int index);
    return 7'(1) << index;
  endfunction

  logic ctrl_write;

  assign ctrl_write  = state == CTRL && ctrl_left != 3'd0 && ring_space;
  assign ctrl_source = ({32{ctrl_pick[0][SRC_CHECK]}}  & crc_check)
                     | ({32{ctrl_pick[0][SRC_LOW]}}    & ctrl_low)
                     | ({32{ctrl_pick[0][SRC_SIZE]}}   & member_size)
                     | ({32{ctrl_pick[0][SRC_HIGH]}}   & ctrl_high)
                     | ({32{ctrl_pick[0][SRC_STATUS]}} & {24'd0, ctrl_status})
                     | ({32{ctrl_pick[0][SRC_ID]}}     & obj_id)
                     | ({32{ctrl_pick[0][SRC_BYTES]}}  & obj_bytes);

  assign ring_we    = emit || ctrl_write;
  assign ring_waddr = wr_ptr[PKT_AW-1:0];
  assign ring_wdata = ctrl_write ? ctrl_source : acc[31:0];

  // --------------------------------------------------------------------------
  // Member check
  // --------------------------------------------------------------------------
  // Compared every cycle and used a cycle later, once the check has settled
  logic [7:0]  member_status;
  logic        crc_bad, size_bad;

  always_ff @(posedge clk) begin
    crc_bad  <= crc_check != head.data[31:0];
    size_bad <= !obj_zlib && member_size != head.data[63:32];
  end

  always_comb
    if (crc_bad)       member_status = obj_zlib ? ST_BAD_ADLER : ST_BAD_CRC;
    else if (size_bad) member_status = ST_BAD_ISIZE;
    else               member_status = ST_OK;

  host_crc32 u_crc (
    .clk        (clk),
    .rst        (rst),
    .start      (crc_start),
    .word_valid (emit && !dropping),
    .word       (ring_wdata),
    .bytes      (emit_n),
    .ready      (crc_ready),
    .idle       (crc_idle),
    .check      (crc_check)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  logic head_mark, head_stray, pkt_open, mark_take, flush_now;

  // With no object open, data is taken and dropped as after a failed member
  // check, and markers are discarded up to the next OQ_OBJ_START. After a
  // flush that start is discarded too until the queue has run dry, because
  // entries from before the flush can still be waiting ahead of the packer.
  assign head_mark  = head_valid && !head_is_data;
  assign head_stray = head_mark && !obj_open && (purge || !head_is_start);
  assign pkt_open   = acc_n != 4'd0 || pkt_words != 8'd0;
  assign mark_take  = state == MARK;
  assign flush_now  = flush || state == DROP;
  assign head_take  = accept || mark_take || (state == RUN && (head_stray || (head_valid && head_is_flush)));

  always_ff @(posedge clk or posedge rst)
    if (rst)
      purge <= 1'b0;
    else if (flush)
      purge <= 1'b1;
    else if (!pipe_reset && !oq_valid && !head_valid && !spare_valid)
      purge <= 1'b0;

  assign crc_start = flush_now || (mark_take && (head.tag == OQ_OBJ_START ||
                                                 (head.tag == OQ_MEMBER_START && !dropping)));

  // Descriptor source: a data packet on the last word or a close, else a control packet
  logic data_full_push, data_close_push, ctrl_push;

  assign data_full_push  = emit && last_word;
  assign data_close_push = state == CLOSE && acc_n == 4'd0 && crc_idle && pkt_words != 8'd0 && desc_room;
  assign ctrl_push       = state == CTRL && ctrl_left == 3'd0 && desc_room;
  assign desc_push       = !flush_now && (data_full_push || data_close_push || ctrl_push);

  // The length with this cycle's word is added ahead of the emit decision
  logic [9:0] pkt_bytes_next;

  assign pkt_bytes_next = pkt_bytes + 10'(emit_n);

  always_comb
    if (ctrl_push)           desc_in = {ctrl_type, 11'd0, ctrl_length};
    else if (data_full_push) desc_in = {PK_DATA, 6'd0, pkt_bytes_next};
    else                     desc_in = {PK_DATA, 6'd0, pkt_bytes};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= RUN;
      close_to_mark <= 1'b0;
      wr_ptr        <= '0;
      pkt_base      <= '0;
      acc           <= '0;
      acc_n         <= '0;
      pkt_words     <= '0;
      last_word     <= 1'b0;
      pkt_bytes     <= '0;
      idle_count    <= '0;
      obj_open      <= 1'b0;
      obj_id        <= '1;
      obj_zlib      <= 1'b0;
      dropping      <= 1'b1;
      drop_status   <= ST_OK;
      obj_bytes     <= '0;
      member_size   <= '0;
      ctrl_pick     <= '0;
      ctrl_low      <= '0;
      ctrl_high     <= '0;
      ctrl_status   <= '0;
      ctrl_left     <= '0;
      ctrl_type     <= '0;
      ctrl_length   <= '0;
      check_error   <= 1'b0;
    end else if (flush_now) begin
      // Drop the packet being built
      state       <= RUN;
      wr_ptr      <= pkt_base;
      acc         <= '0;
      acc_n       <= '0;
      pkt_words   <= '0;
      last_word   <= 1'b0;
      pkt_bytes   <= '0;
      idle_count  <= '0;
      obj_open    <= 1'b0;
      dropping    <= 1'b1;
      ctrl_left   <= '0;
      check_error <= 1'b0;
    end else begin
      check_error <= 1'b0;

      // Accumulator
      if (!emit) begin
        acc   <= merged;
        acc_n <= merged_n;
      end else if (want_full) begin
        acc   <= merged >> 32;
        acc_n <= {merged_n[3] ^ !merged_n[2], !merged_n[2], merged_n[1:0]};   // less four
      end else begin
        acc   <= '0;
        acc_n <= '0;
      end

      // Packet and object counts
      if (emit) begin
        wr_ptr <= wr_next;
        if (!dropping) begin
          obj_bytes   <= obj_bytes + 32'(emit_n);
          member_size <= member_size + 32'(emit_n);
        end
        if (last_word) begin
          pkt_words <= '0;
          last_word <= 1'b0;
          pkt_bytes <= '0;
          pkt_base  <= wr_next;
        end else begin
          pkt_words <= 8'(plus_one(11'(pkt_words)));
          last_word <= pkt_words == 8'(PKT_WORDS - 2);
          pkt_bytes <= pkt_bytes + 10'(emit_n);
        end
      end

      // Idle close
      if (head_valid || oq_valid || !pkt_open || state != RUN) idle_count <= '0;
      else                                       idle_count <= 6'(plus_one(11'(idle_count)));

      case (state)
        RUN: begin
          if (head_valid && head_is_flush) begin
            state <= DROP;
          end else if (head_mark && !head_stray) begin
            state         <= CLOSE;
            close_to_mark <= 1'b1;
          end else if (idle_count == 6'(IDLE_CLOSE - 1)) begin
            state         <= CLOSE;
            close_to_mark <= 1'b0;
          end
        end

        CLOSE: begin
          if (acc_n == 4'd0 && crc_idle && (pkt_words == 8'd0 || desc_room)) begin
            if (pkt_words != 8'd0) begin
              pkt_words <= '0;
              last_word <= 1'b0;
              pkt_bytes <= '0;
              pkt_base  <= wr_ptr;
            end
            if (close_to_mark) state <= MARK;
            else               state <= RUN;
          end
        end

        MARK: begin
          state <= RUN;
          case (head.tag)
            OQ_OBJ_START: begin
              obj_open     <= 1'b1;
              obj_id       <= head.data[31:0];
              obj_zlib     <= head.data[32];
              dropping     <= 1'b0;
              obj_bytes    <= '0;
              member_size  <= '0;
              ctrl_pick    <= 35'(source(SRC_ID));
              ctrl_left    <= 3'd1;
              ctrl_type    <= PK_OBJECT_START;
              ctrl_length  <= 5'd4;
              state        <= CTRL;
            end

            OQ_MEMBER_START:
              if (!dropping) member_size <= '0;

            OQ_MEMBER_END:
              if (!dropping) begin
                ctrl_pick   <= {source(SRC_STATUS), source(SRC_HIGH), source(SRC_SIZE),
                                source(SRC_LOW), source(SRC_CHECK)};
                ctrl_low    <= head.data[31:0];
                ctrl_high   <= head.data[63:32];
                ctrl_status <= member_status;
                ctrl_left   <= 3'd5;
                ctrl_type   <= PK_MEMBER_END;
                ctrl_length <= 5'd20;
                state       <= CTRL;
                if (member_status != ST_OK) begin
                  dropping    <= 1'b1;
                  drop_status <= member_status;
                  check_error <= 1'b1;
                end
              end

            OQ_OBJ_END: begin
              // A failed member check replaces the status, and no bit offset applies
              ctrl_pick   <= {7'd0, source(SRC_HIGH), source(SRC_BYTES), source(SRC_STATUS),
                              source(SRC_ID)};
              ctrl_high   <= dropping ? 32'hFFFFFFFF : head.data[63:32];
              ctrl_status <= dropping ? drop_status : head.data[7:0];
              ctrl_left   <= 3'd4;
              ctrl_type   <= PK_OBJECT_END;
              ctrl_length <= 5'd16;
              obj_open    <= 1'b0;
              dropping    <= 1'b1;
              state       <= CTRL;
            end

            default: ;
          endcase
        end

        CTRL: begin
          if (ctrl_write) begin
            wr_ptr    <= wr_next;
            ctrl_pick <= ctrl_pick >> 7;
            ctrl_left <= ctrl_left - 3'd1;
          end else if (ctrl_push) begin
            pkt_base <= wr_ptr;
            state    <= RUN;
          end
        end

        default: state <= RUN;
      endcase
    end

endmodule
