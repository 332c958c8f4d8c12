module ets_async_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_BITS = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  // a reset of either side clears both, so no stale entry survives
  logic both_rst, wr_side_rst, rd_side_rst;
  assign both_rst = wr_rst | rd_rst;

  ets_reset_sync wr_reset (.clk(wr_clk), .rst_in(both_rst), .rst_out(wr_side_rst));
  ets_reset_sync rd_reset (.clk(rd_clk), .rst_in(both_rst), .rst_out(rd_side_rst));

  logic [WIDTH-1:0] storage [DEPTH];

  logic [DEPTH_BITS:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [DEPTH_BITS:0] wr_bin_next, rd_bin_next;
  logic [DEPTH_BITS:0] rd_gray_sync, wr_gray_sync;

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side
  assign wr_bin_next = wr_bin + (DEPTH_BITS+1)'(wr_en && !wr_full);

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin  <= wr_bin_next;
      wr_gray <= to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_en && !wr_full) storage[wr_bin[DEPTH_BITS-1:0]] <= wr_data;
  end

  ets_sync #(.WIDTH(DEPTH_BITS+1)) sync_rd_gray (
    .clk(wr_clk), .rst(wr_side_rst), .d(rd_gray), .q(rd_gray_sync)
  );

  // full is held while the write side is in reset
  assign wr_full = wr_side_rst ||
                   (wr_gray == {~rd_gray_sync[DEPTH_BITS:DEPTH_BITS-1], rd_gray_sync[DEPTH_BITS-2:0]});

  // read side
  assign rd_bin_next = rd_bin + (DEPTH_BITS+1)'(rd_en && !rd_empty);

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin  <= rd_bin_next;
      rd_gray <= to_gray(rd_bin_next);
    end
  end

  ets_sync #(.WIDTH(DEPTH_BITS+1)) sync_wr_gray (
    .clk(rd_clk), .rst(rd_side_rst), .d(wr_gray), .q(wr_gray_sync)
  );

  assign rd_empty = rd_side_rst || (rd_gray == wr_gray_sync);
  assign rd_data  = storage[rd_bin[DEPTH_BITS-1:0]];

endmodule
