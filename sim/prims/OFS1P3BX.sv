// Simulation model of the ECP5 OFS1P3BX output register with asynchronous preset.
/* verilator lint_off UNUSEDPARAM */
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  wire  D, SP, SCLK, PD,
  output logic Q
);

  initial Q = 1'b1;

  always @(posedge SCLK or posedge PD)
    if (PD)      Q <= 1'b1;
    else if (SP) Q <= D;

endmodule
