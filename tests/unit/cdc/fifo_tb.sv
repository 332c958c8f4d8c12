`timescale 1ns/1ps
module fifo_tb;
  logic wclk=0, rclk=0, wrst=1, rrst=1, wen=0, ren=0, full, empty;
  logic [15:0] wdata=0, rdata, expect_v=0;
  int errors=0, got=0;
  always #3.1 wclk=~wclk;
  always #6.25 rclk=~rclk;
  ets_async_fifo #(.WIDTH(16),.DEPTH_BITS(2)) dut(.wr_clk(wclk),.wr_rst(wrst),.wr_en(wen),.wr_data(wdata),.wr_full(full),
    .rd_clk(rclk),.rd_rst(rrst),.rd_en(ren),.rd_data(rdata),.rd_empty(empty));
  always @(posedge wclk) if (!wrst) begin wen <= $urandom%2; if (wen && !full) wdata <= wdata+1; end
  always @(posedge rclk) if (!rrst) begin ren <= $urandom%3 != 0; if (ren && !empty) begin if (rdata != expect_v) errors++; expect_v <= expect_v+1; got++; end end
  initial begin #50 wrst=0; rrst=0; #20000; $display("got %0d errors %0d", got, errors); if (errors || got < 500) $fatal(1,"FAIL"); $display("PASS"); $finish; end
endmodule
