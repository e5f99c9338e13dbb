// True dual-port RAM of protected words with decode on both ports and a scrub on port A.
module ecc_ram_tdp #(
  parameter int DEPTH     = 2048,
  parameter int AW        = $clog2(DEPTH),
  parameter bit WRITEBACK = 1'b0,         // only where port B never writes
  parameter bit SHALLOW   = 1'b0,         // port A syndrome as a tree of three LUT levels
  parameter bit READ_REGISTER = 1'b0      // a register between the RAM and the syndrome, one more cycle
) (
  // PORT A, owner side, carries the scrub
  input  logic          clk_a,
  input  logic          rst_a_n,
  input  logic          a_en,
  input  logic          a_we,
  input  logic [AW-1:0] a_addr,
  input  logic [71:0]   a_wdata,
  output logic [71:0]   a_rdata,           // two cycles after a_en, three with READ_REGISTER, corrected
  output logic          a_single,
  output logic          a_double,

  // PORT B
  input  logic          clk_b,
  input  logic          b_en,
  input  logic          b_we,
  input  logic [AW-1:0] b_addr,
  input  logic [71:0]   b_wdata,
  output logic [71:0]   b_rdata,
  output logic          b_single,
  output logic          b_double,

  // SCRUB STATUS, clk_a
  output logic          scrub_single,
  output logic          scrub_double,
  output logic          scrub_pass
);

  import hr_pkg::*;

  // A read of the word the other port writes in the same cycle returns undefined data. The owners never
  // read a word the other side is filling, and a scrub read that meets such a write only counts a false
  // error, so one EBR array serves both ports instead of one copy per read port.
  (* no_rw_check *)
  logic [71:0] mem [DEPTH];

  // SCRUB
  logic          scrub_read, scrub_capture, scrub_write;
  logic [AW-1:0] scrub_addr;
  logic          syndrome_nonzero;
  logic [71:0]   scrub_word;

  // Any nonzero syndrome goes to the scrub as its double flag, as in ecc_ram_sdp.
  ram_scrub_tmr #(.AW(AW), .WRITEBACK(WRITEBACK), .READ_REGISTER(READ_REGISTER)) scrub (
    .clk(clk_a), .rst_n(rst_a_n),
    .port_busy(a_en), .port_write(a_we), .port_addr(a_addr),
    .read_single(a_single), .read_double(syndrome_nonzero),
    .scrub_read, .scrub_capture, .scrub_write, .scrub_addr,
    .scrub_single, .scrub_double, .scrub_pass
  );

  always_ff @(posedge clk_a)
    if (scrub_capture) scrub_word <= a_rdata;

  // PORT A
  // Synthesis cannot see that the scrub copies never reach their write-back phase without WRITEBACK,
  // so the write-back is cut here, and with it the scrub word register and its multiplexer.
  logic          a_port_en, a_port_we, writeback;
  logic [AW-1:0] a_port_addr;
  logic [71:0]   a_port_wdata, a_raw;

  assign writeback    = WRITEBACK && scrub_write;
  assign a_port_en    = a_en || scrub_read || writeback;
  assign a_port_we    = a_en ? a_we : writeback;
  assign a_port_addr  = a_en ? a_addr : scrub_addr;
  assign a_port_wdata = (a_en || !WRITEBACK) ? a_wdata : scrub_word;

  always_ff @(posedge clk_a)
    if (a_port_en) begin
      if (a_port_we) mem[a_port_addr] <= a_port_wdata;
      a_raw <= mem[a_port_addr];
    end

  // READ REGISTERS
  // A RAM deeper than one EBR selects its word in a LUT behind the EBR outputs, and that LUT, the
  // EBR clock-to-out and the syndrome do not fit 120 MHz. The register gives the syndrome its own clock.
  logic [71:0] a_checked, b_checked, b_raw;

  if (READ_REGISTER) begin : read_register
    always_ff @(posedge clk_a) a_checked <= a_raw;
    always_ff @(posedge clk_b) b_checked <= b_raw;
  end else begin : direct_read
    assign a_checked = a_raw;
    assign b_checked = b_raw;
  end

  // The syndrome is registered behind the EBR and the correction follows the register, because the
  // EBR output delay and the whole decode do not fit one core cycle.
  logic [71:0] a_held;
  logic [7:0]  a_syndrome, a_syndrome_tree;

  // SHALLOW SYNDROME
  // Synthesis shares terms between the eight parity trees and leaves some five LUTs deep behind the
  // 4 ns EBR output. With SHALLOW every check bit is its own tree of four-input groups, and the keep
  // attributes hold the levels, so none is deeper than three.
  typedef int index_t [36];

  function automatic index_t check_inputs(input int check);
    logic [71:0] mask;
    int          n;
    mask = {8'(1) << check, H_ROW[check]};
    n    = 0;
    for (int j = 0; j < 36; j++) check_inputs[j] = -1;
    for (int b = 0; b < 72; b++)
      if (mask[b]) begin
        check_inputs[n] = b;
        n++;
      end
  endfunction

  if (SHALLOW) begin : shallow
    for (genvar k = 0; k < 8; k++) begin : tree
      localparam index_t INPUTS = check_inputs(k);
      (* keep *) logic [8:0] first;
      (* keep *) logic [2:0] second;

      always_comb
        for (int g = 0; g < 9; g++) begin
          first[g] = 1'b0;
          for (int j = 0; j < 4; j++)
            if (INPUTS[4 * g + j] >= 0) first[g] ^= a_checked[INPUTS[4 * g + j]];
        end

      assign second             = {first[8], ^first[7:4], ^first[3:0]};
      assign a_syndrome_tree[k] = ^second;
    end
  end else begin : deep
    assign a_syndrome_tree = secded_syndrome(a_checked);
  end

  always_ff @(posedge clk_a) begin
    a_held     <= a_checked;
    a_syndrome <= a_syndrome_tree;
  end

  always_comb secded_correct(a_held, a_syndrome, a_rdata, a_single, a_double);

  assign syndrome_nonzero = a_syndrome != 8'h00;

  // PORT B
  always_ff @(posedge clk_b)
    if (b_en) begin
      if (b_we) mem[b_addr] <= b_wdata;
      b_raw <= mem[b_addr];
    end

  // The syndrome is registered behind the EBR and the correction follows the register, because the
  // EBR output delay and the whole decode do not fit one core cycle.
  logic [71:0] b_held;
  logic [7:0]  b_syndrome;

  always_ff @(posedge clk_b) begin
    b_held     <= b_checked;
    b_syndrome <= secded_syndrome(b_checked);
  end

  always_comb secded_correct(b_held, b_syndrome, b_rdata, b_single, b_double);

endmodule
