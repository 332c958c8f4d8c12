`timescale 1ps/1ps

module tb_4state;

  logic        ref_clk = 1'b0;
  logic        usb_clk = 1'b0;
  logic        bit_clock = 1'b0;
  logic        frame_clock = 1'b0;
  logic [23:0] adc_data = '0;
  logic [1:0]  trig_in = '0;
  logic        adc_encode;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;
  wire  [7:0]  usb_data;
  logic        usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;
  logic        spi_sclk, spi_mosi, spi_cs_adc_n, spi_cs_afe_n;
  logic        adc_reset, adc_pwdn, led_acquire, led_fault;

  always #20000 ref_clk = ~ref_clk;
  always #8333 usb_clk = ~usb_clk;

  // the ADC clocks run from time zero, as the board's do once the encode clock is up
  initial begin
    #1562;
    forever #3125 bit_clock = ~bit_clock;
  end
  always @(negedge bit_clock) frame_clock <= ~frame_clock;

  ets_top #(
    .LOCK_SETTLE_CYCLES(25),
    .SDRAM_INIT_CYCLES(400),
    .TRAIN_DWELL_CYCLES(32),
    .TRAIN_RETRY_CYCLES(16000)
  ) dut (
    .ref_clk(ref_clk), .adc_data(adc_data), .adc_frame({4{frame_clock}}), .adc_bit_clk({4{bit_clock}}),
    .adc_encode(adc_encode), .trig_in(trig_in),
    .sdram_clk(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba), .sdram_a(sdram_a),
    .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(1'b1), .usb_txe_n(1'b1), .usb_rd_n(usb_rd_n),
    .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_miso(1'b0), .spi_cs_adc_n(spi_cs_adc_n),
    .spi_cs_afe_n(spi_cs_afe_n), .adc_reset(adc_reset), .adc_pwdn(adc_pwdn),
    .led_acquire(led_acquire), .led_fault(led_fault)
  );

  wire [31:0] control = {adc_encode, sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                         sdram_dqm, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, spi_sclk, spi_mosi,
                         spi_cs_adc_n, spi_cs_afe_n, adc_reset, adc_pwdn, led_acquire, led_fault, 11'd0};
  wire [14:0] address = {sdram_ba, sdram_a};

  integer checks = 0;
  integer failures = 0;
  integer address_unknown = 0;

  // sampled on ref_clk from the end of the reset sequence
  initial begin
    #60000000;
    repeat (500) begin
      @(posedge ref_clk);
      #1000;
      checks = checks + 1;
      if ((^control) === 1'bx) begin
        failures = failures + 1;
        if (failures <= 5) $display("[%0t] unknown control output: %b", $time, control);
      end
      if ((^address) === 1'bx) address_unknown = address_unknown + 1;
    end
    if (failures != 0) begin
      $display("FAIL 4state: %0d of %0d samples show an unknown control output", failures, checks);
      $fatal(1);
    end
    if (address_unknown != 0)
      $display("note: sdram_ba and sdram_a unknown in %0d of %0d samples", address_unknown, checks);
    $display("PASS 4state: %0d samples of 21 control outputs after reset, none unknown", checks);
    $finish;
  end

endmodule
