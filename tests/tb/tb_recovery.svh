  // stored training settings
  function automatic logic [31:0] recovery_setting_mask(input int addr);
    case (addr)
      'h0030, 'h0032: return 32'hFFFF_FFFF;
      'h0031, 'h0033: return 32'h0000_3F02;
      'h0034:         return 32'h8000_0FFF;
      default:        return 32'h0;
    endcase
  endfunction

  // health settings that the time-out checks follow
  int lock_timeout_us = 1000;
  int retry_limit = 4;

  // the ADC model only listens on its own chip select, so words for the front end never switch it
  logic [13:0] train_on_format = '0;
  logic [13:0] train_off_format = '0;

  function automatic int spi_bits(input logic [13:0] format);
    return format[1] ? 0 : int'(format[13:8]);
  endfunction

  task automatic recovery_note_write(input int addr, input logic [31:0] data);
    case (addr)
      'h0009: lock_timeout_us = (data[15:0] < 16) ? 16 : int'(data[15:0]);
      'h000A: retry_limit = (data[3:0] == 0) ? 1 : int'(data[3:0]);
      'h0030: adc.pattern_on_data = data;
      'h0031: begin
        train_on_format = data[13:0];
        adc.pattern_on_bits = spi_bits(train_on_format);
      end
      'h0032: adc.pattern_off_data = data;
      'h0033: begin
        train_off_format = data[13:0];
        adc.pattern_off_bits = spi_bits(train_off_format);
      end
      // a retrain while acquiring drops frame lock as a loss does, so the checks of a run without one lapse
      'h0072: if (data[0]) begin
        recoveries++;
        lock_losses++;
        faults_since_epoch++;
        settings_pending = 1'b1;
        coarse_known = 1'b0;
      end
      // the training that the write starts drops frame lock, which the health unit takes as a loss
      'h0034: begin
        adc.pattern_word = data[11:0];
        train_pattern_value = data;
        recoveries++;
        settings_pending = 1'b1;
        coarse_known = 1'b0;
      end
      default: ;
    endcase
  endtask

  // a host SPI start while training owns the SPI master
  task automatic spi_in_training(input logic [31:0] control);
    logic [7:0] kind;
    logic [31:0] value;
    real deadline;
    int transfers, others;
    deadline = $realtime + 2.0e9;
    while (!adc.pattern_on) begin
      if ($realtime > deadline) fail("the ADC test pattern was not switched on within 2 ms");
      #(100.0);
    end
    transfers = adc.spi_transfers;
    others = adc.spi_other_transfers;
    $display("[%0t] test pattern on, SPI start 0x%08h from the host", $time, control);
    register_access(1'b1, 'h00A0, control, kind, value);
    if (!adc.pattern_on || adc.spi_transfers != transfers)
      fail("the SPI start was answered after training had released the SPI master");
    if (kind != 8'h83 || value != 3)
      fail($sformatf("SPI start during training answered with type 0x%02h, data 0x%08h, code 3 expected", kind, value));

    while (adc.pattern_on) begin
      if ($realtime > deadline) fail("the ADC test pattern was not switched off within 2 ms");
      #(100.0);
    end
    if (adc.spi_transfers != transfers + 1)
      fail($sformatf("%0d SPI transfers from the refused start to the pattern-off word, 1 expected",
                     adc.spi_transfers - transfers));
    // a later training may switch the pattern again, but nothing else may go out
    #(50.0e6);
    if (adc.spi_other_transfers != others)
      fail($sformatf("SPI transfer of %0d bits, 0x%08h, after the refused start", adc.spi_last_bits, adc.spi_last_data));
    $display("[%0t] SPI start during training refused with code 3, no transfer of its own", $time);
  endtask

  // the ADC saw LOW to HIGH trainings with the pattern, each switched on and off again
  task automatic check_patterns(input int low, input int high);
    if (adc.pattern_switches < 2 * low || adc.pattern_switches > 2 * high || adc.pattern_on)
      fail($sformatf("the ADC test pattern was switched %0d times and is %s, %0d to %0d trainings expected",
                     adc.pattern_switches, adc.pattern_on ? "on" : "off", low, high));
    $display("[%0t] %0d trainings with the test pattern", $time, adc.pattern_switches / 2);
  endtask

  // lane placement after a training: with pattern words each data lane sits at its frame lane's tap
  // less its own skew in taps, or is reported when that lies outside the delay line, and without them
  // it takes its frame lane's tap
  localparam real TAP_PS = 25.0;
  localparam int  LAST_TAP = 127;

  logic [31:0] train_pattern_value = '0;

  task automatic check_lanes(input int tolerance);
    logic [31:0] status, rx_status, delay;
    int frame_tap [4];
    int reported, centred, at_edge;
    bit words;
    words = train_pattern_value[31] && adc.pattern_on_bits != 0 && adc.pattern_off_bits != 0;
    read_register('h0073, status);
    if (status[24] == words)
      fail($sformatf("TRAIN_STATUS 0x%08h, bit 24 should be %0b %s stored pattern words", status, !words,
                     words ? "with" : "without"));
    if (status[25]) fail($sformatf("TRAIN_STATUS 0x%08h reports a failed pattern check", status));
    if (status[31:26] != 0) fail($sformatf("TRAIN_STATUS 0x%08h counts failed trainings or has reserved bits set", status));
    read_register('h0071, rx_status);
    if (rx_status[2]) fail($sformatf("ADC_RX_STATUS 0x%08h shows the training fault", rx_status));
    for (int a = 0; a < 4; a++) begin
      read_register('h0080 + 24 + a, delay);
      frame_tap[a] = int'(delay);
    end
    reported = 0;
    centred = 0;
    at_edge = 0;
    for (int lane = 0; lane < 24; lane++) begin
      real skew;
      int wanted, tap;
      read_register('h0080 + lane, delay);
      tap = int'(delay);
      if (!words) begin
        if (tap != frame_tap[lane / 6])
          fail($sformatf("data lane %0d at tap %0d, its frame lane at %0d, without pattern words", lane, tap,
                         frame_tap[lane / 6]));
        if (status[lane]) fail($sformatf("TRAIN_STATUS 0x%08h reports lane %0d without pattern words", status, lane));
        continue;
      end
      skew = adc.board_skew(lane) + adc.lane_skew_ps[lane] - adc.FRAME_SKEW_PS;
      wanted = frame_tap[lane / 6] - int'($floor(skew / TAP_PS + 0.5));
      if (wanted < -tolerance || wanted > LAST_TAP + tolerance) begin
        if (!status[lane])
          fail($sformatf("data lane %0d needs tap %0d, outside the delay line, and TRAIN_STATUS 0x%08h does not report it",
                         lane, wanted, status));
        reported++;
      end else if (wanted > tolerance && wanted < LAST_TAP - tolerance) begin
        if (status[lane]) fail($sformatf("TRAIN_STATUS 0x%08h reports lane %0d, which needs tap %0d", status, lane, wanted));
        if (tap < wanted - tolerance || tap > wanted + tolerance)
          fail($sformatf("data lane %0d at tap %0d, its skew of %0.0f ps from the frame lane at tap %0d gives %0d",
                         lane, tap, skew, frame_tap[lane / 6], wanted));
        centred++;
      end else begin
        at_edge++;
      end
    end
    $display("[%0t] lanes: TRAIN_STATUS 0x%08h, frame taps %0d %0d %0d %0d, %0d data lanes centred, %0d reported, %0d at an end of the line",
             $time, status, frame_tap[0], frame_tap[1], frame_tap[2], frame_tap[3], centred, reported, at_edge);
  endtask

  // a register read whose unit never answers gets code 4 after 64 core cycles
`ifndef TB_NETLIST
  task automatic set_ack_hold(input string unit, input bit value);
    case (unit)
      "trig": if (value) force dut.shell.trig_rb_ack = 1'b0; else release dut.shell.trig_rb_ack;
      "adc":  if (value) force dut.shell.adc_rb_ack = 1'b0;  else release dut.shell.adc_rb_ack;
      "spi":  if (value) force dut.shell.spi_rb_ack = 1'b0;  else release dut.shell.spi_rb_ack;
      "ring": if (value) force dut.shell.ring_rb_ack = 1'b0; else release dut.shell.ring_rb_ack;
      "core": if (value) force dut.shell.creg_ack = 1'b0;    else release dut.shell.creg_ack;
      default: fail($sformatf("unknown unit %s", unit));
    endcase
  endtask

  task automatic timeout_read(input int addr, input string unit);
    logic [7:0] kind;
    logic [31:0] value;
    int cycles;
    bit seen;
    set_ack_hold(unit, 1'b1);
    seen = 1'b0;
    cycles = 0;
    fork
      register_access(1'b0, addr, 32'h0, kind, value);
      begin
        // cycles from the request at the unit to the answer of the bus
        while (!seen) begin
          @(negedge dut.core_clk);
          if (dut.shell.trig_rb_req || dut.shell.adc_rb_req || dut.shell.spi_rb_req || dut.shell.ring_rb_req ||
              dut.shell.creg_req) seen = 1'b1;
        end
        while (!dut.shell.hr_ack) begin
          @(negedge dut.core_clk);
          cycles++;
        end
      end
    join
    set_ack_hold(unit, 1'b0);
    if (kind != 8'h83 || value != 4)
      fail($sformatf("read of 0x%04h with the %s acknowledge held low answered with type 0x%02h, data 0x%08h, code 4 expected",
                     addr, unit, kind, value));
    // the bus counts 64 cycles in its wait state, which it enters the cycle after the request, and answers in
    // the cycle after that
    if (cycles < 64 || cycles > 68)
      fail($sformatf("code 4 came %0d core cycles after the request, 64 to 68 expected", cycles));
    $display("[%0t] read of 0x%04h with the %s acknowledge held low: code 4, %0d core cycles after the request",
             $time, addr, unit, cycles);
    register_access(1'b0, addr, 32'h0, kind, value);
    if (kind != 8'h81) fail($sformatf("read of 0x%04h after the time-out answered with error code %0d", addr, value));
  endtask
`else
  task automatic timeout_read(input int addr, input string unit);
    fail("timeout_read is not available on the netlist");
  endtask
`endif

  // lock time-out of a PLL held unlocked in its model
  localparam real TIMEOUT_EARLY_PS = 1.0e6;
  localparam real TIMEOUT_LATE_PS = 2.0e6;

  function automatic int pll_index(input string pll);
    return pll == "A" ? 0 : pll == "B" ? 1 : pll == "C" ? 2 : 3;
  endfunction

  // the time-out doubles per failure up to 16 T, and once the fault flag is set every retry takes 16 T
  function automatic real attempt_limit_ps(input int failures);
    int factor;
    factor = (failures >= retry_limit || failures >= 4) ? 16 : (1 << failures);
    return 1.0e6 * real'(lock_timeout_us) * real'(factor);
  endfunction

`ifndef TB_NETLIST
  function automatic logic pll_reset_of(input string pll);
    case (pll)
      "A": return dut.shell.\clocking .pll_a.RST;
      "B": return dut.shell.\clocking .pll_b.RST;
      "C": return dut.shell.\clocking .pll_c.RST;
      default: return dut.shell.\clocking .pll_d.RST;
    endcase
  endfunction

  function automatic logic pll_lock_of(input string pll);
    case (pll)
      "A": return dut.shell.\clocking .pll_a.LOCK;
      "B": return dut.shell.\clocking .pll_b.LOCK;
      "C": return dut.shell.\clocking .pll_c.LOCK;
      default: return dut.shell.\clocking .pll_d.LOCK;
    endcase
  endfunction
`else
  function automatic logic pll_reset_of(input string pll);
    return 1'b0;
  endfunction

  function automatic logic pll_lock_of(input string pll);
    return 1'b0;
  endfunction
`endif

  task automatic read_fault(input string pll, output bit flag, output int failures);
    logic [31:0] value;
    int n;
    n = pll_index(pll);
    read_register('h000B, value);
    flag = value[n];
    failures = int'((value >> (16 + 4 * n)) & 32'hF);
  endtask

  // every register that the host must still reach while a PLL is faulted
  task automatic check_fault_flags(input string pll, input int failures_wanted);
    logic [31:0] status, sticky;
    bit flag;
    int failures;
    read_fault(pll, flag, failures);
    read_register('h0001, status);
    read_register('h0002, sticky);
    if (!flag || failures < failures_wanted)
      fail($sformatf("PLL_FAULT of PLL %s: flag %0b, %0d failures, the flag and %0d failures expected", pll, flag,
                     failures, failures_wanted));
    if (!status[12]) fail($sformatf("HEALTH_STATUS 0x%08h without bit 12 while PLL %s is faulted", status, pll));
    if (!sticky[9]) fail($sformatf("HEALTH_STICKY 0x%08h without bit 9 while PLL %s is faulted", sticky, pll));
    if (!led_fault) fail("led_fault low while a PLL is faulted");
    if (led_acquire) fail("acquisition running while a PLL is faulted");
    $display("[%0t] PLL %s faulted: PLL_FAULT flag with %0d failures, HEALTH_STATUS 0x%08h, HEALTH_STICKY 0x%03h",
             $time, pll, failures, status, sticky);
  endtask

  // after the release the PLL must lock and acquisition re-arm within 1 ms of that lock
  task automatic await_relock(input string pll, input bit was_running, input int commits);
    real deadline, lock_time;
    int pulses;
    pulses = rearms_seen;
    deadline = $realtime + attempt_limit_ps(4) + 2.0e9;
    while (!pll_lock_of(pll)) begin
      if ($realtime > deadline) fail($sformatf("PLL %s did not lock after the release", pll));
      #(100.0);
    end
    lock_time = $realtime;
    if (commits_seen != commits) fail($sformatf("%0d ring commits while PLL %s was unlocked", commits_seen - commits, pll));
    if (was_running) begin
      while (rearms_seen == pulses && $realtime < lock_time + REARM_LIMIT_PS) #(1000.0);
      if (rearms_seen == pulses) fail($sformatf("no re-arm within 1 ms of the PLL %s lock", pll));
      $display("[%0t] re-armed %0.1f us after the PLL %s lock", $time, ($realtime - lock_time) / 1.0e6, pll);
    end
    coarse_known = 1'b0;
    last_sequence = -1;
    settings_pending = 1'b1;
  endtask

  // a PLL held unlocked for LENGTH: time-outs that double up to 16 times LOCK_TIMEOUT, the fault flag
  // after RETRY_LIMIT of them, and PLL A flagged after one time-out without a reset
  task automatic pll_stuck(input string pll, input real start, input real length);
    real released, limit_ps, attempt_start;
    int failures, commits;
    bit was_running, flag_checked, clear_checked;
`ifdef TB_NETLIST
    fail("pll_stuck is not available on the netlist");
`endif
    if (start < $realtime) fail("pll_stuck scheduled in the past");
    #(start - $realtime);
    was_running = led_acquire;
    commits = commits_seen;
    released = start + length;
    $display("[%0t] PLL %s held unlocked for %0.0f us, LOCK_TIMEOUT %0d us, RETRY_LIMIT %0d", $time, pll,
             length / 1.0e6, lock_timeout_us, retry_limit);
    set_unlock(pll, 1'b1);
    failures = 0;
    flag_checked = 1'b0;
    clear_checked = 1'b0;

    if (pll == "A") begin
      #(0.5 * attempt_limit_ps(0));
      begin
        bit flag;
        int count;
        read_fault(pll, flag, count);
        if (flag) fail("PLL A flagged before its time-out");
      end
      while ($realtime < start + attempt_limit_ps(0) + TIMEOUT_LATE_PS) #(1000.0);
      check_fault_flags(pll, 1);
      while ($realtime < released) begin
        if (pll_reset_of(pll)) fail("PLL A reset by the health unit");
        if (led_acquire) fail("acquisition running while PLL A is unlocked");
        #(1000.0);
      end
    end else begin
      // the loss itself resets the PLL, and each failure resets it again
      while (!pll_reset_of(pll)) begin
        if ($realtime > start + 10.0e6) fail($sformatf("PLL %s not reset within 10 us of its loss", pll));
        #(100.0);
      end
      while ($realtime < released) begin
        while (pll_reset_of(pll) && $realtime < released) #(100.0);
        if ($realtime >= released) break;
        attempt_start = $realtime;
        limit_ps = attempt_limit_ps(failures);
        while (!pll_reset_of(pll) && $realtime < released) begin
          if (led_acquire) fail($sformatf("acquisition running while PLL %s is unlocked", pll));
          // the flag must still be clear one failure short of the limit
          if (failures == retry_limit - 1 && !clear_checked && $realtime > attempt_start + 0.25 * limit_ps) begin
            bit flag;
            int count;
            read_fault(pll, flag, count);
            if (flag || count != failures)
              fail($sformatf("PLL_FAULT of PLL %s: flag %0b, %0d failures after %0d time-outs", pll, flag, count, failures));
            clear_checked = 1'b1;
          end
          if (failures >= retry_limit && !flag_checked && $realtime > attempt_start + 0.25 * limit_ps) begin
            check_fault_flags(pll, retry_limit);
            flag_checked = 1'b1;
          end
          #(100.0);
        end
        if ($realtime >= released) break;
        if ($realtime - attempt_start < limit_ps - TIMEOUT_EARLY_PS ||
            $realtime - attempt_start > limit_ps + TIMEOUT_LATE_PS)
          fail($sformatf("attempt %0d of PLL %s timed out after %0.2f us, the time-out is %0.0f us", failures + 1, pll,
                         ($realtime - attempt_start) / 1.0e6, limit_ps / 1.0e6));
        failures++;
        $display("[%0t] PLL %s attempt %0d timed out after %0.2f us", $time, pll, failures,
                 ($realtime - attempt_start) / 1.0e6);
      end
      if (!flag_checked)
        fail($sformatf("PLL %s released after %0d time-outs, before its fault flag could be read", pll, failures));
    end

    set_unlock(pll, 1'b0);
    $display("[%0t] PLL %s released", $time, pll);
    await_relock(pll, was_running, commits);
  endtask

  // a PLL whose first attempt after a loss times out and whose second attempt locks
  task automatic pll_second(input string pll, input real start, input real length);
    real released, attempt_start, limit_ps;
    int commits;
    bit was_running, flag;
    int count;
    if (start < $realtime) fail("pll_second scheduled in the past");
    #(start - $realtime);
    was_running = led_acquire;
    commits = commits_seen;
    released = start + length;
    $display("[%0t] PLL %s held unlocked until its first attempt times out, LOCK_TIMEOUT %0d us", $time, pll,
             lock_timeout_us);
    set_unlock(pll, 1'b1);
    while (!pll_reset_of(pll)) begin
      if ($realtime > start + 10.0e6) fail($sformatf("PLL %s not reset within 10 us of its loss", pll));
      #(100.0);
    end
    while (pll_reset_of(pll)) #(100.0);
    attempt_start = $realtime;
    limit_ps = attempt_limit_ps(0);
    while (!pll_reset_of(pll)) begin
      if ($realtime > released) fail($sformatf("no time-out of PLL %s within %0.0f us", pll, length / 1.0e6));
      #(100.0);
    end
    set_unlock(pll, 1'b0);
    if ($realtime - attempt_start < limit_ps - TIMEOUT_EARLY_PS || $realtime - attempt_start > limit_ps + TIMEOUT_LATE_PS)
      fail($sformatf("first attempt of PLL %s timed out after %0.2f us, the time-out is %0.0f us", pll,
                     ($realtime - attempt_start) / 1.0e6, limit_ps / 1.0e6));
    $display("[%0t] PLL %s attempt 1 timed out after %0.2f us and was released", $time, pll,
             ($realtime - attempt_start) / 1.0e6);
    read_fault(pll, flag, count);
    if (count != 1 || (flag != (retry_limit == 1)))
      fail($sformatf("PLL_FAULT of PLL %s: flag %0b, %0d failures after one time-out", pll, flag, count));
    await_relock(pll, was_running, commits);
  endtask

  // case commands of the training and time-out cases
  task automatic recovery_command(ref string tokens [$]);
    case (tokens[0])
      "adc_skew": begin
        expect_fields(tokens, 2);
        if (!adc.set_lane_skew(int'(integer_field(tokens, 1)), real_field(tokens, 2)))
          fail("adc_skew takes a data lane 0 to 23 and a skew of at most 1,900 ps either way");
      end
      "adc_drift": begin
        expect_fields(tokens, 1);
        adc.drift_amplitude_ps = real_field(tokens, 1);
      end
      "adc_clock": begin
        expect_fields(tokens, 1);
        adc.clock_shift_ps = real_field(tokens, 1);
        $display("[%0t] bit clocks moved %0.0f ps against the data", $time, adc.clock_shift_ps);
      end
      "check_lanes": begin
        expect_fields(tokens, 1);
        check_lanes(int'(integer_field(tokens, 1)));
      end
      "spi_in_training": begin
        expect_fields(tokens, 1);
        spi_in_training(32'(hex_field(tokens, 1)));
      end
      "check_patterns": begin
        expect_fields(tokens, 2);
        check_patterns(int'(integer_field(tokens, 1)), int'(integer_field(tokens, 2)));
      end
      "timeout_read": begin
        expect_fields(tokens, 2);
        if (!(tokens[2] inside {"trig", "adc", "spi", "ring", "core"})) fail($sformatf("unknown unit %s", tokens[2]));
        timeout_read(int'(hex_field(tokens, 1)), tokens[2]);
      end
      "pll_stuck", "pll_second": begin
        real start, length;
        expect_fields(tokens, 3);
        if (!(tokens[1] inside {"A", "B", "C", "D"})) fail($sformatf("unknown PLL %s", tokens[1]));
        if (tokens[0] == "pll_second" && tokens[1] == "A") fail("PLL A is never reset, so it has no second attempt");
        start = after_epoch(1000.0 * real_field(tokens, 2));
        length = 1000.0 * real_field(tokens, 3);
        lock_losses++;
        recoveries++;
        faults_since_epoch++;
        note_disturbance(start + length);
        if (tokens[0] == "pll_stuck") pll_stuck(tokens[1], start, length);
        else pll_second(tokens[1], start, length);
      end
      default: fail($sformatf("unknown command '%s'", tokens[0]));
    endcase
  endtask
