module lcs_shadow #(
  parameter int DEPTH_LANES = 16,
  localparam int BEATS = 1024 / DEPTH_LANES,
  localparam int BEAT_BITS = $clog2(BEATS)
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     beat_fresh,
  input  logic [8*DEPTH_LANES-1:0] beat_data,
  input  logic [BEAT_BITS-1:0]     beat_index,
  input  logic                     beat_odd,
  input  logic                     beat_first,

  input  logic [7:0]               frame_sheath_bins,
  input  logic [10:0]              frame_shadow_end,
  input  logic [17:0]              frame_shadow_threshold,

  output logic                     shadow_flag
);

  localparam int PAIRS = DEPTH_LANES / 2;
  localparam int LANE_BITS = $clog2(DEPTH_LANES);
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  // window of the beat
  // The beat register is read in the cycle after it is loaded, when the
  // frame copy already holds the settings of the frame that the beat is in.
  logic [9:0]            window_start;
  logic [10-LANE_BITS:0] start_beat;
  logic [LANE_BITS-1:0]  start_offset;
  logic [10-LANE_BITS:0] end_beat;
  logic [LANE_BITS-1:0]  end_offset;
  logic [10-LANE_BITS:0] index;
  logic                  after_start;
  logic                  at_start;
  logic                  before_end;
  logic                  at_end;
  logic [7:0]            masked [DEPTH_LANES];

  assign window_start = {frame_sheath_bins, 2'b00};
  assign start_beat = (11-LANE_BITS)'(window_start >> LANE_BITS);
  assign start_offset = window_start[LANE_BITS-1:0];
  assign end_beat = frame_shadow_end[10:LANE_BITS];
  assign end_offset = frame_shadow_end[LANE_BITS-1:0];
  assign index = (11-LANE_BITS)'(beat_index);
  assign after_start = index > start_beat;
  assign at_start = index == start_beat;
  assign before_end = index < end_beat;
  assign at_end = index == end_beat;

  always_comb begin
    for (int i = 0; i < DEPTH_LANES; i++) begin
      if ((after_start || (at_start && (LANE_BITS'(i) >= start_offset)))
          && (before_end || (at_end && (LANE_BITS'(i) < end_offset)))) begin
        masked[i] = beat_data[8*i +: 8];
      end else begin
        masked[i] = 8'd0;
      end
    end
  end

  // sums of sample pairs
  logic [8:0] pair_sum [PAIRS];
  logic       pair_valid;
  logic       pair_line_start;
  logic       pair_line_end;
  logic       pair_odd;
  logic       pair_first;

  always_ff @(posedge clk) begin
    for (int g = 0; g < PAIRS; g++) begin
      pair_sum[g] <= {1'b0, masked[2*g]} + {1'b0, masked[2*g+1]};
    end
    pair_line_start <= beat_index == '0;
    pair_line_end <= beat_index == LAST_BEAT;
    pair_odd <= beat_odd;
    pair_first <= beat_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= beat_fresh;
    end
  end

  // half sums
  logic [10:0] node [1:PAIRS-2];
  logic [10:0] half [2];
  logic [10:0] half_q [2];
  logic        half_valid;
  logic        half_line_start;
  logic        half_line_end;
  logic        half_odd;
  logic        half_first;

  always_comb begin
    for (int g = 0; g < PAIRS / 2; g++) begin
      node[PAIRS/2-1+g] = 11'(pair_sum[2*g]) + 11'(pair_sum[2*g+1]);
    end
    for (int n = PAIRS / 2 - 2; n >= 1; n--) begin
      node[n] = node[2*n+1] + node[2*n+2];
    end
    half[0] = node[1];
    half[1] = node[2];
  end

  always_ff @(posedge clk) begin
    half_q <= half;
    half_line_start <= pair_line_start;
    half_line_end <= pair_line_end;
    half_odd <= pair_odd;
    half_first <= pair_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= pair_valid;
    end
  end

  // beat sum
  // The halves are added in a stage of their own, because a three-input add
  // into the 18-bit line sum missed the clock after placement.
  logic [11:0] whole_q;
  logic        whole_valid;
  logic        whole_line_start;
  logic        whole_line_end;
  logic        whole_odd;
  logic        whole_first;

  always_ff @(posedge clk) begin
    whole_q <= 12'(half_q[0]) + 12'(half_q[1]);
    whole_line_start <= half_line_start;
    whole_line_end <= half_line_end;
    whole_odd <= half_odd;
    whole_first <= half_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      whole_valid <= 1'b0;
    end else begin
      whole_valid <= half_valid;
    end
  end

  // line sum
  logic [17:0] line_sum;
  logic        line_valid;
  logic        line_end;
  logic        line_odd;

  always_ff @(posedge clk) begin
    if (whole_valid) begin
      line_sum <= (whole_line_start ? 18'd0 : line_sum) + 18'(whole_q);
    end
    line_end <= whole_line_end;
    line_odd <= whole_odd;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= whole_valid;
    end
  end

  // pair flag
  // The threshold is taken as a frame's first beat enters the line sum, so
  // the last line of the frame before is still compared with its own.
  logic [17:0] threshold;
  logic        shadowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else if (whole_valid & whole_first) begin
      threshold <= frame_shadow_threshold;
    end
  end

  assign shadowed = line_sum < threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_flag <= 1'b0;
    end else if (line_valid & line_end) begin
      shadow_flag <= shadowed | (line_odd & shadow_flag);
    end
  end

endmodule
