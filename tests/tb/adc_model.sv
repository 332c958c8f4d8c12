`timescale 1ps/1ps

module adc_model #(
  parameter bit  INTERLEAVED = 1'b0,
  parameter int  LATENCY_CYCLES = 16,
  parameter real NOMINAL_PERIOD_PS = 6250.0
) (
  input  logic        encode,
  output logic [23:0] adc_data,
  output logic [3:0]  adc_frame,
  output logic [3:0]  adc_bit_clk,
  input  logic        spi_cs_n,
  input  logic        spi_sclk,
  input  logic        spi_mosi
);

  // waveform settings
  int unsigned step  [4];
  int unsigned base  [4];
  int unsigned noise [4];
  real delay_ps = 3125.0;

  // slow triangle drift of the bit clocks against the data, kept inside the eye, and a settable step
  real drift_amplitude_ps = 150.0;
  real drift_period_ps = 400.0e6;
  real clock_shift_ps = 0.0;

  // encode edge count and epoch
  longint unsigned edge_count = 0;
  longint unsigned epoch_edge = 0;
  real epoch_time = 0.0;
  bit  epoch_armed = 1'b0;
  bit  have_epoch = 1'b0;
  int  epoch_serial = 0;
  real last_rise = -1.0;
  real period_ps = NOMINAL_PERIOD_PS;

  logic [23:0] data_raw;
  logic [3:0]  frame_raw;
  logic [3:0]  bit_clk_raw;

  // every output leaves LEAD_PS after its raw edge and the sample is sent that much earlier, so a
  // lane can be set early as well as late against its frame clock
  localparam real LEAD_PS = 2000.0;
  localparam real BIT_PS = NOMINAL_PERIOD_PS / 2.0;
  real lane_skew_ps [24];

  initial begin
    for (int a = 0; a < 4; a++) begin
      step[a] = 0;
      base[a] = 0;
      noise[a] = 0;
    end
    for (int lane = 0; lane < 24; lane++) lane_skew_ps[lane] = 0.0;
    data_raw = '0;
    frame_raw = '0;
    bit_clk_raw = '0;
    frame_delayed = '0;
    adc_bit_clk = '0;
  end

  // board skews: a fixed 1 to 61 ps per data lane, 31 ps per frame lane, plus the settable lane skew
  localparam real FRAME_SKEW_PS = 31.0;

  function automatic real board_skew(input int lane);
    return real'(1 + (lane * 37) % 61);
  endfunction

  // each lane's delay is taken in two halves, because Verilator's delayed assignment waits and then
  // assigns the present value, so a delay of a bit or more loses edges
  logic [23:0] data_half;
  logic [23:0] data_delayed;

  initial begin
    data_half = '0;
    data_delayed = '0;
  end

  for (genvar lane = 0; lane < 24; lane++) begin : lane_skew
    always @(data_raw[lane]) data_half[lane] <= #((LEAD_PS + board_skew(lane) + lane_skew_ps[lane]) / 2.0) data_raw[lane];
    always @(data_half[lane]) data_delayed[lane] <= #((LEAD_PS + board_skew(lane) + lane_skew_ps[lane]) / 2.0) data_half[lane];
  end

  // a stuck lane holds its level at the pad until the testbench frees it, or until a given number of
  // trainings have run their whole sweep on it, in which case it is freed at the next pattern-on word
  logic [23:0] stuck = '0;
  logic [23:0] stuck_level = '0;
  int          stuck_until [24];

  initial for (int lane = 0; lane < 24; lane++) stuck_until[lane] = 0;

  assign adc_data = (data_delayed & ~stuck) | (stuck_level & stuck);

  // a frame lane is held in the same way, per ADC
  logic [3:0] frame_delayed;
  logic [3:0] frame_stuck = '0;
  logic [3:0] frame_stuck_level = '0;
  int         frame_stuck_until [4];

  initial for (int a = 0; a < 4; a++) frame_stuck_until[a] = 0;

  assign adc_frame = (frame_delayed & ~frame_stuck) | (frame_stuck_level & frame_stuck);

  for (genvar a = 0; a < 4; a++) begin : frame_skew
    always @(frame_raw[a]) frame_delayed[a] <= #(LEAD_PS + FRAME_SKEW_PS) frame_raw[a];
    always @(bit_clk_raw[a]) adc_bit_clk[a] <= #(LEAD_PS) bit_clk_raw[a];
  end

  // from half a bit on, a lane reaches the neighbouring bit, which only a case that expects the
  // training fault may set up. the lead bounds an early skew
  localparam real SKEW_LIMIT_PS = 1900.0;

  function automatic bit set_lane_skew(input int lane, input real skew);
    if (lane < 0 || lane > 23 || skew < -SKEW_LIMIT_PS || skew > SKEW_LIMIT_PS) return 1'b0;
    lane_skew_ps[lane] = skew;
    return 1'b1;
  endfunction

  // test pattern, switched by the SPI words that the host has stored for training
  logic [31:0] pattern_on_data = '0;
  logic [31:0] pattern_off_data = '0;
  int          pattern_on_bits = 0;
  int          pattern_off_bits = 0;
  logic [11:0] pattern_word = '0;
  bit          pattern_on = 1'b0;
  int          pattern_switches = 0;

  // every transfer of the ON and OFF words, switching or not, marks the start and end of a training.
  // a training whose words lie a whole sweep apart ran to its check, where a restart cuts it short
  int          pattern_on_words = 0;
  int          pattern_off_words = 0;
  real         pattern_on_time [$];
  real         pattern_off_time [$];
  real         sweep_ps = 0.0;
  int          whole_trainings = 0;

  // every transfer on the ADC chip select, left-aligned as SPI_TX
  int          spi_transfers = 0;
  int          spi_other_transfers = 0;
  logic [31:0] spi_last_data = '0;
  int          spi_last_bits = 0;
  real         spi_last_time = -1.0;
  logic [31:0] spi_shift = '0;
  int          spi_count = 0;

  function automatic void set_stuck(input int lane, input logic level, input int trainings);
    stuck_level[lane] = level;
    stuck[lane] = 1'b1;
    stuck_until[lane] = (trainings == 0) ? 0 : whole_trainings + trainings;
  endfunction

  function automatic void free_lane(input int lane);
    stuck[lane] = 1'b0;
    stuck_until[lane] = 0;
  endfunction

  function automatic void set_frame_stuck(input int a, input logic level, input int trainings);
    frame_stuck_level[a] = level;
    frame_stuck[a] = 1'b1;
    frame_stuck_until[a] = (trainings == 0) ? 0 : whole_trainings + trainings;
  endfunction

  function automatic void free_frame(input int a);
    frame_stuck[a] = 1'b0;
    frame_stuck_until[a] = 0;
  endfunction

  // the lanes held at each pattern-on word, after the lanes due then are freed
  logic [23:0] on_stuck [$];
  logic [23:0] on_stuck_level [$];
  logic [3:0]  on_frame_stuck [$];
  logic [11:0] on_pattern_word [$];

  function automatic bit spi_matches(input logic [31:0] data, input int bits, input logic [31:0] stored,
                                     input int stored_bits);
    logic [31:0] used;
    if (bits != stored_bits || bits < 1 || bits > 32) return 1'b0;
    used = 32'hFFFF_FFFF << (32 - bits);
    return ((data ^ stored) & used) == 0;
  endfunction

  always @(negedge spi_cs_n) begin
    spi_shift = '0;
    spi_count = 0;
  end

  always @(posedge spi_sclk) begin
    if (spi_cs_n === 1'b0) begin
      spi_shift = {spi_shift[30:0], spi_mosi};
      spi_count++;
    end
  end

  always @(posedge spi_cs_n) begin
    logic [31:0] data;
    data = (spi_count >= 32) ? spi_shift : (spi_count == 0 ? 32'h0 : spi_shift << (32 - spi_count));
    spi_last_data = data;
    spi_last_bits = spi_count;
    spi_last_time = $realtime;
    spi_transfers++;
    if (spi_matches(data, spi_count, pattern_on_data, pattern_on_bits)) begin
      if (!pattern_on) pattern_switches++;
      pattern_on = 1'b1;
      pattern_on_words++;
      pattern_on_time.push_back($realtime);
      for (int lane = 0; lane < 24; lane++)
        if (stuck[lane] && stuck_until[lane] != 0 && whole_trainings >= stuck_until[lane]) begin
          free_lane(lane);
          $display("[%0t] data lane %0d freed at the pattern-on word of training %0d", $time, lane, pattern_on_words);
        end
      for (int a = 0; a < 4; a++)
        if (frame_stuck[a] && frame_stuck_until[a] != 0 && whole_trainings >= frame_stuck_until[a]) begin
          free_frame(a);
          $display("[%0t] frame lane of ADC %0d freed at the pattern-on word of training %0d", $time, a,
                   pattern_on_words);
        end
      on_stuck.push_back(stuck);
      on_stuck_level.push_back(stuck_level);
      on_frame_stuck.push_back(frame_stuck);
      on_pattern_word.push_back(pattern_word);
    end else if (spi_matches(data, spi_count, pattern_off_data, pattern_off_bits)) begin
      if (pattern_on) pattern_switches++;
      pattern_on = 1'b0;
      pattern_off_words++;
      pattern_off_time.push_back($realtime);
      if (pattern_on_words != 0 && $realtime - pattern_on_time[pattern_on_words - 1] >= sweep_ps) whole_trainings++;
    end else begin
      spi_other_transfers++;
    end
  end

  task automatic set_wave(input int a, input int unsigned new_step, input int unsigned new_base,
                          input int unsigned new_noise);
    step[a] = new_step;
    base[a] = new_base;
    noise[a] = new_noise;
  endtask

  // the epoch is the next rising encode edge
  task automatic arm_epoch();
    int serial;
    serial = epoch_serial;
    epoch_armed = 1'b1;
    while (epoch_serial == serial) #(100);
  endtask

  function automatic logic [11:0] sample_of(input int a, input longint unsigned edge_index);
    logic [31:0] u, hashed, noise_value;
    u = 32'(edge_index - epoch_edge + 64'h100_0000);
    hashed = 32'((64'(u) + 64'(a)) * 64'd2654435761);
    noise_value = (hashed >> 16) & noise[a];
    return 12'(base[a] + step[a] * u + noise_value);
  endfunction

  function automatic real drift_now();
    real phase;
    phase = $realtime / drift_period_ps;
    phase = phase - $floor(phase);
    return drift_amplitude_ps * ((phase < 0.5) ? (4.0 * phase - 1.0) : (3.0 - 4.0 * phase));
  endfunction

  // one driver per ADC, fed in time order by the encode edges
  real         period_start  [4][$];
  logic [11:0] period_sample [4][$];
  real         period_length [4][$];
  event        period_added;

  for (genvar a = 0; a < 4; a++) begin : driver
    initial begin
      forever begin
        real start, length, clock_offset;
        logic [11:0] sample;
        while (period_start[a].size() == 0) @(period_added);
        start = period_start[a].pop_front();
        sample = period_sample[a].pop_front();
        length = period_length[a].pop_front();
        if (start > $realtime) #(start - $realtime);
        clock_offset = length / 4.0 + drift_now() + clock_shift_ps;
        frame_raw[a] = 1'b1;
        for (int n = 0; n < 6; n++) data_raw[6*a+n] = sample[2*n+1];
        #(clock_offset);
        bit_clk_raw[a] = 1'b1;
        #(length / 2.0 - clock_offset);
        frame_raw[a] = 1'b0;
        for (int n = 0; n < 6; n++) data_raw[6*a+n] = sample[2*n];
        #(clock_offset);
        bit_clk_raw[a] = 1'b0;
      end
    end
  end

  // edge index follows real time after the epoch, so a stopped encode clock keeps the formula
  always @(posedge encode) begin
    real now;
    longint unsigned index;
    logic [11:0] samples [4];
    real lag;
    now = $realtime;
    if (last_rise >= 0.0 && now - last_rise < 2.0 * NOMINAL_PERIOD_PS) period_ps = now - last_rise;
    last_rise = now;
    edge_count++;
    if (epoch_armed) begin
      epoch_edge = edge_count;
      epoch_time = now;
      epoch_armed = 1'b0;
      have_epoch = 1'b1;
      epoch_serial++;
    end
    if (have_epoch)
      index = epoch_edge + longint'($rtoi((now - epoch_time) / NOMINAL_PERIOD_PS + 0.5));
    else
      index = edge_count;
    for (int a = 0; a < 4; a++) samples[a] = pattern_on ? pattern_word : sample_of(a, index);
    lag = LATENCY_CYCLES * period_ps + delay_ps - LEAD_PS;
    for (int a = 0; a < 4; a++) begin
      period_start[a].push_back(now + lag + ((INTERLEAVED && a[0]) ? period_ps / 2.0 : 0.0));
      period_sample[a].push_back(samples[a]);
      period_length[a].push_back(period_ps);
    end
    ->period_added;
  end

endmodule
