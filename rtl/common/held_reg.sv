// A datapath field held in three registers and voted where it is read.
module held_reg #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] load,     // per bit, each register keeps its own value otherwise
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] value_a, value_b, value_c;
  logic             rst;

  assign rst = !rst_n;

  // THREE REGISTERS
  // The three take one input and one reset value, so they are the same logic and only the module
  // boundaries keep synthesis from merging them. The vote is flattened into the reader.
  held_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) reg_a (.clk, .rst, .load, .d, .value(value_a));
  held_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) reg_b (.clk, .rst, .load, .d, .value(value_b));
  held_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) reg_c (.clk, .rst, .load, .d, .value(value_c));

  tmr_vote #(.WIDTH(WIDTH)) vote (.a(value_a), .b(value_b), .c(value_c), .y(q));

endmodule
