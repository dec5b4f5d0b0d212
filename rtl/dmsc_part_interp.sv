// Bilinear interpolation of a and d and the output of four bands on every advance.
module dmsc_part_interp
  import dmsc_part_pkg::*;
(
  input  logic                              clk,
  input  logic [3:0]                        slot_clk,  // clk gated to one slot of each group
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
  localparam int OFFSET_WIDTH = 19;  // (Dd + 8) >> 4
  localparam int TOTAL_WIDTH = 35;  // A * G + 16384 + 32768 * offset, signed
  localparam int DIGITS = 9;  // radix-4 digits of G

  logic signed [10:0] column_limit;
  logic signed [10:0] row_limit;
  logic signed [12:0] out_row;
  logic out_row_valid;
  logic parity_a_q;  // row parity of the bank A word on the next advance
  logic parity_b_q;
  logic [1:0] fraction_a_q;
  logic [1:0] fraction_b_q;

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
  logic [3:0][OFFSET_WIDTH-1:0] offset_q;
  logic [2*DIGITS:0] guide_bits;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [3:0][TOTAL_WIDTH-1:0] total_sum;
  logic [3:0][TOTAL_WIDTH-1:0] total_carry;
  logic [3:0][OFFSET_WIDTH-1:0] delayed_offset;
  logic [3:0][19:0] sum_q;
  logic [3:0][15:0] clamp_q;
  logic [OUTPUT_STAGES:1][63:0] output_q;

  // Weights (4 - f, f) with f in 0..3 are built as a sum of three terms from the top and bottom entries and
  // their doubles, so a term of weight zero is never selected and no stale or unwritten entry reaches a result.
  function automatic logic [COLUMN_WIDTH-1:0] vertical(input logic [BANK_DATA_WIDTH-1:0] word, input logic parity,
                                                       input logic [1:0] fraction);
    logic [COLUMN_A_WIDTH-1:0] a_top;
    logic [COLUMN_A_WIDTH-1:0] a_bottom;
    logic signed [COLUMN_D_WIDTH-1:0] d_top;
    logic signed [COLUMN_D_WIDTH-1:0] d_bottom;
    logic [2:0][COLUMN_A_WIDTH-1:0] a_term;
    logic [2:0][COLUMN_D_WIDTH-1:0] d_term;
    a_top = COLUMN_A_WIDTH'(parity ? word[44:32] : word[12:0]);
    d_top = COLUMN_D_WIDTH'($signed(parity ? word[63:45] : word[31:13]));
    a_bottom = COLUMN_A_WIDTH'(parity ? word[12:0] : word[44:32]);
    d_bottom = COLUMN_D_WIDTH'($signed(parity ? word[31:13] : word[63:45]));
    case (fraction)
      2'd0: begin
        a_term = {COLUMN_A_WIDTH'(0), COLUMN_A_WIDTH'(0), a_top << 2};
        d_term = {COLUMN_D_WIDTH'(0), COLUMN_D_WIDTH'(0), d_top <<< 2};
      end
      2'd1: begin
        a_term = {a_bottom, a_top, a_top << 1};
        d_term = {d_bottom, d_top, d_top <<< 1};
      end
      2'd2: begin
        a_term = {COLUMN_A_WIDTH'(0), a_bottom << 1, a_top << 1};
        d_term = {COLUMN_D_WIDTH'(0), d_bottom <<< 1, d_top <<< 1};
      end
      default: begin
        a_term = {a_bottom, a_bottom << 1, a_top};
        d_term = {d_bottom, d_bottom <<< 1, d_top};
      end
    endcase
    vertical = {d_term[0] + d_term[1] + d_term[2], a_term[0] + a_term[1] + a_term[2]};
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

  // The bank data of the next advance is the slot 2 read after slot 0 and the slot 3 read after slot 1.
  always_ff @(posedge clk) begin
    parity_a_q <= read_row[{1'b1, phase[0]}][0];
    parity_b_q <= read_row[{1'b0, phase[0]}][0];
    fraction_a_q <= read_fraction[{1'b1, phase[0]}];
    fraction_b_q <= read_fraction[{1'b0, phase[0]}];
  end

  // WC READS
  // Group c reads column c of all four bands, slot 2 bands 0 and 2, slot 3 bands 1 and 3.
  assign out_row = row - 13'sd8;
  assign out_row_valid = out_row >= 13'sd0 && out_row[12:2] <= row_limit;
  assign wc_read = phase[1] && tile >= 11'sd0 && tile <= column_limit && out_row_valid;
  assign wc_read_column = tile[8:0];

  // COLUMN VALUES
  // Slot 2 data is held one advance so that all four bands move into the right column together.
  assign column_a = vertical(bank_a_data, parity_a_q, fraction_a_q);
  assign column_b = vertical(bank_b_data, parity_b_q, fraction_b_q);

  always_ff @(posedge slot_clk[1]) begin
    hold_low <= column_b;
    hold_high <= column_a;
  end

  always_ff @(posedge slot_clk[2]) begin
    right_q <= {column_a, hold_high, column_b, hold_low};
    left_q <= right_q;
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
  always_ff @(posedge slot_clk[3]) begin
    for (int band = 0; band < 4; band++) begin
      pair_a_q[band] <= A_WIDTH'(left_q[band][COLUMN_A_WIDTH-1:0]) + A_WIDTH'(right_q[band][COLUMN_A_WIDTH-1:0]);
      pair_d_q[band] <= D_WIDTH'($signed(left_q[band][COLUMN_WIDTH-1:COLUMN_A_WIDTH]))
                      + D_WIDTH'($signed(right_q[band][COLUMN_WIDTH-1:COLUMN_A_WIDTH]));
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
    logic signed [D_WIDTH-1:0] total_d;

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

    assign total_d = first_d + second_d;

    always_ff @(posedge clk) begin
      a_q[band] <= first_a + second_a;
      offset_q[band] <= OFFSET_WIDTH'((total_d + 23'sd8) >>> 4);
    end
  end

  // OUTPUT PRODUCT
  // G is recoded once into nine radix-4 digits in -2..2 for all four bands, and each band reduces its nine rows
  // of digit times A to carry-save form, modulo 2^35. Each row carries its sign extension as the constant ones
  // of the usual Booth layout, and a negative digit adds its one at the bottom of the next row.
  assign guide_bits = {2'b00, guide_pipe[HORIZONTAL_STAGE+1], 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0] bits;
    assign bits = guide_bits[2*digit +: 3];
    assign digit_one[digit] = bits[0] ^ bits[1];
    assign digit_two[digit] = bits == 3'b011 || bits == 3'b100;
    assign digit_negative[digit] = bits[2] && !(bits[1] && bits[0]);
  end

  for (genvar band = 0; band < 4; band++) begin : g_product
    save_rows_t rows;
    save_pair_t total;

    always_comb begin
      logic [A_WIDTH:0] magnitude;
      logic [A_WIDTH:0] term;
      rows = '0;
      for (int digit = 0; digit < DIGITS; digit++) begin
        magnitude = digit_one[digit] ? {1'b0, a_q[band]} : digit_two[digit] ? {a_q[band], 1'b0} : '0;
        term = magnitude ^ {(A_WIDTH + 1){digit_negative[digit]}};
        if (digit == 0) begin
          rows[digit] = SAVE_WIDTH'({~digit_negative[digit], {2{digit_negative[digit]}}, term});
        end else begin
          rows[digit] = SAVE_WIDTH'({1'b1, ~digit_negative[digit], term, 1'b0, digit_negative[digit-1]})
                      << (2 * digit - 2);
        end
      end
    end

    assign total = carry_save(rows, DIGITS);

    always_ff @(posedge clk) begin
      total_sum[band] <= total[0][TOTAL_WIDTH-1:0];
      total_carry[band] <= total[1][TOTAL_WIDTH-1:0];
      delayed_offset[band] <= offset_q[band];
    end
  end

  // OUTPUT
  // The rounding of A * G and the offset above bit 15 join the carry-save pair here, which keeps the
  // product tree shallow.
  always_ff @(posedge clk) begin
    for (int band = 0; band < 4; band++) begin
      sum_q[band] <= 20'((total_sum[band] + total_carry[band]
                          + {delayed_offset[band][OFFSET_WIDTH-1], delayed_offset[band], 15'd16384}) >> 15);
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
