module lcs_sequencer (
  input  logic         clk,
  input  logic         rst_n,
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
  output logic         stage_compare,
  output logic [1:0]   stage_compare_position,
  output logic         stage_sweep,
  output logic         stage_select,
  output logic [1:0]   stage_select_position,
  output logic         stage_shift,
  output logic         stage_first,
  output logic         stage_cost_bank,
  output logic         stage_shadow,
  output logic [3:0]   stage_penalty,
  output logic [3:0]   stage_flat_cost,
  output logic         stream_valid,
  output logic [5:0]   stream_lane,
  output logic [15:0]  stream_data,
  output logic         stream_bank,
  output logic         read_valid,
  output logic [2:0]   read_word,
  output logic         read_bank,
  output logic         argmin_start,
  output logic         trace_start,
  input  logic         trace_busy,
  input  logic         trace_done,
  input  logic         trace_request,
  input  logic [7:0]   trace_angle,
  output logic [3:0]   cost_p0_en,
  output logic [3:0]   cost_p0_write,
  output logic [15:0]  cost_p0_mask,
  output logic [35:0]  cost_p0_addr,
  output logic [127:0] cost_p0_wdata,
  output logic [3:0]   cost_p1_en,
  output logic [35:0]  cost_p1_addr,
  output logic [7:0]   ptr_p0_en,
  output logic [7:0]   ptr_p0_write,
  output logic [31:0]  ptr_p0_mask,
  output logic [71:0]  ptr_p0_addr,
  output logic [7:0]   ptr_p1_en,
  output logic [71:0]  ptr_p1_addr
);

  localparam logic [8:0] LAST_STAGE = 9'd319;

  typedef enum logic [1:0] {
    IDLE,
    FORWARD,
    TRACE
  } phase_t;

  phase_t      phase;
  logic        forward;

  // frame waiting for the search
  logic        waiting;
  logic [12:0] waiting_frame;
  logic [3:0]  waiting_penalty;
  logic [3:0]  waiting_flat_cost;

  // frame under search
  logic [12:0] run_frame;
  logic [3:0]  run_penalty;
  logic [3:0]  run_flat_cost;
  logic        run_is_latest;
  logic        stopping;

  // pairs done, of the latest frame and of the searched one
  logic [8:0]  latest_pairs;
  logic [8:0]  run_pairs;
  logic        pair_for_run;
  logic        pair_for_latest;

  // stage slot and cost loading
  logic        started;
  logic        running;
  logic [8:0]  stage_q;
  logic [2:0]  slot_q;
  logic        loading;
  logic        loaded;
  logic [2:0]  load_word;

  logic        search_begin;
  logic        cut_waiting;
  logic        cut_run;
  logic [8:0]  next_stage;
  logic        next_in_range;
  logic        next_streamed;
  logic        next_pair_done;
  logic        load_last;
  logic        next_ready;
  logic        slot_free;
  logic        stage_start;
  logic        load_begin;
  logic        read_now;
  logic [2:0]  read_word_now;
  logic        stop_end;
  logic        forward_end;
  logic        pointer_write;

  logic [255:0] flags;

  assign forward = phase == FORWARD;

  // a cut in the cycle of a frame start belongs to the earlier frame
  assign cut_waiting = frame_cut && waiting;
  assign cut_run = frame_cut && !waiting && forward && run_is_latest;
  assign search_begin = phase == IDLE && waiting && !frame_cut;

  // the last pair of a frame may come after the next frame has started
  assign pair_for_run = pair_done && forward && run_pairs != 9'd256
                     && pair_angle == run_pairs[7:0]
                     && (run_is_latest || pair_angle == 8'd255);
  assign pair_for_latest = pair_done && !(pair_for_run && !run_is_latest);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      latest_pairs <= '0;
    end else begin
      if (frame_start) begin
        waiting <= 1'b1;
      end else if (cut_waiting || search_begin) begin
        waiting <= 1'b0;
      end

      if (frame_start) begin
        latest_pairs <= '0;
      end else if (pair_for_latest && latest_pairs != 9'd256) begin
        latest_pairs <= latest_pairs + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      waiting_frame <= frame_number;
      waiting_penalty <= frame_step_penalty;
      waiting_flat_cost <= frame_flat_cost;
    end

    if (search_begin) begin
      run_frame <= waiting_frame;
      run_penalty <= waiting_penalty;
      run_flat_cost <= waiting_flat_cost;
    end
  end

  // shadow flags of all angles
  always_ff @(posedge clk) begin
    if (pair_done) begin
      flags[pair_angle] <= pair_shadow;
    end
  end

  // stage schedule
  assign next_stage = started ? stage_q + 9'd1 : 9'd0;
  assign next_in_range = next_stage <= LAST_STAGE;
  assign next_streamed = next_stage >= 9'd64 && next_stage < 9'd256;
  assign next_pair_done = run_pairs > next_stage;
  assign load_last = loading && load_word == 3'd7;
  assign next_ready = next_streamed ? next_pair_done : (loaded || load_last);
  assign slot_free = !running || slot_q == 3'd7;
  assign stage_start = forward && !stopping && slot_free && next_in_range && next_ready;
  assign load_begin = forward && !stopping && !loading && !loaded && next_in_range && !next_streamed
                   && (next_stage >= 9'd256 || next_pair_done);
  assign read_now = load_begin || loading;
  assign read_word_now = load_begin ? 3'd0 : load_word;
  assign stop_end = stopping && slot_free && !loading;
  assign forward_end = running && slot_q == 3'd7 && stage_q == LAST_STAGE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      run_is_latest <= 1'b0;
      stopping <= 1'b0;
      run_pairs <= '0;
      started <= 1'b0;
      running <= 1'b0;
      stage_q <= '0;
      slot_q <= '0;
      loading <= 1'b0;
      loaded <= 1'b0;
      load_word <= '0;
      search_busy <= 1'b0;
      search_frame <= '0;
      search_stage <= '0;
    end else begin
      // phase
      if (search_begin) begin
        phase <= FORWARD;
      end else if (forward && (stop_end || forward_end)) begin
        phase <= stop_end ? IDLE : TRACE;
      end else if (phase == TRACE && trace_done) begin
        phase <= IDLE;
      end

      if (frame_start || cut_run) begin
        run_is_latest <= 1'b0;
      end else if (search_begin) begin
        run_is_latest <= 1'b1;
      end

      if (cut_run) begin
        stopping <= 1'b1;
      end else if (stop_end) begin
        stopping <= 1'b0;
      end

      if (search_begin) begin
        run_pairs <= latest_pairs + 9'(pair_for_latest && latest_pairs != 9'd256);
      end else if (pair_for_run) begin
        run_pairs <= run_pairs + 9'd1;
      end

      // stage slots of exactly eight cycles
      if (search_begin || stop_end) begin
        started <= 1'b0;
      end else if (stage_start) begin
        started <= 1'b1;
      end

      if (stage_start) begin
        running <= 1'b1;
        slot_q <= '0;
        stage_q <= next_stage;
      end else if (running) begin
        slot_q <= slot_q + 3'd1;
        if (slot_q == 3'd7) begin
          running <= 1'b0;
        end
      end

      // cost bank reads of the next stage
      if (load_begin) begin
        loading <= 1'b1;
        load_word <= 3'd1;
      end else if (loading) begin
        load_word <= load_word + 3'd1;
        if (load_word == 3'd7) begin
          loading <= 1'b0;
        end
      end

      if (stage_start || search_begin || stop_end) begin
        loaded <= 1'b0;
      end else if (load_last) begin
        loaded <= 1'b1;
      end

      // state seen by the front end
      if (stage_start) begin
        search_stage <= next_stage;
        if (next_stage == 9'd0) begin
          search_busy <= 1'b1;
          search_frame <= run_frame;
        end
      end else if ((forward && stop_end) || (phase == TRACE && trace_done)) begin
        search_busy <= 1'b0;
      end
    end
  end

  // stage controls, the stage penalty chosen here and nowhere else
  always_ff @(posedge clk) begin
    if (stage_start) begin
      stage_first <= next_stage == 9'd0;
      stage_cost_bank <= next_stage[0];
      stage_shadow <= flags[next_stage[7:0]];
      stage_penalty <= run_penalty;
      stage_flat_cost <= run_flat_cost;
    end
  end

  // The lanes compare one state of each quad a cycle in slots 3 to 6 and write
  // it a cycle later. The compare strobe leads by one more cycle, because each
  // quad registers its own copy of the position.
  logic [2:0] finish_q;
  logic       last_sweep;
  logic       sweep_now;

  assign last_sweep = running && slot_q == 3'd5 && stage_q == LAST_STAGE;
  assign sweep_now = last_sweep || (finish_q >= 3'd1 && finish_q <= 3'd3);

  // sweep of the final metrics, traceback start and argmin after the last stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_q <= '0;
    end else if (search_begin) begin
      finish_q <= '0;
    end else if (last_sweep) begin
      finish_q <= 3'd1;
    end else if (finish_q != 3'd0 && finish_q != 3'd7) begin
      finish_q <= finish_q + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_compare <= 1'b0;
      stage_sweep <= 1'b0;
      stage_select <= 1'b0;
      stage_shift <= 1'b0;
      argmin_start <= 1'b0;
      trace_start <= 1'b0;
    end else begin
      stage_compare <= (running && slot_q <= 3'd3) || sweep_now;
      stage_sweep <= sweep_now;
      stage_select <= running && slot_q >= 3'd2 && slot_q <= 3'd5;
      stage_shift <= running && slot_q == 3'd5;
      trace_start <= finish_q == 3'd3;
      argmin_start <= finish_q == 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    stage_compare_position <= sweep_now ? finish_q[1:0] : slot_q[1:0];
    stage_select_position <= 2'(slot_q - 3'd2);
  end

  // stream costs of angles 64 and up go straight to the lanes
  assign stream_valid = cost_valid && cost_angle >= 8'd64;
  assign stream_lane = cost_lane;
  assign stream_data = cost_data;
  assign stream_bank = cost_angle[0];

  // read tags, aligned with the capture flops of the cost banks
  logic [1:0]      tag_valid;
  logic [1:0][2:0] tag_word;
  logic [1:0]      tag_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      read_valid <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[0], read_now};
      read_valid <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_word <= {tag_word[0], read_word_now};
    tag_bank <= {tag_bank[0], next_stage[0]};
    read_word <= tag_word[1];
    read_bank <= tag_bank[1];
  end

  // cost bank ports
  logic bank_write;

  assign bank_write = cost_valid && cost_angle < 8'd64;

  for (genvar c = 0; c < 4; c++) begin : g_cost_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cost_p0_en[c] <= 1'b0;
        cost_p0_write[c] <= 1'b0;
        cost_p1_en[c] <= 1'b0;
      end else begin
        cost_p0_en[c] <= bank_write && cost_lane[5:4] == 2'(c);
        cost_p0_write[c] <= bank_write && cost_lane[5:4] == 2'(c);
        cost_p1_en[c] <= read_now;
      end
    end

    always_ff @(posedge clk) begin
      cost_p0_mask[c*4 +: 4] <= cost_lane[0] ? 4'b1100 : 4'b0011;
      cost_p0_addr[c*9 +: 9] <= {cost_angle[5:0], cost_lane[3:1]};
      cost_p0_wdata[c*32 +: 32] <= {cost_data, cost_data};
      cost_p1_addr[c*9 +: 9] <= {next_stage[5:0], read_word_now};
    end
  end

  // pointer bank ports
  assign pointer_write = running && (slot_q == 3'd6 || slot_q == 3'd7);

  for (genvar b = 0; b < 8; b++) begin : g_pointer_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ptr_p0_en[b] <= 1'b0;
        ptr_p0_write[b] <= 1'b0;
        ptr_p1_en[b] <= 1'b0;
      end else begin
        ptr_p0_en[b] <= pointer_write || trace_request;
        ptr_p0_write[b] <= pointer_write;
        ptr_p1_en[b] <= trace_request;
      end
    end

    always_ff @(posedge clk) begin
      ptr_p0_addr[b*9 +: 9] <= pointer_write ? {stage_q[7:0], slot_q == 3'd7} : {trace_angle, 1'b0};
      ptr_p1_addr[b*9 +: 9] <= {trace_angle, 1'b1};
    end

    assign ptr_p0_mask[b*4 +: 4] = {4{ptr_p0_write[b]}};
  end

  // ordering rules
  logic [8:0] write_replay_stage;
  logic [8:0] flag_replay_stage;
  logic       replay_read_done;

  assign write_replay_stage = 9'd256 + 9'(cost_angle[5:0]);
  assign flag_replay_stage = 9'd256 + 9'(pair_angle[5:0]);
  assign replay_read_done = (started && stage_q >= write_replay_stage)
                         || (next_stage == write_replay_stage && loaded);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_write && forward && !run_is_latest) || replay_read_done)
    else $error("rule 1: costs of angle %0d written before the replay read them", cost_angle);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(pair_for_latest && forward && !run_is_latest && pair_angle < 8'd64)
    || (started && stage_q >= flag_replay_stage) || (stage_start && next_stage == flag_replay_stage))
    else $error("rule 1: flag of angle %0d written before the replay read it", pair_angle);

  assert property (@(posedge clk) disable iff (!rst_n)
    !search_begin || !trace_busy)
    else $error("rule 2: a search begins during the traceback of an earlier frame");

  assert property (@(posedge clk) disable iff (!rst_n)
    !pointer_write || !trace_busy)
    else $error("rule 2: pointer write during a traceback");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(pointer_write && trace_request))
    else $error("pointer write and traceback read on one port");

  for (genvar c = 0; c < 4; c++) begin : g_cost_rule
    assert property (@(posedge clk) disable iff (!rst_n)
      !(cost_p0_write[c] && cost_p1_en[c] && cost_p0_addr[c*9 +: 9] == cost_p1_addr[c*9 +: 9]))
      else $error("rule 3: cost bank %0d reads the address it writes", c);
  end

  for (genvar b = 0; b < 8; b++) begin : g_pointer_rule
    assert property (@(posedge clk) disable iff (!rst_n)
      !(ptr_p0_write[b] && ptr_p1_en[b] && ptr_p0_addr[b*9 +: 9] == ptr_p1_addr[b*9 +: 9]))
      else $error("rule 3: pointer bank %0d reads the address it writes", b);
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !((load_begin || stage_start) && next_stage < 9'd64) || next_pair_done)
    else $error("rule 4: stage %0d before its costs were written", next_stage);

  assert property (@(posedge clk) disable iff (!rst_n)
    !stream_valid || (forward && started && stage_q == 9'(cost_angle) - 9'd1))
    else $error("rule 5: stream costs of angle %0d before stage %0d started", cost_angle, cost_angle - 8'd1);

  assert property (@(posedge clk) disable iff (!rst_n)
    !read_now || !running || stage_q[0] != next_stage[0])
    else $error("rule 5: cost bank read into the bank in use");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(running && slot_q == 3'd7 && forward && !stopping && next_in_range && next_ready) || stage_start)
    else $error("rule 6: stage %0d longer than 8 cycles with its costs ready", stage_q);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(running && slot_q == 3'd7 && stage_q >= 9'd255 && stage_q < LAST_STAGE) || stage_start)
    else $error("rule 6: replay stage %0d not ready after 8 cycles", stage_q + 9'd1);

  assert property (@(posedge clk) disable iff (!rst_n)
    !stage_start || slot_free)
    else $error("rule 6: stage %0d shorter than 8 cycles", next_stage);

  // frame protocol
  assert property (@(posedge clk) disable iff (!rst_n)
    !(frame_start && waiting) || frame_cut)
    else $error("a second frame waits for the search");

  assert property (@(posedge clk) disable iff (!rst_n)
    !frame_cut || waiting || (forward && run_is_latest))
    else $error("frame cut with no frame in progress");

  assert property (@(posedge clk) disable iff (!rst_n)
    !trace_done || phase == TRACE)
    else $error("traceback ended outside its phase");

endmodule
