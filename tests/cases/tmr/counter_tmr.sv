// Triplicated counter used to exercise the netlist check; BREAK selects a planted fault.
(* keep_hierarchy *)
module counter_ctl #(
  parameter int BREAK = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] state_other0,
  input  logic [7:0] state_other1,
  output logic [7:0] state_q,
  input  logic       step,
  output logic       wrap
);

  logic [7:0] state_vote, extra;

  // BREAK 1 drops one copy from the voter, BREAK 2 adds a register outside the vote
  if (BREAK == 1) begin : half_voter
    assign state_vote = state_q & state_other0;
  end else begin : full_voter
    tmr_vote #(.WIDTH(8)) vote (.a(state_q), .b(state_other0), .c(state_other1), .y(state_vote));
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state_q <= '0;
      extra   <= '0;
    end else begin
      state_q <= state_vote + {7'd0, step};
      extra   <= extra + 8'd1;
    end

  assign wrap = (&state_vote) && (BREAK != 2 || extra[3]);

endmodule

module counter_tmr #(
  parameter int BREAK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic step,
  output logic wrap
);

  logic [7:0] state_a, state_b, state_c;
  logic [2:0] wraps;

  counter_ctl #(.BREAK(BREAK)) copy_a (.clk, .rst_n, .state_other0(state_b), .state_other1(state_c), .state_q(state_a), .step, .wrap(wraps[0]));
  counter_ctl #(.BREAK(BREAK)) copy_b (.clk, .rst_n, .state_other0(state_a), .state_other1(state_c), .state_q(state_b), .step, .wrap(wraps[1]));
  counter_ctl #(.BREAK(BREAK)) copy_c (.clk, .rst_n, .state_other0(state_a), .state_other1(state_b), .state_q(state_c), .step, .wrap(wraps[2]));

  tmr_vote #(.WIDTH(1)) vote (.a(wraps[0]), .b(wraps[1]), .c(wraps[2]), .y(wrap));

endmodule
