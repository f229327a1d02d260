// Shared sizes of the vertex re-shade scheduler.
package vrs_pkg;

  // TOP
  localparam int NUM_SLICES = 8;
  localparam int NUM_CLUSTERS = 4;
  localparam int SLICE_W = 3;
  localparam int SCAN_CHAINS_SLICE = 4;
  localparam int SCAN_CHAINS_TOP = 36;

  // INDEX PORT
  localparam int LANES_PER_BEAT = 8;
  localparam int INDEX_W = 32;
  localparam int INSTANCE_W = 16;
  localparam int INPUT_DEPTH = 4;

  // TAG BANKS
  localparam int NUM_BANKS = 4;
  localparam int BANK_W = 2;
  localparam int NUM_SETS = 128;
  localparam int SET_W = 7;
  localparam int TAG_W = 23;

  // SLOT BLOCKS
  localparam int NUM_BLOCKS = 16;
  localparam int BLOCK_W = 4;
  localparam int NUM_LANES = 32;
  localparam int LANE_W = 5;
  localparam int SLOT_W = 9;
  localparam int GEN_W = 8;

  // WINDOW AND QUEUES
  localparam int WINDOW = 12;
  localparam int WINDOW_ID_W = 4;
  localparam int EPOCH_W = 2;
  localparam int PRIM_CREDITS = 14;
  localparam int DISP_CREDITS = 8;
  localparam int PRIM_QUEUE_DEPTH = 128;
  localparam int INDEX_QUEUE_DEPTH = 64;
  localparam int TIMEOUT_W = 8;
  localparam int TIMEOUT_DEFAULT = 64;

  // TAG WORD
  localparam int TAG_WORD_W = 64;
  localparam int TAG_LSB = 0;
  localparam int SLOT_LSB = 23;
  localparam int GEN_LSB = 32;

endpackage
