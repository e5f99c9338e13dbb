// Unit testbench of the register block, judged at its ports against the register map.
`timescale 1ps/1ps
module regs_tb #(
  parameter int NDATA = 8
);
  localparam int NDEV      = NDATA + 2;
  localparam int NCOUNTERS = 2 * ((60 + NDEV + 1) / 2);
  localparam int NSOURCES  = NDEV;
  localparam int LOG_DEPTH = 512;
  localparam int PERIOD    = 11112;
  localparam int TIMEOUT   = 400;

  // REGISTER MAP
  localparam logic [15:0] A_ID             = 16'h000;
  localparam logic [15:0] A_VERSION        = 16'h004;
  localparam logic [15:0] A_CONTROL        = 16'h008;
  localparam logic [15:0] A_AGE_LIMIT      = 16'h00C;
  localparam logic [15:0] A_RETRY_LIMIT    = 16'h010;
  localparam logic [15:0] A_DEVICE_REPLACE = 16'h014;
  localparam logic [15:0] A_DEVICE_LOST    = 16'h018;
  localparam logic [15:0] A_STATUS         = 16'h01C;
  localparam logic [15:0] A_DOMAIN_RESET   = 16'h020;
  localparam logic [15:0] A_REBUILD_END    = 16'h024;
  localparam logic [15:0] A_REBUILD_PROGRESS = 16'h028;
  localparam logic [15:0] A_LOG_STATUS     = 16'h100;
  localparam logic [15:0] A_LOG_POP        = 16'h104;
  localparam logic [15:0] A_LOG_TIME       = 16'h108;
  localparam logic [15:0] A_LOG_CODE       = 16'h10C;
  localparam logic [15:0] A_CFG_CMD        = 16'h200;
  localparam logic [15:0] A_CFG_ADDR       = 16'h204;
  localparam logic [15:0] A_CFG_WDATA      = 16'h208;
  localparam logic [15:0] A_CFG_RDATA      = 16'h20C;
  localparam logic [15:0] A_COUNTER        = 16'h400;

  localparam logic [31:0] ID_VALUE      = 32'h48524136;
  localparam logic [31:0] VERSION_VALUE = 32'h00010000 | NDATA;
  localparam logic [31:0] REPLACE_MASK  = (32'd1 << NDEV) - 1;

  localparam logic [2:0] OP_READ_ID = 3'd0, OP_READ = 3'd1, OP_PROGRAM = 3'd2, OP_ERASE = 3'd3, OP_READ_STATUS = 3'd4;

  // DUT
  logic clk = 1'b0, rst_n = 1'b0;
  logic [1:0]        reg_req_valid = '0, reg_req_write = '0;
  logic [1:0]        reg_req_ready, reg_resp_valid;
  logic [1:0][15:0]  reg_req_addr = '0;
  logic [1:0][31:0]  reg_req_wdata = '0;
  logic [31:0]       reg_resp_rdata;
  logic              event_valid = 1'b0, event_ready;
  logic [1:0]        event_links = '0;
  logic [7:0]        event_code = '0;
  logic [31:0]       event_arg = '0;
  logic [1:0]        ev_valid, ev_ready = 2'b11;
  logic [1:0][7:0]   ev_code;
  logic [1:0][31:0]  ev_arg;
  logic [NCOUNTERS-1:0][NSOURCES-1:0] count_inc = '0;
  logic [NDEV-1:0]   device_lost = '0;
  logic [31:0]       status = '0;
  logic              flush_enable, scrub_enable;
  logic [15:0]       age_limit_ms;
  logic [3:0]        retry_limit;
  logic [NDEV-1:0]   device_replace;
  logic              rebuild_request;
  logic [24:0]       rebuild_end;
  logic [NDEV-1:0]   rebuild_devices = '0;
  logic [24:0]       rebuild_progress = '0;
  logic              rebuild_running = 1'b0;
  logic [4:0]        domain_reset;
  logic              cfg_sck, cfg_cs_n, cfg_mosi, cfg_wp_n, cfg_hold_n;
  logic              cfg_miso = 1'b0;

  // The counters of several sources are those of the core's counter map.
  function automatic logic [NCOUNTERS-1:0] multi_counters();
    multi_counters = '0;
    for (int n = 38; n <= 50; n++) multi_counters[n] = 1'b1;
    multi_counters[59] = 1'b1;
  endfunction

  localparam logic [NCOUNTERS-1:0] MULTI = multi_counters();

  regs_top #(.NDATA(NDATA), .NCOUNTERS(NCOUNTERS), .NSOURCES(NSOURCES), .MULTI(MULTI)) dut (.*);

  always #(PERIOD / 2) clk = !clk;

  // CHECK BOOKKEEPING
  // Every check is declared up front, so one that never ran is reported as a failure.
  string check_names[$];
  int    check_passed [string];
  int    check_failed [string];

  `define CHECK(ok, name, detail = "") if (ok) passed(name); else failed(name, detail)

  function automatic void declare(input string name);
    check_names.push_back(name);
    check_passed[name] = 0;
    check_failed[name] = 0;
  endfunction

  function automatic void failed(input string name, input string detail);
    if (!check_failed.exists(name)) begin
      $display("FAIL undeclared check %s", name);
      declare(name);
    end
    check_failed[name]++;
    if (check_failed[name] <= 5) $display("  at %0t ns, %s: %s", $time / 1000, name, detail);
  endfunction

  function automatic void passed(input string name);
    if (!check_passed.exists(name)) begin
      $display("FAIL undeclared check %s", name);
      declare(name);
    end
    check_passed[name]++;
  endfunction

  // CYCLE COUNT AND RESET EPOCH
  int unsigned cycle = 0;
  int unsigned reset_epoch = 0;
  int unsigned reset_cycle = 0;

  always @(negedge rst_n) begin
    reset_epoch++;
    reset_cycle = cycle;
  end

  // REGISTER MODEL
  logic [31:0] model_control, model_age, model_retry, model_replace, model_cfg_addr, model_rebuild_end;
  int unsigned settings_cycle = 0;

  function automatic void model_reset_registers();
    model_control  = 32'h3;
    model_age      = 32'd100;
    model_retry    = 32'd3;
    model_replace  = 32'd0;
    model_cfg_addr = 32'd0;
    model_rebuild_end = 32'd0;
  endfunction

  function automatic bit modelled(input logic [15:0] addr);
    case (addr)
      A_ID, A_VERSION, A_CONTROL, A_AGE_LIMIT, A_RETRY_LIMIT, A_DEVICE_REPLACE, A_DOMAIN_RESET,
      A_REBUILD_END, A_REBUILD_PROGRESS, A_CFG_ADDR, A_CFG_WDATA: return 1'b1;
      default: return unused(addr);
    endcase
  endfunction

  function automatic bit unused(input logic [15:0] addr);
    if (addr[1:0] != 2'b00) return 1'b0;
    if (addr <= A_REBUILD_PROGRESS) return 1'b0;
    if (addr >= A_LOG_STATUS && addr <= A_LOG_CODE) return 1'b0;
    if (addr >= A_CFG_CMD && addr <= A_CFG_RDATA) return 1'b0;
    if (addr >= A_COUNTER && addr < A_COUNTER + 4 * NCOUNTERS) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [31:0] model_value(input logic [15:0] addr);
    case (addr)
      A_ID:             return ID_VALUE;
      A_VERSION:        return VERSION_VALUE;
      A_CONTROL:        return model_control;
      A_AGE_LIMIT:      return model_age;
      A_RETRY_LIMIT:    return model_retry;
      A_DEVICE_REPLACE: return 32'(rebuild_devices);
      A_REBUILD_END:    return model_rebuild_end;
      A_REBUILD_PROGRESS: return {rebuild_running, 6'h0, rebuild_progress};
      A_CFG_ADDR:       return model_cfg_addr;
      default:          return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [15:0] addr);
    case (addr)
      A_CONTROL:        return 32'h3;
      A_AGE_LIMIT:      return 32'hFFFF;
      A_RETRY_LIMIT:    return 32'hF;
      A_DEVICE_REPLACE: return REPLACE_MASK;
      A_REBUILD_END:    return 32'h1FF_FFFF;
      A_CFG_ADDR:       return 32'hFF_FFFF;
      default:          return 32'd0;
    endcase
  endfunction

  function automatic void model_write(input logic [15:0] addr, input logic [31:0] data);
    case (addr)
      A_CONTROL:        model_control  = data & field_mask(addr);
      A_AGE_LIMIT:      model_age      = data & field_mask(addr);
      A_RETRY_LIMIT:    model_retry    = data & field_mask(addr);
      A_DEVICE_REPLACE: model_replace  = data & field_mask(addr);
      A_REBUILD_END:    if (!rebuild_running) model_rebuild_end = data & field_mask(addr);
      A_CFG_ADDR:       model_cfg_addr = data & field_mask(addr);
      default: ;
    endcase
  endfunction

  // COUNTER MODEL
  longint unsigned pulses [NCOUNTERS];
  longint unsigned pulse_history [NCOUNTERS][16];
  logic [31:0]     last_counter_read [NCOUNTERS];

  function automatic logic [31:0] saturated(input longint unsigned value);
    return value > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  // LOG MODEL
  typedef struct {
    logic [7:0]  code;
    logic [31:0] arg;
    int unsigned presented;
    int unsigned cycle;
  } entry_t;

  entry_t log_model[$];

  // EVENT MODEL
  typedef struct {
    logic [7:0]  code;
    logic [31:0] arg;
  } event_t;

  event_t      expected_events [2][$];
  bit          ev_was_waiting [2];
  logic [7:0]  ev_code_held [2];
  logic [31:0] ev_arg_held [2];

  // DOMAIN RESET MODEL
  typedef struct {
    logic [4:0]  bits;
    int unsigned cycle;
  } pulse_t;

  pulse_t expected_pulses[$];

  // LINK STATE SEEN BY THE MONITOR
  bit          accepted [2];
  int unsigned accept_cycle [2];
  bit          read_pending [2];
  bit          last_was_read [2];
  bit          resp_seen [2];
  logic [31:0] resp_data [2];
  bit          expect_known [2];
  logic [31:0] expected_read [2];
  logic [15:0] read_addr [2];
  int          counter_read [2];
  longint unsigned counter_floor [2];
  int          last_served = -1;
  bit          any_accept = 1'b0;
  int unsigned previous_accept = 0;
  bit          event_accepted = 1'b0;
  int unsigned event_present_cycle = 0;

  function automatic void model_reset();
    model_reset_registers();
    settings_cycle = cycle;
    foreach (pulses[n]) begin
      pulses[n] = 0;
      last_counter_read[n] = 0;
      for (int k = 0; k < 16; k++) pulse_history[n][k] = 0;
    end
    log_model.delete();
    for (int i = 0; i < 2; i++) begin
      expected_events[i].delete();
      read_pending[i] = 1'b0;
      ev_was_waiting[i] = 1'b0;
    end
    expected_pulses.delete();
    last_served = -1;
    any_accept = 1'b0;
  endfunction

  initial model_reset();

  // REGISTERED OUTPUTS
  // The handshake outputs and the answer data are sampled 2 ps after each rising edge, after the
  // request drivers, and compared at the next rising edge. Events, ev_ready and the counters change
  // at the falling edge, so an output that follows them within the cycle shows.
  logic [1:0]      edge_req_ready, edge_resp_valid, edge_ev_valid;
  logic            edge_event_ready;
  logic [31:0]     edge_rdata;
  logic [1:0][7:0] edge_ev_code;
  logic [1:0][31:0] edge_ev_arg;
  bit              edge_sampled = 1'b0;
  int unsigned     edge_epoch = 0;

  always @(posedge clk) begin
    #2;
    edge_req_ready   = reg_req_ready;
    edge_resp_valid  = reg_resp_valid;
    edge_ev_valid    = ev_valid;
    edge_event_ready = event_ready;
    edge_rdata       = reg_resp_rdata;
    edge_ev_code     = ev_code;
    edge_ev_arg      = ev_arg;
    edge_sampled     = rst_n;
    edge_epoch       = reset_epoch;
  end

  task automatic monitor_edges();
    if (edge_sampled && edge_epoch == reset_epoch)
      `CHECK(reg_req_ready == edge_req_ready && reg_resp_valid == edge_resp_valid && ev_valid == edge_ev_valid &&
            event_ready == edge_event_ready && reg_resp_rdata == edge_rdata && ev_code == edge_ev_code &&
            ev_arg == edge_ev_arg, "handshake outputs change only at the clock edge",
            $sformatf("req_ready %b->%b resp_valid %b->%b ev_valid %b->%b event_ready %b->%b rdata %0h->%0h",
                      edge_req_ready, reg_req_ready, edge_resp_valid, reg_resp_valid, edge_ev_valid, ev_valid,
                      edge_event_ready, event_ready, edge_rdata, reg_resp_rdata));
  endtask

  // MONITOR
  // Samples the ports at every rising edge, before the flip-flops of this edge update.
  always @(posedge clk) begin
    if (!rst_n) begin
      if (cycle > reset_cycle + 1) begin
        `CHECK(reg_req_ready == 2'b00, "no register request taken during reset",
              $sformatf("reg_req_ready %b", reg_req_ready));
        `CHECK(!event_ready, "no event taken during reset", $sformatf("event_ready %b, event_valid %b", event_ready,
              event_valid));
        `CHECK(reg_resp_valid == 2'b00 && ev_valid == 2'b00 && domain_reset == 5'd0 && cfg_cs_n,
              "outputs idle during reset",
              $sformatf("resp %b ev %b domain_reset %b cs_n %b", reg_resp_valid, ev_valid, domain_reset, cfg_cs_n));
      end
      model_reset();
    end else begin
      monitor_edges();
      monitor_requests();
      monitor_responses();
      monitor_events();
      monitor_counters();
      monitor_settings();
      monitor_domain_reset();
    end
    cycle++;
  end

  task automatic monitor_requests();
    int taken = 0;
    for (int i = 0; i < 2; i++)
      if (reg_req_valid[i] && reg_req_ready[i]) begin
        taken++;
        if (reg_req_valid[1 - i] && last_served >= 0)
          `CHECK(i != last_served, "arbitration serves the link not served last",
                $sformatf("link %0d served twice in a row", i));
        if (any_accept)
          `CHECK(cycle - previous_accept >= 2, "one request taken per two cycles",
                $sformatf("requests taken %0d cycles apart", cycle - previous_accept));
        any_accept      = 1'b1;
        previous_accept = cycle;
        last_served     = i;
        accepted[i]     = 1'b1;
        accept_cycle[i] = cycle;
        last_was_read[i] = !reg_req_write[i];
        read_pending[i]  = !reg_req_write[i];
        resp_seen[i]     = 1'b0;
        if (reg_req_write[i]) begin
          model_write(reg_req_addr[i], reg_req_wdata[i]);
          if (reg_req_addr[i] inside {A_CONTROL, A_AGE_LIMIT, A_RETRY_LIMIT, A_DEVICE_REPLACE})
            settings_cycle = cycle;
          if (reg_req_addr[i] == A_DOMAIN_RESET && reg_req_wdata[i][4:0] != 5'd0)
            expected_pulses.push_back('{bits: reg_req_wdata[i][4:0], cycle: cycle});
        end else begin
          read_addr[i]     = reg_req_addr[i];
          expect_known[i]  = modelled(reg_req_addr[i]);
          expected_read[i] = model_value(reg_req_addr[i]);
          counter_read[i]  = -1;
          if (reg_req_addr[i] >= A_COUNTER && reg_req_addr[i] < A_COUNTER + 4 * NCOUNTERS) begin
            counter_read[i]  = (reg_req_addr[i] - A_COUNTER) / 4;
            counter_floor[i] = cycle >= 4 ? pulse_history[counter_read[i]][(cycle - 4) % 16] : 0;
          end
        end
      end
    `CHECK(taken <= 1, "one request taken per two cycles", "both links taken in one cycle");
  endtask

  task automatic monitor_responses();
    `CHECK(reg_resp_valid != 2'b11, "responses on one link at a time", "both links answered in one cycle");
    for (int i = 0; i < 2; i++)
      if (reg_resp_valid[i]) begin
        if (read_pending[i] && cycle > accept_cycle[i]) begin
          read_pending[i] = 1'b0;
          resp_seen[i]    = 1'b1;
          resp_data[i]    = reg_resp_rdata;
          if (expect_known[i])
            `CHECK(reg_resp_rdata == expected_read[i], "read value matches the register model",
                  $sformatf("link %0d address 0x%03h read 0x%08h, expected 0x%08h", i, read_addr[i],
                            reg_resp_rdata, expected_read[i]));
          if (counter_read[i] >= 0) check_counter_read(i);
        end else begin
          `CHECK(!last_was_read[i], "no response without a read", $sformatf("link %0d", i));
        end
      end
  endtask

  // Counter reads must lie between the pulses seen 4 cycles before the request was taken and those
  // seen up to the answer, because an increment may still be in flight when the read is taken.
  task automatic check_counter_read(input int i);
    int n = counter_read[i];
    logic [31:0] upper = saturated(pulses[n]);
    logic [31:0] lower = saturated(counter_floor[i]);
    `CHECK(reg_resp_rdata >= lower && reg_resp_rdata <= upper, "counter read beside increments",
          $sformatf("counter %0d read %0d, bounds %0d to %0d", n, reg_resp_rdata, lower, upper));
    `CHECK(reg_resp_rdata >= last_counter_read[n], "counter reads never decrease",
          $sformatf("counter %0d read %0d after %0d", n, reg_resp_rdata, last_counter_read[n]));
    last_counter_read[n] = reg_resp_rdata;
  endtask

  task automatic monitor_events();
    if (event_valid && event_ready) begin
      event_accepted = 1'b1;
      for (int i = 0; i < 2; i++)
        if (event_links[i]) expected_events[i].push_back('{code: event_code, arg: event_arg});
      if (event_code != 8'd4) begin
        log_model.push_back('{code: event_code, arg: event_arg, presented: event_present_cycle, cycle: cycle});
        if (log_model.size() > LOG_DEPTH) void'(log_model.pop_front());
      end
    end

    for (int i = 0; i < 2; i++) begin
      if (ev_was_waiting[i])
        `CHECK(ev_valid[i] && ev_code[i] == ev_code_held[i] && ev_arg[i] == ev_arg_held[i],
              "event held until taken", $sformatf("link %0d", i));
      if (ev_valid[i] && ev_ready[i]) begin
        if (expected_events[i].size() == 0) begin
          `CHECK(1'b0, "event delivered to its links in order",
                $sformatf("link %0d got code %0d arg 0x%08h with none expected", i, ev_code[i], ev_arg[i]));
        end else begin
          event_t e = expected_events[i].pop_front();
          `CHECK(ev_code[i] == e.code && ev_arg[i] == e.arg, "event delivered to its links in order",
                $sformatf("link %0d got code %0d arg 0x%08h, expected code %0d arg 0x%08h", i, ev_code[i],
                          ev_arg[i], e.code, e.arg));
        end
      end
      ev_was_waiting[i] = ev_valid[i] && !ev_ready[i];
      ev_code_held[i]   = ev_code[i];
      ev_arg_held[i]    = ev_arg[i];
    end
  endtask

  task automatic monitor_counters();
    for (int n = 0; n < NCOUNTERS; n++) begin
      pulses[n] += MULTI[n] ? $countones(count_inc[n]) : int'(count_inc[n][0]);
      pulse_history[n][cycle % 16] = pulses[n];
    end
  endtask

  task automatic monitor_settings();
    if (cycle > settings_cycle + 6)
      `CHECK(flush_enable == model_control[0] && scrub_enable == model_control[1] &&
            age_limit_ms == model_age[15:0] && retry_limit == model_retry[3:0] &&
            device_replace == model_replace[NDEV-1:0], "settings outputs follow their registers",
            $sformatf("flush %b scrub %b age %0d retry %0d replace 0x%03h", flush_enable, scrub_enable,
                      age_limit_ms, retry_limit, device_replace));
  endtask

  task automatic monitor_domain_reset();
    if (domain_reset != 5'd0) begin
      if (expected_pulses.size() == 0)
        `CHECK(1'b0, "domain_reset pulses once per write", $sformatf("unexpected domain_reset %b", domain_reset));
      else begin
        pulse_t p = expected_pulses.pop_front();
        `CHECK(domain_reset == p.bits, "domain_reset pulses once per write",
              $sformatf("domain_reset %b, written %b", domain_reset, p.bits));
      end
    end
    while (expected_pulses.size() > 0 && cycle > expected_pulses[0].cycle + 8) begin
      `CHECK(1'b0, "domain_reset pulses once per write",
            $sformatf("no pulse for the write of %b", expected_pulses[0].bits));
      void'(expected_pulses.pop_front());
    end
  endtask

  // LINK DRIVERS
  // One server per link drives the request ports, so the handshake exists once per link. It looks
  // at the monitor 1 ps after each rising edge. Scenario tasks queue a request and poll for its end,
  // and they are entered and left just after a falling edge, so one link can request back to back.
  typedef struct {
    bit          write;
    logic [15:0] addr;
    logic [31:0] wdata;
  } request_t;

  request_t    request_queue [2][$];
  event        request_event [2];
  int unsigned requests_done [2] = '{0, 0};
  logic [31:0] done_data [2];
  int unsigned done_taken [2];

  for (genvar l = 0; l < 2; l++) begin : server
    initial forever begin
      request_t    r;
      int unsigned epoch;
      int          waited;
      while (request_queue[l].size() == 0) @(request_event[l]);
      r      = request_queue[l][0];
      epoch  = reset_epoch;
      waited = 0;
      done_data[l]     = 'x;
      accepted[l]      = 1'b0;
      reg_req_valid[l] = 1'b1;
      reg_req_write[l] = r.write;
      reg_req_addr[l]  = r.addr;
      reg_req_wdata[l] = r.wdata;
      do begin
        @(posedge clk);
        #1;
        waited++;
      end while (!accepted[l] && waited < TIMEOUT && epoch == reset_epoch);
      reg_req_valid[l] = 1'b0;
      done_taken[l] = accept_cycle[l];
      if (epoch == reset_epoch) begin
        `CHECK(accepted[l], "every request is taken", $sformatf("link %0d address 0x%03h", l, r.addr));
        if (!r.write && accepted[l]) begin
          waited = 0;
          while (!resp_seen[l] && waited < TIMEOUT && epoch == reset_epoch) begin
            @(posedge clk);
            #1;
            waited++;
          end
          if (epoch == reset_epoch) begin
            `CHECK(resp_seen[l], "every read is answered", $sformatf("link %0d address 0x%03h", l, r.addr));
            done_data[l] = resp_data[l];
          end
        end
      end
      void'(request_queue[l].pop_front());
      requests_done[l]++;
    end
  end

  task automatic reg_access(input int link, input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int unsigned taken);
    int unsigned id = requests_done[link] + 1;
    request_queue[link].push_back('{write: write, addr: addr, wdata: wdata});
    -> request_event[link];
    do @(negedge clk); while (requests_done[link] < id);
    rdata = done_data[link];
    taken = done_taken[link];
  endtask

  task automatic reg_write(input int link, input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused_data;
    int unsigned taken;
    reg_access(link, 1'b1, addr, data, unused_data, taken);
  endtask

  task automatic reg_read(input int link, input logic [15:0] addr, output logic [31:0] data);
    int unsigned taken;
    reg_access(link, 1'b0, addr, 32'd0, data, taken);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // EVENT SOURCE AND SINKS
  int ready_percent [2] = '{100, 100};

  always @(negedge clk)
    for (int i = 0; i < 2; i++) ev_ready[i] <= $urandom_range(99) < ready_percent[i];

  task automatic send_event(input logic [1:0] links, input logic [7:0] code, input logic [31:0] arg,
                            input int patience = 2000);
    int unsigned epoch = reset_epoch;
    int waited = 0;
    event_accepted = 1'b0;
    event_present_cycle = cycle;
    event_valid = 1'b1;
    event_links = links;
    event_code  = code;
    event_arg   = arg;
    do begin
      @(negedge clk);
      waited++;
    end while (!event_accepted && waited < patience && epoch == reset_epoch);
    event_valid = 1'b0;
    if (epoch == reset_epoch) `CHECK(event_accepted, "every event is taken", $sformatf("code %0d to links %b", code, links));
  endtask

  task automatic drain_events();
    int waited = 0;
    while ((expected_events[0].size() != 0 || expected_events[1].size() != 0) && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    `CHECK(expected_events[0].size() == 0 && expected_events[1].size() == 0,
          "event delivered to its links in order",
          $sformatf("%0d and %0d events not delivered", expected_events[0].size(), expected_events[1].size()));
  endtask

  // SPI FLASH MODEL
  // A 16 MiB flash with the usual command set. Output bits change 7 ns after the falling clock edge,
  // and the data line carries random bits whenever the flash does not drive it, so a capture taken
  // in the wrong clock cycle shows.
  byte unsigned flash_memory [int unsigned];
  byte unsigned flash_id [4] = '{8'hEF, 8'h40, 8'h18, 8'h5A};
  bit           flash_wel = 1'b0;
  bit           flash_wip = 1'b0;
  int unsigned  flash_busy_until = 0;
  byte unsigned frame_bytes[$];
  int           frame_bits = 0;
  logic [7:0]   shift_in = '0;
  time          sck_rise_time = 0;
  logic         sck_sampled = 1'b0, mosi_sampled = 1'b0;
  int           out_bit;
  byte unsigned out_byte;
  string        frame_text;
  string        frames[$];

  function automatic byte unsigned flash_byte(input int unsigned addr);
    return flash_memory.exists(addr & 24'hFF_FFFF) ? flash_memory[addr & 24'hFF_FFFF] : 8'hFF;
  endfunction

  function automatic byte unsigned flash_out_byte(input int index);
    int unsigned addr;
    case (frame_bytes[0])
      8'h9F: return index < 4 ? flash_id[index] : 8'h00;
      8'h05: return {6'd0, flash_wel, flash_wip};
      8'h03: begin
        addr = {frame_bytes[1], frame_bytes[2], frame_bytes[3]};
        return flash_byte(addr + index);
      end
      default: return 8'h00;
    endcase
  endfunction

  function automatic int out_start();
    if (frame_bytes.size() == 0) return -1;
    case (frame_bytes[0])
      8'h9F, 8'h05: return 8;
      8'h03:        return 32;
      default:      return -1;
    endcase
  endfunction

  always @(negedge cfg_cs_n) begin
    `CHECK(!cfg_sck, "flash SPI mode 0 at 22.5 MHz", "clock high when chip select falls");
    frame_bytes.delete();
    frame_bits    = 0;
    sck_rise_time = 0;
  end

  always @(posedge cfg_sck)
    if (!cfg_cs_n) begin
      if (sck_rise_time != 0)
        `CHECK($time - sck_rise_time == 4 * PERIOD, "flash SPI mode 0 at 22.5 MHz",
              $sformatf("clock period %0d ps", $time - sck_rise_time));
      sck_rise_time = $time;
      shift_in      = {shift_in[6:0], cfg_mosi};
      frame_bits++;
      if (frame_bits % 8 == 0) frame_bytes.push_back(shift_in);
    end

  always @(negedge cfg_sck)
    if (!cfg_cs_n) begin
      out_bit = frame_bits - out_start();
      if (out_start() >= 0 && out_bit >= 0) begin
        out_byte = flash_out_byte(out_bit / 8);
        #7000 cfg_miso = out_byte[7 - out_bit % 8];
      end else begin
        #7000 cfg_miso = 1'($urandom);
      end
    end

  always @(posedge cfg_cs_n) begin
    cfg_miso   = 1'($urandom);
    frame_text = "";
    if (rst_n) `CHECK(!cfg_sck, "flash SPI mode 0 at 22.5 MHz", "clock high when chip select rises");
    foreach (frame_bytes[k]) frame_text = {frame_text, $sformatf("%02x", frame_bytes[k])};
    if (frame_bits % 8 != 0) frame_text = {frame_text, $sformatf("+%0d", frame_bits % 8)};
    if (frame_bits > 0) frames.push_back(frame_text);
    if (frame_bits > 0 && frame_bits % 8 == 0) flash_execute();
  end

  // Data may change only while the clock is low and never with its rising edge.
  always @(posedge clk) begin
    if (rst_n && !cfg_cs_n && sck_sampled && cfg_sck && cfg_mosi != mosi_sampled)
      `CHECK(1'b0, "flash SPI mode 0 at 22.5 MHz", "data changed while the clock was high");
    if (rst_n && !cfg_cs_n && !sck_sampled && cfg_sck && cfg_mosi != mosi_sampled)
      `CHECK(1'b0, "flash SPI mode 0 at 22.5 MHz", "data changed with the rising clock edge");
    sck_sampled  <= cfg_sck;
    mosi_sampled <= cfg_mosi;
  end

  function automatic void flash_execute();
    int unsigned addr;
    case (frame_bytes[0])
      8'h06: flash_wel = 1'b1;
      8'h04: flash_wel = 1'b0;
      8'h02: if (flash_wel && frame_bytes.size() >= 5) begin
        addr = {frame_bytes[1], frame_bytes[2], frame_bytes[3]};
        for (int k = 4; k < frame_bytes.size(); k++)
          flash_memory[(addr & 24'hFFFF00) | ((addr + k - 4) & 8'hFF)] = flash_byte(addr + k - 4) & frame_bytes[k];
        flash_wel = 1'b0;
        flash_wip = 1'b1;
        flash_busy_until = cycle + 300;
      end
      8'hD8: if (flash_wel && frame_bytes.size() == 4) begin
        addr = {frame_bytes[1], frame_bytes[2], 8'h00} & 24'hFF0000;
        for (int unsigned a = addr; a < addr + 32'h10000; a++)
          if (flash_memory.exists(a)) flash_memory.delete(a);
        flash_wel = 1'b0;
        flash_wip = 1'b1;
        flash_busy_until = cycle + 600;
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk)
    if (flash_wip && cycle >= flash_busy_until) flash_wip = 1'b0;

  always @(posedge clk)
    if (rst_n && cycle > reset_cycle + 4)
      `CHECK(cfg_wp_n && cfg_hold_n, "flash wp_n and hold_n held high", "a control pin is low");

  function automatic void flash_store(input int unsigned addr, input logic [31:0] data);
    for (int k = 0; k < 4; k++) flash_memory[addr + k] = data[31 - 8 * k -: 8];
  endfunction

  // CONFIGURATION COMMANDS
  task automatic cfg_run(input int link, input logic [2:0] op, input logic [31:0] addr, input logic [31:0] wdata,
                         output logic [31:0] first_status, output logic [31:0] last_status,
                         output logic [31:0] rdata);
    int polls = 0;
    reg_write(link, A_CFG_ADDR, addr);
    reg_write(link, A_CFG_WDATA, wdata);
    reg_write(link, A_CFG_CMD, {29'd0, op});
    reg_read(link, A_CFG_CMD, first_status);
    last_status = first_status;
    while (last_status[0] && polls < 200) begin
      idle(8);
      reg_read(link, A_CFG_CMD, last_status);
      polls++;
    end
    `CHECK(!last_status[0], "flash operation ends", $sformatf("op %0d still busy", op));
    reg_read(link, A_CFG_RDATA, rdata);
  endtask

  task automatic flash_read_word(input int link, input logic [31:0] addr, output logic [31:0] data);
    logic [31:0] first_status, last_status;
    cfg_run(link, OP_READ, addr, 32'd0, first_status, last_status, data);
  endtask

  task automatic flash_wait_ready(input int link);
    logic [31:0] first_status, last_status, data;
    int polls = 0;
    do begin
      cfg_run(link, OP_READ_STATUS, 32'd0, 32'd0, first_status, last_status, data);
      polls++;
    end while (data[0] && polls < 50);
    `CHECK(!data[0], "flash READ_STATUS", "write in progress never cleared");
  endtask

  function automatic bit frames_are(input string expected[$]);
    if (frames.size() != expected.size()) return 1'b0;
    foreach (expected[k]) if (frames[k] != expected[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string frame_list();
    string text = "";
    foreach (frames[k]) text = {text, " ", frames[k]};
    return text == "" ? " none" : text;
  endfunction

  // SCENARIOS
  bit stop = 1'b0;   // ends the background traffic of a scenario
  logic [15:0] rw_addresses[$] = '{A_CONTROL, A_AGE_LIMIT, A_RETRY_LIMIT, A_REBUILD_END, A_CFG_ADDR};
  logic [15:0] ro_addresses[$] = '{A_ID, A_VERSION, A_DEVICE_LOST, A_STATUS, A_REBUILD_PROGRESS, A_LOG_STATUS,
                                    A_LOG_POP, A_LOG_TIME, A_LOG_CODE, A_CFG_RDATA};
  logic [15:0] unused_addresses[$] = '{16'h02C, 16'h0FC, 16'h110, 16'h1FC, 16'h210, 16'h3FC,
                                        16'h520, 16'h5FC, 16'h600, 16'h608, 16'h800, 16'h1008, 16'h2008, 16'h4008,
                                        16'h8008, 16'hFFFC};

  function automatic logic [31:0] random_status();
    logic [31:0] value = $urandom;
    value[17]    = 1'b0;
    value[31:30] = 2'b00;
    return value;
  endfunction

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    idle(4);
  endtask

  task automatic reset_at_power_up();
    logic [31:0] id_value, version_value;
    int unsigned taken0, taken1;

    // Both links request, an event waits and every counter pulses during reset. None may be taken or
    // counted, and the requests stay up into the first cycle after reset.
    rst_n = 1'b0;
    count_inc   = '1;
    event_valid = 1'b1;
    event_links = 2'b11;
    event_code  = 8'd3;
    fork
      reg_access(0, 1'b0, A_ID, 32'd0, id_value, taken0);
      reg_access(1, 1'b0, A_VERSION, 32'd0, version_value, taken1);
      begin
        idle(20);
        count_inc   = '0;
        event_valid = 1'b0;
        #1;
        rst_n = 1'b1;
      end
    join
    `CHECK(id_value == ID_VALUE && version_value == VERSION_VALUE, "access in the first cycle after reset",
          $sformatf("ID 0x%08h VERSION 0x%08h", id_value, version_value));
  endtask

  task automatic check_reset_values(input int link);
    logic [31:0] value;
    reg_read(link, A_ID, value);
    `CHECK(value == ID_VALUE, "reset value of every register", $sformatf("ID 0x%08h", value));
    reg_read(link, A_VERSION, value);
    `CHECK(value == VERSION_VALUE, "reset value of every register", $sformatf("VERSION 0x%08h", value));
    reg_read(link, A_CONTROL, value);
    `CHECK(value == 32'h3, "reset value of every register", $sformatf("CONTROL 0x%08h", value));
    reg_read(link, A_AGE_LIMIT, value);
    `CHECK(value == 32'd100, "reset value of every register", $sformatf("AGE_LIMIT 0x%08h", value));
    reg_read(link, A_RETRY_LIMIT, value);
    `CHECK(value == 32'd3, "reset value of every register", $sformatf("RETRY_LIMIT 0x%08h", value));
    reg_read(link, A_DEVICE_REPLACE, value);
    `CHECK(value == 32'd0, "reset value of every register", $sformatf("DEVICE_REPLACE 0x%08h", value));
    reg_read(link, A_DEVICE_LOST, value);
    `CHECK(value == 32'd0, "reset value of every register", $sformatf("DEVICE_LOST 0x%08h", value));
    reg_read(link, A_DOMAIN_RESET, value);
    `CHECK(value == 32'd0, "reset value of every register", $sformatf("DOMAIN_RESET 0x%08h", value));
    reg_read(link, A_REBUILD_END, value);
    `CHECK(value == 32'd0, "reset value of every register", $sformatf("REBUILD_END 0x%08h", value));
    reg_read(link, A_REBUILD_PROGRESS, value);
    `CHECK(value == 32'd0, "reset value of every register", $sformatf("REBUILD_PROGRESS 0x%08h", value));
    reg_read(link, A_LOG_STATUS, value);
    `CHECK(value == 32'd0, "reset value of every register", $sformatf("LOG_STATUS 0x%08h", value));
    reg_read(link, A_CFG_CMD, value);
    `CHECK(value == 32'd0, "reset value of every register", $sformatf("CFG_CMD 0x%08h", value));
    reg_read(link, A_CFG_ADDR, value);
    `CHECK(value == 32'd0, "reset value of every register", $sformatf("CFG_ADDR 0x%08h", value));
    reg_read(link, A_CFG_WDATA, value);
    `CHECK(value == 32'd0, "reset value of every register", $sformatf("CFG_WDATA 0x%08h", value));
    reg_read(link, A_CFG_RDATA, value);
    `CHECK(value == 32'd0, "reset value of every register", $sformatf("CFG_RDATA 0x%08h", value));
    for (int n = 0; n < NCOUNTERS; n++) begin
      reg_read(link, A_COUNTER + 4 * n, value);
      `CHECK(value == 32'd0, "reset value of every register", $sformatf("COUNTER %0d 0x%08h", n, value));
    end
    `CHECK(flush_enable && scrub_enable && age_limit_ms == 16'd100 && retry_limit == 4'd3 && device_replace == '0 &&
          domain_reset == 5'd0 && !rebuild_request && rebuild_end == '0, "settings outputs at reset",
          "an output differs from its reset value");
  endtask

  task automatic write_read_back();
    logic [31:0] value, data;
    for (int round = 0; round < 12; round++)
      foreach (rw_addresses[k])
        for (int link = 0; link < 2; link++) begin
          data = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'd0 : $urandom;
          reg_write(link, rw_addresses[k], data);
          reg_read(link, rw_addresses[k], value);
          `CHECK(value == (data & field_mask(rw_addresses[k])), "write and read back",
                $sformatf("link %0d address 0x%03h wrote 0x%08h, read 0x%08h", link, rw_addresses[k], data, value));
          reg_read(1 - link, rw_addresses[k], value);
          `CHECK(value == (data & field_mask(rw_addresses[k])), "write and read back",
                $sformatf("link %0d address 0x%03h read 0x%08h", 1 - link, rw_addresses[k], value));
          idle(8);
        end
  endtask

  task automatic same_cycle_requests();
    logic [31:0] value0, value1, data0, data1, final_value;
    int unsigned taken0, taken1;
    for (int round = 0; round < 20; round++) begin
      logic [15:0] addr = rw_addresses[round % rw_addresses.size()];

      // Both write one register
      data0 = $urandom;
      data1 = $urandom;
      fork
        reg_access(0, 1'b1, addr, data0, value0, taken0);
        reg_access(1, 1'b1, addr, data1, value1, taken1);
      join
      reg_read(round % 2, addr, final_value);
      `CHECK(final_value == ((taken0 > taken1 ? data0 : data1) & field_mask(addr)), "later write wins",
            $sformatf("address 0x%03h read 0x%08h, later write 0x%08h", addr, final_value,
                      taken0 > taken1 ? data0 : data1));

      // Both read one register
      fork
        reg_access(0, 1'b0, addr, 32'd0, value0, taken0);
        reg_access(1, 1'b0, addr, 32'd0, value1, taken1);
      join
      `CHECK(value0 === final_value && value1 === final_value, "same-cycle requests from both links answered",
            $sformatf("reads 0x%08h 0x%08h, register 0x%08h", value0, value1, final_value));

      // One writes while the other reads
      data0 = $urandom;
      fork
        reg_access(round % 2, 1'b1, addr, data0, value0, taken0);
        reg_access(1 - round % 2, 1'b0, addr, 32'd0, value1, taken1);
      join
      `CHECK(value1 === (taken1 > taken0 ? model_value(addr) : final_value), "read beside a write sees the order of service",
            $sformatf("address 0x%03h read 0x%08h", addr, value1));
      idle(8);
    end
  endtask

  task automatic back_to_back_requests();
    logic [31:0] value;
    // Link A writes back to back while link B reads, so service must alternate whenever both wait.
    fork
      for (int k = 0; k < 40; k++) reg_write(0, A_AGE_LIMIT, 32'h100 + k);
      for (int k = 0; k < 40; k++) reg_read(1, k % 2 ? A_ID : A_AGE_LIMIT, value);
    join
    idle(8);
  endtask

  task automatic read_only_registers();
    logic [31:0] previous_values [$];
    logic [31:0] value;
    logic [31:0] log_before;
    foreach (ro_addresses[k]) begin
      if (ro_addresses[k] == A_LOG_POP) continue;
      reg_read(0, ro_addresses[k], value);
      previous_values.push_back(value);
    end
    reg_read(0, A_LOG_STATUS, log_before);
    foreach (ro_addresses[k]) begin
      reg_write(k % 2, ro_addresses[k], 32'hFFFF_FFFF);
      reg_write(1 - k % 2, ro_addresses[k], 32'h5A5A_A5A5);
    end
    for (int n = 0; n < NCOUNTERS; n++) reg_write(n % 2, A_COUNTER + 4 * n, 32'hFFFF_FFF0 | n);
    idle(20);
    begin
      int k2 = 0;
      foreach (ro_addresses[k]) begin
        if (ro_addresses[k] == A_LOG_POP) continue;
        reg_read(1, ro_addresses[k], value);
        `CHECK(value == previous_values[k2], "read-only registers ignore writes",
              $sformatf("address 0x%03h read 0x%08h, was 0x%08h", ro_addresses[k], value, previous_values[k2]));
        k2++;
      end
    end
    reg_read(1, A_LOG_STATUS, value);
    `CHECK(value == log_before, "read-only registers ignore writes", "a write to LOG_POP removed an entry");
    for (int n = 0; n < NCOUNTERS; n++) begin
      reg_read(n % 2, A_COUNTER + 4 * n, value);
      `CHECK(value == saturated(pulses[n]), "read-only registers ignore writes",
            $sformatf("COUNTER %0d read 0x%08h after a write", n, value));
    end
    reg_write(0, A_CFG_WDATA, 32'h1234_5678);
    reg_read(1, A_CFG_WDATA, value);
    `CHECK(value == 32'd0, "write-only registers read 0", $sformatf("CFG_WDATA 0x%08h", value));
  endtask

  task automatic unused_addresses_test();
    logic [31:0] value;
    foreach (unused_addresses[k]) begin
      reg_write(k % 2, unused_addresses[k], 32'hFFFF_FFFF);
      reg_read(1 - k % 2, unused_addresses[k], value);
      `CHECK(value == 32'd0, "unused addresses read 0 and ignore writes",
            $sformatf("address 0x%04h read 0x%08h", unused_addresses[k], value));
    end
    idle(10);
    foreach (rw_addresses[k]) begin
      reg_read(0, rw_addresses[k], value);
      `CHECK(value == model_value(rw_addresses[k]), "unused addresses read 0 and ignore writes",
            $sformatf("address 0x%03h changed to 0x%08h", rw_addresses[k], value));
    end
  endtask

  // REBUILD REGISTERS
  // The inputs stand in for a running rebuild of the cache manager.
  int unsigned rebuild_pulses = 0;

  always @(posedge clk)
    if (rst_n && rebuild_request) begin
      rebuild_pulses++;
      `CHECK(device_replace == model_replace[NDEV-1:0], "DEVICE_REPLACE write pulses rebuild_request with its devices",
            $sformatf("devices 0x%03h, written 0x%03h", device_replace, model_replace));
    end

  task automatic rebuild_registers();
    logic [31:0] value;
    int unsigned pulses_before;

    pulses_before = rebuild_pulses;
    reg_write(0, A_DEVICE_REPLACE, 32'h0000_0011);
    idle(8);
    reg_write(1, A_DEVICE_REPLACE, 32'hFFFF_F000 | 32'h2);
    idle(8);
    `CHECK(rebuild_pulses == pulses_before + 2, "DEVICE_REPLACE write pulses rebuild_request with its devices",
          $sformatf("%0d pulses for two writes", rebuild_pulses - pulses_before));
    reg_read(0, A_DEVICE_REPLACE, value);
    `CHECK(value == 32'd0, "DEVICE_REPLACE reads the devices being rebuilt", $sformatf("idle read 0x%08h", value));

    rebuild_devices  = NDEV'(32'h11);
    rebuild_progress = 25'd5;
    rebuild_running  = 1'b1;
    device_lost      = NDEV'(32'h4);
    idle(4);
    reg_read(1, A_DEVICE_REPLACE, value);
    `CHECK(value == 32'h11, "DEVICE_REPLACE reads the devices being rebuilt", $sformatf("read 0x%08h", value));
    reg_read(0, A_DEVICE_LOST, value);
    `CHECK(value == 32'h15, "DEVICE_LOST includes the devices being rebuilt", $sformatf("read 0x%08h", value));
    reg_read(0, A_REBUILD_PROGRESS, value);
    `CHECK(value == 32'h8000_0005, "REBUILD_PROGRESS shows the next stripe and running", $sformatf("read 0x%08h", value));
    reg_write(1, A_REBUILD_END, 32'h0123_4567);
    reg_read(0, A_REBUILD_END, value);
    `CHECK(value == model_rebuild_end && value != 32'h0123_4567, "REBUILD_END write ignored while a rebuild runs",
          $sformatf("read 0x%08h", value));

    rebuild_devices  = '0;
    rebuild_progress = 25'h1FF_FFFF;
    rebuild_running  = 1'b0;
    device_lost      = '0;
    idle(4);
    reg_read(1, A_REBUILD_PROGRESS, value);
    `CHECK(value == 32'h01FF_FFFF, "REBUILD_PROGRESS shows the next stripe and running", $sformatf("read 0x%08h", value));
    reg_read(1, A_DEVICE_LOST, value);
    `CHECK(value == 32'd0, "DEVICE_LOST includes the devices being rebuilt", $sformatf("read 0x%08h after the end", value));
    reg_write(0, A_REBUILD_END, 32'hFFFF_FFFF);
    reg_read(1, A_REBUILD_END, value);
    `CHECK(value == 32'h01FF_FFFF, "write and read back", $sformatf("REBUILD_END read 0x%08h", value));
    rebuild_progress = '0;
    idle(8);
  endtask

  task automatic domain_reset_test();
    logic [31:0] value;
    for (int b = 0; b < 5; b++) begin
      reg_write(b % 2, A_DOMAIN_RESET, 32'd1 << b);
      idle(12);
    end
    reg_write(0, A_DOMAIN_RESET, 32'hFFFF_FFE0);
    idle(12);
    reg_write(1, A_DOMAIN_RESET, 32'hFFFF_FFFF);
    idle(12);
    reg_write(0, A_DOMAIN_RESET, 32'h0000_0015);
    reg_read(1, A_DOMAIN_RESET, value);
    `CHECK(value == 32'd0, "DOMAIN_RESET reads 0", $sformatf("read 0x%08h", value));
    idle(12);
    `CHECK(expected_pulses.size() == 0, "domain_reset pulses once per write", "a pulse is missing");
  endtask

  task automatic status_test();
    logic [31:0] value;
    for (int round = 0; round < 16; round++) begin
      status      = random_status();
      device_lost = $urandom;
      idle(4);
      reg_read(round % 2, A_STATUS, value);
      `CHECK(value == status, "STATUS shows the status input", $sformatf("read 0x%08h, status 0x%08h", value, status));
      reg_read(1 - round % 2, A_DEVICE_LOST, value);
      `CHECK(value == {{(32 - NDEV){1'b0}}, device_lost}, "DEVICE_LOST shows device_lost",
            $sformatf("read 0x%08h, device_lost 0x%03h", value, device_lost));
    end
    status      = '0;
    device_lost = '0;
  endtask

  task automatic pulse(input int n, input int length);
    count_inc[n][0] = 1'b1;
    idle(length);
    count_inc[n][0] = 1'b0;
  endtask

  task automatic read_all_counters(input string name);
    logic [31:0] value;
    idle(8);
    for (int n = 0; n < NCOUNTERS; n++) begin
      reg_read(n % 2, A_COUNTER + 4 * n, value);
      `CHECK(value == saturated(pulses[n]), name,
            $sformatf("COUNTER %0d read %0d, pulses %0d", n, value, pulses[n]));
    end
  endtask

  task automatic counter_each_pulse();
    // Each counter alone: one single pulse, a run of consecutive pulses and a gapped pair, n + 4 in all.
    for (int n = 0; n < NCOUNTERS; n++) begin
      pulse(n, 1);
      idle(3);
      pulse(n, n + 1);
      idle(1);
      pulse(n, 1);
      idle(1);
      pulse(n, 1);
      idle(2);
    end
    read_all_counters("counter counts each pulse");
  endtask

  task automatic counters_together();
    for (int k = 0; k < 3000; k++) begin
      for (int n = 0; n < NCOUNTERS; n++) count_inc[n] = k < 40 ? '1 : NSOURCES'($urandom);
      idle(1);
    end
    count_inc = '0;
    read_all_counters("counters count pulses in the same cycle");
  endtask

  // Every source of a counter of several channels or engines reports in the same cycle, in single
  // cycles and in runs, and the counter must gain one per source and cycle.
  task automatic counters_coincident();
    logic [31:0] value;
    int          expected;
    foreach (MULTI[n])
      if (MULTI[n]) begin
        expected = int'(pulses[n]);
        for (int k = 1; k <= NSOURCES; k++) begin
          count_inc[n] = NSOURCES'((longint'(1) << k) - 1);
          idle(1);
          count_inc[n] = '0;
          idle(2);
          expected += k;
        end
        count_inc[n] = '1;
        idle(NCOUNTERS + 5);
        count_inc[n] = '0;
        expected += NSOURCES * (NCOUNTERS + 5);
        idle(8);
        reg_read(n % 2, A_COUNTER + 4 * n, value);
        `CHECK(value == 32'(expected), "coincident events of a counter all counted",
              $sformatf("COUNTER %0d read %0d after %0d events", n, value, expected));
      end
  endtask

  // UPSET IN THE CAPTURED REQUEST
  // One register of the captured request is flipped in the clock after the take: the word of a
  // REG_WRITE of AGE_LIMIT turns into CONTROL, and a REG_READ of CONTROL turns into a write of 0.
  // OLD_SITES names the single registers that the capture had before it was voted.
`ifdef OLD_SITES
  `define SITE_REQUEST_WORD  dut.request_addr[2]
  `define SITE_REQUEST_WRITE dut.request_write
`else
  // request_t is write, word (10 bits) and wdata (32 bits) from the top.
  `define SITE_REQUEST_WORD  dut.request_held.reg_c.value[32]
  `define SITE_REQUEST_WRITE dut.request_held.reg_c.value[42]
`endif

  task automatic flip_after_take(input int link, input bit write_bit);
    do @(negedge clk); while (!(reg_req_valid[link] && reg_req_ready[link]));
    @(posedge clk);
    #1;
    if (write_bit) `SITE_REQUEST_WRITE = ~`SITE_REQUEST_WRITE;
    else           `SITE_REQUEST_WORD = ~`SITE_REQUEST_WORD;
  endtask

  task automatic captured_request_upset();
    logic [31:0] value, control, age, expected;
    expected = model_control;
    fork
      reg_write(0, A_AGE_LIMIT, 32'd100);
      flip_after_take(0, 1'b0);
    join
    fork
      reg_read(1, A_CONTROL, value);
      flip_after_take(1, 1'b1);
    join
    idle(8);
    reg_read(0, A_CONTROL, control);
    reg_read(0, A_AGE_LIMIT, age);
    `CHECK(value == expected && control == expected && age == 32'd100, "upset in the captured request is masked",
          $sformatf("CONTROL read 0x%0h then 0x%0h, AGE_LIMIT %0d", value, control, age));
  endtask

  task automatic counter_reads_during_pulses();
    int chosen[4] = '{0, 17, 51, NCOUNTERS - 1};
    foreach (chosen[c]) begin
      stop = 1'b0;
      fork
        begin
          for (int k = 0; k < 1500; k++) begin
            count_inc[chosen[c]][0] = $urandom_range(99) < 60;
            idle(1);
          end
          count_inc[chosen[c]][0] = 1'b0;
          stop = 1'b1;
        end
        begin
          logic [31:0] value;
          while (!stop) reg_read(0, A_COUNTER + 4 * chosen[c], value);
        end
        begin
          logic [31:0] value;
          while (!stop) reg_read(1, A_COUNTER + 4 * chosen[c], value);
        end
      join
    end
    read_all_counters("counter counts each pulse");
  endtask

  task automatic log_pop(input int link, output logic [31:0] time_word, output logic [31:0] code_word,
                         output logic [31:0] arg);
    reg_read(link, A_LOG_TIME, time_word);
    reg_read(link, A_LOG_CODE, code_word);
    reg_read(link, A_LOG_POP, arg);
  endtask

  // Pops every modelled entry and checks code, argument and the spacing of the timestamps. An event
  // may be stamped at any cycle from its first presentation to 2 cycles after it was taken, because
  // the documents do not say which.
  task automatic log_check_all(input string name);
    logic [31:0] time_word, code_word, arg, value;
    entry_t previous;
    logic [23:0] previous_time;
    int k = 0;
    while (log_model.size() > 0) begin
      entry_t e = log_model[0];
      log_pop(k % 2, time_word, code_word, arg);
      `CHECK(code_word[7:0] == e.code && arg == e.arg, name,
            $sformatf("entry %0d code %0d arg 0x%08h, expected code %0d arg 0x%08h", k, code_word[7:0], arg,
                      e.code, e.arg));
      `CHECK(time_word[31:30] == 2'b00, "log entries read clean", $sformatf("LOG_TIME 0x%08h", time_word));
      if (k > 0) begin
        longint lowest  = longint'(e.presented) - longint'(previous.cycle) - 2;
        longint highest = longint'(e.cycle) - longint'(previous.presented) + 2;
        longint delta   = (time_word[23:0] - previous_time) & 24'hFF_FFFF;
        if (highest >= (1 << 24)) delta += longint'(1 << 24) * ((highest - delta) >> 24);
        `CHECK(delta >= lowest && delta <= highest, "log timestamp counts core cycles",
              $sformatf("entry %0d timestamp step %0d, expected %0d to %0d", k, delta, lowest, highest));
      end
      previous      = e;
      previous_time = time_word[23:0];
      void'(log_model.pop_front());
      k++;
    end
    reg_read(0, A_LOG_STATUS, value);
    `CHECK(value[9:0] == 10'd0, name, $sformatf("LOG_STATUS 0x%08h after popping every entry", value));
  endtask

  task automatic events_basic();
    logic [31:0] value;
    ready_percent = '{100, 100};
    send_event(2'b01, 8'd1, 32'h0000_1234);
    send_event(2'b10, 8'd1, 32'h0000_4321);
    send_event(2'b11, 8'd3, 32'd7);
    send_event(2'b11, 8'd5, 32'd0);
    send_event(2'b11, 8'd2, 32'hDEAD_BEEF);
    drain_events();
    idle(10);
    reg_read(1, A_LOG_STATUS, value);
    `CHECK(value == 32'd5, "events logged in order", $sformatf("LOG_STATUS 0x%08h after 5 events", value));
    log_check_all("events logged in order");
  endtask

  task automatic events_random();
    ready_percent = '{70, 40};
    for (int k = 0; k < 400; k++) begin
      logic [1:0] links = $urandom_range(3, 1);
      logic [7:0] code  = 8'(links == 2'b11 ? 2 + 3 * $urandom_range(1) : 1);
      send_event(links, code, $urandom);
      if ($urandom_range(3) == 0) idle($urandom_range(20));
      if (k % 100 == 99) ready_percent = '{$urandom_range(100, 10), $urandom_range(100, 10)};
    end
    ready_percent = '{100, 100};
    drain_events();
    idle(10);
    log_check_all("events logged in order");
  endtask

  task automatic event_queue_depth();
    for (int link = 0; link < 2; link++) begin
      int waited = 0;
      ready_percent[link] = 0;
      ready_percent[1 - link] = 100;
      idle(2);
      for (int k = 0; k < 4; k++) send_event(2'(1 << link), 8'd1, 32'h100 * link + k, 50);
      // The fifth event must wait until the link takes events again.
      event_accepted = 1'b0;
      event_present_cycle = cycle;
      event_valid = 1'b1;
      event_links = 2'(1 << link);
      event_code  = 8'd1;
      event_arg   = 32'h100 * link + 4;
      idle(60);
      `CHECK(!event_accepted, "event queue holds 4 per link", $sformatf("link %0d took a fifth event", link));
      ready_percent[link] = 100;
      while (!event_accepted && waited < 200) begin
        idle(1);
        waited++;
      end
      event_valid = 1'b0;
      `CHECK(event_accepted, "event queue holds 4 per link", $sformatf("link %0d never took the fifth event", link));
      drain_events();
    end
    idle(10);
    log_check_all("events logged in order");
  endtask

  task automatic event_seq_gap();
    logic [31:0] value;
    send_event(2'b01, 8'd4, 32'd77);
    drain_events();
    idle(10);
    reg_read(0, A_LOG_STATUS, value);
    `CHECK(value[9:0] == 10'd0, "SEQ_GAP is not logged", $sformatf("LOG_STATUS 0x%08h", value));
    log_model.delete();
    for (int k = 0; k < LOG_DEPTH && value[9:0] != 10'd0; k++) begin
      reg_read(0, A_LOG_POP, value);
      idle(10);
      reg_read(0, A_LOG_STATUS, value);
    end
  endtask

  task automatic log_overflow_test();
    logic [31:0] value, t, c, a;
    ready_percent = '{100, 100};
    for (int k = 0; k < LOG_DEPTH + 3; k++) send_event(2'b11, 8'd3, 32'h1000 + k);
    drain_events();
    idle(10);
    reg_read(0, A_LOG_STATUS, value);
    `CHECK(value == 32'h8000_0200, "log overflow", $sformatf("LOG_STATUS 0x%08h after %0d events", value, LOG_DEPTH + 3));
    log_pop(1, t, c, a);
    `CHECK(a == 32'h1003, "log overflow", $sformatf("oldest argument 0x%08h after overwrite", a));
    void'(log_model.pop_front());

    // Both links pop in the same cycle and must get the two oldest entries, one each.
    for (int k = 0; k < 8; k++) begin
      logic [31:0] arg0, arg1;
      int unsigned taken0, taken1;
      entry_t first = log_model[0], second = log_model[1];
      fork
        reg_access(0, 1'b0, A_LOG_POP, 32'd0, arg0, taken0);
        reg_access(1, 1'b0, A_LOG_POP, 32'd0, arg1, taken1);
      join
      `CHECK((taken0 < taken1 ? arg0 : arg1) == first.arg && (taken0 < taken1 ? arg1 : arg0) == second.arg,
            "log pop from both links", $sformatf("popped 0x%08h and 0x%08h, oldest 0x%08h and 0x%08h", arg0, arg1,
                                                 first.arg, second.arg));
      void'(log_model.pop_front());
      void'(log_model.pop_front());
    end
    reg_read(0, A_LOG_STATUS, value);
    `CHECK(value == 32'h8000_0000 | (LOG_DEPTH - 17), "log pop from both links", $sformatf("LOG_STATUS 0x%08h", value));
    log_check_all("log overflow");
    reg_read(1, A_LOG_STATUS, value);
    `CHECK(value == 32'h8000_0000, "log overflow", $sformatf("LOG_STATUS 0x%08h once empty, overflow kept", value));
  endtask

  task automatic log_pops_beside_events();
    stop = 1'b0;
    ready_percent = '{80, 80};
    fork
      begin
        for (int k = 0; k < 200; k++) begin
          send_event(2'b11, 8'd2, 32'h2000 + k);
          idle($urandom_range(12));
        end
        stop = 1'b1;
      end
      begin
        logic [31:0] arg;
        while (!stop) begin
          if (log_model.size() >= 2 && cycle > log_model[1].cycle + 10) begin
            entry_t e = log_model[0];
            reg_read($urandom_range(1), A_LOG_POP, arg);
            `CHECK(arg == e.arg, "log pops beside new events", $sformatf("popped 0x%08h, oldest 0x%08h", arg, e.arg));
            void'(log_model.pop_front());
          end else idle(1);
        end
      end
    join
    drain_events();
    idle(10);
    log_check_all("log pops beside new events");
  endtask

  // The default gap shows 21 timestamp bits counting, and +long waits for a whole wrap of 24 bits.
  task automatic log_timestamp_gap();
    ready_percent = '{100, 100};
    send_event(2'b01, 8'd1, 32'h51);
    idle($test$plusargs("long") ? (1 << 24) + 777 : (1 << 20) + 777);
    send_event(2'b01, 8'd1, 32'h52);
    drain_events();
    idle(10);
    log_check_all("events logged in order");
  endtask

  task automatic flash_tests();
    logic [31:0] first_status, last_status, data, value;
    string expected[$];

    flash_store(32'h400100, 32'hDEAD_BEEF);
    flash_store(32'h000020, 32'h0102_0304);
    flash_store(32'h3FFFFC, 32'hCAFE_F00D);
    flash_store(32'h410010, 32'h7654_3210);
    flash_store(32'hFFFF00, 32'hFFFF_BDB3);

    // Reads
    frames.delete();
    cfg_run(0, OP_READ_ID, 32'd0, 32'd0, first_status, last_status, data);
    `CHECK(first_status[0] && data == 32'hEF40_185A && !last_status[1] && frames.size() == 1 &&
          frames[0].substr(0, 1) == "9f" && frames[0].len() == 10, "flash READ_ID",
          $sformatf("CFG_RDATA 0x%08h, status 0x%0h, frames%s", data, last_status, frame_list()));

    frames.delete();
    cfg_run(1, OP_READ, 32'h400100, 32'd0, first_status, last_status, data);
    `CHECK(first_status[0] && data == 32'hDEAD_BEEF && !last_status[1] && frames.size() == 1 &&
          frames[0].substr(0, 7) == "03400100" && frames[0].len() == 16, "flash READ",
          $sformatf("CFG_RDATA 0x%08h, frames%s", data, frame_list()));

    frames.delete();
    flash_read_word(0, 32'h000020, data);
    `CHECK(data == 32'h0102_0304 && frames.size() == 1 && frames[0].substr(0, 7) == "03000020", "flash READ",
          $sformatf("golden region read 0x%08h, frames%s", data, frame_list()));

    // Program into the update image
    frames.delete();
    cfg_run(0, OP_PROGRAM, 32'h400200, 32'h1234_5678, first_status, last_status, data);
    expected = '{"06", "0240020012345678"};
    `CHECK(first_status[0] && !last_status[1] && frames_are(expected), "flash PROGRAM",
          $sformatf("status 0x%0h, frames%s", last_status, frame_list()));
    cfg_run(1, OP_READ_STATUS, 32'd0, 32'd0, first_status, last_status, data);
    `CHECK(data[0] == 1'b1 && frames.size() == 3 && frames[2].substr(0, 1) == "05", "flash READ_STATUS",
          $sformatf("status byte 0x%02h right after PROGRAM, frames%s", data[7:0], frame_list()));
    flash_wait_ready(1);
    flash_read_word(0, 32'h400200, data);
    `CHECK(data == 32'h1234_5678, "flash PROGRAM", $sformatf("read back 0x%08h", data));

    frames.delete();
    cfg_run(1, OP_PROGRAM, 32'h400000, 32'hA5A5_0F0F, first_status, last_status, data);
    expected = '{"06", "02400000a5a50f0f"};
    `CHECK(!last_status[1] && frames_are(expected), "flash PROGRAM",
          $sformatf("first byte of the update image, frames%s", frame_list()));
    flash_wait_ready(0);

    // Golden image refused
    frames.delete();
    cfg_run(0, OP_PROGRAM, 32'h3FFFFC, 32'h0000_0000, first_status, last_status, data);
    `CHECK(last_status[1] && frames.size() == 0, "flash golden region refused",
          $sformatf("PROGRAM at 0x3FFFFC: status 0x%0h, frames%s", last_status, frame_list()));
    reg_read(1, A_CFG_CMD, value);
    `CHECK(value[1], "flash golden region refused", "refused bit not kept");
    frames.delete();
    cfg_run(1, OP_ERASE, 32'h000000, 32'd0, first_status, last_status, data);
    `CHECK(last_status[1] && frames.size() == 0, "flash golden region refused",
          $sformatf("ERASE at 0: status 0x%0h, frames%s", last_status, frame_list()));
    frames.delete();
    cfg_run(0, OP_ERASE, 32'h3F0000, 32'd0, first_status, last_status, data);
    `CHECK(last_status[1] && frames.size() == 0, "flash golden region refused",
          $sformatf("ERASE at 0x3F0000: status 0x%0h, frames%s", last_status, frame_list()));
    flash_read_word(1, 32'h3FFFFC, data);
    `CHECK(data == 32'hCAFE_F00D && !flash_wel, "flash golden region refused", $sformatf("golden word now 0x%08h", data));

    // Jump table sector above the update region refused
    frames.delete();
    cfg_run(1, OP_PROGRAM, 32'h800000, 32'h0000_0000, first_status, last_status, data);
    `CHECK(last_status[1] && frames.size() == 0, "flash jump table sector refused",
          $sformatf("PROGRAM at 0x800000: status 0x%0h, frames%s", last_status, frame_list()));
    frames.delete();
    cfg_run(0, OP_ERASE, 32'hFF0000, 32'd0, first_status, last_status, data);
    `CHECK(last_status[1] && frames.size() == 0, "flash jump table sector refused",
          $sformatf("ERASE at 0xFF0000: status 0x%0h, frames%s", last_status, frame_list()));
    frames.delete();
    cfg_run(1, OP_PROGRAM, 32'hFFFF00, 32'h0000_0000, first_status, last_status, data);
    `CHECK(last_status[1] && frames.size() == 0, "flash jump table sector refused",
          $sformatf("PROGRAM at 0xFFFF00: status 0x%0h, frames%s", last_status, frame_list()));
    flash_read_word(0, 32'hFFFF00, data);
    `CHECK(data == 32'hFFFF_BDB3 && !flash_wel, "flash jump table sector refused", $sformatf("jump table word now 0x%08h", data));
    reg_read(1, A_CFG_CMD, value);
    `CHECK(!value[1], "refused bit cleared by the next accepted operation", $sformatf("CFG_CMD 0x%08h", value));

    // Last word of the update region accepted
    frames.delete();
    cfg_run(0, OP_PROGRAM, 32'h7FFFFC, 32'h5A5A_C3C3, first_status, last_status, data);
    expected = '{"06", "027ffffc5a5ac3c3"};
    `CHECK(!last_status[1] && frames_are(expected), "flash PROGRAM",
          $sformatf("last word of the update region, frames%s", frame_list()));
    flash_wait_ready(0);

    // Erase in the update image
    frames.delete();
    cfg_run(0, OP_ERASE, 32'h410000, 32'd0, first_status, last_status, data);
    expected = '{"06", "d8410000"};
    `CHECK(!last_status[1] && frames_are(expected), "flash ERASE", $sformatf("frames%s", frame_list()));
    flash_wait_ready(0);
    flash_read_word(1, 32'h410010, data);
    `CHECK(data == 32'hFFFF_FFFF, "flash ERASE", $sformatf("erased word reads 0x%08h", data));

    // Undefined operations
    for (int op = 5; op < 8; op++) begin
      frames.delete();
      cfg_run(op % 2, 3'(op), 32'h400000, 32'd0, first_status, last_status, data);
      `CHECK(last_status[1] && frames.size() == 0, "flash undefined operations refused",
            $sformatf("op %0d: status 0x%0h, frames%s", op, last_status, frame_list()));
    end

    // A command while busy is ignored, also from the other link
    frames.delete();
    reg_write(0, A_CFG_ADDR, 32'h400100);
    reg_write(0, A_CFG_CMD, OP_READ);
    idle(20);
    reg_write(1, A_CFG_CMD, OP_READ_ID);
    reg_write(0, A_CFG_CMD, OP_READ_STATUS);
    do begin
      idle(8);
      reg_read(1, A_CFG_CMD, value);
    end while (value[0]);
    reg_read(0, A_CFG_RDATA, data);
    `CHECK(frames.size() == 1 && data == 32'hDEAD_BEEF, "flash command ignored while busy",
          $sformatf("CFG_RDATA 0x%08h, frames%s", data, frame_list()));

    // Register widths
    reg_write(1, A_CFG_ADDR, 32'hFFFF_FFFF);
    reg_read(0, A_CFG_ADDR, value);
    `CHECK(value == 32'h00FF_FFFF, "write and read back", $sformatf("CFG_ADDR 0x%08h", value));
    reg_write(0, A_CFG_RDATA, 32'h1111_1111);
    reg_read(1, A_CFG_RDATA, value);
    `CHECK(value == 32'hDEAD_BEEF, "read-only registers ignore writes", $sformatf("CFG_RDATA 0x%08h", value));
  endtask

  task automatic random_accesses(input int link);
    logic [31:0] data;
    while (!stop) begin
      int k = $urandom_range(rw_addresses.size() - 1);
      if ($urandom_range(1)) reg_write(link, rw_addresses[k], $urandom);
      else reg_read(link, rw_addresses[k], data);
    end
  endtask

  task automatic reset_in_traffic();
    logic [31:0] value;
    stop = 1'b0;
    reg_write(0, A_CONTROL, 32'h0);
    reg_write(1, A_AGE_LIMIT, 32'd9);
    reg_write(0, A_RETRY_LIMIT, 32'd15);
    reg_write(1, A_DEVICE_REPLACE, 32'h2A5);
    reg_write(0, A_CFG_ADDR, 32'h400100);
    reg_write(0, A_CFG_CMD, OP_READ);
    ready_percent = '{50, 50};
    fork
      begin
        idle(137);
        rst_n = 1'b0;
        stop  = 1'b1;
      end
      random_accesses(0);
      random_accesses(1);
      begin
        while (!stop) begin
          send_event(2'b11, 8'd3, $urandom, 30);
          if (!stop) idle(3);
        end
      end
      begin
        while (!stop) begin
          for (int n = 0; n < NCOUNTERS; n++) count_inc[n] = NSOURCES'($urandom);
          idle(1);
        end
        count_inc = '0;
      end
    join
    event_valid = 1'b0;
    idle(20);
    `CHECK(cfg_cs_n, "reset in mid-traffic", "chip select still low in reset");
    rst_n = 1'b1;
    ready_percent = '{100, 100};
    check_reset_values(1);
    check_reset_values(0);
    idle(20);
    `CHECK(ev_valid == 2'b00, "reset in mid-traffic", "an event survived the reset");
    read_all_counters("counters cleared by a core reset");
    reg_read(0, A_LOG_STATUS, value);
    `CHECK(value == 32'd0, "log cleared by a core reset", $sformatf("LOG_STATUS 0x%08h", value));
    flash_read_word(1, 32'h400100, value);
    `CHECK(value == 32'hDEAD_BEEF, "reset in mid-traffic", $sformatf("flash read after reset 0x%08h", value));
  endtask

  // MAIN
  initial begin
    declare("no register request taken during reset");
    declare("no event taken during reset");
    declare("outputs idle during reset");
    declare("access in the first cycle after reset");
    declare("reset value of every register");
    declare("settings outputs at reset");
    declare("every request is taken");
    declare("every read is answered");
    declare("read value matches the register model");
    declare("write and read back");
    declare("settings outputs follow their registers");
    declare("DEVICE_REPLACE write pulses rebuild_request with its devices");
    declare("DEVICE_REPLACE reads the devices being rebuilt");
    declare("DEVICE_LOST includes the devices being rebuilt");
    declare("REBUILD_PROGRESS shows the next stripe and running");
    declare("REBUILD_END write ignored while a rebuild runs");
    declare("same-cycle requests from both links answered");
    declare("arbitration serves the link not served last");
    declare("later write wins");
    declare("read beside a write sees the order of service");
    declare("one request taken per two cycles");
    declare("handshake outputs change only at the clock edge");
    declare("responses on one link at a time");
    declare("no response without a read");
    declare("read-only registers ignore writes");
    declare("write-only registers read 0");
    declare("unused addresses read 0 and ignore writes");
    declare("DOMAIN_RESET reads 0");
    declare("domain_reset pulses once per write");
    declare("STATUS shows the status input");
    declare("DEVICE_LOST shows device_lost");
    declare("counter counts each pulse");
    declare("counters count pulses in the same cycle");
    declare("coincident events of a counter all counted");
    declare("upset in the captured request is masked");
    declare("counter read beside increments");
    declare("counter reads never decrease");
    declare("every event is taken");
    declare("event delivered to its links in order");
    declare("event held until taken");
    declare("event queue holds 4 per link");
    declare("events logged in order");
    declare("log entries read clean");
    declare("log timestamp counts core cycles");
    declare("SEQ_GAP is not logged");
    declare("log overflow");
    declare("log pop from both links");
    declare("log pops beside new events");
    declare("flash READ_ID");
    declare("flash READ");
    declare("flash PROGRAM");
    declare("flash READ_STATUS");
    declare("flash ERASE");
    declare("flash golden region refused");
    declare("flash jump table sector refused");
    declare("flash undefined operations refused");
    declare("refused bit cleared by the next accepted operation");
    declare("flash command ignored while busy");
    declare("flash operation ends");
    declare("flash SPI mode 0 at 22.5 MHz");
    declare("flash wp_n and hold_n held high");
    declare("reset in mid-traffic");
    declare("counters cleared by a core reset");
    declare("log cleared by a core reset");

    reset_at_power_up();
    idle(4);
    check_reset_values(0);
    check_reset_values(1);
    write_read_back();
    same_cycle_requests();
    back_to_back_requests();
    rebuild_registers();
    domain_reset_test();
    status_test();
    counter_each_pulse();
    counters_together();
    counters_coincident();
    counter_reads_during_pulses();
    captured_request_upset();
    read_only_registers();
    unused_addresses_test();
    events_basic();
    event_queue_depth();
    events_random();
    event_seq_gap();
    log_overflow_test();
    log_pops_beside_events();
    apply_reset(10);   // starts the next scenario from an empty log whatever the last one left
    log_timestamp_gap();
    flash_tests();
    reset_in_traffic();
    $display("NOT RUN counters stop at 0xFFFFFFFF (2^32 pulses, about 9 hours of simulation)");

    finish_report();
  end

  function automatic void finish_report();
    int names_passed = 0, names_failed = 0;
    foreach (check_names[k]) begin
      string name = check_names[k];
      if (check_failed[name] == 0 && check_passed[name] > 0) begin
        $display("PASS %s (%0d)", name, check_passed[name]);
        names_passed++;
      end else begin
        $display("FAIL %s (%0d of %0d failed)", name, check_failed[name], check_failed[name] + check_passed[name]);
        names_failed++;
      end
    end
    $display("regs_tb NDATA=%0d: %0d passed, %0d failed", NDATA, names_passed, names_failed);
    $finish;
  endfunction

  // WATCHDOG
  initial begin
    #(64'd20_000_000 * PERIOD);
    $display("FAIL watchdog: the testbench did not finish");
    $display("regs_tb NDATA=%0d: 0 passed, 1 failed", NDATA);
    $finish;
  end

endmodule
