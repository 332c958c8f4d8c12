module ets_health #(
  parameter int LOCK_SETTLE_CYCLES = 2500,
  parameter int US_CYCLES          = 25
) (
  input  logic        ref_clk,
  input  logic        cap_clk,
  input  logic        bit_clk,
  input  logic        core_clk,
  input  logic        sdram_clk,
  input  logic        usb_clk,

  input  logic [3:0]  pll_lock,
  output logic [3:0]  pll_rst,
  output logic        phase_step_c,
  output logic [1:0]  phase_select_c,
  output logic        phase_step_d,
  output logic [1:0]  phase_select_d,
  output logic        phase_direction,

  output logic        cap_rst,
  output logic        bit_rst,
  output logic        core_rst,
  output logic        sdram_rst,
  output logic        usb_rst,

  input  logic        frame_lock,
  input  logic        trained,
  input  logic        group_phase_valid,
  input  logic        latency_changed,
  input  logic        sdram_ready,

  input  logic        cfg_valid,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_data,

  output logic [12:0] health_status,
  output logic [9:0]  health_sticky,
  output logic [31:0] health_count,
  output logic [31:0] health_trim,
  output logic [31:0] health_lock_timeout,
  output logic [31:0] health_retry_limit,
  output logic [31:0] health_pll_fault,
  output logic [5:0][31:0] health_cal,

  output logic        host_write_valid,
  output logic [15:0] host_write_addr,
  output logic [31:0] host_write_data,
  output logic [7:0]  trim_index,
  output logic        acq_up,
  output logic        restore_window,
  input  logic        cal_restore_busy,
  input  logic        cal_trim_valid,
  input  logic [7:0]  cal_trim_value,
  input  logic [5:0][31:0] cal_regs,

  output logic        acq_halt,
  output logic        acq_rearm,
  output logic        acq_recovery,
  output logic        rp_active,
  output logic        rp_req,
  output logic [15:0] rp_addr,
  output logic [31:0] rp_wdata,
  input  logic        rp_ack,
  input  logic        rp_error,

  output logic        fault
);

  localparam int PLL_A = 0;
  localparam int PLL_B = 1;
  localparam int PLL_C = 2;
  localparam int PLL_D = 3;

  // power-on reset of the ref_clk domain from flip-flop initial values
  /* verilator lint_off PROCASSINIT */
  logic [3:0] por_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic       ref_rst;

  always_ff @(posedge ref_clk) begin
    if (por_count != 4'hF) por_count <= por_count + 1'b1;
  end

  assign ref_rst = por_count != 4'hF;

  // input synchronizers
  logic [3:0] lock;
  logic       frame_lock_ref, trained_ref, sdram_ready_ref, group_phase_ref;
  logic       latency_pulse;
  logic       core_rst_held, cap_rst_held, core_rst_ref, cap_rst_ref;

  ets_sync #(.WIDTH(4)) sync_lock (.clk(ref_clk), .rst(ref_rst), .d(pll_lock), .q(lock));
  ets_sync #(.WIDTH(4)) sync_status (
    .clk(ref_clk), .rst(ref_rst),
    .d({frame_lock, trained, sdram_ready, group_phase_valid}),
    .q({frame_lock_ref, trained_ref, sdram_ready_ref, group_phase_ref})
  );

  // domain resets read back, stretched so that a short external reset is still seen
  ets_reset_sync stretch_core_rst (.clk(ref_clk), .rst_in(core_rst), .rst_out(core_rst_held));
  ets_reset_sync stretch_cap_rst  (.clk(ref_clk), .rst_in(cap_rst),  .rst_out(cap_rst_held));
  ets_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) sync_resets (
    .clk(ref_clk), .rst(ref_rst), .d({core_rst_held, cap_rst_held}), .q({core_rst_ref, cap_rst_ref})
  );
  ets_pulse_sync sync_latency (
    .src_clk(cap_clk), .src_rst(cap_rst), .src_pulse(latency_changed),
    .dst_clk(ref_clk), .dst_rst(ref_rst), .dst_pulse(latency_pulse)
  );

  // clock presence, by edges of a divided copy in a window of ref_clk cycles
  localparam int WINDOW_CYCLES = 128;
  localparam int BIT_EDGES     = 160 * WINDOW_CYCLES * 2 / 16 / 25;
  localparam int USB_EDGES     = 60 * WINDOW_CYCLES * 2 / 16 / 25;

  // the dividers are never reset, so they keep running while their domain is held in reset
  /* verilator lint_off PROCASSINIT */
  logic [3:0] bit_divider = '0;
  logic [3:0] usb_divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge bit_clk) bit_divider <= bit_divider + 1'b1;
  always_ff @(posedge usb_clk) usb_divider <= usb_divider + 1'b1;

  logic       bit_tick, usb_tick, bit_tick_seen, usb_tick_seen;
  logic [6:0] window;
  logic [7:0] bit_edges, usb_edges;
  logic       bit_present, usb_present, usb_present_before;

  ets_sync #(.WIDTH(2)) sync_ticks (
    .clk(ref_clk), .rst(ref_rst),
    .d({bit_divider[3], usb_divider[3]}), .q({bit_tick, usb_tick})
  );

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      window             <= '0;
      bit_tick_seen      <= 1'b0;
      usb_tick_seen      <= 1'b0;
      bit_edges          <= '0;
      usb_edges          <= '0;
      bit_present        <= 1'b0;
      usb_present        <= 1'b0;
      usb_present_before <= 1'b0;
    end else begin
      bit_tick_seen <= bit_tick;
      usb_tick_seen <= usb_tick;
      window        <= window + 1'b1;
      if (window == '1) begin
        bit_present        <= bit_edges >= 8'(BIT_EDGES * 7 / 8) && bit_edges <= 8'(BIT_EDGES * 9 / 8);
        usb_present        <= usb_edges >= 8'(USB_EDGES * 7 / 8) && usb_edges <= 8'(USB_EDGES * 9 / 8);
        usb_present_before <= usb_present;
        bit_edges          <= 8'(bit_tick ^ bit_tick_seen);
        usb_edges          <= 8'(usb_tick ^ usb_tick_seen);
      end else begin
        if (bit_tick ^ bit_tick_seen) bit_edges <= bit_edges + 1'b1;
        if (usb_tick ^ usb_tick_seen) usb_edges <= usb_edges + 1'b1;
      end
    end
  end

  // lock cascade
  // pll c runs from pll a, d from c and b from d. a pll is held in reset until the one before it has
  // held its lock for 15 cycles with its stepped output at the trim, and is reset again on any loss of
  // its own lock or of one upstream.
  typedef enum logic [1:0] {L_HOLD, L_WAIT, L_LOCKED} link_t;

  localparam int CHAIN = 3;
  localparam int LINK_C = 0;
  localparam int LINK_D = 1;
  localparam int LINK_B = 2;

  function automatic int link_pll(input int k);
    return k == LINK_C ? PLL_C : k == LINK_D ? PLL_D : PLL_B;
  endfunction

  link_t      link [CHAIN];
  logic [1:0] link_hold [CHAIN];
  logic [CHAIN-1:0] commanded;
  logic [3:0] lock_held [4];
  logic [3:0] pll_ready;
  logic [CHAIN-1:0] upstream_ready, upstream_commanded, trim_done;

  logic [7:0] trim_value;
  logic [5:0] target_c, applied_c;
  logic [1:0] target_d;
  logic [4:0] applied_d;
  logic [1:0] step_timer_c, step_timer_d;
  logic       stepping_c, stepping_d;
  logic       trim_write;

  logic [3:0] lock_expired;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      for (int n = 0; n < 4; n++) lock_held[n] <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (!lock[n]) lock_held[n] <= '0;
        else if (lock_held[n] != '1) lock_held[n] <= lock_held[n] + 1'b1;
      end
    end
  end

  // readiness runs down the chain in the same cycle, so a loss upstream can never release a pll behind it
  logic d_untrimmed;

  assign trim_done = {applied_d == 5'(target_d) && !stepping_d, applied_c == target_c && !stepping_c, 1'b1};

  assign pll_ready[PLL_A] = lock_held[PLL_A] == '1 && lock[PLL_A];
  assign pll_ready[PLL_C] = lock_held[PLL_C] == '1 && lock[PLL_C] && link[LINK_C] == L_LOCKED && pll_ready[PLL_A];
  assign pll_ready[PLL_D] = lock_held[PLL_D] == '1 && lock[PLL_D] && link[LINK_D] == L_LOCKED && pll_ready[PLL_C] &&
                            trim_done[LINK_D];
  assign pll_ready[PLL_B] = lock_held[PLL_B] == '1 && lock[PLL_B] && link[LINK_B] == L_LOCKED && pll_ready[PLL_D] &&
                            trim_done[LINK_B];

  // pll d is good apart from a new TRIM_C target, so what it pulls down behind it is commanded
  assign d_untrimmed = lock_held[PLL_D] == '1 && lock[PLL_D] && link[LINK_D] == L_LOCKED && pll_ready[PLL_C] &&
                       !trim_done[LINK_D];

  assign upstream_ready = {pll_ready[PLL_D], pll_ready[PLL_C], pll_ready[PLL_A]};
  assign upstream_commanded = {d_untrimmed || (commanded[LINK_D] && link[LINK_D] != L_LOCKED), 1'b0, 1'b0};

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      for (int k = 0; k < CHAIN; k++) begin
        link[k]      <= L_HOLD;
        link_hold[k] <= '0;
      end
      commanded <= '0;
    end else begin
      for (int k = 0; k < CHAIN; k++) begin
        case (link[k])
          L_HOLD: begin
            if (link_hold[k] != '1) link_hold[k] <= link_hold[k] + 1'b1;
            else if (upstream_ready[k] && trim_done[k]) link[k] <= L_WAIT;
          end
          L_WAIT: begin
            if (!upstream_ready[k] || !trim_done[k]) link[k] <= L_HOLD;
            else if (lock[link_pll(k)]) link[k] <= L_LOCKED;
            else if (lock_expired[link_pll(k)]) link[k] <= L_HOLD;
          end
          default: begin
            if (!lock[link_pll(k)] || !upstream_ready[k] || !trim_done[k]) link[k] <= L_HOLD;
          end
        endcase
        if (link[k] == L_LOCKED) commanded[k] <= 1'b0;
        if (link[k] != L_HOLD && (!lock[link_pll(k)] || !upstream_ready[k] || !trim_done[k])) begin
          link_hold[k] <= '0;
          commanded[k] <= lock[link_pll(k)] && (upstream_ready[k] ? !trim_done[k] : upstream_commanded[k]);
        end
      end
    end
  end

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) pll_rst <= '1;
    else begin
      pll_rst[PLL_A] <= 1'b0;
      pll_rst[PLL_C] <= link[LINK_C] == L_HOLD;
      pll_rst[PLL_D] <= link[LINK_D] == L_HOLD;
      pll_rst[PLL_B] <= link[LINK_B] == L_HOLD;
    end
  end

  // microsecond tick
  localparam int US_BITS = $clog2(US_CYCLES + 1);

  logic [US_BITS-1:0] tick_prescale;
  logic               us_tick;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) tick_prescale <= '0;
    else         tick_prescale <= us_tick ? '0 : tick_prescale + 1'b1;
  end

  assign us_tick = tick_prescale == US_BITS'(US_CYCLES - 1);

  // lock time-out
  // a released pll that has not locked within its time-out is reset and released again. the
  // time-out doubles with every consecutive failure and stays at 16 times LOCK_TIMEOUT once the
  // fault flag is set. pll a is never reset, so its time-out only counts and flags.
  logic [15:0] lock_timeout, timeout_base;
  logic [3:0]  retry_limit, failure_limit;
  logic [3:0]  lock_waiting, pll_fault, fault_set;
  logic [20:0] lock_wait_us [4];
  logic [3:0]  failures [4];
  logic [20:0] lock_limit_us [4];

  assign timeout_base  = lock_timeout < 16'd16 ? 16'd16 : lock_timeout;
  assign failure_limit = retry_limit == '0 ? 4'd1 : retry_limit;

  assign lock_waiting[PLL_A] = !lock[PLL_A];
  assign lock_waiting[PLL_C] = link[LINK_C] == L_WAIT;
  assign lock_waiting[PLL_D] = link[LINK_D] == L_WAIT;
  assign lock_waiting[PLL_B] = link[LINK_B] == L_WAIT;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      lock_limit_us[n] = failures[n] >= 4'd4 || pll_fault[n] ? {1'b0, timeout_base, 4'b0} :
                         21'(timeout_base) << failures[n];
      lock_expired[n]  = us_tick && lock_waiting[n] && lock_wait_us[n] >= lock_limit_us[n] - 1'b1;
      fault_set[n]     = lock_expired[n] && (n == PLL_A || 5'(failures[n]) + 5'd1 >= 5'(failure_limit));
    end
  end

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      for (int n = 0; n < 4; n++) begin
        lock_wait_us[n] <= '0;
        failures[n]     <= '0;
      end
      pll_fault <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (!lock_waiting[n])  lock_wait_us[n] <= '0;
        else if (us_tick)      lock_wait_us[n] <= lock_expired[n] ? '0 : lock_wait_us[n] + 1'b1;

        if (pll_ready[n])                             failures[n] <= '0;
        else if (lock_expired[n] && failures[n] != '1) failures[n] <= failures[n] + 1'b1;

        if (lock[n] && !pll_rst[n]) pll_fault[n] <= 1'b0;
        else if (fault_set[n])      pll_fault[n] <= 1'b1;
      end
    end
  end

  // step sequencers
  // a step is issued only while every pll behind the stepped output is held in reset, so no loop sees
  // its reference move. PHASESTEP is high for two cycles and low for two, and the step takes effect
  // on its falling edge.
  assign phase_select_c  = 2'b10;
  assign phase_select_d  = 2'b00;
  assign phase_direction = 1'b0;

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      applied_c    <= '0;
      stepping_c   <= 1'b0;
      step_timer_c <= '0;
      phase_step_c <= 1'b0;
    end else if (pll_rst[PLL_C]) begin
      applied_c    <= '0;
      stepping_c   <= 1'b0;
      step_timer_c <= '0;
      phase_step_c <= 1'b0;
    end else if (stepping_c) begin
      step_timer_c <= step_timer_c + 1'b1;
      if (step_timer_c == 2'd1) begin
        phase_step_c <= 1'b0;
        applied_c    <= applied_c == 6'd39 ? '0 : applied_c + 1'b1;
      end
      if (step_timer_c == 2'd2) stepping_c <= 1'b0;
    end else if (pll_ready[PLL_C] && pll_rst[PLL_D] && pll_rst[PLL_B] && applied_c != target_c) begin
      stepping_c   <= 1'b1;
      step_timer_c <= '0;
      phase_step_c <= 1'b1;
    end
  end

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      applied_d    <= '0;
      stepping_d   <= 1'b0;
      step_timer_d <= '0;
      phase_step_d <= 1'b0;
    end else if (pll_rst[PLL_D]) begin
      applied_d    <= '0;
      stepping_d   <= 1'b0;
      step_timer_d <= '0;
      phase_step_d <= 1'b0;
    end else if (stepping_d) begin
      step_timer_d <= step_timer_d + 1'b1;
      if (step_timer_d == 2'd1) begin
        phase_step_d <= 1'b0;
        applied_d    <= applied_d + 1'b1;
      end
      if (step_timer_d == 2'd2) stepping_d <= 1'b0;
    end else if (pll_ready[PLL_D] && pll_rst[PLL_B] && applied_d != 5'(target_d)) begin
      stepping_d   <= 1'b1;
      step_timer_d <= '0;
      phase_step_d <= 1'b1;
    end
  end

  // settings store
  // the store is kept out of block ram, because the shell bands beside the pads have no block ram row
  logic        entry_write, entry_clear;
  logic [5:0]  entry_write_index;
  logic [31:0] entry_write_data;
  (* ram_style = "distributed" *) logic [31:0] store [64];
  logic [63:0] store_valid;
  logic [31:0] store_read;
  logic [5:0]  replay_index;

  logic        cfg_empty;
  logic [47:0] cfg_entry;

  // with one host request outstanding the fifo never holds more than one copy, so full is not used
  /* verilator lint_off PINCONNECTEMPTY */
  ets_async_fifo #(.WIDTH(48), .DEPTH_BITS(2)) cfg_fifo (
    .wr_clk(usb_clk), .wr_rst(usb_rst), .wr_en(cfg_valid), .wr_data({cfg_addr, cfg_data}),
    .wr_full(),
    .rd_clk(ref_clk), .rd_rst(ref_rst), .rd_en(!cfg_empty), .rd_data(cfg_entry),
    .rd_empty(cfg_empty)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  function automatic logic stored_address(input logic [15:0] addr);
    return (addr[15:4] == 12'h001 && addr[3:0] != 4'h6 && addr[3:0] != 4'h7) ||
           (addr[15:4] == 12'h010 && (addr[3:0] <= 4'h4 || addr[3])) ||
           addr == 16'h0127 ||
           (addr[15:4] == 12'h003 && addr[3:0] <= 4'h4);
  endfunction

  // entries 0 to 31 as in the first release, the training words from 32
  function automatic logic [5:0] store_index(input logic [15:0] addr);
    return addr[15:4] == 12'h003 ? {3'b100, addr[2:0]} : {1'b0, addr[8], addr[3:0]};
  endfunction

  logic timeout_write, retry_write, cal_trim_write, cal_trim_change;

  assign entry_write       = !cfg_empty && stored_address(cfg_entry[47:32]);
  assign entry_clear       = !cfg_empty && cfg_entry[47:32] == 16'h0002;
  assign trim_write        = !cfg_empty && cfg_entry[47:32] == 16'h0004;
  assign timeout_write     = !cfg_empty && cfg_entry[47:32] == 16'h0009;
  assign retry_write       = !cfg_empty && cfg_entry[47:32] == 16'h000A;

  assign entry_write_index = store_index(cfg_entry[47:32]);
  assign entry_write_data  = cfg_entry[31:0];

  // host writes to the calibration engine
  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      host_write_valid <= 1'b0;
      host_write_addr  <= '0;
      host_write_data  <= '0;
    end else begin
      host_write_valid <= !cfg_empty;
      host_write_addr  <= cfg_entry[47:32];
      host_write_data  <= cfg_entry[31:0];
    end
  end

  // trim register
  // CLOCK_TRIM is cleared only at configuration. TRIM_C values of 40 to 63 act as the value less 40.
  // a host write in the same cycle as an engine retrim wins, because it also stops the engine.
  function automatic logic [5:0] fold_c(input logic [5:0] value);
    return value >= 6'd40 ? value - 6'd40 : value;
  endfunction

  assign cal_trim_write  = cal_trim_valid && !trim_write;
  assign cal_trim_change = cal_trim_write &&
                           (fold_c(cal_trim_value[5:0]) != target_c || cal_trim_value[7:6] != target_d);

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) trim_value <= '0;
    else if (trim_write) trim_value <= {cfg_entry[9:8], cfg_entry[5:0]};
    else if (cal_trim_write) trim_value <= cal_trim_value;
  end

  assign target_c = fold_c(trim_value[5:0]);
  assign target_d = trim_value[7:6];

  logic [7:0] index_sum;

  assign index_sum = 8'({target_c, 2'b00}) + 8'({target_d, 2'b00}) + 8'(target_d);

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) trim_index <= '0;
    else         trim_index <= index_sum >= 8'd160 ? index_sum - 8'd160 : index_sum;
  end

  // lock time-out registers, kept like CLOCK_TRIM
  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      lock_timeout <= 16'd1000;
      retry_limit  <= 4'd4;
    end else begin
      if (timeout_write) lock_timeout <= cfg_entry[15:0];
      if (retry_write)   retry_limit  <= cfg_entry[3:0];
    end
  end

  always_ff @(posedge ref_clk) begin
    if (entry_write) store[entry_write_index] <= entry_write_data;
    store_read <= store[replay_index];
  end

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) store_valid <= '0;
    else if (entry_write) store_valid[entry_write_index] <= 1'b1;
  end

  // recovery sequence
  typedef enum logic [2:0] {
    S_DOWN, S_SETTLE, S_RELEASE, S_REPLAY, S_TRAIN, S_RUN
  } state_t;

  typedef enum logic [2:0] {H_IDLE, H_READ, H_SEND, H_DRAIN, H_RETRY} handoff_t;

  localparam int RELEASE_CYCLES  = 64;
  localparam int HANDOFF_TIMEOUT = 255;
  localparam int RETRIES         = 7;
  localparam int RESTORE_GUARD   = 8;

  state_t      state;
  handoff_t    handoff;
  logic [$clog2(LOCK_SETTLE_CYCLES+2)-1:0] settle_count;
  logic [6:0]  release_count;
  logic [7:0]  handoff_timer;
  logic        replay_go, replay_done_ref, replay_failed_ref;
  logic [4:0]  attempts;
  logic        replay_failed;
  logic [15:0] replay_addr;
  logic        capture_group_rst, core_group_rst;
  logic        up_once, halt, recovery_bringup;
  logic [3:0]  lock_before;
  logic        bit_present_before, frame_lock_before;
  logic [9:0]  sticky;
  logic [15:0] recoveries, recovery_us, recovery_timer;
  logic [US_BITS-1:0] us_prescale;
  logic [2:0]  restore_count;
  logic        retrim_quiet;

  logic        locks_good, capture_bad, core_bad, outside_reset, leave, real_loss, release_halt, reported;
  logic [3:0]  lock_fall;
  logic        bit_fall, frame_fall, usb_fall;
  logic [9:0]  sticky_next;

  assign capture_bad = !lock[PLL_A] || !lock[PLL_B] || !lock[PLL_D] || !bit_present;
  assign core_bad    = !lock[PLL_C];
  assign locks_good  = !capture_bad && !core_bad;
  assign frame_fall  = state == S_RUN && frame_lock_before && !frame_lock_ref;
  assign leave       = state != S_DOWN && (capture_bad || core_bad || frame_fall || outside_reset);

  // a domain reset that this unit did not request also loses settings, so it is handled as a loss
  assign outside_reset = (state == S_REPLAY || state == S_TRAIN || state == S_RUN) &&
                         (core_rst_ref || cap_rst_ref);

  assign lock_fall = lock_before & ~lock;

  // a lock that falls because a retrim holds its pll in reset is not a loss
  logic [3:0] commanded_pll;

  assign commanded_pll[PLL_A] = 1'b0;
  assign commanded_pll[PLL_C] = commanded[LINK_C];
  assign commanded_pll[PLL_D] = commanded[LINK_D];
  assign commanded_pll[PLL_B] = commanded[LINK_B];
  assign bit_fall  = bit_present_before && !bit_present;
  assign usb_fall  = usb_present_before && !usb_present;

  // the halt waits for the engine's table restore, which must be raised within the guard cycles, and
  // for the group phase of the present pll b lock
  assign release_halt = state == S_TRAIN && trained_ref && frame_lock_ref && group_phase_ref &&
                        !cal_restore_busy && restore_count == 3'(RESTORE_GUARD - 1);

  // an engine retrim re-arms like a CLOCK_TRIM write but is not reported as a recovery, unless a
  // real loss or a host trim write joins it before the halt is released
  assign real_loss = (lock_fall & ~commanded_pll) != '0 || bit_fall || frame_fall || outside_reset || core_bad;
  assign reported  = up_once && !retrim_quiet;

  always_comb begin
    sticky_next = sticky;
    if (entry_clear) sticky_next = sticky_next & ~entry_write_data[9:0];
    if (up_once) begin
      sticky_next[3:0] = sticky_next[3:0] | (lock_fall & ~commanded_pll);
      if (bit_fall)   sticky_next[4] = 1'b1;
      if (frame_fall) sticky_next[5] = 1'b1;
      if (usb_fall)   sticky_next[6] = 1'b1;
    end
    if (latency_pulse) sticky_next[8] = 1'b1;
    if (release_halt && reported) sticky_next[7] = 1'b1;
    if (fault_set != '0) sticky_next[9] = 1'b1;
  end

  function automatic logic [15:0] replay_address(input logic [5:0] index);
    // index 23 is free among the core settings and holds MASK_CONTROL
    if (index[5]) return {13'h0006, index[2:0]};
    return index == 6'd23 ? 16'h0127 : index[4] ? {12'h010, index[3:0]} : {12'h001, index[3:0]};
  endfunction

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      state              <= S_DOWN;
      handoff            <= H_IDLE;
      settle_count       <= '0;
      release_count      <= '0;
      handoff_timer      <= '0;
      replay_index       <= '0;
      replay_go          <= 1'b0;
      replay_addr        <= '0;
      attempts           <= '0;
      replay_failed      <= 1'b0;
      capture_group_rst  <= 1'b1;
      core_group_rst     <= 1'b1;
      up_once            <= 1'b0;
      recovery_bringup   <= 1'b0;
      halt               <= 1'b1;
      lock_before        <= '0;
      bit_present_before <= 1'b0;
      frame_lock_before  <= 1'b0;
      sticky             <= '0;
      recoveries         <= '0;
      recovery_us        <= '0;
      recovery_timer     <= '0;
      us_prescale        <= '0;
      restore_count      <= '0;
      retrim_quiet       <= 1'b0;
    end else begin
      lock_before        <= lock;
      bit_present_before <= bit_present;
      frame_lock_before  <= frame_lock_ref;

      sticky             <= sticky_next;

      // recovery time in microseconds
      if (us_prescale == US_BITS'(US_CYCLES - 1)) begin
        us_prescale <= '0;
        if (recovery_timer != '1) recovery_timer <= recovery_timer + 1'b1;
      end else begin
        us_prescale <= us_prescale + 1'b1;
      end

      if (trim_write || real_loss || release_halt) retrim_quiet <= 1'b0;
      else if (cal_trim_change && state == S_RUN)  retrim_quiet <= 1'b1;

      if (capture_bad || frame_fall) capture_group_rst <= 1'b1;
      if (core_bad)                  core_group_rst    <= 1'b1;

      if (leave) begin
        halt      <= 1'b1;
        state     <= S_DOWN;
        handoff   <= H_IDLE;
        replay_go <= 1'b0;
      end else begin
        case (state)
          S_DOWN: begin
            settle_count <= '0;
            if (locks_good) begin
              state            <= S_SETTLE;
              recovery_bringup <= reported;
              recovery_timer <= '0;
              us_prescale    <= '0;
            end
          end

          S_SETTLE: begin
            settle_count <= settle_count + 1'b1;
            if (32'(settle_count) >= LOCK_SETTLE_CYCLES - 1) begin
              capture_group_rst <= 1'b0;
              core_group_rst    <= 1'b0;
              release_count     <= '0;
              state             <= S_RELEASE;
            end
          end

          // the wait also covers copies of host writes still crossing towards the store, and it
          // restarts while a domain reset from outside this unit is still held
          S_RELEASE: begin
            release_count <= core_rst_ref || cap_rst_ref ? '0 : release_count + 1'b1;
            if (release_count == 7'(RELEASE_CYCLES - 1)) begin
              replay_index <= '0;
              attempts     <= '0;
              handoff      <= H_READ;
              state        <= S_REPLAY;
            end
          end

          S_REPLAY: begin
            case (handoff)
              H_READ: handoff <= H_SEND;

              H_SEND: begin
                if (!store_valid[replay_index]) begin
                  handoff <= H_DRAIN;
                end else if (!replay_go) begin
                  replay_go     <= 1'b1;
                  replay_addr   <= replay_address(replay_index);
                  handoff_timer <= '0;
                end else begin
                  handoff_timer <= handoff_timer + 1'b1;
                  if (replay_done_ref || handoff_timer == 8'(HANDOFF_TIMEOUT)) begin
                    replay_failed <= !replay_done_ref || replay_failed_ref;
                    replay_go     <= 1'b0;
                    handoff_timer <= '0;
                    handoff       <= H_DRAIN;
                  end
                end
              end

              // a unit still busy after its reset refuses the write, so it is tried again later
              H_DRAIN: begin
                handoff_timer <= handoff_timer + 1'b1;
                if (!replay_done_ref || handoff_timer == 8'(HANDOFF_TIMEOUT)) begin
                  handoff_timer <= '0;
                  if (store_valid[replay_index] && replay_failed && attempts != 5'(RETRIES)) begin
                    attempts <= attempts + 1'b1;
                    handoff  <= H_RETRY;
                  end else if (replay_index == 6'd63) begin
                    handoff       <= H_IDLE;
                    restore_count <= '0;
                    state         <= S_TRAIN;
                  end else begin
                    replay_index <= replay_index + 1'b1;
                    attempts     <= '0;
                    handoff      <= H_READ;
                  end
                end
              end

              H_RETRY: begin
                handoff_timer <= handoff_timer + 1'b1;
                if (handoff_timer == 8'(HANDOFF_TIMEOUT)) begin
                  handoff_timer <= '0;
                  handoff       <= H_SEND;
                end
              end

              default: handoff <= H_IDLE;
            endcase
          end

          S_TRAIN: begin
            if (restore_count != 3'(RESTORE_GUARD - 1)) restore_count <= restore_count + 1'b1;
            if (release_halt) begin
              halt  <= 1'b0;
              state <= S_RUN;
              if (reported) begin
                recoveries  <= recoveries + 16'(recoveries != '1);
                recovery_us <= recovery_timer;
              end
              up_once <= 1'b1;
            end
          end

          S_RUN: ;

          default: state <= S_DOWN;
        endcase
      end
    end
  end

  // domain resets, asserted a ref_clk cycle after their request and released in their own clock. the
  // capture and core requests are registered, because their synchronizers sit across the die in the
  // capture, receiver and core bands, and behind the power-on compare and the OR their reset paths
  // took 6.388 ns against the bit_clk period (designated run of the one-hot receiver state). the
  // initial values hold them asserted from power-up, as the power-on reset does
  /* verilator lint_off PROCASSINIT */
  logic cap_request = 1'b1, core_request = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic usb_request;

  always_ff @(posedge ref_clk) begin
    cap_request  <= ref_rst || capture_group_rst;
    core_request <= ref_rst || core_group_rst;
  end

  assign usb_request  = ref_rst || !usb_present || !usb_present_before;

  ets_reset_sync reset_cap   (.clk(cap_clk),   .rst_in(cap_request),  .rst_out(cap_rst));
  ets_reset_sync reset_bit   (.clk(bit_clk),   .rst_in(cap_request),  .rst_out(bit_rst));
  ets_reset_sync reset_core  (.clk(core_clk),  .rst_in(core_request), .rst_out(core_rst));
  ets_reset_sync reset_sdram (.clk(sdram_clk), .rst_in(core_request), .rst_out(sdram_rst));
  ets_reset_sync reset_usb   (.clk(usb_clk),   .rst_in(usb_request),  .rst_out(usb_rst));

  // replay hand-off to core_clk, level request and level answer
  logic replay_go_core, replay_active_ref, replay_busy, replay_answered, replay_done, replay_error;
  logic halt_core, halt_core_before;

  assign replay_active_ref = state == S_RELEASE || state == S_REPLAY;

  ets_sync #(.WIDTH(2)) sync_replay (
    .clk(core_clk), .rst(core_rst), .d({replay_go, replay_active_ref}), .q({replay_go_core, rp_active})
  );
  ets_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sync_halt (
    .clk(core_clk), .rst(core_rst), .d(halt), .q(halt_core)
  );

  // a bring-up after a loss, as opposed to the one after power-on; it changes only when a
  // bring-up starts, long before the halt is released, so it is settled at the re-arm
  ets_sync #(.WIDTH(1)) sync_recovery (
    .clk(core_clk), .rst(core_rst), .d(recovery_bringup), .q(acq_recovery)
  );
  ets_sync #(.WIDTH(2)) sync_replay_done (
    .clk(ref_clk), .rst(ref_rst), .d({replay_done, replay_error}), .q({replay_done_ref, replay_failed_ref})
  );

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rp_req           <= 1'b0;
      rp_addr          <= '0;
      rp_wdata         <= '0;
      replay_busy      <= 1'b0;
      replay_answered  <= 1'b0;
      replay_done      <= 1'b0;
      replay_error     <= 1'b0;
      halt_core_before <= 1'b1;
      acq_rearm        <= 1'b0;
    end else begin
      rp_req <= 1'b0;
      if (!replay_go_core) begin
        replay_done <= 1'b0;
      end else if (!replay_busy && !replay_answered && !replay_done) begin
        rp_req      <= 1'b1;
        rp_addr     <= replay_addr;
        rp_wdata    <= store_read;
        replay_busy <= 1'b1;
      end
      // the error flag settles one cycle ahead of done, so the two never cross apart
      replay_answered <= replay_busy && rp_ack;
      if (replay_busy && rp_ack) begin
        replay_busy  <= 1'b0;
        replay_error <= rp_error;
      end
      if (replay_answered) replay_done <= 1'b1;

      halt_core_before <= halt_core;
      acq_rearm        <= halt_core_before && !halt_core;
    end
  end

  assign acq_halt = halt_core;

  // health registers to usb_clk as one coherent snapshot
  localparam int SNAPSHOT_BITS = 192 + 20 + 4 + 16 + 16 + 32 + 10 + 13;

  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic        snapshot_toggle, snapshot_seen_ref, snapshot_toggle_usb, snapshot_seen;
  logic [12:0] status;
  logic [15:0] trim_status;
  logic [19:0] fault_status;
  logic        trim_busy;

  assign trim_busy    = applied_c != target_c || applied_d != 5'(target_d) || |commanded;
  assign trim_status  = {applied_d[1:0], applied_c, trim_value};
  assign fault_status = {failures[PLL_D], failures[PLL_C], failures[PLL_B], failures[PLL_A], pll_fault};
  assign status       = {pll_fault != '0, trim_busy, sdram_ready_ref, cap_rst_ref, core_rst_ref,
                    state != S_DOWN && state != S_RUN, halt,
                    frame_lock_ref, bit_present, lock[PLL_D], lock[PLL_C], lock[PLL_B], lock[PLL_A]};

  // engine hand-shake levels
  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) acq_up <= 1'b0;
    else         acq_up <= state == S_RUN && !trim_busy && !leave;
  end

  assign restore_window = state == S_TRAIN;

  ets_sync sync_snapshot_seen (.clk(ref_clk), .rst(ref_rst), .d(snapshot_seen), .q(snapshot_seen_ref));
  ets_sync sync_snapshot_toggle (.clk(usb_clk), .rst(usb_rst), .d(snapshot_toggle), .q(snapshot_toggle_usb));

  always_ff @(posedge ref_clk or posedge ref_rst) begin
    if (ref_rst) begin
      snapshot        <= '0;
      snapshot_toggle <= 1'b0;
    end else if (snapshot_seen_ref == snapshot_toggle) begin
      snapshot        <= {cal_regs, fault_status, retry_limit, lock_timeout, trim_status,
                          recovery_us, recoveries, sticky, status};
      snapshot_toggle <= !snapshot_toggle;
    end
  end

  logic [15:0] trim_usb, timeout_usb;
  logic [3:0]  retry_usb;
  logic [19:0] fault_usb;

  always_ff @(posedge usb_clk or posedge usb_rst) begin
    if (usb_rst) begin
      snapshot_seen <= 1'b0;
      health_status <= '0;
      health_sticky <= '0;
      health_count  <= '0;
      trim_usb      <= '0;
      timeout_usb   <= '0;
      retry_usb     <= '0;
      fault_usb     <= '0;
      health_cal    <= '0;
    end else if (snapshot_toggle_usb != snapshot_seen) begin
      snapshot_seen <= snapshot_toggle_usb;
      {health_cal, fault_usb, retry_usb, timeout_usb, trim_usb, health_count, health_sticky,
       health_status} <= snapshot;
    end
  end

  assign health_trim         = {6'b0, trim_usb[15:14], 2'b0, trim_usb[13:8], 6'b0, trim_usb[7:6], 2'b0,
                                trim_usb[5:0]};
  assign health_lock_timeout = {16'b0, timeout_usb};
  assign health_retry_limit  = {28'b0, retry_usb};
  assign health_pll_fault    = {fault_usb[19:4], 12'b0, fault_usb[3:0]};

  assign fault = |sticky;

endmodule
