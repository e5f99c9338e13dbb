// Held registers beside a triplicated counter, for the netlist check; BREAK selects a planted fault.
module held_tmr #(
  parameter int BREAK = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic       rotate,
  input  logic [7:0] data,
  output logic [7:0] word,
  output logic [7:0] ring,
  output logic       wrap
);

  logic rst;

  assign rst = !rst_n;

  counter_tmr counter (.clk, .rst_n, .step(load), .wrap);

  // LOADED WORD
  // The word is built from three held_copy instances as held_reg builds it, so each fault can be
  // planted. BREAK 1 leaves one register out of a vote term, BREAK 2 reads one register past the vote,
  // BREAK 3 uses registers without their own module, which synthesis merges, BREAK 4 gives one
  // register no reset, BREAK 5 feeds one register the complement and reads it inverted, BREAK 6 gives
  // one register another reset value, and BREAK 7 writes the three registers by hand.
  logic [7:0] word_vote;

  if (BREAK == 3) begin : word_held
    logic [7:0] value_a, value_b, value_c;

    loose_copy reg_a (.clk, .rst, .load({8{load}}), .d(data), .value(value_a));
    loose_copy reg_b (.clk, .rst, .load({8{load}}), .d(data), .value(value_b));
    loose_copy reg_c (.clk, .rst, .load({8{load}}), .d(data), .value(value_c));

    tmr_vote #(.WIDTH(8)) vote (.a(value_a), .b(value_b), .c(value_c), .y(word_vote));
  end else if (BREAK == 7) begin : word_by_hand
    (* keep *) logic [7:0] word_true, word_inverted, word_reset;

    always_ff @(posedge clk)
      if (!rst_n)    word_true <= '0;
      else if (load) word_true <= data;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        word_inverted <= '1;
        word_reset    <= '0;
      end else if (load) begin
        word_inverted <= ~data;
        word_reset    <= data;
      end

    tmr_vote #(.WIDTH(8)) vote (.a(word_true), .b(~word_inverted), .c(word_reset), .y(word_vote));
  end else begin : word_held
    logic [7:0] value_a, value_b, value_c;

    held_copy #(.WIDTH(8)) reg_a (.clk, .rst(BREAK == 4 ? 1'b0 : rst), .load({8{load}}), .d(data), .value(value_a));
    held_copy #(.WIDTH(8)) reg_b (.clk, .rst, .load({8{load}}), .d(BREAK == 5 ? ~data : data), .value(value_b));
    held_copy #(.WIDTH(8), .RESET_VALUE(BREAK == 6 ? 8'h01 : 8'h00)) reg_c (
      .clk, .rst, .load({8{load}}), .d(data), .value(value_c)
    );

    if (BREAK == 1) begin : short_vote
      assign word_vote = (value_a & value_b) | (value_a & value_c);
    end else begin : full_vote
      tmr_vote #(.WIDTH(8)) vote (.a(value_a), .b(BREAK == 5 ? ~value_b : value_b), .c(value_c), .y(word_vote));
    end

    if (BREAK == 2) begin : past_vote
      assign word = {word_vote[7:1], value_a[0]};
    end
  end

  if (BREAK != 2) begin : voted_word
    assign word = word_vote;
  end

  // RING
  // Loaded or turned from the voted bits.
  held_reg #(.WIDTH(8)) ring_held (
    .clk, .rst_n, .load({8{load || rotate}}), .d(load ? data : {ring[0], ring[7:1]}), .q(ring)
  );

endmodule

// A held_copy without its own module boundary.
module loose_copy (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] load,
  input  logic [7:0] d,
  output logic [7:0] value
);

  always_ff @(posedge clk or posedge rst)
    if (rst) value <= '0;
    else
      for (int i = 0; i < 8; i++)
        if (load[i]) value[i] <= d[i];

endmodule
