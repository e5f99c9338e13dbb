// One copy of the clock-loss detector and rx reset sequencer.
(* keep_hierarchy *)
module link_clkmon_ctl
  import link_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  clkmon_state_t state_other0,
  input  clkmon_state_t state_other1,
  output clkmon_state_t state_q,
  input  logic          toggle,          // synchronized rx clock toggle
  input  logic          reset_request,   // software rx reset, taken as a clock loss
  input  logic          reader_idle,     // core reader stopped with its count at zero
  input  logic [3:0]    wr_gray,         // synchronized committed count
  input  logic [7:0]    quiet_next,      // counts one step on, formed from the voted state
  input  logic          silent,
  input  logic [9:0]    alive_next,
  input  logic          alive_full
);

  clkmon_state_t state_vote, next;

  tmr_vote #(.WIDTH($bits(clkmon_state_t))) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(state_vote)
  );

  logic edge_seen, drop;

  assign edge_seen = toggle != state_vote.toggle_last;
  assign drop      = silent || reset_request;

  always_comb begin
    next             = state_vote;
    next.toggle_last = toggle;

    // EDGE WATCH
    if (edge_seen)    next.quiet = 8'd0;
    else if (!silent) next.quiet = quiet_next;

    case (state_vote.phase)
      CM_HELD:
        if (drop) begin
          next.alive = 10'd0;
        end else if (alive_full) begin
          next.phase      = CM_RELEASE;
          next.zero_reads = 2'd0;
        end else begin
          next.alive = alive_next;
        end

      CM_RELEASE:
        if (drop) begin
          next.phase = CM_DRAIN;
        end else if (wr_gray != 4'd0) begin
          next.zero_reads = 2'd0;
        end else if (state_vote.zero_reads == 2'd1) begin
          next.phase = CM_UP;
        end else begin
          next.zero_reads = state_vote.zero_reads + 2'd1;
        end

      CM_UP:
        if (drop) next.phase = CM_DRAIN;

      CM_DRAIN:
        if (reader_idle) begin
          next.phase = CM_HELD;
          next.alive = 10'd0;
        end
    endcase

    // PORT REGISTERS
    next.run = next.phase != CM_HELD;
    next.up  = next.phase == CM_UP;
  end


  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

endmodule
