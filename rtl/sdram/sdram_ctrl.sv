// ============================================================================
// sdram_ctrl.sv : 32-bit SDR SDRAM controller, CL3 at 133 MHz
// ============================================================================

module sdram_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [22:0] mem_addr,
  input  logic [4:0]  mem_len,
  output logic        mem_ready,
  input  logic [31:0] mem_wdata,
  input  logic [3:0]  mem_wmask,
  output logic        mem_wdata_take,
  output logic [31:0] mem_rdata,
  output logic        mem_rdata_valid,
  output logic        init_done,

  // Pins, each driven from or sampled into its I/O cell register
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

endmodule
