// ============================================================================
// mac_framing.sv : frame filter, object rules and stream packing
// ============================================================================

module mac_framing
  import cheju_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // Fetched frames
  input  logic          item_valid,
  input  logic          item_desc,
  input  logic          item_last,
  input  logic [9:0]    item_index,
  input  logic [17:0]   item_data,
  output logic          item_take,
  input  logic          reader_idle,

  // Staged stream
  output stream_entry_t st_entry,
  output logic          st_valid,
  input  logic          st_ready,

  input  logic          pause_active,

  // Link loss close, from the watchdog
  input  logic          close_req,
  input  logic [12:0]   close_mark,     // frames to apply before the close
  output logic          close_done,     // one-cycle pulse
  output logic          open_after,     // an object stays open after the frames applied
  output logic [12:0]   frames_applied,

  // Settings and counter increments
  input  logic [47:0]   mac_addr,
  input  logic [31:0]   object_timeout,
  output logic          inc_frames,
  output logic          inc_fcs,
  output logic [5:0]    inc_dropped,
  output logic          inc_opened,
  output logic          inc_cut,
  output logic          inc_discarded
);

  localparam logic [15:0] ETHERTYPE   = 16'h88B5;
  localparam int          MAX_PAYLOAD = 1484;
  localparam int          HEADER_END  = 14;      // pair holding frame bytes 28 and 29

  // ==========================================================================
  // Gate-level helpers
  // ==========================================================================
  // Small counters and compares with a constant are written as gates,
  // because yosys puts them on carry chains, which cost far more cells
  function automatic logic below(input logic [15:0] value, input logic [15:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 16; i++)
      result = (!value[i] && limit[i]) || (value[i] == limit[i] && result);
    return result;
  endfunction

  function automatic logic [5:0] step6(input logic [5:0] value, input logic carry_in);
    logic carry;
    carry = carry_in;
    for (int i = 0; i < 6; i++) begin
      step6[i] = value[i] ^ carry;
      carry    = carry && value[i];
    end
  endfunction

  // ==========================================================================
  // Output queue
  // ==========================================================================
  localparam int OUT_DEPTH = 4;

  // Only two bits of the tag and of aux are ever set, so the queue keeps
  // those and the data word
  typedef struct packed {
    logic [1:0]  tag;
    logic [1:0]  aux;
    logic [31:0] data;
  } out_slot_t;

  out_slot_t     out_mem [0:OUT_DEPTH-1];
  out_slot_t     out_head;
  stream_entry_t emit_entry;
  logic          emit, out_room;
  logic [1:0]    out_wr, out_rd;
  logic [2:0]    out_count;
  logic          out_pop;

  // The count never passes OUT_DEPTH, so its top bit alone marks a full
  // queue, which keeps the take and emit decisions a LUT level shorter
  assign out_room = !out_count[2];
  assign out_pop  = st_valid && st_ready;
  assign st_valid = out_count != 0;
  assign out_head = out_mem[out_rd];
  assign st_entry = '{tag: {1'b0, out_head.tag}, aux: {27'd0, out_head.aux}, data: out_head.data};

  always_ff @(posedge clk)
    if (out_room) out_mem[out_wr] <= '{tag: emit_entry.tag[1:0], aux: emit_entry.aux[1:0],
                                       data: emit_entry.data};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_wr    <= '0;
      out_rd    <= '0;
      out_count <= '0;
    end else begin
      // Pointer and count steps as gates, off the carry chains
      if (emit)    out_wr <= {out_wr[1] ^ out_wr[0], !out_wr[0]};
      if (out_pop) out_rd <= {out_rd[1] ^ out_rd[0], !out_rd[0]};
      if (emit && !out_pop)
        out_count <= {out_count[2] ^ &out_count[1:0], out_count[1] ^ out_count[0], !out_count[0]};
      else if (out_pop && !emit)
        out_count <= {out_count[2] ^ ~|out_count[1:0], out_count[1] ^ !out_count[0], !out_count[0]};
    end

  // ==========================================================================
  // Frame parse and object rules
  // ==========================================================================
  typedef enum logic [3:0] {
    S_IDLE, S_HEADER, S_DECIDE, S_CLOSE_FLUSH, S_CLOSE_END, S_OPEN, S_NEW_END,
    S_PAYLOAD, S_LAST_FLUSH, S_LAST_END, S_SKIP
  } state_t;

  typedef enum logic [1:0] {AFTER_IDLE, AFTER_OPEN, AFTER_SKIP, AFTER_LINK} after_t;

  state_t      state;
  after_t      after_close;
  logic [7:0]  close_status;
  logic        close_served;

  // Frame fields
  logic [10:0] frame_length;
  logic        frame_done;
  logic        addr_match, type_match;
  logic [7:0]  version, flags;
  logic [15:0] payload_length;
  logic [31:0] frame_id, frame_offset;
  logic        same_open, same_remembered, offset_match, offset_zero;
  logic [10:0] payload_left;
  logic        payload_two, payload_end, fits;
  logic        end_new;

  // Object state
  logic        open, discard_mode, remembered_valid;
  logic [31:0] open_id, remembered_id, received;

  // Packer
  logic [23:0] word;
  logic [31:0] payload_word, flush_word;
  logic [1:0]  acc_count;
  logic [7:0]  byte_low, byte_high;
  logic [1:0]  take_bytes;
  logic [2:0]  total;
  logic        word_ready;
  logic        received_add, received_clear;

  // Timeout
  logic [31:0] timer;
  logic [32:0] timer_step;
  logic        timer_clear, timed_out;

  logic        accept;
  state_t      after_frame;

  always_comb
    if (frame_done) after_frame = S_IDLE;
    else            after_frame = S_SKIP;

  assign byte_low   = item_data[7:0];
  assign byte_high  = item_data[16:9];
  assign take_bytes = payload_two ? 2'd2 : 2'd1;
  assign total      = 3'(acc_count) + 3'(take_bytes);
  assign word_ready = total[2];

  // Bytes are written into the lane of the word that they take, and a
  // byte left over from a full word goes to lane 0 of the next. A word is
  // sent with the lanes still to fill taken from the item, so lane 3 is
  // never stored, and a flush sends the lanes filled so far with zeros
  // above them.
  assign payload_word = {acc_count[0] ? byte_low : byte_high,
                         acc_count[0] ? word[23:16] : byte_low,
                         word[15:0]};
  assign flush_word   = {8'd0, acc_count[1] && acc_count[0] ? word[23:16] : 8'd0,
                         acc_count[1] ? word[15:8] : 8'd0, word[7:0]};

  always_ff @(posedge clk)
    if (state == S_PAYLOAD && item_take)
      for (int k = 0; k < 3; k++)
        if (acc_count == 2'(k))
          word[8*k +: 8] <= byte_low;
        else if (payload_two && acc_count == 2'(k - 1))
          word[8*k +: 8] <= byte_high;

  assign accept = addr_match && type_match && version == 8'd1 && fits;

  function automatic stream_entry_t entry(input logic [2:0] tag, input logic [28:0] aux,
                                          input logic [31:0] data);
    entry.tag  = tag;
    entry.aux  = aux;
    entry.data = data;
  endfunction

  // --------------------------------------------------------------------------
  // Link loss close and timeout
  // --------------------------------------------------------------------------
  // The count is compared a cycle ahead. A request is acted on a cycle after
  // it rises, when the compare has seen its mark, and no frame is taken in
  // the cycle after a count step, when the compare is a step behind. The
  // timeout stops a cycle after the request too, which the watchdog allows
  // for before it reads the open flag.
  logic close_armed, close_open, at_mark, applied_step;
  logic close_ready, close_wait, timeout_ready;

  // close_open equals close_armed && !close_served, kept in its own register
  // to shorten the take decision
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      close_armed <= 1'b0;
      close_open  <= 1'b0;
      at_mark     <= 1'b0;
    end else begin
      close_armed <= close_req;
      close_open  <= close_req && !close_served && !(state == S_IDLE && close_ready);
      at_mark     <= frames_applied == close_mark;
    end

  assign close_ready   = close_open && at_mark && !applied_step;
  assign close_wait    = close_open && applied_step;
  assign timeout_ready = timed_out && open && reader_idle && !close_armed;

  // --------------------------------------------------------------------------
  // Item handling and entry emission
  // --------------------------------------------------------------------------
  always_comb begin
    item_take  = 1'b0;
    emit       = 1'b0;
    emit_entry = entry(SE_DATA, '0, '0);

    case (state)
      S_IDLE:
        item_take = item_valid && !close_ready && !close_wait && !timeout_ready;
      S_HEADER, S_SKIP:
        item_take = item_valid;
      S_PAYLOAD:
        item_take = item_valid && (!word_ready || out_room);
      default: ;
    endcase

    case (state)
      S_CLOSE_FLUSH, S_LAST_FLUSH: begin
        emit       = out_room && acc_count != 0;
        emit_entry = entry(SE_DATA, {27'd0, acc_count[1] ^ !acc_count[0], !acc_count[0]}, flush_word);
      end
      S_CLOSE_END: begin
        emit       = out_room;
        emit_entry = entry(SE_OBJ_END, '0, {24'd0, close_status});
      end
      S_LAST_END: begin
        emit       = out_room;
        emit_entry = entry(SE_OBJ_END, '0, {24'd0, ST_OK});
      end
      S_OPEN: begin
        emit       = out_room;
        emit_entry = entry(flags[3:2] == 2'd1 ? SE_OBJ_ZLIB : SE_OBJ_GZIP, '0, frame_id);
      end
      S_NEW_END: begin
        emit       = out_room;
        emit_entry = entry(SE_OBJ_END, '0, {24'd0, ST_FRAME_LOSS});
      end
      S_PAYLOAD: begin
        emit       = item_valid && word_ready && out_room;
        emit_entry = entry(SE_DATA, 29'd3, payload_word);
      end
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= S_IDLE;
      after_close      <= AFTER_IDLE;
      close_status     <= ST_OK;
      close_served     <= 1'b0;
      close_done       <= 1'b0;
      open_after       <= 1'b0;
      frames_applied   <= '0;
      applied_step     <= 1'b0;
      frame_done       <= 1'b0;
      frame_length     <= '0;
      addr_match       <= 1'b0;
      type_match       <= 1'b0;
      version          <= '0;
      flags            <= '0;
      payload_length   <= '0;
      frame_id         <= '0;
      frame_offset     <= '0;
      fits             <= 1'b0;
      payload_two      <= 1'b0;
      payload_end      <= 1'b0;
      same_open        <= 1'b0;
      same_remembered  <= 1'b0;
      offset_match     <= 1'b0;
      offset_zero      <= 1'b0;
      open             <= 1'b0;
      open_id          <= '0;
      // A flush leaves every non-FIRST frame discarded until a FIRST frame
      discard_mode     <= 1'b1;
      remembered_valid <= 1'b0;
      remembered_id    <= '0;
      acc_count        <= '0;
      end_new          <= 1'b0;
      payload_left     <= '0;
      inc_frames       <= 1'b0;
      inc_fcs          <= 1'b0;
      inc_dropped      <= '0;
      inc_opened       <= 1'b0;
      inc_cut          <= 1'b0;
      inc_discarded    <= 1'b0;
      timer_clear      <= 1'b0;
    end else begin
      close_done    <= 1'b0;
      applied_step  <= 1'b0;
      inc_frames    <= 1'b0;
      inc_fcs       <= 1'b0;
      inc_dropped   <= '0;
      inc_opened    <= 1'b0;
      inc_cut       <= 1'b0;
      inc_discarded <= 1'b0;
      timer_clear   <= 1'b0;

      if (!close_req) close_served <= 1'b0;

      if (item_take && item_last) frame_done <= 1'b1;

      case (state)
        // ----------------------------------------------------------------
        S_IDLE:
          // A frame still in the buffer is taken before the timeout acts.
          // A link loss closes the object after the frames committed before
          // the loss and ahead of any frame received after the relink. The
          // timeout waits meanwhile, because the link-down event has already
          // named the object left open.
          if (close_ready) begin
            close_served <= 1'b1;
            if (open) begin
              close_status <= ST_LINK_DOWN;
              after_close  <= AFTER_LINK;
              state        <= S_CLOSE_FLUSH;
            end else
              close_done <= 1'b1;
          end else if (timeout_ready) begin
            close_status <= ST_FRAME_LOSS;
            after_close  <= AFTER_IDLE;
            open_after   <= 1'b0;
            state        <= S_CLOSE_FLUSH;
          end else if (item_take && item_desc) begin
            frame_length <= item_data[10:0];
            frame_done   <= 1'b0;
            addr_match   <= 1'b1;
            inc_fcs      <= item_data[12:11] == 2'd1;
            inc_dropped  <= step6({1'b0, item_data[17:13]}, item_data[12]);
            if (item_data[12:11] == 2'd0) state <= S_HEADER;
            else begin
              frames_applied <= frames_applied + 1'b1;
              applied_step   <= 1'b1;
            end
          end

        // ----------------------------------------------------------------
        S_HEADER:
          if (item_valid) begin
            case (item_index)
              10'd0: addr_match <= addr_match && {byte_low, byte_high} == mac_addr[47:32];
              10'd1: addr_match <= addr_match && {byte_low, byte_high} == mac_addr[31:16];
              10'd2: addr_match <= addr_match && {byte_low, byte_high} == mac_addr[15:0];
              10'd6: type_match <= {byte_low, byte_high} == ETHERTYPE;
              10'd7: {version, flags} <= {byte_low, byte_high};
              10'd8: payload_length <= {byte_low, byte_high};
              10'd9: frame_id[31:16] <= {byte_low, byte_high};
              10'd10: frame_id[15:0] <= {byte_low, byte_high};
              10'd11: frame_offset[31:16] <= {byte_low, byte_high};
              10'd12: frame_offset[15:0] <= {byte_low, byte_high};
              default: ;
            endcase

            if (item_index == 10'(HEADER_END)) begin
              // The sum is taken from 11 bits, which is exact whenever the
              // first check passes
              fits            <= below(payload_length, 16'(MAX_PAYLOAD + 1)) &&
                                 {1'b0, payload_length[10:0]} + 12'd34 <= {1'b0, frame_length};
              same_open       <= open && frame_id == open_id;
              same_remembered <= remembered_valid && frame_id == remembered_id;
              offset_match    <= frame_offset == received;
              offset_zero     <= frame_offset == 32'd0;
              state           <= S_DECIDE;
            end else if (item_last) begin
              // Shorter than a storage header
              inc_dropped    <= 6'd1;
              frames_applied <= frames_applied + 1'b1;
              applied_step   <= 1'b1;
              state          <= S_IDLE;
            end
          end

        // ----------------------------------------------------------------
        S_DECIDE: begin
          frames_applied <= frames_applied + 1'b1;
          applied_step   <= 1'b1;
          if (accept) begin
            if (flags[0])
              open_after <= offset_zero && !flags[1];
            else
              open_after <= !discard_mode && same_open && offset_match && !flags[1];
          end

          payload_left <= payload_length[10:0];
          payload_two  <= |payload_length[15:1];
          payload_end  <= payload_length[15:2] == '0 && !(&payload_length[1:0]);
          end_new      <= 1'b0;
          if (!accept) begin
            inc_dropped <= 6'd1;
            state       <= after_frame;
          end else begin
            inc_frames <= 1'b1;
            if (flags[0]) begin
              // Rule 1. A nonzero offset makes the frame a stray for rule 6,
              // judged after the open object has been cut.
              discard_mode <= 1'b0;
              end_new      <= !offset_zero;
              if (!offset_zero && (open ? same_open : same_remembered))
                inc_discarded <= 1'b1;
              if (open) begin
                close_status <= ST_FRAME_LOSS;
                state        <= S_CLOSE_FLUSH;
                if (!offset_zero && same_open) after_close <= AFTER_SKIP;
                else                           after_close <= AFTER_OPEN;
              end else if (!offset_zero && same_remembered)
                state <= after_frame;
              else
                state <= S_OPEN;
            end else if (discard_mode) begin
              // Rule 7
              inc_discarded <= 1'b1;
              state         <= after_frame;
            end else if (same_open) begin
              if (offset_match) begin
                // Rules 2 and 3
                timer_clear <= 1'b1;
                if (payload_length != 0) state <= S_PAYLOAD;
                else if (flags[1])       state <= S_LAST_FLUSH;
                else                     state <= after_frame;
              end else begin
                // Rule 2, and the frame itself counts as discarded
                inc_discarded <= 1'b1;
                close_status  <= ST_FRAME_LOSS;
                after_close   <= AFTER_SKIP;
                state         <= S_CLOSE_FLUSH;
              end
            end else if (open) begin
              // Rule 4, then rule 6 for an id that cannot be the one just cut
              end_new      <= 1'b1;
              close_status <= ST_FRAME_LOSS;
              after_close  <= AFTER_OPEN;
              state        <= S_CLOSE_FLUSH;
            end else if (same_remembered) begin
              inc_discarded <= 1'b1;
              state         <= after_frame;
            end else begin
              end_new <= 1'b1;
              state   <= S_OPEN;
            end
          end
        end

        // ----------------------------------------------------------------
        S_CLOSE_FLUSH:
          if (acc_count == 0)
            state <= S_CLOSE_END;
          else if (out_room) begin
            acc_count <= '0;
            state     <= S_CLOSE_END;
          end

        S_CLOSE_END:
          if (out_room) begin
            open             <= 1'b0;
            remembered_valid <= 1'b1;
            remembered_id    <= open_id;
            inc_cut          <= 1'b1;
            case (after_close)
              AFTER_OPEN: state <= S_OPEN;
              AFTER_SKIP: state <= after_frame;
              AFTER_LINK: begin
                close_done <= 1'b1;
                state      <= S_IDLE;
              end
              default:    state <= S_IDLE;
            endcase
          end

        // ----------------------------------------------------------------
        S_OPEN:
          if (out_room) begin
            open        <= 1'b1;
            open_id     <= frame_id;
            inc_opened  <= 1'b1;
            timer_clear <= 1'b1;
            acc_count   <= '0;
            if (end_new)
              state <= S_NEW_END;
            else begin
              if (payload_length != 0) state <= S_PAYLOAD;
              else if (flags[1])       state <= S_LAST_END;
              else                     state <= after_frame;
            end
          end

        S_NEW_END:
          // S_OPEN has just loaded open_id from frame_id
          if (out_room) begin
            open             <= 1'b0;
            remembered_valid <= 1'b1;
            remembered_id    <= open_id;
            inc_cut          <= 1'b1;
            state            <= after_frame;
          end

        // ----------------------------------------------------------------
        S_PAYLOAD:
          if (item_take) begin
            acc_count    <= total[1:0];
            // Flags for the count two bytes on, which is the next count
            // whenever the payload goes on
            payload_left <= payload_left - 11'(take_bytes);
            payload_two  <= |payload_left[10:2];
            payload_end  <= payload_left[10:3] == '0 && !(payload_left[2] && |payload_left[1:0]);
            if (payload_end) begin
              if (flags[1])       state <= S_LAST_FLUSH;
              else if (item_last) state <= S_IDLE;
              else                state <= S_SKIP;
            end
          end

        S_LAST_FLUSH:
          if (acc_count == 0)
            state <= S_LAST_END;
          else if (out_room) begin
            acc_count <= '0;
            state     <= S_LAST_END;
          end

        S_LAST_END:
          if (out_room) begin
            open  <= 1'b0;
            state <= after_frame;
          end

        // ----------------------------------------------------------------
        S_SKIP:
          if (item_valid && item_last) state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
    end

  // ==========================================================================
  // Bytes received in the open object
  // ==========================================================================
  // The count is cleared whenever the object ends, so an object opens with
  // the same add as a continuing frame, and the clear uses the flip-flops'
  // own reset input instead of a LUT per bit
  assign received_add   = (state == S_DECIDE && accept && !flags[0] && !discard_mode &&
                           same_open && offset_match) ||
                          (state == S_OPEN && out_room && !end_new);
  assign received_clear = out_room && (state == S_CLOSE_END || state == S_NEW_END || state == S_LAST_END);

  always_ff @(posedge clk)
    if (rst || received_clear) received <= '0;
    else if (received_add)     received <= received + 32'(payload_length);

  // ==========================================================================
  // Object timeout
  // ==========================================================================
  // The count stands at zero while the card's own PAUSE holds the sender.
  // A timeout of zero never fires. The count takes its reset synchronously,
  // so the clear goes to the flip-flops' own reset input instead of a LUT
  // per bit. The carry out of the step marks the saturated count.
  assign timer_step = {1'b0, timer} + 33'd1;

  always_ff @(posedge clk)
    if (rst || !open || pause_active || timer_clear) timer <= '0;
    else if (!timer_step[32])                        timer <= timer_step[31:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) timed_out <= 1'b0;
    else     timed_out <= open && !timer_clear && object_timeout != 0 && timer >= object_timeout;

endmodule
