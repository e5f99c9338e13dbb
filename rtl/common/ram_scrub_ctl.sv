// One copy of the scrub sequencer of an ECC RAM.
(* keep_hierarchy *)
module ram_scrub_ctl #(
  parameter int AW        = 11,
  parameter bit WRITEBACK = 1'b0,
  localparam int SW       = AW + 6
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [SW-1:0] state_other0,
  input  logic [SW-1:0] state_other1,
  output logic [SW-1:0] state_q,
  input  logic          port_busy,     // owner uses the port this cycle
  input  logic          port_write,
  input  logic [AW-1:0] port_addr,
  input  logic          read_single,   // decode of the scrub read, registered, three cycles after it
  input  logic          read_double,   // any error that read_single does not flag
  output logic          scrub_read,    // the owner has priority on the port
  output logic          scrub_capture, // corrected word of the scrub read is on the port output
  output logic          scrub_write,
  output logic [AW-1:0] scrub_addr,
  output logic          scrub_single,
  output logic          scrub_double,
  output logic          scrub_pass
);

  typedef enum logic [2:0] {WAIT, READ1, READ2, READ3, WRITEBACK_PENDING} phase_t;

  typedef struct packed {
    logic [AW-1:0] addr;
    logic          stale;          // owner wrote the word after the scrub read
    logic          hit;            // owner wrote the word a clock ago
    logic          pass;           // the last word of a pass was done a clock ago
    phase_t        phase;
  } state_t;

  state_t state_vote, next;

  tmr_vote #(.WIDTH($bits(state_t))) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(state_vote)
  );

  // Only a write-back can go stale, so read-only sweeps keep no compare. The compare is registered
  // before any choice reads it, so the owner's address path ends at the state register. An owner write
  // seen a clock late is still caught, because the write-back waits for a clock the owner leaves free.
  logic hit_write, stale, advance;

  assign hit_write = WRITEBACK && port_busy && port_write && (port_addr == state_vote.addr);
  assign stale     = state_vote.stale || state_vote.hit;

  always_comb begin
    next          = state_vote;
    next.hit      = hit_write;
    next.pass     = 1'b0;
    scrub_read    = 1'b0;
    scrub_capture = 1'b0;
    scrub_write   = 1'b0;
    scrub_single  = 1'b0;
    scrub_double  = 1'b0;
    advance       = 1'b0;

    case (state_vote.phase)
      // The sweep takes every idle port cycle, so it needs no interval counter. The read request is
      // raised whether or not the owner uses the port, because every wrapper gives the owner priority,
      // and this keeps the owner's enable off the port enable.
      WAIT: begin
        scrub_read = 1'b1;
        if (!port_busy) begin
          next.stale = 1'b0;
          next.phase = READ1;
        end
      end

      READ1:
        next.phase = READ2;

      READ2: begin
        scrub_capture = 1'b1;
        next.stale    = stale;
        next.phase    = READ3;
      end

      READ3: begin
        scrub_single  = read_single;
        scrub_double  = read_double && !read_single;
        // An owner write to this word since the read makes the held correction stale.
        if (WRITEBACK && read_single && !stale) begin
          next.phase = WRITEBACK_PENDING;
        end else begin
          next.phase = WAIT;
          advance    = 1'b1;
        end
      end

      WRITEBACK_PENDING: begin
        next.stale = stale;
        if (!port_busy) begin
          scrub_write = !stale;
          next.phase  = WAIT;
          advance     = 1'b1;
        end
      end

      default:
        next.phase = WAIT;
    endcase

    // The step enters as the carry, so the address needs no hold multiplexer.
    next.addr = state_vote.addr + AW'(advance);
    next.pass = advance && &state_vote.addr;
    if (!WRITEBACK) next.stale = 1'b0;
  end

  // The pass pulse leaves from a register of its own, a clock late, so the port address compare ends
  // at the state register and not in the owner's counters.
  assign scrub_addr = state_vote.addr;
  assign scrub_pass = state_vote.pass;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

endmodule
