module lcs_traceback #(
  parameter int BUFFER_WORDS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [12:0]  frame,
  input  logic         root_valid,
  input  logic [7:0]   root_state,
  output logic         request_valid,
  output logic [7:0]   request_angle,
  input  logic [255:0] row_word0,
  input  logic [255:0] row_word1,
  input  logic         credit_return,
  output logic         push,
  output logic [31:0]  word,
  output logic         busy,
  output logic         done
);

  // step n holds state[321-n] and takes the row of stage 319-n. Two virtual
  // straight stages above stage 319 let every row be cut to five pointers a
  // step before use, so the loop is only a five-way select. Steps 255 to 257
  // read no row because their windows feed no word.
  localparam int STEPS = 258;
  localparam int READS = 255;
  localparam int CREDIT_BITS = $clog2(BUFFER_WORDS + 1);

  logic [8:0]             issue_count;
  logic [CREDIT_BITS-1:0] credit;
  logic                   issue;
  logic                   token_q;
  logic [4:0]             token_pipe;
  logic                   step;
  logic [8:0]             step_count;
  logic [7:0]             state_q;
  logic [7:0]             root_q;
  logic                   root_seen;
  logic [1:0]             pointer_q;
  logic [1:0]             pointer_prev_q;
  logic [9:0]             window_q;
  logic [2:0]             window_index;
  logic [13:0]            window_padded;
  logic [1:0]             pointer_next;
  logic [9:0]             window_next;
  logic [7:0]             state_next;

  // read issue, limited by the free words of the contour buffer
  assign issue = busy && issue_count != 9'(STEPS) && credit != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issue_count <= '0;
      token_q <= 1'b0;
      request_valid <= 1'b0;
      request_angle <= '0;
      token_pipe <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (start) begin
        issue_count <= '0;
      end else if (issue) begin
        issue_count <= issue_count + 9'd1;
      end

      token_q <= issue;
      request_valid <= issue && issue_count < 9'(READS);
      request_angle <= 8'd63 - issue_count[7:0];
      token_pipe <= {token_pipe[3:0], token_q};
    end
  end

  // request, port flops, macro, capture, middle of the spine, east end
  assign step = token_pipe[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= CREDIT_BITS'(BUFFER_WORDS);
    end else begin
      credit <= credit - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return)
              + CREDIT_BITS'(step && step_count < 9'd2);
    end
  end

  // row window, one register mid-spine and one at the east end
  logic [511:0] row_q;
  logic         row_clk;

  lcs_clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gclk        (row_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic        middle_clk;
    logic        east_clk;
    logic [63:0] middle_q;
    logic [63:0] east_q;

    lcs_clock_gate u_middle_gate (
      .clk         (row_clk),
      .enable      (token_pipe[2]),
      .test_enable (scan_en),
      .gclk        (middle_clk)
    );

    lcs_clock_gate u_east_gate (
      .clk         (row_clk),
      .enable      (token_pipe[3]),
      .test_enable (scan_en),
      .gclk        (east_clk)
    );

    always_ff @(posedge middle_clk) begin
      middle_q <= {row_word1[b*32 +: 32], row_word0[b*32 +: 32]};
    end

    always_ff @(posedge east_clk) begin
      east_q <= middle_q;
    end

    assign row_q[b*64 +: 64] = east_q;
  end

  // five pointers around the state of two steps back
  logic [1:0] padded [260];

  for (genvar p = 0; p < 260; p++) begin : g_pad
    if (p < 2 || p > 257) begin : g_edge
      assign padded[p] = 2'd1;
    end else begin : g_row
      assign padded[p] = row_q[(p-2)*2 +: 2];
    end
  end

  for (genvar j = 0; j < 5; j++) begin : g_window
    assign window_next[j*2 +: 2] = padded[9'(state_q) + 9'(j)];
  end

  // state recursion
  // two pointer codes of 3 never occur; the padding keeps every index in range
  assign window_index = 3'(pointer_q) + 3'(pointer_prev_q);
  assign window_padded = {4'b0101, window_q};
  assign pointer_next = window_padded[window_index*2 +: 2];
  assign state_next = state_q + 8'(pointer_q) - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
      root_seen <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= step && step_count == 9'(STEPS - 1);

      if (start) begin
        step_count <= '0;
        root_seen <= 1'b0;
      end else begin
        if (step) begin
          step_count <= step_count + 9'd1;
        end

        if (root_valid) begin
          root_seen <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pointer_q <= 2'd1;
      pointer_prev_q <= 2'd1;
      window_q <= {5{2'd1}};
    end else if (step) begin
      pointer_q <= pointer_next;
      pointer_prev_q <= pointer_q;
      window_q <= window_next;
    end

    if (root_valid) begin
      state_q <= root_state;
      root_q <= root_state;
    end else if (step) begin
      state_q <= state_next;
    end
  end

  // contour words
  logic [7:0] angle;
  logic       first_word;
  logic       last_word;
  logic [8:0] distance;
  logic       closed;

  assign angle = 8'd65 - step_count[7:0];
  assign first_word = step_count == 9'd2;
  assign last_word = step_count == 9'(STEPS - 1);
  assign distance = {1'b0, state_q} - {1'b0, root_q};
  assign closed = last_word && (distance == 9'd0 || distance == 9'd1 || distance == 9'h1ff);

  assign push = step && step_count >= 9'd2;
  assign word = {frame, closed, last_word, first_word, angle, state_q};

  assert property (@(posedge clk) disable iff (!rst_n) !step || root_seen)
    else $error("traceback step before the argmin result");
  assert property (@(posedge clk) disable iff (!rst_n) credit <= CREDIT_BITS'(BUFFER_WORDS))
    else $error("traceback credit above the contour buffer depth");
  assert property (@(posedge clk) disable iff (!rst_n) !(|token_pipe[3:2]) || busy)
    else $error("traceback row loaded while its clock is stopped");
  assert property (@(posedge clk) disable iff (!rst_n) !start || !busy)
    else $error("traceback started while busy");

endmodule
