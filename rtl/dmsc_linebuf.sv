// Raw ring of four rows and guide ring of twelve rows.
module dmsc_linebuf
  import dmsc_pkg::*;
(
  input  logic pipe_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  position_t read_position,              // stage 0
  input  logic [15:0] gained,                   // stage 3
  input  position_t gained_position,            // stage 3
  output logic [3:0][15:0] ring_rows,           // stage 5, ring slot s in ring_rows[s]
  output logic [15:0] incoming,                 // stage 5
  output position_t row_position,               // stage 5
  input  position_t guide_read_position,        // stage 7
  input  position_t guide_select_position,      // stage 10
  input  logic [15:0] guide,                    // stage 11
  input  position_t guide_position,             // stage 11
  output logic [15:0] out_guide                 // stage 11
);

  localparam int RAW_MACROS = 2;
  localparam int GUIDE_MACROS = 6;

  logic even_clk;
  logic odd_clk;
  logic [RAW_MACROS-1:0] raw_enable;
  logic raw_write;
  logic [9:0] raw_addr;
  logic [RAW_MACROS-1:0][63:0] raw_wdata;
  logic [RAW_MACROS-1:0][63:0] raw_rdata;
  logic [RAW_MACROS-1:0][63:0] even_word;       // slots 0 and 2
  logic [RAW_MACROS-1:0][63:0] odd_word;        // slots 1 and 3
  logic [RAW_MACROS-1:0][15:0] even_lane;
  logic [RAW_MACROS-1:0][15:0] even_delay;
  logic [RAW_MACROS-1:0][15:0] odd_lane;
  logic [15:0] incoming_delay;
  position_t lane_position;                     // stage 4

  logic raw_read_row;
  logic raw_write_row;
  logic [1:0] raw_write_slot;

  logic [GUIDE_MACROS-1:0] guide_read_clk;
  logic [GUIDE_MACROS-1:0] guide_enable;
  logic guide_write;
  logic [9:0] guide_addr;
  logic [GUIDE_MACROS-1:0][63:0] guide_wdata;
  logic [GUIDE_MACROS-1:0][63:0] guide_rdata;
  logic [GUIDE_MACROS-1:0][15:0] guide_sample;

  logic guide_read_row;
  logic guide_write_row;
  logic [3:0] guide_read_slot;
  logic [3:0] guide_select_slot;

  // A word holds four 16-bit lanes interleaved, lane l of bit b at word bit 4b + l. The macros'
  // data pins run in bit order along their edge, so each lane select reads four neighbouring pins.
  function automatic logic [63:0] interleave(logic [3:0][15:0] lanes);
    for (int b = 0; b < 16; b++) begin
      for (int l = 0; l < 4; l++) begin
        interleave[4*b + l] = lanes[l][b];
      end
    end
  endfunction

  function automatic logic [15:0] lane_of(logic [63:0] word, logic [1:0] lane);
    for (int b = 0; b < 16; b++) begin
      lane_of[b] = word[4*b + lane];
    end
  endfunction

  // Guide row r - 8 sits four slots ahead of row r in the twelve-row ring
  function automatic logic [3:0] out_slot(logic [3:0] slot);
    return slot >= 4'd8 ? slot - 4'd8 : slot + 4'd4;
  endfunction

  // RAW RING SCHEDULE
  // Per group of four advances each macro reads its even slot, then its odd slot, then takes
  // the write of the incoming word, which replaces the row read two groups earlier.
  assign raw_read_row = read_position.ring_row && read_position.live_col;
  assign raw_write_row = gained_position.input_row && gained_position.live_col;
  assign raw_write_slot = gained_position.row[1:0];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_enable <= '0;
      raw_write <= 1'b0;
      raw_addr <= '0;
    end else begin
      case (read_position.col[1:0])
        2'd0: begin
          raw_enable <= {RAW_MACROS{raw_read_row}};
          raw_write <= 1'b0;
          raw_addr <= {1'b0, read_position.col[10:2]};
        end
        2'd1: begin
          raw_enable <= {RAW_MACROS{raw_read_row}};
          raw_write <= 1'b0;
          raw_addr <= {1'b1, read_position.col[10:2]};
        end
        2'd2: begin
          raw_enable <= raw_write_row ? RAW_MACROS'(1) << raw_write_slot[1] : '0;
          raw_write <= 1'b1;
          raw_addr <= {raw_write_slot[0], gained_position.col[10:2]};
        end
        default: begin
          raw_enable <= '0;
          raw_write <= 1'b0;
        end
      endcase
    end
  end

  // RAW WRITE WORD
  // Each macro has write registers of its own, so that they sit beside its pins and only the
  // 16-bit sample runs out to each row. They load only in the rows that their macro takes. Lanes
  // and words take clock gates enabled by their loads, so they need no hold path.
  for (genvar m = 0; m < RAW_MACROS; m++) begin : g_raw_write
    logic [2:0] lane_clk;
    logic word_clk;
    logic [2:0][15:0] lanes;

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      dmsc_clock_gate u_lane_gate (
        .clk(pipe_clk),
        .enable(gained_position.col[1:0] == 2'(lane) && raw_write_slot[1] == 1'(m)),
        .test_enable(scan_en),
        .gated_clk(lane_clk[lane])
      );

      always_ff @(posedge lane_clk[lane]) begin
        lanes[lane] <= gained;
      end
    end

    dmsc_clock_gate u_word_gate (
      .clk(pipe_clk),
      .enable(read_position.col[1:0] == 2'd2 && raw_write_row && raw_write_slot[1] == 1'(m)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      raw_wdata[m] <= interleave({gained, lanes[2], lanes[1], lanes[0]});
    end
  end

  // RAW MACROS
  dmsc_clock_gate u_even_gate (
    .clk(pipe_clk),
    .enable(read_position.col[1:0] == 2'd2 && raw_read_row),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  dmsc_clock_gate u_odd_gate (
    .clk(pipe_clk),
    .enable(read_position.col[1:0] == 2'd3 && raw_read_row),
    .test_enable(scan_en),
    .gated_clk(odd_clk)
  );

  for (genvar m = 0; m < RAW_MACROS; m++) begin : g_raw
    dmsc_sram_1024x64 u_sram (
      .clk(pipe_clk),
      .enable(raw_enable[m]),
      .write(raw_write),
      .addr(raw_addr),
      .wdata(raw_wdata[m]),
      .wmask('1),
      .rdata(raw_rdata[m]),
      .scan_en(scan_en)
    );

    always_ff @(posedge even_clk) begin
      even_word[m] <= raw_rdata[m];
    end

    always_ff @(posedge odd_clk) begin
      odd_word[m] <= raw_rdata[m];
    end

    // The even word arrives one advance ahead of the odd word, so its lane waits one stage
    always_ff @(posedge pipe_clk) begin
      even_lane[m] <= lane_of(even_word[m], gained_position.col[1:0]);
      even_delay[m] <= even_lane[m];
      odd_lane[m] <= lane_of(odd_word[m], lane_position.col[1:0]);
    end

    assign ring_rows[2*m] = even_delay[m];
    assign ring_rows[2*m+1] = odd_lane[m];
  end

  // INCOMING ROW
  always_ff @(posedge pipe_clk) begin
    incoming_delay <= gained;
    incoming <= incoming_delay;
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_position <= '0;
      row_position <= '0;
    end else begin
      lane_position <= gained_position;
      row_position <= lane_position;
    end
  end

  // ASSERTION ENABLE
  // Scan leaves every schedule below in an arbitrary state, so the checks are off while test_mode or
  // scan_en is high and stay off until the next reset.
  logic scanned;
  logic checks_on;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanned <= 1'b0;
    end else if (test_mode || scan_en) begin
      scanned <= 1'b1;
    end
  end

  assign checks_on = !test_mode && !scan_en && !scanned;

  // RAW RING ORDER CHECK
  logic [RAW_MACROS-1:0][1:0][1:0][8:0] read_history;
  logic [RAW_MACROS-1:0][1:0][1:0] read_history_valid;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_history_valid <= '0;
    end else begin
      for (int m = 0; m < RAW_MACROS; m++) begin
        if (raw_enable[m] && !raw_write) begin
          read_history[m][raw_addr[9]] <= {read_history[m][raw_addr[9]][0], raw_addr[8:0]};
          read_history_valid[m][raw_addr[9]] <= {read_history_valid[m][raw_addr[9]][0], 1'b1};
        end
        if (raw_enable[m] && raw_write) begin
          if (checks_on) begin
            assert ((read_history_valid[m][raw_addr[9]][0] && read_history[m][raw_addr[9]][0] == raw_addr[8:0])
                    || (read_history_valid[m][raw_addr[9]][1] && read_history[m][raw_addr[9]][1] == raw_addr[8:0]))
              else $error("raw ring write to macro %0d address %0d before the read of the row it replaces", m, raw_addr);
          end
          for (int age = 0; age < 2; age++) begin
            if (read_history[m][raw_addr[9]][age] == raw_addr[8:0]) begin
              read_history_valid[m][raw_addr[9]][age] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // GUIDE RING SCHEDULE
  // The read of row r - 8 and the write of row r fall in different macros and in fixed slots
  assign guide_read_slot = out_slot(guide_read_position.guide_slot);
  assign guide_read_row = guide_read_position.out_row && guide_read_position.live_col;
  assign guide_write_row = guide_position.kernel_row && guide_position.live_col;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      guide_enable <= '0;
      guide_write <= 1'b0;
      guide_addr <= '0;
    end else begin
      case (guide_read_position.col[1:0])
        2'd0: begin
          guide_enable <= guide_read_row ? GUIDE_MACROS'(1) << guide_read_slot[3:1] : '0;
          guide_write <= 1'b0;
          guide_addr <= {guide_read_slot[0], guide_read_position.col[10:2]};
        end
        2'd3: begin
          guide_enable <= guide_write_row ? GUIDE_MACROS'(1) << guide_position.guide_slot[3:1] : '0;
          guide_write <= 1'b1;
          guide_addr <= {guide_position.guide_slot[0], guide_position.col[10:2]};
        end
        default: begin
          guide_enable <= '0;
          guide_write <= 1'b0;
        end
      endcase
    end
  end

  // GUIDE WRITE WORD
  // Write registers of each macro's own, as for the raw ring
  for (genvar m = 0; m < GUIDE_MACROS; m++) begin : g_guide_write
    logic [2:0] lane_clk;
    logic word_clk;
    logic [2:0][15:0] lanes;

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      dmsc_clock_gate u_lane_gate (
        .clk(pipe_clk),
        .enable(guide_position.col[1:0] == 2'(lane) && guide_position.guide_slot[3:1] == 3'(m)),
        .test_enable(scan_en),
        .gated_clk(lane_clk[lane])
      );

      always_ff @(posedge lane_clk[lane]) begin
        lanes[lane] <= guide;
      end
    end

    dmsc_clock_gate u_word_gate (
      .clk(pipe_clk),
      .enable(guide_position.col[1:0] == 2'd3 && guide_write_row && guide_position.guide_slot[3:1] == 3'(m)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      guide_wdata[m] <= interleave({guide, lanes[2], lanes[1], lanes[0]});
    end
  end

  // GUIDE MACROS
  for (genvar m = 0; m < GUIDE_MACROS; m++) begin : g_guide
    dmsc_sram_1024x64 u_sram (
      .clk(pipe_clk),
      .enable(guide_enable[m]),
      .write(guide_write),
      .addr(guide_addr),
      .wdata(guide_wdata[m]),
      .wmask('1),
      .rdata(guide_rdata[m]),
      .scan_en(scan_en)
    );

    dmsc_clock_gate u_read_gate (
      .clk(pipe_clk),
      .enable(guide_read_position.col[1:0] == 2'd2 && guide_read_row && guide_read_slot[3:1] == 3'(m)),
      .test_enable(scan_en),
      .gated_clk(guide_read_clk[m])
    );

    // The lane is selected beside each macro, so that 16 bits a macro reach the output select
    dmsc_guide_lane u_lane (
      .read_clk(guide_read_clk[m]),
      .rdata(guide_rdata[m]),
      .lane(guide_select_position.col[1:0]),
      .sample(guide_sample[m])
    );
  end

  // OUTPUT GUIDE SELECT
  assign guide_select_slot = out_slot(guide_select_position.guide_slot);

  always_ff @(posedge pipe_clk) begin
    out_guide <= guide_sample[guide_select_slot[3:1]];
  end

endmodule
