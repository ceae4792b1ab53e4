module lcs_quantizer (
  input  logic [10:0] strength,
  input  logic [2:0]  shift,
  output logic [3:0]  cost
);

  logic [10:0] shifted;
  logic [3:0]  level;

  assign shifted = strength >> shift;
  assign level = shifted[3:0];
  assign cost = 4'd15 - level;

endmodule
