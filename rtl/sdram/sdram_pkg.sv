// Device timing, command codes and control state of the SDRAM controller.
package sdram_pkg;

  // CLOCK
  localparam int CLOCK_PS = 11111;                     // 90 MHz core clock

  function automatic int clocks_for(input int picoseconds);
    return (picoseconds + CLOCK_PS - 1) / CLOCK_PS;
  endfunction

  // DEVICE TIMING IN CLOCKS
  localparam int CAS_LATENCY = 2;
  localparam int BURST       = 8;
  localparam int T_RCD       = clocks_for(20_000);
  localparam int T_RP        = clocks_for(20_000);
  localparam int T_RAS       = clocks_for(44_000);
  localparam int T_RC        = clocks_for(66_000);
  localparam int T_RFC       = clocks_for(66_000);
  localparam int T_RRD       = clocks_for(15_000);
  localparam int T_WR        = 2;
  localparam int T_MRD       = 2;
  localparam int T_REFI      = 15_625_000 / CLOCK_PS;  // 1406, longest gap between refreshes
  localparam int T_POWER_UP  = clocks_for(100_000_000);

  // COMMAND SPACING
  // A write after a read leaves one idle bus cycle behind the last read word.
  localparam int READ_TO_WRITE      = BURST + CAS_LATENCY + 1;
  localparam int WRITE_TO_PRECHARGE = BURST - 1 + T_WR;
  localparam int READ_TO_PRECHARGE  = BURST;

  // PIPELINE
  // Every command waits COMMAND_DELAY clocks after its decision, so write data pulled at the
  // decision arrives together with its WRITE.
  localparam int COMMAND_DELAY = 4;

  // READ on the controller outputs to the first word on sdram_dq_in. The output I/O register puts the
  // READ on the pins one clock later. The SDRAM clock leaves 243 degrees behind clk_core, and its way
  // out plus the word's way back through pads and board add 4.4 to 6.2 ns to tAC, so word 0 is held
  // across the core edge CAS latency + 1 after the pins, where the input I/O register takes it.
  // Recheck against the SDRAM timing budget whenever the SDRAM clock phase changes.
  localparam int READ_LATENCY = CAS_LATENCY + 2;

  // Input register, syndrome register, decoded word.
  localparam int RETURN_STAGES = READ_LATENCY + 2;

  // REFRESH AND SCRUB
  // The timer runs early by the longest wait for open bursts and tRP, so no refresh is postponed.
  localparam int REFRESH_PERIOD  = T_REFI - 32;
  localparam int INIT_REFRESHES  = 8;                  // also catches up after a core reset
  localparam int SCRUB_INTERVAL  = 256;
  localparam int SCRUB_URGENT    = 4;                  // owed bursts that win the next grant
  localparam logic [11:0] MODE_WORD = 12'h023;         // burst write, CL 2, sequential, BL 8

  // PORTS
  localparam int PORTS = 4;
  localparam logic [2:0] SCRUB_PORT = 3'd4;

  // COMMANDS, active-high {cs, ras, cas, we}, so a cleared register deselects the device
  localparam logic [3:0] CMD_NOP       = 4'b1000;
  localparam logic [3:0] CMD_ACTIVE    = 4'b1100;
  localparam logic [3:0] CMD_READ      = 4'b1010;
  localparam logic [3:0] CMD_WRITE     = 4'b1011;
  localparam logic [3:0] CMD_PRECHARGE = 4'b1101;
  localparam logic [3:0] CMD_REFRESH   = 4'b1110;
  localparam logic [3:0] CMD_MODE      = 4'b1111;

  // CONTROL STATE
  typedef enum logic [2:0] {
    POWER_UP, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, IDLE, ACCEPT, BURST_STEP, SCRUB_CHECK
  } phase_t;

  typedef struct packed {
    logic [3:0]  code;
    logic [1:0]  bank;
    logic [11:0] address;
    logic [2:0]  port;
    logic        last;                                 // last burst of the request
  } command_t;

  typedef struct packed {
    logic        open;
    logic [11:0] row;
    logic [3:0]  activate_wait;
    logic [3:0]  precharge_wait;
    logic [3:0]  access_wait;
  } bank_t;

  // Flags for the next decision, computed one clock ahead from the timers and the open rows.
  typedef struct packed {
    logic        hit;
    logic        open;
    logic        access_ready;
    logic        precharge_ready;
    logic        activate_ready;
    logic        all_precharge_ready;
    logic        all_activate_ready;
    logic        any_open;
    logic        last;
  } plan_t;

  typedef struct packed {
    logic        active;
    logic [2:0]  port;
    logic [2:0]  index;
    logic        last;
  } beat_t;

  typedef struct packed {
    phase_t      phase;
    logic [13:0] count;
    logic        cke;

    // request in progress
    logic [2:0]  port;
    logic        write;
    logic [1:0]  bank;
    logic [11:0] row;
    logic [6:0]  column;                               // burst in the row
    logic [6:0]  remaining;

    // arbiter, banks and bus
    logic [2:0]  pick;                                 // next grant, chosen a clock ahead
    logic        pick_valid;
    logic [2:0]  last_grant;
    bank_t [3:0] banks;
    logic [3:0]  activate_gap;
    logic [3:0]  read_wait;
    logic [3:0]  write_wait;
    logic [3:0]  mode_wait;
    plan_t       plan;
    logic        settle;                               // plan is stale after a command

    // refresh
    logic [10:0] refresh_count;
    logic        refresh_due;

    // scrub
    logic [20:0] scrub_burst;
    logic        scrub_last;                           // scrub_burst is the last of the sweep
    logic [7:0]  scrub_timer;
    logic [3:0]  scrub_debt;
    logic        scrub_on;                             // CONTROL scrub_enable, a clock late
    logic        scrub_fix;
    logic        scrub_checked;
    logic        scrub_pass;

    // pipelines
    command_t [COMMAND_DELAY-1:0] pipe;
    beat_t                        pull;
    beat_t [2:0]                  pull_delay;
    beat_t [RETURN_STAGES-1:0]    read_delay;
    beat_t                        read_beat;

    // port strobes, registered
    logic [PORTS-1:0]             req_ready;
    logic [PORTS-1:0]             wr_done;
    logic [PORTS-1:0]             rd_valid;
    logic [PORTS-1:0]             rd_done;
  } state_t;

  typedef struct packed {
    logic [3:0]       code;
    logic [1:0]       bank;
    logic [11:0]      address;
    logic             cke;
    logic             dq_oe;
    logic             dqm;
    logic [PORTS-1:0] req_ready;
    logic [PORTS-1:0] wr_pull;
    logic [PORTS-1:0] wr_done;
    logic [PORTS-1:0] rd_valid;
    logic [PORTS-1:0] rd_done;
    logic [2:0]       source_port;                     // write word on the inputs now
    logic [2:0]       source_index;
    logic             scrub_beat;                      // decoded word belongs to the scrub
    logic [2:0]       scrub_index;
    logic             scrub_pass;
  } outputs_t;

endpackage
