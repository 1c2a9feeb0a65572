// ============================================================================
// host_pads.sv : bridge pin flip-flops in the I/O cells
// ============================================================================

module host_pads (
  input  logic        clk,

  // Pins
  inout  wire  [31:0] host_data,
  output logic        host_rxf_n,
  output logic        host_txe_n,
  input  logic        host_rd_n,
  input  logic        host_wr_n,
  input  logic        host_oe_n,

  // Values loaded at the next edge
  input  logic [31:0] data_out,
  input  logic        data_release,
  input  logic        rxf_n,
  input  logic        txe_n,

  // Values captured at the last edge
  output logic [31:0] data_in,
  output logic        rd_n,
  output logic        wr_n,
  output logic        oe_n
);

  // The input, output and tristate flip-flops of one ECP5 I/O cell share a
  // single set/reset line, so none of them has one. Reset is applied in the
  // fabric instead, by forcing the values that are loaded.

`ifdef SYNTHESIS

  // --------------------------------------------------------------------------
  // ECP5 I/O registers
  // --------------------------------------------------------------------------
  logic [31:0] pad_out, pad_tristate, pad_in;

  for (genvar i = 0; i < 32; i++) begin : g_data
    IFS1P3DX data_capture (.SCLK(clk), .CD(1'b0), .SP(1'b1), .D(pad_in[i]),       .Q(data_in[i]));
    OFS1P3DX data_launch  (.SCLK(clk), .CD(1'b0), .SP(1'b1), .D(data_out[i]),     .Q(pad_out[i]));
    OFS1P3BX data_enable  (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(data_release),    .Q(pad_tristate[i]));
    BB       data_pad     (.I(pad_out[i]), .T(pad_tristate[i]), .O(pad_in[i]), .B(host_data[i]));
  end

  // Preset flops power up high, so the strobes start inactive
  OFS1P3BX rxf_launch (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(rxf_n), .Q(host_rxf_n));
  OFS1P3BX txe_launch (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(txe_n), .Q(host_txe_n));

  IFS1P3BX rd_capture (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(host_rd_n), .Q(rd_n));
  IFS1P3BX wr_capture (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(host_wr_n), .Q(wr_n));
  IFS1P3BX oe_capture (.SCLK(clk), .PD(1'b0), .SP(1'b1), .D(host_oe_n), .Q(oe_n));

`else

  // --------------------------------------------------------------------------
  // Simulation model
  // --------------------------------------------------------------------------
  logic [31:0] pad_out;
  logic        pad_release;

  // Stands in for the preset that the device applies at configuration
  initial begin
    pad_release = 1'b1;
    host_rxf_n  = 1'b1;
    host_txe_n  = 1'b1;
  end

  always_ff @(posedge clk) begin
    data_in     <= host_data;
    rd_n        <= host_rd_n;
    wr_n        <= host_wr_n;
    oe_n        <= host_oe_n;
    pad_out     <= data_out;
    pad_release <= data_release;
    host_rxf_n  <= rxf_n;
    host_txe_n  <= txe_n;
  end

  assign host_data = pad_release ? 32'bz : pad_out;

`endif

endmodule
