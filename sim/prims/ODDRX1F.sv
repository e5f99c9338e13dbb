// Simulation model of the ECP5 ODDRX1F generic output DDR register.
/* verilator lint_off UNUSEDPARAM */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D0, D1, SCLK, RST,
  output wire Q
);

  logic d0_in, d1_in, d0_out, d1_out;

  // One cycle of latency: D0 and D1 taken at rising edge k drive the pad from rising edge k+1, D0 for
  // the high half and D1 for the low half.
  always @(posedge SCLK or posedge RST)
    if (RST) {d1_out, d0_out, d1_in, d0_in} <= 4'b0000;
    else     {d1_out, d0_out, d1_in, d0_in} <= {d1_in, d0_in, D1, D0};

  assign Q = SCLK ? d0_out : d1_out;

endmodule
