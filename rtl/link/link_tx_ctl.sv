// One copy of the return-link control: frame choice, byte sequence and ACK bundle capture.
(* keep_hierarchy *)
module link_tx_ctl
  import link_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  tx_state_t state_other0,
  input  tx_state_t state_other1,
  output tx_state_t state_q,
  input  tx_in_t    in,
  output tx_out_t   out
);

  tx_state_t state_vote, next;

  tmr_vote #(.WIDTH($bits(tx_state_t))) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(state_vote)
  );

  logic boundary, advance, start, frame_end, take;

  // PHASE END
  // The end-of-phase test is registered on the first clock of a byte and used on the second, so
  // the count compare and the count incrementer are not in series with the next phase. The tests
  // look only at the bits that can differ below each phase's last count.
  logic last;

  always_comb
    case (state_vote.phase)
      TX_IDLE:    last = state_vote.count[8:2] != 7'd0 || state_vote.count[1:0] == 2'd3;
      TX_LOAD:    last = state_vote.count[0];
      TX_SOF:     last = state_vote.count[1:0] == 2'd3;
      TX_HEADER:  last = state_vote.count[3:0] == 4'd11;
      TX_HCRC:    last = state_vote.count[0];
      TX_PAYLOAD: last = &state_vote.count;
      TX_PCRC:    last = state_vote.count[1:0] == 2'd3;
      default:    last = 1'b0;
    endcase

  assign boundary  = state_vote.half;
  assign start     = state_vote.ack_wanted || state_vote.frame_waiting;
  assign advance   = boundary && state_vote.last && (state_vote.phase != TX_IDLE || start);
  assign frame_end = state_vote.last && ((state_vote.phase == TX_HCRC && (state_vote.ack_frame || !state_vote.payload))
                                         || state_vote.phase == TX_PCRC);

  always_comb begin
    next      = state_vote;
    next.half = !state_vote.half;
    if (!state_vote.half) next.last = last;

    // DECISIONS REGISTERED AHEAD
    // Both are at most one clock stale, which only delays the next frame by a byte.
    next.committed     = in.committed;
    next.ack_wanted    = state_vote.repeat_due || state_vote.changed;
    next.frame_waiting = state_vote.committed != state_vote.rd_gray;

    // ACK BUNDLE
    // The header bytes of an ACK frame come from the held bundle, so it is not replaced while one is sent.
    // None is taken before the start-up skip has ended, so the core can tell from the handshake that
    // frames it commits from then on will be sent.
    take = in.bundle_req != state_vote.bundle_ack && state_vote.phase != TX_INIT &&
           !(state_vote.ack_frame && state_vote.phase != TX_IDLE);
    if (take) begin
      next.bundle_ack = in.bundle_req;
      if (in.bundle_differs) next.changed = 1'b1;
    end

    // REPEAT TIMER
    next.timer = in.timer_next;
    if (in.timer_end) next.repeat_due = 1'b1;

    // RAM READ PIPE
    next.capture_pipe = {state_vote.capture_pipe[1:0], state_vote.r_en};

    // BYTE SEQUENCE
    if (state_vote.phase == TX_INIT) begin
      // Frames committed before a tx reset are skipped, one count step per clock. The count only
      // reaches 9 here.
      next.half = 1'b0;
      if (!state_vote.count[3]) begin
        next.count = in.count_next;
      end else if (!state_vote.count[0]) begin
        next.count  = 9'd9;
        next.target = state_vote.committed;
      end else if (state_vote.rd_gray != state_vote.target) begin
        next.rd_gray = in.rd_gray_next;
      end else begin
        next.phase = TX_IDLE;
        next.count = 9'd0;
      end
    end else if (boundary) begin
      // An idle count holds once the gap is done.
      if (advance)
        next.count = 9'd0;
      else if (!(state_vote.phase == TX_IDLE && state_vote.last))
        next.count = in.count_next;
      next.crc16_pending = state_vote.phase == TX_HEADER;
      next.crc32_pending = state_vote.phase == TX_PAYLOAD;

      if (advance)
        case (state_vote.phase)
          TX_IDLE: begin
            next.phase     = TX_LOAD;
            next.ack_frame = state_vote.ack_wanted;
          end
          TX_LOAD: begin
            // Two idle bytes give the header words a registered syndrome before their correction.
            next.phase = TX_SOF;
            if (state_vote.ack_frame) begin
              next.changed    = 1'b0;
              next.repeat_due = 1'b0;
              next.timer      = 8'd0;
            end
          end
          TX_SOF:     next.phase = TX_HEADER;
          TX_HEADER:  next.phase = TX_HCRC;
          TX_HCRC:    next.phase = frame_end ? TX_IDLE : TX_PAYLOAD;
          TX_PAYLOAD: next.phase = TX_PCRC;
          default:    next.phase = TX_IDLE;
        endcase

      if (frame_end && !state_vote.ack_frame) next.rd_gray = in.rd_gray_next;

      // NEXT BYTE PICK
      // The datapath picks the byte of the following slot during this one, so the pick fields
      // are set from the present phase and count and lead the byte count by one. A payload byte
      // comes from the prefetched word in the last slot of a word and in the first, because the
      // word register takes the new word only at the end of that first slot. The fields are
      // used only from the last SOF byte to the end of the payload.
      if (state_vote.phase == TX_HEADER || state_vote.phase == TX_PAYLOAD)
        next.pick = in.pick_ahead;
      else
        next.pick = {3'b000, state_vote.count[0] && (state_vote.phase == TX_HCRC || state_vote.count[1])};
      next.pick_payload = state_vote.phase == TX_HCRC || state_vote.phase == TX_PAYLOAD;
      next.pick_next    = state_vote.phase == TX_HCRC || state_vote.count[2:1] == 2'b11;
    end

    // Word 0 is read during the first header byte, word n+1 during the first byte of word n.
    // The read is decided a clock ahead to keep the voters out of the RAM enable path.
    next.r_en = state_vote.phase != TX_INIT && state_vote.half && !state_vote.ack_frame
             && ((state_vote.phase == TX_SOF && state_vote.last)
              || (state_vote.phase == TX_HCRC && state_vote.last && state_vote.payload)
              || (state_vote.phase == TX_PAYLOAD && state_vote.count[2:0] == 3'd7
                  && state_vote.count[8:4] != 5'h1F));
    if (state_vote.phase == TX_LOAD) next.read_word = 6'd0;
    else if (state_vote.r_en)        next.read_word = in.read_word_next;

    // DATAPATH STROBES
    case (next.phase)
      TX_SOF:     next.byte_sel = B_SOF;
      TX_HEADER:  next.byte_sel = B_HEADER;
      TX_HCRC:    next.byte_sel = B_HCRC;
      TX_PAYLOAD: next.byte_sel = B_PAYLOAD;
      TX_PCRC:    next.byte_sel = B_PCRC;
      default:    next.byte_sel = B_IDLE;
    endcase
    next.header_read   = state_vote.phase == TX_IDLE && advance;
    next.header_second = state_vote.header_read;
    if (state_vote.header_load) next.payload = !state_vote.ack_frame && in.frame_payload;
    next.header_load  = state_vote.phase == TX_LOAD && !state_vote.half && state_vote.count[0];
    next.crc_init     = next.phase == TX_LOAD;
    next.word_advance = state_vote.half
                      ? (state_vote.phase == TX_PAYLOAD && state_vote.count[2:0] == 3'd7 && !state_vote.last)
                        || (state_vote.phase == TX_HCRC && state_vote.last && !frame_end)
                      : state_vote.phase == TX_PAYLOAD && state_vote.count[2:0] == 3'd0;

    // READ SLOT
    // The RAM addresses take the slot from a register, so no Gray decode sits in front of the EBR.
    next.rd_slot = 3'(hr_pkg::gray2bin4(next.rd_gray));
  end

  // OUTPUTS
  always_comb begin
    out.crc16_step   = !state_vote.half && state_vote.crc16_pending;
    out.crc32_step   = !state_vote.half && state_vote.crc32_pending;
    out.bundle_take  = take;
    out.clk_en       = state_vote.phase != TX_INIT;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

endmodule
