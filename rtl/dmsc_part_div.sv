// Regression divides of the window moments, given to the dividers in turn by tile column.
module dmsc_part_div
  import dmsc_part_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic                           task_valid,
  input  logic [TILE_WIDTH-1:0]          task_column,
  input  logic signed [MOMENT_WIDTH-1:0] numerator,
  input  logic [MOMENT_WIDTH-1:0]        denominator,
  output logic                           quotient_valid,
  output logic [COEF_WIDTH-1:0]          quotient
);

  localparam int DIVISOR_WIDTH = MOMENT_WIDTH + 2;  // 4 M
  localparam logic [COEF_WIDTH-1:0] COEF_MAX = '1;

  logic [DIVISOR_WIDTH-1:0] divisor;
  logic [DIVISOR_WIDTH-1:0] dividend;
  logic zero;
  logic saturate;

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

  // RANGE
  // Outside 0 < N < 4M the quotient is fixed, and inside it the remainder stays below 4M.
  assign divisor = {denominator, 2'b00};
  assign dividend = {3'b0, numerator[MOMENT_WIDTH-2:0]};
  assign zero = numerator <= 0 || denominator == '0;
  assign saturate = dividend >= divisor;

  if (NUM_DIVIDERS == 1) begin : g_pipelined

    // PIPELINED DIVIDER
    // Thirteen radix-2 stages, the first fed straight from the task, then three result stages.
    localparam int STAGES = COEF_WIDTH;

    logic [STAGES:1] stage_valid;
    logic [STAGES:1][DIVISOR_WIDTH-1:0] stage_remainder;
    logic [STAGES:1][DIVISOR_WIDTH-1:0] stage_divisor;
    logic [STAGES:1][COEF_WIDTH-1:0] stage_quotient;
    logic [STAGES:1] stage_zero;
    logic [STAGES:1] stage_saturate;
    logic [3:1] result_valid;
    logic [3:1][COEF_WIDTH-1:0] result;
    logic [STAGES:1][DIVISOR_WIDTH:0] shifted;
    logic [STAGES:1][DIVISOR_WIDTH+1:0] difference;

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
      if (stage == 1) begin : g_first
        assign shifted[stage] = {dividend, 1'b0};
        assign difference[stage] = {1'b0, shifted[stage]} - {2'b0, divisor};
      end else begin : g_next
        assign shifted[stage] = {stage_remainder[stage-1], 1'b0};
        assign difference[stage] = {1'b0, shifted[stage]} - {2'b0, stage_divisor[stage-1]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid <= '0;
        result_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[STAGES-1:1], task_valid};
        result_valid <= {result_valid[2:1], stage_valid[STAGES]};
      end
    end

    always_ff @(posedge clk) begin
      stage_remainder[1] <= difference[1][DIVISOR_WIDTH+1] ? shifted[1][DIVISOR_WIDTH-1:0] : difference[1][DIVISOR_WIDTH-1:0];
      stage_divisor[1] <= divisor;
      stage_quotient[1] <= {{(COEF_WIDTH-1){1'b0}}, ~difference[1][DIVISOR_WIDTH+1]};
      stage_zero[1] <= zero;
      stage_saturate[1] <= saturate;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_remainder[stage] <= difference[stage][DIVISOR_WIDTH+1] ? shifted[stage][DIVISOR_WIDTH-1:0] : difference[stage][DIVISOR_WIDTH-1:0];
        stage_divisor[stage] <= stage_divisor[stage-1];
        stage_quotient[stage] <= {stage_quotient[stage-1][COEF_WIDTH-2:0], ~difference[stage][DIVISOR_WIDTH+1]};
        stage_zero[stage] <= stage_zero[stage-1];
        stage_saturate[stage] <= stage_saturate[stage-1];
      end
      result[1] <= stage_zero[STAGES] ? '0 : stage_saturate[STAGES] ? COEF_MAX : stage_quotient[STAGES];
      result[2] <= result[1];
      result[3] <= result[2];
    end

    assign quotient_valid = result_valid[3];
    assign quotient = result[3];

  end else begin : g_iterative

    // ITERATIVE DIVIDERS
    // Each divider has DIV_LATENCY advances for a task and holds its quotient until the last of them.
    localparam int STEP_BITS = (NUM_DIVIDERS == 2) ? 2 : 1;
    localparam int STEPS = (COEF_WIDTH + STEP_BITS - 1) / STEP_BITS;
    localparam int QUOTIENT_WIDTH = STEPS * STEP_BITS;
    localparam int INDEX_WIDTH = $clog2(NUM_DIVIDERS);
    localparam int COUNT_WIDTH = $clog2(DIV_LATENCY);

    logic [INDEX_WIDTH-1:0] index;
    logic [NUM_DIVIDERS-1:0] busy;
    logic [NUM_DIVIDERS-1:0] due;
    logic [NUM_DIVIDERS-1:0][COEF_WIDTH-1:0] result;

    assign index = task_column[INDEX_WIDTH-1:0];

    for (genvar unit = 0; unit < NUM_DIVIDERS; unit++) begin : g_unit
      logic start;
      logic step;
      logic task_clk;
      logic step_clk;
      logic pending;
      logic [COUNT_WIDTH-1:0] count;
      logic [DIVISOR_WIDTH-1:0] remainder;
      logic [DIVISOR_WIDTH-1:0] unit_divisor;
      logic [QUOTIENT_WIDTH-1:0] unit_quotient;
      logic unit_zero;
      logic unit_saturate;
      logic [DIVISOR_WIDTH-1:0] next_remainder;
      logic [STEP_BITS-1:0] digit;

      assign start = task_valid && index == unit;
      assign step = count >= COUNT_WIDTH'(DIV_LATENCY - STEPS);
      assign busy[unit] = count != '0;
      assign due[unit] = pending && count == '0;

      if (STEP_BITS == 1) begin : g_radix2
        logic [DIVISOR_WIDTH:0] shifted;
        logic [DIVISOR_WIDTH+1:0] difference;
        assign shifted = {remainder, 1'b0};
        assign difference = {1'b0, shifted} - {2'b0, unit_divisor};
        assign digit = ~difference[DIVISOR_WIDTH+1];
        assign next_remainder = digit[0] ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
      end else begin : g_radix4
        logic [DIVISOR_WIDTH+1:0] triple;
        logic [DIVISOR_WIDTH+1:0] shifted;
        logic [DIVISOR_WIDTH+2:0] difference1;
        logic [DIVISOR_WIDTH+2:0] difference2;
        logic [DIVISOR_WIDTH+2:0] difference3;
        always_ff @(posedge task_clk) begin
          triple <= {2'b0, divisor} + {1'b0, divisor, 1'b0};
        end
        assign shifted = {remainder, 2'b00};
        assign difference1 = {1'b0, shifted} - {3'b0, unit_divisor};
        assign difference2 = {1'b0, shifted} - {2'b0, unit_divisor, 1'b0};
        assign difference3 = {1'b0, shifted} - {1'b0, triple};
        always_comb begin
          if (!difference3[DIVISOR_WIDTH+2]) begin
            digit = 2'd3;
            next_remainder = difference3[DIVISOR_WIDTH-1:0];
          end else if (!difference2[DIVISOR_WIDTH+2]) begin
            digit = 2'd2;
            next_remainder = difference2[DIVISOR_WIDTH-1:0];
          end else if (!difference1[DIVISOR_WIDTH+2]) begin
            digit = 2'd1;
            next_remainder = difference1[DIVISOR_WIDTH-1:0];
          end else begin
            digit = 2'd0;
            next_remainder = shifted[DIVISOR_WIDTH-1:0];
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
          pending <= 1'b0;
        end else begin
          if (start) begin
            if (checks_on) begin
              assert (!busy[unit]) else $error("divider %0d is given a task while busy", unit);
            end
            count <= COUNT_WIDTH'(DIV_LATENCY - 1);
            pending <= 1'b1;
          end else begin
            if (busy[unit]) begin
              count <= count - 1'b1;
            end
            if (due[unit]) begin
              pending <= 1'b0;
            end
          end
        end
      end

      // The task operands take a clock of their own, and the remainder and quotient a clock for each step.
      dmsc_clock_gate u_task_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (task_clk)
      );

      dmsc_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (start || step),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
      );

      always_ff @(posedge task_clk) begin
        unit_divisor <= divisor;
        unit_zero <= zero;
        unit_saturate <= saturate;
      end

      always_ff @(posedge step_clk) begin
        if (start) begin
          remainder <= dividend;
          unit_quotient <= '0;
        end else begin
          remainder <= next_remainder;
          unit_quotient <= {unit_quotient[QUOTIENT_WIDTH-STEP_BITS-1:0], digit};
        end
      end

      // A radix-4 divider forms one quotient bit more than a needs and drops it.
      assign result[unit] = unit_zero ? '0 : unit_saturate ? COEF_MAX : unit_quotient[QUOTIENT_WIDTH-1 -: COEF_WIDTH];
    end

    always_comb begin
      quotient = '0;
      for (int unit = 0; unit < NUM_DIVIDERS; unit++) begin
        quotient = quotient | (due[unit] ? result[unit] : '0);
      end
    end

    assign quotient_valid = |due;

  end

endmodule
