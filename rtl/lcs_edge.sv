module lcs_edge #(
  parameter int DEPTH_LANES = 16,
  localparam int BEATS = 1024 / DEPTH_LANES,
  localparam int BEAT_BITS = $clog2(BEATS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     beat_take,
  input  logic                     beat_kill,
  input  logic                     beat_retire,
  input  logic [8*DEPTH_LANES-1:0] beat_data,
  input  logic [BEAT_BITS-1:0]     beat_index,
  input  logic [8:0]               beat_line,
  input  logic                     beat_first,
  input  logic                     beat_live,

  input  logic [7:0]               frame_sheath_bins,
  input  logic [2:0]               frame_qshift,
  input  logic                     shadow_flag,

  output logic                     cost_valid,
  output logic [7:0]               cost_angle,
  output logic [5:0]               cost_lane,
  output logic [15:0]              cost_data,
  output logic                     pair_done,
  output logic [7:0]               pair_angle,
  output logic                     pair_shadow
);

  localparam int BINS = DEPTH_LANES / 4;
  localparam int SPAN = DEPTH_LANES + 15;
  localparam int QUADS = DEPTH_LANES + 12;
  localparam int OCTETS = DEPTH_LANES + 8;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  // window hand-over
  // Beat b leaves the beat register when beat b+1 arrives. The last beat of
  // an A-line leaves one cycle after it arrived, since it needs no later beat.
  logic pending;
  logic move;

  assign move = pending & (beat_take | (beat_index == LAST_BEAT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= beat_take | (pending & ~move & ~(beat_kill & beat_live));
    end
  end

  logic                     window_clk;
  logic [8*DEPTH_LANES-1:0] window_current;
  logic [63:0]              window_previous;
  logic [BEAT_BITS-1:0]     window_index;
  logic [8:0]               window_line;
  logic                     window_first;
  logic                     window_valid;
  logic                     window_live;

  lcs_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_current <= beat_data;
    window_previous <= window_current[8*DEPTH_LANES-1 -: 64];
    window_index <= beat_index;
    window_line <= beat_line;
    window_first <= beat_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_live <= 1'b0;
    end else begin
      window_valid <= move & ~(beat_kill & beat_live);
      window_live <= beat_live & ~beat_retire;
    end
  end

  // two-sample sums
  // Sample m of the span is depth 16b-8+m for beat b at 16 lanes. The beat
  // register holds beat b+1 while the window holds beat b.
  logic [7:0] span     [SPAN];
  logic [8:0] pair_sum [SPAN-1];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      span[m] = window_previous[8*m +: 8];
    end
    for (int m = 0; m < DEPTH_LANES; m++) begin
      span[8+m] = window_current[8*m +: 8];
    end
    for (int m = 0; m < 7; m++) begin
      span[8+DEPTH_LANES+m] = beat_data[8*m +: 8];
    end
  end

  always_comb begin
    for (int m = 0; m < SPAN - 1; m++) begin
      pair_sum[m] = {1'b0, span[m]} + {1'b0, span[m+1]};
    end
  end

  // The pair sums are registered before the four-sample sums, because the
  // two adds in one cycle from the beat register missed the clock after
  // placement. The stage adds one cycle to the edge unit.
  logic [8:0]           pair_q [SPAN-1];
  logic [BEAT_BITS-1:0] paired_index;
  logic [8:0]           paired_line;
  logic                 paired_first;
  logic                 paired_valid;
  logic                 paired_live;

  always_ff @(posedge clk) begin
    pair_q <= pair_sum;
    paired_index <= window_index;
    paired_line <= window_line;
    paired_first <= window_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired_valid <= 1'b0;
      paired_live <= 1'b0;
    end else begin
      paired_valid <= window_valid & ~(beat_kill & window_live);
      paired_live <= window_live & ~beat_retire;
    end
  end

  // four-sample sums
  logic [9:0] quad_sum [QUADS];

  always_comb begin
    for (int m = 0; m < QUADS; m++) begin
      quad_sum[m] = {1'b0, pair_q[m]} + {1'b0, pair_q[m+2]};
    end
  end

  logic [9:0]           quad_q [QUADS];
  logic [BEAT_BITS-1:0] sum_index;
  logic [8:0]           sum_line;
  logic                 sum_first;
  logic                 sum_valid;
  logic                 sum_live;

  always_ff @(posedge clk) begin
    quad_q <= quad_sum;
    sum_index <= paired_index;
    sum_line <= paired_line;
    sum_first <= paired_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_live <= 1'b0;
    end else begin
      sum_valid <= paired_valid & ~(beat_kill & paired_live);
      sum_live <= paired_live & ~beat_retire;
    end
  end

  // strengths
  logic [10:0] octet_sum  [OCTETS];
  logic [11:0] difference [DEPTH_LANES];
  logic [10:0] strength   [DEPTH_LANES];
  logic        outside    [DEPTH_LANES];

  always_comb begin
    for (int m = 0; m < OCTETS; m++) begin
      octet_sum[m] = {1'b0, quad_q[m]} + {1'b0, quad_q[m+4]};
    end
    for (int i = 0; i < DEPTH_LANES; i++) begin
      difference[i] = {1'b0, octet_sum[i+8]} - {1'b0, octet_sum[i]};
      outside[i] = ((sum_index == '0) && (i < 8))
                || ((sum_index == LAST_BEAT) && (i >= DEPTH_LANES - 8));
      strength[i] = (outside[i] || difference[i][11]) ? 11'd0 : difference[i][10:0];
    end
  end

  logic [10:0]          strength_q [DEPTH_LANES];
  logic [BEAT_BITS-1:0] strength_index;
  logic [8:0]           strength_line;
  logic                 strength_first;
  logic                 strength_valid;
  logic                 strength_live;

  always_ff @(posedge clk) begin
    strength_q <= strength;
    strength_index <= sum_index;
    strength_line <= sum_line;
    strength_first <= sum_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strength_valid <= 1'b0;
      strength_live <= 1'b0;
    end else begin
      strength_valid <= sum_valid & ~(beat_kill & sum_live);
      strength_live <= sum_live & ~beat_retire;
    end
  end

  // bins
  logic [10:0] half_max [2*BINS];
  logic [10:0] bin      [BINS];

  always_comb begin
    for (int h = 0; h < 2 * BINS; h++) begin
      half_max[h] = (strength_q[2*h] > strength_q[2*h+1]) ? strength_q[2*h] : strength_q[2*h+1];
    end
    for (int k = 0; k < BINS; k++) begin
      bin[k] = (half_max[2*k] > half_max[2*k+1]) ? half_max[2*k] : half_max[2*k+1];
    end
  end

  logic [11*BINS-1:0]   bin_q;
  logic [BEAT_BITS-1:0] bin_index;
  logic [8:0]           bin_line;
  logic                 bin_first;
  logic                 bin_valid;
  logic                 bin_live;

  always_ff @(posedge clk) begin
    for (int k = 0; k < BINS; k++) begin
      bin_q[11*k +: 11] <= bin[k];
    end
    bin_index <= strength_index;
    bin_line <= strength_line;
    bin_first <= strength_first;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      bin_live <= 1'b0;
    end else begin
      bin_valid <= strength_valid & ~(beat_kill & strength_live);
      bin_live <= strength_live & ~beat_retire;
    end
  end

  // pair buffer
  // The first A-line of a pair writes entry b with the bins of beat b, and
  // the second reads it one cycle ahead of the combine.
  logic [11*BINS-1:0] pair_entry [BEATS];
  logic [BEATS-1:0]   entry_write;
  logic [11*BINS-1:0] pair_read;

  for (genvar e = 0; e < BEATS; e++) begin : g_entry
    logic               entry_clk;
    logic [11*BINS-1:0] entry_q;

    assign entry_write[e] = bin_valid & ~bin_line[0] & (bin_index == BEAT_BITS'(e));

    lcs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= bin_q;
    end

    assign pair_entry[e] = entry_q;
  end

  always_ff @(posedge clk) begin
    pair_read <= pair_entry[strength_index];
  end

  // pair maximum and sheath
  logic [7:0]  sheath_bins;
  logic [10:0] pair_bin [BINS];
  logic [7:0]  bin_number [BINS];
  logic [BINS-1:0] in_sheath;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sheath_bins <= '0;
    end else if (strength_valid & strength_first) begin
      sheath_bins <= frame_sheath_bins;
    end
  end

  always_comb begin
    for (int k = 0; k < BINS; k++) begin
      pair_bin[k] = (bin_q[11*k +: 11] > pair_read[11*k +: 11]) ? bin_q[11*k +: 11] : pair_read[11*k +: 11];
      bin_number[k] = 8'(BINS * bin_index + k);
      in_sheath[k] = bin_number[k] < sheath_bins;
    end
  end

  logic [10:0]          combined_q [BINS];
  logic [BINS-1:0]      combined_sheath;
  logic [BEAT_BITS-1:0] combined_index;
  logic [7:0]           combined_angle;
  logic                 combined_valid;
  logic                 combined_live;

  always_ff @(posedge clk) begin
    combined_q <= pair_bin;
    combined_sheath <= in_sheath;
    combined_index <= bin_index;
    combined_angle <= bin_line[8:1];
  end

  // A cut comes at least two cycles after the last beat of a frame. By then
  // every beat that was in this stage or later has left it, and none is the
  // last beat, so these live bits are not cleared by beat_retire.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
      combined_live <= 1'b0;
    end else begin
      combined_valid <= bin_valid & bin_line[0] & ~(beat_kill & bin_live);
      combined_live <= bin_live;
    end
  end

  // quantizers
  logic [2:0]        qshift;
  logic [3:0]        quantized [BINS];
  logic [4*BINS-1:0] beat_cost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qshift <= '0;
    end else if (bin_valid & bin_first) begin
      qshift <= frame_qshift;
    end
  end

  for (genvar k = 0; k < BINS; k++) begin : g_quantizer
    lcs_quantizer u_quantizer (
      .strength (combined_q[k]),
      .shift    (qshift),
      .cost     (quantized[k])
    );

    assign beat_cost[4*k +: 4] = combined_sheath[k] ? 4'd15 : quantized[k];
  end

  // cost word
  logic        emit;
  logic [5:0]  word_lane;
  logic [15:0] word_data;

  if (BINS == 4) begin : g_word_beat
    assign emit = combined_valid & ~(beat_kill & combined_live);
    assign word_lane = 6'(combined_index);
    assign word_data = beat_cost;
  end else begin : g_word_pair
    // two beats make one cost word at 8 lanes
    logic [4*BINS-1:0] low_half;

    always_ff @(posedge clk) begin
      if (combined_valid & ~combined_index[0]) begin
        low_half <= beat_cost;
      end
    end

    assign emit = combined_valid & combined_index[0] & ~(beat_kill & combined_live);
    assign word_lane = 6'(combined_index >> 1);
    assign word_data = {beat_cost, low_half};
  end

  logic cost_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      cost_angle <= '0;
      cost_lane <= '0;
      cost_data <= '0;
      cost_live <= 1'b0;
    end else begin
      cost_valid <= emit;
      if (emit) begin
        cost_angle <= combined_angle;
        cost_lane <= word_lane;
        cost_data <= word_data;
      end
      cost_live <= combined_live;
    end
  end

  // pair done
  logic close;

  assign close = cost_valid & (cost_lane == 6'd63) & ~(beat_kill & cost_live);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_done <= 1'b0;
      pair_angle <= '0;
      pair_shadow <= 1'b0;
    end else begin
      pair_done <= close;
      if (close) begin
        pair_angle <= cost_angle;
        pair_shadow <= shadow_flag;
      end
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    beat_kill |=> !(cost_valid && cost_live))
    else $error("edge: cost of a cut frame after the cut");

  assert property (@(posedge clk) disable iff (!rst_n)
    beat_kill && cost_valid && cost_live && (cost_lane == 6'd63) |=> !pair_done)
    else $error("edge: pair_done of a cut frame after the cut");

endmodule
