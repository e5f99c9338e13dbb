// One copy of the register block control: settings, request arbiter, event queues and error-log pointers.
(* keep_hierarchy *)
module regs_ctl #(
  parameter int NDEV = 10,
  parameter int SW   = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [SW-1:0] state_other0,
  input  logic [SW-1:0] state_other1,
  output logic [SW-1:0] state_q,

  // LINK REQUESTS
  input  logic [1:0]        req_valid,
  input  logic [1:0]        req_write,
  input  logic [1:0][15:0]  req_addr,
  input  logic [1:0][31:0]  req_wdata,
  output logic [1:0]        req_ready,
  output logic [1:0]        resp_valid,
  output logic              resp_select_read,     // read data mux select, see regs_top
  output logic [15:0]       resp_addr,

  // EVENTS
  input  logic              event_valid,
  input  logic [1:0]        event_links,
  output logic              event_ready,
  input  logic [1:0]        ev_ready,
  output logic [1:0]        ev_valid,
  output logic [1:0][1:0]   ev_read_slot,
  output logic [1:0]        ev_push,
  output logic [1:0][1:0]   ev_push_slot,

  // ERROR LOG
  output logic              log_push,
  output logic [8:0]        log_push_addr,
  output logic [8:0]        log_pop_addr,
  output logic [9:0]        log_count,
  output logic              log_overflow,

  // SETTINGS
  output logic              flush_enable,
  output logic              scrub_enable,
  output logic [15:0]       age_limit_ms,
  output logic [3:0]        retry_limit,
  output logic [NDEV-1:0]   device_replace,
  output logic [4:0]        domain_reset,
  input  logic              cfg_busy,
  output logic              cfg_start,
  output logic [2:0]        cfg_op,
  output logic [23:0]       cfg_addr
);

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDR_CONTROL     = 16'h0008;
  localparam logic [15:0] ADDR_AGE_LIMIT   = 16'h000C;
  localparam logic [15:0] ADDR_RETRY_LIMIT = 16'h0010;
  localparam logic [15:0] ADDR_DEVICE      = 16'h0014;
  localparam logic [15:0] ADDR_DOMAIN_RESET = 16'h0020;
  localparam logic [15:0] ADDR_LOG_POP     = 16'h0104;
  localparam logic [15:0] ADDR_CFG_CMD     = 16'h0200;
  localparam logic [15:0] ADDR_CFG_ADDR    = 16'h0204;

  typedef struct packed {
    logic              flush_enable;
    logic              scrub_enable;
    logic [15:0]       age_limit_ms;
    logic [3:0]        retry_limit;
    logic [NDEV-1:0]   device_replace;
    logic              last_link;          // round-robin priority
    logic [1:0]        busy;               // a request is answered this cycle
    logic [1:0]        busy_read;
    logic [15:0]       busy_addr;
    logic [1:0][2:0]   ev_head, ev_tail;   // event queue pointers, 4 slots each
    logic [8:0]        log_head, log_tail;
    logic [9:0]        log_count;
    logic              log_overflow;
    logic [2:0]        cfg_op;
    logic [23:0]       cfg_addr;
    logic              cfg_start;
    logic [4:0]        domain_reset;       // one-cycle request per domain
  } state_t;

  state_t state_vote, next;

  if ($bits(state_t) != SW) begin : width_check
    $error("state width %0d does not match SW %0d", $bits(state_t), SW);
  end

  tmr_vote #(.WIDTH($bits(state_t))) vote (
    .a(state_t'(state_q)), .b(state_t'(state_other0)), .c(state_t'(state_other1)), .y(state_vote)
  );

  logic [1:0] grant;
  logic [1:0] ev_full;

  always_comb begin
    next          = state_vote;
    next.busy     = 2'b00;
    next.cfg_start = 1'b0;
    next.domain_reset = 5'b0;
    req_ready     = 2'b00;
    resp_valid    = state_vote.busy;
    event_ready   = 1'b0;
    ev_push       = 2'b00;
    log_push      = 1'b0;

    // ARBITRATION
    grant = 2'b00;
    if (req_valid[0] && req_valid[1]) grant = state_vote.last_link ? 2'b01 : 2'b10;
    else                              grant = req_valid;
    if (state_vote.busy != 2'b00) grant = 2'b00;

    for (int l = 0; l < 2; l++)
      if (grant[l]) begin
        req_ready[l]   = 1'b1;
        next.busy[l]   = 1'b1;
        next.busy_read[l] = !req_write[l];
        next.busy_addr = req_addr[l];
        next.last_link = 1'(l);

        if (req_write[l])
          case (req_addr[l])
            ADDR_CONTROL: begin
              next.flush_enable = req_wdata[l][0];
              next.scrub_enable = req_wdata[l][1];
            end
            ADDR_AGE_LIMIT:   next.age_limit_ms   = req_wdata[l][15:0];
            ADDR_RETRY_LIMIT: next.retry_limit    = req_wdata[l][3:0];
            ADDR_DEVICE:      next.device_replace = req_wdata[l][NDEV-1:0];
            ADDR_DOMAIN_RESET: next.domain_reset  = req_wdata[l][4:0];
            ADDR_CFG_ADDR:    next.cfg_addr       = req_wdata[l][23:0];
            ADDR_CFG_CMD:
              if (!cfg_busy) begin
                next.cfg_op    = req_wdata[l][2:0];
                next.cfg_start = 1'b1;
              end
            default: ;
          endcase
        else if (req_addr[l] == ADDR_LOG_POP && state_vote.log_count != 10'd0) begin
          next.log_tail  = state_vote.log_tail + 9'd1;
          next.log_count = state_vote.log_count - 10'd1;
        end
      end

    // EVENT QUEUES
    for (int l = 0; l < 2; l++) begin
      ev_full[l]     = (state_vote.ev_head[l] - state_vote.ev_tail[l]) == 3'd4;
      ev_valid[l]    = state_vote.ev_head[l] != state_vote.ev_tail[l];
      ev_read_slot[l] = state_vote.ev_tail[l][1:0];
      ev_push_slot[l] = state_vote.ev_head[l][1:0];
      if (ev_valid[l] && ev_ready[l]) next.ev_tail[l] = state_vote.ev_tail[l] + 3'd1;
    end

    // An event waits until every queue it goes to has room, then goes to the log as well.
    if (event_valid && !(|(ev_full & event_links))) begin
      event_ready = 1'b1;
      for (int l = 0; l < 2; l++)
        if (event_links[l]) begin
          ev_push[l]      = 1'b1;
          next.ev_head[l] = state_vote.ev_head[l] + 3'd1;
        end
      log_push      = 1'b1;
      next.log_head = state_vote.log_head + 9'd1;
      if (state_vote.log_count == 10'd512) begin
        next.log_tail     = state_vote.log_tail + 9'd1;
        next.log_overflow = 1'b1;
      end else begin
        next.log_count = state_vote.log_count + 10'd1;
      end
    end
  end

  assign resp_select_read = |state_vote.busy_read;
  assign resp_addr        = state_vote.busy_addr;
  assign log_push_addr    = state_vote.log_head;
  assign log_pop_addr     = state_vote.log_tail;
  assign log_count        = state_vote.log_count;
  assign log_overflow     = state_vote.log_overflow;
  assign flush_enable     = state_vote.flush_enable;
  assign scrub_enable     = state_vote.scrub_enable;
  assign age_limit_ms     = state_vote.age_limit_ms;
  assign retry_limit      = state_vote.retry_limit;
  assign device_replace   = state_vote.device_replace;
  assign cfg_start        = state_vote.cfg_start;
  assign domain_reset     = state_vote.domain_reset;
  assign cfg_op           = state_vote.cfg_op;
  assign cfg_addr         = state_vote.cfg_addr;

  state_t reset_state;
  always_comb begin
    reset_state              = '0;
    reset_state.flush_enable = 1'b1;
    reset_state.scrub_enable = 1'b1;
    reset_state.age_limit_ms = 16'd100;
    reset_state.retry_limit  = 4'd3;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= SW'(reset_state);
    else        state_q <= SW'(next);

endmodule
