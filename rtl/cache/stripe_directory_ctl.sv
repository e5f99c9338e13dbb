// Directory set buffer and its registered counts and way flags, held three times and voted.
module stripe_directory_ctl
  import cache_pkg::*;
#(
  parameter int NDATA      = 8,
  parameter int WORDS      = 4,                      // two tag words and the bitmap window
  localparam int GROUPS    = NDATA,                  // 16-sector groups of one way
  localparam int STATE_BITS = WORDS * 64 + GROUPS * 5 + 8 + 1 + $bits(dir_flags_t) + 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cap_en,
  input  logic [2:0]            cap_word,
  input  logic [63:0]           cap_data,
  input  logic [GROUPS-1:0][4:0] group_count,      // dirty sectors per group of the replaced bitmap
  input  logic [7:0]            span_count,
  input  logic                  sector_now,         // bit of the addressed sector in the buffer
  input  dir_flags_t            flags_now,
  input  logic [3:0][7:0]       count_up,           // dirty count of each way plus one
  output logic [STATE_BITS-1:0] view                // voted buffer
);

  typedef struct packed {
    logic [WORDS-1:0][63:0]  word;
    logic [GROUPS-1:0][4:0]  group_count;
    logic [7:0]              span_count;
    logic                    sector_bit;
    dir_flags_t              flags;
    logic [3:0][7:0]         count_up;
  } buffer_t;

  buffer_t          held;
  (* keep *) buffer_t held_true, held_inverted, held_reset;
  logic [WORDS-1:0] capture;

  always_comb
    for (int k = 0; k < WORDS; k++) capture[k] = cap_en && cap_word == 3'(k);

  // Each register keeps its own words between captures. A pass captures every word it uses, so an
  // upset in one register lasts no longer than the pass.
  function automatic buffer_t advance(input buffer_t own);
    buffer_t n;
    n             = own;
    n.group_count = group_count;
    n.span_count  = span_count;
    n.sector_bit  = sector_now;
    n.flags       = flags_now;
    n.count_up    = count_up;
    for (int k = 0; k < WORDS; k++)
      if (capture[k]) n.word[k] = cap_data;
    return n;
  endfunction

  // The true register is cleared on the clock and the other two asynchronously, one of them inverted,
  // so the three agree from the reset on and Yosys finds no two flip-flops alike to merge.
  always_ff @(posedge clk)
    if (!rst_n) held_true <= '0;
    else        held_true <= advance(held_true);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_inverted <= '1;
      held_reset    <= '0;
    end else begin
      held_inverted <= ~advance(~held_inverted);
      held_reset    <= advance(held_reset);
    end

  tmr_vote #(.WIDTH(STATE_BITS)) vote (.a(held_true), .b(~held_inverted), .c(held_reset), .y(held));

  assign view = held;

endmodule
