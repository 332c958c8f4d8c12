/* verilator lint_off DECLFILENAME */
// module names carry the ets_ prefix and file names do not
module ets_core
  import ets_pkg::*;
  import ets_variant_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst,

  input  logic                    smp_valid,
  input  logic [STAMP_BITS-1:0]   smp_stamp,
  input  logic [SMP_BITS-1:0]     smp_data,

  input  logic                    evt_valid,
  input  logic                    evt_source,
  input  logic [STAMP_BITS-1:0]   evt_coarse,
  input  logic [FINE_BITS-1:0]    evt_fine,
  input  logic [CODE_BITS-1:0]    evt_code,
  input  logic [GEN_BITS-1:0]     evt_gen,

  input  logic                    creg_req,
  input  logic                    creg_write,
  input  logic [7:0]              creg_addr,
  input  logic [31:0]             creg_wdata,
  output logic                    creg_ack,
  output logic                    creg_error,
  output logic [31:0]             creg_rdata,

  output logic                    frm_valid,
  input  logic                    frm_ready,
  output logic [15:0]             frm_data,
  output logic                    frm_last,
  output logic                    frm_abort,

  input  logic                    acq_halt,
  input  logic                    acq_rearm,
  input  logic                    acq_recovery,
  input  logic [15:0]             cal_id,
  output logic                    acq_running,
  output logic                    acq_run,

  input  logic [GEN_BITS-1:0]     cal_next_gen,
  input  logic                    cal_hold,
  output logic                    acq_open,
  output logic                    acq_held
);

  // settings and commands
  logic             run;
  logic [15:0]      trigger_count;
  logic [31:0]      frame_interval;
  logic [10:0]      pretrigger;
  logic [3:0]       columns;
  logic [ADCS-1:0][15:0] gain, offset;
  logic             force_close, discard;

  // acquisition status
  logic [31:0] accepted_total, declined_total, frame_sequence;
  logic [15:0] buffer_triggers;
  logic [1:0]  slot_busy;
  logic        active_buffer, clearing, running, halted;
  logic        merging;

  // merge hand-over
  logic        merge_request, merge_discard, merge_done;
  /* verilator lint_off UNUSEDSIGNAL */
  // the buffer select is used inside ets_acquire only
  logic        merge_buffer;
  /* verilator lint_on UNUSEDSIGNAL */
  merge_info_t merge_info;
  logic        frame_idle;

  logic [CHANNELS-1:0]                                         mrg_rd_en, mrg_clr_en;
  logic [CHANNELS-1:0][ROW_BITS-1:0]                           mrg_row, mrg_clr_row;
  logic [CHANNELS-1:0][BANKS-1:0][LANES-1:0][RECORD_BITS-1:0]  mrg_rd_data;

  logic [CHANNELS-1:0]                  col_valid, col_ready, col_empty;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] col_min, col_max;
  logic [CHANNELS-1:0][15:0]            col_mean;
  logic [CHANNELS-1:0]                  merger_done;

  // core register port, shared by the settings and the mask test
  logic        mask_select;
  logic        regs_ack, regs_error, mask_ack, mask_error;
  logic [31:0] regs_rdata, mask_rdata;
  logic [15:0] mask_failures;

  // 0x27 to 0x2B as equality terms, because a range compare maps to carry chains ahead of the request stages
  assign mask_select = creg_addr == 8'h27 || creg_addr[7:2] == 6'b001010;
  assign creg_ack    = regs_ack | mask_ack;
  assign creg_error  = regs_error | mask_error;
  assign creg_rdata  = regs_rdata | mask_rdata;

  ets_core_regs regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .creg_req        (creg_req && !mask_select),
    .creg_write      (creg_write),
    .creg_addr       (creg_addr),
    .creg_wdata      (creg_wdata),
    .creg_ack        (regs_ack),
    .creg_error      (regs_error),
    .creg_rdata      (regs_rdata),
    .run             (run),
    .trigger_count   (trigger_count),
    .frame_interval  (frame_interval),
    .pretrigger      (pretrigger),
    .columns         (columns),
    .gain            (gain),
    .offset          (offset),
    .force_close     (force_close),
    .discard         (discard),
    .running         (running),
    .halted          (halted),
    .active_buffer   (active_buffer),
    .merging         (merging),
    .clearing        (clearing),
    .slot_busy       (slot_busy),
    .accepted_total  (accepted_total),
    .declined_total  (declined_total),
    .frame_sequence  (frame_sequence),
    .buffer_triggers (buffer_triggers)
  );

  ets_acquire acquire (
    .clk             (core_clk),
    .rst             (core_rst),
    .smp_valid       (smp_valid),
    .smp_stamp       (smp_stamp),
    .smp_data        (smp_data),
    .evt_valid       (evt_valid),
    .evt_source      (evt_source),
    .evt_coarse      (evt_coarse),
    .evt_fine        (evt_fine),
    .evt_code        (evt_code),
    .evt_gen         (evt_gen),
    .cal_next_gen    (cal_next_gen),
    .cal_hold        (cal_hold),
    .frame_idle      (frame_idle),
    .acq_open        (acq_open),
    .acq_held        (acq_held),
    .run             (run),
    .trigger_count   (trigger_count),
    .frame_interval  (frame_interval),
    .pretrigger      (pretrigger),
    .gain            (gain),
    .offset          (offset),
    .force_close     (force_close),
    .discard         (discard),
    .halt            (acq_halt),
    .rearm           (acq_rearm),
    .recovery        (acq_recovery),
    .merge_request   (merge_request),
    .merge_buffer    (merge_buffer),
    .merge_discard   (merge_discard),
    .merge_info      (merge_info),
    .merge_done      (merge_done),
    .mrg_rd_en       (mrg_rd_en),
    .mrg_row         (mrg_row),
    .mrg_rd_data     (mrg_rd_data),
    .mrg_clr_en      (mrg_clr_en),
    .mrg_clr_row     (mrg_clr_row),
    .accepted_total  (accepted_total),
    .declined_total  (declined_total),
    .buffer_triggers (buffer_triggers),
    .slot_busy       (slot_busy),
    .active_buffer   (active_buffer),
    .clearing        (clearing),
    .running         (running),
    .halted          (halted)
  );

  // merge sequencing
  logic                merge_start;
  logic [CHANNELS-1:0] cleared;
  logic [1:0]          request_guard;
  logic                frame_busy;

  // merge_request is a level that falls only after merge_done, so it is ignored for two cycles after each merge
  assign merge_start = merge_request && !merging && request_guard == '0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      merging       <= 1'b0;
      merge_done    <= 1'b0;
      cleared       <= '0;
      request_guard <= '0;
      frame_idle    <= 1'b0;
    end else begin
      merge_done <= 1'b0;
      frame_idle <= !merging && !frame_busy;
      if (request_guard != '0) request_guard <= request_guard - 1'b1;

      if (merge_start) begin
        merging <= 1'b1;
        cleared <= '0;
      end else if (merging) begin
        cleared <= cleared | merger_done;
        if ((cleared | merger_done) == '1 && cleared != '1) merge_done <= 1'b1;
        if (cleared == '1 && !frame_busy && !merge_done) begin
          merging       <= 1'b0;
          request_guard <= 2'd2;
        end
      end
    end
  end

  // mergers, one per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : merger
    ets_merger unit (
      .clk         (core_clk),
      .rst         (core_rst),
      .start       (merge_start),
      .discard     (merge_discard),
      .columns     (columns),
      .halt        (acq_halt),
      .done        (merger_done[c]),
      .mrg_rd_en   (mrg_rd_en[c]),
      .mrg_row     (mrg_row[c]),
      .mrg_rd_data (mrg_rd_data[c]),
      .mrg_clr_en  (mrg_clr_en[c]),
      .mrg_clr_row (mrg_clr_row[c]),
      .col_valid   (col_valid[c]),
      .col_ready   (col_ready[c]),
      .col_empty   (col_empty[c]),
      .col_min     (col_min[c]),
      .col_max     (col_max[c]),
      .col_mean    (col_mean[c])
    );
  end

  ets_frame_builder frame (
    .clk            (core_clk),
    .rst            (core_rst),
    .start          (merge_start),
    .discard        (merge_discard),
    .columns        (columns),
    .info           (merge_info),
    .pretrigger     (pretrigger),
    .cal_id         (cal_id),
    .mask_failures  (mask_failures),
    .halt           (acq_halt),
    .busy           (frame_busy),
    .frame_sequence (frame_sequence),
    .col_valid      (col_valid),
    .col_ready      (col_ready),
    .col_empty      (col_empty),
    .col_min        (col_min),
    .col_max        (col_max),
    .col_mean       (col_mean),
    .frm_valid      (frm_valid),
    .frm_ready      (frm_ready),
    .frm_data       (frm_data),
    .frm_last       (frm_last),
    .frm_abort      (frm_abort)
  );

  // mask register requests, registered as ets_core_regs registers its own
  logic        mask_request, mask_write;
  logic [7:0]  mask_address;
  logic [31:0] mask_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) mask_request <= 1'b0;
    else          mask_request <= creg_req && mask_select;

    mask_write   <= creg_write;
    mask_address <= creg_addr;
    mask_data    <= creg_wdata;
  end

  ets_mask_test mask (
    .clk       (core_clk),
    .rst       (core_rst),
    .reg_req   (mask_request),
    .reg_write (mask_write),
    .reg_addr  (mask_address),
    .reg_wdata (mask_data),
    .reg_ack   (mask_ack),
    .reg_error (mask_error),
    .reg_rdata (mask_rdata),
    .start     (merge_start),
    .discard   (merge_discard),
    .merging   (merging),
    .columns   (columns),
    .col_valid (col_valid),
    .col_ready (col_ready),
    .col_empty (col_empty),
    .col_min   (col_min),
    .col_max   (col_max),
    .failures  (mask_failures)
  );

  assign acq_running = running;
  assign acq_run     = run;

endmodule
