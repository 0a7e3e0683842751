// Portolan-PRA shared constants

package pra_pkg;

  // Book size
  localparam int ROWS = 128;
  localparam int LEVELS = 128;

  // Order bank word
  localparam int BANK_HANDLE_LSB = 0;
  localparam int BANK_QTY_LSB = 16;
  localparam int BANK_LMM_BIT = 32;

  // Row header word
  localparam int HDR_LEVEL_LSB = 0;
  localparam int HDR_LINK_LSB = 7;
  localparam int HDR_LAST_BIT = 14;
  localparam int HDR_MASK_LSB = 15;
  localparam int HDR_SUM_LSB = 23;
  localparam int HDR_SUM_W = 19;

  // Level table word
  localparam int LVL_TOTAL_LSB = 0;
  localparam int LVL_LMM_LSB = 24;
  localparam int LVL_HEAD_LSB = 48;
  localparam int LVL_TAIL_LSB = 55;

  // Profile vector, one entry per profile
  localparam int PROFILES = 16;
  localparam int PROF_W = 47;
  localparam int PROF_TOPEN_BIT = 0;
  localparam int PROF_CAP_LSB = 1;
  localparam int PROF_LMM_LSB = 17;
  localparam int PROF_FIFO_LSB = 24;
  localparam int PROF_MIN_LSB = 31;

  // Status registers, word index above 0x100
  localparam int REG_ADD_NO_ROW = 0;
  localparam int REG_ADD_OVERFLOW = 1;
  localparam int REG_CANCEL_MISS = 2;
  localparam int REG_ADD_ZERO = 3;
  localparam int REG_CONFIG = 4;
  localparam int REG_FREE_ROWS = 5;

  // Profile after a core reset
  localparam int PROF_RESET_FIFO = 100;
  localparam int PROF_RESET_MIN = 1;
  localparam int PROF_PCT_MAX = 100;

endpackage
