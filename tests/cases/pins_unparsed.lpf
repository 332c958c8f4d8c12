# bad pin plan for flow/check_pins.py: a constraint line the checker cannot read
# expect: not understood

# bank supplies
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# clocks
LOCATE COMP "ref_clk" SITE "A6";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHZ;
LOCATE COMP "usb_clk" SITE "B11";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clk" 60MHZ;

# adc lanes
LOCATE COMP "adc_data[0]" SITE "C20";
IOBUF PORT "adc_data[0]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[1]" SITE "D20";
IOBUF PORT "adc_data[1]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[2]" SITE "E20";
IOBUF PORT "adc_data[2]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[3]" SITE "F20";
IOBUF PORT "adc_data[3]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[4]" SITE "G19";
IOBUF PORT "adc_data[4]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[5]" SITE "J18";
IOBUF PORT "adc_data[5]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[6]" SITE "D18";
IOBUF PORT "adc_data[6]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[7]" SITE "E18";
IOBUF PORT "adc_data[7]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[8]" SITE "F17";
IOBUF PORT "adc_data[8]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[9]" SITE "G16";
IOBUF PORT "adc_data[9]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[10]" SITE "H18";
IOBUF PORT "adc_data[10]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[11]" SITE "J17";
IOBUF PORT "adc_data[11]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[12]" SITE "L16";
IOBUF PORT "adc_data[12]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[13]" SITE "L18";
IOBUF PORT "adc_data[13]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[14]" SITE "N16";
IOBUF PORT "adc_data[14]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[15]" SITE "N18";
IOBUF PORT "adc_data[15]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[16]" SITE "N17";
IOBUF PORT "adc_data[16]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[17]" SITE "R16";
IOBUF PORT "adc_data[17]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[18]" SITE "P20";
IOBUF PORT "adc_data[18]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[19]" SITE "T20";
IOBUF PORT "adc_data[19]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[20]" SITE "T19";
IOBUF PORT "adc_data[20]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[21]" SITE "U19";
IOBUF PORT "adc_data[21]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[22]" SITE "U18";
IOBUF PORT "adc_data[22]" IO_TYPE=LVDS;
LOCATE COMP "adc_data[23]" SITE "U16";
IOBUF PORT "adc_data[23]" IO_TYPE=LVDS;
LOCATE COMP "adc_frame[0]" SITE "J20";
IOBUF PORT "adc_frame[0]" IO_TYPE=LVDS;
LOCATE COMP "adc_frame[1]" SITE "C18";
IOBUF PORT "adc_frame[1]" IO_TYPE=LVDS;
LOCATE COMP "adc_frame[2]" SITE "L19";
IOBUF PORT "adc_frame[2]" IO_TYPE=LVDS;
LOCATE COMP "adc_frame[3]" SITE "P19";
IOBUF PORT "adc_frame[3]" IO_TYPE=LVDS;
LOCATE COMP "adc_bit_clk[0]" SITE "J19";
IOBUF PORT "adc_bit_clk[0]" IO_TYPE=LVDS;
FREQUENCY PORT "adc_bit_clk[0]" 160 MHZ;
LOCATE COMP "adc_bit_clk[1]" SITE "E16";
IOBUF PORT "adc_bit_clk[1]" IO_TYPE=LVDS;
LOCATE COMP "adc_bit_clk[2]" SITE "L20";
IOBUF PORT "adc_bit_clk[2]" IO_TYPE=LVDS;
LOCATE COMP "adc_bit_clk[3]" SITE "N19";
IOBUF PORT "adc_bit_clk[3]" IO_TYPE=LVDS;

# trigger inputs and encode clock
LOCATE COMP "adc_encode" SITE "C4";
IOBUF PORT "adc_encode" IO_TYPE=LVDS;
LOCATE COMP "trig_in[0]" SITE "C1";
IOBUF PORT "trig_in[0]" IO_TYPE=LVDS;
LOCATE COMP "trig_in[1]" SITE "D2";
IOBUF PORT "trig_in[1]" IO_TYPE=LVDS;

# sdram
LOCATE COMP "sdram_clk" SITE "D11";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cke" SITE "B10";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cs_n" SITE "A9";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ras_n" SITE "E11";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cas_n" SITE "A10";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_we_n" SITE "A11";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[0]" SITE "B12";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[1]" SITE "C12";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[0]" SITE "A15";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[1]" SITE "D14";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[2]" SITE "E14";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[3]" SITE "A14";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[4]" SITE "C14";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[5]" SITE "D13";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[6]" SITE "E13";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[7]" SITE "B13";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[8]" SITE "C13";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[9]" SITE "A12";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[10]" SITE "A13";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[11]" SITE "D12";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[12]" SITE "E12";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[0]" SITE "B9";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[1]" SITE "C10";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[0]" SITE "A19";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[1]" SITE "B20";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[2]" SITE "A18";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[3]" SITE "B19";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[4]" SITE "A17";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[5]" SITE "B18";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[6]" SITE "B17";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[7]" SITE "C17";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[8]" SITE "C16";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[9]" SITE "D16";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[10]" SITE "A16";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[11]" SITE "B16";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[12]" SITE "D15";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[13]" SITE "E15";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[14]" SITE "B15";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[15]" SITE "C15";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;

# usb bridge
LOCATE COMP "usb_data[0]" SITE "A8";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[1]" SITE "C8";
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[2]" SITE "B8";
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[3]" SITE "E8";
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[4]" SITE "D8";
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[5]" SITE "C6";
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[6]" SITE "C7";
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[7]" SITE "E7";
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "D10";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "E10";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "C9";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "D9";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n" SITE "E9";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_siwu_n" SITE "A7";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33;

# spi and control
LOCATE COMP "spi_sclk" SITE "R1";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_mosi" SITE "T1";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "U1";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_adc_n" SITE "V1";
IOBUF PORT "spi_cs_adc_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_afe_n" SITE "T2";
IOBUF PORT "spi_cs_afe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "adc_reset" SITE "D7";
IOBUF PORT "adc_reset" IO_TYPE=LVCMOS33;
LOCATE COMP "adc_pwdn" SITE "E6";
IOBUF PORT "adc_pwdn" IO_TYPE=LVCMOS33;
LOCATE COMP "led_acquire" SITE "D6";
IOBUF PORT "led_acquire" IO_TYPE=LVCMOS33;
LOCATE COMP "led_fault" SITE "C11";
IOBUF PORT "led_fault" IO_TYPE=LVCMOS33;
