// Simple dual-port RAM of protected words, decode and read-only scrub on the read port.
module ecc_ram_sdp #(
  parameter int DEPTH    = 1024,
  parameter int AW       = $clog2(DEPTH),
  parameter bit READ_REGISTER = 1'b0      // a register between the RAM and the syndrome, one more cycle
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
  output logic [71:0]   r_data,            // two cycles after r_en, three with READ_REGISTER, corrected
  output logic          r_single,
  output logic          r_double,

  // SCRUB STATUS, clk_r
  output logic          scrub_single,
  output logic          scrub_double,
  output logic          scrub_pass
);

  import hr_pkg::*;

  // The EBR leaves a read of the word that its other port writes in the same clock undefined, so the
  // write lands a clock late and a read of the word in flight takes the delayed write data instead.
  // Yosys's own emulation of the old-data read compared the muxed read address with the write address
  // nine LUT levels behind the lock table's controls, while the compare here is split by port. Both
  // ports must run on one clock.
  (* no_rw_check *)
  logic [71:0] mem [DEPTH];

  // SCRUB
  // The write port can change a word between scrub read and write-back, so the sweep only counts.
  logic          scrub_read, scrub_capture, scrub_write;
  logic [AW-1:0] scrub_addr;
  logic          syndrome_nonzero, scrub_busy;

  // The scrub takes any nonzero syndrome as its double flag and masks it with the single flag after its
  // register, because the decode's double flag sits a level behind the single flag.
  ram_scrub_tmr #(.AW(AW), .WRITEBACK(1'b0)) scrub (
    .clk(clk_r), .rst_n(rst_r_n),
    .port_busy(scrub_busy), .port_write(1'b0), .port_addr(r_addr),
    .read_single(r_single), .read_double(syndrome_nonzero),
    .scrub_read, .scrub_capture, .scrub_write, .scrub_addr,
    .scrub_single, .scrub_double, .scrub_pass
  );

  // WRITE
  // The delayed enable and address decide which word is written, so each is held in three registers
  // and voted, like the control that drives them. The data carries its own check bits.
  typedef struct packed {
    logic          en;
    logic [AW-1:0] addr;
  } write_t;

  write_t        write_q;
  logic          w_en_q;
  logic [AW-1:0] w_addr_q;
  logic [71:0]   w_data_q;

  always_ff @(posedge clk_w)
    w_data_q <= w_data;

  held_reg #(.WIDTH($bits(write_t))) write_held (
    .clk(clk_w), .rst_n(rst_r_n), .load('1), .d({w_en, w_addr}), .q(write_q)
  );

  assign w_en_q   = write_q.en;
  assign w_addr_q = write_q.addr;

  always_ff @(posedge clk_w)
    if (w_en_q) mem[w_addr_q] <= w_data_q;

  // READ
  // The bypass select picks between two words with good check bits, so it is held in three
  // registers as well.
  logic          bypass, bypass_next;
  logic [AW-1:0] read_addr;
  logic [71:0]   stored, bypass_data, raw;

  // Each address bit is compared in one LUT of r_en, both read addresses and the write address, kept
  // as a net of its own. r_en comes late from the owner's voters, and left to itself synthesis chained
  // the compare behind it, nine LUT levels deep in the lock table.
  (* keep *) logic [AW-1:0] same_addr;

  assign read_addr   = r_en ? r_addr : scrub_addr;
  assign same_addr   = ~(read_addr ^ w_addr_q);
  assign bypass_next = w_en_q && &same_addr;

  always_ff @(posedge clk_r)
    if (r_en || scrub_read) begin
      stored      <= mem[read_addr];
      bypass_data <= w_data_q;
    end

  held_reg bypass_held (.clk(clk_r), .rst_n(rst_r_n), .load(r_en || scrub_read), .d(bypass_next), .q(bypass));

  assign raw = bypass ? bypass_data : stored;

  // READ REGISTER
  // The scrub sequencer takes its flags three cycles after it leaves WAIT, and the register adds a
  // cycle. Its read is therefore the one made in the clock before, which went to the scrub address
  // when the owner left the port idle, and the sequencer sees the port busy unless that clock was
  // such a read in WAIT. The address only moves outside WAIT.
  logic [71:0] checked;

  if (READ_REGISTER) begin : read_register
    logic read_before, scrub_before;

    always_ff @(posedge clk_r)
      checked <= raw;

    always_ff @(posedge clk_r or negedge rst_r_n)
      if (!rst_r_n) {read_before, scrub_before} <= 2'b10;
      else          {read_before, scrub_before} <= {r_en, scrub_read};

    assign scrub_busy = read_before || !scrub_before;
  end else begin : direct_read
    assign checked    = raw;
    assign scrub_busy = r_en;
  end

  // The syndrome is registered behind the EBR and the correction follows the register, because the
  // EBR output delay and the whole decode do not fit one core cycle.
  logic [71:0] held;
  logic [7:0]  syndrome;

  always_ff @(posedge clk_r) begin
    held     <= checked;
    syndrome <= secded_syndrome(checked);
  end

  always_comb secded_correct(held, syndrome, r_data, r_single, r_double);

  assign syndrome_nonzero = syndrome != 8'h00;

endmodule
