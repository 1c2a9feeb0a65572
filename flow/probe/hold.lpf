# ============================================================================
# hold.lpf : pins and clock of the planted hold designs
# ============================================================================

FREQUENCY PORT "clk" 25.000 MHZ;

LOCATE COMP "clk" SITE "A4";
LOCATE COMP "d"   SITE "A12";
LOCATE COMP "q"   SITE "A13";

IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "d"   IO_TYPE=LVCMOS33;
IOBUF PORT "q"   IO_TYPE=LVCMOS33;
