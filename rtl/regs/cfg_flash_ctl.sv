// One copy of the configuration-flash updater, an SPI master behind the registers.
(* keep_hierarchy *)
module cfg_flash_ctl #(
  parameter logic [23:0] GOLDEN_LIMIT = 24'h400000,   // first byte of the update image
  parameter int          SW           = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [SW-1:0] state_other0,
  input  logic [SW-1:0] state_other1,
  output logic [SW-1:0] state_q,
  input  logic          start,
  input  logic [2:0]    op,
  input  logic [23:0]   addr,
  input  logic [31:0]   wdata,
  input  logic          miso,
  output logic          sck,
  output logic          cs_n,
  output logic          mosi,
  output logic          busy,
  output logic          refused,
  output logic [31:0]   rdata
);

  // OPERATIONS
  localparam logic [2:0] OP_READ_ID     = 3'd0;
  localparam logic [2:0] OP_READ        = 3'd1;
  localparam logic [2:0] OP_PROGRAM     = 3'd2;
  localparam logic [2:0] OP_ERASE       = 3'd3;
  localparam logic [2:0] OP_READ_STATUS = 3'd4;

  typedef enum logic [1:0] {IDLE, ENABLE, GAP, SHIFT} phase_t;

  typedef struct packed {
    phase_t      phase;
    logic [1:0]  divider;        // SPI clock is the core clock / 4
    logic [6:0]  bits_left;
    logic [63:0] shift_out;
    logic [31:0] shift_in;
    logic        sck;
    logic        refused;
    logic [63:0] pending;        // command after write enable
    logic [6:0]  pending_bits;
  } state_t;

  state_t state_vote, next;

  if ($bits(state_t) != SW) begin : width_check
    $error("state width %0d does not match SW %0d", $bits(state_t), SW);
  end

  tmr_vote #(.WIDTH($bits(state_t))) vote (
    .a(state_t'(state_q)), .b(state_t'(state_other0)), .c(state_t'(state_other1)), .y(state_vote)
  );

  logic writes_golden;
  assign writes_golden = (op == OP_PROGRAM || op == OP_ERASE) && addr < GOLDEN_LIMIT;

  always_comb begin
    next = state_vote;

    case (state_vote.phase)
      IDLE:
        if (start) begin
          next.refused = 1'b0;
          next.divider = 2'd0;
          next.sck     = 1'b0;
          // The golden image is never erased or programmed from here, so a bad update can always boot it.
          if (writes_golden) begin
            next.refused = 1'b1;
          end else
            case (op)
              OP_READ_ID: begin
                next.shift_out = {8'h9F, 56'h0};
                next.bits_left = 7'd40;
                next.phase     = SHIFT;
              end
              OP_READ: begin
                next.shift_out = {8'h03, addr, 32'h0};
                next.bits_left = 7'd64;
                next.phase     = SHIFT;
              end
              OP_READ_STATUS: begin
                next.shift_out = {8'h05, 56'h0};
                next.bits_left = 7'd16;
                next.phase     = SHIFT;
              end
              OP_PROGRAM: begin
                next.shift_out    = {8'h06, 56'h0};
                next.bits_left    = 7'd8;
                next.pending      = {8'h02, addr, wdata};
                next.pending_bits = 7'd64;
                next.phase        = ENABLE;
              end
              OP_ERASE: begin
                next.shift_out    = {8'h06, 56'h0};
                next.bits_left    = 7'd8;
                next.pending      = {8'hD8, addr, 32'h0};
                next.pending_bits = 7'd32;
                next.phase        = ENABLE;
              end
              default: next.refused = 1'b1;
            endcase
        end

      ENABLE, SHIFT: begin
        next.divider = state_vote.divider + 2'd1;
        if (state_vote.divider == 2'd1) begin
          next.sck = 1'b1;
          next.shift_in = {state_vote.shift_in[30:0], miso};
        end else if (state_vote.divider == 2'd3) begin
          next.sck       = 1'b0;
          next.shift_out = {state_vote.shift_out[62:0], 1'b0};
          next.bits_left = state_vote.bits_left - 7'd1;
          if (state_vote.bits_left == 7'd1)
            next.phase = (state_vote.phase == ENABLE) ? GAP : IDLE;
        end
      end

      GAP: begin
        // Chip select must rise between write enable and the command.
        next.divider = state_vote.divider + 2'd1;
        if (state_vote.divider == 2'd3) begin
          next.shift_out = state_vote.pending;
          next.bits_left = state_vote.pending_bits;
          next.phase     = SHIFT;
        end
      end
    endcase
  end

  assign sck     = state_vote.sck;
  assign cs_n    = (state_vote.phase == IDLE) || (state_vote.phase == GAP);
  assign mosi    = state_vote.shift_out[63];
  assign busy    = state_vote.phase != IDLE;
  assign refused = state_vote.refused;
  assign rdata   = state_vote.shift_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) state_q <= '0;
    else        state_q <= SW'(next);

endmodule
