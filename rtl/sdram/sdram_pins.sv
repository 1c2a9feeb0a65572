// ============================================================================
// sdram_pins.sv : SDRAM pin flip-flops in the I/O cells
// ============================================================================

module sdram_pins (
  input  logic        clk,

  // Values loaded at the next edge
  input  logic        cke,
  input  logic [3:0]  command,        // {cs_n, ras_n, cas_n, we_n}
  input  logic [1:0]  bank,
  input  logic [11:0] address,
  input  logic [3:0]  dqm,
  input  logic [31:0] data_out,
  input  logic        data_release,   // 1: DQ not driven

  // Value captured at the last edge
  output logic [31:0] data_in,

  // Pins
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // The flip-flops of one I/O cell share a single set/reset line, so none of
  // them has one. The controller forces safe values through the D inputs
  // during reset. Preset cells power up high, so the command pins start at
  // deselect, DQM high and DQ released before the first clock edge.

`ifdef SYNTHESIS

  // --------------------------------------------------------------------------
  // ECP5 I/O registers
  // --------------------------------------------------------------------------
  // CKE has no reset, so that it stays high through a mem_clk reset. GSR
  // loads the clear-type cell with 0 when the bitstream is configured, which
  // is its power-up value.
  OFS1P3DX #(.GSR("ENABLED")) cke_launch (.SCLK(clk), .CD(1'b0), .SP(1'b1), .D(cke), .Q(sdram_cke));
  OFS1P3BX cs_launch    (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(command[3]), .Q(sdram_cs_n));
  OFS1P3BX ras_launch   (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(command[2]), .Q(sdram_ras_n));
  OFS1P3BX cas_launch   (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(command[1]), .Q(sdram_cas_n));
  OFS1P3BX we_launch    (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(command[0]), .Q(sdram_we_n));

  for (genvar i = 0; i < 2; i++) begin : g_bank
    OFS1P3DX bank_launch (.SCLK(clk), .CD(1'b0), .SP(1'b1), .D(bank[i]), .Q(sdram_ba[i]));
  end

  for (genvar i = 0; i < 12; i++) begin : g_address
    OFS1P3DX address_launch (.SCLK(clk), .CD(1'b0), .SP(1'b1), .D(address[i]), .Q(sdram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : g_dqm
    OFS1P3BX dqm_launch (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(dqm[i]), .Q(sdram_dqm[i]));
  end

  // One tristate flip-flop per pin, since a shared one cannot sit in 32 cells
  logic [31:0] pad_out, pad_tristate, pad_in;

  for (genvar i = 0; i < 32; i++) begin : g_data
    OFS1P3DX data_launch  (.SCLK(clk), .CD(1'b0), .SP(1'b1), .D(data_out[i]),  .Q(pad_out[i]));
    OFS1P3BX data_enable  (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(data_release), .Q(pad_tristate[i]));
    IFS1P3DX data_capture (.SCLK(clk), .CD(1'b0), .SP(1'b1), .D(pad_in[i]),    .Q(data_in[i]));
    BB       data_pad     (.I(pad_out[i]), .T(pad_tristate[i]), .O(pad_in[i]), .B(sdram_dq[i]));
  end

`else

  // --------------------------------------------------------------------------
  // Simulation model
  // --------------------------------------------------------------------------
  logic [31:0] pad_out;
  logic        pad_release;

  // Power-up value of the CKE cell, as the bitstream configures it
  /* verilator lint_off PROCASSINIT */
  logic        cke_launch = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign sdram_cke = cke_launch;

  always_ff @(posedge clk) begin
    cke_launch  <= cke;
    sdram_cs_n  <= command[3];
    sdram_ras_n <= command[2];
    sdram_cas_n <= command[1];
    sdram_we_n  <= command[0];
    sdram_ba    <= bank;
    sdram_a     <= address;
    sdram_dqm   <= dqm;
    pad_out     <= data_out;
    pad_release <= data_release;
    data_in     <= sdram_dq;
  end

  assign sdram_dq = pad_release ? 32'bz : pad_out;

`endif

endmodule
