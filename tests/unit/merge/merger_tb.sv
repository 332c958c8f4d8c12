`timescale 1ns / 1ps

module merger_tb;
  import ets_pkg::*;
  import ets_variant_pkg::*;

  localparam int RECORDS = BANKS * LANES;
  localparam int GROUPS  = WINDOW_CYCLES / BANKS;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  logic                                          start, discard, halt, done;
  logic [3:0]                                    columns;
  logic                                          mrg_rd_en, mrg_clr_en;
  logic [ROW_BITS-1:0]                           mrg_row, mrg_clr_row;
  logic [BANKS-1:0][LANES-1:0][RECORD_BITS-1:0]  mrg_rd_data;
  logic                                          col_valid, col_ready, col_empty;
  logic [SAMPLE_BITS-1:0]                        col_min, col_max;
  logic [15:0]                                   col_mean;

  ets_merger dut (.*);

  // inactive buffer, read with two cycles of latency
  logic [RECORDS*RECORD_BITS-1:0] buffer [ROWS_PER_BANK];
  logic [ROW_BITS-1:0] read_row;
  logic                read_pending;

  always_ff @(posedge clk) begin
    read_pending <= mrg_rd_en;
    read_row     <= mrg_row;
    if (read_pending) mrg_rd_data <= buffer[read_row];
    else mrg_rd_data <= 'x;
    if (mrg_clr_en) buffer[mrg_clr_row] <= '0;
  end

  // bins and the expected columns
  longint bin_sum [BINS];
  longint bin_count [BINS];
  int     bin_min [BINS];
  int     bin_max [BINS];

  function automatic int bin_of(int row, int bank, int lane);
    int k, p;
    k = BANKS * (row % GROUPS) + bank;
    p = row / GROUPS;
    return PHASES * (LANES * k + lane) + p;
  endfunction

  task automatic fill(input int style);
    for (int b = 0; b < BINS; b++) begin
      int value_low, value_high;
      bin_count[b] = 0;
      case (style)
        0: bin_count[b] = ($urandom % 4 == 0) ? 0 : 1 + $urandom % 40;
        1: bin_count[b] = 65535;
        2: bin_count[b] = ($urandom % 64 == 0) ? 1 + $urandom % 65535 : 0;
        default: bin_count[b] = ($urandom % 2) ? 65535 - $urandom % 3 : 1;
      endcase
      value_low  = $urandom % 4096;
      value_high = $urandom % 4096;
      if (style == 1) begin
        value_low  = 4095;
        value_high = 4095;
      end
      if (value_low > value_high) begin
        int swap;
        swap = value_low;
        value_low = value_high;
        value_high = swap;
      end
      if (bin_count[b] == 0) begin
        bin_sum[b] = 0;
        bin_min[b] = 0;
        bin_max[b] = 0;
      end else if (bin_count[b] == 1) begin
        bin_sum[b] = value_low;
        bin_min[b] = value_low;
        bin_max[b] = value_low;
      end else begin
        bin_min[b] = value_low;
        bin_max[b] = value_high;
        bin_sum[b] = value_low + value_high +
                     (bin_count[b] - 2) * value_low +
                     longint'($urandom) % ((bin_count[b] - 2) * (value_high - value_low) + 1);
      end
    end
    for (int r = 0; r < ROWS_PER_BANK; r++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int b;
          logic [RECORD_BITS-1:0] record;
          b = bin_of(r, bank, lane);
          record = '0;
          if (bin_count[b] != 0) begin
            record[SUM_LSB +: SUM_BITS]       = SUM_BITS'(bin_sum[b]);
            record[COUNT_LSB +: COUNT_BITS]   = COUNT_BITS'(bin_count[b]);
            record[MIN_N_LSB +: SAMPLE_BITS]  = ~SAMPLE_BITS'(bin_min[b]);
            record[MAX_LSB +: SAMPLE_BITS]    = SAMPLE_BITS'(bin_max[b]);
          end
          buffer[r][(bank * LANES + lane) * RECORD_BITS +: RECORD_BITS] = record;
        end
      end
    end
  endtask

  int errors = 0;
  int received;
  int stall_percent;

  always @(posedge clk) col_ready <= ($urandom % 100) >= stall_percent;

  task automatic check_column(input int n, input int log_columns);
    longint sum, count;
    int lo, hi, span;
    logic expect_empty;
    logic [15:0] expect_mean;
    span = BINS >> log_columns;
    sum = 0; count = 0; lo = 4096; hi = -1;
    for (int b = n * span; b < (n + 1) * span; b++) begin
      sum += bin_sum[b];
      count += bin_count[b];
      if (bin_count[b] != 0) begin
        if (bin_min[b] < lo) lo = bin_min[b];
        if (bin_max[b] > hi) hi = bin_max[b];
      end
    end
    expect_empty = count == 0;
    expect_mean  = expect_empty ? 16'd0 : 16'((16 * sum + count / 2) / count);
    if (expect_empty) begin
      lo = 0;
      hi = 0;
    end
    if (col_empty !== expect_empty || col_min !== 12'(lo) || col_max !== 12'(hi) || col_mean !== expect_mean) begin
      errors++;
      if (errors < 10)
        $display("column %0d: got empty %b min %0d max %0d mean %0d, expected %b %0d %0d %0d",
                 n, col_empty, col_min, col_max, col_mean, expect_empty, lo, hi, expect_mean);
    end
  endtask

  task automatic check_cleared();
    for (int r = 0; r < ROWS_PER_BANK; r++)
      if (buffer[r] != '0) begin
        errors++;
        $display("row %0d not cleared", r);
        return;
      end
  endtask

  task automatic run_merge(input int log_columns, input int style, input int stall, input int halt_after);
    longint cycles;
    bit finished;
    fill(style);
    stall_percent = stall;
    columns = 4'(log_columns);
    received = 0;
    cycles = 0;
    finished = 0;
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    while (!finished) begin
      @(negedge clk);
      cycles++;
      if (halt_after >= 0 && received == halt_after) halt = 1'b1;
      if (col_valid && col_ready) begin
        if (halt_after >= 0 && received > halt_after) begin
          errors++;
          $display("column %0d left after the halt", received);
        end
        check_column(received, log_columns);
        received++;
      end
      finished = done;
      if (cycles > 200000) begin
        errors++;
        $display("merge did not finish");
        finished = 1;
      end
    end
    halt = 1'b0;
    if (discard && received != 0) begin
      errors++;
      $display("%0d columns left a discarded merge", received);
    end
    if (halt_after < 0 && !discard && received != (1 << log_columns)) begin
      errors++;
      $display("%0d columns received, expected %0d", received, 1 << log_columns);
    end
    check_cleared();
    $display("variant %h columns %0d style %0d stall %0d%% halt %0d: %0d columns, %0d cycles",
             VARIANT, 1 << log_columns, style, stall, halt_after, received, cycles);
  endtask

  initial begin
    start = 1'b0;
    discard = 1'b0;
    halt = 1'b0;
    columns = 4'd10;
    stall_percent = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    for (int c = 7; c <= 10; c++) run_merge(c, 0, 0, -1);
    run_merge(10, 1, 0, -1);
    run_merge(7, 1, 0, -1);
    run_merge(9, 2, 30, -1);
    run_merge(8, 3, 60, -1);
    run_merge(10, 0, 80, -1);
    run_merge(10, 0, 0, 100);
    run_merge(7, 0, 50, 0);
    run_merge(9, 2, 0, 511);
    run_merge(10, 0, 90, 1023);
    discard = 1'b1;
    run_merge(10, 0, 0, -1);
    discard = 1'b0;
    run_merge(10, 3, 10, -1);

    if (errors == 0) $display("PASS merger_tb");
    else $display("FAIL merger_tb: %0d errors", errors);
    $finish;
  end

endmodule
