// Shared sizes, word layouts and helpers of the pre-router
package l1tt_pkg;

  // sizes
  localparam int LINKS        = 6;
  localparam int BUSES        = LINKS / 2;  // broadcast buses and port queues, one per tagger pair
  localparam int SLOTS        = 16;
  localparam int EVENT_CYCLES = 32;
  localparam int MAX_ENGINES  = 16;
  localparam int PORT_MASK_W  = 32;
  localparam int QUEUE_DEPTH  = 8;
  localparam int PORT_STEPS   = 32;
  localparam int STORE_DEPTH  = 32;
  localparam int FINDER_STEPS = 32;
  localparam int SEED_BUFFER  = 11;
  localparam int FRAME_WORDS  = 12;
  localparam int SLICE_RESETS = 9;   // pipeline reset copies of each engine slice

  // fixed latencies of the units, in core cycles
  localparam int RX_REL_LAT = 3;   // tl_phase == s to slot s at the rx_link release outputs
  localparam int TAGGER_LAT = 3;   // tagger input to tagger output
  localparam int BCAST_LAT  = 2;   // tagger output to engine_slice input
  localparam int ENGINE_LAT = 80;  // win_start to seeds_ready
  localparam int WIN_START_PHASE = 1 + RX_REL_LAT + TAGGER_LAT + BCAST_LAT;

  // timeline
  localparam int TIMELINE_LEAD       = 2;   // cycles the timeline word runs ahead of its unit copies
  localparam int DEFAULT_READ_OFFSET = 48;
  localparam int FRAME_START_CYCLE   = 128;
  localparam int COMMIT_BUSY_CYCLES  = 128;

  // word widths
  localparam int STUB_W = 36;
  localparam int COPY_W = 42;
  localparam int SEED_W = 64;

  localparam logic [7:0] SYNC = 8'hBC;

  typedef enum logic [1:0] {
    FRAME_DATA     = 2'b00,
    FRAME_COUNTER  = 2'b01,
    FRAME_IDENTITY = 2'b10,
    FRAME_IDLE     = 2'b11
  } frame_type_t;

  typedef enum logic [1:0] {
    LINK_LOCKED    = 2'b00,
    LINK_ACQUIRING = 2'b01,
    LINK_CRC_ERROR = 2'b10,
    LINK_ALIGN_ERR = 2'b11
  } link_status_t;

  // timeline word, as the timeline sends it and every unit copies it
  typedef struct packed {
    logic        armed;
    logic        is_set;
    logic [11:0] event_number;
    logic [4:0]  phase;
  } timeline_t;

  typedef struct packed {
    logic [3:0]  layer;
    logic [11:0] phi;
    logic [6:0]  r;
    logic [8:0]  z;
    logic [3:0]  bend;
  } stub_t;

  typedef struct packed {
    logic [7:0]  sync;
    logic [1:0]  frame_type;
    logic [11:0] event_number;
    logic [3:0]  count;
    logic [9:0]  crc;
  } in_header_t;

  typedef struct packed {
    logic [2:0]  region;
    logic [2:0]  link;
    logic [3:0]  slot;
    logic [11:0] phi;
    logic [6:0]  r;
    logic [8:0]  z;
    logic [3:0]  bend;
  } copy_t;

  typedef struct packed {
    logic [3:0]  engine;
    logic [2:0]  inner_link;
    logic [3:0]  inner_slot;
    logic [2:0]  outer_link;
    logic [3:0]  outer_slot;
    logic [11:0] rinv;
    logic [11:0] phi0;
    logic [9:0]  z0;
    logic [11:0] tanl;
  } seed_t;

  typedef struct packed {
    logic [7:0]  sync;
    logic [1:0]  frame_type;
    logic [11:0] event_number;
    logic [3:0]  count;
    logic [11:0] status;
    logic        trunc_copy;
    logic        trunc_pair;
    logic        trunc_seed;
    logic        trunc_merge;
    logic        bank;
    logic [4:0]  zero;
    logic [15:0] crc;
  } out_header_t;

  typedef struct packed {
    logic [3:0]  bend_high;
    logic [3:0]  bend_low;
    logic [7:0]  region_mask;
  } window_t;

  // CRC-10 0x233, one bit, MSB first
  function automatic logic [9:0] crc10_bit(input logic [9:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[9] ^ bit_in;
    crc10_bit = {crc[8:0], 1'b0} ^ (feedback ? 10'h233 : 10'h000);
  endfunction

  function automatic logic [9:0] crc10_word36(input logic [9:0] crc, input logic [35:0] word, input int bits);
    logic [9:0] c;
    c = crc;
    for (int i = 35; i > 35 - bits; i--) c = crc10_bit(c, word[i]);
    crc10_word36 = c;
  endfunction

  // CRC-16/CCITT 0x1021, one bit, MSB first
  function automatic logic [15:0] crc16_bit(input logic [15:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[15] ^ bit_in;
    crc16_bit = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  function automatic logic [15:0] crc16_word64(input logic [15:0] crc, input logic [63:0] word, input int bits);
    logic [15:0] c;
    c = crc;
    for (int i = 63; i > 63 - bits; i--) c = crc16_bit(c, word[i]);
    crc16_word64 = c;
  endfunction

endpackage
