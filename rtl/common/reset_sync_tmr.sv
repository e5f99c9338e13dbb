// Triplicated reset synchronizer, asynchronous assert and synchronous release.
module reset_sync_tmr #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic q_a, q_b, q_c;

  reset_sync_copy #(.STAGES(STAGES)) copy_a (.clk, .arst_n, .q(q_a));
  reset_sync_copy #(.STAGES(STAGES)) copy_b (.clk, .arst_n, .q(q_b));
  reset_sync_copy #(.STAGES(STAGES)) copy_c (.clk, .arst_n, .q(q_c));

  // Only one input of the voter moves at a time after an upset, so its output does not glitch.
  tmr_vote #(.WIDTH(1)) vote (.a(q_a), .b(q_b), .c(q_c), .y(rst_n));

endmodule

// One copy of the reset chain.
(* keep_hierarchy *)
module reset_sync_copy #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst_n,
  output logic q
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain <= '0;
    else         chain <= {chain[STAGES-2:0], 1'b1};

  assign q = chain[STAGES-1];

endmodule
