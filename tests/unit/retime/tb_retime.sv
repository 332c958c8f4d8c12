`timescale 1ps/1fs

// the top is named tb, because ets_tdc reads tb.cell_delay_ps under TB_CELL_DELAYS
module tb;

  localparam real PERIOD = 6250.0;
  localparam real STEP   = PERIOD / 16.0;
  localparam real TRIM   = PERIOD / 160.0;

  int cell_delay_ps [3][16];

  // clocks
  // pll a at j/16 of cap_clk[0]; pll b from its own base, group_ps after cap_clk[0]
  logic       base_clk = 1'b0, b_base = 1'b0;
  logic [7:0] cap_clk;
  real        group_ps = 4.0 * STEP;

  always #(PERIOD / 2.0) base_clk = !base_clk;

  // the next pll b half-period edge is found again after every edge, so a new group phase takes
  // effect at once, with the short or long cycle of a relock. base_clk rises at odd multiples of
  // half a period.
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
  logic        cap_rst = 1'b1, b_lock = 1'b0;
  logic        trig = 1'b0;
  logic [39:0] cap_time;
  logic [3:0]  group_phase;
  logic        group_phase_valid;
  logic [1:0]  hit;
  logic [1:0][39:0] coarse;
  logic [1:0][3:0]  code;

  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) cap_time <= '0;
    else         cap_time <= cap_time + 1'b1;
  end

  ets_group_phase phase_unit (
    .cap_clk(cap_clk), .cap_rst(cap_rst), .group_lock(b_lock),
    .group_phase(group_phase), .group_phase_valid(group_phase_valid)
  );

  // converter 0 times rising edges and converter 1 falling edges of the same pad
  for (genvar i = 0; i < 2; i++) begin : converter
    ets_tdc #(.INDEX(i)) unit (
      .cap_clk(cap_clk), .cap_rst(cap_rst), .trig_pad({16{trig}}), .falling(1'(i)), .cap_time(cap_time),
      .group_phase(group_phase), .group_phase_valid(group_phase_valid),
      .reference_code(4'd4), .reference_valid(1'b1),
      .hit(hit[i]), .counted(), .coarse(coarse[i]), .code(code[i])
    );
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %0t: %s", $realtime, message);
  endtask

  // pad history
  real  change_time [$];
  logic change_value [$];

  function automatic logic pad_at(input real at);
    logic value;
    value = 1'b0;
    foreach (change_time[i]) if (change_time[i] < at) value = change_value[i];
    return value;
  endfunction

  // pad edges keep 10 ps from every instant of both groups and from the retiming edges
  function automatic logic clear_of_instants(input real at);
    real offset;
    offset = at - STEP * $floor(at / STEP);
    if (offset < 10.0 || offset > STEP - 10.0) return 1'b0;
    offset = (at - group_ps) - STEP * $floor((at - group_ps) / STEP);
    return offset >= 10.0 && offset <= STEP - 10.0;
  endfunction

  task automatic set_pad(input logic value);
    real at;
    at = $realtime;
    while (!clear_of_instants(at)) at += 7.0;
    #(at - $realtime);
    trig = value;
    change_time.push_back(at);
    change_value.push_back(value);
    while (change_time.size() > 64) begin
      void'(change_time.pop_front());
      void'(change_value.pop_front());
    end
  endtask

  // expected word of a pll a period
  // the b word of the period that starts at s = nT + (m/16)T belongs to word n for m <= 11 and to
  // word n + 1 for m >= 12, with the true phase taken within half a period of m
  real edge_time [longint];
  longint cap_time_at [longint];
  longint edges = 0;

  function automatic logic [15:0] word_of(input longint w, input logic [3:0] measured);
    logic [15:0] word;
    real start, phase, b_start;
    start = edge_time[w];
    phase = group_ps - PERIOD * $floor((group_ps - real'(measured) * STEP) / PERIOD + 0.5);
    b_start = measured <= 4'd11 ? start + phase : start - PERIOD + phase;
    for (int j = 0; j < 4; j++) begin
      word[j]      = pad_at(start + STEP * j);
      word[j + 8]  = pad_at(start + STEP * (j + 8));
      word[j + 4]  = pad_at(b_start + STEP * j);
      word[j + 12] = pad_at(b_start + STEP * (j + 8));
    end
    return word;
  endfunction

  // decode as the converter does: bubble smoothing, first rising position
  function automatic logic [4:0] decode(input logic [15:0] word, input logic last, input logic falling);
    logic [16:0] level, smooth;
    level = falling ? ~{word, last} : {word, last};
    smooth[0] = level[0];
    smooth[16] = level[16];
    for (int i = 1; i < 16; i++)
      smooth[i] = (level[i - 1] & level[i]) | (level[i] & level[i + 1]) | (level[i - 1] & level[i + 1]);
    for (int i = 0; i < 16; i++)
      if (!smooth[i] && smooth[i + 1]) return {1'b1, 4'(i)};
    return '0;
  endfunction

  // checks on every cycle
  // joined holds word e - 5 after rising edge e, and the hit of word e - 9 leaves on edge e. the
  // model is used from the cycle in which the measurement is in force; before it no hit may leave.
  logic   checking = 1'b0, in_force_before = 1'b0;
  longint checked_words = 0, checked_hits [2] = '{0, 0};
  logic [15:0] expected_word [longint];

  always @(posedge cap_clk[0]) begin
    longint e;
    edges++;
    e = edges;
    edge_time[e] = $realtime;
    #1;
    cap_time_at[e] = longint'(cap_time);
    if (checking && edge_time.exists(e - 5)) begin
      logic [15:0] word;
      word = word_of(e - 5, group_phase);
      expected_word[e - 5] = word;
      if (in_force_before && group_phase_valid) begin
        checked_words++;
        if (converter[0].unit.joined !== word)
          fail($sformatf("word %0d is %016b, expected %016b at m %0d, group %.1f ps", e - 5,
                         converter[0].unit.joined, word, group_phase, group_ps));
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (hit[i] === 1'b1 && !in_force_before) begin
        fail($sformatf("converter %0d hit before the group phase was in force", i));
      end else if (in_force_before && expected_word.exists(e - 9) && expected_word.exists(e - 10)) begin
        logic [4:0] want;
        longint     want_coarse;
        want = decode(expected_word[e - 9], expected_word[e - 10][15], 1'(i));
        want_coarse = want[3:0] == 4'd0 ? cap_time_at[e - 10] : cap_time_at[e - 9];
        if (hit[i] !== want[4])
          fail($sformatf("converter %0d hit %b for word %0d, expected %b", i, hit[i], e - 9, want[4]));
        else if (want[4] && (code[i] !== 4'(want[3:0] - 4'd1) || longint'(coarse[i]) != want_coarse))
          fail($sformatf("converter %0d coarse %0d code %0d, expected %0d %0d", i, coarse[i], code[i],
                         want_coarse, 4'(want[3:0] - 4'd1)));
        else if (want[4])
          checked_hits[i]++;
      end
    end
    in_force_before = group_phase_valid === 1'b1;
    expected_word.delete(e - 12);
    edge_time.delete(e - 40);
    cap_time_at.delete(e - 40);
  end

  // edges that arrive while the phase is not in force, counted from the pad
  int edges_unforced = 0;

  always @(trig) if (checking && !in_force_before) edges_unforced++;

  // cell delays
  // each cell may take up to its own retiming hop less a small guard. a cell at offset o of its
  // group's first clock is retimed on that clock's next rising edge (o = 0 to 3) or next falling
  // edge (o = 8 to 11), 13/16 to 16/16 of a period later.
  function automatic int hop_ps(input int j);
    int offset;
    offset = j % 4 + (j >= 8 ? 8 : 0);
    return int'(STEP * real'((offset < 8 ? 16 : 24) - offset));
  endfunction

  task automatic draw_delays(input int mode);
    for (int unit_index = 0; unit_index < 3; unit_index++)
      for (int j = 0; j < 16; j++) begin
        int hop;
        hop = hop_ps(j);
        case (mode)
          0: cell_delay_ps[unit_index][j] = 0;
          1: cell_delay_ps[unit_index][j] = hop - $urandom_range(30, 120);
          default: cell_delay_ps[unit_index][j] = $urandom_range(0, hop - 30);
        endcase
      end
  endtask

  // pll b relock at a new group phase
  int relocks = 0, worst_error = 0;
  int measured_count [16];

  task automatic relock(input real phase, input logic with_reset, input int delay_mode);
    int error;
    // the phase moves only after the lost lock has withdrawn the measurement
    b_lock = 1'b0;
    repeat (6) @(posedge cap_clk[0]);
    if (with_reset) cap_rst = 1'b1;
    group_ps = phase;
    draw_delays(delay_mode);
    // edges while the group relocks and is measured, none of which may be reported
    repeat (6) begin
      repeat ($urandom_range(2, 5)) @(posedge cap_clk[0]);
      #($urandom_range(0, 6000));
      set_pad(!trig);
    end
    if (with_reset) begin
      @(posedge cap_clk[0]);
      cap_rst = 1'b0;
    end
    repeat (4) @(posedge cap_clk[0]);
    b_lock = 1'b1;
    fork
      begin
        while (!(group_phase_valid === 1'b1)) begin
          repeat ($urandom_range(2, 9)) @(posedge cap_clk[0]);
          #($urandom_range(0, 6000));
          set_pad(!trig);
        end
      end
      begin
        repeat (400) @(posedge cap_clk[0]);
      end
    join_any
    disable fork;
    if (group_phase_valid !== 1'b1) begin
      fail($sformatf("no group phase measured at %.1f ps", phase));
      return;
    end
    relocks++;
    measured_count[group_phase]++;
    error = int'($floor(phase / STEP * 16.0 + 0.5)) - 16 * int'(group_phase);
    error = ((error % 256) + 256 + 128) % 256 - 128;
    if (error < 0) error = -error;
    if (error > worst_error) worst_error = error;
    if (error > 16)
      fail($sformatf("group phase %.1f ps measured as m %0d, more than 1/16 off", phase, group_phase));
  endtask

  // edges of random width, a few cycles apart, both polarities
  task automatic pulses(input int count);
    repeat (count) begin
      repeat ($urandom_range(1, 4)) @(posedge cap_clk[0]);
      #($urandom_range(0, 6249));
      set_pad(1'b1);
      #($urandom_range(200, 9000));
      set_pad(1'b0);
    end
    repeat (14) @(posedge cap_clk[0]);
  endtask

  initial begin
    repeat (8) @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    checking = 1'b1;

    // the 16 trim steps of 390.625 ps, cells without delay and then near their edges
    for (int step = 0; step < 16; step++) begin
      relock(STEP * step, step % 4 == 0, 0);
      pulses(12);
      relock(STEP * step + 0.5, 1'b0, 1);
      pulses(12);
    end

    // the whole period in trim units of 39.0625 ps, a random cell delay each, and every fifth step
    // with the cells near their edges
    for (int index = 0; index < 160; index++) begin
      relock(TRIM * index, index % 7 == 0, index % 5 == 0 ? 1 : 2);
      pulses(10);
    end

    // phases between the trim units, near the instants and near the 12/16 boundary
    for (int index = 0; index < 48; index++) begin
      real phase;
      phase = index < 16 ? STEP * index + 3.0 : index < 32 ? STEP * (index - 16) - 3.0 + PERIOD
            : 12.0 * STEP + real'($urandom_range(0, 2 * 390)) - 390.0;
      if (phase >= PERIOD) phase -= PERIOD;
      relock(phase, 1'b0, 2);
      pulses(8);
    end

    $display("relocks %0d, words checked %0d, hits checked %0d rising and %0d falling, %0d edges while not in force",
             relocks, checked_words, checked_hits[0], checked_hits[1], edges_unforced);
    $display("worst measurement error %.2f sixteenths", real'(worst_error) / 16.0);
    for (int q = 0; q < 16; q++) $display("m %2d measured %0d times", q, measured_count[q]);
    if (checked_hits[0] < 1000 || checked_hits[1] < 1000 || edges_unforced < 500)
      fail("too few checked events");
    if (errors == 0) $display("PASS tb_retime");
    else $display("FAIL tb_retime, %0d errors", errors);
    $finish;
  end

  initial begin
    #(5.0e9);
    $display("FAIL tb_retime, time-out");
    $finish;
  end

endmodule
