// ============================================================================
// sdram_ooc_pins.sv : pin register stand-in for out-of-context timing
// ============================================================================

// nextpnr has no I/O cells out of context, so the ECP5 I/O registers of
// sdram_pins are replaced here by fabric flip-flops with the same D inputs.
// DQ is only read, because a tristate cannot end on a floating port. The
// output and enable registers are kept so that their D paths are timed.

module sdram_pins (
  input  logic        clk,

  input  logic        cke,
  input  logic [3:0]  command,
  input  logic [1:0]  bank,
  input  logic [11:0] address,
  input  logic [3:0]  dqm,
  input  logic [31:0] data_out,
  input  logic        data_release,

  output logic [31:0] data_in,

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

  (* keep *) logic [31:0] pad_out;
  (* keep *) logic        pad_release;

  always_ff @(posedge clk) begin
    sdram_cke   <= cke;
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

endmodule
