`timescale 1ps/1fs

// the top is named tb, because ets_tdc reads tb.cell_delay_ps under TB_CELL_DELAYS
module tb;

  localparam real PERIOD = 6250.0;
  localparam real STEP   = PERIOD / 16.0;
  localparam real TRIM   = PERIOD / 160.0;

  // shortest pulse for the histograms under the full rule, SHORTEST_HISTOGRAM_PULSE_PS of the model
  real shortest_ps;

  int cell_delay_ps [4][16];

  // clocks
  // pll a at j/16 of cap_clk[0]; pll b from its own base, group_ps after cap_clk[0]
  logic       base_clk = 1'b0, b_base = 1'b0;
  logic [7:0] cap_clk;
  real        group_ps = 4.0 * STEP;

  always #(PERIOD / 2.0) base_clk = !base_clk;

  // the next pll b half-period edge is found again after every edge, so a new group phase takes
  // effect at once, with the short or long cycle of a relock
  always begin
    real    now;
    longint count;
    now = $realtime;
    count = longint'($floor((now - group_ps) / (PERIOD / 2.0))) + 1;
    while (group_ps + real'(count) * PERIOD / 2.0 - now < 0.5) count++;
    #(group_ps + real'(count) * PERIOD / 2.0 - now);
    b_base = count % 2 == 1;
  end

  for (genvar j = 0; j < 4; j++) begin : phase
    assign #(STEP * j) cap_clk[j]     = base_clk;
    assign #(STEP * j) cap_clk[4 + j] = b_base;
  end

  // design
  // converters 0 and 2 sample pad 0, which idles low, and 1 and 3 pad 1, which idles high.
  // converters 0 and 3 decode rising edges, 1 and 2 falling edges.
  logic        cap_rst = 1'b1, b_lock = 1'b0;
  logic [1:0]  pad = 2'b10;
  logic [39:0] cap_time;
  logic [3:0]  group_phase;
  logic        group_phase_valid;

  logic [3:0]       hit, counted, spoiled, rule;
  logic [3:0][39:0] coarse;
  logic [3:0][3:0]  code;

  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) cap_time <= '0;
    else         cap_time <= cap_time + 1'b1;
  end

  ets_group_phase phase_unit (
    .cap_clk(cap_clk), .cap_rst(cap_rst), .group_lock(b_lock),
    .group_phase(group_phase), .group_phase_valid(group_phase_valid)
  );

  // the converters take the measured m, or another code that the hold window of the toggle samplers
  // can give at the same offset, which a simulation with ideal flip-flops never reads
  logic       forcing = 1'b0;
  logic [3:0] forced_phase = '0, converter_phase;

  // reference group phase of the full rule, the m read at the calibrated offset, which is 4 with
  // toggles that reach their samplers at their clock edges
  logic [3:0] reference = 4'd4;
  logic       reference_valid = 1'b1;

  assign converter_phase = forcing ? forced_phase : group_phase;

  for (genvar i = 0; i < 4; i++) begin : converter
    ets_tdc #(.INDEX(i)) unit (
      .cap_clk(cap_clk), .cap_rst(cap_rst), .trig_pad({16{pad[i % 2]}}), .falling(1'(i == 1 || i == 2)),
      .cap_time(cap_time), .group_phase(converter_phase), .group_phase_valid(group_phase_valid),
      .reference_code(reference), .reference_valid(reference_valid),
      .hit(hit[i]), .counted(counted[i]), .spoiled(spoiled[i]), .rule(rule[i]), .coarse(coarse[i]),
      .code(code[i]), .word()
    );
  end

  int errors = 0;
  int log_file;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %0t: %s", $realtime, message);
  endtask

  // clock edges and outputs to the log
  // the outputs of a cycle are logged with the cap_time of the edge that registered them, only
  // when one of the flags is set, and the rule whenever it changes
  logic       logging = 1'b0, rule_logged = 1'b0;
  logic [3:0] rule_before;

  always @(posedge base_clk) begin
    #1;
    if (logging) $fdisplay(log_file, "A %0d %.3f", cap_time, $realtime - 1.0);
    for (int i = 0; i < 4; i++) begin
      if (hit[i] !== 1'b0 || counted[i] !== 1'b0 || spoiled[i] !== 1'b0)
        $fdisplay(log_file, "O %0d %0d %b %b %b %b %0d %0d", i, cap_time, hit[i], counted[i], spoiled[i],
                  rule[i], code[i], coarse[i]);
      if (!rule_logged || rule[i] !== rule_before[i]) $fdisplay(log_file, "R %0d %0d %b", i, cap_time, rule[i]);
    end
    rule_before = rule;
    rule_logged = 1'b1;
  end

  always @(negedge base_clk) if (logging) $fdisplay(log_file, "a %.3f", $realtime);
  always @(posedge b_base) if (logging) $fdisplay(log_file, "B %.3f", $realtime);
  always @(negedge b_base) if (logging) $fdisplay(log_file, "b %.3f", $realtime);

  // pads
  // edges keep 10 ps from every instant of both groups, so that no cell samples a changing pad
  function automatic logic clear_of_instants(input real at);
    real offset;
    offset = at - STEP * $floor(at / STEP);
    if (offset < 10.0 || offset > STEP - 10.0) return 1'b0;
    offset = (at - group_ps) - STEP * $floor((at - group_ps) / STEP);
    return offset >= 10.0 && offset <= STEP - 10.0;
  endfunction

  task automatic set_pad(input int p, input logic active);
    real at;
    at = $realtime;
    while (!clear_of_instants(at)) at += 7.0;
    #(at - $realtime);
    pad[p] = active ^ 1'(p);
    $fdisplay(log_file, "P %0d %.3f %b", p, at, pad[p]);
  endtask

  task automatic wait_ps(input real delay);
    #(delay);
  endtask

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'($urandom_range(0, 1000000)) / 1.0e6;
  endfunction

  // pulses at random phases, half of them within 600 ps of the shortest width given
  task automatic pulses(input int p, input int count, input real width_low, input real width_high,
                        input real gap_low, input real gap_high);
    repeat (count) begin
      real width;
      wait_ps(uniform(gap_low, gap_high));
      set_pad(p, 1'b1);
      width = $urandom_range(0, 1) == 0 ? uniform(width_low, width_low + 600.0) : uniform(width_low, width_high);
      wait_ps(width);
      set_pad(p, 1'b0);
    end
  endtask

  // periodic train at 50 % duty from a random phase, for about the given number of capture periods
  task automatic train(input int p, input real frequency_mhz, input int words);
    real period, start;
    longint pulses_in_train;
    period = 1.0e6 / frequency_mhz;
    wait_ps(uniform(0.0, PERIOD));
    start = $realtime;
    pulses_in_train = longint'($floor(real'(words) * PERIOD / period));
    for (longint k = 0; k < pulses_in_train; k++) begin
      if (start + real'(k) * period > $realtime) wait_ps(start + real'(k) * period - $realtime);
      set_pad(p, 1'b1);
      if (start + (real'(k) + 0.5) * period > $realtime) wait_ps(start + (real'(k) + 0.5) * period - $realtime);
      set_pad(p, 1'b0);
    end
  endtask

  // pll b relock at a new group phase, the pads idle
  int relocks = 0;

  task automatic relock(input real phase, input logic force_code, input logic [3:0] code_given);
    b_lock = 1'b0;
    repeat (6) @(posedge cap_clk[0]);
    group_ps = phase;
    forcing = force_code;
    forced_phase = code_given;
    repeat (4) @(posedge cap_clk[0]);
    b_lock = 1'b1;
    fork
      wait (group_phase_valid === 1'b1);
      repeat (400) @(posedge cap_clk[0]);
    join_any
    disable fork;
    if (group_phase_valid !== 1'b1) fail($sformatf("no group phase measured at %.4f ps", phase));
    relocks++;
    // every converter has cleared the words of the previous tap
    repeat (64) @(posedge cap_clk[0]);
  endtask

  // cell delays
  // routed figures from the file that the check script writes, in ps from each cell's sampling edge
  // to the D pin of its retiming register
  task automatic read_delays(input string path);
    int file, index, j, delay, count;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while ($fscanf(file, "delay %d %d %d\n", index, j, delay) == 3) begin
      cell_delay_ps[index][j] = delay;
      count++;
    end
    $fclose(file);
    if (count != 64) fail($sformatf("%s gives %0d cell delays, not 64", path, count));
  endtask

  // codes that the model allows at each trim offset, from the file that the check script writes
  int allowed_count [160];
  int allowed [160][4];

  task automatic read_codes(input string path);
    int    file, index, code_read;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "code %d %d", index, code_read) != 2 || index < 0 || index >= 160 ||
          allowed_count[index] == 4) begin
        fail($sformatf("%s: bad line %s", path, line));
        break;
      end
      allowed[index][allowed_count[index]] = code_read;
      allowed_count[index]++;
    end
    $fclose(file);
    foreach (allowed_count[index])
      if (allowed_count[index] == 0) fail($sformatf("%s gives no code at trim offset %0d", path, index));
  endtask

  int pulse_count, narrow_count, train_words;
  real frequencies [4] = '{161.0, 165.0, 170.0, 200.0};

  task automatic window(input int index, input logic force_code, input logic [3:0] code_given);
    real phase;
    phase = 4.0 * STEP + TRIM * real'(index);
    if (phase >= PERIOD) phase -= PERIOD;
    logging = 1'b0;
    relock(phase, force_code, code_given);
    logging = 1'b1;
    repeat (6) @(posedge cap_clk[0]);
    $fdisplay(log_file, "W %0d %.4f %0d %b %0d %0d %b %0d %b", index, phase, converter_phase, group_phase_valid,
              cap_time, group_phase, force_code, reference, reference_valid);
    repeat (4) @(posedge cap_clk[0]);

    // single pulses from the shortest width to 8 ns, low for at least the shortest width
    fork
      pulses(0, pulse_count, shortest_ps, 8000.0, shortest_ps, 2.0 * PERIOD + shortest_ps);
      pulses(1, pulse_count, shortest_ps, 8000.0, shortest_ps, 2.0 * PERIOD + shortest_ps);
    join

    // pulses and gaps below the shortest width, as a glitch or a much faster trigger gives them.
    // only these can put two rises within four instants, because the smoothing needs two
    // instants of each level.
    repeat (2) @(posedge cap_clk[0]);
    fork
      pulses(0, narrow_count, 150.0, shortest_ps, 150.0, shortest_ps);
      pulses(1, narrow_count, 150.0, shortest_ps, 150.0, shortest_ps);
    join

    foreach (frequencies[f]) begin
      repeat (2) @(posedge cap_clk[0]);
      fork
        train(0, frequencies[f], train_words);
        train(1, frequencies[f], train_words);
      join
    end

    repeat (24) @(posedge cap_clk[0]);
    $fdisplay(log_file, "X %0d %0d %b", cap_time, converter_phase, group_phase_valid);
    repeat (2) @(posedge cap_clk[0]);
  endtask

  initial begin
    string log_path, delay_path, code_path;
    int    offsets, first;

    if (!$value$plusargs("log=%s", log_path)) log_path = "tb_hist.txt";
    if (!$value$plusargs("delays=%s", delay_path)) delay_path = "cell_delays.txt";
    if (!$value$plusargs("codes=%s", code_path)) code_path = "codes.txt";
    if (!$value$plusargs("offsets=%d", offsets)) offsets = 160;
    if (!$value$plusargs("first=%d", first)) first = 0;
    if (!$value$plusargs("pulses=%d", pulse_count)) pulse_count = 60;
    if (!$value$plusargs("narrow=%d", narrow_count)) narrow_count = 150;
    if (!$value$plusargs("train_words=%d", train_words)) train_words = 200;
    if (!$value$plusargs("shortest=%f", shortest_ps)) begin
      $display("FAIL tb_hist, no +shortest= width");
      $finish;
    end

    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $display("FAIL tb_hist, cannot write %s", log_path);
      $finish;
    end
    read_delays(delay_path);
    read_codes(code_path);
    $fdisplay(log_file, "T %.4f %.4f", PERIOD, shortest_ps);

    repeat (8) @(posedge cap_clk[0]);
    cap_rst = 1'b0;

    // the group offsets in trim units of 39.0625 ps from the nominal 4/16, each with the measured m and
    // then with every other code allowed there
    for (int offset = first; offset < first + offsets; offset++) begin
      int index;
      logic [3:0] measured;
      index = offset % 160;
      window(index, 1'b0, 4'd0);
      measured = group_phase;
      for (int k = 0; k < allowed_count[index]; k++)
        if (allowed[index][k] != int'(measured)) window(index, 1'b1, 4'(allowed[index][k]));
    end
    logging = 1'b0;

    $fdisplay(log_file, "E %0d", relocks);
    $fclose(log_file);
    if (errors == 0) $display("PASS tb_hist simulation, %0d relocks", relocks);
    else $display("FAIL tb_hist simulation, %0d errors", errors);
    $finish;
  end

  initial begin
    #(2.0e10);
    $display("FAIL tb_hist, time-out");
    $finish;
  end

endmodule
