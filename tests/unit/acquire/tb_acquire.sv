`timescale 1ns / 1ps

module tb_acquire;
  import ets_pkg::*;
  import ets_variant_pkg::*;

  localparam int R = WINDOW_CYCLES / BANKS;
  localparam int BUSY_SPAN = 1 + SKEW_MAX + WINDOW_CYCLES - 1 + RMW_LATENCY;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  logic                    smp_valid;
  logic [STAMP_BITS-1:0]   smp_stamp;
  logic [SMP_BITS-1:0]     smp_data;
  logic                    evt_valid, evt_source;
  logic [STAMP_BITS-1:0]   evt_coarse;
  logic [FINE_BITS-1:0]    evt_fine;
  logic [CODE_BITS-1:0]    evt_code;
  logic                    run;
  logic [15:0]             trigger_count;
  logic [31:0]             frame_interval;
  logic [10:0]             pretrigger;
  logic [ADCS-1:0][15:0]   gain, offset;
  logic                    force_close, discard, halt, rearm;
  logic                    recovery = 1'b1;
  logic [GEN_BITS-1:0]     evt_gen = '0;
  logic [GEN_BITS-1:0]     cal_next_gen;
  logic                    cal_hold = 1'b0;
  logic                    frame_idle;
  logic                    acq_open, acq_held;
  logic                    merge_request, merge_buffer, merge_discard, merge_done;
  merge_info_t             merge_info;
  logic [CHANNELS-1:0]     mrg_rd_en, mrg_clr_en;
  logic [CHANNELS-1:0][ROW_BITS-1:0] mrg_row, mrg_clr_row;
  logic [CHANNELS-1:0][BANKS-1:0][LANES-1:0][RECORD_BITS-1:0] mrg_rd_data;
  logic [31:0]             accepted_total, declined_total;
  logic [15:0]             buffer_triggers;
  logic [1:0]              slot_busy;
  logic                    active_buffer, clearing, running, halted;

  ets_acquire dut (.*);

  int errors = 0;
  int frames = 0;
  int discards = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // waveform and correction
  function automatic int raw_sample(input int adc, input longint edge_number);
    longint u;
    u = edge_number + 64'd1000003 * adc;
    return int'((u * 37 + ((((u + adc) * 64'd2654435761) % (64'd1 << 32)) >> 16)) % 4096);
  endfunction

  function automatic int corrected(input int adc, input longint edge_number);
    longint value;
    value = (longint'(raw_sample(adc, edge_number)) * longint'(gain[adc])) >>> 14;
    value = value + longint'($signed(offset[adc]));
    if (value < 0) value = 0;
    if (value > 4095) value = 4095;
    return int'(value);
  endfunction

  function automatic int channel_value(input int channel, input longint index);
    if (ADCS_PER_CHANNEL == 1) return corrected(channel, index);
    return corrected(2 * channel + int'(index & 1), index >>> 1);
  endfunction

  // sample stream, two encode edges per beat
  longint stamp_now = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_now <= 0;
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= 1'b1;
      smp_stamp <= STAMP_BITS'(stamp_now);
      for (int a = 0; a < ADCS; a++) begin
        for (int l = 0; l < 2; l++) begin
          smp_data[(2*a+l)*SAMPLE_BITS +: SAMPLE_BITS] <= SAMPLE_BITS'(raw_sample(a, stamp_now + l));
        end
      end
      stamp_now <= stamp_now + 2;
    end
  end

  // expected bins per buffer
  longint expected_sum   [2][CHANNELS][BINS];
  int     expected_count [2][CHANNELS][BINS];
  int     expected_min   [2][CHANNELS][BINS];
  int     expected_max   [2][CHANNELS][BINS];
  int     expected_accepted [2];

  task automatic clear_expected(input int buffer);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < BINS; b++) begin
        expected_sum[buffer][c][b]   = 0;
        expected_count[buffer][c][b] = 0;
        expected_min[buffer][c][b]   = 4095;
        expected_max[buffer][c][b]   = 0;
      end
    end
    expected_accepted[buffer] = 0;
  endtask

  task automatic add_window(input int buffer, input longint coarse, input int fine);
    longint t, start;
    int phase;
    if (ADCS_PER_CHANNEL == 1) begin
      t = coarse;
      phase = (fine >> 4) & 15;
    end else begin
      t = 2 * coarse + ((fine >> 7) & 1);
      phase = (fine >> 4) & 7;
    end
    start = t - longint'(pretrigger);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int j = 0; j < WINDOW; j++) begin
        int b, y;
        b = PHASES * j + (PHASES - 1 - phase);
        y = channel_value(c, start + j);
        expected_sum[buffer][c][b]   += y;
        expected_count[buffer][c][b] += 1;
        if (y < expected_min[buffer][c][b]) expected_min[buffer][c][b] = y;
        if (y > expected_max[buffer][c][b]) expected_max[buffer][c][b] = y;
      end
    end
    expected_accepted[buffer]++;
  endtask

  function automatic logic [RECORD_BITS-1:0] expected_record(input int buffer, input int channel, input int bin);
    if (expected_count[buffer][channel][bin] == 0) return '0;
    return {4'b0000, 12'(expected_max[buffer][channel][bin]), ~12'(expected_min[buffer][channel][bin]),
            16'(expected_count[buffer][channel][bin]), 28'(expected_sum[buffer][channel][bin])};
  endfunction

  // events in flight to the decision, and the slot rule kept by the testbench
  longint event_coarse_queue [$];
  int     event_fine_queue [$];
  longint busy_until [2] = '{-1000, -1000};
  int     accepted_events = 0;
  int     declined_events = 0;
  int     slot_skews [64];
  int     opened = 0;

  // table generations as the trigger unit keeps them: an armed shadow is loaded at acq_open, and an event
  // carries the generation of the table in place when it reaches the core
  logic [GEN_BITS-1:0] table_gen = '0;
  logic [GEN_BITS-1:0] shadow_gen = '0;
  logic                shadow_armed = 1'b0;
  logic [GEN_BITS-1:0] buffer_gen [2] = '{'0, '0};
  int                  event_gen_queue [$];
  int                  stale_declined = 0;

  assign cal_next_gen = shadow_armed ? shadow_gen : table_gen;

  always @(posedge clk) begin
    if (acq_open) begin
      buffer_gen[active_buffer] <= cal_next_gen;
      if (shadow_armed) begin
        table_gen    <= shadow_gen;
        shadow_armed <= 1'b0;
      end
    end
  end

  task automatic trigger(input longint coarse, input int fine);
    while (stamp_now < coarse + 2) @(posedge clk);
    @(negedge clk);
    evt_valid  = 1'b1;
    evt_coarse = STAMP_BITS'(coarse);
    evt_fine   = FINE_BITS'(fine);
    event_coarse_queue.push_back(coarse);
    event_fine_queue.push_back(fine);
    evt_gen = table_gen;
    event_gen_queue.push_back(int'(table_gen));
    @(negedge clk);
    evt_valid = 1'b0;
  endtask

  // events on consecutive cycles, as the event FIFO can deliver them after its crossing
  task automatic trigger_burst(input longint coarse, input int count, input int step, input int fine);
    while (stamp_now < coarse + 2) @(posedge clk);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      evt_valid  = 1'b1;
      evt_coarse = STAMP_BITS'(coarse + n * step);
      evt_fine   = FINE_BITS'(fine);
      event_coarse_queue.push_back(coarse + n * step);
      event_fine_queue.push_back(fine);
      evt_gen = table_gen;
      event_gen_queue.push_back(int'(table_gen));
    end
    @(negedge clk);
    evt_valid = 1'b0;
  endtask

  // lead of a window start over the delayed stream, which trails the sample input by the correction (3 cycles)
  // and DELAY_CYCLES; the figure is exact to a few cycles of pipeline, so only leads clear of the 4-beat
  // limit by LEAD_MARGIN are checked
  localparam int LEAD_MARGIN = 16;
  int late_declined = 0;

  always @(posedge clk) begin
    if (!rst && dut.sequencer.decide_valid) begin
      longint coarse, beat, t, lead;
      int fine, generation;
      bit free, early, late, current;
      coarse = event_coarse_queue.pop_front();
      fine = event_fine_queue.pop_front();
      generation = event_gen_queue.pop_front();
      current = generation == int'(buffer_gen[active_buffer]);
      if (!current && dut.sequencer.accept)
        fail($sformatf("event at %0d of generation %0d accepted by a buffer of generation %0d", coarse,
                       generation, buffer_gen[active_buffer]));
      if (!current && !dut.sequencer.accept) stale_declined++;
      t = (ADCS_PER_CHANNEL == 1) ? coarse : 2 * coarse + ((fine >> 7) & 1);
      beat = (t - longint'(pretrigger)) >>> $clog2(LANES);
      lead = beat - (stamp_now / 2 - DELAY_CYCLES - 3);
      early = lead >= 4 + LEAD_MARGIN;
      late  = lead < 4 - LEAD_MARGIN;
      if (late && dut.sequencer.accept)
        fail($sformatf("event at %0d accepted with its window start %0d beats ahead of the delayed stream",
                       coarse, lead));
      if (late) late_declined++;
      free = busy_until[0] < beat || busy_until[1] < beat;
      if (dut.sequencer.accept) begin
        int slot;
        slot = (busy_until[0] < beat) ? 0 : 1;
        if (!free) fail($sformatf("event at %0d accepted with both slots reserved", coarse));
        if (dut.sequencer.chosen_slot != 1'(slot)) fail($sformatf("event at %0d took slot %0d, expected %0d", coarse, dut.sequencer.chosen_slot, slot));
        busy_until[slot] = beat + BUSY_SPAN;
        add_window(int'(dut.sequencer.active), coarse, fine);
        accepted_events++;
      end else begin
        if (free && dut.sequencer.accept_open && early && current && dut.sequencer.queue_count != 8)
          fail($sformatf("event at %0d declined with a free slot and its window start %0d beats ahead of the delayed stream",
                         coarse, lead));
        declined_events++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && dut.accumulator.open_valid) begin
      if (opened < 64) slot_skews[opened] = int'(dut.accumulator.open_skew);
      opened++;
    end
  end

  // merger stand-in, reads and clears every row of the closed buffer
  merge_info_t last_info;
  logic        merging = 1'b0;

  assign frame_idle = !merging;

  int          last_buffer;
  logic [CHANNELS*BANKS*LANES*RECORD_BITS-1:0] read_flat;

  assign read_flat = mrg_rd_data;
  logic        expect_recovered = 1'b0;

  task automatic merge_buffer_rows();
    int buffer;
    bit compare;
    buffer = int'(merge_buffer);
    compare = !merge_discard;
    merging = 1'b1;
    last_info = merge_info;
    if (compare && merge_info.generation != buffer_gen[buffer])
      fail($sformatf("buffer %0d closed with generation %0d, opened with %0d", buffer, merge_info.generation,
                     buffer_gen[buffer]));
    last_buffer = buffer;
    if (compare && merge_info.accepted != 16'(expected_accepted[buffer]))
      fail($sformatf("buffer %0d closed with %0d triggers, expected %0d", buffer, merge_info.accepted, expected_accepted[buffer]));
    for (int row = 0; row < ROWS_PER_BANK + 2; row++) begin
      @(negedge clk);
      mrg_rd_en  = (row < ROWS_PER_BANK) ? '1 : '0;
      mrg_row    = {CHANNELS{ROW_BITS'(row)}};
      mrg_clr_en = (row >= 2) ? '1 : '0;
      mrg_clr_row = {CHANNELS{ROW_BITS'(row - 2)}};
      if (row >= 2 && compare && !halt) begin
        int r;
        r = row - 2;
        for (int c = 0; c < CHANNELS; c++) begin
          for (int b = 0; b < BANKS; b++) begin
            for (int m = 0; m < LANES; m++) begin
              int k, p, bin;
              logic [RECORD_BITS-1:0] record;
              k = 4 * (r % R) + b;
              p = r / R;
              bin = PHASES * (LANES * k + m) + p;
              record = read_flat[((c * BANKS + b) * LANES + m) * RECORD_BITS +: RECORD_BITS];
              if (record !== expected_record(buffer, c, bin)) begin
                if (errors < 20)
                  fail($sformatf("buffer %0d channel %0d bin %0d: %h, expected %h", buffer, c, bin,
                                 record, expected_record(buffer, c, bin)));
                else errors++;
              end
            end
          end
        end
      end
    end
    @(negedge clk);
    mrg_rd_en  = '0;
    mrg_clr_en = '0;
    merge_done = 1'b1;
    @(negedge clk);
    merge_done = 1'b0;
    merging = 1'b0;
    clear_expected(buffer);
    if (compare) frames++;
    else discards++;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    mrg_rd_en = '0;
    mrg_clr_en = '0;
    mrg_row = '0;
    mrg_clr_row = '0;
    merge_done = 1'b0;
    forever begin
      @(negedge clk);
      if (!rst && merge_request) merge_buffer_rows();
    end
  end

  // checks on frame hand-over
  task automatic wait_frames(input int count);
    int target;
    target = frames + count;
    fork
      begin
        while (frames < target) @(posedge clk);
      end
      begin
        repeat (200000) @(posedge clk);
        fail($sformatf("timed out waiting for frame %0d", target));
      end
    join_any
    disable fork;
  endtask

  task automatic wait_idle();
    repeat (20) @(posedge clk);
    while (clearing || merge_request || slot_busy != 2'b00) @(posedge clk);
    repeat (20) @(posedge clk);
  endtask

  // every window but the second is expected to open with skew 0
  task automatic check_skews(input string name, input int count, input int second);
    if (opened != count) begin
      fail($sformatf("%s: %0d windows opened, expected %0d", name, opened, count));
    end else begin
      for (int n = 0; n < count; n++) begin
        if (slot_skews[n] != ((n == 1) ? second : 0))
          fail($sformatf("%s: window %0d skew %0d, expected %0d", name, n, slot_skews[n], (n == 1) ? second : 0));
      end
    end
    opened = 0;
  endtask

  // window start w0 in beats maps to a coarse time with PRETRIGGER 0 and fine below one half cycle
  function automatic longint coarse_of(input longint base, input longint beat);
    return base + 2 * beat;
  endfunction

  longint base;
  int     accepted_before, declined_before;

  initial begin
    evt_valid = 1'b0;
    evt_source = 1'b0;
    evt_code = '0;
    evt_coarse = '0;
    evt_fine = '0;
    run = 1'b0;
    trigger_count = 16'd2;
    frame_interval = 32'd0;
    pretrigger = 11'd0;
    gain = {16'h4000, 16'h3000, 16'h5000, 16'h4000};
    offset = {16'h0000, 16'd40, 16'h0000, 16'hFF00};
    force_close = 1'b0;
    discard = 1'b0;
    halt = 1'b0;
    rearm = 1'b0;
    for (int u = 0; u < 2; u++) clear_expected(u);

    repeat (5) @(posedge clk);
    rst = 1'b0;
    repeat (600) @(posedge clk);
    wait_idle();
    if (discards != 2) fail($sformatf("%0d buffers cleared after reset, expected 2", discards));
    if ($isunknown({merge_request, merge_buffer, merge_discard, merge_info, accepted_total, declined_total,
                    buffer_triggers, slot_busy, active_buffer, clearing, running, halted}))
      fail("unknown control output after reset");
    run = 1'b1;
    @(posedge clk);

    // stale read at D = 3 in the model, the second window must take skew 2
    base = stamp_now + 64;
    trigger(coarse_of(base, 0), 8'h30);
    trigger(coarse_of(base, 3), 8'h30);
    wait_frames(1);
    check_skews("pair at distance 3", 2, 2);

    // both windows on one bank at D = 8, skew 1
    wait_idle();
    base = stamp_now + 64;
    trigger(coarse_of(base, 0), 8'h50);
    trigger(coarse_of(base, 8), 8'h50);
    wait_frames(1);
    check_skews("pair at distance 8", 2, 1);

    // D = 7 needs no skew
    wait_idle();
    base = stamp_now + 64;
    trigger(coarse_of(base, 0), 8'h10);
    trigger(coarse_of(base, 7), 8'hF0);
    wait_frames(1);
    check_skews("pair at distance 7", 2, 0);

    // three events on consecutive cycles, the second takes slot 1 against the reservation just made and the third is declined
    wait_idle();
    base = stamp_now + 64;
    declined_before = declined_events;
    trigger_burst(coarse_of(base, 0), 3, 10, 8'hC0);
    wait_frames(1);
    if (declined_events != declined_before + 1) fail("burst of three did not decline exactly one");
    if (last_info.declined != 16'd1) fail($sformatf("burst frame counts %0d declined, expected 1", last_info.declined));
    check_skews("burst", 2, 0);

    // slot reuse: slot 0 is reserved up to beat BUSY_SPAN, so a third trigger there is declined and one at BUSY_SPAN + 2 is taken
    wait_idle();
    trigger_count = 16'd3;
    base = stamp_now + 64;
    declined_before = declined_events;
    trigger(coarse_of(base, 0), 8'h20);
    trigger(coarse_of(base, 5), 8'hA0);
    trigger(coarse_of(base, BUSY_SPAN), 8'h60);
    trigger(coarse_of(base, BUSY_SPAN + 2), 8'h60);
    wait_frames(1);
    if (declined_events != declined_before + 1) fail("trigger on a reserved slot was not declined");
    if (last_info.declined != 16'd1) fail($sformatf("frame counts %0d declined, expected 1", last_info.declined));

    // one beat past the reservation the slot is free again
    wait_idle();
    base = stamp_now + 64;
    trigger(coarse_of(base, 0), 8'h20);
    trigger(coarse_of(base, 5), 8'hA0);
    trigger(coarse_of(base, BUSY_SPAN + 1), 8'h60);
    wait_frames(1);
    check_skews("slot reuse", 6, 0);

    // both windows are still pending when the buffer swaps, so the merge must wait for the last write
    wait_idle();
    trigger_count = 16'd2;
    base = stamp_now + 64;
    trigger(coarse_of(base, 0), 8'h70);
    trigger(coarse_of(base, 21), 8'h70);
    wait_frames(1);
    opened = 0;

    // events after the count are declined until the swap
    wait_idle();
    trigger_count = 16'd1;
    frame_interval = 32'd4000;
    base = stamp_now + 64;
    trigger(coarse_of(base, 0), 8'h40);
    trigger(coarse_of(base, 200), 8'h40);
    trigger(coarse_of(base, 400), 8'h40);
    wait_frames(1);
    if (last_info.accepted != 16'd1 || last_info.declined != 16'd2)
      fail($sformatf("closed frame %0d accepted %0d declined, expected 1 and 2", last_info.accepted, last_info.declined));
    frame_interval = 32'd0;
    trigger(stamp_now + 64, 8'h40);
    wait_frames(1);
    if (last_info.accepted != 16'd1 || last_info.declined != 16'd0)
      fail($sformatf("next frame %0d accepted %0d declined, expected 1 and 0", last_info.accepted, last_info.declined));
    opened = 0;

    // force close with one trigger
    wait_idle();
    trigger_count = 16'd100;
    base = stamp_now + 64;
    trigger(coarse_of(base, 0), 8'h90);
    repeat (700) @(posedge clk);
    @(negedge clk);
    force_close = 1'b1;
    @(negedge clk);
    force_close = 1'b0;
    wait_frames(1);
    if (!last_info.forced || last_info.accepted != 16'd1) fail("forced frame not marked or miscounted");

    // halt with windows in flight, then rearm, the next frame is marked recovered
    wait_idle();
    base = stamp_now + 64;
    trigger(coarse_of(base, 0), 8'h90);
    trigger(coarse_of(base, 50), 8'h10);
    repeat (560) @(posedge clk);
    @(negedge clk);
    halt = 1'b1;
    accepted_before = accepted_events;
    trigger(stamp_now + 64, 8'h10);
    repeat (100) @(posedge clk);
    @(negedge clk);
    halt = 1'b0;
    for (int u = 0; u < 2; u++) clear_expected(u);
    busy_until = '{-1000, -1000};
    if (accepted_events != accepted_before) fail("trigger accepted while halted");
    repeat (20) @(posedge clk);
    @(negedge clk);
    rearm = 1'b1;
    @(negedge clk);
    rearm = 1'b0;
    wait_idle();
    trigger_count = 16'd1;
    trigger(stamp_now + 64, 8'h30);
    wait_frames(1);
    if (!last_info.recovered) fail("first frame after rearm not marked recovered");
    opened = 0;

    // discard drops the active buffer and its counts
    wait_idle();
    trigger_count = 16'd50;
    base = stamp_now + 64;
    trigger(coarse_of(base, 0), 8'h10);
    trigger(coarse_of(base, 9), 8'h20);
    wait_idle();
    if (buffer_triggers != 16'd2) fail($sformatf("BUFFER_TRIGGERS %0d before discard, expected 2", buffer_triggers));
    @(negedge clk);
    discard = 1'b1;
    @(negedge clk);
    discard = 1'b0;
    wait_idle();
    if (buffer_triggers != 16'd0) fail("BUFFER_TRIGGERS not cleared by discard");
    trigger_count = 16'd1;
    trigger(stamp_now + 64, 8'h20);
    wait_frames(1);
    opened = 0;

    // halt in the middle of a merge, the merge still clears its buffer
    wait_idle();
    trigger(stamp_now + 64, 8'h50);
    while (!merge_request) @(posedge clk);
    repeat (200) @(posedge clk);
    @(negedge clk);
    halt = 1'b1;
    while (merge_request) @(posedge clk);
    repeat (50) @(posedge clk);
    @(negedge clk);
    halt = 1'b0;
    for (int u = 0; u < 2; u++) clear_expected(u);
    busy_until = '{-1000, -1000};
    @(negedge clk);
    rearm = 1'b1;
    @(negedge clk);
    rearm = 1'b0;
    wait_idle();
    trigger(stamp_now + 64, 8'h60);
    wait_frames(1);
    if (!last_info.recovered) fail("frame after a halted merge not marked recovered");
    opened = 0;

    // windows that start PRETRIGGER = WINDOW samples before their trigger lie well inside the delay line,
    // and an event older than the delay line is declined
    wait_idle();
    trigger_count = 16'd3;
    pretrigger = 11'(WINDOW);
    accepted_before = accepted_events;
    declined_before = late_declined;
    base = stamp_now + 64;
    trigger(coarse_of(base, 0), 8'h80);
    trigger(coarse_of(base, 3 * WINDOW_CYCLES), 8'h30);
    trigger(stamp_now - 2 * (DELAY_CYCLES + 64), 8'h30);
    trigger(coarse_of(base, 6 * WINDOW_CYCLES), 8'hE0);
    wait_frames(1);
    if (accepted_events != accepted_before + 3 || last_info.accepted != 16'd3)
      fail($sformatf("%0d of 3 windows at the largest PRETRIGGER accepted", accepted_events - accepted_before));
    if (late_declined != declined_before + 1) fail("event older than the delay line not seen as late");
    if (last_info.declined != 16'd1)
      fail($sformatf("frame at the largest PRETRIGGER counts %0d declined, expected 1", last_info.declined));
    opened = 0;

    // a table change at a swap under a burst of one event every two cycles: the closed buffer keeps its
    // generation, events timed with the old table and decided after the swap are declined, and the first
    // event of the new table is taken
    wait_idle();
    trigger_count = 16'd1;
    pretrigger = 11'd0;
    frame_interval = 32'd2000;
    trigger(stamp_now + 64, 8'h40);
    while (!acq_open) @(posedge clk);
    base = stamp_now;
    trigger(stamp_now + 64, 8'h50);
    @(negedge clk);
    shadow_gen   = table_gen + 8'd101;
    shadow_armed = 1'b1;
    declined_before = stale_declined;
    accepted_before = accepted_events;
    while (stamp_now < base + 2 * 1900) @(posedge clk);
    trigger_burst(stamp_now + 4, 160, 2, 8'h60);
    frame_interval = 32'd0;
    wait_frames(2);
    if (shadow_armed || table_gen != shadow_gen) fail("shadow not loaded at the swap");
    if (stale_declined == declined_before) fail("no event of the old table was decided after the swap");
    if (accepted_events != accepted_before + 2)
      fail($sformatf("%0d events accepted across the table change, expected 2", accepted_events - accepted_before));
    if (last_info.generation != shadow_gen)
      fail($sformatf("buffer after the table change has generation %0d, expected %0d", last_info.generation,
                     shadow_gen));
    opened = 0;

    // random phases, lane offsets and gaps at and beyond the rated trigger rate
    wait_idle();
    trigger_count = 16'd6;
    pretrigger = 11'(WINDOW / 2 + 37);
    base = stamp_now + 64;
    begin
      longint beat;
      beat = 0;
      for (int n = 0; n < 60; n++) begin
        trigger(coarse_of(base, beat) + longint'($urandom % 2), int'($urandom) & 8'hFF);
        beat += 3 + $urandom % (n % 3 == 0 ? 12 : 90);
      end
    end
    repeat (3000) @(posedge clk);
    @(negedge clk);
    force_close = 1'b1;
    @(negedge clk);
    force_close = 1'b0;
    wait_idle();

    $display("%0d frames, %0d clears, %0d accepted, %0d declined", frames, discards, accepted_events, declined_events);
    if (accepted_total != 32'(accepted_events)) fail($sformatf("ACCEPTED_TOTAL %0d, expected %0d", accepted_total, accepted_events));
    if (errors == 0) $display("PASSED");
    else $display("FAILED with %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAILED: time-out");
    $finish;
  end

endmodule
