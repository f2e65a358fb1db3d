// Sizes and encodings shared by every level of the write cache.
package pwc_pkg;

  // SIZING
  localparam int LINES = 128;                     // lines per bank, 64 to 128
  localparam int WAYS = 4;
  localparam int SETS = LINES / WAYS;
  localparam int SET_W = $clog2(SETS);
  localparam int BANKS = 4;

  // ADDRESS FIELDS
  localparam int ADDR_W = 46;
  localparam int LINE_ADDR_W = ADDR_W - 6;        // 64-byte line address
  localparam int BANK_LINE_W = LINE_ADDR_W - 2;   // what a bank keeps of it
  localparam int TAG_W = BANK_LINE_W - SET_W;

  // WRITE AND LINE FIELDS
  localparam int DATA_W = 512;
  localparam int STRB_W = 64;
  localparam int CONN_W = 8;
  localparam int CONNS = 256;
  localparam int EPOCH_W = 2;
  localparam int MERGE_W = 6;
  localparam int MERGE_MAX = 63;

  // QUEUES AND TABLES
  localparam int WR_CREDITS = 4;                  // bank input queue entries
  localparam int CAND_DEPTH = 4;                  // bank candidate queue entries
  localparam int INFLIGHT = 48;                   // in-flight list entries per bank, B latency 120
  localparam int ENTRY_W = $clog2(INFLIGHT);
  localparam int AXI_IDS = 128;
  localparam int ID_W = 7;
  localparam int ID_TOKENS = 8;                   // free IDs offered ahead to the drain
  localparam int PENDING = 8;                     // pending flush table entries
  localparam int COUNT_W = 16;

  // SCAN CHAINS
  localparam int BANK_CHAINS = 2;
  localparam int EPOCH_CHAINS = 2;
  localparam int TOP_CHAINS = BANKS * BANK_CHAINS + EPOCH_CHAINS + 1;

  // REGISTER RING
  localparam logic [7:0] RING_NODE = 8'h21;

endpackage
