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

  // CARRY-SAVE REDUCTION
  // Rows of unsigned partial products are compressed three to two until two remain, whose sum is the total.
  // Callers pad unused rows and high bits with zeros, which synthesis removes.
  localparam int SAVE_ROWS = 16;
  localparam int SAVE_WIDTH = 40;

  typedef logic [SAVE_ROWS-1:0][SAVE_WIDTH-1:0] save_rows_t;
  typedef logic [1:0][SAVE_WIDTH-1:0] save_pair_t;

  function automatic save_pair_t carry_save(input save_rows_t rows, input int count);
    save_rows_t current;
    save_rows_t next;
    int remaining;
    int written;
    current = rows;
    remaining = count;
    while (remaining > 2) begin
      next = '0;
      written = 0;
      for (int row = 0; row + 2 < remaining; row += 3) begin
        next[written] = current[row] ^ current[row+1] ^ current[row+2];
        next[written+1] = ((current[row] & current[row+1]) | (current[row] & current[row+2])
                          | (current[row+1] & current[row+2])) << 1;
        written += 2;
      end
      for (int row = remaining - remaining % 3; row < remaining; row++) begin
        next[written] = current[row];
        written += 1;
      end
      current = next;
      remaining = written;
    end
    return {current[1], current[0]};
  endfunction

endpackage
