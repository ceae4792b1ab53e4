module lcs_sram (
  input  logic        clk,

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

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (!p0_en),
    .web0   (!p0_write),
    .wmask0 (p0_mask),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (!p1_en),
    .addr1  (p1_addr),
    .dout1  (macro_dout1)
  );

  // the macro drives dout after the falling edge for one cycle only.
  // the wrapper has no reset, so these settle one cycle after the enables do
  always_ff @(posedge clk) begin
    p0_read_pending <= p0_en && !p0_write;
    p1_read_pending <= p1_en;
  end

  always_ff @(posedge clk) begin
    if (p0_read_pending) begin
      p0_rdata <= macro_dout0;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_read_pending) begin
      p1_rdata <= macro_dout1;
    end
  end

endmodule
