// ============================================================================
// ecp5_bram_sim.v : behavioural DP16KD block RAM for netlist simulation
// ============================================================================

// The block RAM is 1,024 words of 18 bits. A 9-bit port addresses half
// words (AD[3] picks the half), an 18-bit port whole words with AD[1:0] as
// byte write enables, and 4, 2 and 1-bit ports the 16 data bits. In the
// 36-bit mode port A writes {DIB, DIA} at AD[13:5] with AD[3:0] as 9-bit
// write enables, and port B reads {DOB, DOA}. INITVAL_nn holds words 16*nn
// to 16*nn+15, each in 20 bits.
module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter GSR = "ENABLED";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0,
    INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0, INITVAL_08 = 0,
    INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0, INITVAL_0C = 0, INITVAL_0D = 0,
    INITVAL_0E = 0, INITVAL_0F = 0, INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0,
    INITVAL_13 = 0, INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0,
    INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0, INITVAL_1C = 0,
    INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0, INITVAL_20 = 0, INITVAL_21 = 0,
    INITVAL_22 = 0, INITVAL_23 = 0, INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0,
    INITVAL_27 = 0, INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0,
    INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0, INITVAL_30 = 0,
    INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0, INITVAL_34 = 0, INITVAL_35 = 0,
    INITVAL_36 = 0, INITVAL_37 = 0, INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0,
    INITVAL_3B = 0, INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  reg [17:0] mem [0:1023];
  integer j;

  // ---- initial contents ----
`define LOAD_INIT(nn) for (j = 0; j < 16; j = j + 1) mem[16 * 'h``nn + j] = INITVAL_``nn[20 * j +: 18];
  initial begin
    `LOAD_INIT(00)
    `LOAD_INIT(01)
    `LOAD_INIT(02)
    `LOAD_INIT(03)
    `LOAD_INIT(04)
    `LOAD_INIT(05)
    `LOAD_INIT(06)
    `LOAD_INIT(07)
    `LOAD_INIT(08)
    `LOAD_INIT(09)
    `LOAD_INIT(0A)
    `LOAD_INIT(0B)
    `LOAD_INIT(0C)
    `LOAD_INIT(0D)
    `LOAD_INIT(0E)
    `LOAD_INIT(0F)
    `LOAD_INIT(10)
    `LOAD_INIT(11)
    `LOAD_INIT(12)
    `LOAD_INIT(13)
    `LOAD_INIT(14)
    `LOAD_INIT(15)
    `LOAD_INIT(16)
    `LOAD_INIT(17)
    `LOAD_INIT(18)
    `LOAD_INIT(19)
    `LOAD_INIT(1A)
    `LOAD_INIT(1B)
    `LOAD_INIT(1C)
    `LOAD_INIT(1D)
    `LOAD_INIT(1E)
    `LOAD_INIT(1F)
    `LOAD_INIT(20)
    `LOAD_INIT(21)
    `LOAD_INIT(22)
    `LOAD_INIT(23)
    `LOAD_INIT(24)
    `LOAD_INIT(25)
    `LOAD_INIT(26)
    `LOAD_INIT(27)
    `LOAD_INIT(28)
    `LOAD_INIT(29)
    `LOAD_INIT(2A)
    `LOAD_INIT(2B)
    `LOAD_INIT(2C)
    `LOAD_INIT(2D)
    `LOAD_INIT(2E)
    `LOAD_INIT(2F)
    `LOAD_INIT(30)
    `LOAD_INIT(31)
    `LOAD_INIT(32)
    `LOAD_INIT(33)
    `LOAD_INIT(34)
    `LOAD_INIT(35)
    `LOAD_INIT(36)
    `LOAD_INIT(37)
    `LOAD_INIT(38)
    `LOAD_INIT(39)
    `LOAD_INIT(3A)
    `LOAD_INIT(3B)
    `LOAD_INIT(3C)
    `LOAD_INIT(3D)
    `LOAD_INIT(3E)
    `LOAD_INIT(3F)
  end
`undef LOAD_INIT

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // Data bits of an 18-bit word that narrow ports use, parity bits skipped
  function integer data_bit(input integer k);
    data_bit = k < 8 ? k : k + 1;
  endfunction

  // ---- one port: read value before the write, then the write ----
  function [17:0] read_port(input integer width, input [13:0] ad);
    reg [17:0] w;
    integer k, base;
    begin
      w = mem[ad[13:4]];
      read_port = 18'h0;
      case (width)
        18: read_port = w;
        9:  read_port = ad[3] ? w[17:9] : w[8:0];
        default: begin
          base = (ad[3:0] & ~(width - 1)) ;
          for (k = 0; k < width; k = k + 1) read_port[k] = w[data_bit(base + k)];
        end
      endcase
    end
  endfunction

  task write_port(input integer width, input [13:0] ad, input [17:0] d);
    reg [17:0] w;
    integer k, base;
    begin
      w = mem[ad[13:4]];
      case (width)
        18: begin
          if (ad[0]) w[8:0] = d[8:0];
          if (ad[1]) w[17:9] = d[17:9];
        end
        9: if (ad[3]) w[17:9] = d[8:0]; else w[8:0] = d[8:0];
        default: begin
          base = (ad[3:0] & ~(width - 1));
          for (k = 0; k < width; k = k + 1) w[data_bit(base + k)] = d[k];
        end
      endcase
      mem[ad[13:4]] = w;
    end
  endtask

  wire sel_a = {CSA2, CSA1, CSA0} == csdecode(CSDECODE_A);
  wire sel_b = {CSB2, CSB1, CSB0} == csdecode(CSDECODE_B);

  function [2:0] csdecode(input [8*5-1:0] s);
    csdecode = {s[16] == "1", s[8] == "1", s[0] == "1"};
  endfunction

  reg [17:0] lat_a = 0, lat_b = 0, reg_a = 0, reg_b = 0;

  // 36-bit mode: two 18-bit words per address
  wire wide = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;
  reg [35:0] lat_wide = 0;

  always @(posedge CLKA) begin
    if (CEA && sel_a) begin
      if (wide) begin
        if (ada[0]) mem[{ada[13:5], 1'b0}][8:0]  = dia[8:0];
        if (ada[1]) mem[{ada[13:5], 1'b0}][17:9] = dia[17:9];
        if (ada[2]) mem[{ada[13:5], 1'b1}][8:0]  = dib[8:0];
        if (ada[3]) mem[{ada[13:5], 1'b1}][17:9] = dib[17:9];
      end else if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE") lat_a <= read_port(DATA_WIDTH_A, ada);
        write_port(DATA_WIDTH_A, ada, dia);
        if (WRITEMODE_A == "WRITETHROUGH") lat_a <= read_port(DATA_WIDTH_A, ada);
      end else begin
        lat_a <= read_port(DATA_WIDTH_A, ada);
      end
    end
    if (RSTA) lat_a <= 0;
  end

  always @(posedge CLKB) begin
    if (CEB && sel_b) begin
      if (wide) begin
        lat_wide <= {mem[{adb[13:5], 1'b1}], mem[{adb[13:5], 1'b0}]};
      end else if (WEB) begin
        if (WRITEMODE_B == "READBEFOREWRITE") lat_b <= read_port(DATA_WIDTH_B, adb);
        write_port(DATA_WIDTH_B, adb, dib);
        if (WRITEMODE_B == "WRITETHROUGH") lat_b <= read_port(DATA_WIDTH_B, adb);
      end else begin
        lat_b <= read_port(DATA_WIDTH_B, adb);
      end
    end
    if (RSTB) begin
      lat_b <= 0;
      lat_wide <= 0;
    end
  end

  // Output registers
  always @(posedge CLKA) if (RSTA) reg_a <= 0; else if (OCEA) reg_a <= lat_a;
  always @(posedge CLKB) if (RSTB) reg_b <= 0; else if (OCEB) reg_b <= lat_b;

  wire [17:0] doa = wide ? lat_wide[17:0] : REGMODE_A == "OUTREG" ? reg_a : lat_a;
  wire [17:0] dob = wide ? lat_wide[35:18] : REGMODE_B == "OUTREG" ? reg_b : lat_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;
endmodule
