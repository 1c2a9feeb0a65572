// ============================================================================
// staging_dma.sv : SDRAM ring writes, lane reads and scanner copy
// ============================================================================

module staging_dma
  import cheju_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // Staged stream from framing
  input  stream_entry_t st_entry,
  input  logic          st_valid,
  output logic          st_ready,

  // Scanner copy, write side of the mem-to-dec FIFO
  output stream_entry_t scan_entry,
  output logic          scan_wr,
  input  logic          scan_ready,

  // Read requests, read side of the dec-to-mem FIFO
  input  logic [26:0]   rdreq,           // {id, gen, burst}
  input  logic          rdreq_valid,
  output logic          rdreq_take,

  // Read data, write side of the mem-to-dec FIFO
  output logic [40:0]   rddata,          // {id, gen, last, data}
  output logic          rddata_wr,
  input  logic          rddata_room,     // room for one whole burst

  input  bytepos_t      ring_release,
  input  logic          seg_queue_high,  // from dec_clk through bit_sync
  output logic          pause_req,

  // SDRAM controller port
  output logic          mem_req,
  output logic          mem_we,
  output logic [22:0]   mem_addr,        // 32-bit word address
  output logic [4:0]    mem_len,         // words, 1 to 16
  input  logic          mem_ready,
  output logic [31:0]   mem_wdata,
  output logic [3:0]    mem_wmask,
  input  logic          mem_wdata_take,
  input  logic [31:0]   mem_rdata,
  input  logic          mem_rdata_valid,

  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int RING_BYTES   = 1 << RING_AW;
  localparam int RING_MARGIN  = 16;     // covers the three-word lag of ring_full
  localparam int IDLE_FLUSH   = 255;    // cycles without data before a short write
  localparam int QUIET_CYCLES = 64;     // longer than any access already accepted

  localparam logic [11:0] REG_RING_LEVEL   = 12'h100;
  localparam logic [11:0] REG_PAUSE_ON     = 12'h104;
  localparam logic [11:0] REG_PAUSE_OFF    = 12'h108;
  localparam logic [11:0] REG_READ_BYTES   = 12'h10C;
  localparam logic [11:0] REG_PAUSE_EVENTS = 12'h110;

  // ==========================================================================
  // Quiet period after reset
  // ==========================================================================
  // The SDRAM controller is reset by mem_rst alone, so after a decode
  // pipeline reset it may still finish an access accepted before it. No
  // request is issued until that access is over, and its write takes and
  // read words are ignored because no access of ours is open.
  logic [6:0] quiet_count;
  logic       quiet;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      quiet_count <= '0;
      quiet       <= 1'b1;
    end else if (quiet) begin
      quiet_count <= quiet_count + 1'b1;
      quiet       <= quiet_count != 7'(QUIET_CYCLES - 1);
    end

  // ==========================================================================
  // Stream positions
  // ==========================================================================
  bytepos_t      write_pos, word_pos;
  logic          ring_full;
  logic          hold_full, hold_room, write_room;
  /* verilator lint_off UNUSEDSIGNAL */
  logic          write_fifo_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          accept_in, in_data;
  logic [2:0]    in_bytes;
  stream_entry_t in_forward;
  logic [3:0]    in_mask;

  // Accepted entries pass one register before the queues, so that the RAM
  // write enables start from a flip-flop
  logic          stage_valid, stage_data, stage_marker;
  stream_entry_t stage_entry;
  logic [3:0]    stage_mask;

  // Objects start on 4-byte positions, so every data word fills the next
  // ring word and the ring is written as one unbroken word stream. word_pos
  // is write_pos rounded up to a word, kept as its own register.

  assign st_ready  = hold_room && write_room && !ring_full;
  assign accept_in = st_valid && st_ready;
  assign in_data   = st_entry.tag == SE_DATA;
  assign in_bytes  = {1'b0, st_entry.aux[1:0]} + 3'd1;

  always_comb begin
    in_forward = st_entry;
    case (st_entry.tag)
      SE_OBJ_GZIP, SE_OBJ_ZLIB: in_forward.aux = word_pos;
      SE_OBJ_END:               in_forward.aux = write_pos;
      default: ;
    endcase
  end

  // DQM sense: bytes past the valid count are left unwritten
  always_comb
    for (int i = 0; i < 4; i++) in_mask[i] = 3'(i) >= in_bytes;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid  <= 1'b0;
      stage_data   <= 1'b0;
      stage_marker <= 1'b0;
    end else begin
      stage_valid  <= accept_in;
      stage_data   <= accept_in && in_data;
      stage_marker <= accept_in && (st_entry.tag == SE_OBJ_END || st_entry.tag == SE_FLUSH);
    end

  always_ff @(posedge clk) begin
    stage_entry <= in_forward;
    stage_mask  <= in_mask;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pos <= '0;
      word_pos  <= '0;
    end else if (accept_in) begin
      case (st_entry.tag)
        SE_DATA: begin
          word_pos <= word_pos + BYTEPOS_W'(4);
          if (in_bytes[2]) write_pos <= word_pos + BYTEPOS_W'(4);
          else             write_pos <= {word_pos[BYTEPOS_W-1:2], in_bytes[1:0]};
        end
        SE_OBJ_GZIP, SE_OBJ_ZLIB: write_pos <= word_pos;
        default: ;
      endcase
    end

  // ==========================================================================
  // Ring level and PAUSE
  // ==========================================================================
  bytepos_t    ring_level, level_from_burst;
  logic [31:0] pause_on, pause_off, pause_events;
  logic        pause_level, above_on, below_off;

  // Lanes read whole bursts, so the burst holding ring_release is kept too.
  // The levels are registered before they are compared, so ring_full lags
  // the input by up to three words.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_level       <= '0;
      level_from_burst <= '0;
      ring_full        <= 1'b0;
      above_on         <= 1'b0;
      below_off        <= 1'b0;
      pause_level      <= 1'b0;
      pause_req        <= 1'b0;
      pause_events     <= '0;
    end else begin
      ring_level       <= write_pos - ring_release;
      level_from_burst <= write_pos - {ring_release[BYTEPOS_W-1:6], 6'd0};
      ring_full        <= level_from_burst > BYTEPOS_W'(RING_BYTES - RING_MARGIN);

      above_on  <= 32'(ring_level) >= pause_on;
      below_off <= 32'(ring_level) <= pause_off;

      if (above_on)       pause_level <= 1'b1;
      else if (below_off) pause_level <= 1'b0;

      pause_req <= pause_level || seg_queue_high;
      if ((pause_level || seg_queue_high) && !pause_req) pause_events <= pause_events + 1'b1;
    end

  // ==========================================================================
  // Entry queues
  // ==========================================================================
  // Every entry waits in the hold queue until the ring words before it have
  // been handed to the controller, so a lane never reads a burst that the
  // scanner has seen but the SDRAM does not hold yet.
  //
  // Each held entry carries a copy of its data flag, so that the forwarding
  // decision does not wait on a tag compare
  stream_entry_t hold_head;
  logic          hold_empty, hold_pop, head_is_data;
  logic [6:0]    hold_count;

  staging_fifo #(.WIDTH($bits(stream_entry_t) + 1), .DEPTH_LOG2(6)) u_hold (
    .clk      (clk),
    .rst      (rst),
    .push     (stage_valid),
    .push_data({stage_data, stage_entry}),
    .full     (hold_full),
    .pop      (hold_pop),
    .head     ({head_is_data, hold_head}),
    .empty    (hold_empty),
    .count    (hold_count)
  );

  logic [35:0] write_head;
  logic        write_empty, write_pop;
  logic [6:0]  write_count;

  staging_fifo #(.WIDTH(36), .DEPTH_LOG2(6)) u_write (
    .clk      (clk),
    .rst      (rst),
    .push     (stage_data),
    .push_data({stage_mask, stage_entry.data}),
    .full     (write_fifo_full),
    .pop      (write_pop),
    .head     (write_head),
    .empty    (write_empty),
    .count    (write_count)
  );

  // Room flags are registered and leave two places, for the entry in the
  // input stage and the one accepted while the flags are a cycle old
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hold_room  <= 1'b0;
      write_room <= 1'b0;
    end else begin
      hold_room  <= hold_count  < 7'd62;
      write_room <= write_count < 7'd62;
    end

  assign mem_wmask = write_head[35:32];
  assign mem_wdata = write_head[31:0];

  // ==========================================================================
  // Scanner copy
  // ==========================================================================
  logic [8:0] written_words;     // ring words handed over, not yet forwarded
  logic       written_any, forward_word;

  assign hold_pop     = !hold_empty && scan_ready && (!head_is_data || written_any);
  assign scan_wr      = hold_pop;
  assign scan_entry   = hold_head;
  assign forward_word = hold_pop && head_is_data;

  // written_any is the count being nonzero after this edge
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      written_words <= '0;
      written_any   <= 1'b0;
    end else begin
      case ({write_pop, forward_word})
        2'b10: begin
          written_words <= written_words + 1'b1;
          written_any   <= 1'b1;
        end
        2'b01: begin
          written_words <= written_words - 1'b1;
          written_any   <= written_words != 9'd1;
        end
        default: ;
      endcase
    end

  // ==========================================================================
  // Ring write scheduling
  // ==========================================================================
  logic [RING_AW-3:0] ring_word;       // ring word address of the write queue head
  logic [4:0]         to_boundary, takes_left, write_len;
  logic               write_open;
  logic [7:0]         idle_count;
  logic [6:0]         flush_left;
  logic               full_burst, short_burst, write_wanted, write_pending;
  logic               issue_write, issue_read;

  assign full_burst   = {2'b00, to_boundary} <= write_count;
  assign short_burst  = !write_empty && (flush_left != 7'd0 || hold_full || idle_count == 8'(IDLE_FLUSH));

  assign write_pop = mem_wdata_take && write_open;

  // The decision is registered to keep the queue count off the request path.
  // The count only grows while no write is open, so a value one cycle old
  // never asks for more words than the queue holds. write_pending also
  // counts the words of the open write, and holds reads back in the cycle
  // between two writes.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_wanted  <= 1'b0;
      write_pending <= 1'b0;
      write_len     <= '0;
    end else begin
      write_wanted  <= !write_open && !issue_write && (full_burst || short_burst);
      write_pending <= full_burst || short_burst;
      write_len     <= full_burst ? to_boundary : write_count[4:0];
    end

  // to_boundary is the number of words left in the burst of ring_word
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ring_word    <= '0;
      to_boundary  <= 5'd16;
      idle_count   <= '0;
      flush_left   <= '0;
    end else begin
      if (write_pop) begin
        ring_word   <= ring_word + 1'b1;
        to_boundary <= (to_boundary == 5'd1) ? 5'd16 : to_boundary - 1'b1;
      end

      if (stage_data)                        idle_count <= '0;
      else if (idle_count != 8'(IDLE_FLUSH)) idle_count <= idle_count + 1'b1;

      // Object ends and flushes push out the words queued before them
      if (stage_marker)
        flush_left <= write_count - 7'(write_pop);
      else if (write_pop && flush_left != 7'd0)
        flush_left <= flush_left - 1'b1;
    end

  // ==========================================================================
  // Lane read scheduling
  // ==========================================================================
  // One read is open at a time, because rddata_room promises room for one
  // burst only. Ring writes always go first. The room flag is registered, so
  // it can miss the last word of the previous burst. It stands for 17 free
  // words, so the next burst still fits.
  logic [4:0] read_left;
  logic [7:0] read_tag;          // {id, gen}
  logic       read_wanted, room;

  always_ff @(posedge clk or posedge rst)
    if (rst) room <= 1'b0;
    else     room <= rddata_room;

  assign read_wanted = rdreq_valid && room && read_left == 5'd0 && !rddata_wr;
  assign issue_write = !quiet && !mem_req && write_wanted;
  assign issue_read  = !quiet && !mem_req && !write_wanted && !write_pending && read_wanted;
  assign rdreq_take  = issue_read;

  // ==========================================================================
  // Controller requests
  // ==========================================================================
  logic [31:0] read_bytes;
  logic        read_issued;

  // The request fields follow the next candidate while no request is out,
  // chosen by the registered write_wanted, so that only mem_req and the
  // counters wait on the issue decision.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mem_we   <= 1'b0;
      mem_addr <= '0;
      mem_len  <= '0;
    end else if (!mem_req) begin
      mem_we   <= write_wanted;
      mem_addr <= write_wanted ? {1'b0, ring_word} : {rdreq[18:0], 4'd0};
      mem_len  <= write_wanted ? write_len : 5'd16;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mem_req     <= 1'b0;
      takes_left  <= '0;
      write_open  <= 1'b0;
      read_left   <= '0;
      read_tag    <= '0;
      read_issued <= 1'b0;
      read_bytes  <= '0;
      rddata_wr   <= 1'b0;
      rddata      <= '0;
    end else begin
      if (mem_req && mem_ready)       mem_req <= 1'b0;
      if (issue_write || issue_read) mem_req <= 1'b1;

      if (issue_write) begin
        takes_left <= write_len;
        write_open <= 1'b1;
      end else if (write_pop) begin
        takes_left <= takes_left - 1'b1;
        write_open <= takes_left != 5'd1;
      end

      read_issued <= issue_read;
      if (issue_read) begin
        read_left <= 5'd16;
        read_tag  <= rdreq[26:19];
      end
      if (read_issued) read_bytes <= read_bytes + 32'd64;

      rddata_wr <= 1'b0;
      if (mem_rdata_valid && read_left != 5'd0) begin
        rddata_wr <= 1'b1;
        rddata    <= {read_tag, read_left == 5'd1, mem_rdata};
        read_left <= read_left - 1'b1;
      end
    end

  // ==========================================================================
  // Registers
  // ==========================================================================
  // An access is decoded into a one-hot select and answered in the next
  // cycle, so that the read multiplexer starts from flip-flops
  logic        reg_pending, reg_write;
  logic [4:0]  reg_select;
  logic [31:0] reg_value;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      reg_pending <= 1'b0;
      reg_write   <= 1'b0;
      reg_select  <= '0;
      reg_value   <= '0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
      pause_on    <= 32'h00C0_0000;     // 12 MB
      pause_off   <= 32'h0080_0000;     // 8 MB
    end else begin
      reg_pending <= reg_req;
      if (reg_req) begin
        reg_write  <= reg_we;
        reg_value  <= reg_wdata;
        reg_select <= {reg_addr == REG_PAUSE_EVENTS, reg_addr == REG_READ_BYTES,
                       reg_addr == REG_PAUSE_OFF,    reg_addr == REG_PAUSE_ON,
                       reg_addr == REG_RING_LEVEL};
      end

      reg_ack <= reg_pending;
      if (reg_pending) begin
        // While the head lane waits for input the ring still holds up to
        // about 2.7 KB, so lower thresholds would hold PAUSE for ever. Values
        // below 4 KB are stored as 4 KB.
        if (reg_write && reg_select[1]) pause_on  <= |reg_value[31:12] ? reg_value : 32'h0000_1000;
        if (reg_write && reg_select[2]) pause_off <= |reg_value[31:12] ? reg_value : 32'h0000_1000;
        reg_rdata <= ({32{reg_select[0]}} & 32'(ring_level)) |
                     ({32{reg_select[1]}} & pause_on)        |
                     ({32{reg_select[2]}} & pause_off)       |
                     ({32{reg_select[3]}} & read_bytes)      |
                     ({32{reg_select[4]}} & pause_events);
      end
    end

endmodule
