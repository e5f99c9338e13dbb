// One copy of the lock table sequencer: a scan of the 64 entries per lookup and a refresh sweep when idle.
(* keep_hierarchy *)
module lock_table_ctl
  import cache_pkg::*;
#(
  localparam int STATE_BITS = 64
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [STATE_BITS-1:0]  state_other0,
  input  logic [STATE_BITS-1:0]  state_other1,
  output logic [STATE_BITS-1:0]  state_q,
  input  logic                   lk_start,         // key, op and owner held until lk_result
  input  logic                   lk_release,
  input  logic [LOCK_IW-1:0]     lk_release_entry,
  input  logic                   entry_valid,      // voted entry of the item in the last stage
  input  logic                   entry_match,      // valid and its stripe equals the key
  output logic                   read_en,
  output logic [LOCK_IW-1:0]     read_addr,
  output logic                   write_en,
  output logic [1:0]             write_kind,       // 0 refresh, 1 release, 2 grant
  output logic [LOCK_IW-1:0]     write_addr,
  output logic                   lk_result,        // one clock after the decision
  output logic                   lk_granted,
  output logic [LOCK_IW-1:0]     lk_entry,
  output logic [LOCK_IW:0]       lk_used
);

  typedef enum logic [1:0] {LT_SWEEP, LT_SCAN, LT_DRAIN, LT_DECIDE} lock_phase_t;

  // Reads take four cycles to reach the last stage: EBR, read register, syndrome register, voted entry
  // register.
  typedef struct packed {
    logic               valid;
    logic               lookup;     // part of a lookup scan rather than the refresh sweep
    logic [LOCK_IW-1:0] index;
  } item_t;

  typedef struct packed {
    lock_phase_t        phase;
    logic [LOCK_IW-1:0] next;       // next entry to read
    item_t [3:0]        pipe;
    logic               hit;
    logic               room;
    logic [LOCK_IW-1:0] free;       // lowest free entry of the scan
    logic [LOCK_IW:0]   counting;   // valid entries seen in the pass under way
    logic [LOCK_IW:0]   used;       // valid entries of the last whole pass
    logic               result;
    logic               granted;
  } lock_state_t;

  lock_state_t state_vote, next;

  if ($bits(lock_state_t) != STATE_BITS) begin : width_check
    $error("lock_state_t is %0d bits, STATE_BITS is %0d", $bits(lock_state_t), STATE_BITS);
  end

  tmr_vote #(.WIDTH(STATE_BITS)) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(state_vote)
  );

  item_t              last;

  always_comb begin
    next       = state_vote;
    read_en    = 1'b0;
    read_addr  = state_vote.next;
    write_en   = 1'b0;
    write_kind = 2'd0;
    write_addr = state_vote.pipe[3].index;
    last       = state_vote.pipe[3];
    next.result  = 1'b0;
    next.granted = 1'b0;

    // LAST STAGE
    // Every entry read is written back as voted, which keeps the three copies equal and refreshes them.
    if (last.valid) begin
      write_en = 1'b1;
      if (last.lookup) begin
        if (entry_match) next.hit = 1'b1;
        if (!entry_valid && !state_vote.room) begin
          next.room = 1'b1;
          next.free = last.index;
        end
      end
      next.counting = state_vote.counting + (LOCK_IW + 1)'(entry_valid);
      if (&last.index) begin
        next.used     = state_vote.counting + (LOCK_IW + 1)'(entry_valid);
        next.counting = '0;
      end
    end

    // PIPELINE ADVANCE
    next.pipe[3] = state_vote.pipe[2];
    next.pipe[2] = state_vote.pipe[1];
    next.pipe[1] = state_vote.pipe[0];
    next.pipe[0] = '0;

    case (state_vote.phase)
      LT_SWEEP:
        if (lk_start) begin
          next.phase = LT_SCAN;
          next.next  = '0;
          next.hit   = 1'b0;
          next.room  = 1'b0;
          next.free  = '0;
          // Refresh items already in flight finish as refresh only; the scan starts from entry 0.
        end else if (lk_release) begin
          // A direct write wins the port, and the refresh reads in flight are dropped, so none can
          // write the entry back as it was before the release.
          write_en      = 1'b1;
          write_kind    = 2'd1;
          write_addr    = lk_release_entry;
          next.pipe     = '0;
          next.counting = '0;
          next.next     = '0;
        end else begin
          read_en            = 1'b1;
          next.pipe[0].valid = 1'b1;
          next.pipe[0].index = state_vote.next;
          next.next          = state_vote.next + 1'b1;
        end

      LT_SCAN: begin
        read_en             = 1'b1;
        next.pipe[0].valid  = 1'b1;
        next.pipe[0].lookup = 1'b1;
        next.pipe[0].index  = state_vote.next;
        next.next           = state_vote.next + 1'b1;
        if (&state_vote.next) next.phase = LT_DRAIN;
      end

      LT_DRAIN:
        if (last.valid && last.lookup && &last.index) next.phase = LT_DECIDE;

      default: begin
        // Take the free entry unless the stripe is held or the table is full.
        next.result  = 1'b1;
        next.granted = !state_vote.hit && state_vote.room;
        if (next.granted) begin
          write_en   = 1'b1;
          write_kind = 2'd2;
          write_addr = state_vote.free;
        end
        next.phase = LT_SWEEP;
        next.next  = '0;
        next.pipe  = '0;
        next.counting = '0;
      end
    endcase
  end

  // The result is a field of the state, so it reaches the cache manager through the copy's voter.
  assign lk_result  = state_vote.result;
  assign lk_granted = state_vote.granted;
  assign lk_entry   = state_vote.free;
  assign lk_used    = state_vote.used;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

endmodule
