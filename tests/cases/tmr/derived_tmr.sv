// Triplicated counter with per-copy derived registers, for the netlist check; BREAK selects a planted fault.
(* keep_hierarchy *)
module derived_ctl #(
  parameter int BREAK = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] state_other0,
  input  logic [7:0] state_other1,
  output logic [7:0] state_q,
  input  logic       step,
  input  logic [3:0] limit,
  output logic       wrap,
  output logic [3:0] low
);

  typedef struct packed {
    logic       full;  // voted count at all ones
    logic       step;  // input register
    logic [3:0] low;   // voted count against the limit
  } derived_t;

  logic [7:0] state_vote;
  derived_t   derived, derived_next;

  tmr_vote #(.WIDTH(8)) vote (.a(state_q), .b(state_other0), .c(state_other1), .y(state_vote));

  // BREAK 1 makes low hold its own value, BREAK 3 takes full from the own state copy, BREAK 4 leaves
  // the derived register without a reset, BREAK 5 loads full and step from each other
  always_comb begin
    derived_next.full = BREAK == 3 ? &state_q : &state_vote;
    derived_next.step = step;
    derived_next.low  = BREAK == 1 ? derived.low + limit : state_vote[3:0] ^ limit;
    if (BREAK == 5) begin
      derived_next.full = &state_vote ^ derived.step;
      derived_next.step = step ^ derived.full;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= state_vote + {7'd0, derived.step};

  if (BREAK == 4) begin : no_reset
    always_ff @(posedge clk)
      derived <= derived_next;
  end else begin : with_reset
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) derived <= '0;
      else        derived <= derived_next;
  end

  assign wrap = derived.full & step;
  assign low  = derived.low;

endmodule

module derived_tmr #(
  parameter int BREAK = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       step,
  input  logic [3:0] limit,
  output logic       wrap,
  output logic [3:0] low
);

  logic [7:0] state_a, state_b, state_c;
  logic [2:0] wraps;
  logic [3:0] low_a, low_b, low_c;

  derived_ctl #(.BREAK(BREAK)) copy_a (.clk, .rst_n, .state_other0(state_b), .state_other1(state_c), .state_q(state_a), .step, .limit, .wrap(wraps[0]), .low(low_a));
  derived_ctl #(.BREAK(BREAK)) copy_b (.clk, .rst_n, .state_other0(state_a), .state_other1(state_c), .state_q(state_b), .step, .limit, .wrap(wraps[1]), .low(low_b));
  derived_ctl #(.BREAK(BREAK)) copy_c (.clk, .rst_n, .state_other0(state_a), .state_other1(state_b), .state_q(state_c), .step, .limit, .wrap(wraps[2]), .low(low_c));

  tmr_vote #(.WIDTH(1)) wrap_vote (.a(wraps[0]), .b(wraps[1]), .c(wraps[2]), .y(wrap));

  // BREAK 2 takes low from copy A alone
  if (BREAK == 2) begin : single_low
    assign low = low_a;
  end else begin : voted_low
    tmr_vote #(.WIDTH(4)) low_vote (.a(low_a), .b(low_b), .c(low_c), .y(low));
  end

endmodule
