`timescale 1ps/1ps

module tb_memory;

  localparam int INIT_CYCLES = 200;

  // clocks
  logic core_clk = 0, sdram_clk = 0, sdram_read_clk = 0, usb_clk = 0;
  logic core_rst = 1, sdram_rst = 1, usb_rst = 1;

  always #6250 core_clk = ~core_clk;
  always #3750 sdram_clk = ~sdram_clk;
  always @(sdram_clk) sdram_read_clk <= #2969 sdram_clk;  // 19 steps of 156.25 ps, to 1 ps
  always #8333 usb_clk = ~usb_clk;

  // frame source
  logic        frm_valid = 0, frm_last = 0, frm_abort = 0;
  logic [15:0] frm_data = 0;
  logic        frm_ready;

  logic        rb_req = 0, rb_write = 0;
  logic [15:0] rb_addr = 0;
  logic [31:0] rb_wdata = 0;
  logic        rb_ack, rb_error;
  logic [31:0] rb_rdata;

  logic        fr_valid, fr_last, fr_ready;
  logic [7:0]  fr_data;
  logic [9:0]  fr_slot;
  logic [31:0] fr_bytes;

  logic        ready;
  logic        mem_req_valid, mem_req_ready, mem_req_write, mem_req_done;
  logic [23:0] mem_req_addr;
  logic [14:0] mem_req_length;
  logic        mem_wr_valid, mem_wr_ready, mem_rd_valid;
  logic [15:0] mem_wr_data, mem_rd_data;

  logic        pad_clk, pad_cke, pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n;
  logic [1:0]  pad_ba, pad_dqm;
  logic [12:0] pad_a;
  wire  [15:0] pad_dq;

  ets_sdram #(.SDRAM_INIT_CYCLES(INIT_CYCLES)) sdram (
    .clk(sdram_clk), .rst(sdram_rst), .read_clk(sdram_read_clk), .ready,
    .req_valid(mem_req_valid), .req_ready(mem_req_ready), .req_write(mem_req_write),
    .req_addr(mem_req_addr), .req_length(mem_req_length), .req_done(mem_req_done),
    .wr_valid(mem_wr_valid), .wr_ready(mem_wr_ready), .wr_data(mem_wr_data),
    .rd_valid(mem_rd_valid), .rd_data(mem_rd_data),
    .sdram_clk_out(pad_clk), .sdram_cke(pad_cke), .sdram_cs_n(pad_cs_n), .sdram_ras_n(pad_ras_n),
    .sdram_cas_n(pad_cas_n), .sdram_we_n(pad_we_n), .sdram_ba(pad_ba), .sdram_a(pad_a),
    .sdram_dqm(pad_dqm), .sdram_dq(pad_dq)
  );

  ets_ring ring (
    .core_clk, .core_rst, .frm_valid, .frm_ready, .frm_data, .frm_last, .frm_abort,
    .rb_req, .rb_write, .rb_addr, .rb_wdata, .rb_ack, .rb_error, .rb_rdata,
    .sdram_clk, .sdram_rst, .sdram_ready(ready),
    .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_addr, .mem_req_length, .mem_req_done,
    .mem_wr_valid, .mem_wr_ready, .mem_wr_data, .mem_rd_valid, .mem_rd_data,
    .usb_clk, .usb_rst, .fr_valid, .fr_ready, .fr_data, .fr_last, .fr_slot, .fr_bytes
  );

  sdram_model part (
    .clk(pad_clk), .cke(pad_cke), .cs_n(pad_cs_n), .ras_n(pad_ras_n), .cas_n(pad_cas_n),
    .we_n(pad_we_n), .ba(pad_ba), .a(pad_a), .dqm(pad_dqm), .dq(pad_dq)
  );

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("[%0t] FAIL: %s", $time, text);
  endtask

  // frame contents
  int frame_length [int];

  function automatic logic [15:0] frame_word(input int number, input int index);
    if (index == 0) return 16'h4554;
    if (index == 2) return number[15:0];
    if (index == 3) return number[31:16];
    if (index < 16) return 16'(number * 13 + index);
    return 16'(number * 7919 + index * 31);
  endfunction

  // the core sends the payload first and the header last
  // stimulus changes on the falling edge, so every sample is taken half a cycle away from it
  bit stop_frame = 0;

  task automatic send_frame(input int number, input int words, input int abort_after = -1,
                            input int pause_after = -1);
    int order [$];
    frame_length[number] = words;
    for (int i = 16; i < words; i++) order.push_back(i);
    for (int i = 0; i < 16; i++) order.push_back(i);
    foreach (order[k]) begin
      @(negedge core_clk);
      if (k == abort_after) begin
        frm_valid = 0;
        frm_abort = 1;
        @(negedge core_clk);
        frm_abort = 0;
        return;
      end
      if (k == pause_after + 1) begin
        frm_valid = 0;
        repeat (300) @(negedge core_clk);
      end
      frm_valid = 1;
      frm_data = frame_word(number, order[k]);
      frm_last = k == order.size() - 1;
      while (!frm_ready && !stop_frame) @(negedge core_clk);
      if (stop_frame) begin
        frm_valid = 0;
        frm_last = 0;
        stop_frame = 0;
        return;
      end
    end
    @(negedge core_clk);
    frm_valid = 0;
    frm_last = 0;
  endtask

  // register access
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] data,
                            output logic [31:0] value, output logic error);
    int waited = 0;
    @(negedge core_clk);
    rb_req = 1;
    rb_write = write;
    rb_addr = addr;
    rb_wdata = data;
    @(negedge core_clk);
    rb_req = 0;
    while (!rb_ack) begin
      @(negedge core_clk);
      if (++waited > 64) begin
        fail($sformatf("no answer from register %h", addr));
        break;
      end
    end
    value = rb_rdata;
    error = rb_error;
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    reg_access(1, addr, data, value, error);
    if (error) fail($sformatf("error on write to %h", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    logic error;
    reg_access(0, addr, 0, value, error);
    if (error) fail($sformatf("error on read of %h", addr));
  endtask

  task automatic wait_writer_idle();
    logic [31:0] status;
    do begin
      repeat (20) @(posedge core_clk);
      reg_read(16'h00B3, status);
    end while (status[1]);
  endtask

  // host side
  int          packet_slots [$];
  int          packet_bytes [$];
  logic [15:0] packet_words [$];
  int          byte_count = 0;
  logic [7:0]  low_byte;
  bit          host_stall = 0;
  logic        stall_gate = 1;

  // the host takes no byte in about one cycle of five
  always @(posedge usb_clk) stall_gate <= ($urandom % 5) != 0;
  assign fr_ready = !host_stall && stall_gate;

  always @(posedge usb_clk) begin
    if (usb_rst) begin
      byte_count = 0;
    end else if (fr_valid && fr_ready) begin
      if (fr_bytes != 0) begin
        if (byte_count % 2 == 0) low_byte = fr_data;
        else packet_words.push_back({fr_data, low_byte});
        byte_count++;
      end
      if (fr_last) begin
        if (fr_bytes != 0 && byte_count != int'(fr_bytes))
          fail($sformatf("packet of slot %0d ended after %0d of %0d bytes", fr_slot, byte_count, fr_bytes));
        packet_slots.push_back(int'(fr_slot));
        packet_bytes.push_back(byte_count);
        byte_count = 0;
      end
    end
  end

  task automatic expect_packet(input int slot, input int number, input string label);
    int waited = 0;
    int got_slot, got_bytes;
    logic [15:0] word;
    bit mismatch = 0;
    while (packet_slots.size() == 0) begin
      @(posedge usb_clk);
      if (++waited > 200000) begin
        fail($sformatf("%s: no packet", label));
        return;
      end
    end
    got_slot = packet_slots.pop_front();
    got_bytes = packet_bytes.pop_front();
    if (got_slot != slot) fail($sformatf("%s: slot %0d, expected %0d", label, got_slot, slot));
    if (number < 0) begin
      if (got_bytes != 0) fail($sformatf("%s: %0d bytes, expected an empty packet", label, got_bytes));
    end else if (got_bytes != 2 * frame_length[number]) begin
      fail($sformatf("%s: %0d bytes, expected %0d", label, got_bytes, 2 * frame_length[number]));
    end
    for (int i = 0; i < got_bytes / 2; i++) begin
      word = packet_words.pop_front();
      if (number >= 0 && !mismatch && word !== frame_word(number, i)) begin
        fail($sformatf("%s: word %0d is %h, expected %h", label, i, word, frame_word(number, i)));
        mismatch = 1;
      end
    end
  endtask

  task automatic check_newest(input int slot, input int number, input string label);
    logic [31:0] value;
    reg_read(16'h00B0, value);
    if (value !== {1'b1, 21'b0, 10'(slot)}) fail($sformatf("%s: RING_NEWEST %h, expected slot %0d", label, value, slot));
    reg_read(16'h00B1, value);
    if (value !== 32'(number)) fail($sformatf("%s: RING_NEWEST_SEQ %0d, expected %0d", label, value, number));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    do begin
      repeat (50) @(posedge core_clk);
      reg_read(16'h00B3, status);
    end while (!status[0]);
  endtask

  logic [31:0] value;
  logic        error;

  initial begin
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_memory.vcd");
      $dumpvars(0, tb_memory);
    end
    #100ns;
    core_rst = 0;
    sdram_rst = 0;
    usb_rst = 0;
    wait_ready();

    // register port
    reg_access(1, 16'h00B0, 1, value, error);
    if (!error) fail("write to RING_NEWEST was not refused");
    reg_access(0, 16'h00B7, 0, value, error);
    if (!error) fail("read of 0x00B7 was not refused");
    reg_read(16'h00B0, value);
    if (value[31]) fail("RING_NEWEST shows a frame before any commit");

    // streamed frames
    reg_write(16'h0015, 1);
    for (int q = 0; q < 4; q++) begin
      send_frame(q, 16 + 384 + q * 8);
      expect_packet(q, q, $sformatf("stream frame %0d", q));
    end
    check_newest(3, 3, "after streaming");

    // host read of a committed slot, and of one never written
    reg_write(16'h0015, 0);
    reg_write(16'h00B2, 1);
    expect_packet(1, 1, "read of slot 1");
    reg_write(16'h00B2, 700);
    expect_packet(700, -1, "read of an empty slot");

    // lock-loss abort leaves the slot invalid and the next frame takes it
    send_frame(4, 1000, 300);
    wait_writer_idle();
    reg_write(16'h00B2, 4);
    expect_packet(4, -1, "read of the aborted slot");
    check_newest(3, 3, "after the abort");
    send_frame(5, 600);
    wait_writer_idle();
    check_newest(4, 5, "frame after the abort");
    reg_write(16'h00B2, 4);
    expect_packet(4, 5, "slot of the frame after the abort");

    // a read of the slot that the writer is filling gives an empty packet
    fork
      send_frame(6, 12000);
      begin
        repeat (2000) @(posedge core_clk);
        reg_write(16'h00B2, 5);
      end
    join
    expect_packet(5, -1, "read of the slot being written");
    wait_writer_idle();
    reg_write(16'h00B2, 5);
    expect_packet(5, 6, "slot 5 after its commit");

    // a frame committed while the stream is busy is counted, and the newest is sent
    reg_write(16'h0015, 1);
    host_stall = 1;
    send_frame(7, 3000);
    send_frame(8, 500);
    send_frame(9, 500);
    wait_writer_idle();
    host_stall = 0;
    expect_packet(6, 7, "stream while busy, first");
    expect_packet(8, 9, "stream while busy, newest");
    reg_read(16'h00B3, value);
    if (value[31:16] != 1) fail($sformatf("frames not streamed %0d, expected 1", value[31:16]));
    reg_write(16'h0015, 0);

    // core reset in the middle of a frame, and an access in the first cycle after it
    fork
      send_frame(10, 4000);
      begin
        repeat (1500) @(negedge core_clk);
        stop_frame = 1;
        core_rst = 1;
        repeat (8) @(negedge core_clk);
        core_rst = 0;
      end
    join
    reg_access(0, 16'h00B0, 0, value, error);
    if (!error && value !== {1'b1, 21'b0, 10'd8}) fail($sformatf("RING_NEWEST %h after the core reset", value));
    wait_writer_idle();
    check_newest(8, 9, "after the core reset");
    send_frame(11, 700);
    wait_writer_idle();
    check_newest(9, 11, "frame after the core reset");
    reg_write(16'h00B2, 9);
    expect_packet(9, 11, "slot of the frame after the core reset");

    // usb reset in the middle of a packet
    reg_write(16'h00B2, 9);
    repeat (200) @(negedge usb_clk);
    usb_rst = 1;
    repeat (4) @(negedge usb_clk);
    usb_rst = 0;
    repeat (3000) @(negedge usb_clk);
    packet_slots.delete();
    packet_bytes.delete();
    packet_words.delete();
    reg_write(16'h00B2, 9);
    expect_packet(9, 11, "read after the usb reset");

    // sdram reset in the middle of a frame empties the ring, and the rest of the cut frame is dropped
    fork
      send_frame(12, 4000);
      begin
        repeat (1500) @(negedge core_clk);
        sdram_rst = 1;
        repeat (8) @(negedge core_clk);
        sdram_rst = 0;
      end
    join
    reg_access(0, 16'h00B0, 0, value, error);
    if (!error && value[31]) fail("RING_NEWEST shows a frame after the sdram reset");
    wait_ready();
    send_frame(13, 3000);
    wait_writer_idle();
    check_newest(0, 13, "frame after the sdram reset");
    reg_write(16'h00B2, 0);
    expect_packet(0, 13, "slot 0 after the sdram reset");

    // after a full lap the writer skips the slot that the reader holds
    for (int q = 1; q < 1024; q++) send_frame(100 + q, 17);
    wait_writer_idle();
    check_newest(1023, 1123, "after a full lap");
    host_stall = 1;
    reg_write(16'h00B2, 0);
    repeat (400) @(negedge core_clk);
    send_frame(14, 600);
    wait_writer_idle();
    check_newest(1, 14, "frame written past the held slot");
    host_stall = 0;
    expect_packet(0, 13, "held slot keeps its frame");
    reg_write(16'h00B2, 1);
    expect_packet(1, 14, "slot after the held slot");

    // a start word that passed the second input stage entry and then waits alone for the writer
    send_frame(15, 300);
    send_frame(16, 300, -1, 0);
    wait_writer_idle();
    check_newest(3, 16, "frame paused after its first word");
    reg_write(16'h00B2, 2);
    expect_packet(2, 15, "slot before the paused frame");
    reg_write(16'h00B2, 3);
    expect_packet(3, 16, "slot of the paused frame");

    repeat (200) @(posedge core_clk);
    if (packet_slots.size() != 0) fail($sformatf("%0d unexpected packets", packet_slots.size()));
    if (failures == 0) $display("PASS tb_memory");
    else $display("FAIL tb_memory: %0d failures", failures);
    $finish;
  end

  initial begin
    #50ms;
    fail("time-out");
    $display("FAIL tb_memory: time-out");
    $finish;
  end

endmodule
