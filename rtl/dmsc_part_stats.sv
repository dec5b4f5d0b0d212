// Window statistics N and M of the live band, with its Ws reads and writes.
module dmsc_part_stats
  import dmsc_part_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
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
  output logic [23:0]                    product_high,
  output logic [23:0]                    product_low,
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
  logic [31:0] top_q;  // guide and sample of row tau - 2
  logic [31:0] middle_q;  // row tau - 1
  logic [31:0] bottom_q;  // row tau
  logic [2:0][31:0] centre_q;  // middle rows on their way to the residual

  logic [SAMPLE_WIDTH-1:0] cross_sample;
  logic [SAMPLE_WIDTH-1:0] cross_guide;
  logic [SAMPLE_WIDTH-1:0] square_guide;
  logic [23:0] cross_high;
  logic [23:0] cross_low;
  logic [23:0] square_high;
  logic [23:0] square_low;
  logic [31:0] cross_product;
  logic [31:0] square_product;
  logic [33:0] cross_sum;
  logic [33:0] square_sum;
  logic [17:0] column_sample;
  logic [17:0] column_guide;

  logic window2;
  logic first2;
  logic pad2;
  logic [TILE_WIDTH-1:0] column2;
  logic [1:0] band2;
  logic [TILE_WIDTH-1:0] row2;
  logic [17:0] current_sample;
  logic [17:0] current_guide;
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

  logic [9:0] moment_factor;
  logic [29:0] moment_partial;
  logic signed [40:0] moment_first;
  logic signed [40:0] moment_second;
  logic signed [40:0] moment_third;
  logic signed [40:0] moment_subtrahend;
  logic signed [40:0] moment_total;
  logic signed [40:0] moment_q;  // N or M before the high partial product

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_write <= 1'b0;
      live_window <= 1'b0;
    end else if (live) begin
      live_write <= column_in_frame && row_in_frame;
      live_window <= tile >= 11'sd1 && tile <= column_limit + 11'sd1 && window_row;
    end
  end

  always_ff @(posedge clk) begin
    if (live) begin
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
  end

  // WS WRITE
  // The masked write replaces row tau - 2 one slot after its read.
  assign ws_write = phase == 2'd1 && live_write;
  assign ws_write_band = live_band;
  assign ws_write_column = live_column;
  assign ws_write_parity = live_parity;
  assign ws_write_data = {live_guide, live_sample};

  // ROWS OF THE COLUMN
  assign stats_word = live_band[1] ? bank_b_data : bank_a_data;
  assign older = live_parity ? stats_word[63:32] : stats_word[31:0];
  assign middle = live_parity ? stats_word[31:0] : stats_word[63:32];

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      top_q <= live_top ? middle : older;
      middle_q <= middle;
      bottom_q <= live_bottom ? middle : {live_guide, live_sample};
      centre_q[0] <= middle_q;
      centre_q[1] <= centre_q[0];
      centre_q[2] <= centre_q[1];
      column_sample <= 18'(top_q[15:0]) + 18'(middle_q[15:0]) + 18'(bottom_q[15:0]);
      column_guide <= 18'(top_q[31:16]) + 18'(middle_q[31:16]) + 18'(bottom_q[31:16]);
    end
  end

  // PRODUCTS
  // The cross multiplier takes the three rows in slots 0 to 2 and a * G of the residual in slot 3.
  always_comb begin
    case (phase)
      2'd0: begin
        cross_sample = top_q[15:0];
        cross_guide = top_q[31:16];
        square_guide = top_q[31:16];
      end
      2'd1: begin
        cross_sample = middle_q[15:0];
        cross_guide = middle_q[31:16];
        square_guide = middle_q[31:16];
      end
      2'd2: begin
        cross_sample = bottom_q[15:0];
        cross_guide = bottom_q[31:16];
        square_guide = bottom_q[31:16];
      end
      default: begin
        cross_sample = {3'b0, multiply_coef};
        cross_guide = multiply_guide;
        square_guide = bottom_q[31:16];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    cross_high <= 24'(cross_sample[15:8]) * 24'(cross_guide);
    cross_low <= 24'(cross_sample[7:0]) * 24'(cross_guide);
    square_high <= 24'(square_guide[15:8]) * 24'(square_guide);
    square_low <= 24'(square_guide[7:0]) * 24'(square_guide);
  end

  assign product_high = cross_high;
  assign product_low = cross_low;
  assign cross_product = {cross_high, 8'b0} + {8'b0, cross_low};
  assign square_product = {square_high, 8'b0} + {8'b0, square_low};

  // COLUMN SUMS
  always_ff @(posedge clk) begin
    case (phase)
      2'd1: begin
        cross_sum <= 34'(cross_product);
        square_sum <= 34'(square_product);
      end
      2'd2, 2'd3: begin
        cross_sum <= cross_sum + 34'(cross_product);
        square_sum <= square_sum + 34'(square_product);
      end
      default: ;
    endcase
  end

  // WINDOW SUMS
  // Column C repeats column C - 1, and column -1 repeats column 0 through the reload at c = 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window2 <= 1'b0;
      window3 <= 1'b0;
      window4 <= 1'b0;
    end else if (live) begin
      window2 <= live_window;
      window3 <= window2;
      window4 <= window3;
    end
  end

  always_ff @(posedge clk) begin
    if (live) begin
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
  end

  assign current_sample = pad2 ? previous_sample : column_sample;
  assign current_guide = pad2 ? previous_guide : column_guide;
  assign current_cross = pad2 ? previous_cross : cross_sum;
  assign current_square = pad2 ? previous_square : square_sum;

  always_ff @(posedge clk) begin
    if (live) begin
      window_sample <= SUM_WIDTH'(before_sample) + SUM_WIDTH'(previous_sample) + SUM_WIDTH'(current_sample);
      window_guide <= SUM_WIDTH'(before_guide) + SUM_WIDTH'(previous_guide) + SUM_WIDTH'(current_guide);
      window_cross <= SQUARE_SUM_WIDTH'(before_cross) + SQUARE_SUM_WIDTH'(previous_cross) + SQUARE_SUM_WIDTH'(current_cross);
      window_square <= SQUARE_SUM_WIDTH'(before_square) + SQUARE_SUM_WIDTH'(previous_square) + SQUARE_SUM_WIDTH'(current_square);
      previous_sample <= current_sample;
      previous_guide <= current_guide;
      previous_cross <= current_cross;
      previous_square <= current_square;
      before_sample <= first2 ? current_sample : previous_sample;
      before_guide <= first2 ? current_guide : previous_guide;
      before_cross <= first2 ? current_cross : previous_cross;
      before_square <= first2 ? current_square : previous_square;
    end
  end

  // N AND M
  // One 10 x 20 multiplier forms S_I * S_G and S_G * S_G in four halves over the group.
  always_comb begin
    case (phase)
      2'd1: moment_factor = window_sample[9:0];
      2'd2: moment_factor = window_sample[19:10];
      2'd3: moment_factor = window_guide[9:0];
      default: moment_factor = window_guide[19:10];
    endcase
  end

  always_ff @(posedge clk) begin
    moment_partial <= 30'(moment_factor) * 30'(window_guide);
  end

  // One adder forms both moments over the group, N in slots 2 and 3 and M in slots 0 and 1.
  always_comb begin
    case (phase)
      2'd2: begin
        moment_first = $signed({2'b0, window_cross, 3'b0});
        moment_second = $signed({5'b0, window_cross});
        moment_third = '0;
        moment_subtrahend = $signed({11'b0, moment_partial});
      end
      2'd0: begin
        moment_first = $signed({2'b0, window_square, 3'b0});
        moment_second = $signed({5'b0, window_square});
        moment_third = $signed({9'b0, lambda});
        moment_subtrahend = $signed({11'b0, moment_partial});
      end
      default: begin
        moment_first = moment_q;
        moment_second = '0;
        moment_third = '0;
        moment_subtrahend = $signed({1'b0, moment_partial, 10'b0});
      end
    endcase
  end

  assign moment_total = moment_first + moment_second + moment_third - moment_subtrahend;

  always_ff @(posedge clk) begin
    moment_q <= moment_total;
    if (phase == 2'd3) begin
      numerator <= moment_total[MOMENT_WIDTH-1:0];
    end
    if (phase == 2'd1) begin
      denominator <= moment_total[MOMENT_WIDTH-1:0];
    end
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
