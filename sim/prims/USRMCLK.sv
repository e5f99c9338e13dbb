// Simulation model of the ECP5 USRMCLK access to the configuration clock pin.
/* verilator lint_off UNUSEDSIGNAL */
module USRMCLK (
  input wire USRMCLKI, USRMCLKTS
);

  // The MCLK pad has no port on the device top, so a flash model probes this net by hierarchical name.
  wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
