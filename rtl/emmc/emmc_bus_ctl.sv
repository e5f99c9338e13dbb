// One copy of the eMMC bus sequencer, command engine and data engine.
(* keep_hierarchy *)
module emmc_bus_ctl
  import emmc_pkg::*;
#(
  parameter int SAMPLE_DELAY    = 4,
  parameter int SLOW_DIV        = 125,
  parameter int RESET_CYCLES    = 100,
  parameter int POWER_STEPS     = 128,
  parameter int OP_COND_TIMEOUT = 50_000_000,
  parameter int RESPONSE_WINDOW = 64,
  parameter int BUSY_TIMEOUT    = 12_500_000,
  parameter int READ_TIMEOUT    = 5_000_000
) (
  input  logic             clk,
  input  logic             rst_n,
  input  emmc_bus_state_t  state_other0,
  input  emmc_bus_state_t  state_other1,
  output emmc_bus_state_t  state_q,
  input  logic             req,          // synchronized request level
  input  emmc_desc_t       desc,         // valid while req is high
  input  emmc_sense_t      sense,
  input  logic             scrub_single, // ring sweep results, emmc domain
  input  logic             scrub_double,
  input  logic             scrub_pass,
  output emmc_drive_t      drive,
  output emmc_bus_status_t status
);

  // Samples reach the datapath input register one cycle after emmc_cmd_in shows them.
  localparam int LATENCY      = SAMPLE_DELAY + 1;
  localparam int PULSE_PHASE  = SLOW_DIV / 2;
  localparam int SAMPLE_PHASE = SLOW_DIV - 1;
  localparam int GAP_STEPS    = 8;
  localparam int TICK_CYCLES  = SLOW_DIV * (2 ** PRESCALE_BITS);

  // Timeouts count whole ticks after a partial first one, so each is one tick longer than asked.
  localparam int RESET_STEPS   = (RESET_CYCLES + SLOW_DIV - 1) / SLOW_DIV + 1;
  localparam int BUSY_TICKS    = (BUSY_TIMEOUT + TICK_CYCLES - 1) / TICK_CYCLES + 1;
  localparam int READ_TICKS    = (READ_TIMEOUT + TICK_CYCLES - 1) / TICK_CYCLES + 1;
  localparam int OP_COND_TICKS = (OP_COND_TIMEOUT + TICK_CYCLES - 1) / TICK_CYCLES + 1;

  if (BUSY_TICKS > 255 || READ_TICKS > 1023 || OP_COND_TICKS > 1022 || RESET_STEPS > 255
      || POWER_STEPS > 256 || LATENCY + RESPONSE_WINDOW > 255 || SLOW_DIV > 128) begin : bad_timing
    $error("emmc_bus_ctl: a timing parameter does not fit its counter");
  end

  localparam emmc_bus_state_t RESET_STATE = '{
    seq: SQ_RESET, cmd_phase: CP_IDLE, dat_phase: DP_IDLE,
    cmd_result: RES_OK, dat_result: RES_OK, default: '0
  };

  emmc_bus_state_t s, n;

  tmr_vote #(.WIDTH($bits(emmc_bus_state_t))) vote (
    .a(state_q), .b(state_other0), .c(state_other1), .y(s)
  );

  // PACING
  // The divider runs in every mode and doubles as the timeout prescaler. Slow mode changes
  // outputs at phase 0, pulses the pad clock at mid-period and samples just before the next
  // step, so CMD and DAT are stable for half a period either side of the edge.
  logic fast, tx_step, rx_valid, wrap, tick;

  assign fast     = s.seq > SQ_INIT;
  assign tx_step  = fast || s.div == 7'(0);
  assign rx_valid = fast || s.div == 7'(SAMPLE_PHASE);
  assign wrap     = s.div == 7'(SLOW_DIV - 1);
  assign tick     = wrap && &s.prescale;

  response_t response;
  assign response = response_of(s.cmd_sel);

  logic response_ok;
  assign response_ok = sense.cmd && sense.rsp_good;

  logic [8:0] byte_count;
  assign byte_count = s.dat_count[8:0];

  logic    failed;
  result_t cause;

  // Counters only clear or step, and each takes one decision per cycle.
  logic cmd_clear, cmd_inc, dat_clear, dat_inc, block_clear, block_inc;

  always_comb begin
    failed      = 1'b0;
    cause       = RES_OK;
    cmd_clear   = 1'b0;
    cmd_inc     = 1'b0;
    dat_clear   = 1'b0;
    dat_inc     = 1'b0;
    block_clear = 1'b0;
    block_inc   = 1'b0;
    n = s;
    n.div      = wrap ? 7'd0 : s.div + 7'd1;
    n.prescale = wrap ? s.prescale + 1'b1 : s.prescale;

    n.toggles.scrub_single = s.toggles.scrub_single ^ scrub_single;
    n.toggles.scrub_double = s.toggles.scrub_double ^ scrub_double;
    n.toggles.scrub_pass   = s.toggles.scrub_pass ^ scrub_pass;

    drive = '0;
    drive.dat_sel = DS_HOLD;

    // COMMAND ENGINE
    case (s.cmd_phase)
      CP_GAP:
        if (tx_step) begin
          if (s.cmd_count == 8'(GAP_STEPS - 1)) begin
            drive.cmd_load = 1'b1;
            cmd_clear = 1'b1;
            n.cmd_phase    = CP_SEND;
          end else begin
            cmd_inc = 1'b1;
          end
        end

      CP_SEND:
        if (tx_step) begin
          if (s.cmd_count == 8'd47) begin
            cmd_clear    = 1'b1;
            n.cmd_result = RES_OK;
            n.cmd_phase  = (response == RSP_NONE) ? CP_DONE : CP_WAIT;
          end else begin
            drive.cmd_shift = 1'b1;
            cmd_inc = 1'b1;
          end
        end

      // In fast mode the first LATENCY samples still show our own command.
      CP_WAIT:
        if (rx_valid) begin
          if (fast && s.cmd_count < 8'(LATENCY)) begin
            cmd_inc = 1'b1;
          end else if (!sense.cmd) begin
            drive.rsp_shift = 1'b1;
            drive.rsp_clear = 1'b1;
            cmd_clear       = 1'b1;
            n.cmd_phase     = CP_RECV;
          end else if (s.cmd_count == 8'(LATENCY + RESPONSE_WINDOW)) begin
            n.cmd_result = RES_TIMEOUT;
            n.cmd_phase  = CP_DONE;
          end else begin
            cmd_inc = 1'b1;
          end
        end

      // The start bit is already in, so 46 bits follow (134 for R2) before the end bit.
      CP_RECV:
        if (rx_valid) begin
          if (s.cmd_count == ((response == RSP_R2) ? 8'd134 : 8'd46)) begin
            if (!response_ok)                                          n.cmd_result = RES_CRC;
            else if (s.cmd_sel == SEL_OP_COND && !sense.rsp_ocr_ready) n.cmd_result = RES_OTHER;
            else                                                       n.cmd_result = RES_OK;
            cmd_clear   = 1'b1;
            n.cmd_phase = (response_ok && busy_after(s.cmd_sel)) ? CP_SKIP : CP_DONE;
          end else begin
            // The CID carries its own CRC7 over bits 127..8, so R2 restarts the check there.
            drive.rsp_shift = 1'b1;
            drive.rsp_clear = (response == RSP_R2) && s.cmd_count == 8'd6;
            cmd_inc         = 1'b1;
          end
        end

      CP_SKIP:
        if (rx_valid) begin
          cmd_inc = 1'b1;
          if (s.cmd_count == 8'd1) begin
            cmd_clear = 1'b1;
            n.cmd_phase = CP_BUSY;
          end
        end

      CP_BUSY:
        if (rx_valid && sense.dat[0]) begin
          n.cmd_phase = CP_DONE;
        end else if (tick) begin
          cmd_inc = 1'b1;
          if (s.cmd_count == 8'(BUSY_TICKS - 1)) begin
            n.cmd_result = RES_TIMEOUT;
            n.cmd_phase  = CP_DONE;
          end
        end

      default: ;
    endcase

    // DATA ENGINE, WRITE
    // Data phases run only at full speed, one byte per cycle. A ring word is read exactly two
    // cycles before it is loaded, because the port B output is shared with the ring sweep.
    case (s.dat_phase)
      DP_WR_GAP: begin
        dat_inc = 1'b1;
        if (s.dat_count == 10'd1) begin
          drive.ring_en   = 1'b1;
          drive.ring_addr = {s.desc.half, s.block, 6'd0};
        end
        if (s.dat_count == 10'd3) begin
          drive.dat_sel        = DS_START;
          drive.word_load      = 1'b1;
          n.report.ring_double = s.report.ring_double || sense.ring_double;
          n.report.ring_single = s.report.ring_single || sense.ring_single;
          n.dat_phase          = DP_WR_START;
        end
      end

      DP_WR_START: begin
        drive.dat_sel = DS_DATA;
        dat_clear = 1'b1;
        n.dat_phase   = DP_WR_DATA;
      end

      DP_WR_DATA:
        if (byte_count == 9'd511) begin
          drive.dat_sel    = DS_CRC;
          drive.crc_invert = s.report.ring_double;
          dat_clear = 1'b1;
          n.dat_phase      = DP_WR_CRC;
        end else begin
          drive.dat_sel   = DS_DATA;
          drive.word_load = byte_count[2:0] == 3'd6 && byte_count != 9'd510;
          dat_inc = 1'b1;
          if (drive.word_load) begin
            n.report.ring_double = s.report.ring_double || sense.ring_double;
            n.report.ring_single = s.report.ring_single || sense.ring_single;
          end
          if (byte_count[2:0] == 3'd4 && byte_count[8:3] != 6'd63) begin
            drive.ring_en   = 1'b1;
            drive.ring_addr = {s.desc.half, s.block, byte_count[8:3] + 6'd1};
          end
        end

      DP_WR_CRC: begin
        drive.crc_invert = s.report.ring_double;
        dat_inc = 1'b1;
        if (s.dat_count == 10'd15) begin
          drive.dat_sel = DS_END;
          n.dat_phase   = DP_WR_END;
        end else begin
          drive.dat_sel = DS_CRC;
        end
      end

      DP_WR_END: begin
        drive.dat_sel = DS_IDLE;
        dat_clear = 1'b1;
        n.dat_phase   = DP_WR_TOKEN_WAIT;
      end

      DP_WR_TOKEN_WAIT:
        if (s.dat_count < 10'(LATENCY)) begin
          dat_inc = 1'b1;
        end else if (!sense.dat[0]) begin
          dat_clear = 1'b1;
          n.block_bad = 1'b0;
          n.dat_phase = DP_WR_TOKEN;
        end else if (s.dat_count == 10'(LATENCY + RESPONSE_WINDOW)) begin
          n.dat_result = RES_TIMEOUT;
          n.dat_phase  = DP_DONE;
        end else begin
          dat_inc = 1'b1;
        end

      // The status bits must read 010, then the end bit 1.
      DP_WR_TOKEN: begin
        dat_inc = 1'b1;
        if (s.dat_count != 10'd3) begin
          n.block_bad = s.block_bad || (sense.dat[0] != (s.dat_count == 10'd1));
        end else if (s.report.ring_double) begin
          n.dat_result = RES_OTHER;
          n.dat_phase  = DP_DONE;
        end else if (!s.block_bad && sense.dat[0]) begin
          dat_clear = 1'b1;
          n.dat_phase = DP_WR_SKIP;
        end else begin
          n.dat_result = RES_CRC;
          n.dat_phase  = DP_DONE;
        end
      end

      DP_WR_SKIP: begin
        dat_inc = 1'b1;
        if (s.dat_count == 10'd1) begin
          dat_clear = 1'b1;
          n.dat_phase = DP_WR_BUSY;
        end
      end

      DP_WR_BUSY:
        if (sense.dat[0]) begin
          dat_clear = 1'b1;
          if (s.block == 4'd15) begin
            n.dat_phase = DP_DONE;
          end else begin
            block_inc = 1'b1;
            n.dat_phase = DP_WR_GAP;
          end
        end else if (tick) begin
          dat_inc = 1'b1;
          if (s.dat_count == 10'(BUSY_TICKS - 1)) begin
            n.dat_result = RES_TIMEOUT;
            n.dat_phase  = DP_DONE;
          end
        end

      // DATA ENGINE, READ
      DP_RD_WAIT:
        if (!sense.dat[0]) begin
          drive.rx_clear = 1'b1;
          n.block_bad    = sense.dat != 8'h00;
          dat_clear = 1'b1;
          n.dat_phase    = DP_RD_DATA;
        end else if (tick) begin
          dat_inc = 1'b1;
          if (s.dat_count == 10'(READ_TICKS - 1)) begin
            n.dat_result = RES_TIMEOUT;
            n.dat_phase  = DP_DONE;
          end
        end

      // Each word goes to the ring in the cycle after its last byte, while the next one fills.
      DP_RD_DATA: begin
        drive.rx_data = 1'b1;
        drive.rx_hold = byte_count[2:0] == 3'd7;
        if (byte_count[2:0] == 3'd0 && byte_count != 9'd0) begin
          drive.ring_en   = 1'b1;
          drive.ring_we   = 1'b1;
          drive.ring_addr = {s.desc.half, s.block, byte_count[8:3] - 6'd1};
        end
        dat_inc = 1'b1;
        if (byte_count == 9'd511) begin
          dat_clear = 1'b1;
          n.dat_phase = DP_RD_CRC;
        end
      end

      DP_RD_CRC: begin
        drive.rx_crc = 1'b1;
        if (s.dat_count == 10'd0) begin
          drive.ring_en   = 1'b1;
          drive.ring_we   = 1'b1;
          drive.ring_addr = {s.desc.half, s.block, 6'd63};
        end
        n.block_bad = s.block_bad || sense.rx_crc_mismatch;
        dat_inc = 1'b1;
        if (s.dat_count == 10'd15) n.dat_phase = DP_RD_END;
      end

      // A bad block is noted and the rest of the chunk is still taken, because CMD23 made the
      // transfer closed-ended and the device keeps sending.
      DP_RD_END: begin
        if (s.block_bad || sense.dat != 8'hFF) n.dat_result = RES_CRC;
        dat_clear = 1'b1;
        if (s.block == 4'd15) begin
          n.dat_phase = DP_DONE;
        end else begin
          block_inc = 1'b1;
          n.dat_phase = DP_RD_WAIT;
        end
      end

      default: ;
    endcase

    // CHANNEL SEQUENCE
    case (s.seq)
      SQ_RESET: begin
        n.cmd_phase = CP_IDLE;
        n.dat_phase = DP_IDLE;
        if (tx_step) begin
          cmd_inc = 1'b1;
          if (s.cmd_count == 8'(RESET_STEPS - 1)) begin
            cmd_clear = 1'b1;
            n.seq       = SQ_POWER;
          end
        end
      end

      SQ_POWER:
        if (tx_step) begin
          cmd_inc = 1'b1;
          if (s.cmd_count == 8'(POWER_STEPS - 1)) begin
            n.cmd_sel   = SEL_GO_IDLE;
            cmd_clear = 1'b1;
            n.cmd_phase = CP_GAP;
            n.seq       = SQ_INIT;
          end
        end

      // The data counter is free during identification and times the CMD1 loop.
      SQ_INIT: begin
        if (tick && s.dat_count != 10'h3FF) dat_inc = 1'b1;
        if (s.cmd_phase == CP_DONE) begin
          cmd_clear = 1'b1;
          n.cmd_phase = CP_GAP;
          if (s.cmd_sel == SEL_GO_IDLE) dat_clear = 1'b1;
          case (s.cmd_result)
            RES_OK:
              if (s.cmd_sel == SEL_LAST_INIT) begin
                n.cmd_phase = CP_IDLE;
                n.seq       = SQ_IDLE;
              end else begin
                n.cmd_sel = s.cmd_sel + 4'd1;
              end
            RES_OTHER:
              // A device that stays busy for about a second restarts power-up.
              if (s.dat_count >= 10'(OP_COND_TICKS)) begin
                n.cmd_phase = CP_IDLE;
                n.seq       = SQ_RESET;
              end
            default: begin
              n.cmd_phase = CP_IDLE;
              n.seq       = SQ_RESET;
            end
          endcase
        end
      end

      SQ_IDLE:
        if (req) begin
          n.desc      = desc;
          n.attempt   = '0;
          n.report    = '0;
          n.cmd_sel   = SEL_COUNT;
          cmd_clear = 1'b1;
          n.cmd_phase = CP_GAP;
          n.seq       = SQ_COUNT;
        end

      SQ_COUNT, SQ_ADDRESS, SQ_DATA: begin
        if (s.seq == SQ_COUNT && s.cmd_phase == CP_DONE) begin
          if (s.cmd_result == RES_OK) begin
            n.cmd_sel   = s.desc.read ? SEL_READ : SEL_WRITE;
            cmd_clear = 1'b1;
            n.cmd_phase = CP_GAP;
            n.seq       = SQ_ADDRESS;
            if (s.desc.read) begin
              block_clear = 1'b1;
              dat_clear = 1'b1;
              n.dat_result = RES_OK;
              n.dat_phase  = DP_RD_WAIT;
            end
          end else begin
            failed = 1'b1;
            cause  = s.cmd_result;
          end
        end

        if (s.seq == SQ_ADDRESS && s.cmd_phase == CP_DONE) begin
          n.cmd_phase = CP_IDLE;
          n.seq       = SQ_DATA;
          if (s.cmd_result != RES_OK) begin
            failed = 1'b1;
            cause  = s.cmd_result;
          end else if (!s.desc.read) begin
            block_clear = 1'b1;
            dat_clear = 1'b1;
            n.dat_result = RES_OK;
            n.dat_phase  = DP_WR_GAP;
          end
        end

        if (s.seq == SQ_DATA && s.dat_phase == DP_DONE) begin
          n.dat_phase = DP_IDLE;
          if (s.dat_result == RES_OK) begin
            n.report.status = STATUS_OK;
            n.seq           = SQ_DONE;
          end else begin
            failed = 1'b1;
            cause  = s.dat_result;
          end
        end

        // FAILED ATTEMPT
        // A stop is sent after every failure, and its outcome is ignored because the device
        // may already be back in the transfer state and not answer.
        if (failed) begin
          n.dat_phase = DP_IDLE;
          case (cause)
            RES_TIMEOUT: begin
              n.report.status   = STATUS_TIMEOUT;
              n.toggles.timeout = !s.toggles.timeout;
            end
            RES_OTHER: n.report.status = STATUS_CRC;
            default: begin
              n.report.status     = STATUS_CRC;
              n.toggles.crc_error = !s.toggles.crc_error;
            end
          endcase
          n.cmd_sel   = SEL_STOP;
          cmd_clear = 1'b1;
          n.cmd_phase = CP_GAP;
          n.seq       = SQ_STOP;
        end
      end

      // An uncorrectable ring word stays in the ring, so it is never retried.
      SQ_STOP:
        if (s.cmd_phase == CP_DONE) begin
          if (!s.report.ring_double && s.attempt < s.desc.retry_limit) begin
            n.attempt       = s.attempt + 4'd1;
            n.toggles.retry = !s.toggles.retry;
            n.cmd_sel       = SEL_COUNT;
            cmd_clear       = 1'b1;
            n.cmd_phase     = CP_GAP;
            n.seq           = SQ_COUNT;
          end else begin
            n.cmd_phase = CP_IDLE;
            n.seq       = SQ_DONE;
          end
        end

      SQ_DONE:
        if (!req) begin
          dat_clear = 1'b1;
          n.seq       = SQ_RELEASE;
        end

      // Busy drops a few cycles after ack, so the core never sees busy low while ack is high.
      SQ_RELEASE: begin
        dat_inc = 1'b1;
        if (s.dat_count == 10'd3) n.seq = SQ_IDLE;
      end

      default: n.seq = SQ_RESET;
    endcase

    // COUNTERS
    n.cmd_count = cmd_clear ? 8'd0 : cmd_inc ? s.cmd_count + 8'd1 : s.cmd_count;
    n.dat_count = dat_clear ? 10'd0 : dat_inc ? s.dat_count + 10'd1 : s.dat_count;
    n.block     = block_clear ? 4'd0 : block_inc ? s.block + 4'd1 : s.block;

    // PAD LEVELS
    drive.cmd_sel = s.cmd_sel;
    drive.clk_en  = fast || s.div == 7'(PULSE_PHASE);
    drive.rst_n   = s.seq != SQ_RESET;
    drive.cmd_oe  = s.cmd_phase == CP_SEND;
    drive.dat_oe  = s.dat_phase inside {DP_WR_START, DP_WR_DATA, DP_WR_CRC, DP_WR_END};
  end

  assign status = '{ready: fast, busy: s.seq >= SQ_COUNT, ack: s.seq == SQ_DONE,
                    toggles: s.toggles, report: s.report};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= RESET_STATE;
    else        state_q <= n;

endmodule
