module lcs_regfile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  output logic        acknowledge,
  input  logic [9:0]  address,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  output logic        cfg_enable,
  output logic [7:0]  cfg_sheath_bins,
  output logic [2:0]  cfg_qshift,
  output logic [10:0] cfg_shadow_length,
  output logic [17:0] cfg_shadow_threshold,
  output logic [3:0]  cfg_step_penalty,
  output logic [3:0]  cfg_flat_cost,

  input  logic        stat_frame_dropped,
  input  logic        stat_contour_sent,
  input  logic        stat_contour_open
);

  // word addresses
  localparam logic [9:0] ADDRESS_CTRL             = 10'h000;
  localparam logic [9:0] ADDRESS_EDGE             = 10'h001;
  localparam logic [9:0] ADDRESS_SHADOW_LENGTH    = 10'h002;
  localparam logic [9:0] ADDRESS_SHADOW_THRESHOLD = 10'h003;
  localparam logic [9:0] ADDRESS_SEARCH           = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS           = 10'h005;
  localparam logic [9:0] ADDRESS_FRAMES           = 10'h006;
  localparam logic [9:0] ADDRESS_DROPPED          = 10'h007;
  localparam logic [9:0] ADDRESS_OPEN             = 10'h008;

  // reset values
  localparam logic [7:0]  SHEATH_BINS_RESET      = 8'd16;
  localparam logic [2:0]  QSHIFT_RESET           = 3'd7;
  localparam logic [10:0] SHADOW_LENGTH_RESET    = 11'd256;
  localparam logic [17:0] SHADOW_THRESHOLD_RESET = 18'd8192;
  localparam logic [3:0]  STEP_PENALTY_RESET     = 4'd4;
  localparam logic [3:0]  FLAT_COST_RESET        = 4'd8;

  logic        request_sync;
  logic        request_seen;
  logic        take;
  logic        taken;
  logic        write_take;
  logic [31:0] read_value;

  logic        core_reset_status;
  logic [15:0] frames;
  logic [15:0] dropped;
  logic [15:0] open_contours;

  // request crossing. the synchronizer and the previous value both reset to 1,
  // so a request already high when the core reset ends is never taken
  lcs_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign take = request_sync && !request_seen;
  assign write_take = take && write;

  // acknowledge one cycle after the access, so every transfer has at least
  // four wait states whatever the phase of the two clocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      taken <= take;
      acknowledge <= request_sync && (acknowledge || taken);
    end
  end

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_sheath_bins <= SHEATH_BINS_RESET;
      cfg_qshift <= QSHIFT_RESET;
      cfg_shadow_length <= SHADOW_LENGTH_RESET;
      cfg_shadow_threshold <= SHADOW_THRESHOLD_RESET;
      cfg_step_penalty <= STEP_PENALTY_RESET;
      cfg_flat_cost <= FLAT_COST_RESET;
    end else if (write_take) begin
      case (address)
        ADDRESS_CTRL: begin
          cfg_enable <= write_data[0];
        end
        ADDRESS_EDGE: begin
          cfg_sheath_bins <= write_data[7:0];
          cfg_qshift <= write_data[10:8];
        end
        ADDRESS_SHADOW_LENGTH: begin
          cfg_shadow_length <= write_data[10:0];
        end
        ADDRESS_SHADOW_THRESHOLD: begin
          cfg_shadow_threshold <= write_data[17:0];
        end
        ADDRESS_SEARCH: begin
          cfg_step_penalty <= write_data[3:0];
          cfg_flat_cost <= write_data[7:4];
        end
        default: begin
        end
      endcase
    end
  end

  // status, set only by the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_status <= 1'b1;
    end else if (write_take && address == ADDRESS_STATUS && write_data[0]) begin
      core_reset_status <= 1'b0;
    end
  end

  // event counters
  // The clear is applied after the increment, so the address decode of the
  // crossing from pclk stays off the carry chain. A cleared counter still
  // counts the event of the same cycle.
  function automatic logic [15:0] count(input logic [15:0] value, input logic clear, input logic event_pulse);
    logic [15:0] counted;
    counted = (event_pulse && value != 16'hffff) ? value + 16'd1 : value;
    return clear ? 16'(event_pulse) : counted;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 16'd0;
      dropped <= 16'd0;
      open_contours <= 16'd0;
    end else begin
      frames <= count(frames, write_take && address == ADDRESS_FRAMES, stat_contour_sent);
      dropped <= count(dropped, write_take && address == ADDRESS_DROPPED, stat_frame_dropped);
      open_contours <= count(open_contours, write_take && address == ADDRESS_OPEN, stat_contour_open);
    end
  end

  // read data
  always_comb begin
    case (address)
      ADDRESS_CTRL:             read_value = {31'd0, cfg_enable};
      ADDRESS_EDGE:             read_value = {21'd0, cfg_qshift, cfg_sheath_bins};
      ADDRESS_SHADOW_LENGTH:    read_value = {21'd0, cfg_shadow_length};
      ADDRESS_SHADOW_THRESHOLD: read_value = {14'd0, cfg_shadow_threshold};
      // bits 11:8 hold the reserved shadow penalty field
      ADDRESS_SEARCH:           read_value = {20'd0, 4'd0, cfg_flat_cost, cfg_step_penalty};
      ADDRESS_STATUS:           read_value = {31'd0, core_reset_status};
      ADDRESS_FRAMES:           read_value = {16'd0, frames};
      ADDRESS_DROPPED:          read_value = {16'd0, dropped};
      ADDRESS_OPEN:             read_value = {16'd0, open_contours};
      default:                  read_value = 32'd0;
    endcase
  end

  // no reset: loaded before every acknowledge of a read
  always_ff @(posedge clk) begin
    if (take && !write) begin
      read_data <= read_value;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(take && acknowledge))
    else $error("request taken while the previous acknowledge is still high");

endmodule
