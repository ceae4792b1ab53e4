`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_PERIOD = 9.259;
  localparam real PCLK_PERIOD = 20.0;
  localparam real MIN_RESET = 4 * PCLK_PERIOD + 4 * CLK_PERIOD;
  localparam int SETTLE_CYCLES = 16;
  localparam int APB_LIMIT = 64;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int FLUSH_PULSES = 4096;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;

  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 1;
  logic         presetn = 1;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  logic [127:0] aline_tdata = '0;
  logic         aline_tvalid = 0;
  wire          aline_tready;
  logic         aline_tlast = 0;
  logic         aline_tuser = 0;
  wire  [31:0]  contour_data;
  wire          contour_valid;
  logic         contour_ready = 1;
  logic [255:0] ft_in = '0;
  wire  [255:0] ft_out;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  lcs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aline_tdata   (aline_tdata),
    .aline_tvalid  (aline_tvalid),
    .aline_tready  (aline_tready),
    .aline_tlast   (aline_tlast),
    .aline_tuser   (aline_tuser),
    .contour_data  (contour_data),
    .contour_valid (contour_valid),
    .contour_ready (contour_ready),
    .ft_in         (ft_in),
    .ft_out        (ft_out),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // functional clocks, stopped low for the scan flush
  bit functional = 1;

  always #(CLK_PERIOD / 2) begin
    if (functional) begin
      clk = ~clk;
    end
  end

  always #(PCLK_PERIOD / 2) begin
    if (functional) begin
      pclk = ~pclk;
    end
  end

  int errors = 0;
  int checks = 0;
  int unknown [string];

  task automatic expect_known(input logic value, input string name);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $error("%s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown[name]++;
    end
  endtask

  task automatic expect_value(input logic value, input logic wanted, input string name);
    checks++;
    if (value !== wanted) begin
      errors++;
      $error("%s is %b at %0.3f ns, should be %b", name, value, $realtime, wanted);
    end
  endtask

  // feedthrough, two clk cycles from any power-up state
  logic [255:0] ft_sent [2];
  int ft_cycles = 0;
  int ft_wrong = 0;

  always @(negedge clk) begin
    if (functional) begin
      if (ft_cycles >= 2) begin
        checks++;
        if (ft_out !== ft_sent[1]) begin
          ft_wrong++;
          errors++;
          if (ft_wrong <= 4) begin
            $error("ft_out is %h at %0.3f ns, should be %h", ft_out, $realtime, ft_sent[1]);
          end
        end
      end
      ft_sent[1] = ft_sent[0];
      for (int word = 0; word < 8; word++) begin
        ft_sent[0][32 * word +: 32] = $urandom();
      end
      ft_in = ft_sent[0];
      ft_cycles++;
    end
  end

  // control outputs once the reset has taken effect
  bit watch = 0;

  always @(negedge clk) begin
    if (watch) begin
      expect_known(aline_tready, "aline_tready");
      expect_known(contour_valid, "contour_valid");
    end
  end

  always @(negedge pclk) begin
    if (watch) begin
      expect_known(apb_pready, "apb_pready");
      expect_known(apb_pslverr, "apb_pslverr");
    end
  end

  initial begin
    bit core_reset;
    int waited;

    core_reset = !$test$plusargs("no_core_reset");
    if (!core_reset) begin
      $display("four_state_tb: rst_n is never asserted in this run");
    end

    // both resets for their minimum length, clocks running
    #1;
    rst_n = !core_reset;
    presetn = 0;
    #(MIN_RESET);
    expect_value(aline_tready, 1'b0, "aline_tready in reset");
    expect_value(contour_valid, 1'b0, "contour_valid in reset");
    expect_value(apb_pready, 1'b0, "apb_pready in reset");
    expect_value(apb_pslverr, 1'b0, "apb_pslverr in reset");
    watch = 1;
    rst_n = 1;
    presetn = 1;

    // idle after the release
    repeat (SETTLE_CYCLES) @(negedge clk);
    @(negedge pclk);
    expect_value(aline_tready, 1'b1, "aline_tready after the release");
    expect_value(contour_valid, 1'b0, "contour_valid after the release");
    expect_value(apb_pready, 1'b0, "apb_pready after the release");
    expect_value(apb_pslverr, 1'b0, "apb_pslverr after the release");
    $display("four_state_tb: scan_out %b with scan_en 0, not checked", scan_out);
    $display("four_state_tb: apb_prdata %h between transfers and contour_data %h, not checked", apb_prdata, contour_data);

    // one register read
    apb_paddr = STATUS;
    apb_pwrite = 0;
    apb_psel = 1;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    while (apb_pready !== 1'b1 && waited < APB_LIMIT) begin
      @(negedge pclk);
      waited++;
    end
    if (apb_pready === 1'b1) begin
      checks++;
      if (apb_prdata !== STATUS_RESET || apb_pslverr !== 1'b0) begin
        errors++;
        $error("STATUS read gave %h with apb_pslverr %b, should be %h with 0", apb_prdata, apb_pslverr, STATUS_RESET);
      end
      $display("four_state_tb: STATUS read %h after %0d wait states", apb_prdata, waited);
    end else begin
      errors++;
      $error("STATUS read not ended within %0d pclk cycles, apb_pready %b", APB_LIMIT, apb_pready);
    end
    apb_psel = 0;
    apb_penable = 0;
    repeat (4) @(negedge pclk);
    foreach (unknown[name]) begin
      $display("four_state_tb: %s unknown at %0d checks", name, unknown[name]);
    end

    // scan_out with scan_en 0 is the last flop of each chain, often a datapath flop without
    // reset that stays x until written, so scan_out is checked after zeros are shifted through
    watch = 0;
    @(negedge pclk);
    functional = 0;
    clk = 0;
    #(PCLK_PERIOD);
    test_mode = 1;
    scan_en = 1;
    begin
      int flushed;
      flushed = 0;
      for (int pulse = 1; pulse <= FLUSH_PULSES; pulse++) begin
        #(SHIFT_PERIOD / 2) clk = 1;
        pclk = 1;
        #(SHIFT_PERIOD / 2) clk = 0;
        pclk = 0;
        if (scan_out !== '0) begin
          flushed = pulse + 1;
        end
      end
      checks++;
      if (scan_out !== '0) begin
        errors++;
        $error("scan_out is %b after %0d shift pulses of zeros", scan_out, FLUSH_PULSES);
      end else begin
        $display("four_state_tb: scan_out all zero from shift pulse %0d on", flushed);
      end
    end

    $display("four_state_tb: %0d checks, ft_out wrong in %0d of %0d cycles", checks, ft_wrong, ft_cycles - 2);
    if (errors) begin
      $fatal(1, "four_state_tb: FAIL, %0d errors", errors);
    end
    $display("four_state_tb: PASS");
    $finish;
  end

endmodule
