module lcs_acs_lane #(
  parameter int STATES = 4,
  parameter int METRIC_BITS = 14,
  parameter bit HAS_LOWER = 1'b1,
  parameter bit HAS_UPPER = 1'b1
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              compare,
  input  logic [1:0]                        compare_position,
  input  logic                              sweep,
  input  logic                              select,
  input  logic [1:0]                        select_position,
  input  logic                              first,
  input  logic                              cost_bank,
  input  logic                              shadow,
  input  logic [3:0]                        penalty,
  input  logic [3:0]                        flat_cost,
  input  logic [STATES/4-1:0]               load_bank0,
  input  logic [STATES/4-1:0]               load_bank1,
  input  logic [STATES*4-1:0]               load_data,
  input  logic [METRIC_BITS-1:0]            lower_metric,
  input  logic [METRIC_BITS-1:0]            upper_metric,
  output logic [METRIC_BITS-1:0]            bottom_metric,
  output logic [METRIC_BITS-1:0]            top_metric,
  output logic [STATES/4*2-1:0]             pointers,
  output logic [STATES/4*METRIC_BITS-1:0]   least_metric,
  output logic [STATES/4*2-1:0]             least_position
);

  // One datapath serves the four states of a quad, one state a cycle. A state
  // is rewritten while the next one still reads it, so only the bottom state
  // keeps an old copy, for the quad below.
  localparam int QUADS = STATES / 4;

  logic [METRIC_BITS-1:0] quad_bottom [QUADS+1];
  logic [METRIC_BITS-1:0] quad_top [QUADS+1];

  assign quad_top[0] = lower_metric;
  assign quad_bottom[QUADS] = upper_metric;
  assign bottom_metric = quad_bottom[0];
  assign top_metric = quad_top[QUADS];

  for (genvar q = 0; q < QUADS; q++) begin : g_quad
    localparam bit LOWER_EDGE = (q == 0) && !HAS_LOWER;
    localparam bit UPPER_EDGE = (q == QUADS - 1) && !HAS_UPPER;

    logic                   bank0_clk;
    logic                   bank1_clk;
    logic                   bottom_clk;
    logic                   base_clk;
    logic                   least_clk;
    logic [15:0]            cost0_q;
    logic [15:0]            cost1_q;
    logic [METRIC_BITS-1:0] metric_q [4];
    logic [METRIC_BITS-1:0] bottom_q;
    logic [METRIC_BITS-1:0] base_q;
    logic [METRIC_BITS-1:0] least_q;
    logic [1:0]             least_position_q;
    logic [3:0]             step_q;
    logic                   sweep_q;

    // state under compare, one-hot, a cycle behind the group copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_q <= '0;
        sweep_q <= 1'b0;
      end else begin
        step_q <= compare ? 4'(1 << compare_position) : 4'd0;
        sweep_q <= sweep;
      end
    end

    // cost banks
    lcs_clock_gate u_bank0_gate (
      .clk         (clk),
      .enable      (load_bank0[q]),
      .test_enable (scan_en),
      .gclk        (bank0_clk)
    );

    lcs_clock_gate u_bank1_gate (
      .clk         (clk),
      .enable      (load_bank1[q]),
      .test_enable (scan_en),
      .gclk        (bank1_clk)
    );

    always_ff @(posedge bank0_clk) begin
      cost0_q <= load_data[q*16 +: 16];
    end

    always_ff @(posedge bank1_clk) begin
      cost1_q <= load_data[q*16 +: 16];
    end

    // operands of the state under compare
    logic [METRIC_BITS-1:0] lower;
    logic [METRIC_BITS-1:0] middle;
    logic [METRIC_BITS-1:0] upper;
    logic [METRIC_BITS-1:0] lower_plus;
    logic [METRIC_BITS-1:0] upper_plus;
    logic                   lower_exists;
    logic                   upper_exists;

    assign lower = ({METRIC_BITS{step_q[0]}} & quad_top[q])
                 | ({METRIC_BITS{step_q[1]}} & metric_q[0])
                 | ({METRIC_BITS{step_q[2]}} & metric_q[1])
                 | ({METRIC_BITS{step_q[3]}} & metric_q[2]);
    assign middle = ({METRIC_BITS{step_q[0]}} & metric_q[0])
                  | ({METRIC_BITS{step_q[1]}} & metric_q[1])
                  | ({METRIC_BITS{step_q[2]}} & metric_q[2])
                  | ({METRIC_BITS{step_q[3]}} & metric_q[3]);
    assign upper = ({METRIC_BITS{step_q[0]}} & metric_q[1])
                 | ({METRIC_BITS{step_q[1]}} & metric_q[2])
                 | ({METRIC_BITS{step_q[2]}} & metric_q[3])
                 | ({METRIC_BITS{step_q[3]}} & quad_bottom[q+1]);

    assign lower_exists = !LOWER_EDGE || !step_q[0];
    assign upper_exists = !UPPER_EDGE || !step_q[3];
    assign lower_plus = lower + METRIC_BITS'(penalty);
    assign upper_plus = upper + METRIC_BITS'(penalty);

    // compare cycle, the first stage starting every path from zero
    logic                   lower_wins;
    logic                   upper_wins;
    logic                   lower_first;
    logic                   take_lower;
    logic                   take_upper;
    logic                   take_straight;
    logic [METRIC_BITS-1:0] base;

    assign lower_wins = lower_exists && (lower_plus < middle);
    assign upper_wins = upper_exists && (upper_plus < middle);
    assign lower_first = lower <= upper;
    assign take_lower = !first && lower_wins && (!upper_wins || lower_first);
    assign take_upper = !first && upper_wins && (!lower_wins || !lower_first);
    assign take_straight = !first && !lower_wins && !upper_wins;

    assign base = ({METRIC_BITS{take_lower}} & lower_plus)
                | ({METRIC_BITS{take_upper}} & upper_plus)
                | ({METRIC_BITS{take_straight}} & middle);

    assign pointers[q*2 +: 2] = {take_upper, !take_lower && !take_upper};

    lcs_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (|step_q),
      .test_enable (scan_en),
      .gclk        (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base_q <= base;
    end

    // old bottom metric for the quad below
    lcs_clock_gate u_bottom_gate (
      .clk         (clk),
      .enable      (step_q[0]),
      .test_enable (scan_en),
      .gclk        (bottom_clk)
    );

    always_ff @(posedge bottom_clk) begin
      bottom_q <= metric_q[0];
    end

    assign quad_bottom[q] = bottom_q;
    assign quad_top[q+1] = metric_q[3];

    // select cycle: cost add and write
    logic [3:0]             stored_cost;
    logic [3:0]             cost;
    logic [METRIC_BITS-1:0] metric_next;

    assign stored_cost = cost_bank ? cost1_q[select_position*4 +: 4] : cost0_q[select_position*4 +: 4];
    assign cost = shadow ? flat_cost : stored_cost;
    assign metric_next = base_q + METRIC_BITS'(cost);

    for (genvar p = 0; p < 4; p++) begin : g_state
      logic                   metric_clk;
      logic [METRIC_BITS-1:0] metric_state_q;

      lcs_clock_gate u_metric_gate (
        .clk         (clk),
        .enable      (select && select_position == 2'(p)),
        .test_enable (scan_en),
        .gclk        (metric_clk)
      );

      always_ff @(posedge metric_clk) begin
        metric_state_q <= metric_next;
      end

      assign metric_q[p] = metric_state_q;
    end

    // least metric of the quad, swept after the last stage, the lower position winning a tie
    logic take_least;

    assign take_least = step_q[0] || middle < least_q;

    lcs_clock_gate u_least_gate (
      .clk         (clk),
      .enable      (sweep_q && take_least),
      .test_enable (scan_en),
      .gclk        (least_clk)
    );

    always_ff @(posedge least_clk) begin
      least_q <= middle;
      least_position_q <= {step_q[3] || step_q[2], step_q[3] || step_q[1]};
    end

    assign least_metric[q*METRIC_BITS +: METRIC_BITS] = least_q;
    assign least_position[q*2 +: 2] = least_position_q;
  end

endmodule
