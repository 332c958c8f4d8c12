// SDRAM board delays around the synthesized netlist, which the write-out renames to ets_top_netlist
// the RTL adds the I/O cell and board delays of the SDRAM budget in the simulation branch of
// ets_sdram, and a netlist has none. without them the read capture edge, which is placed for
// that read window, takes the word after the one it is meant to take. the figures are the same.
module ets_top (
  input  logic        ref_clk,
  input  logic [23:0] adc_data,
  input  logic [3:0]  adc_frame,
  input  logic [3:0]  adc_bit_clk,
  output logic        adc_encode,
  input  logic [1:0]  trig_in,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,
  output logic        spi_sclk,
  output logic        spi_mosi,
  input  logic        spi_miso,
  output logic        spi_cs_adc_n,
  output logic        spi_cs_afe_n,
  output logic        adc_reset,
  output logic        adc_pwdn,
  output logic        led_acquire,
  output logic        led_fault
);

  logic        clock_pad;
  logic [2:0]  command_pad;
  logic [1:0]  bank_pad;
  logic [12:0] address_pad;
  wire  [15:0] dq_pad;

  ets_top_netlist netlist (
    .ref_clk, .adc_data, .adc_frame, .adc_bit_clk, .adc_encode, .trig_in,
    .sdram_clk(clock_pad), .sdram_cke, .sdram_cs_n,
    .sdram_ras_n(command_pad[2]), .sdram_cas_n(command_pad[1]), .sdram_we_n(command_pad[0]),
    .sdram_ba(bank_pad), .sdram_a(address_pad), .sdram_dqm, .sdram_dq(dq_pad),
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .spi_sclk, .spi_mosi, .spi_miso, .spi_cs_adc_n, .spi_cs_afe_n,
    .adc_reset, .adc_pwdn, .led_acquire, .led_fault
  );

  // pad registers to the part
  // the data and its enable are taken from the registers that drive the tristate buffers, because
  // a two-state simulation cannot tell on the bus which side drives it
  logic [15:0] dq_out, dq_enable;

  assign dq_out = netlist.\shell.sdram.dq_out_q ;
  // each pad's tristate register in its i/o cell holds the inverted enable
  assign dq_enable[0] = !netlist.\shell.sdram.dq_pad[0].tristate ;
  assign dq_enable[1] = !netlist.\shell.sdram.dq_pad[1].tristate ;
  assign dq_enable[2] = !netlist.\shell.sdram.dq_pad[2].tristate ;
  assign dq_enable[3] = !netlist.\shell.sdram.dq_pad[3].tristate ;
  assign dq_enable[4] = !netlist.\shell.sdram.dq_pad[4].tristate ;
  assign dq_enable[5] = !netlist.\shell.sdram.dq_pad[5].tristate ;
  assign dq_enable[6] = !netlist.\shell.sdram.dq_pad[6].tristate ;
  assign dq_enable[7] = !netlist.\shell.sdram.dq_pad[7].tristate ;
  assign dq_enable[8] = !netlist.\shell.sdram.dq_pad[8].tristate ;
  assign dq_enable[9] = !netlist.\shell.sdram.dq_pad[9].tristate ;
  assign dq_enable[10] = !netlist.\shell.sdram.dq_pad[10].tristate ;
  assign dq_enable[11] = !netlist.\shell.sdram.dq_pad[11].tristate ;
  assign dq_enable[12] = !netlist.\shell.sdram.dq_pad[12].tristate ;
  assign dq_enable[13] = !netlist.\shell.sdram.dq_pad[13].tristate ;
  assign dq_enable[14] = !netlist.\shell.sdram.dq_pad[14].tristate ;
  assign dq_enable[15] = !netlist.\shell.sdram.dq_pad[15].tristate ;

  logic [15:0] dq_out_late, dq_enable_late, dq_in_late;

  initial begin
    sdram_clk = 1'b0;
    {sdram_ras_n, sdram_cas_n, sdram_we_n} = 3'b111;
    sdram_ba = '0;
    sdram_a = '0;
    dq_out_late = '0;
    dq_enable_late = '0;
    dq_in_late = '0;
  end

  always @(clock_pad) sdram_clk <= #3.4ns clock_pad;
  always @(command_pad) {sdram_ras_n, sdram_cas_n, sdram_we_n} <= #3.7ns command_pad;
  always @(bank_pad) sdram_ba <= #3.7ns bank_pad;
  always @(address_pad) sdram_a <= #3.7ns address_pad;
  always @(dq_out) dq_out_late <= #3.7ns dq_out;
  always @(dq_enable) dq_enable_late <= #3.7ns dq_enable;

  for (genvar i = 0; i < 16; i++) begin : dq_board
    assign sdram_dq[i] = dq_enable_late[i] ? dq_out_late[i] : 1'bz;
  end

  // part to the capture registers, through the trace, the input buffer and the fabric route
  always @(sdram_dq) dq_in_late <= #3.3ns sdram_dq;

  for (genvar i = 0; i < 16; i++) begin : dq_input
    assign dq_pad[i] = dq_enable[i] ? 1'bz : dq_in_late[i];
  end

endmodule
