# ============================================================================
# cross_plant.lpf : pins and clocks of the planted crossing design
# ============================================================================

FREQUENCY PORT "clk_a" 125.000 MHZ;
FREQUENCY PORT "clk_b" 100.000 MHZ;

LOCATE COMP "clk_a" SITE "B11";
LOCATE COMP "clk_b" SITE "J20";
LOCATE COMP "q"     SITE "A13";

IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_b" IO_TYPE=LVCMOS18;
IOBUF PORT "q"     IO_TYPE=LVCMOS33;
