// Shared sizes and encodings of Hearne-CMP.
package cmp_pkg;

  // SIZES
  localparam int CHANNELS       = 8;
  localparam int HAZARD_ENTRIES = 4;   // per bank, 2 to 8
  localparam int SCAN_CHAINS    = 8;   // per partition
  localparam int TOP_CHAINS     = 2;   // the top's own flops

  localparam int ADDR_W   = 40;
  localparam int HALF_W   = 256;
  localparam int LINE_W   = 512;
  localparam int MASK_W   = 32;
  localparam int BEAT_W   = 128;
  localparam int CADDR_W  = 36;        // channel address, 32-byte units
  localparam int BEATS_W  = 3;         // beat count, 1 to 4
  localparam int LINE_IDX_W = 34;      // req_addr[39:6]
  localparam int WORD_W   = 32;        // metadata word index
  localparam int SECTOR_W = 30;        // metadata sector index
  localparam int META_ID_W = 3;        // 8 lookups outstanding
  localparam int RAW_ENTRIES = 32;     // read store of two beats each, power of two
  localparam int RAW_W    = $clog2(RAW_ENTRIES);
  localparam int PTR_W    = 32;        // fallback block pointer
  localparam int MWORD_W  = 64;        // metadata word

  // SIZE TAGS
  localparam logic [1:0] TAG_ZERO     = 2'd0;
  localparam logic [1:0] TAG_BASE     = 2'd1;
  localparam logic [1:0] TAG_PLANE    = 2'd2;
  localparam logic [1:0] TAG_FALLBACK = 2'd3;

  // CHANNEL ADDRESS REGIONS
  localparam logic [1:0] REGION_SLOT     = 2'b00;
  localparam logic [1:0] REGION_FALLBACK = 2'b01;
  localparam logic [1:0] REGION_META     = 2'b10;

  // RING
  localparam int RING_FRAME_BYTES = 6;

  // DATAPATH LATENCIES
  localparam int ENC_LATENCY = 4;      // both encoders, fit_check adds one
  localparam int DEC_LATENCY = 9;

endpackage
