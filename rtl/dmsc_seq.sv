// Input FIFO, frame sequencer and the registered advance.
module dmsc_seq
  import dmsc_pkg::*;
(
  input  logic clk,
  input  logic pipe_clk,
  input  logic rst_n,
  input  logic [15:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic [9:0] frame_width_tiles,
  input  logic [9:0] frame_height_tiles,
  input  logic start_enable,                    // enable of the set a new frame would start on
  input  logic room,
  output logic advance,
  output logic idle,
  output logic [2:0] events,
  output logic [15:0] sample,
  output position_t position
);

  typedef struct packed {
    logic [15:0] data;
    logic first;
    logic last;
  } beat_t;

  beat_t fifo [FIFO_DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_after_pop;
  logic [2:0] count_next;
  beat_t head;
  logic head_first_next;
  logic push;
  logic pop;

  logic in_frame;
  logic flush;                                  // rest of the frame takes zero samples
  logic [11:0] col;
  logic [11:0] row;
  logic [3:0] guide_slot;

  logic [11:0] width;
  logic [11:0] height;
  logic line_end;                               // x = W + G - 1
  logic last_row;                               // y = H + 9
  logic live_col;                               // x < W
  logic input_row;                              // y < H
  logic last_col;                               // x = W - 1
  logic before_last_col;                        // x < W - 1
  logic before_last_row;                        // y < H - 1
  logic frame_end;
  logic sample_position;
  logic start_early;
  logic take;
  logic discard;

  logic in_frame_next;
  logic flush_next;
  logic [11:0] col_next;
  logic [11:0] row_next;
  logic col_next_live;
  logic row_next_input;
  logic needs_sample_next;
  logic advance_next;

  position_t current;

  localparam logic [6:0] START_COMPARES = 7'b0011011;  // at (0, 0)

  // FRAME CONSTANTS
  assign width = {frame_width_tiles, 2'b00};
  assign height = {frame_height_tiles, 2'b00};

  // POSITION
  assign frame_end = line_end && last_row;
  assign sample_position = input_row && live_col;

  // THIS ADVANCE
  assign head = fifo[read_pointer];
  assign start_early = advance && in_frame && sample_position && !flush && head.first;
  assign take = advance && sample_position && !flush && !start_early;
  assign discard = !in_frame && !advance && count != 3'd0 && !head.first;
  assign pop = take || discard;
  assign push = s_axis_tvalid && s_axis_tready;

  assign events[SOF_EARLY] = start_early;
  assign events[EOL_ERR] = take && head.last != last_col;
  assign events[DROPPED] = discard;

  // STATE AFTER THIS CLOCK
  assign in_frame_next = advance ? !frame_end : in_frame;
  assign flush_next = advance ? !frame_end && (flush || start_early) : flush;
  assign col_next = !advance ? col : line_end ? 12'd0 : col + 12'd1;
  assign row_next = !advance ? row : frame_end ? 12'd0 : line_end ? row + 12'd1 : row;
  assign count_after_pop = count - {2'b00, pop};
  assign count_next = count_after_pop + {2'b00, push};
  assign head_first_next = pop ? fifo[read_pointer + 2'd1].first : head.first;

  // NEXT ADVANCE
  // A sample pushed on this clock is not counted, which keeps the input port out of the
  // decision and still gives one advance per clock once a sample waits in the FIFO.
  // The next position is compared through the present one, so the compares do not wait for the increment.
  assign col_next_live = advance ? line_end || before_last_col : live_col;
  assign row_next_input = advance && line_end ? frame_end || before_last_row : input_row;
  assign needs_sample_next = row_next_input && col_next_live && !flush_next;

  always_comb begin
    if (in_frame_next) begin
      advance_next = room && (!needs_sample_next || count_after_pop != 3'd0);
    end else begin
      advance_next = room && count_after_pop != 3'd0 && head_first_next && start_enable;
    end
  end

  // INPUT FIFO
  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= '{data: s_axis_tdata, first: s_axis_tuser, last: s_axis_tlast};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      s_axis_tready <= count_next != 3'(FIFO_DEPTH) && (in_frame_next || start_enable);
    end
  end

  // POSITION COMPARES
  // The compares with the frame size are registered, to keep the frame-size select, which follows
  // in_frame, off the paths to s_axis_tready and the FIFO count. The size on the inputs is the one the
  // next position runs on, since the active set takes the pending one on the clock that starts a frame
  // and holds it to the frame's end. Outside a frame the position is (0, 0), and the register file's
  // lower size limits fix every compare there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {line_end, last_row, live_col, input_row, last_col, before_last_col, before_last_row} <= START_COMPARES;
    end else if (!in_frame_next) begin
      {line_end, last_row, live_col, input_row, last_col, before_last_col, before_last_row} <= START_COMPARES;
    end else begin
      line_end <= col_next == width + 12'(G - 1);
      last_row <= row_next == height + 12'(PAD_ROWS - 1);
      live_col <= col_next < width;
      input_row <= row_next < height;
      last_col <= col_next == width - 12'd1;
      before_last_col <= col_next < width - 12'd1;
      before_last_row <= row_next < height - 12'd1;
    end
  end

  // FRAME STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      flush <= 1'b0;
      col <= '0;
      row <= '0;
      guide_slot <= 4'd10;
      advance <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      flush <= flush_next;
      col <= col_next;
      row <= row_next;
      if (advance && frame_end) begin
        guide_slot <= 4'd10;
      end else if (advance && line_end) begin
        guide_slot <= guide_slot == 4'd11 ? 4'd0 : guide_slot + 4'd1;
      end
      advance <= advance_next;
    end
  end

  assign idle = !in_frame;

  // POSITION FLAGS
  always_comb begin
    current.col = col;
    current.row = row;
    current.last_tile_col = 9'(frame_width_tiles - 10'd1);
    current.last_tile_row = 9'(frame_height_tiles - 10'd1);
    current.guide_slot = guide_slot;
    current.live_col = live_col;
    current.input_row = input_row;
    current.ring_row = row < height + 12'd2;
    current.kernel_row = row >= 12'd2 && row < height + 12'd2;
    current.out_row = row >= 12'(PAD_ROWS) && row < height + 12'(PAD_ROWS);
    current.top_row0 = row == 12'd2;
    current.top_row1 = row == 12'd3;
    current.first_col = col == 12'd0;
    current.second_col = col == 12'd1;
    current.last_col = last_col;
    current.out_first_row = row == 12'(PAD_ROWS);
  end

  // FIRST PIPELINE STAGE
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= current;
    end
  end

  always_ff @(posedge pipe_clk) begin
    sample <= take ? head.data : 16'd0;
  end

endmodule
