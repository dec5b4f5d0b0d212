// Band gain with rounding and saturation.
module dmsc_gain
  import dmsc_pkg::*;
  import dmsc_part_pkg::SAVE_WIDTH;
  import dmsc_part_pkg::save_rows_t;
  import dmsc_part_pkg::save_pair_t;
  import dmsc_part_pkg::carry_save;
(
  input  logic pipe_clk,
  input  logic rst_n,
  input  logic [15:0][15:0] gains,
  input  logic [15:0] sample,
  input  position_t position_in,
  output logic [15:0] gained,
  output position_t position_out
);

  logic [15:0] raw;
  logic [15:0] gain;
  logic [18:0] gain_bits;
  save_rows_t rows;
  save_pair_t product;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [31:0] rounded;
  position_t position_select;
  position_t position_product;

  // BAND SELECT
  always_ff @(posedge pipe_clk) begin
    raw <= sample;
    gain <= gains[{position_in.row[1:0], position_in.col[1:0]}];
  end

  // PRODUCT
  // The gain is recoded into nine radix-4 digits in -2..2, and the rows of digit times the sample leave in
  // carry-save form, modulo 2^32. Each row carries its sign extension as the constant ones of the usual Booth
  // layout, and a negative digit adds its one at the bottom of the next row.
  assign gain_bits = {2'b00, gain, 1'b0};

  always_comb begin
    logic [2:0] bits;
    logic negative;
    logic [16:0] magnitude;
    logic [16:0] term;
    logic previous_negative;
    rows = '0;
    previous_negative = 1'b0;
    for (int digit = 0; digit < 9; digit++) begin
      bits = gain_bits[2*digit +: 3];
      negative = bits[2] && !(bits[1] && bits[0]);
      magnitude = (bits[0] ^ bits[1]) ? {1'b0, raw} : (bits == 3'b011 || bits == 3'b100) ? {raw, 1'b0} : '0;
      term = magnitude ^ {17{negative}};
      if (digit == 0) begin
        rows[digit] = SAVE_WIDTH'({~negative, {2{negative}}, term});
      end else begin
        rows[digit] = SAVE_WIDTH'({1'b1, ~negative, term, 1'b0, previous_negative}) << (2 * digit - 2);
      end
      previous_negative = negative;
    end
  end

  assign product = carry_save(rows, 9);

  always_ff @(posedge pipe_clk) begin
    product_sum <= product[0][31:0];
    product_carry <= product[1][31:0];
  end

  // ROUNDING AND SATURATION
  assign rounded = product_sum + product_carry + 32'd2048;

  always_ff @(posedge pipe_clk) begin
    gained <= rounded[31:28] != 4'd0 ? 16'hFFFF : rounded[27:12];
  end

  // POSITION
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_select <= '0;
      position_product <= '0;
      position_out <= '0;
    end else begin
      position_select <= position_in;
      position_product <= position_select;
      position_out <= position_product;
    end
  end

endmodule
