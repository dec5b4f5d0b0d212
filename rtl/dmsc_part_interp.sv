// Bilinear interpolation of a and d and the output of four bands on every advance.
module dmsc_part_interp
  import dmsc_part_pkg::*;
(
  input  logic                              clk,
  input  logic [1:0]                        phase,
  input  logic signed [10:0]                tile,
  input  logic signed [12:0]                row,
  input  logic [SAMPLE_WIDTH-1:0]           out_guide,
  input  logic [TILE_WIDTH-1:0]             last_col,
  input  logic [TILE_WIDTH-1:0]             last_row,
  input  logic [BANK_DATA_WIDTH-1:0]        bank_a_data,
  input  logic [BANK_DATA_WIDTH-1:0]        bank_b_data,
  output logic                              wc_read,
  output logic [TILE_WIDTH-1:0]             wc_read_column,
  output logic [3:0][TILE_WIDTH-1:0]        read_row,
  output logic [3:0][1:0]                   read_fraction,
  output logic [63:0]                       px_data
);

  localparam int HORIZONTAL_STAGE = 11;  // input register to the horizontal weighting, in advances
  localparam int OUTPUT_STAGES = LATENCY - HORIZONTAL_STAGE - 4;  // clamp to px_data
  localparam int COLUMN_A_WIDTH = 15;
  localparam int COLUMN_D_WIDTH = 21;
  localparam int COLUMN_WIDTH = COLUMN_A_WIDTH + COLUMN_D_WIDTH;
  localparam int A_WIDTH = 17;
  localparam int D_WIDTH = 23;

  logic signed [10:0] column_limit;
  logic signed [10:0] row_limit;
  logic signed [12:0] out_row;
  logic out_row_valid;
  logic [3:0] parity_q;
  logic [3:0][1:0] fraction_q;

  logic second_read;
  logic [COLUMN_WIDTH-1:0] column_a;
  logic [COLUMN_WIDTH-1:0] column_b;
  logic [COLUMN_WIDTH-1:0] hold_low;  // band 0
  logic [COLUMN_WIDTH-1:0] hold_high;  // band 2
  logic [3:0][COLUMN_WIDTH-1:0] right_q;
  logic [3:0][COLUMN_WIDTH-1:0] left_q;

  logic [2:0] right_weight;
  logic [HORIZONTAL_STAGE:1][2:0] weight_pipe;
  logic [HORIZONTAL_STAGE+1:1][SAMPLE_WIDTH-1:0] guide_pipe;
  logic [2:0] weight_right;
  logic [3:0][A_WIDTH-1:0] pair_a_q;
  logic [3:0][D_WIDTH-1:0] pair_d_q;

  logic [3:0][A_WIDTH-1:0] a_q;
  logic [3:0][D_WIDTH-1:0] d_q;
  logic [3:0][24:0] high_q;
  logic [3:0][23:0] low_q;
  logic [3:0][18:0] residual_q;
  logic [3:0][19:0] sum_q;
  logic [3:0][15:0] clamp_q;
  logic [OUTPUT_STAGES:1][63:0] output_q;

  // Weights (4 - f, f) with f in 0..4 are built as a sum of two terms from 2 * first, 2 * second and their
  // pair sum, so a term of weight zero is never selected and no stale or unwritten entry reaches a result.
  function automatic logic [COLUMN_WIDTH-1:0] vertical(input logic [BANK_DATA_WIDTH-1:0] word, input logic parity,
                                                       input logic [1:0] fraction);
    logic [COEF_WIDTH-1:0] a_top;
    logic [COEF_WIDTH-1:0] a_bottom;
    logic signed [RESIDUAL_WIDTH-1:0] d_top;
    logic signed [RESIDUAL_WIDTH-1:0] d_bottom;
    logic [COLUMN_A_WIDTH-1:0] a_pair;
    logic [COLUMN_A_WIDTH-1:0] a_first;
    logic [COLUMN_A_WIDTH-1:0] a_second;
    logic signed [COLUMN_D_WIDTH-1:0] d_pair;
    logic signed [COLUMN_D_WIDTH-1:0] d_first;
    logic signed [COLUMN_D_WIDTH-1:0] d_second;
    a_top = parity ? word[44:32] : word[12:0];
    d_top = parity ? word[63:45] : word[31:13];
    a_bottom = parity ? word[12:0] : word[44:32];
    d_bottom = parity ? word[31:13] : word[63:45];
    a_pair = COLUMN_A_WIDTH'(a_top) + COLUMN_A_WIDTH'(a_bottom);
    d_pair = COLUMN_D_WIDTH'(d_top) + COLUMN_D_WIDTH'(d_bottom);
    case (fraction)
      2'd0: begin
        a_first = COLUMN_A_WIDTH'({a_top, 1'b0});
        a_second = COLUMN_A_WIDTH'({a_top, 1'b0});
        d_first = COLUMN_D_WIDTH'(d_top) <<< 1;
        d_second = COLUMN_D_WIDTH'(d_top) <<< 1;
      end
      2'd1: begin
        a_first = COLUMN_A_WIDTH'({a_top, 1'b0});
        a_second = a_pair;
        d_first = COLUMN_D_WIDTH'(d_top) <<< 1;
        d_second = d_pair;
      end
      2'd2: begin
        a_first = a_pair;
        a_second = a_pair;
        d_first = d_pair;
        d_second = d_pair;
      end
      default: begin
        a_first = COLUMN_A_WIDTH'({a_bottom, 1'b0});
        a_second = a_pair;
        d_first = COLUMN_D_WIDTH'(d_bottom) <<< 1;
        d_second = d_pair;
      end
    endcase
    vertical = {d_first + d_second, a_first + a_second};
  endfunction

  // ROW WEIGHTS
  assign column_limit = $signed({2'b0, last_col});
  assign row_limit = $signed({2'b0, last_row});

  for (genvar band = 0; band < 4; band++) begin : g_row
    logic signed [12:0] band_offset;
    logic signed [10:0] band_tile;
    logic above;
    logic below;
    assign band_offset = row - 13'sd8 - 13'(band);
    assign band_tile = band_offset[12:2];
    assign above = band_offset < 13'sd0;
    assign below = band_tile >= row_limit;
    assign read_row[band] = above ? '0 : below ? last_row : band_tile[8:0];
    assign read_fraction[band] = (above || below) ? 2'd0 : band_offset[1:0];
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < 4; band++) begin
      parity_q[band] <= read_row[band][0];
      fraction_q[band] <= read_fraction[band];
    end
  end

  // WC READS
  // Group c reads column c of all four bands, slot 2 bands 0 and 2, slot 3 bands 1 and 3.
  assign out_row = row - 13'sd8;
  assign out_row_valid = out_row >= 13'sd0 && out_row[12:2] <= row_limit;
  assign wc_read = phase[1] && tile >= 11'sd0 && tile <= column_limit && out_row_valid;
  assign wc_read_column = tile[8:0];

  // COLUMN VALUES
  // Slot 2 data is held one advance so that all four bands move into the right column together.
  assign second_read = phase == 2'd2;
  assign column_a = vertical(bank_a_data, parity_q[{1'b1, second_read}], fraction_q[{1'b1, second_read}]);
  assign column_b = vertical(bank_b_data, parity_q[{1'b0, second_read}], fraction_q[{1'b0, second_read}]);

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      hold_low <= column_b;
      hold_high <= column_a;
    end
    if (phase == 2'd2) begin
      right_q <= {column_a, hold_high, column_b, hold_low};
      left_q <= right_q;
    end
  end

  // PIXEL WEIGHTS
  // Pixels before the first site take column 0 alone, and pixels from the last site on take column C - 1 alone.
  assign right_weight = tile < 11'sd0 ? 3'd4 : tile < column_limit ? {1'b0, phase} : 3'd0;

  always_ff @(posedge clk) begin
    weight_pipe <= {weight_pipe[HORIZONTAL_STAGE-1:1], right_weight};
    guide_pipe <= {guide_pipe[HORIZONTAL_STAGE:1], out_guide};
  end

  assign weight_right = weight_pipe[HORIZONTAL_STAGE];

  // HORIZONTAL WEIGHTING
  // The pair sum of the two columns is formed once a group, in time for the second pixel.
  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      for (int band = 0; band < 4; band++) begin
        pair_a_q[band] <= A_WIDTH'(left_q[band][COLUMN_A_WIDTH-1:0]) + A_WIDTH'(right_q[band][COLUMN_A_WIDTH-1:0]);
        pair_d_q[band] <= D_WIDTH'($signed(left_q[band][COLUMN_WIDTH-1:COLUMN_A_WIDTH]))
                        + D_WIDTH'($signed(right_q[band][COLUMN_WIDTH-1:COLUMN_A_WIDTH]));
      end
    end
  end

  for (genvar band = 0; band < 4; band++) begin : g_horizontal
    logic [A_WIDTH-1:0] left_a;
    logic [A_WIDTH-1:0] right_a;
    logic [D_WIDTH-1:0] left_d;
    logic [D_WIDTH-1:0] right_d;
    logic [A_WIDTH-1:0] first_a;
    logic [A_WIDTH-1:0] second_a;
    logic [D_WIDTH-1:0] first_d;
    logic [D_WIDTH-1:0] second_d;

    assign left_a = A_WIDTH'({left_q[band][COLUMN_A_WIDTH-1:0], 1'b0});
    assign right_a = A_WIDTH'({right_q[band][COLUMN_A_WIDTH-1:0], 1'b0});
    assign left_d = D_WIDTH'($signed({left_q[band][COLUMN_WIDTH-1:COLUMN_A_WIDTH], 1'b0}));
    assign right_d = D_WIDTH'($signed({right_q[band][COLUMN_WIDTH-1:COLUMN_A_WIDTH], 1'b0}));

    always_comb begin
      case (weight_right)
        3'd0: begin
          first_a = left_a;
          second_a = left_a;
          first_d = left_d;
          second_d = left_d;
        end
        3'd1: begin
          first_a = left_a;
          second_a = pair_a_q[band];
          first_d = left_d;
          second_d = pair_d_q[band];
        end
        3'd2: begin
          first_a = pair_a_q[band];
          second_a = pair_a_q[band];
          first_d = pair_d_q[band];
          second_d = pair_d_q[band];
        end
        3'd3: begin
          first_a = right_a;
          second_a = pair_a_q[band];
          first_d = right_d;
          second_d = pair_d_q[band];
        end
        default: begin
          first_a = right_a;
          second_a = right_a;
          first_d = right_d;
          second_d = right_d;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      a_q[band] <= first_a + second_a;
      d_q[band] <= first_d + second_d;
    end
  end

  // OUTPUT
  // A * G is split into two partial products, and the rounded residual joins their sum above bit 15.
  always_ff @(posedge clk) begin
    for (int band = 0; band < 4; band++) begin
      high_q[band] <= 25'(a_q[band][16:8]) * 25'(guide_pipe[HORIZONTAL_STAGE+1]);
      low_q[band] <= 24'(a_q[band][7:0]) * 24'(guide_pipe[HORIZONTAL_STAGE+1]);
      residual_q[band] <= 19'(($signed(d_q[band]) + 23'sd8) >>> 4);
    end
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < 4; band++) begin
      sum_q[band] <= 20'(($signed({2'b0, high_q[band], 8'b0}) + $signed({11'b0, low_q[band]}) + 35'sd16384
                          + $signed({residual_q[band], 15'b0})) >>> 15);
    end
  end

  always_ff @(posedge clk) begin
    for (int band = 0; band < 4; band++) begin
      if (sum_q[band][19]) begin
        clamp_q[band] <= '0;
      end else if (|sum_q[band][18:16]) begin
        clamp_q[band] <= '1;
      end else begin
        clamp_q[band] <= sum_q[band][15:0];
      end
    end
    output_q[1] <= clamp_q;
    for (int stage = 2; stage <= OUTPUT_STAGES; stage++) begin
      output_q[stage] <= output_q[stage-1];
    end
  end

  assign px_data = output_q[OUTPUT_STAGES];

endmodule
