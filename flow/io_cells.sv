// i/o cell primitives that the shell instantiates and cells_bb.v does not declare. synthesis maps them
// from the cell library, so they are read as black boxes here
(* blackbox *)
module TRELLIS_FF #(
  parameter GSR = "ENABLED",
  parameter CEMUX = "1",
  parameter CLKMUX = "CLK",
  parameter LSRMUX = "LSR",
  parameter SRMODE = "LSR_OVER_CE",
  parameter REGSET = "RESET"
) (
  input  CLK,
  input  DI,
  input  LSR,
  input  CE,
  input  M,
  output Q
);
endmodule

(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule
