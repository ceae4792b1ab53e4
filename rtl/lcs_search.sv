module lcs_search #(
  parameter int DEPTH_LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [12:0]  frame_number,
  input  logic [3:0]   frame_step_penalty,
  input  logic [3:0]   frame_flat_cost,
  input  logic         frame_cut,
  input  logic         cost_valid,
  input  logic [7:0]   cost_angle,
  input  logic [5:0]   cost_lane,
  input  logic [15:0]  cost_data,
  input  logic         pair_done,
  input  logic [7:0]   pair_angle,
  input  logic         pair_shadow,
  output logic         search_busy,
  output logic [12:0]  search_frame,
  output logic [8:0]   search_stage,
  output logic [31:0]  contour_data,
  output logic         contour_valid,
  input  logic         contour_ready,
  output logic         stat_contour_sent,
  output logic         stat_contour_open,
  output logic [3:0]   cost_p0_en,
  output logic [3:0]   cost_p0_write,
  output logic [15:0]  cost_p0_mask,
  output logic [35:0]  cost_p0_addr,
  output logic [127:0] cost_p0_wdata,
  input  logic [127:0] cost_p0_rdata,
  output logic [3:0]   cost_p1_en,
  output logic [35:0]  cost_p1_addr,
  input  logic [127:0] cost_p1_rdata,
  output logic [7:0]   ptr_p0_en,
  output logic [7:0]   ptr_p0_write,
  output logic [31:0]  ptr_p0_mask,
  output logic [71:0]  ptr_p0_addr,
  output logic [255:0] ptr_p0_wdata,
  input  logic [255:0] ptr_p0_rdata,
  output logic [7:0]   ptr_p1_en,
  output logic [71:0]  ptr_p1_addr,
  input  logic [255:0] ptr_p1_rdata
);

  localparam int METRIC_BITS = 14;
  localparam int BUFFER_WORDS = 8;

  logic                       stage_compare;
  logic [1:0]                 stage_compare_position;
  logic                       stage_sweep;
  logic                       stage_select;
  logic [1:0]                 stage_select_position;
  logic                       stage_shift;
  logic                       stage_first;
  logic                       stage_cost_bank;
  logic                       stage_shadow;
  logic [3:0]                 stage_penalty;
  logic [3:0]                 stage_flat_cost;
  logic                       stream_valid;
  logic [5:0]                 stream_lane;
  logic [15:0]                stream_data;
  logic                       stream_bank;
  logic                       read_valid;
  logic [2:0]                 read_word;
  logic                       read_bank;
  logic                       argmin_start;
  logic                       trace_start;
  logic                       trace_busy;
  logic                       trace_done;
  logic                       trace_request;
  logic [7:0]                 trace_angle;
  logic [64*METRIC_BITS-1:0]  least_metric;
  logic [127:0]               least_position;
  logic                       root_valid;
  logic [7:0]                 root_state;
  logic                       push;
  logic [31:0]                word;
  logic                       pop;

  lcs_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start),
    .frame_number       (frame_number),
    .frame_step_penalty (frame_step_penalty),
    .frame_flat_cost    (frame_flat_cost),
    .frame_cut          (frame_cut),
    .cost_valid         (cost_valid),
    .cost_angle         (cost_angle),
    .cost_lane          (cost_lane),
    .cost_data          (cost_data),
    .pair_done          (pair_done),
    .pair_angle         (pair_angle),
    .pair_shadow        (pair_shadow),
    .search_busy        (search_busy),
    .search_frame       (search_frame),
    .search_stage       (search_stage),
    .stage_compare          (stage_compare),
    .stage_compare_position (stage_compare_position),
    .stage_sweep            (stage_sweep),
    .stage_select           (stage_select),
    .stage_select_position  (stage_select_position),
    .stage_shift        (stage_shift),
    .stage_first        (stage_first),
    .stage_cost_bank    (stage_cost_bank),
    .stage_shadow       (stage_shadow),
    .stage_penalty      (stage_penalty),
    .stage_flat_cost    (stage_flat_cost),
    .stream_valid       (stream_valid),
    .stream_lane        (stream_lane),
    .stream_data        (stream_data),
    .stream_bank        (stream_bank),
    .read_valid         (read_valid),
    .read_word          (read_word),
    .read_bank          (read_bank),
    .argmin_start       (argmin_start),
    .trace_start        (trace_start),
    .trace_busy         (trace_busy),
    .trace_done         (trace_done),
    .trace_request      (trace_request),
    .trace_angle        (trace_angle),
    .cost_p0_en         (cost_p0_en),
    .cost_p0_write      (cost_p0_write),
    .cost_p0_mask       (cost_p0_mask),
    .cost_p0_addr       (cost_p0_addr),
    .cost_p0_wdata      (cost_p0_wdata),
    .cost_p1_en         (cost_p1_en),
    .cost_p1_addr       (cost_p1_addr),
    .ptr_p0_en          (ptr_p0_en),
    .ptr_p0_write       (ptr_p0_write),
    .ptr_p0_mask        (ptr_p0_mask),
    .ptr_p0_addr        (ptr_p0_addr),
    .ptr_p1_en          (ptr_p1_en),
    .ptr_p1_addr        (ptr_p1_addr)
  );

  lcs_forward_array #(
    .DEPTH_LANES (DEPTH_LANES),
    .METRIC_BITS (METRIC_BITS)
  ) u_forward_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .compare          (stage_compare),
    .compare_position (stage_compare_position),
    .sweep            (stage_sweep),
    .select           (stage_select),
    .select_position  (stage_select_position),
    .shift         (stage_shift),
    .first         (stage_first),
    .cost_bank     (stage_cost_bank),
    .shadow        (stage_shadow),
    .penalty       (stage_penalty),
    .flat_cost     (stage_flat_cost),
    .stream_valid  (stream_valid),
    .stream_lane   (stream_lane),
    .stream_data   (stream_data),
    .stream_bank   (stream_bank),
    .read_valid    (read_valid),
    .read_word     (read_word),
    .read_bank     (read_bank),
    .cost_rdata    (cost_p1_rdata),
    .least_metric   (least_metric),
    .least_position (least_position),
    .pointer_words  (ptr_p0_wdata)
  );

  lcs_argmin #(
    .METRIC_BITS (METRIC_BITS)
  ) u_argmin (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start          (argmin_start),
    .least_metric   (least_metric),
    .least_position (least_position),
    .done           (root_valid),
    .state          (root_state)
  );

  lcs_traceback #(
    .BUFFER_WORDS (BUFFER_WORDS)
  ) u_traceback (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (trace_start),
    .frame         (search_frame),
    .root_valid    (root_valid),
    .root_state    (root_state),
    .request_valid (trace_request),
    .request_angle (trace_angle),
    .row_word0     (ptr_p0_rdata),
    .row_word1     (ptr_p1_rdata),
    .credit_return (pop),
    .push          (push),
    .word          (word),
    .busy          (trace_busy),
    .done          (trace_done)
  );

  lcs_contour_port #(
    .BUFFER_WORDS (BUFFER_WORDS)
  ) u_contour_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .push              (push),
    .word              (word),
    .pop               (pop),
    .contour_data      (contour_data),
    .contour_valid     (contour_valid),
    .contour_ready     (contour_ready),
    .stat_contour_sent (stat_contour_sent),
    .stat_contour_open (stat_contour_open)
  );

endmodule
