// Lock table of 64 stripe locks held in three SECDED RAM copies, scanned one entry per cycle.
module lock_table
  import cache_pkg::*;
  import hr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lk_start,
  input  logic [STRIPE_BITS-1:0] lk_stripe,
  input  logic [1:0]             lk_op,
  input  logic [1:0]             lk_owner,
  input  logic                   lk_release,
  input  logic [LOCK_IW-1:0]     lk_release_entry,
  output logic                   lk_result,
  output logic                   lk_granted,
  output logic [LOCK_IW-1:0]     lk_entry,
  output logic [LOCK_IW:0]       lk_used
);

  // A lookup reads all 64 entries of each copy, votes them and compares the key, which takes 69 cycles
  // against the 288 cycles between lookups at full rate. The entries are triplicated control state:
  // each copy is its own RAM, every read is voted, and every voted entry is written back to all three.
  localparam int STATE_BITS = 64;

  // SEQUENCER COPIES
  typedef struct packed {
    logic               read_en;
    logic [LOCK_IW-1:0] read_addr;
    logic               write_en;
    logic [1:0]         write_kind;
    logic [LOCK_IW-1:0] write_addr;
    logic               lk_result;
    logic               lk_granted;
    logic [LOCK_IW-1:0] lk_entry;
    logic [LOCK_IW:0]   lk_used;
  } lock_out_t;

  logic [STATE_BITS-1:0] state_a, state_b, state_c;
  lock_out_t [2:0]       outs;
  lock_out_t             out;
  logic                  entry_valid, entry_match;

  lock_table_ctl copy_a (
    .clk, .rst_n, .state_other0(state_b), .state_other1(state_c), .state_q(state_a),
    .lk_start, .lk_release, .lk_release_entry, .entry_valid, .entry_match,
    .read_en(outs[0].read_en), .read_addr(outs[0].read_addr), .write_en(outs[0].write_en),
    .write_kind(outs[0].write_kind), .write_addr(outs[0].write_addr), .lk_result(outs[0].lk_result),
    .lk_granted(outs[0].lk_granted), .lk_entry(outs[0].lk_entry), .lk_used(outs[0].lk_used)
  );

  lock_table_ctl copy_b (
    .clk, .rst_n, .state_other0(state_a), .state_other1(state_c), .state_q(state_b),
    .lk_start, .lk_release, .lk_release_entry, .entry_valid, .entry_match,
    .read_en(outs[1].read_en), .read_addr(outs[1].read_addr), .write_en(outs[1].write_en),
    .write_kind(outs[1].write_kind), .write_addr(outs[1].write_addr), .lk_result(outs[1].lk_result),
    .lk_granted(outs[1].lk_granted), .lk_entry(outs[1].lk_entry), .lk_used(outs[1].lk_used)
  );

  lock_table_ctl copy_c (
    .clk, .rst_n, .state_other0(state_a), .state_other1(state_b), .state_q(state_c),
    .lk_start, .lk_release, .lk_release_entry, .entry_valid, .entry_match,
    .read_en(outs[2].read_en), .read_addr(outs[2].read_addr), .write_en(outs[2].write_en),
    .write_kind(outs[2].write_kind), .write_addr(outs[2].write_addr), .lk_result(outs[2].lk_result),
    .lk_granted(outs[2].lk_granted), .lk_entry(outs[2].lk_entry), .lk_used(outs[2].lk_used)
  );

  tmr_vote #(.WIDTH($bits(lock_out_t))) vote_out (.a(outs[0]), .b(outs[1]), .c(outs[2]), .y(out));

  assign lk_result  = out.lk_result;
  assign lk_granted = out.lk_granted;
  assign lk_entry   = out.lk_entry;
  assign lk_used    = out.lk_used;

  // ENTRY COPIES
  localparam int EW = $bits(lock_entry_t);

  logic [2:0][71:0] copy_word;
  logic [71:0]      write_word;
  lock_entry_t      voted_now, entry, grant_entry;
  logic             refuses_now, entry_refuses;

  for (genvar i = 0; i < 3; i++) begin : table_copy
    /* verilator lint_off PINCONNECTEMPTY */
    ecc_ram_sdp #(.DEPTH(64), .READ_REGISTER(1'b1)) ram (
      .clk_w(clk), .w_en(out.write_en), .w_addr(out.write_addr), .w_data(write_word),
      .clk_r(clk), .rst_r_n(rst_n), .r_en(out.read_en), .r_addr(out.read_addr),
      .r_data(copy_word[i]), .r_single(), .r_double(),
      .scrub_single(), .scrub_double(), .scrub_pass()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // The voted entry is held in three registers and voted again where it is used, so one upset in the
  // register cannot reach all three copies through the write-back.
  tmr_vote #(.WIDTH(EW)) vote_read (
    .a(copy_word[0][EW-1:0]), .b(copy_word[1][EW-1:0]), .c(copy_word[2][EW-1:0]), .y(voted_now)
  );

  // A rebuild entry (op 3) lets a WRITE (op 0) of its stripe through, since a WRITE only fills the
  // slot and the rebuild only touches flash. The refusal is formed ahead of the entry register to
  // keep the stripe compare at its depth.
  assign refuses_now = voted_now.valid && !(voted_now.op == 2'd3 && lk_op == 2'd0);

  held_reg #(.WIDTH(EW + 1)) entry_held (
    .clk, .rst_n, .load('1), .d({refuses_now, voted_now}), .q({entry_refuses, entry})
  );

  assign entry_valid = entry.valid;
  assign entry_match = entry_refuses && entry.stripe == lk_stripe;

  // WRITE DATA
  always_comb begin
    grant_entry        = '0;
    grant_entry.valid  = 1'b1;
    grant_entry.stripe = lk_stripe;
    grant_entry.op     = lk_op;
    grant_entry.owner  = lk_owner;
    case (out.write_kind)
      2'd1:    write_word = secded_encode('0);
      2'd2:    write_word = secded_encode(64'(grant_entry));
      default: write_word = secded_encode(64'(entry));
    endcase
  end

endmodule
