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
  // The counts are stepped once here from the voted state, and the copies only select the result.
  clkmon_state_t state_a, state_b, state_c, voted;
  logic [7:0]    quiet_next;
  logic [9:0]    alive_next;
  logic          silent, alive_full;

  tmr_vote #(.WIDTH($bits(clkmon_state_t))) vote_state (.a(state_a), .b(state_b), .c(state_c), .y(voted));

  assign quiet_next = voted.quiet + 8'd1;
  assign silent     = voted.quiet == 8'(DOWN_CLOCKS);
  assign alive_next = voted.alive + 10'd1;
  assign alive_full = voted.alive == 10'(UP_CLOCKS - 1);

  link_clkmon_ctl copy_a (
    .clk(clk_core), .rst_n(rst_core_n), .state_other0(state_b), .state_other1(state_c), .state_q(state_a),
    .toggle(toggle_sync), .reset_request, .reader_idle, .wr_gray(wr_gray_sync),
    .quiet_next, .silent, .alive_next, .alive_full
  );
  link_clkmon_ctl copy_b (
    .clk(clk_core), .rst_n(rst_core_n), .state_other0(state_a), .state_other1(state_c), .state_q(state_b),
    .toggle(toggle_sync), .reset_request, .reader_idle, .wr_gray(wr_gray_sync),
    .quiet_next, .silent, .alive_next, .alive_full
  );
  link_clkmon_ctl copy_c (
    .clk(clk_core), .rst_n(rst_core_n), .state_other0(state_a), .state_other1(state_b), .state_q(state_c),
    .toggle(toggle_sync), .reset_request, .reader_idle, .wr_gray(wr_gray_sync),
    .quiet_next, .silent, .alive_next, .alive_full
  );

  assign rx_run   = voted.run;
  assign clock_ok = voted.up;

endmodule
