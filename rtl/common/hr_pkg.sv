// Shared constants, SECDED code and GF(2^8) helpers.
package hr_pkg;

  // GEOMETRY
  localparam int WORD_BITS       = 64;
  localparam int PWORD_BITS      = 72;
  localparam int SECTOR_WORDS    = 64;
  localparam int CHUNK_SECTORS   = 16;
  localparam int CHUNK_WORDS     = SECTOR_WORDS * CHUNK_SECTORS;
  localparam int WAYS            = 4;
  localparam int SDRAM_AW        = 24;
  localparam int RX_SLOTS        = 8;
  localparam int SLOT_WORDS      = 128;
  localparam int RING_WORDS      = 2 * CHUNK_WORDS;
  localparam logic [7:0] GF_POLY = 8'h1D;            // x^8 + x^4 + x^3 + x^2 + 1, low byte

  function automatic int sets_for(int ndata);
    return (ndata == 8) ? 512 : (2048 * 8) / (ndata * WAYS);  // 455 for nine data chunks
  endfunction

  // SECDED (72,64) HSIAO
  // Data columns are the 56 weight-3 bytes in increasing order, then the 8 smallest weight-5 bytes.
  typedef logic [63:0][7:0] hcol_t;

  function automatic hcol_t hsiao_columns();
    hcol_t cols;
    int n;
    n = 0;
    for (int v = 0; v < 256; v++)
      if ($countones(v[7:0]) == 3) begin
        cols[n] = v[7:0];
        n++;
      end
    for (int v = 0; v < 256 && n < 64; v++)
      if ($countones(v[7:0]) == 5) begin
        cols[n] = v[7:0];
        n++;
      end
    return cols;
  endfunction

  localparam hcol_t H_COL = hsiao_columns();

  function automatic logic [7:0][63:0] hsiao_rows();
    logic [7:0][63:0] rows;
    for (int j = 0; j < 8; j++)
      for (int k = 0; k < 64; k++)
        rows[j][k] = H_COL[k][j];
    return rows;
  endfunction

  localparam logic [7:0][63:0] H_ROW = hsiao_rows();

  function automatic logic [7:0] secded_check(input logic [63:0] d);
    logic [7:0] c;
    for (int j = 0; j < 8; j++) c[j] = ^(d & H_ROW[j]);
    return c;
  endfunction

  function automatic logic [71:0] secded_encode(input logic [63:0] d);
    return {secded_check(d), d};
  endfunction

  function automatic logic [7:0] secded_syndrome(input logic [71:0] w);
    return secded_check(w[63:0]) ^ w[71:64];
  endfunction

  // The correctable syndromes as one 256-entry table, because an OR over the 64 column matches
  // maps to about three times the LUTs of the same 8-input function. The decode reads it as one
  // function of the low nibble per high nibble, since a plain index of the table maps to a
  // multiplexer tree eight LUTs deep. Each function is an AND-OR of the low nibble's one-hot
  // decode, because an index into the table became a ROM, and Yosys moved its lookup in front of
  // the syndrome register, nine LUT levels behind a RAM's read register.
  function automatic logic [255:0] single_syndromes();
    logic [255:0] t;
    t = '0;
    for (int k = 0; k < 64; k++) t[H_COL[k]] = 1'b1;
    for (int j = 0; j < 8; j++) t[1 << j] = 1'b1;
    return t;
  endfunction

  localparam logic [255:0] SINGLE_SYNDROME = single_syndromes();

  // Second half of the decode, so a unit can register the syndrome between the two.
  function automatic void secded_correct(input  logic [71:0] w,
                                         input  logic [7:0]  syndrome,
                                         output logic [71:0] corrected,
                                         output logic        single,
                                         output logic        double);
    logic [15:0] low, high, single_low;
    logic [63:0] flip;
    logic        check_bit;

    // Two 4-to-16 decodes shared by all 64 column matches.
    for (int v = 0; v < 16; v++) begin
      low[v]  = (syndrome[3:0] == v[3:0]);
      high[v] = (syndrome[7:4] == v[3:0]);
    end
    for (int k = 0; k < 64; k++) flip[k] = low[H_COL[k][3:0]] & high[H_COL[k][7:4]];

    // A check-bit error leaves the data alone and the stored check bits take the syndrome.
    check_bit = ($countones(syndrome) == 1);
    for (int v = 0; v < 16; v++) single_low[v] = |(SINGLE_SYNDROME[16 * v +: 16] & low);
    single    = |(high & single_low);
    double    = (syndrome != 8'h00) && !single;
    corrected = {w[71:64] ^ (check_bit ? syndrome : 8'h00), w[63:0] ^ flip};
  endfunction

  function automatic void secded_decode(input  logic [71:0] w,
                                        output logic [71:0] corrected,
                                        output logic        single,
                                        output logic        double);
    secded_correct(w, secded_syndrome(w), corrected, single, double);
  endfunction

  // GF(2^8)
  function automatic logic [7:0] gf_mul2(input logic [7:0] b);
    return {b[6:0], 1'b0} ^ (b[7] ? GF_POLY : 8'h00);
  endfunction

  function automatic logic [63:0] gf_mul2_word(input logic [63:0] w);
    logic [63:0] r;
    for (int i = 0; i < 8; i++) r[8*i +: 8] = gf_mul2(w[8*i +: 8]);
    return r;
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] acc, x;
    acc = 8'h00;
    x   = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) acc ^= x;
      x = gf_mul2(x);
    end
    return acc;
  endfunction

  function automatic logic [7:0] gf_pow2(input int e);
    logic [7:0] r;
    r = 8'h01;
    for (int i = 0; i < e; i++) r = gf_mul2(r);
    return r;
  endfunction

  // a^254, so the inverse of 0 comes out as 0
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    logic [7:0] r, square;
    r      = 8'h01;
    square = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bit_index != 0) r = gf_mul(r, square);
      square = gf_mul(square, square);
    end
    return r;
  endfunction

  function automatic logic [63:0] gf_mul_word(input logic [63:0] w, input logic [7:0] c);
    logic [63:0] r;
    for (int i = 0; i < 8; i++) r[8*i +: 8] = gf_mul(w[8*i +: 8], c);
    return r;
  endfunction

  // GRAY CODE
  function automatic logic [3:0] bin2gray4(input logic [3:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [3:0] gray2bin4(input logic [3:0] g);
    logic [3:0] b;
    b[3] = g[3];
    for (int i = 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

endpackage
