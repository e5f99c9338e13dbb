// Clock-loss detector of a host link, triplicated, with the rx reset it controls.
module link_clkmon #(
  parameter int DOWN_CLOCKS = 180,
  parameter int UP_CLOCKS   = 900
) (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       alive_toggle,       // rx domain
  input  logic [3:0] wr_gray,            // rx domain
  input  logic       reader_idle,
  input  logic       reset_request,      // one-clock pulse, runs the clock-loss sequence
  output logic [3:0] wr_gray_sync,
  output logic       rx_run,             // 0 holds the rx domain in reset
  output logic       clock_ok
);

  import link_pkg::*;

  logic toggle_sync;

  sync_tmr #(.WIDTH(1)) sync_toggle (.clk(clk_core), .rst_n(rst_core_n), .d(alive_toggle), .q(toggle_sync));
  sync_tmr #(.WIDTH(4)) sync_count (.clk(clk_core), .rst_n(rst_core_n), .d(wr_gray), .q(wr_gray_sync));

  // CONTROL COPIES
  clkmon_state_t state_a, state_b, state_c;

  link_clkmon_ctl #(.DOWN_CLOCKS(DOWN_CLOCKS), .UP_CLOCKS(UP_CLOCKS)) copy_a (
    .clk(clk_core), .rst_n(rst_core_n), .state_other0(state_b), .state_other1(state_c), .state_q(state_a),
    .toggle(toggle_sync), .reset_request, .reader_idle, .wr_gray(wr_gray_sync)
  );
  link_clkmon_ctl #(.DOWN_CLOCKS(DOWN_CLOCKS), .UP_CLOCKS(UP_CLOCKS)) copy_b (
    .clk(clk_core), .rst_n(rst_core_n), .state_other0(state_a), .state_other1(state_c), .state_q(state_b),
    .toggle(toggle_sync), .reset_request, .reader_idle, .wr_gray(wr_gray_sync)
  );
  link_clkmon_ctl #(.DOWN_CLOCKS(DOWN_CLOCKS), .UP_CLOCKS(UP_CLOCKS)) copy_c (
    .clk(clk_core), .rst_n(rst_core_n), .state_other0(state_a), .state_other1(state_b), .state_q(state_c),
    .toggle(toggle_sync), .reset_request, .reader_idle, .wr_gray(wr_gray_sync)
  );

  // Both outputs are state bits of the copies and are voted here from the three registers.
  tmr_vote #(.WIDTH(2)) vote_out (.a({state_a.run, state_a.up}), .b({state_b.run, state_b.up}),
                                  .c({state_c.run, state_c.up}), .y({rx_run, clock_ok}));

endmodule
