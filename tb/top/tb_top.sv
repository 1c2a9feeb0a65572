// ============================================================================
// tb_top.sv : simulation wrapper of cheju_top with PLL clocks
// ============================================================================

module tb_top
  import cheju_pkg::*;
(
  // Clocks the PLL stand-in hands on
  input  logic        pll_tx_clk,
  input  logic        pll_mem_clk,
  input  logic        pll_sdram_clk,
  input  logic        pll_dec_clk,
  input  logic        pll_locked,

  input  logic        osc_clk,
  input  logic        board_rst_n,

  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_rst_n,
  output logic [3:0]  led,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        host_clk,
  inout  wire  [31:0] host_data,
  output logic        host_rxf_n,
  output logic        host_txe_n,
  input  logic        host_rd_n,
  input  logic        host_wr_n,
  input  logic        host_oe_n,
  input  logic        host_rst_n,

  // Segment trace from the arbiter
  output logic        trace_valid,
  output logic [15:0] trace_seq,
  output logic [2:0]  trace_lane,
  output logic [31:0] trace_start,
  output logic        trace_obj_start,
  output logic [1:0]  trace_outcome,
  output logic        dec_clk_out,
  output logic        dec_in_reset,

  // Domain resets, register requests and stream flow, for timing checks
  output logic        probe_rx_rst,
  output logic        probe_tx_rst,
  output logic        probe_mem_rst,
  output logic        probe_pipe_mem_rst,
  output logic        probe_host_rst,
  output logic [2:0]  probe_reg_req,
  output logic        probe_st_ready,
  output logic        probe_queue_high,
  output logic        probe_ring_take,
  output logic        probe_scan_data
);

  cheju_top dut (.*);

  assign trace_valid     = dut.u_arbiter.trace_valid;
  assign trace_seq       = dut.u_arbiter.trace_seq;
  assign trace_lane      = dut.u_arbiter.trace_lane;
  assign trace_start     = dut.u_arbiter.trace_start;
  assign trace_obj_start = dut.u_arbiter.trace_obj_start;
  assign trace_outcome   = dut.u_arbiter.trace_outcome;
  assign dec_clk_out     = dut.dec_clk;
  assign dec_in_reset    = dut.pipe_rst_dec;

  assign probe_rx_rst       = dut.rx_rst_own;
  assign probe_tx_rst       = dut.tx_rst;
  assign probe_mem_rst      = dut.mem_rst;
  assign probe_pipe_mem_rst = dut.pipe_rst_mem;
  assign probe_host_rst     = dut.host_rst;
  assign probe_reg_req      = dut.reg_req;
  assign probe_st_ready     = dut.st_ready;
  assign probe_queue_high   = dut.seg_queue_high_dec;
  assign probe_ring_take    = dut.mem_wdata_take;
  assign probe_scan_data    = dut.scan_wr && dut.scan_wr_entry[63:61] == 3'd0;

endmodule
