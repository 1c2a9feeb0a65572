// ============================================================================
// host_bridge.sv : FIFO-slave bridge, packets, CRC-32 and registers
// ============================================================================

module host_bridge
  import cheju_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Pins
  inout  wire  [31:0]  host_data,
  output logic         host_rxf_n,
  output logic         host_txe_n,
  input  logic         host_rd_n,
  input  logic         host_wr_n,
  input  logic         host_oe_n,

  // Output queue, read side of the dec-to-host FIFO
  input  out_entry_t   oq_entry,
  input  logic         oq_valid,
  output logic         oq_take,

  // Events, read side of the mem-to-host FIFO
  input  logic [39:0]  evt,              // {code, object id}
  input  logic         evt_valid,
  output logic         evt_take,

  // Register access to the other domains
  output logic [2:0]        dom_req,     // mem, dec, tx
  output logic              dom_we,
  output logic [11:0]       dom_addr,
  output logic [31:0]       dom_wdata,
  input  logic [2:0]        dom_resp,
  input  logic [2:0]        dom_resp_err,
  input  logic [2:0][31:0]  dom_rdata,
  input  logic [2:0]        dom_in_reset,

  // Domain resets and status
  output logic [3:0]   soft_reset,       // rx, tx, mem, dec
  input  logic [7:0]   status_in         // link, mem, dec, tx, rx in reset, flush
);

  localparam int PKT_AW    = 10;
  localparam int CMD_DEPTH = 8;
  localparam int OUT_DEPTH = 4;

  // Small counters and compares are written as gates, because nextpnr adds
  // a feed cell at each end of a carry chain
  function automatic logic [10:0] add_gates(input logic [10:0] a, input logic [10:0] b);
    logic carry;
    carry = 1'b0;
    for (int i = 0; i < 11; i++) begin
      add_gates[i] = a[i] ^ b[i] ^ carry;
      carry        = (a[i] & b[i]) | (carry & (a[i] ^ b[i]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Pins
  // --------------------------------------------------------------------------
  logic [31:0] pad_data_in, pad_data_out, data_shadow;
  logic        pad_rd_n, pad_wr_n, pad_oe_n;
  logic        send, txe_n_next;

  host_pads u_pads (
    .clk          (clk),
    .host_data    (host_data),
    .host_rxf_n   (host_rxf_n),
    .host_txe_n   (host_txe_n),
    .host_rd_n    (host_rd_n),
    .host_wr_n    (host_wr_n),
    .host_oe_n    (host_oe_n),
    .data_out     (pad_data_out),
    .data_release (rst || pad_oe_n),
    .rxf_n        (!send),
    .txe_n        (txe_n_next),
    .data_in      (pad_data_in),
    .rd_n         (pad_rd_n),
    .wr_n         (pad_wr_n),
    .oe_n         (pad_oe_n)
  );

  // --------------------------------------------------------------------------
  // Words to the host
  // --------------------------------------------------------------------------
  logic [31:0] out_mem [OUT_DEPTH];
  logic [2:0]  out_wr, out_rd, out_count;
  logic        out_push;
  logic [31:0] out_word;

  assign out_count = out_wr - out_rd;
  assign send      = !pad_rd_n && !pad_oe_n && out_count != 3'd0;

  // The pins keep the last word while no new one is loaded
  assign pad_data_out = send ? out_mem[out_rd[1:0]] : data_shadow;

  always_ff @(posedge clk)
    if (out_push) out_mem[out_wr[1:0]] <= out_word;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_wr      <= '0;
      out_rd      <= '0;
      data_shadow <= '0;
    end else begin
      if (out_push) out_wr <= 3'(add_gates(11'(out_wr), 11'd1));
      if (send)     out_rd <= 3'(add_gates(11'(out_rd), 11'd1));
      data_shadow <= pad_data_out;
    end

  // --------------------------------------------------------------------------
  // Words from the host
  // --------------------------------------------------------------------------
  logic [31:0] cmd_mem [CMD_DEPTH];
  logic [3:0]  cmd_wr, cmd_rd, cmd_count;
  logic        cmd_push, cmd_pop, cmd_valid;
  logic [31:0] cmd_word;

  // A word strobed while the host also enables our drivers is ignored
  assign cmd_count  = cmd_wr - cmd_rd;
  assign cmd_push   = !pad_wr_n && pad_oe_n && cmd_count != 4'(CMD_DEPTH);
  assign cmd_valid  = cmd_count != 4'd0;
  assign cmd_word   = cmd_mem[cmd_rd[2:0]];
  // A word reaches the count two edges after its launch and host_txe_n
  // reaches the host's input flip-flop two edges after the count, so four
  // words can follow the count that raises it. It rises with four places
  // free.
  assign txe_n_next = rst || cmd_count[3] || cmd_count[2];

  always_ff @(posedge clk)
    if (cmd_push) cmd_mem[cmd_wr[2:0]] <= pad_data_in;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_wr <= '0;
      cmd_rd <= '0;
    end else begin
      if (cmd_push) cmd_wr <= 4'(add_gates(11'(cmd_wr), 11'd1));
      if (cmd_pop)  cmd_rd <= 4'(add_gates(11'(cmd_rd), 11'd1));
    end

  // --------------------------------------------------------------------------
  // Host-domain registers
  // --------------------------------------------------------------------------
  logic [3:0]  domain_reset;
  logic [31:0] objects_ended, check_errors, events_sent;
  logic        count_object_end, count_event, check_error;

  assign soft_reset = domain_reset;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      objects_ended <= '0;
      check_errors  <= '0;
      events_sent   <= '0;
    end else begin
      if (count_object_end) objects_ended <= objects_ended + 32'd1;
      if (check_error)      check_errors  <= check_errors + 32'd1;
      if (count_event)      events_sent   <= events_sent + 32'd1;
    end

  // --------------------------------------------------------------------------
  // Command parse and register access
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {C_OPCODE, C_DATA, C_EXEC, C_WAIT} cmd_state_t;

  cmd_state_t  cmd_state;
  logic [31:0] cmd_data;
  logic [3:0]  cmd_op;
  logic [15:0] cmd_addr;
  logic        unused_status;
  logic [1:0]  target;
  logic        resp_pending, resp_sent;
  logic [7:0]  resp_status;
  logic [15:0] resp_addr;
  logic [31:0] resp_data;
  logic [31:0] local_rdata;

  wire  [3:0]  cmd_domain = cmd_addr[15:12];
  wire         cmd_write  = cmd_op == OP_WRITE;

  // Status bits 7 and 6 are spare
  assign unused_status = &{1'b0, status_in[7:6]};

  assign cmd_pop = cmd_valid && (cmd_state == C_OPCODE || cmd_state == C_DATA);

  always_comb
    case (cmd_addr[11:2])
      10'h000: local_rdata = 32'h43484A31;
      10'h001: local_rdata = 32'h00010000;
      10'h002: local_rdata = {28'd0, domain_reset};
      10'h003: local_rdata = {27'd0, status_in[4:0]};
      10'h004: local_rdata = objects_ended;
      10'h005: local_rdata = check_errors;
      10'h006: local_rdata = events_sent;
      default: local_rdata = 32'd0;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cmd_state    <= C_OPCODE;
      cmd_op       <= '0;
      cmd_addr     <= '0;
      cmd_data     <= '0;
      target       <= '0;
      resp_pending <= 1'b0;
      resp_status  <= '0;
      resp_addr    <= '0;
      resp_data    <= '0;
      domain_reset <= '0;
      dom_req      <= '0;
      dom_we       <= 1'b0;
      dom_addr     <= '0;
      dom_wdata    <= '0;
    end else begin
      dom_req <= '0;
      if (resp_sent) resp_pending <= 1'b0;

      case (cmd_state)
        C_OPCODE:
          if (cmd_valid) begin
            cmd_op    <= cmd_word[31:28];
            cmd_addr  <= cmd_word[15:0];
            cmd_state <= C_DATA;
          end

        C_DATA:
          if (cmd_valid) begin
            cmd_data  <= cmd_word;
            cmd_state <= C_EXEC;
          end

        C_EXEC:
          if (!resp_pending) begin
            resp_addr <= cmd_addr;
            resp_data <= '0;
            cmd_state <= C_OPCODE;
            if (cmd_op != OP_READ && cmd_op != OP_WRITE) begin
              resp_status  <= 8'd2;
              resp_pending <= 1'b1;
            end else if (cmd_domain == RD_HOST) begin
              resp_status  <= 8'd0;
              resp_pending <= 1'b1;
              if (!cmd_write)
                resp_data <= local_rdata;
              else if (cmd_addr[11:2] == 10'h002)
                domain_reset <= cmd_data[3:0];
            end else if (cmd_domain == RD_MEM || cmd_domain == RD_DEC || cmd_domain == RD_TX) begin
              if (dom_in_reset[cmd_domain[1:0] - 2'd1]) begin
                resp_status  <= 8'd1;
                resp_pending <= 1'b1;
              end else begin
                target                         <= cmd_domain[1:0] - 2'd1;
                dom_req[cmd_domain[1:0] - 2'd1] <= 1'b1;
                dom_we                         <= cmd_write;
                dom_addr                       <= cmd_addr[11:0];
                dom_wdata                      <= cmd_data;
                cmd_state                      <= C_WAIT;
              end
            end else begin
              // Unmapped domains read 0 and ignore writes
              resp_status  <= 8'd0;
              resp_pending <= 1'b1;
            end
          end

        C_WAIT:
          // A reset of either side clears the crossing, so no answer would come
          if (dom_resp[target] || dom_in_reset[target]) begin
            resp_status  <= (dom_resp_err[target] || !dom_resp[target]) ? 8'd1 : 8'd0;
            resp_data    <= (dom_resp[target] && !dom_resp_err[target] && !dom_we) ? dom_rdata[target] : 32'd0;
            resp_pending <= 1'b1;
            cmd_state    <= C_OPCODE;
          end

        default: cmd_state <= C_OPCODE;
      endcase
    end

  // --------------------------------------------------------------------------
  // Flush and events
  // --------------------------------------------------------------------------
  logic              flush_level, flush;
  logic              flush_pending, flush_sent;
  logic [PKT_AW:0]   flush_base, ring_base;

  assign flush = status_in[5] && !flush_level;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flush_level   <= 1'b0;
      flush_pending <= 1'b0;
      flush_base    <= '0;
    end else begin
      flush_level <= status_in[5];
      if (flush) begin
        flush_pending <= 1'b1;
        flush_base    <= ring_base;
      end else if (flush_sent) begin
        flush_pending <= 1'b0;
      end
    end

  // --------------------------------------------------------------------------
  // Packet ring
  // --------------------------------------------------------------------------
  logic               ring_we, ring_re;
  logic [PKT_AW-1:0]  ring_waddr;
  logic [31:0]        ring_wdata, ring_q;
  logic [PKT_AW:0]    ring_rd_ptr;
  logic [31:0]        ring [1 << PKT_AW];

  always_ff @(posedge clk)
    if (ring_we) ring[ring_waddr] <= ring_wdata;

  always_ff @(posedge clk)
    if (ring_re) ring_q <= ring[ring_rd_ptr[PKT_AW-1:0]];

  logic       desc_valid, desc_take;
  logic [3:0] desc_type;
  logic [15:0] desc_length;

  host_packer #(.PKT_AW(PKT_AW)) u_packer (
    .clk         (clk),
    .rst         (rst),
    .flush       (flush),
    .pipe_reset  (status_in[5]),
    .oq_entry    (oq_entry),
    .oq_valid    (oq_valid),
    .oq_take     (oq_take),
    .ring_we     (ring_we),
    .ring_waddr  (ring_waddr),
    .ring_wdata  (ring_wdata),
    .ring_rd_ptr (ring_rd_ptr),
    .ring_base   (ring_base),
    .desc_valid  (desc_valid),
    .desc_type   (desc_type),
    .desc_length (desc_length),
    .desc_take   (desc_take),
    .check_error (check_error)
  );

  // --------------------------------------------------------------------------
  // Packet sender
  // --------------------------------------------------------------------------
  // Register responses and events are only chosen between packets, ahead of
  // closed data. Every word passes one pipeline stage, so a header never
  // overtakes the ring word read in the cycle before it. The three words
  // that are not ring data stay in place, and snd_part picks the one due.
  logic             snd_active, snd_ring, snd_desc, snd_start;
  logic [8:0]       snd_left;
  logic [1:0]       snd_part;
  logic [2:0][31:0] snd_word;
  logic             issue, pipe_valid, pipe_ring;
  logic [31:0]      pipe_word;
  logic             start_resp, start_flush, start_evt, start_desc;
  logic [8:0]       desc_words;
  logic             pins_open;
  logic [31:0]      pins_id;

  // The flush event names the object open at the pins. Its id is taken from
  // the ring word as it leaves the pipeline stage, so the event waits until
  // the stage is empty.
  assign desc_words  = 9'(add_gates(11'(desc_length[10:2]), 11'(|desc_length[1:0])));   // words, rounded up
  assign start_resp  = !snd_active && resp_pending;
  assign start_flush = !snd_active && !resp_pending && flush_pending && !pipe_valid;
  assign start_evt   = !snd_active && !resp_pending && !flush_pending && evt_valid;
  assign start_desc  = !snd_active && !resp_pending && !flush_pending && !evt_valid && desc_valid;

  assign resp_sent  = start_resp;
  assign flush_sent = start_flush;
  assign evt_take   = start_evt;
  assign desc_take  = start_desc;

  assign count_event      = start_flush || start_evt;
  assign count_object_end = start_desc && desc_type == PK_OBJECT_END;

  assign issue   = snd_active && !(out_count[2] || (pipe_valid && &out_count[1:0]));   // room for one more
  assign ring_re = issue && snd_ring;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snd_active  <= 1'b0;
      snd_ring    <= 1'b0;
      snd_desc    <= 1'b0;
      snd_start   <= 1'b0;
      snd_left    <= '0;
      snd_part    <= '0;
      snd_word    <= '0;
      ring_rd_ptr <= '0;
      pins_open   <= 1'b0;
      pins_id     <= '1;
    end else begin
      if (start_resp) begin
        snd_word <= {resp_data, {resp_status, 8'd0, resp_addr}, {PK_REG_RESPONSE, 12'd0, 16'd8}};
        snd_left <= 9'd3;
      end else if (start_flush) begin
        snd_word <= {pins_open ? pins_id : 32'hFFFFFFFF, {24'd0, EVT_FLUSH}, {PK_EVENT, 12'd0, 16'd8}};
        snd_left <= 9'd3;
      end else if (start_evt) begin
        snd_word <= {evt[31:0], {24'd0, evt[39:32]}, {PK_EVENT, 12'd0, 16'd8}};
        snd_left <= 9'd3;
      end else if (start_desc) begin
        snd_word  <= {64'd0, {desc_type, 12'd0, desc_length}};
        snd_left  <= 9'(add_gates(11'(desc_words), 11'd1));
        snd_start <= desc_type == PK_OBJECT_START;
      end

      // Object open at the pins
      if (start_flush)
        pins_open <= 1'b0;
      else if (start_desc && desc_type == PK_OBJECT_START)
        pins_open <= 1'b1;
      else if (start_desc && desc_type == PK_OBJECT_END)
        pins_open <= 1'b0;
      if (pipe_valid && pipe_ring && snd_start) pins_id <= ring_q;

      // Closed packets of the flushed objects are skipped
      if (start_flush) ring_rd_ptr <= flush_base;

      if (start_resp || start_flush || start_evt || start_desc) begin
        snd_active <= 1'b1;
        snd_ring   <= 1'b0;
        snd_desc   <= start_desc;
        snd_part   <= 2'd0;
      end else if (issue) begin
        if (!snd_part[1]) snd_part <= {snd_part[0], !snd_part[0]};
        snd_left <= 9'(add_gates(11'(snd_left), 11'h7FF));
        if (snd_left == 9'd1) snd_active <= 1'b0;
        if (snd_desc) snd_ring <= 1'b1;
        if (snd_ring) ring_rd_ptr <= add_gates(ring_rd_ptr, 11'd1);
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pipe_valid <= 1'b0;
      pipe_ring  <= 1'b0;
      pipe_word  <= '0;
    end else begin
      pipe_valid <= issue;
      pipe_ring  <= snd_ring;
      pipe_word  <= snd_part[1] ? snd_word[2] : snd_part[0] ? snd_word[1] : snd_word[0];
    end

  assign out_push = pipe_valid;
  assign out_word = pipe_ring ? ring_q : pipe_word;

endmodule
