// One copy of the register block control: arbiter, setting strobes, event and log pointers, counter sequencer.
(* keep_hierarchy *)
module regs_ctl #(
  parameter int NCOUNTERS = 32,
  parameter int SW        = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [SW-1:0] state_other0,
  input  logic [SW-1:0] state_other1,
  output logic [SW-1:0] state_q,

  // LINK REQUESTS
  input  logic [1:0]        req_valid,
  input  logic              req_write,         // captured request, held until the next take
  input  logic [9:0]        req_word,          // valid, page, word number of its address
  input  logic [4:0]        req_wdata,         // DOMAIN_RESET bits of the captured write
  output logic [1:0]        req_ready,
  output logic              req_executing,     // the captured request is decoded now
  output logic [1:0]        resp_valid,
  output logic              resp_counter,      // answer from the counter sum
  output logic              resp_log,          // answer from the captured log field

  // EVENTS
  input  logic              event_valid,
  input  logic [1:0]        event_links,
  input  logic              event_logged,      // the event goes to the log as well
  output logic              event_ready,
  input  logic [1:0]        ev_ready,
  output logic [1:0]        ev_valid,
  output logic [1:0]        ev_load,           // load the output word from the oldest slot
  output logic [1:0][1:0]   ev_read_slot,
  output logic [1:0]        ev_push,
  output logic [1:0][1:0]   ev_push_slot,

  // ERROR LOG
  output logic              log_push,
  output logic              log_read,          // read the oldest entry
  output logic              log_capture,       // its decoded word is on the RAM output
  output logic [8:0]        log_head,
  output logic [8:0]        log_tail,
  output logic              log_full,
  output logic              log_overflow,

  // COUNTERS
  output logic              count_phase,       // 0: read and capture count_scan, 1: write the word before it
  output logic [5:0]        count_scan,
  output logic [5:0]        count_scan_next,
  output logic              count_fresh,       // the word summed now is replaced, not added to

  // SETTINGS, written from the captured request data
  output logic              write_control,
  output logic              write_age_limit,
  output logic              write_retry_limit,
  output logic              write_device,
  output logic              write_rebuild_end,
  output logic              write_cfg_addr,
  output logic              write_cfg_op,
  output logic              rebuild_request,   // pulse of a DEVICE_REPLACE write
  input  logic              rebuild_running,
  output logic [4:0]        domain_reset,
  input  logic              cfg_busy,
  output logic              cfg_start
);

  localparam int NWORDS = NCOUNTERS / 2;

  // REGISTER WORDS
  // Pages 0, 1 and 2 are addresses 0x000, 0x100 and 0x200, page 3 holds the counters from 0x400.
  localparam logic [9:0] WORD_CONTROL      = {1'b1, 2'd0, 7'd2};
  localparam logic [9:0] WORD_AGE_LIMIT    = {1'b1, 2'd0, 7'd3};
  localparam logic [9:0] WORD_RETRY_LIMIT  = {1'b1, 2'd0, 7'd4};
  localparam logic [9:0] WORD_DEVICE       = {1'b1, 2'd0, 7'd5};
  localparam logic [9:0] WORD_DOMAIN_RESET = {1'b1, 2'd0, 7'd8};
  localparam logic [9:0] WORD_REBUILD_END  = {1'b1, 2'd0, 7'd9};
  localparam logic [9:0] WORD_LOG_POP      = {1'b1, 2'd1, 7'd1};
  localparam logic [9:0] WORD_LOG_TIME     = {1'b1, 2'd1, 7'd2};
  localparam logic [9:0] WORD_LOG_CODE     = {1'b1, 2'd1, 7'd3};
  localparam logic [9:0] WORD_CFG_CMD      = {1'b1, 2'd2, 7'd0};
  localparam logic [9:0] WORD_CFG_ADDR     = {1'b1, 2'd2, 7'd1};

  typedef struct packed {
    logic [6:0]        write;              // setting strobes: CONTROL, AGE_LIMIT, RETRY_LIMIT, DEVICE_REPLACE,
                                           // REBUILD_END, CFG_ADDR, CFG_CMD
    logic              rebuild_request;
    logic              last_link;          // round-robin priority
    logic [1:0]        req_ready;
    logic              executing;          // the request taken in the cycle before is decoded
    logic [1:0]        busy;               // a request waits for its answer
    logic [1:0]        resp_valid;
    logic              event_ready;
    logic [1:0]        ev_valid;           // output word holds the oldest event
    logic [1:0]        ev_settled;         // the oldest slot was on the read register for a cycle
    logic              busy_counter;       // a counter read waits for its capture
    logic              busy_log;           // a log read waits for the RAM
    logic              count_armed;        // the counter word was captured after the request
    logic [1:0]        log_step;
    logic [1:0][2:0]   ev_head, ev_tail;   // event queue pointers, 4 slots each
    logic [8:0]        log_head, log_tail;
    logic              log_full;
    logic              log_overflow;
    logic              cfg_start;
    logic [4:0]        domain_reset;       // one-cycle request per domain
    logic              count_phase;
    logic [5:0]        count_scan;
    logic              count_clearing;     // first pass after reset
    logic              count_fresh;
    logic              running;            // first clock after reset has passed
  } state_t;

  state_t state_vote, next;

  if ($bits(state_t) != SW) begin : width_check
    $error("state width %0d does not match SW %0d", $bits(state_t), SW);
  end

  if (NCOUNTERS % 2 != 0 || NCOUNTERS < 4 || NCOUNTERS > 128) begin : counter_check
    $error("NCOUNTERS %0d must be even and 4 to 128", NCOUNTERS);
  end

  tmr_vote #(.WIDTH($bits(state_t))) vote (
    .a(state_t'(state_q)), .b(state_t'(state_other0)), .c(state_t'(state_other1)), .y(state_vote)
  );

  // ANSWER KIND
  logic busy_counter, busy_log, busy_any;

  assign busy_any     = state_vote.busy != 2'b00;
  assign busy_counter = state_vote.busy_counter;
  assign busy_log     = state_vote.busy_log;

  logic        answered;
  logic [1:0]  grant, taken;
  logic [1:0]  ev_full;
  logic        event_taken;
  logic        log_empty;

  always_comb begin
    next              = state_vote;
    next.domain_reset = 5'b0;
    // The rebuild request and the flash start follow their setting strobe, so the held DEVICE_REPLACE
    // mask and CFG_CMD operation are loaded when they are seen.
    next.rebuild_request = state_vote.write[3];
    next.cfg_start       = state_vote.write[6];
    next.req_ready    = 2'b00;
    next.resp_valid   = 2'b00;
    next.event_ready  = 1'b0;
    next.write        = 7'b0;
    ev_push           = 2'b00;
    log_push          = 1'b0;
    log_read          = state_vote.log_step == 2'd1;
    log_capture       = state_vote.log_step == 2'd3 && state_vote.count_phase;
    answered          = 1'b0;
    log_empty         = state_vote.log_head == state_vote.log_tail && !state_vote.log_full;

    // EVENT QUEUES
    // The oldest event is copied into an output word and stays in its slot until the link takes it.
    for (int l = 0; l < 2; l++) begin
      ev_full[l]      = (state_vote.ev_head[l] - state_vote.ev_tail[l]) == 3'd4;
      ev_read_slot[l] = state_vote.ev_tail[l][1:0];
      ev_push_slot[l] = state_vote.ev_head[l][1:0];
      next.ev_settled[l] = !state_vote.ev_valid[l] && state_vote.ev_head[l] != state_vote.ev_tail[l];
      ev_load[l]         = next.ev_settled[l] && state_vote.ev_settled[l] && state_vote.count_phase != l[0];
      if (ev_load[l]) next.ev_valid[l] = 1'b1;
      if (state_vote.ev_valid[l] && ev_ready[l]) begin
        next.ev_valid[l] = 1'b0;
        next.ev_tail[l]  = state_vote.ev_tail[l] + 3'd1;
      end
    end

    // An event is taken when event_ready was raised for it in the cycle before, which needs room in
    // every queue it goes to and phase 0, because log writes share the RAM write port with the
    // counter writes. A queue found full at the take drops the event for that link instead of
    // overwriting a slot, which happens only if the event changed before it was taken.
    // No event or request is taken in reset or in the clock it ends.
    next.running = 1'b1;
    next.event_ready = event_valid && !(|(ev_full & event_links)) && state_vote.count_phase
                       && state_vote.running;
    event_taken = state_vote.event_ready && event_valid;
    if (event_taken) begin
      for (int l = 0; l < 2; l++)
        if (event_links[l] && !ev_full[l]) begin
          ev_push[l]      = 1'b1;
          next.ev_head[l] = state_vote.ev_head[l] + 3'd1;
        end
      if (event_logged) begin
        log_push      = 1'b1;
        next.log_head = state_vote.log_head + 9'd1;
        if (state_vote.log_full) begin
          next.log_tail     = state_vote.log_tail + 9'd1;
          next.log_overflow = 1'b1;
        end else if (state_vote.log_head + 9'd1 == state_vote.log_tail) begin
          next.log_full = 1'b1;
        end
      end
    end

    // COUNTER SEQUENCER
    next.count_phase = !state_vote.count_phase;
    if (!state_vote.count_phase) begin
      next.count_fresh = state_vote.count_clearing;
    end else if (32'(state_vote.count_scan) == NWORDS - 1) begin
      next.count_scan     = 6'd0;
      next.count_clearing = 1'b0;
    end else begin
      next.count_scan = state_vote.count_scan + 6'd1;
    end

    // ANSWERS
    // A counter is answered from the write that follows a capture of its word made after the request,
    // so the value holds every increment up to that capture.
    if (busy_counter) begin
      if (!state_vote.count_phase && state_vote.count_scan == req_word[6:1])
        next.count_armed = 1'b1;
      answered = state_vote.count_phase && state_vote.count_armed
                 && state_vote.count_scan != req_word[6:1];
    end else if (busy_log) begin
      // The read is decided a cycle ahead, so the RAM enable comes straight from voted state. The
      // read port belongs to the counters in phase 0, so the log is read in phase 1.
      case (state_vote.log_step)
        2'd0: if (!state_vote.count_phase) next.log_step = 2'd1;
        2'd1: begin
          next.log_step = 2'd2;
          if (req_word == WORD_LOG_POP && !log_empty) begin
            next.log_tail = state_vote.log_tail + 9'd1;
            next.log_full = 1'b0;
          end
        end
        2'd2: next.log_step = 2'd3;
        default:
          if (!state_vote.count_phase) begin
            answered      = 1'b1;
            next.log_step = 2'd0;
          end
      endcase
    end else if (busy_any && !state_vote.executing) begin
      answered = 1'b1;
      if (req_write)
        case (req_word)
          WORD_CONTROL:      next.write[0]     = 1'b1;
          WORD_AGE_LIMIT:    next.write[1]     = 1'b1;
          WORD_RETRY_LIMIT:  next.write[2]     = 1'b1;
          WORD_DEVICE:       next.write[3]     = 1'b1;
          WORD_REBUILD_END:  next.write[4]     = !rebuild_running;
          WORD_DOMAIN_RESET: next.domain_reset = req_wdata[4:0];
          WORD_CFG_ADDR:     next.write[5]     = 1'b1;
          WORD_CFG_CMD:      next.write[6]     = !cfg_busy;
          default: ;
        endcase
    end

    if (answered) begin
      next.resp_valid   = state_vote.busy;
      next.busy         = 2'b00;
      next.busy_counter = 1'b0;
      next.busy_log     = 1'b0;
      next.count_armed  = 1'b0;
    end

    // ARBITRATION
    // req_ready is raised for the link picked in the cycle before, which holds its request until then.
    // The request is captured in the take and decoded in the next cycle.
    if (req_valid[0] && req_valid[1]) grant = state_vote.last_link ? 2'b01 : 2'b10;
    else                              grant = req_valid;
    if (busy_any || state_vote.req_ready != 2'b00 || !state_vote.running) grant = 2'b00;
    next.req_ready = grant;

    taken = state_vote.req_ready & req_valid;
    if (taken != 2'b00) begin
      next.busy      = taken;
      next.executing = 1'b1;
      next.last_link = taken[1];
    end

    // The answer kind is decoded first, and a write is made in the next cycle. The captured request
    // is read for both, because it stays until the next take, which comes only after the answer.
    if (state_vote.executing) begin
      next.executing    = 1'b0;
      next.busy_counter = !req_write && req_word[9:7] == 3'b111 && 32'(req_word[6:0]) < NCOUNTERS;
      next.busy_log     = !req_write && req_word[9:2] == WORD_LOG_POP[9:2] && req_word[1:0] != 2'd0;
    end
  end

  assign req_ready      = state_vote.req_ready;
  assign resp_valid     = state_vote.resp_valid;
  assign event_ready    = state_vote.event_ready;
  assign ev_valid       = state_vote.ev_valid;
  assign req_executing  = state_vote.executing;
  assign resp_counter   = state_vote.busy_counter;
  assign resp_log       = state_vote.busy_log;
  assign log_head       = state_vote.log_head;
  assign log_tail       = state_vote.log_tail;
  assign log_full       = state_vote.log_full;
  assign log_overflow   = state_vote.log_overflow;
  assign count_phase    = state_vote.count_phase;
  assign count_scan     = state_vote.count_scan;
  assign count_scan_next = next.count_scan;
  assign count_fresh    = state_vote.count_fresh;
  assign write_control     = state_vote.write[0];
  assign write_age_limit   = state_vote.write[1];
  assign write_retry_limit = state_vote.write[2];
  assign write_device      = state_vote.write[3];
  assign write_rebuild_end = state_vote.write[4];
  assign write_cfg_addr    = state_vote.write[5];
  assign write_cfg_op      = state_vote.write[6];
  assign rebuild_request = state_vote.rebuild_request;
  assign cfg_start      = state_vote.cfg_start;
  assign domain_reset   = state_vote.domain_reset;

  state_t reset_state;
  always_comb begin
    reset_state                = '0;
    reset_state.count_clearing = 1'b1;
    reset_state.count_fresh    = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= SW'(reset_state);
    else        state_q <= SW'(next);

endmodule
