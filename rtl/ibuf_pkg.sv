// -----------------------------------------------------------------------------
// ibuf_pkg.sv
// Shared sizes of Hippocampus-IBUF
// -----------------------------------------------------------------------------
package ibuf_pkg;

  // Datapath
  localparam int PORTS      = 4;
  localparam int WORD_BITS  = 256;
  localparam int BEAT_BITS  = 512;
  localparam int WBYTE_BITS = 5;
  localparam int BBYTE_BITS = 6;
  localparam int SEQ_BITS   = 16;

  // Word entry in the port FIFO: data, start, end, bytes, error
  localparam int ENTRY_BITS = WORD_BITS + 1 + 1 + WBYTE_BITS + 1;

  // Beat control: start, end, bytes, error, seq
  localparam int CTRL_BITS  = 1 + 1 + BBYTE_BITS + 1 + SEQ_BITS;

  // Row in a region: two words, and the control word {seq, half 1, half 0}
  localparam int WORD_CONTROL_BITS = 1 + 1 + 1 + WBYTE_BITS;
  localparam int ROW_CONTROL_BITS  = 2 * WORD_CONTROL_BITS + SEQ_BITS;
  localparam int ROW_BITS          = 2 * WORD_BITS + ROW_CONTROL_BITS;

  // Word control {start, end, error, bytes}, and the mark of an empty half
  localparam int WORD_START = 7;
  localparam int WORD_END   = 6;
  localparam int WORD_ERROR = 5;
  localparam logic [WORD_CONTROL_BITS-1:0] EMPTY_HALF = 8'b1100_0000;

  // Region of one port
  localparam int REGION_DEPTH = 256;
  localparam int ADDR_BITS    = 8;
  localparam int FREE_BITS    = 9;

  // Admission floor, one 1,536-byte frame
  localparam int MAX_FRAME_BEATS = 24;

  // Counters
  localparam int COUNT_BITS = 32;

  // Scan chains
  localparam int PORT_RX_CHAINS   = 8;
  localparam int PORT_CORE_CHAINS = 4;
  localparam int PORT_CHAINS      = PORT_RX_CHAINS + PORT_CORE_CHAINS;
  localparam int TOP_CORE_CHAINS  = 50;
  localparam int TOP_PCLK_CHAINS  = 1;
  localparam int TOP_OWN_CHAINS   = TOP_CORE_CHAINS + TOP_PCLK_CHAINS;
  localparam int SCAN_CHAINS      = TOP_OWN_CHAINS + PORTS * PORT_CHAINS;

endpackage
