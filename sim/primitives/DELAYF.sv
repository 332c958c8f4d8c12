// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC
// verilator lint_off PROCASSINIT
// verilator lint_off ZERODLY
// verilator lint_off BLKSEQ
// the mode string is compared against names of other lengths. the tap is a blocking variable that
// starts from its declared value, and a delay of zero taps is a legal zero delay.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam int TAPS = 128;
  localparam int LOAD_VALUE = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  // testbench control
  real tap_ps = 25.0;

  int tap = LOAD_VALUE;
  reg delayed = 1'b0;

  // tap control, DIRECTION low adds delay
  always @(negedge LOADN) tap = LOAD_VALUE;

  always @(posedge MOVE) begin
    if (LOADN === 1'b1) begin
      if (DIRECTION === 1'b0 && tap < TAPS - 1) tap = tap + 1;
      else if (DIRECTION === 1'b1 && tap > 0)   tap = tap - 1;
    end
  end

  // transport delay, so every edge survives a tap change
  always @(A) delayed <= #(real'(tap) * tap_ps) A;

  assign Z = delayed;
  assign CFLAG = (DIRECTION === 1'b0 && tap == TAPS - 1) || (DIRECTION === 1'b1 && tap == 0);

endmodule
