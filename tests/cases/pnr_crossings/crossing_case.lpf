LOCATE COMP "proc_pin" SITE "P3";
LOCATE COMP "eth_pin" SITE "AD1";
LOCATE COMP "prf_trigger" SITE "AE5";
IOBUF PORT "prf_trigger" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY NET "proc_clk" 90 MHZ;
FREQUENCY NET "eth_clk" 125 MHZ;
