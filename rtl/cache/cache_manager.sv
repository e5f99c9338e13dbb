// Cache manager: triplicated control, lock table and stripe directory.
module cache_manager
  import cache_pkg::*;
#(
  parameter int  NDATA         = 8,
  parameter int  CYCLES_PER_MS = 90000,
  localparam int SPS           = 16 * NDATA
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // LINKS, index 0 = A, 1 = B
  input  logic [1:0]           cm_req_valid,
  output logic [1:0]           cm_req_ready,
  input  logic [1:0][1:0]      cm_req_op,
  input  logic [1:0][31:0]     cm_req_lba,
  input  logic [1:0][15:0]     cm_req_seq,
  output logic [1:0]           cm_grant_valid,
  output logic [1:0][23:0]     cm_grant_addr,
  input  logic [1:0]           cm_move_done,
  output logic [1:0]           cm_done_valid,
  input  logic [1:0]           cm_cancel,
  output logic [1:0]           cm_cancel_ack,

  // HOST READ DATA FROM SDRAM
  output logic [1:0]           rd_valid,
  output logic [1:0][71:0]     rd_data,
  output logic [1:0]           rd_last,
  output logic [1:0]           rd_status,

  // SDRAM PORT 3
  output logic                 sd_req_valid,
  input  logic                 sd_req_ready,
  output logic                 sd_req_write,
  output logic [23:0]          sd_req_addr,
  output logic [7:0]           sd_req_bursts,
  input  logic                 sd_rd_valid,
  input  logic [71:0]          sd_rd_data,
  input  logic                 sd_rd_double,
  input  logic                 sd_rd_done,

  // STRIPE ENGINE
  output logic                 se_cmd_valid,
  input  logic                 se_cmd_ready,
  output logic [1:0]           se_cmd_op,
  output logic [31:0]          se_cmd_stripe,
  output logic [10:0]          se_cmd_slot,
  output logic [SPS-1:0]       se_cmd_dirty,
  output logic [7:0]           se_cmd_sector,
  output logic                 se_cmd_link,
  input  logic                 se_done_valid,
  input  logic [1:0]           se_done_status,
  input  logic [SPS-1:0]       se_done_lost,
  input  logic [SPS-1:0]       se_done_dirty,    // sectors the engine left dirty in the slot

  // FLUSH_DONE EVENTS
  output logic [1:0]           ev_valid,
  input  logic [1:0]           ev_ready,
  output logic [1:0][7:0]      ev_code,
  output logic [1:0][31:0]     ev_arg,

  // REGISTERS
  input  logic [15:0]          age_limit_ms,     // 0 disables the age flush
  output logic                 count_hit,
  output logic                 count_miss,
  output logic                 count_eviction,
  output logic                 count_flush,
  output logic                 count_lock_wait,
  output logic [11:0]          dirty_slots,
  output logic [LOCK_IW:0]     locks_used,
  output logic                 dir_single,
  output logic                 dir_double,
  output logic [1:0]           dir_scrub_pass,   // bitmap RAM, tag RAM
  output logic                 cm_fault,
  output logic                 cm_idle
);

  localparam int NSETS      = hr_pkg::sets_for(NDATA);
  localparam int SETW       = $clog2(NSETS);
  localparam int TW         = tag_bits(NDATA);
  localparam int ACC_BITS   = $bits(cm_access_t);
  localparam int OUT_BITS   = $bits(cm_out_t);
  localparam int STATE_BITS = $bits(cm_state_t) + ACC_BITS + OUT_BITS;

  // The lock key is the stripe of the job's tag and set.
  function automatic logic [STRIPE_BITS-1:0] stripe_of(input logic [TW_MAX-1:0] tag, input logic [SETW_MAX-1:0] set);
    return STRIPE_BITS'(int'(tag) * NSETS + int'(set));
  endfunction

  // TRIPLICATED CONTROL
  logic [STATE_BITS-1:0]       state_a, state_b, state_c;
  logic [2:0]                  keep_loads;
  cm_out_t                     ctl;
  cm_access_t                  dir;
  logic                        keep_load;
  logic                        read_single, read_double, scrub_single, scrub_double, dir_single_now, dir_double_now;

  logic                        lk_result, lk_granted;
  logic [LOCK_IW-1:0]          lk_entry;
  logic [3:0][TW-1:0]          way_tag;
  logic [3:0][TW_MAX-1:0]      way_tag_wide;
  logic [3:0]                  way_valid, way_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]             way_count;       // the copies decide on the way flags
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][2:0]             way_age;
  dir_flags_t                  way_flags;
  logic [2:0]                  plru;
  logic [SPS-1:0]              way_bitmap;
  logic                        sector_dirty, replace_empty;

  always_comb
    for (int w = 0; w < 4; w++) way_tag_wide[w] = TW_MAX'(way_tag[w]);

  cache_manager_ctl #(.NDATA(NDATA), .CYCLES_PER_MS(CYCLES_PER_MS)) copy_a (
    .clk, .rst_n, .state_other0(state_b), .state_other1(state_c), .state_q(state_a),
    .keep_load(keep_loads[0]),
    .cm_req_valid, .cm_req_op, .cm_req_lba, .cm_req_seq, .cm_move_done, .cm_cancel, .ev_ready,
    .sd_req_ready, .sd_rd_valid, .sd_rd_double, .sd_rd_done,
    .se_cmd_ready, .se_done_valid, .se_done_status,
    .lk_result, .lk_granted, .lk_entry,
    .way_tag(way_tag_wide), .way_valid, .way_busy, .way_age, .way_flags, .plru,
    .sector_dirty, .replace_empty, .dir_single(dir_single_now), .dir_double(dir_double_now), .age_limit_ms
  );

  cache_manager_ctl #(.NDATA(NDATA), .CYCLES_PER_MS(CYCLES_PER_MS)) copy_b (
    .clk, .rst_n, .state_other0(state_a), .state_other1(state_c), .state_q(state_b),
    .keep_load(keep_loads[1]),
    .cm_req_valid, .cm_req_op, .cm_req_lba, .cm_req_seq, .cm_move_done, .cm_cancel, .ev_ready,
    .sd_req_ready, .sd_rd_valid, .sd_rd_double, .sd_rd_done,
    .se_cmd_ready, .se_done_valid, .se_done_status,
    .lk_result, .lk_granted, .lk_entry,
    .way_tag(way_tag_wide), .way_valid, .way_busy, .way_age, .way_flags, .plru,
    .sector_dirty, .replace_empty, .dir_single(dir_single_now), .dir_double(dir_double_now), .age_limit_ms
  );

  cache_manager_ctl #(.NDATA(NDATA), .CYCLES_PER_MS(CYCLES_PER_MS)) copy_c (
    .clk, .rst_n, .state_other0(state_a), .state_other1(state_b), .state_q(state_c),
    .keep_load(keep_loads[2]),
    .cm_req_valid, .cm_req_op, .cm_req_lba, .cm_req_seq, .cm_move_done, .cm_cancel, .ev_ready,
    .sd_req_ready, .sd_rd_valid, .sd_rd_double, .sd_rd_done,
    .se_cmd_ready, .se_done_valid, .se_done_status,
    .lk_result, .lk_granted, .lk_entry,
    .way_tag(way_tag_wide), .way_valid, .way_busy, .way_age, .way_flags, .plru,
    .sector_dirty, .replace_empty, .dir_single(dir_single_now), .dir_double(dir_double_now), .age_limit_ms
  );

  tmr_vote #(.WIDTH(OUT_BITS)) vote_out (
    .a(state_a[OUT_BITS-1:0]), .b(state_b[OUT_BITS-1:0]), .c(state_c[OUT_BITS-1:0]), .y(ctl)
  );
  tmr_vote #(.WIDTH(1)) vote_keep_load (.a(keep_loads[0]), .b(keep_loads[1]), .c(keep_loads[2]), .y(keep_load));
  tmr_vote #(.WIDTH(ACC_BITS)) vote_access (
    .a(state_a[OUT_BITS +: ACC_BITS]), .b(state_b[OUT_BITS +: ACC_BITS]), .c(state_c[OUT_BITS +: ACC_BITS]), .y(dir)
  );

  // KEEP BITMAP
  // Sectors a flush left dirty, or the lost ones of a failed flush, until its FLUSH_DONE pass. The
  // bitmap is datapath, so it is held in three plain registers and voted. They differ in polarity and
  // reset, because Yosys merges flip-flops with one input.
  logic [SPS-1:0] keep_in, keep_true, keep_inverted, keep_reset, keep;

  assign keep_in = (se_done_status == 2'd2) ? se_done_lost : (se_done_dirty & ~se_done_lost);

  always_ff @(posedge clk)
    if (keep_load) keep_true <= keep_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      keep_inverted <= '1;
      keep_reset    <= '0;
    end else if (keep_load) begin
      keep_inverted <= ~keep_in;
      keep_reset    <= keep_in;
    end

  tmr_vote #(.WIDTH(SPS)) vote_keep (.a(keep_true), .b(~keep_inverted), .c(keep_reset), .y(keep));

  // LOCK TABLE
  lock_table locks (
    .clk, .rst_n,
    .lk_start(dir.lk_start), .lk_stripe(stripe_of(dir.mod_tag, dir.acc_set)), .lk_op(dir.lk_op), .lk_owner(dir.lk_owner),
    .lk_release(dir.lk_release), .lk_release_entry(dir.lk_release_entry),
    .lk_result, .lk_granted, .lk_entry, .lk_used(locks_used)
  );

  // DIRECTORY
  assign dir_single_now = read_single || scrub_single;
  assign dir_double_now = read_double || scrub_double;

  stripe_directory #(.NDATA(NDATA)) directory (
    .clk, .rst_n,
    .acc_read(dir.acc_read), .acc_write(dir.acc_write), .acc_word(dir.acc_word),
    .acc_set(SETW'(dir.acc_set)), .acc_way(dir.acc_way),
    .cap_en(dir.cap_en), .cap_word(dir.cap_word), .prep_en(dir.prep_en), .prep_word(dir.prep_word),
    .mod_op(dir.mod_op), .mod_tag(TW'(dir.mod_tag)), .mod_sector(dir.mod_sector), .mod_touch(dir.mod_touch),
    .mod_clear(dir.mod_failed ? keep : '1),
    .mod_set(dir.mod_failed ? '0 : keep),
    .way_tag, .way_valid, .way_busy, .way_count, .way_age, .way_flags, .plru, .way_bitmap, .sector_dirty, .replace_empty,
    .read_single, .read_double, .scrub_single, .scrub_double, .scrub_pass(dir_scrub_pass)
  );

  // LINK PORTS
  // The read data is registered once for both links, because it keeps its check bits.
  logic [71:0] rd_word;

  always_ff @(posedge clk) rd_word <= sd_rd_data;

  assign cm_req_ready   = ctl.req_ready;
  assign cm_grant_valid = ctl.grant_valid;
  assign cm_grant_addr  = ctl.grant_addr;
  assign cm_done_valid  = ctl.done_valid;
  assign cm_cancel_ack  = ctl.cancel_ack;
  assign rd_valid       = ctl.rd_valid;
  assign rd_last        = ctl.rd_last;
  assign rd_status      = {2{ctl.rd_status}};
  assign rd_data        = {2{rd_word}};

  // EVENTS
  always_comb
    for (int l = 0; l < 2; l++) begin
      ev_code[l] = 8'd1;
      ev_arg[l]  = {16'd0, ctl.ev_seq[l]};
    end

  assign ev_valid = ctl.ev_valid;

  // SDRAM PORT 3, one sector of eight bursts per read
  assign sd_req_valid  = ctl.sd_req_valid;
  assign sd_req_write  = 1'b0;
  assign sd_req_addr   = ctl.sd_req_addr;
  assign sd_req_bursts = 8'd7;

  // STRIPE ENGINE
  // A flush command takes its bitmap from the set buffer, which holds still until the command is taken.
  assign se_cmd_valid  = ctl.se_valid;
  assign se_cmd_op     = ctl.se_op;
  assign se_cmd_stripe = 32'(ctl.se_stripe);
  assign se_cmd_slot   = ctl.se_slot;
  assign se_cmd_dirty  = ctl.se_flush ? way_bitmap : '0;
  assign se_cmd_sector = ctl.se_sector;
  assign se_cmd_link   = ctl.se_link;

  // STATUS
  assign count_hit       = ctl.count_hit;
  assign count_miss      = ctl.count_miss;
  assign count_eviction  = ctl.count_eviction;
  assign count_flush     = ctl.count_flush;
  assign count_lock_wait = ctl.count_lock_wait;
  assign dirty_slots     = ctl.dirty_slots;
  assign dir_single      = ctl.dir_single;
  assign dir_double      = ctl.dir_double;
  assign cm_fault        = ctl.fault;
  assign cm_idle         = ctl.idle;

endmodule
