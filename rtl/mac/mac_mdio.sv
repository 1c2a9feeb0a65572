// ============================================================================
// mac_mdio.sv : clause 22 PHY management frames
// ============================================================================

module mac_mdio (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  reg_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        no_phy,

  // Values for the pin flip-flops, which delay all three by one cycle
  output logic        mdc_next,
  output logic        mdio_out_next,
  output logic        mdio_enable_next,
  input  logic        mdio_in           // pin as captured at the last edge
);

  // 133.33 MHz / 56 = 2.381 MHz, 28 cycles low then 28 high
  localparam int HALF       = 28;
  localparam int PERIOD     = 2 * HALF;
  localparam int FRAME_BITS = 64;
  localparam int READ_FIRST = 46;       // first bit that the PHY drives in a read

  // Compares with a constant are written as gates, because yosys puts a
  // relational operator on a carry chain, which costs far more cells
  function automatic logic below(input logic [6:0] value, input logic [6:0] limit);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 7; i++)
      result = (!value[i] && limit[i]) || (value[i] == limit[i] && result);
    return result;
  endfunction

  // The 32 preamble ones are not stored, and the frame word shifts only
  // from bit 32 on
  logic [5:0]  phase;
  logic [6:0]  bit_index;
  logic        idle_bit, preamble;
  logic [31:0] shift;
  logic        reading;
  logic [16:0] sampled;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy      <= 1'b0;
      phase     <= '0;
      bit_index <= '0;
      shift     <= '0;
      reading   <= 1'b0;
      sampled   <= '0;
      read_data <= '0;
      no_phy    <= 1'b0;
    end else if (!busy) begin
      if (start) begin
        busy      <= 1'b1;
        phase     <= '0;
        bit_index <= '0;
        reading   <= !write;
        shift     <= {2'b01, write ? 2'b01 : 2'b10, phy_address, reg_address,
                      2'b10, write ? write_data : 16'hFFFF};
      end
    end else begin
      // The pin sampled at the edge that raised MDC reaches here a cycle on
      if (phase == 6'(HALF + 1) && !below(bit_index, 7'(READ_FIRST + 1)) && !idle_bit)
        sampled <= {sampled[15:0], mdio_in};

      if (phase != 6'(PERIOD - 1))
        phase <= phase + 1'b1;
      else begin
        phase     <= '0;
        bit_index <= bit_index + 1'b1;
        if (!preamble) shift <= {shift[30:0], 1'b1};
        if (bit_index == 7'(FRAME_BITS - 1) && reading) begin
          read_data <= sampled[15:0];
          no_phy    <= sampled[16];
        end
        if (idle_bit) busy <= 1'b0;
      end
    end

  // ==========================================================================
  // Pin values
  // ==========================================================================
  // One idle bit period closes every frame, with MDC low and MDIO released,
  // because a PHY may drive its last read bit until 300 ns after the last
  // rising edge and the next frame must not drive against it
  assign idle_bit         = bit_index == 7'(FRAME_BITS);
  assign preamble         = busy && bit_index[6:5] == 2'b00;
  assign mdc_next         = busy && !below({1'b0, phase}, 7'(HALF)) && !idle_bit;
  assign mdio_out_next    = preamble || shift[31];
  assign mdio_enable_next = busy && !idle_bit && (!reading || below(bit_index, 7'(READ_FIRST)));

endmodule
