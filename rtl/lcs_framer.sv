module lcs_framer #(
  parameter int DEPTH_LANES = 16,
  localparam int BEATS = 1024 / DEPTH_LANES,
  localparam int BEAT_BITS = $clog2(BEATS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [127:0]             aline_tdata,
  input  logic                     aline_tvalid,
  output logic                     aline_tready,
  output logic                     aline_tready_next,
  input  logic                     aline_tlast,
  input  logic                     aline_tuser,

  input  logic                     cfg_enable,
  input  logic [7:0]               cfg_sheath_bins,
  input  logic [2:0]               cfg_qshift,
  input  logic [10:0]              cfg_shadow_length,
  input  logic [17:0]              cfg_shadow_threshold,
  input  logic [3:0]               cfg_step_penalty,
  input  logic [3:0]               cfg_flat_cost,

  input  logic                     search_busy,
  input  logic [12:0]              search_frame,
  input  logic [8:0]               search_stage,

  output logic                     frame_start,
  output logic [12:0]              frame_number,
  output logic [3:0]               frame_step_penalty,
  output logic [3:0]               frame_flat_cost,
  output logic                     frame_cut,

  output logic [7:0]               frame_sheath_bins,
  output logic [2:0]               frame_qshift,
  output logic [10:0]              frame_shadow_end,
  output logic [17:0]              frame_shadow_threshold,

  output logic                     beat_take,
  output logic                     beat_kill,
  output logic                     beat_retire,
  output logic                     beat_fresh,
  output logic [8*DEPTH_LANES-1:0] beat_data,
  output logic [BEAT_BITS-1:0]     beat_index,
  output logic [8:0]               beat_line,
  output logic                     beat_first,
  output logic                     beat_live
);

  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  logic                 in_frame;
  logic [BEAT_BITS-1:0] beat_count;
  logic [8:0]           line_count;
  logic                 late_cut;

  logic accept;
  logic last_beat;
  logic last_line;
  logic tlast_error;
  logic start;
  logic start_broken;
  logic resume;

  // beat classification
  assign accept = aline_tvalid & aline_tready;
  assign last_beat = beat_count == LAST_BEAT;
  assign last_line = line_count == 9'd511;
  assign tlast_error = aline_tlast != last_beat;
  assign start = accept & aline_tuser & cfg_enable;
  assign start_broken = start & aline_tlast;
  assign resume = accept & ~aline_tuser & in_frame;

  assign beat_take = (start & ~aline_tlast) | (resume & ~tlast_error);
  assign beat_kill = (accept & aline_tuser & in_frame) | (resume & tlast_error);
  assign beat_retire = resume & ~tlast_error & last_beat & last_line;

  // frame state and beat position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      beat_count <= '0;
      line_count <= '0;
    end else if (start) begin
      in_frame <= ~aline_tlast;
      beat_count <= BEAT_BITS'(1);
      line_count <= '0;
    end else if (accept & aline_tuser) begin
      in_frame <= 1'b0;
    end else if (resume) begin
      if (tlast_error | beat_retire) begin
        in_frame <= 1'b0;
      end
      beat_count <= beat_count + BEAT_BITS'(1);
      if (last_beat) begin
        line_count <= line_count + 9'd1;
      end
    end
  end

  // frame events
  // A tuser beat with tlast starts a frame and cuts it at once. Its cut comes
  // a cycle after frame_start, since a cut beside a start means the frame
  // before. The number resets to all ones so that the first frame is 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_cut <= 1'b0;
      late_cut <= 1'b0;
      frame_number <= '1;
    end else begin
      frame_start <= start;
      frame_cut <= beat_kill | late_cut;
      late_cut <= start_broken;
      if (start) begin
        frame_number <= frame_number + 13'd1;
      end
    end
  end

  // frame copy of the settings
  logic [11:0] shadow_sum;
  logic [10:0] shadow_end;

  assign shadow_sum = {2'b00, cfg_sheath_bins, 2'b00} + {1'b0, cfg_shadow_length};
  assign shadow_end = (shadow_sum > 12'd1024) ? 11'd1024 : shadow_sum[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_step_penalty <= '0;
      frame_flat_cost <= '0;
      frame_sheath_bins <= '0;
      frame_qshift <= '0;
      frame_shadow_end <= '0;
      frame_shadow_threshold <= '0;
    end else if (start) begin
      frame_step_penalty <= cfg_step_penalty;
      frame_flat_cost <= cfg_flat_cost;
      frame_sheath_bins <= cfg_sheath_bins;
      frame_qshift <= cfg_qshift;
      frame_shadow_end <= shadow_end;
      frame_shadow_threshold <= cfg_shadow_threshold;
    end
  end

  // beat register
  logic beat_clk;

  lcs_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= aline_tdata[8*DEPTH_LANES-1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_fresh <= 1'b0;
      beat_live <= 1'b0;
    end else begin
      beat_fresh <= beat_take;
      if (beat_take) begin
        beat_live <= ~beat_retire;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take) begin
      beat_index <= start ? '0 : beat_count;
      beat_line <= start ? '0 : line_count;
      beat_first <= start;
    end
  end

  // stall decision
  // The search status is registered here because it crosses the spine, so
  // the decision lags the search by two cycles and can only hold a line longer.
  logic        search_busy_q;
  logic [12:0] search_frame_q;
  logic [8:0]  search_stage_q;
  logic [7:0]  pair;
  logic        earlier_frame;
  logic        own_frame;
  logic        replay_pending;
  logic        stage_pending;
  logic        stall_condition;
  logic        stall;
  logic        line_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_busy_q <= 1'b0;
      search_frame_q <= '0;
      search_stage_q <= '0;
    end else begin
      search_busy_q <= search_busy;
      search_frame_q <= search_frame;
      search_stage_q <= search_stage;
    end
  end

  assign pair = line_count[8:1];
  assign earlier_frame = search_busy_q & (search_frame_q != frame_number);
  assign own_frame = search_busy_q & (search_frame_q == frame_number);
  assign replay_pending = earlier_frame & (search_stage_q < {3'b100, pair[5:0]});
  assign stage_pending = ~(own_frame & (search_stage_q >= {1'b0, pair - 8'd1}));
  assign stall_condition = in_frame & ((pair < 8'd64) ? replay_pending : stage_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_condition;
    end
  end

  assign line_hold = beat_take & ~start & last_beat & ~line_count[0] & stall;
  assign aline_tready_next = ~line_hold & (aline_tready | ~stall);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aline_tready <= 1'b0;
    end else if (line_hold) begin
      aline_tready <= 1'b0;
    end else if (!aline_tready) begin
      aline_tready <= ~stall;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    beat_take |-> (aline_tlast == (~aline_tuser & last_beat)))
    else $error("framer: beat taken with a misplaced tlast");

  assert property (@(posedge clk) disable iff (!rst_n)
    beat_take & ~start |-> in_frame)
    else $error("framer: beat taken outside a frame");

  assert property (@(posedge clk) disable iff (!rst_n)
    $fell(aline_tready) |-> $past(line_hold))
    else $error("framer: tready fell away from a pair boundary");

endmodule
