// Domain resets: board reset and PLL lock for every domain, software pulses and clock loss per domain.
module reset_ctl (
  input  logic       clk_core,
  input  logic       clk_emmc,
  input  logic       clk_tx,
  input  logic       clk_rx_a,
  input  logic       clk_rx_b,
  input  logic       rst_board_n,
  input  logic       pll_a_locked,
  input  logic       pll_b_locked,
  input  logic [4:0] soft_request,    // core, emmc, tx, rx_a, rx_b, from the DOMAIN_RESET register
  input  logic       rx_a_hold,       // clock-loss sequence holds the rx domain in reset
  input  logic       rx_b_hold,
  output logic       rst_core_n,
  output logic       rst_emmc_n,
  output logic       rst_tx_n,
  output logic       rst_rx_a_n,
  output logic       rst_rx_b_n,
  output logic       rst_always_n     // core clock, board reset only
);

  // PULSE GENERATOR
  logic [34:0] state_a, state_b, state_c;
  logic [2:0][4:0] copy_pulse;
  logic [4:0] pulse;

  reset_sync_tmr board_sync (.clk(clk_core), .arst_n(rst_board_n && pll_a_locked), .rst_n(rst_always_n));

  reset_pulse_ctl copy_a (.clk(clk_core), .rst_n(rst_always_n), .state_other0(state_b), .state_other1(state_c),
                          .state_q(state_a), .request(soft_request), .pulse(copy_pulse[0]));
  reset_pulse_ctl copy_b (.clk(clk_core), .rst_n(rst_always_n), .state_other0(state_a), .state_other1(state_c),
                          .state_q(state_b), .request(soft_request), .pulse(copy_pulse[1]));
  reset_pulse_ctl copy_c (.clk(clk_core), .rst_n(rst_always_n), .state_other0(state_a), .state_other1(state_b),
                          .state_q(state_c), .request(soft_request), .pulse(copy_pulse[2]));

  tmr_vote #(.WIDTH(5)) vote (.a(copy_pulse[0]), .b(copy_pulse[1]), .c(copy_pulse[2]), .y(pulse));

  // DOMAIN RESETS
  // Each domain's reset is asserted asynchronously by any of its sources and released on its own clock.
  reset_sync_tmr core_sync (.clk(clk_core), .arst_n(rst_always_n && !pulse[0]), .rst_n(rst_core_n));
  reset_sync_tmr emmc_sync (.clk(clk_emmc), .arst_n(rst_board_n && pll_a_locked && !pulse[1]), .rst_n(rst_emmc_n));
  reset_sync_tmr tx_sync   (.clk(clk_tx),   .arst_n(rst_board_n && pll_b_locked && !pulse[2]), .rst_n(rst_tx_n));
  reset_sync_tmr rx_a_sync (.clk(clk_rx_a), .arst_n(rst_board_n && !pulse[3] && !rx_a_hold), .rst_n(rst_rx_a_n));
  reset_sync_tmr rx_b_sync (.clk(clk_rx_b), .arst_n(rst_board_n && !pulse[4] && !rx_b_hold), .rst_n(rst_rx_b_n));

endmodule
