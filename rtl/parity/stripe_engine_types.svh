// Control state and port bundles of the stripe engine, included where NDATA and NDEV are known.

// Loader phases, one-hot, so a phase test is a single voted bit.
typedef enum logic [31:0] {
  IDLE             = 32'h00000001,
  LOAD             = 32'h00000002,
  MODULO           = 32'h00000004,
  START            = 32'h00000008,
  FULL_WAIT        = 32'h00000010,
  FULL_REQUEST     = 32'h00000020,
  FULL_STREAM      = 32'h00000040,
  RMW_START        = 32'h00000080,
  RMW_GATE         = 32'h00000100,
  RMW_READ         = 32'h00000200,
  RMW_PARITY       = 32'h00000400,
  RMW_SCAN         = 32'h00000800,
  RMW_TEST         = 32'h00001000,
  RMW_OLD          = 32'h00002000,
  RMW_NEW_REQUEST  = 32'h00004000,
  RMW_NEW_STREAM   = 32'h00008000,
  REBUILD_START    = 32'h00010000,
  DRAIN_WAIT       = 32'h00020000,
  DRAIN            = 32'h00040000,
  SETTLE           = 32'h00080000,
  CHECK            = 32'h00100000,
  SWEEP            = 32'h00200000,
  HANDOVER         = 32'h00400000,
  SECTOR_START     = 32'h00800000,
  SECTOR_SEND      = 32'h01000000,
  SECTOR_SOLVE     = 32'h02000000,
  SECTOR_DRAIN     = 32'h04000000,
  SECTOR_END       = 32'h08000000,
  STREAM_END       = 32'h10000000,
  NEXT_SECTOR      = 32'h20000000,
  NEXT_CHUNK       = 32'h40000000,
  ATTEMPT          = 32'h80000000
} phase_t;

typedef enum logic [1:0] {KIND_FULL, KIND_OLD, KIND_NEW, KIND_DRAIN} kind_t;

// Bitmap word updates, applied to the word read back from the bitmap RAM
typedef enum logic [2:0] {OP_LOAD, OP_MARK, OP_CLEAR, OP_DROP, OP_COPY, OP_LOSE} bitmap_op_t;

// One word toward the engines, and the ring write of a data word
typedef struct packed {
  logic       valid;
  logic [9:0] addr;
  logic       from_ring;
  logic [3:0] dev;
  logic       ring_write;
  logic       load;              // P and Q start from zero
  logic       p_take;
  logic       q_double;
  logic       q_take;
  kind_t      kind;              // drain results leave for the rings
  logic [3:0] chunk;             // drain: 0 for P, 1 for Q
  logic       host;              // ring word for the host read port, kept from the engines
} feed_t;

// A stripe whose rings are loaded and agreed, waiting for its device writes
typedef struct packed {
  logic                 valid;
  logic [1:0]           status;
  logic                 lost_any;      // lost sectors are in the bitmap RAM
  logic [NDEV-1:0]      pending;
} context_t;

// Port pulses, registered one clock after the cycle that causes them
typedef struct packed {
  logic                 done_valid;
  logic [1:0]           done_status;
  logic                 stat_stripe_retry;
  logic                 stat_mismatch;
  logic                 stat_uncorrectable;
  logic [NDEV-1:0]      stat_write_retry;
} pulse_t;

typedef struct packed {
  logic                 running;       // first clock after reset has passed
  logic                 cmd_ready;
  pulse_t               pulse;
  // LOADER
  phase_t               phase;
  logic [1:0]           op;
  logic [NDATA-1:0]     chunks;        // chunks with a dirty sector
  logic [15:0]          mark;          // sectors of this chunk with an uncorrectable SDRAM word
  logic                 lost_any;      // a sector was marked lost in this attempt
  logic                 lost_final_any;
  logic [NDEV-1:0]      members;       // devices this stripe writes
  logic                 half;
  logic                 next_half;
  logic                 link;          // READ_SECTOR: link that receives the data
  logic                 solving;       // READ_SECTOR: the chunk's device is lost, solve it
  logic                 solve_q;       // the solve reads Q into the Q accumulators
  logic                 out_q;         // READ_SECTOR: the solved sector leaves from the Q accumulators
  logic                 unsolvable;    // more than two members lost
  logic                 solve_fresh;   // no member of the solve has been read yet
  logic [NDEV-1:0]      solve_left;    // SECTOR_SOLVE: members still to read, the current one on bit 0
  logic [3:0]           solve_dev;     // SECTOR_SOLVE: device of the current member
  logic [NDEV-1:0]      absent;        // replaced devices that count as lost for this stripe
  logic [1:0]           coef_kind;     // solve constants: none, P lost, Q lost, second data chunk lost
  logic                 coef_load;     // the store takes the constants, which follow the fields three clocks late
  logic [3:0]           coef_first;    // lost data chunk solved from Q
  logic [3:0]           coef_second;   // the other lost data chunk
  logic [3:0]           p_member;      // REBUILD: member written from the P accumulators
  logic [3:0]           q_member;      // REBUILD: member written from the Q accumulators
  logic                 drain_xor;     // REBUILD: the P result is P xor Q
  logic                 drain_p;       // REBUILD: the P result goes to a replaced device
  logic                 drain_q;
  logic [3:0]           p_dest;
  logic [3:0]           q_dest;
  logic [NDATA-1:0]     skip_chunks;   // REBUILD: data chunks of a stripe that could not be rebuilt
  logic                 partial;
  logic                 whole;         // a partial stripe with a dirty chunk on a lost device, written whole
  logic                 skip;          // the chunk has no dirty sector, so NEXT_SECTOR passes it whole
  logic                 fail;
  logic [3:0]           base;          // stripe mod NDEV
  logic [4:0]           step;
  logic [3:0]           chunk;
  logic [3:0]           sector;
  logic                 pass;
  logic [10:0]          count;
  logic [3:0]           retries;
  logic                 bad_attempt;
  logic                 saw_mismatch;
  logic                 saw_uncorrectable;
  bitmap_op_t           sweep_op;
  logic [NDEV-1:0]      rd_issue;
  feed_t                ring0;         // ring read issued

  // WRITER, one context per ring half
  context_t [1:0]       ctx;
  logic                 oldest;
  logic                 report;        // done report of the oldest context running
  logic                 report_ready;  // the oldest context has no write left
  logic                 context_load;  // the loader's stripe goes to the context of its half
  logic [3:0]           report_step;

  // DEVICES
  logic [NDEV-1:0]      offer;         // held until the channel takes it
  logic                 offer_set;     // the offer is in its second clock or later
  logic                 offer_write;
  logic                 offer_half;
  logic [NDEV-1:0]      shown;         // the offer two clocks later, once the command sector has followed it
  logic [NDEV-1:0]      dev_busy;
  logic [NDEV-1:0]      dev_read;
  logic [NDEV-1:0]      dev_half;
  logic [NDEV-1:0]      dev_lost;
  logic [NDEV-1:0]      event_pending;
  logic [NDEV-1:0][3:0] retry;         // failed transfers of the device since its last good one
  logic                 replan;        // a member was declared lost in this attempt

  // EVENTS
  logic                 event_valid;   // held until the event merge takes it
  logic                 event_sector;  // SECTOR_LOST, else DEVICE_LOST
  logic [3:0]           event_device;
  logic                 scanning;      // the done report turns through its lost sectors
  logic [7:0]           lost_index;    // sector of the stripe on bit 0 of the report register
  logic                 lost_step;     // the report register and the LBA move on by one sector
} state_t;

// Registers each copy loads every clock from the voted state and the inputs, outside the vote
typedef struct packed {
  // LOADER
  logic [3:0]           data_dev;      // device of the chunk
  logic                 data_free;     // the chunk's device holds no write in this ring half
  logic                 parity_free;   // nor do the P and Q devices
  logic                 sector_dirty;  // the sector's bit of the captured bitmap word
  logic [3:0]           q_dev;         // for the drain results only
  logic [NDEV-1:0]      base_hot;      // base one-hot, a clock behind it
  logic [NDEV-1:0]      dirty_devices; // devices of the dirty chunks, a clock behind base_hot and chunks
  logic [NDEV-1:0]      lost;          // devices lost for this stripe, a clock behind dev_lost and absent
  logic [NDEV-1:0]      lost_members;  // lost in member order (P, Q, data chunks), a clock behind lost
  logic [NDEV-1:0]      target_members; // REBUILD: replaced devices to write, in member order
  logic [NDEV-1:0]      live;          // devices of the members not lost, a clock behind lost_members
  logic [NDEV-1:0]      live_no_q;     // the same without Q
  logic [NDEV-1:0]      parity_devices; // devices of the P and Q results, a clock behind p_dev and q_dev
  logic [NDEV-1:0]      p_target;      // device of the P result, one-hot, a clock behind p_dev
  logic [NDEV-1:0]      q_target;
  logic                 skip_chunk;    // skip_chunks at the chunk, a clock behind it
  logic [NDATA-1:0]     lost_rest;     // lost data chunks but the lowest, a clock behind lost_members
  logic [NDATA-1:0]     lose_chunks;   // dirty chunks on lost devices, a clock behind lost_members
  logic                 lose_any;      // some of them with more than two members lost, not a read or rebuild
  logic                 count_last;    // SECTOR_SOLVE: the count is at the last word of a member
  logic                 stream_load;   // the chunk streamed from SDRAM is the first of a full stripe
  logic                 stream_double;
  logic                 reads_done;    // RMW_READ has no read left to issue or to finish
  logic                 member_lost;   // a member device is lost
  logic                 attempt_left;  // retries below the limit, or a member was lost
  logic [3:0]           ring_valid;    // ring1, ring2 (read on the port), ring3 (data on the port), feed
  logic [3:0]           ring_host;

  // DEVICES
  logic [3:0]           retry_limit;
  logic [NDEV-1:0]      ch_ready;
  logic [NDEV-1:0]      done;          // completion seen a clock ago
  logic [NDEV-1:0]      done_fail;     // with a nonzero status
  logic                 read_failed;   // a failed read completion, registered with done
  logic [NDEV-1:0]      retry_left;
  logic [NDEV-1:0]      out_of_retries; // a failed read or write with no retry left
  logic [NDEV-1:0]      want;          // device would take a command, a clock ago
  logic [NDEV-1:0]      want_write;
  logic [NDEV-1:0]      want_half;
  logic [NDEV-1:0]      choice_write;  // want_write and want_half a clock later, beside the offer they made
  logic [NDEV-1:0]      choice_half;
} derived_t;

typedef struct packed {
  logic                 cmd_valid;
  logic [1:0]           cmd_op;
  logic                 stripe_bit;    // top bit of the loader's stripe, which turns during MODULO
  logic [NDATA-1:0]     cmd_chunks;    // chunks to write, a clock behind the command
  logic [7:0]           cmd_sector;
  logic                 cmd_link;
  logic                 sd_req_ready;
  logic                 sd_rd_valid;
  logic                 sd_rd_double;
  logic                 sd_rd_done;
  logic                 ring_bad;
  logic [NDEV-1:0]      ch_cmd_ready;
  logic [NDEV-1:0]      ch_done_valid;
  logic [NDEV-1:0]      ch_done_fail;
  logic [NDEV-1:0]      ch_ready;
  logic [3:0]           retry_limit;
  logic                 result_valid;
  logic                 result_mismatch;
  logic                 result_in_bad;
  logic                 result_acc_bad;
  logic [15:0]          bitmap_dirty;  // word captured from the bitmap RAM
  logic                 bitmap_left;   // dirty sectors of that word that are not lost
  logic                 bitmap_bad;
  logic                 steer_bad;     // parity error in the datapath copy of the ring pipeline
  logic                 ev_ready;      // the event register is empty
  logic                 lost_bit;      // bit 0 of the report register
  logic [NDEV-1:0]      replacing;     // devices of the running rebuild
  logic                 stripe_below;  // the loader's stripe is below the rebuild progress
  logic [NDEV-1:0]      lost_clear;    // devices handed back by a rebuild start
  logic [NDEV-1:0]      lost_kept;     // lost devices kept through a core reset
  logic [NDEV-1:0]      lost_declare;  // replaced devices whose channels gave them up
} control_in_t;

typedef struct packed {
  logic                 cmd_ready;
  logic                 done_valid;
  logic [1:0]           done_status;
  logic                 sd_req_valid;
  logic                 partial;
  logic [3:0]           sector;
  logic [NDEV-1:0]      ch_cmd_valid;
  logic                 ch_cmd_read;
  logic                 ch_cmd_half;
  logic                 stripe_load;
  logic                 stripe_rotate;
  logic                 context_load;
  logic [NDEV-1:0]      dev_lost;
  logic                 lost_valid;    // dev_lost holds the kept devices, from the first clock after reset
  logic                 event_valid;
  logic                 event_sector;
  logic [3:0]           event_device;
  logic                 device_event;  // a DEVICE_LOST is pending or in the control's event slot
  logic                 lost_scan;
  logic                 lost_step;
  logic                 stat_stripe_retry;
  logic                 stat_mismatch;
  logic                 stat_uncorrectable;
  logic                 stat_stripe_done;
  logic [NDEV-1:0]      stat_write_retry;
  logic                 bitmap_rd_en;
  logic [4:0]           bitmap_rd_addr;
  logic                 bitmap_capture;
  logic                 bitmap_wr_en;
  logic [4:0]           bitmap_wr_addr;
  bitmap_op_t           bitmap_op;
  logic                 bitmap_full;
  logic [3:0]           bitmap_chunk;
  logic [15:0]          bitmap_mark;
  logic                 report_capture;
  logic                 report_lost;   // the oldest context has lost sectors in the bitmap RAM
  logic                 report_half;
  feed_t                ring_read;
  feed_t                stream;        // SDRAM word fields, straight to the feed stage
  logic                 source_valid;
  logic                 feed_valid;
  logic                 feed_host;
  logic                 half;
  logic [NDEV-1:0]      p_target;
  logic [NDEV-1:0]      q_target;
  logic                 read_fail;     // host read words leave as zeros with rd_status set
  logic                 read_lost;     // a word that went into a solved sector was uncorrectable
  logic                 read_link;
  logic                 coef_load;     // the solve constants follow coef_kind, coef_first and coef_second
  logic [1:0]           coef_kind;
  logic [3:0]           coef_first;
  logic [3:0]           coef_second;
} control_out_t;
