module ets_cal_engine #(
  parameter int CAL_K_MIN = 14
) (
  input  logic             ref_clk,
  input  logic             ref_rst,

  input  logic             host_write_valid,
  input  logic [15:0]      host_write_addr,
  // only CAL_CONTROL and CAL_REFERENCE are decoded from the data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      host_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]       trim_index,
  input  logic             acq_up,
  input  logic             restore_window,
  output logic             cal_restore_busy,
  output logic             cal_trim_valid,
  output logic [7:0]       cal_trim_value,
  output logic [5:0][31:0] cal_regs,

  // capture side of ets_trigger
  output logic             round_mode,
  output logic [1:0]       round_request,
  output logic [1:0][4:0]  round_k,
  output logic             round_input,
  output logic [3:0]       round_index,
  output logic [3:0]       reference_code,
  output logic             reference_valid,
  input  logic [1:0]       round_done,
  input  logic [1:0]       round_spoiled,
  input  logic [1:0]       round_rule,
  input  logic [1:0][3:0]  round_phase,
  input  logic [1:0]       round_phase_valid,
  input  logic [20:0]      round_h,
  input  logic [19:0]      round_a,

  // core side of ets_trigger
  output logic             shadow_request,
  output logic [1:0]       shadow_mask,
  output logic [7:0]       shadow_generation,
  output logic             shadow_at_once,
  output logic [1:0][127:0] shadow_tables,
  input  logic             shadow_ack,
  input  logic             shadow_loaded,

  // core boundary and ring
  output logic             cal_hold,
  input  logic             acq_held,
  input  logic             writer_idle
);

  localparam logic [15:0] ADDR_CLOCK_TRIM   = 16'h0004;
  localparam logic [15:0] ADDR_CAL_CONTROL  = 16'h0005;
  localparam logic [15:0] ADDR_REFERENCE    = 16'h000D;
  localparam logic [15:0] ADDR_HIST_CONTROL = 16'h0043;

  localparam int HOLD_SETTLE_CYCLES  = 16;
  localparam int TRIM_SETTLE_CYCLES  = 8;
  localparam int CONFIRM_CYCLES      = 4;

  // counts are scaled by 2^(20 - k) as they are read, so every bound below is for N = 2^20 and every
  // division is a fixed shift. the scaling is exact, because both sides of each test scale alike.
  localparam int WIDTH_LOW        = 58983;  // 160 h >= 9 N
  localparam int WIDTH_HIGH       = 72089;  // 160 h <= 11 N
  localparam int RETRIM_MAGNITUDE = 20133;  // 625 |D| > 12 2^20, above 30 ps
  localparam int SWEEP_CODES      = 5;
  localparam logic [11:0] DELTA_SCALE = 12'd3125;

  // HALF_BOUND[k] = ceil(5 sqrt(15 2^k) / 16) from the counting statistics, times 2^(20 - k)
  function automatic logic [16:0] half_bound(input logic [4:0] k);
    case (k)
      5'd8:    return 17'(20 << 12);
      5'd9:    return 17'(28 << 11);
      5'd10:   return 17'(39 << 10);
      5'd11:   return 17'(55 << 9);
      5'd12:   return 17'(78 << 8);
      5'd13:   return 17'(110 << 7);
      5'd14:   return 17'(155 << 6);
      5'd15:   return 17'(220 << 5);
      5'd16:   return 17'(310 << 4);
      5'd17:   return 17'(439 << 3);
      5'd18:   return 17'(620 << 2);
      5'd19:   return 17'(877 << 1);
      default: return 17'd1240;
    endcase
  endfunction

  function automatic logic [7:0] trim_of(input logic [7:0] n);
    logic [1:0] d;
    logic [6:0] c;
    d = n[1:0];
    c = 7'((9'(n) + 9'd160 - {5'd0, d, 2'd0} - 9'(d)) >> 2);
    if (c >= 7'd40) c = c - 7'd40;
    return {d, c[5:0]};
  endfunction

  function automatic logic [7:0] add_mod_160(input logic [7:0] n, input logic signed [8:0] step);
    logic signed [9:0] sum;
    sum = 10'(signed'({2'b00, n})) + 10'(step);
    if (sum < 0) sum = sum + 10'sd160;
    else if (sum >= 10'sd160) sum = sum - 10'sd160;
    return sum[7:0];
  endfunction

  // input synchronizers
  logic [1:0] done_seen;
  logic       ack_seen, held_seen, idle_seen;

  ets_sync #(.WIDTH(5)) sync_inputs (
    .clk(ref_clk), .rst(ref_rst),
    .d({round_done, shadow_ack, acq_held, writer_idle}),
    .q({done_seen, ack_seen, held_seen, idle_seen})
  );

  // control and status registers
  logic        enable, auto_retrim, sweep_grant;
  logic [4:0]  k_field, k_clamped;
  logic [1:0]  stop_cause;
  logic        sweep_failed, sweep_done, accepted;
  logic [7:0]  generation;
  logic signed [15:0] last_delta;
  logic [15:0] rounds_passed, rounds_held, rounds_spoiled;
  logic        last_rule;
  logic [3:0]  last_phase;
  logic        reference_adopt;
  logic [7:0]  retrims_requested, retrims_applied, retrims_dropped, last_request;
  logic [2:0]  state_code;

  assign k_clamped = k_field < 5'(CAL_K_MIN) ? 5'(CAL_K_MIN) : k_field > 5'd20 ? 5'd20 : k_field;

  // host writes
  logic       control_write, reference_write, trim_write, stop_write;
  logic [1:0] stop_code;

  assign control_write   = host_write_valid && host_write_addr == ADDR_CAL_CONTROL;
  assign reference_write = host_write_valid && host_write_addr == ADDR_REFERENCE;
  assign trim_write      = host_write_valid && host_write_addr == ADDR_CLOCK_TRIM;

  always_comb begin
    stop_code = 2'd0;
    if (host_write_addr == ADDR_CLOCK_TRIM)                stop_code = 2'd1;
    else if (host_write_addr[15:3] == 13'h0003)            stop_code = 2'd2;
    else if (host_write_addr == ADDR_HIST_CONTROL)         stop_code = 2'd3;
    stop_write = host_write_valid && stop_code != 2'd0;
  end

  // main sequence
  typedef enum logic [3:0] {
    E_OFF, E_COUNT, E_READ, E_CONFIRM, E_DELTA, E_DECIDE, E_TABLE,
    E_HOLD, E_HOLD_SETTLE, E_IDLE_WAIT, E_APPLY, E_TRIM_WAIT, E_TRIM_SETTLE
  } engine_t;

  typedef enum logic [1:0] {SH_IDLE, SH_SETUP, SH_REQUEST, SH_RELEASE} sender_t;

  engine_t     state;
  sender_t     sender;
  logic        sending_restore, restore_served, restore_wanted;
  logic [1:0]  accepted_mask;
  logic [1:0][127:0] master;
  logic [127:0] scratch;

  logic [1:0][7:0] round_n;
  logic [1:0]  round_setup;
  logic        current;
  logic        loading;
  logic [3:0]  code_index, scale_left, scale;
  logic [16:0] half_limit;
  logic [20:0] h_value;
  logic [19:0] a_value;
  logic        inconsistent, nonuniform, edge_empty;
  logic        taken_spoiled, taken_rule;
  logic [3:0]  taken_phase;
  logic        taken_phase_valid;
  logic [4:0]  populated;
  logic signed [22:0] group_sum, group_raw;
  logic [21:0] prefix;
  logic [3:0]  wait_count;
  logic signed [36:0] product, multiplicand;

  logic        sweep_active;
  logic [1:0]  sweep_repeats;
  logic [3:0]  sweep_step;
  logic [7:0]  sweep_start_n, sweep_best;
  logic        sweep_found;
  logic [21:0] sweep_best_magnitude;
  logic [7:0]  retrim_target;

  // arithmetic of one scaled code
  logic signed [22:0] half_error;
  logic [22:0]        half_magnitude;
  logic [9:0]         centre;
  logic [7:0]         entry;
  logic               width_fails, half_fails, edge_code;

  always_comb begin
    half_error     = 23'(signed'({1'b0, a_value, 1'b0})) - 23'(signed'({1'b0, h_value}));
    half_magnitude = half_error < 0 ? 23'(-half_error) : 23'(half_error);
    width_fails    = h_value < 21'(WIDTH_LOW) || h_value > 21'(WIDTH_HIGH);
    half_fails     = half_magnitude > 23'(half_limit);
    edge_code      = code_index[1:0] == 2'd3;
    centre         = 10'(({prefix, 1'b0} + 23'(h_value) + 23'd4096) >> 13);
    entry          = centre[9:8] != '0 ? 8'd255 : centre[7:0];
  end

  // decision of a round, on the scaled D, except for the sweep's comparison of |D|
  logic signed [20:0] delta_wide;
  logic signed [15:0] delta;
  logic [21:0]        group_magnitude, raw_magnitude;
  logic               passed, sweep_opens, sweep_case, retrim_case, candidate;
  logic signed [29:0] steps_wide;
  logic signed [8:0]  steps;
  logic [7:0]         request_n, sweep_next, sweep_final;

  always_comb begin
    delta_wide = 21'((product + 37'sd1048576) >>> 21);
    if (delta_wide > 21'sd32767)       delta = 16'sh7FFF;
    else if (delta_wide < -21'sd32768) delta = -16'sh8000;
    else                               delta = delta_wide[15:0];

    group_magnitude = group_sum < 0 ? 22'(-group_sum) : 22'(group_sum);
    raw_magnitude   = group_raw < 0 ? 22'(-group_raw) : 22'(group_raw);
    // a round is consistent when its halves agree and uniform when its widths are near nominal, and
    // a consistent round that is not uniform can still open a sweep
    passed      = !inconsistent && !nonuniform;
    sweep_case  = edge_empty || group_magnitude[21:18] != '0;
    sweep_opens = !inconsistent && nonuniform && sweep_case && populated >= 5'(SWEEP_CODES);
    retrim_case = group_magnitude >= 22'(RETRIM_MAGNITUDE);
    candidate   = passed && !edge_empty && (!sweep_found || raw_magnitude < sweep_best_magnitude);

    steps_wide = (30'(group_sum) <<< 5) + (30'(group_sum) <<< 3) + 30'sd524288;
    steps      = 9'(steps_wide >>> 20);
    request_n  = add_mod_160(round_n[current], -steps);
    sweep_next = add_mod_160(sweep_start_n, {1'b0, sweep_step + 4'd1, 3'd0} + {3'd0, sweep_step + 4'd1, 1'b0});
    sweep_final = candidate ? round_n[current] : sweep_found ? sweep_best : sweep_start_n;
  end

  // counters saturate
  function automatic logic [15:0] bump16(input logic [15:0] value);
    return value == '1 ? value : value + 1'b1;
  endfunction

  function automatic logic [7:0] bump8(input logic [7:0] value);
    return value == '1 ? value : value + 1'b1;
  endfunction

  logic round_spoilt, retrim_queued, rounds_wanted, retrimming, computing;
  logic [1:0] ready;
  logic       next_input;

  // input 0 first when both rounds are ready
  assign ready      = round_request & done_seen;
  assign next_input = !ready[0];

  // the master copy goes back once per restore window, and the health unit waits for it
  assign restore_wanted   = restore_window && enable && accepted_mask != '0 && !restore_served;
  assign cal_restore_busy = restore_wanted;
  assign round_spoilt  = !acq_up || !done_seen[current];
  assign retrim_queued = state == E_HOLD || state == E_HOLD_SETTLE || state == E_IDLE_WAIT;
  assign retrimming    = retrim_queued || state == E_APPLY || state == E_TRIM_WAIT || state == E_TRIM_SETTLE;
  assign computing     = state == E_READ || state == E_CONFIRM || state == E_DELTA || state == E_DECIDE ||
                         state == E_TABLE;
  assign rounds_wanted = state == E_COUNT || computing;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      enable               <= 1'b1;
      auto_retrim          <= 1'b1;
      sweep_grant          <= 1'b1;
      k_field              <= 5'd16;
      stop_cause           <= '0;
      sweep_failed         <= 1'b0;
      sweep_done           <= 1'b0;
      accepted             <= 1'b0;
      accepted_mask        <= '0;
      generation           <= '0;
      last_delta           <= '0;
      rounds_passed        <= '0;
      rounds_held          <= '0;
      rounds_spoiled       <= '0;
      last_rule            <= 1'b0;
      last_phase           <= '0;
      reference_code       <= '0;
      reference_valid      <= 1'b0;
      reference_adopt      <= 1'b0;
      taken_spoiled        <= 1'b0;
      taken_rule           <= 1'b0;
      taken_phase          <= '0;
      taken_phase_valid    <= 1'b0;
      retrims_requested    <= '0;
      retrims_applied      <= '0;
      retrims_dropped      <= '0;
      last_request         <= '0;
      state                <= E_COUNT;
      sender               <= SH_IDLE;
      sending_restore      <= 1'b0;
      restore_served       <= 1'b0;
      round_request        <= '0;
      round_setup          <= '0;
      round_k              <= '0;
      round_n              <= '0;
      current              <= 1'b0;
      loading              <= 1'b0;
      code_index           <= '0;
      scale_left           <= '0;
      scale                <= '0;
      half_limit           <= '0;
      h_value              <= '0;
      a_value              <= '0;
      inconsistent         <= 1'b0;
      nonuniform           <= 1'b0;
      populated            <= '0;
      edge_empty           <= 1'b0;
      group_sum            <= '0;
      group_raw            <= '0;
      prefix               <= '0;
      product              <= '0;
      multiplicand         <= '0;
      wait_count           <= '0;
      sweep_active         <= 1'b0;
      sweep_repeats        <= '0;
      sweep_step           <= '0;
      sweep_start_n          <= '0;
      sweep_best           <= '0;
      sweep_found          <= 1'b0;
      sweep_best_magnitude <= '0;
      retrim_target        <= '0;
      cal_hold             <= 1'b0;
      cal_trim_valid       <= 1'b0;
      cal_trim_value       <= '0;
      shadow_request       <= 1'b0;
      shadow_mask          <= '0;
      shadow_generation    <= '0;
      shadow_at_once       <= 1'b0;
      master               <= '0;
      scratch              <= '0;
    end else begin
      cal_trim_valid <= 1'b0;
      if (!restore_window) restore_served <= 1'b0;

      // shadow hand-off, level request and level answer, the data set a cycle ahead of the request
      case (sender)
        SH_SETUP: begin
          shadow_request <= 1'b1;
          sender         <= SH_REQUEST;
        end
        SH_REQUEST: begin
          if (ack_seen) begin
            if (shadow_loaded) generation <= shadow_generation;
            if (sending_restore) restore_served <= 1'b1;
            shadow_request <= 1'b0;
            sender         <= SH_RELEASE;
          end
        end
        SH_RELEASE: begin
          if (!ack_seen) begin
            sender          <= SH_IDLE;
            sending_restore <= 1'b0;
          end
        end
        default: ;
      endcase

      // restore whenever the master copy is not being written
      if (restore_wanted && !sending_restore && sender == SH_IDLE && state != E_TABLE) begin
        sending_restore   <= 1'b1;
        shadow_mask       <= accepted_mask;
        shadow_generation <= generation;
        shadow_at_once    <= 1'b1;
        sender            <= SH_SETUP;
      end

      // rounds run on both inputs, each restarted once its last result has been withdrawn. k and
      // n are set a cycle before the request rises.
      if (!acq_up || !rounds_wanted) begin
        round_request <= '0;
        round_setup   <= '0;
      end else begin
        for (int i = 0; i < 2; i++) begin
          if (round_request[i]) begin
            round_setup[i] <= 1'b0;
          end else if (!done_seen[i] && !round_setup[i]) begin
            round_setup[i] <= 1'b1;
            round_k[i]     <= k_clamped;
            round_n[i]     <= trim_index;
          end else if (!done_seen[i]) begin
            round_request[i] <= 1'b1;
          end
        end
      end

      case (state)
        E_OFF: ;

        E_COUNT: begin
          if (acq_up && sender == SH_IDLE && !restore_wanted && |ready) begin
            current           <= next_input;
            scale             <= 4'(5'd20 - round_k[next_input]);
            half_limit        <= half_bound(round_k[next_input]);
            taken_spoiled     <= round_spoiled[next_input];
            taken_rule        <= round_rule[next_input];
            taken_phase       <= round_phase[next_input];
            taken_phase_valid <= round_phase_valid[next_input];
            code_index        <= '0;
            loading           <= 1'b1;
            inconsistent      <= 1'b0;
            nonuniform        <= 1'b0;
            populated         <= '0;
            edge_empty        <= 1'b0;
            group_sum         <= '0;
            group_raw         <= '0;
            prefix            <= '0;
            wait_count        <= '0;
            // a spoiled round is not read, only confirmed
            if (round_spoiled[next_input]) state <= E_CONFIRM;
            else                           state <= E_READ;
          end
        end

        // a code is sampled with its index settled for a cycle, scaled a bit per cycle, then used
        E_READ: begin
          if (loading) begin
            loading    <= 1'b0;
            scale_left <= scale;
            h_value    <= round_h;
            a_value    <= round_a;
            if (code_index == 4'd3 || code_index == 4'd11) group_raw <= group_raw + 23'(round_h);
            if (code_index == 4'd7 || code_index == 4'd15) group_raw <= group_raw - 23'(round_h);
          end else if (scale_left != '0) begin
            scale_left <= scale_left - 1'b1;
            h_value    <= {h_value[19:0], 1'b0};
            a_value    <= {a_value[18:0], 1'b0};
          end else begin
            loading <= 1'b1;
            if (!edge_code && half_fails) inconsistent <= 1'b1;
            if (!edge_code && width_fails) nonuniform <= 1'b1;
            if (h_value != '0) populated <= populated + 1'b1;
            if (edge_code && h_value == '0) edge_empty <= 1'b1;
            if (code_index == 4'd3 || code_index == 4'd11) group_sum <= group_sum + 23'(h_value);
            if (code_index == 4'd7 || code_index == 4'd15) group_sum <= group_sum - 23'(h_value);
            prefix <= prefix + 22'(h_value);
            scratch[8*code_index +: 8] <= entry;
            code_index <= code_index + 1'b1;
            if (code_index == 4'd15) begin
              wait_count <= '0;
              state      <= E_CONFIRM;
            end
          end
          if (round_spoilt) begin
            round_request[current] <= 1'b0;
            state                  <= E_COUNT;
          end
        end

        // a capture reset or a host clear that met the read shows here before the result is used
        E_CONFIRM: begin
          wait_count <= wait_count + 1'b1;
          if (round_spoilt) begin
            round_request[current] <= 1'b0;
            state                  <= E_COUNT;
          end else if (wait_count == 4'(CONFIRM_CYCLES - 1) && taken_spoiled) begin
            rounds_spoiled         <= bump16(rounds_spoiled);
            last_rule              <= taken_rule;
            last_phase             <= taken_phase;
            reference_adopt        <= 1'b0;
            if (reference_adopt && taken_phase_valid) begin
              reference_code  <= taken_phase;
              reference_valid <= 1'b1;
            end
            round_request[current] <= 1'b0;
            state                  <= E_COUNT;
          end else if (wait_count == 4'(CONFIRM_CYCLES - 1)) begin
            product      <= '0;
            multiplicand <= 37'(group_sum);
            wait_count   <= '0;
            state        <= E_DELTA;
          end
        end

        // 3125 D by shift and add, a bit of the constant per cycle
        E_DELTA: begin
          wait_count   <= wait_count + 1'b1;
          multiplicand <= multiplicand <<< 1;
          if (DELTA_SCALE[wait_count]) product <= product + multiplicand;
          if (wait_count == 4'd11) state <= E_DECIDE;
        end

        // a pending adoption takes the m of this round whatever its verdict, and only a small formula
        // retrim asks for the next one
        E_DECIDE: begin
          round_request[current] <= 1'b0;
          state                  <= E_COUNT;
          last_rule              <= taken_rule;
          last_phase             <= taken_phase;
          reference_adopt        <= 1'b0;
          if (reference_adopt && taken_phase_valid) begin
            reference_code  <= taken_phase;
            reference_valid <= 1'b1;
          end
          if (passed) rounds_passed <= bump16(rounds_passed);
          else        rounds_held   <= bump16(rounds_held);
          if (passed || sweep_opens) last_delta <= delta;

          if (sweep_active) begin
            // auto-retrim cleared ends the sweep at any judged round, held or not. a round that does
            // not pass is otherwise taken again at the same n, twice at most
            if (!auto_retrim) begin
              sweep_active  <= 1'b0;
              sweep_repeats <= '0;
            end else if (!passed && sweep_repeats != 2'd2) begin
              sweep_repeats <= sweep_repeats + 1'b1;
            end else begin
              sweep_repeats <= '0;
              if (candidate) begin
                sweep_found          <= 1'b1;
                sweep_best           <= round_n[current];
                sweep_best_magnitude <= raw_magnitude;
              end
              if (sweep_step == 4'd15) begin
                sweep_active  <= 1'b0;
                sweep_done    <= sweep_found || candidate;
                sweep_failed  <= !(sweep_found || candidate);
                retrim_target <= sweep_final;
                if (sweep_final != round_n[current]) begin
                  retrims_requested <= bump8(retrims_requested);
                  last_request      <= sweep_final;
                  cal_hold          <= 1'b1;
                  state             <= E_HOLD;
                end
              end else begin
                sweep_step        <= sweep_step + 1'b1;
                retrim_target     <= sweep_next;
                retrims_requested <= bump8(retrims_requested);
                last_request      <= sweep_next;
                cal_hold          <= 1'b1;
                state             <= E_HOLD;
              end
            end
          end else if ((passed && sweep_case) || sweep_opens) begin
            if (auto_retrim && sweep_grant) begin
              sweep_grant          <= 1'b0;
              sweep_active         <= 1'b1;
              sweep_failed         <= 1'b0;
              sweep_done           <= 1'b0;
              sweep_start_n        <= round_n[current];
              sweep_step           <= 4'd1;
              sweep_repeats        <= '0;
              sweep_found          <= passed && !edge_empty;
              sweep_best           <= round_n[current];
              sweep_best_magnitude <= raw_magnitude;
              retrim_target        <= add_mod_160(round_n[current], 9'sd10);
              retrims_requested    <= bump8(retrims_requested);
              last_request         <= add_mod_160(round_n[current], 9'sd10);
              cal_hold             <= 1'b1;
              state                <= E_HOLD;
            end
          end else if (passed && retrim_case) begin
            retrims_requested <= bump8(retrims_requested);
            last_request      <= request_n;
            retrim_target     <= request_n;
            if (auto_retrim) begin
              reference_adopt <= 1'b1;
              cal_hold        <= 1'b1;
              state           <= E_HOLD;
            end
          end else if (passed) begin
            state <= E_TABLE;
          end
        end

        E_TABLE: begin
          if (sender == SH_IDLE) begin
            master[current]          <= scratch;
            accepted_mask[current]   <= 1'b1;
            accepted                 <= 1'b1;
            shadow_mask              <= current ? 2'b10 : 2'b01;
            shadow_generation        <= generation + 1'b1;
            shadow_at_once           <= 1'b0;
            sender                   <= SH_SETUP;
            state                    <= E_COUNT;
            if (taken_phase_valid) begin
              reference_code  <= taken_phase;
              reference_valid <= 1'b1;
            end
          end
        end

        // retrim: hold the core, let the closed buffer's frame reach the ring, then step
        E_HOLD: begin
          wait_count <= '0;
          if (held_seen) state <= E_HOLD_SETTLE;
        end

        // the ring idle flag trails the last word through the ring's input fifo
        E_HOLD_SETTLE: begin
          wait_count <= wait_count + 1'b1;
          if (!held_seen) state <= E_HOLD;
          else if (wait_count == 4'(HOLD_SETTLE_CYCLES - 1)) state <= E_IDLE_WAIT;
        end

        E_IDLE_WAIT: begin
          if (!held_seen)     state <= E_HOLD;
          else if (idle_seen) state <= E_APPLY;
        end

        E_APPLY: begin
          cal_hold   <= 1'b0;
          wait_count <= '0;
          if (trim_index != round_n[current]) begin
            retrims_dropped <= bump8(retrims_dropped);
            sweep_active    <= 1'b0;
            reference_adopt <= 1'b0;
            state           <= E_COUNT;
          end else begin
            cal_trim_valid  <= 1'b1;
            cal_trim_value  <= trim_of(retrim_target);
            retrims_applied <= bump8(retrims_applied);
            state           <= E_TRIM_WAIT;
          end
        end

        // the health unit shows the new target and drops acq_up within a few cycles of the pulse
        E_TRIM_WAIT: begin
          wait_count <= '0;
          if (trim_index == retrim_target) state <= E_TRIM_SETTLE;
        end

        E_TRIM_SETTLE: begin
          if (wait_count != 4'(TRIM_SETTLE_CYCLES)) wait_count <= wait_count + 1'b1;
          else if (acq_up) state <= E_COUNT;
        end

        default: state <= E_COUNT;
      endcase

      // host writes come last, so a stop overrides whatever the sequence did in this cycle
      if (control_write) begin
        auto_retrim <= host_write_data[1];
        k_field     <= host_write_data[12:8];
        if (host_write_data[2]) sweep_grant <= 1'b1;
        if (host_write_data[0] && !enable) begin
          enable        <= 1'b1;
          stop_cause    <= '0;
          accepted      <= 1'b0;
          accepted_mask <= '0;
          sweep_done    <= 1'b0;
          sweep_failed  <= 1'b0;
          state         <= E_COUNT;
        end
      end

      if (reference_write) begin
        reference_code  <= host_write_data[3:0];
        reference_valid <= host_write_data[4];
      end

      if (trim_write) reference_adopt <= 1'b0;

      if (enable && (stop_write || (control_write && !host_write_data[0]))) begin
        enable          <= 1'b0;
        reference_adopt <= 1'b0;
        if (stop_write) stop_cause <= stop_code;
        if (retrim_queued) retrims_dropped <= bump8(retrims_dropped);
        state           <= E_OFF;
        round_request   <= '0;
        round_setup     <= '0;
        cal_hold        <= 1'b0;
        sweep_active    <= 1'b0;
        if (sender == SH_SETUP) begin
          sender          <= SH_IDLE;
          sending_restore <= 1'b0;
        end else if (sender == SH_REQUEST) begin
          shadow_request <= 1'b0;
          sender         <= SH_RELEASE;
        end
      end
    end
  end

  assign round_mode    = enable;
  assign round_input   = current;
  assign round_index   = code_index;
  assign shadow_tables = master;

  always_comb begin
    if (!enable)                                                    state_code = 3'd0;
    else if (retrimming)                                            state_code = 3'd4;
    else if (sweep_active)                                          state_code = 3'd5;
    else if (computing)                                             state_code = 3'd2;
    else if (sender != SH_IDLE && !sending_restore)                 state_code = 3'd3;
    else                                                            state_code = 3'd1;
  end

  assign cal_regs[0] = {19'd0, k_field, 5'd0, 1'b0, auto_retrim, enable};
  assign cal_regs[1] = {last_delta, generation, stop_cause, accepted, sweep_done, sweep_failed, state_code};
  assign cal_regs[2] = {rounds_held, rounds_passed};
  assign cal_regs[3] = {last_request, retrims_dropped, retrims_applied, retrims_requested};
  assign cal_regs[4] = {8'd0, last_phase, 3'd0, last_rule, rounds_spoiled};
  assign cal_regs[5] = {27'd0, reference_valid, reference_code};

endmodule
