`timescale 1ns / 1ps

module mask_tb;
  import ets_pkg::*;
  import ets_variant_pkg::*;

  localparam logic [7:0] MASK_CONTROL = 8'h27;
  localparam logic [7:0] MASK_COMMAND = 8'h28;
  localparam logic [7:0] MASK_ADDRESS = 8'h29;
  localparam logic [7:0] MASK_LIMITS  = 8'h2A;
  localparam logic [7:0] MASK_COUNT   = 8'h2B;
  localparam int         ACK_LIMIT    = 16;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  logic                                 reg_req, reg_write, reg_ack, reg_error;
  logic [7:0]                           reg_addr;
  logic [31:0]                          reg_wdata, reg_rdata;
  logic                                 start, discard, merging, halt, busy;
  logic [3:0]                           columns;
  merge_info_t                          info;
  logic [10:0]                          pretrigger;
  logic [15:0]                          cal_id, failures;
  logic [31:0]                          frame_sequence;
  logic [CHANNELS-1:0]                  col_valid, col_ready, col_empty;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] col_min, col_max;
  logic [CHANNELS-1:0][15:0]            col_mean;
  logic                                 frm_valid, frm_ready, frm_last, frm_abort;
  logic [15:0]                          frm_data;

  ets_mask_test dut (
    .clk, .rst, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_error, .reg_rdata,
    .start, .discard, .merging, .columns, .col_valid, .col_ready, .col_empty, .col_min, .col_max,
    .failures
  );

  ets_frame_builder frame (
    .clk, .rst, .start, .discard, .columns, .info, .pretrigger, .cal_id, .mask_failures(failures),
    .halt, .busy, .frame_sequence, .col_valid, .col_ready, .col_empty, .col_min, .col_max, .col_mean,
    .frm_valid, .frm_ready, .frm_data, .frm_last, .frm_abort
  );

  int errors = 0;
  int longest_wait = 0;
  int overtaken = 0;

  always @(posedge clk) begin
    if (dut.walking && dut.merging && dut.walk_address < dut.stream_position) overtaken++;
  end

  task automatic fail(input string text);
    errors++;
    $display("[%0t] error: %s", $time, text);
  endtask

  // reference state
  int unsigned lower_of [CHANNELS][1024];
  int unsigned upper_of [CHANNELS][1024];
  int unsigned count_of [CHANNELS][1024];
  int unsigned before_of [CHANNELS][1024];
  bit          touched [CHANNELS][1024];
  bit          enabled = 1'b0;
  bit          frame_enabled = 1'b0;
  int          frame_failures;
  int          taken;
  int          valid_percent = 60;
  int          ready_percent = 70;
  int          empty_percent = 12;
  int          pause_after = 1 << 30;
  int          gap_odds = 0;
  int          gap_left = 0;
  int          frames_checked = 0;

  // column sources in the frame builder's order
  int total_columns;
  bit feeding = 1'b0;
  int next_column [CHANNELS];
  logic [CHANNELS-1:0][24:0] offered;

  for (genvar c = 0; c < CHANNELS; c++) begin : source
    logic offer;
    always_ff @(posedge clk) begin
      if (start) next_column[c] <= 0;
      else if (col_valid[c] && col_ready[c]) next_column[c] <= next_column[c] + 1;
      if (start || col_ready[c] || !col_valid[c]) begin
        offer    <= ($urandom % 100) < valid_percent;
        offered[c] <= random_column();
      end
    end
    assign col_valid[c] = offer && next_column[c] < total_columns && feeding && taken < pause_after &&
                          gap_left == 0;
    assign col_empty[c] = offered[c][24];
    assign col_min[c]   = offered[c][23:12];
    assign col_max[c]   = offered[c][11:0];
    assign col_mean[c]  = 16'(offered[c][11:0]) << 4;
  end

  function automatic logic [24:0] random_column();
    int a, b;
    a = $urandom % 4096;
    b = $urandom % 4096;
    if (($urandom % 100) < empty_percent) return {1'b1, 24'd0};
    return a < b ? {1'b0, 12'(a), 12'(b)} : {1'b0, 12'(b), 12'(a)};
  endfunction

  always @(posedge clk) frm_ready <= ($urandom % 100) < ready_percent;

  // with gap_odds set, one take in gap_odds is followed by a pause of twelve cycles
  always @(posedge clk) begin
    if (gap_left > 0) gap_left <= gap_left - 1;
    else if (gap_odds != 0 && (col_valid & col_ready) != '0 && ($urandom % gap_odds) == 0) gap_left <= 12;
  end

  // every column taken by the frame builder is tested against the limits it meets
  always @(posedge clk) begin : monitor
    int n;
    bit failing;
    if (!rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (col_valid[c] && col_ready[c]) begin
          n = next_column[c];
          failing = frame_enabled && !col_empty[c] &&
                    (int'(col_min[c]) < lower_of[c][n] || int'(col_max[c]) > upper_of[c][n]);
          if (failing) begin
            frame_failures++;
            before_of[c][n] = count_of[c][n];
            touched[c][n]   = 1'b1;
            if (count_of[c][n] < 65535) count_of[c][n]++;
          end
          taken++;
        end
      end
    end
  end

  // header word 13 of every frame
  logic [15:0] words [$];

  always @(posedge clk) begin
    if (!rst && frm_valid && frm_ready) begin
      words.push_back(frm_data);
      if (frm_last) begin
        if (words[words.size() - 16 + 13] !== 16'(frame_failures))
          fail($sformatf("frame %0d header word 13 is %0d, %0d columns failed", frames_checked,
                         words[words.size() - 16 + 13], frame_failures));
        frames_checked++;
        words.delete();
      end
    end
  end

  // register access through the core port
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = data;
    @(negedge clk);
    reg_req = 1'b0;
    waited  = 1;
    while (!reg_ack) begin
      @(negedge clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        fail($sformatf("no ack to 0x%02h within %0d cycles", addr, ACK_LIMIT));
        break;
      end
    end
    if (waited > longest_wait) longest_wait = waited;
    rdata = reg_rdata;
    error = reg_error;
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    access(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%02h answered with an error", data, addr));
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] rdata);
    logic error;
    access(1'b0, addr, 32'd0, rdata, error);
    if (error) fail($sformatf("read of 0x%02h answered with an error", addr));
  endtask

  // host address, advanced as the unit advances it
  int host_channel = 0;
  int host_column = 0;

  task automatic set_address(input int c, input int n);
    write_reg(MASK_ADDRESS, 32'((c << 12) | n));
    host_channel = c;
    host_column  = n;
  endtask

  task automatic advance();
    if (host_column == (1 << columns) - 1 || host_column == 1023) begin
      host_column  = 0;
      host_channel = (host_channel + 1) % CHANNELS;
    end else begin
      host_column++;
    end
  endtask

  task automatic write_limits(input int lower, input int upper);
    write_reg(MASK_LIMITS, 32'((upper << 16) | lower));
    lower_of[host_channel][host_column] = lower;
    upper_of[host_channel][host_column] = upper;
    advance();
  endtask

  task automatic check_count(input bit exact);
    logic [31:0] value;
    int unsigned expected, earlier;
    read_reg(MASK_COUNT, value);
    expected = count_of[host_channel][host_column];
    earlier  = touched[host_channel][host_column] ? before_of[host_channel][host_column] : expected;
    if (value != expected && (exact || value != earlier))
      fail($sformatf("MASK_COUNT of channel %0d column %0d is %0d, expected %0d", host_channel,
                     host_column, value, expected));
    advance();
  endtask

  task automatic check_all_counts();
    set_address(0, 0);
    repeat (CHANNELS * (1 << columns)) check_count(1'b1);
  endtask

  task automatic clear_counts();
    write_reg(MASK_COMMAND, 32'd1);
    zero_counts();
  endtask

  task automatic zero_counts();
    for (int c = 0; c < CHANNELS; c++)
      for (int n = 0; n < 1024; n++) begin
        count_of[c][n] = 0;
        touched[c][n]  = 1'b0;
      end
  endtask

  // one merge, with host traffic alongside when asked
  task automatic run_frame(input int log_columns, input int traffic);
    columns        = 4'(log_columns);
    total_columns  = 1 << log_columns;
    frame_failures = 0;
    taken          = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int n = 0; n < 1024; n++) touched[c][n] = 1'b0;
    // the core starts a merge three cycles after the last one ends at the earliest, and the merger
    // needs far longer than four cycles for its first column
    repeat (3) @(negedge clk);
    start         = 1'b1;
    frame_enabled = enabled;
    @(negedge clk);
    start   = 1'b0;
    merging = 1'b1;
    fork
      begin
        repeat (4) @(negedge clk);
        feeding = 1'b1;
        do @(posedge clk); while (!(frm_valid && frm_ready && frm_last));
        @(negedge clk);
        merging = 1'b0;
        feeding = 1'b0;
      end
      host_traffic(traffic);
    join
  endtask

  // Kind 1 reads counts, kind 2 writes limits and kind 3 reads counts back to back. Limit writes
  // during a merge go only to columns that the stream has passed or is at least eight columns
  // away from, so the reference knows which limits every column meets. Kind 4 holds the stream
  // after pause_after columns, well after the next one has been read ahead, and makes that next
  // column fail before letting the stream go on.
  task automatic host_traffic(input int kind);
    int position, target, n;
    if (kind == 4) begin
      wait (taken == pause_after);
      repeat (8) @(negedge clk);
      set_address(pause_after % CHANNELS, pause_after / CHANNELS);
      write_limits(4095, 0);
      pause_after = 1 << 30;
    end
    while (merging && kind != 4) begin
      if (kind != 3) repeat ($urandom % 20) @(negedge clk);
      if (!merging) break;
      case (kind)
        1, 3: check_count(1'b0);
        2: begin
          position = taken / CHANNELS;
          target   = $urandom % total_columns;
          if (target < position - 1 || target > position + 8) begin
            n = $urandom % CHANNELS;
            set_address(n, target);
            write_limits($urandom % 2048, 2048 + $urandom % 2048);
          end
        end
        default: ;
      endcase
    end
  endtask

  task automatic clear_during_frame(input int log_columns);
    logic [31:0] value;
    fork
      run_frame(log_columns, 0);
      begin
        repeat (200) @(negedge clk);
        clear_counts();
        set_address(0, 5);
        read_reg(MASK_COUNT, value);
        if (value != 0) fail($sformatf("MASK_COUNT reads %0d after a clear", value));
      end
    join
    zero_counts();
  endtask

  // Read-ahead after limit loads, clears and resets between frames, with every column failing.
  // A narrow frame first counts its own columns only and leaves the stream position away from
  // column 0, so column 0 and the address after the narrow frame hold different counts.
  task automatic read_ahead_phases();
    empty_percent = 0;
    columns = 4'd10;
    clear_counts();
    repeat (CHANNELS * 1024 + 100) @(negedge clk);
    set_address(0, 0);
    repeat (CHANNELS * 1024) begin
      if (host_column < 128) write_limits(4095, 0);
      else write_limits(0, 4095);
    end
    run_frame(7, 0);
    columns = 4'd10;
    set_address(0, 0);
    repeat (CHANNELS * 1024) write_limits(4095, 0);
    run_frame(10, 0);
    check_all_counts();

    // clear finished before the frame
    clear_counts();
    repeat (CHANNELS * 1024 + 100) @(negedge clk);
    run_frame(10, 0);
    check_all_counts();

    // clear pending when the merge ends
    clear_during_frame(10);
    run_frame(10, 0);
    check_all_counts();

    // core reset between frames
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    host_channel = 0;
    host_column  = 0;
    write_reg(MASK_CONTROL, 32'd1);
    run_frame(10, 0);
    check_all_counts();

    // Frames of the widest format overtake a clear and end before it would have. The second one
    // pauses now and then, so the clear also zeroes columns that have been read ahead.
    valid_percent = 100;
    ready_percent = 100;
    clear_counts();
    run_frame(10, 3);
    check_all_counts();
    gap_odds = 16;
    clear_counts();
    run_frame(10, 3);
    gap_odds = 0;
    valid_percent = 60;
    ready_percent = 70;
    check_all_counts();

    // limits changed after the next column was read ahead
    set_address(0, 0);
    repeat (CHANNELS * 1024) write_limits(0, 4095);
    pause_after = 37;
    run_frame(10, 4);
    pause_after = 4 * CHANNELS - 1;
    run_frame(10, 4);
    check_all_counts();
    empty_percent = 12;
  endtask

  initial begin
    logic [31:0] value;
    logic        error;
    int          pick_channel, pick_column;

    reg_req = 1'b0; reg_write = 1'b0; reg_addr = '0; reg_wdata = '0;
    start = 1'b0; discard = 1'b0; merging = 1'b0; halt = 1'b0; columns = 4'd7;
    info = '0; info.accepted = 16'd1; pretrigger = '0; cal_id = 16'h1234; total_columns = 0;
    for (int c = 0; c < CHANNELS; c++)
      for (int n = 0; n < 1024; n++) begin
        lower_of[c][n] = 0;
        upper_of[c][n] = 4095;
        count_of[c][n] = 0;
      end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // unloaded mask passes every column
    write_reg(MASK_CONTROL, 32'd1);
    enabled = 1'b1;
    run_frame(7, 0);
    check_all_counts();

    // load a lap of limits, read some back
    set_address(0, 0);
    repeat (CHANNELS * 128) write_limits($urandom % 1536, 2560 + $urandom % 1536);
    if (host_channel != 0 || host_column != 0) fail("address did not wrap after one lap");
    read_reg(MASK_ADDRESS, value);
    if (value != 32'd0) fail($sformatf("MASK_ADDRESS reads 0x%08h after one lap", value));
    for (int k = 0; k < 16; k++) begin
      pick_channel = $urandom % CHANNELS;
      pick_column  = $urandom % 128;
      set_address(pick_channel, pick_column);
      read_reg(MASK_LIMITS, value);
      if (value != 32'((upper_of[pick_channel][pick_column] << 16) | lower_of[pick_channel][pick_column]))
        fail($sformatf("MASK_LIMITS of channel %0d column %0d reads 0x%08h", pick_channel, pick_column, value));
      read_reg(MASK_ADDRESS, value);
      if (value != 32'((pick_channel << 12) | pick_column)) fail("MASK_LIMITS read moved MASK_ADDRESS");
    end

    // frames with count reads, then with limit writes alongside
    for (int f = 0; f < 4; f++) run_frame(7, 1);
    check_all_counts();
    for (int f = 0; f < 4; f++) run_frame(7, 2);
    check_all_counts();

    // disabled frames count nothing and report zero
    write_reg(MASK_CONTROL, 32'd0);
    enabled = 1'b0;
    run_frame(7, 1);
    check_all_counts();
    read_reg(MASK_CONTROL, value);
    if (value != 32'd0) fail("MASK_CONTROL does not read back");

    // a clear written during a merge also clears that frame
    write_reg(MASK_CONTROL, 32'd1);
    enabled = 1'b1;
    clear_during_frame(7);
    check_all_counts();

    // a merge that starts right after a clear is counted in full, also when its columns come at
    // the full rate and overtake the clear
    run_frame(7, 0);
    valid_percent = 100;
    ready_percent = 100;
    clear_counts();
    run_frame(7, 3);
    valid_percent = 60;
    ready_percent = 70;
    check_all_counts();
    if (overtaken == 0) fail("no column overtook the clear");

    // counts saturate at 65,535
    for (int n = 0; n < 8; n++) begin
      set_address(0, n);
      write_limits(4095, 0);
      dut.count_ram[n * CHANNELS] = 16'hFFFE;
      count_of[0][n] = 32'hFFFE;
    end
    run_frame(7, 0);
    run_frame(7, 0);
    check_all_counts();

    // wider frames and every column count
    for (int log_columns = 8; log_columns <= 10; log_columns++) begin
      columns = 4'(log_columns);
      clear_counts();
      set_address(0, 0);
      repeat (CHANNELS * (1 << log_columns)) write_limits($urandom % 1024, 3072 + $urandom % 1024);
      run_frame(log_columns, 1);
      check_all_counts();
    end

    read_ahead_phases();

    // refused accesses
    access(1'b1, MASK_COUNT, 32'd5, value, error);
    if (!error) fail("write to MASK_COUNT accepted");
    access(1'b0, 8'h30, 32'd0, value, error);
    if (!error) fail("read of an unmapped address accepted");
    access(1'b0, MASK_COMMAND, 32'd0, value, error);
    if (error || value != 0) fail("MASK_COMMAND read is not 0 without an error");

    // limits and counts survive a reset, the address and enable do not
    set_address(1, 3);
    write_limits(100, 200);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    read_reg(MASK_CONTROL, value);
    if (value != 0) fail("MASK_CONTROL survives a reset");
    enabled = 1'b0;
    read_reg(MASK_ADDRESS, value);
    if (value != 0) fail("MASK_ADDRESS survives a reset");
    host_channel = 0;
    host_column  = 0;
    set_address(1, 3);
    read_reg(MASK_LIMITS, value);
    if (value != 32'((200 << 16) | 100)) fail("limits lost in a reset");
    columns = 4'd10;
    check_all_counts();

    if (frames_checked != 28) fail($sformatf("%0d frames checked, 28 sent", frames_checked));
    $display("%0d frames, longest answer %0d cycles after the request", frames_checked, longest_wait);
    if (errors == 0) $display("PASS mask_tb");
    else $display("FAIL mask_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(50ms);
    $display("FAIL mask_tb: time-out");
    $finish;
  end

endmodule
