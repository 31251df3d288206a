// Brachiumo-BF shared constants
package bf_pkg;

  // sizing
  localparam int SLOTS_PER_PART = 4;
  localparam int PARTS = 4;
  localparam int SLOTS = PARTS * SLOTS_PER_PART;
  localparam int SLOT_W = 3;
  localparam int GSLOT_W = 5;

  // stage one
  localparam int CHANNELS = 32;
  localparam int LANES = 8;
  localparam int SAMPLE_W = 12;
  localparam int APOD_W = 8;
  localparam int LINE_W = 10;

  // stage two
  localparam int OFFSETS = 8 * SLOTS_PER_PART;
  localparam int OFFSET_W = 6;
  localparam int PATH_W = 11;
  localparam int REM_W = 12;
  localparam int WEIGHT_W = 8;
  localparam int BAND_W = 10;
  localparam int SETUP_W = 1 + BAND_W + WEIGHT_W + REM_W + PATH_W + LINE_W;
  localparam int PSUM_W = 32;

  // cycles from pt_valid at the partition pins to psum_valid at its pins
  localparam int PSUM_LATENCY = 14;

  // scan chains
  // The partitions' chains keep scan bits 12 to 43, where the chip's first
  // releases connect them, so the top's own chains take bits 0 to 11 and 44 up.
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 14;
  localparam int PART_SCAN_BASE = 12;
  localparam int SCAN_W = TOP_CHAINS + PARTS * PART_CHAINS;

endpackage
