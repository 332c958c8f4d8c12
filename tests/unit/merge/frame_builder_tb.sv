`timescale 1ns / 1ps

module frame_builder_tb;
  import ets_pkg::*;
  import ets_variant_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  logic                                  start, discard, halt, busy;
  logic [3:0]                            columns;
  merge_info_t                           info;
  logic [10:0]                           pretrigger;
  logic [15:0]                           cal_id;
  logic [15:0]                           mask_failures = '0;
  logic [31:0]                           frame_sequence;
  logic [CHANNELS-1:0]                   col_valid, col_ready, col_empty;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0]  col_min, col_max;
  logic [CHANNELS-1:0][15:0]             col_mean;
  logic                                  frm_valid, frm_ready, frm_last, frm_abort;
  logic [15:0]                           frm_data;

  ets_frame_builder dut (.*);

  // column sources, column n of channel c is a function of n and c
  int next_column [CHANNELS];
  int total_columns;
  int valid_percent, ready_percent;

  function automatic logic [40:0] column_of(int n, int c);
    logic [40:0] value;
    value[40]    = ((n * 7 + c) % 5) == 0;
    value[39:28] = value[40] ? 12'd0 : 12'((n * 13 + c * 101) % 4096);
    value[27:16] = value[40] ? 12'd0 : 12'((n * 29 + c * 37 + 1000) % 4096);
    value[15:0]  = value[40] ? 16'd0 : 16'((n * 977 + c * 3) % 65536);
    return value;
  endfunction

  for (genvar c = 0; c < CHANNELS; c++) begin : source
    logic offer;
    logic [40:0] value;
    always_ff @(posedge clk) begin
      if (col_valid[c] && col_ready[c]) next_column[c] <= next_column[c] + 1;
      if (!col_valid[c] || col_ready[c]) offer <= ($urandom % 100) < valid_percent;
    end
    assign value        = column_of(next_column[c], c);
    assign col_valid[c] = offer && next_column[c] < total_columns;
    assign col_empty[c] = value[40];
    assign col_min[c]   = value[39:28];
    assign col_max[c]   = value[27:16];
    assign col_mean[c]  = value[15:0];
  end

  // the ring stops taking words once stall_words have arrived, set on the falling edge to avoid a race
  int stall_words = -1;
  always @(negedge clk) frm_ready <= !(stall_words >= 0 && words.size() >= stall_words) &&
                                     ($urandom % 100) < ready_percent;

  // halt once a given number of words has arrived, or a few cycles into the stall
  int halt_words = -1;
  int stall_halt_cycles = -1;
  int stalled_cycles = 0;
  always @(negedge clk) begin
    stalled_cycles = (stall_words >= 0 && words.size() >= stall_words) ? stalled_cycles + 1 : 0;
    halt <= (halt_words >= 0 && words.size() >= halt_words) ||
            (stall_halt_cycles >= 0 && stalled_cycles > stall_halt_cycles);
  end

  // state of the output stage when the halt rises
  logic halt_q = 1'b0;
  logic spare_at_halt, valid_at_halt;
  int   words_at_halt;
  always @(posedge clk) begin
    halt_q <= halt;
    if (halt && !halt_q) begin
      spare_at_halt = dut.spare_valid;
      valid_at_halt = frm_valid;
      words_at_halt = words.size();
    end
  end

  // received words
  logic [15:0] words [$];
  int          aborts;
  merge_info_t sent_info;
  logic [15:0] sent_cal_id;
  logic [10:0] sent_pretrigger;
  int          errors = 0;

  always @(posedge clk) begin
    if (frm_valid && frm_ready) begin
      words.push_back(frm_data);
      if (frm_last !== (words.size() == 3 * CHANNELS * total_columns + HEADER_WORDS)) begin
        errors++;
        $display("frm_last %b at word %0d", frm_last, words.size() - 1);
      end
    end
    if (frm_abort) aborts++;
  end

  task automatic check_frame(input int log_columns, input int sequence_number);
    int n_payload;
    logic [15:0] sum;
    logic [15:0] expect_header [HEADER_WORDS];
    n_payload = 3 * CHANNELS * (1 << log_columns);
    if (words.size() != n_payload + HEADER_WORDS) begin
      errors++;
      $display("frame of %0d words, expected %0d", words.size(), n_payload + HEADER_WORDS);
      return;
    end
    sum = 0;
    for (int n = 0; n < (1 << log_columns); n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic [40:0] value;
        logic [15:0] expect_word [3];
        value = column_of(n, c);
        expect_word[0] = {value[40], 3'b000, value[39:28]};
        expect_word[1] = {4'b0000, value[27:16]};
        expect_word[2] = value[15:0];
        for (int k = 0; k < 3; k++) begin
          if (words[3 * (n * CHANNELS + c) + k] !== expect_word[k]) begin
            errors++;
            if (errors < 10) $display("payload column %0d channel %0d word %0d: %h, expected %h",
                                      n, c, k, words[3 * (n * CHANNELS + c) + k], expect_word[k]);
          end
          sum += expect_word[k];
        end
      end
    end
    expect_header[0]  = 16'h4554;
    expect_header[1]  = {4'd1, 4'(VARIANT), 4'(CHANNELS), 4'(log_columns)};
    expect_header[2]  = 16'(sequence_number);
    expect_header[3]  = 16'(sequence_number >> 16);
    expect_header[4]  = sent_info.accepted;
    expect_header[5]  = sent_info.declined;
    expect_header[6]  = {13'd0, sent_info.declined_saturated, sent_info.forced, sent_info.recovered};
    expect_header[7]  = sent_cal_id;
    expect_header[8]  = sent_info.first_coarse[15:0];
    expect_header[9]  = sent_info.first_coarse[31:16];
    expect_header[10] = {8'd0, sent_info.first_coarse[39:32]};
    expect_header[11] = {5'd0, sent_pretrigger};
    expect_header[12] = 16'(1 << log_columns);
    expect_header[13] = 16'd0;
    expect_header[14] = {8'd0, sent_info.generation};
    for (int h = 0; h < 15; h++) sum += expect_header[h];
    expect_header[15] = sum;
    for (int h = 0; h < HEADER_WORDS; h++) begin
      if (words[n_payload + h] !== expect_header[h]) begin
        errors++;
        $display("header word %0d: %h, expected %h", h, words[n_payload + h], expect_header[h]);
      end
    end
  endtask

  task automatic run_frame(input int log_columns, input int valid, input int ready,
                           input bit drop, input int halt_at, input int sequence_number,
                           input int stall_at = -1);
    int cycles;
    bit halted_run;
    words.delete();
    aborts = 0;
    for (int c = 0; c < CHANNELS; c++) next_column[c] = 0;
    total_columns = 1 << log_columns;
    valid_percent = valid;
    ready_percent = ready;
    columns = 4'(log_columns);
    info.accepted = 16'($urandom);
    info.declined = 16'($urandom);
    info.declined_saturated = 1'($urandom);
    info.forced = 1'($urandom);
    info.recovered = 1'($urandom);
    info.first_coarse = {8'($urandom), 32'($urandom)};
    info.generation = 8'($urandom);
    pretrigger = 11'($urandom);
    cal_id = 16'($urandom);
    discard = drop;
    halt_words = halt_at;
    stall_words = stall_at;
    stall_halt_cycles = stall_at >= 0 ? 6 : -1;
    halted_run = halt_at >= 0 || stall_at >= 0;
    spare_at_halt = 1'b0;
    valid_at_halt = 1'b0;
    words_at_halt = -1;
    sent_info = info;
    sent_cal_id = cal_id;
    sent_pretrigger = pretrigger;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    info <= '0;
    cal_id <= '0;
    pretrigger <= '0;
    cycles = 0;
    repeat (2) @(posedge clk);
    while (busy && cycles < 400000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (2) @(posedge clk);
    halt_words = -1;
    stall_words = -1;
    stall_halt_cycles = -1;
    repeat (2) @(posedge clk);
    if (busy) begin
      errors++;
      $display("frame builder still busy");
    end
    if (stall_at >= 0) begin
      if (!spare_at_halt || !valid_at_halt) begin
        errors++;
        $display("halt came with frm_valid %b and the spare word %b, both full expected", valid_at_halt,
                 spare_at_halt);
      end
      if (words.size() != words_at_halt) begin
        errors++;
        $display("%0d words taken after the halt", words.size() - words_at_halt);
      end
      if (frm_valid) begin
        errors++;
        $display("frm_valid still high after the halt");
      end
    end
    if (drop || halted_run) begin
      if (aborts != (halted_run && !drop ? 1 : 0)) begin
        errors++;
        $display("%0d aborts", aborts);
      end
      if (drop && words.size() != 0) begin
        errors++;
        $display("%0d words sent for a discarded buffer", words.size());
      end
    end else begin
      check_frame(log_columns, sequence_number);
    end
    if (frame_sequence != 32'(sequence_number + (drop || halted_run ? 0 : 1))) begin
      errors++;
      $display("sequence %0d after frame %0d", frame_sequence, sequence_number);
    end
    $display("variant %h columns %0d valid %0d%% ready %0d%% discard %0d halt %0d stall %0d: %0d words, %0d cycles",
             VARIANT, 1 << log_columns, valid, ready, drop, halt_at, stall_at, words.size(), cycles);
  endtask

  initial begin
    start = 1'b0;
    discard = 1'b0;
    info = '0;
    columns = 4'd10;
    pretrigger = '0;
    cal_id = '0;
    total_columns = 0;
    valid_percent = 100;
    ready_percent = 100;
    for (int c = 0; c < CHANNELS; c++) next_column[c] = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    run_frame(10, 100, 100, 0, -1, 0);
    run_frame(7, 50, 100, 0, -1, 1);
    run_frame(8, 100, 40, 0, -1, 2);
    run_frame(9, 30, 70, 0, -1, 3);
    run_frame(10, 100, 100, 1, -1, 4);
    run_frame(10, 80, 80, 0, 1000, 4);
    run_frame(7, 100, 100, 0, 3 * CHANNELS * 128 + 14, 4);
    run_frame(7, 100, 100, 0, -1, 4);

    // halt while the ring holds off and the spare word is full, in the payload, in the header and with
    // the last header word in the spare, then a whole frame must follow with nothing of the cut one
    run_frame(7, 100, 100, 0, -1, 5, 100);
    run_frame(7, 100, 100, 0, -1, 5);
    run_frame(8, 100, 100, 0, -1, 6, 3 * CHANNELS * 256 + 5);
    run_frame(7, 100, 100, 0, -1, 6, 3 * CHANNELS * 128 + 14);
    run_frame(9, 100, 60, 0, -1, 6);

    if (errors == 0) $display("PASS frame_builder_tb");
    else $display("FAIL frame_builder_tb: %0d errors", errors);
    $finish;
  end

endmodule
