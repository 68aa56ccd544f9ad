# ============================================================================
# hold_chain.lpf : pins and clock of the hold-check probe
# ============================================================================

# Clock
LOCATE COMP "clk" SITE "A2";
IOBUF  PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 100 MHZ;

# Data
LOCATE COMP "data_in[0]"  SITE "A4";
IOBUF  PORT "data_in[0]"  IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[1]"  SITE "D5";
IOBUF  PORT "data_in[1]"  IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[2]"  SITE "C5";
IOBUF  PORT "data_in[2]"  IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[3]"  SITE "E6";
IOBUF  PORT "data_in[3]"  IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[4]"  SITE "D6";
IOBUF  PORT "data_in[4]"  IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[5]"  SITE "C6";
IOBUF  PORT "data_in[5]"  IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[6]"  SITE "B6";
IOBUF  PORT "data_in[6]"  IO_TYPE=LVCMOS33;
LOCATE COMP "data_in[7]"  SITE "A5";
IOBUF  PORT "data_in[7]"  IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[0]" SITE "A6";
IOBUF  PORT "data_out[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[1]" SITE "A8";
IOBUF  PORT "data_out[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[2]" SITE "A9";
IOBUF  PORT "data_out[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[3]" SITE "B8";
IOBUF  PORT "data_out[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[4]" SITE "C8";
IOBUF  PORT "data_out[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[5]" SITE "E8";
IOBUF  PORT "data_out[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[6]" SITE "D8";
IOBUF  PORT "data_out[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[7]" SITE "D9";
IOBUF  PORT "data_out[7]" IO_TYPE=LVCMOS33;
