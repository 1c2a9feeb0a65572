// ============================================================================
// arb_stats.sv : decode-domain registers and statistics counters
// ============================================================================

module arb_stats (
  input  logic        clk,
  input  logic        rst,

  // Counted events, at most one of each a cycle
  input  logic [6:0]  count_event,
  input  logic [8:0]  count_bytes,

  // Registers
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [23:0] seg_min_bytes
);

  // The eight counters circulate through a ring of registers and share one
  // adder at its head. Each gathers its events in a pre-counter that is
  // added to it once every eight cycles, when the counter passes the head.
  // A read of a counter is answered in that cycle, at most eight cycles
  // after the request.
  localparam int COUNTERS = 8;

  // --------------------------------------------------------------------------
  // Pre-counters
  // --------------------------------------------------------------------------
  // Seven event counts of up to eight a round, and the byte count of up to
  // 8 x 258 a round
  logic [2:0]            slot;
  logic [COUNTERS-1:0]   at_head;
  logic [3:0]            pending [COUNTERS-1];
  logic [11:0]           pending_bytes, flushed;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot    <= '0;
      at_head <= COUNTERS'(1);
    end else begin
      slot    <= slot + 3'd1;
      at_head <= {at_head[COUNTERS-2:0], at_head[COUNTERS-1]};
    end

  // A pre-counter restarts from this cycle's count when it is flushed
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < COUNTERS - 1; i++) pending[i] <= '0;
      pending_bytes <= '0;
    end else begin
      for (int i = 0; i < COUNTERS - 1; i++)
        if (at_head[i]) pending[i] <= 4'(count_event[i]);
        else            pending[i] <= pending[i] + 4'(count_event[i]);
      if (at_head[COUNTERS-1]) pending_bytes <= 12'(count_bytes);
      else                     pending_bytes <= pending_bytes + 12'(count_bytes);
    end

  always_comb begin
    flushed = at_head[COUNTERS-1] ? pending_bytes : 12'd0;
    for (int i = 0; i < COUNTERS - 1; i++)
      if (at_head[i]) flushed = flushed | 12'(pending[i]);
  end

  // --------------------------------------------------------------------------
  // Counter ring
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0][31:0] ring;
  logic [31:0]               total;

  assign total = ring[0] + 32'(flushed);

  always_ff @(posedge clk or posedge rst)
    if (rst) ring <= '0;
    else     ring <= {total, ring[COUNTERS-1:1]};

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  // Word addresses, and SEG_MIN is 24 bits wide
  logic       waiting, unused_bits;
  logic [2:0] wait_slot;
  logic [9:0] index;

  assign unused_bits = &{1'b0, reg_addr[1:0], reg_wdata[31:24]};
  assign index       = reg_addr[11:2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seg_min_bytes <= 24'd8192;
      reg_ack       <= 1'b0;
      reg_rdata     <= '0;
      waiting       <= 1'b0;
      wait_slot     <= '0;
    end else begin
      reg_ack <= 1'b0;

      if (reg_req) begin
        if (index >= 10'h001 && index <= 10'h008) begin
          waiting   <= 1'b1;
          wait_slot <= 3'(index - 10'h001);
        end else begin
          reg_ack <= 1'b1;
          reg_rdata <= index == 10'h000 ? {8'd0, seg_min_bytes} : 32'd0;
        end

        // Values below 128 act as 128, so that segment starts are never
        // closer than two read bursts
        if (reg_we && index == 10'h000)
          seg_min_bytes <= (reg_wdata[23:0] < 24'd128) ? 24'd128 : reg_wdata[23:0];
      end

      if (waiting && slot == wait_slot) begin
        waiting   <= 1'b0;
        reg_ack   <= 1'b1;
        reg_rdata <= total;
      end
    end

endmodule
