// Host link: receiver, RX FIFO, clock monitor, command reader and return link.
module link_top #(
  parameter int LINK = 0
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rx_reset_request,        // one-clock pulse, software reset of the rx domain

  // RX PINS SIDE, clk_rx
  input  logic        clk_rx,
  input  logic [3:0]  rx_q0,
  input  logic [3:0]  rx_q1,

  // TX PINS SIDE, clk_tx
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  output logic [1:0]  tx_d0,
  output logic [1:0]  tx_d1,
  output logic        tx_clk_en,

  // CACHE MANAGER
  output logic        cm_req_valid,
  input  logic        cm_req_ready,
  output logic [1:0]  cm_req_op,
  output logic [31:0] cm_req_lba,
  output logic [15:0] cm_req_seq,
  input  logic        cm_grant_valid,
  input  logic [23:0] cm_grant_addr,
  output logic        cm_move_done,
  input  logic        cm_done_valid,
  output logic        cm_cancel,
  input  logic        cm_cancel_ack,

  // SDRAM WRITE PORT
  output logic        sd_req_valid,
  input  logic        sd_req_ready,
  output logic        sd_req_write,
  output logic [23:0] sd_req_addr,
  output logic [7:0]  sd_req_bursts,
  input  logic        sd_wr_pull,
  output logic [71:0] sd_wr_data,
  input  logic        sd_wr_done,

  // REGISTERS
  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  output logic [15:0] reg_req_seq,
  input  logic        reg_resp_valid,
  input  logic [31:0] reg_resp_rdata,

  // EVENTS
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [7:0]  ev_code,
  input  logic [31:0] ev_arg,

  // HOST READ DATA
  input  logic        rd_valid,
  input  logic [71:0] rd_data,
  input  logic        rd_last,
  input  logic        rd_status,

  // STATUS, clk_core
  output logic        rx_locked,
  output logic        link_up,
  output logic        seq_valid,
  output logic        clock_ok,
  output logic [15:0] expected,
  output logic [14:0] count_pulse
);

  import link_pkg::*;

  /* verilator lint_off UNUSEDPARAM */
  localparam int INDEX = LINK;               // names the instance only
  /* verilator lint_on UNUSEDPARAM */

  // RESETS
  // The rx domain is reset only by the clock monitor, which holds it after a core reset too and
  // takes a software rx reset through its clock-loss sequence, so the FIFO counts stay in step.
  logic rx_run, rst_rx_n, rst_ret_n;

  reset_sync_tmr rx_reset (.clk(clk_rx), .arst_n(rx_run), .rst_n(rst_rx_n));
  reset_sync_tmr tx_reset (.clk(clk_tx), .arst_n(rst_tx_n && rst_core_n), .rst_n(rst_ret_n));

  // RECEIVER
  logic        rx_w_en, rx_locked_raw, alive_toggle;
  logic [9:0]  rx_w_addr;
  logic [71:0] rx_w_data;
  logic [3:0]  rx_wr_gray, rx_rd_gray, rx_wr_gray_sync;
  logic [2:0]  rx_toggles;

  link_rx rx (
    .clk_rx, .rst_rx_n, .rx_q0, .rx_q1, .rd_gray(rx_rd_gray),
    .w_en(rx_w_en), .w_addr(rx_w_addr), .w_data(rx_w_data), .wr_gray(rx_wr_gray), .locked(rx_locked_raw),
    .hcrc_toggle(rx_toggles[0]), .pcrc_toggle(rx_toggles[1]), .overflow_toggle(rx_toggles[2]),
    .alive_toggle
  );

  // RX FIFO
  logic        fifo_r_en, fifo_r_single, fifo_r_double, fifo_scrub_single, fifo_scrub_double;
  logic [9:0]  fifo_r_addr;
  logic [71:0] fifo_r_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_scrub_pass;              // sweep time is not reported
  /* verilator lint_on UNUSEDSIGNAL */

  link_rx_fifo fifo (
    .clk_rx, .w_en(rx_w_en), .w_addr(rx_w_addr), .w_data(rx_w_data),
    .clk_core, .rst_core_n, .r_en(fifo_r_en), .r_addr(fifo_r_addr), .r_data(fifo_r_data),
    .r_single(fifo_r_single), .r_double(fifo_r_double),
    .scrub_single(fifo_scrub_single), .scrub_double(fifo_scrub_double), .scrub_pass(fifo_scrub_pass)
  );

  // CLOCK MONITOR
  logic reader_idle;

  link_clkmon clkmon (
    .clk_core, .rst_core_n, .alive_toggle, .wr_gray(rx_wr_gray), .reader_idle, .reset_request(rx_reset_request),
    .wr_gray_sync(rx_wr_gray_sync), .rx_run, .clock_ok
  );

  // COMMAND READER
  logic        ret_w_en, hdr_w_en, bundle_req, bundle_ack;
  logic [8:0]  ret_w_addr;
  logic [3:0]  hdr_w_addr, ret_wr_gray, ret_rd_gray;
  logic [71:0] ret_w_data, hdr_w_data;
  logic [1:0]  ret_toggles;
  ack_bundle_t bundle;

  link_cmd cmd (
    .clk_core, .rst_core_n,
    .rx_wr_gray_sync, .rx_rd_gray, .fifo_r_en, .fifo_r_addr, .fifo_r_data, .fifo_r_single, .fifo_r_double,
    .fifo_scrub_single, .fifo_scrub_double,
    .clock_ok, .reader_idle,
    .rx_locked(rx_locked_raw), .rx_toggles, .ret_toggles, .ret_rd_gray, .bundle_ack,
    .ret_w_en, .ret_w_addr, .ret_w_data, .hdr_w_en, .hdr_w_addr, .hdr_w_data, .ret_wr_gray, .bundle, .bundle_req,
    .cm_req_valid, .cm_req_ready, .cm_req_op, .cm_req_lba, .cm_req_seq, .cm_grant_valid, .cm_grant_addr,
    .cm_move_done, .cm_done_valid, .cm_cancel, .cm_cancel_ack,
    .sd_req_valid, .sd_req_ready, .sd_req_write, .sd_req_addr, .sd_req_bursts, .sd_wr_pull, .sd_wr_data,
    .sd_wr_done,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata, .reg_req_seq,
    .reg_resp_valid, .reg_resp_rdata,
    .ev_valid, .ev_ready, .ev_code, .ev_arg,
    .rd_valid, .rd_data, .rd_last, .rd_status,
    .link_up, .seq_valid, .expected, .locked_status(rx_locked), .count_pulse
  );

  // RETURN LINK
  link_tx tx (
    .clk_core, .ret_w_en, .ret_w_addr, .ret_w_data, .hdr_w_en, .hdr_w_addr, .hdr_w_data, .ret_wr_gray,
    .bundle, .bundle_req,
    .clk_tx, .rst_tx_n(rst_ret_n), .ret_rd_gray, .bundle_ack, .tx_d0, .tx_d1, .tx_clk_en,
    .single_toggle(ret_toggles[0]), .double_toggle(ret_toggles[1])
  );

endmodule
