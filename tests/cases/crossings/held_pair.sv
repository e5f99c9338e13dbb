// A bundle held while a toggle crosses to a faster clock, and a reset from the slower clock into a
// synchronizer, each with a chain of LUTs on its path.

// One LUT level per bit, kept as its own module so that synthesis cannot merge the levels.
(* keep_hierarchy *)
module held_step (
  input  logic [7:0] in_word,
  input  logic [7:0] mask,
  output logic [7:0] out_word
);
  assign out_word = in_word ^ mask;
endmodule

// One LUT level on the reset path.
(* keep_hierarchy *)
module reset_step (
  input  logic in_bit,
  input  logic flip,
  output logic out_bit
);
  assign out_bit = in_bit ^ flip;
endmodule

module held_pair #(
  parameter int LEVELS = 3,
  parameter int RESET_LEVELS = 0
) (
  input  logic clk_source,
  input  logic clk_dest,
  input  logic load,
  output logic parity
);

  // SOURCE SIDE
  logic [7:0] bundle_q;
  logic       request;

  always_ff @(posedge clk_source)
    if (load) begin
      bundle_q <= bundle_q + 8'd1;
      request  <= !request;
    end

  logic [LEVELS:0][7:0] stage;

  assign stage[0] = bundle_q;
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    held_step step (.in_word(stage[level]), .mask(8'hA5), .out_word(stage[level + 1]));
  end

  // RESET SOURCE
  logic                  clear_q;
  logic [RESET_LEVELS:0] clear_stage;

  always_ff @(posedge clk_source)
    if (load) clear_q <= !clear_q;

  assign clear_stage[0] = clear_q;
  for (genvar level = 0; level < RESET_LEVELS; level++) begin : g_reset_level
    reset_step step (.in_bit(clear_stage[level]), .flip(level[0]), .out_bit(clear_stage[level + 1]));
  end

  // DESTINATION SIDE
  (* async_reg = "true" *) logic request_meta, request_sync;
  (* async_reg = "true" *) logic cleared_meta, cleared_sync;
  logic       request_seen;
  logic [7:0] taken;

  always_ff @(posedge clk_dest or posedge clear_stage[RESET_LEVELS])
    if (clear_stage[RESET_LEVELS]) {cleared_sync, cleared_meta} <= '0;
    else                           {cleared_sync, cleared_meta} <= {cleared_meta, 1'b1};

  always_ff @(posedge clk_dest) begin
    request_meta <= request;
    request_sync <= request_meta;
    request_seen <= request_sync;
    if (request_sync != request_seen) taken <= stage[LEVELS];
    parity <= ^taken ^ cleared_sync;
  end

endmodule
