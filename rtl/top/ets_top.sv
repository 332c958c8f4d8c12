module ets_top #(
  parameter int LOCK_SETTLE_CYCLES = 2500,
  parameter int SDRAM_INIT_CYCLES  = 26700,
  parameter int TRAIN_DWELL_CYCLES = 256,
  parameter int TRAIN_RETRY_CYCLES = 160000,
  parameter int CAL_K_MIN          = 14
) (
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

  // shell and core boundary
  logic        core_clk, core_rst;
  logic        smp_valid;
  logic [39:0] smp_stamp;
  logic [95:0] smp_data;
  logic        evt_valid, evt_source;
  logic [39:0] evt_coarse;
  logic [7:0]  evt_fine;
  logic [3:0]  evt_code;
  logic        creg_req, creg_write, creg_ack, creg_error;
  logic [7:0]  creg_addr;
  logic [31:0] creg_wdata, creg_rdata;
  logic        frm_valid, frm_ready, frm_last, frm_abort;
  logic [15:0] frm_data;
  logic        acq_halt, acq_rearm, acq_recovery, acq_running, acq_run;
  logic [15:0] cal_id;
  logic [7:0]  evt_gen, cal_next_gen;
  logic        cal_hold, acq_open, acq_held;

  ets_shell #(
    .LOCK_SETTLE_CYCLES (LOCK_SETTLE_CYCLES),
    .SDRAM_INIT_CYCLES  (SDRAM_INIT_CYCLES),
    .TRAIN_DWELL_CYCLES (TRAIN_DWELL_CYCLES),
    .TRAIN_RETRY_CYCLES (TRAIN_RETRY_CYCLES),
    .CAL_K_MIN          (CAL_K_MIN)
  ) shell (
    .ref_clk      (ref_clk),
    .adc_data     (adc_data),
    .adc_frame    (adc_frame),
    .adc_bit_clk  (adc_bit_clk),
    .adc_encode   (adc_encode),
    .trig_in      (trig_in),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq),
    .usb_clk      (usb_clk),
    .usb_data     (usb_data),
    .usb_rxf_n    (usb_rxf_n),
    .usb_txe_n    (usb_txe_n),
    .usb_rd_n     (usb_rd_n),
    .usb_wr_n     (usb_wr_n),
    .usb_oe_n     (usb_oe_n),
    .usb_siwu_n   (usb_siwu_n),
    .spi_sclk     (spi_sclk),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .spi_cs_adc_n (spi_cs_adc_n),
    .spi_cs_afe_n (spi_cs_afe_n),
    .adc_reset    (adc_reset),
    .adc_pwdn     (adc_pwdn),
    .led_acquire  (led_acquire),
    .led_fault    (led_fault),
    .core_clk     (core_clk),
    .core_rst     (core_rst),
    .smp_valid    (smp_valid),
    .smp_stamp    (smp_stamp),
    .smp_data     (smp_data),
    .evt_valid    (evt_valid),
    .evt_source   (evt_source),
    .evt_coarse   (evt_coarse),
    .evt_fine     (evt_fine),
    .evt_code     (evt_code),
    .creg_req     (creg_req),
    .creg_write   (creg_write),
    .creg_addr    (creg_addr),
    .creg_wdata   (creg_wdata),
    .creg_ack     (creg_ack),
    .creg_error   (creg_error),
    .creg_rdata   (creg_rdata),
    .frm_valid    (frm_valid),
    .frm_ready    (frm_ready),
    .frm_data     (frm_data),
    .frm_last     (frm_last),
    .frm_abort    (frm_abort),
    .acq_halt     (acq_halt),
    .acq_rearm    (acq_rearm),
    .acq_recovery (acq_recovery),
    .cal_id       (cal_id),
    .acq_running  (acq_running),
    .acq_run      (acq_run),
    .evt_gen      (evt_gen),
    .cal_next_gen (cal_next_gen),
    .cal_hold     (cal_hold),
    .acq_open     (acq_open),
    .acq_held     (acq_held)
  );

  ets_core core (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .smp_valid   (smp_valid),
    .smp_stamp   (smp_stamp),
    .smp_data    (smp_data),
    .evt_valid   (evt_valid),
    .evt_source  (evt_source),
    .evt_coarse  (evt_coarse),
    .evt_fine    (evt_fine),
    .evt_code    (evt_code),
    .evt_gen     (evt_gen),
    .creg_req    (creg_req),
    .creg_write  (creg_write),
    .creg_addr   (creg_addr),
    .creg_wdata  (creg_wdata),
    .creg_ack    (creg_ack),
    .creg_error  (creg_error),
    .creg_rdata  (creg_rdata),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_data    (frm_data),
    .frm_last    (frm_last),
    .frm_abort   (frm_abort),
    .acq_halt    (acq_halt),
    .acq_rearm   (acq_rearm),
    .acq_recovery(acq_recovery),
    .cal_id      (cal_id),
    .acq_running (acq_running),
    .acq_run     (acq_run),
    .cal_next_gen(cal_next_gen),
    .cal_hold    (cal_hold),
    .acq_open    (acq_open),
    .acq_held    (acq_held)
  );

endmodule
