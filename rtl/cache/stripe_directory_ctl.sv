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

  buffer_t          held, next, load;
  logic [WORDS-1:0] capture;

  always_comb
    for (int k = 0; k < WORDS; k++) capture[k] = cap_en && cap_word == 3'(k);

  // Each register keeps its own words between captures. A pass captures every word it uses, so an
  // upset in one register lasts no longer than the pass. The counts and flags load every clock.
  always_comb begin
    next.word        = {WORDS{cap_data}};
    next.group_count = group_count;
    next.span_count  = span_count;
    next.sector_bit  = sector_now;
    next.flags       = flags_now;
    next.count_up    = count_up;

    load = '1;
    for (int k = 0; k < WORDS; k++) load.word[k] = {64{capture[k]}};
  end

  held_reg #(.WIDTH(STATE_BITS)) buffer_held (.clk, .rst_n, .load(load), .d(next), .q(held));

  assign view = held;

endmodule
