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

  logic [4:0][15:0] kernel_rows;                // row y - k in kernel_rows[k]
  logic [15:0] row_minus1;
  logic [15:0] row_minus2;
  logic [15:0] row_minus3;
  logic [15:0] row_minus4;
  logic [15:0] row_current;
  logic [18:0] column_sum;
  logic [5:0][18:0] columns;                    // columns[k] holds the sum of the newest column less k
  logic [18:0] left_outer;
  logic [18:0] left_inner;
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
  always_ff @(posedge pipe_clk) begin
    kernel_rows[0] <= row_current;
    kernel_rows[1] <= row_minus1;
    kernel_rows[2] <= row_minus2;
    kernel_rows[3] <= row_position.top_row0 ? row_minus1 : row_minus3;
    kernel_rows[4] <= row_position.top_row0 ? row_current : row_position.top_row1 ? row_minus2 : row_minus4;
  end

  // COLUMN SUMS
  assign column_sum = 19'(kernel_rows[0]) + 19'(kernel_rows[4])
                    + {2'b00, kernel_rows[1], 1'b0} + {2'b00, kernel_rows[2], 1'b0} + {2'b00, kernel_rows[3], 1'b0};

  // Columns beyond the right edge repeat the column four to the left
  always_ff @(posedge pipe_clk) begin
    columns[0] <= position6.live_col ? column_sum : columns[3];
    for (int k = 1; k < 6; k++) begin
      columns[k] <= columns[k-1];
    end
  end

  // WINDOW SUM
  // The window of column x completes when column x + 3 arrives, which the left edge needs for
  // column -1.
  assign left_outer = select_position.first_col || select_position.second_col ? columns[1] : columns[5];
  assign left_inner = select_position.first_col ? columns[0] : columns[4];
  assign window_sum = 22'(left_outer) + 22'(columns[1]) + 22'd32
                    + {2'b00, left_inner, 1'b0} + {2'b00, columns[3], 1'b0} + {2'b00, columns[2], 1'b0};

  always_ff @(posedge pipe_clk) begin
    guide <= window_sum[21:6];
  end

  // RAW SAMPLE OF THE BROADCAST ROW
  always_ff @(posedge pipe_clk) begin
    raw_delay[0] <= kernel_rows[2];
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
