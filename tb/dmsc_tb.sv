`timescale 1ns/1ps

module dmsc_tb;

  // BENCH LIMITS
  localparam int IN_DEPTH = 131072;
  localparam int OUT_DEPTH = 8192;
  localparam int CRC_DEPTH = 256;
  localparam int SET_DEPTH = 512;
  localparam int INDEX_DEPTH = 1024;
  localparam int GOT_DEPTH = 4096;
  localparam int SLOTS = 64;
  localparam int JOBS = 64;
  localparam int SET_WORDS = 19;
  localparam int CSR_TIMEOUT = 400;
  localparam int MAX_ERRORS = 10;
  localparam logic [31:0] INDEX_MAGIC = 32'h444D5343;

  // REGISTER MAP AND FRAME TIMING
  localparam logic [31:0] ID_VALUE = 32'h444D5343;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_FRAME_SIZE = 8'h08;
  localparam logic [7:0] REG_LAMBDA = 8'h0C;
  localparam logic [7:0] REG_APPLY = 8'h10;
  localparam logic [7:0] REG_STATUS = 8'h14;
  localparam logic [7:0] REG_GAIN = 8'h40;
  localparam logic [31:0] DEFAULT_FRAME_SIZE = (32'd1088 << 16) | 32'd2048;
  localparam int LINE_GAP = 64;
  localparam int SENSOR_HEIGHT = 1088;
  localparam int DEFAULT_WIDTH = 2048;
  localparam int DEFAULT_HEIGHT = 1088;
  localparam int STATUS_SOF_EARLY = 1;
  localparam int STATUS_EOL_ERR = 2;
  localparam int STATUS_DROPPED = 4;

  // CLOCKS AND RESETS
  real clk_period = 11.428;
  real reg_period = 40.0;
  real reg_phase = 7.31;  // reg_clk starts off the clk grid
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // DUT PORTS
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  dmsc_top dut (
    .clk,
    .rst_n,
    .reg_clk,
    .reg_rst_n,
    .s_axis_tdata,
    .s_axis_tvalid,
    .s_axis_tready,
    .s_axis_tuser,
    .s_axis_tlast,
    .m_axis_tdata,
    .m_axis_tvalid,
    .m_axis_tready,
    .m_axis_tuser,
    .m_axis_tlast,
    .csr_req,
    .csr_we,
    .csr_addr,
    .csr_wdata,
    .csr_ack,
    .csr_rdata,
    .test_mode,
    .scan_en,
    .scan_in,
    .scan_out
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 11.428;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(reg_phase);
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // CASE DATA
  string test_name = "workload";
  string case_dir;
  logic [17:0] in_mem [0:IN_DEPTH-1];
  logic [255:0] out_mem [0:OUT_DEPTH-1];
  logic [31:0] crc_mem [0:CRC_DEPTH-1];
  logic [31:0] set_mem [0:SET_DEPTH-1];
  logic [31:0] index_mem [0:INDEX_DEPTH-1];
  logic [255:0] got_mem [0:GOT_DEPTH-1];

  function automatic int inputs_count();
    return int'(index_mem[1]);
  endfunction

  function automatic int outputs_count();
    return int'(index_mem[2]);
  endfunction

  function automatic int input_base(int segment);
    return int'(index_mem[5 + 2 * segment]);
  endfunction

  function automatic int input_count(int segment);
    return int'(index_mem[6 + 2 * segment]);
  endfunction

  function automatic int output_word(int frame, int field);
    return int'(index_mem[5 + 2 * inputs_count() + 3 * frame + field]);
  endfunction

  function automatic int extra_word(int position);
    return int'(index_mem[5 + 2 * inputs_count() + 3 * outputs_count() + position]);
  endfunction

  function automatic logic [31:0] set_word(int set, int position);
    return set_mem[SET_WORDS * set + position];
  endfunction

  // Sample words hold tlast in bit 17 and tuser in bit 16
  function automatic logic [15:0] input_sample(int segment, int position);
    return in_mem[input_base(segment) + position][15:0];
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generators so that a reseeded $urandom changes no stimulus.
  logic [31:0] input_random = 32'h1234_5678;
  logic [31:0] output_random = 32'h9ABC_DEF1;
  logic [31:0] scan_random = 32'h2545_F491;

  function automatic logic [31:0] xorshift(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] input_draw();
    input_random = xorshift(input_random);
    return input_random;
  endfunction

  function automatic logic [31:0] output_draw();
    output_random = xorshift(output_random);
    return output_random;
  endfunction

  function automatic logic [31:0] scan_draw();
    scan_random = xorshift(scan_random);
    return scan_random;
  endfunction

  // FAILURES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s", test_name, message);
    $error("%s: %s", test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // INPUT DRIVER
  int job_base [0:JOBS-1];
  int job_count [0:JOBS-1];
  int job_head = 0;
  int job_tail = 0;
  int drive_position = 0;
  int drive_left = 0;
  int taken_count = 0;
  longint start_taken_cycle [0:1];  // clocks where the first two frame starts were taken
  int starts_taken = 0;
  int gap_percent = 0;
  int long_gap_permille = 0;
  int gap_left = 0;
  bit drive_abort = 1'b0;
  bit junk_when_idle = 1'b1;

  function automatic void push_input(int segment);
    if (job_tail == JOBS) begin
      fail("input job queue full");
      return;
    end
    job_base[job_tail] = input_base(segment);
    job_count[job_tail] = input_count(segment);
    job_tail++;
  endfunction

  function automatic bit input_idle();
    return drive_left == 0 && job_head == job_tail && !s_axis_tvalid;
  endfunction

  function automatic bit input_gap();
    logic [31:0] draw;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b1;
    end
    draw = input_draw();
    if (long_gap_permille != 0 && draw % 1000 < long_gap_permille) begin
      gap_left = 20 + int'(input_draw() % 200);
      return 1'b1;
    end
    return gap_percent != 0 && (draw >> 12) % 100 < gap_percent;
  endfunction

  always @(posedge clk) begin : input_drive
    logic [31:0] junk;
    bit taken;
    taken = s_axis_tvalid && s_axis_tready;
    if (taken) begin
      if (s_axis_tuser && starts_taken < 2) begin
        start_taken_cycle[starts_taken] = cycle;
        starts_taken++;
      end
      taken_count++;
      drive_position++;
      drive_left--;
    end
    if (drive_abort) begin
      drive_abort = 1'b0;
      job_head = job_tail;
      drive_left = 0;
      gap_left = 0;
      s_axis_tvalid <= 1'b0;
      s_axis_tuser <= 1'b0;
      s_axis_tlast <= 1'b0;
    end else if (!s_axis_tvalid || taken) begin
      if (drive_left == 0 && job_head != job_tail) begin
        drive_position = job_base[job_head];
        drive_left = job_count[job_head];
        job_head++;
      end
      if (drive_left > 0 && !input_gap()) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= in_mem[drive_position];
      end else begin
        junk = junk_when_idle ? input_draw() : '0;
        s_axis_tvalid <= 1'b0;
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= junk[17:0];
      end
    end
  end

  // OUTPUT READY
  int ready_mode = 0;  // 0 always high, 1 random, 2 held low
  int stall_percent = 0;
  int long_stall_permille = 0;
  int stall_left = 0;

  always @(posedge clk) begin : ready_driver
    logic [31:0] draw;
    draw = output_draw();
    if (ready_mode == 0) begin
      m_axis_tready <= 1'b1;
    end else if (ready_mode == 2) begin
      m_axis_tready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
    end else if (long_stall_permille != 0 && draw % 1000 < long_stall_permille) begin
      stall_left = 30 + int'(output_draw() % 300);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= (draw >> 12) % 100 >= stall_percent;
    end
  end

  // SCAN INPUTS
  always @(posedge clk) begin : scan_driver
    logic [31:0] draw;
    draw = scan_draw();
    scan_in <= test_mode ? draw[19:0] : '0;
  end

  // EXPECTED FRAMES
  int exp_output [0:SLOTS-1];
  int exp_base [0:SLOTS-1];
  int exp_alt_base [0:SLOTS-1];
  int exp_width [0:SLOTS-1];
  int exp_height [0:SLOTS-1];
  int exp_lines [0:SLOTS-1];
  bit exp_crc [0:SLOTS-1];
  bit exp_cut [0:SLOTS-1];
  bit exp_choice [0:SLOTS-1];
  int exp_beats [0:SLOTS-1];
  longint frame_first_cycle [0:SLOTS-1];
  realtime frame_first_time [0:SLOTS-1];
  realtime frame_last_time [0:SLOTS-1];
  int exp_head = 0;
  int exp_tail = 0;

  // A cut frame may be ended by a core reset after any number of beats
  function automatic int expect_frame(int frame, int alt_frame = -1, bit cut = 1'b0);
    int slot;
    int flags;
    slot = exp_tail;
    if (slot == SLOTS) begin
      fail("expected frame table full");
      return slot - 1;
    end
    flags = output_word(frame, 2);
    exp_output[slot] = frame;
    exp_base[slot] = output_word(frame, 0);
    exp_alt_base[slot] = alt_frame >= 0 ? output_word(alt_frame, 0) : -1;
    exp_width[slot] = output_word(frame, 1) & 16'hFFFF;
    exp_height[slot] = output_word(frame, 1) >> 16;
    exp_crc[slot] = flags[0];
    exp_lines[slot] = (flags >> 8) & 8'hFF;
    exp_cut[slot] = cut;
    exp_choice[slot] = 1'b0;
    exp_beats[slot] = 0;
    exp_tail++;
    return slot;
  endfunction

  function automatic void flush_expected();
    for (int slot = exp_head; slot < exp_tail; slot++) begin
      if (!exp_cut[slot])
        fail($sformatf("frame %0d cut by reset after %0d of %0d beats", slot, exp_beats[slot],
                       exp_width[slot] * exp_height[slot]));
    end
    exp_head = exp_tail;
  endfunction

  // OUTPUT CHECKER
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  bit monitor_on = 1'b0;
  bit scan_mode = 1'b0;  // from test mode entry until both resets are asserted
  bit after_release = 1'b0;
  bit hold_pending = 1'b0;
  logic [257:0] held_beat;
  int got_count = 0;
  logic [31:0] line_crc;
  longint line_first_cycle = 0;
  longint line_clocks_max = 0;
  real pixels_per_cycle_min = 1.0e9;

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [255:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 256; i++)
      value = (value[0] ^ data[i]) ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  function automatic void report_pixel(int slot, int y, int x, logic [255:0] expected,
                                       logic [255:0] got);
    int bands;
    int first;
    bands = 0;
    first = -1;
    for (int band = 0; band < 16; band++) begin
      if (expected[16*band +: 16] != got[16*band +: 16]) begin
        bands++;
        if (first < 0) first = band;
      end
    end
    fail($sformatf("frame %0d (case frame %0d) pixel (%0d, %0d) band %0d expected 0x%04h got 0x%04h, %0d %s",
                   slot, exp_output[slot], y, x, first, expected[16*first +: 16], got[16*first +: 16],
                   bands, bands == 1 ? "band differs" : "bands differ"));
  endfunction

  function automatic void take_beat();
    int slot;
    int width;
    int beat;
    int y;
    int x;
    logic [255:0] expected;
    slot = exp_head;
    if (slot == exp_tail) begin
      fail($sformatf("extra output beat 0x%064h after %0d frames", m_axis_tdata, exp_head));
      return;
    end
    width = exp_width[slot];
    beat = exp_beats[slot];
    y = beat / width;
    x = beat % width;
    if (m_axis_tuser != (beat == 0))
      fail($sformatf("frame %0d pixel (%0d, %0d) tuser %0b", slot, y, x, m_axis_tuser));
    if (m_axis_tlast != (x == width - 1))
      fail($sformatf("frame %0d pixel (%0d, %0d) tlast %0b", slot, y, x, m_axis_tlast));

    // Data, in full or by line CRC
    if (!exp_crc[slot]) begin
      if (beat == 0 && exp_alt_base[slot] >= 0)
        exp_choice[slot] = m_axis_tdata != out_mem[exp_base[slot]]
                           && m_axis_tdata == out_mem[exp_alt_base[slot]];
      expected = out_mem[(exp_choice[slot] ? exp_alt_base[slot] : exp_base[slot]) + beat];
      if (m_axis_tdata != expected) report_pixel(slot, y, x, expected, m_axis_tdata);
    end else if (exp_lines[slot] == 0 || y < exp_lines[slot]) begin
      line_crc = crc_step(x == 0 ? 32'hFFFF_FFFF : line_crc, m_axis_tdata);
      if (x == width - 1 && ~line_crc != crc_mem[exp_base[slot] + y])
        fail($sformatf("frame %0d line %0d CRC 0x%08h expected 0x%08h", slot, y, ~line_crc,
                       crc_mem[exp_base[slot] + y]));
    end
    if (got_count < GOT_DEPTH) got_mem[got_count] = m_axis_tdata;
    got_count++;

    // Line and frame timing
    if (x == 0) begin
      if (y > 0 && cycle - line_first_cycle > line_clocks_max)
        line_clocks_max = cycle - line_first_cycle;
      line_first_cycle = cycle;
    end
    if (beat == 0) begin
      frame_first_cycle[slot] = cycle;
      frame_first_time[slot] = $realtime;
    end
    if (x == width - 1 && real'(width) / real'(cycle - line_first_cycle + 1) < pixels_per_cycle_min)
      pixels_per_cycle_min = real'(width) / real'(cycle - line_first_cycle + 1);
    frame_last_time[slot] = $realtime;
    exp_beats[slot]++;
    if (exp_beats[slot] == width * exp_height[slot]) exp_head++;
  endfunction

  always @(posedge clk) begin : output_check
    cycle++;
    if (cycle == 3) monitor_on = 1'b1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d clocks", test_name, cycle);
      $error("%s: watchdog", test_name);
      $finish;
    end
    if (scan_mode) begin
      hold_pending = 1'b0;
    end else if (!rst_n) begin
      if (monitor_on && s_axis_tready) fail("s_axis_tready high in core reset");
      if (monitor_on && m_axis_tvalid) fail("m_axis_tvalid high in core reset");
      after_release = 1'b1;
      hold_pending = 1'b0;
    end else begin
      if (after_release && monitor_on && s_axis_tready)
        fail("s_axis_tready high in the first clock after rst_n release");
      after_release = 1'b0;
      if (hold_pending && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != held_beat))
        fail($sformatf("output beat %0d of frame %0d dropped or changed before it was taken",
                       exp_beats[exp_head], exp_head));
      hold_pending = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (m_axis_tvalid && m_axis_tready) take_beat();
    end
  end

  // REGISTER PORT MONITOR
  bit reg_monitor_on = 1'b0;
  bit ack_previous = 1'b0;
  int reg_cycle = 0;

  always @(posedge reg_clk) begin : csr_monitor
    reg_cycle++;
    if (reg_cycle == 3) reg_monitor_on = 1'b1;
    if (reg_monitor_on && !scan_mode) begin
      if (!reg_rst_n && csr_ack) fail("csr_ack high in register reset");
      if (csr_ack && !csr_req) fail("csr_ack with no request");
      if (csr_ack && ack_previous) fail("csr_ack high for two cycles");
      if (!csr_ack && csr_rdata != '0) fail($sformatf("csr_rdata 0x%08h outside csr_ack", csr_rdata));
    end
    ack_previous = csr_ack;
  end

  // REGISTER PORT DRIVER
  // Port inputs change 1 ns after an edge, because Verilator lets the edge's own always blocks
  // see what a resumed task assigns at that edge. A chained access is presented at that time.
  realtime csr_edge_time = -1.0;

  // Cycles count from the edge where the access starts, the first with csr_ack low.
  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int cycles,
                            input bit immediate = 1'b0);
    bit started;
    if (!immediate && $realtime != csr_edge_time) begin
      @(posedge reg_clk);
      #1;
    end
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = address;
    csr_wdata = data;
    cycles = 0;
    started = 1'b0;
    forever begin
      @(posedge reg_clk);
      if (started) begin
        cycles++;
        if (csr_ack) break;
      end else if (!csr_ack) begin
        started = 1'b1;
      end
      if (cycles == CSR_TIMEOUT) begin
        fail($sformatf("no csr_ack for %s 0x%02h in %0d cycles", write ? "write" : "read", address,
                       cycles));
        break;
      end
    end
    read_data = csr_rdata;
    #1;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_wdata = '0;
    csr_edge_time = $realtime;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int cycles;
    csr_access(1'b1, address, data, unused, cycles);
    if (cycles != 1)
      fail($sformatf("write 0x%02h acknowledged after %0d cycles, expected 1", address, cycles));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    int cycles;
    csr_access(1'b0, address, '0, data, cycles);
    if (cycles != 1)
      fail($sformatf("read 0x%02h acknowledged after %0d cycles, expected 1", address, cycles));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != value)
      fail($sformatf("%s: 0x%02h reads 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  task automatic apply(output int cycles);
    logic [31:0] unused;
    csr_access(1'b1, REG_APPLY, 32'd1, unused, cycles);
  endtask

  task automatic wait_busy_clear(input string what);
    logic [31:0] data;
    for (int reads = 0; reads < 100; reads++) begin
      reg_read(REG_APPLY, data);
      if (data == 0) return;
      if (data != 1) fail($sformatf("%s: APPLY reads 0x%08h", what, data));
    end
    fail($sformatf("%s: BUSY still high after 100 reads", what));
  endtask

  task automatic write_set(input int set);
    for (int band = 0; band < 16; band++) reg_write(REG_GAIN + 8'(4 * band), set_word(set, band));
    reg_write(REG_LAMBDA, set_word(set, 16));
    reg_write(REG_FRAME_SIZE, set_word(set, 17));
    reg_write(REG_CTRL, set_word(set, 18));
  endtask

  task automatic expect_set(input int set, input string what);
    for (int band = 0; band < 16; band++) reg_expect(REG_GAIN + 8'(4 * band), set_word(set, band), what);
    reg_expect(REG_LAMBDA, set_word(set, 16), what);
    reg_expect(REG_FRAME_SIZE, set_word(set, 17), what);
    reg_expect(REG_CTRL, set_word(set, 18), what);
  endtask

  task automatic expect_defaults(input string what);
    for (int band = 0; band < 16; band++) reg_expect(REG_GAIN + 8'(4 * band), 32'h1000, what);
    reg_expect(REG_LAMBDA, 32'h0001_0000, what);
    reg_expect(REG_FRAME_SIZE, DEFAULT_FRAME_SIZE, what);
    reg_expect(REG_CTRL, 32'd1, what);
    reg_expect(REG_ID, ID_VALUE, what);
  endtask

  task automatic apply_set(input int set);
    int cycles;
    write_set(set);
    apply(cycles);
    wait_busy_clear($sformatf("apply of set %0d", set));
  endtask

  task automatic clear_status(input logic [31:0] mask);
    logic [31:0] unused;
    int cycles;
    csr_access(1'b1, REG_STATUS, mask, unused, cycles);
  endtask

  // WAITS
  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_frames_done(input int timeout, input string what);
    for (int waited = 0; exp_head != exp_tail; waited++) begin
      if (waited == timeout) begin
        fail($sformatf("%s: frame %0d has %0d of %0d beats after %0d clocks, %0d samples taken", what,
                       exp_head, exp_beats[exp_head], exp_width[exp_head] * exp_height[exp_head], timeout,
                       taken_count));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_beats(input int slot, input int beats, input int timeout, input string what);
    for (int waited = 0; exp_head <= slot && exp_beats[slot] < beats; waited++) begin
      if (waited == timeout) begin
        fail($sformatf("%s: frame %0d has %0d of %0d beats after %0d clocks, %0d samples taken", what,
                       slot, exp_beats[slot], beats, timeout, taken_count));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_input_done(input int timeout, input string what);
    for (int waited = 0; !input_idle(); waited++) begin
      if (waited == timeout) begin
        fail($sformatf("%s: %0d samples still to send after %0d clocks", what, drive_left, timeout));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_taken(input int count, input int timeout, input string what);
    for (int waited = 0; taken_count < count; waited++) begin
      if (waited == timeout) begin
        fail($sformatf("%s: %0d samples taken after %0d clocks, expected %0d", what, taken_count,
                       timeout, count));
        return;
      end
      @(posedge clk);
    end
  endtask

  // Frame length in clocks with no stalls
  function automatic int frame_clocks(int slot);
    return (exp_height[slot] + 10) * (exp_width[slot] + LINE_GAP);
  endfunction

  // RESETS
  task automatic abort_input();
    drive_abort = 1'b1;
    wait (drive_abort == 1'b0);
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 1'b0;
    #1;
    if (s_axis_tready) fail("s_axis_tready high 1 ns after rst_n asserted");
    flush_expected();
    abort_input();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period * 0.41);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    wait_clocks(40);
    core_reset_release();
    wait_clocks(4);
  endtask

  task automatic reg_reset_assert(input real delay = 0.3);
    @(posedge reg_clk);
    #(reg_period * delay);
    reg_rst_n = 1'b0;
  endtask

  // The register domain leaves reset through its synchronizer, so ordinary accesses wait a few
  // cycles before their one-cycle acknowledge is checked again.
  task automatic reg_reset_release(input bit settle = 1'b1);
    @(posedge reg_clk);
    #(reg_period * 0.55);
    reg_rst_n = 1'b1;
    if (settle) repeat (4) @(posedge reg_clk);
  endtask

  task automatic power_up();
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    reg_reset_release();
    wait_clocks(6);
    core_reset_release();
    wait_clocks(20);
  endtask

  // DEFAULT-SIZE FRAME
  // Output rows 0 to 3 of a 2048 x 1088 frame need only input rows 0 to 13. The engine is fed
  // 16 rows and the frame is later ended by a core reset.
  task automatic expect_default_rows(input int slot, input string what);
    exp_height[slot] = DEFAULT_HEIGHT;
    wait_beats(slot, 4 * DEFAULT_WIDTH, 60000, what);
    wait_input_done(20000, what);
    wait_clocks(500);
  endtask

  // RUNS
  task automatic run_workload();
    int first;
    int second;
    longint frame_measured;
    longint overhead;
    realtime idle_from;
    realtime idle_to;
    junk_when_idle = 1'b0;
    watchdog_cycles = 150000;
    power_up();
    apply_set(0);
    first = expect_frame(0);
    second = expect_frame(1);
    push_input(0);
    push_input(1);
    wait_frames_done(2 * frame_clocks(first) + 20000, "workload frames");
    wait_clocks(300);
    idle_from = $realtime;
    wait_clocks(2000);
    idle_to = $realtime;

    // Y is the sensor frame's overhead, taken from the measured frame and line periods
    frame_measured = frame_first_cycle[second] - frame_first_cycle[first];
    overhead = frame_measured - longint'(exp_width[first]) * exp_height[first]
             + longint'(SENSOR_HEIGHT - exp_height[first]) * (line_clocks_max - exp_width[first]);
    $display("INFO workload frame period %0d clocks, line period %0d clocks", frame_measured,
             line_clocks_max);
    $display("INFO workload first samples taken %0d clocks apart",
             start_taken_cycle[1] - start_taken_cycle[0]);
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle_min);
    $display("FIGURE frame_overhead_cycles %0d", overhead);
    $display("FIGURE load_from_ns %0.3f", frame_first_time[second]);
    $display("FIGURE load_to_ns %0.3f", frame_last_time[second]);
    $display("FIGURE idle_from_ns %0.3f", idle_from);
    $display("FIGURE idle_to_ns %0.3f", idle_to);
    if (frame_measured != frame_clocks(first))
      fail($sformatf("frame period %0d clocks, expected %0d", frame_measured, frame_clocks(first)));
    if (line_clocks_max != exp_width[first] + LINE_GAP)
      fail($sformatf("line period %0d clocks, expected %0d", line_clocks_max, exp_width[first] + LINE_GAP));
    if (pixels_per_cycle_min < 1.0)
      fail($sformatf("a line took more than one clock per pixel, %0.4f pixels per clock",
                     pixels_per_cycle_min));
  endtask

  task automatic run_stalls();
    watchdog_cycles = 80000;
    power_up();
    apply_set(0);
    ready_mode = 1;
    stall_percent = 35;
    long_stall_permille = 3;
    gap_percent = 30;
    long_gap_permille = 2;
    for (int frame = 0; frame < 3; frame++) begin
      void'(expect_frame(frame));
      push_input(frame);
    end
    wait_frames_done(70000, "stalled frames");
  endtask

  task automatic run_config_idle();
    logic [31:0] data;
    logic [31:0] junk;
    logic [15:0] raw;
    logic [15:0] got;
    int cycles;
    int slot;
    int width;
    int height;
    int band;
    longint gained;
    watchdog_cycles = 30000;
    power_up();
    wait_clocks(1100);
    if (got_count != 0 || taken_count != 0) fail("traffic while idle");

    // Reset values and the address map
    expect_defaults("reset value");
    reg_expect(REG_APPLY, 32'd0, "BUSY at reset");
    reg_expect(REG_STATUS, 32'd0, "STATUS at reset");
    reg_write(8'h18, 32'hFFFF_FFFF);
    reg_expect(8'h18, 32'd0, "unlisted address");
    reg_expect(8'h3C, 32'd0, "unlisted address");
    reg_expect(8'h80, 32'd0, "unlisted address");
    reg_expect(8'hFC, 32'd0, "unlisted address");
    reg_write(REG_ID, 32'd0);
    reg_expect(REG_ID, ID_VALUE, "read-only ID");
    reg_write(REG_LAMBDA | 8'h3, 32'hCAFE_F00D);
    reg_expect(REG_LAMBDA | 8'h2, 32'hCAFE_F00D, "address bits 1..0");

    // Limits of the frame size
    reg_write(REG_FRAME_SIZE, 32'hF002_0FFF);
    reg_expect(REG_FRAME_SIZE, (32'd8 << 16) | 32'd2048, "frame size limits");
    reg_write(REG_FRAME_SIZE, 32'h0FFF_000F);
    reg_expect(REG_FRAME_SIZE, (32'd2048 << 16) | 32'd16, "frame size limits");
    reg_write(REG_FRAME_SIZE, 32'h0013_0031);
    reg_expect(REG_FRAME_SIZE, (32'd16 << 16) | 32'd48, "frame size rounding");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'd0, "CTRL unused bits");

    // Every register of the set, gains with unused bits set
    for (band = 0; band < 16; band++) begin
      junk = input_draw();
      data = set_word(0, band);
      reg_write(REG_GAIN + 8'(4 * band), {junk[31:16], data[15:0]});
    end
    reg_write(REG_LAMBDA, set_word(0, 16));
    reg_write(REG_FRAME_SIZE, set_word(0, 17) | 32'hF000_F000);
    reg_write(REG_CTRL, set_word(0, 18) | 32'hFFFF_FFFE);
    expect_set(0, "read back");

    // A zero APPLY does nothing
    csr_access(1'b1, REG_APPLY, 32'd0, data, cycles);
    if (cycles != 1) fail($sformatf("APPLY of 0 acknowledged after %0d cycles", cycles));
    reg_expect(REG_APPLY, 32'd0, "BUSY after APPLY of 0");
    apply(cycles);
    reg_expect(REG_APPLY, 32'd1, "BUSY right after APPLY");
    wait_busy_clear("apply");

    slot = expect_frame(0);
    push_input(0);
    wait_frames_done(frame_clocks(slot) + 2000, "frame");

    // Own-site gains and the frame size, checked without the model
    width = exp_width[slot];
    height = exp_height[slot];
    if (got_count != width * height)
      fail($sformatf("frame has %0d beats, expected %0d x %0d", got_count, width, height));
    for (int y = 0; y < height && y * width < got_count; y++) begin
      for (int x = 0; x < width; x++) begin
        band = 4 * (y % 4) + (x % 4);
        raw = input_sample(0, y * width + x);
        data = set_word(0, band);
        gained = (longint'(raw) * longint'(data[15:0]) + 2048) >>> 12;
        if (gained > 65535) gained = 65535;
        got = got_mem[y * width + x][16*band +: 16];
        if (got != 16'(gained))
          fail($sformatf("gain of band %0d at pixel (%0d, %0d): expected 0x%04h got 0x%04h", band, y, x,
                         16'(gained), got));
      end
    end
  endtask

  task automatic run_config_frame();
    int first;
    int cycles;
    int second_apply;
    int slot;
    logic [31:0] data;
    watchdog_cycles = 40000;
    power_up();
    apply_set(0);

    // Writes without apply across a frame start, frame on the old set
    first = taken_count;
    slot = expect_frame(0);
    for (int position = 0; position < SET_WORDS; position++) begin
      if (position == 6) push_input(0);
      if (position < 16) reg_write(REG_GAIN + 8'(4 * position), set_word(1, position));
      else if (position == 16) reg_write(REG_LAMBDA, set_word(1, 16));
      else if (position == 17) reg_write(REG_FRAME_SIZE, set_word(1, 17));
      else reg_write(REG_CTRL, set_word(1, 18));
    end
    if (taken_count == first) fail("frame did not start during the register writes");
    wait_frames_done(frame_clocks(slot) + 2000, "frame across writes");
    wait_clocks(200);

    // Apply between frames
    apply(cycles);
    wait_busy_clear("apply between frames");
    first = taken_count;
    slot = expect_frame(1);
    push_input(1);
    wait_taken(first + 1, 200, "frame after apply");

    // Apply landing during a frame, next frame back to back
    apply_set(2);
    if (exp_head > slot) fail("apply did not land during the frame");
    void'(expect_frame(2));
    push_input(2);
    wait_frames_done(frame_clocks(slot) + frame_clocks(slot + 1) + 2000, "frames around apply");
    wait_clocks(200);

    // Two applies back to back, the second while the first handshake runs
    write_set(3);
    apply(cycles);
    reg_write(REG_FRAME_SIZE, set_word(4, 17));
    apply(second_apply);
    $display("INFO config_frame: first APPLY acknowledged after %0d cycles, second after %0d", cycles,
             second_apply);
    if (second_apply < 2)
      fail($sformatf("second APPLY acknowledged after %0d cycle while the first handshake ran",
                     second_apply));
    reg_read(REG_APPLY, data);
    if (data != 1) fail($sformatf("BUSY reads 0x%08h during the second transfer", data));
    wait_busy_clear("second apply");
    slot = expect_frame(3);
    push_input(3);
    wait_frames_done(frame_clocks(slot) + 2000, "frame after two applies");
  endtask

  task automatic run_reset_core();
    int slot;
    int cycles;
    int taken;
    logic [31:0] data;
    watchdog_cycles = 140000;
    power_up();
    apply_set(0);

    // Core reset mid-frame with pixels flowing
    void'(expect_frame(0));
    slot = expect_frame(1, -1, 1'b1);
    void'(expect_frame(2, -1, 1'b1));
    push_input(0);
    push_input(1);
    push_input(2);
    wait_beats(slot, 40, 3 * frame_clocks(slot), "frames before core reset");
    core_reset_assert();
    wait_clocks(40);

    // tuser in the first clock after release, frame on the default set
    slot = expect_frame(3, -1, 1'b1);
    push_input(3);
    core_reset_release();
    expect_default_rows(slot, "default frame after core reset");

    // Reset held across a frame start, frame on the default size
    core_reset_assert();
    taken = taken_count;
    push_input(4);
    wait_clocks(40);
    if (taken_count != taken) fail("frame start taken in core reset");
    core_reset_release();
    wait_input_done(5000, "row after core reset");
    wait_clocks(300);
    reg_expect(REG_STATUS, 32'd0, "one 2048-sample row after core reset");

    // Replay of the last applied set
    core_reset_pulse();
    wait_busy_clear("replay after core reset");
    slot = expect_frame(4);
    push_input(5);
    wait_frames_done(frame_clocks(slot) + 2000, "frame after replay");

    // Core reset inside the transfer window
    write_set(1);
    apply(cycles);
    core_reset_pulse();
    wait_busy_clear("replay after reset in transfer");
    slot = expect_frame(5);
    push_input(7);
    wait_frames_done(frame_clocks(slot) + 2000, "frame after reset in transfer");

    // Status cleared by the core reset, APPLY and STATUS writes while the core is in reset
    push_input(6);
    wait_clocks(200);
    reg_expect(REG_STATUS, STATUS_DROPPED, "stray sample between frames");
    core_reset_assert();
    repeat (10) @(posedge reg_clk);
    write_set(2);
    apply(cycles);
    if (cycles > 2) fail($sformatf("APPLY in core reset acknowledged after %0d cycles", cycles));
    csr_access(1'b1, REG_STATUS, 32'd7, data, cycles);
    if (cycles > 2) fail($sformatf("STATUS write in core reset acknowledged after %0d cycles", cycles));
    reg_expect(REG_APPLY, 32'd1, "BUSY with a replay waiting");
    core_reset_release();
    wait_busy_clear("replay of an apply made in core reset");
    reg_expect(REG_STATUS, 32'd0, "STATUS after core reset");
    slot = expect_frame(6);
    push_input(8);
    wait_frames_done(frame_clocks(slot) + 2000, "frame after apply in core reset");

    // A reset of 1.5 clocks while the handshake of a default-size set runs, tuser in the first
    // clock after release. The frame runs on the defaults or on that set, both 2048 wide.
    write_set(3);
    apply(cycles);
    @(posedge reg_clk);
    #(reg_period * 0.5);
    taken = taken_count;
    rst_n = 1'b0;
    push_input(4);
    #(clk_period * 1.5);
    rst_n = 1'b1;
    wait_input_done(5000, "row after short core reset");
    if (taken_count != taken + input_count(4))
      fail($sformatf("%0d samples taken after short core reset, expected %0d", taken_count - taken,
                     input_count(4)));
    wait_clocks(300);
    reg_expect(REG_STATUS, 32'd0, "one 2048-sample row after short core reset");
    core_reset_pulse();
    wait_busy_clear("replay after short core reset");
    apply_set(4);
    slot = expect_frame(7);
    push_input(9);
    wait_frames_done(frame_clocks(slot) + 2000, "frame after short core reset");
  endtask

  task automatic run_reset_reg();
    int slot;
    int cycles;
    int current;
    int released_at;
    logic [31:0] data;
    watchdog_cycles = 60000;
    power_up();
    apply_set(0);
    push_input(8);
    wait_clocks(200);
    reg_expect(REG_STATUS, STATUS_DROPPED, "stray sample between frames");

    // Register reset mid-traffic, a read held across the release
    slot = expect_frame(0);
    void'(expect_frame(1));
    void'(expect_frame(2));
    for (int frame = 0; frame < 3; frame++) push_input(frame);
    wait_beats(slot, 20, 2 * frame_clocks(slot), "frames before register reset");
    reg_reset_assert();
    fork
      begin
        repeat (2) @(posedge reg_clk);
        csr_access(1'b0, REG_ID, '0, data, cycles);
      end
      begin
        repeat (10) @(posedge reg_clk);
        reg_reset_release(1'b0);
        released_at = reg_cycle;
      end
    join
    if (data != ID_VALUE) fail($sformatf("read held across register reset returned 0x%08h", data));
    if (reg_cycle - released_at > 6)
      fail($sformatf("read held across register reset served %0d cycles after release",
                     reg_cycle - released_at));
    expect_defaults("after register reset");
    wait_busy_clear("register reset");
    reg_expect(REG_STATUS, STATUS_DROPPED, "STATUS kept through register reset");
    clear_status(STATUS_DROPPED);
    wait_frames_done(3 * frame_clocks(0) + 2000, "frames across register reset");

    // An access presented in the first cycle after release
    reg_reset_assert();
    repeat (5) @(posedge reg_clk);
    #(reg_period * 0.55);
    reg_rst_n = 1'b1;
    csr_access(1'b0, REG_CTRL, '0, data, cycles, 1'b1);
    if (data != 1 || cycles > 6)
      fail($sformatf("read at register reset release returned 0x%08h after %0d cycles", data, cycles));

    // Register reset held across a frame start
    reg_reset_assert();
    slot = expect_frame(3);
    push_input(3);
    wait_taken(taken_count + 1, 20, "frame start in register reset");
    repeat (10) @(posedge reg_clk);
    reg_reset_release();
    wait_frames_done(frame_clocks(slot) + 2000, "frame across register reset");

    // Register reset in the transfer window, during the APPLY access, just after its ack and
    // three cycles later. The core keeps a complete set, old or new.
    current = 0;
    for (int window = 0; window < 3; window++) begin
      write_set(window + 1);
      if (window == 0) begin
        @(posedge reg_clk);
        #1;
        csr_req = 1'b1;
        csr_we = 1'b1;
        csr_addr = REG_APPLY;
        csr_wdata = 32'd1;
        @(posedge reg_clk);
        #(reg_period * 0.5);
        reg_rst_n = 1'b0;
        csr_req = 1'b0;
        csr_we = 1'b0;
        csr_wdata = '0;
      end else begin
        apply(cycles);
        if (window == 2) repeat (3) @(posedge reg_clk);
        #(reg_period * 0.4);
        reg_rst_n = 1'b0;
      end
      repeat (10) @(posedge reg_clk);
      reg_reset_release();
      wait_busy_clear($sformatf("register reset in transfer window %0d", window));
      slot = expect_frame(4 + 4 * window + window + 1, 4 + 4 * window + current);
      push_input(4 + window);
      wait_frames_done(frame_clocks(slot) + 2000, $sformatf("frame after transfer window %0d", window));
      if (!exp_choice[slot]) current = window + 1;
      $display("INFO reset_reg: register reset in transfer window %0d left set %0d active", window,
               current);
    end

    // The port applies again
    apply_set(4);
    slot = expect_frame(16);
    push_input(7);
    wait_frames_done(frame_clocks(slot) + 2000, "frame after register resets");
  endtask

  task automatic run_malformed();
    logic [31:0] expected;
    int frames;
    watchdog_cycles = 60000;
    power_up();
    apply_set(0);
    frames = outputs_count();
    for (int frame = 0; frame < frames; frame++) void'(expect_frame(frame));
    for (int step = 0; step < inputs_count(); step++) begin
      push_input(step);
      wait_input_done(2 * frame_clocks(0) + 1000, $sformatf("step %0d", step));
      wait_clocks(frame_clocks(0) + 500);
      expected = extra_word(step);
      reg_expect(REG_STATUS, expected, $sformatf("STATUS after step %0d", step));
      if (step == 0) begin
        clear_status(STATUS_SOF_EARLY | STATUS_EOL_ERR);
        reg_expect(REG_STATUS, STATUS_DROPPED, "STATUS after clearing other bits");
      end
      if (expected != 0) begin
        clear_status(expected);
        reg_expect(REG_STATUS, 32'd0, $sformatf("STATUS right after clearing step %0d", step));
      end
    end
    wait_frames_done(2 * frame_clocks(0), "malformed frames");
  endtask

  task automatic run_enable();
    int slot;
    int taken;
    int queued;
    int cycles;
    logic [31:0] data;
    watchdog_cycles = 40000;
    power_up();
    apply_set(0);
    slot = expect_frame(0);
    push_input(0);
    wait_frames_done(frame_clocks(slot) + 2000, "frame before disable");
    wait_clocks(200);

    // Disabled between frames
    reg_write(REG_CTRL, 32'd0);
    apply(cycles);
    wait_busy_clear("disable");
    taken = taken_count;
    push_input(1);
    for (int clock = 0; clock < 1200; clock++) begin
      @(posedge clk);
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready high %0d clocks after disable", clock));
        break;
      end
    end
    if (taken_count != taken) fail("sample taken while disabled");

    // Enabled again, then disabled during the frame
    slot = expect_frame(1);
    reg_write(REG_CTRL, 32'd1);
    apply(cycles);
    wait_busy_clear("enable");
    wait_taken(taken_count + 1, 200, "frame after enable");
    reg_write(REG_CTRL, 32'd0);
    apply(cycles);
    wait_busy_clear("disable during frame");
    if (exp_head > slot) fail("disable did not land during the frame");
    wait_input_done(frame_clocks(slot), "frame before disable");
    queued = taken_count;
    push_input(2);
    wait_frames_done(frame_clocks(slot) + 2000, "frame with disable applied during it");
    wait_clocks(200);
    taken = taken_count;
    if (taken - queued > 4)
      fail($sformatf("%0d samples of the next frame taken while disabled, the input FIFO holds 4",
                     taken - queued));
    for (int clock = 0; clock < 1200; clock++) begin
      @(posedge clk);
      if (s_axis_tready) begin
        fail($sformatf("s_axis_tready high %0d clocks after the frame ended with disable pending", clock));
        break;
      end
    end
    if (taken_count != taken) fail("sample taken after a frame ended with disable applied");

    slot = expect_frame(2);
    reg_write(REG_CTRL, 32'd1);
    apply(cycles);
    wait_busy_clear("enable");
    wait_frames_done(frame_clocks(slot) + 2000, "frame after enable");
    reg_read(REG_STATUS, data);
    if (data != 0) fail($sformatf("STATUS 0x%08h after enable run", data));
  endtask

  task automatic run_powerup();
    int slot;
    watchdog_cycles = 120000;

    // Register domain released first, no apply
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    reg_reset_release();
    repeat (10) @(posedge reg_clk);
    core_reset_release();
    repeat (60) @(posedge reg_clk);
    reg_expect(REG_APPLY, 32'd0, "BUSY after power-up");
    slot = expect_frame(0, -1, 1'b1);
    push_input(0);
    expect_default_rows(slot, "default frame after power-up");
    core_reset_pulse();

    slot = expect_frame(1);
    apply_set(0);
    push_input(1);
    wait_frames_done(frame_clocks(slot) + 2000, "frame after first apply");

    // Register reset then core reset with no apply, the core keeps its defaults
    reg_reset_assert();
    repeat (10) @(posedge reg_clk);
    reg_reset_release();
    core_reset_pulse();
    repeat (50) @(posedge reg_clk);
    reg_expect(REG_APPLY, 32'd0, "BUSY after register and core reset");
    push_input(2);
    wait_input_done(5000, "row after register and core reset");
    wait_clocks(300);
    reg_expect(REG_STATUS, 32'd0, "one 2048-sample row after register and core reset");
    core_reset_pulse();

    slot = expect_frame(2);
    apply_set(1);
    push_input(3);
    wait_frames_done(frame_clocks(slot) + 2000, "frame after apply");
  endtask

  task automatic run_corners();
    int slot;
    int previous;
    int cycles;
    watchdog_cycles = 60000;
    power_up();
    ready_mode = 1;
    stall_percent = 10;
    gap_percent = 10;
    previous = -1;
    for (int frame = 0; frame < outputs_count(); frame++) begin
      if (previous >= 0) wait_beats(previous, 1, frame_clocks(previous) + 2000, "previous frame");
      write_set(frame);
      apply(cycles);
      wait_busy_clear($sformatf("set %0d", frame));
      slot = expect_frame(frame);
      push_input(frame);
      previous = slot;
    end
    wait_frames_done(30000, "corner frames");
  endtask

  // In shift mode the ports carry no protocol, so the monitors and the output check pause from
  // test mode entry until both resets are asserted.
  task automatic run_scan_entry();
    int running;
    int fresh;
    int slot;
    int entry;
    int shift;
    int lead;
    int taken;
    int beats;
    watchdog_cycles = 40000;
    power_up();
    for (int round = 0; round < outputs_count() / 2; round++) begin
      running = 2 * round;
      fresh = running + 1;
      entry = extra_word(3 * round);
      shift = extra_word(3 * round + 1);
      lead = extra_word(3 * round + 2);

      // Frame running at entry
      apply_set(running);
      slot = expect_frame(running, -1, 1'b1);
      taken = taken_count;
      push_input(running);
      wait_taken(taken + 1, 200, "first sample before shift");
      wait_clocks(entry);
      ready_mode = 2;
      abort_input();
      #1;
      test_mode = 1'b1;
      scan_mode = 1'b1;
      beats = exp_beats[slot];
      if (lead > 0) begin
        wait_clocks(lead);
        #1;
      end
      scan_en = 1'b1;

      // Shift, then capture for 3 clocks
      wait_clocks(shift);
      #1;
      scan_en = 1'b0;
      wait_clocks(3);
      #1;
      test_mode = 1'b0;

      // Both resets
      @(posedge clk);
      #(clk_period * 0.37);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #1;
      if (s_axis_tready) fail("s_axis_tready high 1 ns after rst_n asserted");
      flush_expected();
      scan_mode = 1'b0;
      ready_mode = 0;
      repeat (8) @(posedge reg_clk);
      reg_reset_release();
      wait_clocks(6);
      core_reset_release();
      wait_clocks(20);
      $display("INFO scan_entry: entry %0d clocks after the first sample, %0d beats out, %0d shift clocks",
               entry, beats, shift);

      // A fresh set and frame
      expect_defaults($sformatf("after shift %0d", round));
      reg_expect(REG_APPLY, 32'd0, $sformatf("BUSY after shift %0d", round));
      reg_expect(REG_STATUS, 32'd0, $sformatf("STATUS after shift %0d", round));
      apply_set(fresh);
      slot = expect_frame(fresh);
      push_input(fresh);
      wait_frames_done(frame_clocks(slot) + 2000, $sformatf("frame after shift %0d", round));
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case_dir = {"tests/cases/", test_name};
    index_mem[0] = '0;
    $readmemh({case_dir, "/index.hex"}, index_mem);
    $readmemh({case_dir, "/in.hex"}, in_mem);
    $readmemh({case_dir, "/out.hex"}, out_mem);
    $readmemh({case_dir, "/crc.hex"}, crc_mem);
    $readmemh({case_dir, "/sets.hex"}, set_mem);
    if (index_mem[0] != INDEX_MAGIC) begin
      $display("BENCH FAIL %s: no case data in %s", test_name, case_dir);
      $error("no case data");
      $finish;
    end
    $display("INFO run %s, clk period %0.3f ns, reg_clk period %0.3f ns", test_name, clk_period,
             reg_period);

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "config_idle": run_config_idle();
      "config_frame": run_config_frame();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "malformed": run_malformed();
      "enable": run_enable();
      "powerup": run_powerup();
      "corners": run_corners();
      "scan_entry": run_scan_entry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // No late or extra beats
    wait_clocks(300);
    if (exp_head != exp_tail)
      fail($sformatf("frame %0d incomplete with %0d beats", exp_head, exp_beats[exp_head]));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("INFO %s: %0d frames, %0d beats, %0d samples taken", test_name, exp_tail, got_count,
               taken_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
