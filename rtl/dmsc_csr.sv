// Register file of the register port on reg_clk.
module dmsc_csr
  import dmsc_pkg::*;
(
  input  logic reg_clk,
  input  logic reg_rst_n,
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
  logic [31:0] read_value;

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
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_set <= CONFIG_DEFAULT;
    end else if (access && csr_we) begin
      case (word)
        ADDR_CTRL[7:2]: begin
          reg_set.enable <= csr_wdata[0];
        end
        ADDR_FRAME_SIZE[7:2]: begin
          reg_set.width_tiles <= limit_tiles(csr_wdata[11:2], 10'(MIN_WIDTH_TILES));
          reg_set.height_tiles <= limit_tiles(csr_wdata[27:18], 10'(MIN_HEIGHT_TILES));
        end
        ADDR_LAMBDA[7:2]: begin
          reg_set.lambda <= csr_wdata;
        end
        default: begin
          if (gain_word) begin
            reg_set.gain[word[3:0]] <= csr_wdata[15:0];
          end
        end
      endcase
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
