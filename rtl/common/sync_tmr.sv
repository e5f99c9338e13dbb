// Triplicated level synchronizer with a voted output.
module sync_tmr #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] q_a, q_b, q_c;

  // Every copy resamples its input each cycle, so an upset clears itself and only the output is voted.
  sync_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) copy_a (.clk, .rst_n, .d, .q(q_a));
  sync_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) copy_b (.clk, .rst_n, .d, .q(q_b));
  sync_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) copy_c (.clk, .rst_n, .d, .q(q_c));

  tmr_vote #(.WIDTH(WIDTH)) vote (.a(q_a), .b(q_b), .c(q_c), .y(q));

endmodule
