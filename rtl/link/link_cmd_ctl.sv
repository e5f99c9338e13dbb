// One copy of the command reader: frame decode, sequence state and the core-side request ports.
(* keep_hierarchy *)
module link_cmd_ctl
  import link_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  cmd_state_t state_other0,
  input  cmd_state_t state_other1,
  output cmd_state_t state_q,
  input  cmd_in_t    in,
  output cmd_out_t   out
);

  cmd_state_t state_vote, next;

  tmr_vote #(.WIDTH($bits(cmd_state_t))) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(state_vote)
  );

  // RETURN FIFO SPACE
  // A READ keeps one slot reserved from its request to its last word, and an event header
  // written meanwhile takes the slot after it.
  logic [3:0] ret_count, ret_used;
  logic       event_busy, event_room, reserve_room, pending;
  logic [2:0] data_slot;

  assign ret_count    = gray_to_binary(state_vote.ret_gray);
  assign ret_used     = ret_count - state_vote.ret_read;
  // A header word is encoded into a register and written one clock later, and its frame
  // commits with the last word, so a commit can be pending for one clock.
  assign event_busy   = state_vote.event_step != 2'd0;
  assign pending      = event_busy || state_vote.hdr_commit;
  assign event_room   = 4'(ret_used + {3'd0, state_vote.hdr_commit} + {3'd0, state_vote.reserved}) < 4'd8;
  assign reserve_room = 4'(ret_used + {3'd0, pending}) < 4'd8;
  assign data_slot    = 3'(ret_count + {3'd0, pending});

  // SEQUENCE CHECKS
  logic seq_ahead, sync_adopt, sync_gap;

  assign seq_ahead  = !state_vote.seq_back && !state_vote.seq_equal;
  assign sync_adopt = !state_vote.seq_valid || (state_vote.frame_pending && seq_ahead);
  assign sync_gap   = state_vote.seq_valid && state_vote.frame_pending && seq_ahead;

  // The clock monitor output is taken through the copy's own register to keep the loop
  // between the two triplicated units short.
  logic draining, bundle_load;

  assign draining = !state_vote.clock_last;

  always_comb begin
    next            = state_vote;
    next.hdr_write  = 1'b0;
    next.hdr_commit = 1'b0;
    next.reader_idle = 1'b0;
    next.cm_move_done = 1'b0;
    next.head_load  = 1'b0;
    next.arg_load   = 1'b0;
    out             = '0;

    // EVENT HEADERS
    // After a reset no event is taken until the return link has answered a bundle, because a frame
    // committed while it starts up is counted among the frames it skips (CORE_RESET comes at once).
    // Events are also taken while a request waits for ready, because a FLUSH can wait there until a
    // sweep ends, and the sweep can wait for this link to take a SECTOR_LOST.
    case (state_vote.event_step)
      2'd0:
        if (in.ev_valid && event_room && state_vote.tx_started
            && (state_vote.phase == C_IDLE || state_vote.phase == C_CM_REQ || state_vote.phase == C_CM_WAIT)
            && !(state_vote.phase == C_CM_WAIT && in.cm_grant_valid)) begin
          next.event_step = 2'd1;
          next.hdr_src    = H_EVENT;
        end
      2'd1: begin
        next.hdr_write   = 1'b1;
        next.hdr_addr    = {ret_count[2:0], 1'b0};
        next.event_step  = 2'd2;
      end
      default: begin
        next.hdr_write   = 1'b1;
        next.hdr_addr    = {ret_count[2:0], 1'b1};
        next.hdr_commit  = 1'b1;
        next.event_step  = 2'd0;
      end
    endcase

    // FRAME READER
    case (state_vote.phase)
      C_IDLE:
        if (draining) begin
          next.rd_gray     = 4'd0;
          next.link_up     = 1'b0;
          next.reader_idle = 1'b1;
        end else if (in.committed != state_vote.rd_gray && !state_vote.read_owed) begin
          next.phase       = C_HEADER;
          next.step        = 2'd0;
          next.word        = 7'd0;
          next.header_read = 1'b1;
        end

      C_HEADER: begin
        // Header words come back two clocks after their reads.
        next.step        = state_vote.step + 2'd1;
        next.header_read = state_vote.step == 2'd0;
        next.word        = 7'd1;
        next.head_load   = state_vote.step == 2'd1;
        next.arg_load    = state_vote.step == 2'd2;
        if (state_vote.step == 2'd2) begin
          next.kind          = in.fifo_kind;
          case (in.fifo_kind)
            K_WRITE: next.cm_req_op = 2'd0;
            K_READ:  next.cm_req_op = 2'd1;
            default: next.cm_req_op = 2'd2;
          endcase
          next.reg_req_write = in.fifo_kind == K_REG_WRITE;
          next.frame_pending = in.fifo_pending;
          next.seq_equal     = in.fifo_equal;
          next.seq_back      = in.fifo_back;
          next.frame_bad     = in.fifo_double;
        end
        if (state_vote.step == 2'd3) begin
          next.frame_bad = state_vote.frame_bad || in.fifo_double;
          next.adopt     = state_vote.kind == K_SYNC && sync_adopt && !state_vote.frame_bad && !in.fifo_double;
          next.phase     = C_DECIDE;
        end
      end

      C_DECIDE: begin
        // The adopt decision is registered a clock ahead, so the decoded seq meets only the E select.
        if (state_vote.adopt && !draining) next.expected = in.expected_load;
        out.count.frame = 1'b1;
        next.execute    = 1'b0;
        next.done_seen  = 1'b0;
        next.cancel     = 1'b0;
        next.phase      = C_FINISH;
        if (draining) begin
          // A frame not yet requested is dropped, because the FIFO is treated as empty.
        end else if (state_vote.frame_bad) begin
          out.count.header_bad = 1'b1;
        end else if (state_vote.kind == K_SYNC) begin

          next.seq_valid = 1'b1;
          next.link_up   = 1'b1;
          if (sync_gap) begin
            out.count.gap = 1'b1;
            next.phase    = C_GAP_EVENT;
            next.step     = 2'd0;
          end
        end else if (!state_vote.link_up) begin
          out.count.down = 1'b1;
        end else if (state_vote.seq_back) begin
          out.count.replay = 1'b1;
        end else if (!state_vote.seq_equal) begin
          out.count.ahead = 1'b1;
        end else begin
          next.execute = 1'b1;
          case (state_vote.kind)
            K_WRITE, K_FLUSH: next.phase = C_CM_REQ;
            K_READ: begin
              next.phase = reserve_room ? C_CM_REQ : C_DECIDE;
              next.reserved = reserve_room;
              out.count.frame = reserve_room;
            end
            K_REG_WRITE: next.phase = C_REG_REQ;
            K_REG_READ: begin
              next.hdr_src = H_REG;
              next.phase = reserve_room ? C_REG_REQ : C_DECIDE;
              next.reserved = reserve_room;
              out.count.frame = reserve_room;
            end
            default: next.execute = 1'b0;
          endcase
        end
      end

      // A request not yet taken is withdrawn on a clock loss, and the frame is dropped unexecuted.
      // The cache manager takes a request only while valid and its registered ready are both high,
      // so a valid that falls before ready is never taken.
      C_CM_REQ:
        if (in.cm_req_ready) begin
          next.phase = C_CM_WAIT;
        end else if (draining) begin
          out.count.cancel = 1'b1;
          next.execute  = 1'b0;
          next.reserved = 1'b0;
          next.phase    = C_FINISH;
        end

      // A READ granted on a clock loss is left at once, because its words can be a whole flash chunk
      // read away. The reader then ignores the rest of its words and starts no frame until its done.
      C_CM_WAIT: begin
        if (draining) next.cancel = 1'b1;
        if (in.cm_grant_valid && draining && state_vote.kind == K_READ) begin
          out.count.cancel = 1'b1;
          next.cancel    = 1'b0;
          next.execute   = 1'b0;
          next.reserved  = 1'b0;
          next.read_owed = 1'b1;
          next.phase     = C_FINISH;
        end else if (in.cm_grant_valid) begin
          next.cancel      = 1'b0;
          next.word        = (state_vote.kind == K_WRITE) ? 7'd2 : 7'd0;
          next.read_status = 1'b0;
          case (state_vote.kind)
            K_WRITE: next.phase = C_SD_REQ;
            K_READ:  next.phase = C_READ_DATA;
            default: next.phase = C_DONE_WAIT;
          endcase
        end else if (in.cm_cancel_ack && state_vote.cancel) begin
          out.count.cancel = 1'b1;
          next.cancel   = 1'b0;
          next.execute  = 1'b0;
          next.reserved = 1'b0;
          next.phase    = C_FINISH;
        end else if (in.cm_done_valid && state_vote.kind == K_FLUSH) begin
          next.phase = C_FINISH;
        end
      end

      C_SD_REQ:
        if (in.sd_req_ready) begin
          next.phase  = C_SD_MOVE;
          next.moving = 1'b1;
        end

      C_SD_MOVE: begin
        if (in.sd_wr_pull) next.word = in.word_next;
        if (in.sd_wr_done) begin
          next.cm_move_done = 1'b1;
          next.moving      = 1'b0;
          next.phase       = C_DONE_WAIT;
        end
      end

      C_DONE_WAIT:
        if (state_vote.done_seen || in.cm_done_valid) next.phase = C_FINISH;

      C_READ_DATA: begin
        if (!event_busy) next.hdr_src = H_READ;
        if (draining) begin
          out.count.cancel = 1'b1;
          next.execute   = 1'b0;
          next.reserved  = 1'b0;
          next.read_owed = !in.cm_done_valid;
          next.phase     = C_FINISH;
        end else if (in.rd_valid) begin
          next.word        = in.word_next;
          next.read_status = state_vote.read_status || in.rd_status;
          if (in.rd_last) begin
            next.hdr_write   = 1'b1;
            next.hdr_addr    = {data_slot, 1'b1};
            next.phase     = C_READ_HEADER;
          end
        end
      end

      C_READ_HEADER: begin
        next.hdr_write   = 1'b1;
        next.hdr_addr    = {ret_count[2:0], 1'b0};
        next.hdr_commit = 1'b1;
        next.reserved  = 1'b0;
        next.phase     = (state_vote.done_seen || in.cm_done_valid) ? C_FINISH : C_DONE_WAIT;
      end

      C_REG_REQ: begin
        next.step = 2'd0;
        if (in.reg_req_ready) next.phase = state_vote.kind == K_REG_WRITE ? C_FINISH : C_REG_WAIT;
      end

      // The read data is encoded into a register of the datapath as it arrives and becomes
      // header word 1 a clock later, so the register block output meets no logic of the copies.
      C_REG_WAIT:
        if (state_vote.step != 2'd0) begin
          next.hdr_write   = 1'b1;
          next.hdr_addr    = {ret_count[2:0], 1'b1};
          next.phase     = C_REG_HEADER;
        end else if (in.reg_resp_valid) begin
          next.step = 2'd1;
        end

      C_REG_HEADER: begin
        next.hdr_write   = 1'b1;
        next.hdr_addr    = {ret_count[2:0], 1'b0};
        next.hdr_commit = 1'b1;
        next.reserved  = 1'b0;
        next.phase     = C_FINISH;
      end

      C_GAP_EVENT:
        case (state_vote.step)
          2'd0:
            if (!pending && ret_used < 4'd8) begin
              next.step    = 2'd1;
              next.hdr_src = H_GAP;
            end
          2'd1: begin
            next.hdr_write   = 1'b1;
            next.hdr_addr    = {ret_count[2:0], 1'b0};
            next.step        = 2'd2;
          end
          default: begin
            next.hdr_write   = 1'b1;
            next.hdr_addr    = {ret_count[2:0], 1'b1};
            next.hdr_commit  = 1'b1;
            next.phase       = C_FINISH;
          end
        endcase

      C_FINISH: begin
        next.phase    = C_IDLE;
        next.rd_gray  = in.rd_gray_next;
        if (state_vote.execute) next.expected = in.expected_load;
      end

      default: next.phase = C_IDLE;
    endcase

    if (in.cm_done_valid) next.done_seen = 1'b1;
    if (in.cm_done_valid && state_vote.read_owed) next.read_owed = 1'b0;

    // RETURN COMMIT
    if (state_vote.hdr_commit) next.ret_gray = hr_pkg::bin2gray4(ret_count + 4'd1);

    // ACK BUNDLE
    // The bundle is reloaded after every handshake, so the tx side follows it within a round trip.
    bundle_load = in.bundle_ack == state_vote.bundle_req;
    if (bundle_load) next.bundle_req = !state_vote.bundle_req;
    if (bundle_load && state_vote.bundle_req) next.tx_started = 1'b1;

    // ERROR COUNTS
    next.ret_read     = in.ret_read;
    next.clock_last   = in.clock_ok;
    out.count.clock_loss = state_vote.clock_last && !in.clock_ok;

    // PORT REGISTERS
    // Every output toward another unit is a register of the copy, decoded from the next state and
    // voted by the parent, so the partner sees one LUT level in front of its own logic.
    next.cm_req_valid  = next.phase == C_CM_REQ;
    next.cm_cancel     = next.phase == C_CM_WAIT && next.cancel;
    next.sd_req_valid  = next.phase == C_SD_REQ;
    next.grant_wait    = next.phase == C_CM_WAIT && state_vote.kind == K_WRITE;
    next.reg_req_valid = next.phase == C_REG_REQ;
    next.ev_ready      = state_vote.event_step == 2'd1;
    next.locked_status = in.locked && in.clock_ok;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= next;

endmodule
