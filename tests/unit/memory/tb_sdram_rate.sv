`timescale 1ps/1ps

module tb_sdram_rate;

  localparam int WORDS = 16384;

  logic sdram_clk = 0, sdram_read_clk = 0, sdram_rst = 1;

  always #3750 sdram_clk = ~sdram_clk;
  always @(sdram_clk) sdram_read_clk <= #2969 sdram_clk;  // 19 steps of 156.25 ps, to 1 ps

  logic        ready;
  logic        req_valid = 0, req_write = 0;
  logic [23:0] req_addr = 0;
  logic [14:0] req_length = 0;
  logic        req_ready, req_done;
  logic        wr_ready, rd_valid;
  logic [15:0] wr_data, rd_data;
  logic        wr_valid = 0;

  logic        pad_clk, pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n;
  logic [1:0]  pad_ba, pad_dqm;
  logic [12:0] pad_a;
  wire  [15:0] pad_dq;

  ets_sdram #(.SDRAM_INIT_CYCLES(200)) sdram (
    .clk(sdram_clk), .rst(sdram_rst), .read_clk(sdram_read_clk), .ready,
    .req_valid, .req_ready, .req_write, .req_addr, .req_length, .req_done,
    .wr_valid, .wr_ready, .wr_data, .rd_valid, .rd_data,
    .sdram_clk_out(pad_clk), .sdram_cke(pad_cke), .sdram_cs_n(pad_cs_n), .sdram_ras_n(pad_ras_n),
    .sdram_cas_n(pad_cas_n), .sdram_we_n(pad_we_n), .sdram_ba(pad_ba), .sdram_a(pad_a),
    .sdram_dqm(pad_dqm), .sdram_dq(pad_dq)
  );

  sdram_model part (
    .clk(pad_clk), .cke(pad_cke), .cs_n(pad_cs_n), .ras_n(pad_ras_n), .cas_n(pad_cas_n),
    .we_n(pad_we_n), .ba(pad_ba), .a(pad_a), .dqm(pad_dqm), .dq(pad_dq)
  );

  int failures = 0;
  int written = 0, received = 0;

  function automatic logic [15:0] pattern(input int index);
    return 16'(index * 40503 + 7);
  endfunction

  assign wr_data = pattern(written);

  always @(posedge sdram_clk) begin
    if (wr_valid && wr_ready) written <= written + 1;
    if (rd_valid) begin
      if (rd_data !== pattern(received)) begin
        if (failures < 5) $display("FAIL: read word %0d is %h, expected %h", received, rd_data, pattern(received));
        failures++;
      end
      received <= received + 1;
    end
  end

  // one long request, timed from its acceptance to its done pulse
  task automatic burst(input logic write, output int cycles);
    @(negedge sdram_clk);
    req_valid = 1;
    req_write = write;
    req_addr = 24'h010000;
    req_length = 15'(WORDS);
    wr_valid = write;
    while (!req_ready) @(negedge sdram_clk);
    @(negedge sdram_clk);
    req_valid = 0;
    cycles = 1;
    while (!req_done) begin
      @(negedge sdram_clk);
      cycles++;
    end
    wr_valid = 0;
  endtask

  int write_cycles, read_cycles;
  real write_rate, read_rate;

  initial begin
    #100ns;
    sdram_rst = 0;
    while (!ready) @(negedge sdram_clk);

    burst(1, write_cycles);
    burst(0, read_cycles);
    repeat (40) @(negedge sdram_clk);

    write_rate = 100.0 * WORDS / write_cycles;
    read_rate = 100.0 * WORDS / read_cycles;
    $display("write %0d words in %0d cycles, %.1f %%", WORDS, write_cycles, write_rate);
    $display("read  %0d words in %0d cycles, %.1f %%", WORDS, read_cycles, read_rate);
    if (written != WORDS) begin
      $display("FAIL: %0d words written", written);
      failures++;
    end
    if (received != WORDS) begin
      $display("FAIL: %0d words read", received);
      failures++;
    end
    if (write_rate < 70.0 || read_rate < 70.0) begin
      $display("FAIL: efficiency below 70 %%");
      failures++;
    end
    if (failures == 0) $display("PASS tb_sdram_rate");
    else $display("FAIL tb_sdram_rate: %0d failures", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_sdram_rate: time-out");
    $finish;
  end

endmodule
