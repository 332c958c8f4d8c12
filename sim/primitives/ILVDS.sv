module ILVDS (
  input  A,
  // verilator lint_off UNUSEDSIGNAL
  // the complement pin only exists on the board
  input  AN,
  // verilator lint_on UNUSEDSIGNAL
  output Z
);
  assign Z = A;
endmodule
