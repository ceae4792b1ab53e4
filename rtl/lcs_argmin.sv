module lcs_argmin #(
  parameter int METRIC_BITS = 14
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [64*METRIC_BITS-1:0] least_metric,
  input  logic [127:0]              least_position,
  output logic                      done,
  output logic [7:0]                state
);

  // the least of each quad comes from the lanes; a register after every second level
  localparam int LEVELS = 6;
  localparam int STEPS = LEVELS / 2;

  logic             tree_clk;
  logic [STEPS-1:0] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STEPS-2:0], start};
    end
  end

  // window
  // The tree gate is copied beside its registers by the clock-tree script, so
  // one gate above the copies stops their branch outside the window.
  logic window_clk;

  lcs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (start || (|valid_q)),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  lcs_clock_gate u_tree_gate (
    .clk         (window_clk),
    .enable      (start || (|valid_q[STEPS-2:0])),
    .test_enable (scan_en),
    .gclk        (tree_clk)
  );

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int NODES = 64 >> l;

    logic [METRIC_BITS-1:0] value_out [NODES];
    logic [7:0]             index_out [NODES];

    if (l == 0) begin : g_leaf
      for (genvar i = 0; i < NODES; i++) begin : g_node
        assign value_out[i] = least_metric[i*METRIC_BITS +: METRIC_BITS];
        assign index_out[i] = {6'd0, least_position[i*2 +: 2]};
      end
    end else begin : g_compare
      for (genvar i = 0; i < NODES; i++) begin : g_node
        logic [METRIC_BITS-1:0] low_value;
        logic [METRIC_BITS-1:0] high_value;
        logic [7:0]             low_index;
        logic [7:0]             high_index;
        logic                   take_high;
        logic [METRIC_BITS-1:0] value;
        logic [7:0]             index;

        assign low_value = g_level[l-1].value_out[2*i];
        assign high_value = g_level[l-1].value_out[2*i+1];
        assign low_index = g_level[l-1].index_out[2*i];
        assign high_index = g_level[l-1].index_out[2*i+1] | 8'(1 << (l + 1));

        // the lower index wins a tie
        assign take_high = high_value < low_value;
        assign value = take_high ? high_value : low_value;
        assign index = take_high ? high_index : low_index;

        if (l % 2 == 0) begin : g_register
          logic [METRIC_BITS-1:0] value_q;
          logic [7:0]             index_q;

          always_ff @(posedge tree_clk) begin
            value_q <= value;
            index_q <= index;
          end

          assign value_out[i] = value_q;
          assign index_out[i] = index_q;
        end else begin : g_pass
          assign value_out[i] = value;
          assign index_out[i] = index;
        end
      end
    end
  end

  assign done = valid_q[STEPS-1];
  assign state = g_level[LEVELS].index_out[0];

endmodule
