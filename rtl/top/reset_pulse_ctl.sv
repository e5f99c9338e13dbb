// One copy of the software domain-reset pulse generator.
(* keep_hierarchy *)
module reset_pulse_ctl (
  input  logic        clk,
  input  logic        rst_n,          // board reset only, so a core pulse outlives the reset it causes
  input  logic [34:0] state_other0,
  input  logic [34:0] state_other1,
  output logic [34:0] state_q,
  input  logic [4:0]  request,        // core, emmc, tx, rx_a, rx_b
  output logic [4:0]  pulse
);

  typedef struct packed {
    logic [4:0][6:0] count;
  } state_t;

  state_t state_vote, next;

  tmr_vote #(.WIDTH($bits(state_t))) vote (
    .a(state_t'(state_q)), .b(state_t'(state_other0)), .c(state_t'(state_other1)), .y(state_vote)
  );

  always_comb begin
    next = state_vote;
    for (int d = 0; d < 5; d++) begin
      pulse[d] = state_vote.count[d] != 7'd0;
      if (request[d] && !pulse[d]) next.count[d] = 7'd127;
      else if (pulse[d])           next.count[d] = state_vote.count[d] - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

endmodule
