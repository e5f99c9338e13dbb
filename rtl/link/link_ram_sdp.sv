// Simple dual-port ECC RAM whose EBR reads every clock, with an optional register behind the EBR.
module link_ram_sdp #(
  parameter int DEPTH    = 1024,
  parameter int AW       = $clog2(DEPTH),
  parameter bit OUTREG   = 1'b0
) (
  // WRITE PORT
  input  logic          clk_w,
  input  logic          w_en,
  input  logic [AW-1:0] w_addr,
  input  logic [71:0]   w_data,

  // READ PORT, carries the scrub
  input  logic          clk_r,
  input  logic          rst_r_n,
  input  logic          r_en,
  input  logic [AW-1:0] r_addr,
  output logic [71:0]   r_data,            // 2 + OUTREG clocks after r_en, corrected
  output logic          r_single,
  output logic          r_double,

  // SCRUB STATUS, clk_r
  output logic          scrub_single,
  output logic          scrub_double,
  output logic          scrub_pass
);

  import hr_pkg::*;

  logic [71:0] mem [DEPTH];

  // SCRUB
  // The EBR reads the scrub address on every clock the port leaves free, so the enable is tied
  // high and r_en only steers the address. With OUTREG the sequencer also sees the clock before
  // a port read as busy, because its word is then read one clock before its scrub_read.
  logic          busy_last, port_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic          scrub_read, scrub_capture, scrub_write;    // read-only sweep on an EBR that always reads
  /* verilator lint_on UNUSEDSIGNAL */
  logic [AW-1:0] scrub_addr;

  always_ff @(posedge clk_r) busy_last <= r_en;

  assign port_busy = r_en || (OUTREG && busy_last);

  ram_scrub_tmr #(.AW(AW), .WRITEBACK(1'b0)) scrub (
    .clk(clk_r), .rst_n(rst_r_n),
    .port_busy, .port_write(1'b0), .port_addr(r_addr),
    .read_single(r_single), .read_double(r_double),
    .scrub_read, .scrub_capture, .scrub_write, .scrub_addr,
    .scrub_single, .scrub_double, .scrub_pass
  );

  // WRITE
  always_ff @(posedge clk_w)
    if (w_en) mem[w_addr] <= w_data;

  // READ
  logic [71:0] raw, staged;

  always_ff @(posedge clk_r) raw <= mem[r_en ? r_addr : scrub_addr];

  if (OUTREG) begin : g_outreg
    always_ff @(posedge clk_r) staged <= raw;
  end else begin : g_direct
    assign staged = raw;
  end

  // DECODE
  // The flags come from the syndrome alone, so they do not wait on the correction.
  logic [71:0] held;
  logic [7:0]  syndrome;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        match_single, match_double;      // same as r_single and r_double
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_r) begin
    held     <= staged;
    syndrome <= secded_syndrome(staged);
  end

  always_comb secded_correct(held, syndrome, r_data, match_single, match_double);

  assign r_single = link_pkg::single_syndrome(syndrome);
  assign r_double = syndrome != 8'h00 && !r_single;

endmodule
