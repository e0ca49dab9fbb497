package zfp_pkg;

  // multiply-accumulate units per lane
  localparam int LANE_MULTIPLIERS = 3;

  // register file word
  localparam int PART_BITS = 20;
  localparam int ENTRY_BITS = 2 * PART_BITS;
  localparam int SLOT_ENTRIES = 30;
  localparam int ENTRY_ADDR_BITS = 5;
  localparam int ZERO_ENTRY = 31;

  // tone and precoder words
  localparam int ELEMENT_BITS = 12;
  localparam int CHANNEL_BITS = 96;
  localparam int LOADING_BITS = 20;
  localparam int PRECODER_BITS = 384;
  localparam int TONES = 512;
  localparam int LANE_TONE_BITS = 7;

  // program table entries
  localparam int CMAC_ENTRY_BITS = 30;
  localparam int RSQRT_ENTRY_BITS = 14;
  localparam int STORE_ENTRY_BITS = 3;

endpackage
