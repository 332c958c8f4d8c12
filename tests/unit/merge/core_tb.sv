`timescale 1ns / 1ps

module core_tb;
  import ets_pkg::*;
  import ets_variant_pkg::*;

  localparam int LOG_COLUMNS = 7;
  localparam int TRIGGERS    = 4;
  localparam int FRAMES      = 3;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  always #6.25 core_clk = ~core_clk;

  logic                  smp_valid;
  logic [STAMP_BITS-1:0] smp_stamp;
  logic [SMP_BITS-1:0]   smp_data;
  logic                  evt_valid, evt_source;
  logic [STAMP_BITS-1:0] evt_coarse;
  logic [FINE_BITS-1:0]  evt_fine;
  logic [CODE_BITS-1:0]  evt_code;
  logic                  creg_req, creg_write, creg_ack, creg_error;
  logic [7:0]            creg_addr;
  logic [31:0]           creg_wdata, creg_rdata;
  logic                  frm_valid, frm_ready, frm_last, frm_abort;
  logic [15:0]           frm_data;
  logic                  acq_halt, acq_rearm, acq_running, acq_run;
  logic                  acq_recovery = 1'b1;
  logic [15:0]           cal_id;
  logic [GEN_BITS-1:0]   evt_gen, cal_next_gen;
  logic                  cal_hold, acq_open, acq_held;

  ets_core dut (.*);

  // table generations as the trigger unit keeps them, a shadow is loaded at acq_open
  logic [GEN_BITS-1:0] table_gen = '0;
  logic [GEN_BITS-1:0] shadow_gen = '0;
  logic                shadow_armed = 1'b0;

  assign cal_next_gen = shadow_armed ? shadow_gen : table_gen;

  always @(posedge core_clk) begin
    if (acq_open && shadow_armed) begin
      table_gen    <= shadow_gen;
      shadow_armed <= 1'b0;
    end
  end

  int  opens = 0;
  always @(posedge core_clk) if (acq_open) opens++;

  // time of the last frame word taken and of every rise of acq_held
  longint cycle_now = 0;
  longint last_word_cycle = -1;
  longint held_rise_cycle = -1;
  logic   held_q = 1'b0;
  always @(posedge core_clk) begin
    cycle_now++;
    held_q <= acq_held;
    if (acq_held && !held_q) held_rise_cycle = cycle_now;
    if (frm_valid && frm_ready && frm_last) last_word_cycle = cycle_now;
  end

  // every channel carries its own constant sample value
  function automatic int channel_value(int c);
    return 100 + 1000 * c;
  endfunction

  always_comb begin
    for (int a = 0; a < ADCS; a++)
      for (int l = 0; l < ADC_LANES; l++)
        smp_data[(2 * a + l) * SAMPLE_BITS +: SAMPLE_BITS] = 12'(channel_value(a / ADCS_PER_CHANNEL));
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) smp_stamp <= 40'd1000;
    else smp_stamp <= smp_stamp + 40'd2;
  end
  assign smp_valid = !core_rst;

  always @(posedge core_clk) frm_ready <= ($urandom % 100) < 70;

  // frames as they leave the core
  logic [15:0] words [$];
  int          frames_seen = 0;
  int          aborts_seen = 0;
  int          errors = 0;
  logic [15:0] frame_generations [$];

  always @(posedge core_clk) begin
    if (frm_abort) aborts_seen++;
    if (frm_valid && frm_ready) begin
      words.push_back(frm_data);
      if (frm_last) begin
        check_frame();
        words.delete();
        frames_seen++;
      end
    end
  end

  task automatic check_frame();
    int payload, filled;
    logic [15:0] sum;
    payload = 3 * CHANNELS * (1 << LOG_COLUMNS);
    if (words.size() != payload + HEADER_WORDS) begin
      errors++;
      $display("frame %0d has %0d words, expected %0d", frames_seen, words.size(), payload + HEADER_WORDS);
      return;
    end
    sum = 0;
    for (int i = 0; i < payload + HEADER_WORDS - 1; i++) sum += words[i];
    filled = 0;
    for (int n = 0; n < (1 << LOG_COLUMNS); n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic [15:0] low, high, mean;
        low  = words[3 * (n * CHANNELS + c)];
        high = words[3 * (n * CHANNELS + c) + 1];
        mean = words[3 * (n * CHANNELS + c) + 2];
        if (low[15]) begin
          if (low != 16'h8000 || high != 0 || mean != 0) begin
            errors++;
            $display("empty column %0d channel %0d: %h %h %h", n, c, low, high, mean);
          end
        end else begin
          filled++;
          if (low != 16'(channel_value(c)) || high != 16'(channel_value(c)) || mean != 16'(16 * channel_value(c))) begin
            errors++;
            if (errors < 10) $display("column %0d channel %0d: %h %h %h", n, c, low, high, mean);
          end
        end
      end
    end
    if (words[payload] != FRAME_MAGIC || words[payload + 1] != {4'd1, 4'(VARIANT), 4'(CHANNELS), 4'(LOG_COLUMNS)} ||
        words[payload + 2] != 16'(frames_seen) || words[payload + 3] != 0 ||
        words[payload + 4] != 16'(TRIGGERS) || words[payload + 7] != cal_id ||
        words[payload + 12] != 16'(1 << LOG_COLUMNS) || words[payload + 14][15:8] != 0 ||
        words[payload + 15] != sum) begin
      errors++;
      $display("frame %0d header:", frames_seen);
      for (int h = 0; h < HEADER_WORDS; h++) $display("  %0d %h", h, words[payload + h]);
    end
    if (filled == 0) begin
      errors++;
      $display("frame %0d holds no filled column", frames_seen);
    end
    frame_generations.push_back(words[payload + 14]);
    $display("frame %0d: %0d words, %0d filled columns, generation %0d, checksum %h", frames_seen, words.size(),
             filled, words[payload + 14], sum);
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
    @(negedge core_clk);
    creg_req   = 1'b1;
    creg_write = 1'b1;
    creg_addr  = addr;
    creg_wdata = data;
    @(negedge core_clk);
    creg_req = 1'b0;
    while (!creg_ack) @(negedge core_clk);
    if (creg_error) begin
      errors++;
      $display("write %h refused", addr);
    end
  endtask

  task automatic trigger(input logic [FINE_BITS-1:0] fine, input bit stale = 1'b0);
    @(negedge core_clk);
    evt_valid  = 1'b1;
    evt_coarse = smp_stamp + 40'd7;
    evt_fine   = fine;
    evt_gen    = stale ? table_gen - 1'b1 : table_gen;
    @(negedge core_clk);
    evt_valid = 1'b0;
  endtask

  task automatic wait_frame(input int target);
    int cycles;
    cycles = 0;
    while (frames_seen < target && cycles < 400) begin
      trigger(8'($urandom));
      repeat (WINDOW_CYCLES + 400) @(posedge core_clk);
      cycles++;
    end
    if (frames_seen < target) begin
      errors++;
      $display("%0d frames of %0d", frames_seen, target);
    end
  endtask

  // one trigger in the active buffer and no merge or frame in progress
  task automatic fill_quietly();
    while (dut.buffer_triggers == 0) begin
      trigger(8'($urandom));
      repeat (WINDOW_CYCLES + 400) @(posedge core_clk);
    end
    while (dut.merging || dut.merge_request || frm_valid) @(posedge core_clk);
  endtask

  // a shadow armed while a buffer fills is loaded at the next acq_open, the closing frame keeps the old
  // generation, the next one carries the new, and an event timed with the old table is declined
  task automatic generations();
    int first;
    logic [31:0] declined_before;
    logic [15:0] accepted_before;
    fill_quietly();
    first = frames_seen;
    @(negedge core_clk);
    shadow_gen   = table_gen + 8'd37;
    shadow_armed = 1'b1;
    wait_frame(first + 1);
    if (shadow_armed || table_gen != shadow_gen) begin
      errors++;
      $display("shadow not loaded at the swap");
    end
    repeat (20) @(posedge core_clk);
    declined_before = dut.declined_total;
    accepted_before = dut.buffer_triggers;
    trigger(8'($urandom), 1'b1);
    repeat (WINDOW_CYCLES + 400) @(posedge core_clk);
    if (dut.declined_total != declined_before + 1 || dut.buffer_triggers != accepted_before) begin
      errors++;
      $display("event of the old generation not declined: declined %0d to %0d, buffer %0d to %0d",
               declined_before, dut.declined_total, accepted_before, dut.buffer_triggers);
    end
    wait_frame(first + 2);
    if (frame_generations.size() < first + 2 || frame_generations[first] != 16'(shadow_gen - 8'd37) ||
        frame_generations[first + 1] != 16'(shadow_gen)) begin
      errors++;
      $display("frames %0d and %0d carry generations %0d and %0d, expected %0d and %0d", first, first + 1,
               frame_generations[first], frame_generations[first + 1], shadow_gen - 8'd37, shadow_gen);
    end
  endtask

  // hold raised while a buffer fills: it starts at the swap, and acq_held rises after the closed
  // buffer's last frame word is taken, with every event declined until the hold is lowered
  task automatic hold_at_swap();
    int first;
    logic [31:0] declined_before;
    first = frames_seen;
    fill_quietly();
    @(negedge core_clk);
    cal_hold = 1'b1;
    held_rise_cycle = -1;
    repeat (50) @(posedge core_clk);
    if (acq_held) begin
      errors++;
      $display("acq_held with a buffer still filling");
    end
    declined_before = dut.declined_total;
    for (int n = 0; n < 40 && held_rise_cycle < 0; n++) begin
      trigger(8'($urandom));
      repeat (WINDOW_CYCLES + 400) @(posedge core_clk);
    end
    if (held_rise_cycle < 0 || frames_seen != first + 1) begin
      errors++;
      $display("no hold after the swap: acq_held %b, %0d frames", acq_held, frames_seen - first);
    end else if (held_rise_cycle <= last_word_cycle || held_rise_cycle > last_word_cycle + 8) begin
      errors++;
      $display("acq_held rose in cycle %0d, the last frame word was taken in cycle %0d", held_rise_cycle,
               last_word_cycle);
    end
    declined_before = dut.declined_total;
    for (int n = 0; n < 6; n++) begin
      trigger(8'($urandom));
      repeat (WINDOW_CYCLES + 400) @(posedge core_clk);
    end
    if (dut.declined_total != declined_before + 6 || dut.buffer_triggers != 0 || !acq_held ||
        frames_seen != first + 1) begin
      errors++;
      $display("in hold: %0d of 6 declined, buffer %0d, acq_held %b, %0d frames",
               dut.declined_total - declined_before, dut.buffer_triggers, acq_held, frames_seen - first);
    end
    @(negedge core_clk);
    cal_hold = 1'b0;
    repeat (3) @(posedge core_clk);
    if (acq_held) begin
      errors++;
      $display("acq_held stays after the hold is lowered");
    end
    wait_frame(first + 2);
  endtask

  // hold raised with the active buffer empty and no merge: at once, and a rearm ends it until the next
  // acq_open, which takes the hold again
  task automatic hold_when_idle();
    int opens_before;
    // a buffer that has just swapped drains its windows, and then merges, before the core is idle
    for (int pass = 0; pass < 2; pass++) begin
      wait (!dut.merging && !dut.merge_request && !frm_valid && dut.buffer_triggers == 0);
      repeat (3000) @(posedge core_clk);
    end
    @(negedge core_clk);
    cal_hold = 1'b1;
    held_rise_cycle = -1;
    repeat (4) @(posedge core_clk);
    if (!acq_held) begin
      errors++;
      $display("no hold with the active buffer empty: triggers %0d state %b merging %b request %b idle %b",
               dut.buffer_triggers, dut.acquire.sequencer.state, dut.merging, dut.merge_request, dut.frame_idle);
    end
    opens_before = opens;
    @(negedge core_clk);
    acq_rearm = 1'b1;
    @(negedge core_clk);
    acq_rearm = 1'b0;
    repeat (2) @(posedge core_clk);
    if (acq_held) begin
      errors++;
      $display("acq_held stays after acq_rearm");
    end
    held_rise_cycle = -1;
    repeat (3000) @(posedge core_clk);
    if (opens != opens_before + 1 || !acq_held || held_rise_cycle < 0) begin
      errors++;
      $display("after the rearm: %0d acq_open, acq_held %b", opens - opens_before, acq_held);
    end
    @(negedge core_clk);
    cal_hold = 1'b0;
    wait_frame(frames_seen + 1);
  endtask

  initial begin
    int cycles;
    creg_req = 1'b0;
    creg_write = 1'b0;
    creg_addr = '0;
    creg_wdata = '0;
    evt_valid = 1'b0;
    evt_source = 1'b0;
    evt_coarse = '0;
    evt_fine = '0;
    evt_code = '0;
    evt_gen = '0;
    cal_hold = 1'b0;
    acq_halt = 1'b0;
    acq_rearm = 1'b0;
    cal_id = 16'h0c1d;
    repeat (8) @(posedge core_clk);
    core_rst <= 1'b0;

    write_register(8'h04, LOG_COLUMNS);
    write_register(8'h01, TRIGGERS);
    write_register(8'h02, 0);
    write_register(8'h03, 0);
    write_register(8'h00, 1);
    repeat (1200) @(posedge core_clk);

    // a trigger that meets a closed buffer waiting for its swap is declined, so keep triggering
    cycles = 0;
    while (frames_seen < FRAMES && cycles < 400) begin
      trigger(8'($urandom));
      repeat (WINDOW_CYCLES + 400) @(posedge core_clk);
      cycles++;
    end
    if (frames_seen != FRAMES) begin
      errors++;
      $display("%0d frames of %0d", frames_seen, FRAMES);
    end
    if (aborts_seen != 0) begin
      errors++;
      $display("%0d aborts", aborts_seen);
    end

    // halt in the middle of a frame, then rearm and send one more
    cycles = 0;
    while (!frm_valid && cycles < 400) begin
      trigger(8'($urandom));
      for (int i = 0; i < WINDOW_CYCLES + 400 && !frm_valid; i++) @(posedge core_clk);
      cycles++;
    end
    repeat (100) @(posedge core_clk);
    acq_halt <= 1'b1;
    repeat (200) @(posedge core_clk);
    acq_halt <= 1'b0;
    @(posedge core_clk);
    acq_rearm <= 1'b1;
    @(posedge core_clk);
    acq_rearm <= 1'b0;
    if (aborts_seen != 1 || frames_seen != FRAMES) begin
      errors++;
      $display("%0d aborts and %0d frames after the halt", aborts_seen, frames_seen);
    end
    words.delete();
    cycles = 0;
    while (frames_seen < FRAMES + 1 && cycles < 400) begin
      trigger(8'($urandom));
      repeat (WINDOW_CYCLES + 400) @(posedge core_clk);
      cycles++;
    end
    if (frames_seen != FRAMES + 1) begin
      errors++;
      $display("no frame after the rearm");
    end

    generations();
    hold_at_swap();
    hold_when_idle();

    if (errors == 0) $display("PASS core_tb");
    else $display("FAIL core_tb: %0d errors", errors);
    $finish;
  end

endmodule
