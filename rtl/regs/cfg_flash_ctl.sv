// One copy of the configuration-flash updater, an SPI master behind the registers.
(* keep_hierarchy *)
module cfg_flash_ctl #(
  parameter logic [23:0] UPDATE_START = 24'h400000,   // update region, the only one written
  parameter logic [23:0] UPDATE_LIMIT = 24'h800000,
  parameter int          SW           = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [SW-1:0] state_other0,
  input  logic [SW-1:0] state_other1,
  output logic [SW-1:0] state_q,
  input  logic          start,
  input  logic [2:0]    op,              // held by the registers while busy
  input  logic [23:0]   addr,            // CFG_ADDR, checked at the start
  input  logic [23:0]   addr_latched,    // CFG_ADDR taken at the start, sent
  input  logic          data_msb,        // bit 31 of the data shift register
  output logic          sck,
  output logic          cs_n,
  output logic          mosi,
  output logic          busy,
  output logic          refused,
  output logic          data_load,       // load CFG_WDATA into the data shift register
  output logic          miso_sample,
  output logic          data_shift       // shift the sampled MISO bit in
);

  // OPERATIONS
  localparam logic [2:0] OP_READ_ID     = 3'd0;
  localparam logic [2:0] OP_READ        = 3'd1;
  localparam logic [2:0] OP_PROGRAM     = 3'd2;
  localparam logic [2:0] OP_ERASE       = 3'd3;
  localparam logic [2:0] OP_READ_STATUS = 3'd4;

  typedef enum logic [1:0] {IDLE, ENABLE, GAP, SHIFT} phase_t;

  // The command bits are sent from this voted state and the address from a voted register loaded at
  // the start, so an upset cannot turn an update write into a write of the golden image. Only PROGRAM
  // data comes from the single shift register.
  typedef struct packed {
    phase_t      phase;
    logic [1:0]  divider;        // SPI clock is the core clock / 4
    logic [5:0]  bit_count;      // bits sent of the current command
    logic        sck;
    logic        refused;
  } state_t;

  state_t state_vote, next;

  if ($bits(state_t) != SW) begin : width_check
    $error("state width %0d does not match SW %0d", $bits(state_t), SW);
  end

  tmr_vote #(.WIDTH($bits(state_t))) vote (
    .a(state_t'(state_q)), .b(state_t'(state_other0)), .c(state_t'(state_other1)), .y(state_vote)
  );

  // Golden image below the update region, jump table above it
  logic writes_outside;
  assign writes_outside = (op == OP_PROGRAM || op == OP_ERASE) && (addr < UPDATE_START || addr >= UPDATE_LIMIT);

  // COMMAND FRAME
  logic [7:0]  command;
  logic [5:0]  last_bit;
  logic        with_addr;
  logic [31:0] header;

  always_comb begin
    with_addr = 1'b0;
    case (op)
      OP_READ_ID:     begin command = 8'h9F; last_bit = 6'd39; end
      OP_READ:        begin command = 8'h03; last_bit = 6'd63; with_addr = 1'b1; end
      OP_PROGRAM:     begin command = 8'h02; last_bit = 6'd63; with_addr = 1'b1; end
      OP_ERASE:       begin command = 8'hD8; last_bit = 6'd31; with_addr = 1'b1; end
      default:        begin command = 8'h05; last_bit = 6'd15; end
    endcase
    if (state_vote.phase == ENABLE) begin
      command   = 8'h06;
      last_bit  = 6'd7;
      with_addr = 1'b0;
    end
    header = {command, with_addr ? addr_latched : 24'h0};
  end

  always_comb begin
    next        = state_vote;
    data_load   = 1'b0;
    miso_sample = 1'b0;
    data_shift  = 1'b0;

    case (state_vote.phase)
      IDLE:
        if (start) begin
          next.refused   = 1'b0;
          next.divider   = 2'd0;
          next.sck       = 1'b0;
          next.bit_count = 6'd0;
          // The golden image and the jump table are never erased or programmed from here, so a bad
          // update can always fall back to the golden image.
          if (writes_outside || op > OP_READ_STATUS)
            next.refused = 1'b1;
          else if (op == OP_PROGRAM || op == OP_ERASE)
            next.phase = ENABLE;
          else
            next.phase = SHIFT;
          data_load = op == OP_PROGRAM && !writes_outside;
        end

      ENABLE, SHIFT: begin
        next.divider = state_vote.divider + 2'd1;
        if (state_vote.divider == 2'd1) begin
          next.sck    = 1'b1;
          miso_sample = 1'b1;
        end else if (state_vote.divider == 2'd3) begin
          next.sck       = 1'b0;
          next.bit_count = state_vote.bit_count + 6'd1;
          // PROGRAM keeps its data in the register until the data bytes go out.
          data_shift     = op != OP_PROGRAM || (state_vote.phase == SHIFT && state_vote.bit_count[5]);
          if (state_vote.bit_count == last_bit) begin
            next.phase     = (state_vote.phase == ENABLE) ? GAP : IDLE;
            next.bit_count = 6'd0;
          end
        end
      end

      GAP: begin
        // Chip select must rise between write enable and the command.
        next.divider = state_vote.divider + 2'd1;
        if (state_vote.divider == 2'd3) next.phase = SHIFT;
      end
    endcase
  end

  assign sck     = state_vote.sck;
  assign cs_n    = (state_vote.phase == IDLE) || (state_vote.phase == GAP);
  always_comb
    if (state_vote.phase == IDLE || state_vote.phase == GAP) mosi = 1'b0;
    else if (state_vote.bit_count[5])                        mosi = op == OP_PROGRAM && data_msb;
    else                                                     mosi = header[5'd31 - state_vote.bit_count[4:0]];
  assign busy    = state_vote.phase != IDLE;
  assign refused = state_vote.refused;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= SW'(next);

endmodule
