  // frames of a deferred case are compared after the run by check_cal.py
  bit cal_deferred = 1'b0;
  int cal_record = 0;
  int cal_retrims_seen = 0;

  initial begin
    string path;
    if ($value$plusargs("cal_record=%s", path)) begin
      cal_record = $fopen(path, "w");
      if (cal_record == 0) fail($sformatf("cannot open %s", path));
    end
  end

  function automatic void cal_note(input string line);
    if (cal_record == 0) return;
    $fwrite(cal_record, "%s\n", line);
  endfunction

  // a host CLOCK_TRIM write by a reg line halts and re-arms like the trim command, and an enabled engine
  // drives the histogram itself, so the host's histogram total is no longer checked
  function automatic void cal_note_write(input int addr, input logic [31:0] data);
    cal_note($sformatf("write %0.0f %04h %08h", $realtime, addr, data));
    if (addr == 'h0005 && data[0]) hist_enabled = 1'b0;
    if (addr == 'h0004 && cal_deferred) begin
      lock_losses++;
      recoveries++;
      coarse_known = 1'b0;
      settings_pending = 1'b1;
    end
  endfunction

  // clock knobs
  // skews are taken against cap_clk[0], which also feeds PLL C and so the whole PLL B chain
`ifndef TB_NETLIST
  task automatic cal_clock_offset(input real offset);
    dut.shell.\clocking .pll_b.output_delay_ps = offset;
    dut.shell.\clocking .pll_b.ramp_ps_per_us = 0.0;
    cal_note($sformatf("offset %0.0f %0.3f", $realtime, offset));
    $display("[%0t] group b offset %0.3f ps", $time, offset);
  endtask

  task automatic cal_clock_skew(input int clock, input real skew);
    if (clock < 1 || clock > 7) fail("clock_skew takes capture clock 1 to 7");
    if (clock < 4) dut.shell.\clocking .pll_a.output_skew_ps[clock] = skew;
    else dut.shell.\clocking .pll_b.output_skew_ps[clock - 4] = skew;
    cal_note($sformatf("skew %0.0f %0d %0.3f", $realtime, clock, skew));
  endtask

  task automatic cal_clock_drift(input real rate, input real start, input real stop);
    if (stop <= start || start < $realtime) fail("clock_drift needs a later start and a stop after it");
    dut.shell.\clocking .pll_b.start_ramp(rate, start, stop);
    cal_note($sformatf("drift %0.0f %0.6f %0.0f %0.0f", $realtime, rate, start, stop));
    $display("[%0t] group b drifts %0.4f ps/us from %0.0f to %0.0f ns after the epoch", $time, rate,
             (start - epoch_time) / 1000.0, (stop - epoch_time) / 1000.0);
  endtask

  // trim steps of PLL C (ref_160) and PLL D (ref_90), which move group b by 156.25 and 195.3125 ps
  initial begin
    int steps_c, steps_d;
    steps_c = 0;
    steps_d = 0;
    forever begin
      @(posedge ref_clk);
      if (dut.shell.\clocking .pll_c.dynamic_steps[3] != steps_c ||
          dut.shell.\clocking .pll_d.dynamic_steps[1] != steps_d) begin
        steps_c = dut.shell.\clocking .pll_c.dynamic_steps[3];
        steps_d = dut.shell.\clocking .pll_d.dynamic_steps[1];
        cal_note($sformatf("steps %0.0f %0d %0d", $realtime, steps_c, steps_d));
      end
    end
  end
`else
  task automatic cal_clock_offset(input real offset);
    fail("clock knobs are not available on the netlist");
  endtask

  task automatic cal_clock_skew(input int clock, input real skew);
    fail("clock knobs are not available on the netlist");
  endtask

  task automatic cal_clock_drift(input real rate, input real start, input real stop);
    fail("clock knobs are not available on the netlist");
  endtask
`endif

  // group b against its nominal 90 degrees, wrapped into one capture period around zero
  task automatic cal_group_residual(output real residual);
    real offset;
    group_offset(offset);
    residual = offset - CAPTURE_PERIOD_PS / 4.0;
    residual -= CAPTURE_PERIOD_PS * $floor(residual / CAPTURE_PERIOD_PS + 0.5);
  endtask

  // boundary record for the check after the run
`ifndef TB_NETLIST
  initial begin
    real epoch_seen;
    bit halt_before, running_before, line_before;
    bit phase_seen;
    logic [4:0] phase_before;
    bit reference_seen;
    logic [4:0] reference_before;
`ifdef TB_CAL_ENGINE
    bit hold_before, held_before;
    hold_before = 1'b0;
    held_before = 1'b0;
`endif
    epoch_seen = -1.0;
    phase_seen = 1'b0;
    phase_before = '0;
    reference_seen = 1'b0;
    reference_before = '0;
    halt_before = 1'b1;
    running_before = 1'b0;
    line_before = 1'b0;
    forever begin
      @(negedge dut.core_clk);
      if (cal_record != 0) begin
        if (epoch_time != epoch_seen) begin
          epoch_seen = epoch_time;
          cal_note($sformatf("epoch %0.0f %0d", epoch_time, epoch_capture_time));
        end
        if (dut.evt_valid)
`ifdef TB_CAL_ENGINE
          cal_note($sformatf("event %0.0f %0d %0d %0d %0d %0d", $realtime, dut.evt_source, dut.evt_coarse,
                             dut.evt_code, dut.evt_fine, dut.evt_gen));
        if (dut.acq_open) cal_note($sformatf("open %0.0f %0d", $realtime, dut.cal_next_gen));
        if (dut.cal_hold != hold_before) cal_note($sformatf("hold %0.0f %0d", $realtime, dut.cal_hold));
        if (dut.acq_held != held_before) cal_note($sformatf("held %0.0f %0d", $realtime, dut.acq_held));
        hold_before = dut.cal_hold;
        held_before = dut.acq_held;
`else
          cal_note($sformatf("event %0.0f %0d %0d %0d %0d 0", $realtime, dut.evt_source, dut.evt_coarse,
                             dut.evt_code, dut.evt_fine));
`endif
        if (dut.acq_halt != halt_before) cal_note($sformatf("halt %0.0f %0d", $realtime, dut.acq_halt));
        // group phase m and its valid bit, which choose the word alignment and the hit rule of the converters
        if (!phase_seen || {dut.shell.group_phase_valid, dut.shell.group_phase} != phase_before) begin
          phase_seen = 1'b1;
          phase_before = {dut.shell.group_phase_valid, dut.shell.group_phase};
          cal_note($sformatf("phase %0.0f %0d %0d", $realtime, dut.shell.group_phase, dut.shell.group_phase_valid));
        end
        // reference code and its valid bit as the converters take them, after their synchronizer: the full
        // hit rule is in force where m is valid and equals a valid reference
        if (!reference_seen ||
            {dut.shell.trigger.reference_valid_cap, dut.shell.trigger.reference_code_cap} != reference_before) begin
          reference_seen = 1'b1;
          reference_before = {dut.shell.trigger.reference_valid_cap, dut.shell.trigger.reference_code_cap};
          cal_note($sformatf("reference %0.0f %0d %0d", $realtime, dut.shell.trigger.reference_code_cap,
                             dut.shell.trigger.reference_valid_cap));
        end
        if (dut.acq_rearm) cal_note($sformatf("rearm %0.0f %0d", $realtime, dut.acq_recovery));
        if (!dut.core_rst && dut.core.acquire.sequencer.swap) cal_note($sformatf("swap %0.0f", $realtime));
        if (dut.core.acquire.sequencer.running != running_before)
          cal_note($sformatf("running %0.0f %0d", $realtime, dut.core.acquire.sequencer.running));
        if (dut.core.acquire.sequencer.delayed_valid != line_before)
          cal_note($sformatf("line %0.0f %0d", $realtime, dut.core.acquire.sequencer.delayed_valid));
      end
      halt_before = dut.acq_halt;
      running_before = dut.core.acquire.sequencer.running;
      line_before = dut.core.acquire.sequencer.delayed_valid;
    end
  end
`endif

`ifdef TB_CAL_ENGINE
`ifndef TB_NETLIST
`ifndef TB_CAL_K_MIN_PARAMETER
  // ets_top passes no CAL_K_MIN to the shell, so the k of both round inputs is forced to what the clamp of
  // the test build gives. the engine's own clamp cannot be forced, because Verilator folds the assign into
  // its reader, and a change of k so takes effect at once rather than at the next round.
  always @(dut.shell.cal_engine.k_field) begin
    logic [4:0] k;
    k = dut.shell.cal_engine.k_field < 5'(CAL_K_MIN) ? 5'(CAL_K_MIN) :
        dut.shell.cal_engine.k_field > 5'd20 ? 5'd20 : dut.shell.cal_engine.k_field;
    force dut.shell.cal_engine.round_k = {k, k};
  end
`endif

  // a retrim by the engine halts and re-arms like a CLOCK_TRIM write, without a loss flag
  initial begin
    forever begin
      @(posedge ref_clk);
      #(1.0);
      if (dut.shell.health.cal_trim_valid) begin
        cal_retrims_seen++;
        lock_losses++;
        coarse_known = 1'b0;
        settings_pending = 1'b1;
        cal_note($sformatf("retrim %0.0f %02h", $realtime, dut.shell.health.cal_trim_value));
        $display("[%0t] engine retrim to 0x%02h", $time, dut.shell.health.cal_trim_value);
      end
    end
  end
`endif
`endif

  // register fields
  task automatic cal_field(input int addr, input int lsb, input int width, output longint field);
    logic [31:0] value;
    read_register(addr, value);
    field = longint'((value >> lsb) & ((64'd1 << width) - 1));
  endtask

  task automatic cal_wait_field(input int addr, input int lsb, input int width, input longint minimum,
                                input real timeout);
    longint field;
    real deadline;
    deadline = $realtime + timeout;
    forever begin
      cal_field(addr, lsb, width, field);
      if (field >= minimum) break;
      if ($realtime > deadline)
        fail($sformatf("register 0x%04h [%0d +: %0d] is %0d after %0.0f us, %0d awaited", addr, lsb, width, field,
                       timeout / 1.0e6, minimum));
      #(5.0e6);
    end
    $display("[%0t] register 0x%04h [%0d +: %0d] reached %0d", $time, addr, lsb, width, field);
  endtask

  // engine registers and the hit rule for the check after the run, taken again while their target is in reset
  task automatic cal_snapshot();
    int addresses [8];
    addresses = '{'h0004, 'h0005, 'h0006, 'h0007, 'h0008, 'h000C, 'h000D, 'h0070};
    foreach (addresses[i]) begin
      logic [7:0] kind;
      logic [31:0] value;
      real deadline;
      deadline = $realtime + 1.5e9;
      forever begin
        register_access(1'b0, addresses[i], 32'h0, kind, value);
        if (kind == 8'h81) break;
        if (kind != 8'h83 || value != 3 || $realtime > deadline)
          fail($sformatf("read of 0x%04h answered with error code %0d", addresses[i], value));
        #(2.0e6);
      end
      cal_note($sformatf("register %0.0f %04h %08h", $realtime, addresses[i], value));
    end
  endtask

  // stimulus commands of the calibration cases
  task automatic cal_command(ref string tokens [$], output bit handled);
    handled = 1'b1;
    case (tokens[0])
      "calibration_off": begin
        expect_fields(tokens, 0);
`ifdef TB_CAL_ENGINE
        begin
          logic [31:0] value;
          write_register('h0005, 32'h0);
          read_register('h0005, value);
          if (value != 32'h0) fail($sformatf("CAL_CONTROL reads 0x%08h after 0 was written", value));
        end
`else
        $display("[%0t] no calibration engine in this build, CAL_CONTROL not written", $time);
`endif
      end
      "deferred": begin
        expect_fields(tokens, 0);
        cal_deferred = 1'b1;
      end
      "cal_registers": begin
        expect_fields(tokens, 0);
        cal_snapshot();
      end
      "clock_offset": begin
        expect_fields(tokens, 1);
        cal_clock_offset(real_field(tokens, 1));
      end
      "clock_skew": begin
        expect_fields(tokens, 2);
        cal_clock_skew(int'(integer_field(tokens, 1)), real_field(tokens, 2));
      end
      "clock_drift": begin
        expect_fields(tokens, 3);
        cal_clock_drift(real_field(tokens, 1), after_epoch(1000.0 * real_field(tokens, 2)),
                        after_epoch(1000.0 * real_field(tokens, 3)));
      end
      "check_group": begin
        real residual, limit;
        expect_fields(tokens, 1);
        limit = real_field(tokens, 1);
        cal_group_residual(residual);
        cal_note($sformatf("group %0.0f %0.3f", $realtime, residual));
        if (residual > limit || residual < -limit)
          fail($sformatf("group b is %0.1f ps off its nominal phase, the case allows %0.1f ps", residual, limit));
        $display("[%0t] group b %0.1f ps off its nominal phase (limit %0.1f ps)", $time, residual, limit);
      end
      "check_field": begin
        longint field, low, high;
        expect_fields(tokens, 5);
        low = integer_field(tokens, 4);
        high = integer_field(tokens, 5);
        cal_field(int'(hex_field(tokens, 1)), int'(integer_field(tokens, 2)), int'(integer_field(tokens, 3)), field);
        if (field < low || field > high)
          fail($sformatf("register 0x%s [%s +: %s] is %0d, the case allows %0d to %0d", tokens[1], tokens[2],
                         tokens[3], field, low, high));
        $display("[%0t] register 0x%s [%s +: %s] is %0d (%0d to %0d)", $time, tokens[1], tokens[2], tokens[3],
                 field, low, high);
      end
      "wait_field": begin
        expect_fields(tokens, 5);
        cal_wait_field(int'(hex_field(tokens, 1)), int'(integer_field(tokens, 2)), int'(integer_field(tokens, 3)),
                       integer_field(tokens, 4), 1.0e6 * real_field(tokens, 5));
      end
      "wait_reg": begin
        logic [31:0] value, data, mask;
        real deadline;
        expect_fields(tokens, 4);
        data = 32'(hex_field(tokens, 2));
        mask = 32'(hex_field(tokens, 3));
        deadline = $realtime + 1.0e6 * real_field(tokens, 4);
        forever begin
          read_register(int'(hex_field(tokens, 1)), value);
          if ((value & mask) == data) break;
          if ($realtime > deadline)
            fail($sformatf("register 0x%s reads 0x%08h, 0x%08h under mask 0x%08h awaited for %s us", tokens[1],
                           value, data, mask, tokens[4]));
          #(2.0e6);
        end
        $display("[%0t] register 0x%s reads 0x%08h", $time, tokens[1], value);
      end
      "wait_change": begin
        longint earlier, field;
        real deadline;
        expect_fields(tokens, 4);
        cal_field(int'(hex_field(tokens, 1)), int'(integer_field(tokens, 2)), int'(integer_field(tokens, 3)), earlier);
        deadline = $realtime + 1.0e6 * real_field(tokens, 4);
        forever begin
          #(5.0e6);
          cal_field(int'(hex_field(tokens, 1)), int'(integer_field(tokens, 2)), int'(integer_field(tokens, 3)), field);
          if (field != earlier) break;
          if ($realtime > deadline)
            fail($sformatf("register 0x%s [%s +: %s] stays %0d for %s us", tokens[1], tokens[2], tokens[3], earlier,
                           tokens[4]));
        end
        $display("[%0t] register 0x%s [%s +: %s] moved from %0d to %0d", $time, tokens[1], tokens[2], tokens[3],
                 earlier, field);
      end
      "wait_edges": begin
        expect_fields(tokens, 0);
        while (pulse_time[0].size() != 0 || pulse_time[1].size() != 0) #(1.0e6);
        #(2.0e6);
      end
      default: handled = 1'b0;
    endcase
  endtask

  final begin
    cal_note($sformatf("end %0.0f", $realtime));
    if (cal_record != 0) $fclose(cal_record);
  end
