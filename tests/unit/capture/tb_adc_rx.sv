`timescale 1ps/1ps

module tb_adc_rx;

`ifdef INTERLEAVED
  localparam bit INTERLEAVED = 1'b1;
`else
  localparam bit INTERLEAVED = 1'b0;
`endif

  // ADC_CONTROL[2] moves the pairing window of the odd ADCs by half a period
  localparam logic [31:0] ODD_FALLING = INTERLEAVED ? 32'h4 : 32'h0;
  localparam real QUARTER = 6250.0 / 4.0;
  localparam real TAP = 25.0;

  // clocks from the PLL models
  logic       ref_clk = 1'b0;
  logic       core_clk = 1'b0, pll_core_clk, sdram_clk, sdram_read_clk, adc_encode;
  logic [3:0] pll_lock;
  logic [7:0] pll_clk, cap_clk;

  always #20000 ref_clk = !ref_clk;

  // core_clk is made here at 80 MHz, because the PLL C model drifts from 80 MHz with its outputs
  // re-aligned every three reference cycles
  initial begin
    #3217;
    forever #6250 core_clk = !core_clk;
  end

  ets_clocking clocks (
    .ref_clk(ref_clk), .pll_rst(4'b0000), .cap_clk(pll_clk), .core_clk(pll_core_clk),
    .sdram_clk(sdram_clk), .sdram_read_clk(sdram_read_clk), .pll_lock(pll_lock),
    .adc_encode(adc_encode)
  );

  // pll b group offset
  // the trim moves cap_clk[7:4] later by group_offset_ps, here in three steps below half a period. the
  // group lock is held low while the offset changes, as the trim sequencer holds PLL B in reset.
  real  group_offset_ps = 0.0;
  logic group_hold = 1'b0;
  logic [7:4] b_first, b_second, b_clock;

  assign cap_clk = {b_clock, pll_clk[3:0]};

  for (genvar k = 4; k < 8; k++) begin : group_b
    always @(pll_clk[k]) b_first[k] <= #(group_offset_ps / 3.0) pll_clk[k];
    always @(b_first[k]) b_second[k] <= #(group_offset_ps / 3.0) b_first[k];
    always @(b_second[k]) b_clock[k] <= #(group_offset_ps / 3.0) b_second[k];
  end

  // adc, with the timing of the interface manual
  localparam real PERIOD = 6250.0;

  real delay_ps = 0.0;
  bit  frame_block = 1'b0;

  // board skew of each ADC, and a bit clock edge ahead of the middle of its bit
  real skew_ps [4];
  real clock_lead_ps = 0.0;

  task automatic set_skew(input real skew_1, input real skew_2, input real skew_3);
    skew_ps[0] = 0.0;
    skew_ps[1] = skew_1;
    skew_ps[2] = skew_2;
    skew_ps[3] = skew_3;
  endtask

  initial set_skew(0.0, 0.0, 0.0);

  function automatic logic [11:0] sample_of(input int a, input longint unsigned edge_index);
    logic [31:0] hashed;
    hashed = 32'((64'(edge_index) + 64'(a)) * 64'd2654435761);
    return 12'(edge_index * longint'(3 + 2 * a) + longint'(117 * a)) ^ 12'(hashed >> 24);
  endfunction

  logic [39:0] cap_time;
  logic [23:0] adc_data = '0;
  logic [3:0]  adc_frame = '0, adc_bit_clk = '0;
  logic [3:0]  period_start = '0;

  // The encode clock is delayed only by the part of the delay below a period, and the sample
  // index comes from the time.
  real    last_rise, origin_time = -1.0;
  longint origin_cycle;

  always @(posedge cap_clk[0]) last_rise = $realtime;

  task automatic take_origin();
    @(negedge cap_clk[0]);
    origin_time  = last_rise;
    origin_cycle = longint'(cap_time);
  endtask

  for (genvar a = 0; a < 4; a++) begin : adc
    localparam real SHIFT = (INTERLEAVED && a % 2 == 1) ? PERIOD / 2.0 : 0.0;
    logic [11:0] value;
    real         lag;

    // delays are split into steps below half a period, since a longer delay drops edges in
    // Verilator
    logic halfway, clock_first, clock_second;

    always @(adc_encode) begin
      lag = 16.0 * PERIOD + delay_ps + SHIFT + skew_ps[a];
      halfway <= #((lag - PERIOD * $floor(lag / PERIOD)) / 2.0) adc_encode;
    end

    always @(halfway) period_start[a] <= #((lag - PERIOD * $floor(lag / PERIOD)) / 2.0) halfway;

    // a late bit clock takes its lag in two further steps, so d = 0 keeps its exact edge
    always @(period_start[a])
      clock_first <= #(PERIOD / 4.0 - ((clock_lead_ps > 0.0) ? clock_lead_ps : 0.0)) period_start[a];
    always @(clock_first)
      clock_second <= #((clock_lead_ps < 0.0) ? -clock_lead_ps / 2.0 : 0.0) clock_first;
    always @(clock_second)
      adc_bit_clk[a] <= #((clock_lead_ps < 0.0) ? -clock_lead_ps / 2.0 : 0.0) clock_second;

    always @(posedge period_start[a]) begin
      value = sample_of(a, longint'(origin_cycle) +
                           longint'($floor(($realtime - lag - origin_time) / PERIOD + 0.5)));
      adc_frame[a] = !frame_block;
      for (int n = 0; n < 6; n++) adc_data[6*a + n] = value[2*n + 1];
    end

    always @(negedge period_start[a]) begin
      adc_frame[a] = 1'b0;
      for (int n = 0; n < 6; n++) adc_data[6*a + n] = value[2*n];
    end
  end

  // design
  logic        bit_rst = 1'b1, cap_rst = 1'b1, core_rst = 1'b1;
  logic        rp_active = 1'b0;

  // the replay window of the health unit, which follows every core reset
  always @(negedge core_rst) begin
    repeat (8) @(posedge core_clk);
    rp_active <= 1'b1;
    repeat (16) @(posedge core_clk);
    rp_active <= 1'b0;
  end
  logic        smp_valid;
  logic [39:0] smp_stamp;
  logic [95:0] smp_data;
  logic        frame_lock, trained, latency_changed, adc_reset, adc_pwdn;
  logic        rb_req = 1'b0, rb_write = 1'b0;
  logic [15:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        rb_ack, rb_error;
  logic [31:0] rb_rdata;

  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) cap_time <= '0;
    else         cap_time <= cap_time + 1'b1;
  end

  // pll b group phase, measured as on the board
  logic [3:0] group_phase;
  logic       group_phase_valid;

  ets_group_phase group_phase_unit (
    .cap_clk(cap_clk), .cap_rst(cap_rst), .group_lock(pll_lock[1] && !group_hold),
    .group_phase(group_phase), .group_phase_valid(group_phase_valid)
  );

  ets_adc_rx dut (
    .adc_data(adc_data), .adc_frame(adc_frame), .adc_bit_clk(adc_bit_clk),
    .bit_clk(adc_bit_clk[0]), .bit_rst(bit_rst), .cap_clk(cap_clk), .cap_rst(cap_rst),
    .cap_time(cap_time), .group_phase(group_phase), .group_phase_valid(group_phase_valid), .histogram_rule(1'b0),
    .core_clk(core_clk), .core_rst(core_rst), .rp_active(rp_active),
    .smp_valid(smp_valid), .smp_stamp(smp_stamp), .smp_data(smp_data),
    .frame_lock(frame_lock), .trained(trained), .latency_changed(latency_changed),
    .adc_reset(adc_reset), .adc_pwdn(adc_pwdn),
    .rb_req(rb_req), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(rb_ack), .rb_error(rb_error), .rb_rdata(rb_rdata),
    .train_spi_request(), .train_spi_granted(1'b0), .train_spi_start(), .train_spi_select(),
    .train_spi_bits(), .train_spi_data(), .train_spi_busy(1'b0)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // beat check
  bit     checking = 1'b0;
  int     beats = 0, gaps = 0;
  longint last_stamp = -1;
  int     edge_shift = 0;
  int     changed = 0;

  always @(posedge cap_clk[0]) if (latency_changed) changed++;

  always @(posedge core_clk) begin
    if (checking) begin
      if (!smp_valid) begin
        if (gaps == 0) $display("first cycle without a beat at %0t", $time);
        gaps++;
      end else begin
        beats++;
        if (smp_stamp[0]) fail("odd stamp");
        if (last_stamp >= 0 && longint'(smp_stamp) != last_stamp + 2)
          fail($sformatf("stamp %0d after %0d", smp_stamp, last_stamp));
        last_stamp = longint'(smp_stamp);
        for (int a = 0; a < 4; a++) begin
          for (int l = 0; l < 2; l++) begin
            logic [11:0] wanted;
            wanted = sample_of(a, longint'(smp_stamp) + longint'(l + edge_shift));
            if (smp_data[(2*a + l)*12 +: 12] !== wanted && errors < 20)
              fail($sformatf("stamp %0d adc %0d lane %0d is %03h, expected %03h", smp_stamp, a, l,
                             smp_data[(2*a + l)*12 +: 12], wanted));
          end
        end
      end
    end
  end

  // register port
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int cycles;
    // inputs change on the falling edge, away from the sampling edge
    @(negedge core_clk);
    rb_req = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = data;
    @(negedge core_clk);
    rb_req = 1'b0;
    cycles = 1;
    while (!rb_ack) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("no ack for 0x%04h", addr));
        break;
      end
    end
    read_data = rb_rdata;
    error = rb_error;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    access(1'b1, addr, data, unused, error);
    if (error) fail($sformatf("write 0x%04h answered with an error", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic error;
    access(1'b0, addr, '0, data, error);
    if (error) fail($sformatf("read 0x%04h answered with an error", addr));
  endtask

  task automatic wait_lock(input string what);
    realtime start;
    start = $realtime;
    while (!(frame_lock && trained)) begin
      @(posedge cap_clk[0]);
      if ($realtime - start > 400.0e6) begin
        fail($sformatf("%s: no frame lock", what));
        break;
      end
    end
    $display("%s: frame lock %0.1f us after start", what, ($realtime - start) / 1.0e6);
    if ($realtime - start > 200.0e6) fail($sformatf("%s: training took over 200 us", what));
  endtask

  task automatic show_taps(input string what);
    logic [31:0] tap;
    string       taps;
    taps = "";
    for (int a = 0; a < 4; a++) begin
      reg_read(16'h0080 + 16'(24 + a), tap);
      taps = {taps, $sformatf(" %0d", tap)};
    end
    $display("%s: frame lane taps%s", what, taps);
  endtask

  task automatic retrain(input string what);
    reg_write(16'h0072, 32'h1);
    repeat (10) @(posedge cap_clk[0]);
    wait_lock(what);
    show_taps(what);
  endtask

  task automatic run_beats(input string what, input int count, input logic [7:0] latency_expected);
    logic [31:0] latency;
    // wait for the measurement and a primed fifo
    repeat (200) @(posedge core_clk);
    reg_read(16'h0070, latency);
    $display("%s: SAMPLE_LATENCY %08h, latency %0d, phase %0d, delay %0d", what, latency,
             latency[7:0], latency[11:8], latency[23:12]);
    if (!latency[31]) fail($sformatf("%s: latency not valid", what));
    if (latency[7:0] != latency_expected)
      fail($sformatf("%s: latency %0d, expected %0d", what, latency[7:0], latency_expected));
    beats = 0;
    gaps = 0;
    last_stamp = -1;
    checking = 1'b1;
    repeat (count) @(posedge core_clk);
    checking = 1'b0;
    if (gaps != 0) fail($sformatf("%s: %0d cycles without a beat", what, gaps));
    $display("%s: %0d beats checked", what, beats);
  endtask

  // group offset sweep
  // the truth is taken from the clocks themselves: the bit clock edge and the cap_clk[4] edge in
  // sixteenths after the cap_clk[0] rising edge before them
  localparam real BIN = PERIOD / 16.0;
  localparam int  TAP_INSTANT [4] = '{0, 3, 8, 11};

  real bit_edge = 0.0, group_edge = 0.0;

  always @(posedge adc_bit_clk[0]) bit_edge = ($realtime - last_rise) / BIN;
  always @(posedge cap_clk[4]) group_edge = ($realtime - last_rise) / BIN;

  int sweep_points = 0, worst_error = 0;
  bit reference_form = 1'b0;
  real least_margin = 16.0;

  function automatic real wrapped(input real value);
    return value - 16.0 * $floor(value / 16.0);
  endfunction

  // a fresh measurement reads within one code where the pll b instants lie within 2/16 of their
  // calibrated place modulo 8/16, and within two codes elsewhere, with at least 3/16 of tap margin.
  // a reading kept from the calibrated offset stays within one code with at least 4/16.
  task automatic group_point(input int n, input bit fresh, input string what);
    logic [31:0] latency;
    int          truth, reading, delay_error, allowed, tries;
    real         clock_edge, phase, setup, margin, margin_allowed, from_nominal;

    group_hold = 1'b1;
    repeat (8) @(posedge cap_clk[0]);
    group_offset_ps = real'(n) * PERIOD / 160.0 + 7.0;
    repeat (8) @(posedge cap_clk[0]);
    if (fresh) dut.kept_valid = 1'b0;
    group_hold = 1'b0;

    // a retrim resets the capture domain and trains again, which is too slow to repeat here, so the
    // measurement is restarted by a change of BITCLK_REFERENCE between two forms of R = 267
    tries = 0;
    while (!group_phase_valid && tries < 400) begin
      @(posedge cap_clk[0]);
      tries++;
    end
    reference_form = !reference_form;
    reg_write(16'h0013, reference_form ? 32'h8000_010B : 32'h0);

    tries = 0;
    do begin
      repeat (20) @(posedge core_clk);
      reg_read(16'h0070, latency);
      tries++;
    end while (!latency[31] && tries < 40);

    clock_edge  = wrapped(bit_edge);
    phase = wrapped(group_edge);
    truth = 260 + int'(wrapped(real'($ceil(clock_edge) - 1.0) - 4.0));
    reading = int'(latency[23:12]);
    delay_error = reading - truth;
    from_nominal = wrapped(phase - 4.0);
    from_nominal = (from_nominal >= 8.0) ? from_nominal - 8.0 : from_nominal;
    from_nominal = (from_nominal > 4.0) ? 8.0 - from_nominal : from_nominal;
    allowed = (fresh && from_nominal > 2.0) ? 2 : 1;
    margin_allowed = fresh ? 3.0 : 4.0;
    setup = wrapped(real'(TAP_INSTANT[dut.tap_select]) - clock_edge);
    margin = (setup < 8.0) ? setup : 16.0 - setup;

    $display("%s n %0d: phase %0.2f m %0d, clock_edge %0.2f, delay %0d read %0d, tap %0d margin %0.2f, latency %0d pad %0d",
             what, n, phase, latency[27:24], clock_edge, truth, reading, TAP_INSTANT[dut.tap_select], margin,
             latency[7:0], dut.pad);
    sweep_points++;
    if ((delay_error < 0 ? -delay_error : delay_error) > worst_error) worst_error = delay_error < 0 ? -delay_error : delay_error;
    if (margin < least_margin) least_margin = margin;

    if (!latency[31]) fail($sformatf("%s n %0d: no measurement", what, n));
    if (latency[7:0] != 8'd25) fail($sformatf("%s n %0d: latency %0d, expected 25", what, n, latency[7:0]));
    if ((delay_error < 0 ? -delay_error : delay_error) > allowed)
      fail($sformatf("%s n %0d: delay read %0d against %0d, more than %0d codes off", what, n, reading,
                     truth, allowed));
    if (margin < margin_allowed)
      fail($sformatf("%s n %0d: tap margin %0.2f/16 below %0.0f/16", what, n, margin, margin_allowed));

    // samples at their stamps
    tries = 0;
    while (!smp_valid && tries < 200) begin
      @(posedge core_clk);
      tries++;
    end
    repeat (4) @(posedge core_clk);
    gaps = 0;
    beats = 0;
    last_stamp = -1;
    checking = 1'b1;
    repeat (48) @(posedge core_clk);
    checking = 1'b0;
    if (beats == 0 || gaps != 0) fail($sformatf("%s n %0d: %0d beats, %0d gaps", what, n, beats, gaps));
  endtask

  task automatic group_sweep(input real delay, input bit keeping, input string what);
    delay_ps = delay;
    retrain(what);
    for (int n = 0; n < 160; n++) group_point(n, 1'b1, {what, ", fresh"});
    if (keeping) begin
      group_point(0, 1'b1, {what, ", kept"});
      for (int n = 1; n < 160; n++) group_point(n, 1'b0, {what, ", kept"});
    end
  endtask

  logic [31:0] value;
  logic        error;
  int          trainings_before, changed_before;

  initial begin
    wait (pll_lock == 4'b1111);
    repeat (4) @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    take_origin();
    @(posedge adc_bit_clk[0]);
    bit_rst = 1'b0;
    repeat (2) @(posedge core_clk);
    core_rst = 1'b0;
    reg_write(16'h0014, ODD_FALLING);

    // default delay, no reference
    wait_lock("d = 0");
    run_beats("d = 0", 2000, 8'd25);

`ifdef GROUP_SWEEP
    // every group offset that the trim can set, at bit clock edges in both gaps between the pll a
    // instants and between two of them
    group_sweep(3.7 * PERIOD / 16.0, 1'b1, "edge at 7.7");
    group_sweep(2.1 * PERIOD / 16.0, 1'b0, "edge at 6.1");
    group_sweep(9.3 * PERIOD / 16.0, 1'b1, "edge at 13.3");
    group_sweep(5.45 * PERIOD / 16.0, 1'b0, "edge at 9.45");
    $display("group sweep: %0d points, worst delay error %0d codes, least tap margin %0.2f/16",
             sweep_points, worst_error, least_margin);
    if (errors == 0) $display("PASS tb_adc_rx group sweep");
    else $display("FAIL tb_adc_rx group sweep, %0d errors", errors);
    $finish;
`endif

    // status and lane taps
    reg_read(16'h0071, value);
    $display("ADC_RX_STATUS %08h", value);
    if (value[1:0] != 2'b11) fail("status does not show trained and frame lock");
    if (value[31:8] != 0) fail("lane faults with toggling data");
    reg_read(16'h0080 + 16'd24, value);
    $display("frame lane 0 tap %0d", value);
    reg_write(16'h0014, ODD_FALLING | 32'h3);
    if (adc_reset !== 1'b1 || adc_pwdn !== 1'b1) fail("ADC_CONTROL does not drive the pins");
    reg_read(16'h0014, value);
    if (value != (ODD_FALLING | 32'h3)) fail($sformatf("ADC_CONTROL reads %08h", value));
    reg_write(16'h0014, ODD_FALLING);
    reg_read(16'h0014, value);
    if (value != ODD_FALLING) fail($sformatf("ADC_CONTROL reads %08h", value));

    // bit clocks early, so every lane is centred near a whole bit of delay and the frame clock of
    // ADC 0 is seen on the falling edge. an odd ADC that is half a period late then shows its frame
    // clock on the rising edge, and its word of the same encode edge is the next one assembled.
    // the delay moves to mid-cycle first, because d = 0 less the lead would unwrap a cycle late.
    delay_ps = 3125.0;
    clock_lead_ps = 120.0;
    retrain("bit clock early");
    run_beats("bit clock early", 2000, 8'd25);
    clock_lead_ps = 0.0;

    // board skew close to a quarter period either way
    set_skew(1300.0, -1300.0, 650.0);
    retrain("board skew");
    run_beats("board skew", 2000, 8'd25);
    clock_lead_ps = 120.0;
    retrain("board skew, bit clock early");
    run_beats("board skew, bit clock early", 2000, 8'd25);
    clock_lead_ps = 0.0;

    // board skew at a quarter period, and one tap beyond it, in both directions
    set_skew(QUARTER, -QUARTER, QUARTER);
    retrain("skew of a quarter period");
    run_beats("skew of a quarter period", 2000, 8'd25);
    set_skew(-QUARTER, QUARTER, -QUARTER);
    retrain("skew of minus a quarter period");
    run_beats("skew of minus a quarter period", 2000, 8'd25);
    set_skew(QUARTER + TAP, -QUARTER - TAP, QUARTER + TAP);
    retrain("skew of a quarter period and a tap");
    run_beats("skew of a quarter period and a tap", 2000, 8'd25);
    set_skew(-QUARTER - TAP, QUARTER + TAP, -QUARTER - TAP);
    retrain("skew of minus a quarter period and a tap");
    run_beats("skew of minus a quarter period and a tap", 2000, 8'd25);
    set_skew(0.0, 0.0, 0.0);

    // bit clocks late by more than a quarter bit, which puts ADC 0 at a large tap with its frame
    // clock on the rising edge. ADC 2 is early enough to sit at a small tap with its frame clock on
    // the falling edge, so its word of the same encode edge is the one assembled before.
    clock_lead_ps = -1800.0;
    set_skew(0.0, -1450.0, 0.0);
    retrain("bit clock late");
    run_beats("bit clock late", 2000, 8'd25);

    // bit clocks late by more than half a period, so ADC 0 sits at a small tap with its frame clock
    // on the falling edge. ADC 1 is late by a quarter period more and needs the newest rise sample.
    // a bit clock this far from the middle of its bit is outside the ADC timing, and the stamps then
    // run one edge behind the words, so this case checks only the alignment of the ADCs to ADC 0.
    delay_ps = 0.0;
    clock_lead_ps = -3300.0;
    set_skew(1000.0, 0.0, 0.0);
    retrain("bit clock half a period late");
    edge_shift = 1;
    run_beats("bit clock half a period late", 2000, 8'd25);
    edge_shift = 0;
    clock_lead_ps = 0.0;
    set_skew(0.0, 0.0, 0.0);

    // a delay near the end of the cycle, relock through a retrain command
    delay_ps = 5900.0;
    reg_read(16'h0071, value);
    trainings_before = value[7:4];
    reg_write(16'h0072, 32'h1);
    repeat (10) @(posedge cap_clk[0]);
    wait_lock("d = 5900");
    run_beats("d = 5900", 2000, 8'd25);
    reg_read(16'h0071, value);
    if (value[7:4] == 4'(trainings_before)) fail("retrain not counted");

    // a delay over one cycle needs the reference
    delay_ps = 9000.0;
    reg_write(16'h0013, 32'h8000_0000 | (16 * 16 + 23 + 4));
    reg_write(16'h0072, 32'h1);
    repeat (10) @(posedge cap_clk[0]);
    wait_lock("d = 9000");
    run_beats("d = 9000", 2000, 8'd26);

    // a delay exactly half a cycle above the reference unwraps upwards, to the true 283
    reg_write(16'h0013, 32'h8000_0000 | (16 * 16 + 23 + 4 - 8));
    reg_write(16'h0072, 32'h1);
    repeat (10) @(posedge cap_clk[0]);
    wait_lock("half a cycle above the reference");
    run_beats("half a cycle above the reference", 2000, 8'd26);
    reg_read(16'h0070, value);
    if (value[23:12] != 12'd283) fail($sformatf("delay unwrapped to %0d, expected 283", value[23:12]));
    reg_write(16'h0013, 32'h8000_0000 | (16 * 16 + 23 + 4));
    reg_write(16'h0072, 32'h1);
    repeat (10) @(posedge cap_clk[0]);
    wait_lock("reference back");

    // frame clock lost for a while, then a relock without host action
    reg_read(16'h0071, value);
    trainings_before = value[7:4];
    changed_before = changed;
    frame_block = 1'b1;
    repeat (40) @(posedge cap_clk[0]);
    if (frame_lock) fail("frame lock kept without a frame clock");
    frame_block = 1'b0;
    wait_lock("relock");
    run_beats("relock", 2000, 8'd26);
    reg_read(16'h0071, value);
    if (value[7:4] == 4'(trainings_before)) fail("relock not counted");
    if (changed != changed_before) fail("latency change flagged on a relock at the same delay");

    // capture reset alone, then an access in the first cycle after it
    cap_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    access(1'b0, 16'h0070, '0, value, error);
    if (!error) fail("access during the capture reset was not refused");
    @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    take_origin();
    reg_read(16'h0013, value);
    if (value != 0) fail("BITCLK_REFERENCE kept through the capture reset");

    // the reference is gone, so the latency falls back to 25 and is flagged against the 26 before
    changed_before = changed;
    wait_lock("capture reset");
    repeat (200) @(posedge core_clk);
    reg_read(16'h0070, value);
    if (!value[31] || value[7:0] != 8'd25)
      fail($sformatf("SAMPLE_LATENCY %08h after the capture reset, expected latency 25", value));
    if (changed != changed_before + 1)
      fail($sformatf("%0d latency change flags across the capture reset, expected 1",
                     changed - changed_before));

    // restoring the reference brings 26 back, which is a change again
    changed_before = changed;
    reg_write(16'h0013, 32'h8000_0000 | (16 * 16 + 23 + 4));
    run_beats("reference restored", 2000, 8'd26);
    if (changed != changed_before + 1)
      fail($sformatf("%0d latency change flags after the reference came back, expected 1",
                     changed - changed_before));

    // a lock loss of PLL A resets both domains and the reference is written again during training,
    // so the latency from before the loss returns and nothing is flagged
    changed_before = changed;
    cap_rst = 1'b1;
    bit_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    take_origin();
    @(posedge adc_bit_clk[0]);
    bit_rst = 1'b0;
    reg_write(16'h0013, 32'h8000_0000 | (16 * 16 + 23 + 4));
    wait_lock("lock loss");
    run_beats("lock loss", 2000, 8'd26);
    if (changed != changed_before)
      fail($sformatf("%0d latency change flags after a relock at the same latency", changed - changed_before));

    // a core reset alone keeps the baseline, so a capture reset that then loses the reference is
    // still flagged
    changed_before = changed;
    core_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    core_rst = 1'b0;
    repeat (20) @(posedge core_clk);
    cap_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    take_origin();
    wait_lock("core then capture reset");
    repeat (200) @(posedge core_clk);
    reg_read(16'h0070, value);
    if (!value[31] || value[7:0] != 8'd25)
      fail($sformatf("SAMPLE_LATENCY %08h after the core and capture resets, expected latency 25", value));
    if (changed != changed_before + 1)
      fail($sformatf("%0d latency change flags across the core and capture resets, expected 1",
                     changed - changed_before));

    $display("latency change flags: %0d", changed);
    if (errors == 0) $display("PASS tb_adc_rx");
    else $display("FAIL tb_adc_rx, %0d errors", errors);
    $finish;
  end

  initial begin
    #(6.0e9);
    $display("FAIL tb_adc_rx, time-out");
    $finish;
  end

endmodule
