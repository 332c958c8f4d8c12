  // one training with the pattern words: the two transfers, the dwell, the sweep of 64 steps, the lane
  // settings and the check, with 10 us of margin
  localparam real BIT_PERIOD_PS = 6250.0;
  localparam real CORE_PERIOD_PS = 12500.0;
`ifdef TB_HARDWARE_TIMES
  localparam int TRAIN_DWELL_IN_FORCE = 256;
`else
  localparam int TRAIN_DWELL_IN_FORCE = TRAIN_DWELL;
`endif
  localparam real TRAINING_PS = BIT_PERIOD_PS * real'(260 + 64 * (TRAIN_DWELL_IN_FORCE + 4) + 380) +
                                CORE_PERIOD_PS * real'(6 + 133 + 139) + 10.0e6;

  // the specification's retry interval, shortened in the ordinary build as the other hardware times
`ifdef TB_HARDWARE_TIMES
  localparam real TRAIN_RETRY_INTERVAL_PS = BIT_PERIOD_PS * 160000.0;
`else
  localparam real TRAIN_RETRY_INTERVAL_PS = BIT_PERIOD_PS * real'(TRAIN_RETRY);
`endif
  localparam real RETRY_EARLY_PS = 1.0e6;
  localparam real RETRY_LATE_PS = 2.0e6;

  initial adc.sweep_ps = BIT_PERIOD_PS * real'(64 * (TRAIN_DWELL_IN_FORCE + 4));

  // training fault and the retries behind it
  bit  train_fault_open = 1'b0;
  int  train_failed = 0;
  int  train_commits = 0;
  int  train_frames = 0;

  // while the receiver's domain is in reset its registers answer with code 3, which a poll waits out
  task automatic poll_register(input int addr, output logic [31:0] value, output bit answered);
    logic [7:0] kind;
    register_access(1'b0, addr, 32'h0, kind, value);
    answered = (kind == 8'h81);
    if (!answered && (kind != 8'h83 || value != 3))
      fail($sformatf("read of 0x%04h answered with type 0x%02h, data 0x%08h", addr, kind, value));
  endtask

  task automatic read_train(output logic [31:0] rx_status, output logic [31:0] train_status);
    read_register('h0071, rx_status);
    read_register('h0073, train_status);
  endtask

  // the host reaches every register while acquisition is held: the stored settings read back as
  // written, and the identifiers and health registers answer
  task automatic check_readable(input string when);
    logic [31:0] value;
    read_register('h0000, value);
    if (value != 32'h4554_0001) fail($sformatf("ID reads 0x%08h %s", value, when));
    read_register('h0120, value);
    if (value != CORE_ID_VALUE) fail($sformatf("CORE_ID reads 0x%08h %s", value, when));
    read_register('h0001, value);
    read_register('h0002, value);
    foreach (stored_value[addr]) begin
      read_register(addr, value);
      if ((value & stored_mask[addr]) != stored_value[addr])
        fail($sformatf("setting 0x%04h reads 0x%08h %s, 0x%08h was written", addr, value, when, stored_value[addr]));
    end
  endtask

  task automatic check_held(input string when);
    if (led_acquire) fail($sformatf("acquisition running %s", when));
    if (commits_seen != train_commits)
      fail($sformatf("%0d ring commits %s", commits_seen - train_commits, when));
    if (frames_checked != train_frames)
      fail($sformatf("%0d frames reached the host %s", frames_checked - train_frames, when));
  endtask

  // the last FAILED trainings ran back to back, each started within one training time of the one before
  task automatic check_in_a_row(input int failed);
    int words;
    words = adc.pattern_on_words;
    if (words < failed)
      fail($sformatf("%0d trainings with the test pattern, %0d failed ones expected", words, failed));
    for (int k = words - failed + 1; k < words; k++) begin
      real gap;
      gap = adc.pattern_on_time[k] - adc.pattern_on_time[k - 1];
      if (gap > TRAINING_PS)
        fail($sformatf("training %0d started %0.1f us after the one before, a repeat at once takes at most %0.1f us",
                       k + 1, gap / 1.0e6, TRAINING_PS / 1.0e6));
    end
  endtask

  // ADC_RX_STATUS[2] within US of the end of the last loss: no lock, the count of failed trainings,
  // readable registers, no frame
  task automatic train_fault(input int failed, input int limit_us);
    logic [31:0] rx_status, train_status;
    real deadline;
    if ($realtime < disturbance_end) #(disturbance_end - $realtime);
    deadline = $realtime + 1.0e6 * real'(limit_us);
    forever begin
      bit answered;
      poll_register('h0071, rx_status, answered);
      if (answered && rx_status[2]) break;
      if ($realtime > deadline) begin
        read_register('h0073, train_status);
        fail($sformatf("no training fault within %0d us, ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h", limit_us,
                       rx_status, train_status));
      end
      #(2.0e6);
    end
    read_train(rx_status, train_status);
    $display("[%0t] training fault: ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h, %0d trainings with the test pattern",
             $time, rx_status, train_status, adc.pattern_on_words);
    if (rx_status[1:0] != 2'b00)
      fail($sformatf("ADC_RX_STATUS 0x%08h in the training fault, neither trained nor frame lock expected", rx_status));
    if (!train_status[25] || int'(train_status[29:26]) != failed)
      fail($sformatf("TRAIN_STATUS 0x%08h in the training fault, bit 25 and %0d failed trainings expected", train_status,
                     failed));
    check_in_a_row(failed);
    train_commits = commits_seen;
    train_frames = frames_checked;
    // the receiver and the capture domain restart with every retry, so the trigger counts and the
    // sample stream of a run without a loss no longer apply
    lock_losses++;
    if (led_acquire) fail("acquisition running in the training fault");
    check_readable("in the training fault");
    check_held("in the training fault");
    train_fault_open = 1'b1;
    train_failed = failed;
  endtask

  // COUNT more trainings, each TRAIN_RETRY_INTERVAL after the start of the one before, each counted
  // when its OFF word has gone out, since the check comes before it
  task automatic train_retries(input int count);
    logic [31:0] rx_status, train_status;
    if (!train_fault_open) fail("train_retries outside a training fault");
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
      if (!rx_status[2] || rx_status[1:0] != 2'b00 || !train_status[25] || int'(train_status[29:26]) != train_failed)
        fail($sformatf("ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h after a failed retry, the fault, bit 25 and %0d failed trainings expected",
                       rx_status, train_status, train_failed));
      check_held("in the training fault");
      $display("[%0t] training %0d started %0.1f us after the one before and failed: TRAIN_STATUS 0x%08h", $time,
               words + 1, gap / 1.0e6, train_status);
    end
    check_readable("in the training fault");
  endtask

  // a host retrain in the fault starts a training at once, which keeps the fault and raises the
  // count when it fails, or clears both when it passes
  task automatic train_retrain(input bit fault, input int failed);
    logic [7:0] kind;
    logic [31:0] value, rx_status, train_status;
    int words, offs;
    real written, deadline;
    if (!train_fault_open) fail("train_retrain outside a training fault");
    if (!fault)
      for (int lane = 0; lane < 24; lane++)
        if (adc.stuck[lane]) begin
          adc.free_lane(lane);
          $display("[%0t] data lane %0d freed for the retrain command", $time, lane);
        end
    words = adc.pattern_on_words;
    offs = adc.pattern_off_words;
    register_access(1'b1, 'h0072, 32'h1, kind, value);
    if (kind != 8'h82) fail($sformatf("retrain command answered with error code %0d", value));
    written = $realtime;
    while (adc.pattern_on_words == words) begin
      if ($realtime > written + 10.0e6) fail("no training within 10 us of the retrain command");
      #(100.0);
    end
    $display("[%0t] retrain command in the training fault, training %0d started %0.1f us after its answer", $time,
             adc.pattern_on_words, ($realtime - written) / 1.0e6);
    deadline = $realtime + TRAINING_PS;
    while (adc.pattern_off_words == offs || adc.pattern_on) begin
      if ($realtime > deadline) fail("the training of the retrain command did not end");
      #(100.0);
    end
    read_train(rx_status, train_status);
    if (rx_status[2] != fault || int'(train_status[29:26]) != failed || train_status[25] != fault)
      fail($sformatf("ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h after the retrain, fault %0b and %0d failed trainings expected",
                     rx_status, train_status, fault, failed));
    $display("[%0t] training of the retrain command %s: ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h", $time,
             fault ? "failed" : "passed", rx_status, train_status);
    train_failed = failed;
    if (fault) check_held("in the training fault");
  endtask

  // polls TRAIN_STATUS until it counts FAILED failed trainings with no fault, while the immediate
  // retries run
  task automatic await_count(input int failed);
    logic [31:0] train_status;
    real deadline;
    bit answered;
    deadline = $realtime + real'(failed + 1) * TRAINING_PS + 200.0e6;
    forever begin
      poll_register('h0073, train_status, answered);
      if (answered && int'(train_status[29:26]) == failed) break;
      if (answered && int'(train_status[29:26]) > failed)
        fail($sformatf("TRAIN_STATUS 0x%08h passed %0d failed trainings unseen", train_status, failed));
      if ($realtime > deadline) fail($sformatf("TRAIN_STATUS never counted %0d failed trainings", failed));
      #(1.0e6);
    end
  endtask

  // a retrain command during the immediate retries ends the training in progress uncounted and keeps
  // the count, so the failure of its own training counts one more
  task automatic retrain_at_count(input int failed);
    logic [7:0] kind;
    logic [31:0] value, rx_status, train_status;
    int words, offs;
    real written, deadline;
    await_count(failed);
    words = adc.pattern_on_words;
    register_access(1'b1, 'h0072, 32'h1, kind, value);
    if (kind != 8'h82) fail($sformatf("retrain command answered with error code %0d", value));
    written = $realtime;
    // the cut training's OFF word and the new ON word go out within a few microseconds of the command,
    // so the retrain's own training is the last one started 10 us after it
    #(10.0e6);
    if (adc.pattern_on_words == words) fail("no training within 10 us of the retrain command");
    offs = adc.pattern_off_words;
    deadline = $realtime + TRAINING_PS;
    while (adc.pattern_off_words == offs || adc.pattern_on) begin
      if ($realtime > deadline) fail("the training of the retrain command did not end");
      #(100.0);
    end
    // the next immediate retry starts at once, before the read can reach the receiver, so bit 25 may
    // already belong to that training
    read_train(rx_status, train_status);
    if (int'(train_status[29:26]) != failed + 1 || rx_status[2:0] != 3'b000)
      fail($sformatf("ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h after a retrain at %0d failed trainings, %0d expected",
                     rx_status, train_status, failed, failed + 1));
    $display("[%0t] retrain command at %0d failed trainings: its training failed and counts %0d, TRAIN_STATUS 0x%08h",
             $time, failed, failed + 1, train_status);
  endtask

  // a loss during the immediate retries resets the receiver, so the first failed training of its
  // recovery counts 1
  task automatic loss_at_count(input int failed, input string pll, input real length);
    logic [31:0] train_status;
    real deadline;
    bit answered, cleared;
    await_count(failed);
    lock_losses++;
    recoveries++;
    faults_since_epoch++;
    settings_pending = 1'b1;
    coarse_known = 1'b0;
    last_sequence = -1;
    $display("[%0t] lock loss of PLL %s for %0.0f ns at %0d failed trainings", $time, pll, length / 1000.0, failed);
    set_unlock(pll, 1'b1);
    #(length);
    set_unlock(pll, 1'b0);
    note_disturbance($realtime);
    cleared = 1'b0;
    deadline = $realtime + 500.0e6;
    forever begin
      poll_register('h0073, train_status, answered);
      if (answered && train_status[29:26] == 0) cleared = 1'b1;
      if (answered && train_status[29:26] != 0) break;
      if ($realtime > deadline) fail($sformatf("no failed training within 500 us of the PLL %s relock", pll));
      #(1.0e6);
    end
    if (!cleared || train_status[29:26] != 1)
      fail($sformatf("TRAIN_STATUS 0x%08h after the PLL %s loss at %0d failed trainings, the count cleared and then 1 expected",
                     train_status, pll, failed));
    $display("[%0t] the PLL %s loss cleared the count, the first failed training of its recovery counts 1", $time, pll);
  endtask

  // the interval that a case is written for must be the one of the build
  task automatic train_interval(input int interval_us);
    if (1.0e6 * real'(interval_us) != TRAIN_RETRY_INTERVAL_PS)
      fail($sformatf("case written for a retry interval of %0d us, the build has %0.0f us", interval_us,
                     TRAIN_RETRY_INTERVAL_PS / 1.0e6));
  endtask

  task automatic check_train(input bit fault, input int failed);
    logic [31:0] rx_status, train_status;
    read_train(rx_status, train_status);
    if (rx_status[2] != fault || int'(train_status[29:26]) != failed)
      fail($sformatf("ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h, fault %0b and %0d failed trainings expected",
                     rx_status, train_status, fault, failed));
    $display("[%0t] ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h", $time, rx_status, train_status);
  endtask

  // exactly the lanes of MASK clamped and reported, and the training that clamped them passed
  task automatic check_clamped(input logic [23:0] lanes);
    logic [31:0] rx_status, train_status;
    read_train(rx_status, train_status);
    if (train_status[29:0] != {6'b0, lanes} || rx_status[2:0] != 3'b011)
      fail($sformatf("ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h, lanes 0x%06h reported by a passing training expected",
                     rx_status, train_status, lanes));
    $display("[%0t] lanes 0x%06h clamped and reported, training passed: ADC_RX_STATUS 0x%08h", $time, lanes, rx_status);
  endtask

  // a passing training ends the fault, so the next wait_ready finds it cleared with its count
  task automatic training_ready_check();
    logic [31:0] rx_status, train_status;
    if (!train_fault_open) return;
    read_train(rx_status, train_status);
    if (rx_status[2] || train_status[29:26] != 0 || train_status[25])
      fail($sformatf("ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h after a passing training, fault and count clear expected",
                     rx_status, train_status));
    $display("[%0t] training fault cleared: ADC_RX_STATUS 0x%08h, TRAIN_STATUS 0x%08h", $time, rx_status, train_status);
    train_fault_open = 1'b0;
  endtask

  // a lane held at LEVEL from START until adc_free, or through TRAININGS trainings that reach their
  // check, freed at the pattern-on word of the next one. no re-arm may come before it is freed
  task automatic schedule_stuck(input int lane, input logic level, input real start, input int trainings);
    fork
      begin
        int rearms;
        if (start < $realtime) fail("adc_stuck scheduled in the past");
        #(start - $realtime);
        rearms = rearms_seen;
        adc.set_stuck(lane, level, trainings);
        $display("[%0t] data lane %0d held at %0b%s", $time, lane, level,
                 trainings == 0 ? "" : $sformatf(" through %0d trainings", trainings));
        while (adc.stuck[lane]) begin
          if (rearms_seen != rearms) fail($sformatf("acq_rearm while data lane %0d is held", lane));
          #(100.0);
        end
      end
    join_none
  endtask

  task automatic schedule_free(input int lane, input real start);
    fork
      begin
        if (start < $realtime) fail("adc_free scheduled in the past");
        #(start - $realtime);
        if (!adc.stuck[lane]) fail($sformatf("adc_free of data lane %0d, which is not held", lane));
        adc.free_lane(lane);
        $display("[%0t] data lane %0d freed", $time, lane);
      end
    join_none
  endtask

  task automatic training_command(ref string tokens [$], output bit handled);
    handled = 1'b1;
    case (tokens[0])
      "adc_stuck": begin
        longint lane, level, trainings;
        expect_fields(tokens, 4);
        lane = integer_field(tokens, 1);
        level = integer_field(tokens, 2);
        trainings = integer_field(tokens, 4);
        if (lane < 0 || lane > 23 || level < 0 || level > 1 || trainings < 0)
          fail("adc_stuck takes a data lane 0 to 23, a level 0 or 1 and a count of trainings");
        schedule_stuck(int'(lane), 1'(level), after_epoch(1000.0 * real_field(tokens, 3)), int'(trainings));
      end
      "adc_free": begin
        longint lane;
        expect_fields(tokens, 2);
        lane = integer_field(tokens, 1);
        if (lane < 0 || lane > 23) fail("adc_free takes a data lane 0 to 23");
        schedule_free(int'(lane), after_epoch(1000.0 * real_field(tokens, 2)));
      end
      "train_interval": begin
        expect_fields(tokens, 1);
        train_interval(int'(integer_field(tokens, 1)));
      end
      "train_retrain": begin
        expect_fields(tokens, 2);
        train_retrain(1'(integer_field(tokens, 1)), int'(integer_field(tokens, 2)));
      end
      "train_fault": begin
        expect_fields(tokens, 2);
        train_fault(int'(integer_field(tokens, 1)), int'(integer_field(tokens, 2)));
      end
      "train_retries": begin
        expect_fields(tokens, 1);
        train_retries(int'(integer_field(tokens, 1)));
      end
      "retrain_at_count": begin
        expect_fields(tokens, 1);
        retrain_at_count(int'(integer_field(tokens, 1)));
      end
      "loss_at_count": begin
        expect_fields(tokens, 3);
        if (!(tokens[2] inside {"A", "B", "C", "D"})) fail($sformatf("unknown PLL %s", tokens[2]));
        loss_at_count(int'(integer_field(tokens, 1)), tokens[2], 1000.0 * real_field(tokens, 3));
      end
      "check_clamped": begin
        expect_fields(tokens, 1);
        check_clamped(24'(hex_field(tokens, 1)));
      end
      "check_train": begin
        expect_fields(tokens, 2);
        check_train(1'(integer_field(tokens, 1)), int'(integer_field(tokens, 2)));
      end
      default: handled = 1'b0;
    endcase
  endtask
