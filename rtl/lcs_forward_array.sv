module lcs_forward_array #(
  parameter int DEPTH_LANES = 16,
  parameter int METRIC_BITS = 14
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       compare,
  input  logic [1:0]                 compare_position,
  input  logic                       sweep,
  input  logic                       select,
  input  logic [1:0]                 select_position,
  input  logic                       shift,
  input  logic                       first,
  input  logic                       cost_bank,
  input  logic                       shadow,
  input  logic [3:0]                 penalty,
  input  logic [3:0]                 flat_cost,
  input  logic                       stream_valid,
  input  logic [5:0]                 stream_lane,
  input  logic [15:0]                stream_data,
  input  logic                       stream_bank,
  input  logic                       read_valid,
  input  logic [2:0]                 read_word,
  input  logic                       read_bank,
  input  logic [127:0]               cost_rdata,
  output logic [64*METRIC_BITS-1:0]  least_metric,
  output logic [127:0]               least_position,
  output logic [255:0]               pointer_words
);

  localparam int FORWARD_LANES = 4 * DEPTH_LANES;
  localparam int STATES = 256 / FORWARD_LANES;
  localparam int QUADS = STATES / 4;
  localparam int GROUPS = 8;
  localparam int GROUP_LANES = FORWARD_LANES / GROUPS;

  // group copies of the stage controls
  logic [GROUPS-1:0]       group_compare;
  logic [GROUPS-1:0][1:0]  group_compare_position;
  logic [GROUPS-1:0]       group_sweep;
  logic [GROUPS-1:0]       group_select;
  logic [GROUPS-1:0][1:0]  group_select_position;
  logic [GROUPS-1:0]       group_shift;
  logic [GROUPS-1:0]       group_first;
  logic [GROUPS-1:0]       group_cost_bank;
  logic [GROUPS-1:0]       group_shadow;
  logic [GROUPS-1:0][3:0]  group_penalty;
  logic [GROUPS-1:0][3:0]  group_flat_cost;
  logic [GROUPS-1:0]       group_stream_valid;
  logic [GROUPS-1:0][5:0]  group_stream_lane;
  logic [GROUPS-1:0][15:0] group_stream_data;
  logic [GROUPS-1:0]       group_stream_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_compare <= '0;
      group_sweep <= '0;
      group_select <= '0;
      group_shift <= '0;
      group_stream_valid <= '0;
    end else begin
      group_compare <= {GROUPS{compare}};
      group_sweep <= {GROUPS{sweep}};
      group_select <= {GROUPS{select}};
      group_shift <= {GROUPS{shift}};
      group_stream_valid <= {GROUPS{stream_valid}};
    end
  end

  always_ff @(posedge clk) begin
    group_compare_position <= {GROUPS{compare_position}};
    group_select_position <= {GROUPS{select_position}};
    group_first <= {GROUPS{first}};
    group_cost_bank <= {GROUPS{cost_bank}};
    group_shadow <= {GROUPS{shadow}};
    group_penalty <= {GROUPS{penalty}};
    group_flat_cost <= {GROUPS{flat_cost}};
    group_stream_lane <= {GROUPS{stream_lane}};
    group_stream_data <= {GROUPS{stream_data}};
    group_stream_bank <= {GROUPS{stream_bank}};
  end

  // cost read data, one register per cost bank
  logic [3:0]        spread_valid;
  logic [3:0][2:0]   spread_word;
  logic [3:0]        spread_bank;
  logic [3:0][31:0]  spread_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_valid <= '0;
    end else begin
      spread_valid <= {4{read_valid}};
    end
  end

  always_ff @(posedge clk) begin
    spread_word <= {4{read_word}};
    spread_bank <= {4{read_bank}};
    spread_data <= cost_rdata;
  end

  // cost loading, 16 bits a quad
  logic [63:0]       load_bank0;
  logic [63:0]       load_bank1;
  logic [64*16-1:0]  load_data;

  for (genvar q = 0; q < 64; q++) begin : g_load
    localparam int GROUP = q / 8;
    localparam int BANK = q / 16;
    localparam int WORD = (q % 16) / 2;
    localparam int HALF = q % 2;

    logic stream_hit;
    logic read_hit;

    assign stream_hit = group_stream_valid[GROUP] && group_stream_lane[GROUP] == 6'(q);
    assign read_hit = spread_valid[BANK] && spread_word[BANK] == 3'(WORD);
    assign load_bank0[q] = (stream_hit && !group_stream_bank[GROUP]) || (read_hit && !spread_bank[BANK]);
    assign load_bank1[q] = (stream_hit && group_stream_bank[GROUP]) || (read_hit && spread_bank[BANK]);
    assign load_data[q*16 +: 16] = stream_hit ? group_stream_data[GROUP] : spread_data[BANK][HALF*16 +: 16];

    assert property (@(posedge clk) disable iff (!rst_n) !(stream_hit && read_hit))
      else $error("quad %0d costs loaded from the stream and the cost banks in one cycle", q);
  end

  // group clocks
  // Each group's lanes and pointer-word gates hang on a gate of their own, so
  // that the branch above the leaf gates stops between stages. The enable
  // covers every leaf enable of the group and every change of the lanes'
  // stage and sweep flops. A sweep cycle is always a compare cycle.
  logic [GROUPS-1:0]      group_clk;
  logic [GROUPS-1:0][3:0] group_take_q;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic active;

    assign active = group_compare[g] || (|group_take_q[g]) || group_select[g] || group_shift[g]
                 || (group_stream_valid[g] && group_stream_lane[g][5:3] == 3'(g))
                 || (spread_valid[g/2] && spread_word[g/2][2] == 1'(g % 2));

    lcs_clock_gate u_branch_gate (
      .clk         (clk),
      .enable      (active),
      .test_enable (scan_en),
      .gclk        (group_clk[g])
    );

    assert property (@(posedge clk) disable iff (!rst_n) !group_sweep[g] || group_compare[g])
      else $error("group %0d sweeps without a compare", g);

    for (genvar q = 8 * g; q < 8 * g + 8; q++) begin : g_covered
      assert property (@(posedge clk) disable iff (!rst_n) !(load_bank0[q] || load_bank1[q]) || active)
        else $error("quad %0d costs loaded while group %0d is stopped", q, g);
    end
  end

  // lanes
  logic [METRIC_BITS-1:0] bottom_metric [FORWARD_LANES];
  logic [METRIC_BITS-1:0] top_metric [FORWARD_LANES];
  logic [127:0]           pointers;

  for (genvar l = 0; l < FORWARD_LANES; l++) begin : g_lane
    localparam int GROUP = l / GROUP_LANES;

    logic [METRIC_BITS-1:0] lower_metric;
    logic [METRIC_BITS-1:0] upper_metric;

    if (l == 0) begin : g_west
      assign lower_metric = '0;
    end else begin : g_inner_west
      assign lower_metric = top_metric[l-1];
    end

    if (l == FORWARD_LANES - 1) begin : g_east
      assign upper_metric = '0;
    end else begin : g_inner_east
      assign upper_metric = bottom_metric[l+1];
    end

    lcs_acs_lane #(
      .STATES      (STATES),
      .METRIC_BITS (METRIC_BITS),
      .HAS_LOWER   (l != 0),
      .HAS_UPPER   (l != FORWARD_LANES - 1)
    ) u_lane (
      .clk              (group_clk[GROUP]),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .compare          (group_compare[GROUP]),
      .compare_position (group_compare_position[GROUP]),
      .sweep            (group_sweep[GROUP]),
      .select           (group_select[GROUP]),
      .select_position  (group_select_position[GROUP]),
      .first            (group_first[GROUP]),
      .cost_bank        (group_cost_bank[GROUP]),
      .shadow           (group_shadow[GROUP]),
      .penalty          (group_penalty[GROUP]),
      .flat_cost        (group_flat_cost[GROUP]),
      .load_bank0       (load_bank0[l*QUADS +: QUADS]),
      .load_bank1       (load_bank1[l*QUADS +: QUADS]),
      .load_data        (load_data[l*STATES*4 +: STATES*4]),
      .lower_metric     (lower_metric),
      .upper_metric     (upper_metric),
      .bottom_metric    (bottom_metric[l]),
      .top_metric       (top_metric[l]),
      .pointers         (pointers[l*QUADS*2 +: QUADS*2]),
      .least_metric     (least_metric[l*QUADS*METRIC_BITS +: QUADS*METRIC_BITS]),
      .least_position   (least_position[l*QUADS*2 +: QUADS*2])
    );
  end

  // pointer words, built one position a cycle, word 1 moved to the port a cycle later
  for (genvar g = 0; g < GROUPS; g++) begin : g_pointer
    logic [31:0] word_q;
    logic [3:0]  take_q;

    assign group_take_q[g] = take_q;

    // the lanes compare a cycle after the group copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        take_q <= '0;
      end else begin
        take_q <= group_compare[g] ? 4'(1 << group_compare_position[g]) : 4'd0;
      end
    end

    for (genvar p = 0; p < 4; p++) begin : g_position
      logic word_clk;
      logic upper_clk;
      logic taken;

      assign taken = take_q[p];

      lcs_clock_gate u_word_gate (
        .clk         (group_clk[g]),
        .enable      (taken || group_shift[g]),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      lcs_clock_gate u_upper_gate (
        .clk         (group_clk[g]),
        .enable      (taken),
        .test_enable (scan_en),
        .gclk        (upper_clk)
      );

      for (genvar j = 0; j < 4; j++) begin : g_quad
        logic [1:0] word_bits;
        logic [1:0] upper_bits;

        always_ff @(posedge word_clk) begin
          word_bits <= group_shift[g] ? upper_bits : pointers[(8*g+j)*2 +: 2];
        end

        always_ff @(posedge upper_clk) begin
          upper_bits <= pointers[(8*g+4+j)*2 +: 2];
        end

        assign word_q[(4*j+p)*2 +: 2] = word_bits;
      end
    end

    assign pointer_words[g*32 +: 32] = word_q;
  end

endmodule
