module lcs_contour_port #(
  parameter int BUFFER_WORDS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] word,
  output logic        pop,
  output logic [31:0] contour_data,
  output logic        contour_valid,
  input  logic        contour_ready,
  output logic        stat_contour_sent,
  output logic        stat_contour_open
);

  localparam int POINTER_BITS = $clog2(BUFFER_WORDS);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [BUFFER_WORDS*32-1:0] entries;
  logic                    transfer;

  // skid buffer
  for (genvar e = 0; e < BUFFER_WORDS; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] entry_q;

    lcs_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= word;
    end

    assign entries[e*32 +: 32] = entry_q;
  end

  assign transfer = contour_valid && contour_ready;
  assign pop = count != '0 && (!contour_valid || contour_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end

      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contour_valid <= 1'b0;
      contour_data <= '0;
      stat_contour_sent <= 1'b0;
      stat_contour_open <= 1'b0;
    end else begin
      if (pop) begin
        contour_valid <= 1'b1;
        contour_data <= entries[read_pointer*32 +: 32];
      end else if (transfer) begin
        contour_valid <= 1'b0;
      end

      stat_contour_sent <= transfer && contour_data[17];
      stat_contour_open <= transfer && contour_data[17] && !contour_data[18];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !push || count != (POINTER_BITS+1)'(BUFFER_WORDS))
    else $error("contour buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(contour_valid && !contour_ready) || (contour_valid && contour_data == $past(contour_data)))
    else $error("contour word changed before it was accepted");

endmodule
