// The two partition banks and their slot schedule.
module dmsc_part_bank
  import dmsc_part_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [1:0]                        phase,
  input  logic                              frame_start,
  input  logic                              ws_read,
  input  logic [1:0]                        ws_read_band,
  input  logic [TILE_WIDTH-1:0]             ws_read_column,
  input  logic                              ws_write,
  input  logic [1:0]                        ws_write_band,
  input  logic [TILE_WIDTH-1:0]             ws_write_column,
  input  logic                              ws_write_parity,
  input  logic [31:0]                       ws_write_data,
  input  logic                              wc_write,
  input  logic [1:0]                        wc_write_band,
  input  logic [TILE_WIDTH-1:0]             wc_write_column,
  input  logic [TILE_WIDTH-1:0]             wc_write_row,
  input  logic [31:0]                       wc_write_data,
  input  logic                              wc_read,
  input  logic [TILE_WIDTH-1:0]             wc_read_column,
  input  logic [3:0][TILE_WIDTH-1:0]        read_row,
  input  logic [3:0][1:0]                   read_fraction,
  output logic [BANK_DATA_WIDTH-1:0]        bank_a_data,
  output logic [BANK_DATA_WIDTH-1:0]        bank_b_data
);

  logic [1:0] coef_written;
  logic [1:0][BANK_DATA_WIDTH-1:0] bank_data;

  // SLOT SCHEDULE
  // Bank 0 is A, holding Ws of row phases 0 and 1 and Wc of 2 and 3, and bank 1 is B.
  // Slot 0 reads Ws of the live band, slot 1 writes it and writes Wc, slots 2 and 3 read Wc.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic request;
    logic write;
    logic [BANK_ADDR_WIDTH-1:0] address;
    logic [31:0] data;
    logic parity;
    logic coef_here;
    logic request_clk;
    logic request_q;
    logic write_q;
    logic [BANK_ADDR_WIDTH-1:0] address_q;
    logic [31:0] data_q;
    logic parity_q;
    logic [BANK_DATA_WIDTH-1:0] rdata;
    logic [BANK_DATA_WIDTH-1:0] rdata_q;

    always_comb begin
      request = 1'b0;
      write = 1'b0;
      address = '0;
      data = ws_write_data;
      parity = ws_write_parity;
      coef_here = 1'b0;
      case (phase)
        2'd0: begin
          if (ws_read && ws_read_band[1] == bank[0]) begin
            request = 1'b1;
            address = {WORD_STATS, ws_read_band[0], ws_read_column};
          end
        end
        2'd1: begin
          if (ws_write && ws_write_band[1] == bank[0]) begin
            request = 1'b1;
            write = 1'b1;
            address = {WORD_STATS, ws_write_band[0], ws_write_column};
          end else if (wc_write && wc_write_band[1] != bank[0]) begin
            request = 1'b1;
            write = 1'b1;
            address = {WORD_COEF, wc_write_band[0], wc_write_column};
            data = wc_write_data;
            parity = wc_write_row[0];
            coef_here = 1'b1;
          end
        end
        default: begin
          if (wc_read) begin
            request = 1'b1;
            address = {WORD_COEF, phase[0], wc_read_column};
          end
        end
      endcase
    end

    // REQUEST REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_q <= 1'b0;
      end else begin
        request_q <= request;
      end
    end

    dmsc_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (request),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      write_q <= write;
      address_q <= address;
      data_q <= data;
      parity_q <= parity;
    end

    dmsc_sram_2048x64 u_sram (
      .clk     (clk),
      .enable  (request_q),
      .write   (write_q),
      .addr    (address_q),
      .wdata   ({data_q, data_q}),
      .wmask   ({{32{parity_q}}, {32{~parity_q}}}),
      .rdata   (rdata),
      .scan_en (scan_en)
    );

    // OUTPUT REGISTER
    // The read leaves about 1 ns of the cycle, so the macro output goes into this register with no logic between.
    // The macro holds its read data until the next read, so the register loads on every edge.
    always_ff @(posedge clk) begin
      rdata_q <= rdata;
    end

    assign bank_data[bank] = rdata_q;
    assign coef_written[bank] = coef_here;
  end

  assign bank_a_data = bank_data[0];
  assign bank_b_data = bank_data[1];

  // ASSERTION ENABLE
  // Scan leaves every schedule below in an arbitrary state, so the checks are off while test_mode or
  // scan_en is high and stay off until the next reset.
  logic scanned;
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanned <= 1'b0;
    end else if (test_mode || scan_en) begin
      scanned <= 1'b1;
    end
  end

  assign checks_on = !test_mode && !scan_en && !scanned;

  // COEFFICIENT READ CHECK
  // Each band's writes arrive in raster order, so the last write position gives the newest row in every column and parity.
  logic [3:0] band_written;
  logic [3:0][TILE_WIDTH-1:0] band_row;
  logic [3:0][TILE_WIDTH-1:0] band_column;
  logic [1:0][1:0] read_band;
  logic [1:0][TILE_WIDTH-1:0] first_row;

  assign read_band[0] = {1'b1, phase[0]};
  assign read_band[1] = {1'b0, phase[0]};
  assign first_row[0] = read_row[read_band[0]];
  assign first_row[1] = read_row[read_band[1]];

  function automatic logic signed [10:0] newest_row(input logic written, input logic [TILE_WIDTH-1:0] last_row,
                                                    input logic [TILE_WIDTH-1:0] last_column,
                                                    input logic [TILE_WIDTH-1:0] column, input logic parity);
    logic signed [10:0] reached;
    reached = $signed({2'b0, last_row});
    if (column > last_column) begin
      reached = reached - 11'sd1;
    end
    if (reached[0] != parity) begin
      reached = reached - 11'sd1;
    end
    if (!written) begin
      reached = -11'sd1;
    end
    return reached;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_written <= '0;
    end else begin
      if (frame_start) begin
        band_written <= '0;
      end else if (phase == 2'd1 && |coef_written) begin
        band_written[wc_write_band] <= 1'b1;
      end
      if (phase[1] && wc_read && checks_on) begin
        for (int bank = 0; bank < 2; bank++) begin
          assert (newest_row(band_written[read_band[bank]], band_row[read_band[bank]], band_column[read_band[bank]],
                             wc_read_column, first_row[bank][0]) == $signed({2'b0, first_row[bank]}))
            else $error("coefficient read of band %0d column %0d does not find row %0d", read_band[bank], wc_read_column,
                        first_row[bank]);
          if (read_fraction[read_band[bank]] != 2'd0) begin
            assert (newest_row(band_written[read_band[bank]], band_row[read_band[bank]], band_column[read_band[bank]],
                               wc_read_column, ~first_row[bank][0]) == $signed({2'b0, first_row[bank]}) + 11'sd1)
              else $error("coefficient read of band %0d column %0d does not find row %0d", read_band[bank], wc_read_column,
                          first_row[bank] + 1'b1);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd1 && |coef_written) begin
      band_row[wc_write_band] <= wc_write_row;
      band_column[wc_write_band] <= wc_write_column;
    end
  end

endmodule
