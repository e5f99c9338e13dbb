// One of the three registers of a held field, a module of its own so that no pass can merge it.
(* keep_hierarchy *)
module held_copy #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,      // active high, so no copy needs an inverter of its own
  input  logic [WIDTH-1:0] load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] value
);

  always_ff @(posedge clk or posedge rst)
    if (rst) value <= RESET_VALUE;
    else
      for (int i = 0; i < WIDTH; i++)
        if (load[i]) value[i] <= d[i];

endmodule
