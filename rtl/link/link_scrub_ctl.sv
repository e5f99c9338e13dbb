// One copy of the read-only scrub sequencer of a link RAM.
(* keep_hierarchy *)
module link_scrub_ctl #(
  parameter int AW    = 10,
  parameter int DEPTH = 3,
  localparam int SW   = AW + DEPTH + 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [SW-1:0] state_other0,
  input  logic [SW-1:0] state_other1,
  output logic [SW-1:0] state_q,
  input  logic          port_busy,     // owner reads this clock, so the RAM is not at the scrub address
  input  logic [AW-1:0] addr_next,     // voted address plus one
  input  logic          addr_last      // voted address is the last word
);

  typedef struct packed {
    logic [AW-1:0]    addr;
    logic [DEPTH-1:0] issued;          // scrub reads in flight, the oldest meets the registered flags
    logic             pass;
  } state_t;

  state_t state_vote, next;

  tmr_vote #(.WIDTH(SW)) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(state_vote)
  );

  always_comb begin
    next        = state_vote;
    next.issued = {state_vote.issued[DEPTH-2:0], !port_busy};
    next.pass   = !port_busy && addr_last;
    if (!port_busy) next.addr = addr_next;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

endmodule
