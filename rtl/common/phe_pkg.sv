// Luanda-PHE widths and constants
package phe_pkg;

  // addresses and flits
  localparam int LINE_ADDR_W = 46;
  localparam int REQUESTER_W = 10;
  localparam int STREAM_W    = 8;
  localparam int FLIT_W      = 64;
  localparam int DMD_ID_W    = 8;
  localparam int LANES       = 8;
  localparam int LANE_W      = 3;

  // slices and tags
  localparam int SLICES      = 8;
  localparam int SLICE_W     = 3;
  localparam int ENTRY_W     = 6;
  localparam int TAG_W       = SLICE_W + ENTRY_W;
  localparam int DIR_W       = 2;

  // data
  localparam int LINE_W      = 512;
  localparam int BEAT_W      = 256;

  // configuration
  localparam int TIMEOUT_W   = 8;
  localparam int TICK_CYCLES = 16;
  localparam int MC_CREDITS  = 16;

  // scan chains
  localparam int SLICE_CHAINS    = 4;
  localparam int TOP_MCLK_CHAINS = 8;
  localparam int TOP_RCLK_CHAINS = 1;
  localparam int CHAINS          = SLICES * SLICE_CHAINS + TOP_MCLK_CHAINS + TOP_RCLK_CHAINS;

  // slice event bits, counted by the register block
  localparam int EV_HINT_REPEAT  = 0;
  localparam int EV_HINT_LIVE    = 1;
  localparam int EV_ALLOC        = 2;
  localparam int EV_ALLOC_FULL   = 3;
  localparam int EV_WBUF_DROP    = 4;
  localparam int EV_RD_DROP      = 5;
  localparam int EV_DMD_HIT      = 6;
  localparam int EV_DMD_MISS     = 7;
  localparam int EV_SNP_DROP     = 8;
  localparam int EV_TIMEOUT      = 9;
  localparam int EV_STALE        = 10;
  localparam int EV_RD_ERR       = 11;
  localparam int EVENTS          = 12;

endpackage
