// Constants shared by the partition units and the top.
package dmsc_part_pkg;

  // DIVIDERS
  // Allowed values are 4 (radix 2), 2 (radix 4) and 1 (one pipelined divider).
  localparam int NUM_DIVIDERS = 4;
  localparam int DIV_LATENCY = (NUM_DIVIDERS == 1) ? 16 : 4 * NUM_DIVIDERS;  // task to quotient, in advances
  localparam int TASK_DEPTH = DIV_LATENCY / 4 + 1;  // tasks held by the coefficient unit

  // LATENCY
  localparam int LATENCY = 16;  // broadcast word to its pixel on px_data, in advances

  // WIDTHS
  localparam int SAMPLE_WIDTH = 16;
  localparam int POSITION_WIDTH = 12;
  localparam int TILE_WIDTH = 9;
  localparam int COEF_WIDTH = 13;  // a, unsigned Q2.11
  localparam int RESIDUAL_WIDTH = 19;  // d, signed
  localparam int SUM_WIDTH = 20;  // S_I and S_G
  localparam int SQUARE_SUM_WIDTH = 36;  // S_IG and S_GG
  localparam int MOMENT_WIDTH = 40;  // N and M
  localparam int LAMBDA_WIDTH = 32;
  localparam int BANK_ADDR_WIDTH = 11;
  localparam int BANK_DATA_WIDTH = 64;

  // BANK ADDRESS
  // Bit 10 is the word kind and bit 9 the low bit of the row phase, bits 8..0 the tile column.
  localparam logic WORD_STATS = 1'b0;
  localparam logic WORD_COEF = 1'b1;

endpackage
