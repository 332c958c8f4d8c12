// pad buffer of the synthesized netlist, for make sim-netlist only. the netlist's TRELLIS_IO cells are
// renamed to this type when the netlist is written for simulation, because the model in yosys's
// common_sim.vh tests T against z, which Verilator rejects on a net that reaches a port
module ETS_NETLIST_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
  if (DIR == "INPUT") begin : input_pad
    assign B = 1'bz;
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidir_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end
endmodule
