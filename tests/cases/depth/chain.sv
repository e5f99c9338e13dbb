// Register-to-register chain of LUTs whose depth is set by a parameter.

// One level, kept as its own module so synthesis cannot merge two levels into one LUT.
(* keep_hierarchy *)
module chain_level (
  input  logic       carry_in,
  input  logic [2:0] fresh,
  output logic       carry_out
);
  assign carry_out = carry_in ^ (fresh[0] & fresh[1]) ^ fresh[2];
endmodule

module chain #(
  parameter int LEVELS = 4
) (
  input  logic        clk,
  input  logic [15:0] in_word,
  output logic        out_bit
);

  logic [15:0]     word_q;
  logic [LEVELS:0] stage;

  always_ff @(posedge clk) word_q <= in_word;

  assign stage[0] = word_q[0];
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    chain_level step (
      .carry_in(stage[level]),
      .fresh({word_q[(3 * level + 3) % 16], word_q[(3 * level + 2) % 16], word_q[(3 * level + 1) % 16]}),
      .carry_out(stage[level + 1])
    );
  end

  always_ff @(posedge clk) out_bit <= stage[LEVELS];

endmodule
