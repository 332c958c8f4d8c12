module OLVDS (
  input  A,
  output Z,
  output ZN
);
  assign Z  = A;
  assign ZN = ~A;
endmodule
