# ============================================================================
# setup.lpf : pins and clock of the planted setup design
# ============================================================================

FREQUENCY PORT "clk" 250.000 MHZ;

LOCATE COMP "clk" SITE "A4";
LOCATE COMP "d"   SITE "A12";
LOCATE COMP "e"   SITE "B13";
LOCATE COMP "q"   SITE "A13";

IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "d"   IO_TYPE=LVCMOS33;
IOBUF PORT "e"   IO_TYPE=LVCMOS33;
IOBUF PORT "q"   IO_TYPE=LVCMOS33;
