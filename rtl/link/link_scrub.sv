// Triplicated read-only scrub sequencer of a link RAM whose read port reads on every clock.
module link_scrub #(
  parameter int AW      = 10,
  parameter int LATENCY = 2              // clocks from an address to its decode flags
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          port_busy,
  input  logic          read_single,
  input  logic          read_error,        // any nonzero syndrome, a level ahead of the double flag
  output logic [AW-1:0] scrub_addr,
  output logic          scrub_single,
  output logic          scrub_double,
  output logic          scrub_pass
);

  localparam int DEPTH = LATENCY + 1;
  localparam int SW    = AW + DEPTH + 1;

  // The decode flags are registered once, so the correction logic does not reach the counters.
  // The double flag is formed after the register from the error and single flags.
  logic single_q, error_q;

  always_ff @(posedge clk) begin
    single_q <= read_single;
    error_q  <= read_error;
  end

  // CONTROL COPIES
  // A scrub read is made on every clock the owner leaves free. The address is stepped once here
  // from the voted state, and the copies only select it.
  logic [SW-1:0] state_a, state_b, state_c, voted;
  logic [AW-1:0] addr_next;
  logic          addr_last;

  tmr_vote #(.WIDTH(SW)) vote_state (.a(state_a), .b(state_b), .c(state_c), .y(voted));

  assign addr_next = voted[SW-1 -: AW] + 1'b1;
  assign addr_last = &voted[SW-1 -: AW];

  link_scrub_ctl #(.AW(AW), .DEPTH(DEPTH)) copy_a (
    .clk, .rst_n, .state_other0(state_b), .state_other1(state_c), .state_q(state_a),
    .port_busy, .addr_next, .addr_last
  );
  link_scrub_ctl #(.AW(AW), .DEPTH(DEPTH)) copy_b (
    .clk, .rst_n, .state_other0(state_a), .state_other1(state_c), .state_q(state_b),
    .port_busy, .addr_next, .addr_last
  );
  link_scrub_ctl #(.AW(AW), .DEPTH(DEPTH)) copy_c (
    .clk, .rst_n, .state_other0(state_a), .state_other1(state_b), .state_q(state_c),
    .port_busy, .addr_next, .addr_last
  );

  // OUTPUTS
  assign scrub_addr   = voted[SW-1 -: AW];
  assign scrub_single = voted[DEPTH] && single_q;
  assign scrub_double = voted[DEPTH] && error_q && !single_q;
  assign scrub_pass   = voted[0];

endmodule
