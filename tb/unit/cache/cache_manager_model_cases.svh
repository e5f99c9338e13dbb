// Cases taken from the counterexamples of the Murphi models.

  // MSG-1: a lookup that grants while cm_cancel is raised is completed, so its lock is not leaked.
  task automatic case_msg1_grant_under_cancel();
    bit done;
    test_name = "MSG-1_grant_under_cancel";
    // The cancel rises while the request's own lookup is in the pipeline.
    fork
      link_write(0, lba_of(1500, 1), 201, done);
      begin
        @(negedge clk);
        while (dut.copy_a.state_vote.link[0].phase != cache_pkg::LINK_PIPE) @(negedge clk);
        @(posedge clk);
        #1 cm_cancel[0] = 1'b1;
      end
    join
    check(done, "request granted under cancel completes");
    check(locks_used == 7'd0, "no lock held after the cancelled link finished");
    link_write(1, lba_of(1500, 2), 202, done);
    check(done, "stripe free for the other link");
    wait_idle(2000);
  endtask

  // PIPE-1: the release of a write-back and the next lock compare never overlap, so a waiting
  // request always sees the release and is never left waiting.
  task automatic case_pipe1_release_then_lookup();
    bit done_a, done_b;
    test_name = "PIPE-1_release_then_lookup";
    for (int k = 0; k < 8; k++) begin
      fork
        link_write(0, lba_of(1600, k), 210 + k, done_a);
        link_write(1, lba_of(1600, 64 + k), 220 + k, done_b);
      join
      check(done_a && done_b, $sformatf("round %0d both writes done", k));
    end
    wait_idle(2000);
    check(locks_used == 7'd0, "lock table empty");
  endtask

  // PIPE-2: the stale lookup, with both orders of the two lookups after the flush.
  task automatic case_pipe2_lookup_after_lock();
    case_stale_lookup(0, 17);
    test_name = "PIPE-2_lookup_after_lock";
    case_stale_lookup(1, 18);
  endtask

  // MSG-5: a failed flush releases the stripe lock and keeps the slot dirty for a later flush.
  task automatic case_msg5_failed_flush();
    bit done;
    int seq;
    test_name = "MSG-5_failed_flush";
    clean_cache(1);
    link_write(0, lba_of(1700, 9), 231, done);
    engine_status = 2'd2;
    link_flush(0, seq);
    wait_flush_done(0, seq, 40000);
    test_name = "MSG-5_failed_flush";
    check(dirty_slots == 12'd1, "failed flush keeps the slot dirty");
    link_write(1, lba_of(1700, 10), 232, done);
    check(done, "stripe writable after the failed flush");
    link_flush(1, seq);
    wait_flush_done(1, seq, 40000);
    check(dirty_slots == 12'd0, "second flush writes both sectors");
    link_read(0, lba_of(1700, 9), done);
    wait_idle(2000);
  endtask

  // MSG-7: sectors rebuilt into the slot by a degraded partial write stay dirty after the flush.
  task automatic case_msg7_rebuilt_sectors_kept();
    bit done;
    int seq;
    test_name = "MSG-7_rebuilt_sectors_kept";
    clean_cache(1);
    link_write(0, lba_of(1800, 40), 241, done);
    for (int k = 0; k < 64; k++) sdram[int'(addr_of(slot_of_addr(cm_grant_addr[0]), 16)) + k] = word_of(lba_of(1800, 16), 0, k);
    engine_keep = '0;
    engine_keep[16] = 1'b1;
    engine_status = 2'd3;
    link_flush(1, seq);
    wait_flush_done(1, seq, 40000);
    check(dirty_slots == 12'd1, "slot kept with the rebuilt sector");
    link_read(1, lba_of(1800, 16), done);
    link_flush(1, seq);
    wait_flush_done(1, seq, 40000);
    check(dirty_slots == 12'd0, "rebuilt sector flushed later");
    wait_idle(2000);
  endtask

  // Core reset: the directory and the lock table are cleared and requests run again.
  task automatic case_core_reset();
    bit done;
    test_name = "core_reset";
    link_write(0, lba_of(1900, 3), 251, done);
    link_write(1, lba_of(1901, 3), 252, done);
    check(dirty_slots == 12'd2, "two dirty slots before the reset");
    @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    // Acknowledged data not on flash is gone with the directory.
    slot_owner.delete();
    dirty_shadow.delete();
    acked.delete();
    foreach (flash_version[x]) acked[x] = flash_version[x];
    check(!cm_req_ready[0] && !cm_req_ready[1], "no request taken while the directory is cleared");
    while (!cm_idle) @(posedge clk);
    check(dirty_slots == 12'd0 && locks_used == 7'd0, "directory and locks empty after reset");
    link_read(0, lba_of(1900, 3), done);
    check(done && engine_last_op == 2'd2, "read after reset goes to flash");
    link_write(1, lba_of(1900, 3), 253, done);
    link_read(0, lba_of(1900, 3), done);
    wait_idle(2000);
  endtask

  task automatic model_cases();
    case_msg1_grant_under_cancel();
    case_pipe1_release_then_lookup();
    case_pipe2_lookup_after_lock();
    case_msg5_failed_flush();
    case_msg7_rebuilt_sectors_kept();
    case_core_reset();
  endtask
