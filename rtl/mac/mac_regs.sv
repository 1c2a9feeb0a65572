// ============================================================================
// mac_regs.sv : MAC settings, receive counters and PHY management
// ============================================================================

module mac_regs (
  input  logic        clk,
  input  logic        rst,              // register reset, not the pipeline flush
  input  logic        count_rst,        // pipeline flush, clears the receive counters

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Settings
  output logic [47:0] mac_addr,
  output logic [31:0] object_timeout,

  // Receive status, increments from framing and the watchdog's link state
  input  logic        inc_frames,
  input  logic        inc_fcs,
  input  logic [5:0]  inc_dropped,
  input  logic        inc_opened,
  input  logic        inc_cut,
  input  logic        inc_discarded,
  input  logic        link_up,
  input  logic [15:0] link_down_count,

  // PHY management pins, through the I/O flip-flops
  output logic        mdc_next,
  output logic        mdio_out_next,
  output logic        mdio_enable_next,
  input  logic        mdio_in
);

  // ==========================================================================
  // Register file
  // ==========================================================================
  // The request is registered before its decode, which keeps the address
  // compare and the read multiplexer in separate cycles. The access is made
  // a cycle later, when the sum of a counter read has been registered. The
  // MDIO command write is decoded already at the request register, because
  // it enables the whole management port. The read select is kept one-hot,
  // so the read multiplexer is an AND-OR tree, which packs into fewer LUTs
  // than a binary select.
  logic        request, access, write, command_seen, command_write;
  logic [5:0]  pick;
  logic        pick_count;
  logic [31:0] write_data, read_value;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request       <= 1'b0;
      access        <= 1'b0;
      command_seen  <= 1'b0;
      command_write <= 1'b0;
    end else begin
      request       <= reg_req && reg_addr[11:8] == 4'h0;
      access        <= request;
      command_seen  <= reg_req && reg_we && reg_addr[11:2] == 10'h00A;
      command_write <= command_seen;
    end

  // Held until the next request, because the access completes two cycles
  // after it
  always_ff @(posedge clk)
    if (reg_req) begin
      write      <= reg_we;
      write_data <= reg_wdata;
      pick       <= {reg_addr[7:2] == 6'h0B, reg_addr[7:2] == 6'h0A, reg_addr[7:2] == 6'h06,
                     reg_addr[7:2] == 6'h02, reg_addr[7:2] == 6'h01, reg_addr[7:2] == 6'h00};
      pick_count <= reg_addr[7:2] inside {6'h03, 6'h04, 6'h05, 6'h07, 6'h08, 6'h09};
    end

  // ==========================================================================
  // Receive counters
  // ==========================================================================
  // The six counters are kept in LUT RAM with one adder. Increments collect
  // in small pending counts, and each cycle one counter has its pending
  // count added and written back, in turn or because a request reads it.
  // The counter, its RAM address and its pending count are registered a
  // cycle ahead, together with the request, and the sum of a read is
  // registered before the read multiplexer. A read sees every increment up
  // to the cycle before the request register, as a counter register would.
  //
  // A read takes one turn. Requests are at least three cycles apart, because
  // each waits for the acknowledge of the one before, so a counter waits at
  // most nine cycles. Its pending count then holds at most nine single
  // increments or nine drop counts of up to 32, which fit in 4 and 9 bits.
  localparam int COUNTERS = 6;

  // The pending count restarts from the cycle's own increment when served
  function automatic logic [3:0] pend_next(input logic [3:0] pend, input logic serve, input logic inc);
    logic carry;
    if (serve) return {3'd0, inc};
    carry = inc;
    for (int i = 0; i < 4; i++) begin
      pend_next[i] = pend[i] ^ carry;
      carry        = carry && pend[i];
    end
  endfunction

  logic [31:0]         count_mem [0:7];
  logic [COUNTERS-1:0] count_valid, valid_next, served;
  logic                count_request;
  logic [2:0]          turn, request_slot, slot_next, slot, read_address;
  logic [31:0]         count_sum, count_read;
  logic [3:0]          pend_frames, pend_fcs, pend_opened, pend_cut, pend_discarded;
  logic [3:0]          frames_next, fcs_next, opened_next, cut_next, discarded_next;
  logic [8:0]          pend_dropped, dropped_next, pend_slot;

  // Word 7 is never written and holds the zero of the configuration, so a
  // counter not yet written since the flush reads it instead of its own
  // word, which costs no gate per bit
  initial for (int i = 0; i < 8; i++) count_mem[i] = '0;

  // Counter choice
  assign count_request = reg_req && reg_addr[11:8] == 4'h0 &&
                         reg_addr[7:2] inside {6'h03, 6'h04, 6'h05, 6'h07, 6'h08, 6'h09};

  always_comb
    case (reg_addr[7:2])
      6'h03:   request_slot = 3'd0;
      6'h04:   request_slot = 3'd1;
      6'h05:   request_slot = 3'd2;
      6'h07:   request_slot = 3'd3;
      6'h08:   request_slot = 3'd4;
      default: request_slot = 3'd5;
    endcase

  assign slot_next  = count_request ? request_slot : turn;
  assign valid_next = count_valid | served;

  always_comb
    for (int i = 0; i < COUNTERS; i++) served[i] = slot == 3'(i);

  // Pending counts
  assign frames_next    = pend_next(pend_frames,    served[0], inc_frames);
  assign fcs_next       = pend_next(pend_fcs,       served[1], inc_fcs);
  assign dropped_next   = (served[2] ? 9'd0 : pend_dropped) + 9'(inc_dropped);
  assign opened_next    = pend_next(pend_opened,    served[3], inc_opened);
  assign cut_next       = pend_next(pend_cut,       served[4], inc_cut);
  assign discarded_next = pend_next(pend_discarded, served[5], inc_discarded);

  // Update
  assign count_sum = count_mem[read_address] + 32'(pend_slot);

  always_ff @(posedge clk)
    if (slot != 3'd7) count_mem[slot] <= count_sum;

  always_ff @(posedge clk)
    if (request) count_read <= count_sum;

  always_ff @(posedge clk or posedge count_rst)
    if (count_rst) begin
      count_valid    <= '0;
      turn           <= '0;
      slot           <= 3'd7;
      read_address   <= 3'd7;
      pend_slot      <= '0;
      pend_frames    <= '0;
      pend_fcs       <= '0;
      pend_dropped   <= '0;
      pend_opened    <= '0;
      pend_cut       <= '0;
      pend_discarded <= '0;
    end else begin
      count_valid  <= valid_next;
      slot         <= slot_next;
      read_address <= valid_next[slot_next] ? slot_next : 3'd7;
      case (slot_next)
        3'd0:    pend_slot <= {5'd0, frames_next};
        3'd1:    pend_slot <= {5'd0, fcs_next};
        3'd2:    pend_slot <= dropped_next;
        3'd3:    pend_slot <= {5'd0, opened_next};
        3'd4:    pend_slot <= {5'd0, cut_next};
        default: pend_slot <= {5'd0, discarded_next};
      endcase
      if (!count_request)
        case (turn)
          3'd0:    turn <= 3'd1;
          3'd1:    turn <= 3'd2;
          3'd2:    turn <= 3'd3;
          3'd3:    turn <= 3'd4;
          3'd4:    turn <= 3'd5;
          default: turn <= 3'd0;
        endcase

      pend_frames    <= frames_next;
      pend_fcs       <= fcs_next;
      pend_dropped   <= dropped_next;
      pend_opened    <= opened_next;
      pend_cut       <= cut_next;
      pend_discarded <= discarded_next;
    end

  logic [26:0] mdio_command;
  logic        mdio_busy, mdio_no_phy, mdio_rejected, mdio_start;
  logic [15:0] mdio_read_data;
  logic [31:0] mac_high, link_word, mdio_word, mdio_status;

  assign mac_high    = {16'd0, mac_addr[47:32]};
  assign link_word   = {link_down_count, 15'd0, link_up};
  assign mdio_word   = {5'd0, mdio_command};
  assign mdio_status = {mdio_busy, 13'd0, mdio_rejected, mdio_no_phy, mdio_read_data};

  assign mdio_start = command_write && !mdio_busy;

  always_comb begin
    read_value = '0;
    for (int i = 0; i < 32; i++)
      read_value[i] = |({pick[5:3], pick_count, pick[2:0]} &
                        {mdio_status[i], mdio_word[i], link_word[i], count_read[i],
                         object_timeout[i], mac_high[i], mac_addr[i]});
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mac_addr       <= 48'h02_00_00_00_00_01;
      object_timeout <= 32'd133333;
      mdio_command   <= '0;
      mdio_rejected  <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      reg_ack <= 1'b0;

      if (command_write) begin
        mdio_rejected <= mdio_busy;
        if (!mdio_busy) mdio_command <= write_data[26:0];
      end

      if (access) begin
        reg_ack <= 1'b1;
        if (write && pick[0]) mac_addr[31:0]  <= write_data;
        if (write && pick[1]) mac_addr[47:32] <= write_data[15:0];
        if (write && pick[2]) object_timeout  <= write_data;
        reg_rdata <= read_value;
      end
    end

  // ==========================================================================
  // PHY management
  // ==========================================================================
  mac_mdio u_mdio (
    .clk             (clk),
    .rst             (rst),
    .start           (mdio_start),
    .write           (write_data[26]),
    .phy_address     (write_data[25:21]),
    .reg_address     (write_data[20:16]),
    .write_data      (write_data[15:0]),
    .busy            (mdio_busy),
    .read_data       (mdio_read_data),
    .no_phy          (mdio_no_phy),
    .mdc_next        (mdc_next),
    .mdio_out_next   (mdio_out_next),
    .mdio_enable_next(mdio_enable_next),
    .mdio_in         (mdio_in)
  );

endmodule
