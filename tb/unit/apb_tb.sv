module apb_tb;

  localparam real CLK_HIGH_NS = 4.629;
  localparam real CLK_LOW_NS = 4.630;
  localparam real PCLK_HALF_NS = 10.0;
  localparam real MIN_RESET_NS = 4 * 20.0 + 4 * 9.259;
  localparam int  HANG_LIMIT = 64;

  // byte addresses
  localparam logic [11:0] CTRL             = 12'h000;
  localparam logic [11:0] EDGE             = 12'h004;
  localparam logic [11:0] SHADOW_LENGTH    = 12'h008;
  localparam logic [11:0] SHADOW_THRESHOLD = 12'h00c;
  localparam logic [11:0] SEARCH           = 12'h010;
  localparam logic [11:0] STATUS           = 12'h014;
  localparam logic [11:0] FRAMES           = 12'h018;
  localparam logic [11:0] DROPPED          = 12'h01c;
  localparam logic [11:0] OPEN             = 12'h020;

  localparam logic [17:0] THRESHOLD_RESET = 18'd8192;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n_pin = 1'b1;
  logic        presetn_pin = 1'b1;
  logic        test_mode = 1'b0;

  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  logic        stat_frame_dropped = 1'b0;
  logic        stat_contour_sent = 1'b0;
  logic        stat_contour_open = 1'b0;

  wire         core_reset_n;
  wire         apb_reset_n;
  wire         core_ready;
  wire         request;
  wire         acknowledge;
  wire  [9:0]  address;
  wire         write;
  wire  [31:0] write_data;
  wire  [31:0] read_data;

  wire         cfg_enable;
  wire  [7:0]  cfg_sheath_bins;
  wire  [2:0]  cfg_qshift;
  wire  [10:0] cfg_shadow_length;
  wire  [17:0] cfg_shadow_threshold;
  wire  [3:0]  cfg_step_penalty;
  wire  [3:0]  cfg_flat_cost;

  // design under test, wired as in the top
  lcs_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n_pin),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  lcs_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .arst_n    (presetn_pin),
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
    .address     (address),
    .write       (write),
    .write_data  (write_data),
    .read_data   (read_data)
  );

  lcs_regfile u_regfile (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .request              (request),
    .acknowledge          (acknowledge),
    .address              (address),
    .write                (write),
    .write_data           (write_data),
    .read_data            (read_data),
    .cfg_enable           (cfg_enable),
    .cfg_sheath_bins      (cfg_sheath_bins),
    .cfg_qshift           (cfg_qshift),
    .cfg_shadow_length    (cfg_shadow_length),
    .cfg_shadow_threshold (cfg_shadow_threshold),
    .cfg_step_penalty     (cfg_step_penalty),
    .cfg_flat_cost        (cfg_flat_cost),
    .stat_frame_dropped   (stat_frame_dropped),
    .stat_contour_sent    (stat_contour_sent),
    .stat_contour_open    (stat_contour_open)
  );

  // random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  function automatic real random_ns(real limit);
    return limit * (real'(random_below(1000000)) + 0.5) / 1000000.0;
  endfunction

  // clocks with a random phase
  real clk_phase_ns;
  real pclk_phase_ns;

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 1;
    end
    clk_phase_ns = random_ns(9.259);
    pclk_phase_ns = random_ns(20.0);
  end

  initial begin
    #0.001;
    #(clk_phase_ns);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
      #(CLK_LOW_NS);
    end
  end

  initial begin
    #0.001;
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
      #(PCLK_HALF_NS);
    end
  end

  // failures
  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // apb master, reset by the presetn pin like the port
  int presetn_falls = 0;

  always @(negedge presetn_pin) begin
    presetn_falls++;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // outputs of the design are sampled at the falling edge before each rising edge
  logic        pready_sampled = 1'b0;
  logic        pslverr_sampled = 1'b0;
  logic [31:0] prdata_sampled;

  always @(negedge pclk) begin
    pready_sampled = apb_pready;
    pslverr_sampled = apb_pslverr;
    prdata_sampled = apb_prdata;
  end

  int wait_states_min = 1000;
  int wait_states_max = 0;
  int error_wait_states_min = 1000;
  int error_wait_states_max = 0;

  // drives the setup phase at once; the port samples it at the next rising edge of pclk
  task automatic apb_access(input bit is_write, input logic [11:0] paddr, input logic [31:0] pwdata,
                            output logic [31:0] prdata, output bit error, output int waits, output bit aborted);
    int falls_at_start;
    falls_at_start = presetn_falls;
    prdata = 'x;
    error = 1'b0;
    aborted = 1'b0;
    waits = 0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= is_write;
    apb_paddr <= paddr;
    apb_pwdata <= pwdata;
    @(posedge pclk);
    if (presetn_falls != falls_at_start) begin
      aborted = 1'b1;
      return;
    end
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (presetn_falls != falls_at_start) begin
        aborted = 1'b1;
        return;
      end
      if (pready_sampled) begin
        prdata = prdata_sampled;
        error = pslverr_sampled;
        break;
      end
      waits++;
      if (waits > HANG_LIMIT) begin
        check(1'b0, $sformatf("transfer to %h hangs", paddr));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] paddr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b1, paddr, data, unused, error, waits, aborted);
    check(!error && !aborted, $sformatf("write of %h to %h ends with an error", data, paddr));
  endtask

  task automatic read_register(input logic [11:0] paddr, output logic [31:0] data);
    bit error;
    bit aborted;
    int waits;
    apb_access(1'b0, paddr, 32'h0, data, error, waits, aborted);
    check(!error && !aborted, $sformatf("read of %h ends with an error", paddr));
  endtask

  task automatic expect_register(input logic [11:0] paddr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_register(paddr, data);
    check(data === expected, $sformatf("%s: %h reads %h, expected %h", what, paddr, data, expected));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // protocol monitor
  logic pready_before = 1'b0;

  always @(negedge pclk) begin
    if (apb_pslverr && !apb_pready) begin
      check(1'b0, "apb_pslverr high without apb_pready");
    end
    if (apb_pready && pready_before) begin
      check(1'b0, "apb_pready high in two cycles in a row");
    end
    pready_before = apb_pready;
  end

  // threshold monitor for the reset scenarios
  bit          watch_on = 1'b0;
  logic [17:0] watch_old;
  logic [17:0] watch_new;
  bit          watch_saw_new;
  bit          watch_saw_reset;

  always @(negedge clk) begin
    if (watch_on) begin
      if (cfg_shadow_threshold === watch_new) begin
        if (watch_saw_reset) begin
          check(1'b0, "write carried out after the core reset");
        end
        watch_saw_new = 1'b1;
      end else if (cfg_shadow_threshold === THRESHOLD_RESET) begin
        watch_saw_reset = 1'b1;
      end else if (cfg_shadow_threshold !== watch_old) begin
        check(1'b0, $sformatf("partial write: threshold %h between %h and %h",
                              cfg_shadow_threshold, watch_old, watch_new));
      end
    end
  end

  // reset and field values
  function automatic logic [31:0] field_mask(input logic [11:0] paddr);
    case (paddr)
      CTRL:             return 32'h0000_0001;
      EDGE:             return 32'h0000_07ff;
      SHADOW_LENGTH:    return 32'h0000_07ff;
      SHADOW_THRESHOLD: return 32'h0003_ffff;
      SEARCH:           return 32'h0000_00ff;
      default:          return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] paddr);
    case (paddr)
      EDGE:             return 32'h0000_0710;
      SHADOW_LENGTH:    return 32'd256;
      SHADOW_THRESHOLD: return 32'd8192;
      SEARCH:           return 32'h0000_0084;
      STATUS:           return 32'd1;
      default:          return 32'd0;
    endcase
  endfunction

  task automatic expect_reset_values(input string what);
    logic [11:0] paddr;
    for (int index = 0; index < 9; index++) begin
      paddr = 12'(4 * index);
      expect_register(paddr, reset_value(paddr), what);
    end
    check(cfg_enable === 1'b0 && cfg_sheath_bins === 8'd16 && cfg_qshift === 3'd7 &&
          cfg_shadow_length === 11'd256 && cfg_shadow_threshold === 18'd8192 &&
          cfg_step_penalty === 4'd4 && cfg_flat_cost === 4'd8, {what, ": settings outputs at reset"});
  endtask

  function automatic bit settings_match(input logic [11:0] paddr, input logic [31:0] value);
    case (paddr)
      CTRL:             return cfg_enable === value[0];
      EDGE:             return cfg_sheath_bins === value[7:0] && cfg_qshift === value[10:8];
      SHADOW_LENGTH:    return cfg_shadow_length === value[10:0];
      SHADOW_THRESHOLD: return cfg_shadow_threshold === value[17:0];
      SEARCH:           return cfg_step_penalty === value[3:0] && cfg_flat_cost === value[7:4];
      default:          return 1'b1;
    endcase
  endfunction

  task automatic apply_resets(input bit core, input bit apb, input real length_ns);
    if (core) begin
      rst_n_pin = 1'b0;
    end
    if (apb) begin
      presetn_pin = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_n_pin = 1'b1;
    end
    if (apb) begin
      presetn_pin = 1'b1;
    end
  endtask

  // resets in any order and overlap for the "both" case
  task automatic pulse_resets(input int kind);
    real skew;
    bit core_first;
    if (kind == 0) begin
      apply_resets(1'b0, 1'b1, MIN_RESET_NS);
    end else if (kind == 1) begin
      apply_resets(1'b1, 1'b0, MIN_RESET_NS);
    end else begin
      skew = (random_below(2) == 0) ? 0.0 : random_ns(2.0 * MIN_RESET_NS);
      core_first = random_below(2) == 1;
      fork
        begin
          if (!core_first) begin
            #(skew);
          end
          apply_resets(1'b1, 1'b0, MIN_RESET_NS);
        end
        begin
          if (core_first) begin
            #(skew);
          end
          apply_resets(1'b0, 1'b1, MIN_RESET_NS);
        end
      join
    end
  endtask

  // basic register behaviour
  task automatic test_fields();
    logic [11:0] paddr;
    logic [31:0] value;
    logic [31:0] patterns [0:3];
    patterns[0] = 32'hffff_ffff;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'haaaa_aaaa;
    patterns[3] = 32'h5555_5555;
    for (int index = 0; index < 5; index++) begin
      paddr = 12'(4 * index);
      for (int trial = 0; trial < 12; trial++) begin
        value = (trial < 4) ? patterns[trial] : random32();
        write_register(paddr, value);
        check(settings_match(paddr, value), $sformatf("settings outputs after writing %h to %h", value, paddr));
        expect_register(paddr, value & field_mask(paddr), "field write");
      end
      write_register(paddr, reset_value(paddr));
    end

    // address bits 1:0 are ignored
    write_register(EDGE | 12'h3, 32'h0000_0523);
    expect_register(EDGE | 12'h1, 32'h0000_0523, "byte address bits");
    expect_register(EDGE | 12'h2, 32'h0000_0523, "byte address bits");
    write_register(EDGE, reset_value(EDGE));

    // the reserved shadow penalty field
    write_register(SEARCH, 32'h0000_0f5a);
    expect_register(SEARCH, 32'h0000_005a, "reserved shadow penalty");
    write_register(SEARCH, reset_value(SEARCH));

    // write one to clear
    expect_register(STATUS, 32'd1, "status after reset");
    write_register(STATUS, 32'hffff_fffe);
    expect_register(STATUS, 32'd1, "status after writing 0");
    write_register(STATUS, 32'h0000_0001);
    expect_register(STATUS, 32'd0, "status after writing 1");
    write_register(STATUS, 32'hffff_ffff);
    expect_register(STATUS, 32'd0, "status stays clear");

    // counters ignore the written value
    for (int index = 6; index < 9; index++) begin
      paddr = 12'(4 * index);
      write_register(paddr, 32'hffff_ffff);
      expect_register(paddr, 32'd0, "counter after a write");
    end
  endtask

  task automatic test_unmapped();
    logic [11:0] paddr;
    logic [31:0] snapshot [0:8];
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    for (int index = 0; index < 5; index++) begin
      write_register(12'(4 * index), random32());
    end
    for (int index = 0; index < 9; index++) begin
      read_register(12'(4 * index), snapshot[index]);
    end
    for (int trial = 0; trial < 24; trial++) begin
      case (trial)
        0:       paddr = 12'h024;
        1:       paddr = 12'h027;
        2:       paddr = 12'hffc;
        3:       paddr = 12'h400;
        4:       paddr = 12'h800;
        default: paddr = 12'h024 + 12'(random_below(12'hfdc));
      endcase
      apb_access(1'b1, paddr, random32(), data, error, waits, aborted);
      check(!error && !aborted, $sformatf("unmapped write to %h ends with an error", paddr));
      apb_access(1'b0, paddr, 32'h0, data, error, waits, aborted);
      check(!error && !aborted && data === 32'h0, $sformatf("unmapped read of %h gives %h", paddr, data));
    end
    for (int index = 0; index < 9; index++) begin
      expect_register(12'(4 * index), snapshot[index], "register after unmapped writes");
    end
  endtask

  task automatic pulse_stat(input int which, input int count);
    repeat (count) begin
      @(posedge clk);
      case (which)
        0:       stat_contour_sent <= 1'b1;
        1:       stat_frame_dropped <= 1'b1;
        default: stat_contour_open <= 1'b1;
      endcase
      @(posedge clk);
      stat_contour_sent <= 1'b0;
      stat_frame_dropped <= 1'b0;
      stat_contour_open <= 1'b0;
    end
  endtask

  function automatic logic [11:0] counter_address(input int which);
    return (which == 0) ? FRAMES : (which == 1) ? DROPPED : OPEN;
  endfunction

  int take_edge_min = 1000;
  int take_edge_max = 0;

  task automatic test_counters();
    int count;
    int take_edge;
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit aborted;
    int waits;

    // counting
    for (int which = 0; which < 3; which++) begin
      count = 1 + random_below(40);
      pulse_stat(which, count);
      expect_register(counter_address(which), 32'(count), "counter after pulses");
      for (int other = 0; other < 3; other++) begin
        if (other != which) begin
          expect_register(counter_address(other), 32'd0, "other counter stays");
        end
      end
      write_register(counter_address(which), 32'h0);
      expect_register(counter_address(which), 32'd0, "counter cleared");
    end

    // saturation, all three at once
    @(posedge clk);
    stat_contour_sent <= 1'b1;
    stat_frame_dropped <= 1'b1;
    stat_contour_open <= 1'b1;
    repeat (65540) @(posedge clk);
    stat_contour_sent <= 1'b0;
    stat_frame_dropped <= 1'b0;
    stat_contour_open <= 1'b0;
    for (int which = 0; which < 3; which++) begin
      expect_register(counter_address(which), 32'h0000_ffff, "saturated counter");
    end

    // a pulse swept around the clk cycle that carries out the clearing write
    for (int which = 0; which < 3; which++) begin
      for (int offset = 1; offset <= 7; offset++) begin
        pulse_stat(which, 5);
        idle_cycles(2);
        take_edge = 0;
        fork
          apb_access(1'b1, counter_address(which), 32'h0, unused, error, waits, aborted);
          begin
            // edge 1 is the first rising edge of clk after the request rises
            @(posedge request);
            if (clk) begin
              @(negedge clk);
            end
            for (int edge_index = 1; edge_index <= 12; edge_index++) begin
              stat_contour_sent <= (which == 0) && (edge_index == offset);
              stat_frame_dropped <= (which == 1) && (edge_index == offset);
              stat_contour_open <= (which == 2) && (edge_index == offset);
              @(posedge clk);
              @(negedge clk);
              if (acknowledge && take_edge == 0) begin
                take_edge = edge_index - 1;
              end
            end
            stat_contour_sent <= 1'b0;
            stat_frame_dropped <= 1'b0;
            stat_contour_open <= 1'b0;
          end
        join
        check(!error && !aborted, "counter clear ends with an error");
        take_edge_min = (take_edge < take_edge_min) ? take_edge : take_edge_min;
        take_edge_max = (take_edge > take_edge_max) ? take_edge : take_edge_max;
        read_register(counter_address(which), data);
        check(data === ((offset < take_edge) ? 32'd0 : 32'd1),
              $sformatf("counter %0d with its pulse at edge %0d and the clear at %0d reads %0d",
                        which, offset, take_edge, data));
        write_register(counter_address(which), 32'h0);
      end
    end
  endtask

  task automatic test_core_reset_access();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    write_register(SHADOW_THRESHOLD, 32'h1234);
    write_register(STATUS, 32'h1);
    rst_n_pin = 1'b0;
    idle_cycles(8);
    for (int trial = 0; trial < 6; trial++) begin
      apb_access(trial[0], SHADOW_THRESHOLD, 32'h2_5a5a, data, error, waits, aborted);
      check(error && !aborted, "access while the core reset is active ends without an error");
      error_wait_states_min = (waits < error_wait_states_min) ? waits : error_wait_states_min;
      error_wait_states_max = (waits > error_wait_states_max) ? waits : error_wait_states_max;
      check(cfg_shadow_threshold === THRESHOLD_RESET, "settings held at reset during the core reset");
      idle_cycles(random_below(3));
    end
    rst_n_pin = 1'b1;
    idle_cycles(8);
    expect_register(SHADOW_THRESHOLD, 32'd8192, "no effect of accesses during the core reset");
    expect_register(STATUS, 32'd1, "status set by the core reset");
  endtask

  // a minimum reset pulse at each pclk cycle of a transfer
  int outcome_count [0:2][0:1][0:3];

  task automatic test_reset_during_transfer(input int kind, input bit is_write, input int offset);
    logic [17:0] old_value;
    logic [17:0] new_value;
    logic [31:0] data;
    logic [31:0] final_value;
    logic [31:0] status;
    bit error;
    bit aborted;
    int waits;
    real fraction;

    do begin
      old_value = 18'(random32());
      new_value = ~old_value;
    end while (old_value == THRESHOLD_RESET || new_value == THRESHOLD_RESET);
    write_register(SHADOW_THRESHOLD, 32'(old_value));
    write_register(STATUS, 32'h1);
    idle_cycles(12);

    watch_old = old_value;
    watch_new = new_value;
    watch_saw_new = 1'b0;
    watch_saw_reset = 1'b0;
    watch_on = 1'b1;
    fraction = random_ns(20.0);
    @(posedge pclk);
    fork
      apb_access(is_write, SHADOW_THRESHOLD, 32'(new_value), data, error, waits, aborted);
      begin
        repeat (offset) @(posedge pclk);
        #(fraction);
        pulse_resets(kind);
      end
    join
    idle_cycles(30);
    watch_on = 1'b0;

    read_register(SHADOW_THRESHOLD, final_value);
    read_register(STATUS, status);
    if (aborted) begin
      outcome_count[kind][is_write][2]++;
    end else if (error) begin
      outcome_count[kind][is_write][1]++;
    end else begin
      outcome_count[kind][is_write][0]++;
    end
    if (is_write && error && watch_saw_new) begin
      outcome_count[kind][is_write][3]++;
    end

    check(kind != 1 || !aborted, "transfer lost without presetn");
    if (!aborted && !error && !is_write) begin
      check(data[17:0] === old_value, $sformatf("read during a reset gives %h, expected %h", data, old_value));
    end
    if (!aborted && !error && is_write) begin
      check(watch_saw_new, "write ended without an error but was not carried out");
    end
    if (kind == 0) begin
      check(!error, "error without a core reset");
      check(status === 32'd0, "status changed by presetn alone");
      check(final_value === 32'(old_value) || (is_write && final_value === 32'(new_value)),
            $sformatf("threshold %h after presetn, expected %h or %h", final_value, old_value, new_value));
      if (is_write && !aborted) begin
        check(final_value === 32'(new_value), "completed write lost");
      end
    end else begin
      check(status === 32'd1, "status not set by the core reset");
      check(final_value === 32'd8192, $sformatf("threshold %h after a core reset", final_value));
    end
  endtask

  // first transfers after a reset, by the pclk edge at which the port samples them
  int first_ok [0:2][1:8];
  int first_error [0:2][1:8];

  task automatic test_access_after_reset(input int kind, input int edge_index);
    logic [17:0] old_value;
    logic [17:0] new_value;
    logic [31:0] data;
    logic [31:0] final_value;
    bit error;
    bit aborted;
    int waits;

    do begin
      old_value = 18'(random32());
      new_value = ~old_value;
    end while (old_value == THRESHOLD_RESET || new_value == THRESHOLD_RESET);
    write_register(SHADOW_THRESHOLD, 32'(old_value));
    idle_cycles(10);
    #(random_ns(20.0));
    apply_resets(kind != 0, kind != 1, MIN_RESET_NS);
    if (edge_index > 1) begin
      repeat (edge_index - 1) @(posedge pclk);
    end
    apb_access(1'b1, SHADOW_THRESHOLD, 32'(new_value), data, error, waits, aborted);
    check(!aborted, "first transfer after a reset lost");
    if (error) begin
      first_error[kind][edge_index]++;
    end else begin
      first_ok[kind][edge_index]++;
      check(waits >= 4, $sformatf("transfer with %0d wait states", waits));
      wait_states_min = (waits < wait_states_min) ? waits : wait_states_min;
      wait_states_max = (waits > wait_states_max) ? waits : wait_states_max;
    end
    idle_cycles(12);
    read_register(SHADOW_THRESHOLD, final_value);
    if (error) begin
      check(final_value === ((kind == 0) ? 32'(old_value) : 32'd8192), "refused write had an effect");
    end else begin
      check(final_value === 32'(new_value), "accepted write lost");
    end

    // the interface document's counts
    if (kind == 1) begin
      check(edge_index < 4 || !error, $sformatf("transfer at pclk edge %0d after rst_n refused", edge_index));
    end else begin
      check(edge_index < 5 || !error, $sformatf("transfer at pclk edge %0d after presetn refused", edge_index));
      check(edge_index > 4 || error, $sformatf("transfer at pclk edge %0d after presetn accepted", edge_index));
    end
  endtask

  task automatic test_transfer_length();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    time started;
    time total;
    for (int trial = 0; trial < 100; trial++) begin
      idle_cycles(12 + random_below(4));
      #(random_ns(20.0));
      @(posedge pclk);
      apb_access(trial[0], SHADOW_LENGTH, 32'(random32()), data, error, waits, aborted);
      check(!error && !aborted, "isolated transfer failed");
      check(waits >= 4, $sformatf("transfer with %0d wait states", waits));
      wait_states_min = (waits < wait_states_min) ? waits : wait_states_min;
      wait_states_max = (waits > wait_states_max) ? waits : wait_states_max;
    end
    idle_cycles(12);
    @(posedge pclk);
    started = $time;
    for (int trial = 0; trial < 100; trial++) begin
      apb_access(1'b0, SHADOW_LENGTH, 32'h0, data, error, waits, aborted);
    end
    total = $time - started;
    $display("back-to-back reads: %0.2f pclk cycles each", real'(total) / 20.0 / 100.0);
  endtask

  task automatic test_test_mode();
    test_mode = 1'b1;
    for (int step = 0; step < 8; step++) begin
      rst_n_pin = step[0];
      presetn_pin = step[1];
      #(random_ns(30.0));
      check(core_reset_n === rst_n_pin && apb_reset_n === presetn_pin, "test_mode does not bypass the synchronizers");
    end
    rst_n_pin = 1'b1;
    presetn_pin = 1'b1;
    idle_cycles(4);

    // leaving scan: both resets held, then test_mode falls
    rst_n_pin = 1'b0;
    presetn_pin = 1'b0;
    #(MIN_RESET_NS / 2.0);
    test_mode = 1'b0;
    #(MIN_RESET_NS / 2.0);
    rst_n_pin = 1'b1;
    presetn_pin = 1'b1;
    idle_cycles(6);
    expect_reset_values("after leaving test mode");
  endtask

  // sequence
  // both resets fall before the first clock edge, so a random start state never reaches an edge
  initial begin
    #0.0005;
    rst_n_pin = 1'b0;
    presetn_pin = 1'b0;
    #0.01;
    #(random_ns(50.0));
    apply_resets(1'b1, 1'b1, 200.0);
    idle_cycles(6);

    expect_reset_values("after power-up");
    test_fields();
    test_unmapped();
    test_counters();
    test_core_reset_access();
    test_transfer_length();

    for (int kind = 0; kind < 3; kind++) begin
      for (int is_write = 0; is_write < 2; is_write++) begin
        for (int offset = 0; offset <= 13; offset++) begin
          for (int trial = 0; trial < 3; trial++) begin
            test_reset_during_transfer(kind, is_write[0], offset);
          end
        end
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      for (int edge_index = 1; edge_index <= 8; edge_index++) begin
        for (int trial = 0; trial < 6; trial++) begin
          test_access_after_reset(kind, edge_index);
        end
      end
    end

    test_test_mode();

    $display("wait states of accepted transfers: %0d to %0d", wait_states_min, wait_states_max);
    $display("wait states of refused transfers: %0d to %0d", error_wait_states_min, error_wait_states_max);
    $display("clearing write carried out at clk edge %0d to %0d after the request rises", take_edge_min, take_edge_max);
    for (int kind = 0; kind < 3; kind++) begin
      for (int is_write = 0; is_write < 2; is_write++) begin
        $display("reset %s during %s: %0d ended, %0d with error (%0d of them carried out), %0d cancelled",
                 (kind == 0) ? "presetn" : (kind == 1) ? "rst_n" : "both", (is_write == 1) ? "write" : "read",
                 outcome_count[kind][is_write][0], outcome_count[kind][is_write][1],
                 outcome_count[kind][is_write][3], outcome_count[kind][is_write][2]);
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int edge_index = 1; edge_index <= 8; edge_index++) begin
        $display("first transfer after %s at pclk edge %0d: %0d accepted, %0d refused",
                 (kind == 0) ? "presetn" : (kind == 1) ? "rst_n" : "both", edge_index,
                 first_ok[kind][edge_index], first_error[kind][edge_index]);
      end
    end

    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("%0d passed, 0 failed", checks);
    end else begin
      $error("%0d passed, %0d failed", checks - failures, failures);
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog");
  end

endmodule
