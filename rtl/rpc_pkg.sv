package rpc_pkg;

  // sizes
  localparam int BANKS = 4;
  localparam int SLOTS = 256;
  localparam int WORDS = 4;
  localparam int WORD_BITS = 128;
  localparam int BEAT_BITS = 256;
  localparam int HANDLE_BITS = 10;
  localparam int SLOT_BITS = 8;
  localparam int RAY_BITS = 11;
  localparam int RAYS = 2048;

  // sizing parameter, request queue depth per port in each bank (4 to 12)
  localparam int QUEUE_DEPTH = 4;

  localparam int RESPONSE_ENTRIES = 8;
  localparam int ACTIVATE_ENTRIES = 32;
  localparam int MERGE_ENTRIES = 32;
  localparam int PIN_MAX = 7;

  // scan chains, set from the first synthesis
  localparam int BANK_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 26;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + BANKS * BANK_SCAN_CHAINS;

  // request operations
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_ACTIVATE = 3'd2;
  localparam logic [2:0] OP_DEACTIVATE = 3'd3;
  localparam logic [2:0] OP_RELEASE = 3'd4;
  localparam logic [2:0] OP_CONFIG = 3'd5;

  // response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_LOST = 2'd3;

  // pin requests to a bank
  localparam logic [1:0] PIN_OP_PIN = 2'd0;
  localparam logic [1:0] PIN_OP_UNPIN = 2'd1;
  localparam logic [1:0] PIN_OP_DROP = 2'd2;

  // pin answers from a bank
  localparam logic [1:0] PIN_GRANT = 2'd0;
  localparam logic [1:0] PIN_FULL = 2'd1;
  localparam logic [1:0] PIN_SPILLING = 2'd2;
  localparam logic [1:0] PIN_GONE = 2'd3;

  // ray table states
  localparam logic [2:0] RAY_FREE = 3'd0;
  localparam logic [2:0] RAY_RESIDENT = 3'd1;
  localparam logic [2:0] RAY_SPILLING = 3'd2;
  localparam logic [2:0] RAY_SPILLED = 3'd3;
  localparam logic [2:0] RAY_REFILLING = 3'd4;
  localparam logic [2:0] RAY_LOST = 3'd5;

  // configuration word fields
  localparam int CFG_BASE_LSB = 0;
  localparam int CFG_CACHE_LSB = 40;
  localparam int CFG_PROT_LSB = 44;
  localparam int CFG_QOS_LSB = 48;
  localparam int CFG_LOW_WATER_LSB = 52;
  localparam int CFG_ENABLE_BIT = 60;
  localparam int CFG_MASK_LSB = 64;
  localparam int CFG_MAX_WRITES_LSB = 72;
  localparam int CFG_MAX_READS_LSB = 80;
  localparam int MAX_WRITES = 56;
  localparam int MAX_READS = 32;

endpackage
