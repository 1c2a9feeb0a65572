// ============================================================================
// mac_tx_unit.sv : PAUSE frame transmitter and RGMII output
// ============================================================================

module mac_tx_unit
  import cheju_pkg::*;
(
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        pause_req,        // level, from mem_clk through bit_sync
  input  logic [47:0] mac_addr,         // quasi-static, from mem_clk registers

  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // Preamble and SFD, 60 bytes of frame, FCS, then the minimum gap
  localparam int DATA_START = 8;
  localparam int FCS_START  = 68;
  localparam int GAP_START  = 72;
  localparam int FRAME_END  = 84;

  // Compares with a constant are written as gates, because yosys puts a
  // relational operator on a carry chain, which costs far more cells
  function automatic logic below(input logic [6:0] value, input logic [6:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 7; i++)
      result = (!value[i] && limit[i]) || (value[i] == limit[i] && result);
    return result;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [15:0] quanta_reg;
  logic [31:0] frames_sent;
  logic        frame_start;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      quanta_reg  <= 16'hFFFF;
      frames_sent <= '0;
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
    end else begin
      frames_sent <= frames_sent + 32'(frame_start);
      reg_ack     <= reg_req;
      if (reg_req) begin
        if (reg_we && reg_addr == 12'h004) quanta_reg <= reg_wdata[15:0];
        case (reg_addr)
          12'h000: reg_rdata <= frames_sent;
          12'h004: reg_rdata <= {16'd0, quanta_reg};
          default: reg_rdata <= '0;
        endcase
      end
    end

  // ==========================================================================
  // PAUSE scheduling
  // ==========================================================================
  // A quantum is 512 bit times, 64 cycles at 1 Gb/s. The frame is sent again
  // when half the requested time has passed, while pause_req stays high.
  // The wait counts down from the sent quanta, so no wide compare is needed.
  logic        sending, partner_paused;
  logic [6:0]  index;
  logic [15:0] quanta;
  logic [20:0] wait_left;
  logic        refresh_due;

  assign refresh_due = wait_left == '0;
  assign frame_start = !sending && !tx_rst &&
                       ((pause_req && (!partner_paused || refresh_due)) ||
                        (!pause_req && partner_paused));

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      sending        <= 1'b0;
      partner_paused <= 1'b0;
      index          <= '0;
      quanta         <= '0;
      wait_left      <= '0;
    end else begin
      if (!refresh_due) wait_left <= wait_left - 1'b1;

      if (frame_start) begin
        sending        <= 1'b1;
        index          <= '0;
        quanta         <= pause_req ? quanta_reg : 16'd0;
        partner_paused <= pause_req && quanta_reg != 0;
        wait_left      <= pause_req ? {quanta_reg, 5'd0} : '0;
      end else if (sending) begin
        index <= index + 1'b1;
        if (index == 7'(FRAME_END - 1)) sending <= 1'b0;
      end
    end

  // ==========================================================================
  // Frame bytes
  // ==========================================================================
  logic [7:0]  next_byte, byte_q, tx_byte;
  logic        data_q, fcs_q, enable_q, tx_en;
  logic [1:0]  fcs_lane;
  logic [31:0] crc, crc_next;
  logic        in_preamble, in_data, in_fcs, in_frame;

  assign in_preamble = below(index, 7'(DATA_START));
  assign in_data     = !in_preamble && below(index, 7'(FCS_START));
  assign in_fcs      = !below(index, 7'(FCS_START)) && below(index, 7'(GAP_START));
  assign in_frame    = below(index, 7'(GAP_START));

  always_comb begin
    next_byte = 8'h00;
    if (in_preamble)
      next_byte = (index == 7'(DATA_START - 1)) ? 8'hD5 : 8'h55;
    else
      case (index)
        7'(DATA_START + 0):  next_byte = 8'h01;
        7'(DATA_START + 1):  next_byte = 8'h80;
        7'(DATA_START + 2):  next_byte = 8'hC2;
        7'(DATA_START + 5):  next_byte = 8'h01;
        7'(DATA_START + 6):  next_byte = mac_addr[47:40];
        7'(DATA_START + 7):  next_byte = mac_addr[39:32];
        7'(DATA_START + 8):  next_byte = mac_addr[31:24];
        7'(DATA_START + 9):  next_byte = mac_addr[23:16];
        7'(DATA_START + 10): next_byte = mac_addr[15:8];
        7'(DATA_START + 11): next_byte = mac_addr[7:0];
        7'(DATA_START + 12): next_byte = 8'h88;
        7'(DATA_START + 13): next_byte = 8'h08;
        7'(DATA_START + 15): next_byte = 8'h01;
        7'(DATA_START + 16): next_byte = quanta[15:8];
        7'(DATA_START + 17): next_byte = quanta[7:0];
        default:             next_byte = 8'h00;
      endcase
  end

  mac_crc32_byte u_crc (.crc_in(crc), .data(byte_q), .crc_out(crc_next));

  // No reset of its own, so the preset uses the flip-flops' set input. The
  // reset clears sending, which presets it.
  always_ff @(posedge tx_clk)
    if (!sending || in_preamble) crc <= '1;
    else if (data_q)             crc <= crc_next;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      byte_q   <= '0;
      data_q   <= 1'b0;
      fcs_q    <= 1'b0;
      fcs_lane <= '0;
      enable_q <= 1'b0;
      tx_byte  <= '0;
      tx_en    <= 1'b0;
    end else begin
      byte_q   <= next_byte;
      data_q   <= sending && in_data;
      fcs_q    <= sending && in_fcs;
      fcs_lane <= index[1:0];
      enable_q <= sending && in_frame;


      tx_byte <= fcs_q ? ~crc[8*fcs_lane +: 8] : byte_q;
      tx_en   <= enable_q;
    end

  // ==========================================================================
  // RGMII output cells
  // ==========================================================================
  // Clock edges line up with data, the PHY adds the delay
  mac_ddr_out #(.WIDTH(6)) u_pins (
    .clk    (tx_clk),
    .first  ({1'b1, tx_en, tx_byte[3:0]}),
    .second ({1'b0, tx_en, tx_byte[7:4]}),
    .pad    ({rgmii_txc, rgmii_tx_ctl, rgmii_txd})
  );

endmodule
