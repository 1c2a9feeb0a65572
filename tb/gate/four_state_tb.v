// ============================================================================
// four_state_tb.v : no unknown control output after reset (Icarus)
// ============================================================================

`timescale 1ps / 1ps

module tb_top;

  // --------------------------------------------------------------------------
  // Clocks, as the PLL stand-in hands them on
  // --------------------------------------------------------------------------
  reg pll_tx_clk = 0, pll_mem_clk = 0, pll_dec_clk = 0, pll_locked = 0;
  reg osc_clk = 0, rgmii_rxc = 0, host_clk = 0;
  wire pll_sdram_clk = ~pll_mem_clk;

  always #20000 osc_clk     = ~osc_clk;
  always #4000  pll_tx_clk  = ~pll_tx_clk;
  always #3750  pll_mem_clk = ~pll_mem_clk;
  always #5556  pll_dec_clk = ~pll_dec_clk;
  always #4001  rgmii_rxc   = ~rgmii_rxc;
  always #4999  host_clk    = ~host_clk;

  // --------------------------------------------------------------------------
  // Card
  // --------------------------------------------------------------------------
  reg         board_rst_n = 0, host_rst_n = 0;
  reg  [3:0]  rgmii_rxd = 0;
  reg         rgmii_rx_ctl = 0;
  reg         host_rd_n = 1, host_wr_n = 1, host_oe_n = 1;
  reg  [31:0] host_drive = 32'h0;
  reg         host_drives = 0;
  wire [31:0] host_data = host_drives ? host_drive : 32'hzzzzzzzz;
  wire [31:0] sdram_dq;
  wire        phy_mdio;
  wire        rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_rst_n, sdram_clk, sdram_cke, sdram_cs_n;
  wire        sdram_ras_n, sdram_cas_n, sdram_we_n, host_rxf_n, host_txe_n;
  wire [3:0]  rgmii_txd, led, sdram_dqm;
  wire [1:0]  sdram_ba;
  wire [11:0] sdram_a;

  // The SDRAM never drives: nothing reads it within this run
  pullup (phy_mdio);

  cheju_top dut (
    .osc_clk(osc_clk), .board_rst_n(board_rst_n),
    .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n), .led(led),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .host_clk(host_clk), .host_data(host_data), .host_rxf_n(host_rxf_n),
    .host_txe_n(host_txe_n), .host_rd_n(host_rd_n), .host_wr_n(host_wr_n),
    .host_oe_n(host_oe_n), .host_rst_n(host_rst_n)
  );

  // --------------------------------------------------------------------------
  // Control outputs watched after reset
  // --------------------------------------------------------------------------
  localparam N = 12;
  wire [N-1:0] watched = {
    sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, &sdram_dqm | ~&sdram_dqm,
    host_rxf_n, host_txe_n, rgmii_tx_ctl, rgmii_txc, phy_rst_n, ^led
  };
  reg [8*16-1:0] names [0:N-1];
  initial begin
    names[11] = "sdram_cke";   names[10] = "sdram_cs_n";  names[9] = "sdram_ras_n";
    names[8]  = "sdram_cas_n"; names[7]  = "sdram_we_n";  names[6] = "sdram_dqm";
    names[5]  = "host_rxf_n";  names[4]  = "host_txe_n";  names[3] = "rgmii_tx_ctl";
    names[2]  = "rgmii_txc";   names[1]  = "phy_rst_n";   names[0] = "led";
  end

  reg        checking = 0;
  reg [N-1:0] bad = 0;
  integer    first_bad [0:N-1];
  integer    i;

  initial for (i = 0; i < N; i = i + 1) first_bad[i] = 0;

  always @(posedge pll_mem_clk or posedge host_clk or posedge pll_tx_clk)
    if (checking)
      for (i = 0; i < N; i = i + 1)
        if (watched[i] === 1'bx || watched[i] === 1'bz) begin
          if (!bad[i]) first_bad[i] = $time / 1000;
          bad[i] = 1;
        end

  // --------------------------------------------------------------------------
  // Host register read through the pin protocol
  // --------------------------------------------------------------------------
  reg [31:0] words [0:2];
  integer    got;

  task send_word(input [31:0] w);
    begin
      @(posedge host_clk);
      while (host_txe_n !== 1'b0) @(posedge host_clk);
      #100 host_drive = w; host_drives = 1; host_wr_n = 0;
      @(posedge host_clk);
      #100 host_wr_n = 1; host_drives = 0;
    end
  endtask

  task read_id;
    integer guard;
    begin
      host_oe_n = 1; host_rd_n = 1;
      repeat (3) @(posedge host_clk);
      send_word(32'h1000_0000);
      send_word(32'h0000_0000);
      #100 host_oe_n = 0; host_rd_n = 0;
      got = 0;
      guard = 0;
      // Events may come first; only the register response is kept
      while (got < 3 && guard < 4000) begin
        @(posedge host_clk);
        if (host_rxf_n === 1'b0) begin
          words[got] = host_data;
          got = got + 1;
          if (got == 3 && words[0][31:28] !== 4'h4) got = 0;
        end
        guard = guard + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence and verdict
  // --------------------------------------------------------------------------
  integer passed = 0, failed = 0;

  initial begin
    #1000000 pll_locked = 1;
    #1000000 board_rst_n = 1; host_rst_n = 1;
    // Reset synchronizers and the link watchdog settle within 20 us
    #20000000 checking = 1;
    read_id;
    #20000000;
    for (i = 0; i < N; i = i + 1)
      if (bad[i]) begin
        $display("FAIL %0s unknown at %0d ns", names[i], first_bad[i]);
        failed = failed + 1;
      end else begin
        $display("PASS %0s", names[i]);
        passed = passed + 1;
      end
    if (got == 3 && words[0] === 32'h4000_0008 && words[1] === 32'h0000_0000 && words[2] === 32'h4348_4A31) begin
      $display("PASS register read of ID");
      passed = passed + 1;
    end else begin
      $display("FAIL register read of ID: %0d words %h %h %h", got, words[0], words[1], words[2]);
      failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
