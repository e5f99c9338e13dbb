// Registers, counters, error log, event queues and the configuration-flash updater.
module regs_top #(
  parameter int NDATA     = 8,
  parameter int NCOUNTERS = 32,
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
  input  logic [NCOUNTERS-1:0]     count_inc,
  input  logic [NDEV-1:0]          device_lost,
  input  logic [31:0]              status,

  // SETTINGS
  output logic                     flush_enable,
  output logic                     scrub_enable,
  output logic [15:0]              age_limit_ms,
  output logic [3:0]               retry_limit,
  output logic [NDEV-1:0]          device_replace,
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

  localparam int CTL_SW = 117 + NDEV;
  localparam int CFG_SW = 180;

  // CONTROL COPIES
  logic [2:0][CTL_SW-1:0] ctl_state;
  logic [2:0][1:0]        c_req_ready, c_resp_valid, c_ev_valid, c_ev_push;
  logic [2:0]             c_resp_select_read, c_event_ready, c_log_push, c_log_overflow;
  logic [2:0][15:0]       c_resp_addr;
  logic [2:0][1:0][1:0]   c_ev_read_slot, c_ev_push_slot;
  logic [2:0][8:0]        c_log_push_addr, c_log_pop_addr;
  logic [2:0][9:0]        c_log_count;
  logic [2:0]             c_flush_enable, c_scrub_enable, c_cfg_start;
  logic [2:0][15:0]       c_age_limit_ms;
  logic [2:0][3:0]        c_retry_limit;
  logic [2:0][NDEV-1:0]   c_device_replace;
  logic [2:0][4:0]        c_domain_reset;
  logic [2:0][2:0]        c_cfg_op;
  logic [2:0][23:0]       c_cfg_addr;
  logic                   cfg_busy;

  for (genvar i = 0; i < 3; i++) begin : ctl
    regs_ctl #(.NDEV(NDEV), .SW(CTL_SW)) copy (
      .clk, .rst_n,
      .state_other0(ctl_state[(i + 1) % 3]), .state_other1(ctl_state[(i + 2) % 3]), .state_q(ctl_state[i]),
      .req_valid(reg_req_valid), .req_write(reg_req_write), .req_addr(reg_req_addr), .req_wdata(reg_req_wdata),
      .req_ready(c_req_ready[i]), .resp_valid(c_resp_valid[i]),
      .resp_select_read(c_resp_select_read[i]), .resp_addr(c_resp_addr[i]),
      .event_valid, .event_links, .event_ready(c_event_ready[i]),
      .ev_ready, .ev_valid(c_ev_valid[i]), .ev_read_slot(c_ev_read_slot[i]),
      .ev_push(c_ev_push[i]), .ev_push_slot(c_ev_push_slot[i]),
      .log_push(c_log_push[i]), .log_push_addr(c_log_push_addr[i]), .log_pop_addr(c_log_pop_addr[i]),
      .log_count(c_log_count[i]), .log_overflow(c_log_overflow[i]),
      .flush_enable(c_flush_enable[i]), .scrub_enable(c_scrub_enable[i]), .age_limit_ms(c_age_limit_ms[i]),
      .retry_limit(c_retry_limit[i]), .device_replace(c_device_replace[i]), .domain_reset(c_domain_reset[i]),
      .cfg_busy, .cfg_start(c_cfg_start[i]), .cfg_op(c_cfg_op[i]), .cfg_addr(c_cfg_addr[i])
    );
  end

  // OUTPUT VOTERS
  logic        resp_select_read, log_push, log_overflow, cfg_start;
  logic [15:0] resp_addr;
  logic [1:0]  ev_push;
  logic [1:0][1:0] ev_read_slot, ev_push_slot;
  logic [8:0]  log_push_addr, log_pop_addr;
  logic [9:0]  log_count;
  logic [2:0]  cfg_op;
  logic [23:0] cfg_addr;

  localparam int VW = 2 + 2 + 1 + 16 + 1 + 2 + 2 + 4 + 4 + 1 + 9 + 9 + 10 + 1 + 1 + 1 + 16 + 4 + NDEV + 5 + 1 + 3 + 24;
  logic [2:0][VW-1:0] voted_in;
  for (genvar i = 0; i < 3; i++) begin : pack
    assign voted_in[i] = {c_req_ready[i], c_resp_valid[i], c_resp_select_read[i], c_resp_addr[i],
                          c_event_ready[i], c_ev_valid[i], c_ev_push[i], c_ev_read_slot[i], c_ev_push_slot[i],
                          c_log_push[i], c_log_push_addr[i], c_log_pop_addr[i], c_log_count[i],
                          c_log_overflow[i], c_flush_enable[i], c_scrub_enable[i], c_age_limit_ms[i],
                          c_retry_limit[i], c_device_replace[i], c_domain_reset[i], c_cfg_start[i], c_cfg_op[i],
                          c_cfg_addr[i]};
  end

  tmr_vote #(.WIDTH(VW)) vote_out (
    .a(voted_in[0]), .b(voted_in[1]), .c(voted_in[2]),
    .y({reg_req_ready, reg_resp_valid, resp_select_read, resp_addr,
        event_ready, ev_valid, ev_push, ev_read_slot, ev_push_slot,
        log_push, log_push_addr, log_pop_addr, log_count,
        log_overflow, flush_enable, scrub_enable, age_limit_ms,
        retry_limit, device_replace, domain_reset, cfg_start, cfg_op, cfg_addr})
  );

  // EVENT QUEUES
  // Queued events are kept as SECDED words, so an upset in the queue is corrected on the way out.
  logic [1:0][3:0][71:0] ev_store;

  always_ff @(posedge clk)
    for (int l = 0; l < 2; l++)
      if (ev_push[l]) ev_store[l][ev_push_slot[l]] <= secded_encode({24'h0, event_code, event_arg});

  for (genvar l = 0; l < 2; l++) begin : ev_out
    logic [71:0] fixed;
    logic        single, double;
    always_comb secded_decode(ev_store[l][ev_read_slot[l]], fixed, single, double);
    assign ev_code[l] = fixed[39:32];
    assign ev_arg[l]  = fixed[31:0];
  end

  // ERROR LOG
  logic [31:0] timestamp;
  logic [71:0] log_word;
  logic        log_single, log_double;
  logic        log_scrub_single, log_scrub_double, log_scrub_pass;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) timestamp <= '0;
    else        timestamp <= timestamp + 32'd1;

  logic [71:0] log_read;
  logic        log_read_single, log_read_double;
  logic [2:0]  log_read_phase;

  // The log is read on every other cycle and the result held, so the scrub gets the idle cycles.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) log_read_phase <= 3'b001;
    else        log_read_phase <= {log_read_phase[1:0], !log_read_phase[0]};

  always_ff @(posedge clk)
    if (log_read_phase[2]) begin
      log_word   <= log_read;
      log_single <= log_read_single;
      log_double <= log_read_double;
    end

  ecc_ram_sdp #(.DEPTH(512)) log_ram (
    .clk_w(clk), .w_en(log_push), .w_addr(log_push_addr),
    .w_data(secded_encode({timestamp[23:0], event_code, event_arg})),
    .clk_r(clk), .rst_r_n(rst_n), .r_en(log_read_phase[0]), .r_addr(log_pop_addr),
    .r_data(log_read), .r_single(log_read_single), .r_double(log_read_double),
    .scrub_single(log_scrub_single), .scrub_double(log_scrub_double), .scrub_pass(log_scrub_pass)
  );

  // COUNTERS
  // Statistics only, so they are plain saturating counters rather than triplicated state.
  logic [NCOUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) counter <= '0;
    else
      for (int i = 0; i < NCOUNTERS; i++)
        if (count_inc[i] && counter[i] != 32'hFFFF_FFFF) counter[i] <= counter[i] + 32'd1;

  // CONFIGURATION FLASH
  logic [2:0][CFG_SW-1:0] cfg_state;
  logic [2:0]             c_sck, c_cs_n, c_mosi, c_busy, c_refused;
  logic [2:0][31:0]       c_cfg_rdata;
  logic [31:0]            cfg_rdata, cfg_wdata;
  logic                   cfg_refused;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) cfg_wdata <= '0;
    else
      for (int l = 0; l < 2; l++)
        if (reg_req_valid[l] && reg_req_ready[l] && reg_req_write[l] && reg_req_addr[l] == 16'h0208)
          cfg_wdata <= reg_req_wdata[l];

  for (genvar i = 0; i < 3; i++) begin : cfg
    cfg_flash_ctl #(.SW(CFG_SW)) copy (
      .clk, .rst_n,
      .state_other0(cfg_state[(i + 1) % 3]), .state_other1(cfg_state[(i + 2) % 3]), .state_q(cfg_state[i]),
      .start(cfg_start), .op(cfg_op), .addr(cfg_addr), .wdata(cfg_wdata), .miso(cfg_miso),
      .sck(c_sck[i]), .cs_n(c_cs_n[i]), .mosi(c_mosi[i]), .busy(c_busy[i]), .refused(c_refused[i]),
      .rdata(c_cfg_rdata[i])
    );
  end

  tmr_vote #(.WIDTH(37)) vote_cfg (
    .a({c_sck[0], c_cs_n[0], c_mosi[0], c_busy[0], c_refused[0], c_cfg_rdata[0]}),
    .b({c_sck[1], c_cs_n[1], c_mosi[1], c_busy[1], c_refused[1], c_cfg_rdata[1]}),
    .c({c_sck[2], c_cs_n[2], c_mosi[2], c_busy[2], c_refused[2], c_cfg_rdata[2]}),
    .y({cfg_sck, cfg_cs_n, cfg_mosi, cfg_busy, cfg_refused, cfg_rdata})
  );

  assign cfg_wp_n   = 1'b1;
  assign cfg_hold_n = 1'b1;

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0;
    case (resp_addr)
      16'h0000: read_value = 32'h4852_4136;
      16'h0004: read_value = 32'h0001_0000 | NDATA;
      16'h0008: read_value = {30'h0, scrub_enable, flush_enable};
      16'h000C: read_value = {16'h0, age_limit_ms};
      16'h0010: read_value = {28'h0, retry_limit};
      16'h0014: read_value = 32'(device_replace);
      16'h0018: read_value = 32'(device_lost);
      16'h001C: read_value = status;
      16'h0100: read_value = {log_overflow, 21'h0, log_count};
      16'h0104: read_value = log_word[31:0];
      16'h0108: read_value = {log_double, log_single, 6'h0, log_word[63:40]};
      16'h010C: read_value = {24'h0, log_word[39:32]};
      16'h0200: read_value = {30'h0, cfg_refused, cfg_busy};
      16'h0204: read_value = {8'h0, cfg_addr};
      16'h020C: read_value = cfg_rdata;
      default:
        if (resp_addr[15:8] == 8'h04 && 32'(resp_addr[7:2]) < NCOUNTERS)
          read_value = counter[resp_addr[7:2]];
    endcase
  end

  assign reg_resp_rdata = read_value;

endmodule
