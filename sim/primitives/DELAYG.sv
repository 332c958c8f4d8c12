// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC
// verilator lint_off PROCASSINIT
// verilator lint_off ZERODLY
// the mode string is compared against names of other lengths, and a delay of zero taps is a legal zero delay
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  localparam int TAP = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  // testbench control
  real tap_ps = 25.0;

  reg delayed = 1'b0;

  always @(A) delayed <= #(real'(TAP) * tap_ps) A;

  assign Z = delayed;

endmodule
