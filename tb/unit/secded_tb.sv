// Exhaustive single and double error test of the SECDED functions.
module secded_tb;
  import hr_pkg::*;

  initial begin
    int failures = 0, checks = 0;
    logic [63:0] d;
    logic [71:0] w, e, fixed;
    logic single, double;

    // COLUMNS DISTINCT AND ODD
    for (int k = 0; k < 64; k++) begin
      if ($countones(H_COL[k]) % 2 == 0) failures++;
      for (int m = 0; m < k; m++) if (H_COL[k] == H_COL[m]) failures++;
    end

    for (int trial = 0; trial < 20; trial++) begin
      d = {$urandom, $urandom};
      w = secded_encode(d);
      secded_decode(w, fixed, single, double);
      checks++;
      if (single || double || fixed != w) failures++;

      // EVERY SINGLE ERROR
      for (int b = 0; b < 72; b++) begin
        e = w ^ (72'b1 << b);
        secded_decode(e, fixed, single, double);
        checks++;
        if (!single || double || fixed != w) failures++;
      end

      // EVERY DOUBLE ERROR
      for (int b = 0; b < 72; b++)
        for (int c = b + 1; c < 72; c++) begin
          e = w ^ (72'b1 << b) ^ (72'b1 << c);
          secded_decode(e, fixed, single, double);
          checks++;
          if (single || !double) failures++;
        end
    end

    // FLAGS OF EVERY SYNDROME
    // Correctable means a data column or a single check bit, and every other nonzero syndrome,
    // triple errors among them, is uncorrectable.
    for (int v = 0; v < 256; v++) begin
      logic correctable;
      correctable = $countones(v[7:0]) == 1;
      for (int k = 0; k < 64; k++) if (H_COL[k] == v[7:0]) correctable = 1'b1;
      w = {$urandom, $urandom, $urandom};
      secded_correct(w, v[7:0], fixed, single, double);
      checks++;
      if (single != correctable || double != (v != 0 && !correctable)) failures++;
    end

    // KNOWN ANSWER, GF
    if (gf_pow2(8) != 8'h1D) failures++;
    if (gf_mul(8'h80, 8'h02) != 8'h1D) failures++;

    $display("secded_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "secded_tb failed");
    $finish;
  end
endmodule
