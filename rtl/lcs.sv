module lcs #(
  parameter int DEPTH_LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] aline_tdata,
  input  logic         aline_tvalid,
  output logic         aline_tready,
  input  logic         aline_tlast,
  input  logic         aline_tuser,

  output logic [31:0]  contour_data,
  output logic         contour_valid,
  input  logic         contour_ready,

  input  logic [255:0] ft_in,
  output logic [255:0] ft_out,

  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_reset_n;
  logic         apb_reset_n;
  logic         core_ready;

  logic         request;
  logic         acknowledge;
  logic [9:0]   register_address;
  logic         register_write;
  logic [31:0]  register_write_data;
  logic [31:0]  register_read_data;

  logic         cfg_enable;
  logic [7:0]   cfg_sheath_bins;
  logic [2:0]   cfg_qshift;
  logic [10:0]  cfg_shadow_length;
  logic [17:0]  cfg_shadow_threshold;
  logic [3:0]   cfg_step_penalty;
  logic [3:0]   cfg_flat_cost;

  logic         frame_start;
  logic [12:0]  frame_number;
  logic [3:0]   frame_step_penalty;
  logic [3:0]   frame_flat_cost;
  logic         frame_cut;
  logic         cost_valid;
  logic [7:0]   cost_angle;
  logic [5:0]   cost_lane;
  logic [15:0]  cost_data;
  logic         pair_done;
  logic [7:0]   pair_angle;
  logic         pair_shadow;
  logic         search_busy;
  logic [12:0]  search_frame;
  logic [8:0]   search_stage;
  logic         stat_contour_sent;
  logic         stat_contour_open;

  logic [3:0]   cost_p0_en;
  logic [3:0]   cost_p0_write;
  logic [15:0]  cost_p0_mask;
  logic [35:0]  cost_p0_addr;
  logic [127:0] cost_p0_wdata;
  logic [127:0] cost_p0_rdata;
  logic [3:0]   cost_p1_en;
  logic [35:0]  cost_p1_addr;
  logic [127:0] cost_p1_rdata;

  logic [7:0]   ptr_p0_en;
  logic [7:0]   ptr_p0_write;
  logic [31:0]  ptr_p0_mask;
  logic [71:0]  ptr_p0_addr;
  logic [255:0] ptr_p0_wdata;
  logic [255:0] ptr_p0_rdata;
  logic [7:0]   ptr_p1_en;
  logic [71:0]  ptr_p1_addr;
  logic [255:0] ptr_p1_rdata;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  lcs_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  lcs_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_reset_n)
  );

  lcs_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_reset_n),
    .d     (core_reset_n),
    .q     (core_ready)
  );

  // registers
  lcs_apb_port u_apb_port (
    .pclk        (pclk),
    .presetn     (apb_reset_n),
    .core_ready  (core_ready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request     (request),
    .acknowledge (acknowledge),
    .address     (register_address),
    .write       (register_write),
    .write_data  (register_write_data),
    .read_data   (register_read_data)
  );

  lcs_regfile u_regfile (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .request              (request),
    .acknowledge          (acknowledge),
    .address              (register_address),
    .write                (register_write),
    .write_data           (register_write_data),
    .read_data            (register_read_data),
    .cfg_enable           (cfg_enable),
    .cfg_sheath_bins      (cfg_sheath_bins),
    .cfg_qshift           (cfg_qshift),
    .cfg_shadow_length    (cfg_shadow_length),
    .cfg_shadow_threshold (cfg_shadow_threshold),
    .cfg_step_penalty     (cfg_step_penalty),
    .cfg_flat_cost        (cfg_flat_cost),
    .stat_frame_dropped   (frame_cut),
    .stat_contour_sent    (stat_contour_sent),
    .stat_contour_open    (stat_contour_open)
  );

  // front end
  lcs_front #(
    .DEPTH_LANES (DEPTH_LANES)
  ) u_front (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .aline_tdata          (aline_tdata),
    .aline_tvalid         (aline_tvalid),
    .aline_tready         (aline_tready),
    .aline_tlast          (aline_tlast),
    .aline_tuser          (aline_tuser),
    .cfg_enable           (cfg_enable),
    .cfg_sheath_bins      (cfg_sheath_bins),
    .cfg_qshift           (cfg_qshift),
    .cfg_shadow_length    (cfg_shadow_length),
    .cfg_shadow_threshold (cfg_shadow_threshold),
    .cfg_step_penalty     (cfg_step_penalty),
    .cfg_flat_cost        (cfg_flat_cost),
    .frame_start          (frame_start),
    .frame_number         (frame_number),
    .frame_step_penalty   (frame_step_penalty),
    .frame_flat_cost      (frame_flat_cost),
    .frame_cut            (frame_cut),
    .cost_valid           (cost_valid),
    .cost_angle           (cost_angle),
    .cost_lane            (cost_lane),
    .cost_data            (cost_data),
    .pair_done            (pair_done),
    .pair_angle           (pair_angle),
    .pair_shadow          (pair_shadow),
    .search_busy          (search_busy),
    .search_frame         (search_frame),
    .search_stage         (search_stage)
  );

  // search
  lcs_search #(
    .DEPTH_LANES (DEPTH_LANES)
  ) u_search (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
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
    .contour_data       (contour_data),
    .contour_valid      (contour_valid),
    .contour_ready      (contour_ready),
    .stat_contour_sent  (stat_contour_sent),
    .stat_contour_open  (stat_contour_open),
    .cost_p0_en         (cost_p0_en),
    .cost_p0_write      (cost_p0_write),
    .cost_p0_mask       (cost_p0_mask),
    .cost_p0_addr       (cost_p0_addr),
    .cost_p0_wdata      (cost_p0_wdata),
    .cost_p0_rdata      (cost_p0_rdata),
    .cost_p1_en         (cost_p1_en),
    .cost_p1_addr       (cost_p1_addr),
    .cost_p1_rdata      (cost_p1_rdata),
    .ptr_p0_en          (ptr_p0_en),
    .ptr_p0_write       (ptr_p0_write),
    .ptr_p0_mask        (ptr_p0_mask),
    .ptr_p0_addr        (ptr_p0_addr),
    .ptr_p0_wdata       (ptr_p0_wdata),
    .ptr_p0_rdata       (ptr_p0_rdata),
    .ptr_p1_en          (ptr_p1_en),
    .ptr_p1_addr        (ptr_p1_addr),
    .ptr_p1_rdata       (ptr_p1_rdata)
  );

  // cost banks
  lcs_sram u_cost0 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (cost_p0_en[0]),
    .p0_write    (cost_p0_write[0]),
    .p0_mask     (cost_p0_mask[0*4 +: 4]),
    .p0_addr     (cost_p0_addr[0*9 +: 9]),
    .p0_wdata    (cost_p0_wdata[0*32 +: 32]),
    .p0_rdata    (cost_p0_rdata[0*32 +: 32]),
    .p1_en       (cost_p1_en[0]),
    .p1_addr     (cost_p1_addr[0*9 +: 9]),
    .p1_rdata    (cost_p1_rdata[0*32 +: 32])
  );

  lcs_sram u_cost1 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (cost_p0_en[1]),
    .p0_write    (cost_p0_write[1]),
    .p0_mask     (cost_p0_mask[1*4 +: 4]),
    .p0_addr     (cost_p0_addr[1*9 +: 9]),
    .p0_wdata    (cost_p0_wdata[1*32 +: 32]),
    .p0_rdata    (cost_p0_rdata[1*32 +: 32]),
    .p1_en       (cost_p1_en[1]),
    .p1_addr     (cost_p1_addr[1*9 +: 9]),
    .p1_rdata    (cost_p1_rdata[1*32 +: 32])
  );

  lcs_sram u_cost2 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (cost_p0_en[2]),
    .p0_write    (cost_p0_write[2]),
    .p0_mask     (cost_p0_mask[2*4 +: 4]),
    .p0_addr     (cost_p0_addr[2*9 +: 9]),
    .p0_wdata    (cost_p0_wdata[2*32 +: 32]),
    .p0_rdata    (cost_p0_rdata[2*32 +: 32]),
    .p1_en       (cost_p1_en[2]),
    .p1_addr     (cost_p1_addr[2*9 +: 9]),
    .p1_rdata    (cost_p1_rdata[2*32 +: 32])
  );

  lcs_sram u_cost3 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (cost_p0_en[3]),
    .p0_write    (cost_p0_write[3]),
    .p0_mask     (cost_p0_mask[3*4 +: 4]),
    .p0_addr     (cost_p0_addr[3*9 +: 9]),
    .p0_wdata    (cost_p0_wdata[3*32 +: 32]),
    .p0_rdata    (cost_p0_rdata[3*32 +: 32]),
    .p1_en       (cost_p1_en[3]),
    .p1_addr     (cost_p1_addr[3*9 +: 9]),
    .p1_rdata    (cost_p1_rdata[3*32 +: 32])
  );

  // pointer banks
  lcs_sram u_ptr0 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (ptr_p0_en[0]),
    .p0_write    (ptr_p0_write[0]),
    .p0_mask     (ptr_p0_mask[0*4 +: 4]),
    .p0_addr     (ptr_p0_addr[0*9 +: 9]),
    .p0_wdata    (ptr_p0_wdata[0*32 +: 32]),
    .p0_rdata    (ptr_p0_rdata[0*32 +: 32]),
    .p1_en       (ptr_p1_en[0]),
    .p1_addr     (ptr_p1_addr[0*9 +: 9]),
    .p1_rdata    (ptr_p1_rdata[0*32 +: 32])
  );

  lcs_sram u_ptr1 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (ptr_p0_en[1]),
    .p0_write    (ptr_p0_write[1]),
    .p0_mask     (ptr_p0_mask[1*4 +: 4]),
    .p0_addr     (ptr_p0_addr[1*9 +: 9]),
    .p0_wdata    (ptr_p0_wdata[1*32 +: 32]),
    .p0_rdata    (ptr_p0_rdata[1*32 +: 32]),
    .p1_en       (ptr_p1_en[1]),
    .p1_addr     (ptr_p1_addr[1*9 +: 9]),
    .p1_rdata    (ptr_p1_rdata[1*32 +: 32])
  );

  lcs_sram u_ptr2 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (ptr_p0_en[2]),
    .p0_write    (ptr_p0_write[2]),
    .p0_mask     (ptr_p0_mask[2*4 +: 4]),
    .p0_addr     (ptr_p0_addr[2*9 +: 9]),
    .p0_wdata    (ptr_p0_wdata[2*32 +: 32]),
    .p0_rdata    (ptr_p0_rdata[2*32 +: 32]),
    .p1_en       (ptr_p1_en[2]),
    .p1_addr     (ptr_p1_addr[2*9 +: 9]),
    .p1_rdata    (ptr_p1_rdata[2*32 +: 32])
  );

  lcs_sram u_ptr3 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (ptr_p0_en[3]),
    .p0_write    (ptr_p0_write[3]),
    .p0_mask     (ptr_p0_mask[3*4 +: 4]),
    .p0_addr     (ptr_p0_addr[3*9 +: 9]),
    .p0_wdata    (ptr_p0_wdata[3*32 +: 32]),
    .p0_rdata    (ptr_p0_rdata[3*32 +: 32]),
    .p1_en       (ptr_p1_en[3]),
    .p1_addr     (ptr_p1_addr[3*9 +: 9]),
    .p1_rdata    (ptr_p1_rdata[3*32 +: 32])
  );

  lcs_sram u_ptr4 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (ptr_p0_en[4]),
    .p0_write    (ptr_p0_write[4]),
    .p0_mask     (ptr_p0_mask[4*4 +: 4]),
    .p0_addr     (ptr_p0_addr[4*9 +: 9]),
    .p0_wdata    (ptr_p0_wdata[4*32 +: 32]),
    .p0_rdata    (ptr_p0_rdata[4*32 +: 32]),
    .p1_en       (ptr_p1_en[4]),
    .p1_addr     (ptr_p1_addr[4*9 +: 9]),
    .p1_rdata    (ptr_p1_rdata[4*32 +: 32])
  );

  lcs_sram u_ptr5 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (ptr_p0_en[5]),
    .p0_write    (ptr_p0_write[5]),
    .p0_mask     (ptr_p0_mask[5*4 +: 4]),
    .p0_addr     (ptr_p0_addr[5*9 +: 9]),
    .p0_wdata    (ptr_p0_wdata[5*32 +: 32]),
    .p0_rdata    (ptr_p0_rdata[5*32 +: 32]),
    .p1_en       (ptr_p1_en[5]),
    .p1_addr     (ptr_p1_addr[5*9 +: 9]),
    .p1_rdata    (ptr_p1_rdata[5*32 +: 32])
  );

  lcs_sram u_ptr6 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (ptr_p0_en[6]),
    .p0_write    (ptr_p0_write[6]),
    .p0_mask     (ptr_p0_mask[6*4 +: 4]),
    .p0_addr     (ptr_p0_addr[6*9 +: 9]),
    .p0_wdata    (ptr_p0_wdata[6*32 +: 32]),
    .p0_rdata    (ptr_p0_rdata[6*32 +: 32]),
    .p1_en       (ptr_p1_en[6]),
    .p1_addr     (ptr_p1_addr[6*9 +: 9]),
    .p1_rdata    (ptr_p1_rdata[6*32 +: 32])
  );

  lcs_sram u_ptr7 (
    .clk         (clk),
    .test_enable (scan_en),
    .p0_en       (ptr_p0_en[7]),
    .p0_write    (ptr_p0_write[7]),
    .p0_mask     (ptr_p0_mask[7*4 +: 4]),
    .p0_addr     (ptr_p0_addr[7*9 +: 9]),
    .p0_wdata    (ptr_p0_wdata[7*32 +: 32]),
    .p0_rdata    (ptr_p0_rdata[7*32 +: 32]),
    .p1_en       (ptr_p1_en[7]),
    .p1_addr     (ptr_p1_addr[7*9 +: 9]),
    .p1_rdata    (ptr_p1_rdata[7*32 +: 32])
  );

  lcs_feedthrough u_feedthrough (
    .clk    (clk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

endmodule
