// Stripe directory RAMs with a voted set buffer for read-modify-write passes.
module stripe_directory #(
  parameter int NDATA    = 8,
  localparam int NSETS   = hr_pkg::sets_for(NDATA),
  localparam int SETW    = $clog2(NSETS),
  localparam int BMW     = 16 * NDATA,
  localparam int TW      = cache_pkg::tag_bits(NDATA)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // WORD ACCESS, one RAM access per cycle
  input  logic                 acc_read,
  input  logic                 acc_write,        // writes the word made by prep_en in the cycle before
  input  logic [2:0]           acc_word,         // 0 and 1 tag words, 2 and up bitmap window of acc_way
  input  logic [SETW-1:0]      acc_set,
  input  logic [1:0]           acc_way,
  input  logic                 cap_en,           // read data of two cycles ago into buffer word cap_word
  input  logic [2:0]           cap_word,
  input  logic                 prep_en,
  input  logic [2:0]           prep_word,

  // MODIFICATION OF THE BUFFERED SET
  input  cache_pkg::dir_op_t   mod_op,
  input  logic [TW-1:0]        mod_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           mod_sector,       // bit 7 only at NDATA = 9
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 mod_touch,
  input  logic [BMW-1:0]       mod_clear,
  input  logic [BMW-1:0]       mod_set,

  // VIEW OF THE BUFFERED SET
  output logic [3:0][TW-1:0]   way_tag,
  output logic [3:0]           way_valid,
  output logic [3:0]           way_busy,
  output logic [3:0][7:0]      way_count,
  output logic [3:0][2:0]      way_age,
  output cache_pkg::dir_flags_t way_flags,       // one clock after the buffer
  output logic [2:0]           plru,
  output logic [BMW-1:0]       way_bitmap,       // of acc_way
  output logic                 sector_dirty,     // bit mod_sector of way_bitmap, one clock after the buffer
  output logic                 replace_empty,    // way_bitmap after DIR_REPLACE is empty, two clocks after

  // ERRORS
  output logic                 read_single,
  output logic                 read_double,
  output logic                 scrub_single,
  output logic                 scrub_double,
  output logic [1:0]           scrub_pass        // bitmap RAM, tag RAM
);

  import hr_pkg::*;
  import cache_pkg::*;

  localparam int WIN        = window_words(NDATA);
  localparam int WORDS      = 2 + WIN;
  localparam int GROUPS     = NDATA;
  localparam int FLAG_BITS  = $bits(dir_flags_t);
  localparam int STATE_BITS = WORDS * 64 + GROUPS * 5 + 8 + 1 + FLAG_BITS + 32;
  localparam int MW         = TW + 13;
  localparam int TAG_DEPTH  = 2 * NSETS;
  localparam int MAP_DEPTH  = NDATA * NSETS;
  localparam int TAG_AW     = $clog2(TAG_DEPTH);
  localparam int MAP_AW     = $clog2(MAP_DEPTH);
  localparam int SECW       = $clog2(BMW);

  typedef struct packed {
    logic [2:0]    age;
    logic [7:0]    count;
    logic          busy;
    logic          valid;
    logic [TW-1:0] tag;
  } meta_t;

  // SET BUFFER
  logic [STATE_BITS-1:0] view;
  logic [63:0]           cap_data;
  logic [BMW-1:0]        span_new, replaced;
  logic                  sector_now;
  dir_flags_t            flags_now;
  logic [NDATA-1:0][4:0] group_count;
  logic [7:0]            span_count;
  logic [3:0][7:0]       count_up, count_up_q;

  // The buffer keeps data bits only, because its three registers are voted instead of checked.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] tag_rdata_all, map_rdata_all;
  /* verilator lint_on UNUSEDSIGNAL */
  assign cap_data  = (cap_word < 3'd2) ? tag_rdata_all[63:0] : map_rdata_all[63:0];

  // OWN READS
  // A capture is taken only where the pass itself read two clocks before. The cache manager raises
  // cap_en for one clock past its last read, when the RAM output holds that word again or a scrub
  // read, which must neither enter the buffer nor count as a read error a second time.
  logic       read_earlier, cap_own;
  logic [1:0] read_delay;

  held_reg #(.WIDTH(2)) read_held (.clk, .rst_n, .load('1), .d({read_delay[0], acc_read}), .q(read_delay));

  assign read_earlier = read_delay[1];

  assign cap_own = cap_en && read_earlier;

  stripe_directory_ctl #(.NDATA(NDATA), .WORDS(WORDS)) set_buffer (
    .clk, .rst_n, .cap_en(cap_own), .cap_word, .cap_data, .group_count, .span_count, .sector_now, .flags_now,
    .count_up, .view
  );

  logic [WORDS-1:0][63:0]  buffer;
  logic [GROUPS-1:0][4:0]  group_count_q;
  logic [7:0]              replace_count;

  assign buffer        = view[STATE_BITS-1 -: WORDS*64];
  assign group_count_q = view[32 + FLAG_BITS + 9 +: GROUPS*5];
  assign replace_count = view[32 + FLAG_BITS + 1 +: 8];
  assign sector_dirty  = view[32 + FLAG_BITS];
  assign way_flags     = view[32 +: FLAG_BITS];
  assign count_up_q    = view[31:0];
  assign replace_empty = replace_count == 8'd0;

  // The count of a replaced bitmap settles two cycles after the buffer and the controls are stable.
  // Both sums are balanced trees, because a chain of adders is as deep as it is long.
  function automatic logic [4:0] count16(input logic [15:0] bits);
    logic [3:0][2:0] nibble;
    logic [3:0]      q;
    for (int n = 0; n < 4; n++) begin
      q         = bits[4*n +: 4];
      nibble[n] = {&q, (q[0] & q[1]) ^ (q[2] & q[3]) ^ ((q[0] ^ q[1]) & (q[2] ^ q[3])), ^q};
    end
    return 5'(4'(nibble[0]) + 4'(nibble[1])) + 5'(4'(nibble[2]) + 4'(nibble[3]));
  endfunction

  logic [15:0][7:0] span_tree;

  always_comb begin
    span_tree = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = count16(replaced[16*g +: 16]);
      span_tree[g]   = 8'(group_count_q[g]);
    end
    for (int width = 8; width >= 1; width /= 2)
      for (int k = 0; k < width; k++) span_tree[k] = span_tree[2*k] + span_tree[2*k+1];
    span_count = span_tree[0];
  end

  // FIELDS
  meta_t [3:0] meta;

  assign meta[0] = buffer[0][0  +: MW];
  assign meta[1] = buffer[0][MW +: MW];
  assign meta[2] = buffer[1][0  +: MW];
  assign meta[3] = buffer[1][MW +: MW];
  assign plru    = buffer[0][2*MW +: 3];

  always_comb
    for (int w = 0; w < 4; w++) begin
      way_tag[w]   = meta[w].tag;
      way_valid[w] = meta[w].valid;
      way_busy[w]  = meta[w].busy;
      way_count[w] = meta[w].count;
      way_age[w]   = meta[w].age;
    end

  // WAY FLAGS
  function automatic logic [1:0] first_of(input logic [3:0] mask);
    for (int w = 0; w < 4; w++)
      if (mask[w]) return 2'(w);
    return 2'd0;
  endfunction

  // The fullest way comes from all six count compares side by side, not from a chain of them. A way
  // wins when it is above every lower way and not below any higher one.
  logic [3:0][7:0] load;
  logic [3:0][3:0] above;                            // above[v][w]: load of w above load of v
  logic [3:0]      wins, empty, clean;

  always_comb begin
    flags_now = '0;
    for (int w = 0; w < 4; w++) begin
      flags_now.hit[w]       = meta[w].valid && meta[w].tag == mod_tag;
      flags_now.zero[w]      = meta[w].count == 8'd0;
      flags_now.full[w]      = meta[w].count == 8'(BMW);
      flags_now.last[w]      = meta[w].count == 8'(BMW - 1);
      flags_now.dirty[w]     = meta[w].valid && meta[w].count != 8'd0;
      flags_now.idle[w]      = flags_now.dirty[w] && !meta[w].busy;
      flags_now.idle_full[w] = flags_now.idle[w] && flags_now.full[w];
      flags_now.idle_age6[w] = flags_now.idle[w] && meta[w].age == 3'd6;
      flags_now.idle_age7[w] = flags_now.idle[w] && meta[w].age == 3'd7;
      load[w]     = (meta[w].valid && !meta[w].busy) ? meta[w].count : 8'd0;
      empty[w]    = !meta[w].valid;
      clean[w]    = meta[w].valid && !meta[w].busy && meta[w].count == 8'd0;
      count_up[w] = meta[w].count + 8'd1;
    end

    // The way a missing write takes is chosen here, so the cache manager decides from a register.
    flags_now.room   = empty != 4'b0000 || clean != 4'b0000;
    flags_now.victim = (empty != 4'b0000) ? first_of(empty) : plru_pick(plru, clean);

    above = '0;
    for (int v = 0; v < 4; v++)
      for (int w = v + 1; w < 4; w++) above[v][w] = load[w] > load[v];

    for (int w = 0; w < 4; w++) begin
      wins[w] = 1'b1;
      for (int v = 0; v < w; v++)     wins[w] &= above[v][w];
      for (int v = w + 1; v < 4; v++) wins[w] &= !above[w][v];
    end

    flags_now.fullest = wins[0] ? 2'd0 : wins[1] ? 2'd1 : wins[2] ? 2'd2 : 2'd3;
  end

  // BITMAP WINDOW
  logic [WIN*64-1:0] window, window_new, span_mask;
  logic [5:0]        offset;

  assign window = buffer[WORDS-1:2];
  assign offset = window_offset(NDATA, acc_way);

  always_comb begin
    way_bitmap = BMW'(window >> offset);
    span_mask  = {{(WIN*64-BMW){1'b0}}, {BMW{1'b1}}} << offset;
  end

  // The sector bit is registered in the buffer copies, which takes the wide multiplexer out of the
  // decision path of the cache manager.
  assign sector_now = way_bitmap[mod_sector[SECW-1:0]];
  assign replaced   = (way_bitmap & ~mod_clear) | mod_set;

  always_comb begin
    span_new = way_bitmap;
    case (mod_op)
      DIR_DIRTY:   span_new[mod_sector[SECW-1:0]] = 1'b1;
      DIR_REPLACE: span_new = replaced;
      default: ;
    endcase
    window_new = (window & ~span_mask) | ((WIN*64)'(span_new) << offset);
  end

  // NEW TAG WORDS
  // A dirty pass takes the incremented count from a register, which keeps the carry chain out of the
  // write word. The tag words are prepared after the window, so the register has settled by then.
  meta_t [3:0] meta_new;
  logic  [2:0] plru_new;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      meta_new[w] = meta[w];

      if (w == int'(acc_way))
        case (mod_op)
          DIR_ALLOC: begin
            meta_new[w].tag   = mod_tag;
            meta_new[w].valid = 1'b1;
            meta_new[w].busy  = 1'b1;
            meta_new[w].count = 8'd0;
            meta_new[w].age   = 3'd0;
          end
          DIR_BUSY:   meta_new[w].busy = 1'b1;
          DIR_UNBUSY: meta_new[w].busy = 1'b0;
          DIR_DIRTY: begin
            meta_new[w].count = sector_dirty ? meta[w].count : count_up_q[w];
            meta_new[w].busy  = 1'b0;
            meta_new[w].age   = 3'd0;
          end
          DIR_REPLACE: begin
            meta_new[w].count = replace_count;
            meta_new[w].valid = (replace_count != 8'd0);
            meta_new[w].busy  = 1'b0;
            meta_new[w].age   = 3'd0;
          end
          default: ;
        endcase

      if (mod_op == DIR_AGE && meta[w].valid && !meta[w].busy && !way_flags.zero[w] && meta[w].age != 3'd7)
        meta_new[w].age = meta[w].age + 3'd1;
    end

    plru_new = mod_touch ? plru_touch(plru, acc_way) : plru;
  end

  // WRITE WORD
  // The prepared word is held in three registers and encoded after their vote, so the check-bit trees
  // follow a register and not the modify logic.
  logic [63:0] prep_data, prep_voted;
  logic [71:0] write_word;

  always_comb begin
    prep_data = '0;
    case (prep_word)
      3'd0:    prep_data = 64'({plru_new, meta_new[1], meta_new[0]});
      3'd1:    prep_data = 64'({meta_new[3], meta_new[2]});
      default: prep_data = window_new[64*(int'(prep_word) - 2) +: 64];
    endcase
    if (mod_op == DIR_ZERO) prep_data = '0;
  end

  held_reg #(.WIDTH(64)) prep_held (.clk, .rst_n, .load({64{prep_en}}), .d(prep_data), .q(prep_voted));

  assign write_word = secded_encode(prep_voted);

  // TAG RAM
  logic              tag_en;
  logic [TAG_AW-1:0] tag_addr;
  logic              tag_single, tag_double, tag_scrub_single, tag_scrub_double, tag_scrub_pass;

  assign tag_en   = (acc_read || acc_write) && acc_word < 3'd2;
  assign tag_addr = TAG_AW'({acc_set, acc_word[0]});

  // Port B is not used, so the scrub may write back on port A.
  /* verilator lint_off PINCONNECTEMPTY */
  ecc_ram_tdp #(.DEPTH(TAG_DEPTH), .WRITEBACK(1'b1)) tag_ram (
    .clk_a(clk), .rst_a_n(rst_n),
    .a_en(tag_en), .a_we(acc_write), .a_addr(tag_addr), .a_wdata(write_word),
    .a_rdata(tag_rdata_all), .a_single(tag_single), .a_double(tag_double),
    .clk_b(clk), .b_en(1'b0), .b_we(1'b0), .b_addr('0), .b_wdata('0),
    .b_rdata(), .b_single(), .b_double(),
    .scrub_single(tag_scrub_single), .scrub_double(tag_scrub_double), .scrub_pass(tag_scrub_pass)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // BITMAP RAM
  logic              map_en;
  logic [MAP_AW-1:0] map_addr;
  logic              map_single, map_double, map_scrub_single, map_scrub_double, map_scrub_pass;

  assign map_en = (acc_read || acc_write) && acc_word >= 3'd2;

  // At NDATA = 8 the window of a way is words 2 * way and 2 * way + 1 of its set, so the address is
  // a concatenation and no adder sits in front of the scrub's address compare.
  if (NDATA == 8) begin : map_append
    assign map_addr = MAP_AW'({acc_set, acc_way, acc_word[0]});
  end else begin : map_add
    assign map_addr = MAP_AW'(int'(acc_set) * NDATA + window_first(NDATA, acc_way) + int'(acc_word) - 2);
  end

  /* verilator lint_off PINCONNECTEMPTY */
  ecc_ram_tdp #(.DEPTH(MAP_DEPTH), .WRITEBACK(1'b1)) map_ram (
    .clk_a(clk), .rst_a_n(rst_n),
    .a_en(map_en), .a_we(acc_write), .a_addr(map_addr), .a_wdata(write_word),
    .a_rdata(map_rdata_all), .a_single(map_single), .a_double(map_double),
    .clk_b(clk), .b_en(1'b0), .b_we(1'b0), .b_addr('0), .b_wdata('0),
    .b_rdata(), .b_single(), .b_double(),
    .scrub_single(map_scrub_single), .scrub_double(map_scrub_double), .scrub_pass(map_scrub_pass)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ERRORS
  // The flags only count, so they leave through three voted registers, a clock after the decode and
  // the scrub step that raise them. Each register is loaded every clock, also in reset, so the plain
  // one is zero when the reset ends.
  typedef struct packed {
    logic       read_single;
    logic       read_double;
    logic       scrub_single;
    logic       scrub_double;
    logic [1:0] scrub_pass;
  } errors_t;

  errors_t errors_now, errors;

  assign errors_now.read_single  = cap_own && ((cap_word < 3'd2) ? tag_single : map_single);
  assign errors_now.read_double  = cap_own && ((cap_word < 3'd2) ? tag_double : map_double);
  assign errors_now.scrub_single = tag_scrub_single || map_scrub_single;
  assign errors_now.scrub_double = tag_scrub_double || map_scrub_double;
  assign errors_now.scrub_pass   = {map_scrub_pass, tag_scrub_pass};

  held_reg #(.WIDTH($bits(errors_t))) errors_held (.clk, .rst_n, .load('1), .d(errors_now), .q(errors));

  assign read_single  = errors.read_single;
  assign read_double  = errors.read_double;
  assign scrub_single = errors.scrub_single;
  assign scrub_double = errors.scrub_double;
  assign scrub_pass   = errors.scrub_pass;

endmodule
