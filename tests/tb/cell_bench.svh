  // routed capture cells
  // in a TB_CELL_DELAYS build, ets_tdc #(INDEX) passes cell j to its retiming registers through a transport
  // delay of cell_delay_ps[INDEX][j] ps. a cell_delay line gives a PLL B cell its routed figure and the setup
  // and hold of its retiming register. at every edge of the cell's clock its arrival is placed against the
  // edges that may retime it: the cap_clk[0] edge of release 1.1 (rising for cells 4 to 7, falling for 12
  // to 15) and both edges of cap_clk[4], which retime the PLL B cells in their own group from release 1.2.
  // an arrival inside a setup and hold window is moved to just before or just after the window, drawn per
  // edge, so the register takes the new sample or the old one. windows that overlap act as one.
  real    cell_route_ps [3][16];
  real    cell_setup_ps [3][16];
  real    cell_hold_ps  [3][16];
  bit     cell_routed   [3][16];
  logic   cell_level    [3][16];
  longint cell_changes  [3][16];
  longint cell_early    [3][16];
  longint cell_late     [3][16];
  longint cell_in_group [3][16];
  longint unsigned cell_random = 64'h9E37_79B9_7F4A_7C15;
  real    capture_rise = -1.0;
  real    capture_fall = -1.0;

  // xorshift of its own, so that the draws leave every other random stream of the testbench alone
  function automatic bit cell_draw();
    cell_random ^= cell_random << 13;
    cell_random ^= cell_random >> 7;
    cell_random ^= cell_random << 17;
    return cell_random[32];
  endfunction

`ifdef TB_CELL_DELAYS
`ifndef TB_NETLIST
  always @(posedge dut.shell.cap_clk[0]) capture_rise = $realtime;
  always @(negedge dut.shell.cap_clk[0]) capture_fall = $realtime;

  function automatic logic converter_pad(input int converter);
    if (converter < 2) return trig_in[converter];
    return dut.shell.adc_rx.bit_toggle;
  endfunction

  // cap_clk[4] edges follow from the cell's own edge, because PLL B restarts after every retrim and the
  // last cap_clk[4] edge may then be older than the cell's
  function automatic real group_b_edge(input int j);
    int output_index;
    output_index = j % 8 - 4;
    return $realtime - output_index * CAPTURE_PERIOD_PS / 16.0
           - (dut.shell.\clocking .pll_b.output_skew_ps[output_index] - dut.shell.\clocking .pll_b.output_skew_ps[0]);
  endfunction

  function automatic void place_arrival(input int converter, input int j);
    real low [$], high [$];
    bit from_capture [$];
    real arrival, window_low, window_high, setup, hold, capture, group, nearest;
    int delay;
    bit in_window, in_capture, grown, changed;
    logic level;

    if (!cell_routed[converter][j]) return;
    level = converter_pad(converter);
    changed = level !== cell_level[converter][j];
    cell_level[converter][j] = level;

    setup = cell_setup_ps[converter][j];
    hold = cell_hold_ps[converter][j];
    delay = int'(cell_route_ps[converter][j]);
    arrival = $realtime + delay;

    // windows of the retiming edges near the arrival, cap_clk[0] only while it runs
    capture = j < 8 ? capture_rise : capture_fall;
    if (capture >= 0.0 && $realtime - capture < 2.0 * CAPTURE_PERIOD_PS) begin
      nearest = capture + CAPTURE_PERIOD_PS * $floor((arrival - capture) / CAPTURE_PERIOD_PS + 0.5);
      for (int n = -1; n <= 1; n++) begin
        low.push_back(nearest + n * CAPTURE_PERIOD_PS - setup);
        high.push_back(nearest + n * CAPTURE_PERIOD_PS + hold);
        from_capture.push_back(1'b1);
      end
    end
    group = group_b_edge(j);
    nearest = group + CAPTURE_PERIOD_PS / 2.0 * $floor((arrival - group) / (CAPTURE_PERIOD_PS / 2.0) + 0.5);
    for (int n = -1; n <= 1; n++) begin
      low.push_back(nearest + n * CAPTURE_PERIOD_PS / 2.0 - setup);
      high.push_back(nearest + n * CAPTURE_PERIOD_PS / 2.0 + hold);
      from_capture.push_back(1'b0);
    end

    in_window = 1'b0;
    foreach (low[i]) begin
      if (arrival >= low[i] && arrival <= high[i]) begin
        window_low = low[i];
        window_high = high[i];
        in_window = 1'b1;
      end
    end
    if (in_window) begin
      do begin
        grown = 1'b0;
        foreach (low[i]) begin
          if (high[i] >= window_low && low[i] <= window_high && (low[i] < window_low || high[i] > window_high)) begin
            if (low[i] < window_low) window_low = low[i];
            if (high[i] > window_high) window_high = high[i];
            grown = 1'b1;
          end
        end
      end while (grown);
      in_capture = 1'b0;
      foreach (low[i]) in_capture |= from_capture[i] && low[i] >= window_low && high[i] <= window_high;
      if (cell_draw()) begin
        delay = int'($ceil(window_high - $realtime)) + 1;
        if (changed && in_capture) cell_late[converter][j]++;
      end else begin
        delay = int'($floor(window_low - $realtime)) - 1;
        if (changed && in_capture) cell_early[converter][j]++;
      end
      if (changed && !in_capture) cell_in_group[converter][j]++;
      if (delay < 0) fail($sformatf("cell %0d of converter %0d would arrive before its own clock edge", j, converter));
    end
    if (changed) cell_changes[converter][j]++;
    cell_delay_ps[converter][j] = delay;
  endfunction

  for (genvar converter = 0; converter < 3; converter++) begin : routed_converter
    for (genvar phase = 4; phase < 8; phase++) begin : routed_phase
      always @(posedge dut.shell.cap_clk[phase]) place_arrival(converter, phase);
      always @(negedge dut.shell.cap_clk[phase]) place_arrival(converter, phase + 8);
    end
  end
`endif
`endif

  function automatic void cell_report();
    for (int converter = 0; converter < 3; converter++)
      for (int j = 0; j < 16; j++)
        if (cell_routed[converter][j])
          $display("cell %0d of converter %0d: %0.1f ps, %0d changes, %0d in a cap_clk[0] window (%0d taken at that edge, %0d at the next), %0d in a cap_clk[4] window only",
                   j, converter, cell_route_ps[converter][j], cell_changes[converter][j],
                   cell_early[converter][j] + cell_late[converter][j], cell_early[converter][j],
                   cell_late[converter][j], cell_in_group[converter][j]);
  endfunction

  task automatic cell_command(ref string tokens [$], output bit handled);
    handled = 1'b1;
    case (tokens[0])
      "cell_delay": begin
        longint converter, j;
        real route, setup, hold;
        expect_fields(tokens, 5);
`ifndef TB_CELL_DELAYS
        fail("cell_delay needs a testbench built with TB_CELL_DELAYS");
`elsif TB_NETLIST
        fail("cell_delay is not available on the netlist");
`endif
        converter = integer_field(tokens, 1);
        j = integer_field(tokens, 2);
        route = real_field(tokens, 3);
        setup = real_field(tokens, 4);
        hold = real_field(tokens, 5);
        if (converter < 0 || converter > 2) fail("cell_delay takes converter 0 to 2");
        if (j < 0 || j > 15 || j % 8 < 4) fail("cell_delay takes a PLL B cell, 4 to 7 or 12 to 15");
        if (route <= 0.0 || route >= CAPTURE_PERIOD_PS || setup < 0.0 || hold < 0.0 || setup + hold >= 1000.0)
          fail("cell_delay takes a route within one capture period and a setup and hold below 1,000 ps");
        cell_route_ps[converter][j] = route;
        cell_setup_ps[converter][j] = setup;
        cell_hold_ps[converter][j] = hold;
        cell_routed[converter][j] = 1'b1;
        cell_delay_ps[converter][j] = int'(route);
      end
      "cell_window": begin
        longint converter, j, minimum;
        expect_fields(tokens, 3);
        converter = integer_field(tokens, 1);
        j = integer_field(tokens, 2);
        minimum = integer_field(tokens, 3);
        if (converter < 0 || converter > 2 || j < 0 || j > 15) fail("cell_window takes a converter and a cell");
        if (!cell_routed[converter][j]) fail($sformatf("cell %0d of converter %0d has no routed figure", j, converter));
        $display("[%0t] cell %0d of converter %0d: %0d changes in a cap_clk[0] window, %0d taken at that edge, %0d at the next",
                 $time, j, converter, cell_early[converter][j] + cell_late[converter][j], cell_early[converter][j],
                 cell_late[converter][j]);
        if (cell_early[converter][j] + cell_late[converter][j] < minimum ||
            cell_early[converter][j] == 0 || cell_late[converter][j] == 0)
          fail($sformatf("cell %0d of converter %0d changed %0d times in a cap_clk[0] window (%0d at that edge, %0d at the next), at least %0d and both ways awaited",
                         j, converter, cell_early[converter][j] + cell_late[converter][j],
                         cell_early[converter][j], cell_late[converter][j], minimum));
      end
      default: handled = 1'b0;
    endcase
  endtask
