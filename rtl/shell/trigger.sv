module ets_trigger
  import ets_pkg::STAMP_BITS, ets_pkg::CODE_BITS, ets_pkg::FINE_BITS;
(
  input  logic [7:0]            cap_clk,
  // cap_rst is also sampled on core_clk to refuse register access while the capture domain is reset
  // verilator lint_off SYNCASYNCNET
  input  logic                  cap_rst,
  // verilator lint_on SYNCASYNCNET
  input  logic [1:0]            trig_in,
  output logic [STAMP_BITS-1:0] cap_time,
  input  logic [3:0]            group_phase,
  input  logic                  group_phase_valid,
  output logic                  histogram_rule,

  input  logic                  core_clk,
  input  logic                  core_rst,

  output logic                  evt_valid,
  output logic                  evt_source,
  output logic [STAMP_BITS-1:0] evt_coarse,
  output logic [FINE_BITS-1:0]  evt_fine,
  output logic [CODE_BITS-1:0]  evt_code,
  output logic [7:0]            evt_gen,
  output logic [15:0]           cal_id,
  output logic [7:0]            cal_next_gen,
  input  logic                  acq_open,
  input  logic                  acq_running,
  input  logic                  acq_run,

  input  logic                  rb_req,
  input  logic                  rb_write,
  input  logic                  rb_replay,
  input  logic [15:0]           rb_addr,
  input  logic [31:0]           rb_wdata,
  output logic                  rb_ack,
  output logic                  rb_error,
  output logic [31:0]           rb_rdata,

  // calibration engine, ref_clk levels and the data that they announce
  input  logic                  round_mode,
  input  logic [1:0]            round_request,
  input  logic [1:0][4:0]       round_k,
  input  logic                  round_input,
  input  logic [3:0]            round_index,
  input  logic [3:0]            reference_code,
  input  logic                  reference_valid,
  output logic [1:0]            round_done,
  output logic [1:0]            round_spoiled,
  output logic [1:0]            round_rule,
  output logic [1:0][3:0]       round_phase,
  output logic [1:0]            round_phase_valid,
  output logic [20:0]           round_h,
  output logic [19:0]           round_a,
  input  logic                  shadow_request,
  input  logic [1:0]            shadow_mask,
  input  logic [7:0]            shadow_generation,
  input  logic                  shadow_at_once,
  input  logic [1:0][127:0]     shadow_tables,
  output logic                  shadow_ack,
  output logic                  shadow_loaded
);

  localparam int EVENT_BITS   = 1 + STAMP_BITS + CODE_BITS;
  localparam int REQUEST_BITS = 1 + 1 + 7 + 24;

  localparam logic [15:0] ADDR_CONTROL    = 16'h0010;
  localparam logic [15:0] ADDR_HOLDOFF    = 16'h0011;
  localparam logic [15:0] ADDR_CAL_ID     = 16'h0012;
  localparam logic [15:0] ADDR_TABLE      = 16'h0018;
  localparam logic [15:0] ADDR_EDGES      = 16'h0040;
  localparam logic [15:0] ADDR_SUPPRESSED = 16'h0041;
  localparam logic [15:0] ADDR_DECLINED   = 16'h0042;
  localparam logic [15:0] ADDR_HIST_CTRL  = 16'h0043;
  localparam logic [15:0] ADDR_HIST_0     = 16'h0050;
  localparam logic [15:0] ADDR_HIST_1     = 16'h0060;

  logic clk;
  assign clk = cap_clk[0];

  // the capture reset leaves the health unit far from the converters, so it is synchronized again here
  // and reaches them over a short route
  logic local_rst;

  ets_reset_sync #(.STAGES(2)) local_reset (.clk(clk), .rst_in(cap_rst), .rst_out(local_rst));

  // capture time base
  always_ff @(posedge clk or posedge local_rst) begin
    if (local_rst) cap_time <= '0;
    else         cap_time <= cap_time + 1'b1;
  end

  // settings in the capture domain
  logic        source, falling, armed, hist_enable;
  logic [23:0] holdoff;

  logic                 hist_clear;
  logic [3:0]           hist_index;
  logic                 round_spoil;

  // engine levels into the capture domain
  logic       round_mode_cap;
  logic [1:0] round_request_cap;

  ets_sync #(.WIDTH(3)) sync_round (
    .clk(clk), .rst(local_rst), .d({round_mode, round_request}), .q({round_mode_cap, round_request_cap})
  );

  // each bit of the reference is synchronized alone. a code seen skewed by a cycle can only spoil the
  // round in progress, as any change of the rule does.
  logic [3:0] reference_code_cap;
  logic       reference_valid_cap;

  ets_sync #(.WIDTH(5)) sync_reference (
    .clk(clk), .rst(local_rst), .d({reference_valid, reference_code}),
    .q({reference_valid_cap, reference_code_cap})
  );

  // converters
  logic [1:0]                  tdc_hit, tdc_counted, tdc_spoiled, tdc_rule;
  logic [1:0][STAMP_BITS-1:0]  tdc_coarse;
  logic [1:0][CODE_BITS-1:0]   tdc_code;

  // verilator lint_off PINCONNECTEMPTY
  for (genvar i = 0; i < 2; i++) begin : tdc
    ets_tdc #(.INDEX(i)) unit (
      .cap_clk           (cap_clk),
      .cap_rst           (local_rst),
      .trig_pad          ({16{trig_in[i]}}),
      .falling           (falling),
      .cap_time          (cap_time),
      .group_phase       (group_phase),
      .group_phase_valid (group_phase_valid),
      .reference_code    (reference_code_cap),
      .reference_valid   (reference_valid_cap),
      .hit               (tdc_hit[i]),
      .counted           (tdc_counted[i]),
      .spoiled           (tdc_spoiled[i]),
      .rule              (tdc_rule[i]),
      .coarse            (tdc_coarse[i]),
      .code              (tdc_code[i]),
      .word              ()
    );
  end
  // verilator lint_on PINCONNECTEMPTY

  // code density histograms
  // a counter stops at its top value through a flag, which keeps the compare off the counter
  // enable. clearing is synchronous and is held through the capture reset.
  // in round mode the engine's request clears the histogram and starts a round, which stops when
  // the histogram's own total reaches 2^k, and the counts at 2^(k-1) are kept as the first half.
  // both points are flagged a cycle ahead from the total and the increment, so the counter enables
  // see only registers. at_half and at_full say that the present total is 2^(k-1) - 1 or 2^k - 1.
  // each comes from a 22-bit down counter loaded at the clear with its point less two and stepped
  // with every increment: its sign bit turns on at the carry chain's end when the total reaches the
  // point less one, and a taken flag turns the point off after its increment, so no flag holds a
  // wide compare. a round starts from a clear total with k settled (the engine sets k a ref_clk
  // cycle before its request, and k is at least CAL_K_MIN), and the total stays at or below 2^k
  // in a round. the simulation keeps the total and asserts both flags against it.
  logic [1:0][31:0] hist_count;
  logic [1:0][20:0] input_round_h;
  logic [1:0][19:0] input_round_a;

  // the converters sit in the capture area and the histograms beside the register bus, so the counted
  // hits and their codes cross over in a register stage of their own
  logic [1:0]                hist_hit, hist_spoiled, hist_rule;
  logic [1:0][CODE_BITS-1:0] hist_code;

  // m and its valid bit reach the histograms as late as the rule that the converters register from
  // them, so a round latches the two from the same cycle
  logic [3:0][4:0] phase_stage;

  always_ff @(posedge clk) phase_stage <= {phase_stage[2:0], group_phase_valid, group_phase};

  assign histogram_rule = hist_rule[0];

  always_ff @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      hist_hit     <= '0;
      hist_spoiled <= '0;
      hist_rule    <= '0;
      hist_code    <= '0;
    end else begin
      hist_hit     <= tdc_hit & tdc_counted;
      hist_spoiled <= tdc_spoiled;
      hist_rule    <= tdc_rule;
      hist_code    <= tdc_code;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : histogram_unit
    logic [15:0]       bump, hit_bump, at_top;
    logic              bump_any, gate_bump, clearing, request_seen, round_start, round_active;
    logic              round_clear, clear_bump, active_bump, spoiled_bump, rule_bump, phase_differs;
    logic [21:0]       full_left, half_left, full_load, half_load;
    logic              total_full, total_half, half_taken, counting, increment, at_half, at_full;
    logic [15:0][31:0] histogram;
    logic [15:0][19:0] first_half;

    // a copy of the host histogram enable beside each histogram, so that the bump enable does not reach
    // back to the register access logic (the designated run of ec3f0de put that LUT 40 rows away, cap_clk[0]
    // 146.48 MHz)
    logic hist_enable_local;

    always_ff @(posedge clk) hist_enable_local <= hist_enable;

    assign round_start = round_mode_cap && round_request_cap[i] && !request_seen;
    assign counting    = !(round_mode_cap && total_full);
    assign increment   = bump_any && counting;

    // the enable of a code's bump is registered apart from its hit and code and applied behind both
    // registers, so the choice between the round and the host enable sits by its three source registers
    // and reaches the sixteen counters spread along the band as one register. the designated run of the
    // one-hot receiver state put that choice 35 rows from its sources and from the bump registers
    // (cap_clk[0] 153.44 MHz). bump_any, a single register beside the round counters, keeps the choice
    // ahead of it
    assign bump = hit_bump & {16{gate_bump}};

    // k is copied into the capture domain through a plain register, because the loads reach the round
    // counters through their LSR pins and a path from ref_clk there is judged as a reset. each load is
    // 2^k - 2 (half 2^(k-1) - 2), bits 1 to k-1 set, taken bit by bit without a carry for the engine's k
    // of 8 to 20
    logic [4:0] round_k_local;

    always_ff @(posedge clk) begin
      round_k_local <= round_k[i];
      for (int j = 0; j < 22; j++) begin
        full_load[j] <= j >= 1 && 5'(j) < round_k_local;
        half_load[j] <= j >= 1 && 5'(j + 1) < round_k_local;
      end
    end

    always_ff @(posedge clk or posedge local_rst) begin
      if (local_rst) begin
        clearing     <= 1'b1;
        hit_bump     <= '0;
        bump_any     <= 1'b0;
        gate_bump    <= 1'b0;
        request_seen <= 1'b0;
        round_active <= 1'b0;
        round_done[i] <= 1'b0;
      end else begin
        clearing     <= hist_clear || round_start;
        request_seen <= round_mode_cap && round_request_cap[i];
        gate_bump    <= round_mode_cap ? round_active : hist_enable_local;
        bump_any     <= (round_mode_cap ? round_active : hist_enable_local) && hist_hit[i];
        for (int q = 0; q < 16; q++)
          hit_bump[q] <= hist_hit[i] && hist_code[i] == 4'(q);

        if (round_start) round_active <= 1'b1;
        else if (!round_mode_cap || !round_request_cap[i] || round_spoil) round_active <= 1'b0;

        if (!round_mode_cap || !round_request_cap[i] || round_spoil) round_done[i] <= 1'b0;
        else if (round_active && !clearing && total_full) round_done[i] <= 1'b1;
      end
    end

    assign at_full = full_left[21] && !total_full;
    assign at_half = half_left[21] && !half_taken;

    always_ff @(posedge clk) begin
      if (clearing) begin
        full_left  <= full_load;
        half_left  <= half_load;
        half_taken <= 1'b0;
        total_full <= 1'b0;
        total_half <= 1'b0;
      end else begin
        if (increment) begin
          full_left  <= full_left - 1'b1;
          half_left  <= half_left - 1'b1;
          half_taken <= half_taken || half_left[21];
        end
        total_full <= total_full || (increment && at_full);
        total_half <= increment && at_half;
      end
    end

    // spoiled rounds
    // a round latches the rule and m of its first word, and a word with two rises, under another rule
    // or at another m spoils it until the total is full. the flag, the rule and m are then final a cycle
    // before round_done rises and are cleared only by the next request, so the engine takes them beside
    // round_done without a synchronizer, as it takes round_h and round_a.
    always_ff @(posedge clk or posedge local_rst) begin
      if (local_rst) begin
        round_clear          <= 1'b0;
        clear_bump           <= 1'b0;
        active_bump          <= 1'b0;
        spoiled_bump         <= 1'b0;
        rule_bump            <= 1'b0;
        phase_differs        <= 1'b0;
        round_spoiled[i]     <= 1'b0;
        round_rule[i]        <= 1'b0;
        round_phase[i]       <= '0;
        round_phase_valid[i] <= 1'b0;
      end else begin
        round_clear   <= round_start;
        clear_bump    <= round_clear;
        active_bump   <= round_active;
        spoiled_bump  <= hist_spoiled[i];
        rule_bump     <= hist_rule[i];
        phase_differs <= phase_stage[3] != {round_phase_valid[i], round_phase[i]};

        // m is compared with the latched m a cycle ahead, so the compare is off the flag's enable. in
        // the cycle after the latch that compare still saw the previous round's m and is ignored.
        if (round_clear) begin
          round_spoiled[i] <= 1'b0;
          round_rule[i]    <= hist_rule[i];
          {round_phase_valid[i], round_phase[i]} <= phase_stage[3];
        end else if (active_bump && !total_full &&
                     (spoiled_bump || rule_bump != round_rule[i] || (phase_differs && !clear_bump))) begin
          round_spoiled[i] <= 1'b1;
        end
      end
    end

`ifndef SYNTHESIS
    // the down-counter flags against the total they stand for, in every cycle of a round
    logic [20:0] total, low_mask, half_mask;

    always @(posedge clk) begin
      low_mask  <= (21'd1 << round_k_local) - 21'd1;
      half_mask <= (21'd1 << (round_k_local - 5'd1)) - 21'd1;
      if (clearing)       total <= '0;
      else if (increment) total <= total + 1'b1;
    end

    always @(posedge clk or posedge local_rst) begin
      if (!local_rst && round_mode_cap && round_active && !clearing)
        assert (at_half == (total == half_mask) && at_full == (total == low_mask))
          else $error("round flags disagree with the histogram total");
    end

    // the spoil flag, the rule and m hold still from the cycle before round_done rises
    logic       spoiled_before, rule_before;
    logic [4:0] phase_before;

    always @(posedge clk or posedge local_rst) begin
      if (!local_rst && round_done[i])
        assert (round_spoiled[i] == spoiled_before && round_rule[i] == rule_before &&
                {round_phase_valid[i], round_phase[i]} == phase_before)
          else $error("round spoil flag, rule or m changed while the round was announced");
      spoiled_before <= round_spoiled[i];
      rule_before    <= round_rule[i];
      phase_before   <= {round_phase_valid[i], round_phase[i]};
    end
`endif

    always_ff @(posedge clk) begin
      for (int q = 0; q < 16; q++) begin
        if (clearing) begin
          histogram[q] <= '0;
          at_top[q]    <= 1'b0;
        end else if (bump[q] && !at_top[q] && counting) begin
          histogram[q] <= histogram[q] + 1'b1;
          at_top[q]    <= histogram[q] == 32'hFFFF_FFFE;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (round_mode_cap && total_half)
        for (int q = 0; q < 16; q++) first_half[q] <= 20'(histogram[q]);
    end

    // readout in two steps of four to one
    logic [3:0][31:0] hist_group;
    logic [1:0]       group_index;

    always_ff @(posedge clk) begin
      for (int g = 0; g < 4; g++) hist_group[g] <= histogram[4*g + int'(hist_index[1:0])];
      group_index   <= hist_index[3:2];
      hist_count[i] <= hist_group[group_index];
    end

    // a finished round stays frozen while round_done is high, and the engine reads it on ref_clk
    assign input_round_h[i] = 21'(histogram[round_index]);
    assign input_round_a[i] = first_half[round_index];
  end

  assign round_h = input_round_h[round_input];
  assign round_a = input_round_a[round_input];

  // source selection
  logic                  edge_seen;
  logic [STAMP_BITS-1:0] edge_coarse;
  logic [CODE_BITS-1:0]  edge_code;
  logic                  edge_source;

  always_ff @(posedge clk or posedge local_rst) begin
    if (local_rst) edge_seen <= 1'b0;
    else         edge_seen <= tdc_hit[source];
  end

  always_ff @(posedge clk) begin
    edge_coarse <= tdc_coarse[source];
    edge_code   <= tdc_code[source];
    edge_source <= source;
  end

  // arming and holdoff
  // the counter is loaded with the holdoff less two because the busy flag takes one cycle to rise
  // and one to fall, so qualified edges are exactly max(TRIG_HOLDOFF, 4) cycles apart at the least.
  logic        qualified, holdoff_busy, event_full;
  logic [23:0] holdoff_left, holdoff_clamped, holdoff_load;

  always_ff @(posedge clk) begin
    holdoff_clamped <= (holdoff[23:2] == '0) ? 24'd4 : holdoff;
    holdoff_load    <= holdoff_clamped - 24'd2;
  end

  assign qualified = edge_seen && armed && !holdoff_busy;

  always_ff @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      holdoff_busy <= 1'b0;
      holdoff_left <= '0;
    end else if (qualified) begin
      holdoff_busy <= 1'b1;
      holdoff_left <= holdoff_load;
    end else if (holdoff_busy) begin
      holdoff_left <= holdoff_left - 1'b1;
      if (holdoff_left == '0) holdoff_busy <= 1'b0;
    end
  end

  // core reset for the crossing fifos and the run crossing, asserted at once and released a core
  // cycle later. the copy sits beside the fifos, so their reset crossings into cap_clk[0] start here
  // and not at the core reset register across the die
  logic core_rst_near;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) core_rst_near <= 1'b1;
    else          core_rst_near <= 1'b0;
  end

  // trigger counters
  // like the histogram counters, each stops at its top value through a flag, which keeps the compare
  // off the counter enable. all three clear from one register, held through the capture reset and set
  // for a cycle at each rise of run, so the clear uses the flip-flops' reset pins and puts no logic
  // behind the carry chains
  logic [31:0] edges, suppressed, declined;
  logic        edges_top, suppressed_top, declined_top;
  logic        run_seen, run_rise, counter_clear;

  always_ff @(posedge core_clk or posedge core_rst_near) begin
    if (core_rst_near) run_seen <= 1'b0;
    else               run_seen <= acq_run;
  end

  ets_pulse_sync run_rise_sync (
    .src_clk   (core_clk),
    .src_rst   (core_rst_near),
    .src_pulse (acq_run && !run_seen),
    .dst_clk   (clk),
    .dst_rst   (local_rst),
    .dst_pulse (run_rise)
  );

  always_ff @(posedge clk or posedge local_rst) begin
    if (local_rst) counter_clear <= 1'b1;
    else           counter_clear <= run_rise;
  end

  always_ff @(posedge clk) begin
    if (counter_clear) begin
      edges          <= '0;
      suppressed     <= '0;
      declined       <= '0;
      edges_top      <= 1'b0;
      suppressed_top <= 1'b0;
      declined_top   <= 1'b0;
    end else begin
      if (edge_seen && !edges_top) begin
        edges     <= edges + 1'b1;
        edges_top <= edges == 32'hFFFF_FFFE;
      end
      if (edge_seen && !qualified && !suppressed_top) begin
        suppressed     <= suppressed + 1'b1;
        suppressed_top <= suppressed == 32'hFFFF_FFFE;
      end
      if (qualified && event_full && !declined_top) begin
        declined     <= declined + 1'b1;
        declined_top <= declined == 32'hFFFF_FFFE;
      end
    end
  end

  // event fifo into core_clk
  logic                  event_empty;
  logic [EVENT_BITS-1:0] event_out;

  // the write is registered. qualified edges are at least four cycles apart, so the fifo cannot
  // fill between the decision and the write, and four entries cover the time an event waits for
  // the pointer to cross.
  logic                  event_write;
  logic [EVENT_BITS-1:0] event_in;

  always_ff @(posedge clk or posedge local_rst) begin
    if (local_rst) event_write <= 1'b0;
    else         event_write <= qualified && !event_full;
  end

  always_ff @(posedge clk) event_in <= {edge_source, edge_coarse, edge_code};

  ets_async_fifo #(.WIDTH(EVENT_BITS), .DEPTH_BITS(2)) event_fifo (
    .wr_clk   (clk),
    .wr_rst   (local_rst),
    .wr_en    (event_write),
    .wr_data  (event_in),
    .wr_full  (event_full),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst_near),
    .rd_en    (!event_empty),
    .rd_data  (event_out),
    .rd_empty (event_empty)
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) evt_valid <= 1'b0;
    else          evt_valid <= !event_empty;
  end

  // fine time looked up on core_clk, in the cycle that 1.0 took to register the event
  // entry q of input i is at bits [128 i + 8 q +: 8]
  logic [255:0] tables;
  logic [7:0]   generation;
  logic         table_access, table_write, host_cancel;

  always_ff @(posedge core_clk) begin
    {evt_source, evt_coarse, evt_code} <= event_out;
    evt_fine <= tables[128*event_out[EVENT_BITS-1] + 8*event_out[CODE_BITS-1:0] +: 8];
    evt_gen  <= generation;
  end

  // register requests into the capture domain
  logic                    request_full, request_empty, request_pop;
  logic [REQUEST_BITS-1:0] request_out;
  logic                    response_full, response_empty, response_push;
  logic [31:0]             response_in, response_out;
  logic                    request_push;
  logic                    request_write, request_replay;
  logic [6:0]              request_addr;
  logic [23:0]             request_data;

  ets_async_fifo #(.WIDTH(REQUEST_BITS), .DEPTH_BITS(2)) request_fifo (
    .wr_clk   (core_clk),
    .wr_rst   (core_rst_near),
    .wr_en    (request_push),
    .wr_data  ({request_write, request_replay, request_addr, request_data}),
    .wr_full  (request_full),
    .rd_clk   (clk),
    .rd_rst   (local_rst),
    .rd_en    (request_pop),
    .rd_data  (request_out),
    .rd_empty (request_empty)
  );

  ets_async_fifo #(.WIDTH(32), .DEPTH_BITS(2)) response_fifo (
    .wr_clk   (clk),
    .wr_rst   (local_rst),
    .wr_en    (response_push),
    .wr_data  (response_in),
    .wr_full  (response_full),
    .rd_clk   (core_clk),
    .rd_rst   (core_rst_near),
    .rd_en    (!response_empty),
    .rd_data  (response_out),
    .rd_empty (response_empty)
  );

  // register port on core_clk
  // A request waits up to GRACE_CYCLES for the capture domain to leave reset, so an access just
  // after the reset ends still goes through. one that meets the reset, or whose answer was lost to
  // it, ends with rb_error.
  localparam int GRACE_CYCLES   = 24;
  localparam int TIMEOUT_CYCLES = 56;

  logic        cap_down, pending, waiting;
  logic [5:0]  wait_cycles;

  ets_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_cap_rst (
    .clk(core_clk), .rst(core_rst), .d(cap_rst), .q(cap_down)
  );

  assign request_push = pending && !cap_down && !request_full;

  always_ff @(posedge core_clk) begin
    if (rb_req)
      {request_write, request_replay, request_addr, request_data} <= {rb_write, rb_replay, rb_addr[6:0], rb_wdata[23:0]};
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rb_ack      <= 1'b0;
      rb_error    <= 1'b0;
      rb_rdata    <= '0;
      pending     <= 1'b0;
      waiting     <= 1'b0;
      wait_cycles <= '0;
      cal_id      <= '0;
    end else begin
      rb_ack      <= 1'b0;
      rb_error    <= 1'b0;
      rb_rdata    <= '0;
      wait_cycles <= wait_cycles + 1'b1;

      if (rb_req && rb_addr == ADDR_CAL_ID) begin
        if (rb_write) cal_id <= rb_wdata[15:0];
        rb_ack   <= 1'b1;
        rb_rdata <= {16'd0, cal_id};
      end else if (table_access) begin
        rb_ack   <= 1'b1;
        rb_rdata <= tables[128*rb_addr[2] + 32*rb_addr[1:0] +: 32];
      end else if (rb_req) begin
        pending     <= 1'b1;
        wait_cycles <= '0;
      end

      if (pending) begin
        if (request_push) begin
          pending <= 1'b0;
          waiting <= 1'b1;
        end else if (wait_cycles == 6'(GRACE_CYCLES)) begin
          pending  <= 1'b0;
          rb_ack   <= 1'b1;
          rb_error <= 1'b1;
        end
      end

      if (waiting) begin
        if (!response_empty) begin
          waiting  <= 1'b0;
          rb_ack   <= 1'b1;
          rb_rdata <= response_out;
        end else if (cap_down || wait_cycles == 6'(TIMEOUT_CYCLES)) begin
          waiting  <= 1'b0;
          rb_ack   <= 1'b1;
          rb_error <= 1'b1;
        end
      end
    end
  end

  // tables and shadow load on core_clk
  // the engine holds its tables, mask and generation stable from before its request rises until
  // the answer has been seen, so they are taken straight from the ref_clk registers
  function automatic logic [255:0] nominal_tables();
    logic [255:0] words;
    for (int i = 0; i < 2; i++)
      for (int q = 0; q < 16; q++) words[128*i + 8*q +: 8] = 8'(16 * q + 8);
    return words;
  endfunction

  localparam logic [255:0] NOMINAL_TABLES = nominal_tables();

  logic       shadow_seen, shadow_armed, shadow_now;
  logic [1:0] armed_mask;
  logic [7:0] armed_generation;
  logic       armed_at_once;

  assign table_access = rb_req && rb_addr[15:3] == ADDR_TABLE[15:3];
  assign table_write  = table_access && rb_write;
  assign host_cancel  = rb_req && rb_write && !rb_replay &&
                        (rb_addr[15:3] == ADDR_TABLE[15:3] || rb_addr == ADDR_HIST_CTRL);
  assign shadow_now   = shadow_armed && (acq_open || !acq_running || armed_at_once);
  assign cal_next_gen = shadow_armed ? armed_generation : generation;

  ets_sync #(.WIDTH(1)) sync_shadow (.clk(core_clk), .rst(core_rst), .d(shadow_request), .q(shadow_seen));

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      tables           <= NOMINAL_TABLES;
      generation       <= '0;
      shadow_armed     <= 1'b0;
      shadow_ack       <= 1'b0;
      shadow_loaded    <= 1'b0;
      armed_mask       <= '0;
      armed_generation <= '0;
      armed_at_once    <= 1'b0;
    end else begin
      if (!shadow_seen) begin
        shadow_armed <= 1'b0;
        shadow_ack   <= 1'b0;
      end else if (!shadow_armed && !shadow_ack) begin
        shadow_armed     <= 1'b1;
        armed_mask       <= shadow_mask;
        armed_generation <= shadow_generation;
        armed_at_once    <= shadow_at_once;
      end else if (shadow_now) begin
        if (armed_mask[0]) tables[127:0]   <= shadow_tables[0];
        if (armed_mask[1]) tables[255:128] <= shadow_tables[1];
        generation    <= armed_generation;
        shadow_armed  <= 1'b0;
        shadow_ack    <= 1'b1;
        shadow_loaded <= 1'b1;
      end else if (shadow_armed && host_cancel) begin
        shadow_armed  <= 1'b0;
        shadow_ack    <= 1'b1;
        shadow_loaded <= 1'b0;
      end

      // a host or replay write lands after a load in the same cycle
      if (table_write) tables[128*rb_addr[2] + 32*rb_addr[1:0] +: 32] <= rb_wdata;
    end
  end

  // register access in the capture domain
  logic        access_valid, read_valid, select_valid, answer_valid;
  logic        access_write, access_replay;
  logic [6:0]  access_addr;
  logic [23:0] access_data;

  assign request_pop = !request_empty && !access_valid && !read_valid && !select_valid && !answer_valid;

  always_ff @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      access_valid <= 1'b0;
      read_valid   <= 1'b0;
      select_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      access_valid <= request_pop;
      read_valid   <= access_valid;
      select_valid <= read_valid;
      answer_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) {access_write, access_replay, access_addr, access_data} <= request_out;
  end

  // settings writes
  // every write is decoded into a registered strobe from the address picks of the read path, so a
  // setting is loaded two cycles after the access from a single enable
  logic       set_control, set_holdoff, set_hist;
  logic [5:0] pick;

  always_ff @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      hist_clear  <= 1'b0;
      round_spoil <= 1'b0;
      set_control <= 1'b0;
      set_holdoff <= 1'b0;
      set_hist    <= 1'b0;
    end else begin
      hist_clear  <= read_valid && access_write && pick[5] && access_data[1];
      round_spoil <= read_valid && access_write && pick[5] && !access_replay;
      set_control <= read_valid && access_write && pick[0];
      set_holdoff <= read_valid && access_write && pick[1];
      set_hist    <= read_valid && access_write && pick[5];
    end
  end

  assign hist_index = access_addr[3:0];

  always_ff @(posedge clk or posedge local_rst) begin
    if (local_rst) begin
      source      <= 1'b0;
      falling     <= 1'b0;
      armed       <= 1'b0;
      holdoff     <= 24'd4;
      hist_enable <= 1'b0;
    end else begin
      if (set_control) {armed, falling, source} <= access_data[2:0];
      if (set_holdoff) holdoff <= access_data[23:0];
      if (set_hist)    hist_enable <= access_data[0];
    end
  end

  // read data, selected in steps
  // the address is decoded into a one-hot pick first, so no step holds more than a 4:1 mux.
  logic [6:4] read_group;

  always_ff @(posedge clk) begin
    read_group <= access_addr[6:4];
    pick[0]    <= access_addr == ADDR_CONTROL[6:0];
    pick[1]    <= access_addr == ADDR_HOLDOFF[6:0];
    pick[2]    <= access_addr == ADDR_EDGES[6:0];
    pick[3]    <= access_addr == ADDR_SUPPRESSED[6:0];
    pick[4]    <= access_addr == ADDR_DECLINED[6:0];
    pick[5]    <= access_addr == ADDR_HIST_CTRL[6:0];
  end

  logic [31:0] held_status;
  logic [6:4]  held_group;

  always_ff @(posedge clk) begin
    held_group  <= read_group;
    held_status <= ({32{pick[0]}} & {29'd0, armed, falling, source}) |
                   ({32{pick[1]}} & {8'd0, holdoff}) |
                   ({32{pick[2]}} & edges) |
                   ({32{pick[3]}} & suppressed) |
                   ({32{pick[4]}} & declined) |
                   ({32{pick[5]}} & {31'd0, hist_enable});
  end

  always_ff @(posedge clk) begin
    if (held_group == ADDR_HIST_0[6:4])      response_in <= hist_count[0];
    else if (held_group == ADDR_HIST_1[6:4]) response_in <= hist_count[1];
    else                                     response_in <= held_status;
  end

  assign response_push = answer_valid && !response_full;

endmodule
