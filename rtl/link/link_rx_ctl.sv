// One copy of the receiver control: training lock, frame parse and slot commit.
(* keep_hierarchy *)
module link_rx_ctl
  import link_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  rx_state_t state_other0,
  input  rx_state_t state_other1,
  output rx_state_t state_q,
  input  rx_in_t    in,
  output rx_out_t   out
);

  rx_state_t state_vote, next;

  tmr_vote #(.WIDTH($bits(rx_state_t))) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(state_vote)
  );

  logic       header_word, payload_word, header_good, frame_good;
  logic       hcrc_error, pcrc_error, overflow, candidate_ok, other_ok;
  logic [3:0] wr_count;
  logic [6:0] word_index;

  assign wr_count     = hr_pkg::gray2bin4(state_vote.wr_gray);
  assign candidate_ok = state_vote.align ? in.train_slip_ok : in.train_normal_ok;
  assign other_ok     = state_vote.align ? in.train_normal_ok : in.train_slip_ok;
  assign header_word  = state_vote.phase == RX_HEADER && (state_vote.count == 9'd7 || state_vote.count == 9'd11);
  assign payload_word = state_vote.phase == RX_PAYLOAD && state_vote.count[2:0] == 3'd7;
  assign word_index   = (state_vote.phase == RX_HEADER) ? {6'd0, state_vote.count[3]}
                                                        : 7'(state_vote.count[8:3]) + 7'd2;

  // A frame is judged one byte after its last CRC byte.
  assign header_good = in.hcrc_ok && state_vote.type_ok;
  assign frame_good  = (state_vote.phase == RX_HEADER && state_vote.count == 9'd14 && header_good)
                    || (state_vote.phase == RX_PCRC && state_vote.count == 9'd4 && in.pcrc_ok);

  always_comb begin
    next          = state_vote;
    next.rd_count = in.rd_count;
    hcrc_error    = 1'b0;
    pcrc_error    = 1'b0;
    overflow      = 1'b0;

    // WORD PIPELINE
    // Check bits of a byte are registered first, so a word is written the clock after its last byte.
    next.acc_step  = state_vote.crc16_step || state_vote.crc32_step;
    next.acc_first = state_vote.count[2:0] == 3'd0;
    next.w_pending = state_vote.locked && state_vote.slot_ok && (header_word || payload_word);
    next.w_index   = word_index;

    // TRAINING
    // The pattern cannot follow itself in both alignments at once, so one count serves both. It
    // restarts at the other alignment when that one follows and the candidate does not.
    if (!state_vote.locked) begin
      if (candidate_ok) begin
        next.train = in.train_next;
        if (in.train_full) next.locked = 1'b1;
      end else begin
        next.train = {5'd0, other_ok};
        next.align = state_vote.align ^ other_ok;
      end
    end

    // FRAME PARSE
    if (state_vote.locked) begin
      next.count = in.count_next;
      case (state_vote.phase)
        RX_HUNT:
          if (in.sof) begin
            next.phase   = RX_HEADER;
            next.count   = 9'd0;
            next.slot_ok = in.slot_free;
          end

        RX_HEADER: begin
          if (state_vote.count == 9'd0) begin
            next.payload = in.type_write;
            next.type_ok = in.type_known;
          end
          // The hcrc result is registered, so it is judged one byte after the second hcrc
          // byte, either on the first payload byte or on the following idle byte.
          if (state_vote.count == 9'd13 && state_vote.payload) begin
            next.phase = RX_PAYLOAD;
            next.count = 9'd0;
          end
          if (state_vote.count == 9'd14) begin
            next.phase = RX_HUNT;
            next.count = 9'd0;
            hcrc_error = !header_good;
          end
        end

        RX_PAYLOAD:
          if (state_vote.count == 9'd0 && !header_good) begin
            next.phase = RX_HUNT;
            next.count = 9'd0;
            hcrc_error = 1'b1;
          end else if (state_vote.count == 9'd511) begin
            next.phase = RX_PCRC;
            next.count = 9'd0;
          end

        RX_PCRC:
          if (state_vote.count == 9'd4) begin
            next.phase = RX_HUNT;
            next.count = 9'd0;
            pcrc_error = !in.pcrc_ok;
          end
      endcase

      // COMMIT
      if (frame_good) begin
        if (state_vote.slot_ok) next.wr_gray = in.wr_gray_next;
        else                    overflow     = 1'b1;
      end
    end

    // DATAPATH STROBES
    // Decoded from the next state, so the datapath enables come straight from voted registers.
    next.hunt       = next.phase == RX_HUNT;
    next.crc16_step = state_vote.locked && ((state_vote.phase == RX_HUNT && in.sof)
                      || (state_vote.phase == RX_HEADER && state_vote.count[8:4] == 5'd0
                          && state_vote.count[3:0] < 4'd11));
    next.crc16_low  = state_vote.locked && state_vote.phase == RX_HEADER && state_vote.count == 9'd11;
    next.crc32_step = next.phase == RX_PAYLOAD;
    next.pcrc_shift = next.phase == RX_PCRC;
  end

  // OUTPUTS
  always_comb begin
    out.word_step       = state_vote.crc16_step || state_vote.crc32_step;
    out.w_addr          = {wr_count[2:0], state_vote.w_index};
    out.hcrc_error      = hcrc_error;
    out.pcrc_error      = pcrc_error;
    out.overflow        = overflow;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

endmodule
