// Directory set buffer and its registered counts and way flags, held three times and voted.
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
  input  logic                  cap_en,
  input  logic [2:0]            cap_word,
  input  logic [63:0]           cap_data,
  input  logic [GROUPS-1:0][4:0] group_count,      // dirty sectors per group of the replaced bitmap
  input  logic [7:0]            span_count,
  input  logic                  sector_now,         // bit of the addressed sector in the buffer
  input  dir_flags_t            flags_now,
  output logic [STATE_BITS-1:0] view                // voted buffer
);

  typedef struct packed {
    logic [WORDS-1:0][63:0]  word;
    logic [GROUPS-1:0][4:0]  group_count;
    logic [7:0]              span_count;
    logic                    sector_bit;
    dir_flags_t              flags;
  } buffer_t;

  buffer_t held, next, held_plain, held_reset, held_set;

  always_comb begin
    next             = held;
    next.group_count = group_count;
    next.span_count  = span_count;
    next.sector_bit  = sector_now;
    next.flags       = flags_now;
    for (int k = 0; k < WORDS; k++)
      if (cap_en && cap_word == 3'(k)) next.word[k] = cap_data;
  end

  // The three registers differ in their reset value only, because Yosys merges flip-flops with one
  // input. The vote after a reset is therefore the plain register's, which no pass reads before it
  // has captured its words.
  always_ff @(posedge clk) held_plain <= next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_reset <= '0;
      held_set   <= '1;
    end else begin
      held_reset <= next;
      held_set   <= next;
    end

  tmr_vote #(.WIDTH(STATE_BITS)) vote (.a(held_plain), .b(held_reset), .c(held_set), .y(held));

  assign view = held;

endmodule
