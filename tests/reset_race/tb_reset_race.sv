`timescale 1ns / 1ps

// Reset crossing bench of the placed register side, one reset per sweep point.
module tb_reset_race;

  localparam real REG_PERIOD = 40.0;
  localparam real CORE_PHASE = 17.0;
  localparam real POINT_ALIGN = 480.0;          // reg_clk in the same phase at every point start
  localparam int RESET_CYCLES = 10;

  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_FRAME_SIZE = 8'h08;
  localparam logic [7:0] ADDR_LAMBDA = 8'h0C;
  localparam logic [7:0] ADDR_APPLY = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [7:0] ADDR_GAIN = 8'h40;
  localparam int CHANGED_BAND = 5;
  localparam logic [15:0] CHANGED_GAIN = 16'h0ABC;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [308:0] active;
  logic [9:0] frame_width_tiles;
  logic [9:0] frame_height_tiles;
  logic start_enable;
  logic [2:0] events = '0;
  real core_period;

  always #(REG_PERIOD / 2) reg_clk = !reg_clk;

  // Restarted at every point start, since the rated core period does not divide POINT_ALIGN
  always begin : core_clock
    clk = 1'b0;
    #(CORE_PHASE);
    forever #(core_period / 2) clk = !clk;
  end

  reg_side dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .idle(1'b1),
    .events(events),
    .active(active),
    .frame_width_tiles(frame_width_tiles),
    .frame_height_tiles(frame_height_tiles),
    .start_enable(start_enable)
  );

  // PROBES
  // Assigned from the netlist's own names by probes.svh
  logic transfer_clock;
  logic ack_register;
  logic [308:0] transfer_bits;
  `include "probes.svh"

  string shape;
  int reset_edge;
  real ack_clock_ns;
  real expected_ack_ns;
  real expected_gate_ns;

  int points = 0;
  int failed = 0;
  logic watching = 1'b0;
  int transfer_pulses = 0;
  int transfer_changes = 0;

  always @(posedge transfer_clock) begin
    if (watching) begin
      transfer_pulses++;
    end
  end

  always @(transfer_bits) begin
    if (watching) begin
      transfer_changes++;
    end
  end

  // SETS
  // Fields from the most significant end: GAIN[15] to GAIN[0], LAMBDA, width and height in tiles, enable
  function automatic logic [308:0] pack_set(input logic [255:0] gains, input logic [31:0] lambda,
                                            input logic [9:0] width_tiles, input logic [9:0] height_tiles,
                                            input logic enable);
    logic [308:0] packed_set;
    for (int band = 0; band < 16; band++) begin
      packed_set[53 + 16 * band +: 16] = gains[16 * band +: 16];
    end
    packed_set[52:21] = lambda;
    packed_set[20:11] = width_tiles;
    packed_set[10:1] = height_tiles;
    packed_set[0] = enable;
    return packed_set;
  endfunction

  logic [255:0] first_gains;                    // GAIN[b] in bits 16b + 15 to 16b
  logic [255:0] second_gains;
  logic [255:0] default_gains;
  logic [308:0] first_set;
  logic [308:0] second_set;
  logic [308:0] default_set;

  initial begin
    for (int band = 0; band < 16; band++) begin
      first_gains[16 * band +: 16] = 16'h2000 + 16'h0101 * band;
      default_gains[16 * band +: 16] = 16'h1000;
    end
    second_gains = first_gains;
    second_gains[16 * CHANGED_BAND +: 16] = CHANGED_GAIN;
    first_set = pack_set(first_gains, 32'h0002_3456, 10'd256, 10'd128, 1'b0);
    second_set = pack_set(second_gains, 32'h0002_3456, 10'd256, 10'd128, 1'b0);
    default_set = pack_set(default_gains, 32'h0001_0000, 10'd512, 10'd272, 1'b1);
  end

  function automatic string set_name(input logic [308:0] value);
    if ($isunknown(value)) begin
      return "unknown";
    end else if (value == second_set) begin
      return "S2";
    end else if (value == first_set) begin
      return "S1";
    end else if (value == default_set) begin
      return "default";
    end
    return $sformatf("mix (%0d bits off S1, %0d off S2, %0d off the default)", $countones(value ^ first_set),
                     $countones(value ^ second_set), $countones(value ^ default_set));
  endfunction

  // REGISTER ACCESS
  // The request goes up at a falling edge, the access starts at the next rising edge, and csr_ack is
  // looked at on falling edges. Latency counts rising edges from the start to the one that raised it.
  realtime start_edge;

  task automatic present(input logic write, input logic [7:0] addr, input logic [31:0] data);
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_we = write;
    csr_addr = addr;
    csr_wdata = data;
    @(posedge reg_clk);
    start_edge = $realtime;
  endtask

  task automatic access(input logic write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] read_data,
                        output int latency);
    present(write, addr, data);
    latency = 0;
    do begin
      @(negedge reg_clk);
      latency++;
    end while (!csr_ack && latency < 200);
    read_data = csr_rdata;
    csr_req = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] addr, input logic [31:0] data, inout string problem);
    logic [31:0] read_data;
    int latency;
    access(1'b1, addr, data, read_data, latency);
    if (latency >= 200 && problem == "") begin
      problem = $sformatf("no csr_ack for the write to %h", addr);
    end
  endtask

  task automatic wait_idle(inout string problem);
    logic [31:0] read_data;
    int latency;
    int reads = 0;
    do begin
      access(1'b0, ADDR_APPLY, 32'd0, read_data, latency);
      reads++;
    end while (read_data[0] !== 1'b0 && reads < 60);
    if (read_data[0] !== 1'b0 && problem == "") begin
      problem = "BUSY never read 0";
    end
  endtask

  task automatic read_status(output logic [2:0] flags, inout string problem);
    logic [31:0] read_data;
    int latency;
    access(1'b0, ADDR_STATUS, 32'd0, read_data, latency);
    flags = read_data[2:0];
    if (latency >= 200 && problem == "") begin
      problem = "no csr_ack for the read of STATUS";
    end
  endtask

  task automatic wait_status(input logic [2:0] expected, inout string problem);
    logic [2:0] flags;
    int reads = 0;
    do begin
      read_status(flags, problem);
      reads++;
    end while (flags !== expected && reads < 60);
    if (flags !== expected && problem == "") begin
      problem = $sformatf("STATUS never read %b", expected);
    end
  endtask

  // CORE EVENTS
  // Driven between clk edges, one cycle each
  task automatic pulse_events(input logic [2:0] flags);
    @(negedge clk);
    events = flags;
    @(negedge clk);
    events = 3'd0;
  endtask

  // ONE SWEEP POINT
  // R0 grants the APPLY of S1 in every shape. In core and reg, R2 writes GAIN[5] to give S2 and R4
  // starts the APPLY of S2 behind the transfer of S1. In grant and clear the edges are counted again
  // from the start of the access under test: an APPLY of S2 with the handshake idle, or a STATUS write
  // of 001 while the flags are 111 and the held mask is 100. The reset asserts offset_ps before edge
  // reset_edge reaches the clock pin of csr_ack. offset_ps < 0 is after that edge; a reference point
  // has no reset.
  task automatic run_point(input int offset_ps, input logic reference);
    string problem = "";
    string pending;
    string label;
    string reset_label;
    string ack_label;
    realtime access_start;
    realtime reset_time;
    logic acknowledged = 1'b0;
    int ack_edge = -1;
    int first_edge;
    int latency;
    logic [31:0] read_data;
    logic [2:0] flags = 'x;

    #(POINT_ALIGN - $realtime + POINT_ALIGN * $floor($realtime / POINT_ALIGN));
    disable core_clock;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    csr_req = 1'b0;
    events = 3'd0;
    watching = 1'b0;
    transfer_pulses = 0;
    transfer_changes = 0;
    repeat (4) @(negedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_idle(problem);

    // S1 and its APPLY, granted at once
    for (int band = 0; band < 16; band++) begin
      write_register(ADDR_GAIN + 8'(4 * band), {16'd0, first_gains[16 * band +: 16]}, problem);
    end
    write_register(ADDR_LAMBDA, 32'h0002_3456, problem);
    write_register(ADDR_FRAME_SIZE, {4'd0, 12'd512, 4'd0, 12'd1024}, problem);
    write_register(ADDR_CTRL, 32'd0, problem);
    wait_idle(problem);
    access(1'b1, ADDR_APPLY, 32'd1, read_data, latency);
    if (points == 0) begin
      check_annotation(start_edge);
    end
    if (latency != 1 && problem == "") begin
      problem = $sformatf("the APPLY of S1 took %0d edges, not 1", latency);
    end

    // ACCESS UNDER TEST
    if (shape == "grant") begin
      wait_idle(problem);
      write_register(ADDR_GAIN + 8'(4 * CHANGED_BAND), {16'd0, CHANGED_GAIN}, problem);
      wait_idle(problem);
      first_edge = 0;
      watching = 1'b1;
    end else if (shape == "clear") begin
      wait_idle(problem);
      pulse_events(3'b111);
      wait_status(3'b111, problem);
      write_register(ADDR_STATUS, 32'd4, problem);
      pulse_events(3'b100);
      wait_status(3'b111, problem);
      first_edge = 0;
    end else begin
      write_register(ADDR_GAIN + 8'(4 * CHANGED_BAND), {16'd0, CHANGED_GAIN}, problem);
      first_edge = 4;
    end

    // The reset is timed from the start the access will have, since in grant and clear it can assert
    // before the access is presented
    access_start = REG_PERIOD * ($floor($realtime / REG_PERIOD) + 1.5);
    reset_time = access_start + (reset_edge - first_edge) * REG_PERIOD + ack_clock_ns - offset_ps / 1000.0;
    if (reset_time <= $realtime && problem == "") begin
      problem = "the reset would assert before the access under test is timed";
    end
    if (!reference) begin
      fork
        begin
          #(reset_time - $realtime);
          if (shape == "core") begin
            rst_n = 1'b0;
          end else begin
            reg_rst_n = 1'b0;
          end
        end
      join_none
    end
    if (shape == "clear") begin
      present(1'b1, ADDR_STATUS, 32'd1);
    end else begin
      present(1'b1, ADDR_APPLY, 32'd1);
    end
    if (shape == "reg" && !reference) begin
      watching = 1'b1;
    end
    if (start_edge != access_start && problem == "") begin
      problem = $sformatf("the access under test started at %.3f ns, not %.3f ns", start_edge, access_start);
    end

    // Master: holds the access until csr_ack, and in the register reset for two cycles after it asserts
    for (int cycle = 1; cycle <= 40; cycle++) begin
      @(negedge reg_clk);
      if (csr_ack && csr_req) begin
        acknowledged = 1'b1;
        ack_edge = first_edge - 1 + cycle;
        csr_req = 1'b0;
      end
      if (reference) begin
        if (acknowledged) begin
          break;
        end
      end else if ($realtime > reset_time + RESET_CYCLES * REG_PERIOD) begin
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        break;
      end else if (shape != "core" && $realtime > reset_time + 2 * REG_PERIOD) begin
        csr_req = 1'b0;
      end
    end
    csr_req = 1'b0;

    // Replay or settling, then the pending set as the active set shows it
    repeat (8) @(negedge reg_clk);
    wait_idle(problem);
    repeat (20) @(negedge reg_clk);
    watching = 1'b0;
    pending = set_name(active);
    if (shape == "clear") begin
      read_status(flags, problem);
    end

    if (acknowledged) begin
      ack_label = $sformatf("R%0d", ack_edge);
    end else begin
      ack_label = "none";
    end

    // VERDICT
    if (problem != "") begin
      problem = {"set-up: ", problem};
    end else if (reference && shape == "grant") begin
      if (!acknowledged || ack_edge != 0) begin
        problem = $sformatf("set-up: the APPLY of S2 was not granted at R0 (ack %s)", ack_label);
      end else if (pending != "S2") begin
        problem = $sformatf("reference: pending set %s after the APPLY of S2", pending);
      end
    end else if (reference && shape == "clear") begin
      if (!acknowledged) begin
        problem = "set-up: the STATUS write was not acknowledged";
      end else if (flags !== 3'b110 || pending != "S1") begin
        problem = $sformatf("reference: STATUS %b and pending set %s after the clear of 001", flags, pending);
      end
    end else if (reference) begin
      if (!acknowledged || ack_edge <= reset_edge + 1) begin
        problem = $sformatf("set-up: the APPLY of S2 was acknowledged at R%0d, so it does not wait behind the transfer past R%0d",
                            ack_edge, reset_edge);
      end else if (pending != "S2") begin
        problem = $sformatf("reference: pending set %s after the APPLY of S2", pending);
      end
    end else if (shape == "core") begin
      if (!acknowledged) begin
        problem = "the APPLY of S2 was not acknowledged in the core reset";
      end else if (pending != "S2") begin
        problem = $sformatf("csr_ack for the APPLY of S2 at R%0d, but the replay left the pending set at %s", ack_edge, pending);
      end
    end else if (shape == "reg") begin
      if (acknowledged) begin
        problem = $sformatf("csr_ack for the APPLY of S2 at R%0d across the register reset", ack_edge);
      end else if (transfer_pulses != 0 || transfer_changes != 0) begin
        problem = $sformatf("the transfer register took %0d clock pulses and %0d changes after S1, pending set %s",
                            transfer_pulses, transfer_changes, pending);
      end else if (pending != "S1" && pending != "default") begin
        problem = $sformatf("pending set %s", pending);
      end
    end else if (shape == "grant") begin
      if (pending != "S1" && pending != "S2") begin
        problem = $sformatf("pending set %s after the APPLY of S2", pending);
      end
    end else begin
      // 111 if the clear was not done, 110 if it was done with exactly 001
      if (flags !== 3'b111 && flags !== 3'b110) begin
        problem = $sformatf("STATUS %b after the clear of 001", flags);
      end else if (pending != "S1") begin
        problem = $sformatf("pending set %s after the STATUS write", pending);
      end
    end

    if (reference) begin
      label = "reference";
      reset_label = "none (reference)";
    end else begin
      label = shape;
      reset_label = $sformatf("%0d ps before R%0d", offset_ps, reset_edge);
    end
    if (shape == "clear") begin
      $display("point %s R%0d %0d ps: ack %s, STATUS %b, pending %s", label, reset_edge, offset_ps, ack_label, flags, pending);
    end else begin
      $display("point %s R%0d %0d ps: ack %s, pending %s, transfer pulses %0d, changes %0d", label, reset_edge, offset_ps, ack_label,
               pending, transfer_pulses, transfer_changes);
    end
    if (problem != "") begin
      $display("FAIL %s reset %s: %s", shape, reset_label, problem);
      failed++;
    end
    points++;
  endtask

  // SDF ANNOTATION
  // The first APPLY of S1 is timed against the placed netlist's own static timing
  realtime ack_rise = 0;
  realtime transfer_rise = 0;

  always @(posedge ack_register) begin
    ack_rise = $realtime;
  end

  always @(posedge transfer_clock) begin
    transfer_rise = $realtime;
  end

  task automatic check_annotation(input realtime start_time);
    real ack_delay = ack_rise - start_time;
    real gate_delay = transfer_rise - start_time;
    $display("annotation: csr_ack register Q %.3f ns after the reg_clk edge (static timing %.3f ns), transfer clock %.3f ns (%.3f ns)",
             ack_delay, expected_ack_ns, gate_delay, expected_gate_ns);
    if (ack_delay < expected_ack_ns - 0.1 || ack_delay > expected_ack_ns + 0.1 ||
        gate_delay < expected_gate_ns - 0.1 || gate_delay > expected_gate_ns + 0.1) begin
      $display("FAIL annotation: simulated delays differ from static timing by more than 0.1 ns");
      failed++;
    end
  endtask

  // SWEEP
  initial begin
    string sdf_file;
    string points_file;
    int points_handle;
    int offset_ps;

    if (!$value$plusargs("shape=%s", shape) || !$value$plusargs("edge=%d", reset_edge) || !$value$plusargs("sdf=%s", sdf_file) ||
        !$value$plusargs("points=%s", points_file) || !$value$plusargs("ack_clock=%f", ack_clock_ns) ||
        !$value$plusargs("ack_q=%f", expected_ack_ns) || !$value$plusargs("gate_clock=%f", expected_gate_ns) ||
        !$value$plusargs("core_period=%f", core_period)) begin
      $display("FAIL bench: a plusarg is missing");
      $finish;
    end
    if (shape != "core" && shape != "reg" && shape != "grant" && shape != "clear") begin
      $display("FAIL bench: unknown shape %s", shape);
      $finish;
    end
    $sdf_annotate(sdf_file, dut);

    wait (first_set !== 'x);
    @(negedge reg_clk);
    run_point(0, 1'b1);
    points_handle = $fopen(points_file, "r");
    if (points_handle == 0) begin
      $display("FAIL bench: cannot read %s", points_file);
      $finish;
    end
    while ($fscanf(points_handle, "%d", offset_ps) == 1) begin
      run_point(offset_ps, 1'b0);
    end
    $display("%s R%0d summary: %0d points, %0d failed", shape, reset_edge, points - 1, failed);
    $finish;
  end

endmodule
