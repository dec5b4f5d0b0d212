// Five by five guide kernel with the frame edge rules.
module dmsc_guide
  import dmsc_pkg::*;
(
  input  logic pipe_clk,
  input  logic rst_n,
  input  logic [3:0][15:0] ring_rows,           // stage 5, ring slot s in ring_rows[s]
  input  logic [15:0] incoming,                 // stage 5
  input  position_t row_position,               // stage 5
  output logic [15:0] guide,                    // stage 11
  output logic [15:0] raw,                      // stage 11, I(r, x)
  output position_t read_position,              // stage 7
  output position_t select_position,            // stage 10
  output position_t position                    // stage 11
);

  logic [15:0] row_minus1;
  logic [15:0] row_minus2;
  logic [15:0] row_minus3;
  logic [15:0] row_minus4;
  logic [15:0] row_current;
  logic [15:0] kernel_row3;                     // row y - 3 or its mirror
  logic [15:0] kernel_row4;                     // row y - 4 or its mirror
  logic [16:0] outer_rows;                      // kernel rows 0 and 4
  logic [16:0] inner_rows;                      // kernel rows 1 and 2
  logic [15:0] lower_row;                       // kernel row 3
  logic [15:0] centre_row;                      // kernel row 2
  logic [18:0] column_sum;
  logic [5:0][18:0] columns;                    // columns[k] holds the sum of the newest column less k
  logic [18:0] left_outer;
  logic [18:0] left_inner;
  logic [21:0] inner_columns;
  logic [21:0] window_sum;
  logic [4:0][15:0] raw_delay;
  position_t position6;
  position_t position8;
  position_t position9;

  // ROW SELECT
  assign row_minus1 = ring_rows[row_position.row[1:0] - 2'd1];
  assign row_minus2 = ring_rows[row_position.row[1:0] - 2'd2];
  assign row_minus3 = ring_rows[row_position.row[1:0] - 2'd3];
  assign row_minus4 = ring_rows[row_position.row[1:0]];

  // Padding rows take the ring slot of the incoming row, which still holds row y - 4
  assign row_current = row_position.input_row ? incoming : row_minus4;

  // Rows above the frame mirror to rows 1 and 2
  assign kernel_row3 = row_position.top_row0 ? row_minus1 : row_minus3;
  assign kernel_row4 = row_position.top_row0 ? row_current : row_position.top_row1 ? row_minus2 : row_minus4;

  // COLUMN SUMS
  // The outer rows and two of the inner rows are paired as they are registered.
  always_ff @(posedge pipe_clk) begin
    outer_rows <= 17'(row_current) + 17'(kernel_row4);
    inner_rows <= 17'(row_minus1) + 17'(row_minus2);
    lower_row <= kernel_row3;
    centre_row <= row_minus2;
  end

  assign column_sum = 19'(outer_rows) + {1'b0, inner_rows, 1'b0} + {2'b00, lower_row, 1'b0};

  // Columns beyond the right edge repeat the column four to the left
  always_ff @(posedge pipe_clk) begin
    columns[0] <= position6.live_col ? column_sum : columns[3];
    for (int k = 1; k < 6; k++) begin
      columns[k] <= columns[k-1];
    end
  end

  // WINDOW SUM
  // The window of column x completes when column x + 3 arrives, which the left edge needs for
  // column -1. The three right columns are summed an advance ahead, from the columns before they shift.
  always_ff @(posedge pipe_clk) begin
    inner_columns <= 22'(columns[0]) + {2'b00, columns[1], 1'b0} + {2'b00, columns[2], 1'b0};
  end

  assign left_outer = select_position.first_col || select_position.second_col ? columns[1] : columns[5];
  assign left_inner = select_position.first_col ? columns[0] : columns[4];
  assign window_sum = 22'(left_outer) + {2'b00, left_inner, 1'b0} + inner_columns + 22'd32;

  always_ff @(posedge pipe_clk) begin
    guide <= window_sum[21:6];
  end

  // RAW SAMPLE OF THE BROADCAST ROW
  always_ff @(posedge pipe_clk) begin
    raw_delay[0] <= centre_row;
    for (int k = 1; k < 5; k++) begin
      raw_delay[k] <= raw_delay[k-1];
    end
  end

  assign raw = raw_delay[4];

  // POSITION
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      position6 <= '0;
      read_position <= '0;
      position8 <= '0;
      position9 <= '0;
      select_position <= '0;
      position <= '0;
    end else begin
      position6 <= row_position;
      read_position <= position6;
      position8 <= read_position;
      position9 <= position8;
      select_position <= position9;
      position <= select_position;
    end
  end

endmodule
