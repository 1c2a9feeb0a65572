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
  input  logic        pll_dec_unlock,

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
  output logic        probe_scan_data,

  // Output queue entries as the bridge takes them
  output logic        probe_oq_take,
  output logic [3:0]  probe_oq_tag,
  output logic [3:0]  probe_oq_count,
  output logic [31:0] probe_oq_word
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
  assign probe_oq_take      = dut.oq_rd_valid && dut.oq_rd_take;
  assign probe_oq_tag       = dut.oq_rd_entry[71:68];
  assign probe_oq_count     = dut.oq_rd_entry[67:64];
  assign probe_oq_word      = dut.oq_rd_entry[31:0];

  // PLL C alone loses lock. The PLL stand-in ties all three locks to
  // pll_locked, so the lock net is forced at the top level instead.
  always_comb
    if (pll_dec_unlock) force dut.lock_dec = 1'b0;
    else                release dut.lock_dec;

endmodule

// ----------------------------------------------------------------------------
// Crossing watch
// ----------------------------------------------------------------------------
// One watch is bound into every crossing cell. It reports each change of
// its signals, and whether its clock has ever differed from host_clk.
import "DPI-C" function int crossing_watch_add(input string path, input string names);
import "DPI-C" function void crossing_watch_change(input int id, input int bits, input longint fold);

module crossing_watch #(
  parameter string NAMES  = "",
  parameter int    CTRL_W = 1,
  parameter int    DATA_W = 1
) (
  input  logic              clk,
  input  logic              foreign_rst,
  input  logic              read,
  input  logic [CTRL_W-1:0] ctrl,
  input  logic              valid,
  input  logic [DATA_W-1:0] data
);

  int           id = -1;
  logic         other_clock = 1'b0, told_other = 1'b0;
  logic [127:0] wide;
  logic [31:0]  bits;
  logic [63:0]  fold;

  always @(clk, tb_top.host_clk)
    if (clk !== tb_top.host_clk) other_clock = 1'b1;

  assign wide = 128'(data);
  assign bits = {16'd0, 8'(ctrl), 4'd0, valid, read, foreign_rst, other_clock};
  assign fold = wide[63:0] ^ wide[127:64];

  initial begin
    id = crossing_watch_add($sformatf("%m"), NAMES);
    crossing_watch_change(id, bits, fold);
  end

  // A watch on another clock reports that once, then stays quiet
  always @(bits, fold)
    if (id >= 0 && !told_other) begin
      crossing_watch_change(id, bits, fold);
      told_other = other_clock;
    end

endmodule

bind async_fifo crossing_watch #(
  .NAMES("async_fifo rd_valid rd_empty, data rd_data"), .CTRL_W(2), .DATA_W(WIDTH)
) u_crossing_watch (
  .clk(rd_clk), .foreign_rst(wr_rst), .read(rd_en), .ctrl({rd_empty, rd_valid}), .valid(rd_valid), .data(rd_data)
);

bind reg_cdc crossing_watch #(
  .NAMES("reg_cdc h_in_reset h_resp h_resp_err, data h_rdata"), .CTRL_W(3), .DATA_W(32)
) u_crossing_watch (
  .clk(h_clk), .foreign_rst(d_rst), .read(1'b0), .ctrl({h_resp_err, h_resp, h_in_reset}), .valid(h_resp), .data(h_rdata)
);

bind word_cdc crossing_watch #(
  .NAMES("word_cdc dst_update, data dst_value"), .CTRL_W(1), .DATA_W(WIDTH)
) u_crossing_watch (
  .clk(dst_clk), .foreign_rst(src_rst), .read(1'b0), .ctrl(dst_update), .valid(1'b1), .data(dst_value)
);

bind bit_sync crossing_watch #(
  .NAMES("bit_sync q"), .CTRL_W(WIDTH), .DATA_W(1)
) u_crossing_watch (
  .clk(clk), .foreign_rst(rst), .read(1'b0), .ctrl(q), .valid(1'b0), .data(1'b0)
);
