// Shared sizes and field positions of Begonia-CSC.
package csc_pkg;

  // SIZING
  parameter int JOBS_PER_TILE = 3;
  parameter int TILES = 8;
  parameter int STACK_DEPTH = 3;

  // JOB FIELDS
  parameter int JOB_W = 256;
  parameter int SEG_ADDR_LSB = 0;
  parameter int TAG_LSB = 10;
  parameter int TIME_LSB = 38;
  parameter int ORG_LSB = 50;
  parameter int ROT_LSB = 98;
  parameter int TMIN_LSB = 224;
  parameter int TMAX_LSB = 240;

  // WIDTHS
  parameter int SEG_ADDR_W = 10;
  parameter int TAG_W = 28;
  parameter int TIME_W = 12;
  parameter int ORG_W = 16;
  parameter int ROT_W = 14;
  parameter int T_W = 16;
  parameter int PAD_W = 12;
  parameter int CP_W = 12;
  parameter int RS_W = 16;             // ray-space x, y, z
  parameter int SEG_W = 384;
  parameter int WORD_W = 128;
  parameter int BEAT_W = 192;
  parameter int RESULT_W = 48;

  // RESULT FIELDS
  parameter int RES_TAG_LSB = 0;
  parameter int RES_HIT_BIT = 28;
  parameter int RES_T_LSB = 29;
  parameter int RES_U_LSB = 45;

  // BEAT 0 AND BEAT 3 FIELDS
  parameter int B0_ORG_LSB = 0;
  parameter int B0_ROT_LSB = 48;
  parameter int B0_TIME_LSB = 174;
  parameter int B3_TAG_LSB = 0;
  parameter int B3_TMIN_LSB = 28;
  parameter int B3_TMAX_LSB = 44;
  parameter int B3_PAD_LSB = 60;

  // CREDITS
  parameter int BEAT_CREDITS = 2;
  parameter int RESULT_CREDITS = 4;

  // SCAN
  parameter int TILE_CHAINS = 2;
  parameter int TOP_CHAINS = 2 * TILES + 2;

endpackage
