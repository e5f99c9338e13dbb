// Staging ring of one channel: raw core port, decoded emmc port with the ring sweep.
module emmc_ring (
  // PORT A, core side
  input  logic        clk_a,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [10:0] a_addr,
  input  logic [71:0] a_wdata,
  output logic [71:0] a_rdata,          // stored word, two cycles after a_en

  // PORT B, emmc side
  input  logic        clk_b,
  input  logic        rst_b_n,
  input  logic        b_en,
  input  logic        b_we,
  input  logic [10:0] b_addr,
  input  logic [71:0] b_wdata,
  output logic [63:0] b_rdata,          // two cycles after b_en, corrected
  output logic        b_single,
  output logic        b_double,

  // SWEEP STATUS, clk_b
  output logic        scrub_single,
  output logic        scrub_double,
  output logic        scrub_pass
);

  import hr_pkg::*;

  // Both clocks write the array by design, one per EBR port.
  /* verilator lint_off MULTIDRIVEN */
  logic [71:0] mem [2048];
  /* verilator lint_on MULTIDRIVEN */

  // PORT A
  logic [71:0] a_raw;

  always_ff @(posedge clk_a)
    if (a_en) begin
      if (a_we) mem[a_addr] <= a_wdata;
      a_raw <= mem[a_addr];
    end

  always_ff @(posedge clk_a)
    a_rdata <= a_raw;

  // SWEEP
  // The channel writes port B too, so the sweep only checks and counts. It takes port B in
  // cycles the channel leaves free, and the channel loads a word exactly two cycles after its
  // read, so a sweep read never replaces a word the channel is waiting for.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        scrub_capture, scrub_write;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        scrub_read;
  logic [10:0] scrub_addr;

  ram_scrub_tmr #(.AW(11), .WRITEBACK(1'b0)) scrub (
    .clk(clk_b), .rst_n(rst_b_n),
    .port_busy(b_en), .port_write(b_we), .port_addr(b_addr),
    .read_single(b_single), .read_double(b_double),
    .scrub_read, .scrub_capture, .scrub_write, .scrub_addr,
    .scrub_single, .scrub_double, .scrub_pass
  );

  logic        b_port_en;
  logic [10:0] b_port_addr;

  assign b_port_en   = b_en || scrub_read;
  assign b_port_addr = b_en ? b_addr : scrub_addr;

  // PORT B
  // The syndrome is registered behind the EBR and the correction follows the register, because the
  // EBR output delay and the whole decode do not fit one cycle.
  logic [71:0] b_raw, b_held;
  logic [7:0]  b_syndrome;

  always_ff @(posedge clk_b)
    if (b_port_en) begin
      if (b_en && b_we) mem[b_port_addr] <= b_wdata;
      b_raw <= mem[b_port_addr];
    end

  always_ff @(posedge clk_b) begin
    b_held     <= b_raw;
    b_syndrome <= secded_syndrome(b_raw);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] b_corrected;             // check bits are spent once the word is corrected
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb secded_correct(b_held, b_syndrome, b_corrected, b_single, b_double);

  assign b_rdata = b_corrected[63:0];

endmodule
