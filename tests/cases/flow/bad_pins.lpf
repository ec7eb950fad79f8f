# Pin plan with planted faults, one per rule of scripts/check_pins.py.
# check_pins.py must fail on it with every line of bad_pins.expect.

# reference clock, bank 3
LOCATE COMP "ref_clk" SITE "W22";
IOBUF PORT "ref_clk" IO_TYPE=LVDS;
FREQUENCY PORT "ref_clk" 40 MHZ;

# input link 0, bank 7
LOCATE COMP "rx_clk[0]" SITE "K4";
IOBUF PORT "rx_clk[0]" IO_TYPE=LVDS;
FREQUENCY PORT "rx_clk[0]" 240 MHZ;
LOCATE COMP "rx_data[0]" SITE "J6";
IOBUF PORT "rx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[1]" SITE "F5";
IOBUF PORT "rx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[2]" SITE "F2";
IOBUF PORT "rx_data[2]" IO_TYPE=LVDS;

# input link 1, bank 7
LOCATE COMP "rx_clk[1]" SITE "N6";
IOBUF PORT "rx_clk[1]" IO_TYPE=LVDS;
FREQUENCY PORT "rx_clk[1]" 240 MHZ;
LOCATE COMP "rx_data[3]" SITE "H4";
IOBUF PORT "rx_data[3]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[4]" SITE "F3";
IOBUF PORT "rx_data[4]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[5]" SITE "T3";
IOBUF PORT "rx_data[5]" IO_TYPE=LVDS;

# input link 2, bank 6
LOCATE COMP "rx_clk[2]" SITE "K3";
IOBUF PORT "rx_clk[2]" IO_TYPE=LVDS;
FREQUENCY PORT "rx_clk[2]" 240 MHZ;
LOCATE COMP "rx_data[6]" SITE "L2";
IOBUF PORT "rx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[7]" SITE "K1";
IOBUF PORT "rx_data[7]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[8]" SITE "N3";
IOBUF PORT "rx_data[8]" IO_TYPE=LVDS;

# input link 3, bank 2
LOCATE COMP "rx_clk[3]" SITE "K23";
IOBUF PORT "rx_clk[3]" IO_TYPE=LVDS;
FREQUENCY PORT "rx_clk[3]" 240 MHZ;
LOCATE COMP "rx_data[9]" SITE "J21";
IOBUF PORT "rx_data[9]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[10]" SITE "F22";
IOBUF PORT "rx_data[10]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[11]" SITE "F25";
IOBUF PORT "rx_data[11]" IO_TYPE=LVDS;

# input link 4, bank 2
LOCATE COMP "rx_clk[4]" SITE "N21";
IOBUF PORT "rx_clk[4]" IO_TYPE=LVDS;
FREQUENCY PORT "rx_clk[4]" 180 MHZ;
LOCATE COMP "rx_data[12]" SITE "H23";
IOBUF PORT "rx_data[12]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[13]" SITE "E23";
IOBUF PORT "rx_data[13]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[14]" SITE "E24";
IOBUF PORT "rx_data[14]" IO_TYPE=LVDS;

# input link 5, bank 3
LOCATE COMP "rx_clk[5]" SITE "H25";
IOBUF PORT "rx_clk[5]" IO_TYPE=LVDS;
FREQUENCY PORT "rx_clk[5]" 240 MHZ;
LOCATE COMP "rx_data[15]" SITE "K26";
IOBUF PORT "rx_data[15]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[16]" SITE "N24";
IOBUF PORT "rx_data[16]" IO_TYPE=LVDS;
LOCATE COMP "rx_data[17]" SITE "P21";
IOBUF PORT "rx_data[17]" IO_TYPE=LVDS;

# output link 0, bank 3
LOCATE COMP "tx_clk[0]" SITE "P23";
IOBUF PORT "tx_clk[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[0]" SITE "K25";
IOBUF PORT "tx_data[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[1]" SITE "L25";
IOBUF PORT "tx_data[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[2]" SITE "R23";
IOBUF PORT "tx_data[2]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[3]" SITE "U21";
IOBUF PORT "tx_data[3]" IO_TYPE=LVDS;

# output link 1, bank 3
LOCATE COMP "tx_clk[1]" SITE "P25";
IOBUF PORT "tx_clk[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[4]" SITE "W23";
IOBUF PORT "tx_data[4]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[5]" SITE "T24";
IOBUF PORT "tx_data[5]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[6]" SITE "V26";
IOBUF PORT "tx_data[6]" IO_TYPE=LVDS;
LOCATE COMP "tx_data[7]" SITE "V24";
IOBUF PORT "tx_data[7]" IO_TYPE=LVDS;

# HyperRAM, bank 0
LOCATE COMP "hram_ck" SITE "A10";
IOBUF PORT "hram_ck" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hram_ck_n" SITE "A11";
IOBUF PORT "hram_ck_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hram_cs_n" SITE "A9";
IOBUF PORT "hram_cs_n" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hram_reset_n" SITE "A8";
IOBUF PORT "hram_reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "hram_rwds" SITE "A12";
IOBUF PORT "hram_rwds" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
FREQUENCY PORT "hram_rwds" 100 MHZ;
LOCATE COMP "hram_dq[0]" SITE "E8";
IOBUF PORT "hram_dq[0]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hram_dq[1]" SITE "D8";
IOBUF PORT "hram_dq[1]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hram_dq[2]" SITE "D9";
IOBUF PORT "hram_dq[2]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hram_dq[3]" SITE "C9";
IOBUF PORT "hram_dq[3]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hram_dq[4]" SITE "E10";
IOBUF PORT "hram_dq[4]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hram_dq[5]" SITE "D10";
IOBUF PORT "hram_dq[5]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hram_dq[6]" SITE "C10";
IOBUF PORT "hram_dq[6]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;
LOCATE COMP "hram_dq[7]" SITE "B10";
IOBUF PORT "hram_dq[7]" IO_TYPE=LVCMOS18 SLEWRATE=FAST;

# host port, reset and status, bank 1
LOCATE COMP "spi_sck" SITE "B13";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "B14";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_mosi" SITE "A14";
IOBUF PORT "spi_mosi" PULLMODE=UP;
LOCATE COMP "spi_miso" SITE "A14";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "irq_n" SITE "D16";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 OPENDRAIN=ON;
LOCATE COMP "reset_n" SITE "E16";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "status_led[0]" SITE "B16";
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[1]" SITE "C16";
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[2]" SITE "A16";
IOBUF PORT "status_led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[3]" SITE "A17";
IOBUF PORT "status_led[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[4]" SITE "B17";
IOBUF PORT "status_led[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[5]" SITE "C17";
IOBUF PORT "status_led[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[6]" SITE "D17";
IOBUF PORT "status_led[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "status_led[7]" IO_TYPE=LVCMOS33;

# a port that the design does not have
LOCATE COMP "debug_led" SITE "A18";
IOBUF PORT "debug_led" IO_TYPE=LVCMOS33;
