module ets_adc_rx
  import ets_pkg::STAMP_BITS, ets_pkg::SAMPLE_BITS, ets_pkg::ADCS, ets_pkg::SMP_BITS;
#(
  parameter int TRAIN_DWELL_CYCLES = 256,
  parameter int TRAIN_RETRY_LIMIT  = 3,
  parameter int TRAIN_RETRY_CYCLES = 160000
) (
  input  logic [23:0]           adc_data,
  input  logic [3:0]            adc_frame,
  // bit clock 0 arrives as bit_clk, so only the three others are sampled as lanes
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]            adc_bit_clk,
  // verilator lint_on UNUSEDSIGNAL

  // the resets are also sampled on core_clk to refuse register access while they are asserted
  // verilator lint_off SYNCASYNCNET
  input  logic                  bit_clk,
  input  logic                  bit_rst,
  input  logic [7:0]            cap_clk,
  input  logic                  cap_rst,
  // verilator lint_on SYNCASYNCNET
  input  logic [STAMP_BITS-1:0] cap_time,
  input  logic [3:0]            group_phase,
  input  logic                  group_phase_valid,
  input  logic                  histogram_rule,
  input  logic                  core_clk,
  input  logic                  core_rst,
  input  logic                  rp_active,

  output logic                  smp_valid,
  output logic [STAMP_BITS-1:0] smp_stamp,
  output logic [SMP_BITS-1:0]   smp_data,

  output logic                  frame_lock,
  output logic                  trained,
  output logic                  latency_changed,
  output logic                  adc_reset,
  output logic                  adc_pwdn,

  input  logic                  rb_req,
  input  logic                  rb_write,
  input  logic [15:0]           rb_addr,
  input  logic [31:0]           rb_wdata,
  output logic                  rb_ack,
  output logic                  rb_error,
  output logic [31:0]           rb_rdata,

  output logic                  train_spi_request,
  input  logic                  train_spi_granted,
  output logic                  train_spi_start,
  output logic                  train_spi_select,
  output logic [5:0]            train_spi_bits,
  output logic [31:0]           train_spi_data,
  input  logic                  train_spi_busy
);

  localparam int DATA_LANES  = 24;
  localparam int LANES       = 31;
  localparam int FRAME_LANE  = 24;
  localparam int WORD_BITS   = ADCS * SAMPLE_BITS;

  // a tap is taken as 25 ps, so half a 3.125 ns bit is 62 taps
  localparam int HALF_BIT_TAPS = 62;
  localparam int SWEEP_STEPS   = 64;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES  = 64;
  localparam int RELOAD_CYCLES = LANES + 12;

  // without a valid reference the delay d is taken in [0, T). the unwrap window is open below and
  // closed above, so this default sits half a sixteenth under the middle of that range.
  localparam logic [11:0] DEFAULT_REFERENCE = 12'(16 * 16 + 4 + 7);

  // stages from the sampling edge of the first bit to the bit_clk edge that launches the word
  localparam int WORD_STAGES = 4;

  localparam logic [15:0] ADDR_REFERENCE = 16'h0013;
  localparam logic [15:0] ADDR_CONTROL   = 16'h0014;
  localparam logic [15:0] ADDR_LATENCY   = 16'h0070;
  localparam logic [15:0] ADDR_STATUS    = 16'h0071;
  localparam logic [15:0] ADDR_COMMAND   = 16'h0072;
  localparam logic [15:0] ADDR_LANE      = 16'h0080;
  localparam logic [15:0] ADDR_ON_DATA    = 16'h0030;
  localparam logic [15:0] ADDR_ON_FORMAT  = 16'h0031;
  localparam logic [15:0] ADDR_OFF_DATA   = 16'h0032;
  localparam logic [15:0] ADDR_OFF_FORMAT = 16'h0033;
  localparam logic [15:0] ADDR_PATTERN    = 16'h0034;
  localparam logic [15:0] ADDR_TRAIN      = 16'h0073;
  localparam logic [15:0] ADDR_RESULT     = 16'h0074;

  localparam int REQUEST_BITS = 1 + 8 + 32;

  logic clk;
  assign clk = cap_clk[0];

  // lane inputs
  logic [LANES-1:0] lane_in, lane_delayed, rise, fall;
  logic [LANES-1:0] delay_move;
  logic             delay_loadn;

  assign lane_in = {adc_bit_clk[3:1], adc_frame, adc_data};

`ifdef ETS_OUT_OF_CONTEXT
  // without pads there are no delay or ddr cells, so the move strobes are folded into the data
  always_ff @(posedge bit_clk) begin
    rise <= lane_in ^ (delay_move & {LANES{delay_loadn}});
    fall <= lane_in;
  end

  assign lane_delayed = lane_in;
`else
  // verilator lint_off PINCONNECTEMPTY
  for (genvar n = 0; n < LANES; n++) begin : lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A         (lane_in[n]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move[n]),
      .DIRECTION (1'b0),
      .Z         (lane_delayed[n]),
      .CFLAG     ()
    );

    // the lane registers take no reset, because bit_rst cannot reach every i/o cell of
    // banks 2 and 3 within one bit_clk period (7.87 ns routed against 6.25)
    IDDRX1F ddr (
      .D    (lane_delayed[n]),
      .SCLK (bit_clk),
      .RST  (1'b0),
      .Q0   (rise[n]),
      .Q1   (fall[n])
    );
  end
  // verilator lint_on PINCONNECTEMPTY
`endif

  // training
  typedef enum logic [3:0] {
    T_LOAD, T_PATTERN, T_DWELL, T_MOVE, T_RELOAD, T_SET, T_SETTLE, T_CHECK, T_RELEASE, T_LOCKED,
    T_WAIT, T_HOLD
  } train_state_t;

  // the timer counts down to zero, and the few points inside a state are flagged a cycle ahead
  localparam int OBSERVE_FIRST = TRAIN_DWELL_CYCLES - 1 - SETTLE_CYCLES;

  // the state is kept one-hot in st, whose next value is written per state below, so that every
  // decision of the state machine takes a single state bit. train_state keeps the encoded state from
  // the transitions of the case statement; simulation checks on every cycle that the two agree, and
  // synthesis, which reads st alone, removes it
  train_state_t      train_state;
  logic [11:0]       st;
  logic [15:0]       timer, timer_count, timer_value;
  logic              timer_load, timer_ending;
  logic              timer_zero, observe_first, watching, evaluate, loading, sweeping;
  logic [5:0]        step;
  logic [7:0]        set_count;
  logic              set_move;
  logic [1:0]        miss_count, check_wait, move_phase;
  logic [3:0]        trainings;
  logic              retrain, bit_trained, bit_lock, pattern_failed, training_failed;
  logic [3:0]        failures;
  logic              training_fault, training_start, retry_due, train_done, in_training, in_progress;
  logic              was_loading;
  logic [1:0]        train_cause;
  logic [ADCS-1:0]   missing_frames;
  logic              hold;
  logic              move_all, move_set;
  logic [ADCS-1:0]   offset;

  // per lane: value in the eye, start and end step of the first edge after it
  logic [LANES-1:0][1:0] observed, reference;
  logic [LANES-1:0]      observed_stable, differs;
  logic [LANES-1:0][1:0] phase;
  logic [LANES-1:0][5:0] edge_start, edge_end;

  logic [DATA_LANES-1:0] prev_rise, prev_fall, active;

  logic [LANES-1:0][5:0] eye_first;

  logic last_step, set_last;

  logic [WORD_BITS-1:0] aligned, assembled, assembled_late;

  // pattern handshake with the core side, and the pattern register read while training starts
  logic        pattern_wanted, pattern_on_bit, use_pattern;
  logic [31:0] train_pattern;
  logic [11:0] pattern_expected;

  always_ff @(posedge bit_clk) begin
    last_step <= step == 6'(SWEEP_STEPS - 1);
    set_last  <= set_count == 8'd127;
    loading   <= st[T_LOAD];
  end

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      observed        <= '0;
      observed_stable <= '0;
      differs         <= '0;
    end else begin
      for (int c = 0; c < LANES; c++) begin
        differs[c] <= observed[c] != reference[c];
        if (observe_first) begin
          observed[c]        <= {rise[c], fall[c]};
          observed_stable[c] <= rise[c] ^ fall[c];
        end else if (observed[c] != {rise[c], fall[c]}) begin
          observed_stable[c] <= 1'b0;
        end
      end
    end
  end

  // evaluate is high in the first cycle after each dwell, when observed and differs are final
  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      reference  <= '0;
      phase      <= '0;
      edge_start <= '0;
      edge_end   <= '0;
      eye_first  <= '0;
    end else if (loading) begin
      phase <= '0;
    end else if (evaluate) begin
      for (int c = 0; c < LANES; c++) begin
        case (phase[c])
          2'd0: if (observed_stable[c]) begin
            reference[c] <= observed[c];
            eye_first[c] <= step;
            phase[c]     <= 2'd1;
          end
          2'd1: if (!observed_stable[c] || differs[c]) begin
            edge_start[c] <= step;
            edge_end[c]   <= step;
            phase[c]      <= observed_stable[c] ? 2'd3 : 2'd2;
          end
          2'd2: if (observed_stable[c] && differs[c]) begin
            edge_end[c] <= step;
            phase[c]    <= 2'd3;
          end
          default: ;
        endcase
      end
    end
  end

  // lane faults, from data lanes that never toggle during the sweep
  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst)       active <= '0;
    else if (loading)  active <= '0;
    else if (watching) active <= active | (rise[DATA_LANES-1:0] ^ fall[DATA_LANES-1:0]) |
                                          (rise[DATA_LANES-1:0] ^ prev_rise);
  end

  // lane settings
  // after the sweep one lane is worked out per cycle, the clock lanes first, so that each data lane
  // finds its frame lane's centre in place. the sweep state of all 31 lanes stays parallel, and the
  // arithmetic is shared.
  //
  // a lane's centre is half a bit from the first edge after its first stable step. with the pattern
  // on, an eye seen whole between two edges is centred on its own middle instead, because an edge
  // cut off by the end of the sweep would pull the centre by half its width, and that error would
  // enter every offset from the frame lane.
  //
  // with the pattern on, a data lane with an edge of its own is set to its frame lane's centre plus
  // its own offset from it, wrapped into (-62, +62] taps, so the lane samples the bit that the frame
  // lane marks and never a neighbour. a setting beyond the delay range is clamped and reported.
  logic [LANES-1:DATA_LANES][6:0] centre;
  logic [DATA_LANES-1:0][6:0]     lane_setting;
  logic [DATA_LANES-1:0]          outside;

  logic             work_start, working;
  logic [4:0]       work_lane, frame_lane;
  logic [8:1][4:0]  stage_lane;
  logic [8:1]       stage_valid;
  logic [15:0][1:0] pair_phase;
  logic [15:0][5:0] pair_start, pair_end, pair_first;
  logic [3:0][1:0]  pick_phase;
  logic [3:0][5:0]  pick_start, pick_end, pick_first;
  logic [1:0]       work_phase;
  logic [5:0]       work_start_step, work_end_step, work_first;
  logic [6:0]       edge_position, eye_middle, lane_centre, offset_frame, sum_frame, setting_frame;
  logic             edge_seen, eye_whole, centre_found, offset_own, sum_own, setting_own;
  logic [7:0]       eye_difference, eye_offset;
  logic [8:0]       lane_sum;

  // frame lane of a data lane, as compares rather than a division by six
  function automatic logic [4:0] frame_of(input logic [4:0] data_lane);
    if (data_lane < 5'd6)       return 5'(FRAME_LANE);
    else if (data_lane < 5'd12) return 5'(FRAME_LANE + 1);
    else if (data_lane < 5'd18) return 5'(FRAME_LANE + 2);
    else                   return 5'(FRAME_LANE + 3);
  endfunction

  // the lane registers sit by their pads along the edge of the die, so the lane pick is registered
  // at two to one beside them before the four-to-one levels. a registered eight-to-one level
  // crossed about 35 rows out and back between two registers and missed bit_clk.
  always_ff @(posedge bit_clk) begin
    for (int p = 0; p < 16; p++) begin
      if (2 * p + int'(work_lane[0]) < LANES) begin
        pair_phase[p] <= phase[2 * p + int'(work_lane[0])];
        pair_start[p] <= edge_start[2 * p + int'(work_lane[0])];
        pair_end[p]   <= edge_end[2 * p + int'(work_lane[0])];
        pair_first[p] <= eye_first[2 * p + int'(work_lane[0])];
      end else begin
        pair_phase[p] <= '0;
        pair_start[p] <= '0;
        pair_end[p]   <= '0;
        pair_first[p] <= '0;
      end
    end

    for (int g = 0; g < 4; g++) begin
      pick_phase[g] <= pair_phase[4 * g + int'(stage_lane[1][2:1])];
      pick_start[g] <= pair_start[4 * g + int'(stage_lane[1][2:1])];
      pick_end[g]   <= pair_end[4 * g + int'(stage_lane[1][2:1])];
      pick_first[g] <= pair_first[4 * g + int'(stage_lane[1][2:1])];
    end

    work_phase      <= pick_phase[stage_lane[2][4:3]];
    work_start_step <= pick_start[stage_lane[2][4:3]];
    work_end_step   <= pick_end[stage_lane[2][4:3]];
    work_first      <= pick_first[stage_lane[2][4:3]];

    edge_position <= (work_phase == 2'd3) ? 7'(work_start_step) + 7'(work_end_step) :
                                            {work_start_step, 1'b0};
    eye_middle    <= 7'(work_first) + 7'(work_start_step) - 7'd1;
    edge_seen     <= work_phase >= 2'd2;
    eye_whole     <= use_pattern && work_first != '0 && work_phase >= 2'd2;

    if (eye_whole)                                lane_centre <= eye_middle;
    else if (!edge_seen)                          lane_centre <= 7'd64;
    else if (edge_position >= 7'(HALF_BIT_TAPS)) lane_centre <= edge_position - 7'(HALF_BIT_TAPS);
    else                                          lane_centre <= edge_position + 7'(HALF_BIT_TAPS);
    centre_found <= edge_seen;
    frame_lane   <= frame_of(stage_lane[4]);

    eye_difference <= 8'(lane_centre) - 8'(centre[frame_lane]);
    offset_frame   <= centre[frame_lane];
    offset_own     <= use_pattern && centre_found;

    if ($signed(eye_difference) > 8'sd62)        eye_offset <= eye_difference - 8'(2 * HALF_BIT_TAPS);
    else if ($signed(eye_difference) <= -8'sd62) eye_offset <= eye_difference + 8'(2 * HALF_BIT_TAPS);
    else                                         eye_offset <= eye_difference;
    sum_frame <= offset_frame;
    sum_own   <= offset_own;

    lane_sum      <= 9'(sum_frame) + {eye_offset[7], eye_offset};
    setting_frame <= sum_frame;
    setting_own   <= sum_own;
  end

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      working      <= 1'b0;
      work_lane    <= 5'(FRAME_LANE);
      stage_lane   <= '0;
      stage_valid  <= '0;
      centre       <= '0;
      lane_setting <= '0;
      outside      <= '0;
    end else begin
      stage_lane  <= {stage_lane[7:1], work_lane};
      stage_valid <= {stage_valid[7:1], working};

      if (work_start) begin
        working   <= 1'b1;
        work_lane <= 5'(FRAME_LANE);
      end else if (working) begin
        work_lane <= (work_lane == 5'(LANES - 1)) ? 5'd0 : work_lane + 1'b1;
        if (work_lane == 5'(DATA_LANES - 1)) working <= 1'b0;
      end

      if (stage_valid[5] && stage_lane[5] >= 5'(DATA_LANES)) centre[stage_lane[5]] <= lane_centre;

      if (loading) outside <= '0;
      if (stage_valid[8] && stage_lane[8] < 5'(DATA_LANES)) begin
        outside[stage_lane[8]] <= setting_own && lane_sum[8:7] != 2'b00;
        if (!setting_own)     lane_setting[stage_lane[8]] <= setting_frame;
        else if (lane_sum[8]) lane_setting[stage_lane[8]] <= 7'd0;
        else if (lane_sum[7]) lane_setting[stage_lane[8]] <= 7'd127;
        else                  lane_setting[stage_lane[8]] <= lane_sum[6:0];
      end
    end
  end

  // RELOAD_CYCLES covers the lane pipeline with a few cycles to spare, and the tap setting reads
  // every target from its second cycle on
`ifndef SYNTHESIS
  always @(posedge bit_clk) begin
    if (!bit_rst)
      assert (!(st[T_SET] && (working || stage_valid != '0)))
        else $error("lane settings still in the pipeline when the taps are set");
  end
`endif

  // pattern check, every data lane against its two bits of the pattern word
  logic [DATA_LANES-1:0] lane_wrong, pattern_miss;
  logic                  pattern_checking;

  always_ff @(posedge bit_clk) begin
    for (int a = 0; a < ADCS; a++) begin
      for (int n = 0; n < 6; n++) begin
        lane_wrong[6*a + n] <= assembled[SAMPLE_BITS*a + 2*n +: 2] != pattern_expected[2*n +: 2];
      end
    end
  end

  // miss_group[a] follows the OR of the misses of ADC a in the same cycle, so the end of the check takes
  // any miss through one LUT and not through the 24-input OR of pattern_miss
  logic [ADCS-1:0] miss_group;
  logic            miss_any;

  assign miss_any = |miss_group;

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      pattern_checking <= 1'b0;
      pattern_miss     <= '0;
      miss_group       <= '0;
    end else begin
      pattern_checking <= use_pattern && st[T_CHECK] && check_wait == '0;
      if (loading) begin
        pattern_miss <= '0;
        miss_group   <= '0;
      end else if (pattern_checking) begin
        pattern_miss <= pattern_miss | lane_wrong;
        for (int a = 0; a < ADCS; a++) miss_group[a] <= miss_group[a] || (|lane_wrong[6*a +: 6]);
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge bit_clk) begin
    if (!bit_rst)
      for (int a = 0; a < ADCS; a++)
        assert (miss_group[a] == |pattern_miss[6*a +: 6]) else $error("miss_group differs from pattern_miss");
  end
`endif

  // delay taps
  // the state machine only issues registered move strobes. every lane sits at 2 step taps during
  // the sweep, and setting gives lane n one move pulse for each set_count below its target, so no
  // lane keeps a tap counter of its own.
  logic [LANES-1:0][6:0] target;
  logic [LANES-1:0]      behind;

  assign target = {centre, lane_setting};

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      behind     <= '0;
      delay_move <= '0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        behind[n]     <= {1'b0, target[n]} > set_count;
        delay_move[n] <= move_all || (move_set && behind[n]);
      end
    end
  end

  logic [ADCS-1:0] frame_high_first, frame_high_second, frame_lane_good, frame_lane_seen;
  logic            frame_good, frame_seen;

  always_ff @(posedge bit_clk) begin
    for (int a = 0; a < ADCS; a++) begin
      frame_high_first[a]  <= rise[FRAME_LANE + a] && !fall[FRAME_LANE + a];
      frame_high_second[a] <= !rise[FRAME_LANE + a] && fall[FRAME_LANE + a];
    end
    frame_lane_good <= (offset & frame_high_second) | (~offset & frame_high_first);
    frame_lane_seen <= frame_high_first | frame_high_second;
    frame_good      <= ((offset & frame_high_second) | (~offset & frame_high_first)) == '1;
    frame_seen      <= (frame_high_first | frame_high_second) == '1;
  end

  // the frame checks reach the state machine through a register of their own
  logic check_abort, lock_lost;

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      check_abort    <= 1'b0;
      lock_lost      <= 1'b0;
      miss_count     <= '0;
      missing_frames <= '0;
    end else begin
      miss_count  <= (st[T_LOCKED] && !frame_good) ? miss_count + 1'b1 : 2'd0;
      check_abort <= st[T_CHECK] && !frame_good && check_wait == '0 && !check_abort;
      lock_lost   <= st[T_LOCKED] && miss_count == 2'd3 && !frame_good && !lock_lost;

      // frame lanes without a frame, for TRAIN_RESULT
      if (loading)
        missing_frames <= '0;
      else if (st[T_SETTLE] && timer_zero)
        missing_frames <= ~frame_lane_seen;
      else if (st[T_CHECK] && !frame_good && check_wait == '0 && !check_abort && !timer_zero)
        missing_frames <= ~frame_lane_good;
    end
  end

  // timer loads
  // the state machine registers a load strobe, and the value comes from the state alone. the
  // timer reads as the loaded value in the cycle after the strobe, as a direct load would, so
  // the count register takes only a choice of two registers ahead of its decrement.
  assign timer      = timer_load ? timer_value : timer_count;
  assign timer_zero = timer_ending && !timer_load;

  // the first observation point of a dwell is compared ahead on both sources of the timer, so
  // observe_first takes a choice of two flags instead of a 16-bit compare behind the choice
  localparam logic [15:0] OBSERVE_AT = 16'(OBSERVE_FIRST + 1);

  logic [15:0] timer_next_value;
  logic        value_at_observe, count_at_observe;

  always_comb begin
    unique case (1'b1)
      st[T_LOAD]:    timer_next_value = (use_pattern && pattern_on_bit) ? 16'd1 : 16'(TRAIN_DWELL_CYCLES - 1);
      st[T_PATTERN]: timer_next_value = 16'(TRAIN_DWELL_CYCLES - 1);
      st[T_MOVE]:    timer_next_value = last_step ? 16'(RELOAD_CYCLES) : 16'(TRAIN_DWELL_CYCLES - 1);
      st[T_SET]:     timer_next_value = 16'(2 * SETTLE_CYCLES);
      st[T_SETTLE]:  timer_next_value = frame_seen ? 16'(CHECK_CYCLES) : 16'd3;
      default:       timer_next_value = 16'd3;
    endcase
    if (retrain) timer_next_value = 16'd3;
  end

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      timer_value      <= '0;
      value_at_observe <= OBSERVE_AT == 16'd0;
    end else begin
      timer_value      <= timer_next_value;
      value_at_observe <= timer_next_value == OBSERVE_AT;
    end
  end

  // every training starts from T_HOLD, which holds it while a core reset or its replay is pending
  assign in_training = !st[T_LOCKED] && !st[T_WAIT] && !st[T_HOLD];

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      train_state   <= T_HOLD;
      timer_count   <= 16'd3;
      count_at_observe <= OBSERVE_AT == 16'd3;
      timer_load    <= 1'b0;
      timer_ending  <= 1'b0;
      observe_first <= 1'b0;
      watching      <= 1'b0;
      evaluate      <= 1'b0;
      sweeping      <= 1'b1;
      step          <= '0;
      set_count     <= '0;
      set_move      <= 1'b0;
      check_wait    <= '0;
      move_phase    <= '0;
      bit_trained   <= 1'b0;
      bit_lock      <= 1'b0;
      delay_loadn   <= 1'b0;
      move_all      <= 1'b0;
      move_set      <= 1'b0;
      offset        <= '0;

      use_pattern      <= 1'b0;
      pattern_wanted   <= 1'b0;
      pattern_expected <= '0;
      pattern_failed   <= 1'b0;
      training_failed  <= 1'b0;
      work_start       <= 1'b0;
    end else begin
      timer_count   <= timer - 1'b1;
      count_at_observe <= timer == OBSERVE_AT + 16'd1;
      timer_load    <= 1'b0;
      timer_ending  <= timer == 16'd1;
      observe_first <= st[T_DWELL] && (timer_load ? value_at_observe : count_at_observe);
      evaluate      <= 1'b0;
      move_all      <= 1'b0;
      move_set      <= 1'b0;
      work_start    <= 1'b0;

      unique case (1'b1)
        st[T_HOLD]: begin
          watching       <= 1'b0;
          bit_trained    <= 1'b0;
          bit_lock       <= 1'b0;
          pattern_wanted <= 1'b0;
          if (!hold) begin
            timer_load  <= 1'b1;
            train_state <= T_LOAD;
          end
        end

        // train_pattern is a core_clk register that changes only with a write or a core reset. every
        // write restarts training, and a core reset holds it until the replayed write has come, so
        // it is read here without a synchronizer
        st[T_LOAD]: begin
          delay_loadn      <= 1'b0;
          step             <= '0;
          sweeping         <= 1'b1;
          watching         <= 1'b0;
          bit_trained      <= 1'b0;
          bit_lock         <= 1'b0;
          pattern_wanted   <= 1'b0;
          use_pattern      <= train_pattern[31];
          pattern_expected <= train_pattern[11:0];
          pattern_failed   <= 1'b0;
          training_failed  <= 1'b0;
          if (timer_zero) begin
            if (!use_pattern) begin
              delay_loadn <= 1'b1;
              timer_load  <= 1'b1;
              train_state <= T_DWELL;
            end else if (!pattern_on_bit) begin
              pattern_wanted <= 1'b1;
              timer_load     <= 1'b1;
              train_state    <= T_PATTERN;
            end else begin
              timer_load <= 1'b1;
            end
          end
        end

        // the sweep starts a dwell after the pattern-on transfer has ended
        st[T_PATTERN]: begin
          if (!pattern_on_bit) begin
            timer_load <= 1'b1;
          end else if (timer_zero) begin
            delay_loadn <= 1'b1;
            timer_load  <= 1'b1;
            train_state <= T_DWELL;
          end
        end

        // sweep every lane together in steps of two taps
        st[T_DWELL]: begin
          if (observe_first) watching <= 1'b1;
          if (timer_zero) begin
            watching    <= 1'b0;
            evaluate    <= 1'b1;
            move_phase  <= '0;
            train_state <= T_MOVE;
          end
        end

        st[T_MOVE]: begin
          move_phase <= move_phase + 1'b1;
          if (last_step) begin
            work_start  <= 1'b1;
            timer_load  <= 1'b1;
            train_state <= T_RELOAD;
          end else begin
            if (!move_phase[0]) move_all <= 1'b1;
            if (move_phase == 2'd3) begin
              step        <= step + 1'b1;
              timer_load  <= 1'b1;
              train_state <= T_DWELL;
            end
          end
        end

        // the lane settings are worked out before the taps are set
        st[T_RELOAD]: begin
          delay_loadn <= 1'b0;
          sweeping    <= 1'b0;
          set_count   <= '0;
          set_move    <= 1'b1;
          if (timer_zero) begin
            delay_loadn <= 1'b1;
            train_state <= T_SET;
          end
        end

        // a lane behind its target gets one move pulse every other cycle
        st[T_SET]: begin
          set_move <= !set_move;
          if (!set_move) begin
            move_set  <= 1'b1;
            set_count <= set_count + 1'b1;
            if (set_last) begin
              timer_load  <= 1'b1;
              train_state <= T_SETTLE;
            end
          end
        end

        // word alignment from the frame clock. a training that sees no frame here has failed.
        st[T_SETTLE]: begin
          if (timer_zero) begin
            offset <= frame_high_second;
            if (frame_seen) begin
              bit_trained <= !use_pattern;
              check_wait  <= '1;
              timer_load  <= 1'b1;
              train_state <= T_CHECK;
            end else begin
              pattern_wanted  <= 1'b0;
              training_failed <= 1'b1;
              train_state     <= T_RELEASE;
            end
          end
        end

        // the first cycles of the check still see the frame flags of the old offset
        st[T_CHECK]: begin
          check_wait <= check_wait >> 1;
          if (check_abort) begin
            bit_trained     <= 1'b0;
            pattern_wanted  <= 1'b0;
            training_failed <= 1'b1;
            train_state     <= T_RELEASE;
          end else if (timer_zero) begin
            pattern_failed  <= miss_any;
            training_failed <= miss_any;
            if (use_pattern) begin
              pattern_wanted <= 1'b0;
              bit_trained    <= !miss_any;
              train_state    <= T_RELEASE;
            end else begin
              bit_lock    <= 1'b1;
              train_state <= T_LOCKED;
            end
          end
        end

        // lock follows the pattern-off transfer, and a failed training trains again. the failure
        // count of this training is written in the first cycle here, so that cycle waits
        st[T_RELEASE]: begin
          if (!pattern_on_bit && !train_done) begin
            if (!training_failed) begin
              bit_lock    <= 1'b1;
              train_state <= T_LOCKED;
            end else if (training_fault) begin
              train_state <= T_WAIT;
            end else begin
              train_state <= T_HOLD;
            end
          end
        end

        // in the training fault a training starts TRAIN_RETRY_CYCLES after the one before
        st[T_WAIT]: begin
          if (retry_due) train_state <= T_HOLD;
        end

        // four missed frames in a row lose the lock and start a new training
        st[T_LOCKED]: begin
          if (lock_lost) begin
            bit_lock    <= 1'b0;
            bit_trained <= 1'b0;
            train_state <= T_HOLD;
          end
        end

        default: train_state <= T_HOLD;
      endcase

      // a retrain, or a core reset during a training, ends the training uncounted
      if (retrain || (hold && in_training)) begin
        bit_trained    <= 1'b0;
        bit_lock       <= 1'b0;
        pattern_wanted <= 1'b0;
        timer_load     <= 1'b0;
        train_state    <= T_HOLD;
      end
    end
  end

  // next state, one term per transition of the case statement above. a retrain ends any state in
  // T_HOLD, and a core reset (hold) ends every state of a training, so those terms stand apart
  logic rel_go, tz, kill_train;

  assign tz         = timer_ending && !timer_load;
  assign rel_go     = !pattern_on_bit && !train_done;
  assign kill_train = retrain || hold;

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      st <= 12'(1) << T_HOLD;
    end else begin
      st[T_HOLD]    <= retrain || (hold && !st[T_LOCKED] && !st[T_WAIT]) ||
                       (st[T_RELEASE] && rel_go && training_failed && !training_fault) ||
                       (st[T_WAIT] && retry_due) || (st[T_LOCKED] && lock_lost);
      st[T_LOAD]    <= !kill_train &&
                       (st[T_HOLD] || (st[T_LOAD] && !(tz && (!use_pattern || !pattern_on_bit))));
      st[T_PATTERN] <= !kill_train && ((st[T_LOAD] && tz && use_pattern && !pattern_on_bit) ||
                                       (st[T_PATTERN] && !(pattern_on_bit && tz)));
      st[T_DWELL]   <= !kill_train && ((st[T_LOAD] && tz && !use_pattern) ||
                                       (st[T_PATTERN] && pattern_on_bit && tz) ||
                                       (st[T_MOVE] && !last_step && move_phase == 2'd3) ||
                                       (st[T_DWELL] && !tz));
      st[T_MOVE]    <= !kill_train && ((st[T_DWELL] && tz) ||
                                       (st[T_MOVE] && !last_step && move_phase != 2'd3));
      st[T_RELOAD]  <= !kill_train && ((st[T_MOVE] && last_step) || (st[T_RELOAD] && !tz));
      st[T_SET]     <= !kill_train && ((st[T_RELOAD] && tz) || (st[T_SET] && (set_move || !set_last)));
      st[T_SETTLE]  <= !kill_train && ((st[T_SET] && !set_move && set_last) || (st[T_SETTLE] && !tz));
      st[T_CHECK]   <= !kill_train && ((st[T_SETTLE] && tz && frame_seen) ||
                                       (st[T_CHECK] && !check_abort && !tz));
      st[T_RELEASE] <= !kill_train && ((st[T_SETTLE] && tz && !frame_seen) ||
                                       (st[T_CHECK] && (check_abort || (tz && use_pattern))) ||
                                       (st[T_RELEASE] && !rel_go));
      st[T_WAIT]    <= !retrain && ((st[T_RELEASE] && !hold && rel_go && training_failed && training_fault) ||
                                    (st[T_WAIT] && !retry_due));
      st[T_LOCKED]  <= !retrain && ((!hold && st[T_CHECK] && !check_abort && tz && !use_pattern) ||
                                    (!hold && st[T_RELEASE] && rel_go && !training_failed) ||
                                    (st[T_LOCKED] && !lock_lost));
    end
  end

`ifndef SYNTHESIS
  // the flags taken ahead of their use are checked on every cycle against their direct forms
  logic observe_direct;

  always @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) observe_direct <= 1'b0;
    else         observe_direct <= st[T_DWELL] && timer == OBSERVE_AT;
  end

  always @(posedge bit_clk) begin
    if (!bit_rst) begin
      assert (st == 12'(1) << train_state)
        else $error("adc_rx: one-hot state %b differs from the encoded state %0d", st, train_state);
      assert (observe_first == observe_direct)
        else $error("adc_rx: observe_first %b differs from its direct form", observe_first);
      assert (training_start == (st[T_LOAD] && !was_loading))
        else $error("adc_rx: training_start %b differs from the entry into T_LOAD", training_start);
    end
  end
`endif

  // a training is counted when the state machine returns to its first state
  // a training starts in the cycle after T_HOLD is left for T_LOAD, the only way into T_LOAD, so
  // its strobe is registered from that transition; simulation checks it against the state change

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      was_loading    <= 1'b0;
      training_start <= 1'b0;
      trainings   <= 4'd0;
      in_progress <= 1'b0;
    end else begin
      was_loading    <= st[T_LOAD];
      training_start <= st[T_HOLD] && !hold && !retrain;
      in_progress <= in_training || (st[T_HOLD] && !hold);
      if (training_start) trainings <= trainings + 1'b1;
    end
  end

  // failed trainings in a row, the time since the last training started, and the last result
  localparam int SINCE_BITS = $clog2(TRAIN_RETRY_CYCLES + 1);

  logic [SINCE_BITS-1:0]       since_start;
  logic [DATA_LANES-1:0]       result_lanes;
  logic [31:0]                 train_result;

  assign training_fault = failures > 4'(TRAIN_RETRY_LIMIT);

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      failures     <= '0;
      since_start  <= '0;
      retry_due    <= 1'b0;
      train_done   <= 1'b0;
      train_cause  <= '0;
      result_lanes <= '0;
      train_result <= '0;
    end else begin
      if (training_start)                             since_start <= '0;
      else if (since_start != SINCE_BITS'(TRAIN_RETRY_CYCLES)) since_start <= since_start + 1'b1;
      retry_due <= since_start >= SINCE_BITS'(TRAIN_RETRY_CYCLES - 3) && !training_start;

      // the count follows the completion of a training a cycle later, from registers, and
      // T_RELEASE waits for it, so its enable holds one LUT
      train_done   <= ((st[T_CHECK] && (timer_zero || check_abort)) ||
                       (st[T_SETTLE] && timer_zero && !frame_seen)) && !retrain && !hold;
      result_lanes <= pattern_miss;
      if (st[T_SETTLE])                  train_cause <= 2'd2;
      else if (check_abort)                         train_cause <= 2'd3;
      else if (use_pattern && miss_any)             train_cause <= 2'd1;
      else                                          train_cause <= 2'd0;

      if (train_done) begin
        if (train_cause == 2'd0)  failures <= '0;
        else if (failures != '1) failures <= failures + 1'b1;
        train_result <= {1'b1, 1'b0, train_cause, missing_frames, result_lanes};
      end
    end
  end

  // word assembly
  // lane n of an ADC carries bit 2n + 1 in the first half of the period and bit 2n in the second.
  // when the frame clock is seen high on the falling edge, the first bit is the falling sample of
  // the previous period.
  always_comb begin
    for (int a = 0; a < ADCS; a++) begin
      for (int n = 0; n < 6; n++) begin
        aligned[SAMPLE_BITS*a + 2*n + 1] = offset[a] ? prev_fall[6*a + n] : prev_rise[6*a + n];
        aligned[SAMPLE_BITS*a + 2*n]     = offset[a] ? rise[6*a + n]      : prev_fall[6*a + n];
      end
    end
  end

  always_ff @(posedge bit_clk) begin
    prev_rise      <= rise[DATA_LANES-1:0];
    prev_fall      <= fall[DATA_LANES-1:0];
    assembled      <= aligned;
    assembled_late <= assembled;
  end

  // encode edge of each word
  // a word starts at the pad at its sampling edge less its tap delay. a word of ADC a that starts
  // within half a period of its nominal place after the word of ADC 0 belongs to the same encode
  // edge. the nominal place is zero, or half a period for the odd ADCs when ADC_CONTROL[2] says
  // they sample on the falling encode edge, so a quarter period of board skew either way still
  // leaves a quarter period to the edge of the window. ADC 0 always takes the middle one of three
  // words, so any other ADC can move a period either way, at the cost of one bit_clk cycle of
  // latency.
  localparam int BIT_TAPS = 2 * HALF_BIT_TAPS + 1;
  localparam logic signed [9:0] EARLIEST_START = 10'(-BIT_TAPS);
  localparam logic signed [9:0] LATEST_START   = 10'(BIT_TAPS - 1);

  logic              odd_falling_bit;
  logic signed [9:0] tap_lead [1:ADCS-1];
  logic signed [9:0] window_shift [1:ADCS-1];
  logic signed [9:0] word_start [1:ADCS-1];
  logic [ADCS-1:1]   word_early, word_late, take_rise;

  always_ff @(posedge bit_clk) begin
    for (int a = 1; a < ADCS; a++) begin
      tap_lead[a]     <= 10'(centre[FRAME_LANE]) - 10'(centre[FRAME_LANE + a]) +
                         (offset[a] ? 10'(BIT_TAPS) : 10'd0);
      window_shift[a] <= (offset[0] ? 10'(BIT_TAPS) : 10'd0) +
                         ((odd_falling_bit && a % 2 == 1) ? 10'(BIT_TAPS) : 10'd0);
      word_start[a]   <= tap_lead[a] - window_shift[a];
      word_early[a]   <= word_start[a] < EARLIEST_START;
      word_late[a]    <= word_start[a] > LATEST_START;
      take_rise[a]    <= word_early[a] && offset[a];
    end
  end

  // the route from the IOL takes most of a cycle, so the newest rise sample passes a single LUT
  // and every other choice is made beforehand in held_word
  (* keep *) logic [WORD_BITS-1:SAMPLE_BITS] held_word;
  logic [WORD_BITS-1:0] word_next;

  always_comb begin
    for (int a = 1; a < ADCS; a++) begin
      for (int n = 0; n < 6; n++) begin
        if (word_early[a]) begin
          held_word[SAMPLE_BITS*a + 2*n + 1] = offset[a] ? prev_fall[6*a + n] : prev_rise[6*a + n];
          held_word[SAMPLE_BITS*a + 2*n]     = prev_fall[6*a + n];
        end else if (word_late[a]) begin
          held_word[SAMPLE_BITS*a + 2*n + 1] = assembled_late[SAMPLE_BITS*a + 2*n + 1];
          held_word[SAMPLE_BITS*a + 2*n]     = assembled_late[SAMPLE_BITS*a + 2*n];
        end else begin
          held_word[SAMPLE_BITS*a + 2*n + 1] = assembled[SAMPLE_BITS*a + 2*n + 1];
          held_word[SAMPLE_BITS*a + 2*n]     = assembled[SAMPLE_BITS*a + 2*n];
        end
      end
    end
  end

  always_comb begin
    word_next[SAMPLE_BITS-1:0] = assembled[SAMPLE_BITS-1:0];
    for (int a = 1; a < ADCS; a++) begin
      for (int n = 0; n < 6; n++) begin
        word_next[SAMPLE_BITS*a + 2*n + 1] = held_word[SAMPLE_BITS*a + 2*n + 1];
        word_next[SAMPLE_BITS*a + 2*n]     = take_rise[a] ? rise[6*a + n]
                                                          : held_word[SAMPLE_BITS*a + 2*n];
      end
    end
  end

  // the word and the bit clock toggle are held in one register per load: bit_word[t] for the retimer
  // tap t and bit_toggle[j] for cell j of the phase converter. each copy then drives a single route,
  // which the placer keeps short, so the routes of the word into the taps and of the toggle into the
  // cells that measure it stay within the retimer bound of each other. synthesis merges inferred
  // copies of one register, so they are cell instances there.
  logic [3:0][WORD_BITS-1:0] bit_word;
  logic [15:0]               bit_toggle;

`ifdef SYNTHESIS
  for (genvar t = 0; t < 4; t++) begin : bit_word_copy
    for (genvar b = 0; b < WORD_BITS; b++) begin : bits
      TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"),
                   .SRMODE("LSR_OVER_CE"))
        copy (.CLK(bit_clk), .LSR(1'b0), .DI(word_next[b]), .Q(bit_word[t][b]));
    end
  end

  for (genvar j = 0; j < 16; j++) begin : bit_toggle_copy
    TRELLIS_FF #(.GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .REGSET("RESET"),
                 .SRMODE("ASYNC"))
      copy (.CLK(bit_clk), .LSR(bit_rst), .DI(!bit_toggle[j]), .Q(bit_toggle[j]));
  end
`else
  always_ff @(posedge bit_clk) bit_word <= {4{word_next}};

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) bit_toggle <= '0;
    else         bit_toggle <= ~bit_toggle;
  end
`endif

  // bit clock phase against the capture phases
  logic [15:0] phase_word;

  // verilator lint_off PINCONNECTEMPTY
  ets_tdc #(.INDEX(2)) bit_phase (
    .cap_clk           (cap_clk),
    .cap_rst           (cap_rst),
    .trig_pad          (bit_toggle),
    .falling           (1'b0),
    .cap_time          (cap_time),
    .group_phase       (group_phase),
    .group_phase_valid (group_phase_valid),
    .reference_code    ('0),
    .reference_valid   (1'b0),
    .hit               (),
    .counted           (),
    .spoiled           (),
    .rule              (),
    .coarse            (),
    .code              (),
    .word              (phase_word)
  );
  // verilator lint_on PINCONNECTEMPTY

  // lock state in the capture domain
  logic cap_trained, cap_lock;

  ets_sync #(.WIDTH(2)) sync_lock (
    .clk(clk), .rst(cap_rst), .d({bit_trained, bit_lock}), .q({cap_trained, cap_lock})
  );

  assign trained    = cap_trained;
  assign frame_lock = cap_lock;

  // retimer taps
  // the word is sampled on four phases, 0, 3/16, 8/16 and 11/16 of a capture cycle, and the tap
  // nearest to half a cycle after the bit_clk edge is used, so setup and hold both keep at least
  // 5/16 of a cycle less one code of phase error. these paths cross from bit_clk without a
  // synchronizer and are bounded by the routed-delay check, not by the timer.
  logic [WORD_BITS-1:0] tap_0, tap_3, tap_8, tap_11, tap_11_late, arrived;
  logic [3:0][WORD_BITS-1:0] padding;
  logic [WORD_BITS-1:0] word;
  logic [1:0]           tap_select, pad;
  logic [3:0]           idle_tap;
  logic [3:2]           idle_late;

  // unused taps on cap_clk[0] are held at zero by a synchronous reset, so the pick is an OR and the
  // half-cycle paths from the falling-edge taps pass one LUT. their resets are copied on the falling
  // edge for the same reason. tap_3 is gated in the LUT, to keep cap_clk[0] off the reset of a
  // cap_clk[3] register.
  (* keep *) logic [WORD_BITS-1:0] early_word;

  always_ff @(negedge cap_clk[0]) idle_late <= idle_tap[3:2];

  always_ff @(posedge cap_clk[0]) tap_0  <= idle_tap[0] ? '0 : bit_word[0];
  always_ff @(posedge cap_clk[3]) tap_3  <= bit_word[1];
  always_ff @(negedge cap_clk[0]) tap_8  <= idle_late[2] ? '0 : bit_word[2];
  always_ff @(negedge cap_clk[3]) tap_11 <= bit_word[3];
  always_ff @(negedge cap_clk[0]) tap_11_late <= idle_late[3] ? '0 : tap_11;

  assign early_word = tap_0 | (idle_tap[1] ? '0 : tap_3);

  always_ff @(posedge clk) begin
    arrived <= early_word | tap_8 | tap_11_late;
    padding <= {padding[2:0], arrived};
    word    <= padding[pad];
  end

  // tap for each measured phase, and the distance in 1/16 cycle from the bit_clk edge to it
  function automatic logic [6:0] tap_for(input logic [3:0] measured);
    case (measured)
      4'd0:    return {2'd2, 5'd8};
      4'd1:    return {2'd2, 5'd7};
      4'd2:    return {2'd3, 5'd9};
      4'd3:    return {2'd3, 5'd8};
      4'd4:    return {2'd3, 5'd7};
      4'd5:    return {2'd3, 5'd6};
      4'd6:    return {2'd0, 5'd10};
      4'd7:    return {2'd0, 5'd9};
      4'd8:    return {2'd0, 5'd8};
      4'd9:    return {2'd0, 5'd7};
      4'd10:   return {2'd1, 5'd9};
      4'd11:   return {2'd1, 5'd8};
      4'd12:   return {2'd1, 5'd7};
      4'd13:   return {2'd1, 5'd6};
      4'd14:   return {2'd2, 5'd10};
      default: return {2'd2, 5'd9};
    endcase
  endfunction

  // bit clock edge from the converter's cells
  // the pll a cells of two successive words are always in order and bound the edge between two of
  // their instants, which are 1/16 apart except across the gaps at 4/16 and 12/16. inside a gap the
  // pll b cells narrow the bounds at the instants that m gives them, true to within 1/16, so the
  // bounds stay 5/16 apart where the trim puts the pll b instants on the pll a ones.
  logic [15:0]       word_now, held_now, b_samples;
  logic [8:0]        word_before;
  logic [7:0]        held_before;
  logic              held_last;
  logic [8:0]        a_samples;
  logic [8:1]        a_steps;
  logic [3:0]        a_first, b_index;
  logic signed [5:0] a_low, a_high, edge_low, edge_high, b_instant, b_start;
  logic signed [6:0] edge_sum;
  logic [3:0]        middle, keep_low, keep_span;
  logic              edge_level, b_done, low_from_b, high_from_b, edge_fine;

  always_ff @(posedge clk) begin
    word_now    <= phase_word;
    word_before <= {word_now[15:11], word_now[7:4]};
  end

  // the group phase unit sits across the die, so its outputs are copied beside the receiver a cycle
  // late, both together, before they reach the measurement's logic
  logic [3:0] group_phase_near;
  logic       group_phase_valid_near;

  always_ff @(posedge clk) begin
    group_phase_near       <= group_phase;
    group_phase_valid_near <= group_phase_valid;
  end

  assign a_samples = {held_now[11:8], held_now[3:0], held_last};
  assign b_start   = {{2{group_phase_near[3] & group_phase_near[2]}}, group_phase_near} - 6'sd16;

  always_comb begin
    a_steps = a_samples[8:1] ^ a_samples[7:0];
    a_first = 4'd0;
    for (int k = 8; k >= 1; k--)
      if (a_steps[k]) a_first = 4'(k);
  end

  // instants of the pll a cells around each step, from the last cell of the word before. every cell
  // ahead of the first step holds the level of that last cell.
  function automatic logic [11:0] a_bounds(input logic [3:0] position);
    case (position)
      4'd1:    return {-6'sd5, 6'sd0};
      4'd2:    return {6'sd0, 6'sd1};
      4'd3:    return {6'sd1, 6'sd2};
      4'd4:    return {6'sd2, 6'sd3};
      4'd5:    return {6'sd3, 6'sd8};
      4'd6:    return {6'sd8, 6'sd9};
      4'd7:    return {6'sd9, 6'sd10};
      default: return {6'sd10, 6'sd11};
    endcase
  endfunction

  // a previous reading is kept
  // the phase against pll a does not depend on the trim, so a reading is kept through a retrim and
  // its capture reset while a coarse measurement agrees with it. the pll b bounds are taken a sixteenth
  // wider for that test, since m can be a sixteenth off. these two registers have no reset for that
  // reason, and start cleared.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] kept_phase = '0;
  logic       kept_valid = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic       take_phase, keep_phase;
  logic [3:0] phase_choice;

  // the test is taken in two registered steps after the bounds are formed, because the kept reading
  // and the bounds meet in five lut levels otherwise
  logic [3:0] keep_offset;

  always_ff @(posedge clk) begin
    keep_offset <= 4'(kept_phase - keep_low);
    keep_phase  <= kept_valid && !edge_fine && keep_offset < keep_span;
  end

  assign phase_choice = keep_phase ? kept_phase : middle;

  always_ff @(posedge clk) begin
    if (take_phase) begin
      kept_phase <= phase_choice;
      kept_valid <= 1'b1;
    end
  end

  // the reading is registered beside the decode before it is taken, because the registers that it
  // loads sit with the retimer taps, two clock regions away
  logic [3:0] reading;

  always_ff @(posedge clk) reading <= phase_choice;

  // latency measurement
  // the delay is measured modulo a cycle and unwrapped into (R - 8, R + 8] in 1/16 cycle, R being
  // BITCLK_REFERENCE or its default. the latency is fixed from R alone, for the latest word that
  // the window allows, and earlier words are padded up to it, so every relock gives the same value.
  typedef enum logic [2:0] {M_IDLE, M_MEASURE, M_READ, M_COMPUTE, M_STREAM} measure_state_t;

  measure_state_t measure_state;
  logic [5:0]  scan;
  logic [2:0]  compute_step;
  logic [3:0]  measured;
  logic [11:0] reference_value, centre_delay, unwrapped;
  logic        reference_valid, reference_changed, report_push, report_full, report_was_full;
  logic [4:0]  distance;
  logic [7:0]  latency, latency_target, arrival, arrival_extra;
  logic [11:0] window_base, latency_sum, distance_sum, arrival_sum;
  logic [3:0]  phase_offset;

  // the reference is a setting, so its derived values are simply registered
  always_ff @(posedge clk) begin
    centre_delay   <= reference_valid ? reference_value : DEFAULT_REFERENCE;
    window_base    <= centre_delay - 12'd7;
    latency_sum    <= centre_delay + 12'd18;
    latency_target <= 8'(latency_sum >> 4) + 8'(WORD_STAGES + 4);
  end

  logic [6:0] tap_choice;

  assign tap_choice = tap_for(measured);

  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) begin
      measure_state <= M_IDLE;
      scan          <= '0;
      compute_step  <= '0;
      measured      <= '0;
      unwrapped     <= '0;
      tap_select    <= '0;
      idle_tap      <= 4'b1110;
      distance      <= '0;
      phase_offset  <= '0;
      distance_sum  <= '0;
      arrival_sum   <= '0;
      arrival_extra <= '0;
      latency       <= '0;
      arrival       <= '0;
      pad           <= '0;
      report_push   <= 1'b0;
    end else begin
      report_push <= measure_state == M_STREAM && report_was_full && !report_full;

      case (measure_state)
        M_IDLE: begin
          scan <= '0;
          if (cap_lock && group_phase_valid_near) measure_state <= M_MEASURE;
        end

        // 16 cycles for the words of the present tap, a pair of words held, the pll a step found,
        // the 16 pll b cells scanned in time order, and the reading formed. a word pair without a
        // pll a step is taken again.
        M_MEASURE: begin
          scan <= scan + 1'b1;
          if (scan == 6'd17 && a_steps == '0) scan <= 6'd16;
          if (take_phase) measure_state <= M_READ;
        end

        M_READ: begin
          measured      <= reading;
          compute_step  <= '0;
          measure_state <= M_COMPUTE;
        end

        M_COMPUTE: begin
          compute_step <= compute_step + 1'b1;
          case (compute_step)
            3'd0: begin
              phase_offset           <= 4'(measured - window_base[3:0]);
              {tap_select, distance} <= tap_choice;
              idle_tap               <= ~(4'(1) << tap_choice[6:5]);
              latency                <= latency_target;
            end
            3'd1: begin
              unwrapped     <= window_base + 12'(phase_offset);
              distance_sum  <= 12'(16 * WORD_STAGES) + 12'(distance);
              arrival_extra <= 8'd1 + 8'(tap_select == 2'd3);
            end
            3'd2: begin
              arrival_sum <= unwrapped + distance_sum;
            end
            3'd3: begin
              arrival <= 8'(arrival_sum >> 4) + arrival_extra;
            end
            3'd4: begin
              pad <= 2'(latency - arrival - 8'd2);
            end
            default: begin
              measure_state <= M_STREAM;
              report_push   <= 1'b1;
            end
          endcase
        end

        default: ;
      endcase

      if (!cap_lock || !group_phase_valid_near || reference_changed) measure_state <= M_IDLE;
    end
  end

  assign take_phase = measure_state == M_MEASURE && scan == 6'd38;
  assign edge_sum   = 7'(edge_low) + 7'(edge_high);

  // the scan runs a cycle behind its tests: whether a cell's instant lies between the pll a bounds,
  // and whether the scan is in its 16 steps, are registered the cycle before they are used, from an
  // instant kept one cell ahead, so each step is one register deep
  logic signed [5:0] b_ahead;
  logic              b_inside, stepping;

  always_ff @(posedge clk) begin
    stepping <= scan >= 6'd18 && scan <= 6'd33;
    b_inside <= b_ahead > a_low && b_ahead < a_high;

    if (stepping) begin
      if (!b_done && b_inside) begin
        if (b_samples[0] == edge_level) begin
          edge_low   <= b_instant;
          low_from_b <= 1'b1;
        end else begin
          edge_high   <= b_instant;
          high_from_b <= 1'b1;
          b_done      <= 1'b1;
        end
      end
      b_samples <= b_samples >> 1;
      b_instant <= b_instant + ((b_index[1:0] == 2'd3) ? 6'sd5 : 6'sd1);
      b_ahead   <= b_ahead + ((b_index[1:0] == 2'd2) ? 6'sd5 : 6'sd1);
      b_index   <= b_index + 1'b1;
    end

    if (scan == 6'd16) begin
      held_now    <= word_now;
      held_before <= {word_before[8:5], word_before[3:0]};
      held_last   <= word_before[4];
    end

    if (scan == 6'd17) begin
      {a_low, a_high}       <= a_bounds(a_first);
      {edge_low, edge_high} <= a_bounds(a_first);
      edge_level            <= held_last;
      b_samples             <= {held_now[15:12], held_now[7:4], held_before};
      b_instant             <= b_start;
      b_ahead               <= b_start;
      b_index               <= '0;
      b_done                <= 1'b0;
      low_from_b            <= 1'b0;
      high_from_b           <= 1'b0;
    end

    // the first cell's test, and the instant of the second
    if (scan == 6'd18) b_ahead <= b_instant + 6'sd1;

    if (scan == 6'd35) begin
      middle    <= 4'((edge_sum - 7'sd1) >>> 1);
      keep_low  <= 4'(edge_low - 6'(low_from_b));
      keep_span <= 4'(edge_high - edge_low) + 4'(low_from_b) + 4'(high_from_b);
      edge_fine <= edge_high - edge_low == 6'sd1;
    end
  end

  // latency history on core_clk
  // every measurement is compared on the core side with the one before, because the previous
  // values must survive a reset of the capture domain alone. a relock after a lock loss of PLL A
  // then still raises latency_changed when the latency differs from the one before the loss. the
  // report fifo is full while either side is in reset, so a core reset alone ends with the current
  // measurement sent again as the new baseline.
  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) report_was_full <= 1'b1;
    else         report_was_full <= report_full;
  end

  logic        report_empty, have_previous, compare, changed, moved_step;
  logic [19:0] report;
  logic [7:0]  previous_latency;
  logic [11:0] previous_unwrapped, delay_moved;

  // verilator lint_off PINCONNECTEMPTY
  ets_async_fifo #(.WIDTH(20), .DEPTH_BITS(2)) report_fifo (
    .wr_clk(clk), .wr_rst(cap_rst), .wr_en(report_push), .wr_data({latency, unwrapped}),
    .wr_full(report_full),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(!report_empty), .rd_data(report),
    .rd_empty(report_empty)
  );
  // verilator lint_on PINCONNECTEMPTY

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      have_previous      <= 1'b0;
      previous_latency   <= '0;
      previous_unwrapped <= '0;
      delay_moved        <= '0;
      moved_step         <= 1'b0;
      compare            <= 1'b0;
      changed            <= 1'b0;
    end else begin
      compare <= !report_empty && have_previous;
      changed <= compare && (moved_step || (delay_moved > 12'd4 && delay_moved < 12'hFFC));
      if (!report_empty) begin
        have_previous      <= 1'b1;
        previous_latency   <= report[19:12];
        previous_unwrapped <= report[11:0];
        delay_moved        <= report[11:0] - previous_unwrapped;
        moved_step         <= report[19:12] != previous_latency;
      end
    end
  end

  ets_pulse_sync latency_pulse (
    .src_clk(core_clk), .src_rst(core_rst), .src_pulse(changed),
    .dst_clk(clk), .dst_rst(cap_rst), .dst_pulse(latency_changed)
  );

  // stamps and pairing on even stamps
  logic                  streaming, even_held, pair_write;
  logic [STAMP_BITS-1:0] stamp, pair_stamp;
  logic [WORD_BITS-1:0]  even_word;
  logic [SMP_BITS-1:0]   pair_data;

  assign streaming = measure_state == M_STREAM && cap_lock;

  logic [7:0] latency_ahead;

  always_ff @(posedge clk) begin
    latency_ahead <= latency - 8'd1;
    stamp         <= cap_time - STAMP_BITS'(latency_ahead);
  end

  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) begin
      even_held  <= 1'b0;
      pair_write <= 1'b0;
    end else begin
      pair_write <= streaming && even_held && stamp[0];
      if (!streaming)     even_held <= 1'b0;
      else if (!stamp[0]) even_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!stamp[0]) even_word <= word;
    pair_stamp <= {stamp[STAMP_BITS-1:1], 1'b0};
    for (int a = 0; a < ADCS; a++) begin
      pair_data[SAMPLE_BITS*(2*a)     +: SAMPLE_BITS] <= even_word[SAMPLE_BITS*a +: SAMPLE_BITS];
      pair_data[SAMPLE_BITS*(2*a + 1) +: SAMPLE_BITS] <= word[SAMPLE_BITS*a +: SAMPLE_BITS];
    end
  end

  // sample fifo into core_clk
  // reading starts after four cycles of a non-empty fifo and then continues every cycle, so the
  // equal write and read rates keep a margin of entries that absorbs the synchronizer jitter. the
  // fifo is full only while its read side is in reset, and beats written then are dropped.
  logic                           sample_empty, sample_read, priming;
  logic [2:0]                     prime_count;
  logic [STAMP_BITS+SMP_BITS-1:0] sample_out, pair_beat;

  assign pair_beat = {pair_stamp, pair_data};

  // the beat crosses in four slices of its own fifo each, which keeps the fan-out of each write
  // pointer low. the slices are popped together and only when none is empty, so they stay aligned.
  localparam int SLICES      = 4;
  localparam int SLICE_BITS  = (STAMP_BITS + SMP_BITS) / SLICES;

  logic [SLICES-1:0] slice_empty;

  assign sample_empty = |slice_empty;

  for (genvar k = 0; k < SLICES; k++) begin : sample_fifo
    // verilator lint_off PINCONNECTEMPTY
    ets_async_fifo #(.WIDTH(SLICE_BITS), .DEPTH_BITS(4)) slice (
      .wr_clk   (clk),
      .wr_rst   (cap_rst),
      .wr_en    (pair_write),
      .wr_data  (pair_beat[SLICE_BITS*k +: SLICE_BITS]),
      .wr_full  (),
      .rd_clk   (core_clk),
      .rd_rst   (core_rst),
      .rd_en    (sample_read),
      .rd_data  (sample_out[SLICE_BITS*k +: SLICE_BITS]),
      .rd_empty (slice_empty[k])
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  assign sample_read = !priming && !sample_empty;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      priming     <= 1'b1;
      prime_count <= '0;
      smp_valid   <= 1'b0;
    end else begin
      smp_valid <= sample_read;
      if (priming) begin
        prime_count <= sample_empty ? 3'd0 : prime_count + 1'b1;
        if (prime_count == 3'd3 && !sample_empty) priming <= 1'b0;
      end else if (sample_empty) begin
        priming     <= 1'b1;
        prime_count <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) {smp_stamp, smp_data} <= sample_out;

  // register requests
  logic                    cap_request_push, cap_request_full, cap_request_empty, cap_request_pop;
  logic [REQUEST_BITS-1:0] cap_request;
  logic                    cap_response_push, cap_response_empty;
  logic [31:0]             cap_response_in, cap_response_out;
  logic                    bit_request_push, bit_request_full, bit_request_empty, bit_request_pop;
  logic [REQUEST_BITS-1:0] bit_request;
  logic                    bit_response_push, bit_response_empty;
  logic [31:0]             bit_response_in, bit_response_out;
  logic                    request_write;
  logic [7:0]              request_addr;
  logic [31:0]             request_data;

  // verilator lint_off PINCONNECTEMPTY
  ets_async_fifo #(.WIDTH(REQUEST_BITS), .DEPTH_BITS(2)) cap_request_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(cap_request_push),
    .wr_data({request_write, request_addr, request_data}), .wr_full(cap_request_full),
    .rd_clk(clk), .rd_rst(cap_rst), .rd_en(cap_request_pop),
    .rd_data(cap_request), .rd_empty(cap_request_empty)
  );

  ets_async_fifo #(.WIDTH(32), .DEPTH_BITS(2)) cap_response_fifo (
    .wr_clk(clk), .wr_rst(cap_rst), .wr_en(cap_response_push),
    .wr_data(cap_response_in), .wr_full(),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(!cap_response_empty),
    .rd_data(cap_response_out), .rd_empty(cap_response_empty)
  );

  ets_async_fifo #(.WIDTH(REQUEST_BITS), .DEPTH_BITS(2)) bit_request_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(bit_request_push),
    .wr_data({request_write, request_addr, request_data}), .wr_full(bit_request_full),
    .rd_clk(bit_clk), .rd_rst(bit_rst), .rd_en(bit_request_pop),
    .rd_data(bit_request), .rd_empty(bit_request_empty)
  );

  ets_async_fifo #(.WIDTH(32), .DEPTH_BITS(2)) bit_response_fifo (
    .wr_clk(bit_clk), .wr_rst(bit_rst), .wr_en(bit_response_push),
    .wr_data(bit_response_in), .wr_full(),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(!bit_response_empty),
    .rd_data(bit_response_out), .rd_empty(bit_response_empty)
  );
  // verilator lint_on PINCONNECTEMPTY

  // register port on core_clk
  // ADC_CONTROL is kept here. A request waits up to GRACE_CYCLES for its domain to leave reset, and
  // one that meets the reset, or whose answer was lost to it, ends with rb_error.
  localparam int GRACE_CYCLES   = 24;
  localparam int TIMEOUT_CYCLES = 56;

  logic        cap_down, bit_down, to_cap, to_bit, odd_falling;
  logic [31:0] on_data, off_data;
  logic        on_select, off_select;
  logic [5:0]  on_bits, off_bits;
  logic        pending_cap, pending_bit, wait_cap, wait_bit;
  logic [5:0]  wait_cycles;

  ets_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) sync_down (
    .clk(core_clk), .rst(core_rst), .d({cap_rst, bit_rst}), .q({cap_down, bit_down})
  );

  ets_sync sync_odd_falling (
    .clk(bit_clk), .rst(bit_rst), .d(odd_falling), .q(odd_falling_bit)
  );

  assign to_cap = rb_addr == ADDR_REFERENCE || rb_addr == ADDR_LATENCY;
  assign to_bit = rb_addr == ADDR_STATUS || rb_addr == ADDR_COMMAND || rb_addr[15:5] == ADDR_LANE[15:5] ||
                  rb_addr == ADDR_TRAIN || rb_addr == ADDR_RESULT || (rb_addr == ADDR_PATTERN && rb_write);

  assign cap_request_push = pending_cap && !cap_down && !cap_request_full;
  assign bit_request_push = pending_bit && !bit_down && !bit_request_full;

  always_ff @(posedge core_clk) begin
    if (rb_req) {request_write, request_addr, request_data} <= {rb_write, rb_addr[7:0], rb_wdata};
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rb_ack      <= 1'b0;
      rb_error    <= 1'b0;
      rb_rdata    <= '0;
      pending_cap <= 1'b0;
      pending_bit <= 1'b0;
      wait_cap    <= 1'b0;
      wait_bit    <= 1'b0;
      wait_cycles <= '0;
      adc_reset   <= 1'b0;
      adc_pwdn    <= 1'b0;
      odd_falling <= 1'b0;

      on_data       <= '0;
      on_select     <= 1'b0;
      on_bits       <= '0;
      off_data      <= '0;
      off_select    <= 1'b0;
      off_bits      <= '0;
      train_pattern <= '0;
    end else begin
      rb_ack      <= 1'b0;
      rb_error    <= 1'b0;
      rb_rdata    <= '0;
      wait_cycles <= wait_cycles + 1'b1;

      if (rb_req) begin
        wait_cycles <= '0;
        pending_cap <= to_cap;
        pending_bit <= to_bit;
        if (!to_cap && !to_bit) begin
          rb_ack <= 1'b1;
          case (rb_addr)
            ADDR_CONTROL: begin
              if (rb_write) {odd_falling, adc_pwdn, adc_reset} <= rb_wdata[2:0];
              rb_rdata <= {29'd0, odd_falling, adc_pwdn, adc_reset};
            end
            ADDR_ON_DATA: begin
              if (rb_write) on_data <= rb_wdata;
              rb_rdata <= on_data;
            end
            ADDR_ON_FORMAT: begin
              if (rb_write) {on_bits, on_select} <= {rb_wdata[13:8], rb_wdata[1]};
              rb_rdata <= {18'd0, on_bits, 6'd0, on_select, 1'b0};
            end
            ADDR_OFF_DATA: begin
              if (rb_write) off_data <= rb_wdata;
              rb_rdata <= off_data;
            end
            ADDR_OFF_FORMAT: begin
              if (rb_write) {off_bits, off_select} <= {rb_wdata[13:8], rb_wdata[1]};
              rb_rdata <= {18'd0, off_bits, 6'd0, off_select, 1'b0};
            end
            ADDR_PATTERN: rb_rdata <= train_pattern;
            default: ;
          endcase
        end
        // the write itself goes on to bit_clk, where it restarts training
        if (rb_write && rb_addr == ADDR_PATTERN) train_pattern <= {rb_wdata[31], 19'd0, rb_wdata[11:0]};
      end

      if (cap_request_push) begin
        pending_cap <= 1'b0;
        wait_cap    <= 1'b1;
      end
      if (bit_request_push) begin
        pending_bit <= 1'b0;
        wait_bit    <= 1'b1;
      end
      if ((pending_cap || pending_bit) && !cap_request_push && !bit_request_push &&
          wait_cycles == 6'(GRACE_CYCLES)) begin
        pending_cap <= 1'b0;
        pending_bit <= 1'b0;
        rb_ack      <= 1'b1;
        rb_error    <= 1'b1;
      end

      if (wait_cap && !cap_response_empty) begin
        wait_cap <= 1'b0;
        rb_ack   <= 1'b1;
        rb_rdata <= cap_response_out;
      end else if (wait_bit && !bit_response_empty) begin
        wait_bit <= 1'b0;
        rb_ack   <= 1'b1;
        rb_rdata <= bit_response_out;
      end else if ((wait_cap && cap_down) || (wait_bit && bit_down) ||
                   ((wait_cap || wait_bit) && wait_cycles == 6'(TIMEOUT_CYCLES))) begin
        wait_cap <= 1'b0;
        wait_bit <= 1'b0;
        rb_ack   <= 1'b1;
        rb_error <= 1'b1;
      end
    end
  end

  // pattern transfers on core_clk
  // the receiver holds the spi master from its request before pattern-on to the end of pattern-off.
  // pattern_on falls only when the off transfer has ended, so the bit_clk side never takes a lowered
  // level for a pattern that is already off.
  typedef enum logic [2:0] {A_OFF, A_CLAIM, A_SEND_ON, A_ON, A_SEND_OFF} pattern_state_t;

  pattern_state_t pattern_state;
  logic           pattern_wanted_core, pattern_on, spi_seen_busy;

  // training hold
  // a core reset clears the training words, so training waits from the reset until the replay that
  // follows it has ended. rp_active is high through the release wait and the replay.
  logic settings_pending, replay_seen;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      settings_pending <= 1'b1;
      replay_seen      <= 1'b0;
    end else begin
      if (rp_active)                   replay_seen      <= 1'b1;
      if (replay_seen && !rp_active)   settings_pending <= 1'b0;
    end
  end

  ets_sync #(.RESET_VALUE(1'b1)) sync_hold (
    .clk(bit_clk), .rst(bit_rst), .d(settings_pending), .q(hold)
  );

  ets_sync sync_wanted (
    .clk(core_clk), .rst(core_rst), .d(pattern_wanted), .q(pattern_wanted_core)
  );

  ets_sync sync_pattern_on (
    .clk(bit_clk), .rst(bit_rst), .d(pattern_on), .q(pattern_on_bit)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      pattern_state     <= A_OFF;
      pattern_on        <= 1'b0;
      spi_seen_busy     <= 1'b0;
      train_spi_request <= 1'b0;
      train_spi_start   <= 1'b0;
      train_spi_select  <= 1'b0;
      train_spi_bits    <= '0;
      train_spi_data    <= '0;
    end else begin
      train_spi_start <= 1'b0;
      if (train_spi_busy) spi_seen_busy <= 1'b1;

      case (pattern_state)
        // a request still crossing from before a core reset finds TRAIN_PATTERN[31] cleared, so no
        // transfer goes out with the cleared words
        A_OFF: begin
          if (pattern_wanted_core && train_pattern[31]) begin
            train_spi_request <= 1'b1;
            pattern_state     <= A_CLAIM;
          end
        end

        A_CLAIM: begin
          if (!pattern_wanted_core) begin
            train_spi_request <= 1'b0;
            pattern_state     <= A_OFF;
          end else if (train_spi_granted) begin
            train_spi_start  <= 1'b1;
            train_spi_select <= on_select;
            train_spi_bits   <= on_bits;
            train_spi_data   <= on_data;
            spi_seen_busy    <= 1'b0;
            pattern_state    <= A_SEND_ON;
          end
        end

        A_SEND_ON: begin
          if (spi_seen_busy && !train_spi_busy) begin
            pattern_on    <= 1'b1;
            pattern_state <= A_ON;
          end
        end

        A_ON: begin
          if (!pattern_wanted_core) begin
            train_spi_start  <= 1'b1;
            train_spi_select <= off_select;
            train_spi_bits   <= off_bits;
            train_spi_data   <= off_data;
            spi_seen_busy    <= 1'b0;
            pattern_state    <= A_SEND_OFF;
          end
        end

        A_SEND_OFF: begin
          if (spi_seen_busy && !train_spi_busy) begin
            pattern_on        <= 1'b0;
            train_spi_request <= 1'b0;
            pattern_state     <= A_OFF;
          end
        end

        default: pattern_state <= A_OFF;
      endcase
    end
  end

  // capture domain registers
  logic                    cap_access, cap_answer;
  // both request formats carry the full write data, and each domain reads only its fields
  // verilator lint_off UNUSEDSIGNAL
  logic [REQUEST_BITS-1:0] cap_held;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0]             reference_register;

  assign cap_request_pop   = !cap_request_empty && !cap_access && !cap_answer;
  assign reference_value   = reference_register[11:0];
  assign reference_valid   = reference_register[31];
  assign cap_response_push = cap_answer;

  always_ff @(posedge clk) if (cap_request_pop) cap_held <= cap_request;

  always_ff @(posedge clk or posedge cap_rst) begin
    if (cap_rst) begin
      cap_access         <= 1'b0;
      cap_answer         <= 1'b0;
      reference_register <= '0;
      reference_changed  <= 1'b0;
      cap_response_in    <= '0;
    end else begin
      cap_access        <= cap_request_pop;
      cap_answer        <= cap_access;
      reference_changed <= 1'b0;
      if (cap_access) begin
        if (cap_held[39:32] == ADDR_REFERENCE[7:0]) begin
          cap_response_in <= reference_register;
          if (cap_held[40]) begin
            reference_register <= {cap_held[31], 19'd0, cap_held[11:0]};
            reference_changed  <= {cap_held[31], cap_held[11:0]} !=
                                  {reference_register[31], reference_register[11:0]};
          end
        end else begin
          cap_response_in <= {measure_state == M_STREAM, 1'b0, histogram_rule,
                              group_phase_valid_near, group_phase_near, unwrapped, measured, latency};
        end
      end
    end
  end

  // bit_clk domain registers
  // a lane tap is rebuilt from its target and the shared sweep and set counts. the targets sit by the
  // pads, so the lane is picked two to one beside them and then four to one, each level registered,
  // before the tap is formed and the group chosen.
  logic                    bit_access, bit_pair, bit_pick, bit_form, bit_answer;
  // verilator lint_off UNUSEDSIGNAL
  logic [REQUEST_BITS-1:0] bit_held;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0][6:0]        pair_target;
  logic [15:0]             pair_behind, pair_present;
  logic [3:0][6:0]         pick_target, tap_group;
  logic [3:0]              pick_behind, pick_present;
  logic [31:0]             status_word, train_status;

  assign bit_request_pop   = !bit_request_empty && !bit_access && !bit_pair && !bit_pick && !bit_form &&
                             !bit_answer;
  assign bit_response_push = bit_answer;

  // the address of a held request is decoded while the lane is picked, since bit_held stands from
  // the pop until the answer
  logic read_status, read_train, read_result, read_lane;

  always_ff @(posedge bit_clk) begin
    if (bit_request_pop) bit_held <= bit_request;
    read_status <= bit_held[39:32] == ADDR_STATUS[7:0];
    read_train  <= bit_held[39:32] == ADDR_TRAIN[7:0];
    read_result <= bit_held[39:32] == ADDR_RESULT[7:0];
    read_lane   <= bit_held[39:37] == ADDR_LANE[7:5];
    for (int p = 0; p < 16; p++) begin
      if (2 * p + int'(bit_held[32]) < LANES) begin
        pair_target[p]  <= target[2 * p + int'(bit_held[32])];
        pair_behind[p]  <= behind[2 * p + int'(bit_held[32])];
        pair_present[p] <= 1'b1;
      end else begin
        pair_target[p]  <= '0;
        pair_behind[p]  <= 1'b0;
        pair_present[p] <= 1'b0;
      end
    end

    for (int g = 0; g < 4; g++) begin
      pick_target[g]  <= pair_target[4 * g + int'(bit_held[34:33])];
      pick_behind[g]  <= pair_behind[4 * g + int'(bit_held[34:33])];
      pick_present[g] <= pair_present[4 * g + int'(bit_held[34:33])];
      if (!pick_present[g])  tap_group[g] <= '0;
      else if (sweeping)     tap_group[g] <= {step, 1'b0};
      else if (pick_behind[g]) tap_group[g] <= set_count[6:0];
      else                   tap_group[g] <= pick_target[g];
    end
    status_word  <= {~active, trainings, in_progress, training_fault, bit_lock, bit_trained};
    train_status <= {2'd0, failures, pattern_failed, !use_pattern, outside};
  end

  always_ff @(posedge bit_clk or posedge bit_rst) begin
    if (bit_rst) begin
      bit_access      <= 1'b0;
      bit_pair        <= 1'b0;
      bit_pick        <= 1'b0;
      bit_form        <= 1'b0;
      bit_answer      <= 1'b0;
      retrain         <= 1'b0;
      bit_response_in <= '0;
    end else begin
      bit_access <= bit_request_pop;
      bit_pair   <= bit_access;
      bit_pick   <= bit_pair;
      bit_form   <= bit_pick;
      bit_answer <= bit_form;
      retrain    <= bit_access && bit_held[40] && ((bit_held[39:32] == ADDR_COMMAND[7:0] && bit_held[0]) ||
                                                   bit_held[39:32] == ADDR_PATTERN[7:0]);
      if (bit_form) begin
        if (read_status)
          bit_response_in <= status_word;
        else if (read_train)
          bit_response_in <= train_status;
        else if (read_result)
          bit_response_in <= train_result;
        else if (read_lane)
          bit_response_in <= {25'd0, tap_group[bit_held[36:35]]};
        else
          bit_response_in <= '0;
      end
    end
  end

endmodule
