// ============================================================================
// mac_frame_buffer.sv : dual-clock 6,144 x 18 frame store
// ============================================================================

module mac_frame_buffer (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [12:0] wr_addr,
  input  logic [17:0] wr_data,

  input  logic        rd_clk,
  input  logic [12:0] rd_addr,
  output logic [17:0] rd_data           // three rd_clk edges after rd_addr
);

  localparam int BANKS = 6;

  // One block RAM per bank. Each output is registered on its own before the
  // bank select, because the block RAM output leaves little of a mem_clk
  // cycle for a multiplexer. The read side runs every cycle, which keeps
  // the fetch decision off the six clock enables.
  logic [BANKS-1:0][17:0] bank_q;
  logic [2:0]             select_0, select_1;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [17:0] ram [0:1023];
    logic [17:0] ram_out;

    always_ff @(posedge wr_clk)
      if (wr_en && wr_addr[12:10] == 3'(b)) ram[wr_addr[9:0]] <= wr_data;

    always_ff @(posedge rd_clk) ram_out <= ram[rd_addr[9:0]];

    always_ff @(posedge rd_clk) bank_q[b] <= ram_out;
  end

  always_ff @(posedge rd_clk) begin
    select_0 <= rd_addr[12:10];
    select_1 <= select_0;
    rd_data  <= bank_q[select_1];
  end

endmodule
