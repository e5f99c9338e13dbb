// One copy of the SDRAM sequencer, bank timers, refresh timer, arbiter and scrub sequencer.
(* keep_hierarchy *)
module sdram_ctl
  import sdram_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  state_t                      state_other0,
  input  state_t                      state_other1,
  output state_t                      state_q,
  input  logic [PORTS-1:0]            req_valid,
  input  logic [PORTS-1:0]            req_write,
  input  logic [PORTS-1:0][23:0]      req_addr,
  input  logic [PORTS-1:0][7:0]       req_bursts,
  input  logic                        read_single,     // decode of the word on read_beat
  input  logic                        warm_start,      // the core reset was requested, the SDRAM stayed powered
  input  logic                        scrub_enable,
  output outputs_t                    outputs
);

  state_t state_vote, next;

  tmr_vote #(.WIDTH($bits(state_t))) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(state_vote)
  );

  function automatic logic [3:0] tick(input logic [3:0] wait_count);
    return (wait_count == 4'd0) ? 4'd0 : wait_count - 4'd1;
  endfunction

  // Keeps at least clocks-1 idle decisions before the next command of that kind.
  function automatic logic [3:0] hold(input logic [3:0] wait_count, input int clocks);
    logic [3:0] need;
    need = 4'(clocks - 1);
    return (wait_count > need) ? wait_count : need;
  endfunction

  function automatic logic soon(input logic [3:0] wait_count);
    return wait_count <= 4'd1;
  endfunction

  // PLAN
  // Decisions use flags registered one clock earlier, which keeps the bank multiplexer and the
  // row compare out of the decision path. Every command or change of request sets settle, so
  // the next clock makes no decision and the flags catch up.
  plan_t plan;

  always_comb begin
    bank_t bank;
    bank                     = state_vote.banks[state_vote.bank];
    plan.hit                 = bank.open && (bank.row == state_vote.row);
    plan.open                = bank.open;
    plan.access_ready        = soon(bank.access_wait) &&
                               (state_vote.write ? soon(state_vote.write_wait) : soon(state_vote.read_wait));
    plan.precharge_ready     = soon(bank.precharge_wait);
    plan.activate_ready      = soon(bank.activate_wait) && soon(state_vote.activate_gap) && soon(state_vote.mode_wait);
    plan.all_precharge_ready = 1'b1;
    plan.all_activate_ready  = soon(state_vote.mode_wait);
    plan.any_open            = 1'b0;
    for (int b = 0; b < 4; b++) begin
      plan.any_open = plan.any_open || state_vote.banks[b].open;
      if (state_vote.banks[b].open && !soon(state_vote.banks[b].precharge_wait)) plan.all_precharge_ready = 1'b0;
      if (!soon(state_vote.banks[b].activate_wait)) plan.all_activate_ready = 1'b0;
    end
    plan.last = (state_vote.remaining == 7'd0);
  end

  // ARBITER
  // Round robin over the four ports and the scrub. A scrub that owes SCRUB_URGENT bursts wins
  // outright, which keeps the sweep rate under any load. The choice is registered and IDLE grants it a
  // clock later, so the requesters' logic ends at a register. ACCEPT checks that the chosen request is
  // still valid. A grant made in the clock that the refresh falls due is harmless, because the request
  // yields to the refresh before its first command.
  function automatic logic [2:0] first_from(input logic [4:0] requests, input int start);
    logic [2:0] found;
    found = 3'(start);
    for (int k = 4; k >= 0; k--)
      if (requests[(start + k) % 5]) found = 3'((start + k) % 5);
    return found;
  endfunction

  logic [4:0] requests;
  logic [2:0] pick;
  logic       pick_valid;

  always_comb begin
    requests   = {state_vote.scrub_debt != 4'd0 && state_vote.scrub_on, req_valid};
    pick_valid = |requests;
    case (state_vote.last_grant)
      3'd0:    pick = first_from(requests, 1);
      3'd1:    pick = first_from(requests, 2);
      3'd2:    pick = first_from(requests, 3);
      3'd3:    pick = first_from(requests, 4);
      default: pick = first_from(requests, 0);
    endcase
    if (state_vote.scrub_debt >= 4'(SCRUB_URGENT) && state_vote.scrub_on) pick = SCRUB_PORT;
  end

  // NEXT STATE
  logic     running, ready;
  command_t command;

  assign running = (state_vote.phase >= IDLE);
  assign ready   = !state_vote.settle;

  always_comb begin
    next    = state_vote;
    command = '{code: CMD_NOP, default: '0};

    // TIMERS
    for (int b = 0; b < 4; b++) begin
      next.banks[b].activate_wait  = tick(state_vote.banks[b].activate_wait);
      next.banks[b].precharge_wait = tick(state_vote.banks[b].precharge_wait);
      next.banks[b].access_wait    = tick(state_vote.banks[b].access_wait);
    end
    next.activate_gap = tick(state_vote.activate_gap);
    next.read_wait    = tick(state_vote.read_wait);
    next.write_wait   = tick(state_vote.write_wait);
    next.mode_wait    = tick(state_vote.mode_wait);
    next.plan         = plan;
    next.settle       = 1'b0;
    next.pick         = pick;
    next.pick_valid   = pick_valid && !state_vote.refresh_due;
    next.scrub_last   = &state_vote.scrub_burst;
    next.req_ready    = '0;

    // REFRESH TIMER
    if (running) begin
      if (state_vote.refresh_count == 11'd0) begin
        next.refresh_count = 11'(REFRESH_PERIOD - 1);
        next.refresh_due   = 1'b1;
      end else begin
        next.refresh_count = state_vote.refresh_count - 11'd1;
      end
    end

    // SCRUB TIMER
    // With the enable low the timer, the debt and the burst address hold, so the sweep resumes where it
    // stopped. A scrub already granted finishes its burst.
    next.scrub_on = scrub_enable;
    if (running && state_vote.scrub_on) begin
      if (state_vote.scrub_timer == 8'd0) begin
        next.scrub_timer = 8'(SCRUB_INTERVAL - 1);
        if (state_vote.scrub_debt != 4'hf) next.scrub_debt = state_vote.scrub_debt + 4'd1;
      end else begin
        next.scrub_timer = state_vote.scrub_timer - 8'd1;
      end
    end
    next.scrub_pass = 1'b0;

    // WRITE PULLS
    next.pull_delay = {state_vote.pull_delay[1:0], state_vote.pull};
    if (state_vote.pull.active && state_vote.pull.index != 3'd7) next.pull.index = state_vote.pull.index + 3'd1;
    else                                                          next.pull = '0;

    // READ RETURN
    next.read_delay[0] = '0;
    if (state_vote.pipe[COMMAND_DELAY-1].code == CMD_READ)
      next.read_delay[0] = '{active: 1'b1, port: state_vote.pipe[COMMAND_DELAY-1].port, index: 3'd0,
                             last: state_vote.pipe[COMMAND_DELAY-1].last};
    for (int k = 1; k < RETURN_STAGES; k++) next.read_delay[k] = state_vote.read_delay[k-1];

    // PORT STROBES
    // Taken from the beats one clock ahead, so the port outputs leave straight from registers.
    for (int p = 0; p < PORTS; p++) begin
      next.wr_done[p]  = state_vote.pull_delay[1].active && state_vote.pull_delay[1].port == 3'(p) &&
                         state_vote.pull_delay[1].last && state_vote.pull_delay[1].index == 3'd7;
      next.rd_valid[p] = state_vote.read_delay[RETURN_STAGES-1].active
                         ? state_vote.read_delay[RETURN_STAGES-1].port == 3'(p)
                         : state_vote.read_beat.active && state_vote.read_beat.index != 3'd7 &&
                           state_vote.read_beat.port == 3'(p);
      next.rd_done[p]  = !state_vote.read_delay[RETURN_STAGES-1].active && state_vote.read_beat.active &&
                         state_vote.read_beat.index == 3'd6 && state_vote.read_beat.last &&
                         state_vote.read_beat.port == 3'(p);
    end

    if (state_vote.read_delay[RETURN_STAGES-1].active)
      next.read_beat = state_vote.read_delay[RETURN_STAGES-1];
    else if (state_vote.read_beat.active && state_vote.read_beat.index != 3'd7)
      next.read_beat.index = state_vote.read_beat.index + 3'd1;
    else
      next.read_beat = '0;

    // SCRUB CHECK
    if (state_vote.read_beat.active && state_vote.read_beat.port == SCRUB_PORT) begin
      if (read_single) next.scrub_fix = 1'b1;
      if (state_vote.read_beat.index == 3'd7) next.scrub_checked = 1'b1;
    end

    // SEQUENCER
    case (state_vote.phase)
      POWER_UP: begin
        next.cke = 1'b1;
        // After a requested core reset a row may still be open, so it is closed at once rather than after
        // the power-up wait, which would hold it past tRAS max.
        if (state_vote.count == 14'(T_POWER_UP) || warm_start) next.phase = INIT_PRECHARGE;
        else                                                   next.count = state_vote.count + 14'd1;
      end

      INIT_PRECHARGE: begin
        command.code        = CMD_PRECHARGE;
        command.address[10] = 1'b1;
        next.settle         = 1'b1;
        for (int b = 0; b < 4; b++) next.banks[b].activate_wait = hold(next.banks[b].activate_wait, T_RP);
        next.count = '0;
        next.phase = INIT_REFRESH;
      end

      INIT_REFRESH:
        if (ready && state_vote.plan.all_activate_ready) begin
          command.code = CMD_REFRESH;
          next.settle  = 1'b1;
          for (int b = 0; b < 4; b++) next.banks[b].activate_wait = hold(next.banks[b].activate_wait, T_RFC);
          next.count = state_vote.count + 14'd1;
          if (state_vote.count == 14'(INIT_REFRESHES - 1)) next.phase = INIT_MODE;
        end

      INIT_MODE:
        if (ready && state_vote.plan.all_activate_ready) begin
          command.code    = CMD_MODE;
          next.settle     = 1'b1;
          command.address = MODE_WORD;
          next.mode_wait  = hold(next.mode_wait, T_MRD);
          next.phase      = IDLE;
        end

      IDLE:
        if (state_vote.pick_valid) begin
          next.last_grant = state_vote.pick;
          next.port       = state_vote.pick;
          next.settle     = 1'b1;
          if (state_vote.pick == SCRUB_PORT) begin
            next.write         = 1'b0;
            next.row           = state_vote.scrub_burst[20:9];
            next.bank          = state_vote.scrub_burst[8:7];
            next.column        = state_vote.scrub_burst[6:0];
            next.remaining     = '0;
            next.scrub_debt    = next.scrub_debt - 4'd1;
            next.phase         = BURST_STEP;
          end else begin
            next.req_ready = PORTS'(1) << state_vote.pick[1:0];
            next.phase     = ACCEPT;
          end
        end

      // A requester that has withdrawn its request meets the ready without a transfer.
      ACCEPT: begin
        next.write     = req_write[state_vote.port[1:0]];
        next.row       = req_addr[state_vote.port[1:0]][23:12];
        next.bank      = req_addr[state_vote.port[1:0]][11:10];
        next.column    = req_addr[state_vote.port[1:0]][9:3];
        next.remaining = req_bursts[state_vote.port[1:0]][6:0];
        next.settle    = 1'b1;
        next.phase     = req_valid[state_vote.port[1:0]] ? BURST_STEP : IDLE;
      end

      BURST_STEP:
        if (ready && !state_vote.refresh_due) begin
          if (state_vote.plan.hit) begin
            if (state_vote.plan.access_ready) begin
              command.code    = state_vote.write ? CMD_WRITE : CMD_READ;
              next.settle     = 1'b1;
              command.bank    = state_vote.bank;
              command.address = {2'b00, state_vote.column, 3'b000};
              command.port    = state_vote.port;
              command.last    = state_vote.plan.last;
              next.read_wait  = hold(next.read_wait, BURST);
              next.write_wait = hold(next.write_wait, state_vote.write ? BURST : READ_TO_WRITE);
              for (int b = 0; b < 4; b++)
                if (state_vote.bank == 2'(b))
                  next.banks[b].precharge_wait =
                    hold(next.banks[b].precharge_wait, state_vote.write ? WRITE_TO_PRECHARGE : READ_TO_PRECHARGE);
              if (state_vote.write)
                next.pull = '{active: 1'b1, port: state_vote.port, index: 3'd0, last: state_vote.plan.last};
              next.column    = state_vote.column + 7'd1;
              next.remaining = state_vote.remaining - 7'd1;

              // The scrub keeps its grant from its READ to the end of its write-back.
              if (state_vote.plan.last) begin
                if (state_vote.port == SCRUB_PORT && !state_vote.write) begin
                  next.scrub_fix     = 1'b0;
                  next.scrub_checked = 1'b0;
                  next.phase         = SCRUB_CHECK;
                end else begin
                  if (state_vote.port == SCRUB_PORT) begin
                    next.scrub_burst = state_vote.scrub_burst + 21'd1;
                    next.scrub_pass  = state_vote.scrub_last;
                  end
                  next.phase = IDLE;
                end
              end
            end
          end else if (state_vote.plan.open) begin
            if (state_vote.plan.precharge_ready) begin
              command.code = CMD_PRECHARGE;
              next.settle  = 1'b1;
              command.bank = state_vote.bank;
              for (int b = 0; b < 4; b++)
                if (state_vote.bank == 2'(b)) begin
                  next.banks[b].open          = 1'b0;
                  next.banks[b].activate_wait = hold(next.banks[b].activate_wait, T_RP);
                end
            end
          end else if (state_vote.plan.activate_ready) begin
            command.code    = CMD_ACTIVE;
            next.settle     = 1'b1;
            command.bank    = state_vote.bank;
            command.address = state_vote.row;
            for (int b = 0; b < 4; b++)
              if (state_vote.bank == 2'(b)) begin
                next.banks[b].open           = 1'b1;
                next.banks[b].row            = state_vote.row;
                next.banks[b].access_wait    = hold(next.banks[b].access_wait, T_RCD);
                next.banks[b].precharge_wait = hold(next.banks[b].precharge_wait, T_RAS);
                next.banks[b].activate_wait  = hold(next.banks[b].activate_wait, T_RC);
              end
            next.activate_gap = hold(next.activate_gap, T_RRD);
          end
        end

      SCRUB_CHECK:
        if (!state_vote.refresh_due && state_vote.scrub_checked) begin
          next.settle = 1'b1;
          if (state_vote.scrub_fix) begin
            next.write     = 1'b1;
            next.column    = state_vote.scrub_burst[6:0];
            next.remaining = '0;
            next.phase     = BURST_STEP;
          end else begin
            next.scrub_burst = state_vote.scrub_burst + 21'd1;
            next.scrub_pass  = state_vote.scrub_last;
            next.phase       = IDLE;
          end
        end

      default: next.phase = IDLE;
    endcase

    // REFRESH
    // Taken between commands of any request, closing every bank first.
    if (ready && state_vote.refresh_due && (state_vote.phase == IDLE || state_vote.phase == BURST_STEP ||
                                            state_vote.phase == SCRUB_CHECK)) begin
      if (state_vote.plan.any_open) begin
        if (state_vote.plan.all_precharge_ready) begin
          command.code        = CMD_PRECHARGE;
          command.address[10] = 1'b1;
          next.settle         = 1'b1;
          for (int b = 0; b < 4; b++) begin
            next.banks[b].open          = 1'b0;
            next.banks[b].activate_wait = hold(next.banks[b].activate_wait, T_RP);
          end
        end
      end else if (state_vote.plan.all_activate_ready) begin
        command.code = CMD_REFRESH;
        next.settle  = 1'b1;
        for (int b = 0; b < 4; b++) next.banks[b].activate_wait = hold(next.banks[b].activate_wait, T_RFC);
        next.refresh_due = 1'b0;
      end
    end

    // COMMAND PIPE
    next.pipe = {state_vote.pipe[COMMAND_DELAY-2:0], command};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

  // OUTPUTS
  always_comb begin
    outputs              = '0;
    outputs.code         = state_vote.pipe[COMMAND_DELAY-1].code;
    outputs.bank         = state_vote.pipe[COMMAND_DELAY-1].bank;
    outputs.address      = state_vote.pipe[COMMAND_DELAY-1].address;
    outputs.cke          = state_vote.cke;
    outputs.dq_oe        = state_vote.pull_delay[2].active;

    // A core reset in a write burst stops the write data at once, and the device would take the rest
    // of the burst from the floating bus, so DQM stays high while the copies wait in POWER_UP.
    outputs.dqm          = state_vote.phase == POWER_UP;
    outputs.source_port  = state_vote.pull_delay[1].port;
    outputs.source_index = state_vote.pull_delay[1].index;
    outputs.scrub_beat   = state_vote.read_beat.active && state_vote.read_beat.port == SCRUB_PORT;
    outputs.scrub_index  = state_vote.read_beat.index;
    outputs.scrub_pass   = state_vote.scrub_pass;
    outputs.req_ready    = state_vote.req_ready;
    outputs.wr_done      = state_vote.wr_done;
    outputs.rd_valid     = state_vote.rd_valid;
    outputs.rd_done      = state_vote.rd_done;
    for (int p = 0; p < PORTS; p++)
      outputs.wr_pull[p] = state_vote.pull.active && state_vote.pull.port == 3'(p);
  end

endmodule
