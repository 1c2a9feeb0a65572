// ============================================================================
// async_fifo.sv : dual-clock FIFO with a reset handshake
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter int AFULL_SPACE = 1,     // wr_afull when fewer free slots than this
  parameter bit BLOCK_RAM = 1'b0     // registered read with a show-ahead stage
) (
  input  logic             wr_clk,
  input  logic             wr_rst,   // asynchronous, active high
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_afull,
  output logic             wr_ready, // both sides out of reset and not full

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty,
  output logic             rd_valid
);

  localparam int AW = DEPTH_LOG2;

  // --------------------------------------------------------------------------
  // Reset handshake
  // --------------------------------------------------------------------------
  // Either side's reset holds both sides, and each side empties its own
  // pointer while the other is held, so no stale entry survives a one-sided
  // reset. The pointers and their synchronizer stages have no asynchronous
  // reset, so the other side never sees them jump between its clock edges.
  logic wr_held, wr_clear, rd_held, rd_clear;

  reset_link u_reset_link (
    .lead_clk  (wr_clk), .lead_rst  (wr_rst), .lead_held  (wr_held), .lead_clear  (wr_clear),
    .follow_clk(rd_clk), .follow_rst(rd_rst), .follow_held(rd_held), .follow_clear(rd_clear)
  );

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] mem [0:(1<<AW)-1];

  logic [AW:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [AW:0] wr_gray_at_rd, rd_gray_at_wr;
  (* keep *) logic [AW:0] wr_gray_meta, rd_gray_meta;

  function automatic logic [AW:0] to_gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] g);
    logic [AW:0] b;
    b[AW] = g[AW];
    for (int i = AW - 1; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [AW:0] wr_bin_inc, wr_gray_inc, rd_bin_at_wr;
  logic [AW:0] used_wr;
  logic        write;

  // The incremented pointer is formed from the pointer alone, so that the
  // write enable only selects it
  assign wr_ready    = !wr_held && !wr_full;
  assign write       = wr_en && wr_ready;
  assign wr_bin_inc  = wr_bin + 1'b1;
  assign wr_gray_inc = to_gray(wr_bin_inc);

  always_ff @(posedge wr_clk)
    if (write) mem[wr_bin[AW-1:0]] <= wr_data;

  always_ff @(posedge wr_clk)
    if (wr_clear) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin_inc;
      wr_gray <= wr_gray_inc;
    end

  always_ff @(posedge wr_clk)
    if (wr_held) begin
      rd_gray_meta  <= '0;
      rd_gray_at_wr <= '0;
    end else begin
      rd_gray_meta  <= rd_gray;
      rd_gray_at_wr <= rd_gray_meta;
    end

  // The read pointer is converted from Gray code in a register stage of its
  // own. It is then one cycle older, which only makes the FIFO look fuller.
  always_ff @(posedge wr_clk)
    if (wr_held) rd_bin_at_wr <= '0;
    else         rd_bin_at_wr <= from_gray(rd_gray_at_wr);

  // The flags are registered, so that the write enable and the user's room
  // logic start from flip-flops. Each is judged on the count before this
  // cycle's write and so leaves one more slot than it names. wr_full then
  // holds back the last slot, and wr_afull keeps its meaning unchanged.
  assign used_wr = wr_bin - rd_bin_at_wr;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_full  <= 1'b1;
      wr_afull <= 1'b1;
    end else if (wr_held) begin
      wr_full  <= 1'b1;
      wr_afull <= 1'b1;
    end else begin
      wr_full  <= 32'(used_wr) >= 32'((1 << AW) - 1);
      wr_afull <= 32'(used_wr) >= 32'((1 << AW) - AFULL_SPACE);
    end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [AW:0] rd_bin_inc, rd_gray_inc;
  logic        ram_read;

  assign rd_bin_inc  = rd_bin + 1'b1;
  assign rd_gray_inc = to_gray(rd_bin_inc);

  always_ff @(posedge rd_clk)
    if (rd_clear) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (ram_read) begin
      rd_bin  <= rd_bin_inc;
      rd_gray <= rd_gray_inc;
    end

  always_ff @(posedge rd_clk)
    if (rd_held) begin
      wr_gray_meta  <= '0;
      wr_gray_at_rd <= '0;
    end else begin
      wr_gray_meta  <= wr_gray;
      wr_gray_at_rd <= wr_gray_meta;
    end

  generate
    if (BLOCK_RAM) begin : g_registered
      // The RAM output is registered, so one entry is read ahead
      logic             ram_empty, out_full;
      logic [WIDTH-1:0] out_data;

      assign ram_empty = rd_gray == wr_gray_at_rd;
      assign ram_read  = !rd_held && !ram_empty && (!out_full || rd_en);
      assign rd_empty  = rd_held || !out_full;
      assign rd_data   = out_data;

      always_ff @(posedge rd_clk)
        if (ram_read) out_data <= mem[rd_bin[AW-1:0]];

      always_ff @(posedge rd_clk or posedge rd_rst)
        if (rd_rst)        out_full <= 1'b0;
        else if (rd_held)  out_full <= 1'b0;
        else if (ram_read) out_full <= 1'b1;
        else if (rd_en)    out_full <= 1'b0;
    end else begin : g_direct
      assign rd_empty = rd_held || (rd_gray == wr_gray_at_rd);
      assign ram_read = rd_en && !rd_empty;
      assign rd_data  = mem[rd_bin[AW-1:0]];
    end
  endgenerate

  assign rd_valid = !rd_empty;

endmodule
