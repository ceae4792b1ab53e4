module front_tb;

  parameter int LANES = 16;

  localparam int BEATS = 64;
  localparam int BINS = LANES / 4;

  // framer beats, which are half beats with 8 lanes
  localparam int PARTS = 16 / LANES;
  localparam int LINE_PARTS = 1024 / LANES;

  // cycles from the framer's transfer of part p+1 to the cost word of part p
  localparam int COST_DELAY = 7;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] aline_tdata = '0;
  logic         aline_tvalid = 1'b0;
  logic         aline_tready;
  logic         aline_tlast = 1'b0;
  logic         aline_tuser = 1'b0;
  logic         cfg_enable = 1'b1;
  logic [7:0]   cfg_sheath_bins = 8'd16;
  logic [2:0]   cfg_qshift = 3'd7;
  logic [10:0]  cfg_shadow_length = 11'd256;
  logic [17:0]  cfg_shadow_threshold = 18'd8192;
  logic [3:0]   cfg_step_penalty = 4'd4;
  logic [3:0]   cfg_flat_cost = 4'd8;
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
  logic         search_busy = 1'b0;
  logic [12:0]  search_frame = '0;
  logic [8:0]   search_stage = '0;

  always #5 clk = ~clk;

  lcs_front #(
    .DEPTH_LANES (LANES)
  ) dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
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

  // error count
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // stimulus
  typedef struct {
    logic [127:0] data;
    bit           user;
    bit           last;
    bit           enable;
    int           gap;
  } beat_t;

  beat_t       stim[$];
  int          gap_percent = 0;
  int          gap_max = 3;
  byte unsigned image[1024];
  int          wall_radius = 400;
  int          shadow_first = -1;
  int          shadow_end = -1;
  byte unsigned flat_level = 8'd0;

  function automatic byte unsigned clip8(int value);
    if (value < 0) return 8'd0;
    if (value > 255) return 8'd255;
    return 8'(value);
  endfunction

  function automatic void fill_line(int kind, int line);
    int level;
    int run;
    bit dark;
    case (kind)
      0: begin
        wall_radius = wall_radius + $urandom_range(0, 10) - 5;
        if (wall_radius < 120) wall_radius = 120;
        if (wall_radius > 900) wall_radius = 900;
        dark = (line >= shadow_first) && (line < shadow_end);
        for (int d = 0; d < 1024; d++) begin
          level = $urandom_range(0, 14);
          if (d < 40) begin
            level = 190 + $urandom_range(0, 60);
          end else if (!dark && (d >= wall_radius) && (d < wall_radius + 300)) begin
            level = 110 + $urandom_range(0, 60) - (d - wall_radius) / 4;
          end
          image[d] = clip8(level);
        end
      end
      1: begin
        for (int d = 0; d < 1024; d++) begin
          image[d] = 8'($urandom_range(0, 255));
        end
      end
      3: begin
        for (int d = 0; d < 1024; d++) begin
          image[d] = flat_level;
        end
      end
      default: begin
        run = 0;
        level = 0;
        for (int d = 0; d < 1024; d++) begin
          if (run == 0) begin
            run = $urandom_range(1, 40);
            level = ($urandom_range(0, 1) == 1) ? 255 : $urandom_range(0, 3);
          end
          image[d] = 8'(level);
          run--;
        end
      end
    endcase
  endfunction

  // Appends a frame of count beats. flip_at inverts tlast on that beat of
  // the frame, user_last puts tlast on the tuser beat, enable is the value
  // of cfg_enable while the tuser beat is offered.
  function automatic void add_beats(int kind, int count, bit with_user, int flip_at, bit user_last, bit enable);
    beat_t item;
    int line;
    int beat;
    for (int k = 0; k < count; k++) begin
      line = k / BEATS;
      beat = k % BEATS;
      if (beat == 0) begin
        fill_line(kind, line);
      end
      for (int i = 0; i < 16; i++) begin
        item.data[8*i +: 8] = image[16*beat + i];
      end
      item.user = with_user && (k == 0);
      item.last = beat == BEATS - 1;
      if (k == flip_at) begin
        item.last = !item.last;
      end
      if (item.user && user_last) begin
        item.last = 1'b1;
      end
      item.enable = item.user ? enable : 1'b1;
      item.gap = ($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, gap_max) : 0;
      stim.push_back(item);
    end
  endfunction

  function automatic void add_frame(int kind, int count);
    add_beats(kind, count, 1'b1, -1, 1'b0, 1'b1);
  endfunction

  // settings
  bit settings_random = 1'b0;

  task automatic randomize_settings();
    int sheath;
    int length;
    int threshold;
    case ($urandom_range(0, 9))
      0: sheath = 0;
      1: sheath = 255;
      2, 3: sheath = $urandom_range(0, 255);
      default: sheath = $urandom_range(0, 60);
    endcase
    case ($urandom_range(0, 9))
      0: length = 0;
      1: length = 2047;
      2: length = $urandom_range(0, 2047);
      default: length = $urandom_range(1, 600);
    endcase
    case ($urandom_range(0, 9))
      0: threshold = 0;
      1: threshold = 262143;
      default: threshold = $urandom_range(0, 60 * length + 1);
    endcase
    cfg_sheath_bins <= 8'(sheath);
    cfg_qshift <= 3'(($urandom_range(0, 9) < 6) ? $urandom_range(5, 7) : $urandom_range(0, 7));
    cfg_shadow_length <= 11'(length);
    cfg_shadow_threshold <= 18'(threshold);
    cfg_step_penalty <= 4'($urandom_range(0, 15));
    cfg_flat_cost <= 4'($urandom_range(0, 15));
  endtask

  // reference model
  typedef struct {
    bit          pair;
    int          frame;
    longint      due;
    int          angle;
    int          lane;
    logic [15:0] data;
    bit          shadow;
  } item_t;

  typedef struct {
    int sheath;
    int qshift;
    int shadow_length;
    int shadow_threshold;
    int step_penalty;
    int flat_cost;
  } settings_t;

  item_t        expected[$];
  byte unsigned samples[1024];
  int           first_bins[256];
  bit           first_shadow;
  logic [15:0]  word;

  bit           in_frame = 1'b0;
  int           part_count = 0;
  int           line_count = 0;
  int           frame_id = 0;
  int           next_id = 1;
  int           next_number = 0;
  int           current_number = 0;
  settings_t    settings;
  int           number_of[int];
  int           pairs_done[int];

  bit           start_expected[3];
  bit           cut_expected[3];
  settings_t    start_settings;
  int           start_number;

  int           frames_started = 0;
  int           frames_cut = 0;
  int           frames_completed = 0;
  int           costs_checked = 0;
  int           pairs_checked = 0;
  int           shadow_pairs = 0;
  int           wrapped_bins = 0;

  function automatic int strength_at(int d);
    int ahead;
    int behind;
    if ((d < 8) || (d > 1015)) return 0;
    ahead = 0;
    behind = 0;
    for (int k = 0; k < 8; k++) begin
      ahead += samples[d + k];
      behind += samples[d - 8 + k];
    end
    return (ahead > behind) ? ahead - behind : 0;
  endfunction

  function automatic int bin_at(int n);
    int best;
    int value;
    best = 0;
    for (int k = 0; k < 4; k++) begin
      value = strength_at(4 * n + k);
      if (value > best) best = value;
    end
    return best;
  endfunction

  function automatic void finish_part(int part, longint due);
    int n;
    int value;
    int level;
    int cost;
    item_t item;
    for (int k = 0; k < BINS; k++) begin
      n = BINS * part + k;
      value = bin_at(n);
      if (line_count % 2 == 0) begin
        first_bins[n] = value;
      end else begin
        if (first_bins[n] > value) value = first_bins[n];
        if (value >= (16 << settings.qshift)) wrapped_bins++;
        level = (value >> settings.qshift) & 15;
        cost = (n < settings.sheath) ? 15 : 15 - level;
        word[4 * (n % 4) +: 4] = 4'(cost);
        if (n % 4 == 3) begin
          item.pair = 1'b0;
          item.frame = frame_id;
          item.due = due;
          item.angle = line_count / 2;
          item.lane = n / 4;
          item.data = word;
          item.shadow = 1'b0;
          expected.push_back(item);
        end
      end
    end
  endfunction

  function automatic void finish_line(longint due);
    int low;
    int high;
    int sum;
    bit shadow;
    item_t item;
    low = 4 * settings.sheath;
    high = low + settings.shadow_length;
    if (high > 1024) high = 1024;
    sum = 0;
    for (int d = low; d < high; d++) begin
      sum += samples[d];
    end
    shadow = sum < settings.shadow_threshold;
    if (line_count % 2 == 0) begin
      first_shadow = shadow;
    end else begin
      item.pair = 1'b1;
      item.frame = frame_id;
      item.due = due;
      item.angle = line_count / 2;
      item.lane = 0;
      item.data = '0;
      item.shadow = first_shadow | shadow;
      if (item.shadow) shadow_pairs++;
      expected.push_back(item);
    end
  endfunction

  function automatic void drop_frame(int id);
    item_t kept[$];
    foreach (expected[i]) begin
      if (expected[i].frame != id) kept.push_back(expected[i]);
    end
    expected = kept;
  endfunction

  // search stand-in
  int  waiting[$];
  bit  search_active = 1'b0;
  int  search_id = 0;
  int  stage = 0;
  int  stage_timer = 0;
  int  tail_timer = 0;
  int  forward_extra = 0;
  int  replay_extra = 0;
  int  tail_hold = 0;
  bit  search_random = 1'b0;

  function automatic void cut_search(int id);
    int kept[$];
    foreach (waiting[i]) begin
      if (waiting[i] != id) kept.push_back(waiting[i]);
    end
    waiting = kept;
    if (search_active && (search_id == id)) begin
      search_active = 1'b0;
    end
  endfunction

  function automatic void cut_frame(int id, int delay);
    cut_expected[delay] = 1'b1;
    drop_frame(id);
    cut_search(id);
    frames_cut++;
  endfunction

  // one framer beat, returns 1 at the end of an even A-line of a frame
  function automatic bit transfer(logic [127:0] data, bit user, bit last, bit enable, settings_t now);
    bit boundary;
    boundary = 1'b0;
    if (user) begin
      if (in_frame) begin
        cut_frame(frame_id, 0);
        in_frame = 1'b0;
      end
      if (enable) begin
        frame_id = next_id;
        next_id++;
        current_number = next_number;
        next_number = (next_number + 1) % 8192;
        number_of[frame_id] = current_number;
        pairs_done[frame_id] = 0;
        settings = now;
        start_expected[0] = 1'b1;
        start_settings = now;
        start_number = current_number;
        frames_started++;
        waiting.push_back(frame_id);
        if (last) begin
          cut_frame(frame_id, 1);
        end else begin
          in_frame = 1'b1;
          part_count = 0;
          line_count = 0;
        end
      end
    end else if (in_frame && (last != (part_count == LINE_PARTS - 1))) begin
      cut_frame(frame_id, 0);
      in_frame = 1'b0;
    end
    if (in_frame) begin
      for (int i = 0; i < LANES; i++) begin
        samples[LANES * part_count + i] = data[8*i +: 8];
      end
      if (part_count > 0) begin
        finish_part(part_count - 1, cycle + COST_DELAY);
      end
      if (part_count == LINE_PARTS - 1) begin
        finish_part(part_count, cycle + COST_DELAY + 1);
        finish_line(cycle + COST_DELAY + 2);
        boundary = (line_count % 2 == 0) && !user;
        part_count = 0;
        line_count++;
        if (line_count == 512) begin
          in_frame = 1'b0;
          frames_completed++;
        end
      end else begin
        part_count++;
      end
    end
    return boundary;
  endfunction

  // stall rule of the interface
  function automatic bit stall_rule(bit busy, int search_number, int search_last, bit frame_open, int line, int number);
    int pair;
    if (!frame_open) return 1'b0;
    pair = line / 2;
    if (pair < 64) begin
      return busy && (search_number != number) && (search_last < 256 + pair);
    end
    return !(busy && (search_number == number) && (search_last >= pair - 1));
  endfunction

  // main loop
  beat_t     offered;
  bit        offering = 1'b0;
  int        gap_left = 0;
  bit        predicted_ready = 1'b0;
  bit        predicted_stall = 1'b0;
  bit        held_busy = 1'b0;
  int        held_frame = 0;
  int        held_stage = 0;
  bit        after_reset = 1'b0;
  longint    last_transfer = 0;
  int        hold_cycles_low = 0;
  int        hold_cycles_high = 0;
  int        line_holds = 0;

  // high half of the last taken beat, with 8 lanes
  bit          high_pending = 1'b0;
  logic [63:0] high_data;
  bit          high_last;
  int          high_cycles = 0;
  int          high_resets = 0;

  always @(posedge clk) begin
    bit        condition;
    bit        boundary;
    bit        accepted;
    settings_t now;
    item_t     head;

    cycle++;

    if (!rst_n) begin
      if ((cycle > 2) && (aline_tready !== 1'b0)) fail("tready high in reset");
      search_busy <= 1'b0;
      search_frame <= '0;
      search_stage <= '0;
      in_frame = 1'b0;
      expected.delete();
      waiting.delete();
      search_active = 1'b0;
      next_number = 0;
      start_expected = '{default: 1'b0};
      cut_expected = '{default: 1'b0};
      predicted_ready = 1'b0;
      predicted_stall = 1'b0;
      held_busy = 1'b0;
      held_frame = 0;
      held_stage = 0;
      if (high_pending) high_resets++;
      high_pending = 1'b0;
      after_reset = 1'b1;
    end else begin
      // control outputs known
      if ($isunknown({aline_tready, frame_start, frame_cut, cost_valid, pair_done})) begin
        fail("control output unknown");
      end

      // frame events
      if (frame_start !== start_expected[0]) begin
        fail($sformatf("frame_start %0b, expected %0b", frame_start, start_expected[0]));
      end else if (frame_start) begin
        if ((frame_number != 13'(start_number))
            || (frame_step_penalty != 4'(start_settings.step_penalty))
            || (frame_flat_cost != 4'(start_settings.flat_cost))) begin
          fail($sformatf("frame_start number %0d penalty %0d flat %0d, expected %0d %0d %0d",
                         frame_number, frame_step_penalty, frame_flat_cost,
                         start_number, start_settings.step_penalty, start_settings.flat_cost));
        end
      end
      if (frame_cut !== cut_expected[0]) begin
        fail($sformatf("frame_cut %0b, expected %0b", frame_cut, cut_expected[0]));
      end

      // costs and pairs
      if (cost_valid) begin
        if ((expected.size() == 0) || expected[0].pair || (expected[0].due != cycle)) begin
          fail($sformatf("unexpected cost angle %0d lane %0d", cost_angle, cost_lane));
        end else begin
          head = expected.pop_front();
          if ((cost_angle != 8'(head.angle)) || (cost_lane != 6'(head.lane)) || (cost_data != head.data)) begin
            fail($sformatf("cost angle %0d lane %0d data %h, expected %0d %0d %h",
                           cost_angle, cost_lane, cost_data, head.angle, head.lane, head.data));
          end
          costs_checked++;
        end
      end
      if (pair_done) begin
        if ((expected.size() == 0) || !expected[0].pair || (expected[0].due != cycle)) begin
          fail($sformatf("unexpected pair_done angle %0d", pair_angle));
        end else begin
          head = expected.pop_front();
          if ((pair_angle != 8'(head.angle)) || (pair_shadow != head.shadow)) begin
            fail($sformatf("pair_done angle %0d shadow %0b, expected %0d %0b",
                           pair_angle, pair_shadow, head.angle, head.shadow));
          end
          pairs_done[head.frame]++;
          pairs_checked++;
        end
      end
      while ((expected.size() > 0) && (expected[0].due <= cycle)) begin
        head = expected.pop_front();
        fail($sformatf("missing %s angle %0d lane %0d", head.pair ? "pair_done" : "cost", head.angle, head.lane));
      end

      // stream hold
      if (aline_tready !== (predicted_ready && !high_pending)) begin
        fail($sformatf("tready %0b, expected %0b", aline_tready, predicted_ready && !high_pending));
      end
      if (high_pending) high_cycles++;
      if (!aline_tready && !after_reset && !high_pending) begin
        if (!in_frame || (part_count != 0) || (line_count % 2 == 0)) begin
          fail("tready low away from a pair boundary");
        end
        if (line_count / 2 < 64) hold_cycles_low++;
        else hold_cycles_high++;
      end
      after_reset = 1'b0;

      start_expected = '{start_expected[1], start_expected[2], 1'b0};
      cut_expected = '{cut_expected[1], cut_expected[2], 1'b0};

      // the search status seen by the framer one cycle ago
      condition = stall_rule(held_busy, held_frame, held_stage, in_frame, line_count, current_number);

      // transfer
      accepted = aline_tvalid && aline_tready;
      boundary = 1'b0;
      if (accepted) begin
        now.sheath = cfg_sheath_bins;
        now.qshift = cfg_qshift;
        now.shadow_length = cfg_shadow_length;
        now.shadow_threshold = cfg_shadow_threshold;
        now.step_penalty = cfg_step_penalty;
        now.flat_cost = cfg_flat_cost;
        boundary = transfer(aline_tdata, aline_tuser, (PARTS == 1) && aline_tlast, cfg_enable, now);
        last_transfer = cycle;
        if (PARTS > 1) begin
          high_pending = 1'b1;
          high_data = aline_tdata[127:64];
          high_last = aline_tlast;
        end
      end else if (high_pending && predicted_ready) begin
        boundary = transfer(128'(high_data), 1'b0, high_last, 1'b1, settings);
        high_pending = 1'b0;
      end

      if (boundary && predicted_stall) begin
        predicted_ready = 1'b0;
        line_holds++;
      end else if (!predicted_ready) begin
        predicted_ready = !predicted_stall;
      end
      predicted_stall = condition;
      held_busy = search_busy;
      held_frame = search_frame;
      held_stage = search_stage;

      // search stand-in
      if (search_random) begin
        if ($urandom_range(0, 15) == 0) begin
          search_busy <= 1'($urandom_range(0, 1));
          search_frame <= 13'(current_number - $urandom_range(0, 1));
          search_stage <= 9'($urandom_range(0, 319));
        end
      end else begin
        if (!search_active) begin
          if (waiting.size() > 0) begin
            search_id = waiting.pop_front();
            search_active = 1'b1;
            stage = -1;
            stage_timer = 0;
          end
        end else if (stage < 319) begin
          if (stage_timer > 0) begin
            stage_timer--;
          end else if ((stage + 1 >= 256) || (pairs_done[search_id] > stage + 1)) begin
            stage++;
            stage_timer = 7 + ((stage < 256) ? $urandom_range(0, forward_extra) : $urandom_range(0, replay_extra));
            if (stage == 319) tail_timer = 280 + tail_hold;
          end
        end else if (tail_timer > 0) begin
          tail_timer--;
        end else begin
          search_active = 1'b0;
        end
        search_busy <= search_active;
        search_frame <= search_active ? 13'(number_of[search_id]) : 13'd0;
        search_stage <= (search_active && (stage > 0)) ? 9'(stage) : 9'd0;
      end

      if (cycle - last_transfer > 100000) begin
        $fatal(1, "stream stuck");
      end
    end

    // driver
    if (aline_tvalid && aline_tready) begin
      offering = 1'b0;
      if (settings_random && aline_tuser && ($urandom_range(0, 1) == 0)) begin
        randomize_settings();
      end
    end
    if (!offering && (stim.size() > 0)) begin
      offered = stim.pop_front();
      offering = 1'b1;
      gap_left = offered.gap;
    end
    if (offering && (gap_left == 0)) begin
      aline_tvalid <= 1'b1;
      aline_tdata <= offered.data;
      aline_tuser <= offered.user;
      aline_tlast <= offered.last;
      cfg_enable <= offered.enable;
      if (settings_random && offered.user && ($urandom_range(0, 2) == 0)) begin
        randomize_settings();
      end
    end else begin
      if (offering) gap_left--;
      aline_tvalid <= 1'b0;
      aline_tdata <= {$urandom, $urandom, $urandom, $urandom};
      aline_tuser <= $urandom_range(0, 1);
      aline_tlast <= $urandom_range(0, 1);
    end
    if (settings_random && ($urandom_range(0, 999) == 0)) begin
      randomize_settings();
    end
  end

  // phases
  task automatic drain(int extra);
    while (stim.size() > 0 || offering) @(posedge clk);
    repeat (extra) @(posedge clk);
  endtask

  task automatic core_reset(bit after_beat = 1'b0);
    @(posedge clk);
    while (after_beat && !(aline_tvalid && aline_tready)) @(posedge clk);
    #2;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  int seed;
  int count;
  int sheath;
  int length;
  int low;
  int high;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    shadow_first = 100;
    shadow_end = 140;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // full frame, back to back, reset settings
    $display("depth lanes %0d", LANES);
    $display("phase 1: full frame, no gaps");
    add_frame(0, 512 * BEATS);

    // frames cut within the tail of the full frame
    add_frame(1, 1);
    add_frame(1, 3);

    // full frame with gaps, held contour and slow replay of the first
    gap_percent = 20;
    replay_extra = 400;
    tail_hold = 7000;
    settings_random = 1'b1;
    $display("phase 2: full frame with gaps and holds");
    shadow_first = 300;
    shadow_end = 330;
    add_frame(1, 512 * BEATS);

    // a frame that starts right after the last one and is cut at once
    add_frame(2, 5);
    drain(0);
    replay_extra = 0;
    tail_hold = 0;
    forward_extra = 0;

    // cuts near pair boundaries, search status at random
    $display("phase 3: malformed frames");
    search_random = 1'b1;
    for (int k = 0; k < 60; k++) begin
      gap_percent = (k % 3 == 0) ? 0 : 25;
      count = 2 * BEATS - 6 + $urandom_range(0, 20);
      case (k % 7)
        0: add_frame($urandom_range(0, 2), count);
        1: add_beats($urandom_range(0, 2), count + 8, 1'b1, 2 * BEATS - 1, 1'b0, 1'b1);
        2: add_beats($urandom_range(0, 2), count, 1'b1, $urandom_range(1, count - 1), 1'b0, 1'b1);
        3: begin
          add_frame($urandom_range(0, 2), count);
          add_beats(1, $urandom_range(1, 70), 1'b1, -1, 1'b0, 1'b0);
        end
        4: add_beats(1, $urandom_range(1, 3), 1'b1, -1, 1'b1, 1'b1);
        5: begin
          add_frame($urandom_range(0, 2), 4 * BEATS);
          add_beats(1, $urandom_range(1, 9), 1'b1, -1, 1'b0, 1'b1);
        end
        default: add_beats(1, $urandom_range(1, 40), 1'b0, -1, 1'b0, 1'b1);
      endcase
    end
    drain(50);
    search_random = 1'b0;

    // flat A-lines with the threshold at the window sum, so that one sample
    // more or less in the window changes the flag
    $display("phase 4: shadow window edges");
    settings_random = 1'b0;
    gap_percent = 0;
    for (int k = 0; k < 24; k++) begin
      drain(0);
      flat_level = 8'($urandom_range(1, 255));
      sheath = (k % 3 == 0) ? $urandom_range(0, 255) : $urandom_range(0, 40);
      length = (k % 4 == 0) ? $urandom_range(900, 2047) : $urandom_range(1, 300);
      low = 4 * sheath;
      high = (low + length > 1024) ? 1024 : low + length;
      cfg_sheath_bins <= 8'(sheath);
      cfg_shadow_length <= 11'(length);
      cfg_shadow_threshold <= 18'((high - low) * flat_level + (k % 2));
      @(posedge clk);
      add_frame(3, 2 * BEATS + 12);
    end
    drain(50);

    // reset inside a frame
    $display("phase 5: reset inside a frame");
    add_frame(0, 300);
    if (PARTS > 1) begin
      // first a reset while the high half of a beat waits
      while (stim.size() > 150) @(posedge clk);
      core_reset(1'b1);
    end
    drain(0);
    core_reset();
    add_beats(1, 40, 1'b0, -1, 1'b0, 1'b1);

    // two full frames, the second with a slow forward pass
    $display("phase 6: full frames after reset");
    gap_percent = 10;
    add_frame(2, 512 * BEATS);
    drain(0);
    forward_extra = 400;
    add_frame(0, 512 * BEATS);
    add_frame(1, 3 * BEATS);
    drain(0);
    forward_extra = 0;
    add_beats(1, 20, 1'b0, -1, 1'b0, 1'b1);
    drain(2000);

    if (expected.size() != 0) begin
      fail($sformatf("%0d outputs never came", expected.size()));
    end
    $display("frames started %0d, cut %0d, completed %0d", frames_started, frames_cut, frames_completed);
    $display("costs %0d, pairs %0d, shadowed pairs %0d, wrapped bins %0d",
             costs_checked, pairs_checked, shadow_pairs, wrapped_bins);
    $display("line holds %0d, held cycles below pair 64 %0d, at or above %0d",
             line_holds, hold_cycles_low, hold_cycles_high);
    if ((line_holds == 0) || (hold_cycles_low == 0) || (hold_cycles_high == 0)) begin
      fail("the stall rule was not exercised");
    end
    if (PARTS > 1) begin
      $display("cycles with a high half pending %0d, resets that met one %0d", high_cycles, high_resets);
      if (high_resets == 0) fail("no reset met a pending high half");
    end
    if (errors != 0) begin
      $fatal(1, "front_tb failed with %0d errors", errors);
    end
    $display("front_tb passed");
    $finish;
  end

endmodule
