`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real CLK_PERIOD = 9.259;
  localparam real PCLK_PERIOD = 20.0;

  logic         clk = 0;
  logic         pclk = 0;
  logic         rst_n = 0;
  logic         presetn = 0;
  logic         scan_en = 0;
  logic         test_mode = 1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [127:0] aline_tdata = '0;
  logic         aline_tvalid = 0;
  logic         aline_tready;
  logic         aline_tlast = 0;
  logic         aline_tuser = 0;
  logic [31:0]  contour_data;
  logic         contour_valid;
  logic         contour_ready = 1;
  logic [255:0] ft_in = '0;
  logic [255:0] ft_out;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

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

  int length [CHAINS];
  int longest;
  int errors;
  int checked;
  int first_error [CHAINS];
  int wrong [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH * 2 + 64];

  // both clock pins carry the tester clock while shifting
  task automatic shift_pulse();
    #(SHIFT_PERIOD / 2) clk = 1;
    pclk = 1;
    #(SHIFT_PERIOD / 2) clk = 0;
    pclk = 0;
  endtask

  initial begin
    int cycles;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift_tb: give +length%0d=N, 1 to %0d", chain, MAX_LENGTH);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      first_error[chain] = -1;
      wrong[chain] = 0;
    end
    cycles = 2 * longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = 1'($urandom(seed + chain * 7919 + cycle));
      end
    end

    // asynchronous reset through the bypass, then shift with both resets inactive
    repeat (4) shift_pulse();
    rst_n = 1;
    presetn = 1;
    repeat (2) shift_pulse();
    scan_en = 1;

    // A bit put on scan_in before edge c comes out of scan_out before edge
    // c + length; the first length bits out are what the chain held.
    errors = 0;
    checked = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked++;
          if (scan_out[chain] !== pattern[chain][cycle - length[chain]]) begin
            errors++;
            wrong[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = cycle - length[chain];
              $error("chain %0d: bit %0d came out as %b, shifted in as %b", chain,
                     cycle - length[chain], scan_out[chain], pattern[chain][cycle - length[chain]]);
            end
          end
        end
      end
      #(SHIFT_PERIOD / 4) clk = 1;
      pclk = 1;
      #(SHIFT_PERIOD / 2) clk = 0;
      pclk = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain]) begin
        $display("scan_shift_tb: chain %0d: %0d of %0d bits wrong", chain, wrong[chain], cycles - length[chain]);
      end
    end
    $display("scan_shift_tb: %0d bits checked over %0d shift cycles, %0d wrong", checked, cycles, errors);

    // leaving scan: both resets for 4 pclk and 4 clk periods while test_mode is 1
    scan_en = 0;
    rst_n = 0;
    presetn = 0;
    #(4 * PCLK_PERIOD + 4 * CLK_PERIOD);
    test_mode = 0;
    #(CLK_PERIOD);
    rst_n = 1;
    presetn = 1;

    // functional clocks; the beat goes in once aline_tready rises
    fork
      forever #(CLK_PERIOD / 2) clk = ~clk;
      forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    join_none
    begin
      int waited;
      @(negedge clk);
      if (aline_tready !== 1'b0) begin
        errors++;
        $error("aline_tready is %b right after the reset, before its synchronizer released it", aline_tready);
      end
      aline_tdata = {8{16'h5a3c}};
      aline_tvalid = 1;
      waited = 0;
      while (aline_tready !== 1'b1 && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      if (aline_tready === 1'b1) begin
        @(posedge clk);
        $display("scan_shift_tb: beat taken %0d cycles after reset", waited + 1);
      end else begin
        errors++;
        $error("the block took no beat within %0d cycles after leaving scan", waited);
      end
      @(negedge clk);
      aline_tvalid = 0;
      repeat (4) @(negedge clk);
      if (contour_valid !== 1'b0 || apb_pready !== 1'b0) begin
        errors++;
        $error("shifted state outlived the reset: contour_valid %b, apb_pready %b", contour_valid, apb_pready);
      end
    end

    if (errors) begin
      $fatal(1, "scan_shift_tb: FAIL, %0d errors", errors);
    end
    $display("scan_shift_tb: PASS");
    $finish;
  end

endmodule
