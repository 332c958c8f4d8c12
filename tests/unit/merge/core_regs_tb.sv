`timescale 1ns / 1ps

module core_regs_tb;
  import ets_pkg::*;
  import ets_variant_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #6.25 clk = ~clk;

  logic             creg_req, creg_write, creg_ack, creg_error;
  logic [7:0]       creg_addr;
  logic [31:0]      creg_wdata, creg_rdata;
  logic             run, force_close, discard;
  logic [15:0]      trigger_count;
  logic [31:0]      frame_interval;
  logic [10:0]      pretrigger;
  logic [3:0]       columns;
  logic [3:0][15:0] gain, offset;
  logic             running, halted, active_buffer, merging, clearing;
  logic [1:0]       slot_busy;
  logic [31:0]      accepted_total, declined_total, frame_sequence;
  logic [15:0]      buffer_triggers;

  ets_core_regs dut (.*);

  int errors = 0;
  int pulses_close = 0;
  int pulses_discard = 0;

  always @(posedge clk) begin
    if (force_close) pulses_close++;
    if (discard) pulses_discard++;
  end

  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int wait_cycles;
    @(negedge clk);
    creg_req   = 1'b1;
    creg_write = write;
    creg_addr  = addr;
    creg_wdata = data;
    @(negedge clk);
    creg_req   = 1'b0;
    creg_write = 1'bx;
    creg_addr  = 'x;
    creg_wdata = 'x;
    wait_cycles = 1;
    while (!creg_ack && wait_cycles < 16) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!creg_ack) begin
      errors++;
      $display("no ack for %h", addr);
    end
    read_data = creg_rdata;
    error = creg_error;
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    access(0, addr, 'x, data, error);
    if (error || data !== value) begin
      errors++;
      $display("read %h: %h error %b, expected %h", addr, data, error, value);
    end
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] value, input bit refused);
    logic [31:0] data;
    bit error;
    access(1, addr, value, data, error);
    if (error !== refused) begin
      errors++;
      $display("write %h: error %b, expected %b", addr, error, refused);
    end
  endtask

  task automatic expect_refused_read(input logic [7:0] addr);
    logic [31:0] data;
    bit error;
    access(0, addr, 'x, data, error);
    if (!error) begin
      errors++;
      $display("read %h accepted", addr);
    end
  endtask

  initial begin
    creg_req = 1'b0;
    creg_write = 1'b0;
    creg_addr = '0;
    creg_wdata = '0;
    running = 1'b1;
    halted = 1'b0;
    active_buffer = 1'b1;
    merging = 1'b1;
    clearing = 1'b0;
    slot_busy = 2'b10;
    accepted_total = 32'h12345678;
    declined_total = 32'h0badcafe;
    frame_sequence = 32'h00000007;
    buffer_triggers = 16'h00ff;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // reset values
    expect_read(8'h00, 32'd0);
    expect_read(8'h01, 32'd0);
    expect_read(8'h04, 32'd10);
    for (int a = 0; a < 4; a++) begin
      expect_read(8'h08 + 8'(a), 32'h4000);
      expect_read(8'h0C + 8'(a), 32'h0000);
    end
    if (trigger_count !== 16'd1) begin
      errors++;
      $display("trigger_count %0d for a count of 0", trigger_count);
    end

    // identification and status
    expect_read(8'h20, {8'h45, 8'(VARIANT), 8'(CHANNELS), 8'($clog2(BINS))});
    expect_read(8'h22, 32'b1001101);
    expect_read(8'h23, 32'h12345678);
    expect_read(8'h24, 32'h0badcafe);
    expect_read(8'h25, 32'h00000007);
    expect_read(8'h26, 32'h000000ff);

    // settings
    expect_write(8'h00, 32'hffffffff, 0);
    expect_read(8'h00, 32'd1);
    expect_write(8'h01, 32'h0001_2345, 0);
    expect_read(8'h01, 32'h2345);
    expect_write(8'h02, 32'hdeadbeef, 0);
    expect_read(8'h02, 32'hdeadbeef);
    expect_write(8'h03, 32'hffff, 0);
    expect_read(8'h03, 32'h7ff);
    if (pretrigger !== 11'(WINDOW)) begin
      errors++;
      $display("pretrigger %0d not pinned to %0d", pretrigger, WINDOW);
    end
    expect_write(8'h04, 32'd3, 0);
    if (columns !== 4'd7) begin
      errors++;
      $display("columns %0d for a setting of 3", columns);
    end
    expect_write(8'h04, 32'd12, 0);
    if (columns !== 4'd10) begin
      errors++;
      $display("columns %0d for a setting of 12", columns);
    end
    expect_write(8'h04, 32'd8, 0);
    expect_read(8'h04, 32'd8);
    expect_write(8'h0A, 32'h0001_1111, 0);
    expect_read(8'h0A, 32'h1111);
    expect_write(8'h0F, 32'h0000_8001, 0);
    expect_read(8'h0F, 32'h8001);
    if (gain[2] !== 16'h1111 || offset[3] !== 16'h8001 || gain[0] !== 16'h4000 || columns !== 4'd8 ||
        run !== 1'b1 || trigger_count !== 16'h2345 || frame_interval !== 32'hdeadbeef) begin
      errors++;
      $display("settings outputs differ from the writes");
    end

    // commands
    expect_write(8'h21, 32'd1, 0);
    expect_write(8'h21, 32'd2, 0);
    expect_write(8'h21, 32'd3, 0);
    expect_read(8'h21, 32'd0);
    repeat (2) @(posedge clk);
    if (pulses_close != 2 || pulses_discard != 2) begin
      errors++;
      $display("%0d close and %0d discard pulses", pulses_close, pulses_discard);
    end

    // refused accesses
    expect_write(8'h20, 32'd0, 1);
    expect_write(8'h22, 32'd0, 1);
    expect_write(8'h25, 32'd0, 1);
    expect_write(8'h05, 32'd0, 1);
    expect_write(8'h30, 32'd0, 1);
    expect_write(8'hff, 32'd0, 1);
    expect_refused_read(8'h05);
    expect_refused_read(8'h10);
    expect_refused_read(8'h27);
    expect_refused_read(8'hff);
    expect_read(8'h20, {8'h45, 8'(VARIANT), 8'(CHANNELS), 8'($clog2(BINS))});

    if (errors == 0) $display("PASS core_regs_tb");
    else $display("FAIL core_regs_tb: %0d errors", errors);
    $finish;
  end

endmodule
