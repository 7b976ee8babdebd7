// ============================================================================
// fm_dist_mult.sv : unsigned multiplier for the lane products
// ============================================================================

module fm_dist_mult #(
  parameter int WIDTH = 11
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [2*WIDTH-1:0] product
);

  assign product = a * b;

endmodule
