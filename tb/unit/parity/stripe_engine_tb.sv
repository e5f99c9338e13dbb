// Unit test of the stripe engine with behavioural SDRAM, staging rings, channels and flash.
module stripe_engine_tb #(
  parameter int NDATA = 8
);
  import hr_pkg::*;

  localparam int NDEV  = NDATA + 2;
  localparam int SECT  = 16 * NDATA;
  localparam int WORDS = CHUNK_WORDS;

  logic clk, rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DUT
  logic                  se_cmd_valid, se_cmd_ready, se_cmd_link, se_done_valid;
  logic [1:0]            se_cmd_op, se_done_status;
  logic [31:0]           se_cmd_stripe;
  logic [10:0]           se_cmd_slot;
  logic [SECT-1:0]       se_cmd_dirty, se_done_lost;
  logic [7:0]            se_cmd_sector;
  logic                  sd_req_valid, sd_req_ready, sd_req_write, sd_wr_pull, sd_wr_done;
  logic                  sd_rd_valid, sd_rd_single, sd_rd_double, sd_rd_done;
  logic [23:0]           sd_req_addr;
  logic [7:0]            sd_req_bursts;
  logic [71:0]           sd_wr_data, sd_rd_data;
  logic [NDEV-1:0]       ring_wr_en, ring_rd_en;
  logic [NDEV-1:0][10:0] ring_wr_addr, ring_rd_addr;
  logic [NDEV-1:0][71:0] ring_wr_data, ring_rd_data;
  logic [NDEV-1:0]       ch_cmd_valid, ch_cmd_ready, ch_cmd_read, ch_cmd_half, ch_done_valid, ch_ready;
  logic [NDEV-1:0][31:0] ch_cmd_sector;
  logic [NDEV-1:0][1:0]  ch_done_status;
  logic [3:0]            retry_limit;
  logic [NDEV-1:0]       device_lost, stat_write_retry;
  logic                  ev_valid, ev_ready, stat_stripe_done, stat_stripe_retry, stat_mismatch, stat_uncorrectable;
  logic                  stat_corrected;
  logic [7:0]            ev_code;
  logic [31:0]           ev_arg;
  logic [3:0]            scrub_single, scrub_double, scrub_pass;
  logic                  rd_valid, rd_last, rd_status, rd_link;
  logic [71:0]           rd_data;
  logic [NDEV-1:0]       rebuild_devices, lost_clear, lost_kept;
  logic [NDEV-1:0]       lost_declare = '0;
  logic                  device_event;
  logic [24:0]           rebuild_progress;
  logic                  device_lost_valid;

  stripe_engine #(.NDATA(NDATA)) dut (
    .clk_core(clk), .rst_core_n(rst_n), .*
  );

  assign sd_wr_pull = 1'b0;
  assign sd_wr_done = 1'b0;

  int passed = 0, failed = 0;

  task automatic check(input string name, input logic ok);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // SDRAM PORT MODEL
  // Models sample and drive at the falling edge, so the DUT sees stable inputs on every rising edge.
  // Words are stored as data; a word in bad_word comes back uncorrectable.
  logic [63:0] sdram [int];
  bit          bad_word [int];
  int          sd_mode = 0;                // 0 ready at random, 1 never ready, 2 ready at once

  function automatic logic [63:0] sd_word(input int addr);
    return sdram.exists(addr) ? sdram[addr] : 64'h0;
  endfunction

  initial begin
    sd_req_ready = 1'b0;
    sd_rd_valid  = 1'b0;
    sd_rd_single = 1'b0;
    sd_rd_double = 1'b0;
    sd_rd_done   = 1'b0;
    sd_rd_data   = '0;
    forever begin
      int addr, count;
      @(negedge clk);
      sd_rd_valid  = 1'b0;
      sd_rd_done   = 1'b0;
      sd_req_ready = (sd_mode == 2) || (sd_mode == 0 && $urandom_range(0, 3) != 0);
      if (sd_req_valid && sd_req_ready) begin
        addr  = int'(sd_req_addr);
        count = 8 * (int'(sd_req_bursts) + 1);
        @(negedge clk);
        sd_req_ready = 1'b0;
        repeat ($urandom_range(3, 12)) @(negedge clk);
        for (int w = 0; w < count; w++) begin
          while ($urandom_range(0, 4) == 0) begin
            sd_rd_valid = 1'b0;
            sd_rd_done  = 1'b0;
            @(negedge clk);
          end
          sd_rd_valid  = 1'b1;
          sd_rd_done   = (w == count - 1);
          sd_rd_double = bad_word.exists(addr + w);
          sd_rd_data   = secded_encode(sd_word(addr + w)) ^ (bad_word.exists(addr + w) ? 72'h3 : 72'h0);
          @(negedge clk);
        end
        sd_rd_valid = 1'b0;
        sd_rd_done  = 1'b0;
      end
    end
  end

  // STAGING RINGS, read data two cycles after the read
  logic [71:0]           ring [NDEV][2*WORDS];
  logic [NDEV-1:0][10:0] rd_addr1, rd_addr2;
  logic [NDEV-1:0]       rd_en1, rd_en2;

  initial begin
    rd_en1 = '0;
    rd_en2 = '0;
    forever begin
      @(negedge clk);
      for (int d = 0; d < NDEV; d++) begin
        if (ring_wr_en[d]) ring[d][ring_wr_addr[d]] = ring_wr_data[d];
        if (rd_en2[d]) ring_rd_data[d] = ring[d][rd_addr2[d]];
        rd_en2[d]   = rd_en1[d];
        rd_addr2[d] = rd_addr1[d];
        rd_en1[d]   = ring_rd_en[d];
        rd_addr1[d] = ring_rd_addr[d];
      end
    end
  end

  // CHANNELS AND FLASH
  // The flash keeps data bytes; every ring word written must be a clean codeword.
  logic [63:0] flash [NDEV][longint];
  int          write_fail [NDEV];      // next writes that report a CRC error
  int          read_fail [NDEV];       // next reads that report a CRC error and leave noise in the ring
  int          read_count [NDEV];
  int          read_busy_writes;       // device writes in progress when the last read was taken
  int          flip_device;            // next read of this device flips flip_mask into one ring word
  int          flip_word;
  logic [71:0] flip_mask;
  int          bad_codewords;
  int          busy_writes;
  int          write_count [NDEV];     // chunk writes taken
  logic        ready_drops;            // channels drop ch_ready while idle and release their bus slowly
  int          not_ready_offers;       // offers seen while ch_ready was low, which a channel ignores
  logic [NDEV-1:0] done_hold;          // the channel keeps its next completion until this falls
  logic [NDEV-1:0] done_parked;        // a completion is kept

  function automatic logic [63:0] flash_word(input int d, input longint key);
    return flash[d].exists(key) ? flash[d][key] : 64'h0;
  endfunction

  for (genvar d = 0; d < NDEV; d++) begin : channel
    initial begin
      int low_left, release_left;
      ch_ready[d]       = 1'b1;
      ch_cmd_ready[d]   = 1'b0;
      ch_done_valid[d]  = 1'b0;
      ch_done_status[d] = 2'd0;
      write_fail[d]     = 0;
      write_count[d]    = 0;
      read_fail[d]      = 0;
      read_count[d]     = 0;
      low_left          = 0;
      release_left      = 0;
      done_hold[d]      = 1'b0;
      done_parked[d]    = 1'b0;
      forever begin
        logic        read, half;
        logic [31:0] sector;
        @(negedge clk);
        ch_done_valid[d] = 1'b0;
        ch_cmd_ready[d]  = 1'b1;

        // Ready windows of a real channel
        if (ready_drops) begin
          if (low_left > 0) low_left--;
          else if ($urandom_range(0, 3) == 0) low_left = $urandom_range(1, 6);
          if (release_left > 0) release_left--;
          ch_ready[d]     = (low_left == 0);
          ch_cmd_ready[d] = (release_left == 0);
          #1;
        end else begin
          ch_ready[d] = 1'b1;
        end

        // A port takes a command only while its ch_ready is high. If the engine counted an offer to
        // a channel without ch_ready as taken, it would wait for a completion that never comes.
        if (ch_cmd_valid[d] && ch_cmd_ready[d] && !ch_ready[d]) begin
          not_ready_offers++;
        end else if (ch_cmd_valid[d] && ch_cmd_ready[d]) begin
          read   = ch_cmd_read[d];
          half   = ch_cmd_half[d];
          sector = ch_cmd_sector[d];
          @(negedge clk);
          ch_cmd_ready[d] = 1'b0;
          if (!read) begin
            busy_writes++;
            write_count[d]++;
          end
          else begin
            read_count[d]++;
            read_busy_writes = busy_writes;
          end
          repeat (read ? $urandom_range(2000, 3000) : $urandom_range(14000, 18000)) @(negedge clk);
          if (read && read_fail[d] > 0) begin
            read_fail[d]--;
            for (int w = 0; w < WORDS; w++) ring[d][{half, 10'(w)}] = secded_encode({$urandom, $urandom});
            ch_done_status[d] = 2'd1;
          end else if (read) begin
            for (int w = 0; w < WORDS; w++)
              ring[d][{half, 10'(w)}] = secded_encode(flash_word(d, longint'(sector) * 64 + w));
            if (flip_device == d) begin
              ring[d][{half, 10'(flip_word)}] ^= flip_mask;
              flip_device = -1;
            end
            ch_done_status[d] = 2'd0;
          end else if (write_fail[d] > 0) begin
            write_fail[d]--;
            ch_done_status[d] = 2'd1;
          end else begin
            for (int w = 0; w < WORDS; w++) begin
              logic [71:0] word, fixed;
              logic        single, double;
              word = ring[d][{half, 10'(w)}];
              secded_decode(word, fixed, single, double);
              if (single || double) bad_codewords++;
              flash[d][longint'(sector) * 64 + w] = fixed[63:0];
            end
            ch_done_status[d] = 2'd0;
          end

          // A kept completion leaves at the first falling edge after done_hold falls. The case
          // releases it at a rising edge to avoid a race with this loop.
          while (done_hold[d]) begin
            done_parked[d] = 1'b1;
            @(negedge clk);
          end
          done_parked[d] = 1'b0;

          if (!read) busy_writes--;
          ch_done_valid[d] = 1'b1;
          if (ready_drops) release_left = $urandom_range(3, 8);
        end
      end
    end
  end

  // OVERLAP OF LOADING AND DEVICE WRITES
  int overlap_cycles;

  always @(negedge clk)
    if (sd_rd_valid && busy_writes > 0) overlap_cycles++;

  // RESULT DEVICES
  // The P and Q devices reach the ring write through a register in the control, so a result written in
  // the clock before that register changes would go to the old device.
  logic [NDEV-1:0] last_p_target, last_q_target;
  logic            last_result_write;
  int              stale_targets, result_writes;

  initial begin
    last_result_write = 1'b0;
    stale_targets     = 0;
    result_writes     = 0;
  end

  always @(posedge clk) begin
    if (last_result_write && (dut.cout.p_target != last_p_target || dut.cout.q_target != last_q_target))
      stale_targets++;
    if (dut.result_write) result_writes++;
    last_result_write = dut.result_write;
    last_p_target     = dut.cout.p_target;
    last_q_target     = dut.cout.q_target;
  end

  // ACCUMULATOR READS
  // The accumulator RAMs have no owner bypass, so an engine must never read a word in the clock that
  // its delayed write lands. Every clock is checked on all four RAMs.
  int owner_collisions, accumulator_reads;

  initial begin
    owner_collisions  = 0;
    accumulator_reads = 0;
  end

  always @(posedge clk) begin
    if (dut.lane[0].engine.p_ram.r_en) accumulator_reads++;
    if ((dut.lane[0].engine.p_ram.r_en && dut.lane[0].engine.p_ram.bypass_next) ||
        (dut.lane[0].engine.q_ram.r_en && dut.lane[0].engine.q_ram.bypass_next) ||
        (dut.lane[1].engine.p_ram.r_en && dut.lane[1].engine.p_ram.bypass_next) ||
        (dut.lane[1].engine.q_ram.r_en && dut.lane[1].engine.q_ram.bypass_next))
      owner_collisions++;
  end

  // TRACE
  logic [31:0] last_phase;

  int cycle;

  always @(negedge clk)
    if ($test$plusargs("trace")) begin
      cycle <= cycle + 1;
      if (cycle % 20000 == 0) begin
        $display("%t cycle %0d", $time, cycle);
        $fflush();
      end
      if (dut.control.copy_a.s.phase != last_phase)
        $display("%t phase %s chunk %0d", $time, dut.control.copy_a.s.phase.name(), dut.control.copy_a.s.chunk);
      last_phase <= dut.control.copy_a.s.phase;
      if (se_done_valid) $display("%t done status %0d", $time, se_done_status);
      for (int d = 0; d < NDEV; d++)
        if (ch_cmd_valid[d] && ch_cmd_ready[d])
          $display("%t device %0d %s half %0d sector %0d", $time, d, ch_cmd_read[d] ? "read" : "write",
                   ch_cmd_half[d], ch_cmd_sector[d]);
    end

  // DONE QUEUE AND EVENTS
  // The event merge takes an event in the cycle it sees it, and only when it has room, so ev_ready is
  // raised at random while ev_valid is high, or held low while events_held is set. A taken event must
  // be gone in the next cycle, and a waiting one must not change.
  logic [1:0]      done_status [$];
  logic [SECT-1:0] done_lost [$];
  logic [31:0]     events [$];
  logic [7:0]      event_codes [$];
  int              retries, mismatches, write_retries;
  logic            events_held, event_taken, event_waiting;
  logic            events_prompt;        // every event is taken in its first clock
  logic [39:0]     event_shown;
  int              event_faults;

  initial begin
    ev_ready      = 1'b0;
    events_held   = 1'b0;
    events_prompt = 1'b0;
    event_taken   = 1'b0;
    event_waiting = 1'b0;
    event_faults  = 0;
  end

  always @(negedge clk) begin
    if (event_taken && ev_valid) event_faults++;
    if (event_waiting && ev_valid && {ev_code, ev_arg} != event_shown) event_faults++;
    ev_ready      = ev_valid && !events_held && (events_prompt || $urandom_range(0, 2) == 0);
    event_taken   = ev_ready;
    event_waiting = ev_valid && !ev_ready;
    event_shown   = {ev_code, ev_arg};
    if (ev_ready) begin
      events.push_back(ev_arg);
      event_codes.push_back(ev_code);
    end
  end

  // Clocks in which the control loads a DEVICE_LOST into its empty event slot while another device is
  // declared lost, seen from copy a.
  int lost_meetings;

  initial lost_meetings = 0;

  always @(negedge clk)
    if (!dut.control.copy_a.s.event_valid && dut.control.copy_a.s.event_pending != '0 &&
        dut.control.copy_a.derived.out_of_retries != '0)
      lost_meetings++;

  // The done report leaves a clock after the control's pulse, so the lost bitmap must not move in
  // the clock before se_done_valid.
  logic [SECT-1:0] last_done_lost;
  int              moved_lost = 0;

  always @(negedge clk) begin
    if (se_done_valid && se_done_lost != last_done_lost) moved_lost++;
    last_done_lost = se_done_lost;
  end

  // Every SECTOR_LOST of a stripe is taken before its done report.
  int done_before_event = 0;

  always @(negedge clk)
    if (se_done_valid && ev_valid && ev_code == 8'd2) done_before_event++;

  always @(negedge clk) begin
    if (se_done_valid) begin
      done_status.push_back(se_done_status);
      done_lost.push_back(se_done_lost);
    end
    if (stat_stripe_retry) retries++;
    if (stat_mismatch) mismatches++;
    if (|stat_write_retry) write_retries += $countones(stat_write_retry);
  end

  // HOST READ DATA
  logic [71:0] host_data [$];
  logic        host_status [$];
  logic        host_last [$];
  logic        host_link [$];

  always @(negedge clk)
    if (rd_valid) begin
      host_data.push_back(rd_data);
      host_status.push_back(rd_status);
      host_last.push_back(rd_last);
      host_link.push_back(rd_link);
    end

  // COMMANDS
  task automatic command(input logic [1:0] op, input int stripe, input int slot, input logic [SECT-1:0] dirty,
                         input int sector = 0, input logic link = 1'b0);
    @(negedge clk);
    se_cmd_valid  = 1'b1;
    se_cmd_op     = op;
    se_cmd_stripe = 32'(stripe);
    se_cmd_slot   = 11'(slot);
    se_cmd_dirty  = dirty;
    se_cmd_sector = 8'(sector);
    se_cmd_link   = link;
    while (!se_cmd_ready) @(negedge clk);
    @(negedge clk);
    se_cmd_valid = 1'b0;
  endtask

  task automatic wait_done(input int count);
    int timeout = 0;
    while (done_status.size() < count && timeout < 2_000_000) begin
      @(negedge clk);
      timeout++;
    end
    if (done_status.size() < count) $display("FAIL timeout waiting for %0d done", count);
  endtask

  // GOLDEN STRIPE
  function automatic int device(input int stripe, input int member);   // member NDATA = P, NDATA+1 = Q
    int offset;
    offset = (member == NDATA) ? 0 : (member == NDATA + 1) ? 1 : member + 2;
    return (stripe + offset) % NDEV;
  endfunction

  function automatic int slot_address(input int slot, input int chunk, input int word);
    return (slot * NDATA + chunk) * WORDS + word;
  endfunction

  task automatic fill_slot(input int slot);
    for (int i = 0; i < NDATA; i++)
      for (int w = 0; w < WORDS; w++) sdram[slot_address(slot, i, w)] = {$urandom, $urandom};
  endtask

  // Data on flash against expected words, and P and Q against the data actually on flash.
  task automatic check_stripe(input string name, input int stripe, input int slot,
                              input logic [SECT-1:0] from_sdram, input int skip_device = -1);
    int bad_data = 0, bad_parity = 0;
    for (int w = 0; w < WORDS; w++) begin
      logic [63:0] p, q, d;
      longint      key;
      key = longint'(stripe) * 1024 + w;
      p = '0;
      q = '0;
      for (int i = 0; i < NDATA; i++) begin
        d = flash_word(device(stripe, i), key);
        if (from_sdram[i * 16 + w / 64] && device(stripe, i) != skip_device &&
            d != sd_word(slot_address(slot, i, w))) bad_data++;
        p ^= d;
        q ^= gf_mul_word(d, gf_pow2(i));
      end
      if (device(stripe, NDATA) != skip_device && flash_word(device(stripe, NDATA), key) != p) bad_parity++;
      if (device(stripe, NDATA + 1) != skip_device && flash_word(device(stripe, NDATA + 1), key) != q) bad_parity++;
    end
    if (bad_data != 0 || bad_parity != 0)
      $display("  %s: %0d data words, %0d parity words wrong", name, bad_data, bad_parity);
    check(name, bad_data == 0 && bad_parity == 0);
  endtask

  // Degraded stripes are checked by solving the lost data chunk from P.
  task automatic check_degraded(input string name, input int stripe, input int slot, input int lost_device);
    int bad = 0;
    for (int w = 0; w < WORDS; w++) begin
      logic [63:0] p, q, d;
      longint      key;
      key = longint'(stripe) * 1024 + w;
      p = flash_word(device(stripe, NDATA), key);
      q = '0;
      for (int i = 0; i < NDATA; i++)
        if (device(stripe, i) != lost_device) p ^= flash_word(device(stripe, i), key);
      for (int i = 0; i < NDATA; i++) begin
        d = (device(stripe, i) == lost_device) ? p : flash_word(device(stripe, i), key);
        if (d != sd_word(slot_address(slot, i, w))) bad++;
        q ^= gf_mul_word(d, gf_pow2(i));
      end
      if (device(stripe, NDATA + 1) != lost_device && flash_word(device(stripe, NDATA + 1), key) != q) bad++;
    end
    check(name, bad == 0);
  endtask

  // HOST READ CHECKS
  // The words of sector k of a written slot; status is the done status, lost the rd_status with rd_last.
  // A done_index of -2 leaves the done report to the caller.
  task automatic check_read(input string name, input int slot, input int k, input logic link,
                            input logic [1:0] status, input logic lost, input logic check_data = 1'b1,
                            input int done_index = -1);
    int bad_data = 0, bad_frame = 0, index;
    index = (done_index < 0) ? done_status.size() - 1 : done_index;
    repeat (4) @(negedge clk);
    if (host_data.size() != 64) begin
      $display("  %s: %0d words", name, host_data.size());
      bad_frame++;
    end else
      for (int w = 0; w < 64; w++) begin
        logic [63:0] want;
        want = lost ? 64'h0 : sd_word(slot_address(slot, k / 16, (k % 16) * 64 + w));
        if (check_data && host_data[w] != secded_encode(want)) bad_data++;
        if (host_last[w] != (w == 63) || host_link[w] != link) bad_frame++;
      end
    if (bad_data != 0 || bad_frame != 0) $display("  %s: %0d data words, %0d framing faults", name, bad_data, bad_frame);
    check({name, " data"}, bad_data == 0 && bad_frame == 0);
    check({name, " rd_status"}, host_status.size() == 64 && host_status[63] == lost);
    if (done_index != -2)
      check({name, " done status"}, index < done_status.size() && done_status[index] == status &&
                                    done_lost[index] == '0);
    host_data.delete();
    host_status.delete();
    host_last.delete();
    host_link.delete();
  endtask

  // Sector at offset in the highest chunk whose device is lost (want_lost) or not, or -1.
  function automatic int sector_on(input int stripe, input logic want_lost, input int offset);
    for (int c = NDATA - 1; c >= 0; c--)
      if ((device(stripe, c) == done_base) == want_lost) return c * 16 + offset;
    return -1;
  endfunction

  // REFERENCE STRIPES
  // Stripes whose P and Q come from the reference model (stripe_vectors.cpp), placed on flash by the
  // testbench. Members are in the model's order: data chunks, P, Q.
  localparam int VECTOR_STRIPES = 4;

  logic [63:0] vectors [VECTOR_STRIPES * NDEV * WORDS];
  bit          vectors_read;

  initial begin
    string path;
    vectors_read = $value$plusargs("vectors=%s", path);
    if (vectors_read) $readmemh(path, vectors);
  end

  function automatic logic [63:0] vector_word(input int v, input int member, input int w);
    return vectors[(v * NDEV + member) * WORDS + w];
  endfunction

  function automatic logic [NDEV-1:0] device_bit(input int stripe, input int member);
    return NDEV'(1) << device(stripe, member);
  endfunction

  task automatic place_vector(input int v, input int stripe);
    for (int m = 0; m < NDEV; m++)
      for (int w = 0; w < WORDS; w++) flash[device(stripe, m)][longint'(stripe) * 1024 + w] = vector_word(v, m, w);
  endtask

  // A READ_SECTOR of sector k, checked against the reference stripe, or against zeros marked lost.
  task automatic read_vector(input string name, input int v, input int stripe, input int k, input logic link,
                             input logic [1:0] status = 2'd0);
    int done_before, bad_data = 0, bad_frame = 0;
    logic lost;
    lost   = status != 2'd0;
    done_before = done_status.size();
    command(2'd2, stripe, 0, '0, k, link);
    wait_done(done_before + 1);
    repeat (4) @(negedge clk);
    if (host_data.size() != 64) bad_frame++;
    else
      for (int w = 0; w < 64; w++) begin
        if (host_data[w] != secded_encode(lost ? 64'h0 : vector_word(v, k / 16, (k % 16) * 64 + w))) bad_data++;
        if (host_last[w] != (w == 63) || host_link[w] != link) bad_frame++;
      end
    if (bad_data != 0 || bad_frame != 0) $display("  %s: %0d data words, %0d framing faults", name, bad_data, bad_frame);
    check({name, " data"}, vectors_read && bad_data == 0 && bad_frame == 0);
    check({name, " rd_status"}, host_status.size() == 64 && host_status[63] == lost);
    check({name, " done status"}, done_status.size() > done_before && done_status[done_before] == status);
    host_data.delete();
    host_status.delete();
    host_last.delete();
    host_link.delete();
  endtask

  // Every member of the stripe on flash against the reference stripe.
  task automatic check_vector(input string name, input int v, input int stripe);
    int bad [NDEV];
    int wrong = 0;
    for (int m = 0; m < NDEV; m++) begin
      bad[m] = 0;
      for (int w = 0; w < WORDS; w++)
        if (flash_word(device(stripe, m), longint'(stripe) * 1024 + w) != vector_word(v, m, w)) bad[m]++;
      if (bad[m] != 0) begin
        $display("  %s: member %0d on device %0d has %0d wrong words", name, m, device(stripe, m), bad[m]);
        wrong++;
      end
    end
    check(name, vectors_read && wrong == 0);
  endtask

  // Replaced devices at the progress of a rebuild of one stripe: their chunks are spoiled first, and
  // only they may be written.
  task automatic rebuild_vector(input string name, input int v, input int stripe, input logic [NDEV-1:0] targets,
                                input logic [1:0] status = 2'd0, input int target_writes = 1);
    int done_before, writes [NDEV];
    place_vector(v, stripe);
    for (int d = 0; d < NDEV; d++) begin
      writes[d] = write_count[d];
      if (targets[d])
        for (int w = 0; w < WORDS; w++) flash[d][longint'(stripe) * 1024 + w] = 64'hDEAD_0000_0000_0000 | 64'(w);
    end
    rebuild_devices  = targets;
    rebuild_progress = 25'(stripe);
    done_before = done_status.size();
    command(2'd3, stripe, 0, '0);
    wait_done(done_before + 1);
    check({name, " status"}, done_status.size() > done_before && done_status[done_before] == status);
    if (status == 2'd0) check_vector({name, " on flash"}, v, stripe);
    for (int d = 0; d < NDEV; d++)
      if (write_count[d] != writes[d] + (targets[d] ? target_writes : 0)) begin
        $display("  %s: device %0d took %0d writes", name, d, write_count[d] - writes[d]);
        check({name, " writes only the replaced devices"}, 1'b0);
      end
  endtask

  // A partial stripe with a dirty chunk on a lost device, on a reference stripe. The stripe must be
  // written whole: every member that is not lost carries the new data, or P and Q over the data in
  // which the dirty sectors come from SDRAM and the rest from the reference stripe, the lost chunks'
  // old sectors included. The lost devices are spoiled first and are neither read nor written.
  task automatic whole_vector(input string name, input int v, input int stripe, input int slot,
                              input logic [NDEV-1:0] lost, input logic [SECT-1:0] dirty,
                              input logic [1:0] status = 2'd0);
    int          done_before, writes [NDEV], reads [NDEV], bad [NDEV], wrong;
    logic [63:0] want [NDEV][WORDS];
    place_vector(v, stripe);
    for (int w = 0; w < WORDS; w++) begin
      logic [63:0] p, q, d;
      p = '0;
      q = '0;
      for (int i = 0; i < NDATA; i++) begin
        d = dirty[i * 16 + w / 64] ? sd_word(slot_address(slot, i, w)) : vector_word(v, i, w);
        want[i][w] = d;
        p ^= d;
        q ^= gf_mul_word(d, gf_pow2(i));
      end
      want[NDATA][w]     = p;
      want[NDATA + 1][w] = q;
    end
    for (int d = 0; d < NDEV; d++) begin
      writes[d] = write_count[d];
      reads[d]  = read_count[d];
      if (lost[d])
        for (int w = 0; w < WORDS; w++) flash[d][longint'(stripe) * 1024 + w] = 64'hDEAD_0000_0000_0000 | 64'(w);
    end
    rebuild_devices  = lost;
    rebuild_progress = 25'(stripe);
    done_before = done_status.size();
    command(2'd1, stripe, slot, dirty);
    wait_done(done_before + 1);
    check({name, " status"}, done_status.size() > done_before && done_status[done_before] == status);
    wrong = 0;
    for (int m = 0; m < NDEV; m++) begin
      int d;
      d      = device(stripe, m);
      bad[m] = 0;
      if (!lost[d] && status == 2'd0)
        for (int w = 0; w < WORDS; w++)
          if (flash_word(d, longint'(stripe) * 1024 + w) != want[m][w]) bad[m]++;
      if (bad[m] != 0) begin
        $display("  %s: member %0d on device %0d has %0d wrong words", name, m, d, bad[m]);
        wrong++;
      end
    end
    if (status == 2'd0) check({name, " on flash"}, vectors_read && wrong == 0);
    for (int d = 0; d < NDEV; d++) begin
      if (lost[d] && (read_count[d] != reads[d] || write_count[d] != writes[d])) begin
        $display("  %s: lost device %0d took %0d reads and %0d writes", name, d, read_count[d] - reads[d],
                 write_count[d] - writes[d]);
        check({name, " leaves the lost devices alone"}, 1'b0);
      end
      if (!lost[d] && write_count[d] != writes[d] + ((status == 2'd0) ? 1 : 0)) begin
        $display("  %s: device %0d took %0d writes", name, d, write_count[d] - writes[d]);
        check({name, " writes every other member once"}, 1'b0);
      end
    end
    rebuild_devices  = '0;
    rebuild_progress = '0;
  endtask

  // A stripe with more than two members lost, on a reference stripe. The dirty sectors of the lost
  // data chunks are reported lost, one SECTOR_LOST each in LBA order, and the rest is written: a full
  // stripe with P and Q over all its data, a partial stripe by read-modify-write of the dirty chunks
  // that are not lost. Lost devices are spoiled first and are neither read nor written.
  task automatic beyond_vector(input string name, input int v, input int stripe, input int slot,
                               input logic [NDEV-1:0] lost, input logic [SECT-1:0] dirty, input logic full);
    int              done_before, writes [NDEV], reads [NDEV], bad, wrong_events;
    logic [63:0]     want [NDEV][WORDS];
    logic [SECT-1:0] lost_sectors;
    place_vector(v, stripe);
    lost_sectors = '0;
    for (int i = 0; i < NDATA; i++)
      if (lost[device(stripe, i)]) lost_sectors |= dirty & (SECT'(16'hFFFF) << (16 * i));
    for (int w = 0; w < WORDS; w++) begin
      logic [63:0] p, q, d;
      p = '0;
      q = '0;
      for (int i = 0; i < NDATA; i++) begin
        d = (dirty[i * 16 + w / 64] && (full || !lost[device(stripe, i)])) ? sd_word(slot_address(slot, i, w))
                                                                           : vector_word(v, i, w);
        want[i][w] = d;
        p ^= d;
        q ^= gf_mul_word(d, gf_pow2(i));
      end
      want[NDATA][w]     = p;
      want[NDATA + 1][w] = q;
    end
    for (int d = 0; d < NDEV; d++) begin
      writes[d] = write_count[d];
      reads[d]  = read_count[d];
      if (lost[d])
        for (int w = 0; w < WORDS; w++) flash[d][longint'(stripe) * 1024 + w] = 64'hDEAD_0000_0000_0000 | 64'(w);
    end
    events.delete();
    event_codes.delete();
    rebuild_devices  = lost;
    rebuild_progress = 25'(stripe);
    done_before = done_status.size();
    command(full ? 2'd0 : 2'd1, stripe, slot, dirty);
    wait_done(done_before + 1);
    check({name, " status"}, done_status.size() > done_before && done_status[done_before] == 2'd1);
    check({name, " lost bitmap"}, done_status.size() > done_before && done_lost[done_before] == lost_sectors);
    wrong_events = (events.size() == $countones(lost_sectors)) ? 0 : 1;
    for (int k = 0, e = 0; k < SECT && e < events.size(); k++)
      if (lost_sectors[k]) begin
        if (event_codes[e] != 8'd2 || events[e] != 32'(stripe * SECT + k)) wrong_events++;
        e++;
      end
    check({name, " one SECTOR_LOST per lost sector, in LBA order"}, wrong_events == 0);
    bad = 0;
    for (int m = 0; m < NDEV; m++)
      if (!lost[device(stripe, m)])
        for (int w = 0; w < WORDS; w++)
          if (flash_word(device(stripe, m), longint'(stripe) * 1024 + w) != want[m][w]) bad++;
    if (bad != 0) $display("  %s: %0d words wrong on the devices that are not lost", name, bad);
    check({name, " on flash"}, vectors_read && bad == 0);
    for (int d = 0; d < NDEV; d++)
      if (lost[d] && (read_count[d] != reads[d] || write_count[d] != writes[d])) begin
        $display("  %s: lost device %0d took %0d reads and %0d writes", name, d, read_count[d] - reads[d],
                 write_count[d] - writes[d]);
        check({name, " leaves the lost devices alone"}, 1'b0);
      end
    rebuild_devices  = '0;
    rebuild_progress = '0;
  endtask

  // UPSET SITES
  // OLD_SITES names the single registers that these sites had before they were voted.
`ifdef OLD_SITES
  `define SITE_REQUEST_ADDR(b)   dut.request_addr[b]
  `define SITE_REQUEST_BURSTS(b) dut.request_bursts[b]
  `define SITE_WRITE_EN          dut.bus_en
  `define SITE_WRITE_ADDR(b)     dut.bus_addr[b]
  `define SITE_READ_ADDR(b)      dut.read_addr[b]
  `define SITE_LOST(b)           dut.done_lost[b]
`else
  // Fields of port_t from the bottom: read_addr 11, read_en NDEV, write_addr 11, write_en NDEV,
  // request_bursts 8 and request_addr 24 bits.
  `define SITE_REQUEST_ADDR(b)   dut.port_held.reg_a.value[30 + 2 * NDEV + (b)]
  `define SITE_REQUEST_BURSTS(b) dut.port_held.reg_a.value[22 + 2 * NDEV + (b)]
  `define SITE_WRITE_EN          dut.port_held.reg_a.value[22 + NDEV +: NDEV]
  `define SITE_WRITE_ADDR(b)     dut.port_held.reg_a.value[11 + NDEV + (b)]
  `define SITE_READ_ADDR(b)      dut.port_held.reg_a.value[b]
  `define SITE_LOST(b)           dut.lost_held.reg_c.value[b]
`endif

  int upset_only;

  // A full stripe whose SDRAM request, held back by the SDRAM, is taken in the clock of the upset: a row
  // bit of the address or the low bit of the burst count.
  task automatic upset_request(input string name, input int field, input int stripe, input int slot);
    int first;
    fill_slot(slot);
    first   = done_status.size();
    sd_mode = 1;
    fork
      command(2'd0, stripe, slot, all_dirty);
      begin
        do @(posedge clk); while (!sd_req_valid);
        #1;
        if (field == 0) `SITE_REQUEST_ADDR(12) = ~`SITE_REQUEST_ADDR(12);
        else            `SITE_REQUEST_BURSTS(0) = ~`SITE_REQUEST_BURSTS(0);
        sd_mode = 2;
        @(posedge clk);
        sd_mode = 0;
      end
    join
    wait_done(first + 1);
    check({"upset in the SDRAM request ", name, ": status"}, first < done_status.size() && done_status[first] == 2'd0);
    check_stripe({"upset in the SDRAM request ", name, ": stripe on flash"}, stripe, slot, all_dirty);
  endtask

  // A full stripe whose ring write, some way into the load, is dropped or sent to another address.
  task automatic upset_ring_write(input string name, input int field, input int stripe, input int slot);
    int first;
    fill_slot(slot);
    first = done_status.size();
    fork
      command(2'd0, stripe, slot, all_dirty);
      begin
        do @(posedge clk); while (ring_wr_en == '0);
        repeat (200) @(posedge clk);
        do @(posedge clk); while (ring_wr_en == '0);
        #1;
        if (field == 0) `SITE_WRITE_EN = '0;
        else            `SITE_WRITE_ADDR(3) = ~`SITE_WRITE_ADDR(3);
      end
    join
    wait_done(first + 1);
    check({"upset in the ring ", name, ": status"}, first < done_status.size() && done_status[first] == 2'd0);
    check_stripe({"upset in the ring ", name, ": stripe on flash"}, stripe, slot, all_dirty);
  endtask

  // UPSETS IN THE DERIVED REGISTERS
  // Every derived bit of one copy is inverted every 11 clocks from the command to the done report,
  // copy a, b and c in turn. The registers are formed again within four clocks, so no two copies are
  // ever wrong together, and the stripe must reach flash exactly with no retry.
  task automatic upset_derived(input string name, input logic [1:0] op, input int stripe, input int slot,
                               input logic [SECT-1:0] dirty);
    int   first, flips, retries_before, write_retries_before;
    logic running;
    first                = done_status.size();
    retries_before       = retries;
    write_retries_before = write_retries;
    flips                = 0;
    running              = 1'b1;
    fork
      begin
        command(op, stripe, slot, dirty);
        wait_done(first + 1);
        running = 1'b0;
      end
      while (running) begin
        repeat (11) @(posedge clk);
        #1;
        case (flips % 3)
          0:       dut.control.copy_a.derived = ~dut.control.copy_a.derived;
          1:       dut.control.copy_b.derived = ~dut.control.copy_b.derived;
          default: dut.control.copy_c.derived = ~dut.control.copy_c.derived;
        endcase
        flips++;
      end
    join
    check({"derived upsets in a ", name, ": status"}, first < done_status.size() && done_status[first] == 2'd0);
    check({"derived upsets in a ", name, ": no retry"}, retries == retries_before && write_retries == write_retries_before);
    check({"derived upsets in a ", name, ": upsets made"}, flips > 100);
    check_stripe({"derived upsets in a ", name, ": stripe on flash"}, stripe, slot, dirty);
  endtask

  // DEVICE_LOST AGAINST THE EVENT SLOT LOAD
  // The second device is declared lost in the clock in which the first one's DEVICE_LOST is loaded into
  // the control's event slot. A device declared by its retries fails a full stripe's write three times,
  // and its last completion is kept in the channel until the chosen clock. With held devices, the merge
  // first holds their DEVICE_LOSTs in the event register and the control's slot, and is freed two
  // clocks before the load.
  task automatic lost_meeting(input string name, input int first, input logic first_retries, input int second,
                              input logic second_retries, input logic [NDEV-1:0] held, input int stripe,
                              input int slot);
    int              retried, writes_before, done_before, meetings_before, wrong, t;
    logic [NDEV-1:0] declared;
    declared        = held | (NDEV'(1) << first) | (NDEV'(1) << second);
    retried         = first_retries ? first : second_retries ? second : -1;
    meetings_before = lost_meetings;
    done_before     = done_status.size();
    events.delete();
    event_codes.delete();

    // Failing write kept at its last completion
    if (retried >= 0) begin
      writes_before       = write_count[retried];
      write_fail[retried] = 3;
      command(2'd0, stripe, slot, all_dirty);
      while (write_count[retried] < writes_before + 3) @(negedge clk);
      done_hold[retried] = 1'b1;
      while (!done_parked[retried]) @(negedge clk);
    end

    // First device, one falling edge before the second
    if (held != '0) begin
      events_held = 1'b1;
      @(negedge clk);
      lost_declare = held | (first_retries ? '0 : NDEV'(1) << first);
      @(negedge clk);
      lost_declare = '0;
      repeat (20) @(negedge clk);
      if (first_retries) begin
        @(posedge clk);
        done_hold[first] = 1'b0;
        repeat (20) @(negedge clk);
      end
      check({name, ": merge holds the first DEVICE_LOSTs"}, events.size() == 0 && ev_valid &&
            dut.control.copy_a.s.event_valid && dut.control.copy_a.s.event_pending == (NDEV'(1) << first));
      @(posedge clk);
      events_prompt = 1'b1;
      events_held   = 1'b0;
      @(negedge clk);
    end else if (first_retries) begin
      @(posedge clk);
      done_hold[first] = 1'b0;
      @(negedge clk);
    end else begin
      @(negedge clk);
      lost_declare = NDEV'(1) << first;
    end

    // Second device
    if (second_retries) begin
      @(posedge clk);
      done_hold[second] = 1'b0;
      @(negedge clk);
      lost_declare = '0;
    end else begin
      @(negedge clk);
      lost_declare = NDEV'(1) << second;
    end
    @(negedge clk);
    lost_declare = '0;

    // Events drained, and a little longer for a repeat
    t = 0;
    while ((events.size() < $countones(declared) || device_event) && t < 2000) begin
      @(negedge clk);
      t++;
    end
    repeat (20) @(negedge clk);
    events_prompt = 1'b0;

    wrong = (events.size() == $countones(declared)) ? 0 : 1;
    for (int d = 0; d < NDEV; d++) begin
      int seen = 0;
      foreach (events[e]) if (event_codes[e] == 8'd3 && events[e] == 32'(d)) seen++;
      if (seen != (declared[d] ? 1 : 0)) begin
        $display("  %s: %0d DEVICE_LOST for device %0d", name, seen, d);
        wrong++;
      end
    end
    check({name, ": load met the second declaration"}, lost_meetings == meetings_before + 1);
    check({name, ": devices lost"}, device_lost == declared);
    check({name, ": one DEVICE_LOST per declared device"}, wrong == 0);
    check({name, ": device_event low once every event is taken"}, !device_event);
    if (retried >= 0) begin
      wait_done(done_before + 1);
      check({name, ": stripe finishes degraded"}, done_status.size() > done_before && done_status[done_before] == 2'd3);
    end

    @(negedge clk);
    lost_clear = declared;
    @(negedge clk);
    lost_clear = '0;
    repeat (3) @(negedge clk);
    check({name, ": devices handed back"}, device_lost == '0);
  endtask

  // SEQUENCE
  logic [SECT-1:0] all_dirty, dirty;
  int              done_base, first_retries;

  initial begin
    rst_n         = 1'b0;
    se_cmd_valid  = 1'b0;
    se_cmd_op     = '0;
    se_cmd_stripe = '0;
    se_cmd_slot   = '0;
    se_cmd_dirty  = '0;
    se_cmd_sector = '0;
    se_cmd_link   = 1'b0;
    retry_limit   = 4'd2;
    rebuild_devices  = '0;
    rebuild_progress = '0;
    lost_clear       = '0;
    lost_kept        = '0;
    ready_drops   = 1'b0;
    not_ready_offers = 0;
    overlap_cycles = 0;
    bad_codewords = 0;
    busy_writes   = 0;
    retries       = 0;
    mismatches    = 0;
    write_retries = 0;
    all_dirty     = '1;
    for (int slot = 0; slot < 12; slot++) fill_slot(slot);
    repeat (5) @(negedge clk);
    check("no command accepted in reset", !se_cmd_ready && ch_cmd_valid == '0 && !sd_req_valid);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // FULL STRIPES BACK TO BACK
    for (int k = 0; k < 4; k++) command(2'd0, 100 + k, k, all_dirty);
    wait_done(4);
    for (int k = 0; k < 4; k++) begin
      check($sformatf("full stripe %0d status", 100 + k), done_status[k] == 2'd0);
      check_stripe($sformatf("full stripe %0d on flash", 100 + k), 100 + k, k, all_dirty);
    end
    check("ring words written are clean codewords", bad_codewords == 0);
    check("SDRAM loading overlaps device writes", overlap_cycles > 4 * WORDS);
    check("no retry without a fault", retries == 0 && mismatches == 0);

    // SINGLE-ENGINE FAULT ABORTS AND RETRIES
    fork
      command(2'd0, 104, 4, all_dirty);
      begin
        while (!(dut.lane[0].engine.s3.valid && dut.lane[0].engine.s3.tag[3:0] == 4'(NDATA - 3)))
          @(negedge clk);
        dut.lane[0].engine.s3_q[13] = ~dut.lane[0].engine.s3_q[13];
      end
    join
    wait_done(5);
    check("engine fault causes a mismatch", mismatches == 1);
    check("engine fault causes one SDRAM retry", retries == 1);
    check("engine fault stripe status ok", done_status[4] == 2'd0);
    check_stripe("engine fault stripe on flash after retry", 104, 4, all_dirty);
    check("engine fault never reaches flash", bad_codewords == 0);

    // UNCORRECTABLE SDRAM WORD, sector lost after the retries and the rest written read-modify-write
    bad_word[slot_address(5, 3, 7 * 64 + 10)] = 1'b1;
    command(2'd0, 105, 5, all_dirty);
    wait_done(6);
    check("uncorrectable word status lost sectors", done_status[5] == 2'd1);
    check("uncorrectable word lost bitmap", done_lost[5] == (SECT'(1) << (3 * 16 + 7)));
    check("uncorrectable word retried to the limit", retries == 1 + 2);
    check("uncorrectable word SECTOR_LOST event", events.size() == 1 && event_codes[0] == 8'd2);
    check("uncorrectable word SECTOR_LOST LBA", events.size() == 1 && events[0] == 32'(105 * SECT + 3 * 16 + 7));
    dirty = all_dirty;
    dirty[3 * 16 + 7] = 1'b0;
    check_stripe("partial stripe after lost sector", 105, 5, dirty);
    bad_word.delete();
    events.delete();
    event_codes.delete();

    // PARTIAL STRIPE OF FOUR SECTORS IN TWO CHUNKS
    dirty = '0;
    for (int s = 0; s < 3; s++) dirty[1 * 16 + 4 + 5 * s] = 1'b1;
    dirty[(NDATA - 1) * 16 + 15] = 1'b1;
    for (int b = 0; b < SECT; b++)
      if (dirty[b])
        for (int w = 0; w < 64; w++) sdram[slot_address(6, b / 16, (b % 16) * 64 + w)] = {$urandom, $urandom};
    for (int i = 0; i < NDATA; i++)
      for (int w = 0; w < WORDS; w++)
        if (!dirty[i * 16 + w / 64]) sdram[slot_address(6, i, w)] = flash_word(device(105, i), longint'(105) * 1024 + w);
    command(2'd1, 105, 6, dirty);
    wait_done(7);
    check("partial stripe status", done_status[6] == 2'd0);
    check_stripe("partial stripe on flash", 105, 6, all_dirty);

    // DEVICE WRITE RETRIED FROM THE RING
    write_fail[device(106, 2)] = 2;
    command(2'd0, 106, 7, all_dirty);
    wait_done(8);
    check("write retry status", done_status[7] == 2'd0);
    check("write retries counted", write_retries == 2);
    check_stripe("write retry stripe on flash", 106, 7, all_dirty);

    // DEVICE LOST, stripes in flight finish degraded and the next stripe skips the device
    write_fail[device(107, 4)] = 3;
    done_base = device(107, 4);
    command(2'd0, 107, 8, all_dirty);
    command(2'd0, 108, 9, all_dirty);
    wait_done(10);
    command(2'd0, 109, 10, all_dirty);
    wait_done(11);
    check("device lost status", done_status[8] == 2'd3);
    check("device lost status of the stripe in flight", done_status[9] == 2'd3);
    check("device lost event", events.size() == 1 && event_codes[0] == 8'd3 && events[0] == 32'(done_base));
    check("device lost state", device_lost == (NDEV'(1) << done_base));
    check("stripe after device loss status", done_status[10] == 2'd0);
    check_degraded("degraded stripe rebuilds from P", 107, 8, done_base);
    check_degraded("stripe in flight rebuilds from P", 108, 9, done_base);
    check_degraded("next stripe rebuilds from P", 109, 10, done_base);

    // HOST READS OF WRITTEN SECTORS, last chunk and first chunk on both links
    flip_device = -1;
    begin
      int k, d, reads_before, lost_stripe, first_event;
      k = sector_on(101, 1'b0, 5);
      command(2'd2, 101, 1, '0, k, 1'b1);
      wait_done(12);
      check_read($sformatf("read stripe 101 sector %0d", k), 1, k, 1'b1, 2'd0, 1'b0);

      k = 15 + ((device(102, 0) == done_base) ? 16 : 0);
      command(2'd2, 102, 2, '0, k, 1'b0);
      wait_done(13);
      check_read($sformatf("read stripe 102 sector %0d", k), 2, k, 1'b0, 2'd0, 1'b0);

      // Corrected and uncorrectable ring words
      k = sector_on(103, 1'b0, 9);
      d = device(103, k / 16);
      flip_device = d;
      flip_word   = (k % 16) * 64 + 17;
      flip_mask   = 72'h1 << 40;
      command(2'd2, 103, 3, '0, k, 1'b0);
      wait_done(14);
      check_read("read with a corrected ring word", 3, k, 1'b0, 2'd0, 1'b0);

      flip_device = d;
      flip_mask   = 72'h3 << 40;
      command(2'd2, 103, 3, '0, k, 1'b1);
      wait_done(15);
      check("uncorrectable ring word marks its own word", host_status[17] && !host_status[16]);
      check("uncorrectable ring word leaves as zeros", host_data.size() == 64 && host_data[17] == '0);
      check_read("read with an uncorrectable ring word", 3, k, 1'b1, 2'd1, 1'b1, 1'b0);

      // Chunk read CRC failures, retried within the limit and beyond it
      k = sector_on(100, 1'b0, 3);
      d = device(100, k / 16);
      reads_before = read_count[d];
      read_fail[d] = 2;
      command(2'd2, 100, 0, '0, k, 1'b1);
      wait_done(16);
      check("failed chunk read retried twice", read_count[d] - reads_before == 3);
      check_read("read after two CRC failures", 0, k, 1'b1, 2'd0, 1'b0);

      // A read failing past the limit declares its device lost, and the sector is solved without it.
      reads_before = read_count[d];
      first_event  = events.size();
      read_fail[d] = 3;
      command(2'd2, 100, 0, '0, k, 1'b0);
      wait_done(17);
      check("failed chunk read stops at the retry limit", read_count[d] - reads_before == 3);
      check_read("read failing past the retry limit is solved", 0, k, 1'b0, 2'd0, 1'b0);
      check("read failing past the retry limit: DEVICE_LOST", events.size() == first_event + 1 &&
            event_codes[first_event] == 8'd3 && events[first_event] == 32'(d));
      check("read failing past the retry limit: lost state", device_lost == ((NDEV'(1) << done_base) | (NDEV'(1) << d)));
      @(negedge clk);
      lost_clear = NDEV'(1) << d;
      @(negedge clk);
      lost_clear = '0;
      repeat (3) @(negedge clk);
      check("device lost by reads handed back", device_lost == (NDEV'(1) << done_base));

      // Two devices declared lost at once, as a rebuild does with replaced devices that their channels
      // gave up. Each gets one DEVICE_LOST, the lower first, and device_event stays high until the
      // merge has taken the second, with the merge held for a while.
      begin
        int              first, second, t;
        bit              shown_while_held;
        logic [NDEV-1:0] declared;
        first  = (done_base == 1) ? 2 : 1;
        second = (done_base == 6) ? 7 : 6;
        declared = (NDEV'(1) << first) | (NDEV'(1) << second);
        first_event = events.size();
        events_held = 1'b1;
        @(negedge clk);
        lost_declare = declared;
        @(negedge clk);
        lost_declare = '0;
        repeat (40) @(negedge clk);
        shown_while_held = device_event;
        events_held = 1'b0;
        t = 0;
        while (events.size() < first_event + 2 && t < 400) begin
          @(negedge clk);
          t++;
        end
        repeat (2) @(negedge clk);
        check("declared devices lost", device_lost == ((NDEV'(1) << done_base) | declared));
        check("declared devices: one DEVICE_LOST each, lower first", events.size() == first_event + 2 &&
              event_codes[first_event] == 8'd3 && events[first_event] == 32'(first) &&
              event_codes[first_event + 1] == 8'd3 && events[first_event + 1] == 32'(second));
        check("device_event high while a DEVICE_LOST waits and low once both are taken",
              shown_while_held && !device_event);
        @(negedge clk);
        lost_clear = declared;
        @(negedge clk);
        lost_clear = '0;
        repeat (3) @(negedge clk);
        check("declared devices handed back", device_lost == (NDEV'(1) << done_base));
      end

      // Lost device: the sector is solved from P and the other data chunks, and Q is not read
      lost_stripe = 109;
      while (lost_stripe > 107 && sector_on(lost_stripe, 1'b1, 0) < 0) lost_stripe--;
      k = sector_on(lost_stripe, 1'b1, 12);
      d = device(lost_stripe, NDATA + 1);
      reads_before = read_count[done_base] + read_count[d];
      command(2'd2, lost_stripe, lost_stripe - 99, '0, k, 1'b1);
      wait_done(18);
      check("degraded read skips the lost device and Q", read_count[done_base] + read_count[d] == reads_before);
      check_read("degraded read on a lost device", lost_stripe - 99, k, 1'b1, 2'd0, 1'b0);

      flip_device = device(lost_stripe, NDATA);
      flip_word   = (k % 16) * 64 + 30;
      flip_mask   = 72'h3 << 8;
      command(2'd2, lost_stripe, lost_stripe - 99, '0, k, 1'b0);
      wait_done(19);
      check("degraded read with an uncorrectable P word marks every word", host_status[0] && host_status[30]);
      begin
        logic [71:0] set_bits;
        set_bits = '0;
        foreach (host_data[w]) set_bits |= host_data[w];
        check("degraded read with an uncorrectable P word leaves zeros", host_data.size() == 64 && set_bits == '0);
      end
      check_read("degraded read with an uncorrectable P word", lost_stripe - 99, k, 1'b0, 2'd1, 1'b1, 1'b0);

      // Sector beyond the stripe
      command(2'd2, 101, 1, '0, 16 * NDATA, 1'b0);
      wait_done(20);
      check_read("read beyond the stripe", 1, 0, 1'b0, 2'd2, 1'b1, 1'b0);
    end

    // HOST READS WHILE DEVICE WRITES ARE PENDING
    // Stripe 110 writes from one ring half and its write of device d fails twice. The first read takes
    // the other half and another device, so it runs while those writes are pending. The second read is
    // on device d in the half of stripe 110, so it must wait for the retries to finish with that half.
    begin
      int k, k2, d, accepted_busy, issued_busy, done_count;
      fill_slot(12);
      k  = sector_on(101, 1'b0, 11);
      d  = device(101, k / 16);
      k2 = 7;
      while (device(102, k2 / 16) == d || device(102, k2 / 16) == done_base) k2 += 16;
      write_fail[d] = 2;
      write_retries = 0;
      command(2'd0, 110, 12, all_dirty);
      command(2'd2, 102, 2, '0, k2, 1'b0);
      while (host_data.size() < 64) @(negedge clk);
      issued_busy = read_busy_writes;
      done_count  = done_status.size();
      check_read("read beside pending writes", 2, k2, 1'b0, 2'd0, 1'b0, 1'b1, -2);
      command(2'd2, 101, 1, '0, k, 1'b1);
      accepted_busy = busy_writes;
      wait_done(23);
      check("read beside pending writes issued while they run", issued_busy > 0 && done_count == 20);
      check("read beside pending writes done status", done_status[21] == 2'd0 && done_lost[21] == '0);
      check("read behind pending writes accepted while they run", accepted_busy > 0);
      check("pending stripe completes first", done_status[20] == 2'd0);
      check("pending write retried from its ring half", write_retries == 2);
      check_read("read behind pending writes", 1, k, 1'b1, 2'd0, 1'b0, 1'b1, 22);
      check_degraded("stripe written under the reads keeps its ring", 110, 12, done_base);
    end

    // SECOND LOST DEVICE, the sector is solved from Q
    begin
      int k, second, stripe;
      second = (done_base + 1) % NDEV;
      write_fail[second] = 3;
      command(2'd0, 112, 11, all_dirty);
      wait_done(24);
      check("second device lost", device_lost == ((NDEV'(1) << done_base) | (NDEV'(1) << second)));
      stripe = 100;
      while (stripe < 103 && (sector_on(stripe, 1'b1, 2) < 0 || device(stripe, NDATA + 1) == second)) stripe++;
      k = sector_on(stripe, 1'b1, 2);
      command(2'd2, stripe, stripe - 100, '0, k, 1'b1);
      wait_done(25);
      check("two lost devices, P or a data chunk among them", k >= 0 && device(stripe, NDATA + 1) != second);
      check_read("read with two devices lost", stripe - 100, k, 1'b1, 2'd0, 1'b0);
    end

    // STEERING UPSET IN THE RING PIPELINE, caught by its parity and retried
    begin
      int retries_before, mismatches_before;
      retries_before    = retries;
      mismatches_before = mismatches;
      fork
        command(2'd0, 113, 0, all_dirty);
        begin
          while (!(dut.cout.ring_read.valid && dut.cout.ring_read.kind == 2'd3)) @(negedge clk);
          repeat (20) @(negedge clk);
          dut.ring2.addr[3] = ~dut.ring2.addr[3];
        end
      join
      wait_done(26);
      check("steering upset counted as a mismatch", mismatches == mismatches_before + 1);
      check("steering upset causes one SDRAM retry", retries == retries_before + 1);
      check("steering upset stripe status ok", done_status[25] == 2'd0);
      check("steering upset never reaches flash", bad_codewords == 0);
    end

    // UPSET IN THE ONE-HOT WORD SELECT, caught as two sources and retried
    begin
      int retries_before;
      retries_before = retries;
      fork
        command(2'd0, 114, 1, all_dirty);
        begin
          while (!(dut.cout.ring_read.valid && dut.cout.ring_read.kind == 2'd3)) @(negedge clk);
          repeat (20) @(negedge clk);
          dut.source[0] = ~dut.source[0];
        end
      join
      wait_done(27);
      check("word select upset causes one SDRAM retry", retries == retries_before + 1);
      check("word select upset stripe status ok", done_status[26] == 2'd0);
    end

    // CHANNELS THAT DROP CH_READY
    // A fresh reset clears the lost devices. The command offer is registered, so a channel can drop
    // ch_ready under it, and the engine must then keep the command until the channel takes it.
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    ready_drops = 1'b1;
    begin
      int first, k, retries_before;
      first          = done_status.size();
      retries_before = write_retries;
      fill_slot(2);
      fill_slot(3);
      command(2'd0, 115, 2, all_dirty);
      command(2'd0, 116, 3, all_dirty);
      wait_done(first + 2);
      k = 5 * 16 + 3;
      command(2'd2, 116, 3, '0, k, 1'b1);
      wait_done(first + 3);
      check("ready drops, stripe status", done_status[first] == 2'd0 && done_status[first + 1] == 2'd0);
      check_stripe("ready drops, first stripe on flash", 115, 2, all_dirty);
      check_stripe("ready drops, second stripe on flash", 116, 3, all_dirty);
      check_read("ready drops, read", 3, k, 1'b1, 2'd0, 1'b0);
      check("ready drops, offers met channels without ch_ready", not_ready_offers > 0);
      check("ready drops, no write retry", write_retries == retries_before);
    end
    ready_drops = 1'b0;

    // SEVERAL LOST SECTORS IN ONE STRIPE
    // The first and last sector of the stripe, one more in chunk 0 and one with two bad words. The merge
    // takes nothing for a while, so the done report must wait with the first event on the port. The
    // stripe number puts the LBAs near the top of the 32-bit range.
    begin
      int              stripe, first, lost_sectors [$];
      logic [SECT-1:0] lost;
      logic [31:0]     waiting_arg;
      logic            waited_ok;
      stripe = (NDATA == 8) ? 33_000_001 : 29_000_001;
      lost_sectors = '{0, 15, 4 * 16 + 6, SECT - 1};
      lost = '0;
      foreach (lost_sectors[i]) begin
        lost[lost_sectors[i]] = 1'b1;
        bad_word[slot_address(4, lost_sectors[i] / 16, (lost_sectors[i] % 16) * 64 + 33)] = 1'b1;
      end
      bad_word[slot_address(4, 4, 6 * 64 + 50)] = 1'b1;
      fill_slot(4);
      events.delete();
      event_codes.delete();
      first       = done_status.size();
      events_held = 1'b1;
      command(2'd0, stripe, 4, all_dirty);
      while (!ev_valid) @(negedge clk);
      waiting_arg = ev_arg;
      waited_ok   = 1'b1;
      repeat (3000) begin
        @(negedge clk);
        waited_ok &= ev_valid && ev_arg == waiting_arg;
      end
      check("lost sectors: event waits for the merge", waited_ok && events.size() == 0);
      check("lost sectors: done report waits for the events", done_status.size() == first);
      events_held = 1'b0;
      wait_done(first + 1);
      check("lost sectors: status", done_status[first] == 2'd1);
      check("lost sectors: lost bitmap", done_lost[first] == lost);
      check("lost sectors: one event each, in LBA order", events.size() == lost_sectors.size());
      foreach (lost_sectors[i])
        check($sformatf("lost sectors: event %0d is SECTOR_LOST of LBA %0d", i, longint'(stripe) * SECT + lost_sectors[i]),
              i < events.size() && event_codes[i] == 8'd2 && events[i] == 32'(longint'(stripe) * SECT + lost_sectors[i]));
      check_stripe("lost sectors: the rest on flash", stripe, 4, all_dirty & ~lost);
      bad_word.delete();
    end
    check("events shown once and held unchanged until taken", event_faults == 0);

    // UPSETS IN SINGLE DATAPATH REGISTERS
    // One register of a site is flipped for a clock where the upset matters, and the stripe must still
    // reach flash exactly with a right report. +upset=n runs case n alone.
    if (!$value$plusargs("upset=%d", upset_only)) upset_only = 0;

    if (upset_only == 0 || upset_only == 1) upset_request("row address", 0, 120, 1);
    if (upset_only == 0 || upset_only == 2) upset_request("burst count", 1, 121, 2);
    if (upset_only == 0 || upset_only == 3) upset_ring_write("write enable", 0, 122, 3);
    if (upset_only == 0 || upset_only == 4) upset_ring_write("write address", 1, 123, 11);

    // A partial stripe whose old P word is read from the wrong ring address.
    if (upset_only == 0 || upset_only == 5) begin
      int first;
      dirty = '0;
      dirty[2 * 16 + 5] = 1'b1;
      for (int w = 0; w < 64; w++) sdram[slot_address(5, 2, 5 * 64 + w)] = {$urandom, $urandom};
      first = done_status.size();
      fork
        command(2'd1, 106, 5, dirty);
        begin
          do @(posedge clk); while (ring_rd_en == '0);
          repeat (100) @(posedge clk);
          #1 `SITE_READ_ADDR(4) = ~`SITE_READ_ADDR(4);
        end
      join
      wait_done(first + 1);
      check("upset in the ring read address: status", done_status[first] == 2'd0);
      check_stripe("upset in the ring read address: stripe on flash", 106, 5, dirty);
    end

    // A lost sector whose report register gains a second lost bit while its event waits.
    if (upset_only == 0 || upset_only == 6) begin
      int first;
      fill_slot(6);
      bad_word[slot_address(6, 2, 3 * 64 + 9)] = 1'b1;
      events.delete();
      event_codes.delete();
      first       = done_status.size();
      events_held = 1'b1;
      command(2'd0, 124, 6, all_dirty);
      while (!ev_valid) @(negedge clk);
      @(posedge clk);
      #1 `SITE_LOST(7) = ~`SITE_LOST(7);
      repeat (20) @(negedge clk);
      events_held = 1'b0;
      wait_done(first + 1);
      check("upset in the lost-sector report: status", done_status[first] == 2'd1);
      check("upset in the lost-sector report: lost bitmap", done_lost[first] == (SECT'(1) << (2 * 16 + 3)));
      check("upset in the lost-sector report: one SECTOR_LOST", events.size() == 1 &&
            events[0] == 32'(124 * SECT + 2 * 16 + 3));
      check_stripe("upset in the lost-sector report: the rest on flash", 124, 6, all_dirty & ~(SECT'(1) << (2 * 16 + 3)));
      bad_word.delete();
    end

    if (upset_only == 0 || upset_only == 7) begin
      fill_slot(7);
      upset_derived("full stripe", 2'd0, 125, 7, all_dirty);
      dirty = '0;
      dirty[1 * 16 + 4]       = 1'b1;
      dirty[5 * 16 + 15]      = 1'b1;
      dirty[(NDATA - 1) * 16] = 1'b1;
      fill_slot(8);
      upset_derived("partial stripe", 2'd1, 125, 8, dirty);
    end

    // SOLVES AND REBUILDS ON REFERENCE STRIPES
    // A fresh reset clears the lost devices. Replaced devices at or above the rebuild progress count as
    // lost, so each pattern is set without failing writes. Data chunks 3 and 6 of every stripe are the
    // ones lost.
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    check("reference stripes read", vectors_read);
    events.delete();
    event_codes.delete();
    begin
      int s, first, reads_before;
      s = 200;
      place_vector(0, s);
      rebuild_progress = '0;

      // READ_SECTOR, every pattern of lost members
      rebuild_devices = device_bit(s, 3);
      reads_before    = read_count[device(s, NDATA + 1)];
      read_vector("solve, one data chunk lost", 0, s, 3 * 16 + 5, 1'b0);
      check("solve from P leaves Q unread", read_count[device(s, NDATA + 1)] == reads_before);

      rebuild_devices = device_bit(s, 3) | device_bit(s, NDATA);
      read_vector("solve, data chunk and P lost", 0, s, 3 * 16 + 9, 1'b1);

      rebuild_devices = device_bit(s, 3) | device_bit(s, NDATA + 1);
      read_vector("solve, data chunk and Q lost", 0, s, 3 * 16 + 0, 1'b0);

      rebuild_devices = device_bit(s, 3) | device_bit(s, 6);
      read_vector("solve, two data chunks lost, first", 0, s, 3 * 16 + 15, 1'b1);
      read_vector("solve, two data chunks lost, second", 0, s, 6 * 16 + 2, 1'b0);

      rebuild_devices = device_bit(s, NDATA) | device_bit(s, NDATA + 1);
      read_vector("read, P and Q lost", 0, s, 6 * 16 + 7, 1'b1);

      rebuild_devices = device_bit(s, 3) | device_bit(s, 6) | device_bit(s, NDATA);
      read_vector("read, three members lost", 0, s, 3 * 16 + 1, 1'b0, 2'd2);

      rebuild_devices  = device_bit(s, 3);
      rebuild_progress = 25'(s + 1);
      reads_before     = read_count[device(s, 3)];
      read_vector("read below the rebuild progress", 0, s, 3 * 16 + 4, 1'b1);
      check("read below the rebuild progress takes the replaced device", read_count[device(s, 3)] == reads_before + 1);

      // REBUILD, every pattern of replaced members
      rebuild_vector("rebuild one data chunk", 1, 201, device_bit(201, 3));
      rebuild_vector("rebuild P", 2, 202, device_bit(202, NDATA));
      rebuild_vector("rebuild Q", 3, 203, device_bit(203, NDATA + 1));
      rebuild_vector("rebuild P and Q", 0, 204, device_bit(204, NDATA) | device_bit(204, NDATA + 1));
      rebuild_vector("rebuild data chunk and P", 1, 205, device_bit(205, 3) | device_bit(205, NDATA));
      rebuild_vector("rebuild data chunk and Q", 2, 206, device_bit(206, 6) | device_bit(206, NDATA + 1));
      rebuild_vector("rebuild two data chunks", 3, 207, device_bit(207, 3) | device_bit(207, 6));

      // An uncorrectable ring word fails the attempt, and the stripe is read again.
      first       = retries;
      flip_device = device(208, 0);
      flip_word   = 700;
      flip_mask   = 72'h3 << 20;
      rebuild_vector("rebuild after an uncorrectable ring word", 0, 208, device_bit(208, 6));
      check("rebuild retried once after an uncorrectable ring word", retries == first + 1);

      // A replaced device whose write fails past the limit is lost again.
      write_fail[device(209, 6)] = 3;
      rebuild_vector("replaced device lost again", 1, 209, device_bit(209, 6), 2'd3, 3);
      check("replaced device lost again: DEVICE_LOST", events.size() == 1 && event_codes[0] == 8'd3 &&
                                                       events[0] == 32'(device(209, 6)));
      check("replaced device lost again: lost state", device_lost == device_bit(209, 6));

      // With that device lost as well, another replaced data chunk is solved from P and Q.
      rebuild_vector("rebuild beside a lost device", 2, 209, device_bit(209, 3));

      // Three lost members: nothing is written and the replaced data chunks' sectors are reported lost.
      events.delete();
      event_codes.delete();
      first = done_status.size();
      rebuild_vector("rebuild with three members lost", 3, 209, device_bit(209, 3) | device_bit(209, NDATA), 2'd1, 0);
      check("three members lost: lost bitmap is data chunk 3", done_lost[first] == (SECT'(16'hFFFF) << 48));
      check("three members lost: one SECTOR_LOST per sector", events.size() == 16);
      for (int i = 0; i < 16 && i < events.size(); i++)
        check($sformatf("three members lost: event %0d LBA", i),
              event_codes[i] == 8'd2 && events[i] == 32'(209 * SECT + 3 * 16 + i));

      // The rebuild start hands the device back.
      @(negedge clk);
      lost_clear = device_bit(209, 6);
      @(negedge clk);
      lost_clear = '0;
      repeat (3) @(negedge clk);
      check("lost device handed back", device_lost == '0);
      rebuild_devices  = '0;
      rebuild_progress = '0;
    end

    // PARTIAL STRIPES WITH A DIRTY CHUNK ON A LOST DEVICE
    // Dirty sectors in chunks 3 and 6, and one in chunk 0, on reference stripes. The slots keep random
    // words in their clean sectors, which must not reach flash.
    begin
      logic [SECT-1:0] partial;
      int              s;
      partial = '0;
      partial[3 * 16 + 0] = 1'b1;
      partial[3 * 16 + 9] = 1'b1;
      partial[6 * 16 + 15] = 1'b1;
      partial[0 * 16 + 4] = 1'b1;
      s = 220;
      whole_vector("whole write, one data chunk lost", 0, s, 5, device_bit(s, 3), partial);
      whole_vector("whole write, data chunk and P lost", 1, s + 1, 6, device_bit(s + 1, 3) | device_bit(s + 1, NDATA),
                   partial);
      whole_vector("whole write, data chunk and Q lost", 2, s + 2, 7,
                   device_bit(s + 2, 6) | device_bit(s + 2, NDATA + 1), partial);
      whole_vector("whole write, two data chunks lost", 3, s + 3, 8, device_bit(s + 3, 3) | device_bit(s + 3, 6),
                   partial);
      whole_vector("whole write, a clean data chunk lost beside a dirty one", 0, s + 4, 9,
                   device_bit(s + 4, 3) | device_bit(s + 4, 5), partial);

      // A failed read of a member retries the whole attempt from flash.
      first_retries = retries;
      read_fail[device(s + 5, NDATA)] = 1;
      whole_vector("whole write after a failed member read", 1, s + 5, 10, device_bit(s + 5, 6), partial);
      check("whole write after a failed member read: one retry", retries == first_retries + 1);

    end

    // MORE THAN TWO MEMBERS LOST
    begin
      logic [SECT-1:0] partial, lost_only;
      int              s;
      partial = '0;
      partial[3 * 16 + 0] = 1'b1;
      partial[3 * 16 + 9] = 1'b1;
      partial[6 * 16 + 15] = 1'b1;
      partial[0 * 16 + 4] = 1'b1;
      lost_only = partial;
      lost_only[0 * 16 + 4] = 1'b0;
      for (int slot = 12; slot <= 16; slot++) fill_slot(slot);
      s = 230;
      beyond_vector("full stripe, two data chunks and Q lost", 0, s, 12,
                    device_bit(s, 3) | device_bit(s, 6) | device_bit(s, NDATA + 1), '1, 1'b1);
      beyond_vector("full stripe, three data chunks lost", 1, s + 1, 13,
                    device_bit(s + 1, 2) | device_bit(s + 1, 5) | device_bit(s + 1, NDATA - 1), '1, 1'b1);
      beyond_vector("partial stripe, two dirty chunks and Q lost", 2, s + 2, 14,
                    device_bit(s + 2, 3) | device_bit(s + 2, 6) | device_bit(s + 2, NDATA + 1), partial, 1'b0);
      beyond_vector("partial stripe, only lost chunks dirty", 3, s + 3, 15,
                    device_bit(s + 3, 3) | device_bit(s + 3, 6) | device_bit(s + 3, NDATA), lost_only, 1'b0);
      beyond_vector("partial stripe, a dirty chunk and both parities lost", 0, s + 4, 16,
                    device_bit(s + 4, 6) | device_bit(s + 4, NDATA) | device_bit(s + 4, NDATA + 1), partial, 1'b0);
    end

    // LOST DEVICES THROUGH A RESET
    // The first clock after a reset takes lost_kept, and no DEVICE_LOST is sent for it.
    begin
      int k, reads_before, events_before;
      place_vector(0, 240);
      k = 3 * 16 + 5;
      events_before = events.size();
      reads_before  = read_count[device(240, 3)];
      @(negedge clk);
      lost_kept = device_bit(240, 3) | device_bit(240, NDATA + 1);
      rst_n     = 1'b0;
      repeat (3) @(negedge clk);
      check("lost devices not valid in reset", !device_lost_valid && device_lost == '0);
      rst_n = 1'b1;
      repeat (3) @(negedge clk);
      check("lost devices taken back after the reset", device_lost_valid && device_lost == lost_kept);
      lost_kept = '0;
      repeat (3) @(negedge clk);
      check("lost devices taken in the first clock only", device_lost == (device_bit(240, 3) | device_bit(240, NDATA + 1)));
      read_vector("read of a kept lost device after the reset", 0, 240, k, 1'b1);
      check("kept lost device not read", read_count[device(240, 3)] == reads_before);
      check("no DEVICE_LOST for the kept devices", events.size() == events_before);
    end

    // DEVICE_LOST LOADED AS ANOTHER DEVICE IS DECLARED
    // A fresh reset clears the kept devices. Each pair is declared by a rebuild's lost_declare and by
    // retries that run out, in both orders, first with an empty event slot and then as the slot frees.
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    lost_meeting("declared, then retries out at the load", 2, 1'b0, 5, 1'b1, '0, 250, 0);
    lost_meeting("retries out, then declared at the load", 4, 1'b1, 1, 1'b0, '0, 251, 1);
    lost_meeting("held slot, retries out at the load", 6, 1'b0, 8, 1'b1, NDEV'(9), 252, 2);
    lost_meeting("held slot, declared at the load", 7, 1'b1, 9, 1'b0, NDEV'(6), 253, 3);

    check("P and Q results written to the rings", result_writes > 0);
    check("no result written in the clock before its device register changes", stale_targets == 0);
    check("accumulators read", accumulator_reads > 0);
    check("no accumulator read meets its write in flight", owner_collisions == 0);
    check("lost bitmap unchanged in the clock before each done report", moved_lost == 0);
    check("no done report while a SECTOR_LOST waits on the event port", done_before_event == 0);

    $display("stripe_engine_tb NDATA=%0d: %0d passed, %0d failed", NDATA, passed, failed);
    if (failed != 0) $fatal(1, "stripe_engine_tb failed");
    $finish;
  end

  // A hang counts as one more failure, so the count is printed either way.
  initial begin
    #100ms;
    $display("FAIL global timeout");
    $display("stripe_engine_tb NDATA=%0d: %0d passed, %0d failed", NDATA, passed, failed + 1);
    $fatal(1, "stripe_engine_tb: timeout");
  end

endmodule
