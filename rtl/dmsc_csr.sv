// Register file of the register port on reg_clk.
module dmsc_csr
  import dmsc_pkg::*;
(
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic scan_en,
  input  logic csr_req,
  input  logic csr_we,
  input  logic [7:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic csr_ack,
  output logic [31:0] csr_rdata,
  output config_t reg_set,
  output logic apply_request,
  input  logic apply_grant,
  output logic clear_request,
  output logic [2:0] clear_mask,
  input  logic clear_grant,
  input  logic busy,
  input  logic [2:0] status
);

  localparam logic [1:0] GAIN_PAGE = ADDR_GAIN[7:6];

  logic [5:0] word;
  logic gain_word;
  logic access;
  logic done;
  logic write;
  logic [31:0] read_value;
  logic ctrl_clk;
  logic frame_size_clk;
  logic lambda_clk;

  // DECODE
  assign word = csr_addr[7:2];
  assign gain_word = word[5:4] == GAIN_PAGE;
  assign access = csr_req && !csr_ack;
  assign apply_request = access && csr_we && word == ADDR_APPLY[7:2] && csr_wdata[0];
  assign clear_request = access && csr_we && word == ADDR_STATUS[7:2] && csr_wdata[2:0] != 3'd0;
  assign clear_mask = csr_wdata[2:0];

  // APPLY and STATUS writes wait for their transfer to the core
  always_comb begin
    if (apply_request) begin
      done = apply_grant;
    end else if (clear_request) begin
      done = clear_grant;
    end else begin
      done = access;
    end
  end

  // Frame sizes keep whole tiles within the limits
  function automatic logic [9:0] limit_tiles(logic [9:0] tiles, logic [9:0] low);
    if (tiles < low) begin
      return low;
    end
    if (tiles > 10'(MAX_TILES)) begin
      return 10'(MAX_TILES);
    end
    return tiles;
  endfunction

  // REGISTER SET
  // Each register takes a clock gate enabled by its write, so the set needs no hold path. The gates also
  // open in reset, so a simulation that starts in reset loads the defaults on the first edges.
  assign write = access && csr_we;

  dmsc_clock_gate u_ctrl_gate (
    .clk(reg_clk),
    .enable((write && word == ADDR_CTRL[7:2]) || !reg_rst_n),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  dmsc_clock_gate u_frame_size_gate (
    .clk(reg_clk),
    .enable((write && word == ADDR_FRAME_SIZE[7:2]) || !reg_rst_n),
    .test_enable(scan_en),
    .gated_clk(frame_size_clk)
  );

  dmsc_clock_gate u_lambda_gate (
    .clk(reg_clk),
    .enable((write && word == ADDR_LAMBDA[7:2]) || !reg_rst_n),
    .test_enable(scan_en),
    .gated_clk(lambda_clk)
  );

  always_ff @(posedge ctrl_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_set.enable <= CONFIG_DEFAULT.enable;
    end else begin
      reg_set.enable <= csr_wdata[0];
    end
  end

  always_ff @(posedge frame_size_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_set.width_tiles <= CONFIG_DEFAULT.width_tiles;
      reg_set.height_tiles <= CONFIG_DEFAULT.height_tiles;
    end else begin
      reg_set.width_tiles <= limit_tiles(csr_wdata[11:2], 10'(MIN_WIDTH_TILES));
      reg_set.height_tiles <= limit_tiles(csr_wdata[27:18], 10'(MIN_HEIGHT_TILES));
    end
  end

  always_ff @(posedge lambda_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_set.lambda <= CONFIG_DEFAULT.lambda;
    end else begin
      reg_set.lambda <= csr_wdata;
    end
  end

  for (genvar band = 0; band < 16; band++) begin : g_gain
    logic gain_clk;

    dmsc_clock_gate u_gain_gate (
      .clk(reg_clk),
      .enable((write && gain_word && word[3:0] == 4'(band)) || !reg_rst_n),
      .test_enable(scan_en),
      .gated_clk(gain_clk)
    );

    always_ff @(posedge gain_clk or negedge reg_rst_n) begin
      if (!reg_rst_n) begin
        reg_set.gain[band] <= CONFIG_DEFAULT.gain[band];
      end else begin
        reg_set.gain[band] <= csr_wdata[15:0];
      end
    end
  end

  // READ DATA
  always_comb begin
    case (word)
      ADDR_ID[7:2]: read_value = ID_VALUE;
      ADDR_CTRL[7:2]: read_value = {31'd0, reg_set.enable};
      ADDR_FRAME_SIZE[7:2]: read_value = {4'd0, reg_set.height_tiles, 2'b00, 4'd0, reg_set.width_tiles, 2'b00};
      ADDR_LAMBDA[7:2]: read_value = reg_set.lambda;
      ADDR_APPLY[7:2]: read_value = {31'd0, busy};
      ADDR_STATUS[7:2]: read_value = {29'd0, status};
      default: read_value = gain_word ? {16'd0, reg_set.gain[word[3:0]]} : 32'd0;
    endcase
  end

  // ACKNOWLEDGE
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= done;
      csr_rdata <= done && !csr_we ? read_value : 32'd0;
    end
  end

endmodule
