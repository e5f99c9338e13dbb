// One copy of the directory set buffer, its dirty-count pipeline and the way flags.
(* keep_hierarchy *)
module stripe_directory_ctl
  import cache_pkg::*;
#(
  parameter int NDATA      = 8,
  parameter int WORDS      = 4,                      // two tag words and the bitmap window
  localparam int GROUPS    = NDATA,                  // 16-sector groups of one way
  localparam int STATE_BITS = WORDS * 64 + GROUPS * 5 + 8 + 1 + $bits(dir_flags_t)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STATE_BITS-1:0] state_other0,
  input  logic [STATE_BITS-1:0] state_other1,
  output logic [STATE_BITS-1:0] state_q,
  input  logic                  cap_en,
  input  logic [2:0]            cap_word,
  input  logic [63:0]           cap_data,
  input  logic [GROUPS-1:0][4:0] group_count,      // dirty sectors per group of the replaced bitmap
  input  logic [7:0]            span_count,
  input  logic                  sector_now,         // bit of the addressed sector in the buffer
  input  dir_flags_t            flags_now,
  output logic [STATE_BITS-1:0] view                // voted state for the datapath
);

  typedef struct packed {
    logic [WORDS-1:0][63:0]  word;
    logic [GROUPS-1:0][4:0]  group_count;
    logic [7:0]              span_count;
    logic                    sector_bit;
    dir_flags_t              flags;
  } state_t;

  state_t state_vote, next;

  tmr_vote #(.WIDTH(STATE_BITS)) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(state_vote)
  );

  assign view = state_vote;

  always_comb begin
    next             = state_vote;
    next.group_count = group_count;
    next.span_count  = span_count;
    next.sector_bit  = sector_now;
    next.flags       = flags_now;
    for (int k = 0; k < WORDS; k++)
      if (cap_en && cap_word == 3'(k)) next.word[k] = cap_data;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

endmodule
