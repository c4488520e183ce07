// reach-lzo shared constants
package lzo_pkg;

  // page and stream geometry
  localparam int STREAMS        = 8;
  localparam int SLOTS          = 2;
  localparam int PAGE_BYTES     = 4096;
  localparam int PAGE_WORDS     = 1024;
  localparam int POSITION_BITS  = 12;
  localparam int LENGTH_BITS    = 13;
  localparam int LAST_LOOKUP    = PAGE_BYTES - 4;

  // hash table
  localparam int HASH_BITS      = 11;
  localparam int BANKS          = 16;
  localparam int BANK_ROW_BITS  = 10;
  localparam int TAG_BITS       = 4;

  // Lookup timing. A lookup head granted in cycle t is read at the end of t
  // + 1 and has its result in the hash unit's output register in t +
  // HASH_RESULT_LATENCY, after the block RAM's output register, in the
  // engine's arrival register in t + RESULT_LATENCY, its decision in t +
  // DECISION_LATENCY and its insert slot in t + INSERT_DELAY, written at the
  // end of t + INSERT_DELAY + 1. The second of a pair comes one cycle later
  // at each step up to its decision, and books its insert slot at the same
  // distance from the grant.
  localparam int HASH_RESULT_LATENCY = 4;
  localparam int RESULT_LATENCY      = 5;
  localparam int DECISION_LATENCY    = 8;
  localparam int INSERT_DELAY        = 12;

  // request queues and credits
  localparam int QUEUE_DEPTH    = 8;
  localparam int CREDITS        = 8;
  localparam int CREDIT_BITS    = 4;
  localparam int EPOCH_BITS     = 2;

  // link
  localparam int LANES          = 10;
  localparam int LINK_WORD_BITS = 40;
  localparam int HEADER_BYTES   = 16;
  localparam int REQUEST_WORDS  = 825;

  // control word codes
  localparam logic [7:0] CODE_IDLE   = 8'h5C;
  localparam logic [7:0] CODE_START  = 8'hFB;
  localparam logic [7:0] CODE_END_OK = 8'hE0;
  localparam logic [7:0] CODE_END_ERR= 8'hE1;
  localparam logic [7:0] CODE_LINKUP = 8'h3C;
  localparam logic [7:0] CODE_ENTRY  = 8'h7C;

  // start word frame types
  localparam logic [7:0] FRAME_REQUEST    = 8'h01;
  localparam logic [7:0] FRAME_COMPLETION = 8'h02;
  localparam logic [7:0] FRAME_RESYNC     = 8'h03;

  // request opcodes
  localparam logic [7:0] OPCODE_COMPRESS = 8'h01;

  // completion status
  localparam logic [7:0] STATUS_COMPRESSED = 8'h00;
  localparam logic [7:0] STATUS_RAW        = 8'h01;
  localparam logic [7:0] STATUS_PARITY     = 8'h10;
  localparam logic [7:0] STATUS_LINK_CRC   = 8'h11;
  localparam logic [7:0] STATUS_LINK_LOST  = 8'h12;
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h13;

  // registers
  localparam logic [12:0] THRESHOLD_RESET = 13'd3584;

endpackage
