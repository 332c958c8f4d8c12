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
  logic                  acq_halt, acq_rearm, acq_running;
  logic                  acq_recovery = 1'b1;
  logic [15:0]           cal_id;

  ets_core dut (.*);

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
        words[payload + 12] != 16'(1 << LOG_COLUMNS) || words[payload + 15] != sum) begin
      errors++;
      $display("frame %0d header:", frames_seen);
      for (int h = 0; h < HEADER_WORDS; h++) $display("  %0d %h", h, words[payload + h]);
    end
    if (filled == 0) begin
      errors++;
      $display("frame %0d holds no filled column", frames_seen);
    end
    $display("frame %0d: %0d words, %0d filled columns, checksum %h", frames_seen, words.size(), filled, sum);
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

  task automatic trigger(input logic [FINE_BITS-1:0] fine);
    @(negedge core_clk);
    evt_valid  = 1'b1;
    evt_coarse = smp_stamp + 40'd7;
    evt_fine   = fine;
    @(negedge core_clk);
    evt_valid = 1'b0;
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

    if (errors == 0) $display("PASS core_tb");
    else $display("FAIL core_tb: %0d errors", errors);
    $finish;
  end

endmodule
