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
    logic bank_write;

    assign bank_write = wr_en && wr_addr[12:10] == 3'(b);

`ifdef SYNTHESIS

    // Instantiated for the output register in the block RAM, which yosys
    // does not infer. Without it the 4.26 ns clock-to-output of the array
    // and the route to a fabric register exceed a 177.78 MHz cycle.
    logic [13:0] write_address, read_address;

    assign write_address = {wr_addr[9:0], 4'b0011};
    assign read_address  = {rd_addr[9:0], 4'b0000};

    DP16KD #(
      .DATA_WIDTH_A (18),
      .DATA_WIDTH_B (18),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .GSR          ("AUTO")
    ) u_ram (
      .CLKA(wr_clk), .CEA(1'b1), .OCEA(1'b1), .WEA(bank_write), .RSTA(1'b0),
      .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(write_address[13]), .ADA12(write_address[12]), .ADA11(write_address[11]),
      .ADA10(write_address[10]), .ADA9(write_address[9]), .ADA8(write_address[8]),
      .ADA7(write_address[7]), .ADA6(write_address[6]), .ADA5(write_address[5]),
      .ADA4(write_address[4]), .ADA3(write_address[3]), .ADA2(write_address[2]),
      .ADA1(write_address[1]), .ADA0(write_address[0]),
      .DIA17(wr_data[17]), .DIA16(wr_data[16]), .DIA15(wr_data[15]), .DIA14(wr_data[14]),
      .DIA13(wr_data[13]), .DIA12(wr_data[12]), .DIA11(wr_data[11]), .DIA10(wr_data[10]),
      .DIA9(wr_data[9]), .DIA8(wr_data[8]), .DIA7(wr_data[7]), .DIA6(wr_data[6]),
      .DIA5(wr_data[5]), .DIA4(wr_data[4]), .DIA3(wr_data[3]), .DIA2(wr_data[2]),
      .DIA1(wr_data[1]), .DIA0(wr_data[0]),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
      .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),

      .CLKB(rd_clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(read_address[13]), .ADB12(read_address[12]), .ADB11(read_address[11]),
      .ADB10(read_address[10]), .ADB9(read_address[9]), .ADB8(read_address[8]),
      .ADB7(read_address[7]), .ADB6(read_address[6]), .ADB5(read_address[5]),
      .ADB4(read_address[4]), .ADB3(read_address[3]), .ADB2(read_address[2]),
      .ADB1(read_address[1]), .ADB0(read_address[0]),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
      .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
      .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB17(bank_q[b][17]), .DOB16(bank_q[b][16]), .DOB15(bank_q[b][15]),
      .DOB14(bank_q[b][14]), .DOB13(bank_q[b][13]), .DOB12(bank_q[b][12]),
      .DOB11(bank_q[b][11]), .DOB10(bank_q[b][10]), .DOB9(bank_q[b][9]),
      .DOB8(bank_q[b][8]), .DOB7(bank_q[b][7]), .DOB6(bank_q[b][6]),
      .DOB5(bank_q[b][5]), .DOB4(bank_q[b][4]), .DOB3(bank_q[b][3]),
      .DOB2(bank_q[b][2]), .DOB1(bank_q[b][1]), .DOB0(bank_q[b][0])
    );

`else

    logic [17:0] ram [0:1023];
    logic [17:0] ram_out;

    always_ff @(posedge wr_clk)
      if (bank_write) ram[wr_addr[9:0]] <= wr_data;

    always_ff @(posedge rd_clk) ram_out <= ram[rd_addr[9:0]];

    always_ff @(posedge rd_clk) bank_q[b] <= ram_out;

`endif

  end

  always_ff @(posedge rd_clk) begin
    select_0 <= rd_addr[12:10];
    select_1 <= select_0;
    rd_data  <= bank_q[select_1];
  end

endmodule
