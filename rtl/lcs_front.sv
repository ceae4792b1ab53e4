module lcs_front #(
  parameter int DEPTH_LANES = 16,
  localparam int BEAT_BITS = $clog2(1024 / DEPTH_LANES)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] aline_tdata,
  input  logic         aline_tvalid,
  output logic         aline_tready,
  input  logic         aline_tlast,
  input  logic         aline_tuser,

  input  logic         cfg_enable,
  input  logic [7:0]   cfg_sheath_bins,
  input  logic [2:0]   cfg_qshift,
  input  logic [10:0]  cfg_shadow_length,
  input  logic [17:0]  cfg_shadow_threshold,
  input  logic [3:0]   cfg_step_penalty,
  input  logic [3:0]   cfg_flat_cost,

  output logic         frame_start,
  output logic [12:0]  frame_number,
  output logic [3:0]   frame_step_penalty,
  output logic [3:0]   frame_flat_cost,
  output logic         frame_cut,
  output logic         cost_valid,
  output logic [7:0]   cost_angle,
  output logic [5:0]   cost_lane,
  output logic [15:0]  cost_data,
  output logic         pair_done,
  output logic [7:0]   pair_angle,
  output logic         pair_shadow,

  input  logic         search_busy,
  input  logic [12:0]  search_frame,
  input  logic [8:0]   search_stage
);

  logic [7:0]               frame_sheath_bins;
  logic [2:0]               frame_qshift;
  logic [10:0]              frame_shadow_end;
  logic [17:0]              frame_shadow_threshold;
  logic                     beat_take;
  logic                     beat_kill;
  logic                     beat_retire;
  logic                     beat_fresh;
  logic [8*DEPTH_LANES-1:0] beat_data;
  logic [BEAT_BITS-1:0]     beat_index;
  logic [8:0]               beat_line;
  logic                     beat_first;
  logic                     beat_live;
  logic                     shadow_flag;

  // beat format at the port
  // a beat carries 16 samples at every lane count. with 8 lanes the framer takes
  // the low half in the cycle in which the port takes the beat, and the high half,
  // with the beat's tlast, in the next cycle, while the port's tready is low
  logic [127:0] half_tdata;
  logic         half_tvalid;
  logic         half_tready;
  logic         half_tready_next;
  logic         half_tlast;
  logic         half_tuser;

  if (DEPTH_LANES == 16) begin : g_full_beat
    assign half_tdata = aline_tdata;
    assign half_tvalid = aline_tvalid;
    assign aline_tready = half_tready;
    assign half_tlast = aline_tlast;
    assign half_tuser = aline_tuser;
  end else if (DEPTH_LANES == 8) begin : g_half_beat
    logic        high_pending;
    logic [63:0] high_data;
    logic        high_last;
    logic        take;
    logic        high_clk;
    logic        port_ready;

    assign take = aline_tvalid & aline_tready;
    assign aline_tready = port_ready;
    assign half_tvalid = high_pending | aline_tvalid;
    assign half_tdata = {64'b0, high_pending ? high_data : aline_tdata[63:0]};
    assign half_tlast = high_pending & high_last;
    assign half_tuser = ~high_pending & aline_tuser;

    // the high half waits until the framer takes it
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high_pending <= 1'b0;
      end else if (take) begin
        high_pending <= 1'b1;
      end else if (half_tready) begin
        high_pending <= 1'b0;
      end
    end

    // the port's ready is the framer's, low while a high half waits, from a register of its own
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_ready <= 1'b0;
      end else begin
        port_ready <= half_tready_next & ~(take | (high_pending & ~half_tready));
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      port_ready == (half_tready & ~high_pending))
      else $error("front: port ready differs from the framer's ready with no high half waiting");

    lcs_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gclk        (high_clk)
    );

    always_ff @(posedge high_clk) begin
      high_data <= aline_tdata[127:64];
      high_last <= aline_tlast;
    end
  end else begin : g_unsupported
    $error("lcs_front: DEPTH_LANES must be 8 or 16");
  end

  // framer
  lcs_framer #(
    .DEPTH_LANES (DEPTH_LANES)
  ) u_framer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .aline_tdata            (half_tdata),
    .aline_tvalid           (half_tvalid),
    .aline_tready           (half_tready),
    .aline_tready_next      (half_tready_next),
    .aline_tlast            (half_tlast),
    .aline_tuser            (half_tuser),
    .cfg_enable             (cfg_enable),
    .cfg_sheath_bins        (cfg_sheath_bins),
    .cfg_qshift             (cfg_qshift),
    .cfg_shadow_length      (cfg_shadow_length),
    .cfg_shadow_threshold   (cfg_shadow_threshold),
    .cfg_step_penalty       (cfg_step_penalty),
    .cfg_flat_cost          (cfg_flat_cost),
    .search_busy            (search_busy),
    .search_frame           (search_frame),
    .search_stage           (search_stage),
    .frame_start            (frame_start),
    .frame_number           (frame_number),
    .frame_step_penalty     (frame_step_penalty),
    .frame_flat_cost        (frame_flat_cost),
    .frame_cut              (frame_cut),
    .frame_sheath_bins      (frame_sheath_bins),
    .frame_qshift           (frame_qshift),
    .frame_shadow_end       (frame_shadow_end),
    .frame_shadow_threshold (frame_shadow_threshold),
    .beat_take              (beat_take),
    .beat_kill              (beat_kill),
    .beat_retire            (beat_retire),
    .beat_fresh             (beat_fresh),
    .beat_data              (beat_data),
    .beat_index             (beat_index),
    .beat_line              (beat_line),
    .beat_first             (beat_first),
    .beat_live              (beat_live)
  );

  // edge unit
  lcs_edge #(
    .DEPTH_LANES (DEPTH_LANES)
  ) u_edge (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .beat_take         (beat_take),
    .beat_kill         (beat_kill),
    .beat_retire       (beat_retire),
    .beat_data         (beat_data),
    .beat_index        (beat_index),
    .beat_line         (beat_line),
    .beat_first        (beat_first),
    .beat_live         (beat_live),
    .frame_sheath_bins (frame_sheath_bins),
    .frame_qshift      (frame_qshift),
    .shadow_flag       (shadow_flag),
    .cost_valid        (cost_valid),
    .cost_angle        (cost_angle),
    .cost_lane         (cost_lane),
    .cost_data         (cost_data),
    .pair_done         (pair_done),
    .pair_angle        (pair_angle),
    .pair_shadow       (pair_shadow)
  );

  // shadow detector
  lcs_shadow #(
    .DEPTH_LANES (DEPTH_LANES)
  ) u_shadow (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .beat_fresh             (beat_fresh),
    .beat_data              (beat_data),
    .beat_index             (beat_index),
    .beat_odd               (beat_line[0]),
    .beat_first             (beat_first),
    .frame_sheath_bins      (frame_sheath_bins),
    .frame_shadow_end       (frame_shadow_end),
    .frame_shadow_threshold (frame_shadow_threshold),
    .shadow_flag            (shadow_flag)
  );

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
    cost_valid && (cost_lane != 6'd0) |-> (cost_lane == $past(cost_lane) + 6'd1) && (cost_angle == $past(cost_angle)))
    else $error("front: cost lanes out of order");

  assert property (@(posedge clk) disable iff (!rst_n)
    pair_done |-> $past(cost_valid && (cost_lane == 6'd63)) && (pair_angle == $past(cost_angle)))
    else $error("front: pair_done without its last cost");

  assert property (@(posedge clk) disable iff (!rst_n)
    cost_valid && (cost_lane == 6'd63) |=> pair_done || frame_cut)
    else $error("front: pair closed without pair_done");

  assert property (@(posedge clk) disable iff (!rst_n)
    pair_done |=> !pair_done)
    else $error("front: pair_done repeated");

endmodule
