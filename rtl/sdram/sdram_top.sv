// SDRAM controller with its arbiter, read decode and scrub write-back buffer.
module sdram_top
  import hr_pkg::*;
  import sdram_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   warm_start,    // core reset requested through DOMAIN_RESET
  input  logic                   scrub_enable,

  // REQUESTERS, 0 link A write, 1 link B write, 2 stripe engine, 3 host read
  input  logic [PORTS-1:0]       sd_req_valid,
  output logic [PORTS-1:0]       sd_req_ready,
  input  logic [PORTS-1:0]       sd_req_write,
  input  logic [PORTS-1:0][23:0] sd_req_addr,
  input  logic [PORTS-1:0][7:0]  sd_req_bursts,
  output logic [PORTS-1:0]       sd_wr_pull,
  input  logic [PORTS-1:0][71:0] sd_wr_data,
  output logic [PORTS-1:0]       sd_wr_done,
  output logic [PORTS-1:0]       sd_rd_valid,
  output logic [PORTS-1:0][71:0] sd_rd_data,
  output logic [PORTS-1:0]       sd_rd_single,
  output logic [PORTS-1:0]       sd_rd_double,
  output logic [PORTS-1:0]       sd_rd_done,

  // PINS, each registered once more in the I/O cell
  output logic [11:0]            sdram_a,
  output logic [1:0]             sdram_ba,
  output logic                   sdram_cs_n,
  output logic                   sdram_ras_n,
  output logic                   sdram_cas_n,
  output logic                   sdram_we_n,
  output logic                   sdram_cke,
  output logic [8:0]             sdram_dqm,
  output logic [71:0]            sdram_dq_out,
  output logic                   sdram_dq_oe,
  input  logic [71:0]            sdram_dq_in,

  // SCRUB STATUS
  output logic                   scrub_corrected,
  output logic                   scrub_uncorrectable,
  output logic                   scrub_pass
);

  // CONTROL
  outputs_t    control;
  logic [71:0] read_raw, read_held, read_word;
  logic [7:0]  syndrome;
  logic        read_single, read_double;

  sdram_tmr control_tmr (
    .clk(clk_core), .rst_n(rst_core_n),
    .req_valid(sd_req_valid), .req_write(sd_req_write), .req_addr(sd_req_addr), .req_bursts(sd_req_bursts),
    .read_single, .warm_start, .scrub_enable, .outputs(control)
  );

  assign {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} = ~control.code;
  assign sdram_a     = control.address;
  assign sdram_ba    = control.bank;
  assign sdram_cke   = control.cke;
  assign sdram_dqm   = {9{control.dqm}};
  assign sdram_dq_oe = control.dq_oe;

  assign sd_req_ready = control.req_ready;
  assign sd_wr_pull   = control.wr_pull;
  assign sd_wr_done   = control.wr_done;
  assign sd_rd_valid  = control.rd_valid;
  assign sd_rd_done   = control.rd_done;

  // WRITE DATA
  // Words pass unchanged. The scrub write-back takes its words from the scrub buffer.
  logic [7:0][71:0] scrub_buffer;

  always_ff @(posedge clk_core)
    sdram_dq_out <= (control.source_port == SCRUB_PORT) ? scrub_buffer[control.source_index]
                                                        : sd_wr_data[control.source_port[1:0]];

  // READ DECODE
  // The decode is split at the syndrome to meet timing. Decoding the syndrome alone, as the word
  // {syndrome, 64'h0}, yields the flags and the error pattern of the whole word, because the code
  // is linear.
  always_ff @(posedge clk_core) begin
    logic [71:0] fixed;
    logic        single, double;
    read_raw  <= sdram_dq_in;
    read_held <= read_raw;
    syndrome  <= secded_check(read_raw[63:0]) ^ read_raw[71:64];
    secded_decode({syndrome, 64'h0}, fixed, single, double);
    read_word   <= read_held ^ fixed ^ {syndrome, 64'h0};
    read_single <= single;
    read_double <= double;
  end

  always_comb
    for (int p = 0; p < PORTS; p++) begin
      sd_rd_data[p]   = read_word;
      sd_rd_single[p] = read_single;
      sd_rd_double[p] = read_double;
    end

  // SCRUB BUFFER
  always_ff @(posedge clk_core)
    if (control.scrub_beat) scrub_buffer[control.scrub_index] <= read_word;

  assign scrub_corrected     = control.scrub_beat && read_single;
  assign scrub_uncorrectable = control.scrub_beat && read_double;
  assign scrub_pass          = control.scrub_pass;

endmodule
