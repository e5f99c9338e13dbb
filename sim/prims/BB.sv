// Simulation model of the ECP5 BB bidirectional pad buffer.
module BB (
  input  wire I, T,
  output wire O,
  inout  wire B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
