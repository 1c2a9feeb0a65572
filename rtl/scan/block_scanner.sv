// ============================================================================
// block_scanner.sv : dynamic block-start scanner and validators
// ============================================================================

module block_scanner
  import cheju_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // Staged stream copy from the DMA
  input  stream_entry_t in_entry,
  input  logic          in_valid,
  output logic          in_take,

  // Segments and object events, in stream order
  output scan_event_t   ev,
  output logic          ev_valid,
  input  logic          ev_ready,
  output bitpos_t       frontier,

  // Settings and statistics
  input  logic [23:0]   seg_min_bytes,
  output logic          stat_prefilter_pass,
  output logic          stat_validated,
  output logic          stat_scan_gap
);

endmodule
