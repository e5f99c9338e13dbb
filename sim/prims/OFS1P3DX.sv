// Simulation model of the ECP5 OFS1P3DX output register with asynchronous clear.
/* verilator lint_off UNUSEDPARAM */
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  wire  D, SP, SCLK, CD,
  output logic Q
);

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule
