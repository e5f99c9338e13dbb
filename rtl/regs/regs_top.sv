// Registers, counters, error log, event queues and the configuration-flash updater.
module regs_top #(
  parameter int NDATA     = 8,
  parameter int NCOUNTERS = 32,
  parameter int NSOURCES  = 1,                      // sources per counter
  parameter logic [NCOUNTERS-1:0] MULTI = '0,       // counters that add every source, the others take source 0
  localparam int NDEV     = NDATA + 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // LINK REQUESTS, index 0 = link A
  input  logic [1:0]               reg_req_valid,
  output logic [1:0]               reg_req_ready,
  input  logic [1:0]               reg_req_write,
  input  logic [1:0][15:0]         reg_req_addr,
  input  logic [1:0][31:0]         reg_req_wdata,
  output logic [1:0]               reg_resp_valid,
  output logic [31:0]              reg_resp_rdata,

  // EVENTS IN, to the links and the log
  input  logic                     event_valid,
  output logic                     event_ready,
  input  logic [1:0]               event_links,
  input  logic [7:0]               event_code,
  input  logic [31:0]              event_arg,

  // EVENTS OUT
  output logic [1:0]               ev_valid,
  input  logic [1:0]               ev_ready,
  output logic [1:0][7:0]          ev_code,
  output logic [1:0][31:0]         ev_arg,

  // STATUS AND COUNTERS
  input  logic [NCOUNTERS-1:0][NSOURCES-1:0] count_inc,
  input  logic [NDEV-1:0]          device_lost,
  input  logic [31:0]              status,
  input  logic [NDEV-1:0]          rebuild_devices,
  input  logic [24:0]              rebuild_progress,
  input  logic                     rebuild_running,

  // SETTINGS
  output logic                     flush_enable,
  output logic                     scrub_enable,
  output logic [15:0]              age_limit_ms,
  output logic [3:0]               retry_limit,
  output logic [NDEV-1:0]          device_replace,
  output logic                     rebuild_request,
  output logic [24:0]              rebuild_end,
  output logic [4:0]               domain_reset,     // core, emmc, tx, rx_a, rx_b

  // CONFIGURATION FLASH
  output logic                     cfg_sck,
  output logic                     cfg_cs_n,
  output logic                     cfg_mosi,
  output logic                     cfg_wp_n,
  output logic                     cfg_hold_n,
  input  logic                     cfg_miso
);

  import hr_pkg::*;

  localparam int CTL_SW = 74;
  localparam int CFG_SW = 12;
  localparam int NWORDS = NCOUNTERS / 2;

  // CONTROL COPIES
  logic [2:0][CTL_SW-1:0] ctl_state;
  logic [2:0][1:0]        c_req_ready, c_resp_valid, c_ev_valid, c_ev_load, c_ev_push;
  logic [2:0]             c_req_executing, c_resp_counter, c_resp_log, c_event_ready;
  logic [2:0][1:0][1:0]   c_ev_read_slot, c_ev_push_slot;
  logic [2:0]             c_log_push, c_log_read, c_log_capture, c_log_full, c_log_overflow;
  logic [2:0][8:0]        c_log_head, c_log_tail;
  logic [2:0]             c_count_phase, c_count_fresh;
  logic [2:0][5:0]        c_count_scan, c_count_scan_next;
  logic [2:0]             c_cfg_start, c_rebuild_request;
  logic [2:0][6:0]        c_write;
  logic [2:0][4:0]        c_domain_reset;
  logic                   cfg_busy;

  // REQUEST CAPTURE
  // The request of the link that sees req_ready is decoded and captured in the take, so no link logic
  // reaches the control copies. Its address is reduced to a valid bit, a page (0x000, 0x100, 0x200,
  // 0x400 to 0x5FF) and a word number. The capture is held in three registers that differ in their reset
  // value and is voted where it is read, because an upset in it while the request waits would write the
  // wrong register or turn a read into a write. Every take loads all three.
  typedef struct packed {
    logic        write;
    logic [9:0]  word;
    logic [31:0] wdata;
  } request_t;

  request_t    taken_request, request;
  logic        request_taken, request_executing, request_write;
  logic [15:0] taken_addr;
  logic [31:0] request_wdata;
  logic [9:0]  request_word;
  logic [1:0]  taken_page;
  logic        taken_known;

  assign request_taken = (reg_req_ready & reg_req_valid) != 2'b00;
  assign taken_addr    = reg_req_addr[reg_req_ready[1]];

  always_comb begin
    taken_known = 1'b1;
    taken_page  = 2'd0;
    case (taken_addr[15:8])
      8'h00:        taken_page = 2'd0;
      8'h01:        taken_page = 2'd1;
      8'h02:        taken_page = 2'd2;
      8'h04, 8'h05: taken_page = 2'd3;
      default:      taken_known = 1'b0;
    endcase
    // Counter reads ignore the two low address bits, every other register needs them clear.
    if (taken_page != 2'd3 && taken_addr[1:0] != 2'd0) taken_known = 1'b0;
    taken_request.write = reg_req_write[reg_req_ready[1]];
    taken_request.word  = {taken_known, taken_page, taken_page == 2'd3 && taken_addr[8], taken_addr[7:2]};
    taken_request.wdata = reg_req_wdata[reg_req_ready[1]];
  end

  held_reg #(.WIDTH($bits(request_t))) request_held (
    .clk, .rst_n, .load({$bits(request_t){request_taken}}), .d(taken_request), .q(request)
  );

  assign request_write = request.write;
  assign request_word  = request.word;
  assign request_wdata = request.wdata;

  for (genvar i = 0; i < 3; i++) begin : ctl
    regs_ctl #(.NCOUNTERS(NCOUNTERS), .SW(CTL_SW)) copy (
      .clk, .rst_n,
      .state_other0(ctl_state[(i + 1) % 3]), .state_other1(ctl_state[(i + 2) % 3]), .state_q(ctl_state[i]),
      .req_valid(reg_req_valid), .req_write(request_write), .req_word(request_word),
      .req_wdata(request_wdata[4:0]),
      .req_ready(c_req_ready[i]), .req_executing(c_req_executing[i]), .resp_valid(c_resp_valid[i]),
      .resp_counter(c_resp_counter[i]), .resp_log(c_resp_log[i]),
      .event_valid, .event_links, .event_logged(event_code != link_pkg::EV_SEQ_GAP),
      .event_ready(c_event_ready[i]),
      .ev_ready, .ev_valid(c_ev_valid[i]), .ev_load(c_ev_load[i]), .ev_read_slot(c_ev_read_slot[i]),
      .ev_push(c_ev_push[i]), .ev_push_slot(c_ev_push_slot[i]),
      .log_push(c_log_push[i]), .log_read(c_log_read[i]), .log_capture(c_log_capture[i]),
      .log_head(c_log_head[i]), .log_tail(c_log_tail[i]), .log_full(c_log_full[i]),
      .log_overflow(c_log_overflow[i]),
      .count_phase(c_count_phase[i]), .count_scan(c_count_scan[i]),
      .count_scan_next(c_count_scan_next[i]), .count_fresh(c_count_fresh[i]),
      .write_control(c_write[i][0]), .write_age_limit(c_write[i][1]), .write_retry_limit(c_write[i][2]),
      .write_device(c_write[i][3]), .write_rebuild_end(c_write[i][4]), .write_cfg_addr(c_write[i][5]),
      .write_cfg_op(c_write[i][6]),
      .rebuild_request(c_rebuild_request[i]), .rebuild_running,
      .domain_reset(c_domain_reset[i]),
      .cfg_busy, .cfg_start(c_cfg_start[i])
    );
  end

  // OUTPUT VOTERS
  logic            resp_counter, resp_log;
  logic [1:0]      ev_load, ev_push;
  logic [1:0][1:0] ev_read_slot, ev_push_slot;
  logic            log_push, log_read, log_capture, log_full, log_overflow;
  logic [8:0]      log_head, log_tail;
  logic            count_phase, count_fresh;
  logic            phase;                            // count_phase, resampled for the datapath
  logic [5:0]      count_scan, count_scan_next;
  logic            cfg_start;
  logic [6:0]      setting_write;

  localparam int VW = 2 + 1 + 2 + 1 + 1 + 1 + 2 + 2 + 2 + 4 + 4 + 5 + 9 + 9 + 1 + 1 + 6 + 6 + 7 + 1 + 5 + 1;
  logic [2:0][VW-1:0] voted_in;
  for (genvar i = 0; i < 3; i++) begin : pack
    assign voted_in[i] = {c_req_ready[i], c_req_executing[i], c_resp_valid[i], c_resp_counter[i], c_resp_log[i],
                          c_event_ready[i], c_ev_valid[i], c_ev_load[i], c_ev_push[i], c_ev_read_slot[i],
                          c_ev_push_slot[i],
                          c_log_push[i], c_log_read[i], c_log_capture[i], c_log_full[i], c_log_overflow[i],
                          c_log_head[i], c_log_tail[i], c_count_phase[i], c_count_fresh[i], c_count_scan[i],
                          c_count_scan_next[i],
                          c_write[i], c_rebuild_request[i], c_domain_reset[i], c_cfg_start[i]};
  end

  tmr_vote #(.WIDTH(VW)) vote_out (
    .a(voted_in[0]), .b(voted_in[1]), .c(voted_in[2]),
    .y({reg_req_ready, request_executing, reg_resp_valid, resp_counter, resp_log,
        event_ready, ev_valid, ev_load, ev_push, ev_read_slot, ev_push_slot,
        log_push, log_read, log_capture, log_full, log_overflow,
        log_head, log_tail, count_phase, count_fresh, count_scan, count_scan_next,
        setting_write, rebuild_request, domain_reset, cfg_start})
  );

  // SETTINGS
  // The settings are held in three registers voted where they are read, kept apart like the captured
  // request. Each register takes the voted value back on every clock it is not written, so an upset
  // lasts one clock however long a setting stays.
  typedef struct packed {
    logic            flush_enable;
    logic            scrub_enable;
    logic [15:0]     age_limit_ms;
    logic [3:0]      retry_limit;
    logic [NDEV-1:0] device_replace;
    logic [24:0]     rebuild_end;
    logic [2:0]      cfg_op;
    logic [23:0]     cfg_addr;
  } settings_t;

  localparam settings_t SETTINGS_START = '{flush_enable: 1'b1, scrub_enable: 1'b1, age_limit_ms: 16'd100,
                                          retry_limit: 4'd3, default: '0};

  settings_t settings_next, settings;

  always_comb begin
    settings_next = settings;
    if (setting_write[0]) {settings_next.scrub_enable, settings_next.flush_enable} = request_wdata[1:0];
    if (setting_write[1]) settings_next.age_limit_ms   = request_wdata[15:0];
    if (setting_write[2]) settings_next.retry_limit    = request_wdata[3:0];
    if (setting_write[3]) settings_next.device_replace = request_wdata[NDEV-1:0];
    if (setting_write[4]) settings_next.rebuild_end    = request_wdata[24:0];
    if (setting_write[5]) settings_next.cfg_addr       = request_wdata[23:0];
    if (setting_write[6]) settings_next.cfg_op         = request_wdata[2:0];
  end

  held_reg #(.WIDTH($bits(settings_t)), .RESET_VALUE(SETTINGS_START)) settings_held (
    .clk, .rst_n, .load('1), .d(settings_next), .q(settings)
  );

  assign flush_enable   = settings.flush_enable;
  assign scrub_enable   = settings.scrub_enable;
  assign age_limit_ms   = settings.age_limit_ms;
  assign retry_limit    = settings.retry_limit;
  assign device_replace = settings.device_replace;
  assign rebuild_end    = settings.rebuild_end;

  logic [2:0]  cfg_op;
  logic [23:0] cfg_addr;

  assign cfg_op   = settings.cfg_op;
  assign cfg_addr = settings.cfg_addr;

  // EVENT QUEUES
  // Queued events are kept as SECDED words in distributed RAM, so an upset in the queue is corrected on
  // the way out. The 24 upper data bits are always zero and are not stored.
  logic [71:0]      ev_word;
  logic [1:0][47:0] ev_oldest;
  logic [47:0]      ev_stored;
  logic [71:0]      ev_fixed;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             ev_single, ev_double;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ev_word = secded_encode({24'h0, event_code, event_arg});

  for (genvar l = 0; l < 2; l++) begin : ev_queue
    logic [47:0] slots [4];

    always_ff @(posedge clk)
      if (ev_push[l]) slots[ev_push_slot[l]] <= {ev_word[71:64], ev_word[39:0]};

    assign ev_oldest[l] = slots[ev_read_slot[l]];
  end

  // One decoder serves both queues. The oldest slot of link A is registered in phase 0 and that of
  // link B in phase 1, and the control loads a link's output word only in the cycle after its turn,
  // once the slot has been on the read register for a cycle. The output words are plain datapath
  // registers, so the links get no decode in front of their header encode.
  always_ff @(posedge clk) ev_stored <= ev_oldest[phase];

  always_comb secded_decode({ev_stored[47:40], 24'h0, ev_stored[39:0]}, ev_fixed, ev_single, ev_double);

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (ev_load[l]) {ev_code[l], ev_arg[l]} <= ev_fixed[39:0];

  // ERROR LOG AND COUNTERS
  // The log takes words 0 to 511 and the counters words 512 up of one SECDED RAM. Port A reads the
  // counters in phase 0 and the log in phase 1, and port B writes the counters in phase 1 and the log
  // in phase 0. Port B writes, so the sweep only checks, and the counter words are rewritten anyway.
  logic [23:0] timestamp;
  logic [71:0] ram_data, ram_write;
  logic        ram_single, ram_double;
  logic [31:0] log_field;
  logic [71:0] ram_b_data;
  logic        ram_b_single, ram_b_double, ram_scrub_single, ram_scrub_double, ram_scrub_pass;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) timestamp <= '0;
    else        timestamp <= timestamp + 24'd1;

  always_ff @(posedge clk)
    if (log_capture)
      case (request_word[1:0])
        2'd1:    log_field <= ram_data[31:0];
        2'd2:    log_field <= {ram_double, ram_single, 6'h0, ram_data[63:40]};
        default: log_field <= {24'h0, ram_data[39:32]};
      endcase

  // COUNTERS
  // The counters sit in pairs in a RAM word. Each cycle's increments gather in a pending count per
  // counter, and the sequencer adds a word's two counts to it every NCOUNTERS cycles. A counter of
  // MULTI adds the number of its sources that report in the cycle, the others count source 0.
  localparam int MULTI_BITS  = $clog2(NCOUNTERS * NSOURCES + 1);
  localparam int PW          = MULTI_BITS > 7 ? MULTI_BITS : 7;   // the single-source count takes 7
  localparam int STEP_BITS   = $clog2(NSOURCES + 1);

  logic [NCOUNTERS-1:0][NSOURCES-1:0]  reported;                 // count_inc of the cycle before
  logic [NCOUNTERS-1:0][STEP_BITS-1:0] increment;                // source count of a MULTI counter
  logic [NCOUNTERS-1:0][STEP_BITS-1:0] step;
  logic [NCOUNTERS-1:0][PW-1:0]        pending, offered;
  logic [1:0][PW-1:0]                  snapshot;
  logic [1:0]                          snapshot_step;
  logic [1:0]                          snapshot_multi;
  logic [1:0][PW-1:0]                  captured;
  logic [1:0][31:0]                    sum;
  logic [5:0]                          count_write_word;

  // The sources are registered before they are counted, because the count of a channel's flags is an
  // adder tree that does not fit behind the channel's voters in one cycle. A single source needs no
  // second stage.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reported  <= '0;
      increment <= '0;
    end else
      for (int n = 0; n < NCOUNTERS; n++) begin
        reported[n]  <= MULTI[n] ? count_inc[n] : NSOURCES'(count_inc[n][0]);
        increment[n] <= MULTI[n] ? STEP_BITS'($countones(reported[n])) : '0;
      end

  always_comb
    for (int n = 0; n < NCOUNTERS; n++)
      step[n] = MULTI[n] ? increment[n] : STEP_BITS'(reported[n][0]);

  // The pending counts are selected and cleared by a local copy of the scan word, resampled every
  // cycle in three registers and voted, because the path from the control copies through two voters
  // and the wide select does not fit one cycle. The phase, which toggles every cycle, is resampled with
  // it for the RAM ports and the write word.
  logic [5:0] select;

  held_reg #(.WIDTH(7)) select_held (
    .clk, .rst_n, .load('1), .d({!count_phase, count_scan_next}), .q({phase, select})
  );

  function automatic logic [31:0] saturate(input logic [31:0] value, input logic [PW-1:0] add);
    logic [32:0] total;
    total = {1'b0, value} + 33'(add);
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  // A single-source count is two binary bits below a five-bit LFSR that steps when they wrap. That
  // takes four LUTs a counter where a binary count takes eight, and the LFSR position is looked up
  // once per lane, in the phase 1 cycle after the capture.
  function automatic logic [4:0] lfsr_step(input logic [4:0] value);
    return {value[3:0], ~(value[4] ^ value[2])};
  endfunction

  typedef logic [4:0] position_t [32];

  function automatic position_t lfsr_positions();
    logic [4:0] value = '0;
    for (int k = 0; k < 32; k++) lfsr_positions[k] = '0;
    for (int k = 0; k < 31; k++) begin
      lfsr_positions[value] = 5'(k);
      value = lfsr_step(value);
    end
  endfunction

  localparam position_t LFSR_POSITION = lfsr_positions();

  if (4 * 31 < NCOUNTERS + 1) begin : lfsr_check
    $error("NCOUNTERS %0d exceeds the single-source pending count", NCOUNTERS);
  end

  // A selected count is cleared, and its step of the same cycle goes to the snapshot, so no increment
  // is lost. A MULTI count offers its sum with the step, a single-source count its step bit beside it.
  // The clear is synchronous and a single step an enable, which the flip-flops take without a
  // multiplexer.
  always_comb
    for (int n = 0; n < NCOUNTERS; n++)
      offered[n] = MULTI[n] ? pending[n] + PW'(step[n]) : pending[n];

  always_ff @(posedge clk)
    for (int n = 0; n < NCOUNTERS; n++)
      if (!rst_n || (!phase && select == 6'(n / 2))) pending[n] <= '0;
      else if (MULTI[n])                             pending[n] <= offered[n];
      else if (step[n][0]) begin
        pending[n][1:0] <= pending[n][1:0] + 2'd1;
        if (pending[n][1:0] == 2'd3) pending[n][6:2] <= lfsr_step(pending[n][6:2]);
      end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      snapshot       <= '0;
      snapshot_step  <= '0;
      snapshot_multi <= '0;
      sum            <= '0;
    end else if (!phase) begin
      snapshot       <= {offered[2 * select + 1], offered[2 * select]};
      snapshot_step  <= {reported[2 * select + 1][0] && !MULTI[2 * select + 1],
                         reported[2 * select][0] && !MULTI[2 * select]};
      snapshot_multi <= {MULTI[2 * select + 1], MULTI[2 * select]};
      for (int h = 0; h < 2; h++)
        if (count_fresh) sum[h] <= 32'(captured[h]);
        else             sum[h] <= saturate(ram_data[32*h +: 32], captured[h]);
    end

  // A capture holds at most NCOUNTERS cycles of steps, so the total fits PW bits.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) captured <= '0;
    else if (phase)
      for (int h = 0; h < 2; h++)
        if (snapshot_multi[h]) captured[h] <= snapshot[h];
        else                   captured[h] <= PW'({LFSR_POSITION[snapshot[h][6:2]], snapshot[h][1:0]})
                                              + PW'(snapshot_step[h]);

  assign count_write_word = (count_scan == 6'd0) ? 6'(NWORDS - 1) : count_scan - 6'd1;

  // SHARED RAM
  assign ram_write = secded_encode(phase ? {sum[1], sum[0]} : {timestamp, event_code, event_arg});

  ecc_ram_tdp #(.DEPTH(1024), .WRITEBACK(1'b0), .SHALLOW(1'b1)) log_ram (
    .clk_a(clk), .rst_a_n(rst_n),
    .a_en(!phase || log_read), .a_we(1'b0),
    .a_addr(phase ? {1'b0, log_tail} : {4'b1000, count_scan}),
    .a_wdata(72'd0), .a_rdata(ram_data), .a_single(ram_single), .a_double(ram_double),
    .clk_b(clk), .b_en(phase || log_push), .b_we(1'b1),
    .b_addr(phase ? {4'b1000, count_write_word} : {1'b0, log_head}),
    .b_wdata(ram_write), .b_rdata(ram_b_data), .b_single(ram_b_single), .b_double(ram_b_double),
    .scrub_single(ram_scrub_single), .scrub_double(ram_scrub_double), .scrub_pass(ram_scrub_pass)
  );

  // CONFIGURATION FLASH
  logic [2:0][CFG_SW-1:0] cfg_state;
  logic [2:0]             c_sck, c_cs_n, c_mosi, c_busy, c_refused, c_load, c_sample, c_shift;
  logic [31:0]            cfg_wdata, cfg_data;
  logic                   cfg_refused, cfg_load, cfg_sample, cfg_shift, cfg_miso_q;

  // The address of an operation is taken at its start into three registers voted where they are read,
  // kept apart like the captured request, so a CFG_ADDR write during the operation changes nothing sent.
  logic [23:0] cfg_latched;

  held_reg #(.WIDTH(24)) cfg_latched_held (
    .clk, .rst_n, .load({24{cfg_start}}), .d(cfg_addr), .q(cfg_latched)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cfg_wdata <= '0;
    else if (request_executing && request_write && request_word == {1'b1, 2'd2, 7'd2})
      cfg_wdata <= request_wdata;

  for (genvar i = 0; i < 3; i++) begin : cfg
    cfg_flash_ctl #(.SW(CFG_SW)) copy (
      .clk, .rst_n,
      .state_other0(cfg_state[(i + 1) % 3]), .state_other1(cfg_state[(i + 2) % 3]), .state_q(cfg_state[i]),
      .start(cfg_start), .op(cfg_op), .addr(cfg_addr), .addr_latched(cfg_latched), .data_msb(cfg_data[31]),
      .sck(c_sck[i]), .cs_n(c_cs_n[i]), .mosi(c_mosi[i]), .busy(c_busy[i]), .refused(c_refused[i]),
      .data_load(c_load[i]), .miso_sample(c_sample[i]), .data_shift(c_shift[i])
    );
  end

  tmr_vote #(.WIDTH(8)) vote_cfg (
    .a({c_sck[0], c_cs_n[0], c_mosi[0], c_busy[0], c_refused[0], c_load[0], c_sample[0], c_shift[0]}),
    .b({c_sck[1], c_cs_n[1], c_mosi[1], c_busy[1], c_refused[1], c_load[1], c_sample[1], c_shift[1]}),
    .c({c_sck[2], c_cs_n[2], c_mosi[2], c_busy[2], c_refused[2], c_load[2], c_sample[2], c_shift[2]}),
    .y({cfg_sck, cfg_cs_n, cfg_mosi, cfg_busy, cfg_refused, cfg_load, cfg_sample, cfg_shift})
  );

  // Shift data is a datapath word. PROGRAM data and read data pass the update's own checks.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cfg_data   <= '0;
      cfg_miso_q <= 1'b0;
    end else begin
      if (cfg_sample) cfg_miso_q <= cfg_miso;
      if (cfg_load)       cfg_data <= cfg_wdata;
      else if (cfg_shift) cfg_data <= {cfg_data[30:0], cfg_miso_q};
    end

  assign cfg_wp_n   = 1'b1;
  assign cfg_hold_n = 1'b1;

  // READ DATA
  // Register values are read from the captured request on every cycle, so the value registered in
  // the cycle before the answer belongs to the request being answered.
  logic [9:0]      log_count;
  logic [31:0]     read_value, read_value_q;
  logic [NDEV-1:0] device_lost_q, rebuild_devices_q;
  logic [31:0]     status_q, progress_q;

  // The status inputs are sampled first, because their sources end in deep logic of other units. A
  // device being rebuilt reads as lost until its rebuild ends.
  always_ff @(posedge clk) begin
    device_lost_q     <= device_lost | rebuild_devices;
    rebuild_devices_q <= rebuild_devices;
    progress_q        <= {rebuild_running, 6'h0, rebuild_progress};
    status_q          <= status;
  end

  assign log_count = log_full ? 10'd512 : {1'b0, log_head - log_tail};

  always_comb begin
    read_value = 32'h0;
    case (request_word)
      {1'b1, 2'd0, 7'd0}:  read_value = 32'h4852_4136;
      {1'b1, 2'd0, 7'd1}:  read_value = 32'h0001_0000 | NDATA;
      {1'b1, 2'd0, 7'd2}:  read_value = {30'h0, scrub_enable, flush_enable};
      {1'b1, 2'd0, 7'd3}:  read_value = {16'h0, age_limit_ms};
      {1'b1, 2'd0, 7'd4}:  read_value = {28'h0, retry_limit};
      {1'b1, 2'd0, 7'd5}:  read_value = 32'(rebuild_devices_q);
      {1'b1, 2'd0, 7'd6}:  read_value = 32'(device_lost_q);
      {1'b1, 2'd0, 7'd7}:  read_value = status_q;
      {1'b1, 2'd0, 7'd9}:  read_value = {7'h0, rebuild_end};
      {1'b1, 2'd0, 7'd10}: read_value = progress_q;
      {1'b1, 2'd1, 7'd0}:  read_value = {log_overflow, 21'h0, log_count};
      {1'b1, 2'd2, 7'd0}:  read_value = {30'h0, cfg_refused, cfg_busy};
      {1'b1, 2'd2, 7'd1}:  read_value = {8'h0, cfg_addr};
      {1'b1, 2'd2, 7'd3}:  read_value = cfg_data;
      default:             read_value = 32'h0;
    endcase

  end

  // The read data is loaded on every cycle, so it holds the answer in the cycle reg_resp_valid is high.
  always_ff @(posedge clk) begin
    read_value_q <= read_value;
    if (resp_counter)  reg_resp_rdata <= sum[request_word[0]];
    else if (resp_log) reg_resp_rdata <= log_field;
    else               reg_resp_rdata <= read_value_q;
  end

endmodule
