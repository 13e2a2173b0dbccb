# Pins of the block RAM test design, taken from the image's top-side sites

LOCATE COMP "sys_clk" SITE "C17";
IOBUF PORT "sys_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "sys_clk" 125 MHZ;

LOCATE COMP "data_pad[0]" SITE "D16";
LOCATE COMP "data_pad[1]" SITE "E16";
LOCATE COMP "data_pad[2]" SITE "F16";
LOCATE COMP "data_pad[3]" SITE "C16";
IOBUF PORT "data_pad[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "data_pad[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "data_pad[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "data_pad[3]" IO_TYPE=LVCMOS25;

LOCATE COMP "led[0]" SITE "A8";
LOCATE COMP "led[1]" SITE "B8";
LOCATE COMP "led[2]" SITE "C8";
LOCATE COMP "led[3]" SITE "D8";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS25;
