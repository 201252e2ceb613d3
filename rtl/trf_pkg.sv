// Shared sizes and constants of Tolosar-TRF.
package trf_pkg;

  // SIZING
  localparam int COMPARATORS = 18;       // per port, 4 to 18
  localparam int PORTS = 4;
  localparam int RANKS = 4;
  localparam int COMPARE_GROUPS = 2;     // comparators placed together, with their own beat copy and read word

  // SCAN
  localparam int PORT_CHAINS = 4;        // per partition, related clocks
  localparam int TOP_CHAINS = 2;         // top's own related-clock chains
  localparam int SCAN_CHAINS = PORTS * PORT_CHAINS + TOP_CHAINS + 1;   // last one is pclk

  // TRANSACTION FIELDS
  localparam int TXN_BITS = 64;
  localparam int CHANNEL_LSB = 56;
  localparam int CHANNEL_BITS = 8;
  localparam int ADDR_LSB = 32;
  localparam int ADDR_BITS = 24;

  // RECORD FORMAT
  localparam int LEN_BITS = 4;
  localparam int HEADER_BITS = 13;       // length, kind, channel
  localparam int RECORD_MAX_BITS = HEADER_BITS + TXN_BITS;
  localparam logic [3:0] LEN_PAD = 4'hF;

  // BUFFERS
  localparam int WORD_BITS = 128;
  localparam int BUFFER_WORDS = 512;
  localparam int SEGMENT_WORDS = 128;
  localparam int SEGMENT_BITS = SEGMENT_WORDS * WORD_BITS;
  localparam int SEGMENT_CLOSE_BITS = SEGMENT_BITS - RECORD_MAX_BITS;  // close when more bits are used
  localparam int QUEUE_WORDS = 16;
  localparam int MERGE_WORDS = 512;
  localparam int HEADER_DRAIN_WORDS = 4;

  // RANKER LEVELS (queue fill at which ranks below 1, 2, 3 and all ranks are dropped)
  localparam int DROP_LEVEL_1 = 4;
  localparam int DROP_LEVEL_2 = 6;
  localparam int DROP_LEVEL_3 = 8;
  localparam int DROP_LEVEL_ALL = 10;

  // STARTUP
  localparam int STARTUP_PHASE_CHANGES = 4;

  // TIMESTAMP
  localparam int TIMESTAMP_BITS = 48;
  localparam logic [47:0] TIMESTAMP_START = 48'd14;   // counter value after reset, sets the timestamp of the first phase change
  localparam int FIRST_PHASE_TIMESTAMP = 16;

  // TRIGGER
  localparam int TRIGGER_LEVELS = 4;

endpackage
