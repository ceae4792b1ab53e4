module lcs_sram (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        p0_en,
  input  logic        p0_write,
  input  logic [3:0]  p0_mask,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;
  logic        p0_read_pending;
  logic        p1_read_pending;
  logic        p0_write_done;
  logic        p0_clk;
  logic        p1_clk;

  // port clocks
  // The macro keeps its registered access while its clock is stopped, and a
  // held write would turn a later port 1 read of that word into x, so port 0
  // runs one more cycle after every write to register a deselect.
  lcs_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (p0_en || p0_write_done),
    .test_enable (test_enable),
    .gclk        (p0_clk)
  );

  lcs_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (p1_en),
    .test_enable (test_enable),
    .gclk        (p1_clk)
  );

  // every port clock edge has an access or the deselect after a write
  assert property (@(posedge p0_clk) disable iff (test_enable) !(p0_en === 1'b0 && p0_write_done === 1'b0))
    else $error("SRAM port 0 clocked without an access");
  assert property (@(posedge p1_clk) disable iff (test_enable) p1_en !== 1'b0)
    else $error("SRAM port 1 clocked without an access");

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (p0_clk),
    .csb0   (!p0_en),
    .web0   (!p0_write),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (macro_dout0),
    .clk1   (p1_clk),
    .csb1   (!p1_en),
    .addr1  (p1_addr),
    .dout1  (macro_dout1)
  );

  // the macro drives dout after the falling edge and holds it while its clock is stopped.
  // the wrapper has no reset, so these settle one cycle after the enables do
  always_ff @(posedge clk) begin
    p0_read_pending <= p0_en && !p0_write;
    p1_read_pending <= p1_en;
    p0_write_done <= p0_en && p0_write;
  end

  // read capture
  logic p0_capture_clk;
  logic p1_capture_clk;

  lcs_clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (p0_read_pending),
    .test_enable (test_enable),
    .gclk        (p0_capture_clk)
  );

  lcs_clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (p1_read_pending),
    .test_enable (test_enable),
    .gclk        (p1_capture_clk)
  );

  always_ff @(posedge p0_capture_clk) begin
    p0_rdata <= macro_dout0;
  end

  always_ff @(posedge p1_capture_clk) begin
    p1_rdata <= macro_dout1;
  end

endmodule
