// Cache manager against two link drivers, a stripe engine model and SDRAM port 3.
`timescale 1ns/1ps
module cache_manager_tb;
  import hr_pkg::*;

  localparam int NDATA = `NDATA_VALUE;
  localparam int NSETS = sets_for(NDATA);
  localparam int SPS   = 16 * NDATA;                 // sectors per stripe
  localparam int CPM   = 8000;                       // core cycles per ms, shortened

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

  logic              sd_req_valid, sd_req_ready = 1'b0, sd_req_write;
  logic [23:0]       sd_req_addr;
  logic [7:0]        sd_req_bursts;
  logic              sd_rd_valid = 1'b0, sd_rd_single = 1'b0, sd_rd_double = 1'b0, sd_rd_done = 1'b0;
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

  localparam int NDEV = NDATA + 2;
  logic              rb_request = 1'b0;
  logic [NDEV-1:0]   rb_request_devices = '0, device_lost = '0;
  logic [24:0]       rb_last = '0;
  logic [NDEV-1:0]   rebuild_devices, lost_clear, lost_declare, channel_reinit;
  logic [NDEV-1:0]   channel_ready = '1, channel_given_up = '0;
  logic [NDEV-1:0]   give_up = '0;                     // channels that give their devices up after a reset
  int                identify_time = 300;              // clocks a reset channel takes to identify its device

  // A channel reads not ready from its reset until its device is identified or given up. The
  // given-up flag rises a clock before ready, as it leaves the synchronizer ahead of the port.
  for (genvar d = 0; d < NDEV; d++) begin : channel
    initial forever begin
      @(posedge clk);
      if (channel_reinit[d]) begin
        #1;
        channel_ready[d]    = 1'b0;
        channel_given_up[d] = 1'b0;
        while (channel_reinit[d]) @(posedge clk);
        repeat (identify_time) @(posedge clk);
        if (give_up[d]) begin
          #1 channel_given_up[d] = 1'b1;
          @(posedge clk);
        end
        #1 channel_ready[d] = 1'b1;
      end
    end
  end

  // STRIPE ENGINE LOST DEVICES
  // A declared device reads lost from the clock after the pulse. Its DEVICE_LOST then waits
  // declare_hold clocks in the engine, lowest device first, as behind a busy event merge, and
  // device_event stays high until the last one is taken.
  logic   device_event = 1'b0;
  int     declare_hold = 20;
  int     declare_pulses = 0;                          // clocks with lost_declare set
  logic [NDEV-1:0] declare_seen = '0;                  // every device a pulse named
  int     device_lost_events [$];                      // device numbers in the order the merge takes them
  longint device_lost_taken = 0;                       // time the last one was taken
  logic [NDEV-1:0] declared_waiting = '0;

  always @(negedge clk)
    if (rst_n && lost_declare != '0) begin
      declare_pulses++;
      declare_seen = declare_seen | lost_declare;
    end

  always @(negedge clk)
    if (rst_n && lost_clear != '0) device_lost = device_lost & ~lost_clear;

  initial forever begin
    @(negedge clk);
    if (rst_n && lost_declare != '0) begin
      declared_waiting = declared_waiting | lost_declare;
      @(posedge clk);
      #1;
      device_lost  = device_lost | declared_waiting;
      device_event = 1'b1;
      while (declared_waiting != '0) begin
        repeat (declare_hold) @(posedge clk);
        for (int d = 0; d < NDEV; d++)
          if (declared_waiting[d]) begin
            device_lost_events.push_back(d);
            declared_waiting[d] = 1'b0;
            break;
          end
        device_lost_taken = $time;
      end
      #1 device_event = 1'b0;
    end
  end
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
  int passed = 0, failed = 0;
  bit trace = 0;
  initial trace = $test$plusargs("trace");
  string test_name = "reset";

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL [%s] %s at %0t", test_name, what, $time);
    end
  endtask

  // DIVIDER
  // The records take the first quotient as the stripe without masking its top bits.
  always @(posedge clk)
    if (dut.load.div_step && dut.load.div_end && !dut.load.div_second)
      check(dut.quotient[27:25] == 3'd0, "first quotient fits the stripe width");

  // MEMORIES AND SHADOW STATE
  logic [71:0] sdram [int];
  int          flash_version [longint];                // per LBA, missing = never written
  int          acked [longint];                        // latest acknowledged version per LBA
  bit          dirty_shadow [longint][int];            // stripe -> sectors written since its last flush
  longint      slot_owner [int];                       // slot -> stripe bound to it
  int          holder [longint];                       // stripe -> 0, 1 link, 2 engine
  bit          rebuilding [longint];                   // stripes whose REBUILD is on the engine
  bit          not_flushed [longint];                  // LBA lost or left by a failed flush

  function automatic logic [71:0] word_of(input longint lba, input int version, input int k);
    return secded_encode({lba[31:0], version[15:0], k[15:0]});
  endfunction

  function automatic int slot_of_addr(input logic [23:0] addr);
    return int'(addr[23:10]) / NDATA;
  endfunction

  function automatic int sector_of_addr(input logic [23:0] addr);
    return (int'(addr[23:10]) % NDATA) * 16 + int'(addr[9:6]);
  endfunction

  function automatic logic [23:0] addr_of(input int slot, input int sector);
    int row = slot * NDATA + sector / 16;
    return {row[13:0], 4'(sector % 16), 6'd0};
  endfunction

  // STRIPE ENGINE MODEL
  // The model takes up to engine_depth commands and finishes them in order, like the engine's two
  // ring-half contexts. A plan entry for a stripe sets the result of its next flush, otherwise the
  // engine_keep, engine_lost and engine_status of the moment apply.
  typedef struct {
    logic [1:0]     op;
    longint         stripe;
    int             slot, sector, link;
    logic [SPS-1:0] dirty;
  } engine_command_t;

  typedef struct {
    logic [SPS-1:0] keep, lost;
    logic [1:0]     status;
  } engine_plan_t;

  int              engine_delay = 200;
  int              engine_depth = 1;
  bit              engine_hold = 0;                    // a test releases the engine by clearing it
  int              engine_commands = 0;
  int              engine_results = 0;
  int              engine_most = 0;                    // most commands held at once
  logic [1:0]      engine_last_op;
  longint          engine_last_stripe;
  int              engine_last_slot;
  logic [SPS-1:0]  engine_keep = '0;                   // sectors the next flush leaves dirty
  logic [SPS-1:0]  engine_lost = '0;
  logic [1:0]      engine_status = 2'd0;
  logic [1:0]      rebuild_status = 2'd0;              // status of every REBUILD
  longint          engine_ops [$];                     // op * 2^32 + stripe of every command, in order
  longint          engine_done_order [$];              // stripe of every result, in order
  engine_command_t engine_queue [$];
  engine_plan_t    engine_plan [longint];
  logic [1:0]       eng_rd_valid = '0, eng_rd_last = '0;
  logic [1:0][71:0] eng_rd_data = '0;

  // Every process of the testbench samples at the falling edge and drives 1 ns after the rising edge,
  // so it never races the design's own updates.
  initial begin
    forever begin
      @(negedge clk);
      if (!(se_cmd_valid && se_cmd_ready)) begin
        @(posedge clk);
        #1 se_cmd_ready = engine_queue.size() < engine_depth;
      end else begin
        // Declarations in a static block initialize once, so the command is copied by assignment.
        engine_command_t c;
        c.op     = se_cmd_op;
        c.stripe = longint'(se_cmd_stripe);
        c.slot   = int'(se_cmd_slot);
        c.dirty  = se_cmd_dirty;
        c.sector = int'(se_cmd_sector);
        c.link   = int'(se_cmd_link);
        @(posedge clk);
        #1 se_cmd_ready = 1'b0;
        if (trace) $display("%0t engine op %0d stripe %0d slot %0d", $time, c.op, c.stripe, c.slot);
        engine_commands++;
        engine_ops.push_back(longint'(c.op) << 32 | c.stripe);
        engine_last_op     = c.op;
        engine_last_stripe = c.stripe;
        engine_last_slot   = c.slot;
        // A write may hold the stripe beside its rebuild, and nothing else may.
        if (c.op == 2'd3) begin
          check(!rebuilding.exists(c.stripe) && !(holder.exists(c.stripe) && holder[c.stripe] == 2),
                $sformatf("REBUILD of stripe %0d beside another engine command", c.stripe));
          rebuilding[c.stripe] = 1;
        end else begin
          check(!holder.exists(c.stripe) && !rebuilding.exists(c.stripe),
                $sformatf("engine command on stripe %0d held by %0d", c.stripe,
                          holder.exists(c.stripe) ? holder[c.stripe] : 3));
          holder[c.stripe] = 2;
        end

        if (c.op == 2'd0 || c.op == 2'd1) begin
          // Flush: the bitmap must match every sector written since the last flush.
          check(slot_owner.exists(c.slot) && slot_owner[c.slot] == c.stripe,
                $sformatf("flush of stripe %0d from slot %0d bound to another stripe", c.stripe, c.slot));
          for (int j = 0; j < SPS; j++) begin
            bit expect_dirty;
            expect_dirty = dirty_shadow.exists(c.stripe) && dirty_shadow[c.stripe].exists(j);
            if (expect_dirty != c.dirty[j]) begin
              check(0, $sformatf("flush bitmap of stripe %0d sector %0d is %0d", c.stripe, j, c.dirty[j]));
              break;
            end
          end
          check((c.op == 2'd0) == (&c.dirty), "FULL_WRITE exactly when every sector is dirty");
        end else if (c.op == 2'd3) begin
          // Rebuild of one stripe, which must be the next one and must hold its lock.
          check(rebuild_running && c.stripe == longint'(rebuild_progress) && c.slot == 0 && c.dirty == '0,
                $sformatf("REBUILD of stripe %0d at progress %0d", c.stripe, rebuild_progress));
        end
        engine_queue.push_back(c);
        if (engine_queue.size() > engine_most) engine_most = engine_queue.size();
      end
    end
  end

  // Results, oldest command first
  initial begin
    forever begin
      engine_command_t c;
      logic [SPS-1:0]  keep, lost;
      logic [1:0]      status;
      bit              planned;
      while (engine_queue.size() == 0) @(posedge clk);
      c = engine_queue[0];

      if (c.op == 2'd0 || c.op == 2'd1) begin
        repeat (engine_delay) @(posedge clk);
        while (engine_hold) @(posedge clk);
        keep    = engine_keep;
        lost    = engine_lost;
        status  = engine_status;
        planned = engine_plan.exists(c.stripe);
        if (planned) begin
          keep   = engine_plan[c.stripe].keep;
          lost   = engine_plan[c.stripe].lost;
          status = engine_plan[c.stripe].status;
          engine_plan.delete(c.stripe);
        end
        for (int j = 0; j < SPS; j++)
          if (c.dirty[j] && !lost[j] && status != 2'd2) begin
            logic [71:0] w;
            w = sdram[int'(addr_of(c.slot, j))];
            flash_version[c.stripe * SPS + j] = int'(w[31:16]);
          end
        #1;
        se_done_valid  = 1'b1;
        se_done_status = status;
        se_done_lost   = lost;
        se_done_dirty  = keep;
        // Lost sectors and the sectors of a failed flush are not on flash, so the FLUSH check skips them.
        for (int j = 0; j < SPS; j++) begin
          if (lost[j] || (status == 2'd2 && c.dirty[j])) not_flushed[c.stripe * SPS + j] = 1;
          else if (c.dirty[j]) not_flushed.delete(c.stripe * SPS + j);
        end
        if (status != 2'd2) begin
          for (int j = 0; j < SPS; j++)
            if (keep[j]) dirty_shadow[c.stripe][j] = 1;
            else if (dirty_shadow.exists(c.stripe)) dirty_shadow[c.stripe].delete(j);
          if (keep == '0) slot_owner.delete(c.slot);
        end else begin
          for (int j = 0; j < SPS; j++)
            if (lost[j] && dirty_shadow.exists(c.stripe)) dirty_shadow[c.stripe].delete(j);
        end
        holder.delete(c.stripe);
        void'(engine_queue.pop_front());
        engine_done_order.push_back(c.stripe);
        engine_results++;
        @(posedge clk);
        #1 se_done_valid = 1'b0;
        if (!planned) begin
          engine_keep   = '0;
          engine_lost   = '0;
          engine_status = 2'd0;
        end
      end else if (c.op == 2'd2) begin
        // Host read from flash, data straight to the link.
        longint lba;
        int     version;
        lba     = c.stripe * SPS + c.sector;
        version = flash_version.exists(lba) ? flash_version[lba] : 0;
        repeat (engine_delay / 4) @(posedge clk);
        while (engine_hold) @(posedge clk);
        for (int k = 0; k < 64; k++) begin
          #1;
          eng_rd_valid[c.link] = 1'b1;
          eng_rd_data[c.link]  = word_of(lba, version, k);
          eng_rd_last[c.link]  = (k == 63);
          @(posedge clk);
        end
        #1;
        eng_rd_valid[c.link] = 1'b0;
        eng_rd_last[c.link]  = 1'b0;
        holder.delete(c.stripe);
        void'(engine_queue.pop_front());
        engine_done_order.push_back(c.stripe);
        engine_results++;
        se_done_valid  = 1'b1;
        se_done_status = 2'd0;
        se_done_lost   = '0;
        se_done_dirty  = '0;
        @(posedge clk);
        #1 se_done_valid = 1'b0;
      end else begin
        repeat (engine_delay) @(posedge clk);
        while (engine_hold) @(posedge clk);
        rebuilding.delete(c.stripe);
        void'(engine_queue.pop_front());
        engine_done_order.push_back(c.stripe);
        engine_results++;
        #1;
        se_done_valid  = 1'b1;
        se_done_status = rebuild_status;
        se_done_lost   = '0;
        se_done_dirty  = '0;
        @(posedge clk);
        #1 se_done_valid = 1'b0;
      end
      // The engine's done reports are at least a few clocks apart.
      repeat (3) @(posedge clk);
    end
  end

  // SDRAM PORT 3 MODEL
  int sdram_reads = 0;
  initial begin
    forever begin
      @(negedge clk);
      if (!(sd_req_valid && sd_req_ready)) begin
        @(posedge clk);
        #1 sd_req_ready = ($urandom_range(0, 3) != 0);
      end else begin
        logic [23:0] addr;
        addr = sd_req_addr;
        sdram_reads++;
        if (trace) $display("%0t sdram read %h", $time, addr);
        check(!sd_req_write && sd_req_bursts == 8'd7 && addr[5:0] == 6'd0, "SDRAM port 3 request shape");
        @(posedge clk);
        #1 sd_req_ready = 1'b0;
        repeat ($urandom_range(4, 12)) @(posedge clk);
        for (int k = 0; k < 64; k++) begin
          #1;
          sd_rd_valid = 1'b1;
          sd_rd_data  = sdram.exists(int'(addr) + k) ? sdram[int'(addr) + k] : '0;
          sd_rd_done  = (k == 63);
          @(posedge clk);
        end
        #1;
        sd_rd_valid = 1'b0;
        sd_rd_done  = 1'b0;
      end
    end
  end

  // NO FAULT OR UNCORRECTABLE DIRECTORY WORD, EVER
  always @(negedge clk) begin
    if (rst_n && cm_fault) check(0, "directory and lock state disagree");
    if (rst_n && dir_double) check(0, "uncorrectable directory word");
  end

  always @(negedge clk)
    if (trace)
      for (int l = 0; l < 2; l++) begin
        if (cm_grant_valid[l]) $display("%0t dut grant link %0d addr %h", $time, l, cm_grant_addr[l]);
        if (cm_req_valid[l] && cm_req_ready[l]) $display("%0t dut takes link %0d op %0d lba %0d", $time, l, cm_req_op[l], cm_req_lba[l]);
        if (cm_done_valid[l]) $display("%0t dut done link %0d", $time, l);
      end

  // REBUILD_DONE, taken when rb_ev_ready is high; a taken event must be gone a clock later.
  logic [31:0] rebuild_done [$];
  bit          rebuild_done_shown;
  always @(negedge clk) begin
    if (rebuild_done_shown && rb_ev_valid) check(0, "REBUILD_DONE still shown after it was taken");
    rebuild_done_shown = rb_ev_valid && rb_ev_ready;
    if (rb_ev_valid && rb_ev_ready) rebuild_done.push_back(rb_ev_arg);
  end

  // EVENTS
  int flush_done_seq [2][$];
  always @(negedge clk)
    for (int l = 0; l < 2; l++)
      if (ev_valid[l] && ev_ready[l]) begin
        check(ev_code[l] == 8'd1, "only FLUSH_DONE events");
        flush_done_seq[l].push_back(int'(ev_arg[l]));
      end

  // LINK DRIVERS
  int next_seq [2] = '{0, 0};
  int move_delay = -1;                                 // clocks from a write grant to its move, random if negative

  // Returns 1 when done, 0 when cancelled.
  task automatic link_write(input int l, input longint lba, input int version, output bit done,
                            input int cancel_after = -1);
    longint stripe = lba / SPS;
    int     sector = int'(lba % SPS);
    int     waited = 0;
    done = 0;
    #1;
    cm_req_op[l]  = 2'd0;
    cm_req_lba[l] = lba[31:0];
    cm_req_seq[l] = 16'(next_seq[l]++);
    cm_req_valid[l] = 1'b1;
    do @(negedge clk); while (!cm_req_ready[l]);
    @(posedge clk);
    #1 cm_req_valid[l] = 1'b0;

    forever begin
      @(negedge clk);
      if (cm_grant_valid[l] || cm_cancel_ack[l]) break;
      waited++;
      if (cancel_after >= 0 && waited == cancel_after) cm_cancel[l] = 1'b1;
    end
    if (cm_cancel_ack[l]) begin
      @(posedge clk);
      #1 cm_cancel[l] = 1'b0;
      return;
    end

    // GRANTED
    begin
      logic [23:0] addr = cm_grant_addr[l];
      int slot = slot_of_addr(addr);
      check(sector_of_addr(addr) == sector, $sformatf("grant address sector of LBA %0d", lba));
      check(slot / 4 == int'(stripe % NSETS), $sformatf("grant slot %0d outside the set of stripe %0d", slot, stripe));
      check(!slot_owner.exists(slot) || slot_owner[slot] == stripe,
            $sformatf("slot %0d granted to stripe %0d while bound to stripe %0d", slot, stripe,
                      slot_owner.exists(slot) ? slot_owner[slot] : -1));
      check(!holder.exists(stripe), $sformatf("write grant on stripe %0d held by %0d", stripe,
            holder.exists(stripe) ? holder[stripe] : -1));
      slot_owner[slot] = stripe;
      holder[stripe] = l;
      if (trace) $display("%0t link %0d write LBA %0d grant %h slot %0d", $time, l, lba, addr, slot);
      repeat ((move_delay >= 0) ? move_delay : $urandom_range(2, 30)) @(posedge clk);
      for (int k = 0; k < 64; k++) sdram[int'(addr) + k] = word_of(lba, version, k);
      #1 cm_move_done[l] = 1'b1;
      @(posedge clk);
      #1 cm_move_done[l] = 1'b0;
      do @(negedge clk); while (!cm_done_valid[l]);
      @(posedge clk);
      holder.delete(stripe);
      acked[lba] = version;
      dirty_shadow[stripe][sector] = 1;
      #1 cm_cancel[l] = 1'b0;
      done = 1;
    end
  endtask

  task automatic link_read(input int l, input longint lba, output bit done, input int cancel_after = -1);
    longint stripe = lba / SPS;
    int     expect_version = acked.exists(lba) ? acked[lba] : 0;
    int     waited = 0;
    int     words = 0;
    bit     from_sdram, read_error = 0;
    done = 0;
    #1;
    cm_req_op[l]  = 2'd1;
    cm_req_lba[l] = lba[31:0];
    cm_req_seq[l] = 16'(next_seq[l]++);
    cm_req_valid[l] = 1'b1;
    do @(negedge clk); while (!cm_req_ready[l]);
    @(posedge clk);
    #1 cm_req_valid[l] = 1'b0;

    forever begin
      @(negedge clk);
      if (cm_grant_valid[l] || cm_cancel_ack[l]) break;
      waited++;
      if (cancel_after >= 0 && waited == cancel_after) cm_cancel[l] = 1'b1;
    end
    if (cm_cancel_ack[l]) begin
      @(posedge clk);
      #1 cm_cancel[l] = 1'b0;
      return;
    end

    check(!rebuilding.exists(stripe), $sformatf("READ grant on stripe %0d under rebuild", stripe));
    from_sdram = 0;
    forever begin
      @(negedge clk);
      if (rd_valid[l] || eng_rd_valid[l]) begin
        logic [71:0] w = rd_valid[l] ? rd_data[l] : eng_rd_data[l];
        if (rd_valid[l]) from_sdram = 1;
        check(!(rd_valid[l] && eng_rd_valid[l]), "two read sources at once");
        if (w != word_of(lba, expect_version, words) && !read_error) begin
          check(0, $sformatf("read of LBA %0d word %0d: %h, expected version %0d (%s)", lba, words, w, expect_version,
                             rd_valid[l] ? "SDRAM" : "flash"));
          read_error = 1;
        end
        words++;
        if (rd_valid[l] ? rd_last[l] : eng_rd_last[l]) break;
      end
      check(!cm_done_valid[l], "READ done before its data");
    end
    check(words == 64, "64 words per READ");
    check(!from_sdram || (dirty_shadow.exists(stripe) && dirty_shadow[stripe].exists(int'(lba % SPS))),
          "SDRAM read of a sector that is not dirty");
    while (!cm_done_valid[l]) @(negedge clk);
    @(posedge clk);
    #1 cm_cancel[l] = 1'b0;
    done = 1;
  endtask

  // Acknowledged version of every dirty sector when a FLUSH is taken, per link.
  int flush_snapshot [2][longint];

  task automatic link_flush(input int l, output int seq);
    flush_snapshot[l].delete();
    foreach (dirty_shadow[s]) foreach (dirty_shadow[s][j]) flush_snapshot[l][s * SPS + j] = acked[s * SPS + j];
    #1;
    cm_req_op[l]  = 2'd2;
    cm_req_lba[l] = '0;
    seq = next_seq[l]++;
    cm_req_seq[l] = 16'(seq);
    cm_req_valid[l] = 1'b1;
    do @(negedge clk); while (!cm_req_ready[l]);
    @(posedge clk);
    #1 cm_req_valid[l] = 1'b0;
    do @(negedge clk); while (!cm_done_valid[l]);
    @(posedge clk);
  endtask

  task automatic wait_flush_done(input int l, input int seq, input int limit);
    int t = 0;
    while (flush_done_seq[l].size() == 0 && t < limit) begin
      @(posedge clk);
      t++;
    end
    check(flush_done_seq[l].size() != 0 && flush_done_seq[l][0] == seq, $sformatf("FLUSH_DONE of seq %0d on link %0d", seq, l));
    if (flush_done_seq[l].size() != 0) void'(flush_done_seq[l].pop_front());
    // Sectors written after the FLUSH was taken may stay dirty.
    foreach (flush_snapshot[l][x])
      check((flash_version.exists(x) && flash_version[x] == flush_snapshot[l][x]) || acked[x] != flush_snapshot[l][x] ||
            not_flushed.exists(x),
            $sformatf("LBA %0d acknowledged before the FLUSH is not on flash at FLUSH_DONE", x));
  endtask

  task automatic wait_idle(input int limit);
    int t = 0;
    while ((!cm_idle || holder.size() != 0 || rebuilding.size() != 0) && t < limit) begin
      @(posedge clk);
      t++;
    end
    check(t < limit, "unit idle");
  endtask

  longint stripe_base;
  function automatic longint lba_of(input longint stripe, input int sector);
    return stripe * SPS + sector;
  endfunction

  `include "cache_manager_model_cases.svh"
  `include "cache_manager_cases.svh"

  initial begin
    #200ms;
    $display("link phases %s %s job %s flush %s sweep %0d ptr %0d engine slots %b", dut.copy_a.state_vote.link[0].phase.name(),
             dut.copy_a.state_vote.link[1].phase.name(), dut.copy_a.state_vote.job.phase.name(),
             dut.copy_a.state_vote.flush.phase.name(), dut.copy_a.state_vote.sweep.active, dut.copy_a.state_vote.sweep.pointer,
             dut.copy_a.state_vote.engine.busy);
    $display("cache_manager_tb NDATA=%0d: %0d passed, %0d failed (timeout in %s)", NDATA, passed, failed + 1, test_name);
    $fatal(1, "cache_manager_tb timeout");
  end
endmodule
