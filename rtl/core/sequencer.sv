/* verilator lint_off DECLFILENAME */
// module names carry the ets_ prefix and file names do not
module ets_sequencer
  import ets_pkg::*;
  import ets_variant_pkg::*;
#(
  localparam int LANE_BITS   = $clog2(LANES),
  localparam int BEAT_BITS   = STAMP_BITS - 1,
  localparam int MARK_BITS   = 11,
  localparam int QUEUE_DEPTH = 8,
  localparam int PHASE_TOP   = FINE_BITS - 1 - $clog2(ADCS_PER_CHANNEL),
  localparam int BUSY_SPAN   = 1 + SKEW_MAX + WINDOW_CYCLES - 1 + RMW_LATENCY
) (
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    smp_valid,
  // the delay line keeps the beat number modulo 2^11, enough to place every pending window
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STAMP_BITS-1:0]   smp_stamp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SMP_BITS-1:0]     smp_data,

  input  logic                    evt_valid,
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

  output logic [SMP_BITS-1:0]     stream_data,
  output logic                    open_valid,
  output logic                    open_slot,
  output logic [PHASE_BITS-1:0]   open_phase,
  output logic [LANE_BITS-1:0]    open_offset,
  output logic                    open_buffer,
  output logic                    flush,
  input  logic [1:0]              window_done,
  input  logic [1:0]              window_done_buffer,

  output logic [31:0]             accepted_total,
  output logic [31:0]             declined_total,
  output logic [15:0]             buffer_triggers,
  output logic [1:0]              slot_busy,
  output logic                    active_buffer,
  output logic                    clearing,
  output logic                    running,
  output logic                    halted
);

  // gain and offset
  logic                  raw_valid;
  logic [MARK_BITS-1:0]  raw_mark;
  logic [SMP_BITS-1:0]   raw_data;

  logic                  product_valid;
  logic [MARK_BITS-1:0]  product_mark;
  logic [ADCS*ADC_LANES-1:0][SAMPLE_BITS+15:0] product;

  logic                  corrected_valid;
  logic [MARK_BITS-1:0]  corrected_mark;
  logic [SMP_BITS-1:0]   corrected_data;

  always_ff @(posedge clk) begin
    raw_mark       <= smp_stamp[MARK_BITS:1];
    raw_data       <= smp_data;
    product_mark   <= raw_mark;
    corrected_mark <= product_mark;
  end

  for (genvar n = 0; n < ADCS * ADC_LANES; n++) begin : lane
    always_ff @(posedge clk) begin
      product[n] <= raw_data[n*SAMPLE_BITS +: SAMPLE_BITS] * gain[n / ADC_LANES];
      corrected_data[n*SAMPLE_BITS +: SAMPLE_BITS] <= clamp_sample(product[n][SAMPLE_BITS+15:14], offset[n / ADC_LANES]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid       <= 1'b0;
      product_valid   <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      raw_valid       <= smp_valid;
      product_valid   <= raw_valid;
      corrected_valid <= product_valid;
    end
  end

  function automatic logic [SAMPLE_BITS-1:0] clamp_sample(input logic [SAMPLE_BITS+1:0] scaled,
                                                          input logic [15:0] shift);
    logic signed [17:0] sum;
    sum = $signed({4'b0000, scaled}) + $signed({{2{shift[15]}}, shift});
    if (sum < 0) return '0;
    if (sum > 18'sd4095) return '1;
    return sum[SAMPLE_BITS-1:0];
  endfunction

  // delay line
  localparam int LINE_BITS = 1 + MARK_BITS + SMP_BITS;

  (* no_rw_check *) logic [LINE_BITS-1:0] line [DELAY_CYCLES];
  logic [ROW_BITS-1:0]  line_write, line_read;
  logic [LINE_BITS-1:0] line_out, line_q;
  logic [ROW_BITS:0]    line_fill;
  logic                 line_ready;

  assign line_read = line_write + 1'b1;

  always_ff @(posedge clk) begin
    line[line_write] <= {corrected_valid, corrected_mark, corrected_data};
    line_out <= line[line_read];
    line_q   <= line_out;
  end

  // the block RAM holds stale or undefined words after reset, so its output stays invalid until every word is rewritten
  always_ff @(posedge clk) begin
    if (rst) begin
      line_write <= '0;
      line_fill  <= '0;
      line_ready <= 1'b0;
    end else begin
      line_write <= line_write + 1'b1;
      if (!line_fill[ROW_BITS]) line_fill <= line_fill + 1'b1;
      line_ready <= line_fill[ROW_BITS];
    end
  end

  logic                 delayed_valid;
  logic [MARK_BITS-1:0] delayed_beat;

  assign delayed_valid = line_ready && line_q[LINE_BITS-1];
  assign delayed_beat  = line_q[SMP_BITS +: MARK_BITS];

  // event arithmetic
  logic                  event_valid;
  logic [BEAT_BITS-1:0]  event_beat;
  logic [LANE_BITS-1:0]  event_offset;
  logic [PHASE_BITS-1:0] event_phase;
  logic [STAMP_BITS-1:0] event_coarse;
  logic [GEN_BITS-1:0]   event_gen;

  logic [10:0]           pretrigger_q;
  logic [BEAT_BITS+LANE_BITS-1:0] trigger_sample, window_sample;

  always_comb begin
    if (ADCS_PER_CHANNEL == 1) trigger_sample = (BEAT_BITS+LANE_BITS)'(evt_coarse);
    else                       trigger_sample = (BEAT_BITS+LANE_BITS)'({evt_coarse, evt_fine[FINE_BITS-1]});
    window_sample = trigger_sample - (BEAT_BITS+LANE_BITS)'(pretrigger_q);
  end

  always_ff @(posedge clk) begin
    pretrigger_q <= (pretrigger > 11'(WINDOW)) ? 11'(WINDOW) : pretrigger;
    event_beat   <= window_sample[LANE_BITS +: BEAT_BITS];
    event_offset <= window_sample[LANE_BITS-1:0];
    event_phase  <= PHASE_BITS'(PHASES - 1) - evt_fine[PHASE_TOP -: PHASE_BITS];
    event_coarse <= evt_coarse;
    event_gen    <= evt_gen;
  end

  always_ff @(posedge clk) begin
    if (rst) event_valid <= 1'b0;
    else     event_valid <= evt_valid;
  end

  // pending windows, in start order
  typedef struct packed {
    logic                  slot;
    logic                  buffer;
    logic [PHASE_BITS-1:0] phase;
    logic [LANE_BITS-1:0]  offset;
    logic [MARK_BITS-1:0]  mark;
  } pending_t;

  pending_t                     queue [QUEUE_DEPTH];
  logic [$clog2(QUEUE_DEPTH):0] queue_count;
  logic [$clog2(QUEUE_DEPTH)-1:0] queue_head, queue_tail;
  logic                         queue_push, queue_pop, queue_drop;
  pending_t                     queue_entry, head;
  logic                         head_due;
  logic signed [MARK_BITS-1:0]  head_lead;

  assign head      = queue[queue_head];
  assign head_lead = $signed(head.mark - delayed_beat);
  assign head_due  = queue_count != 0 && delayed_valid && head_lead == 0;
  assign queue_drop = queue_count != 0 && delayed_valid && head_lead < 0;
  assign queue_pop = head_due || queue_drop;

  // acquisition state
  typedef enum logic [1:0] { FILLING, DRAINING, MERGING, EMPTY } buffer_state_t;

  buffer_state_t [1:0] state;
  logic [1:0]          dirty;
  logic [1:0][3:0]     outstanding;
  logic [1:0][2:0]     reservations;
  logic [1:0][BEAT_BITS-1:0] busy_until;
  logic                active;
  logic                closed, forced;
  logic                halt_seen, rearm_pending, rearm_recovery, recovered_pending;
  logic [1:0]          clear_pending;
  logic                run_q;
  logic [31:0]         interval_count;
  merge_info_t         fill_info;

  logic [15:0] count_limit;
  logic        stopped, accept_open, event_late;
  logic [1:0]  slot_free, free_by_busy, free_by_last;
  logic        late_next, accept_last, slot_last;
  logic        accept, decline;
  logic        chosen_slot;
  logic [1:0]  done_slot;
  logic        swap, clear_start;
  logic        live, live_q, holding, hold_start;

  assign count_limit = (trigger_count == 0) ? 16'd1 : trigger_count;
  assign halted      = halt || halt_seen;
  assign stopped     = halted || clearing;
  assign flush       = stopped;
  assign live        = run && !stopped;
  assign running     = live;

  // a window that starts less than four beats ahead of the delay line would lose its first words, so its event is declined
  assign late_next   = !delayed_valid || $signed(event_beat[MARK_BITS-1:0] + 1'b1 - delayed_beat) < 4;
  // a buffer takes no event in its acq_open cycle, because its generation is latched at the end of that cycle
  assign accept_open = live && live_q && !acq_open && !closed && !holding;

  // a slot left idle for 2^11 cycles is free whatever its old reservation, because the beat compare wraps after 2^38
  logic [11:0] slot_idle [2];

  // the slot test is made a cycle ahead, and the slot taken by the decision just made is tested against its new reservation
  logic                  decide_valid;
  logic [BEAT_BITS-1:0]  decide_beat;
  logic [LANE_BITS-1:0]  decide_offset;
  logic [PHASE_BITS-1:0] decide_phase;
  logic [STAMP_BITS-1:0] decide_coarse;
  logic                  decide_current;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      free_by_busy[s] <= slot_idle[s][11] || $signed(event_beat - busy_until[s] - 1'b1) >= 0;
      free_by_last[s] <= $signed(event_beat - decide_beat - BEAT_BITS'(BUSY_SPAN) - 1'b1) >= 0;
    end
    event_late    <= late_next;
    decide_beat   <= event_beat;
    decide_offset <= event_offset;
    decide_phase  <= event_phase;
    decide_coarse <= event_coarse;
    decide_current <= event_gen == (acq_open ? cal_next_gen : fill_info.generation);
    accept_last   <= accept;
    slot_last     <= chosen_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) decide_valid <= 1'b0;
    else     decide_valid <= event_valid;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_free[s] = (accept_last && slot_last == 1'(s)) ? free_by_last[s] : free_by_busy[s];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst || stopped)                       slot_idle[s] <= 12'h800;
      else if (accept && chosen_slot == 1'(s))  slot_idle[s] <= '0;
      else if (reservations[s] == 0 && !slot_idle[s][11]) slot_idle[s] <= slot_idle[s] + 1'b1;
    end
  end

  assign chosen_slot = !slot_free[0];
  assign accept  = decide_valid && accept_open && decide_current && !event_late && (slot_free != 2'b00) &&
                   queue_count != ($clog2(QUEUE_DEPTH)+1)'(QUEUE_DEPTH);
  assign decline = decide_valid && !accept;

  // a decline in the cycle of a swap was decided on the closed buffer and stays with it
  logic [15:0] declined_next;
  logic        saturated_next;

  assign declined_next  = fill_info.declined + 16'(decline && fill_info.declined != '1);
  assign saturated_next = fill_info.declined_saturated || (decline && fill_info.declined == '1);

  assign queue_entry = {chosen_slot, active, decide_phase, decide_offset, decide_beat[MARK_BITS-1:0] + 1'b1};
  assign queue_push  = accept;

  // windows of the pending queue that are dropped unopened count as done
  always_comb begin
    done_slot = window_done;
    if (queue_drop) done_slot[head.slot] = 1'b1;
  end

  // opening
  always_ff @(posedge clk) begin
    stream_data <= line_q[SMP_BITS-1:0];
    open_slot   <= head.slot;
    open_phase  <= head.phase;
    open_offset <= head.offset;
    open_buffer <= head.buffer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= head_due && !stopped;
    end
  end

  // queue
  always_ff @(posedge clk) begin
    if (queue_push) queue[queue_tail] <= queue_entry;
  end

  always_ff @(posedge clk) begin
    if (rst || stopped) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_tail <= queue_tail + 1'b1;
      if (queue_pop)  queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + ($clog2(QUEUE_DEPTH)+1)'(queue_push) - ($clog2(QUEUE_DEPTH)+1)'(queue_pop);
    end
  end

  // swap and merge hand-over
  assign swap = !stopped && !discard && !holding && closed && state[!active] == EMPTY &&
                interval_count >= frame_interval;

  assign clear_start = discard || (rearm_pending && !halt);

  always_ff @(posedge clk) begin
    if (rst) begin
      state             <= {EMPTY, FILLING};
      dirty             <= 2'b11;
      clear_pending     <= 2'b11;
      clearing          <= 1'b1;
      outstanding       <= '0;
      reservations      <= '0;
      busy_until        <= '0;
      active            <= 1'b0;
      closed            <= 1'b0;
      forced            <= 1'b0;
      halt_seen         <= 1'b0;
      rearm_pending     <= 1'b0;
      rearm_recovery    <= 1'b0;
      recovered_pending <= 1'b0;
      run_q             <= 1'b0;
      interval_count    <= '0;
      fill_info         <= '0;
      merge_request     <= 1'b0;
      merge_buffer      <= 1'b0;
      merge_discard     <= 1'b0;
      merge_info        <= '0;
      accepted_total    <= '0;
      declined_total    <= '0;
    end else begin
      run_q <= run;
      if (interval_count != '1) interval_count <= interval_count + 1'b1;

      // totals
      if (run && !run_q) begin
        accepted_total <= '0;
        declined_total <= '0;
      end else begin
        if (accept && accepted_total != '1) accepted_total <= accepted_total + 1'b1;
        if (decline && declined_total != '1) declined_total <= declined_total + 1'b1;
      end

      // decisions on the active buffer
      if (accept) begin
        fill_info.accepted <= fill_info.accepted + 1'b1;
        if (fill_info.accepted == 0) fill_info.first_coarse <= decide_coarse;
        if (fill_info.accepted + 1'b1 >= count_limit) closed <= 1'b1;
        busy_until[chosen_slot] <= decide_beat + BEAT_BITS'(BUSY_SPAN);
        dirty[active] <= 1'b1;
      end
      if (decline) begin
        fill_info.declined           <= declined_next;
        fill_info.declined_saturated <= saturated_next;
      end
      if (force_close && fill_info.accepted != 0 && !closed) begin
        closed <= 1'b1;
        forced <= 1'b1;
      end
      if (!closed && fill_info.accepted != 0 && fill_info.accepted >= count_limit) closed <= 1'b1;

      // windows in flight
      for (int s = 0; s < 2; s++) begin
        reservations[s] <= reservations[s] + 3'(accept && chosen_slot == 1'(s)) - 3'(done_slot[s]);
      end
      for (int u = 0; u < 2; u++) begin
        outstanding[u] <= outstanding[u] + 4'(accept && active == 1'(u))
                                         - 4'(window_done[0] && window_done_buffer[0] == 1'(u))
                                         - 4'(window_done[1] && window_done_buffer[1] == 1'(u))
                                         - 4'(queue_drop && head.buffer == 1'(u));
      end

      if (swap) begin
        merge_info                    <= fill_info;
        merge_info.declined           <= declined_next;
        merge_info.declined_saturated <= saturated_next;
        merge_info.forced             <= forced;
        merge_info.recovered  <= recovered_pending;
        recovered_pending     <= 1'b0;
        fill_info             <= '0;
        closed                <= 1'b0;
        forced                <= 1'b0;
        interval_count        <= '0;
        state[active]         <= DRAINING;
        state[!active]        <= FILLING;
        active                <= !active;
      end

      // a closed buffer is merged once its last window has written its last word
      for (int u = 0; u < 2; u++) begin
        if (state[u] == DRAINING && outstanding[u] == 0 && !merge_request && !stopped) begin
          state[u]      <= MERGING;
          merge_request <= 1'b1;
          merge_buffer  <= 1'(u);
          merge_discard <= 1'b0;
        end
      end

      if (merge_done && merge_request) begin
        merge_request               <= 1'b0;
        state[merge_buffer]         <= (merge_buffer == active) ? FILLING : EMPTY;
        dirty[merge_buffer]         <= 1'b0;
        clear_pending[merge_buffer] <= 1'b0;
      end

      // halt, discard and rearm
      if (halt) halt_seen <= 1'b1;
      if (rearm) begin
        rearm_pending  <= 1'b1;
        rearm_recovery <= recovery;
      end

      if (clear_start) begin
        clearing          <= 1'b1;
        clear_pending     <= dirty;
        halt_seen         <= 1'b0;
        rearm_pending     <= 1'b0;
        if (rearm_pending && rearm_recovery) recovered_pending <= 1'b1;
        fill_info         <= '0;
        closed            <= 1'b0;
        forced            <= 1'b0;
        outstanding       <= '0;
        reservations      <= '0;
      end else if (clearing) begin
        outstanding  <= '0;
        reservations <= '0;
        if (!merge_request) begin
          if (clear_pending != 2'b00) begin
            merge_request <= 1'b1;
            merge_buffer  <= !clear_pending[0];
            merge_discard <= 1'b1;
          end else begin
            clearing       <= 1'b0;
            state[active]  <= FILLING;
            state[!active] <= EMPTY;
            interval_count <= '0;
          end
        end
      end else if (halted) begin
        outstanding  <= '0;
        reservations <= '0;
      end

      if (acq_open) fill_info.generation <= cal_next_gen;
    end
  end

  // retrim hold
  assign hold_start = acq_open || (fill_info.accepted == 0 && !accept && state[!active] == EMPTY &&
                                   !merge_request && frame_idle);

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q   <= 1'b0;
      acq_open <= 1'b0;
      holding  <= 1'b0;
      acq_held <= 1'b0;
    end else begin
      live_q   <= live;
      acq_open <= swap || (live && !live_q);

      if (!cal_hold || rearm) holding <= 1'b0;
      else if (hold_start)    holding <= 1'b1;

      acq_held <= holding && cal_hold && state[!active] == EMPTY && !merge_request && frame_idle;
    end
  end

  assign buffer_triggers = fill_info.accepted;
  assign active_buffer   = active;
  assign slot_busy       = {reservations[1] != 0, reservations[0] != 0};

endmodule
