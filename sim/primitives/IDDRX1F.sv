// verilator lint_off UNUSEDPARAM
// the global set and reset is not modelled
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);
  // verilator lint_on UNUSEDPARAM

  reg rise_data, fall_data;

  // both halves of a period leave together on the next rising edge
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise_data <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_data <= D;
      Q0 <= rise_data;
      Q1 <= fall_data;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_data <= 1'b0;
    else     fall_data <= D;
  end

endmodule
