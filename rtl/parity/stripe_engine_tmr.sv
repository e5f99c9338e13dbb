// Triplicated stripe engine control with voted outputs.
module stripe_engine_tmr #(
  parameter int NDATA      = 8,
  parameter int STATE_BITS = 1,
  parameter int IN_BITS    = 1,
  parameter int OUT_BITS   = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [IN_BITS-1:0]  control_in,
  output logic [OUT_BITS-1:0] control_out
);

  logic [STATE_BITS-1:0] state_a, state_b, state_c;
  logic [OUT_BITS-1:0]   out_a, out_b, out_c;

  stripe_engine_ctl #(.NDATA(NDATA), .STATE_BITS(STATE_BITS), .IN_BITS(IN_BITS), .OUT_BITS(OUT_BITS)) copy_a (
    .clk, .rst_n, .state_other0(state_b), .state_other1(state_c), .state_q(state_a),
    .control_in, .control_out(out_a)
  );

  stripe_engine_ctl #(.NDATA(NDATA), .STATE_BITS(STATE_BITS), .IN_BITS(IN_BITS), .OUT_BITS(OUT_BITS)) copy_b (
    .clk, .rst_n, .state_other0(state_a), .state_other1(state_c), .state_q(state_b),
    .control_in, .control_out(out_b)
  );

  stripe_engine_ctl #(.NDATA(NDATA), .STATE_BITS(STATE_BITS), .IN_BITS(IN_BITS), .OUT_BITS(OUT_BITS)) copy_c (
    .clk, .rst_n, .state_other0(state_a), .state_other1(state_b), .state_q(state_c),
    .control_in, .control_out(out_c)
  );

  tmr_vote #(.WIDTH(OUT_BITS)) vote (.a(out_a), .b(out_b), .c(out_c), .y(control_out));

endmodule
