module lcs_feedthrough #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] ft_in,
  output logic [WIDTH-1:0] ft_out
);

  logic [WIDTH-1:0] north_stage;

  always_ff @(posedge clk) begin
    north_stage <= ft_in;
    ft_out <= north_stage;
  end

endmodule
