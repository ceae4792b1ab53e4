`timescale 1ns/1ps

module search_tb;

  parameter int DEPTH_LANES = 16;

  // front end model
  localparam int PIPE = 10;
  localparam int RING = 256;
  localparam int FRAMES = 32;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_WALL = 1;
  localparam int KIND_SHADOW = 2;
  localparam int KIND_EDGE = 3;
  localparam int KIND_TIES = 4;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         frame_start = 1'b0;
  logic [12:0]  frame_number = '0;
  logic [3:0]   frame_step_penalty = '0;
  logic [3:0]   frame_flat_cost = '0;
  logic         frame_cut = 1'b0;
  logic         cost_valid = 1'b0;
  logic [7:0]   cost_angle = '0;
  logic [5:0]   cost_lane = '0;
  logic [15:0]  cost_data = '0;
  logic         pair_done = 1'b0;
  logic [7:0]   pair_angle = '0;
  logic         pair_shadow = 1'b0;
  logic         search_busy;
  logic [12:0]  search_frame;
  logic [8:0]   search_stage;
  logic [31:0]  contour_data;
  logic         contour_valid;
  logic         contour_ready = 1'b0;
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

  always #5 clk = ~clk;

  lcs_search #(
    .DEPTH_LANES (DEPTH_LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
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

  // memories
  for (genvar c = 0; c < 4; c++) begin : g_cost
    lcs_sram u_sram (
      .clk      (clk),
      .test_enable (scan_en),
      .p0_en    (cost_p0_en[c]),
      .p0_write (cost_p0_write[c]),
      .p0_mask  (cost_p0_mask[c*4 +: 4]),
      .p0_addr  (cost_p0_addr[c*9 +: 9]),
      .p0_wdata (cost_p0_wdata[c*32 +: 32]),
      .p0_rdata (cost_p0_rdata[c*32 +: 32]),
      .p1_en    (cost_p1_en[c]),
      .p1_addr  (cost_p1_addr[c*9 +: 9]),
      .p1_rdata (cost_p1_rdata[c*32 +: 32])
    );
  end

  for (genvar b = 0; b < 8; b++) begin : g_pointer
    lcs_sram u_sram (
      .clk      (clk),
      .test_enable (scan_en),
      .p0_en    (ptr_p0_en[b]),
      .p0_write (ptr_p0_write[b]),
      .p0_mask  (ptr_p0_mask[b*4 +: 4]),
      .p0_addr  (ptr_p0_addr[b*9 +: 9]),
      .p0_wdata (ptr_p0_wdata[b*32 +: 32]),
      .p0_rdata (ptr_p0_rdata[b*32 +: 32]),
      .p1_en    (ptr_p1_en[b]),
      .p1_addr  (ptr_p1_addr[b*9 +: 9]),
      .p1_rdata (ptr_p1_rdata[b*32 +: 32])
    );
  end

  // frame records
  byte unsigned frame_costs [FRAMES][256][256];
  bit           frame_flags [FRAMES][256];
  int           frame_penalty [FRAMES];
  int           frame_flat [FRAMES];
  int           frame_id [FRAMES];
  longint       frame_last_cost [FRAMES];

  // scheduled front end outputs, by cycle
  bit          ring_start [RING];
  int          ring_start_tag [RING];
  bit          ring_cut [RING];
  bit          ring_cost [RING];
  int          ring_cost_tag [RING];
  logic [7:0]  ring_cost_angle [RING];
  logic [5:0]  ring_cost_lane [RING];
  logic [15:0] ring_cost_data [RING];
  bit          ring_pair [RING];
  int          ring_pair_tag [RING];
  logic [7:0]  ring_pair_angle [RING];
  bit          ring_pair_shadow [RING];

  longint cycle = 0;
  int     errors = 0;
  int     first_line = 64;
  int     gap_percent = 0;
  int     ready_mode = READY_HIGH;
  longint ready_low_cycles = 0;
  int     frame_counter = 0;
  bit     cut_pending = 1'b0;
  int     cut_tag = 0;
  int     stall_replay_cycles = 0;
  int     stall_search_cycles = 0;

  // expected contours
  logic [31:0] expected [$];
  longint      expected_last_cost [$];
  longint      expected_low_mark [$];
  int          contours_expected = 0;
  int          open_expected = 0;
  int          contours_seen = 0;
  int          open_seen = 0;
  int          sent_pulses = 0;
  int          open_pulses = 0;
  int          words_seen = 0;
  longint      latency_worst = 0;
  int          latency_count = 0;

  // gated clocks
  // Each gated clock must rise in exactly the cycles that the power section of
  // the specification lists, so that a gate that runs too often fails here
  // although it changes no result.
  localparam int GATED = 58;

  logic [3:0]  cost_wrote = '0;
  logic [7:0]  ptr_wrote = '0;
  logic [11:0] read0_pending = '0;
  logic [11:0] read1_pending = '0;
  int          gate_checks = 0;
  int          gate_edges = 0;

  always @(posedge clk) begin
    cost_wrote <= cost_p0_en & cost_p0_write;
    ptr_wrote <= ptr_p0_en & ptr_p0_write;
    read0_pending <= {ptr_p0_en & ~ptr_p0_write, cost_p0_en & ~cost_p0_write};
    read1_pending <= {ptr_p1_en, cost_p1_en};
  end

  logic [7:0] group_wanted;

  for (genvar g = 0; g < 8; g++) begin : g_group_wanted
    assign group_wanted[g] = dut.u_forward_array.group_compare[g]
                          || dut.u_forward_array.g_pointer[g].take_q != '0
                          || dut.u_forward_array.group_select[g]
                          || dut.u_forward_array.group_shift[g]
                          || (dut.u_forward_array.group_stream_valid[g]
                              && dut.u_forward_array.group_stream_lane[g] / 8 == g)
                          || (dut.u_forward_array.spread_valid[g / 2]
                              && dut.u_forward_array.spread_word[g / 2] / 4 == g % 2);
  end

  function automatic bit clock_wanted(int k);
    if (k < 4) return cost_p0_en[k] || cost_wrote[k];
    if (k < 8) return cost_p1_en[k - 4];
    if (k < 16) return ptr_p0_en[k - 8] || ptr_wrote[k - 8];
    if (k < 24) return ptr_p1_en[k - 16];
    if (k < 32) return group_wanted[k - 24];
    if (k == 32) return dut.u_traceback.busy;
    if (k == 33) return dut.u_argmin.start || dut.u_argmin.valid_q != '0;
    if (k < 46) return read0_pending[k - 34];
    return read1_pending[k - 46];
  endfunction

  wire  [GATED-1:0] gated;
  logic [GATED-1:0] rose = '0;
  logic [GATED-1:0] wanted = '0;

  for (genvar c = 0; c < 4; c++) begin : g_cost_clock
    assign gated[c] = g_cost[c].u_sram.p0_clk;
    assign gated[4 + c] = g_cost[c].u_sram.p1_clk;
    assign gated[34 + c] = g_cost[c].u_sram.p0_capture_clk;
    assign gated[46 + c] = g_cost[c].u_sram.p1_capture_clk;
  end

  for (genvar b = 0; b < 8; b++) begin : g_pointer_clock
    assign gated[8 + b] = g_pointer[b].u_sram.p0_clk;
    assign gated[16 + b] = g_pointer[b].u_sram.p1_clk;
    assign gated[24 + b] = dut.u_forward_array.group_clk[b];
    assign gated[38 + b] = g_pointer[b].u_sram.p0_capture_clk;
    assign gated[50 + b] = g_pointer[b].u_sram.p1_capture_clk;
  end

  assign gated[32] = dut.u_traceback.row_clk;
  assign gated[33] = dut.u_argmin.window_clk;

  for (genvar k = 0; k < GATED; k++) begin : g_gated
    always @(posedge gated[k]) rose[k] = 1'b1;
  end

  always @(posedge clk) begin
    for (int k = 0; k < GATED; k++) wanted[k] = clock_wanted(k);
  end

  always @(negedge clk) begin
    if (rst_n && !scan_en) begin
      for (int k = 0; k < GATED; k++) begin
        gate_checks++;
        if (rose[k]) gate_edges++;
        if (rose[k] !== wanted[k]) begin
          $error("gated clock %0d %s at cycle %0d", k, rose[k] ? "ran unwanted" : "missed", cycle);
          errors++;
        end
      end
    end
    rose = '0;
  end

  // held writes
  // A port 1 read of the word that port 0's registers still hold as a write
  // gives x in the macro, so it is flagged where it happens.
  for (genvar m = 0; m < 12; m++) begin : g_held_write
    if (m < 4) begin : g_cost_bank
      always @(negedge g_cost[m].u_sram.p1_clk) begin
        if (!g_cost[m].u_sram.u_macro.csb1_reg && g_cost[m].u_sram.u_macro.port0_writes
            && g_cost[m].u_sram.u_macro.addr0_reg == g_cost[m].u_sram.u_macro.addr1_reg) begin
          $error("cost bank %0d reads word %0d that port 0 holds as a write", m, g_cost[m].u_sram.u_macro.addr1_reg);
          errors++;
        end
      end
    end else begin : g_pointer_bank
      always @(negedge g_pointer[m - 4].u_sram.p1_clk) begin
        if (!g_pointer[m - 4].u_sram.u_macro.csb1_reg && g_pointer[m - 4].u_sram.u_macro.port0_writes
            && g_pointer[m - 4].u_sram.u_macro.addr0_reg == g_pointer[m - 4].u_sram.u_macro.addr1_reg) begin
          $error("pointer bank %0d reads word %0d that port 0 holds as a write", m - 4,
                 g_pointer[m - 4].u_sram.u_macro.addr1_reg);
          errors++;
        end
      end
    end
  end

  // planted faults for the negative runs: a group gate held open, a write without its deselect
  initial begin
    int plant;

    if ($value$plusargs("plant_gate=%d", plant)) begin
      if (plant == 1) force dut.u_forward_array.g_group[3].active = 1'b1;
      if (plant == 2) force g_cost[2].u_sram.p0_write_done = 1'b0;
    end
  end

  // front end outputs change just after the clock edge
  always @(posedge clk) begin
    int slot;

    #1;
    cycle = cycle + 1;
    slot = int'(cycle % RING);

    frame_start = ring_start[slot];
    if (ring_start[slot]) begin
      frame_number = 13'(frame_id[ring_start_tag[slot]]);
      frame_step_penalty = 4'(frame_penalty[ring_start_tag[slot]]);
      frame_flat_cost = 4'(frame_flat[ring_start_tag[slot]]);
    end
    frame_cut = ring_cut[slot];
    cost_valid = ring_cost[slot];
    cost_angle = ring_cost_angle[slot];
    cost_lane = ring_cost_lane[slot];
    cost_data = ring_cost_data[slot];
    pair_done = ring_pair[slot];
    pair_angle = ring_pair_angle[slot];
    pair_shadow = ring_pair_shadow[slot];

    ring_start[slot] = 1'b0;
    ring_cut[slot] = 1'b0;
    ring_cost[slot] = 1'b0;
    ring_pair[slot] = 1'b0;

    case (ready_mode)
      READY_HIGH: contour_ready = 1'b1;
      READY_RANDOM: contour_ready = $urandom_range(99) >= 30;
      default: contour_ready = 1'b0;
    endcase
  end

  function automatic int slot_of(longint t);
    return int'(t % RING);
  endfunction

  function automatic void clear_ring();
    for (int s = 0; s < RING; s++) begin
      ring_start[s] = 1'b0;
      ring_cut[s] = 1'b0;
      ring_cost[s] = 1'b0;
      ring_pair[s] = 1'b0;
    end
  endfunction

  // a cut frame sends nothing from the cut on
  function automatic void note_cut(int tag);
    $display("frame %0d cut while the search is %0s frame %0d at stage %0d", frame_id[tag],
             search_busy ? "busy with" : "idle after", search_frame, search_stage);
  endfunction

  function automatic void cancel_from(int tag, longint t);
    for (int d = 0; d < PIPE + 4; d++) begin
      int s;
      s = slot_of(t + d);
      if (ring_cost[s] && ring_cost_tag[s] == tag) begin
        ring_cost[s] = 1'b0;
      end
      if (ring_pair[s] && ring_pair_tag[s] == tag) begin
        ring_pair[s] = 1'b0;
      end
    end
  endfunction

  // reference search
  function automatic void reference(int tag);
    int metric [256];
    int next_metric [256];
    byte pointer [320][256];
    int state [320];
    int best;
    int choice;
    int root;
    bit closed;

    for (int s = 0; s < 256; s++) begin
      metric[s] = 0;
    end

    for (int k = 0; k < 320; k++) begin
      int a;
      a = k % 256;
      for (int s = 0; s < 256; s++) begin
        int e;
        e = frame_flags[tag][a] ? frame_flat[tag] : int'(frame_costs[tag][a][s]);
        best = metric[s];
        choice = 1;
        if (s > 0 && metric[s-1] + frame_penalty[tag] < best) begin
          best = metric[s-1] + frame_penalty[tag];
          choice = 0;
        end
        if (s < 255 && metric[s+1] + frame_penalty[tag] < best) begin
          best = metric[s+1] + frame_penalty[tag];
          choice = 2;
        end
        next_metric[s] = e + best;
        pointer[k][s] = byte'(choice);
      end
      metric = next_metric;
    end

    root = 0;
    for (int s = 1; s < 256; s++) begin
      if (metric[s] < metric[root]) begin
        root = s;
      end
    end

    state[319] = root;
    for (int k = 319; k >= 65; k--) begin
      state[k-1] = state[k] + int'(pointer[k][state[k]]) - 1;
    end
    closed = (state[64] - state[319] <= 1) && (state[319] - state[64] <= 1);

    for (int k = 319; k >= 64; k--) begin
      logic [31:0] w;
      w = {13'(frame_id[tag]), closed && k == 64, k == 64, k == 319, 8'(k % 256), 8'(state[k])};
      expected.push_back(w);
      expected_last_cost.push_back(frame_last_cost[tag]);
      expected_low_mark.push_back(ready_low_cycles);
    end
    contours_expected++;
    if (!closed) begin
      open_expected++;
    end
  endfunction

  // frame contents
  function automatic void make_frame(int tag, int kind, int shadow_percent);
    int wall;
    frame_id[tag] = frame_counter % 8192;
    frame_penalty[tag] = $urandom_range(15);
    frame_flat[tag] = $urandom_range(15);
    wall = $urandom_range(40, 200);
    for (int a = 0; a < 256; a++) begin
      frame_flags[tag][a] = $urandom_range(99) < shadow_percent;
      if (kind == KIND_WALL) begin
        wall = wall + $urandom_range(4) - 2;
        wall = wall < 20 ? 20 : (wall > 240 ? 240 : wall);
      end
      for (int n = 0; n < 256; n++) begin
        case (kind)
          KIND_WALL: frame_costs[tag][a][n] = (n >= wall - 1 && n <= wall + 1) ? 8'($urandom_range(3))
                                                                               : 8'($urandom_range(8, 15));
          KIND_SHADOW: frame_costs[tag][a][n] = 8'($urandom_range(15));
          KIND_EDGE: frame_costs[tag][a][n] = (n == (a >= 64 ? 319 - a : 63 - a)) ? 8'd0 : 8'd15;
          KIND_TIES: frame_costs[tag][a][n] = ((a + n) % 2 == 0) ? 8'd0 : 8'd15;
          default: frame_costs[tag][a][n] = 8'($urandom_range(15));
        endcase
      end
    end
    if (kind == KIND_SHADOW) begin
      for (int a = 0; a < 256; a++) begin
        frame_flags[tag][a] = 1'b1;
      end
    end
    if (kind == KIND_EDGE) begin
      frame_penalty[tag] = 0;
    end
    if (kind == KIND_TIES) begin
      frame_penalty[tag] = $urandom_range(3);
    end
  endfunction

  // front end hold before the second A-line of a pair
  function automatic bit must_wait(int tag, int j);
    if (j < 64) begin
      return search_busy && search_frame != 13'(frame_id[tag]) && search_stage < 9'(256 + j);
    end
    return !(search_busy && search_frame == 13'(frame_id[tag]) && search_stage >= 9'(j - 1));
  endfunction

  // one beat, taken in the cycle after this falling edge
  task automatic beat();
    @(negedge clk);
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      @(negedge clk);
    end
  endtask

  // one frame, or its part up to a cut (lane -1 cuts before the pair)
  task automatic send_frame(int tag, int cut_pair, int cut_lane, bit cut_alone);
    longint bc;

    beat();
    bc = cycle + 1;
    ring_start[slot_of(bc + 1)] = 1'b1;
    ring_start_tag[slot_of(bc + 1)] = tag;
    if (cut_pending) begin
      ring_cut[slot_of(bc + 1)] = 1'b1;
      cancel_from(cut_tag, bc + 1);
      note_cut(cut_tag);
      cut_pending = 1'b0;
    end
    frame_counter++;

    for (int j = 0; j < 256; j++) begin
      if (j == cut_pair && cut_lane < 0) begin
        if (cut_alone) begin
          beat();
          bc = cycle + 1;
          ring_cut[slot_of(bc + 1)] = 1'b1;
          cancel_from(tag, bc + 1);
          note_cut(tag);
        end else begin
          cut_pending = 1'b1;
          cut_tag = tag;
        end
        return;
      end

      for (int b = (j == 0) ? 1 : 0; b < first_line; b++) begin
        beat();
      end

      while (must_wait(tag, j)) begin
        if (j < 64) begin
          stall_replay_cycles++;
        end else begin
          stall_search_cycles++;
        end
        @(negedge clk);
      end

      for (int lane = 0; lane < 64; lane++) begin
        if (j == cut_pair && lane == cut_lane) begin
          if (cut_alone) begin
            beat();
            bc = cycle + 1;
            ring_cut[slot_of(bc + 1)] = 1'b1;
            cancel_from(tag, bc + 1);
            note_cut(tag);
          end else begin
            cut_pending = 1'b1;
            cut_tag = tag;
          end
          return;
        end
        beat();
        bc = cycle + 1;
        ring_cost[slot_of(bc + PIPE)] = 1'b1;
        ring_cost_tag[slot_of(bc + PIPE)] = tag;
        ring_cost_angle[slot_of(bc + PIPE)] = 8'(j);
        ring_cost_lane[slot_of(bc + PIPE)] = 6'(lane);
        ring_cost_data[slot_of(bc + PIPE)] = {frame_costs[tag][j][4*lane+3][3:0], frame_costs[tag][j][4*lane+2][3:0],
                                              frame_costs[tag][j][4*lane+1][3:0], frame_costs[tag][j][4*lane][3:0]};
      end
      ring_pair[slot_of(bc + PIPE + 1)] = 1'b1;
      ring_pair_tag[slot_of(bc + PIPE + 1)] = tag;
      ring_pair_angle[slot_of(bc + PIPE + 1)] = 8'(j);
      ring_pair_shadow[slot_of(bc + PIPE + 1)] = frame_flags[tag][j];
      if (j == 255) begin
        frame_last_cost[tag] = bc + PIPE;
      end
    end

    reference(tag);
  endtask

  // contour monitor
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data = '0;

  bit reset_seen = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      if (reset_seen && contour_valid) begin
        $error("contour_valid high during reset");
        errors++;
      end
      reset_seen = 1'b1;
      last_valid = 1'b0;
    end else begin
      reset_seen = 1'b0;
      if (!contour_ready) begin
        ready_low_cycles++;
      end

      if (last_valid && !last_ready && (!contour_valid || contour_data != last_data)) begin
        $error("contour word changed before it was accepted");
        errors++;
      end

      if (contour_valid && contour_ready) begin
        words_seen++;
        if (expected.size() == 0) begin
          $error("unexpected contour word %h", contour_data);
          errors++;
        end else begin
          logic [31:0] want;
          longint      last_cost;
          longint      low_mark;

          want = expected.pop_front();
          last_cost = expected_last_cost.pop_front();
          low_mark = expected_low_mark.pop_front();
          if (contour_data !== want) begin
            $error("contour word %h, expected %h (frame %0d angle %0d)", contour_data, want, want[31:19], want[15:8]);
            errors++;
          end
          if (contour_data[17]) begin
            contours_seen++;
            if (!contour_data[18]) begin
              open_seen++;
            end
            if (ready_low_cycles == low_mark) begin
              latency_count++;
              if (cycle - last_cost > latency_worst) begin
                latency_worst = cycle - last_cost;
              end
              $display("frame %0d: %0d cycles from the last cost of pair 255 to the last contour word",
                       contour_data[31:19], cycle - last_cost);
            end
          end
        end
      end

      if (stat_contour_sent) begin
        sent_pulses++;
      end
      if (stat_contour_open) begin
        open_pulses++;
      end

      last_valid = contour_valid;
      last_ready = contour_ready;
      last_data = contour_data;
    end
  end

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (expected.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (expected.size() != 0) begin
      $error("%0d contour words still missing", expected.size());
      errors++;
    end
  endtask

  task automatic hold_ready_low(int frame, int cycles);
    while (!(contour_valid && contour_data[31:19] == 13'(frame))) begin
      @(negedge clk);
    end
    ready_mode = READY_LOW;
    repeat (cycles) @(negedge clk);
    ready_mode = READY_HIGH;
  endtask

  task automatic reset_block(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    clear_ring();
    foreach (expected[i]) begin
      if (expected[i][17]) begin
        contours_expected--;
        if (!expected[i][18]) begin
          open_expected--;
        end
      end
    end
    expected.delete();
    expected_last_cost.delete();
    expected_low_mark.delete();
    cut_pending = 1'b0;
    frame_counter = 0;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    int seed;
    int tag;
    bit quick;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if ($value$plusargs("first_line=%d", first_line)) begin
      $display("first A-line of a pair: %0d beats", first_line);
    end
    quick = $test$plusargs("quick");
    clear_ring();

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // back-to-back frames with the contour port always ready
    tag = 0;
    for (int f = 0; f < 3; f++) begin
      make_frame(tag, f == 1 ? KIND_WALL : KIND_RANDOM, 20);
      send_frame(tag, -1, 0, 1'b0);
      tag++;
    end

    if (!quick) begin
      // a frame cut during the replay of the frame before, the next one cut
      // alone during its traceback, then a fresh frame after a pause
      make_frame(tag, KIND_RANDOM, 20);
      send_frame(tag, 3, 20, 1'b0);
      tag++;
      make_frame(tag, KIND_RANDOM, 20);
      send_frame(tag, 2, -1, 1'b1);
      tag++;
      repeat (300) @(negedge clk);
      make_frame(tag, KIND_WALL, 10);
      send_frame(tag, -1, 0, 1'b0);
      tag++;

      // a frame cut in its own forward pass by the next frame
      make_frame(tag, KIND_RANDOM, 20);
      send_frame(tag, 100, 30, 1'b0);
      tag++;
      make_frame(tag, KIND_WALL, 30);
      send_frame(tag, -1, 0, 1'b0);
      tag++;

      // contour port held for 5,000 and for 20,000 cycles
      fork
        hold_ready_low(frame_id[tag - 1], 5000);
      join_none
      make_frame(tag, KIND_RANDOM, 20);
      send_frame(tag, -1, 0, 1'b0);
      tag++;
      fork
        hold_ready_low(frame_id[tag - 1], 20000);
      join_none
      make_frame(tag, KIND_WALL, 20);
      send_frame(tag, -1, 0, 1'b0);
      tag++;

      // short random lows, flat and edge frames, input gaps
      wait (ready_mode == READY_HIGH);
      ready_mode = READY_RANDOM;
      gap_percent = 5;
      make_frame(tag, KIND_SHADOW, 0);
      send_frame(tag, -1, 0, 1'b0);
      tag++;
      make_frame(tag, KIND_EDGE, 0);
      send_frame(tag, -1, 0, 1'b0);
      tag++;
      make_frame(tag, KIND_TIES, 5);
      send_frame(tag, -1, 0, 1'b0);
      tag++;
      make_frame(tag, KIND_RANDOM, 50);
      send_frame(tag, -1, 0, 1'b0);
      tag++;
      gap_percent = 0;
      wait_drained(20000);
      ready_mode = READY_HIGH;
    end

    wait_drained(3000);
    repeat (50) @(negedge clk);

    // reset while a contour is being sent, then one more frame
    make_frame(tag, KIND_RANDOM, 20);
    send_frame(tag, -1, 0, 1'b0);
    tag++;
    while (expected.size() > 100) begin
      @(negedge clk);
    end
    reset_block(10);
    repeat (20) @(negedge clk);
    if (contour_valid) begin
      $error("contour word after reset");
      errors++;
    end
    make_frame(tag, KIND_WALL, 20);
    send_frame(tag, -1, 0, 1'b0);
    tag++;
    wait_drained(3000);
    repeat (50) @(negedge clk);

    $display("depth lanes %0d, forward lanes %0d", DEPTH_LANES, 4 * DEPTH_LANES);
    $display("gated clocks: %0d edges in %0d gate cycles checked", gate_edges, gate_checks);
    $display("front end held %0d cycles for the replay and %0d for the search of its own frame",
             stall_replay_cycles, stall_search_cycles);
    $display("contours %0d of %0d, open %0d of %0d, words %0d", contours_seen, contours_expected,
             open_seen, open_expected, words_seen);
    if (sent_pulses != contours_seen || open_pulses != open_seen) begin
      $error("status pulses: sent %0d, open %0d", sent_pulses, open_pulses);
      errors++;
    end
    if (contours_seen != contours_expected) begin
      $error("contours missing");
      errors++;
    end
    $display("FIGURE search_latency_cycles %0d (last cost of pair 255 to last contour word, %0d frames)",
             latency_worst, latency_count);
    $display("FIGURE frame_latency_cycles %0d (with a front end of %0d cycles)", latency_worst + PIPE, PIPE);
    if (errors == 0 && latency_count > 0) begin
      $display("search_tb: 1 passed, 0 failed");
    end else begin
      $display("search_tb: 0 passed, 1 failed");
      $fatal(1, "search_tb failed with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400ms;
    $fatal(1, "search_tb timed out");
  end

endmodule
