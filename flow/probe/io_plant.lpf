# ============================================================================
# io_plant.lpf : pins of the planted pin-register design
# ============================================================================

FREQUENCY PORT "clk" 25.000 MHZ;

LOCATE COMP "clk"        SITE "A4";
LOCATE COMP "in_cell"    SITE "A12";
LOCATE COMP "in_fabric"  SITE "B13";
LOCATE COMP "out_cell"   SITE "A13";
LOCATE COMP "out_fabric" SITE "C13";
LOCATE COMP "bidir_cell"   SITE "A14";
LOCATE COMP "bidir_fabric" SITE "A15";

IOBUF PORT "clk"        IO_TYPE=LVCMOS33;
IOBUF PORT "in_cell"    IO_TYPE=LVCMOS33;
IOBUF PORT "in_fabric"  IO_TYPE=LVCMOS33;
IOBUF PORT "out_cell"   IO_TYPE=LVCMOS33;
IOBUF PORT "out_fabric" IO_TYPE=LVCMOS33;
IOBUF PORT "bidir_cell"   IO_TYPE=LVCMOS33;
IOBUF PORT "bidir_fabric" IO_TYPE=LVCMOS33;
