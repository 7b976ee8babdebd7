// ============================================================================
// fm_dist_square.sv : unsigned squarer for the lane products
// ============================================================================

module fm_dist_square #(
  parameter int WIDTH = 11
) (
  input  logic [WIDTH-1:0]   value,
  output logic [2*WIDTH-1:0] square
);

  assign square = value * value;

endmodule
