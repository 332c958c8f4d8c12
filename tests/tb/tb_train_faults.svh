  // receiver probes
  // the starts that ADC_RX_STATUS[7:4] counts and the steps of each training are probed only to place a
  // fault at a step. what a case requires is judged at the ADC model, the registers and the frames
  real  start_time [$];
  real  sweep_entry = -1.0;
  real  check_entry = -1.0;
  real  wait_entry = -1.0;
  real  replay_rise = -1.0;
  real  replay_fall = -1.0;
  int   bit_resets = 0;
  bit   watch_on = 1'b0;
  int   sweeps_watched = 0;
  int   rearms_watched = 0;

  // the training at whose check a frame lane was lost, and the last release of a held frame lane
  int   frame_lost_training [int];
  real  frame_freed = -1.0;

  function automatic bit words_stored();
    return stored_value.exists('h0034) && stored_value['h0034][31] && adc.pattern_on_bits != 0 &&
           adc.pattern_off_bits != 0;
  endfunction

`ifndef TB_NETLIST
  bit trace_training = 1'b0;
  initial trace_training = $test$plusargs("trace_training");

  always @(posedge dut.shell.bit_rst) bit_resets++;

  // sampled just after each bit_clk edge, so that a count or a state that changed on the edge is taken
  // with that edge's time
  logic [3:0] trainings_before = '0;
  bit         replay_before = 1'b0;

  always @(posedge dut.shell.bit_clk) begin
    real edge_time;
    edge_time = $realtime;
    #(1.0);
    if (!dut.shell.bit_rst && dut.shell.adc_rx.trainings != trainings_before) begin
      start_time.push_back(edge_time);
      if (trace_training) $display("[%0t] start %0d counted", $time, start_time.size());
    end
    trainings_before = dut.shell.adc_rx.trainings;
    if (dut.shell.rp_active !== replay_before) begin
      if (dut.shell.rp_active) replay_rise = $realtime;
      else                     replay_fall = $realtime;
      if (trace_training) $display("[%0t] rp_active %0b", $time, dut.shell.rp_active);
    end
    replay_before = dut.shell.rp_active === 1'b1;
    step_sample(edge_time);
  end

  always @(dut.shell.core_rst) if (trace_training) $display("[%0t] core_rst %0b", $time, dut.shell.core_rst);
  always @(dut.shell.bit_rst) if (trace_training) $display("[%0t] bit_rst %0b", $time, dut.shell.bit_rst);
  always @(adc.pattern_on_words)
    if (trace_training) $display("[%0t] pattern-on word %0d", $time, adc.pattern_on_words);
  always @(adc.pattern_off_words)
    if (trace_training) $display("[%0t] pattern-off word %0d", $time, adc.pattern_off_words);

  // the steps of a training by the receiver's own state names: 1 sweep, 2 check, 3 fault wait, 0 other
  function automatic int receiver_step();
    string name;
    name = dut.shell.adc_rx.train_state.name();
    if (name == "T_DWELL" || name == "T_MOVE") return 1;
    if (name == "T_CHECK") return 2;
    if (name == "T_WAIT") return 3;
    return 0;
  endfunction

  function automatic bit receiver_in(input string step);
    return receiver_step() == (step == "sweep" ? 1 : step == "check" ? 2 : 3);
  endfunction

  // with the words stored, every sweep must run on the test pattern that its own training switched on
  int    step_before = 0;
  string state_name_before = "";

  function automatic void step_sample(input real edge_time);
    int step;
    string name;
    name = dut.shell.adc_rx.train_state.name();
    if (trace_training && name != state_name_before && !(name inside {"T_DWELL", "T_MOVE"} && step_before == 1))
      $display("[%0t] receiver %s", $time, name);
    state_name_before = name;
    step = receiver_step();
    if (step == 1 && step_before != 1) begin
      sweep_entry = edge_time;
      if (watch_on && words_stored()) begin
        real started;
        started = (start_time.size() != 0) ? start_time[start_time.size() - 1] - BIT_PERIOD_PS : 0.0;
        if (!adc.pattern_on || adc.pattern_on_words == 0 || adc.pattern_on_time[adc.pattern_on_words - 1] < started)
          fail($sformatf("the training of start %0d sweeps without its own pattern-on word while the pattern words are stored (pattern %s)",
                         start_time.size(), adc.pattern_on ? "on" : "off"));
        sweeps_watched++;
      end
    end
    if (step == 2 && step_before != 2) check_entry = edge_time;
    if (step == 3 && step_before != 3) wait_entry = edge_time;
    step_before = step;
  endfunction

  // the board never acquires while the ADC sends its test pattern, and with the words stored every re-arm
  // follows a whole training with the pattern that started after the replay
  always @(negedge dut.core_clk)
    if (watch_on && !dut.core_rst && dut.acq_halt === 1'b0 && adc.pattern_on)
      fail("acquisition running while the ADC sends its test pattern");

  always @(posedge dut.acq_rearm) begin
    if (watch_on) begin
      if (adc.pattern_on) fail("acq_rearm while the ADC sends its test pattern");
      if (words_stored()) begin
        real on_time, off_time;
        if (adc.pattern_off_words == 0) fail("acq_rearm with the pattern words stored and no pattern-off word yet");
        off_time = adc.pattern_off_time[adc.pattern_off_words - 1];
        on_time = -1.0;
        for (int k = adc.pattern_on_words - 1; k >= 0 && on_time < 0.0; k--)
          if (adc.pattern_on_time[k] < off_time) on_time = adc.pattern_on_time[k];
        if (on_time < 0.0 || on_time < replay_rise || off_time - on_time < adc.sweep_ps)
          fail($sformatf("acq_rearm without a whole training with the pattern after the replay (replay at %0.1f us, last pattern on at %0.1f us and off at %0.1f us)",
                         replay_rise / 1.0e6, on_time / 1.0e6, off_time / 1.0e6));
        rearms_watched++;
      end
    end
  end
`else
  function automatic bit receiver_in(input string step);
    fail("the receiver probes are not available on the netlist");
    return 1'b0;
  endfunction
`endif

  task automatic watch_training();
    watch_on = 1'b1;
    $display("[%0t] training watch on: no acquisition on the test pattern, every sweep on its own pattern-on word", $time);
  endtask

  // result of a training as the specification gives it, from the lanes held at its pattern-on word
  function automatic logic [31:0] expected_result(input int k);
    logic [23:0] differs;
    logic [11:0] word;
    word = adc.on_pattern_word[k];
    differs = '0;
    for (int lane = 0; lane < 24; lane++) begin
      int n;
      n = lane % 6;
      if (adc.on_stuck[k][lane] && !(word[2*n+1] == adc.on_stuck_level[k][lane] && word[2*n] == adc.on_stuck_level[k][lane]))
        differs[lane] = 1'b1;
    end
    if (frame_lost_training.exists(k)) return {1'b1, 1'b0, 2'd3, 4'(frame_lost_training[k]), differs};
    if (adc.on_frame_stuck[k] != 0) return {1'b1, 1'b0, 2'd2, adc.on_frame_stuck[k], 24'd0};
    if (differs != 0) return {1'b1, 1'b0, 2'd1, 4'd0, differs};
    return {1'b1, 31'd0};
  endfunction

  function automatic int result_cause(input logic [31:0] result);
    return int'(result[29:28]);
  endfunction

  task automatic read_result(output logic [31:0] result);
    read_register('h0074, result);
  endtask

  task automatic check_result(input int cause, input logic [3:0] frames, input logic [23:0] lanes);
    logic [31:0] result, wanted;
    wanted = {1'b1, 1'b0, 2'(cause), frames, lanes};
    read_result(result);
    if (result != wanted)
      fail($sformatf("TRAIN_RESULT reads 0x%08h, cause %0d, frame lanes 0x%01h and data lanes 0x%06h expected (0x%08h)",
                     result, cause, frames, lanes, wanted));
    $display("[%0t] TRAIN_RESULT 0x%08h: cause %0d, frame lanes 0x%01h, data lanes 0x%06h", $time, result, cause,
             frames, lanes);
  endtask

  // the fault after FAILED trainings of one cause in a row, as train_fault gives it for a failed check
  task automatic result_fault(input int cause, input int failed, input int limit_us);
    logic [31:0] rx_status, train_status, result;
    real deadline;
    if ($realtime < disturbance_end) #(disturbance_end - $realtime);
    deadline = $realtime + 1.0e6 * real'(limit_us);
    forever begin
      bit answered;
      poll_register('h0071, rx_status, answered);
      if (answered && rx_status[2]) break;
      if ($realtime > deadline) begin
        read_register('h0073, train_status);
        read_result(result);
        fail($sformatf("no training fault within %0d us, ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h, TRAIN_RESULT 0x%08h",
                       limit_us, rx_status, train_status, result));
      end
      #(2.0e6);
    end
    read_train(rx_status, train_status);
    read_result(result);
    $display("[%0t] training fault: ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h, TRAIN_RESULT 0x%08h, %0d trainings with the test pattern",
             $time, rx_status, train_status, result, adc.pattern_on_words);
    if (rx_status[1:0] != 2'b00)
      fail($sformatf("ADC_RX_STATUS 0x%08h in the training fault, neither trained nor frame lock expected", rx_status));
    if (int'(train_status[29:26]) != failed || train_status[25] != (cause == 1))
      fail($sformatf("TRAIN_STATUS 0x%08h in the training fault, %0d failed trainings and bit 25 %0b expected", train_status,
                     failed, cause == 1));
    if (!result[31] || result_cause(result) != cause)
      fail($sformatf("TRAIN_RESULT 0x%08h in the training fault, cause %0d expected", result, cause));
    check_in_a_row(failed);
    train_commits = commits_seen;
    train_frames = frames_checked;
    lock_losses++;
    if (led_acquire) fail("acquisition running in the training fault");
    check_readable("in the training fault");
    check_held("in the training fault");
    train_fault_open = 1'b1;
    train_failed = failed;
  endtask

  // COUNT retries in the fault, each of the given cause, read in the wait that follows each one
  task automatic result_retries(input int cause, input int count);
    logic [31:0] rx_status, train_status, result;
    if (!train_fault_open) fail("result_retries outside a training fault");
    for (int n = 0; n < count; n++) begin
      int words, offs;
      real previous, gap, deadline;
      words = adc.pattern_on_words;
      offs = adc.pattern_off_words;
      previous = adc.pattern_on_time[words - 1];
      deadline = previous + TRAIN_RETRY_INTERVAL_PS + RETRY_LATE_PS;
      while (adc.pattern_on_words == words) begin
        if ($realtime > deadline)
          fail($sformatf("no training within %0.1f us of the one before in the training fault",
                         (deadline - previous) / 1.0e6));
        check_held("in the training fault");
        #(100.0);
      end
      gap = adc.pattern_on_time[words] - previous;
      if (gap < TRAIN_RETRY_INTERVAL_PS - RETRY_EARLY_PS)
        fail($sformatf("training %0d started %0.1f us after the one before, TRAIN_RETRY_INTERVAL is %0.1f us",
                       words + 1, gap / 1.0e6, TRAIN_RETRY_INTERVAL_PS / 1.0e6));
      deadline = $realtime + TRAINING_PS;
      while (adc.pattern_off_words == offs || adc.pattern_on) begin
        if ($realtime > deadline) fail($sformatf("training %0d in the training fault did not end", words + 1));
        #(100.0);
      end
      train_failed = (train_failed < 15) ? train_failed + 1 : 15;
      read_train(rx_status, train_status);
      read_result(result);
      if (!rx_status[2] || rx_status[1:0] != 2'b00 || rx_status[3] || int'(train_status[29:26]) != train_failed ||
          train_status[25] != (cause == 1) || result != expected_result(words) || result_cause(result) != cause)
        fail($sformatf("ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h, TRAIN_RESULT 0x%08h in the wait after a retry; the fault, no training in progress, %0d failed trainings and TRAIN_RESULT 0x%08h (cause %0d) expected",
                       rx_status, train_status, result, train_failed, expected_result(words), cause));
      check_held("in the training fault");
      $display("[%0t] training %0d started %0.1f us after the one before and failed: TRAIN_STATUS 0x%08h, TRAIN_RESULT 0x%08h",
               $time, words + 1, gap / 1.0e6, train_status, result);
    end
    check_readable("in the training fault");
  endtask

  // the host reads TRAIN_RESULT, ADC_RX_STATUS and TRAIN_STATUS in turn for LENGTH, each against the
  // trainings that can have completed between the request and the answer. a training completes after its
  // sweep and before its pattern-off word, and the reads start at such a word, so that every training
  // from then on completes
  task automatic result_reads(input real length);
    int first, offs, resets, reads, judged_three;
    int counts [int];
    int seen [4];
    logic [31:0] value, train_status;
    real stop, deadline;
    foreach (seen[c]) seen[c] = 0;
`ifndef TB_NETLIST
    deadline = $realtime + 5.0e9;
    while (dut.shell.health.state < 3'd4) begin
      if ($realtime > deadline) fail("no replay ended for the result reads");
      #(1000.0);
    end
`endif
    offs = adc.pattern_off_words;
    deadline = $realtime + TRAIN_RETRY_INTERVAL_PS + TRAINING_PS;
    while (adc.pattern_off_words == offs) begin
      if ($realtime > deadline) fail("no pattern-off word to start the result reads at");
      #(100.0);
    end
    first = adc.pattern_on_words - 1;
    if (adc.pattern_off_time[offs] - adc.pattern_on_time[first] < adc.sweep_ps)
      fail("the training before the result reads did not reach its tap setting");
    resets = bit_resets;
    read_register('h0073, train_status);
    counts[0] = int'(train_status[29:26]);
    stop = $realtime + length;
    reads = 0;
    judged_three = 0;
    while ($realtime < stop) begin
      int low, high, kind;
      real asked, answered;
      bit matched, pass_possible, fault_known, fault_value;
      kind = reads % 3;
      asked = $realtime;
      read_register(kind == 0 ? 'h0074 : kind == 1 ? 'h0071 : 'h0073, value);
      answered = $realtime;
      reads++;
      if (bit_resets != resets) fail("bit_rst during the result reads");

      // completed for certain by the request, and possibly by the answer
      low = 0;
      while (offs + low + 1 < adc.pattern_off_words && adc.pattern_off_time[offs + low + 1] <= asked) low++;
      high = 0;
      while (first + high + 1 < adc.pattern_on_words &&
             adc.pattern_on_time[first + high + 1] + adc.sweep_ps < answered) high++;
      if (high < low) high = low;
      for (int j = 1; j <= high; j++)
        if (!counts.exists(j)) begin
          logic [31:0] result;
          result = expected_result(first + j);
          counts[j] = (result_cause(result) == 0) ? 0 : (counts[j - 1] < 15 ? counts[j - 1] + 1 : 15);
        end

      matched = 1'b0;
      pass_possible = 1'b0;
      for (int j = low; j <= high; j++) begin
        logic [31:0] result;
        result = expected_result(first + j);
        if (result_cause(result) == 0) pass_possible = 1'b1;
        case (kind)
          0: matched |= value == result;
          1: matched |= value[2] == (counts[j] >= 4) && (pass_possible || value[1:0] == 2'b00);
          default: matched |= int'(value[29:26]) == counts[j] && !value[24];
        endcase
      end
      if (!matched) begin
        string names;
        names = "";
        for (int j = low; j <= high; j++) names = {names, $sformatf(" 0x%08h/%0d", expected_result(first + j), counts[j])};
        fail($sformatf("%s reads 0x%08h between %0.3f and %0.3f us; the trainings that can have completed last give%s (TRAIN_RESULT/count)",
                       kind == 0 ? "TRAIN_RESULT" : kind == 1 ? "ADC_RX_STATUS" : "TRAIN_STATUS", value, asked / 1.0e6,
                       answered / 1.0e6, names));
      end
      if (kind == 0) seen[result_cause(value)]++;

      // training in progress: set through a training and through the immediate retries, clear in the wait
      if (kind == 1 && low == high) begin
        int expect_three;
        expect_three = -1;
        if (first + low + 1 < adc.pattern_on_words && adc.pattern_on_time[first + low + 1] <= asked &&
            (offs + low + 1 >= adc.pattern_off_words || adc.pattern_off_time[offs + low + 1] >= answered))
          expect_three = 1;
        else if (asked >= adc.pattern_off_time[offs + low] + 1.0e6 && counts[low] >= 4) begin
          bit started;
          started = 1'b0;
          foreach (start_time[s]) if (start_time[s] > adc.pattern_off_time[offs + low] && start_time[s] <= answered) started = 1'b1;
          if (!started) expect_three = 0;
        end else if (counts[low] >= 1 && counts[low] <= 3)
          expect_three = 1;
        if (expect_three >= 0) begin
          judged_three++;
          if (int'(value[3]) != expect_three)
            fail($sformatf("ADC_RX_STATUS 0x%08h between %0.3f and %0.3f us, bit 3 (training in progress) should be %0d",
                           value, asked / 1.0e6, answered / 1.0e6, expect_three));
        end
      end
    end
    $display("[%0t] %0d reads over %0d trainings, TRAIN_RESULT with cause 0 to 3 read %0d, %0d, %0d and %0d times, bit 3 judged %0d times",
             $time, reads, adc.pattern_on_words - first, seen[0], seen[1], seen[2], seen[3], judged_three);
  endtask

  // frame lanes held at the pad
  task automatic schedule_frame_stuck(input int a, input logic level, input real start, input int trainings);
    fork
      begin
        int rearms;
        bit running;
        if (start < $realtime) fail("frame_stuck scheduled in the past");
        #(start - $realtime);
        rearms = rearms_seen;
        running = led_acquire;
        adc.set_frame_stuck(a, level, trainings);
        $display("[%0t] frame lane of ADC %0d held at %0b%s", $time, a, level,
                 trainings == 0 ? "" : $sformatf(" through %0d trainings", trainings));
        // frame lock drops, which the health unit takes as a loss
        if (running) begin
          coarse_known = 1'b0;
          settings_pending = 1'b1;
        end
`ifdef TB_HARDWARE_TIMES
        if (running && trainings == 0) measure_frame_recovery(a, $realtime);
`endif
        while (adc.frame_stuck[a]) begin
          if (rearms_seen != rearms) fail($sformatf("acq_rearm while the frame lane of ADC %0d is held", a));
          #(100.0);
        end
      end
    join_none
  endtask

  task automatic schedule_frame_free(input int a, input real start);
    fork
      begin
        if (start < $realtime) fail("frame_free scheduled in the past");
        #(start - $realtime);
        if (!adc.frame_stuck[a]) fail($sformatf("frame_free of ADC %0d, whose frame lane is not held", a));
        adc.free_frame(a);
        frame_freed = $realtime;
        note_disturbance($realtime);
        $display("[%0t] frame lane of ADC %0d freed", $time, a);
      end
    join_none
  endtask

  // in the fault, frees a data lane (0 to 23) or the frame lane of an ADC US after the next pattern-off
  // word, so that the next retry is a whole interval away
  task automatic free_wait(input bit frame, input int index, input real after);
    int offs;
    real deadline;
    string name;
    name = frame ? $sformatf("frame lane of ADC %0d", index) : $sformatf("data lane %0d", index);
    if (!train_fault_open) fail($sformatf("the %s is freed in the wait outside a training fault", name));
    if (frame ? !adc.frame_stuck[index] : !adc.stuck[index]) fail($sformatf("the %s is not held", name));
    offs = adc.pattern_off_words;
    deadline = $realtime + TRAIN_RETRY_INTERVAL_PS + TRAINING_PS;
    while (adc.pattern_off_words == offs) begin
      if ($realtime > deadline) fail($sformatf("no pattern-off word in the training fault to free the %s after", name));
      #(100.0);
    end
    #(after);
    if (frame) adc.free_frame(index);
    else adc.free_lane(index);
    if (frame) frame_freed = $realtime;
    note_disturbance($realtime);
    $display("[%0t] %s freed %0.1f us after the pattern-off word of training %0d", $time, name, after / 1.0e6,
             adc.pattern_on_words);
  endtask

  // the frame lane stops OFFSET after the next training enters its check, which then loses the frame
  task automatic frame_lost(input int a, input logic level, input real offset);
    real deadline, entered;
    int training;
    if (adc.frame_stuck[a]) fail($sformatf("frame_lost of ADC %0d, whose frame lane is already held", a));
    entered = check_entry;
    deadline = $realtime + TRAIN_RETRY_INTERVAL_PS + TRAINING_PS;
    while (check_entry == entered) begin
      if ($realtime > deadline) fail("no check to lose the frame in");
      #(10.0);
    end
    #(offset);
    if (!receiver_in("check")) fail($sformatf("the check ended within %0.0f ns of its start", offset / 1000.0));
    training = adc.pattern_on_words - 1;
    adc.set_frame_stuck(a, level, 0);
    frame_lost_training[training] = 1 << a;
    $display("[%0t] frame lane of ADC %0d held at %0b %0.0f ns into the check of training %0d", $time, a, level,
             offset / 1000.0, training + 1);
    deadline = $realtime + TRAINING_PS;
    while (adc.pattern_off_words <= training || adc.pattern_on) begin
      if ($realtime > deadline) fail($sformatf("training %0d did not end after it lost its frame", training + 1));
      #(100.0);
    end
  endtask

`ifdef TB_HARDWARE_TIMES
  // halt, discard and re-arm of a frame lane held while acquiring, timed from the release of the lane
  task automatic measure_frame_recovery(input int a, input real loss_time);
    fork
      begin
        real halted_after, rearmed_after;
        int pulses, commits, buffered, words;
        string name;
        name = $sformatf("frame lane %0d", a);
        recoveries_open++;
        if (dut.acq_halt !== 1'b0) fail($sformatf("%s lost while acquisition was halted", name));
        buffered = int'(dut.core.buffer_triggers);
        if (buffered == 0) fail($sformatf("no frame in progress at the %s loss", name));
        pulses = rearm_pulses;
        commits = commits_seen;
        wait (dut.acq_halt === 1'b1);
        halted_after = $realtime - loss_time;
        if (halted_after > halt_limit_ps)
          fail($sformatf("acq_halt %0.0f ns after the %s loss, the limit is %0.0f ns", halted_after / 1000.0, name,
                         halt_limit_ps / 1000.0));
        while (adc.frame_stuck[a]) #(100.0);
        if (rearm_pulses != pulses) fail($sformatf("acq_rearm before the %s was freed", name));
        words = adc.pattern_on_words;
        wait (rearm_pulses != pulses);
        rearmed_after = $realtime - frame_freed;
        if (commits_seen != commits)
          fail($sformatf("%0d ring commits between the %s loss and the re-arm", commits_seen - commits, name));
        $display("[%0t] recovery %s: acq_halt %0.0f ns after the loss, %0d triggers of the open buffer dropped, lane freed %0.1f us after the loss, acq_rearm %0.3f us after that and %0.3f us after the loss",
                 $time, name, halted_after / 1000.0, buffered, (frame_freed - loss_time) / 1.0e6,
                 rearmed_after / 1.0e6, ($realtime - loss_time) / 1.0e6);
        if (rearmed_after >= rearm_limit_ps)
          rearm_beyond(name, rearmed_after, frame_freed, $sformatf("the release of the frame lane of ADC %0d", a));
        recovery_name.push_back("frame");
        recovery_flag.push_back(5);
        recovery_rearm.push_back(rearmed_after / 1.0e6);
        recovery_counted.push_back(($realtime - settle_start) / 1.0e6);
        recoveries_open--;
      end
    join_none
  endtask
`endif

  // a re-arm 1 ms or more after its recovery is a miss of the target. one that went through the
  // training fault, where trainings follow each other a whole retry interval apart, is kept to be
  // reported at the end with that cause, so that the rest of the run is still checked; any other fails
  string rearm_misses [$];

`ifdef TB_HARDWARE_TIMES
  task automatic rearm_beyond(input string name, input real rearmed_after, input real since, input string from);
    int faults;
    faults = 0;
    for (int k = 1; k < adc.pattern_on_words; k++)
      if (adc.pattern_on_time[k - 1] >= since - TRAINING_PS &&
          adc.pattern_on_time[k] - adc.pattern_on_time[k - 1] >= TRAIN_RETRY_INTERVAL_PS - RETRY_EARLY_PS)
        faults++;
    if (faults == 0)
      fail($sformatf("acq_rearm %0.1f us after %s, the limit is %0.0f us", rearmed_after / 1.0e6, from,
                     rearm_limit_ps / 1.0e6));
    rearm_misses.push_back($sformatf("%s: acq_rearm %0.1f us after %s, outside the %0.0f us target; cause: the training fault, %0d retry interval%s waited",
                                     name, rearmed_after / 1.0e6, from, rearm_limit_ps / 1.0e6, faults,
                                     faults == 1 ? "" : "s"));
    $display("[%0t] MISS %s", $time, rearm_misses[rearm_misses.size() - 1]);
  endtask
`endif

  task automatic rearm_miss_report();
    if (rearm_misses.size() == 0) return;
    foreach (rearm_misses[i]) $display("MISS %s", rearm_misses[i]);
    fail($sformatf("%0d re-arm%s outside the target, first: %s", rearm_misses.size(),
                   rearm_misses.size() == 1 ? "" : "s", rearm_misses[0]));
  endtask

  // a core reset alone at a step of a training: in the sweep or the check of the training that the
  // replay of the recovery under way started, or around the end of the fault wait. the receiver must
  // start no training from four bit_clk cycles after the assertion until the replay after the release
  // has ended, must then start one within 2 us, and must keep its count, fault and TRAIN_RESULT through
  // the hold with ADC_RX_STATUS[3] clear
  localparam real HOLD_TAKES_PS = 4.0 * BIT_PERIOD_PS;
  localparam real HOLD_END_PS = 2.0e6;

  task automatic core_reset_at(input string step, input real offset, input real length);
    real asserted, released, target, deadline, answered_at;
    int starts, trainings_before;
    logic [31:0] status_before, result_before, rx_status, train_status, result;
    bit answered;
`ifdef TB_NETLIST
    fail("core_reset_at is not available on the netlist");
`else
    deadline = $realtime + 5.0e9;
    if (step == "sweep" || step == "check") begin
      real entered;
      // the training that the replayed TRAIN_PATTERN write started, which begins before the replay ends
      while (!(replay_fall > replay_rise && replay_rise >= 0.0 && dut.shell.health.state == 3'd4)) begin
        if ($realtime > deadline) fail("no replay ended for core_reset_at");
        #(1000.0);
      end
      while (!(start_time.size() != 0 && start_time[start_time.size() - 1] > replay_rise)) begin
        if ($realtime > deadline) fail("no training after the replay for core_reset_at");
        #(100.0);
      end
      trainings_before = start_time.size();
      read_register('h0073, status_before);
      read_result(result_before);
      entered = (step == "sweep") ? sweep_entry : check_entry;
      while (!((step == "sweep" ? sweep_entry : check_entry) > start_time[trainings_before - 1])) begin
        if ($realtime > deadline) fail($sformatf("the training after the replay never reached its %s", step));
        if (start_time.size() != trainings_before) fail($sformatf("a training started before the %s of the one after the replay", step));
        #(10.0);
      end
      target = (step == "sweep" ? sweep_entry : check_entry) + offset;
      if (target < $realtime) fail($sformatf("the %s began more than %0.0f ns before the testbench saw it", step, offset / 1000.0));
      #(target - $realtime);
      if (!receiver_in(step)) fail($sformatf("the receiver left its %s within %0.0f ns", step, offset / 1000.0));
      asserted = $realtime;
      set_reset("core", 1'b1);
      $display("[%0t] core reset %0.0f ns into the %s of the training of start %0d, for %0.0f ns", $time, offset / 1000.0,
               step, trainings_before, length / 1000.0);
      #(length);
    end else begin
      real period, wait_end;
      int count;
      longint cycles;
      // the interval between the last two starts in the fault places the end of the wait to the cycle
      if (!train_fault_open) fail($sformatf("core_reset_at %s outside a training fault", step));
      while (!(receiver_in("wait") && start_time.size() >= 2 &&
               start_time[start_time.size() - 1] - start_time[start_time.size() - 2] > TRAIN_RETRY_INTERVAL_PS - RETRY_EARLY_PS &&
               start_time[start_time.size() - 1] - start_time[start_time.size() - 2] < TRAIN_RETRY_INTERVAL_PS + RETRY_LATE_PS)) begin
        if ($realtime > deadline) fail("no fault wait after two trainings one retry interval apart for core_reset_at");
        #(100.0);
      end
      count = start_time.size();
      period = adc.period_ps;
      cycles = longint'((start_time[count - 1] - start_time[count - 2]) / period + 0.5);
      wait_end = start_time[count - 1] + real'(cycles - 1) * period;
      $display("[%0t] fault wait: starts %0d and %0d counted %0d bit_clk cycles apart (TRAIN_RETRY_CYCLES %0.0f), the wait ends at %0.3f us",
               $time, count - 1, count, cycles, TRAIN_RETRY_INTERVAL_PS / period, wait_end / 1.0e6);
      trainings_before = count;
      read_register('h0073, status_before);
      read_result(result_before);
      if (step == "wait_inside") begin
        if (offset <= 0.0 || length <= offset) fail("core_reset_at wait_inside needs 0 < OFFSET < LENGTH");
        target = wait_end - offset;
        if (target < $realtime) fail("the fault wait ends too soon for core_reset_at wait_inside");
        #(target - $realtime);
        if (start_time.size() != count) fail("a training started in the fault wait before the core reset");
        asserted = $realtime;
        set_reset("core", 1'b1);
        $display("[%0t] core reset for %0.0f ns, the fault wait ends %0.0f ns into it", $time, length / 1000.0,
                 offset / 1000.0);
        #(length);
      end else begin
        real core_edge, release_edge;
        // release just after the core_clk edge that comes last before the end of the wait, plus OFFSET cycles
        @(posedge dut.core_clk);
        core_edge = $realtime;
        release_edge = core_edge + CORE_PERIOD_PS * $floor((wait_end - core_edge) / CORE_PERIOD_PS);
        if (release_edge >= wait_end) release_edge -= CORE_PERIOD_PS;
        release_edge -= CORE_PERIOD_PS * offset;
        target = release_edge - length;
        if (target < $realtime) fail("the fault wait ends too soon for core_reset_at wait_after");
        #(target - $realtime);
        if (start_time.size() != count) fail("a training started in the fault wait before the core reset");
        asserted = $realtime;
        set_reset("core", 1'b1);
        while ($realtime < release_edge - 1.0) @(posedge dut.core_clk);
        if ($realtime > release_edge + 1.0) fail("the core_clk edge before the end of the wait was missed");
        #(1.0);
        $display("[%0t] core reset of %0.0f ns released %0.3f ns before the end of the fault wait, in core cycle %0.0f before it",
                 $time, ($realtime - asserted) / 1000.0, (wait_end - $realtime) / 1000.0, offset + 1.0);
      end
    end

    // release, with reads of the core domain back to back across it
    domain_resets++;
    recoveries++;
    faults_since_epoch++;
    settings_pending = 1'b1;
    last_sequence = -1;
    released = $realtime;
    set_reset("core", 1'b0);
    $display("[%0t] core reset released", $time);
    while ($realtime < released + 1.0e6) probe("core", answered);

    // in the hold: nothing started, ADC_RX_STATUS[3] clear, count, fault and result kept
    starts = start_time.size();
    for (int s = trainings_before; s < starts; s++)
      if (start_time[s] > asserted + HOLD_TAKES_PS)
        fail($sformatf("start %0d came %0.1f ns after the core reset was asserted, in the hold", s + 1,
                       (start_time[s] - asserted) / 1000.0));
    // every register answers code 3 from the reset through the replay, so the receiver can be read in the
    // hold only while the settle time runs after a short reset, which the hardware times give
    forever begin
      poll_register('h0071, rx_status, answered);
      if (answered) break;
      #(1.0e6);
    end
    answered_at = $realtime;
    do poll_register('h0073, train_status, answered); while (!answered);
    do poll_register('h0074, result, answered); while (!answered);
    if (!(replay_fall > released && replay_fall < answered_at)) begin
      if (rx_status[3] || rx_status[1])
        fail($sformatf("ADC_RX_STATUS 0x%08h in the hold after the core reset, bits 1 and 3 clear expected", rx_status));
      $display("[%0t] ADC_RX_STATUS 0x%08h read in the hold", $time, rx_status);
    end else begin
      $display("[%0t] ADC_RX_STATUS 0x%08h, answered only %0.1f us after the replay ended, bit 3 not judged in the hold",
               $time, rx_status, (answered_at - replay_fall) / 1.0e6);
    end
    if (start_time.size() != starts && start_time[start_time.size() - 1] + adc.sweep_ps < $realtime)
      fail("TRAIN_STATUS and TRAIN_RESULT answered too late to be read before the next training can complete");
    if (train_status[29:26] != status_before[29:26] || result != result_before || rx_status[2] != train_fault_open)
      fail($sformatf("TRAIN_STATUS 0x%08h, TRAIN_RESULT 0x%08h after the core reset, 0x%08h and 0x%08h before it",
                     train_status, result, status_before, result_before));
    $display("[%0t] count, fault and result kept through the core reset: TRAIN_STATUS 0x%08h, TRAIN_RESULT 0x%08h",
             $time, train_status, result);

    // the hold ends with the replay, and the replayed write's training starts at once
    deadline = $realtime + 5.0e9;
    while (!(replay_rise > released && replay_fall > replay_rise)) begin
      if ($realtime > deadline) fail("no replay after the core reset");
      #(1000.0);
    end
    for (int s = starts; s < start_time.size(); s++)
      if (start_time[s] < replay_fall)
        fail($sformatf("start %0d came %0.1f us before the replay ended", s + 1, (replay_fall - start_time[s]) / 1.0e6));
    while (start_time.size() == starts || start_time[start_time.size() - 1] < replay_fall) begin
      if ($realtime > replay_fall + HOLD_END_PS) fail("no training within 2 us of the end of the replay after the core reset");
      #(100.0);
    end
    $display("[%0t] start %0d came %0.3f us after the replay ended, %0.1f us after the core reset was released",
             $time, start_time.size(), (start_time[start_time.size() - 1] - replay_fall) / 1.0e6,
             (start_time[start_time.size() - 1] - released) / 1.0e6);

    // that training runs whole, with its own pattern-on and pattern-off words, and is counted
    // a reset that cut a training left its pattern on without its off word, so the words are counted apart
    begin
      int words, offs, failed;
      logic [31:0] wanted;
      words = 0;
      while (words < adc.pattern_on_words && adc.pattern_on_time[words] < start_time[start_time.size() - 1]) words++;
      offs = 0;
      while (offs < adc.pattern_off_words && adc.pattern_off_time[offs] < start_time[start_time.size() - 1]) offs++;
      deadline = $realtime + TRAINING_PS;
      while (adc.pattern_on_words == words || adc.pattern_off_words == offs || adc.pattern_on) begin
        if ($realtime > deadline) fail("the training after the core reset's replay did not end within one training time");
        #(100.0);
      end
      if (adc.pattern_off_time[offs] < adc.pattern_on_time[words] ||
          adc.pattern_off_time[offs] - adc.pattern_on_time[words] < adc.sweep_ps)
        fail("the training after the core reset's replay ended before its sweep");
      wanted = expected_result(words);
      failed = (result_cause(wanted) == 0) ? 0 : (status_before[29:26] < 15 ? int'(status_before[29:26]) + 1 : 15);
      read_train(rx_status, train_status);
      read_result(result);
      if (result != wanted || int'(train_status[29:26]) != failed || rx_status[2] != (failed >= 4))
        fail($sformatf("ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h, TRAIN_RESULT 0x%08h after the training that followed the core reset; TRAIN_RESULT 0x%08h and %0d failed trainings expected",
                       rx_status, train_status, result, wanted, failed));
      $display("[%0t] training %0d after the core reset ended: TRAIN_RESULT 0x%08h, TRAIN_STATUS 0x%08h, ADC_RX_STATUS 0x%08h",
               $time, words + 1, result, train_status, rx_status);
      if (train_fault_open) train_failed = failed;
    end
    note_disturbance($realtime);
`endif
  endtask

  task automatic train_fault_command(ref string tokens [$], output bit handled);
    handled = 1'b1;
    case (tokens[0])
      "frame_stuck": begin
        longint a, level, trainings;
        expect_fields(tokens, 4);
        a = integer_field(tokens, 1);
        level = integer_field(tokens, 2);
        trainings = integer_field(tokens, 4);
        if (a < 0 || a > 3 || level < 0 || level > 1 || trainings < 0)
          fail("frame_stuck takes an ADC 0 to 3, a level 0 or 1 and a count of trainings");
        if (trainings == 0) begin
          lock_losses++;
          recoveries++;
          faults_since_epoch++;
        end
        schedule_frame_stuck(int'(a), 1'(level), after_epoch(1000.0 * real_field(tokens, 3)), int'(trainings));
      end
      "frame_free": begin
        longint a;
        expect_fields(tokens, 2);
        a = integer_field(tokens, 1);
        if (a < 0 || a > 3) fail("frame_free takes an ADC 0 to 3");
        schedule_frame_free(int'(a), after_epoch(1000.0 * real_field(tokens, 2)));
      end
      "frame_free_wait": begin
        longint a;
        expect_fields(tokens, 2);
        a = integer_field(tokens, 1);
        if (a < 0 || a > 3) fail("frame_free_wait takes an ADC 0 to 3");
        free_wait(1'b1, int'(a), 1.0e6 * real_field(tokens, 2));
      end
      "adc_free_wait": begin
        longint lane;
        expect_fields(tokens, 2);
        lane = integer_field(tokens, 1);
        if (lane < 0 || lane > 23) fail("adc_free_wait takes a data lane 0 to 23");
        free_wait(1'b0, int'(lane), 1.0e6 * real_field(tokens, 2));
      end
      "frame_lost": begin
        longint a, level;
        expect_fields(tokens, 3);
        a = integer_field(tokens, 1);
        level = integer_field(tokens, 2);
        if (a < 0 || a > 3 || level < 0 || level > 1) fail("frame_lost takes an ADC 0 to 3 and a level 0 or 1");
        frame_lost(int'(a), 1'(level), 1000.0 * real_field(tokens, 3));
      end
      "result_fault": begin
        expect_fields(tokens, 3);
        result_fault(int'(integer_field(tokens, 1)), int'(integer_field(tokens, 2)), int'(integer_field(tokens, 3)));
      end
      "result_retries": begin
        expect_fields(tokens, 2);
        result_retries(int'(integer_field(tokens, 1)), int'(integer_field(tokens, 2)));
      end
      "check_result": begin
        expect_fields(tokens, 3);
        check_result(int'(integer_field(tokens, 1)), 4'(hex_field(tokens, 2)), 24'(hex_field(tokens, 3)));
      end
      "result_reads": begin
        expect_fields(tokens, 1);
        result_reads(1.0e6 * real_field(tokens, 1));
      end
      "watch_training": begin
        expect_fields(tokens, 0);
        watch_training();
      end
      "core_reset_at": begin
        expect_fields(tokens, 3);
        if (!(tokens[1] inside {"sweep", "check", "wait_inside", "wait_after"}))
          fail("core_reset_at takes sweep, check, wait_inside or wait_after");
        core_reset_at(tokens[1], tokens[1] == "wait_after" ? real_field(tokens, 2) : 1000.0 * real_field(tokens, 2),
                      1000.0 * real_field(tokens, 3));
      end
      default: handled = 1'b0;
    endcase
  endtask

  task automatic train_watch_report();
    if (watch_on)
      $display("training watch: %0d sweeps on their own pattern-on word, %0d re-arms after a whole training with the pattern after the replay",
               sweeps_watched, rearms_watched);
  endtask
