// Unit test of one parity engine against a golden P, Q and lost-chunk solve.
module parity_engine_tb;
  import hr_pkg::*;

  localparam int N     = 8;
  localparam int WORDS = CHUNK_WORDS;
  localparam int PM    = N;       // member index of P
  localparam int QM    = N + 1;   // member index of Q

  logic clk, rst_n;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // DUT
  logic        in_valid, in_p_load, in_p_take, in_q_load, in_q_double, in_q_take, in_out, in_p_xor_q;
  logic [9:0]  in_addr;
  logic [5:0]  in_tag;
  logic [71:0] in_word;
  logic [7:0]  in_coef;
  logic        res_valid, res_out, res_in_bad, res_acc_bad, res_fixed;
  logic [9:0]  res_addr;
  logic [5:0]  res_tag;
  logic [71:0] res_p, res_q;
  logic [1:0]  scrub_single, scrub_double, scrub_pass;

  parity_engine dut (.*);

  // GOLDEN HELPERS
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    for (int b = 1; b < 256; b++) if (gf_mul(a, b[7:0]) == 8'h01) return b[7:0];
    return 8'h00;
  endfunction

  function automatic logic [7:0] pow2(input int e);
    return gf_pow2(((e % 255) + 255) % 255);
  endfunction

  // STRIPE MEMBERS AND CAPTURE
  logic [63:0] member [N+2][WORDS];
  logic [71:0] out_p [WORDS];
  logic [71:0] out_q [WORDS];
  int          out_count, in_bad_count, acc_bad_count, fixed_count;
  int          passed = 0, failed = 0;

  always @(posedge clk)
    if (res_valid) begin
      if (res_out) begin
        out_p[res_addr] <= res_p;
        out_q[res_addr] <= res_q;
        out_count       <= out_count + 1;
      end
      if (res_in_bad)  in_bad_count  <= in_bad_count + 1;
      if (res_acc_bad) acc_bad_count <= acc_bad_count + 1;
      if (res_fixed)   fixed_count   <= fixed_count + 1;
    end

  // One pass over words first..first+count-1 of a member (or of the captured P output when
  // src is -1); flip is XORed into the word at flip_addr.
  task automatic run_pass(input int src, input logic p_load, p_take, q_load, q_double, q_take,
                          input logic [7:0] coef, input logic out, p_xor_q,
                          input int first = 0, input int count = WORDS,
                          input int flip_addr = -1, input logic [71:0] flip = '0);
    for (int a = first; a < first + count; a++) begin
      @(posedge clk);
      in_valid    <= 1'b1;
      in_addr     <= 10'(a);
      in_tag      <= 6'(src & 63);
      in_word     <= ((src < 0) ? out_p[a] : secded_encode(member[src][a])) ^ ((a == flip_addr) ? flip : 72'h0);
      in_p_load   <= p_load;
      in_p_take   <= p_take;
      in_q_load   <= q_load;
      in_q_double <= q_double;
      in_q_take   <= q_take;
      in_coef     <= coef;
      in_out      <= out;
      in_p_xor_q  <= p_xor_q;
    end
    @(posedge clk);
    in_valid <= 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic drain(input logic p_xor_q);
    run_pass(PM, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 8'h01, 1'b1, p_xor_q);
  endtask

  task automatic expect_words(input string name, input logic [63:0] p_gold [WORDS],
                              input logic [63:0] q_gold [WORDS], input logic check_p, check_q);
    int bad = 0;
    for (int a = 0; a < WORDS; a++) begin
      if (check_p && out_p[a] !== secded_encode(p_gold[a])) bad++;
      if (check_q && out_q[a] !== secded_encode(q_gold[a])) bad++;
    end
    if (bad == 0) passed++;
    else begin
      failed++;
      $display("FAIL %s: %0d words differ", name, bad);
    end
  endtask

  task automatic expect_count(input string name, input int got, input int want);
    if (got == want) passed++;
    else begin
      failed++;
      $display("FAIL %s: %0d, expected %0d", name, got, want);
    end
  endtask

  // SCRUB REPORTS
  // The sweep reports an error in the cycle in which its address still points at the word it checked.
  logic scrub_watch = 1'b0;
  int   p_site, q_site, p_single_reports, q_double_reports, wrong_site, wrong_kind, p_passes;

  always @(posedge clk)
    if (scrub_watch) begin
      if (scrub_single[0]) begin
        p_single_reports++;
        if (dut.p_ram.scrub_addr != 10'(p_site)) wrong_site++;
      end
      if (scrub_double[1]) begin
        q_double_reports++;
        if (dut.q_ram.scrub_addr != 10'(q_site)) wrong_site++;
      end
      if (scrub_double[0] || scrub_single[1]) wrong_kind++;
      if (scrub_pass[0]) p_passes++;
    end

  // GOLDEN P AND Q
  logic [63:0] gold_p [WORDS];
  logic [63:0] gold_q [WORDS];
  logic [63:0] zero [WORDS];

  task automatic golden();
    for (int a = 0; a < WORDS; a++) begin
      gold_p[a] = '0;
      gold_q[a] = '0;
      for (int i = 0; i < N; i++) begin
        gold_p[a] ^= member[i][a];
        gold_q[a] ^= gf_mul_word(member[i][a], gf_pow2(i));
      end
      member[PM][a] = gold_p[a];
      member[QM][a] = gold_q[a];
    end
  endtask

  // Horner order, first chunk loads, last chunk leaves on the result port.
  task automatic full_write(input int flip_addr = -1, input logic [71:0] flip = '0);
    for (int i = N - 1; i >= 0; i--)
      run_pass(i, i == N - 1, 1'b1, i == N - 1, i != N - 1, 1'b1, 8'h01, i == 0, 1'b0,
               0, WORDS, (i == 3) ? flip_addr : -1, flip);
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    out_count = 0;
    in_bad_count = 0;
    acc_bad_count = 0;
    fixed_count = 0;
    for (int i = 0; i < N; i++)
      for (int a = 0; a < WORDS; a++) member[i][a] = {$urandom, $urandom};
    for (int a = 0; a < WORDS; a++) zero[a] = '0;
    golden();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // FULL STRIPE
    full_write();
    expect_words("full stripe P and Q", gold_p, gold_q, 1'b1, 1'b1);
    expect_count("full stripe output words", out_count, WORDS);

    // SINGLE ERROR IN AN INPUT WORD IS CORRECTED
    fixed_count = 0;
    full_write(77, 72'h1 << 40);
    expect_words("single input error corrected", gold_p, gold_q, 1'b1, 1'b1);
    expect_count("single input error flagged as corrected", fixed_count, 1);
    expect_count("no uncorrectable word", in_bad_count, 0);

    // DOUBLE ERROR IN AN INPUT WORD IS FLAGGED
    full_write(300, (72'h1 << 3) | (72'h1 << 66));
    expect_count("double input error flagged", in_bad_count, 1);

    // ACCUMULATOR UPSET, single corrected and double flagged
    acc_bad_count = 0;
    for (int i = N - 1; i >= 4; i--)
      run_pass(i, i == N - 1, 1'b1, i == N - 1, i != N - 1, 1'b1, 8'h01, 1'b0, 1'b0);
    dut.p_ram.mem[500][17] = ~dut.p_ram.mem[500][17];
    dut.q_ram.mem[600][2]  = ~dut.q_ram.mem[600][2];
    dut.q_ram.mem[600][70] = ~dut.q_ram.mem[600][70];
    for (int i = 3; i >= 0; i--)
      run_pass(i, 1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 8'h01, i == 0, 1'b0);
    for (int a = 0; a < WORDS; a++) if (a == 600) out_q[a] = secded_encode(gold_q[a]);
    expect_words("accumulator single upset corrected", gold_p, gold_q, 1'b1, 1'b1);
    expect_count("accumulator double upset flagged", acc_bad_count, 1);

    // READ-MODIFY-WRITE OF TWO SECTORS OF CHUNK 5
    begin
      automatic int chunk = 5;
      run_pass(PM, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 8'h01, 1'b0, 1'b0);
      run_pass(QM, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 8'h01, 1'b0, 1'b0);
      for (int s = 0; s < 2; s++) begin
        automatic int first = (s == 0) ? 2 * 64 : 9 * 64;
        run_pass(chunk, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, gf_pow2(chunk), 1'b0, 1'b0, first, 64);
        for (int a = first; a < first + 64; a++) member[chunk][a] = {$urandom, $urandom};
        run_pass(chunk, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, gf_pow2(chunk), 1'b0, 1'b0, first, 64);
      end
      drain(1'b0);
      golden();
      expect_words("read-modify-write P' and Q'", gold_p, gold_q, 1'b1, 1'b1);
    end

    // ONE LOST DATA CHUNK FROM P
    begin
      automatic int x = 5;
      run_pass(PM, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 8'h01, 1'b0, 1'b0);
      for (int i = 0; i < N; i++)
        if (i != x) run_pass(i, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 8'h01, 1'b0, 1'b0);
      drain(1'b0);
      expect_words("lost D5 from P", member[x], zero, 1'b1, 1'b0);
    end

    // ONE LOST DATA CHUNK FROM Q, every term scaled by 2^-x
    begin
      automatic int x = 6;
      run_pass(QM, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, pow2(-x), 1'b0, 1'b0);
      for (int i = 0; i < N; i++)
        if (i != x) run_pass(i, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, pow2(i - x), 1'b0, 1'b0);
      drain(1'b0);
      expect_words("lost D6 from Q", zero, member[x], 1'b0, 1'b1);
    end

    // TWO LOST DATA CHUNKS
    // Dx = A*P ^ B*Q ^ sum (A ^ B*2^i) Di, Dy = (P ^ sum Di) ^ Dx.
    begin
      automatic int x = 1, y = 6;
      logic [7:0] a_coef, b_coef, denominator;
      denominator = pow2(y - x) ^ 8'h01;
      a_coef = gf_mul(pow2(y - x), gf_inv(denominator));
      b_coef = gf_mul(pow2(-x), gf_inv(denominator));
      run_pass(PM, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, a_coef, 1'b0, 1'b0);
      run_pass(QM, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, b_coef, 1'b0, 1'b0);
      for (int i = 0; i < N; i++)
        if (i != x && i != y)
          run_pass(i, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, a_coef ^ gf_mul(b_coef, gf_pow2(i)), 1'b0, 1'b0);
      drain(1'b1);
      expect_words("lost D1 and D6", member[y], member[x], 1'b1, 1'b1);
    end

    // LOST P AND ONE DATA CHUNK
    begin
      automatic int x = 4;
      run_pass(QM, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, pow2(-x), 1'b0, 1'b0);
      for (int i = 0; i < N; i++)
        if (i != x) run_pass(i, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, pow2(i - x), 1'b0, 1'b0);
      drain(1'b1);
      expect_words("lost P and D4", member[PM], member[x], 1'b1, 1'b1);
    end

    // LOST Q AND ONE DATA CHUNK, the solved chunk goes through once more for Q
    begin
      automatic int x = 2;
      run_pass(PM, 1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 8'h01, 1'b0, 1'b0);
      for (int i = 0; i < N; i++)
        if (i != x) run_pass(i, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, gf_pow2(i), 1'b0, 1'b0);
      drain(1'b0);
      expect_words("lost Q and D2, data", member[x], zero, 1'b1, 1'b0);
      run_pass(-1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, gf_pow2(x), 1'b1, 1'b0);
      expect_words("lost Q and D2, Q", zero, member[QM], 1'b0, 1'b1);
    end

    // ACCUMULATOR SCRUB
    // A single error in a P word and a double error in a Q word, found by the sweep while short passes
    // over other words keep the port busy a quarter of the time.
    begin
      p_site = 900;
      q_site = 901;
      dut.p_ram.mem[p_site][40] = ~dut.p_ram.mem[p_site][40];
      dut.q_ram.mem[q_site][5]  = ~dut.q_ram.mem[q_site][5];
      dut.q_ram.mem[q_site][6]  = ~dut.q_ram.mem[q_site][6];
      {p_single_reports, q_double_reports, wrong_site, wrong_kind, p_passes} = '0;
      scrub_watch = 1'b1;
      for (int k = 0; p_passes < 3 && k < 2000; k++)
        run_pass(0, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 8'h01, 1'b0, 1'b0, (3 * k) % 64, 3);
      scrub_watch = 1'b0;
      expect_count("scrub passes while the port is busy", p_passes, 3);
      expect_count("scrub reports the P word once per pass", p_single_reports >= 2 ? 1 : 0, 1);
      expect_count("scrub reports the Q word once per pass", q_double_reports >= 2 ? 1 : 0, 1);
      expect_count("scrub reports name the planted word", wrong_site, 0);
      expect_count("scrub reports of the right kind only", wrong_kind, 0);
    end

    $display("parity_engine_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "parity_engine_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "parity_engine_tb: timeout");
  end

endmodule
