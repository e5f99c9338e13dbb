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

  // Input bits of each check row, data bits then the row's own check bit, 7'h7F past the end.
  function automatic logic [7:0][31:0][6:0] row_bits();
    logic [7:0][31:0][6:0] bits;
    int n;
    bits = '1;
    for (int j = 0; j < 8; j++) begin
      n = 0;
      for (int k = 0; k < 64; k++)
        if (H_ROW[j][k]) begin
          bits[j][n] = 7'(k);
          n++;
        end
      bits[j][n] = 7'(64 + j);
    end
    return bits;
  endfunction

  logic [71:0] mem [DEPTH];

  // SCRUB
  // The EBR reads the scrub address on every clock the port leaves free, so the enable is tied
  // high and r_en only steers the address. The sweep only checks and counts, because the write
  // port can change a word between its scrub read and any write-back.
  logic [AW-1:0] scrub_addr;
  logic          read_error;

  link_scrub #(.AW(AW), .LATENCY(2 + int'(OUTREG))) scrub (
    .clk(clk_r), .rst_n(rst_r_n), .port_busy(r_en), .read_single(r_single), .read_error,
    .scrub_addr, .scrub_single, .scrub_double, .scrub_pass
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
  // The flags come from the syndrome alone, so they do not wait on the correction. Every bit,
  // check bits included, flips on a match of the two shared nibble decodes, because the check-bit
  // test of the common decode counts ones and maps to a carry chain.
  logic [71:0] held, flip;
  logic [7:0]  syndrome, syndrome_next;
  logic [15:0] low, high;

  always_ff @(posedge clk_r) begin
    held     <= staged;
    syndrome <= syndrome_next;
  end

  // SYNDROME TREE
  // Each row of at most 32 bits is summed in groups of four behind kept nets, which holds the
  // tree to three LUT levels after the slow EBR output. Left to synthesis it grows to five.
  localparam logic [7:0][31:0][6:0] ROW_BITS = row_bits();

  for (genvar j = 0; j < 8; j++) begin : g_row
    (* keep *) logic [7:0] group;

    for (genvar g = 0; g < 8; g++) begin : g_group
      always_comb begin
        group[g] = 1'b0;
        for (int i = 4 * g; i < 4 * g + 4; i++)
          if (ROW_BITS[j][i] != 7'h7F) group[g] ^= staged[ROW_BITS[j][i]];
      end
    end

    assign syndrome_next[j] = ^group;
  end

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      low[v]  = syndrome[3:0] == 4'(v);
      high[v] = syndrome[7:4] == 4'(v);
    end
    for (int k = 0; k < 64; k++) flip[k] = low[H_COL[k][3:0]] && high[H_COL[k][7:4]];
    for (int j = 0; j < 4; j++) begin
      flip[64 + j] = low[1 << j] && high[0];
      flip[68 + j] = low[0] && high[1 << j];
    end
  end

  assign r_data = held ^ flip;

  // DECODE FLAGS
  // The low-nibble terms are kept apart from the correction. Synthesis otherwise shares them with
  // the flip decode and left the double flag seven LUT levels behind the syndrome register.
  (* keep *) logic [15:0] single_low;   // the low nibble is a column of the high nibble's set
  (* keep *) logic        nonzero;

  for (genvar v = 0; v < 16; v++) begin : g_single
    assign single_low[v] = link_pkg::COLUMNS[v][syndrome[3:0]];
  end

  assign nonzero    = syndrome != 8'h00;
  assign r_single   = |(single_low & high);
  assign r_double   = nonzero && !r_single;
  assign read_error = nonzero;

endmodule
