// Named cases of the cache manager testbench, run in order after reset.

  task automatic clean_cache(input int l);
    int seq;
    link_flush(l, seq);
    wait_flush_done(l, seq, 200000);
  endtask

  task automatic case_write_read();
    bit done;
    test_name = "write_read";
    link_write(0, lba_of(3, 17), 11, done);
    check(done, "write done");
    link_read(0, lba_of(3, 17), done);
    check(done, "read of a dirty sector from SDRAM");
    check(sdram_reads == 1, "dirty sector read through SDRAM port 3");
    link_read(1, lba_of(3, 18), done);
    check(done && engine_last_op == 2'd2 && engine_last_stripe == 3, "clean sector read from flash");
    link_read(1, lba_of(700, 0), done);
    check(done && engine_last_op == 2'd2, "uncached stripe read from flash");
    wait_idle(2000);
  endtask

  task automatic case_host_flush();
    bit done;
    int seq;
    test_name = "host_flush";
    link_write(1, lba_of(9, 0), 21, done);
    link_write(1, lba_of(9, 100), 22, done);
    link_flush(0, seq);
    wait_flush_done(0, seq, 20000);
    check(dirty_slots == 12'd0, "no dirty slot after FLUSH_DONE");
    link_read(1, lba_of(9, 100), done);
    check(done && engine_last_op == 2'd2, "flushed sector read from flash");
    link_read(0, lba_of(3, 17), done);
    wait_idle(2000);
  endtask

  // Link 1's FLUSH is taken in the clock in which the sweep for link 0's FLUSH starts, and must
  // get a sweep of its own.
  task automatic case_flush_both();
    bit done;
    int seq_a, seq_b;
    test_name = "flush_both";
    link_write(0, lba_of(11, 3), 24, done);
    link_write(1, lba_of(12, 7), 25, done);
    @(posedge clk);
    fork
      link_flush(0, seq_a);
      begin
        @(posedge clk);
        link_flush(1, seq_b);
      end
    join
    wait_flush_done(0, seq_a, 20000);
    wait_flush_done(1, seq_b, 20000);
    check(dirty_slots == 12'd0, "no dirty slot after both FLUSH_DONE");
    wait_idle(2000);
  endtask

  task automatic case_full_stripe();
    bit done;
    test_name = "full_stripe";
    fork
      begin
        for (int j = 0; j < SPS; j += 2) link_write(0, lba_of(40, j), 31, done);
      end
      begin
        for (int j = 1; j < SPS; j += 2) link_write(1, lba_of(40, j), 32, done);
      end
    join
    wait_idle(20000);
    check(engine_last_op == 2'd0 && engine_last_stripe == 40, "full slot flushed as FULL_WRITE");
    check(!dirty_shadow.exists(40) || dirty_shadow[40].size() == 0, "full stripe clean");
    link_read(1, lba_of(40, 5), done);
    check(done, "read back from flash");
  endtask

  // Stripe 5 flushes under its lock, a write to 5 waits, the flush frees the slot, the other link
  // allocates that slot for an aliasing stripe, and the waiting write must look up again. The case
  // runs with either link waiting, so both orders of the two lookups after the flush are seen.
  task automatic case_stale_lookup(input int waiting, input longint set);
    bit done_a, done_b, done;
    int seq;
    int other = 1 - waiting;
    longint s0 = set, s1 = set + NSETS, s2 = set + 2 * NSETS, s3 = set + 3 * NSETS, s4 = set + 4 * NSETS;
    test_name = $sformatf("stale_lookup_link%0d", waiting);
    link_flush(waiting, seq);
    wait_flush_done(waiting, seq, 40000);
    link_write(0, lba_of(s0, 1), 41, done);
    link_write(0, lba_of(s1, 1), 41, done);
    link_write(0, lba_of(s2, 1), 41, done);
    link_write(1, lba_of(s3, 1), 41, done);
    link_write(1, lba_of(s3, 2), 41, done);
    engine_hold = 1;
    link_flush(other, seq);
    // The flush sweep reaches way 0 of the set first, which holds the first stripe.
    while (!(holder.exists(s0) && holder[s0] == 2)) @(posedge clk);
    fork
      link_write(waiting, lba_of(s0, 2), 42, done_a);
      begin
        repeat (50) @(posedge clk);
        link_write(other, lba_of(s4, 3), 43, done_b);
      end
      begin
        repeat (400) @(posedge clk);
        engine_hold = 0;
      end
    join
    check(done_a && done_b, "both writes done");
    wait_flush_done(other, seq, 40000);
    link_read(0, lba_of(s0, 2), done);
    link_read(1, lba_of(s4, 3), done);
    link_read(0, lba_of(s0, 1), done);
    wait_idle(2000);
  endtask

  // Four dirty ways in one set; a fifth stripe evicts the way with the most dirty sectors.
  task automatic case_full_set_eviction();
    bit done;
    longint s [5];
    test_name = "full_set_eviction";
    for (int w = 0; w < 5; w++) s[w] = 77 + w * NSETS;
    for (int w = 0; w < 4; w++)
      for (int j = 0; j <= (w == 2 ? 6 : w); j++) link_write(w % 2, lba_of(s[w], j), 50 + w, done);
    engine_commands = 0;
    link_write(1, lba_of(s[4], 9), 55, done);
    check(done, "write into a full set completes");
    check(engine_commands == 1 && engine_last_stripe == s[2] && engine_last_op == 2'd1,
          $sformatf("eviction flushed stripe %0d, expected the fullest %0d", engine_last_stripe, s[2]));
    link_read(0, lba_of(s[2], 6), done);
    link_read(0, lba_of(s[4], 9), done);
    wait_idle(2000);
  endtask

  // A slot with no write for AGE_LIMIT is flushed as a partial stripe, and not before.
  task automatic case_age_flush();
    bit done;
    int seq;
    longint start, flushed;
    test_name = "age_flush";
    link_flush(0, seq);
    wait_flush_done(0, seq, 200000);
    age_limit_ms = 16'd6;
    engine_commands = 0;
    link_write(0, lba_of(300, 4), 61, done);
    start = $time;
    while (engine_commands == 0) @(posedge clk);
    flushed = $time;
    check(engine_last_op == 2'd1 && engine_last_stripe == 300, "aged slot flushed as PARTIAL_WRITE");
    // Ageing adds at most one sweep period and one ms tick, and a sweep of every set takes 512 passes.
    check((flushed - start) >= 6 * CPM * 11 && (flushed - start) <= 9 * CPM * 12,
          $sformatf("age flush after %0d cycles for a limit of %0d", (flushed - start) / 11, 6 * CPM));
    age_limit_ms = 16'd0;
    wait_idle(40000);
  endtask

  // A request waiting for a lock is withdrawn on clock loss and holds nothing afterwards.
  task automatic case_cancel();
    bit done_a, done_b, done;
    int seq;
    test_name = "cancel_on_clock_loss";
    clean_cache(1);
    engine_hold = 1;
    link_write(0, lba_of(500, 1), 71, done);
    fork
      link_flush(0, seq);
      begin
        while (!(holder.exists(500) && holder[500] == 2)) @(posedge clk);
        link_write(1, lba_of(500, 2), 72, done_b, 100);
      end
    join
    check(!done_b, "waiting write cancelled");
    engine_hold = 0;
    wait_flush_done(0, seq, 40000);
    test_name = "cancel_on_clock_loss";
    wait_idle(40000);
    link_write(1, lba_of(500, 2), 73, done);
    check(done, "stripe usable after the cancel");
    // A granted request completes even when the cancel comes with the grant.
    fork
      link_write(0, lba_of(500, 3), 74, done_a);
      begin
        while (!cm_grant_valid[0]) @(posedge clk);
        #1 cm_cancel[0] = 1'b1;
      end
    join
    check(done_a, "granted write completes under cancel");
    link_read(1, lba_of(500, 3), done);
    wait_idle(2000);
  endtask

  // Both links write sectors of one stripe; the lock table serializes them.
  task automatic case_lock_collision();
    bit done;
    test_name = "lock_collision";
    fork
      begin
        for (int j = 0; j < 12; j++) link_write(0, lba_of(900, j), 80 + j, done);
      end
      begin
        for (int j = 0; j < 12; j++) link_write(1, lba_of(900, 20 + j), 90 + j, done);
      end
    join
    for (int j = 0; j < 12; j += 5) link_read(0, lba_of(900, 20 + j), done);
    wait_idle(2000);
  endtask

  // A flush that leaves rebuilt sectors dirty keeps the slot; lost sectors lose their dirty bit.
  task automatic case_keep_and_lost();
    bit done;
    int seq;
    test_name = "keep_and_lost";
    clean_cache(0);
    link_write(0, lba_of(1200, 3), 101, done);
    link_write(0, lba_of(1200, 4), 102, done);
    link_write(0, lba_of(1200, 5), 103, done);
    engine_keep = '0;
    engine_keep[4] = 1'b1;
    engine_lost = '0;
    engine_lost[5] = 1'b1;
    engine_status = 2'd1;
    link_flush(1, seq);
    wait_flush_done(1, seq, 40000);
    check(dirty_slots == 12'd1, "slot kept with its rebuilt sector");
    link_read(1, lba_of(1200, 4), done);
    check(sdram_reads > 0, "kept sector served from SDRAM");
    link_flush(1, seq);
    wait_flush_done(1, seq, 40000);
    check(dirty_slots == 12'd0, "kept sector flushed later");
    wait_idle(2000);
  endtask

  // A reset while a flush holds its stripe lock. The lock RAMs keep their words through the reset,
  // and a later write to that stripe must still be granted.
  task automatic case_reset_under_lock();
    bit done;
    int seq;
    test_name = "reset_under_lock";
    link_write(0, lba_of(1950, 3), 261, done);
    engine_hold = 1;
    link_flush(1, seq);
    while (!(holder.exists(1950) && holder[1950] == 2)) @(posedge clk);
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    engine_hold = 0;
    while (holder.exists(1950)) @(posedge clk);
    slot_owner.delete();
    dirty_shadow.delete();
    acked.delete();
    foreach (flash_version[x]) acked[x] = flash_version[x];
    while (!cm_idle) @(posedge clk);
    link_write(1, lba_of(1950, 4), 262, done, 20000);
    check(done, "write to the stripe locked at the reset is granted");
    wait_idle(2000);
  endtask

  // One of the three registers of the address records, the keep bitmap and the set buffer is held
  // wrong through a write, both kinds of read and a flush that keeps a sector. The votes must mask it.
  task automatic case_one_register_wrong();
    bit done;
    int seq, reads;
    test_name = "one_register_wrong";
    clean_cache(0);
    force dut.record_held.reg_c.value = '1;
    force dut.keep_held.reg_b.value = '0;
    force dut.directory.set_buffer.buffer_held.reg_a.value = '0;
    link_write(1, lba_of(2100, 5), 301, done);
    check(done, "write granted with one register of each group held wrong");
    link_write(0, lba_of(2100, 6), 302, done);
    reads = sdram_reads;
    link_read(0, lba_of(2100, 5), done);
    check(done && sdram_reads == reads + 1, "dirty sector read through SDRAM port 3");
    link_read(1, lba_of(2100, 7), done);
    check(done && engine_last_op == 2'd2 && engine_last_stripe == 2100, "clean sector read from flash");
    engine_keep[6] = 1'b1;
    link_flush(1, seq);
    wait_flush_done(1, seq, 200000);
    check(dirty_slots == 12'd1, "sector kept by the flush leaves its slot dirty");
    release dut.record_held.reg_c.value;
    release dut.keep_held.reg_b.value;
    release dut.directory.set_buffer.buffer_held.reg_a.value;
    clean_cache(0);
    check(dirty_slots == 12'd0, "kept sector flushed later");
    wait_idle(2000);
  endtask

  // REBUILD
  task automatic request_rebuild(input logic [NDEV-1:0] devices, input int last);
    @(posedge clk);
    #1;
    rb_last            = 25'(last);
    rb_request_devices = devices;
    rb_request         = 1'b1;
    @(posedge clk);
    #1 rb_request = 1'b0;
  endtask

  task automatic wait_rebuild_done(input int limit);
    int t = 0;
    while (rebuild_done.size() == 0 && t < limit) begin
      @(posedge clk);
      t++;
    end
    check(rebuild_done.size() != 0, "REBUILD_DONE raised");
  endtask

  // Stripes 0 to 5 are rebuilt in order, each under its lock, after the channel reset. A request
  // while the rebuild runs and one that would leave three devices out are ignored.
  task automatic case_rebuild_sweep();
    int ops_before, reinit_cycles, clear_pulses;
    test_name = "rebuild_sweep";
    wait_idle(200000);
    engine_ops.delete();
    rebuild_done.delete();
    reinit_cycles = 0;
    clear_pulses  = 0;
    fork
      request_rebuild(NDEV'(1) << 4, 6);
      repeat (400) begin
        @(negedge clk);
        if (channel_reinit == (NDEV'(1) << 4)) reinit_cycles++;
        else check(channel_reinit == '0, "channel reset only on the replaced device");
        if (lost_clear == (NDEV'(1) << 4)) clear_pulses++;
      end
    join
    check(reinit_cycles == 128, $sformatf("channel held in reset 128 clocks, not %0d", reinit_cycles));
    check(clear_pulses == 1, "one lost_clear pulse");
    check(rebuild_running && rebuild_devices == (NDEV'(1) << 4), "rebuild running with its device");
    request_rebuild(NDEV'(1) << 5, 100);
    wait_rebuild_done(40000);
    check(engine_ops.size() == 6, $sformatf("six stripes rebuilt, %0d commands", engine_ops.size()));
    foreach (engine_ops[i])
      check(engine_ops[i] == (longint'(3) << 32 | longint'(i)), $sformatf("command %0d is the REBUILD of stripe %0d", i, i));
    check(rebuild_done.size() == 1 && rebuild_done[0] == 32'(NDEV'(1) << 4), "REBUILD_DONE names the device");
    repeat (3) @(posedge clk);
    check(!rebuild_running && rebuild_devices == '0 && rebuild_progress == 25'd6, "rebuild ended at REBUILD_END");
    wait_idle(2000);

    device_lost = (NDEV'(1) << 1) | (NDEV'(1) << 2);
    ops_before  = engine_ops.size();
    request_rebuild(NDEV'(1) << 4, 3);
    repeat (200) @(posedge clk);
    check(!rebuild_running && engine_ops.size() == ops_before && rebuild_done.size() == 1,
          "request leaving three devices out ignored");
    device_lost = '0;

    // REBUILD_END of 0 only resets the channel and raises REBUILD_DONE once the device is identified.
    rebuild_done.delete();
    request_rebuild(NDEV'(1) << 7, 0);
    wait_rebuild_done(2000);
    check(engine_ops.size() == ops_before && rebuild_done[0] == 32'(NDEV'(1) << 7), "empty rebuild");
    check(channel_ready[7], "REBUILD_DONE of an empty rebuild after the channel is ready");
    wait_idle(2000);
  endtask

  // A skipped stripe and a replaced device lost again set bit 31, and the lost device leaves the
  // argument. The rebuild of one device goes on after the other is lost.
  task automatic case_rebuild_failures();
    test_name = "rebuild_failures";
    rebuild_done.delete();
    engine_ops.delete();
    rebuild_status = 2'd1;
    request_rebuild((NDEV'(1) << 2) | (NDEV'(1) << 8), 4);
    while (engine_ops.size() < 2) @(posedge clk);
    rebuild_status = 2'd0;
    device_lost = NDEV'(1) << 8;
    wait_rebuild_done(40000);
    check(engine_ops.size() == 4, "every stripe of the rebuild issued");
    check(rebuild_done.size() == 1 && rebuild_done[0] == (32'h8000_0000 | 32'(NDEV'(1) << 2)),
          $sformatf("REBUILD_DONE %h with bit 31 and the surviving device", rebuild_done.size() ? rebuild_done[0] : 0));
    device_lost = '0;
    wait_idle(2000);
  endtask

  // Replaced devices whose channels give them up are declared lost once every replaced channel
  // reads ready, before any stripe and whatever REBUILD_END is. REBUILD_DONE comes only after their
  // DEVICE_LOST events have left the engine, with bit 31 and without their bits.
  task automatic rebuild_given_up(input logic [NDEV-1:0] devices, input logic [NDEV-1:0] failing, input int last,
                                  input int hold, input int stripes);
    int          expected [$];
    bit          overlap, same;
    int          t;
    logic [31:0] argument;
    engine_ops.delete();
    rebuild_done.delete();
    device_lost_events.delete();
    declare_pulses = 0;
    declare_seen   = '0;
    declare_hold   = hold;
    give_up        = failing;
    overlap        = 0;
    t              = 0;
    request_rebuild(devices, last);
    while (rebuild_done.size() == 0 && t < 40000) begin
      @(negedge clk);
      if (rb_ev_valid && device_event) overlap = 1;
      t++;
    end
    argument = 32'h8000_0000 | 32'(devices & ~failing);
    check(rebuild_done.size() == 1 && rebuild_done[0] == argument, $sformatf("REBUILD_DONE %h, %h expected",
          rebuild_done.size() ? rebuild_done[0] : 0, argument));
    check(declare_pulses == 1 && declare_seen == failing, $sformatf(
          "one lost_declare pulse naming the given-up devices: %0d pulses, %b", declare_pulses, declare_seen));
    for (int d = 0; d < NDEV; d++)
      if (failing[d]) expected.push_back(d);
    same = device_lost_events.size() == expected.size();
    foreach (expected[i])
      if (same && device_lost_events[i] != expected[i]) same = 0;
    check(same, $sformatf("DEVICE_LOST for %p, %p expected", device_lost_events, expected));
    check(!overlap, "REBUILD_DONE raised only after every DEVICE_LOST left the engine");
    check(engine_ops.size() == stripes, $sformatf("%0d stripes rebuilt, %0d expected", engine_ops.size(), stripes));
    foreach (engine_ops[i])
      check(engine_ops[i] == (longint'(3) << 32 | longint'(i)), $sformatf("command %0d is the REBUILD of stripe %0d", i, i));
    repeat (3) @(posedge clk);
    check(!rebuild_running && rebuild_devices == '0 && rebuild_progress == 25'(stripes),
          $sformatf("rebuild ended at stripe %0d with no device", stripes));
    check((device_lost & devices) == failing, "the given-up devices stay lost");
    give_up = '0;
    wait_idle(4000);
  endtask

  task automatic case_rebuild_given_up();
    test_name = "rebuild_given_up";
    wait_idle(200000);
    device_lost = '0;
    rebuild_given_up(NDEV'(1) << 4, NDEV'(1) << 4, 0, 200, 0);
    rebuild_given_up((NDEV'(1) << 2) | (NDEV'(1) << 4), NDEV'(1) << 4, 6, 20, 6);
    rebuild_given_up((NDEV'(1) << 2) | (NDEV'(1) << 4), (NDEV'(1) << 2) | (NDEV'(1) << 4), 6, 100, 0);
    device_lost  = '0;
    declare_hold = 20;
  endtask

  // The rebuild never meets a flush or READ of its stripe, which the engine model checks on every
  // command. A flush of stripes 1 and 2 runs beside the rebuild, a write holds the stripe after the
  // one under rebuild through a long move, and a write to the stripe whose rebuild the engine holds
  // is granted, while a READ and a flush of that stripe wait for the rebuild.
  task automatic case_rebuild_lock();
    bit done, done_read;
    int seq, k, t, commands;
    test_name = "rebuild_lock";
    clean_cache(0);
    link_write(0, lba_of(1, 9), 401, done);
    link_write(1, lba_of(2, 9), 402, done);
    engine_ops.delete();
    rebuild_done.delete();
    engine_hold = 1;
    request_rebuild(NDEV'(1) << 3, 40);
    while (!rebuilding.exists(0)) @(posedge clk);
    link_flush(1, seq);
    repeat (300) @(posedge clk);
    engine_hold = 0;
    wait_flush_done(1, seq, 40000);

    // A write holds stripe k + 1 while the rebuild of stripe k is held in the engine.
    engine_hold = 1;
    do @(posedge clk); while (!rebuilding.exists(longint'(rebuild_progress)));
    k = int'(rebuild_progress);
    check(k + 2 < 40, "rebuild stopped before its end");
    move_delay = 4000;
    fork
      link_write(0, lba_of(k + 1, 2), 403, done);
      begin
        while (!(holder.exists(k + 1) && holder[k + 1] == 0)) @(posedge clk);
        engine_hold = 0;
        repeat (2000) @(posedge clk);
        check(rebuild_progress == 25'(k + 1) && dut.copy_a.state_vote.rebuild.phase == cache_pkg::RB_WAIT,
              "rebuild waits for the write's lock");
        engine_hold = 1;
      end
    join
    move_delay = -1;
    check(done, "write beside the rebuild done");

    // WRITE BESIDE THE REBUILD
    while (!rebuilding.exists(k + 1)) @(posedge clk);
    move_delay = 20;
    t = 0;
    done = 0;
    fork
      link_write(0, lba_of(k + 1, 40), 404, done);
      while (!done && t < 3000) begin
        @(posedge clk);
        t++;
      end
    join_any
    check(done && rebuilding.exists(k + 1), "write to the stripe under rebuild granted and done while it rebuilds");
    if (!done) begin
      engine_hold = 0;
      wait fork;
    end
    move_delay = -1;

    // READ AND FLUSH REFUSED
    // The sector just written is dirty, so the READ would come from SDRAM without the engine.
    commands = engine_commands;
    fork
      link_read(1, lba_of(k + 1, 40), done_read);
      link_flush(0, seq);
      begin
        repeat (3000) @(posedge clk);
        check(!done_read && rebuilding.exists(k + 1), "READ of the stripe under rebuild waits");
        check(engine_commands == commands, "no flush command while the stripe rebuilds");
        check(dut.copy_a.state_vote.flush.phase == cache_pkg::FS_WAIT,
              "flush of the stripe under rebuild refused by its lock");
        engine_hold = 0;
      end
    join
    check(done_read, "READ done after the rebuild of its stripe");
    wait_flush_done(0, seq, 100000);
    wait_rebuild_done(100000);
    check(rebuild_done.size() == 1 && rebuild_done[0] == 32'(NDEV'(1) << 3), "REBUILD_DONE after the lock waits");
    check(engine_ops.size() >= 42, "every stripe rebuilt and both stripes flushed");
    clean_cache(0);
    wait_idle(4000);
  endtask

  // A DEVICE_REPLACE that comes while a flush is in the engine resets the channel only after the flush.
  // The rebuild runs until its REBUILD_DONE is taken, and a request meanwhile is ignored.
  task automatic case_rebuild_start_and_end();
    bit done;
    int seq, ops_before, t;
    test_name = "rebuild_start_and_end";
    clean_cache(0);
    link_write(0, lba_of(3, 5), 601, done);
    engine_ops.delete();
    rebuild_done.delete();
    engine_hold = 1;
    link_flush(0, seq);
    while (!holder.exists(3)) @(posedge clk);
    request_rebuild(NDEV'(1) << 2, 2);
    repeat (600) begin
      @(negedge clk);
      check(channel_reinit == '0 && lost_clear == '0, "no channel reset while the flush is in the engine");
    end
    check(engine_ops.size() == 1, "no command issued while the rebuild start waits");
    rb_ev_ready = 1'b0;
    engine_hold = 0;
    t = 0;
    while (channel_reinit == '0 && t < 20000) begin
      @(negedge clk);
      t++;
    end
    check(channel_reinit != '0 && !holder.exists(3), "channel reset once the flush has left the engine");
    check(rebuild_running && rebuild_devices == (NDEV'(1) << 2), "rebuild started after the flush");
    wait_flush_done(0, seq, 100000);

    t = 0;
    while (!rb_ev_valid && t < 100000) begin
      @(posedge clk);
      t++;
    end
    check(rb_ev_valid, "REBUILD_DONE raised");
    ops_before = engine_ops.size();
    request_rebuild(NDEV'(1) << 5, 4);
    repeat (100) @(posedge clk);
    check(rebuild_running && rebuild_progress == 25'd2, "running until REBUILD_DONE is taken");
    #1 rb_ev_ready = 1'b1;
    repeat (400) @(posedge clk);
    check(!rebuild_running && engine_ops.size() == ops_before, $sformatf(
          "request before REBUILD_DONE was taken ignored: running %0d, %0d commands after it", rebuild_running,
          engine_ops.size() - ops_before));
    check(rebuild_done.size() == 1 && rebuild_done[0] == 32'(NDEV'(1) << 2), $sformatf(
          "one REBUILD_DONE of the first rebuild: %0d events, first %h", rebuild_done.size(),
          rebuild_done.size() ? rebuild_done[0] : 0));
    wait_idle(4000);
  endtask

  // Four dirty stripes in the first sets are flushed while forty stripes are rebuilt. While both wait
  // for the engine they take turns, so no two flushes and no two rebuilds follow each other until the
  // flushes end.
  task automatic case_rebuild_turns();
    bit done;
    int seq, flushes, last_flush;
    test_name = "rebuild_turns";
    clean_cache(0);
    for (int k = 0; k < 4; k++) link_write(k % 2, lba_of(8 + k, 1), 500 + k, done);
    engine_ops.delete();
    rebuild_done.delete();
    engine_hold = 1;
    request_rebuild(NDEV'(1) << 6, 40);
    while (!rebuilding.exists(0)) @(posedge clk);
    link_flush(0, seq);
    repeat (2000) @(posedge clk);
    engine_hold = 0;
    wait_flush_done(0, seq, 100000);
    wait_rebuild_done(100000);
    flushes    = 0;
    last_flush = 0;
    foreach (engine_ops[i])
      if ((engine_ops[i] >> 32) != 3) begin
        flushes++;
        last_flush = i;
      end
    check(flushes == 4 && engine_ops.size() == 44, $sformatf("%0d flushes of %0d commands", flushes, engine_ops.size()));
    for (int i = 1; i <= last_flush; i++)
      check(((engine_ops[i] >> 32) == 3) != ((engine_ops[i - 1] >> 32) == 3),
            $sformatf("commands %0d and %0d take turns", i - 1, i));
    wait_idle(4000);
  endtask

  // With flush_enable low a full slot and an aged slot stay dirty, while an eviction and a host FLUSH
  // still reach the engine. A full slot left meanwhile is flushed once the enable returns, with the age
  // flush off, so only that sweep can start it.
  task automatic case_flush_disabled();
    bit     done;
    int     seq, commands, waited;
    longint s [5];
    test_name = "flush_disabled";
    clean_cache(0);
    flush_enable    = 1'b0;
    age_limit_ms    = 16'd2;
    engine_commands = 0;
    fork
      for (int j = 0; j < SPS; j += 2) link_write(0, lba_of(60, j), 70, done);
      for (int j = 1; j < SPS; j += 2) link_write(1, lba_of(60, j), 70, done);
    join
    link_write(0, lba_of(61, 3), 71, done);
    repeat (6 * CPM) @(posedge clk);
    check(engine_commands == 0, "no full-slot or age flush while flush_enable is low");
    check(dirty_slots == 12'd2, "full and aged slots stay dirty while flush_enable is low");

    for (int w = 0; w < 5; w++) s[w] = 62 + w * NSETS;
    for (int w = 0; w < 4; w++) link_write(w % 2, lba_of(s[w], w), 72, done);
    link_write(1, lba_of(s[4], 9), 73, done);
    check(done && engine_commands == 1 && engine_last_op == 2'd1,
          "an eviction still flushes while flush_enable is low");

    link_flush(0, seq);
    wait_flush_done(0, seq, 400000);
    check(dirty_slots == 12'd0, "host FLUSH writes every dirty slot while flush_enable is low");

    age_limit_ms = 16'd0;
    fork
      for (int j = 0; j < SPS; j += 2) link_write(0, lba_of(63, j), 74, done);
      for (int j = 1; j < SPS; j += 2) link_write(1, lba_of(63, j), 74, done);
    join
    commands = engine_commands;
    repeat (2000) @(posedge clk);
    check(engine_commands == commands, "full slot waits while flush_enable is low");
    flush_enable = 1'b1;
    waited = 0;
    while (engine_commands == commands && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    check(engine_commands == commands + 1 && engine_last_op == 2'd0 && engine_last_stripe == 63,
          "full slot left while flush_enable was low is flushed once it returns");
    wait_idle(20000);
    check(dirty_slots == 12'd0, "no dirty slot after the enable returns");
  endtask

  // TWO FLUSHES ON THE ENGINE
  // Three partial stripes under one host FLUSH with the engine held: two flushes go on, both stripes
  // stay locked, and the third waits. One result fails and the other is degraded with a kept sector,
  // so each result must reach its own record, keep bitmap and FLUSH_DONE pass. The stripes sit in the
  // last three sets, so the sweep has visited every set while two of its flushes are still on the
  // engine, and FLUSH_DONE must wait for them.
  task automatic case_two_flushes(input bit fail_first);
    bit     done;
    int     seq, t;
    longint first, second, third;
    longint base = 3 * NSETS - 3;
    logic [1:0] status_first, status_second;
    test_name = fail_first ? "two_flushes_first_fails" : "two_flushes_second_fails";
    clean_cache(0);
    engine_depth = 2;
    engine_delay = 2000;
    link_write(0, lba_of(base, 3), 401, done);
    link_write(1, lba_of(base + 1, 4), 402, done);
    link_write(0, lba_of(base + 2, 5), 403, done);
    engine_ops.delete();
    engine_done_order.delete();
    engine_most = 0;
    engine_hold = 1;
    link_flush(1, seq);
    t = 0;
    while (engine_queue.size() < 2 && t < 20000) begin
      @(posedge clk);
      t++;
    end
    check(engine_queue.size() == 2, "second flush taken while the first is on the engine");
    repeat (2000) @(posedge clk);
    check(engine_ops.size() == 2, "no third command while two are on the engine");
    first  = engine_queue[0].stripe;
    second = engine_queue[1].stripe;
    third  = 3 * base + 3 - first - second;

    // Lost and kept sectors for each stripe
    status_first  = fail_first ? 2'd2 : 2'd3;
    status_second = fail_first ? 2'd3 : 2'd2;
    engine_plan[first]  = '{keep: '0, lost: '0, status: status_first};
    engine_plan[second] = '{keep: '0, lost: '0, status: status_second};
    engine_plan[second].keep[second - base + 3] = fail_first;
    engine_plan[first].keep[first - base + 3]   = !fail_first;

    // A write to a stripe on the engine waits for its FLUSH_DONE pass.
    fork
      link_write(0, lba_of(first, 9), 404, done);
      begin
        repeat (3000) @(posedge clk);
        check(holder.exists(first) && holder[first] == 2, "write waits while its stripe is on the engine");
        engine_hold = 0;
      end
    join
    check(done, "write to the flushed stripe granted after its FLUSH_DONE pass");
    wait_flush_done(1, seq, 200000);
    check(engine_done_order.size() >= 3 && engine_done_order[0] == first && engine_done_order[1] == second &&
          engine_done_order[2] == third, "results in command order");
    check(engine_most == 2, $sformatf("at most two commands on the engine, %0d seen", engine_most));
    // The failed stripe stays dirty and the degraded one keeps its sector, while the third is clean.
    check(dirty_slots == 12'd2, $sformatf("failed and kept stripes stay dirty, %0d dirty slots", dirty_slots));
    clean_cache(0);
    check(dirty_slots == 12'd0, "kept and failed sectors flushed by the next FLUSH");
    engine_depth = 1;
    engine_delay = 200;
    wait_idle(4000);
  endtask

  // Four dirty ways of one set are flushed by a host FLUSH, two at a time, and a write to a fifth
  // stripe of the set needs an eviction while both are on the engine.
  task automatic case_eviction_behind_flushes();
    bit     done, done_write;
    int     seq, t;
    longint s [5];
    test_name = "eviction_behind_flushes";
    clean_cache(0);
    engine_depth = 2;
    for (int w = 0; w < 5; w++) s[w] = 70 + w * NSETS;
    for (int w = 0; w < 4; w++) link_write(w % 2, lba_of(s[w], 2 * w), 410 + w, done);
    engine_ops.delete();
    engine_most = 0;
    engine_hold = 1;
    link_flush(0, seq);
    t = 0;
    while (engine_queue.size() < 2 && t < 40000) begin
      @(posedge clk);
      t++;
    end
    check(engine_queue.size() == 2, "two flushes of the set on the engine");
    fork
      link_write(1, lba_of(s[4], 7), 415, done_write, 200000);
      begin
        repeat (4000) @(posedge clk);
        check(!done_write, "write to the full set waits while its ways are flushed");
        engine_hold = 0;
      end
    join
    check(done_write, "write to the full set granted after the flushes");
    wait_flush_done(0, seq, 200000);
    check(engine_most == 2, "two flushes on the engine at once");
    clean_cache(1);
    check(dirty_slots == 12'd0, "set clean after the next FLUSH");
    engine_depth = 1;
    wait_idle(4000);
  endtask

  // A READ of a clean sector and a rebuild stripe meet stripes that are on the engine. The engine
  // model fails any command on a stripe that another command holds, and the READ must wait for the
  // lock.
  task automatic case_read_and_rebuild_behind_flushes();
    bit done, done_read;
    int seq, t;
    test_name = "read_and_rebuild_behind_flushes";
    clean_cache(0);
    engine_depth = 2;
    link_write(0, lba_of(2, 3), 421, done);
    link_write(1, lba_of(3, 4), 422, done);
    engine_hold = 1;
    link_flush(0, seq);
    t = 0;
    while (engine_queue.size() < 2 && t < 20000) begin
      @(posedge clk);
      t++;
    end
    check(engine_queue.size() == 2, "flushes of stripes 2 and 3 on the engine");
    fork
      link_read(1, lba_of(3, 9), done_read);
      begin
        repeat (3000) @(posedge clk);
        check(!done_read, "READ of a stripe on the engine waits for its lock");
        engine_hold = 0;
      end
    join
    check(done_read, "READ done after the flush");
    wait_flush_done(0, seq, 200000);

    // The rebuild runs over stripes 0 to 5 while stripes 2 and 3 are flushed again.
    link_write(0, lba_of(2, 5), 423, done);
    link_write(1, lba_of(3, 6), 424, done);
    rebuild_done.delete();
    request_rebuild(NDEV'(1) << 4, 6);
    t = 0;
    while (!(rebuild_running && channel_reinit == '0 && lost_clear == '0) && t < 2000) begin
      @(posedge clk);
      t++;
    end
    link_flush(1, seq);
    wait_flush_done(1, seq, 400000);
    wait_rebuild_done(400000);
    check(rebuild_done.size() != 0 && rebuild_done[0][31] == 1'b0, "rebuild of six stripes without a skipped stripe");
    rebuild_done.delete();
    engine_depth = 1;
    wait_idle(4000);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge clk);

    `ifdef FLUSH_ONLY
    case_two_flushes(1);
    case_two_flushes(0);
    case_eviction_behind_flushes();
    case_read_and_rebuild_behind_flushes();
    $display("cache_manager_tb NDATA=%0d: %0d passed, %0d failed", NDATA, passed, failed);
    $finish;
    `endif
    `ifdef REBUILD_ONLY
    case_rebuild_start_and_end();
    case_rebuild_sweep();
    case_rebuild_failures();
    case_rebuild_given_up();
    case_rebuild_lock();
    case_rebuild_turns();
    case_rebuild_start_and_end();
    $display("cache_manager_tb NDATA=%0d: %0d passed, %0d failed", NDATA, passed, failed);
    $finish;
    `endif
    case_write_read();
    case_host_flush();
    case_flush_both();
    case_full_stripe();
    case_stale_lookup(0, 5);
    case_stale_lookup(1, 6);
    case_full_set_eviction();
    case_lock_collision();
    case_cancel();
    case_keep_and_lost();
    case_age_flush();
    case_reset_under_lock();
    case_one_register_wrong();
    case_rebuild_sweep();
    case_rebuild_failures();
    case_rebuild_given_up();
    case_rebuild_lock();
    case_rebuild_turns();
    case_rebuild_start_and_end();
    case_flush_disabled();
    case_two_flushes(1);
    case_two_flushes(0);
    case_eviction_behind_flushes();
    case_read_and_rebuild_behind_flushes();
    `ifdef MODEL_CASES
    model_cases();
    `endif

    $display("cache_manager_tb NDATA=%0d: %0d passed, %0d failed", NDATA, passed, failed);
    if (failed != 0) $fatal(1, "cache_manager_tb failed");
    $finish;
  end
