// ============================================================================
// mac_rx_frame.sv : RGMII receive, FCS check and frame buffer writes
// ============================================================================

module mac_rx_frame (
  input  logic        clk,
  input  logic        rst,              // synchronous, drops a partial frame
  input  logic        clear,            // asynchronous, empties the buffer

  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  output logic        buf_wr_en,
  output logic [12:0] buf_wr_addr,
  output logic [17:0] buf_wr_data,

  input  logic [12:0] read_count_gray,  // pairs released by the reader, mem_clk
  output logic [12:0] frames_gray,      // frames committed, toward mem_clk

  // Object that framing will have open once it has taken every committed
  // frame, read in mem_clk only while this clock is stopped
  input  logic [47:0] mac_addr,
  input  logic        record_clear,     // synchronous, watchdog hold
  output logic        record_open,
  output logic [31:0] record_id,
  output logic [12:0] record_age        // frames committed after its first, saturating
);

  localparam int          PAIRS      = 6144;
  localparam int          MAX_BYTES  = 1536;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  localparam logic [1:0] DESC_GOOD     = 2'd0;
  localparam logic [1:0] DESC_BAD      = 2'd1;
  localparam logic [1:0] DESC_NO_ROOM  = 2'd2;
  localparam logic [1:0] DESC_TOO_LONG = 2'd3;

  function automatic logic [12:0] gray_to_bin(input logic [12:0] g);
    logic [12:0] b;
    b[12] = g[12];
    for (int i = 11; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic logic [12:0] next_pair(input logic [12:0] addr);
    return (addr == 13'(PAIRS - 1)) ? '0 : addr + 1'b1;
  endfunction

  // Compares with a constant are written as gates, because yosys puts a
  // relational operator on a carry chain, which costs far more cells
  function automatic logic below(input logic [12:0] value, input logic [12:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 13; i++)
      result = (!value[i] && limit[i]) || (value[i] == limit[i] && result);
    return result;
  endfunction

  function automatic logic [4:0] step5(input logic [4:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 5; i++) begin
      step5[i] = value[i] ^ carry;
      carry    = carry && value[i];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Input cells and byte assembly
  // --------------------------------------------------------------------------
  logic [4:0] pin_rise, pin_fall;
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;

  mac_ddr_in #(.WIDTH(5)) u_pins (
    .clk  (clk),
    .pad  ({rgmii_rx_ctl, rgmii_rxd}),
    .rise (pin_rise),
    .fall (pin_fall)
  );

  // RX_CTL carries DV on the rising edge and DV xor ER on the falling edge
  always_ff @(posedge clk) begin
    rx_byte <= {pin_fall[3:0], pin_rise[3:0]};
    rx_dv   <= pin_rise[4];
    rx_er   <= pin_rise[4] ^ pin_fall[4];
  end

  // --------------------------------------------------------------------------
  // Space left, from the reader's count
  // --------------------------------------------------------------------------
  (* keep *) logic [12:0] read_gray_meta;
  logic [12:0] read_gray_sync, read_count;

  always_ff @(posedge clk or posedge clear)
    if (clear) begin
      read_gray_meta <= '0;
      read_gray_sync <= '0;
      read_count     <= '0;
    end else begin
      read_gray_meta <= read_count_gray;
      read_gray_sync <= read_gray_meta;
      read_count     <= gray_to_bin(read_gray_sync);
    end

  // --------------------------------------------------------------------------
  // Committed position
  // --------------------------------------------------------------------------
  // Kept through a receive reset, so a link loss drops only the partial frame.
  logic [12:0] commit_count, commit_addr, commit_frames;
  logic [12:0] write_count, write_addr;
  logic [12:0] commit_count_next, commit_addr_next, commit_frames_next;
  logic        commit;

  assign commit_count_next  = commit_count + 1'b1;
  assign commit_addr_next   = next_pair(commit_addr);
  assign commit_frames_next = commit_frames + 1'b1;

  always_ff @(posedge clk or posedge clear)
    if (clear) begin
      commit_count  <= '0;
      commit_addr   <= '0;
      commit_frames <= '0;
      frames_gray   <= '0;
    end else if (commit) begin
      commit_count  <= write_count;
      commit_addr   <= write_addr;
      commit_frames <= commit_frames_next;
      frames_gray   <= commit_frames_next ^ (commit_frames_next >> 1);
    end

  // --------------------------------------------------------------------------
  // Frame receive
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {S_IDLE, S_PREAMBLE, S_DISCARD, S_FRAME, S_DESCRIBE, S_COMMIT} state_t;

  state_t      state;
  logic [31:0] crc, crc_next;
  logic [11:0] length;
  logic [7:0]  low_byte;
  logic        bad, no_room, too_long, crc_good;
  logic [4:0]  missed;
  logic [1:0]  status;
  logic        room_for_start, room_for_pair;
  logic [12:0] write_count_next, write_addr_next, start_used, write_used;

  assign write_count_next = write_count + 1'b1;
  assign write_addr_next  = next_pair(write_addr);
  assign start_used       = commit_count - read_count;
  assign write_used       = write_count - read_count;

  mac_crc32_byte u_crc (.crc_in(crc), .data(rx_byte), .crc_out(crc_next));

  // Registered a cycle ahead, so the pair check keeps one pair in hand for a
  // write made since. A frame needs a preamble byte before its SFD, which
  // gives the start check a cycle to see the latest commit.
  always_ff @(posedge clk or posedge clear)
    if (clear) begin
      room_for_start <= 1'b0;
      room_for_pair  <= 1'b0;
    end else begin
      room_for_start <= below(start_used, 13'(PAIRS));
      room_for_pair  <= below(write_used, 13'(PAIRS - 1));
    end

  always_comb begin
    if (too_long)                              status = DESC_TOO_LONG;
    else if (no_room)                          status = DESC_NO_ROOM;
    else if (bad || !crc_good)                 status = DESC_BAD;
    else                                       status = DESC_GOOD;
  end

  // The commit lands at the edge that leaves S_COMMIT, so a frame starting
  // at once already sees the new position
  assign commit = state == S_COMMIT;

  always_ff @(posedge clk) begin
    buf_wr_en <= 1'b0;

    if (rst) begin
      state  <= S_IDLE;
      missed <= '0;
    end else begin
      case (state)
        S_IDLE:
          if (!rx_dv)
            state <= S_IDLE;
          else if (rx_byte == 8'h55 && !rx_er)
            state <= S_PREAMBLE;
          else
            state <= S_DISCARD;

        S_PREAMBLE:
          if (!rx_dv)
            state <= S_IDLE;
          else if (rx_byte == 8'hD5) begin
            if (room_for_start) begin
              state       <= S_FRAME;
              crc         <= '1;
              length      <= '0;
              bad         <= rx_er;
              no_room     <= 1'b0;
              too_long    <= 1'b0;
              write_count <= commit_count_next;
              write_addr  <= commit_addr_next;
            end else begin
              state  <= S_DISCARD;
              if (missed != 5'd31) missed <= step5(missed);
            end
          end else if (rx_byte == 8'h55 && !rx_er)
            state <= S_PREAMBLE;
          else
            state <= S_DISCARD;

        S_DISCARD:
          if (!rx_dv) state <= S_IDLE;

        S_FRAME:
          if (rx_dv) begin
            crc    <= crc_next;
            bad    <= bad | rx_er;
            length <= length + {11'd0, !length[11]};
            if (length == 12'(MAX_BYTES))
              too_long <= 1'b1;
            else if (!length[0])
              low_byte <= rx_byte;
            else if (!room_for_pair)
              no_room <= 1'b1;
            else if (!no_room) begin
              buf_wr_en   <= 1'b1;
              buf_wr_addr <= write_addr;
              buf_wr_data <= {1'b0, rx_byte, 1'b0, low_byte};
              write_count <= write_count_next;
              write_addr  <= write_addr_next;
            end
          end else begin
            state    <= S_DESCRIBE;
            // The FCS check is registered here, where the CRC is already
            // final, to keep the compare out of the commit decision
            crc_good <= crc == CRC_RESIDUE;
            // Odd length: the last byte goes out alone
            if (length[0] && !too_long && !no_room) begin
              if (room_for_pair) begin
                buf_wr_en   <= 1'b1;
                buf_wr_addr <= write_addr;
                buf_wr_data <= {9'd0, 1'b0, low_byte};
                write_count <= write_count_next;
                write_addr  <= write_addr_next;
              end else
                no_room <= 1'b1;
            end
          end

        S_DESCRIBE: begin
          // Descriptor in the pair reserved ahead of the frame
          buf_wr_en   <= 1'b1;
          buf_wr_addr <= commit_addr;
          buf_wr_data <= {missed, status, (status == DESC_GOOD) ? length[10:0] : 11'd0};
          missed      <= '0;
          // A frame that is not kept commits its descriptor alone
          if (status != DESC_GOOD) begin
            write_count <= commit_count_next;
            write_addr  <= commit_addr_next;
          end
          state <= S_COMMIT;
        end

        S_COMMIT:
          state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Storage header and open-object record
  // --------------------------------------------------------------------------
  // The same checks and object rules as framing, cut down to what decides
  // which object stays open. The record is kept through a receive reset.
  localparam int MAX_PAYLOAD = 1484;

  logic [47:0] addr_left;
  logic        addr_ok, type_ok, version_ok, first, last, length_ok;
  logic [15:0] payload_length;
  logic [11:0] length_needed;
  logic [31:0] frame_id, frame_offset, expected;
  logic        continues, offset_zero, accept;
  logic [31:0] expected_next;

  always_ff @(posedge clk) begin
    if (state == S_PREAMBLE) begin
      addr_left <= mac_addr;
      addr_ok   <= 1'b1;
    end else if (state == S_FRAME && rx_dv && !rst) begin
      if (below({1'b0, length}, 13'd6)) begin
        addr_ok   <= addr_ok && rx_byte == addr_left[47:40];
        addr_left <= {addr_left[39:0], 8'd0};
      end
      case (length)
        12'd12: type_ok <= rx_byte == 8'h88;
        12'd13: type_ok <= type_ok && rx_byte == 8'hB5;
        12'd14: version_ok <= rx_byte == 8'd1;
        12'd15: {last, first} <= rx_byte[1:0];
        12'd16, 12'd17: payload_length <= {payload_length[7:0], rx_byte};
        12'd18, 12'd19, 12'd20, 12'd21: frame_id <= {frame_id[23:0], rx_byte};
        12'd22, 12'd23, 12'd24, 12'd25: frame_offset <= {frame_offset[23:0], rx_byte};
        12'd26: begin
          continues     <= record_open && frame_id == record_id && frame_offset == expected;
          offset_zero   <= frame_offset == 32'd0;
          // The needed length is taken from 11 bits, which is exact
          // whenever the length check passes
          length_ok     <= payload_length[15:11] == '0 &&
                           below({2'd0, payload_length[10:0]}, 13'(MAX_PAYLOAD + 1));
          length_needed <= {1'b0, payload_length[10:0]} + 12'd34;
          expected_next <= expected + 32'(payload_length);
        end
        default: ;
      endcase
    end

    // A frame too short for its header fails the length check
    if (state == S_PREAMBLE) length_needed <= '1;
    if (state == S_DESCRIBE)
      accept <= status == DESC_GOOD && addr_ok && type_ok && version_ok && length_ok &&
                length_needed <= length;
  end

  always_ff @(posedge clk or posedge clear)
    if (clear) begin
      record_open <= 1'b0;
      record_id   <= '0;
      record_age  <= '0;
      expected    <= '0;
    end else if (record_clear) begin
      record_open <= 1'b0;
      record_age  <= '0;
    end else if (commit) begin
      if (record_age != '1) record_age <= record_age + 1'b1;
      if (accept && first) begin
        record_open <= offset_zero && !last;
        record_id   <= frame_id;
        record_age  <= '0;
        expected    <= 32'(payload_length);
      end else if (accept) begin
        record_open <= continues && !last;
        expected    <= expected_next;
      end
    end

endmodule
