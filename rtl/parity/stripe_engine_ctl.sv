// One copy of the stripe engine control: loader, ring-half writer and device state.
(* keep_hierarchy *)
module stripe_engine_ctl #(
  parameter int NDATA      = 8,
  parameter int STATE_BITS = 1,
  parameter int IN_BITS    = 1,
  parameter int OUT_BITS   = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STATE_BITS-1:0] state_other0,
  input  logic [STATE_BITS-1:0] state_other1,
  output logic [STATE_BITS-1:0] state_q,
  input  logic [IN_BITS-1:0]    control_in,
  output logic [OUT_BITS-1:0]   control_out
);

  import hr_pkg::*;

  localparam int NDEV    = NDATA + 2;
  localparam int SECT    = 16 * NDATA;

  `include "stripe_engine_types.svh"

  if ($bits(state_t) != STATE_BITS || $bits(control_in_t) != IN_BITS || $bits(control_out_t) != OUT_BITS)
  begin : width_check
    $error("stripe_engine_ctl: bundle widths do not match the parent");
  end

  // The voted state is kept as a net of its own. Synthesis otherwise folds the vote into the
  // next-state logic, which left 12 to 31 registers of the copies at nine LUT levels.
  (* keep *) state_t s;
  state_t       n, own;
  derived_t     derived, derived_next;
  control_in_t  in;
  control_out_t o;

  assign in          = control_in;
  assign control_out = o;
  assign state_q     = own;

  tmr_vote #(.WIDTH(STATE_BITS)) vote (.a(state_q), .b(state_other0), .c(state_other1), .y(s));

  // The reset clears every phase bit, and the default branch enters IDLE a clock later. The first
  // clock after a reset takes no command in IDLE either, because running is still low.
  function automatic logic in_phase(input phase_t phase);
    return (s.phase & phase) != '0;
  endfunction

  // ROTATION
  function automatic logic [3:0] device_of(input logic [3:0] base, input logic [4:0] member);
    logic [4:0] sum;
    sum = 5'(base) + member;
    return (sum >= 5'(NDEV)) ? 4'(sum - 5'(NDEV)) : sum[3:0];
  endfunction

  // Member mask (P, Q, then data chunks) rotated onto the devices: device d holds member d - base.
  // The base is one-hot, so each bit is an AND-OR of NDEV terms rather than a chain of compares.
  function automatic logic [NDEV-1:0] devices_of(input logic [NDEV-1:0] base_hot, input logic [NDEV-1:0] members);
    logic [NDEV-1:0] mask;
    mask = '0;
    for (int b = 0; b < NDEV; b++)
      for (int d = 0; d < NDEV; d++) mask[d] |= base_hot[b] && members[(d - b + NDEV) % NDEV];
    return mask;
  endfunction

  // Device mask turned into member order: member m is on device base + m.
  function automatic logic [NDEV-1:0] members_of(input logic [NDEV-1:0] base_hot, input logic [NDEV-1:0] devices);
    logic [NDEV-1:0] mask;
    mask = '0;
    for (int b = 0; b < NDEV; b++)
      for (int m = 0; m < NDEV; m++) mask[m] |= base_hot[b] && devices[(m + b) % NDEV];
    return mask;
  endfunction

  // Index of the lowest set bit, 0 for none. Each index bit is an OR of the bits that are lowest,
  // because the carry chain of x & -x left the solve constants and the event device over seven levels.
  function automatic logic [3:0] lowest(input logic [NDEV-1:0] mask);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < NDEV; i++)
      if (mask[i] && (mask & ((NDEV'(1) << i) - NDEV'(1))) == '0) index |= 4'(i);
    return index;
  endfunction

  // Bitmap RAM: one word per chunk for the loader, then one region per ring-half context.
  function automatic logic [4:0] context_address(input logic half, input logic [3:0] chunk);
    return (half ? 5'(2 * NDATA) : 5'(NDATA)) + 5'(chunk);
  endfunction

  // RING HALVES HELD BY A LOADED STRIPE
  // A device lost in the cycle of a handover can leave a pending bit behind, so lost devices are masked here.
  logic [1:0][NDEV-1:0] held;

  assign held[0] = {NDEV{s.ctx[0].valid}} & s.ctx[0].pending & ~s.dev_lost;
  assign held[1] = {NDEV{s.ctx[1].valid}} & s.ctx[1].pending & ~s.dev_lost;

  // NEXT STATE
  logic [3:0] data_dev, p_dev, q_dev;
  logic       finish;

  logic chunk_dirty;

  // A rebuild writes its results to the replaced devices, every other command to P and Q.
  assign chunk_dirty = s.chunks[int'(s.chunk) % NDATA];
  assign data_dev    = derived.data_dev;
  assign p_dev       = (s.op == 2'd3) ? s.p_dest : s.base;
  assign q_dev       = (s.op == 2'd3) ? s.q_dest : derived.q_dev;

  // SOLVE PLAN
  // Which accumulator each lost member leaves from, by what the lost devices hold in the stripe. With
  // one data chunk x lost, P holds it. With x and P lost, Q solves x and P is P' xor x. With x and Q
  // lost, P holds x and Q is rebuilt by the constant 2^x on P and the data. With two data chunks lost,
  // Q solves the first and P xor Q is the second. Three lost members cannot be solved.
  logic [NDATA-1:0] data_lost, data_rest;
  logic [3:0]       lost_count;

  assign data_lost = derived.lost_members[NDEV-1:2];
  assign data_rest = derived.lost_rest;

  always_comb begin
    lost_count = '0;
    for (int m = 0; m < NDEV; m++) lost_count += 4'(derived.lost_members[m]);
  end

  always_comb begin
    logic [4:0]      remainder;
    logic            degraded;
    logic [NDEV-1:0] taken, kept, want, want_write, want_half, live, first, event_first;
    logic [3:0]      event_device;
    logic            step_up, sector_taken;
    logic [15:0]     mark;
    pulse_t          pulse;

    n          = s;
    n.running  = 1'b1;
    n.coef_load = 1'b0;
    o          = '0;
    pulse      = '0;
    remainder  = 5'd0;
    degraded   = 1'b0;
    finish     = 1'b0;
    step_up    = 1'b0;
    mark       = s.mark;

    // RING READ PIPELINE
    // The read leaves through a register, so a ring word is on ring_rd_data three cycles after ring0 and
    // enters the engines one cycle later. The idle ring0 keeps its fields, so no field repeats the valid
    // bit and the netlist keeps them apart. Past ring0 only the valid and host bits stay here, and the
    // other fields follow in the datapath with a parity bit.
    n.ring0       = s.ring0;
    n.ring0.valid = 1'b0;
    derived_next.ring_valid  = {derived.ring_valid[2:0], s.ring0.valid};
    derived_next.ring_host   = {derived.ring_host[2:0], s.ring0.valid && s.ring0.host};

    // ENGINE RESULTS AND UNCORRECTABLE WORDS
    if (in.ring_bad) begin
      n.bad_attempt       = 1'b1;
      n.saw_uncorrectable = 1'b1;
    end
    if (in.result_mismatch || in.steer_bad) begin
      n.bad_attempt  = 1'b1;
      n.saw_mismatch = 1'b1;
    end
    if (in.result_valid && (in.result_in_bad || in.result_acc_bad)) begin
      n.bad_attempt       = 1'b1;
      n.saw_uncorrectable = 1'b1;
    end

    // REGISTERED LOOKUPS
    // They keep the rotation, the device lookup and the sector select off the phase logic, so each lags
    // its inputs by a cycle. A held bit of the loader's half only clears while the loader waits, so a
    // stale free flag errs on the side of waiting.
    derived_next.data_dev      = device_of(s.base, 5'd2 + 5'(s.chunk));
    derived_next.data_free     = !held[s.half][data_dev];
    derived_next.parity_free   = !held[s.half][p_dev] && !held[s.half][q_dev];
    derived_next.sector_dirty  = in.bitmap_dirty[s.sector];
    derived_next.q_dev         = device_of(s.base, 5'd1);
    derived_next.base_hot      = NDEV'(1) << s.base;
    derived_next.dirty_devices = devices_of(derived.base_hot, {s.chunks, 2'b00});

    // Devices lost for the loader's stripe: those declared lost and the replaced ones that the rebuild
    // has not reached, in device and in member order.
    derived_next.lost           = s.dev_lost | s.absent;
    derived_next.lost_members   = members_of(derived.base_hot, derived.lost);
    derived_next.target_members = s.whole ? derived.lost_members & ~NDEV'(3) : members_of(derived.base_hot, s.absent & ~s.dev_lost);
    derived_next.live           = devices_of(derived.base_hot, ~derived.lost_members);
    derived_next.live_no_q      = devices_of(derived.base_hot, ~derived.lost_members & ~NDEV'(2));
    derived_next.parity_devices = (NDEV'(1) << p_dev) | (NDEV'(1) << q_dev);
    derived_next.skip_chunk     = s.skip_chunks[int'(s.chunk) % NDATA];
    derived_next.lost_rest      = data_lost & (data_lost - NDATA'(1));

    // The solve takes a member's last word when the count reaches the end of a chunk (REBUILD) or a
    // sector. The count only moves by the word that SECTOR_SOLVE issues, so the compare is made a
    // clock ahead on the word before the last.
    derived_next.count_last = in_phase(SECTOR_SOLVE) && s.solve_left[0] &&
                   ((s.op == 2'd3) ? s.count[9:0] == 10'd1022 : s.count[5:0] == 6'd62);
    derived_next.lose_chunks    = s.chunks & data_lost;
    derived_next.lose_any       = !s.op[1] && lost_count > 4'd2 && (s.chunks & data_lost) != '0;

    // The ring write of a result takes its device from these registers. The devices change only in
    // LOAD, MODULO, RMW_GATE, REBUILD_START and CHECK, each long after the last result of a pass has
    // been written, and the unit testbench checks that no result is written in the clock before a
    // change reaches the port.
    derived_next.p_target = NDEV'(1) << p_dev;
    derived_next.q_target = NDEV'(1) << q_dev;

    // SDRAM stream strobes, registered to keep the chunk compare off the ring parity. A stripe written
    // whole starts P and Q with its chunk 0.
    derived_next.stream_load   = s.partial ? s.whole && s.chunk == 4'd0 : s.chunk == 4'(NDATA - 1);
    derived_next.stream_double = !s.partial && s.chunk != 4'(NDATA - 1);

    // The reads are seen done a clock late, and never in the first clock of RMW_READ, because a read is
    // only issued from an offer, which keeps its rd_issue bit until the channel takes it.
    derived_next.reads_done = in_phase(RMW_READ) && s.rd_issue == '0 && (s.dev_busy & s.dev_read) == '0;

    // The flag is exact in RMW_READ, where the members stay put, because it takes in the devices that
    // the completions mark lost in the same clock.
    derived_next.member_lost = (s.members & (derived.lost | s.dev_lost | derived.out_of_retries)) != '0;
    if ((s.members & derived.out_of_retries) != '0) n.replan = 1'b1;

    // The retry counts change at most once in a few cycles, and each is compared long after it changes.
    // An attempt that lost a member is always followed by one planned without it, even past the limit,
    // so the count may pass the limit and is compared with less-than.
    derived_next.attempt_left = s.retries < derived.retry_limit || s.replan;
    for (int d = 0; d < NDEV; d++) derived_next.retry_left[d] = s.retry[d] != derived.retry_limit;

    // INPUT REGISTERS
    // Completions, channel readiness and the retry limit are registered before any decision uses them,
    // so the channel and register paths end here. A device stays busy until its completion is handled.
    derived_next.ch_ready    = in.ch_ready;
    derived_next.retry_limit = in.retry_limit;
    derived_next.done        = in.ch_done_valid & s.dev_busy;
    derived_next.done_fail   = in.ch_done_fail;
    derived_next.read_failed = (in.ch_done_valid & s.dev_busy & s.dev_read & in.ch_done_fail) != '0;

    // A replaced device that its channel gave up is declared lost as if its retries had run out. The
    // pulse comes while the rebuild counts the device absent in every stripe, so no context holds it.
    // A stripe in the loader that has it among its members only gains the replan of a lost member.
    derived_next.out_of_retries = (in.ch_done_valid & s.dev_busy & in.ch_done_fail & ~derived.retry_left) | in.lost_declare;

    // DEVICE COMPLETIONS
    // Failed reads and writes share the device's count, and any transfer that ends well clears it. A
    // device with a write left in a ring half takes no read, so a read cannot clear the count between
    // the retries of a write.
    if (derived.read_failed) n.bad_attempt = 1'b1;

    for (int d = 0; d < NDEV; d++)
      if (derived.done[d]) begin
        n.dev_busy[d] = 1'b0;
        if (!derived.done_fail[d]) begin
          if (!s.dev_read[d]) n.ctx[s.dev_half[d]].pending[d] = 1'b0;
          n.retry[d] = 4'd0;
        end else if (derived.retry_left[d]) begin
          n.retry[d]                = s.retry[d] + 4'd1;
          pulse.stat_write_retry[d] = !s.dev_read[d];
        end
      end

    // A rebuild start hands its devices back, and the rebuild itself decides where they count as lost.
    // The first clock after a reset takes the lost devices kept through it.
    n.dev_lost = s.running ? s.dev_lost & ~in.lost_clear : in.lost_kept;

    for (int d = 0; d < NDEV; d++)
      if (derived.out_of_retries[d]) begin
        n.dev_lost[d] = 1'b1;
        for (int g = 0; g < 2; g++)
          if (s.ctx[g].valid && s.ctx[g].pending[d]) begin
            n.ctx[g].pending[d] = 1'b0;
            if (s.ctx[g].status == 2'd0) n.ctx[g].status = 2'd3;
          end
      end

    // DEVICE COMMANDS
    // One command at a time, lowest device first, so the channels share one sector bus. Writes go
    // oldest stripe first and take a device ahead of any read, so a read never lands in a ring half that
    // a pending write of that device still needs. The choice is registered as an offer, which is the
    // command valid, and it is held until the channel takes it. A new choice is made only while nothing
    // is offered. An offered device is idle, so none of its held bits can clear before the offer is taken.
    // The offer is withdrawn when the channel drops ch_ready, because the channel takes no command
    // without it. The offer reaches the channel two clocks after it is made. Its write and half flags
    // are formed in the first from the wants that chose it, and the command sector register outside
    // the copies follows them in the second. Offers are always a clock apart, so offer_set marks an
    // offer in its second clock.
    taken         = s.shown & in.ch_ready & in.ch_cmd_ready;
    for (int d = 0; d < NDEV; d++)
      if (taken[d]) begin
        n.dev_busy[d] = 1'b1;
        n.dev_read[d] = !s.offer_write;
        n.dev_half[d] = s.offer_half;
      end

    // The wants are registered, so the choice works on flags a clock old. A device taken since then is
    // masked by its busy bit, and no other want can fall while its device is idle, so a stale want only
    // comes late. The lowest wanting device is found with a carry chain rather than a priority chain.
    for (int d = 0; d < NDEV; d++) begin
      logic free, want_old, want_new, want_read;
      free          = !s.dev_busy[d] && derived.ch_ready[d];
      want_old      = free && held[s.oldest][d];
      want_new      = free && held[!s.oldest][d];
      want_read     = free && in_phase(RMW_READ) && s.rd_issue[d] && !held[s.half][d];
      want[d]       = want_old || want_new || want_read;
      want_write[d] = want_old || want_new;
      want_half[d]  = want_old ? s.oldest : want_new ? !s.oldest : s.half;
    end
    derived_next.want         = want;
    derived_next.want_write   = want_write;
    derived_next.want_half    = want_half;
    derived_next.choice_write = derived.want_write;
    derived_next.choice_half  = derived.want_half;
    live           = derived.want & ~s.dev_busy;
    first          = live & (~live + NDEV'(1));
    kept           = s.offer & in.ch_ready & ~taken;
    n.shown        = kept & {NDEV{s.offer_set}};
    n.offer_set    = s.offer != '0;
    n.offer        = (s.offer != '0) ? kept : first;
    if (s.offer != '0 && !s.offer_set) begin
      n.offer_write = (s.offer & derived.choice_write) != '0;
      n.offer_half  = (s.offer & derived.choice_half) != '0;
    end

    // DONE REPORT, in command order
    // The lost sectors of the oldest context are read from the bitmap RAM into the report register
    // before the done pulse; the loader leaves the RAM read port alone meanwhile. The report starts a
    // clock after the oldest context has no write left, which keeps the pending compare off the report.
    n.report_ready = !s.report && s.ctx[s.oldest].valid && held[s.oldest] == '0;
    if (!s.report) begin
      if (s.report_ready) begin
        n.report      = 1'b1;
        n.report_step = 4'd0;
      end
    end else begin
      o.report_lost = s.ctx[s.oldest].lost_any;
      if (s.ctx[s.oldest].lost_any && s.report_step < 4'(NDATA)) begin
        o.bitmap_rd_en = 1'b1;
      end
      o.report_capture = s.report_step >= 4'd3 && s.report_step < 4'(NDATA + 3);
      if (s.report_step != 4'(NDATA + 3)) n.report_step = s.report_step + 4'd1;
      if (s.report_step == 4'(NDATA + 2)) begin
        n.scanning   = s.ctx[s.oldest].lost_any;
        n.lost_index = 8'd0;
      end
      if (s.report_step == 4'(NDATA + 3) && !s.scanning && in.ev_ready) begin
        degraded              = (s.ctx[s.oldest].pending & s.dev_lost) != '0;
        pulse.done_valid       = 1'b1;
        pulse.done_status      = (s.ctx[s.oldest].status == 2'd0 && degraded) ? 2'd3 : s.ctx[s.oldest].status;
        n.ctx[s.oldest].valid = 1'b0;
        n.oldest              = !s.oldest;
        n.report              = 1'b0;
      end
    end

    // EVENTS, held until the event register takes them
    // The register is still full in the clock after it took the event, so a new event is loaded only
    // into an empty slot. A lost device goes ahead of the lost sectors, lowest device first.
    sector_taken = s.event_valid && s.event_sector && in.ev_ready;
    if (s.event_valid && in.ev_ready) n.event_valid = 1'b0;

    event_first  = s.event_pending & (~s.event_pending + NDEV'(1));
    event_device = lowest(s.event_pending);

    // The loaded device is cleared and newly lost devices are set in one expression, so a device
    // declared in the clock of a load keeps its bit.
    n.event_pending = (s.event_pending & ~(event_first & {NDEV{!s.event_valid}})) | derived.out_of_retries;

    if (!s.event_valid) begin
      if (s.event_pending != '0) begin
        n.event_valid  = 1'b1;
        n.event_sector = 1'b0;
        n.event_device = event_device;
      end else if (s.scanning && !s.lost_step && in.lost_bit) begin
        n.event_valid  = 1'b1;
        n.event_sector = 1'b1;
      end
    end

    // LOST SECTOR SCAN
    // Bit 0 of the report register shows the sector at lost_index. The register and the LBA turn in
    // the clock after a step, so a step is taken at most every other clock. A lost sector is passed
    // only once its event is taken, so its LBA stays on the event port until then. The last step
    // turns the register back to the order in which the cache manager reads it.
    n.lost_step = 1'b0;
    if (s.scanning && !s.lost_step && (!in.lost_bit || sector_taken)) begin
      n.lost_step  = 1'b1;
      n.lost_index = s.lost_index + 8'd1;
      if (s.lost_index == 8'(SECT - 1)) n.scanning = 1'b0;
    end

    // LOADER
    unique case (1'b1)
      in_phase(IDLE):
        n.chunk = 4'd0;

      // The dirty bitmap goes into the RAM a chunk per cycle while the command is held, then it is taken
      // in the cycle of the registered ready. The fields are loaded whether or not the command is still
      // valid, because IDLE uses none of them, and only the phase and the ring half wait for the valid.
      in_phase(LOAD): begin
        o.bitmap_wr_en = in.cmd_valid;
        n.chunk        = s.chunk + 4'd1;
        if (s.cmd_ready) begin
          n.op             = in.cmd_op;
          n.chunk          = in.cmd_sector[7:4];
          n.sector         = in.cmd_sector[3:0];
          n.link           = in.cmd_link;
          n.chunks         = in.cmd_chunks;
          n.lost_final_any = 1'b0;
          n.partial        = (in.cmd_op == 2'd1);
          n.whole          = 1'b0;
          n.fail           = 1'b0;
          n.retries        = 4'd0;
          n.base           = 4'd0;
          n.step           = 5'd0;
        end
      end

      // One quotient bit per cycle, most significant first. The stripe register outside the copies turns
      // left once per cycle here, so it holds the command's stripe again after the 28th.
      in_phase(MODULO): begin
        remainder = {s.base, in.stripe_bit};
        if (remainder >= 5'(NDEV)) remainder = remainder - 5'(NDEV);
        n.base = remainder[3:0];
        n.step = s.step + 5'd1;
        if (s.step == 5'd27) begin
          n.step  = 5'd0;
          n.phase = START;
        end
      end

      // The stripe register holds the command's stripe again, and its compare with the rebuild
      // progress is registered, so the replaced devices that count as lost for it are taken in the
      // second clock. The lost masks follow two clocks later, and the flags made from them a clock
      // after that.
      in_phase(START): begin
        n.step = s.step + 5'd1;
        if (s.step == 5'd1) n.absent = in.replacing & {NDEV{!in.stripe_below}};
        if (s.step == 5'd4) begin
          n.step = 5'd0;
          n.phase = (s.op == 2'd2) ? SECTOR_START : ATTEMPT;
        end
      end

      // FULL STRIPE, chunks NDATA-1 down to 0 from SDRAM
      // The free flag of the new chunk is known from the third cycle on.
      in_phase(FULL_WAIT):
        if (s.step != 5'd2)   n.step  = s.step + 5'd1;
        else if (derived.data_free) n.phase = FULL_REQUEST;

      in_phase(FULL_REQUEST): begin
        o.sd_req_valid = 1'b1;
        n.count        = 11'd0;
      end

      in_phase(FULL_STREAM): begin
        if (in.sd_rd_valid) begin
          o.stream.valid  = 1'b1;
          derived_next.ring_valid[3] = 1'b1;
          n.count = s.count + 11'd1;
          if (in.sd_rd_double) begin
            mark[s.count[9:6]] = 1'b1;
            n.lost_any          = 1'b1;
            n.bad_attempt       = 1'b1;
            n.saw_uncorrectable = 1'b1;
          end
        end
        n.mark = mark;
      end

      // The last word of a request has been streamed.
      in_phase(STREAM_END):
        if (s.mark != '0) begin
          n.sweep_op = OP_MARK;
          n.step     = 5'd0;
          n.phase    = SWEEP;
        end else begin
          n.phase = s.partial ? NEXT_SECTOR : NEXT_CHUNK;
        end

      // READ-MODIFY-WRITE
      // The dirty devices follow a chunk drop a clock late, so the first clock here only waits.
      in_phase(RMW_START):
        if (s.step == 5'd0) begin
          n.step = 5'd1;
        end else begin
          n.members  = derived.dirty_devices | ((s.chunks != '0) ? derived.parity_devices : '0);
          n.rd_issue = derived.dirty_devices & derived.lost;
          n.phase    = RMW_GATE;
        end

      // rd_issue holds the lost dirty-chunk devices for one cycle before it takes the reads.
      in_phase(RMW_GATE):
        if (s.members == '0) begin
          n.phase = HANDOVER;
        end else if (s.rd_issue != '0 && s.op == 2'd1) begin
          // A dirty chunk lies on a lost device, so its old data cannot be read. The lost data chunks are
          // solved into their rings by the rebuild steps, and the stripe is then written whole.
          n.rd_issue = '0;
          n.whole    = 1'b1;
          n.op       = 2'd3;
          n.phase    = ATTEMPT;
        end else if (s.rd_issue != '0) begin
          n.rd_issue = '0;
          n.fail     = 1'b1;
          n.phase    = HANDOVER;
        end else begin
          n.rd_issue = s.members & ~derived.lost;
          n.phase    = RMW_READ;
        end

      // A READ_SECTOR shares this phase, so a device takes its read only when no context has a write for it.
      // The solve constants follow the control's fields three clocks late, so a read or a rebuild keeps
      // loading them here, where the flash reads take far longer than that and no word is fed.
      in_phase(RMW_READ): begin
        n.coef_load = s.op[1];
        if (derived.reads_done) begin
          n.count = 11'd0;
          n.pass  = 1'b0;
          n.step  = 5'd0;
          n.solve_dev   = s.base;
          n.solve_fresh = 1'b1;
          if (s.op == 2'd3) begin
            n.phase      = s.bad_attempt ? SETTLE : SECTOR_SOLVE;
            n.solve_left = ~derived.lost_members;
          end else if (s.op != 2'd2) begin
            n.phase = s.bad_attempt ? SETTLE : RMW_PARITY;
          end else if (!s.bad_attempt) begin
            n.phase = s.solving ? SECTOR_SOLVE : SECTOR_SEND;
          end else if (derived.attempt_left) begin
            // A read that lost a member is planned again from START, whose clocks let the lost masks
            // follow.
            n.retries     = s.retries + 4'd1;
            n.bad_attempt = 1'b0;
            n.phase       = derived.member_lost ? START : RMW_GATE;
          end else begin
            n.fail  = 1'b1;
            n.phase = SECTOR_SEND;
          end
        end
      end

      // Old P, then old Q, over whole chunks.
      in_phase(RMW_PARITY): begin
        n.ring0 = '{valid: 1'b1, addr: s.count[9:0], from_ring: 1'b1, dev: s.pass ? q_dev : p_dev,
                    ring_write: 1'b0, load: !s.pass, p_take: !s.pass && !derived.lost[p_dev], q_double: 1'b0,
                    q_take: s.pass && !derived.lost[q_dev], kind: KIND_OLD, chunk: 4'd0,
                    host: 1'b0};
        n.count = s.count + 11'd1;
        if (s.count == 11'd1023) begin
          n.count  = 11'd0;
          n.pass   = 1'b1;
          n.chunk  = 4'd0;
          n.sector = 4'd0;
          n.step   = 5'd0;
          if (s.pass) n.phase = RMW_SCAN;
        end
      end

      // Read the chunk's bitmap word; a chunk with no dirty sector is skipped whole.
      // The bitmap word is read whether or not the chunk is skipped, which keeps the dirty test out of
      // the read enable.
      in_phase(RMW_SCAN): begin
        n.coef_load = s.whole;
        if (s.step == 5'd0) begin
          o.bitmap_rd_en = !s.report;
          if (!chunk_dirty && !s.whole) begin
            n.skip  = 1'b1;
            n.phase = NEXT_SECTOR;
          end else if (!s.report) begin
            n.step         = 5'd1;
          end
        end else begin
          o.bitmap_capture = (s.step == 5'd3);
          n.step           = s.step + 5'd1;
          if (s.step == 5'd3) n.phase = RMW_TEST;
        end
      end

      // The sector's dirty bit is registered in the first cycle and tested in the second.
      in_phase(RMW_TEST):
        if (s.step == 5'd4) begin
          n.step = 5'd5;
        end else if (in.bitmap_bad) begin
          n.fail  = 1'b1;
          n.phase = HANDOVER;
        end else if (s.whole) begin
          n.count = 11'd0;
          n.phase = derived.sector_dirty ? RMW_NEW_REQUEST : RMW_OLD;
        end else if (derived.sector_dirty) begin
          n.count = 11'd0;
          n.phase = RMW_OLD;
        end else begin
          n.phase = NEXT_SECTOR;
        end

      // The old words of a dirty sector, or in a stripe written whole the sector that stays.
      in_phase(RMW_OLD): begin
        n.ring0 = '{valid: 1'b1, addr: {s.sector, s.count[5:0]}, from_ring: 1'b1, dev: data_dev,
                    ring_write: 1'b0, load: derived.stream_load, p_take: 1'b1, q_double: 1'b0,
                    q_take: 1'b1, kind: KIND_OLD, chunk: s.chunk, host: 1'b0};
        n.count = s.count + 11'd1;
        if (s.count[5:0] == 6'd63) n.phase = s.whole ? NEXT_SECTOR : RMW_NEW_REQUEST;
      end

      // The request waits for the old words to leave the ring pipeline, so the word register has one source.
      in_phase(RMW_NEW_REQUEST): begin
        o.sd_req_valid = !s.ring0.valid && derived.ring_valid[2:0] == '0;
        n.count        = 11'd0;
      end

      in_phase(RMW_NEW_STREAM): begin
        if (in.sd_rd_valid) begin
          o.stream.valid  = 1'b1;
          derived_next.ring_valid[3] = 1'b1;
          n.count = s.count + 11'd1;
          if (in.sd_rd_double) begin
            mark[s.sector]      = 1'b1;
            n.lost_any          = 1'b1;
            n.bad_attempt       = 1'b1;
            n.saw_uncorrectable = 1'b1;
          end
        end
        n.mark = mark;
      end

      // P, then Q, from the accumulators into their rings.
      in_phase(DRAIN_WAIT):
        if (derived.parity_free) begin
          n.count = 11'd0;
          n.pass  = 1'b0;
          n.phase = DRAIN;
        end

      // A rebuild drains only the results that go to a replaced device.
      in_phase(DRAIN): begin
        n.ring0 = '{valid: s.pass ? s.drain_q : s.drain_p, addr: s.count[9:0], from_ring: 1'b0, dev: 4'd0,
                    ring_write: 1'b0, load: 1'b0, p_take: 1'b0, q_double: 1'b0, q_take: 1'b0, kind: KIND_DRAIN,
                    chunk: {1'b0, s.drain_xor && !s.pass, 1'b0, s.pass}, host: 1'b0};
        n.count = s.count + 11'd1;
        if (s.count == 11'd1023) begin
          n.count = 11'd0;
          n.pass  = 1'b1;
          n.step  = 5'd0;
          if (s.pass) n.phase = SETTLE;
        end
      end

      // Results of the last words reach the compare stage eight cycles after they leave the feed.
      in_phase(SETTLE): begin
        n.step = s.step + 5'd1;
        if (s.ring0.valid || derived.ring_valid != '0) n.step = 5'd0;
        if (s.step == 5'd12) n.phase = CHECK;
      end

      in_phase(CHECK): begin
        pulse.stat_mismatch      = s.saw_mismatch;
        pulse.stat_uncorrectable = s.saw_uncorrectable;
        n.chunk              = 4'd0;
        n.step               = 5'd0;
        if (!s.bad_attempt && s.whole && s.op == 2'd3) begin
          // The lost data chunks are in their rings. Every data chunk now goes into P and Q, a sector
          // at a time from SDRAM where it is dirty and from its ring where it is not, with the plain
          // constants 2^i. The members stay those that are not lost.
          n.op        = 2'd1;
          n.coef_kind = 2'd0;
          n.drain_p   = 1'b1;
          n.drain_q   = 1'b1;
          n.drain_xor = 1'b0;
          n.sector    = 4'd0;
          n.phase     = RMW_SCAN;
        end else if (!s.bad_attempt) begin
          n.phase = HANDOVER;
          if (s.op == 2'd3) n.members = s.absent & ~s.dev_lost;
        end else if (derived.attempt_left) begin
          pulse.stat_stripe_retry = 1'b1;
          n.retries           = s.retries + 4'd1;
          if (s.lost_any) begin
            n.sweep_op = OP_CLEAR;
            n.phase    = SWEEP;
          end else begin
            n.phase = ATTEMPT;
          end
        end else if (s.lost_any) begin
          // Sectors that stayed uncorrectable are dropped and the rest goes out as a partial stripe.
          n.lost_final_any = 1'b1;
          n.retries        = 4'd0;
          n.partial        = 1'b1;
          n.sweep_op       = OP_DROP;
          n.phase          = SWEEP;
        end else if (s.op == 2'd3 && !s.whole && derived.target_members[NDEV-1:2] != '0) begin
          // A stripe that could not be rebuilt reports the sectors of its replaced data chunks lost.
          n.skip_chunks    = derived.target_members[NDEV-1:2];
          n.lost_final_any = 1'b1;
          n.members        = '0;
          n.phase          = HANDOVER;
        end else begin
          n.fail  = 1'b1;
          n.phase = HANDOVER;
        end
      end

      // BITMAP WORD UPDATES, read, wait, capture, write back, settle, one chunk at a time
    // The read and the write each pass a register on their way to the RAM.
      in_phase(SWEEP):
        if (s.step == 5'd0) begin
          if (!s.report) begin
            o.bitmap_rd_en = 1'b1;
            n.step         = 5'd1;
          end
        end else if (s.step < 5'd4) begin
          o.bitmap_capture = (s.step == 5'd3);
          n.step           = s.step + 5'd1;
        end else if (s.step == 5'd4) begin
          o.bitmap_wr_en = !in.bitmap_bad;
          n.step         = 5'd5;
        end else begin
          // This cycle lets the registered write land before the next read reaches the RAM. A mark
          // is cleared here even when the sweep fails, so every attempt starts with none.
          n.step = 5'd0;
          n.mark = '0;
          if (s.sweep_op == OP_DROP)
            for (int c = 0; c < NDATA; c++)
              if (s.chunk == 4'(c)) n.chunks[c] = in.bitmap_left;
          if (in.bitmap_bad) begin
            n.fail  = 1'b1;
            n.phase = HANDOVER;
            if (s.sweep_op == OP_COPY) finish = 1'b1;
          end else if (s.sweep_op == OP_MARK) begin
            n.phase = s.partial ? NEXT_SECTOR : NEXT_CHUNK;
          end else if (s.chunk != 4'(NDATA - 1)) begin
            n.chunk = s.chunk + 4'd1;
          end else if (s.sweep_op == OP_COPY) begin
            finish = 1'b1;
          end else if (s.sweep_op == OP_LOSE) begin
            n.chunk    = 4'd0;
            n.sweep_op = OP_DROP;
          end else begin
            n.phase = (s.sweep_op == OP_DROP) ? START : ATTEMPT;
          end
        end

      // STEPS BETWEEN SECTORS, CHUNKS AND ATTEMPTS
      // Each takes a clock of its own, because the sector and chunk compares behind a choice made in the
      // same clock put the phase register over its logic depth.
      in_phase(NEXT_SECTOR): begin
        n.step = 5'd0;
        n.skip = 1'b0;
        if (s.sector == 4'd15 || s.skip) begin
          n.sector = 4'd0;
          n.chunk  = s.chunk + 4'd1;
          n.phase  = (s.chunk == 4'(NDATA - 1)) ? DRAIN_WAIT : RMW_SCAN;
        end else begin
          n.sector = s.sector + 4'd1;
          n.phase  = RMW_SCAN;
        end
      end

      in_phase(NEXT_CHUNK):
        if (s.chunk == 4'd0) begin
          n.phase = DRAIN_WAIT;
        end else begin
          n.chunk = s.chunk - 4'd1;
          n.step  = 5'd0;
          n.phase = FULL_WAIT;
        end

      // A read-modify-write is the partial stripe, also when sectors were dropped from a full one.
      // With more than two members lost, the dirty sectors of the lost data chunks cannot be
      // recovered from any write, so they are reported lost and the rest of the stripe is written.
      // One sweep marks them as lost in this attempt (OP_LOSE writes like OP_MARK) and a drop sweep
      // takes them out of the dirty words and the chunks. A drop ends in START, which forms the
      // registered flags again before the next attempt.
      in_phase(ATTEMPT): begin
        n.lost_any          = 1'b0;
        n.replan            = 1'b0;
        n.bad_attempt       = 1'b0;
        n.saw_mismatch      = 1'b0;
        n.saw_uncorrectable = 1'b0;
        n.chunk             = 4'(NDATA - 1);
        n.step              = 5'd0;
        n.drain_p           = 1'b1;
        n.drain_q           = 1'b1;
        n.drain_xor         = 1'b0;
        n.skip_chunks       = '0;
        if (derived.lose_any) begin
          n.skip_chunks    = derived.lose_chunks;
          n.lost_final_any = 1'b1;
          n.chunk          = 4'd0;
          n.sweep_op       = OP_LOSE;
          n.phase          = SWEEP;
        end else if (s.op == 2'd3) begin
          n.phase = REBUILD_START;
        end else if (s.partial) begin
          n.phase = RMW_START;
        end else begin
          n.members = '1;
          n.phase   = FULL_WAIT;
        end
      end

      // REBUILD OF THE REPLACED DEVICES' CHUNKS
      // The plan is made over three steps from the lost members: solve constants, the members that
      // leave from each accumulator, then their devices and the reads. Every member that is not lost is
      // read. A stripe with three lost members, or a rebuild that fails RETRY_LIMIT attempts, writes
      // nothing, and the sectors of its replaced data chunks are reported lost.
      in_phase(REBUILD_START): begin
        n.step = s.step + 5'd1;
        if (s.step == 5'd0) begin
          n.coef_first  = lowest(NDEV'(data_lost));
          n.coef_second = lowest(NDEV'(data_rest));
          n.coef_kind   = (data_rest != '0) ? 2'd3 : (data_lost == '0) ? 2'd0 :
                          derived.lost_members[0] ? 2'd1 : derived.lost_members[1] ? 2'd2 : 2'd0;
          n.unsolvable  = lost_count > 4'd2;
        end else if (s.step == 5'd1) begin
          case (s.coef_kind)
            2'd1: {n.p_member, n.q_member, n.drain_xor} = {4'd0, s.coef_first + 4'd2, 1'b1};
            2'd2: {n.p_member, n.q_member, n.drain_xor} = {s.coef_first + 4'd2, 4'd1, 1'b0};
            2'd3: {n.p_member, n.q_member, n.drain_xor} = {s.coef_second + 4'd2, s.coef_first + 4'd2, 1'b1};
            default: {n.p_member, n.q_member, n.drain_xor} = {(data_lost != '0) ? s.coef_first + 4'd2 : 4'd0,
                                                             4'd1, 1'b0};
          endcase
        end else if (s.step == 5'd2) begin
          n.p_dest   = device_of(s.base, 5'(s.p_member));
          n.q_dest   = device_of(s.base, 5'(s.q_member));
          n.drain_p  = derived.target_members[s.p_member];
          n.drain_q  = derived.target_members[s.q_member];
          n.members  = derived.live;
          n.solve_q  = 1'b1;
          n.rd_issue = '0;
        end else begin
          n.step = 5'd0;
          if (s.unsolvable && !s.whole && derived.target_members[NDEV-1:2] != '0) begin
            n.skip_chunks    = derived.target_members[NDEV-1:2];
            n.lost_final_any = 1'b1;
            n.members        = '0;
            n.phase          = HANDOVER;
          end else if (s.unsolvable) begin
            n.fail  = 1'b1;
            n.phase = HANDOVER;
          end else if (derived.target_members == '0) begin
            n.members = '0;
            n.phase   = HANDOVER;
          end else begin
            n.phase = RMW_GATE;
          end
        end
      end

      // HOST READ OF ONE SECTOR
      // The chunk is read whole into the ring half of this command. On a lost device the sector is solved
      // from the members that are not lost, by the same plan as a rebuild, except that Q is left out of
      // a solve from P. A sector of a stripe with three lost members, or beyond the stripe, still sends
      // 64 words, as zeros marked lost, because the link has reserved room for them. The devices to read
      // are built in members (the chunk's device, or every member the solve reads), and RMW_GATE turns
      // them into reads, as it does for a read-modify-write. The check lands in bad_attempt a cycle
      // before fail, because fail feeds the context status in the same cycle.
      in_phase(SECTOR_START):
        if (s.step == 5'd0) begin
          n.bad_attempt       = 1'b0;
          n.replan            = 1'b0;
          n.saw_uncorrectable = 1'b0;
          n.saw_mismatch      = 1'b0;
          n.retries           = 4'd0;
          n.count             = 11'd0;
          n.members           = NDEV'(1) << data_dev;
          n.coef_first        = lowest(NDEV'(data_lost));
          n.coef_second       = lowest(NDEV'(data_rest));
          n.coef_kind         = (data_rest != '0) ? 2'd3 : (data_lost == '0) ? 2'd0 :
                                derived.lost_members[0] ? 2'd1 : derived.lost_members[1] ? 2'd2 : 2'd0;
          n.unsolvable        = lost_count > 4'd2;
          n.step              = 5'd1;
        end else if (s.step == 5'd1) begin
          n.solving   = (s.members & derived.lost) != '0;
          case (s.coef_kind)
            2'd1: {n.q_member, n.drain_xor} = {s.coef_first + 4'd2, 1'b1};
            2'd3: {n.q_member, n.drain_xor} = {s.coef_first + 4'd2, 1'b1};
            default: {n.q_member, n.drain_xor} = {4'd1, 1'b0};
          endcase
          n.step = 5'd2;
        end else if (s.step == 5'd2) begin
          n.solve_q     = s.coef_kind != 2'd0;
          n.out_q       = s.q_member == s.chunk + 4'd2;
          n.solve_left  = ~derived.lost_members & ~((s.coef_kind == 2'd0) ? NDEV'(2) : '0);
          n.bad_attempt = s.chunk >= 4'(NDATA) || (s.solving && s.unsolvable);
          if (s.solving) n.members = (s.coef_kind == 2'd0) ? derived.live_no_q : derived.live;
          n.step        = 5'd3;
        end else if (s.bad_attempt) begin
          n.fail  = 1'b1;
          n.phase = SECTOR_SEND;
        end else begin
          n.phase = RMW_GATE;
        end

      in_phase(SECTOR_SEND): begin
        n.ring0 = '{valid: 1'b1, addr: {s.sector, s.count[5:0]}, from_ring: 1'b1, dev: data_dev,
                    ring_write: 1'b0, load: 1'b0, p_take: 1'b0, q_double: 1'b0, q_take: 1'b0,
                    kind: KIND_OLD, chunk: s.chunk, host: 1'b1};
        n.count = s.count + 11'd1;
        if (s.count[5:0] == 6'd63) begin
          n.step  = 5'd0;
          n.pass  = 1'b1;
          n.phase = SECTOR_END;
        end
      end

      // One member per step in member order, the sector of a READ or the whole chunk of a REBUILD. Q
      // never enters P. The chunk field names the member for its solve constant: 14 for P, 15 for Q.
      in_phase(SECTOR_SOLVE): begin
        if (s.solve_left[0]) begin
          n.ring0 = '{valid: 1'b1, addr: (s.op == 2'd3) ? s.count[9:0] : {s.sector, s.count[5:0]}, from_ring: 1'b1,
                      dev: s.solve_dev, ring_write: 1'b0, load: s.solve_fresh, p_take: s.step != 5'd1,
                      q_double: 1'b0, q_take: s.solve_q, kind: KIND_OLD,
                      chunk: (s.step == 5'd0) ? 4'd14 : (s.step == 5'd1) ? 4'd15 : 4'(s.step - 5'd2), host: 1'b0};
          n.count = s.count + 11'd1;
        end
        step_up = !s.solve_left[0] || derived.count_last;
        if (step_up) begin
          n.step       = s.step + 5'd1;
          n.solve_left = s.solve_left >> 1;
          n.solve_dev  = (s.solve_dev == 4'(NDEV - 1)) ? 4'd0 : s.solve_dev + 4'd1;
          if (s.solve_left[0]) n.solve_fresh = 1'b0;
        end
        if (step_up && s.step == 5'(NDEV - 1)) begin
          n.step  = 5'd0;
          n.pass  = 1'b0;
          n.count = 11'd0;
          n.phase = (s.op == 2'd3) ? DRAIN_WAIT : SECTOR_END;
        end
      end

      // The solved words leave the P accumulators toward the host read port.
      in_phase(SECTOR_DRAIN): begin
        n.ring0 = '{valid: 1'b1, addr: {s.sector, s.count[5:0]}, from_ring: 1'b0, dev: 4'd0, ring_write: 1'b0,
                    load: 1'b0, p_take: 1'b0, q_double: 1'b0, q_take: 1'b0, kind: KIND_DRAIN,
                    chunk: {1'b0, s.drain_xor && !s.out_q, 1'b1, s.out_q}, host: 1'b0};
        n.count = s.count + 11'd1;
        if (s.count[5:0] == 6'd63) begin
          n.step  = 5'd0;
          n.pass  = 1'b1;
          n.phase = SECTOR_END;
        end
      end

      // Engine results and their flags reach the control ten cycles after ring0, so the count waits for
      // the pipeline. The solve waits here too, so every flag of its inputs is known before the drain.
      in_phase(SECTOR_END): begin
        n.step = s.step + 5'd1;
        if (s.ring0.valid || derived.ring_valid != '0) n.step = 5'd0;
        if (s.step == 5'd9) begin
          n.count = 11'd0;
          if (!s.pass) begin
            n.phase = SECTOR_DRAIN;
          end else begin
            n.members = '0;
            n.phase   = HANDOVER;
          end
        end
      end

      // Lost sectors are copied to the context's region of the bitmap RAM before the context is loaded.
      in_phase(HANDOVER):
        if (!s.ctx[s.half].valid) begin
          if (!s.fail && s.lost_final_any) begin
            n.chunk    = 4'd0;
            n.step     = 5'd0;
            n.sweep_op = OP_COPY;
            n.phase    = SWEEP;
          end else begin
            finish = 1'b1;
          end
        end

      default: n.phase = IDLE;
    endcase

    // A read taken by its channel leaves rd_issue after the loader's choices, so the late ch_cmd_ready
    // passes one gate. The loader only sets rd_issue outside RMW_READ, where no read is offered.
    n.rd_issue = n.rd_issue & ~(taken & {NDEV{!s.offer_write}});

    // CONTEXT LOAD
    // The context is loaded a clock after the loader finishes, from fields that IDLE leaves alone, so the
    // finish choice stays off the context registers. A failed stripe has fail set by then.
    n.context_load = finish;
    if (finish) n.phase = IDLE;
    if (s.context_load) begin
      n.ctx[s.half].valid    = 1'b1;
      n.ctx[s.half].status   = s.fail ? 2'd2 :
                               (s.lost_final_any || (s.op == 2'd2 && (s.saw_uncorrectable || s.saw_mismatch))) ? 2'd1 : 2'd0;
      n.ctx[s.half].lost_any = s.lost_final_any && !s.fail;
      n.ctx[s.half].pending  = s.fail ? '0 : s.members & ~s.dev_lost & ((s.op == 2'd3) ? '1 : ~derived.lost);
    end

    // LATE INPUTS
    // Handshakes from other units change the phase here, after every other choice. None of the
    // choices above acts in these phases, so a handshake only clears its own phase bit and sets the
    // next one, and no other phase bit waits for it.
    n.cmd_ready = in_phase(LOAD) && s.chunk == 4'(NDATA - 2) && in.cmd_valid;

    if (in_phase(IDLE) && in.cmd_valid && s.running) n.phase = phase_t'(n.phase & ~IDLE | LOAD);
    if (in_phase(LOAD) && !in.cmd_valid)             n.phase = phase_t'(n.phase & ~LOAD | IDLE);
    if (in_phase(LOAD) && in.cmd_valid && s.cmd_ready) begin
      n.half      = s.next_half;
      n.next_half = !s.next_half;
      n.phase     = phase_t'(n.phase & ~LOAD | MODULO);
    end

    if (in_phase(FULL_REQUEST) && in.sd_req_ready)
      n.phase = phase_t'(n.phase & ~FULL_REQUEST | FULL_STREAM);
    if (in_phase(RMW_NEW_REQUEST) && in.sd_req_ready)
      n.phase = phase_t'(n.phase & ~RMW_NEW_REQUEST | RMW_NEW_STREAM);
    if (in_phase(FULL_STREAM) && in.sd_rd_done)
      n.phase = phase_t'(n.phase & ~FULL_STREAM | STREAM_END);
    if (in_phase(RMW_NEW_STREAM) && in.sd_rd_done)
      n.phase = phase_t'(n.phase & ~RMW_NEW_STREAM | STREAM_END);
    n.pulse = pulse;

    // DATAPATH STEERING
    // Fields that come with a valid or an enable are driven in every phase.
    o.partial        = s.partial;
    o.sector         = s.sector;
    o.stream         = '{valid: o.stream.valid, addr: s.partial ? {s.sector, s.count[5:0]} : s.count[9:0],
                         from_ring: 1'b0, dev: derived.data_dev, ring_write: 1'b1,
                         load: derived.stream_load, p_take: 1'b1, q_double: derived.stream_double, q_take: 1'b1,
                         kind: s.partial ? KIND_NEW : KIND_FULL, chunk: s.chunk, host: 1'b0};
    o.bitmap_rd_addr = s.report ? context_address(s.oldest, s.report_step) : 5'(s.chunk);
    o.bitmap_wr_addr = (in_phase(SWEEP) && s.sweep_op == OP_COPY) ? context_address(s.half, s.chunk)
                                                                       : 5'(s.chunk);
    o.bitmap_op      = in_phase(LOAD) ? OP_LOAD : s.sweep_op;
    o.bitmap_full    = (in.cmd_op == 2'd0);
    o.bitmap_mark    = (s.sweep_op == OP_COPY || s.sweep_op == OP_LOSE) ? {16{derived.skip_chunk}} : s.mark;
    o.bitmap_chunk   = s.chunk;
    o.dev_lost       = s.dev_lost;
    o.lost_valid     = s.running;
    o.device_event   = s.event_pending != '0 || (s.event_valid && !s.event_sector);
    o.ring_read      = s.ring0;
    o.source_valid   = derived.ring_valid[1];
    o.feed_valid     = derived.ring_valid[3];
    o.feed_host      = derived.ring_host[3];
    o.half           = s.half;
    o.p_target       = derived.p_target;
    o.q_target       = derived.q_target;
    o.coef_load      = s.coef_load;
    o.coef_kind      = s.coef_kind;
    o.coef_first     = s.coef_first;
    o.coef_second    = s.coef_second;
    o.read_fail      = s.fail;
    o.read_lost      = s.saw_uncorrectable || s.saw_mismatch;
    o.read_link      = s.link;
    o.stripe_load    = s.cmd_ready;           // cmd_ready is only ever set into LOAD
    o.stripe_rotate  = in_phase(MODULO);
    o.context_load   = s.context_load;
    o.report_half    = s.oldest;
    o.lost_scan      = s.scanning;
    o.lost_step      = s.lost_step;

    // PORTS TO OTHER UNITS
    // Each is a state field, so the voters lie close to the port.
    o.cmd_ready          = s.cmd_ready;
    o.done_valid         = s.pulse.done_valid;
    o.done_status        = s.pulse.done_status;
    o.event_valid        = s.event_valid;
    o.event_sector       = s.event_sector;
    o.event_device       = s.event_device;
    o.stat_stripe_retry  = s.pulse.stat_stripe_retry;
    o.stat_mismatch      = s.pulse.stat_mismatch;
    o.stat_uncorrectable = s.pulse.stat_uncorrectable;
    o.stat_stripe_done   = s.pulse.done_valid;
    o.stat_write_retry   = s.pulse.stat_write_retry;
    o.ch_cmd_valid       = s.shown;
    o.ch_cmd_read        = !s.offer_write;
    o.ch_cmd_half        = s.offer_half;
  end

  // The derived registers are left out of state_q. Each is formed again every clock from the voted
  // state and the inputs, so an upset in one copy is outvoted until it clears. derived_next has no
  // default and no hold, so every field must be assigned on every path.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      own     <= '0;
      derived <= '0;
    end else begin
      own     <= n;
      derived <= derived_next;
    end

endmodule
