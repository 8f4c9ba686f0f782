package dint_pkg;

  // llr and word geometry
  localparam int LLR_BITS = 6;
  localparam int LANES = 8;
  localparam int COLUMNS = 8;
  localparam int WORD_LLRS = 10;
  localparam int WORD_BITS = WORD_LLRS * LLR_BITS;
  localparam int WORD_INDEX_BITS = 13;
  localparam int POS_BITS = WORD_INDEX_BITS + 4;

  // banks and rows
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS = 11;
  localparam int SRAM_BITS = 64;
  localparam int QUEUE_DEPTH = 4;

  // formats and tables
  localparam int PROFILES = 4;
  localparam int PROFILE_BITS = 2;
  localparam int TAG_BITS = 7;
  localparam int GROUP_BITS = 8;
  localparam int GROUPS_LONG = 180;
  localparam int GROUPS_SHORT = 45;

  // east beats
  localparam int BEAT_WORDS = 4;
  localparam int BEAT_BITS = BEAT_WORDS * WORD_BITS;
  localparam int OUTPUT_FIFO_DEPTH = 4;

endpackage
