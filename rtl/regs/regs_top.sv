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

  localparam int CTL_SW = 152 + NDEV;
  localparam int CFG_SW = 36;
  localparam int NWORDS = NCOUNTERS / 2;

  // CONTROL COPIES
  logic [2:0][CTL_SW-1:0] ctl_state;
  logic [2:0][1:0]        c_req_ready, c_resp_valid, c_ev_valid, c_ev_load, c_ev_push;
  logic [2:0]             c_req_executing, c_resp_counter, c_resp_log, c_event_ready;
  logic [2:0][9:0]        c_resp_word;
  logic [2:0][1:0][1:0]   c_ev_read_slot, c_ev_push_slot;
  logic [2:0]             c_log_push, c_log_read, c_log_capture, c_log_full, c_log_overflow;
  logic [2:0][8:0]        c_log_head, c_log_tail;
  logic [2:0]             c_count_phase, c_count_fresh;
  logic [2:0][5:0]        c_count_scan, c_count_scan_next;
  logic [2:0]             c_flush_enable, c_scrub_enable, c_cfg_start, c_rebuild_request;
  logic [2:0][24:0]       c_rebuild_end;
  logic [2:0][15:0]       c_age_limit_ms;
  logic [2:0][3:0]        c_retry_limit;
  logic [2:0][NDEV-1:0]   c_device_replace;
  logic [2:0][4:0]        c_domain_reset;
  logic [2:0][2:0]        c_cfg_op;
  logic [2:0][23:0]       c_cfg_addr;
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
    regs_ctl #(.NDEV(NDEV), .NCOUNTERS(NCOUNTERS), .SW(CTL_SW)) copy (
      .clk, .rst_n,
      .state_other0(ctl_state[(i + 1) % 3]), .state_other1(ctl_state[(i + 2) % 3]), .state_q(ctl_state[i]),
      .req_valid(reg_req_valid), .req_write(request_write), .req_word(request_word),
      .req_wdata(request_wdata),
      .req_ready(c_req_ready[i]), .req_executing(c_req_executing[i]), .resp_valid(c_resp_valid[i]),
      .resp_word(c_resp_word[i]),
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
      .flush_enable(c_flush_enable[i]), .scrub_enable(c_scrub_enable[i]), .age_limit_ms(c_age_limit_ms[i]),
      .retry_limit(c_retry_limit[i]), .device_replace(c_device_replace[i]),
      .rebuild_request(c_rebuild_request[i]), .rebuild_end(c_rebuild_end[i]), .rebuild_running,
      .domain_reset(c_domain_reset[i]),
      .cfg_busy, .cfg_start(c_cfg_start[i]), .cfg_op(c_cfg_op[i]), .cfg_addr(c_cfg_addr[i])
    );
  end

  // OUTPUT VOTERS
  logic            resp_counter, resp_log;
  logic [9:0]      resp_word;
  logic [1:0]      ev_load, ev_push;
  logic [1:0][1:0] ev_read_slot, ev_push_slot;
  logic            log_push, log_read, log_capture, log_full, log_overflow;
  logic [8:0]      log_head, log_tail;
  logic            count_phase, count_fresh;
  logic [5:0]      count_scan, count_scan_next;
  logic            cfg_start;
  logic [2:0]      cfg_op;
  logic [23:0]     cfg_addr;

  localparam int VW = 2 + 1 + 2 + 1 + 1 + 10 + 1 + 2 + 2 + 2 + 4 + 4 + 5 + 9 + 9 + 1 + 1 + 6 + 6 + 1 + 1 + 16 + 4
                      + NDEV + 1 + 25 + 5 + 1 + 3 + 24;
  logic [2:0][VW-1:0] voted_in;
  for (genvar i = 0; i < 3; i++) begin : pack
    assign voted_in[i] = {c_req_ready[i], c_req_executing[i], c_resp_valid[i], c_resp_counter[i], c_resp_log[i],
                          c_resp_word[i],
                          c_event_ready[i], c_ev_valid[i], c_ev_load[i], c_ev_push[i], c_ev_read_slot[i],
                          c_ev_push_slot[i],
                          c_log_push[i], c_log_read[i], c_log_capture[i], c_log_full[i], c_log_overflow[i],
                          c_log_head[i], c_log_tail[i], c_count_phase[i], c_count_fresh[i], c_count_scan[i],
                          c_count_scan_next[i],
                          c_flush_enable[i], c_scrub_enable[i], c_age_limit_ms[i], c_retry_limit[i],
                          c_device_replace[i], c_rebuild_request[i], c_rebuild_end[i], c_domain_reset[i],
                          c_cfg_start[i], c_cfg_op[i], c_cfg_addr[i]};
  end

  tmr_vote #(.WIDTH(VW)) vote_out (
    .a(voted_in[0]), .b(voted_in[1]), .c(voted_in[2]),
    .y({reg_req_ready, request_executing, reg_resp_valid, resp_counter, resp_log, resp_word,
        event_ready, ev_valid, ev_load, ev_push, ev_read_slot, ev_push_slot,
        log_push, log_read, log_capture, log_full, log_overflow,
        log_head, log_tail, count_phase, count_fresh, count_scan, count_scan_next,
        flush_enable, scrub_enable, age_limit_ms, retry_limit,
        device_replace, rebuild_request, rebuild_end, domain_reset, cfg_start, cfg_op, cfg_addr})
  );

  // EVENT QUEUES
  // Queued events are kept as SECDED words, so an upset in the queue is corrected on the way out. The
  // 24 upper data bits are always zero and are not stored.
  logic [1:0][3:0][47:0] ev_store;
  logic [71:0]           ev_word;

  assign ev_word = secded_encode({24'h0, event_code, event_arg});

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (ev_push[l]) ev_store[l][ev_push_slot[l]] <= {ev_word[71:64], ev_word[39:0]};

  // The oldest slot is read into a register on every cycle and decoded behind it, because the slot
  // select and the whole decode do not fit one cycle. The control loads an output word only after
  // the slot has been on the read register for a cycle. The output words are plain datapath
  // registers, so the links get no decode in front of their header encode.
  for (genvar l = 0; l < 2; l++) begin : ev_out
    logic [47:0] stored;
    logic [71:0] fixed;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        single, double;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) stored <= ev_store[l][ev_read_slot[l]];

    always_comb secded_decode({stored[47:40], 24'h0, stored[39:0]}, fixed, single, double);

    always_ff @(posedge clk)
      if (ev_load[l]) {ev_code[l], ev_arg[l]} <= fixed[39:0];
  end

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
      case (resp_word[1:0])
        2'd1:    log_field <= ram_data[31:0];
        2'd2:    log_field <= {ram_double, ram_single, 6'h0, ram_data[63:40]};
        default: log_field <= {24'h0, ram_data[39:32]};
      endcase

  // COUNTERS
  // The counters sit in pairs in a RAM word. Each cycle's increments gather in a pending count per
  // counter, and the sequencer adds a word's two counts to it every NCOUNTERS cycles. A counter of
  // MULTI adds the number of its sources that report in the cycle, the others count source 0.
  localparam int SCAN_BITS   = $clog2(NCOUNTERS + 1);            // pending count of a single source
  localparam int PW          = $clog2(NCOUNTERS * NSOURCES + 1);
  localparam int STEP_BITS   = $clog2(NSOURCES + 1);

  logic [NCOUNTERS-1:0][NSOURCES-1:0]  reported;                 // count_inc of the cycle before
  logic [NCOUNTERS-1:0][STEP_BITS-1:0] increment;
  logic [NCOUNTERS-1:0][PW-1:0]        pending;
  logic [1:0][PW-1:0]                  snapshot;
  logic [1:0][31:0]                    sum;
  logic [5:0]                          count_write_word;

  // The sources are registered before they are counted, because the count of a channel's flags is an
  // adder tree that does not fit behind the channel's voters in one cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reported  <= '0;
      increment <= '0;
    end else
      for (int n = 0; n < NCOUNTERS; n++) begin
        reported[n]  <= MULTI[n] ? count_inc[n] : NSOURCES'(count_inc[n][0]);
        increment[n] <= STEP_BITS'($countones(reported[n]));
      end

  // The pending counts are selected and cleared by a local copy of the scan word, resampled every
  // cycle in three registers and voted, because the path from the control copies through two voters
  // and the wide select does not fit one cycle.
  logic [5:0] select;

  held_reg #(.WIDTH(6)) select_held (.clk, .rst_n, .load('1), .d(count_scan_next), .q(select));

  function automatic logic [31:0] saturate(input logic [31:0] value, input logic [PW-1:0] add);
    logic [32:0] total;
    total = {1'b0, value} + 33'(add);
    return total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  // A selected count is taken whole and starts again from the increment of the same cycle, so no
  // increment is lost. A single-source count stays below 2^SCAN_BITS, and its upper bits are constant.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pending <= '0;
    else
      for (int n = 0; n < NCOUNTERS; n++) begin
        logic [PW-1:0] next_count;
        if (!count_phase && select == 6'(n / 2)) next_count = PW'(increment[n]);
        else                                     next_count = pending[n] + PW'(increment[n]);
        pending[n] <= MULTI[n] ? next_count : PW'(next_count[SCAN_BITS-1:0]);
      end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      snapshot <= '0;
      sum      <= '0;
    end else if (!count_phase) begin
      snapshot <= {pending[2 * select + 1], pending[2 * select]};
      for (int h = 0; h < 2; h++)
        if (count_fresh) sum[h] <= 32'(snapshot[h]);
        else             sum[h] <= saturate(ram_data[32*h +: 32], snapshot[h]);
    end

  assign count_write_word = (count_scan == 6'd0) ? 6'(NWORDS - 1) : count_scan - 6'd1;

  // SHARED RAM
  assign ram_write = secded_encode(count_phase ? {sum[1], sum[0]} : {timestamp, event_code, event_arg});

  ecc_ram_tdp #(.DEPTH(1024), .WRITEBACK(1'b0)) log_ram (
    .clk_a(clk), .rst_a_n(rst_n),
    .a_en(!count_phase || log_read), .a_we(1'b0),
    .a_addr(count_phase ? {1'b0, log_tail} : {4'b1000, count_scan}),
    .a_wdata(72'd0), .a_rdata(ram_data), .a_single(ram_single), .a_double(ram_double),
    .clk_b(clk), .b_en(count_phase || log_push), .b_we(1'b1),
    .b_addr(count_phase ? {4'b1000, count_write_word} : {1'b0, log_head}),
    .b_wdata(ram_write), .b_rdata(ram_b_data), .b_single(ram_b_single), .b_double(ram_b_double),
    .scrub_single(ram_scrub_single), .scrub_double(ram_scrub_double), .scrub_pass(ram_scrub_pass)
  );

  // CONFIGURATION FLASH
  logic [2:0][CFG_SW-1:0] cfg_state;
  logic [2:0]             c_sck, c_cs_n, c_mosi, c_busy, c_refused, c_load, c_sample, c_shift;
  logic [31:0]            cfg_wdata, cfg_data;
  logic                   cfg_refused, cfg_load, cfg_sample, cfg_shift, cfg_miso_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cfg_wdata <= '0;
    else if (request_executing && request_write && request_word == {1'b1, 2'd2, 7'd2})
      cfg_wdata <= request_wdata;

  for (genvar i = 0; i < 3; i++) begin : cfg
    cfg_flash_ctl #(.SW(CFG_SW)) copy (
      .clk, .rst_n,
      .state_other0(cfg_state[(i + 1) % 3]), .state_other1(cfg_state[(i + 2) % 3]), .state_q(cfg_state[i]),
      .start(cfg_start), .op(cfg_op), .addr(cfg_addr), .data_msb(cfg_data[31]),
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
    if (resp_counter)  reg_resp_rdata <= sum[resp_word[0]];
    else if (resp_log) reg_resp_rdata <= log_field;
    else               reg_resp_rdata <= read_value_q;
  end

endmodule
