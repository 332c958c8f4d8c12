/* verilator lint_off DECLFILENAME */
// module names carry the ets_ prefix and file names do not
module ets_acquire
  import ets_pkg::*;
  import ets_variant_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    smp_valid,
  input  logic [STAMP_BITS-1:0]   smp_stamp,
  input  logic [SMP_BITS-1:0]     smp_data,

  input  logic                    evt_valid,
  // the source and raw code are not needed for binning
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    evt_source,
  input  logic [CODE_BITS-1:0]    evt_code,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [STAMP_BITS-1:0]   evt_coarse,
  input  logic [FINE_BITS-1:0]    evt_fine,
  input  logic [GEN_BITS-1:0]     evt_gen,

  input  logic [GEN_BITS-1:0]     cal_next_gen,
  input  logic                    cal_hold,
  input  logic                    frame_idle,
  output logic                    acq_open,
  output logic                    acq_held,

  input  logic                    run,
  input  logic [15:0]             trigger_count,
  input  logic [31:0]             frame_interval,
  input  logic [10:0]             pretrigger,
  input  logic [ADCS-1:0][15:0]   gain,
  input  logic [ADCS-1:0][15:0]   offset,
  input  logic                    force_close,
  input  logic                    discard,
  input  logic                    halt,
  input  logic                    rearm,
  input  logic                    recovery,

  output logic                    merge_request,
  output logic                    merge_buffer,
  output logic                    merge_discard,
  output merge_info_t             merge_info,
  input  logic                    merge_done,

  input  logic [CHANNELS-1:0]     mrg_rd_en,
  input  logic [CHANNELS-1:0][ROW_BITS-1:0] mrg_row,
  output logic [CHANNELS-1:0][BANKS-1:0][LANES-1:0][RECORD_BITS-1:0] mrg_rd_data,
  input  logic [CHANNELS-1:0]     mrg_clr_en,
  input  logic [CHANNELS-1:0][ROW_BITS-1:0] mrg_clr_row,

  output logic [31:0]             accepted_total,
  output logic [31:0]             declined_total,
  output logic [15:0]             buffer_triggers,
  output logic [1:0]              slot_busy,
  output logic                    active_buffer,
  output logic                    clearing,
  output logic                    running,
  output logic                    halted
);

  logic [SMP_BITS-1:0]        stream_data;
  logic                       open_valid, open_slot, open_buffer;
  logic [PHASE_BITS-1:0]      open_phase;
  logic [$clog2(LANES)-1:0]   open_offset;
  logic                       flush;
  logic [1:0]                 window_done, window_done_buffer;

  ets_sequencer sequencer (
    .clk                (clk),
    .rst                (rst),
    .smp_valid          (smp_valid),
    .smp_stamp          (smp_stamp),
    .smp_data           (smp_data),
    .evt_valid          (evt_valid),
    .evt_coarse         (evt_coarse),
    .evt_fine           (evt_fine),
    .evt_gen            (evt_gen),
    .cal_next_gen       (cal_next_gen),
    .cal_hold           (cal_hold),
    .frame_idle         (frame_idle),
    .acq_open           (acq_open),
    .acq_held           (acq_held),
    .run                (run),
    .trigger_count      (trigger_count),
    .frame_interval     (frame_interval),
    .pretrigger         (pretrigger),
    .gain               (gain),
    .offset             (offset),
    .force_close        (force_close),
    .discard            (discard),
    .halt               (halt),
    .rearm              (rearm),
    .recovery           (recovery),
    .merge_request      (merge_request),
    .merge_buffer       (merge_buffer),
    .merge_discard      (merge_discard),
    .merge_info         (merge_info),
    .merge_done         (merge_done),
    .stream_data        (stream_data),
    .open_valid         (open_valid),
    .open_slot          (open_slot),
    .open_phase         (open_phase),
    .open_offset        (open_offset),
    .open_buffer        (open_buffer),
    .flush              (flush),
    .window_done        (window_done),
    .window_done_buffer (window_done_buffer),
    .accepted_total     (accepted_total),
    .declined_total     (declined_total),
    .buffer_triggers    (buffer_triggers),
    .slot_busy          (slot_busy),
    .active_buffer      (active_buffer),
    .clearing           (clearing),
    .running            (running),
    .halted             (halted)
  );

  ets_accumulator accumulator (
    .clk                (clk),
    .rst                (rst),
    .stream_data        (stream_data),
    .open_valid         (open_valid),
    .open_slot          (open_slot),
    .open_phase         (open_phase),
    .open_offset        (open_offset),
    .open_buffer        (open_buffer),
    .flush              (flush),
    .window_done        (window_done),
    .window_done_buffer (window_done_buffer),
    .merge_buffer       (merge_buffer),
    .mrg_rd_en          (mrg_rd_en),
    .mrg_row            (mrg_row),
    .mrg_rd_data        (mrg_rd_data),
    .mrg_clr_en         (mrg_clr_en),
    .mrg_clr_row        (mrg_clr_row)
  );

endmodule
