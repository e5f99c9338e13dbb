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

  counter_tmr counter (.clk, .rst_n, .step(load), .wrap);

  // LOADED WORD
  // BREAK 1 leaves one register out of a vote term, BREAK 2 reads one register past the vote, BREAK 3
  // resets the true register like the reset register, so synthesis merges them, and BREAK 4 gives the
  // true register no reset, so it differs from the others until its first load.
  (* keep *) logic [7:0] word_true, word_inverted, word_reset;
  logic [7:0] word_vote;

  if (BREAK == 3) begin : true_async
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)    word_true <= '0;
      else if (load) word_true <= data;
  end else if (BREAK == 4) begin : true_plain
    always_ff @(posedge clk)
      if (load) word_true <= data;
  end else begin : true_sync
    always_ff @(posedge clk)
      if (!rst_n)    word_true <= '0;
      else if (load) word_true <= data;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word_inverted <= '1;
      word_reset    <= '0;
    end else if (load) begin
      word_inverted <= ~data;
      word_reset    <= data;
    end

  if (BREAK == 1) begin : short_vote
    assign word_vote = (word_true & ~word_inverted) | (word_true & word_reset);
  end else begin : full_vote
    tmr_vote #(.WIDTH(8)) vote_word (.a(word_true), .b(~word_inverted), .c(word_reset), .y(word_vote));
  end

  assign word = (BREAK == 2) ? {word_vote[7:1], word_true[0]} : word_vote;

  // RING
  // Each register turns its own bits, and one holds them inverted.
  (* keep *) logic [7:0] ring_true, ring_inverted, ring_reset;

  always_ff @(posedge clk)
    if (!rst_n)      ring_true <= '0;
    else if (load)   ring_true <= data;
    else if (rotate) ring_true <= {ring_true[0], ring_true[7:1]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_inverted <= '1;
      ring_reset    <= '0;
    end else if (load) begin
      ring_inverted <= ~data;
      ring_reset    <= data;
    end else if (rotate) begin
      ring_inverted <= {ring_inverted[0], ring_inverted[7:1]};
      ring_reset    <= {ring_reset[0], ring_reset[7:1]};
    end

  tmr_vote #(.WIDTH(8)) vote_ring (.a(ring_true), .b(~ring_inverted), .c(ring_reset), .y(ring));

endmodule
