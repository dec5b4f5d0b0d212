// Window statistics N and M of the live band, with its Ws reads and writes.
module dmsc_part_stats
  import dmsc_part_pkg::*;
(
  input  logic                           clk,
  input  logic [3:0]                     slot_clk,  // clk gated to one slot of each group
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [1:0]                     phase,
  input  logic signed [10:0]             tile,
  input  logic signed [12:0]             row,
  input  logic [SAMPLE_WIDTH-1:0]        sample,
  input  logic [SAMPLE_WIDTH-1:0]        guide,
  input  logic [TILE_WIDTH-1:0]          last_col,
  input  logic [TILE_WIDTH-1:0]          last_row,
  input  logic [LAMBDA_WIDTH-1:0]        lambda,
  input  logic [BANK_DATA_WIDTH-1:0]     bank_a_data,
  input  logic [BANK_DATA_WIDTH-1:0]     bank_b_data,
  input  logic [COEF_WIDTH-1:0]          multiply_coef,
  input  logic [SAMPLE_WIDTH-1:0]        multiply_guide,
  output logic                           ws_read,
  output logic [1:0]                     ws_read_band,
  output logic [TILE_WIDTH-1:0]          ws_read_column,
  output logic                           ws_write,
  output logic [1:0]                     ws_write_band,
  output logic [TILE_WIDTH-1:0]          ws_write_column,
  output logic                           ws_write_parity,
  output logic [31:0]                    ws_write_data,
  output logic [31:0]                    product_sum,
  output logic [31:0]                    product_carry,
  output logic                           task_valid,
  output logic [TILE_WIDTH-1:0]          task_column,
  output logic                           task_last,
  output logic [1:0]                     task_band,
  output logic [TILE_WIDTH-1:0]          task_row,
  output logic [SAMPLE_WIDTH-1:0]        task_sample,
  output logic [SAMPLE_WIDTH-1:0]        task_guide,
  output logic signed [MOMENT_WIDTH-1:0] numerator,
  output logic [MOMENT_WIDTH-1:0]        denominator
);

  logic signed [10:0] tile_row;
  logic signed [10:0] column_limit;
  logic signed [10:0] row_limit;
  logic live;
  logic column_in_frame;
  logic row_in_frame;
  logic window_row;

  logic live_write;
  logic live_window;
  logic [SAMPLE_WIDTH-1:0] live_sample;
  logic [SAMPLE_WIDTH-1:0] live_guide;
  logic [TILE_WIDTH-1:0] live_column;
  logic [1:0] live_band;
  logic live_parity;  // row tau's half of the Ws word
  logic [TILE_WIDTH-1:0] live_row;  // window row t = tau - 1
  logic live_first;
  logic live_pad;
  logic live_top;
  logic live_bottom;

  logic [BANK_DATA_WIDTH-1:0] stats_word;
  logic [31:0] older;
  logic [31:0] middle;
  logic [31:0] top;
  logic [31:0] bottom;
  logic [31:0] middle_q;  // guide and sample of row tau - 1
  logic [31:0] bottom_q;  // row tau
  logic [2:0][31:0] centre_q;  // middle rows on their way to the residual
  logic [31:0] operand_q;  // guide and sample of the next column product

  save_rows_t cross_rows;
  save_rows_t square_rows;
  save_pair_t cross_next;
  save_pair_t square_next;
  logic [18:0] sample_bits;
  logic [33:0] cross_sum;
  logic [33:0] cross_carry;
  logic [31:0] square_sum;
  logic [31:0] square_carry;
  logic [33:0] column_cross;
  logic [33:0] column_square;
  logic column_clk;
  logic [17:0] column_sample;
  logic [17:0] column_guide;

  logic window2;
  logic first2;
  logic pad2;
  logic [TILE_WIDTH-1:0] column2;
  logic [1:0] band2;
  logic [TILE_WIDTH-1:0] row2;
  logic [33:0] current_cross;
  logic [33:0] current_square;
  logic [17:0] previous_sample;
  logic [17:0] previous_guide;
  logic [33:0] previous_cross;
  logic [33:0] previous_square;
  logic [17:0] before_sample;
  logic [17:0] before_guide;
  logic [33:0] before_cross;
  logic [33:0] before_square;
  logic [SUM_WIDTH-1:0] window_sample;
  logic [SUM_WIDTH-1:0] window_guide;
  logic [SQUARE_SUM_WIDTH-1:0] window_cross;
  logic [SQUARE_SUM_WIDTH-1:0] window_square;

  logic window3;
  logic pad3;
  logic [TILE_WIDTH-1:0] column3;
  logic [1:0] band3;
  logic [TILE_WIDTH-1:0] row3;
  logic window4;
  logic pad4;
  logic [TILE_WIDTH-1:0] column4;
  logic [1:0] band4;
  logic [TILE_WIDTH-1:0] row4;

  logic [9:0] factor_q;
  logic [12:0] factor_bits;
  save_rows_t window_rows;
  save_pair_t window_next;
  logic [29:0] window_product_sum;
  logic [29:0] window_product_carry;
  logic [29:0] window_product;
  logic [MOMENT_WIDTH-1:0] partial_q;  // one half of S_I * S_G or S_G * S_G in place
  logic signed [40:0] moment_q;
  logic [SQUARE_SUM_WIDTH-1:0] addend_q;
  logic signed [40:0] moment_total;

  // LIVE SAMPLE DECODE
  assign tile_row = row[12:2];
  assign column_limit = $signed({2'b0, last_col});
  assign row_limit = $signed({2'b0, last_row});
  assign live = phase == 2'd0;
  assign column_in_frame = tile >= 11'sd0 && tile <= column_limit;
  assign row_in_frame = tile_row >= 11'sd0 && tile_row <= row_limit;
  assign window_row = tile_row >= 11'sd1 && tile_row <= row_limit + 11'sd1;

  // WS READ
  assign ws_read = live && column_in_frame && window_row;
  assign ws_read_band = row[1:0];
  assign ws_read_column = tile[8:0];

  // LIVE REGISTERS
  always_ff @(posedge slot_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      live_write <= 1'b0;
      live_window <= 1'b0;
    end else begin
      live_write <= column_in_frame && row_in_frame;
      live_window <= tile >= 11'sd1 && tile <= column_limit + 11'sd1 && window_row;
    end
  end

  always_ff @(posedge slot_clk[0]) begin
    live_sample <= sample;
    live_guide <= guide;
    live_column <= tile[8:0];
    live_band <= row[1:0];
    live_parity <= tile_row[0];
    live_row <= tile_row[8:0] - 9'd1;
    live_first <= tile == 11'sd0;
    live_pad <= tile == column_limit + 11'sd1;
    live_top <= tile_row == 11'sd1;
    live_bottom <= tile_row == row_limit + 11'sd1;
  end

  // WS WRITE
  // The masked write replaces row tau - 2 one slot after its read.
  assign ws_write = phase == 2'd1 && live_write;
  assign ws_write_band = live_band;
  assign ws_write_column = live_column;
  assign ws_write_parity = live_parity;
  assign ws_write_data = {live_guide, live_sample};

  // ROWS OF THE COLUMN
  // The Ws word arrives in slot 3 of the live sample's group.
  assign stats_word = live_band[1] ? bank_b_data : bank_a_data;
  assign older = live_parity ? stats_word[63:32] : stats_word[31:0];
  assign middle = live_parity ? stats_word[31:0] : stats_word[63:32];
  assign top = live_top ? middle : older;
  assign bottom = live_bottom ? middle : {live_guide, live_sample};

  always_ff @(posedge slot_clk[3]) begin
    middle_q <= middle;
    bottom_q <= bottom;
    centre_q[0] <= middle_q;
    centre_q[1] <= centre_q[0];
    centre_q[2] <= centre_q[1];
  end

  // PRODUCT OPERANDS
  // The multipliers take the top row in slot 0, the middle row in slot 1, the bottom row in slot 2
  // and a * G of the residual in slot 3.
  always_ff @(posedge clk) begin
    case (phase)
      2'd3: operand_q <= top;
      2'd0: operand_q <= middle_q;
      2'd1: operand_q <= bottom_q;
      default: operand_q <= {multiply_guide, 3'b0, multiply_coef};
    endcase
  end

  // COLUMN PRODUCTS
  // I * G and G * G leave in carry-save form, and the column sums resolve them. I is recoded into nine
  // radix-4 digits in -2..2, whose rows wrap modulo 2^34 like the column sums.
  assign sample_bits = {2'b00, operand_q[15:0], 1'b0};

  always_comb begin
    logic [2:0] bits;
    logic negative;
    logic [SAMPLE_WIDTH:0] magnitude;
    logic [SAMPLE_WIDTH:0] term;
    logic previous_negative;
    cross_rows = '0;
    square_rows = '0;
    previous_negative = 1'b0;
    for (int digit = 0; digit < 9; digit++) begin
      bits = sample_bits[2*digit +: 3];
      negative = bits[2] && !(bits[1] && bits[0]);
      magnitude = (bits[0] ^ bits[1]) ? {1'b0, operand_q[31:16]}
                : (bits == 3'b011 || bits == 3'b100) ? {operand_q[31:16], 1'b0} : '0;
      term = magnitude ^ {(SAMPLE_WIDTH + 1){negative}};
      if (digit == 0) begin
        cross_rows[digit] = SAVE_WIDTH'({~negative, negative, negative, term});
      end else begin
        cross_rows[digit] = SAVE_WIDTH'({1'b1, ~negative, term, 1'b0, previous_negative}) << (2 * digit - 2);
      end
      previous_negative = negative;
    end
    for (int bit_index = 0; bit_index < SAMPLE_WIDTH; bit_index++) begin
      if (operand_q[16 + bit_index]) begin
        square_rows[bit_index] = (SAVE_WIDTH'(operand_q[31:16] >> (bit_index + 1)) << (2 * bit_index + 2))
                               | (SAVE_WIDTH'(1) << (2 * bit_index));
      end
    end
  end

  assign cross_next = carry_save(cross_rows, 9);
  assign square_next = carry_save(square_rows, SAMPLE_WIDTH);

  always_ff @(posedge clk) begin
    cross_sum <= cross_next[0][33:0];
    cross_carry <= cross_next[1][33:0];
    square_sum <= square_next[0][31:0];
    square_carry <= square_next[1][31:0];
  end

  assign product_sum = cross_sum[31:0];
  assign product_carry = cross_carry[31:0];

  // COLUMN SUMS
  // The product sums gather a column in slots 1 to 3, hold it for the window in slot 0 of the next group and
  // clear at its end.
  always_ff @(posedge clk) begin
    column_cross <= phase == 2'd0 ? 34'd0 : column_cross + cross_sum + cross_carry;
    column_square <= phase == 2'd0 ? 34'd0 : column_square + 34'(square_sum) + 34'(square_carry);
  end

  // The sample and guide sums skip the padding column C, so they still hold column C - 1 for its window.
  dmsc_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (live && !live_pad),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_sample <= 18'(operand_q[15:0]) + 18'(middle_q[15:0]) + 18'(bottom_q[15:0]);
    column_guide <= 18'(operand_q[31:16]) + 18'(middle_q[31:16]) + 18'(bottom_q[31:16]);
  end

  // WINDOW FLAGS
  always_ff @(posedge slot_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      window2 <= 1'b0;
      window3 <= 1'b0;
      window4 <= 1'b0;
    end else begin
      window2 <= live_window;
      window3 <= window2;
      window4 <= window3;
    end
  end

  always_ff @(posedge slot_clk[0]) begin
    first2 <= live_first;
    pad2 <= live_pad;
    column2 <= live_column;
    band2 <= live_band;
    row2 <= live_row;
    pad3 <= pad2;
    column3 <= column2;
    band3 <= band2;
    row3 <= row2;
    pad4 <= pad3;
    column4 <= column3;
    band4 <= band3;
    row4 <= row3;
  end

  // WINDOW SUMS
  // Column C repeats column C - 1, and column -1 repeats column 0 through the reload at c = 0.
  // S_I and S_G are ready in slots 2 and 3, a group before S_IG and S_GG, so their products can start early.
  assign current_cross = pad2 ? previous_cross : column_cross;
  assign current_square = pad2 ? previous_square : column_square;

  always_ff @(posedge slot_clk[2]) begin
    window_sample <= SUM_WIDTH'(before_sample) + SUM_WIDTH'(previous_sample) + SUM_WIDTH'(column_sample);
    previous_sample <= column_sample;
    before_sample <= first2 ? column_sample : previous_sample;
  end

  always_ff @(posedge slot_clk[3]) begin
    window_guide <= SUM_WIDTH'(before_guide) + SUM_WIDTH'(previous_guide) + SUM_WIDTH'(column_guide);
    previous_guide <= column_guide;
    before_guide <= first2 ? column_guide : previous_guide;
  end

  always_ff @(posedge slot_clk[0]) begin
    window_cross <= SQUARE_SUM_WIDTH'(before_cross) + SQUARE_SUM_WIDTH'(previous_cross) + SQUARE_SUM_WIDTH'(current_cross);
    window_square <= SQUARE_SUM_WIDTH'(before_square) + SQUARE_SUM_WIDTH'(previous_square) + SQUARE_SUM_WIDTH'(current_square);
    previous_cross <= current_cross;
    previous_square <= current_square;
    before_cross <= first2 ? current_cross : previous_cross;
    before_square <= first2 ? current_square : previous_square;
  end

  // WINDOW PRODUCTS
  // One 10 x 20 multiplier forms S_I * S_G and S_G * S_G in four halves over the next group, while S_G holds.
  always_ff @(posedge clk) begin
    case (phase)
      2'd3: factor_q <= window_sample[9:0];
      2'd0: factor_q <= window_sample[19:10];
      2'd1: factor_q <= window_guide[9:0];
      default: factor_q <= window_guide[19:10];
    endcase
  end

  // The ten factor bits are recoded into six radix-4 digits, whose rows wrap modulo 2^30 like the product.
  assign factor_bits = {2'b00, factor_q, 1'b0};

  always_comb begin
    logic [2:0] bits;
    logic negative;
    logic [SUM_WIDTH:0] magnitude;
    logic [SUM_WIDTH:0] term;
    logic previous_negative;
    window_rows = '0;
    previous_negative = 1'b0;
    for (int digit = 0; digit < 6; digit++) begin
      bits = factor_bits[2*digit +: 3];
      negative = bits[2] && !(bits[1] && bits[0]);
      magnitude = (bits[0] ^ bits[1]) ? {1'b0, window_guide}
                : (bits == 3'b011 || bits == 3'b100) ? {window_guide, 1'b0} : '0;
      term = magnitude ^ {(SUM_WIDTH + 1){negative}};
      if (digit == 0) begin
        window_rows[digit] = SAVE_WIDTH'({~negative, {2{negative}}, term});
      end else begin
        window_rows[digit] = SAVE_WIDTH'({1'b1, ~negative, term, 1'b0, previous_negative}) << (2 * digit - 2);
      end
      previous_negative = negative;
    end
  end

  assign window_next = carry_save(window_rows, 6);

  always_ff @(posedge clk) begin
    window_product_sum <= window_next[0][29:0];
    window_product_carry <= window_next[1][29:0];
  end

  // High halves leave the carry-save stage in slots 2 and 0 and take their place above bit 10.
  assign window_product = window_product_sum + window_product_carry;

  always_ff @(posedge clk) begin
    partial_q <= phase[0] ? MOMENT_WIDTH'(window_product) : {window_product, 10'b0};
  end

  // N AND M
  // One adder takes 9 S_IG - S_I * S_G in slots 2 and 3 and 9 S_GG + lambda - S_G * S_G in slots 0 and 1.
  // Each step's first operands are loaded in the slot before it.
  always_ff @(posedge clk) begin
    case (phase)
      2'd1: begin
        moment_q <= $signed({2'b0, window_cross, 3'b0});
        addend_q <= window_cross;
      end
      2'd3: begin
        moment_q <= $signed({2'b0, window_square, 3'b0});
        addend_q <= window_square;
      end
      2'd2: begin
        moment_q <= moment_total;
        addend_q <= '0;
      end
      default: begin
        moment_q <= moment_total;
        addend_q <= SQUARE_SUM_WIDTH'(lambda);
      end
    endcase
  end

  assign moment_total = moment_q + $signed({5'b0, addend_q}) - $signed({1'b0, partial_q});

  always_ff @(posedge slot_clk[3]) begin
    numerator <= moment_total[MOMENT_WIDTH-1:0];
  end

  always_ff @(posedge slot_clk[1]) begin
    denominator <= moment_total[MOMENT_WIDTH-1:0];
  end

  // DIVIDE TASK
  assign task_valid = phase == 2'd2 && window4;
  assign task_column = column4 - 9'd1;
  assign task_last = pad4;
  assign task_band = band4;
  assign task_row = row4;
  assign task_sample = centre_q[2][15:0];
  assign task_guide = centre_q[2][31:16];

endmodule
