// P and Q accumulator for one chunk with its own input decoder and run-time GF constant.
module parity_engine #(
  parameter int TAG_BITS = 6
) (
  input  logic                clk,
  input  logic                rst_n,

  // WORD IN
  input  logic                in_valid,
  input  logic [9:0]          in_addr,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [71:0]         in_word,
  input  logic                in_p_load,     // P starts from zero
  input  logic                in_p_take,
  input  logic                in_q_load,     // Q starts from zero
  input  logic                in_q_double,   // Horner step on the Q accumulator
  input  logic                in_q_take,
  input  logic [7:0]          in_coef,       // GF constant on the word before it enters Q
  input  logic                in_out,        // result leaves on res_* and is not written back
  input  logic                in_p_xor_q,    // res_p carries P ^ Q

  // RESULT
  output logic                res_valid,
  output logic                res_out,
  output logic [9:0]          res_addr,
  output logic [TAG_BITS-1:0] res_tag,
  output logic [71:0]         res_p,
  output logic [71:0]         res_q,
  output logic                res_in_bad,    // uncorrectable input word
  output logic                res_acc_bad,   // uncorrectable accumulator word
  output logic                res_fixed,     // a single error was corrected

  // SCRUB STATUS, P then Q
  output logic [1:0]          scrub_single,
  output logic [1:0]          scrub_double,
  output logic [1:0]          scrub_pass
);

  import hr_pkg::*;

  typedef struct packed {
    logic                valid;
    logic [9:0]          addr;
    logic [TAG_BITS-1:0] tag;
    logic                p_load;
    logic                p_take;
    logic                q_load;
    logic                q_double;
    logic                q_take;
    logic [7:0]          coef;
    logic                out;
    logic                p_xor_q;
  } control_t;

  // STAGE 1, private input register and own syndrome
  control_t    s1, s2;
  logic [71:0] s1_word;
  logic [7:0]  s1_syndrome;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) s1 <= '0;
    else        s1 <= '{in_valid, in_addr, in_tag, in_p_load, in_p_take, in_q_load, in_q_double,
                        in_q_take, in_coef, in_out, in_p_xor_q};

  always_ff @(posedge clk) begin
    s1_word     <= in_word;
    s1_syndrome <= secded_syndrome(in_word);
  end

  // STAGE 2, own correction
  logic [71:0] s2_word;
  logic        s2_single, s2_double;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) s2 <= '0;
    else        s2 <= s1;

  always_ff @(posedge clk) begin
    logic [71:0] fixed;
    logic        single, double;
    secded_correct(s1_word, s1_syndrome, fixed, single, double);
    s2_word   <= fixed;
    s2_single <= single;
    s2_double <= double;
  end

  // STAGE 2 HELD, aligned with the accumulator reads
  control_t    aligned;
  logic [71:0] aligned_word;
  logic        aligned_single, aligned_double;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) aligned <= '0;
    else        aligned <= s2;

  always_ff @(posedge clk) begin
    aligned_word   <= s2_word;
    aligned_single <= s2_single;
    aligned_double <= s2_double;
  end

  // ACCUMULATOR RAMS
  // Every stripe starts its accumulators with a loading pass, so no word outlives a stripe and the sweep
  // only checks and counts. The simple dual-port wrapper saves the second decoder of a true dual port.
  // The read register keeps the EBR output delay apart from the syndrome. A word is read again at the
  // earliest 64 cycles after it was read, far beyond the pipeline, so no result bypass is needed.
  logic [71:0] p_acc;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] q_acc;                   // check bits are rebuilt after the product
  /* verilator lint_on UNUSEDSIGNAL */
  logic        p_single, p_double, q_single, q_double;
  logic        write_back;

  assign write_back = res_valid && !res_out;

  ecc_ram_sdp #(.DEPTH(CHUNK_WORDS), .READ_REGISTER(1'b1), .OWNER_BYPASS(1'b0)) p_ram (
    .clk_w(clk), .w_en(write_back), .w_addr(res_addr), .w_data(res_p),
    .clk_r(clk), .rst_r_n(rst_n), .r_en(in_valid), .r_addr(in_addr),
    .r_data(p_acc), .r_single(p_single), .r_double(p_double),
    .scrub_single(scrub_single[0]), .scrub_double(scrub_double[0]), .scrub_pass(scrub_pass[0])
  );

  ecc_ram_sdp #(.DEPTH(CHUNK_WORDS), .READ_REGISTER(1'b1), .OWNER_BYPASS(1'b0)) q_ram (
    .clk_w(clk), .w_en(write_back), .w_addr(res_addr), .w_data(res_q),
    .clk_r(clk), .rst_r_n(rst_n), .r_en(in_valid), .r_addr(in_addr),
    .r_data(q_acc), .r_single(q_single), .r_double(q_double),
    .scrub_single(scrub_single[1]), .scrub_double(scrub_double[1]), .scrub_pass(scrub_pass[1])
  );

  // STAGE 3, P sum and GF product
  // P keeps the XOR of the check bits, so it is never re-encoded.
  // The GF constant is the first factor of gf_mul, so its multiples are formed once for all eight bytes.
  logic [71:0] s3_p;
  logic [63:0] s3_q;
  logic        s3_in_bad, s3_in_single, s3_p_single, s3_p_double, s3_q_single, s3_q_double;
  /* verilator lint_off UNUSEDSIGNAL */
  control_t    s3;                        // only the result fields and load strobes are read past this stage
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) s3 <= '0;
    else        s3 <= aligned;

  always_ff @(posedge clk) begin
    logic [71:0] p_base, p_term;
    logic [63:0] q_base, q_term;
    p_base = aligned.p_load ? 72'h0 : p_acc;
    p_term = aligned.p_take ? aligned_word : 72'h0;
    q_base = aligned.q_load ? 64'h0 : aligned.q_double ? gf_mul2_word(q_acc[63:0]) : q_acc[63:0];
    for (int i = 0; i < 8; i++)
      q_term[8*i +: 8] = aligned.q_take ? gf_mul(aligned.coef, aligned_word[8*i +: 8]) : 8'h00;
    s3_p <= p_base ^ p_term;
    s3_q <= q_base ^ q_term;
  end

  // The accumulator flags come late from the RAM decode, so they are registered as they are and
  // combined with the strobes in the next stage.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s3_in_bad    <= 1'b0;
      s3_in_single <= 1'b0;
      {s3_p_single, s3_p_double, s3_q_single, s3_q_double} <= '0;
    end else begin
      s3_in_bad    <= aligned.valid && (aligned.p_take || aligned.q_take) && aligned_double;
      s3_in_single <= aligned.valid && (aligned.p_take || aligned.q_take) && aligned_single;
      {s3_p_single, s3_p_double, s3_q_single, s3_q_double} <= {p_single, p_double, q_single, q_double};
    end

  // STAGE 4, Q re-encoded
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {res_valid, res_out, res_addr, res_tag} <= '0;
    else        {res_valid, res_out, res_addr, res_tag} <= {s3.valid, s3.out, s3.addr, s3.tag};

  always_ff @(posedge clk) begin
    logic [71:0] q_word;
    q_word = secded_encode(s3_q);
    res_q <= q_word;
    res_p <= s3.p_xor_q ? s3_p ^ q_word : s3_p;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {res_in_bad, res_acc_bad, res_fixed} <= '0;
    else begin
      res_in_bad  <= s3_in_bad;
      res_acc_bad <= s3.valid && ((!s3.p_load && s3_p_double) || (!s3.q_load && s3_q_double));
      res_fixed   <= s3_in_single || (s3.valid && ((!s3.p_load && s3_p_single) || (!s3.q_load && s3_q_single)));
    end

endmodule
