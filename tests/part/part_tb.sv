`timescale 1ns / 1ps

module part_tb;
  import dmsc_part_pkg::*;

  localparam int GAP = 64;
  localparam int PAD_ROWS = 10;
  localparam int MAX_REPORTS = 20;

  typedef struct packed {
    logic valid;
    logic [15:0] frame;
    logic [11:0] row;
    logic [11:0] col;
  } position_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic advance = 1'b0;
  logic [15:0] bc_raw = '0;
  logic [15:0] bc_guide = '0;
  logic [15:0] bc_out_guide = '0;
  logic [11:0] bc_col = '0;
  logic [11:0] bc_row = '0;
  logic [8:0] bc_last_tile_col = '0;
  logic [8:0] bc_last_tile_row = '0;
  logic [31:0] cfg_lambda = '0;
  logic [3:0][63:0] px_data;
  logic [3:0][3:0] scan_out;

  position_t word_position = '0;
  position_t loaded[$];
  logic advanced = 1'b0;

  int frame_width[$];
  int frame_height[$];
  int frame_base[$];
  logic [255:0] expected[];
  logic [15:0] sample_in[];
  logic [15:0] guide_in[];

  int checked = 0;
  int errors = 0;

  // PARTITIONS
  for (genvar k = 0; k < 4; k++) begin : g_part
    dmsc_part u_part (
      .clk              (clk),
      .rst_n            (rst_n),
      .advance          (advance),
      .bc_raw           (bc_raw),
      .bc_guide         (bc_guide),
      .bc_out_guide     (bc_out_guide),
      .bc_col           (bc_col),
      .bc_row           (bc_row),
      .bc_last_tile_col (bc_last_tile_col),
      .bc_last_tile_row (bc_last_tile_row),
      .band_col         (2'(k)),
      .cfg_lambda       (cfg_lambda),
      .px_data          (px_data[k]),
      .test_mode        (1'b0),
      .scan_en          (1'b0),
      .scan_in          (4'b0),
      .scan_out         (scan_out[k])
    );
  end

  always #5 clk = ~clk;

  // SCOREBOARD
  // The pixel of the word loaded at an advance is on px_data after the LATENCY-th advance that follows.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= 1'b0;
      loaded.delete();
    end else begin
      advanced <= advance;
      if (advance) begin
        loaded.push_back(word_position);
      end
    end
  end

  always @(negedge clk) begin
    if (advanced && loaded.size() > LATENCY) begin
      position_t position;
      position = loaded.pop_front();
      if (position.valid) begin
        check(position);
      end
    end
  end

  task automatic check(input position_t position);
    int width;
    int base;
    int row;
    int col;
    logic [255:0] pixel;
    width = frame_width[position.frame];
    base = frame_base[position.frame];
    row = 32'(position.row);
    col = 32'(position.col);
    pixel = expected[base + row * width + col];
    for (int k = 0; k < 4; k++) begin
      for (int p = 0; p < 4; p++) begin
        logic [15:0] want;
        logic [15:0] got;
        want = pixel[16 * (4 * p + k) +: 16];
        got = px_data[k][16 * p +: 16];
        if (got !== want) begin
          errors++;
          if (errors <= MAX_REPORTS) begin
            $display("MISMATCH frame %0d pixel (%0d, %0d) band %0d: got %0d, expected %0d",
                     position.frame, position.row, position.col, 4 * p + k, got, want);
          end
        end
      end
    end
    checked++;
  endtask

  // STIMULUS
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      advance = 1'b0;
      bc_raw = 16'($urandom);
      bc_guide = 16'($urandom);
      bc_out_guide = 16'($urandom);
      bc_col = 12'($urandom);
      bc_row = 12'($urandom);
      word_position = '0;
    end
  endtask

  task automatic run_frame(input int frame, input int width, input int height, input int stall);
    for (int y_in = 0; y_in < height + PAD_ROWS; y_in++) begin
      for (int x = 0; x < width + GAP; x++) begin
        int r;
        int out_row;
        while (int'($urandom_range(99)) < stall) begin
          idle(1);
        end
        r = y_in - 2;
        out_row = r - 8;
        @(negedge clk);
        advance = 1'b1;
        bc_col = 12'(x);
        bc_row = 12'(y_in);
        bc_last_tile_col = 9'(width / 4 - 1);
        bc_last_tile_row = 9'(height / 4 - 1);
        if (r >= 0 && r < height && x < width) begin
          bc_raw = sample_in[r * width + x];
          bc_guide = guide_in[r * width + x];
        end else begin
          bc_raw = 16'($urandom);
          bc_guide = 16'($urandom);
        end
        if (out_row >= 0 && out_row < height && x < width) begin
          bc_out_guide = guide_in[out_row * width + x];
        end else begin
          bc_out_guide = 16'($urandom);
        end
        word_position.valid = out_row >= 0 && out_row < height && x < width;
        word_position.frame = 16'(frame);
        word_position.row = 12'(out_row);
        word_position.col = 12'(x);
      end
    end
  endtask

  initial begin
    string path;
    int file;
    int frames;
    int width;
    int height;
    int stall;
    int base;
    logic [31:0] lambda;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    void'($fscanf(file, "%d", frames));

    // The reset is asynchronous and the clock is gated, so only its falling edge clears the registers.
    #1 rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(4);

    base = 0;
    for (int frame = 0; frame < frames; frame++) begin
      void'($fscanf(file, "%d %d %h %d", width, height, lambda, stall));
      sample_in = new[width * height];
      guide_in = new[width * height];
      expected = new[base + width * height](expected);
      for (int i = 0; i < width * height; i++) begin
        void'($fscanf(file, "%h", sample_in[i]));
      end
      for (int i = 0; i < width * height; i++) begin
        void'($fscanf(file, "%h", guide_in[i]));
      end
      for (int i = 0; i < width * height; i++) begin
        void'($fscanf(file, "%h", expected[base + i]));
      end
      frame_width.push_back(width);
      frame_height.push_back(height);
      frame_base.push_back(base);
      base += width * height;
      $display("frame %0d: %0d x %0d, lambda 0x%08h, stalls %0d%%", frame, width, height, lambda, stall);
      cfg_lambda = lambda;
      run_frame(frame, width, height, stall);
      idle(frame % 3);

      // A core reset between two frames must leave the next frame unaffected.
      if (frame == 3) begin
        rst_n = 1'b0;
        idle(3);
        rst_n = 1'b1;
        idle(2);
      end
    end
    $fclose(file);

    if (errors != 0 || checked != base) begin
      $fatal(1, "FAIL: %0d mismatches, %0d of %0d pixels checked", errors, checked, base);
    end
    $display("PASS: %0d pixels of %0d frames checked on four partitions", checked, frames);
    $finish;
  end

endmodule
