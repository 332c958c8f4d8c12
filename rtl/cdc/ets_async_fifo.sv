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
  localparam int PTR   = DEPTH_BITS + 1;

  // a reset of either side clears both, so no stale entry survives
  logic both_rst, wr_side_rst, rd_side_rst;
  assign both_rst = wr_rst | rd_rst;

  ets_reset_sync wr_reset (.clk(wr_clk), .rst_in(both_rst), .rst_out(wr_side_rst));
  ets_reset_sync rd_reset (.clk(rd_clk), .rst_in(both_rst), .rst_out(rd_side_rst));

  logic [WIDTH-1:0] storage [DEPTH];

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // pointers are kept one and two ahead, so the flags come from registers
  // and a compare, which keeps the pointer loop short at 160 MHz
  logic [DEPTH_BITS-1:0] wr_address, wr_address_1, rd_address, rd_address_1;
  logic [PTR-1:0] wr_bin_2, wr_gray, wr_gray_1, wr_gray_2;
  logic [PTR-1:0] rd_bin_2, rd_gray, rd_gray_1, rd_gray_2;
  logic [PTR-1:0] rd_gray_sync, wr_gray_sync, full_target;
  logic           wr_full_reg, rd_empty_reg, wr_step, rd_step;

  // write side
  assign wr_step     = wr_en && !wr_full;
  assign full_target = {~rd_gray_sync[PTR-1:PTR-2], rd_gray_sync[PTR-3:0]};

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wr_address  <= '0;
      wr_address_1 <= DEPTH_BITS'(1);
      wr_bin_2    <= PTR'(2);
      wr_gray     <= to_gray(PTR'(0));
      wr_gray_1   <= to_gray(PTR'(1));
      wr_gray_2   <= to_gray(PTR'(2));
      wr_full_reg <= 1'b1;
    end else begin
      if (wr_step) begin
        wr_address <= wr_address_1;
        wr_address_1 <= wr_bin_2[DEPTH_BITS-1:0];
        wr_bin_2  <= wr_bin_2 + PTR'(1);
        wr_gray   <= wr_gray_1;
        wr_gray_1 <= wr_gray_2;
        wr_gray_2 <= to_gray(wr_bin_2 + PTR'(1));
      end
      wr_full_reg <= wr_step ? (wr_gray_1 == full_target) : (wr_gray == full_target);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_step) storage[wr_address] <= wr_data;
  end

  ets_sync #(.WIDTH(PTR)) sync_rd_gray (
    .clk(wr_clk), .rst(wr_side_rst), .d(rd_gray), .q(rd_gray_sync)
  );

  // full is held while the write side is in reset through the flag's own reset, so the reset
  // synchronizer, which yosys shares between fifos of the same clocks, drives no logic path
  assign wr_full = wr_full_reg;

  // read side
  assign rd_step = rd_en && !rd_empty;

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rd_address   <= '0;
      rd_address_1 <= DEPTH_BITS'(1);
      rd_bin_2     <= PTR'(2);
      rd_gray      <= to_gray(PTR'(0));
      rd_gray_1    <= to_gray(PTR'(1));
      rd_gray_2    <= to_gray(PTR'(2));
      rd_empty_reg <= 1'b1;
    end else begin
      if (rd_step) begin
        rd_address <= rd_address_1;
        rd_address_1 <= rd_bin_2[DEPTH_BITS-1:0];
        rd_bin_2  <= rd_bin_2 + PTR'(1);
        rd_gray   <= rd_gray_1;
        rd_gray_1 <= rd_gray_2;
        rd_gray_2 <= to_gray(rd_bin_2 + PTR'(1));
      end
      rd_empty_reg <= rd_step ? (rd_gray_1 == wr_gray_sync) : (rd_gray == wr_gray_sync);
    end
  end

  ets_sync #(.WIDTH(PTR)) sync_wr_gray (
    .clk(rd_clk), .rst(rd_side_rst), .d(wr_gray), .q(wr_gray_sync)
  );

  assign rd_empty = rd_empty_reg;
  assign rd_data  = storage[rd_address];

endmodule
