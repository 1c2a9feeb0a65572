# ============================================================================
# cheju.lpf : pins, I/O standards and clocks
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
FREQUENCY PORT "osc_clk"    25.000 MHZ;
FREQUENCY PORT "rgmii_rxc" 125.000 MHZ;
FREQUENCY PORT "host_clk"  100.000 MHZ;
FREQUENCY NET  "tx_clk"    125.000 MHZ;
FREQUENCY NET  "mem_clk"   133.333 MHZ;
FREQUENCY NET  "dec_clk"    90.000 MHZ;

# ============================================================================
# Host bridge, banks 2 and 3, 1.8 V
# ============================================================================
LOCATE COMP "host_clk"         SITE "J20";
LOCATE COMP "host_data[0]"     SITE "C18";
LOCATE COMP "host_data[1]"     SITE "D17";
LOCATE COMP "host_data[2]"     SITE "E16";
LOCATE COMP "host_data[3]"     SITE "F16";
LOCATE COMP "host_data[4]"     SITE "D18";
LOCATE COMP "host_data[5]"     SITE "E17";
LOCATE COMP "host_data[6]"     SITE "E18";
LOCATE COMP "host_data[7]"     SITE "F18";
LOCATE COMP "host_data[8]"     SITE "F17";
LOCATE COMP "host_data[9]"     SITE "G18";
LOCATE COMP "host_data[10]"    SITE "G16";
LOCATE COMP "host_data[11]"    SITE "H16";
LOCATE COMP "host_data[12]"    SITE "H18";
LOCATE COMP "host_data[13]"    SITE "H17";
LOCATE COMP "host_data[14]"    SITE "J17";
LOCATE COMP "host_data[15]"    SITE "J16";
LOCATE COMP "host_data[16]"    SITE "K16";
LOCATE COMP "host_data[17]"    SITE "K17";
LOCATE COMP "host_data[18]"    SITE "C20";
LOCATE COMP "host_data[19]"    SITE "D19";
LOCATE COMP "host_data[20]"    SITE "E19";
LOCATE COMP "host_data[21]"    SITE "E20";
LOCATE COMP "host_data[22]"    SITE "F19";
LOCATE COMP "host_data[23]"    SITE "F20";
LOCATE COMP "host_data[24]"    SITE "G20";
LOCATE COMP "host_data[25]"    SITE "G19";
LOCATE COMP "host_data[26]"    SITE "H20";
LOCATE COMP "host_data[27]"    SITE "J18";
LOCATE COMP "host_data[28]"    SITE "K18";
LOCATE COMP "host_data[29]"    SITE "L17";
LOCATE COMP "host_data[30]"    SITE "M18";
LOCATE COMP "host_data[31]"    SITE "N16";
LOCATE COMP "host_rxf_n"       SITE "M17";
LOCATE COMP "host_txe_n"       SITE "N18";
LOCATE COMP "host_rd_n"        SITE "P17";
LOCATE COMP "host_wr_n"        SITE "N17";
LOCATE COMP "host_oe_n"        SITE "R16";
LOCATE COMP "host_rst_n"       SITE "R17";

IOBUF PORT "host_clk"          IO_TYPE=LVCMOS18;
IOBUF PORT "host_data[0]"      IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[1]"      IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[2]"      IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[3]"      IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[4]"      IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[5]"      IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[6]"      IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[7]"      IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[8]"      IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[9]"      IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[10]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[11]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[12]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[13]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[14]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[15]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[16]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[17]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[18]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[19]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[20]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[21]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[22]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[23]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[24]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[25]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[26]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[27]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[28]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[29]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[30]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_data[31]"     IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_rxf_n"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_txe_n"        IO_TYPE=LVCMOS18 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "host_rd_n"         IO_TYPE=LVCMOS18;
IOBUF PORT "host_wr_n"         IO_TYPE=LVCMOS18;
IOBUF PORT "host_oe_n"         IO_TYPE=LVCMOS18;
IOBUF PORT "host_rst_n"        IO_TYPE=LVCMOS18;

# ============================================================================
# SDRAM and oscillator, banks 6 and 7, 3.3 V
# ============================================================================
LOCATE COMP "osc_clk"          SITE "A4";
LOCATE COMP "sdram_dq[0]"      SITE "B5";
LOCATE COMP "sdram_dq[1]"      SITE "C5";
LOCATE COMP "sdram_dq[2]"      SITE "C4";
LOCATE COMP "sdram_dq[3]"      SITE "B4";
LOCATE COMP "sdram_dq[4]"      SITE "A3";
LOCATE COMP "sdram_dq[5]"      SITE "B3";
LOCATE COMP "sdram_dq[6]"      SITE "E4";
LOCATE COMP "sdram_dq[7]"      SITE "D5";
LOCATE COMP "sdram_dq[8]"      SITE "C3";
LOCATE COMP "sdram_dq[9]"      SITE "D3";
LOCATE COMP "sdram_dq[10]"     SITE "F4";
LOCATE COMP "sdram_dq[11]"     SITE "E3";
LOCATE COMP "sdram_dq[12]"     SITE "E5";
LOCATE COMP "sdram_dq[13]"     SITE "F5";
LOCATE COMP "sdram_dq[14]"     SITE "A2";
LOCATE COMP "sdram_dq[15]"     SITE "B1";
LOCATE COMP "sdram_dq[16]"     SITE "D1";
LOCATE COMP "sdram_dq[17]"     SITE "D2";
LOCATE COMP "sdram_dq[18]"     SITE "E1";
LOCATE COMP "sdram_dq[19]"     SITE "H4";
LOCATE COMP "sdram_dq[20]"     SITE "G5";
LOCATE COMP "sdram_dq[21]"     SITE "H5";
LOCATE COMP "sdram_dq[22]"     SITE "H3";
LOCATE COMP "sdram_dq[23]"     SITE "G3";
LOCATE COMP "sdram_dq[24]"     SITE "F3";
LOCATE COMP "sdram_dq[25]"     SITE "F2";
LOCATE COMP "sdram_dq[26]"     SITE "E2";
LOCATE COMP "sdram_dq[27]"     SITE "A5";
LOCATE COMP "sdram_dq[28]"     SITE "G2";
LOCATE COMP "sdram_dq[29]"     SITE "F1";
LOCATE COMP "sdram_dq[30]"     SITE "H2";
LOCATE COMP "sdram_dq[31]"     SITE "G1";
LOCATE COMP "sdram_dqm[0]"     SITE "C2";
LOCATE COMP "sdram_dqm[1]"     SITE "C1";
LOCATE COMP "sdram_dqm[2]"     SITE "J4";
LOCATE COMP "sdram_dqm[3]"     SITE "J5";
LOCATE COMP "sdram_a[0]"       SITE "J3";
LOCATE COMP "sdram_a[1]"       SITE "K3";
LOCATE COMP "sdram_a[2]"       SITE "K2";
LOCATE COMP "sdram_a[3]"       SITE "J1";
LOCATE COMP "sdram_a[4]"       SITE "H1";
LOCATE COMP "sdram_a[5]"       SITE "K1";
LOCATE COMP "sdram_a[6]"       SITE "K4";
LOCATE COMP "sdram_a[7]"       SITE "L4";
LOCATE COMP "sdram_a[8]"       SITE "L5";
LOCATE COMP "sdram_a[9]"       SITE "M5";
LOCATE COMP "sdram_a[10]"      SITE "M4";
LOCATE COMP "sdram_a[11]"      SITE "N5";
LOCATE COMP "sdram_ba[0]"      SITE "N4";
LOCATE COMP "sdram_ba[1]"      SITE "P5";
LOCATE COMP "sdram_cs_n"       SITE "N3";
LOCATE COMP "sdram_ras_n"      SITE "M3";
LOCATE COMP "sdram_cas_n"      SITE "L3";
LOCATE COMP "sdram_we_n"       SITE "L2";
LOCATE COMP "sdram_cke"        SITE "N2";
LOCATE COMP "sdram_clk"        SITE "M1";

IOBUF PORT "osc_clk"           IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[0]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[1]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[2]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[3]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[4]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[5]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[6]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[7]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[8]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[9]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[10]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[11]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[12]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[13]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[14]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[15]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[16]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[17]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[18]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[19]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[20]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[21]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[22]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[23]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[24]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[25]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[26]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[27]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[28]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[29]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[30]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dq[31]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[0]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[1]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[2]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_dqm[3]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[0]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[1]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[2]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[3]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[4]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[5]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[6]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[7]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[8]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[9]"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[10]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_a[11]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[0]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ba[1]"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cs_n"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_ras_n"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cas_n"       IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_we_n"        IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_cke"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "sdram_clk"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# ============================================================================
# RGMII PHY, reset and LEDs, banks 0 and 1, 3.3 V
# ============================================================================
LOCATE COMP "rgmii_rxc"        SITE "B11";
LOCATE COMP "rgmii_rxd[0]"     SITE "D10";
LOCATE COMP "rgmii_rxd[1]"     SITE "E10";
LOCATE COMP "rgmii_rxd[2]"     SITE "B9";
LOCATE COMP "rgmii_rxd[3]"     SITE "C10";
LOCATE COMP "rgmii_rx_ctl"     SITE "C9";
LOCATE COMP "rgmii_txc"        SITE "D6";
LOCATE COMP "rgmii_txd[0]"     SITE "E7";
LOCATE COMP "rgmii_txd[1]"     SITE "D7";
LOCATE COMP "rgmii_txd[2]"     SITE "C6";
LOCATE COMP "rgmii_txd[3]"     SITE "C7";
LOCATE COMP "rgmii_tx_ctl"     SITE "E8";
LOCATE COMP "phy_mdc"          SITE "D8";
LOCATE COMP "phy_mdio"         SITE "C8";
LOCATE COMP "phy_rst_n"        SITE "B8";
LOCATE COMP "board_rst_n"      SITE "A12";
LOCATE COMP "led[0]"           SITE "A13";
LOCATE COMP "led[1]"           SITE "B13";
LOCATE COMP "led[2]"           SITE "C13";
LOCATE COMP "led[3]"           SITE "D13";

IOBUF PORT "rgmii_rxc"         IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[0]"      IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[1]"      IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[2]"      IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rxd[3]"      IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_rx_ctl"      IO_TYPE=LVCMOS33;
IOBUF PORT "rgmii_txc"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[0]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[1]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[2]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_txd[3]"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "rgmii_tx_ctl"      IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "phy_mdc"           IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "phy_mdio"          IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "phy_rst_n"         IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "board_rst_n"       IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "led[0]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "led[1]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "led[2]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
IOBUF PORT "led[3]"            IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
