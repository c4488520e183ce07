# reach-lzo pins, clocks and I/O standards

# oscillator and interrupt, bank 0, 3.3 V
LOCATE COMP "osc_clk" SITE "B11";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "irq_n" SITE "E6";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=8;

# register port and reset, bank 1, 3.3 V
LOCATE COMP "spi_sck" SITE "A12";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "A13";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "B13";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "C13";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "rst_n" SITE "D13";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# receive link, bank 7, 2.5 V, forwarded clock on PCLKT7_1
LOCATE COMP "rx_lane_clk" SITE "G3";
IOBUF PORT "rx_lane_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_lane[0]" SITE "A4";
IOBUF PORT "rx_lane[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_lane[1]" SITE "B5";
IOBUF PORT "rx_lane[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_lane[2]" SITE "C4";
IOBUF PORT "rx_lane[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_lane[3]" SITE "A3";
IOBUF PORT "rx_lane[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_lane[4]" SITE "E4";
IOBUF PORT "rx_lane[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_lane[5]" SITE "C3";
IOBUF PORT "rx_lane[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_lane[6]" SITE "F4";
IOBUF PORT "rx_lane[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_lane[7]" SITE "E5";
IOBUF PORT "rx_lane[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_lane[8]" SITE "A2";
IOBUF PORT "rx_lane[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_lane[9]" SITE "C1";
IOBUF PORT "rx_lane[9]" IO_TYPE=LVDS DIFFRESISTOR=100;

# transmit link, A/B pairs of banks 2 and 3, 2.5 V
LOCATE COMP "tx_lane_clk" SITE "K16";
IOBUF PORT "tx_lane_clk" IO_TYPE=LVDS;
LOCATE COMP "tx_lane[0]" SITE "C18";
IOBUF PORT "tx_lane[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_lane[1]" SITE "D18";
IOBUF PORT "tx_lane[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_lane[2]" SITE "F17";
IOBUF PORT "tx_lane[2]" IO_TYPE=LVDS;
LOCATE COMP "tx_lane[3]" SITE "H18";
IOBUF PORT "tx_lane[3]" IO_TYPE=LVDS;
LOCATE COMP "tx_lane[4]" SITE "C20";
IOBUF PORT "tx_lane[4]" IO_TYPE=LVDS;
LOCATE COMP "tx_lane[5]" SITE "E20";
IOBUF PORT "tx_lane[5]" IO_TYPE=LVDS;
LOCATE COMP "tx_lane[6]" SITE "G19";
IOBUF PORT "tx_lane[6]" IO_TYPE=LVDS;
LOCATE COMP "tx_lane[7]" SITE "J19";
IOBUF PORT "tx_lane[7]" IO_TYPE=LVDS;
LOCATE COMP "tx_lane[8]" SITE "L20";
IOBUF PORT "tx_lane[8]" IO_TYPE=LVDS;
LOCATE COMP "tx_lane[9]" SITE "L16";
IOBUF PORT "tx_lane[9]" IO_TYPE=LVDS;

# clocks; core_clk, rx_clk and tx_clk are derived by the PLL and divider models
FREQUENCY PORT "osc_clk" 25 MHZ;
FREQUENCY PORT "rx_lane_clk" 250 MHZ;
