// Cache manager with two flushes in flight against a two-context stripe engine model.
`timescale 1ns/1ps
module cache_flush_tb;
  import hr_pkg::*;

  localparam int NDATA = `NDATA_VALUE;
  localparam int NSETS = sets_for(NDATA);
  localparam int SPS   = 16 * NDATA;
  localparam int NDEV  = NDATA + 2;
  localparam int CPM   = 8000;

  logic clk = 1'b0, rst_n = 1'b0;
  always #5.555 clk = !clk;

  // DUT PORTS
  logic [1:0]        cm_req_valid = '0, cm_req_ready;
  logic [1:0][1:0]   cm_req_op = '0;
  logic [1:0][31:0]  cm_req_lba = '0;
  logic [1:0][15:0]  cm_req_seq = '0;
  logic [1:0]        cm_grant_valid;
  logic [1:0][23:0]  cm_grant_addr;
  logic [1:0]        cm_move_done = '0, cm_done_valid, cm_cancel = '0, cm_cancel_ack;
  logic [1:0]        rd_valid, rd_last, rd_status;
  logic [1:0][71:0]  rd_data;

  logic              sd_req_valid, sd_req_ready = 1'b1, sd_req_write;
  logic [23:0]       sd_req_addr;
  logic [7:0]        sd_req_bursts;
  logic              sd_rd_valid = 1'b0, sd_rd_double = 1'b0, sd_rd_done = 1'b0;
  logic [71:0]       sd_rd_data = '0;

  logic              se_cmd_valid, se_cmd_ready = 1'b0, se_cmd_link;
  logic [1:0]        se_cmd_op;
  logic [31:0]       se_cmd_stripe;
  logic [10:0]       se_cmd_slot;
  logic [SPS-1:0]    se_cmd_dirty;
  logic [7:0]        se_cmd_sector;
  logic              se_done_valid = 1'b0;
  logic [1:0]        se_done_status = '0;
  logic [SPS-1:0]    se_done_lost = '0, se_done_dirty = '0;

  logic [1:0]        ev_valid, ev_ready = 2'b11;
  logic [1:0][7:0]   ev_code;
  logic [1:0][31:0]  ev_arg;

  logic              rb_request = 1'b0;
  logic [NDEV-1:0]   rb_request_devices = '0, device_lost = '0, channel_ready = '1, channel_given_up = '0;
  logic              device_event = 1'b0;
  logic [24:0]       rb_last = '0;
  logic [NDEV-1:0]   rebuild_devices, lost_clear, lost_declare, channel_reinit;
  logic [24:0]       rebuild_progress;
  logic              rebuild_running, rb_ev_valid, rb_ev_ready = 1'b1;
  logic [31:0]       rb_ev_arg;

  logic [15:0]       age_limit_ms = '0;
  logic              flush_enable = 1'b1;
  logic              count_hit, count_miss, count_eviction, count_flush, count_lock_wait;
  logic [11:0]       dirty_slots;
  logic              dir_single, dir_double, cm_fault, cm_idle;
  logic [1:0]        dir_scrub_pass;
  logic [6:0]        locks_used;

  cache_manager #(.NDATA(NDATA), .CYCLES_PER_MS(CPM)) dut (.*);

  // RESULTS
  int    passed = 0, failed = 0, case_passed = 0, case_failed = 0, cases_failed = 0;
  string case_name = "reset";

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      case_failed++;
      $display("  check failed [%s] %s at %0t", case_name, what, $time);
    end
  endtask

  task automatic case_start(input string name);
    case_name   = name;
    case_failed = 0;
    case_passed = passed;
    engine_log.delete();
    takes.delete();
    flush_done = '{0, 0};
    evictions  = 0;
    lock_waits = 0;
  endtask

  // One line per case for the known-miss list.
  task automatic case_end();
    if (case_failed == 0) $display("PASS %s: %0d checks", case_name, passed - case_passed);
    else begin
      $display("FAIL %s: %0d checks failed", case_name, case_failed);
      cases_failed++;
    end
  endtask

  // SHADOW STATE
  // dirty_shadow is the bitmap every flush command of a stripe must carry, written sectors minus those
  // a flush has taken to flash or dropped as lost.
  logic [SPS-1:0] dirty_shadow [longint];
  int             holder [longint];                     // link that holds a grant on the stripe
  int             takes [longint];                      // engine commands per stripe since its case began

  function automatic longint stripe_in(input int set, input int k);
    return longint'(k) * NSETS + set;
  endfunction

  function automatic int shadow_dirty_slots();
    int n = 0;
    foreach (dirty_shadow[s]) if (dirty_shadow[s] != '0) n++;
    return n;
  endfunction

  // EVENT AND PULSE COUNTERS
  int flush_done [2] = '{0, 0};
  int evictions = 0, lock_waits = 0, hits = 0;

  // Stripes dirty when each link's FLUSH was taken that have had no engine result yet. A stripe that
  // fails with status 2 counts as answered, because it stays dirty by design.
  bit     flush_need [2][longint];
  int     flush_seq [2];
  longint answered [2][$];                              // stripes of the FLUSH that have had their result

  task automatic check_flush_done(input int l);
    longint waiting [$];
    foreach (flush_need[l][s]) waiting.push_back(s);
    check(waiting.size() == 0, $sformatf("FLUSH_DONE on link %0d with %0d stripes of the FLUSH still in the engine or waiting",
          l, waiting.size()));
    // The event is seen half a clock after it is raised, and the lock RAM write lands a clock after the
    // release behind a bypass, so the entries are read from the RAMs two edges later.
    repeat (2) @(posedge clk);
    foreach (answered[l][i])
      check(lock_owner(answered[l][i]) != 2, $sformatf("FLUSH_DONE on link %0d before the pass of stripe %0d", l, answered[l][i]));
    answered[l].delete();
  endtask

  always @(negedge clk) begin
    for (int l = 0; l < 2; l++)
      if (ev_valid[l] && ev_ready[l]) begin
        check(ev_code[l] == 8'd1, "only FLUSH_DONE events");
        check(ev_arg[l] == 32'(flush_seq[l]), $sformatf("FLUSH_DONE on link %0d carries seq %0d of its FLUSH", l, ev_arg[l]));
        flush_done[l]++;
        fork
          automatic int link = l;
          check_flush_done(link);
        join_none
      end
    if (count_eviction)  evictions++;
    if (count_lock_wait) lock_waits++;
    if (count_hit)       hits++;
    if (rst_n && cm_fault)   check(0, "directory and lock state disagree");
    if (rst_n && dir_double) check(0, "uncorrectable directory word");
  end

  // STRIPE ENGINE MODEL
  // Two contexts loaded in command order. Results leave oldest first, either after engine_delay clocks
  // (engine_auto) or when a case calls engine_finish.
  typedef struct {
    logic [1:0]     op;
    longint         stripe;
    int             slot;
    logic [SPS-1:0] dirty;
    longint         taken;
  } command_t;

  command_t engine_queue [$];
  command_t engine_log [$];
  bit       engine_auto = 1'b1;
  int       engine_delay = 300;
  longint   clock_count = 0;
  longint   last_result = -10;

  always @(posedge clk) clock_count++;

  always @(negedge clk)
    if (se_cmd_valid && se_cmd_ready) begin
      command_t c;
      c.op     = se_cmd_op;
      c.stripe = longint'(se_cmd_stripe);
      c.slot   = int'(se_cmd_slot);
      c.dirty  = se_cmd_dirty;
      c.taken  = clock_count;
      check(c.op == 2'd0 || c.op == 2'd1, $sformatf("flush op at the engine port, op %0d", c.op));
      check(!holder.exists(c.stripe), $sformatf("flush of stripe %0d taken while link %0d holds its grant",
            c.stripe, holder.exists(c.stripe) ? holder[c.stripe] : -1));
      check(lock_owner(c.stripe) == 2, $sformatf("flush of stripe %0d taken without its own lock, owner %0d", c.stripe,
            lock_owner(c.stripe)));
      foreach (engine_queue[i])
        check(engine_queue[i].stripe != c.stripe, $sformatf("flush of stripe %0d taken while already in the engine", c.stripe));
      check(c.slot / 4 == int'(c.stripe % NSETS), $sformatf("flush of stripe %0d from slot %0d of another set", c.stripe, c.slot));
      check(dirty_shadow.exists(c.stripe) && c.dirty == dirty_shadow[c.stripe],
            $sformatf("flush bitmap of stripe %0d: %h", c.stripe, c.dirty));
      check((c.op == 2'd0) == (&c.dirty), "FULL_WRITE exactly when every sector is dirty");
      check(engine_queue.size() < 2, "command taken with both contexts loaded");
      takes[c.stripe] = takes.exists(c.stripe) ? takes[c.stripe] + 1 : 1;
      engine_queue.push_back(c);
      engine_log.push_back(c);
    end

  always @(posedge clk) #1 se_cmd_ready = engine_queue.size() < 2;

  // The cache manager registers a result before it acts on it, so two results are two clocks apart at least.
  task automatic engine_finish(input logic [1:0] status, input logic [SPS-1:0] lost, input logic [SPS-1:0] keep);
    command_t c;
    check(engine_queue.size() != 0, "engine result with no command in flight");
    if (engine_queue.size() == 0) return;
    while (clock_count < last_result + 2) @(posedge clk);
    c = engine_queue.pop_front();
    #1;
    se_done_valid  = 1'b1;
    se_done_status = status;
    se_done_lost   = lost;
    se_done_dirty  = keep;
    for (int l = 0; l < 2; l++)
      if (flush_need[l].exists(c.stripe)) begin
        flush_need[l].delete(c.stripe);
        answered[l].push_back(c.stripe);
      end
    if (status == 2'd2) dirty_shadow[c.stripe] = dirty_shadow[c.stripe] & ~lost;
    else                dirty_shadow[c.stripe] = keep & ~lost & c.dirty;
    @(posedge clk);
    last_result = clock_count;
    #1;
    se_done_valid = 1'b0;
    se_done_lost  = '0;
    se_done_dirty = '0;
  endtask

  initial forever begin
    @(posedge clk);
    if (engine_auto && engine_queue.size() != 0 && clock_count >= engine_queue[0].taken + engine_delay)
      engine_finish(2'd0, '0, '0);
  end

  // SDRAM PORT 3
  // None of these cases reads, so a request is an error. It is answered to keep the unit running.
  initial forever begin
    @(negedge clk);
    if (sd_req_valid && sd_req_ready) begin
      check(0, "SDRAM read with no host READ");
      @(posedge clk);
      for (int k = 0; k < 64; k++) begin
        #1 sd_rd_valid = 1'b1;
        sd_rd_done = (k == 63);
        @(posedge clk);
      end
      #1 sd_rd_valid = 1'b0;
      sd_rd_done = 1'b0;
    end
  end

  // LINK DRIVERS
  bit  move_hold [2] = '{0, 0};                         // a case holds a granted move here
  bit  granted [2]   = '{0, 0};
  int  grant_hits [2];
  int  next_seq [2]  = '{0, 0};

  // A write that has no grant after grant_limit clocks is withdrawn with cm_cancel and reported.
  task automatic link_write(input int l, input longint stripe, input int sector, output bit done,
                            input int grant_limit = 20000, input bit refusal_expected = 0);
    int waited = 0;
    int hits_before;
    done = 0;
    #1;
    cm_req_op[l]    = 2'd0;
    cm_req_lba[l]   = 32'(stripe * SPS + sector);
    cm_req_seq[l]   = 16'(next_seq[l]++);
    cm_req_valid[l] = 1'b1;
    do @(negedge clk); while (!cm_req_ready[l]);
    @(posedge clk);
    #1 cm_req_valid[l] = 1'b0;
    hits_before = hits;

    forever begin
      @(negedge clk);
      if (cm_grant_valid[l] || cm_cancel_ack[l]) break;
      waited++;
      if (waited == grant_limit) cm_cancel[l] = 1'b1;
    end
    if (cm_cancel_ack[l]) begin
      check(refusal_expected, $sformatf("write of stripe %0d sector %0d on link %0d not granted in %0d clocks",
                                        stripe, sector, l, grant_limit));
      @(posedge clk);
      #1 cm_cancel[l] = 1'b0;
      return;
    end

    check(cm_grant_addr[l][9:6] == 4'(sector % 16), "grant address sector");
    check(!holder.exists(stripe), $sformatf("write grant on stripe %0d while link %0d holds it", stripe,
          holder.exists(stripe) ? holder[stripe] : -1));
    foreach (engine_queue[i])
      check(engine_queue[i].stripe != stripe, $sformatf("write grant on stripe %0d while its flush is in the engine", stripe));
    holder[stripe] = l;
    granted[l]     = 1;
    grant_hits[l]  = hits - hits_before;
    while (move_hold[l]) @(posedge clk);
    repeat (4) @(posedge clk);
    #1 cm_move_done[l] = 1'b1;
    @(posedge clk);
    #1 cm_move_done[l] = 1'b0;
    do @(negedge clk); while (!cm_done_valid[l]);
    @(posedge clk);
    holder.delete(stripe);
    // A bit select of a wide associative array element does not build with Verilator at NDATA = 9.
    dirty_shadow[stripe] = (dirty_shadow.exists(stripe) ? dirty_shadow[stripe] : '0) | sector_bit(sector);
    done       = 1;
    granted[l] = 0;
  endtask

  task automatic write_sector(input int l, input longint stripe, input int sector);
    bit done;
    link_write(l, stripe, sector, done);
    check(done, $sformatf("write of stripe %0d sector %0d done", stripe, sector));
  endtask

  task automatic host_flush(input int l);
    flush_need[l].delete();
    answered[l].delete();
    foreach (dirty_shadow[s]) if (dirty_shadow[s] != '0) flush_need[l][s] = 1;
    #1;
    cm_req_op[l]    = 2'd2;
    cm_req_lba[l]   = '0;
    flush_seq[l]    = next_seq[l];
    cm_req_seq[l]   = 16'(next_seq[l]++);
    cm_req_valid[l] = 1'b1;
    do @(negedge clk); while (!cm_req_ready[l]);
    @(posedge clk);
    #1 cm_req_valid[l] = 1'b0;
    do @(negedge clk); while (!cm_done_valid[l]);
    @(posedge clk);
  endtask

  // WAITS
  task automatic wait_commands(input int count, input int limit, input string what);
    int t = 0;
    while (engine_log.size() < count && t < limit) begin
      @(posedge clk);
      t++;
    end
    check(engine_log.size() >= count, what);
  endtask

  task automatic wait_locks(input int count, input int limit, input string what);
    int t = 0;
    while (int'(locks_used) != count && t < limit) begin
      @(posedge clk);
      t++;
    end
    check(int'(locks_used) == count, $sformatf("%s (%0d locks held)", what, locks_used));
  endtask

  task automatic wait_flush_done(input int l, input int count, input int limit, input string what);
    int t = 0;
    while (flush_done[l] < count && t < limit) begin
      @(posedge clk);
      t++;
    end
    check(flush_done[l] == count, what);
  endtask

  // LOCK TABLE CONTENTS
  // An entry is read from the three RAM copies and voted bit by bit.
  function automatic cache_pkg::lock_entry_t lock_word(input int i);
    logic [63:0] a, b, c;
    a = dut.locks.table_copy[0].ram.mem[i][63:0];
    b = dut.locks.table_copy[1].ram.mem[i][63:0];
    c = dut.locks.table_copy[2].ram.mem[i][63:0];
    return cache_pkg::lock_entry_t'((a & b) | (a & c) | (b & c));
  endfunction

  // Owner of the stripe's entry, or -1 when no valid entry holds it.
  function automatic int lock_owner(input longint stripe);
    int owner = -1, entries = 0;
    for (int i = 0; i < cache_pkg::LOCKS; i++) begin
      cache_pkg::lock_entry_t e = lock_word(i);
      if (e.valid && longint'(e.stripe) == stripe) begin
        owner = int'(e.owner);
        entries++;
      end
    end
    return (entries > 1) ? -2 : owner;
  endfunction

  // The lock table sweep writes entries back continuously, so the RAMs are read after it has settled.
  task automatic check_locks(input longint stripe, input int owner, input string what);
    repeat (150) @(posedge clk);
    check(lock_owner(stripe) == owner, $sformatf("%s: entry of stripe %0d has owner %0d", what, stripe, lock_owner(stripe)));
  endtask

  // CASE FRAME
  // Every case starts and ends idle with an empty cache, so it takes its stripes from sets of its own.
  // Sweep flushes use the two top sets, which the sweep visits last.
  localparam int SET_A = NSETS - 2;
  localparam int SET_B = NSETS - 1;

  // A sweep visit of a set with no candidate takes about 10 clocks, so a wrongly early FLUSH_DONE has
  // shown by then.
  localparam int SWEEP_CLOCKS = 40 * NSETS;

  task automatic clean_cache(input int l);
    int answered = flush_done[l];
    engine_auto  = 1'b1;
    engine_delay = 50;
    host_flush(l);
    wait_flush_done(l, answered + 1, 60000, "FLUSH_DONE of the closing sweep");
  endtask

  task automatic case_close();
    int t = 0;
    clean_cache(1);
    while (!(cm_idle && locks_used == 0 && engine_queue.size() == 0) && t < 20000) begin
      @(posedge clk);
      t++;
    end
    check(cm_idle && locks_used == 0 && engine_queue.size() == 0, "unit idle with no lock after the case");
    check(dirty_slots == 12'd0 && shadow_dirty_slots() == 0, $sformatf("cache empty after the case, %0d dirty slots", dirty_slots));
    case_end();
  endtask

  // CASES
  function automatic logic [SPS-1:0] sector_bit(input int sector);
    return SPS'(1) << sector;
  endfunction

  // FLUSH-2 and PIPE-7: each result goes to the oldest flush in flight, and each FLUSH_DONE pass
  // frees its own way and releases its own lock entry. Both stripes share a set, so the two flushes
  // hold ways 0 and 1 of it.
  task automatic case_own_records();
    longint a = stripe_in(SET_B, 1), b = stripe_in(SET_B, 8);
    bit     done;
    case_start("flush2_own_records");
    write_sector(0, a, 1);
    write_sector(0, a, 2);
    write_sector(0, b, 7);
    engine_auto = 1'b0;
    host_flush(0);
    wait_commands(2, 20000, "both flushes taken by the engine");
    check(engine_log.size() == 2 && engine_log[0].stripe == a && engine_log[1].stripe == b,
          "flushes taken in sweep order");
    check_locks(a, 2, "older flush in flight");
    check_locks(b, 2, "younger flush in flight");

    engine_finish(2'd0, '0, sector_bit(2));
    wait_locks(1, 2000, "older flush released after its pass");
    check_locks(a, -1, "after the older pass");
    check_locks(b, 2, "after the older pass");
    check(flush_done[0] == 0, "no FLUSH_DONE with the younger flush in flight");
    check(dirty_slots == 12'd2, $sformatf("older slot kept dirty by its keep bitmap, %0d dirty slots", dirty_slots));

    // The older stripe must be free and still cached, the younger one still locked.
    link_write(1, a, 5, done, 3000);
    check(done && grant_hits[1] == 1, "write to the older stripe granted as a hit after its pass");
    link_write(1, b, 8, done, 1500, 1);
    check(!done, "write to the younger stripe refused while its flush is in the engine");

    engine_finish(2'd0, '0, '0);
    wait_flush_done(0, 1, 5000, "FLUSH_DONE after the younger pass");
    wait_locks(0, 2000, "younger flush released after its pass");
    check_locks(b, -1, "after the younger pass");
    check(dirty_slots == 12'd1, $sformatf("younger slot freed, %0d dirty slots", dirty_slots));
    link_write(1, b, 8, done, 3000);
    check(done && grant_hits[1] == 0, "write to the younger stripe allocates a new way after its pass");
    case_close();
  endtask

  // FLUSH-3: a status 2 result on the older flush and a good one on the younger, both in before the
  // older pass. The failed stripe stays dirty without its lost sector.
  task automatic case_failed_then_good();
    longint a = stripe_in(SET_A, 2), b = stripe_in(SET_B, 2);
    bit     done;
    int     commands;
    case_start("flush3_failed_then_good");
    write_sector(0, a, 3);
    write_sector(0, a, 4);
    write_sector(0, b, 9);
    write_sector(0, b, 11);
    engine_auto = 1'b0;
    host_flush(0);
    wait_commands(2, 20000, "both flushes taken by the engine");
    engine_finish(2'd2, sector_bit(4), '0);
    engine_finish(2'd0, '0, sector_bit(11));
    wait_flush_done(0, 1, 5000, "FLUSH_DONE after both passes");
    wait_locks(0, 2000, "both flush locks released");
    check_locks(a, -1, "after both passes");
    check_locks(b, -1, "after both passes");
    check(dirty_slots == 12'd2, $sformatf("failed slot and kept slot dirty, %0d dirty slots", dirty_slots));

    link_write(1, a, 10, done, 3000);
    check(done && grant_hits[1] == 1, "failed stripe still cached");

    // The failed stripe goes again with sectors 3 and 10, the younger with its kept sector 11.
    commands = engine_log.size();
    clean_cache(1);
    check(engine_log.size() == commands + 2, $sformatf("two flushes in the closing sweep, %0d", engine_log.size() - commands));
    check(takes[a] == 2 && takes[b] == 2, "failed and kept stripes flushed again");
    case_close();
  endtask

  // FLUSH-4: an eviction chosen while both contexts are busy waits for its lock, which a write to the
  // victim's stripe holds. No engine command may come before the flush's own grant.
  task automatic case_eviction_waits_for_lock();
    localparam int SET_V = 7;
    longint a = stripe_in(SET_A, 3), b = stripe_in(SET_B, 3);
    longint victim = stripe_in(SET_V, 3);
    bit     done_link, done_miss;
    int     waits;
    case_start("flush4_eviction_waits_for_lock");
    write_sector(0, a, 1);
    write_sector(0, b, 1);
    engine_auto = 1'b0;
    host_flush(0);
    wait_commands(2, 20000, "both sweep flushes taken by the engine");

    // The victim is the fullest way of the set.
    write_sector(1, victim, 0);
    write_sector(1, victim, 1);
    for (int k = 4; k < 7; k++) write_sector(1, stripe_in(SET_V, k), 0);
    fork
      link_write(1, stripe_in(SET_V, 7), 0, done_miss, 200000);
      begin
        int t = 0;
        while (evictions == 0 && t < 5000) begin
          @(posedge clk);
          t++;
        end
        check(evictions == 1, "write into the full set starts an eviction");

        move_hold[0] = 1;
        fork
          link_write(0, victim, 5, done_link, 5000);
        join_none
        t = 0;
        while (!granted[0] && t < 5000) begin
          @(posedge clk);
          t++;
        end
        check(granted[0], "write to the victim granted while the eviction waits for a context");

        waits = lock_waits;
        engine_finish(2'd0, '0, '0);
        repeat (1500) @(posedge clk);
        check(engine_log.size() == 2, "no engine command while the write holds the victim's lock");
        check(lock_waits > waits, "eviction refused by the write's lock");
        engine_finish(2'd0, '0, '0);
        wait_flush_done(0, 1, 5000, "FLUSH_DONE of the sweep");
        repeat (1500) @(posedge clk);
        check(engine_log.size() == 2, "no engine command while the write holds the victim's lock");

        move_hold[0] = 0;
        wait (!granted[0]);
        wait_commands(3, 5000, "eviction taken after the write's release");
        check(engine_log.size() == 3 && engine_log[2].stripe == victim, "eviction flushes the victim");
        engine_auto = 1'b1;
      end
    join
    check(done_link, "write to the victim done");
    check(done_miss, "write into the full set done after the eviction");
    case_close();
  endtask

  // FLUSH-5: FLUSH_DONE of a host FLUSH with two flushes in flight comes after both passes.
  task automatic case_done_after_both_passes();
    longint a = stripe_in(SET_A, 4), b = stripe_in(SET_B, 4);
    case_start("flush5_done_after_both_passes");
    write_sector(0, a, 20);
    write_sector(0, b, 21);
    engine_auto = 1'b0;
    host_flush(1);
    wait_commands(2, 20000, "both flushes taken by the engine");
    engine_finish(2'd0, '0, '0);
    wait_locks(1, 2000, "older flush released");
    repeat (3000) @(posedge clk);
    check(flush_done[1] == 0, "no FLUSH_DONE before the younger pass");
    engine_finish(2'd0, '0, '0);
    wait_flush_done(1, 1, 5000, "FLUSH_DONE after the younger pass");
    check(dirty_slots == 12'd0, $sformatf("both slots clean at FLUSH_DONE, %0d dirty slots", dirty_slots));
    // The lock RAM write lands a clock after the release, behind a bypass, so the entry may show for one more clock.
    @(posedge clk);
    check(lock_owner(a) == -1 && lock_owner(b) == -1, "no lock entry of either stripe a clock after FLUSH_DONE");
    case_close();
  endtask

  // FLUSH-5 with an eviction: a host FLUSH taken while the eviction of a dirty stripe is in the engine
  // answers only after that eviction's pass, although the sweep did not start it. The set is the last
  // one swept, so the sweep closes with its own flushes still in the engine.
  task automatic case_done_after_eviction();
    localparam int SET_V = SET_B;
    longint victim = stripe_in(SET_V, 0);
    bit     done_miss;
    case_start("flush5_done_after_eviction");
    write_sector(1, victim, 0);
    write_sector(1, victim, 1);
    for (int k = 1; k < 4; k++) write_sector(1, stripe_in(SET_V, k), 0);
    engine_auto = 1'b0;
    fork
      link_write(1, stripe_in(SET_V, 4), 0, done_miss, 200000);
      begin
        wait_commands(1, 5000, "eviction taken by the engine");
        check(engine_log.size() == 1 && engine_log[0].stripe == victim, "eviction flushes the fullest way");
        host_flush(0);
        repeat (SWEEP_CLOCKS) @(posedge clk);
        check(flush_done[0] == 0, "no FLUSH_DONE while the eviction is in the engine");
        engine_finish(2'd0, '0, '0);
        engine_auto  = 1'b1;
        engine_delay = 2000;
        wait_flush_done(0, 1, 40000, "FLUSH_DONE after the eviction's pass");
        for (int k = 1; k < 4; k++)
          check(takes.exists(stripe_in(SET_V, k)) && takes[stripe_in(SET_V, k)] == 1,
                $sformatf("stripe of way %0d flushed by the sweep", k));
      end
    join
    check(done_miss, "write into the full set done after the eviction");
    case_close();
  endtask

  // FLUSH-5 with a full-slot flush: a host FLUSH that finds no other dirty stripe answers only after
  // the pass of the full-slot flush in the engine.
  task automatic case_done_after_full_slot();
    longint full = stripe_in(SET_A, 7);
    case_start("flush5_done_after_full_slot");
    engine_auto = 1'b0;
    for (int s = 0; s < SPS; s++) write_sector(s % 2, full, s);
    wait_commands(1, 5000, "full-slot flush taken");
    host_flush(0);
    repeat (SWEEP_CLOCKS) @(posedge clk);
    check(flush_done[0] == 0, "no FLUSH_DONE while the full-slot flush is in the engine");
    engine_finish(2'd0, '0, '0);
    wait_flush_done(0, 1, 40000, "FLUSH_DONE after the full-slot pass");
    check(engine_log.size() == 1, $sformatf("no second flush of the full slot, %0d commands", engine_log.size()));
    case_close();
  endtask

  // FLUSH-6: the second flush of a host FLUSH is refused by a write's lock and runs after the
  // write's release, with the first flush's result still held.
  task automatic case_refused_flush_after_release();
    longint a = stripe_in(SET_A, 5), b = stripe_in(SET_B, 5);
    bit     done;
    case_start("flush6_refused_flush_after_release");
    write_sector(1, a, 0);
    write_sector(1, b, 0);
    engine_auto  = 1'b0;
    move_hold[1] = 1;
    fork
      link_write(1, b, 1, done);
    join_none
    wait (granted[1]);
    host_flush(0);
    wait_commands(1, 20000, "first sweep flush taken");
    repeat (3000) @(posedge clk);
    check(engine_log.size() == 1, "no flush of the stripe the write holds");
    move_hold[1] = 0;
    wait (!granted[1]);
    wait_commands(2, 5000, "refused flush taken after the write's release");
    check(engine_log.size() == 2 && engine_log[1].stripe == b, "second flush is the refused stripe");
    engine_finish(2'd0, '0, '0);
    engine_finish(2'd0, '0, '0);
    wait_flush_done(0, 1, 5000, "FLUSH_DONE after both flushes");
    case_close();
  endtask

  // PIPE-6: a flush taken with the second context free reaches the engine once, as a partial flush
  // held in J_ISSUE and as a full flush issued from the scheduler.
  task automatic case_one_command_per_flush();
    longint a = stripe_in(SET_A, 6), full = stripe_in(9, 6);
    int     flushes;
    case_start("pipe6_one_command_per_flush");
    engine_auto  = 1'b1;
    engine_delay = 400;
    flushes      = 0;
    write_sector(0, a, 3);
    host_flush(0);
    wait_flush_done(0, 1, 30000, "FLUSH_DONE of the partial flush");
    repeat (200) @(posedge clk);
    check(engine_log.size() == 1 && takes[a] == 1, $sformatf("one command for the partial flush, %0d", engine_log.size()));

    for (int s = 0; s < SPS; s++) write_sector(s % 2, full, s);
    wait_commands(2, 5000, "full-slot flush taken");
    repeat (engine_delay + 200) @(posedge clk);
    check(engine_log.size() == 2 && takes[full] == 1 && engine_log[1].op == 2'd0,
          $sformatf("one FULL_WRITE for the full slot, %0d commands", engine_log.size() - 1));
    case_close();
  endtask

  // RUN
  // +case=NAME runs that case alone, as the planted-fault runs do.
  string only = "";
  initial void'($value$plusargs("case=%s", only));

  function automatic bit chosen(input string name);
    return only == "" || only == name;
  endfunction

  initial begin
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    while (!cm_idle) @(posedge clk);

    if (chosen("flush2_own_records"))                 case_own_records();
    if (chosen("flush3_failed_then_good"))            case_failed_then_good();
    if (chosen("flush4_eviction_waits_for_lock"))     case_eviction_waits_for_lock();
    if (chosen("flush5_done_after_both_passes"))      case_done_after_both_passes();
    if (chosen("flush5_done_after_eviction"))         case_done_after_eviction();
    if (chosen("flush5_done_after_full_slot"))        case_done_after_full_slot();
    if (chosen("flush6_refused_flush_after_release")) case_refused_flush_after_release();
    if (chosen("pipe6_one_command_per_flush"))        case_one_command_per_flush();

    $display("cache_flush_tb NDATA=%0d: %0d passed, %0d failed, %0d cases failed", NDATA, passed, failed, cases_failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL %s: time-out", case_name);
    $display("cache_flush_tb NDATA=%0d: %0d passed, %0d failed, time-out", NDATA, passed, failed + 1);
    $fatal(1, "cache_flush_tb time-out");
  end
endmodule
