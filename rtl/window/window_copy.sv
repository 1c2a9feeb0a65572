// ============================================================================
// window_copy.sv : banked 32 KB history window and copy engine
// ============================================================================

module window_copy
  import cheju_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  commit_cmd_t cmd,
  input  logic        cmd_valid,
  output logic        cmd_ready,

  // Output queue toward the host bridge
  output out_entry_t  oq_entry,
  output logic        oq_valid,
  input  logic        oq_ready,

  // Dictionary reads (second release)
  output logic        dict_rd_valid,
  input  logic        dict_rd_ready,
  output logic [18:0] dict_rd_burst,
  input  logic        dict_data_valid,
  input  logic        dict_data_last,
  input  logic [31:0] dict_data
);

endmodule
