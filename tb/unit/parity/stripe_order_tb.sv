// Stripe engine results in command order while the older context waits on a device.
module stripe_order_tb #(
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
  logic                  device_lost_valid;
  logic [24:0]           rebuild_progress;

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

  // DEVICE WRITE LOG
  typedef struct {
    int     device;
    int     stripe;
    longint at;
    bit     failed;
  } write_t;

  write_t write_log [$];
  longint clock_count = 0;

  always @(negedge clk) clock_count++;

  // CHANNELS AND FLASH
  // The flash keeps data bytes; every ring word written must be a clean codeword.
  logic [63:0] flash [NDEV][longint];
  int          write_fail [NDEV];      // next writes that report a CRC error
  int          write_extra [NDEV];     // clocks added to every write of the device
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
      write_extra[d]    = 0;
      write_count[d]    = 0;
      read_fail[d]      = 0;
      read_count[d]     = 0;
      low_left          = 0;
      release_left      = 0;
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
          repeat (read ? $urandom_range(2000, 3000) : $urandom_range(14000, 18000) + write_extra[d]) @(negedge clk);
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
          if (!read) begin
            busy_writes--;
            write_log.push_back('{device: d, stripe: int'(sector / 16), at: clock_count, failed: ch_done_status[d] != 2'd0});
          end
          ch_done_valid[d] = 1'b1;
          if (ready_drops) release_left = $urandom_range(3, 8);
        end
      end
    end
  end


  // DONE QUEUE AND EVENTS
  // The event merge takes an event in the cycle it sees it, and only when it has room, so ev_ready is
  // raised at random while ev_valid is high, or held low while events_held is set. A taken event must
  // be gone in the next cycle, and a waiting one must not change.
  logic [1:0]      done_status [$];
  logic [SECT-1:0] done_lost [$];
  longint          done_at [$];
  logic [31:0]     events [$];
  logic [7:0]      event_codes [$];
  int              retries, mismatches, write_retries;
  logic            events_held, event_taken, event_waiting;
  logic [39:0]     event_shown;
  int              event_faults;

  initial begin
    ev_ready      = 1'b0;
    events_held   = 1'b0;
    event_taken   = 1'b0;
    event_waiting = 1'b0;
    event_faults  = 0;
  end

  always @(negedge clk) begin
    if (event_taken && ev_valid) event_faults++;
    if (event_waiting && ev_valid && {ev_code, ev_arg} != event_shown) event_faults++;
    ev_ready      = ev_valid && !events_held && $urandom_range(0, 2) == 0;
    event_taken   = ev_ready;
    event_waiting = ev_valid && !ev_ready;
    event_shown   = {ev_code, ev_arg};
    if (ev_ready) begin
      events.push_back(ev_arg);
      event_codes.push_back(ev_code);
    end
  end

  always @(negedge clk) begin
    if (se_done_valid) begin
      done_at.push_back(clock_count);
      done_status.push_back(se_done_status);
      done_lost.push_back(se_done_lost);
    end
    if (stat_stripe_retry) retries++;
    if (stat_mismatch) mismatches++;
    if (|stat_write_retry) write_retries += $countones(stat_write_retry);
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

  // Last device write of a stripe that reported success, or -1.
  function automatic longint last_write(input int stripe);
    longint at = -1;
    foreach (write_log[i]) if (write_log[i].stripe == stripe && !write_log[i].failed && write_log[i].at > at) at = write_log[i].at;
    return at;
  endfunction

  function automatic logic [NDEV-1:0] members(input int stripe, input logic [NDATA-1:0] chunks);
    logic [NDEV-1:0] m = '0;
    for (int i = 0; i < NDATA; i++) if (chunks[i]) m[device(stripe, i)] = 1'b1;
    m[device(stripe, NDATA)]     = 1'b1;
    m[device(stripe, NDATA + 1)] = 1'b1;
    return m;
  endfunction

  // FLUSH-1
  // The loader takes a command only after the one before it is loaded into its context, and an attempt
  // aborts only in the loader, so the older context can never be aborted while the younger runs.
  // The older context is held up by two failed writes on a slow data device instead, and the younger's
  // attempts abort on an uncorrectable SDRAM word meanwhile. The younger finishes its device writes
  // first, and its result must still come second.
  localparam int OLDER = 210, YOUNGER = 215;
  localparam int OLDER_SLOT = 0, YOUNGER_SLOT = 1;

  logic [SECT-1:0] older_dirty, younger_dirty, younger_lost;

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
    bad_codewords = 0;
    busy_writes   = 0;
    retries       = 0;
    mismatches    = 0;
    write_retries = 0;
    flip_device   = -1;
    fill_slot(OLDER_SLOT);
    fill_slot(YOUNGER_SLOT);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    older_dirty   = '0;
    older_dirty[1] = 1'b1;
    older_dirty[2] = 1'b1;
    younger_dirty = '0;
    younger_dirty[3] = 1'b1;
    younger_dirty[4] = 1'b1;
    younger_lost  = '0;
    younger_lost[4] = 1'b1;
    check("the two stripes share no device", (members(OLDER, 1) & members(YOUNGER, 1)) == '0);

    write_fail[device(OLDER, 0)]  = 2;
    write_extra[device(OLDER, 0)] = 20000;
    bad_word[slot_address(YOUNGER_SLOT, 0, 4 * 64 + 10)] = 1'b1;
    command(2'd1, OLDER, OLDER_SLOT, older_dirty);
    command(2'd1, YOUNGER, YOUNGER_SLOT, younger_dirty);
    wait_done(2);

    check("younger stripe written before the older one finished",
          last_write(YOUNGER) > 0 && last_write(OLDER) > last_write(YOUNGER));
    check("younger attempts aborted and loaded again", retries == 2);
    check("older writes retried from the ring half", write_retries == 2);
    check("two results", done_status.size() == 2);
    if (done_status.size() == 2) begin
      check("first result is the older stripe's", done_status[0] == 2'd0 && done_lost[0] == '0);
      check("first result after the older stripe's last write", done_at[0] > last_write(OLDER));
      check("second result is the younger stripe's", done_status[1] == 2'd1 && done_lost[1] == younger_lost);
      check("second result after the first", done_at[1] > done_at[0]);
    end
    check("SECTOR_LOST of the younger stripe", events.size() == 1 && event_codes[0] == 8'd2 &&
          events[0] == 32'(YOUNGER * SECT + 4));
    check_stripe("older stripe on flash", OLDER, OLDER_SLOT, older_dirty);
    check_stripe("younger stripe on flash without its lost sector", YOUNGER, YOUNGER_SLOT, younger_dirty & ~younger_lost);
    check("ring words written are clean codewords", bad_codewords == 0);
    check("no event changed while it waited", event_faults == 0);

    $display("stripe_order_tb NDATA=%0d: %0d passed, %0d failed", NDATA, passed, failed);
    if (failed != 0) $fatal(1, "stripe_order_tb failed");
    $finish;
  end

  // A hang counts as one more failure, so the count is printed either way.
  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("stripe_order_tb NDATA=%0d: %0d passed, %0d failed", NDATA, passed, failed + 1);
    $fatal(1, "stripe_order_tb time-out");
  end
endmodule
