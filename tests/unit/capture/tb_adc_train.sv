`timescale 1ps/1ps

module tb_adc_train;

  localparam real PERIOD = 6250.0;
  localparam real BIT    = PERIOD / 2.0;

  // every lane leaves the ADC after LAUNCH plus its own skew, and each transition moves by up to
  // SPREAD either way, which narrows the eye of every lane to BIT - 2 SPREAD
  localparam real LAUNCH = 2300.0;
  // the short dwell of the retry build sees too few transitions per step to find a frame edge
  // spread over 800 ps every time, and a frame check that fails would not be counted
`ifdef RETRY_CASES
  localparam real SPREAD = 100.0;
`else
  localparam real SPREAD = 400.0;
`endif

  localparam logic [31:0] ON_DATA    = 32'h000D_0900;
  localparam logic [31:0] OFF_DATA   = 32'h000D_0000;
  localparam logic [31:0] FORMAT_ADC = 32'h0000_1800;
  localparam logic [11:0] PATTERN    = 12'hAAA;

  // the retry build trains with short dwells, so that many trainings fit in a run
`ifdef RETRY_CASES
  localparam string BENCH     = "tb_adc_retry";
  localparam int DWELL_CYCLES = 32;
  localparam int RETRY_CYCLES = 6400;
`else
  localparam string BENCH     = "tb_adc_train";
  localparam int DWELL_CYCLES = 256;
  localparam int RETRY_CYCLES = 160000;
`endif
  localparam real RETRY_INTERVAL = real'(RETRY_CYCLES) * PERIOD;

  // clocks from the PLL models
  logic       ref_clk = 1'b0;
  logic       core_clk = 1'b0, pll_core_clk, sdram_clk, sdram_read_clk, adc_encode;
  logic [3:0] pll_lock;
  logic [7:0] cap_clk;

  always #20000 ref_clk = !ref_clk;

  initial begin
    #3217;
    forever #6250 core_clk = !core_clk;
  end

  ets_clocking clocks (
    .ref_clk(ref_clk), .pll_rst(4'b0000), .cap_clk(cap_clk), .core_clk(pll_core_clk),
    .sdram_clk(sdram_clk), .sdram_read_clk(sdram_read_clk), .pll_lock(pll_lock),
    .adc_encode(adc_encode)
  );

  logic [39:0] cap_time;
  logic        bit_rst = 1'b1, cap_rst = 1'b1, core_rst = 1'b1, rp_active = 1'b0;

  always_ff @(posedge cap_clk[0] or posedge cap_rst) begin
    if (cap_rst) cap_time <= '0;
    else         cap_time <= cap_time + 1'b1;
  end

  // adc model
  // lanes 0 to 23 are data, 24 to 27 the frame clocks. skews are taken against the frame lane.
  real lane_skew [28];
  logic [27:0] stuck_low = '0;
  real clock_shift = 0.0;
  bit  pattern_mode = 1'b0;

  function automatic logic [11:0] sample_of(input int a, input longint unsigned edge_index);
    logic [31:0] hashed;
    hashed = 32'((64'(edge_index) + 64'(a)) * 64'd2654435761);
    return 12'(edge_index * longint'(3 + 2 * a) + longint'(117 * a)) ^ 12'(hashed >> 24);
  endfunction

  logic [23:0] adc_data = '0;
  logic [3:0]  adc_frame = '0, adc_bit_clk = '0;
  logic [3:0]  period_start = '0;
  logic [27:0] launched = '0;

  real    last_rise, origin_time = -1.0;
  longint origin_cycle;

  always @(posedge cap_clk[0]) last_rise = $realtime;

  task automatic take_origin();
    @(negedge cap_clk[0]);
    origin_time  = last_rise;
    origin_cycle = longint'(cap_time);
  endtask

  for (genvar a = 0; a < 4; a++) begin : adc
    localparam real LAG = 16.0 * PERIOD;
    logic [11:0] value;
    logic        halfway;

    // delays stay below half a period in every step, since a longer delay drops edges in Verilator
    always @(adc_encode) halfway <= #((LAG - PERIOD * $floor(LAG / PERIOD)) / 2.0 + 1.0) adc_encode;
    always @(halfway) period_start[a] <= #((LAG - PERIOD * $floor(LAG / PERIOD)) / 2.0 + 1.0) halfway;

    always @(posedge period_start[a]) begin
      value = pattern_mode ? PATTERN :
              sample_of(a, longint'(origin_cycle) +
                           longint'($floor(($realtime - LAG - origin_time) / PERIOD + 0.5)));
      launched[24 + a] = 1'b1;
      for (int n = 0; n < 6; n++) launched[6*a + n] = value[2*n + 1];
    end

    always @(negedge period_start[a]) begin
      launched[24 + a] = 1'b0;
      for (int n = 0; n < 6; n++) launched[6*a + n] = value[2*n];
    end

    always @(period_start[a]) adc_bit_clk[a] <= #(LAUNCH + clock_shift) period_start[a];
  end

  for (genvar l = 0; l < 28; l++) begin : lane
    real    half_delay;
    logic   first_half, driven;

    always @(launched[l]) begin
      half_delay = (LAUNCH + lane_skew[l] + (real'($urandom_range(0, 800)) - 400.0) * SPREAD / 400.0) / 2.0;
      first_half <= #(half_delay) launched[l];
    end

    always @(first_half) driven <= #(half_delay) first_half;

    if (l < 24) begin : data
      assign adc_data[l] = driven && !stuck_low[l];
    end else begin : frame
      assign adc_frame[l - 24] = driven && !stuck_low[l];
    end
  end

  // adc spi port, which takes the two stored transfers and nothing else
  logic spi_sclk, spi_mosi, spi_cs_adc_n, spi_cs_afe_n;
  int   spi_count, transfers_on = 0, transfers_off = 0, transfers_afe = 0;
  real  on_times [$];
  logic [31:0] spi_word;
  real  sclk_last = -1.0;

  always @(negedge spi_cs_adc_n) begin
    spi_count = 0;
    spi_word  = '0;
    sclk_last = -1.0;
  end

  always @(posedge spi_sclk) begin
    if (!spi_cs_adc_n) begin
      spi_word = {spi_word[30:0], spi_mosi};
      spi_count++;
      if (sclk_last >= 0.0 && $realtime - sclk_last != 50000.0)
        fail($sformatf("training SCLK period %0.1f ns, expected 50 ns", ($realtime - sclk_last) / 1000.0));
      sclk_last = $realtime;
    end
  end

  always @(posedge spi_cs_adc_n) begin
    if (!core_rst) begin
      if (spi_count == 24 && spi_word[23:0] == ON_DATA[31:8]) begin
        pattern_mode = 1'b1;
        transfers_on++;
        on_times.push_back($realtime);
      end else if (spi_count == 24 && spi_word[23:0] == OFF_DATA[31:8]) begin
        pattern_mode = 1'b0;
        transfers_off++;
      end else begin
        fail($sformatf("unexpected ADC transfer of %0d bits, %08h", spi_count, spi_word));
      end
    end
  end

  always @(posedge spi_cs_afe_n) if (!core_rst) transfers_afe++;

  // design
  logic        smp_valid;
  logic [39:0] smp_stamp;
  logic [95:0] smp_data;
  logic        frame_lock, trained, latency_changed, adc_reset, adc_pwdn;
  logic        rb_req = 1'b0, rb_write = 1'b0;
  logic [15:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0;
  logic        adc_rb_ack, adc_rb_error, spi_rb_ack, spi_rb_error, to_spi;
  logic [31:0] adc_rb_rdata, spi_rb_rdata;
  logic        train_spi_request, train_spi_granted, train_spi_start, train_spi_select, train_spi_busy;
  logic [5:0]  train_spi_bits;
  logic [31:0] train_spi_data;

  assign to_spi = rb_addr[15:4] == 12'h00A;

  // pll b group phase, measured as on the board
  logic [3:0] group_phase;
  logic       group_phase_valid;

  ets_group_phase group_phase_unit (
    .cap_clk(cap_clk), .cap_rst(cap_rst), .group_lock(pll_lock[1]),
    .group_phase(group_phase), .group_phase_valid(group_phase_valid)
  );

  ets_adc_rx #(.TRAIN_DWELL_CYCLES(DWELL_CYCLES), .TRAIN_RETRY_CYCLES(RETRY_CYCLES)) dut (
    .adc_data(adc_data), .adc_frame(adc_frame), .adc_bit_clk(adc_bit_clk),
    .bit_clk(adc_bit_clk[0]), .bit_rst(bit_rst), .cap_clk(cap_clk), .cap_rst(cap_rst),
    .cap_time(cap_time), .group_phase(group_phase), .group_phase_valid(group_phase_valid), .histogram_rule(1'b0),
    .core_clk(core_clk), .core_rst(core_rst), .rp_active(rp_active),
    .smp_valid(smp_valid), .smp_stamp(smp_stamp), .smp_data(smp_data),
    .frame_lock(frame_lock), .trained(trained), .latency_changed(latency_changed),
    .adc_reset(adc_reset), .adc_pwdn(adc_pwdn),
    .rb_req(rb_req && !to_spi), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(adc_rb_ack), .rb_error(adc_rb_error), .rb_rdata(adc_rb_rdata),
    .train_spi_request(train_spi_request), .train_spi_granted(train_spi_granted),
    .train_spi_start(train_spi_start), .train_spi_select(train_spi_select),
    .train_spi_bits(train_spi_bits), .train_spi_data(train_spi_data), .train_spi_busy(train_spi_busy)
  );

  ets_spi spi (
    .clk(core_clk), .rst(core_rst),
    .rb_req(rb_req && to_spi), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(spi_rb_ack), .rb_error(spi_rb_error), .rb_rdata(spi_rb_rdata),
    .train_request(train_spi_request), .train_granted(train_spi_granted), .train_start(train_spi_start),
    .train_select(train_spi_select), .train_bits(train_spi_bits), .train_data(train_spi_data),
    .train_busy(train_spi_busy),
    .spi_sclk(spi_sclk), .spi_mosi(spi_mosi), .spi_miso(1'b0),
    .spi_cs_adc_n(spi_cs_adc_n), .spi_cs_afe_n(spi_cs_afe_n)
  );

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endfunction

  // register port
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int cycles;
    @(negedge core_clk);
    rb_req = 1'b1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = data;
    @(negedge core_clk);
    rb_req = 1'b0;
    cycles = 1;
    while (!(adc_rb_ack || spi_rb_ack)) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("no ack for 0x%04h", addr));
        break;
      end
    end
    read_data = to_spi ? spi_rb_rdata : adc_rb_rdata;
    error = to_spi ? spi_rb_error : adc_rb_error;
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

  // training from a start event to frame lock
  realtime started;

  task automatic wait_lock(input string what);
    while (!(frame_lock && trained)) begin
      @(posedge cap_clk[0]);
      if ($realtime - started > 400.0e6) begin
        fail($sformatf("%s: no frame lock", what));
        break;
      end
    end
    $display("%s: frame lock %0.1f us after the start of training", what, ($realtime - started) / 1.0e6);
  endtask

  task automatic write_pattern(input string what, input logic [31:0] word);
    started = $realtime;
    reg_write(16'h0034, word);
    while (frame_lock || trained) begin
      @(posedge cap_clk[0]);
      if ($realtime - started > 10.0e6) begin
        fail($sformatf("%s: lock kept after the TRAIN_PATTERN write", what));
        break;
      end
    end
    wait_lock(what);
  endtask

  // failed trainings
  // frame lock and trained must stay low while every training fails
  bit no_lock_expected = 1'b0;

  always @(posedge cap_clk[0]) begin
    if (no_lock_expected && (frame_lock || trained)) begin
      fail("frame lock or trained raised while every training fails");
      no_lock_expected = 1'b0;
    end
  end

  task automatic wait_unlocked(input string what);
    realtime start = $realtime;
    while (frame_lock || trained) begin
      @(posedge cap_clk[0]);
      if ($realtime - start > 10.0e6) begin
        fail($sformatf("%s: lock kept", what));
        break;
      end
    end
  endtask

  task automatic wait_on_transfers(input int count, input real limit, input string what);
    realtime start = $realtime;
    while (transfers_on < count) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: pattern-on transfer %0d not seen within %0.1f us", what, count, limit / 1.0e6));
        break;
      end
    end
  endtask

  task automatic wait_off_transfers(input int count, input real limit, input string what);
    realtime start = $realtime;
    while (transfers_off < count) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: pattern-off transfer %0d not seen within %0.1f us", what, count, limit / 1.0e6));
        break;
      end
    end
    repeat (50) @(posedge core_clk);
  endtask

  // count of failed trainings and the fault, with neither trained nor frame lock
  task automatic expect_failures(input string what, input int count, input bit fault);
    logic [31:0] train_word, status_word;
    reg_read(16'h0073, train_word);
    reg_read(16'h0071, status_word);
    if (int'(train_word[29:26]) != count || status_word[2] != fault || status_word[1:0] != 2'b00)
      fail($sformatf("%s: TRAIN_STATUS %08h, ADC_RX_STATUS %08h, expected %0d failed, fault %0b, no lock",
                     what, train_word, status_word, count, fault));
  endtask

  task automatic expect_result(input string what, input logic [31:0] expected);
    logic [31:0] result_word;
    reg_read(16'h0074, result_word);
    $display("%s: TRAIN_RESULT %08h", what, result_word);
    if (result_word != expected)
      fail($sformatf("%s: TRAIN_RESULT %08h, expected %08h", what, result_word, expected));
  endtask

  task automatic expect_progress(input string what, input bit expected);
    logic [31:0] status_word;
    reg_read(16'h0071, status_word);
    if (status_word[3] != expected)
      fail($sformatf("%s: ADC_RX_STATUS %08h, training in progress %0b expected", what, status_word, expected));
  endtask

  // training states, peeked to place a frame loss or a core reset
  localparam int STATE_DWELL = 2, STATE_CHECK = 7, STATE_RELEASE = 8, STATE_WAIT = 10, STATE_HOLD = 11;

  task automatic wait_state(input int state, input string what);
    realtime start = $realtime;
    while (int'(dut.train_state) != state) begin
      @(posedge adc_bit_clk[0]);
      if ($realtime - start > 400.0e6) begin
        fail($sformatf("%s: state %0d not reached", what, state));
        break;
      end
    end
  endtask

  // the health unit's replay after a core reset, which writes the stored training registers,
  // TRAIN_PATTERN last
  task automatic replay(input logic [31:0] pattern_word);
    @(negedge core_clk);
    rp_active = 1'b1;
    repeat (8) @(posedge core_clk);
    reg_write(16'h0030, ON_DATA);
    reg_write(16'h0031, FORMAT_ADC);
    reg_write(16'h0032, OFF_DATA);
    reg_write(16'h0033, FORMAT_ADC);
    if (pattern_word != '0) reg_write(16'h0034, pattern_word);
    repeat (8) @(posedge core_clk);
    rp_active = 1'b0;
  endtask

  // a core reset alone, and the hold that follows it until the replay
  int trainings_held;

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  task automatic expect_held(input string what, input int on_count, input int cycles);
    logic [31:0] status_word;
    trainings_held = int'(dut.trainings);
    repeat (cycles) begin
      @(posedge adc_bit_clk[0]);
      if (int'(dut.trainings) != trainings_held) fail($sformatf("%s: a training started in the hold", what));
      if (int'(dut.train_state) != STATE_HOLD && int'(dut.train_state) != STATE_WAIT)
        fail($sformatf("%s: state %0d in the hold", what, int'(dut.train_state)));
    end
    if (transfers_on != on_count) fail($sformatf("%s: pattern switched on in the hold", what));
    reg_read(16'h0071, status_word);
    if (status_word[3] || status_word[1:0] != 2'b00)
      fail($sformatf("%s: ADC_RX_STATUS %08h in the hold", what, status_word));
  endtask

  // time between the pattern-on transfers of two trainings, the same step of each
  function automatic real start_distance(input int later);
    return on_times[later - 1] - on_times[later - 2];
  endfunction

  task automatic expect_interval(input string what, input int later);
    real distance = start_distance(later);
    $display("%s: started %0.2f us after the training before", what, distance / 1.0e6);
    if (distance < RETRY_INTERVAL - 100.0e3 || distance > RETRY_INTERVAL + 100.0e3)
      fail($sformatf("%s: %0.2f us after the training before, expected the interval of %0.1f us", what,
                     distance / 1.0e6, RETRY_INTERVAL / 1.0e6));
  endtask

  task automatic expect_at_once(input string what, input int later, input real limit);
    real distance = start_distance(later);
    $display("%s: started %0.2f us after the training before", what, distance / 1.0e6);
    if (distance > limit)
      fail($sformatf("%s: %0.2f us after the training before, expected at once (%0.1f us)", what,
                     distance / 1.0e6, limit / 1.0e6));
  endtask

  // a host transfer is taken while the receiver waits in the fault
  task automatic expect_spi_free(input string what);
    int          afe_before = transfers_afe;
    logic [31:0] answer;
    logic        refused;
    access(1'b1, 16'h00A0, 32'h0001_0803, answer, refused);
    if (refused) fail($sformatf("%s: host SPI start refused", what));
    repeat (400) @(posedge core_clk);
    if (transfers_afe != afe_before + 1) fail($sformatf("%s: host SPI transfer did not run", what));
  endtask

  // taps of one ADC, frame lane first
  task automatic show_taps(input string what, input int a);
    logic [31:0] tap;
    string       taps;
    reg_read(16'h0080 + 16'(24 + a), tap);
    taps = $sformatf("frame %0d, data", tap);
    for (int n = 0; n < 6; n++) begin
      reg_read(16'h0080 + 16'(6 * a + n), tap);
      taps = {taps, $sformatf(" %0d", tap)};
    end
    $display("%s: adc %0d taps, %s", what, a, taps);
  endtask

  task automatic lane_tap(input int l, output int tap);
    logic [31:0] value;
    reg_read(16'h0080 + 16'(l), value);
    tap = int'(value);
  endtask

  // beat check
  // the shift between stamps and samples is taken from the first beat of ADC 0, and every bit of
  // every other beat is then compared. wrong bits are counted per data lane.
  int lane_errors [24];
  int beats;

  task automatic check_beats(input string what, input int count);
    int  shift;
    bit  found;
    for (int l = 0; l < 24; l++) lane_errors[l] = 0;
    beats = 0;
    found = 1'b0;
    shift = 0;
    repeat (400) @(posedge core_clk);
    while (!found) begin
      @(posedge core_clk);
      if (smp_valid) begin
        for (int s = -6; s <= 6 && !found; s++) begin
          if (smp_data[11:0] == sample_of(0, longint'(smp_stamp) + longint'(s)) &&
              smp_data[23:12] == sample_of(0, longint'(smp_stamp) + longint'(s + 1))) begin
            shift = s;
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("%s: ADC 0 word %03h matches no stamp near %0d", what, smp_data[11:0], smp_stamp));
          return;
        end
      end
    end
    while (beats < count) begin
      @(posedge core_clk);
      if (smp_valid) begin
        beats++;
        for (int a = 0; a < 4; a++) begin
          for (int k = 0; k < 2; k++) begin
            logic [11:0] got, wanted;
            got    = smp_data[(2*a + k)*12 +: 12];
            wanted = sample_of(a, longint'(smp_stamp) + longint'(k + shift));
            for (int n = 0; n < 6; n++)
              if (got[2*n +: 2] != wanted[2*n +: 2]) lane_errors[6*a + n]++;
          end
        end
      end
    end
  endtask

  function automatic int wrong_lanes();
    int total = 0;
    for (int l = 0; l < 24; l++) if (lane_errors[l] != 0) total++;
    return total;
  endfunction

  function automatic string lane_report();
    string text = "";
    for (int l = 0; l < 24; l++)
      if (lane_errors[l] != 0) text = {text, $sformatf(" lane %0d: %0d", l, lane_errors[l])};
    return text == "" ? " none" : text;
  endfunction

  // skews
  localparam int SKEWED_LANE = 13;

  task automatic skews_one_early();
    // every lane within -0.2 to +0.4 bit of its frame lane, and one lane 0.4 bit early
    for (int l = 0; l < 28; l++) lane_skew[l] = 0.0;
    for (int l = 0; l < 24; l++) lane_skew[l] = BIT * (-0.2 + 0.6 * real'((l * 7) % 24) / 23.0);
    lane_skew[SKEWED_LANE] = -0.4 * BIT;
  endtask

  task automatic skews_spread(input int seed);
    int unused;
    unused = $urandom(seed);
    for (int l = 0; l < 28; l++) lane_skew[l] = 0.0;
    for (int l = 0; l < 24; l++) lane_skew[l] = BIT * 0.4 * (real'($urandom_range(0, 2000)) / 1000.0 - 1.0);
    lane_skew[0] = 0.4 * BIT;
    lane_skew[1] = -0.4 * BIT;
  endtask

  logic [31:0] value, status;
  logic        error;
  int          on_before, off_before, first_on, tap, frame_tap, wrapped;
  real         expected_offset;

  initial begin
    for (int l = 0; l < 28; l++) lane_skew[l] = 0.0;
    wait (pll_lock == 4'b1111);
    repeat (4) @(posedge cap_clk[0]);
    cap_rst = 1'b0;
    take_origin();
    repeat (2) @(posedge core_clk);
    core_rst = 1'b0;

    // stored transfers, written before the receiver leaves reset, in the replay after power-up
    replay('0);
    reg_read(16'h0031, value);
    if (value != FORMAT_ADC) fail($sformatf("TRAIN_ON_FORMAT reads %08h", value));
    reg_read(16'h0032, value);
    if (value != OFF_DATA) fail($sformatf("TRAIN_OFF_DATA reads %08h", value));

`ifndef RETRY_CASES
    // release 1.0 scheme, one lane 0.4 bit early: the frame lane's centre falls inside the spread of
    // that lane's edge, so the lane must show wrong bits
    skews_one_early();
    started = $realtime;
    @(posedge adc_bit_clk[0]);
    bit_rst = 1'b0;
    wait_lock("1.0 scheme");
    reg_read(16'h0073, value);
    $display("1.0 scheme: TRAIN_STATUS %08h", value);
    if (value != 32'h0100_0000) fail($sformatf("1.0 scheme: TRAIN_STATUS %08h, expected 01000000", value));
    if (transfers_on != 0) fail("1.0 scheme: the pattern was switched on");
    show_taps("1.0 scheme", SKEWED_LANE / 6);
    check_beats("1.0 scheme", 2000);
    $display("1.0 scheme: %0d beats, wrong bit pairs per lane:%s", beats, lane_report());
    if (lane_errors[SKEWED_LANE] == 0 || wrong_lanes() != 1)
      fail("1.0 scheme: expected wrong bits on the early lane alone");
    else
      $display("1.0 scheme: the early lane fails as expected");

    // the same skews with the pattern words
    write_pattern("pattern, one early lane", {1'b1, 19'd0, PATTERN});
    reg_read(16'h0073, value);
    $display("pattern, one early lane: TRAIN_STATUS %08h", value);
    if (value != 0) fail($sformatf("pattern, one early lane: TRAIN_STATUS %08h, expected 0", value));
    if (transfers_on != 1 || transfers_off != 1 || pattern_mode)
      fail($sformatf("pattern, one early lane: %0d on and %0d off transfers", transfers_on, transfers_off));
    show_taps("pattern, one early lane", SKEWED_LANE / 6);
    lane_tap(24 + SKEWED_LANE / 6, frame_tap);
    lane_tap(SKEWED_LANE, tap);
    if (tap - frame_tap < 42 || tap - frame_tap > 58)
      fail($sformatf("early lane at tap %0d, frame lane at %0d, expected 50 taps more", tap, frame_tap));
    check_beats("pattern, one early lane", 2000);
    $display("pattern, one early lane: %0d beats, wrong bit pairs per lane:%s", beats, lane_report());
    if (wrong_lanes() != 0) fail("pattern, one early lane: wrong bits");

    // skews spread over +/-0.4 bit on every lane
    for (int seed = 1; seed <= 2; seed++) begin
      string what;
      what = $sformatf("pattern, spread skews %0d", seed);
      skews_spread(seed);
      write_pattern(what, {1'b1, 19'd0, PATTERN});
      reg_read(16'h0073, value);
      $display("%s: TRAIN_STATUS %08h", what, value);
      if (value != 0) fail($sformatf("%s: TRAIN_STATUS %08h, expected 0", what, value));
      for (int l = 0; l < 24; l++) begin
        lane_tap(24 + l / 6, frame_tap);
        lane_tap(l, tap);
        expected_offset = -lane_skew[l] / 25.0;
        if (real'(tap - frame_tap) < expected_offset - 8.0 || real'(tap - frame_tap) > expected_offset + 8.0)
          fail($sformatf("%s: lane %0d %0d taps from its frame lane, skew %0.0f ps", what, l,
                         tap - frame_tap, lane_skew[l]));
      end
      show_taps(what, 0);
      check_beats(what, 2000);
      $display("%s: %0d beats, wrong bit pairs per lane:%s", what, beats, lane_report());
      if (wrong_lanes() != 0) fail($sformatf("%s: wrong bits", what));
    end

    // a host start while training holds the master is refused with code 3 and changes nothing
    skews_one_early();
    on_before = transfers_on;
    started = $realtime;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    while (!pattern_mode) begin
      @(posedge core_clk);
      if ($realtime - started > 20.0e6) begin
        fail("pattern never switched on");
        break;
      end
    end
    access(1'b1, 16'h00A0, 32'h0005_0803, value, error);
    if (!error || value != 32'd3)
      fail($sformatf("host start during training answered with error %0b, data %0d", error, value));
    reg_read(16'h00A0, value);
    if (value != 32'h0000_0800) fail($sformatf("SPI_CONTROL reads %08h after the refused start", value));

    // a second write in mid-sweep restarts training, with the pattern switched off and on again
    off_before = transfers_off;
    repeat (2000) @(posedge core_clk);
    started = $realtime;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_lock("restart in mid-sweep");
    if (transfers_afe != 0) fail("the refused start reached the front end");
    if (transfers_on != on_before + 2 || transfers_off != off_before + 2 || pattern_mode)
      fail($sformatf("restart in mid-sweep: %0d on and %0d off transfers, expected 2 each",
                     transfers_on - on_before, transfers_off - off_before));
    reg_read(16'h0073, value);
    if (value != 0) fail($sformatf("restart in mid-sweep: TRAIN_STATUS %08h, expected 0", value));

    // after training the host owns the master again
    access(1'b1, 16'h00A0, 32'h0001_0803, value, error);
    if (error) fail("host start after training refused");
    repeat (400) @(posedge core_clk);
    if (transfers_afe != 1) fail("host transfer after training did not run");

    // a lane beyond half a bit is placed a bit off and fails its check. the training is repeated at
    // once three times, the fourth failure raises the fault, and no training follows before the
    // interval. a retrain command then starts one at once, which passes with the lane moved back.
    lane_skew[SKEWED_LANE] = -0.6 * BIT;
    first_on = transfers_on;
    off_before = transfers_off;
    started = $realtime;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_unlocked("lane 0.6 bit early");
    no_lock_expected = 1'b1;
    for (int k = 1; k <= 3; k++) begin
      wait_on_transfers(first_on + k + 1, 200.0e6, "lane 0.6 bit early");
      expect_failures($sformatf("lane 0.6 bit early, retry %0d", k), k, 1'b0);
      expect_at_once($sformatf("lane 0.6 bit early, retry %0d", k), first_on + k + 1, 115.0e6);
    end
    wait_off_transfers(off_before + 4, 200.0e6, "lane 0.6 bit early");
    reg_read(16'h0073, value);
    $display("lane 0.6 bit early: TRAIN_STATUS %08h after four trainings", value);
    if (value != 32'h1200_0000) fail($sformatf("lane 0.6 bit early: TRAIN_STATUS %08h, expected 12000000", value));
    expect_failures("lane 0.6 bit early, fault", 4, 1'b1);
    expect_spi_free("lane 0.6 bit early, fault");
    repeat (16000) @(posedge core_clk);
    if (transfers_on != first_on + 4)
      fail($sformatf("lane 0.6 bit early: %0d trainings, expected no fifth before the interval",
                     transfers_on - first_on));
    no_lock_expected = 1'b0;
    skews_one_early();
    started = $realtime;
    reg_write(16'h0072, 32'd1);
    wait_lock("retrain command in the fault");
    if (on_times[first_on + 4] - started > 5.0e6) fail("retrain command in the fault: training not started at once");
    reg_read(16'h0073, value);
    reg_read(16'h0071, status);
    if (value != 0 || status[2:0] != 3'b011)
      fail($sformatf("retrain command in the fault: TRAIN_STATUS %08h, ADC_RX_STATUS %08h", value, status));

    // frame centre near tap 20, so a late lane's setting falls below the delay range
    skews_one_early();
    clock_shift = -1050.0;
    lane_skew[SKEWED_LANE] = 0.4 * BIT;
    write_pattern("setting below the range", {1'b1, 19'd0, PATTERN});
    reg_read(16'h0073, value);
    $display("setting below the range: TRAIN_STATUS %08h", value);
    if (!value[SKEWED_LANE] || value[31:24] != 0)
      fail($sformatf("setting below the range: TRAIN_STATUS %08h, expected bit %0d", value, SKEWED_LANE));
    show_taps("setting below the range", SKEWED_LANE / 6);
    lane_tap(SKEWED_LANE, tap);
    if (tap != 0) fail($sformatf("lane below the range at tap %0d, expected 0", tap));
    clock_shift = 0.0;

    // a bit_clk reset alone trains again with the stored pattern words
    skews_spread(3);
    off_before = transfers_off;
    bit_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    started = $realtime;
    @(posedge adc_bit_clk[0]);
    bit_rst = 1'b0;
    wait_lock("bit_clk reset");
    reg_read(16'h0073, value);
    if (value != 0) fail($sformatf("bit_clk reset: TRAIN_STATUS %08h, expected 0", value));
    if (transfers_off != off_before + 1 || pattern_mode) fail("bit_clk reset: pattern not switched off");
    check_beats("bit_clk reset", 2000);
    if (wrong_lanes() != 0) fail($sformatf("bit_clk reset: wrong bits:%s", lane_report()));

    // clearing the pattern words goes back to the 1.0 scheme
    skews_one_early();
    write_pattern("pattern words cleared", 32'h0000_0AAA);
    reg_read(16'h0073, value);
    if (value != 32'h0100_0000) fail($sformatf("pattern words cleared: TRAIN_STATUS %08h", value));
    reg_read(16'h0034, value);
    if (value != 32'h0000_0AAA) fail($sformatf("TRAIN_PATTERN reads %08h", value));

`else
    skews_spread(4);
    started = $realtime;
    @(posedge adc_bit_clk[0]);
    bit_rst = 1'b0;
    wait_lock("retry build, no pattern words");

    // a check that fails once passes on the retry, which starts at once
    stuck_low[3] = 1'b1;
    first_on = transfers_on;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_unlocked("fail once");
    no_lock_expected = 1'b1;
    wait_on_transfers(first_on + 2, 2.0 * RETRY_INTERVAL, "fail once");
    stuck_low[3] = 1'b0;
    expect_failures("fail once, retry", 1, 1'b0);
    expect_at_once("fail once, retry", first_on + 2, 0.75 * RETRY_INTERVAL);
    no_lock_expected = 1'b0;
    started = on_times[first_on + 1];
    wait_lock("fail once, retry");
    reg_read(16'h0073, value);
    reg_read(16'h0071, status);
    if (value != 0 || status[2:0] != 3'b011)
      fail($sformatf("fail once: TRAIN_STATUS %08h, ADC_RX_STATUS %08h after the retry", value, status));

    // a stuck bit fails every check: three retries at once, the fault with the fourth failure, and
    // then one training per interval
    stuck_low[9] = 1'b1;
    first_on = transfers_on;
    off_before = transfers_off;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_unlocked("stuck bit");
    no_lock_expected = 1'b1;
    for (int k = 1; k <= 5; k++) begin
      string what;
      what = $sformatf("stuck bit, training %0d", k + 1);
      wait_on_transfers(first_on + k + 1, 2.0 * RETRY_INTERVAL, what);
      expect_failures(what, k, k >= 4);
      if (k <= 3) expect_at_once(what, first_on + k + 1, 0.75 * RETRY_INTERVAL);
      else        expect_interval(what, first_on + k + 1);
    end

    // in the wait the master is free, and a retrain command starts a training at once that keeps
    // the count, so the next one waits for the interval again
    wait_off_transfers(off_before + 6, 2.0 * RETRY_INTERVAL, "stuck bit");
    expect_failures("stuck bit, sixth failure", 6, 1'b1);
    expect_spi_free("stuck bit, fault");
    started = $realtime;
    reg_write(16'h0072, 32'd1);
    wait_on_transfers(first_on + 7, 10.0e6, "retrain command in the fault");
    if (on_times[first_on + 6] - started > 5.0e6) fail("retrain command in the fault: training not started at once");
    expect_failures("retrain command in the fault", 6, 1'b1);
    wait_on_transfers(first_on + 8, 2.0 * RETRY_INTERVAL, "after the retrain command");
    expect_failures("after the retrain command", 7, 1'b1);
    expect_interval("after the retrain command", first_on + 8);

    // the count saturates at 15
    for (int k = 8; k <= 16; k++) begin
      string what;
      what = $sformatf("stuck bit, training %0d", k + 1);
      wait_on_transfers(first_on + k + 1, 2.0 * RETRY_INTERVAL, what);
      expect_failures(what, k < 15 ? k : 15, 1'b1);
      expect_interval(what, first_on + k + 1);
    end

    // a passing training in the fault clears the count and the fault
    stuck_low[9] = 1'b0;
    no_lock_expected = 1'b0;
    started = on_times[first_on + 16];
    wait_lock("pass in the fault");
    reg_read(16'h0073, value);
    reg_read(16'h0071, status);
    if (value != 0 || status[2:0] != 3'b011)
      fail($sformatf("pass in the fault: TRAIN_STATUS %08h, ADC_RX_STATUS %08h", value, status));

    // a TRAIN_PATTERN write ends the training in progress uncounted and keeps the count
    stuck_low[9] = 1'b1;
    first_on = transfers_on;
    off_before = transfers_off;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_unlocked("write in the retries");
    no_lock_expected = 1'b1;
    wait_on_transfers(first_on + 3, 2.0 * RETRY_INTERVAL, "write in the retries");
    expect_failures("write in the retries, third training", 2, 1'b0);
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_on_transfers(first_on + 4, 2.0 * RETRY_INTERVAL, "write in the retries");
    expect_failures("write in the retries, training after the write", 2, 1'b0);

    // a training that sees no frame fails with cause 2 and is counted. the frames are held low
    // through the sweep of the training after the write and back for the one after it, whose
    // stuck bit then raises the fault.
    expect_progress("write in the retries", 1'b1);
    expect_result("write in the retries", {1'b1, 1'b0, 2'd1, 4'h0, 24'h00_0200});
    stuck_low[27:24] = 4'hF;
    wait_on_transfers(first_on + 5, 2.0 * RETRY_INTERVAL, "frames held low");
    stuck_low[27:24] = 4'h0;
    expect_failures("frames held low", 3, 1'b0);
    expect_at_once("frames held low", first_on + 5, 0.75 * RETRY_INTERVAL);
    expect_result("frames held low", {1'b1, 1'b0, 2'd2, 4'hF, 24'd0});
    expect_progress("frames held low", 1'b1);
    wait_off_transfers(off_before + 5, 2.0 * RETRY_INTERVAL, "fault after the write");
    expect_failures("fault after the write", 4, 1'b1);
    expect_result("fault after the write", {1'b1, 1'b0, 2'd1, 4'h0, 24'h00_0200});
    expect_progress("fault after the write", 1'b0);

    // a bit_clk reset clears the count and the fault
    bit_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    @(posedge adc_bit_clk[0]);
    bit_rst = 1'b0;
    repeat (20) @(posedge core_clk);
    expect_failures("bit_clk reset in the fault", 0, 1'b0);
    expect_result("bit_clk reset in the fault", 32'd0);
    first_on = transfers_on;
    wait_on_transfers(first_on + 2, 2.0 * RETRY_INTERVAL, "after the bit_clk reset");
    expect_failures("after the bit_clk reset", 1, 1'b0);
    expect_at_once("after the bit_clk reset", first_on + 2, 0.75 * RETRY_INTERVAL);

    // without pattern words the stuck bit is not checked, and the training clears the count
    no_lock_expected = 1'b0;
    write_pattern("no pattern words after failures", 32'h0000_0AAA);
    reg_read(16'h0073, value);
    reg_read(16'h0071, status);
    if (value != 32'h0100_0000 || status[2:0] != 3'b011)
      fail($sformatf("no pattern words after failures: TRAIN_STATUS %08h, ADC_RX_STATUS %08h", value, status));
    stuck_low[9] = 1'b0;
    write_pattern("retry build, pattern words", {1'b1, 19'd0, PATTERN});
    reg_read(16'h0073, value);
    if (value != 0) fail($sformatf("retry build, pattern words: TRAIN_STATUS %08h", value));
    expect_result("retry build, pattern words", 32'h8000_0000);
    expect_progress("retry build, pattern words", 1'b0);

    // a frame lost during the check fails the training with cause 3, and the retry passes
    first_on = transfers_on;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_unlocked("frame lost in the check");
    wait_on_transfers(first_on + 1, 2.0 * RETRY_INTERVAL, "frame lost in the check");
    wait_state(STATE_CHECK, "frame lost in the check");
    repeat (12) @(posedge adc_bit_clk[0]);
    stuck_low[26] = 1'b1;
    repeat (6) @(posedge adc_bit_clk[0]);
    stuck_low[26] = 1'b0;
    wait_on_transfers(first_on + 2, 2.0 * RETRY_INTERVAL, "frame lost in the check");
    expect_failures("frame lost in the check", 1, 1'b0);
    expect_at_once("frame lost in the check", first_on + 2, 0.75 * RETRY_INTERVAL);
    expect_result("frame lost in the check", {1'b1, 1'b0, 2'd3, 4'h4, 24'd0});
    started = on_times[first_on + 1];
    wait_lock("frame lost in the check, retry");
    reg_read(16'h0073, value);
    reg_read(16'h0071, status);
    if (value != 0 || status[3:0] != 4'b0011)
      fail($sformatf("frame lost in the check: TRAIN_STATUS %08h, ADC_RX_STATUS %08h after the retry", value, status));
    expect_result("frame lost in the check, retry", 32'h8000_0000);

    // without pattern words a dead frame lane fails every training with cause 2 and raises the fault
    stuck_low[25] = 1'b1;
    reg_write(16'h0034, 32'h0000_0AAA);
    wait_unlocked("dead frame lane");
    no_lock_expected = 1'b1;
    started = $realtime;
    status = '0;
    while (!status[2]) begin
      repeat (200) @(posedge core_clk);
      reg_read(16'h0071, status);
      if ($realtime - started > 4.0 * RETRY_INTERVAL) begin
        fail("dead frame lane: no training fault");
        break;
      end
    end
    $display("dead frame lane: fault %0.1f us after the write", ($realtime - started) / 1.0e6);
    expect_failures("dead frame lane", 4, 1'b1);
    expect_result("dead frame lane", {1'b1, 1'b0, 2'd2, 4'h2, 24'd0});
    expect_progress("dead frame lane, fault wait", 1'b0);
    on_before = int'(dut.trainings);
    repeat (int'(0.3 * RETRY_INTERVAL / 12500.0)) @(posedge core_clk);
    if (int'(dut.trainings) != on_before) fail("dead frame lane: a training started before the interval");
    stuck_low[25] = 1'b0;
    no_lock_expected = 1'b0;
    started = $realtime;
    wait_lock("dead frame lane released");
    reg_read(16'h0071, status);
    if (status[3:0] != 4'b0011) fail($sformatf("dead frame lane released: ADC_RX_STATUS %08h", status));
    expect_result("dead frame lane released", 32'h8000_0000);

    // a core reset alone holds training until its replay has ended, at every point of a training.
    // in the sweep: the training ends uncounted, and the one after the replay switches the pattern
    // on and off again.
    write_pattern("pattern words before the core resets", {1'b1, 19'd0, PATTERN});
    first_on = transfers_on;
    off_before = transfers_off;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_on_transfers(first_on + 1, 2.0 * RETRY_INTERVAL, "core reset in the sweep");
    wait_state(STATE_DWELL, "core reset in the sweep");
    repeat (1200) @(posedge adc_bit_clk[0]);
    core_reset(6);
    expect_held("core reset in the sweep", first_on + 1, 400);
    expect_failures("core reset in the sweep, hold", 0, 1'b0);
    if (!pattern_mode) fail("core reset in the sweep: the pattern went off without its training");
    started = $realtime;
    replay({1'b1, 19'd0, PATTERN});
    wait_lock("core reset in the sweep");
    if (transfers_on != first_on + 2 || transfers_off != off_before + 1 || pattern_mode)
      fail($sformatf("core reset in the sweep: %0d on and %0d off transfers, pattern %0b", transfers_on - first_on,
                     transfers_off - off_before, pattern_mode));
    if (on_times[first_on + 1] - started < 0.0) fail("core reset in the sweep: training before the replay");
    expect_result("core reset in the sweep", 32'h8000_0000);

    // in the check of a failing training: not counted, and TRAIN_RESULT keeps the failure before
    stuck_low[9] = 1'b1;
    first_on = transfers_on;
    off_before = transfers_off;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_on_transfers(first_on + 2, 2.0 * RETRY_INTERVAL, "core reset in the check");
    expect_failures("core reset in the check, before", 1, 1'b0);
    wait_state(STATE_CHECK, "core reset in the check");
    repeat (8) @(posedge adc_bit_clk[0]);
    core_reset(6);
    expect_held("core reset in the check", first_on + 2, 400);
    expect_failures("core reset in the check, hold", 1, 1'b0);
    expect_result("core reset in the check, hold", {1'b1, 1'b0, 2'd1, 4'h0, 24'h00_0200});
    stuck_low[9] = 1'b0;
    started = $realtime;
    replay({1'b1, 19'd0, PATTERN});
    wait_lock("core reset in the check");
    if (transfers_on != first_on + 3 || pattern_mode)
      fail($sformatf("core reset in the check: %0d on transfers, pattern %0b", transfers_on - first_on, pattern_mode));
    reg_read(16'h0071, status);
    if (status[3:0] != 4'b0011) fail($sformatf("core reset in the check: ADC_RX_STATUS %08h", status));

    // in the pattern-off transfer after a passing check: the check stands, no lock is declared until
    // the training after the replay, whose off transfer ends the pattern
    first_on = transfers_on;
    off_before = transfers_off;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_unlocked("core reset in the off transfer");
    wait_state(STATE_RELEASE, "core reset in the off transfer");
    while (spi_cs_adc_n) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    if (spi_cs_adc_n) fail("core reset in the off transfer: no transfer under way");
    core_reset(6);
    expect_held("core reset in the off transfer", first_on + 1, 400);
    if (!pattern_mode || transfers_off != off_before) fail("core reset in the off transfer: the off transfer was not cut");
    expect_result("core reset in the off transfer, hold", 32'h8000_0000);
    started = $realtime;
    replay({1'b1, 19'd0, PATTERN});
    wait_lock("core reset in the off transfer");
    if (transfers_on != first_on + 2 || transfers_off != off_before + 1 || pattern_mode)
      fail($sformatf("core reset in the off transfer: %0d on and %0d off transfers, pattern %0b",
                     transfers_on - first_on, transfers_off - off_before, pattern_mode));

    // in the fault wait, the retry falling due inside the reset and in the first core_clk cycle
    // after it: no training in the hold, and the one after the replay keeps the count and the fault
    stuck_low[9] = 1'b1;
    first_on = transfers_on;
    reg_write(16'h0034, {1'b1, 19'd0, PATTERN});
    wait_on_transfers(first_on + 4, 6.0 * RETRY_INTERVAL, "core reset in the fault wait");
    wait_state(STATE_WAIT, "core reset in the fault wait");
    expect_failures("core reset in the fault wait", 4, 1'b1);
    for (int point = 0; point < 2; point++) begin
      string what;
      what = point == 0 ? "retry due inside the core reset" : "retry due after the core reset";
      wait_state(STATE_WAIT, what);
      while (int'(dut.since_start) < RETRY_CYCLES - 400) @(posedge adc_bit_clk[0]);
      on_before = transfers_on;
      @(negedge core_clk);
      core_rst = 1'b1;
      if (point == 0) begin
        repeat (400) @(posedge core_clk);
      end else begin
        while (int'(dut.since_start) < RETRY_CYCLES - 4) @(posedge adc_bit_clk[0]);
        @(posedge core_clk);
      end
      @(negedge core_clk);
      core_rst = 1'b0;
      expect_held(what, on_before, 600);
      if (!dut.retry_due) fail($sformatf("%s: the retry is not due", what));
      expect_failures(what, 4 + point, 1'b1);
      replay({1'b1, 19'd0, PATTERN});
      started = $realtime;
      wait_on_transfers(on_before + 1, 10.0e6, what);
      $display("%s: pattern on %0.2f us after the replay", what, (on_times[on_before] - started) / 1.0e6);
      if (on_times[on_before] - started > 5.0e6) fail($sformatf("%s: training not started after the replay", what));
      wait_off_transfers(transfers_off + 1, 2.0 * RETRY_INTERVAL, what);
      expect_failures(what, 5 + point, 1'b1);
    end
    stuck_low[9] = 1'b0;
    started = $realtime;
    reg_write(16'h0072, 32'd1);
    wait_lock("after the core resets");
`endif

    $display("transfers: %0d on, %0d off", transfers_on, transfers_off);
    if (errors == 0) $display("PASS %s", BENCH);
    else $display("FAIL %s, %0d errors", BENCH, errors);
    $finish;
  end

  initial begin
    #(3.0e9);
    $display("FAIL %s, time-out", BENCH);
    $finish;
  end

endmodule
