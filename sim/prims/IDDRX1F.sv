// Simulation model of the ECP5 IDDRX1F generic input DDR register.
/* verilator lint_off UNUSEDPARAM */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire  D, SCLK, RST,
  output logic Q0, Q1
);

  logic rise_sample, fall_sample;

  always @(posedge SCLK or posedge RST)
    if (RST) rise_sample <= 1'b0;
    else     rise_sample <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;

  // Both samples of one clock period appear together at the following rising edge.
  always @(posedge SCLK or posedge RST)
    if (RST) {Q1, Q0} <= 2'b00;
    else     {Q1, Q0} <= {fall_sample, rise_sample};

endmodule
