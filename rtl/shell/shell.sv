module ets_shell #(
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
  output logic        adc_reset,
  output logic        adc_pwdn,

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

  output logic        led_acquire,
  output logic        led_fault,

  output logic        core_clk,
  output logic        core_rst,
  output logic        smp_valid,
  output logic [39:0] smp_stamp,
  output logic [95:0] smp_data,
  output logic        evt_valid,
  output logic        evt_source,
  output logic [39:0] evt_coarse,
  output logic [7:0]  evt_fine,
  output logic [3:0]  evt_code,
  output logic [7:0]  evt_gen,
  output logic [7:0]  cal_next_gen,
  output logic        cal_hold,
  input  logic        acq_open,
  input  logic        acq_held,
  output logic        creg_req,
  output logic        creg_write,
  output logic [7:0]  creg_addr,
  output logic [31:0] creg_wdata,
  input  logic        creg_ack,
  input  logic        creg_error,
  input  logic [31:0] creg_rdata,
  input  logic        frm_valid,
  output logic        frm_ready,
  input  logic [15:0] frm_data,
  input  logic        frm_last,
  input  logic        frm_abort,
  output logic        acq_halt,
  output logic        acq_rearm,
  output logic        acq_recovery,
  output logic [15:0] cal_id,
  input  logic        acq_running,
  input  logic        acq_run
);

  // clocks and domain resets
  logic [7:0]  cap_clk;
  logic        bit_clk;
  logic        sdram_clock, sdram_read_clock;
  logic [3:0]  pll_lock, pll_rst;
  logic        phase_step_c, phase_step_d, phase_direction;
  logic [1:0]  phase_select_c, phase_select_d;
  logic        cap_rst, bit_rst, sdram_rst, usb_rst;

  assign bit_clk = adc_bit_clk[0];

  // the instance name is a keyword, so it is written as an escaped identifier
  ets_clocking \clocking  (
    .ref_clk(ref_clk), .pll_rst(pll_rst),
    .phase_step_c(phase_step_c), .phase_select_c(phase_select_c),
    .phase_step_d(phase_step_d), .phase_select_d(phase_select_d), .phase_direction(phase_direction),
    .cap_clk(cap_clk), .core_clk(core_clk),
    .sdram_clk(sdram_clock), .sdram_read_clk(sdram_read_clock), .pll_lock(pll_lock),
    .adc_encode(adc_encode)
  );

  // register bus
  logic        rb_write, rb_replay;
  logic [15:0] trig_rb_addr, adc_rb_addr, spi_rb_addr, ring_rb_addr;
  logic [31:0] rb_wdata;
  logic        trig_rb_req, trig_rb_ack, trig_rb_error;
  logic [31:0] trig_rb_rdata;
  logic        adc_rb_req, adc_rb_ack, adc_rb_error;
  logic [31:0] adc_rb_rdata;
  logic        spi_rb_req, spi_rb_ack, spi_rb_error;
  logic [31:0] spi_rb_rdata;
  logic        ring_rb_req, ring_rb_ack, ring_rb_error;
  logic [31:0] ring_rb_rdata;

  logic        hr_req, hr_write, hr_ack, hr_error;
  logic [15:0] hr_addr;
  logic [31:0] hr_wdata, hr_rdata;
  logic        rp_active, rp_req, rp_ack, rp_error;
  logic [15:0] rp_addr;
  logic [31:0] rp_wdata;

  ets_regbus regbus (
    .clk(core_clk), .rst(core_rst),
    .hr_req(hr_req), .hr_write(hr_write), .hr_addr(hr_addr), .hr_wdata(hr_wdata),
    .hr_ack(hr_ack), .hr_error(hr_error), .hr_rdata(hr_rdata),
    .rp_active(rp_active), .rp_req(rp_req), .rp_addr(rp_addr), .rp_wdata(rp_wdata), .rp_ack(rp_ack),
    .rp_error(rp_error),
    .rb_write(rb_write), .rb_replay(rb_replay), .rb_wdata(rb_wdata),
    .trig_rb_addr(trig_rb_addr), .adc_rb_addr(adc_rb_addr), .spi_rb_addr(spi_rb_addr),
    .ring_rb_addr(ring_rb_addr),
    .trig_rb_req(trig_rb_req), .trig_rb_ack(trig_rb_ack), .trig_rb_error(trig_rb_error),
    .trig_rb_rdata(trig_rb_rdata),
    .adc_rb_req(adc_rb_req), .adc_rb_ack(adc_rb_ack), .adc_rb_error(adc_rb_error),
    .adc_rb_rdata(adc_rb_rdata),
    .spi_rb_req(spi_rb_req), .spi_rb_ack(spi_rb_ack), .spi_rb_error(spi_rb_error),
    .spi_rb_rdata(spi_rb_rdata),
    .ring_rb_req(ring_rb_req), .ring_rb_ack(ring_rb_ack), .ring_rb_error(ring_rb_error),
    .ring_rb_rdata(ring_rb_rdata),
    .creg_req(creg_req), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
    .creg_ack(creg_ack), .creg_error(creg_error), .creg_rdata(creg_rdata)
  );

  // pll b group phase, for every converter
  logic [3:0] group_phase;
  logic       group_phase_valid;

  ets_group_phase group_phase_unit (
    .cap_clk(cap_clk), .cap_rst(cap_rst), .group_lock(pll_lock[1]),
    .group_phase(group_phase), .group_phase_valid(group_phase_valid)
  );

  // trigger inputs
  logic [39:0]       cap_time;
  logic              round_mode, round_input;
  logic [1:0]        round_request, round_done, round_spoiled, round_rule, round_phase_valid;
  logic [1:0][3:0]   round_phase;
  logic [1:0][4:0]   round_k;
  logic [3:0]        reference_code;
  logic              reference_valid, histogram_rule;
  logic [3:0]        round_index;
  logic [20:0]       round_h;
  logic [19:0]       round_a;
  logic              shadow_request, shadow_at_once, shadow_ack, shadow_loaded;
  logic [1:0]        shadow_mask;
  logic [7:0]        shadow_generation;
  logic [1:0][127:0] shadow_tables;

  ets_trigger trigger (
    .cap_clk(cap_clk), .cap_rst(cap_rst), .trig_in(trig_in), .cap_time(cap_time),
    .group_phase(group_phase), .group_phase_valid(group_phase_valid), .histogram_rule(histogram_rule),
    .core_clk(core_clk), .core_rst(core_rst),
    .evt_valid(evt_valid), .evt_source(evt_source), .evt_coarse(evt_coarse), .evt_fine(evt_fine),
    .evt_code(evt_code), .evt_gen(evt_gen), .cal_id(cal_id), .cal_next_gen(cal_next_gen),
    .acq_open(acq_open), .acq_running(acq_running), .acq_run(acq_run),
    .rb_req(trig_rb_req), .rb_write(rb_write), .rb_replay(rb_replay), .rb_addr(trig_rb_addr),
    .rb_wdata(rb_wdata), .rb_ack(trig_rb_ack), .rb_error(trig_rb_error), .rb_rdata(trig_rb_rdata),
    .round_mode(round_mode), .round_request(round_request), .round_k(round_k),
    .round_input(round_input), .round_index(round_index), .round_done(round_done),
    .round_spoiled(round_spoiled), .round_rule(round_rule), .round_phase(round_phase),
    .round_phase_valid(round_phase_valid), .round_h(round_h), .round_a(round_a),
    .reference_code(reference_code), .reference_valid(reference_valid),
    .shadow_request(shadow_request), .shadow_mask(shadow_mask), .shadow_generation(shadow_generation),
    .shadow_at_once(shadow_at_once), .shadow_tables(shadow_tables), .shadow_ack(shadow_ack),
    .shadow_loaded(shadow_loaded)
  );

  // adc receiver
  logic frame_lock, trained, latency_changed;
  logic        train_spi_request, train_spi_granted, train_spi_start, train_spi_select, train_spi_busy;
  logic [5:0]  train_spi_bits;
  logic [31:0] train_spi_data;

  ets_adc_rx #(
    .TRAIN_DWELL_CYCLES(TRAIN_DWELL_CYCLES),
    .TRAIN_RETRY_CYCLES(TRAIN_RETRY_CYCLES)
  ) adc_rx (
    .adc_data(adc_data), .adc_frame(adc_frame), .adc_bit_clk(adc_bit_clk),
    .bit_clk(bit_clk), .bit_rst(bit_rst), .cap_clk(cap_clk), .cap_rst(cap_rst), .cap_time(cap_time),
    .group_phase(group_phase), .group_phase_valid(group_phase_valid), .histogram_rule(histogram_rule),
    .core_clk(core_clk), .core_rst(core_rst), .rp_active(rp_active),
    .smp_valid(smp_valid), .smp_stamp(smp_stamp), .smp_data(smp_data),
    .frame_lock(frame_lock), .trained(trained), .latency_changed(latency_changed),
    .adc_reset(adc_reset), .adc_pwdn(adc_pwdn),
    .rb_req(adc_rb_req), .rb_write(rb_write), .rb_addr(adc_rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(adc_rb_ack), .rb_error(adc_rb_error), .rb_rdata(adc_rb_rdata),
    .train_spi_request(train_spi_request), .train_spi_granted(train_spi_granted),
    .train_spi_start(train_spi_start), .train_spi_select(train_spi_select),
    .train_spi_bits(train_spi_bits), .train_spi_data(train_spi_data), .train_spi_busy(train_spi_busy)
  );

  // health, resets and settings replay
  logic        cfg_valid;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [12:0] health_status;
  logic [9:0]  health_sticky;
  logic [31:0] health_count, health_trim;
  logic [31:0] health_lock_timeout, health_retry_limit, health_pll_fault;
  logic [5:0][31:0] health_cal;
  logic        sdram_ready;

  logic        host_write_valid, acq_up, restore_window;
  logic [15:0] host_write_addr;
  logic [31:0] host_write_data;
  logic [7:0]  trim_index;
  logic        cal_restore_busy, cal_trim_valid;
  logic [7:0]  cal_trim_value;
  logic [5:0][31:0] cal_regs;

  ets_health #(.LOCK_SETTLE_CYCLES(LOCK_SETTLE_CYCLES)) health (
    .ref_clk(ref_clk), .cap_clk(cap_clk[0]), .bit_clk(bit_clk), .core_clk(core_clk),
    .sdram_clk(sdram_clock), .usb_clk(usb_clk),
    .pll_lock(pll_lock), .pll_rst(pll_rst),
    .phase_step_c(phase_step_c), .phase_select_c(phase_select_c),
    .phase_step_d(phase_step_d), .phase_select_d(phase_select_d), .phase_direction(phase_direction),
    .cap_rst(cap_rst), .bit_rst(bit_rst), .core_rst(core_rst), .sdram_rst(sdram_rst), .usb_rst(usb_rst),
    .frame_lock(frame_lock), .trained(trained), .group_phase_valid(group_phase_valid),
    .latency_changed(latency_changed), .sdram_ready(sdram_ready),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .health_status(health_status), .health_sticky(health_sticky), .health_count(health_count),
    .health_trim(health_trim), .health_lock_timeout(health_lock_timeout),
    .health_retry_limit(health_retry_limit), .health_pll_fault(health_pll_fault), .health_cal(health_cal),
    .host_write_valid(host_write_valid), .host_write_addr(host_write_addr), .host_write_data(host_write_data),
    .trim_index(trim_index), .acq_up(acq_up), .restore_window(restore_window),
    .cal_restore_busy(cal_restore_busy), .cal_trim_valid(cal_trim_valid), .cal_trim_value(cal_trim_value),
    .cal_regs(cal_regs),
    .acq_halt(acq_halt), .acq_rearm(acq_rearm), .acq_recovery(acq_recovery),
    .rp_active(rp_active), .rp_req(rp_req), .rp_addr(rp_addr), .rp_wdata(rp_wdata), .rp_ack(rp_ack),
    .rp_error(rp_error),
    .fault(led_fault)
  );

  // calibration engine
  // its power-on reset is made like the health unit's, from flip-flop initial values, so both leave
  // reset in the same ref_clk cycle after configuration
  /* verilator lint_off PROCASSINIT */
  logic [3:0] ref_por_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic       ref_rst;

  always_ff @(posedge ref_clk) begin
    if (ref_por_count != 4'hF) ref_por_count <= ref_por_count + 1'b1;
  end

  assign ref_rst = ref_por_count != 4'hF;

  logic cal_hold_ref, writer_idle;

  ets_cal_engine #(.CAL_K_MIN(CAL_K_MIN)) cal_engine (
    .ref_clk(ref_clk), .ref_rst(ref_rst),
    .host_write_valid(host_write_valid), .host_write_addr(host_write_addr), .host_write_data(host_write_data),
    .trim_index(trim_index), .acq_up(acq_up), .restore_window(restore_window),
    .cal_restore_busy(cal_restore_busy), .cal_trim_valid(cal_trim_valid), .cal_trim_value(cal_trim_value),
    .cal_regs(cal_regs),
    .round_mode(round_mode), .round_request(round_request), .round_k(round_k), .round_input(round_input),
    .round_index(round_index), .round_done(round_done), .round_spoiled(round_spoiled),
    .round_rule(round_rule), .round_phase(round_phase), .round_phase_valid(round_phase_valid),
    .round_h(round_h), .round_a(round_a),
    .reference_code(reference_code), .reference_valid(reference_valid),
    .shadow_request(shadow_request), .shadow_mask(shadow_mask), .shadow_generation(shadow_generation),
    .shadow_at_once(shadow_at_once), .shadow_tables(shadow_tables), .shadow_ack(shadow_ack),
    .shadow_loaded(shadow_loaded),
    .cal_hold(cal_hold_ref), .acq_held(acq_held), .writer_idle(writer_idle)
  );

  ets_sync #(.WIDTH(1)) sync_cal_hold (.clk(core_clk), .rst(core_rst), .d(cal_hold_ref), .q(cal_hold));

  // host link
  logic        fr_valid, fr_ready, fr_last;
  logic [7:0]  fr_data;
  logic [9:0]  fr_slot;
  logic [31:0] fr_bytes;

  ets_usb usb (
    .usb_clk(usb_clk), .usb_rst(usb_rst),
    .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .health_status(health_status), .health_sticky(health_sticky), .health_count(health_count),
    .health_trim(health_trim), .health_lock_timeout(health_lock_timeout),
    .health_retry_limit(health_retry_limit), .health_pll_fault(health_pll_fault), .health_cal(health_cal),
    .cfg_valid(cfg_valid), .cfg_addr(cfg_addr), .cfg_data(cfg_data),
    .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_data(fr_data), .fr_last(fr_last),
    .fr_slot(fr_slot), .fr_bytes(fr_bytes),
    .core_clk(core_clk), .core_rst(core_rst),
    .hr_req(hr_req), .hr_write(hr_write), .hr_addr(hr_addr), .hr_wdata(hr_wdata),
    .hr_ack(hr_ack), .hr_error(hr_error), .hr_rdata(hr_rdata)
  );

  // sdram and frame ring
  logic        mem_req_valid, mem_req_ready, mem_req_write, mem_req_done;
  logic [23:0] mem_req_addr;
  logic [14:0] mem_req_length;
  logic        mem_wr_valid, mem_wr_ready, mem_rd_valid;
  logic [15:0] mem_wr_data, mem_rd_data;

  ets_sdram #(.SDRAM_INIT_CYCLES(SDRAM_INIT_CYCLES)) sdram (
    .clk(sdram_clock), .rst(sdram_rst), .read_clk(sdram_read_clock), .ready(sdram_ready),
    .req_valid(mem_req_valid), .req_ready(mem_req_ready), .req_write(mem_req_write),
    .req_addr(mem_req_addr), .req_length(mem_req_length), .req_done(mem_req_done),
    .wr_valid(mem_wr_valid), .wr_ready(mem_wr_ready), .wr_data(mem_wr_data),
    .rd_valid(mem_rd_valid), .rd_data(mem_rd_data),
    .sdram_clk_out(sdram_clk), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n),
    .sdram_ras_n(sdram_ras_n), .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq)
  );

  ets_ring ring (
    .core_clk(core_clk), .core_rst(core_rst),
    .frm_valid(frm_valid), .frm_ready(frm_ready), .frm_data(frm_data), .frm_last(frm_last),
    .frm_abort(frm_abort),
    .sdram_clk(sdram_clock), .sdram_rst(sdram_rst), .sdram_ready(sdram_ready),
    .mem_req_valid(mem_req_valid), .mem_req_ready(mem_req_ready), .mem_req_write(mem_req_write),
    .mem_req_addr(mem_req_addr), .mem_req_length(mem_req_length), .mem_req_done(mem_req_done),
    .mem_wr_valid(mem_wr_valid), .mem_wr_ready(mem_wr_ready), .mem_wr_data(mem_wr_data),
    .mem_rd_valid(mem_rd_valid), .mem_rd_data(mem_rd_data),
    .usb_clk(usb_clk), .usb_rst(usb_rst),
    .fr_valid(fr_valid), .fr_ready(fr_ready), .fr_data(fr_data), .fr_last(fr_last),
    .fr_slot(fr_slot), .fr_bytes(fr_bytes),
    .rb_req(ring_rb_req), .rb_write(rb_write), .rb_addr(ring_rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(ring_rb_ack), .rb_error(ring_rb_error), .rb_rdata(ring_rb_rdata),
    .writer_idle(writer_idle)
  );

  // spi master
  ets_spi spi (
    .clk(core_clk), .rst(core_rst),
    .rb_req(spi_rb_req), .rb_write(rb_write), .rb_addr(spi_rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(spi_rb_ack), .rb_error(spi_rb_error), .rb_rdata(spi_rb_rdata),
    .train_request(train_spi_request), .train_granted(train_spi_granted), .train_start(train_spi_start),
    .train_select(train_spi_select), .train_bits(train_spi_bits), .train_data(train_spi_data),
    .train_busy(train_spi_busy),
    .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .spi_cs_adc_n(spi_cs_adc_n), .spi_cs_afe_n(spi_cs_afe_n)
  );

  assign led_acquire = acq_running;

endmodule
