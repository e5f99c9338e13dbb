// One copy of the event merge: a pending flag per source and the round-robin pointer.
(* keep_hierarchy *)
module event_merge_ctl #(
  parameter int SOURCES = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES+2:0] state_other0,
  input  logic [SOURCES+2:0] state_other1,
  output logic [SOURCES+2:0] state_q,
  input  logic [SOURCES-1:0] pulse,          // a source reports an event this cycle
  input  logic               out_ready,
  output logic               out_valid,
  output logic [1:0]         out_source,
  output logic [SOURCES-1:0] capture,        // hold this source's payload
  output logic               dropped
);

  typedef struct packed {
    logic [SOURCES-1:0] pending;
    logic [1:0]         last;
    logic               running;        // out of reset for a clock
  } state_t;

  state_t state_vote, next;

  tmr_vote #(.WIDTH($bits(state_t))) vote (
    .a(state_t'(state_q)), .b(state_t'(state_other0)), .c(state_t'(state_other1)), .y(state_vote)
  );

  always_comb begin
    next       = state_vote;
    out_valid  = |state_vote.pending;
    out_source = 2'd0;
    dropped    = 1'b0;

    for (int i = SOURCES - 1; i >= 0; i--)
      if (state_vote.pending[i] && 2'(i) != state_vote.last) out_source = 2'(i);
    if (!state_vote.pending[out_source])
      for (int i = SOURCES - 1; i >= 0; i--)
        if (state_vote.pending[i]) out_source = 2'(i);

    if (out_valid && out_ready) begin
      next.pending[out_source] = 1'b0;
      next.last                = out_source;
    end

    // A source that reports again before its last event left loses the new one, which is counted.
    // Nothing is taken in reset, because the CORE_RESET source keeps pulsing through the core reset
    // and would count its event as accepted while the held copy is cleared.
    next.running = 1'b1;
    for (int i = 0; i < SOURCES; i++) begin
      capture[i] = pulse[i] && !state_vote.pending[i] && state_vote.running;
      if (capture[i]) next.pending[i] = 1'b1;
      if (pulse[i] && state_vote.pending[i]) dropped = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

endmodule
